source flow/lib/common.tcl
# The tree is built, so port budgets count from the mean arrival at the registers.
set clock_tree_built 1
load_stage 6_groute

# DETAILED ROUTE
# Violations left at the end are written out and, above ROUTE_VIOLATION_LIMIT, stop the flow after the
# stage is saved, so that the layout can be looked at.
detailed_route -output_drc $build_dir/reports/7_route.drc -verbose 1
set violations [route_violations 7_route]

# CHECKS
check_placement -verbose -report_file_name $build_dir/reports/7_route.placement.txt
check_supplies 7_route

extract_wires 7_route
report_clock_trees 7_route
report_stage 7_route
save_stage 7_route
if {$violations > $::env(ROUTE_VIOLATION_LIMIT)} {
  fail "$violations routing violations are left, above the limit of $::env(ROUTE_VIOLATION_LIMIT), see reports/7_route.drc"
}
