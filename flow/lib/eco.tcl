source flow/lib/common.tcl
# The tree is built, so port budgets count from the mean arrival at the registers.
set clock_tree_built 1
load_stage 7_route

# TIMING ON EXTRACTED WIRES
extract_wires 8_eco
report_stage 8_eco.before

# REPAIR ROUNDS
# Each round repairs on extracted wires, legalizes only what moved, destroys the wires of every net
# whose pins changed and routes them again. The level's eco.tcl may add edits of its own first.
source flow/$block/eco.tcl
# The router's report after the rounds is written only when a round routes, so an earlier run's goes.
file delete $build_dir/reports/8_eco.drc
set drc_report 8_eco.before
set violations [route_violations $drc_report]
if {$violations} {
  puts "ECO skipped: the routed layout has markers, so its extracted wires are no ground for repair"
  set eco_rounds 0
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [sta::worst_slack -min -scene fast]
  # Detours of the detailed route can break slew and load limits on nets that meet timing.
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  if {$setup >= 0 && $hold >= 0 && $electrical == 0} break
  puts "ECO round $round: setup $setup ps, hold $hold ps, $electrical slew, load or fanout violations"

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  repair_timing -hold -hold_margin 0 -setup_margin 0
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/reports/8_eco.drc -verbose 1
  extract_wires 8_eco
  set drc_report 8_eco
}
# Only a round that routed again can have changed the count.
if {$drc_report eq "8_eco"} {
  set violations [route_violations 8_eco]
}

# CHECKS
check_placement -verbose -report_file_name $build_dir/reports/8_eco.placement.txt
check_supplies 8_eco
report_clock_trees 8_eco
report_stage 8_eco
save_stage 8_eco
if {$violations > $::env(ROUTE_VIOLATION_LIMIT)} {
  fail "$violations routing violations are left after the ECO, above the limit of $::env(ROUTE_VIOLATION_LIMIT), see reports/$drc_report.drc"
}
