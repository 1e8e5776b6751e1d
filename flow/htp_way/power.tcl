# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# M1 and M2 rails on the rows, M5 straps down from M6 straps, which are the partition's supply pins.
# The top feeds those pins from M7 anywhere along them, so a rail runs at most 2.7 um to a via stack.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are horizontal M4 bars across their whole width. M5 straps over each macro
# join them and reach the core's M6 straps.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# CORRIDOR
# A routing obstruction keeps the partition's signals off the corridor's layer. It comes after the
# grid, since pdngen leaves out every strap and via that would touch an obstruction.
set corridor_top [expr {$corridor_height + $corridor_margin}]
odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $corridor_layer] \
  0 0 [dbu $die_width] [dbu $corridor_top]
