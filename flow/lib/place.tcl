source flow/lib/common.tcl
load_stage 3_global

# SCAN CHAINS
source flow/lib/stitch.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose -report_file_name $build_dir/reports/4_place.placement.txt

# CHECKS
check_macros 4_place [macro_orients] 1
check_supplies 4_place

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
