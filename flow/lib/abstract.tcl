source flow/lib/common.tcl

# One corner a session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/$::env(ABSTRACT_SOURCE).odb
read_constraints constraints/$block/views.sdc
set_wire_values
estimate_parasitics -placement

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef
} else {
  write_timing_model -corner $corner -library_name ${block}_$corner $build_dir/${block}_$corner.lib
}
