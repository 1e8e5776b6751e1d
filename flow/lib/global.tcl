source flow/lib/common.tcl
load_stage 2_scan

# PORT BUFFERS
# Every port that switches gets a buffer of its own at the edge.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# CHECKS
# Constraints, macros and supplies are judged here, where CI stops. Cells may still overlap the
# halos until they are legalized.
check_constraints 3_global
check_macros 3_global [macro_orients]
check_supplies 3_global 1

estimate_parasitics -placement
report_stage 3_global
write_verilog $build_dir/3_global.v
save_stage 3_global
