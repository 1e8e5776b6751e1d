source flow/lib/common.tcl
load_stage 4_place

# CLOCK TREES
# The level's clock.tcl builds its trees. Port budgets count from the mean arrival at the registers
# once the tree is built, so the constraints are read again with clock_tree_built set.
build_clock_trees
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_wire_values
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# TIMING REPAIR
# Setup first, then hold with a margin for the difference between placement estimates and extracted
# wires. Hold buffers only go where setup keeps its own margin.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
detailed_placement
improve_placement
check_placement -verbose -report_file_name $build_dir/reports/5_cts.placement.txt

# CHECKS
check_macros 5_cts [macro_orients] 1
global_connect
check_supplies 5_cts

estimate_parasitics -placement
report_clock_trees 5_cts
report_stage 5_cts
save_stage 5_cts
