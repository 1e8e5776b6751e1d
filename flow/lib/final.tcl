source flow/lib/common.tcl
# The tree is built, so port budgets count from the mean arrival at the registers.
set clock_tree_built 1
load_stage 8_eco

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/final.placement.txt
check_supplies final

# CHAIN FILE
source flow/lib/chains.tcl
retrace_chain_file $build_dir/$block.chains

# HAND-OFF
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb.part
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc -no_timestamp $build_dir/final.sdc
file rename -force $build_dir/final.odb.part $build_dir/final.odb

extract_wires final
report_clock_trees final
report_stage final
