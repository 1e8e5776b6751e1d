source flow/lib/common.tcl
load_stage 3_global

# FENCES
# Fences guide global placement only. The buffers that repair and the clock tree add belong to no fence,
# and a fence keeps out every cell that is not its member, so with the fences kept those buffers were
# legalized outside all of them, far from their nets. From here on there are no fences, and the cells
# keep the places that global placement gave them.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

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
