source flow/lib/common.tcl
set clock_tree_built 1
set handoff_dir $::env(HANDOFF_DIR)
set corners {slow typical fast}

# CONSTRAINTS
# One mode a session, with the parasitics of all three corners, so that the register that the port
# budgets refer to is the one nearest the mean clock arrival at every corner together.
if {$::env(VIEW) eq "sdc"} {
  set mode $::env(MODE)
  read_libraries $corners
  read_db $build_dir/final.odb
  foreach corner $corners {
    read_spef -corner $corner $handoff_dir/${block}_$corner.spef
  }
  # At the top the partitions' views report their pins that case analysis ties, which the flow's
  # own reader would count as a fault of the constraints.
  set sdc constraints/$block/$mode.sdc
  tee -variable text [list read_sdc $sdc]
  foreach line [split $text \n] {
    if {[regexp {^\[(WARNING|ERROR) (\S+)\]} $line -> - id] && $id ni $::env(BENIGN_WARNINGS)} {
      fail "constraints in $sdc: $line"
    }
  }
  write_sdc -no_timestamp $handoff_dir/${block}_$mode.sdc
}
