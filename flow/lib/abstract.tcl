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
  write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef.part

  # CORRIDOR
  # The abstract blocks every layer in use over the whole outline. On the corridor's layer the block
  # is cut back to the band above the corridor, so the level above sees only the supply pins there.
  set file [open $build_dir/$block.lef.part]
  set text [read $file]
  close $file
  if {[info exists corridor_layer]} {
    set pattern "(LAYER $corridor_layer ;\\s+RECT\\s+)0 0 (\\S+) (\\S+) ;"
    if {[set found [regsub -all -- $pattern $text "\\10 $corridor_height \\2 \\3 ;" text]] != 1} {
      fail "expected one blockage of $corridor_layer from the origin in the abstract, found $found"
    }
  }
  set file [open $build_dir/$block.lef w]
  puts -nonewline $file $text
  close $file
  file delete $build_dir/$block.lef.part
} else {
  write_timing_model -corner $corner -library_name ${block}_$corner $build_dir/${block}_$corner.lib
}
