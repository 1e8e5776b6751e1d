source flow/lib/common.tcl

# NETLIST
read_libraries {slow fast}
read_verilog $build_dir/synth.v
link_design $block
set_dont_use $::env(DONT_USE_CELLS)
read_constraints
set_wire_values

# OUTLINE
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS AND PINS
source flow/$block/floorplan.tcl

# TAPS
# Rows are cut around the macros by the halo, so no cell can be placed in it.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/$block/power.tcl

# CHECKS
check_macros 1_floorplan [macro_orients]
check_supplies 1_floorplan 1
report_stage 1_floorplan
save_stage 1_floorplan
