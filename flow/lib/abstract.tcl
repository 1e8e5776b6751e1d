source flow/lib/common.tcl

# One corner a session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(CORNER)
set routed [expr {$::env(ABSTRACT_SOURCE) ni {3_global 4_place}}]
set clock_tree_built $routed
read_libraries [list $corner]
read_db $build_dir/$::env(ABSTRACT_SOURCE).odb
read_constraints constraints/$block/views.sdc
set_wire_values
if {$routed} {
  extract_wires abstract_$corner
} else {
  estimate_parasitics -placement
}

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef
} else {
  write_timing_model -corner $corner -library_name ${block}_$corner $build_dir/${block}_$corner.lib
}
