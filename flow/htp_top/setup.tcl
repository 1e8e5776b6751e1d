# OUTLINE
# Three times as wide as tall. The height is two rows of partitions with the south strip below them and
# the spine between them, the width the four columns of partitions and five vertical channels.
set die_width   578.34
set die_height  192.78
set core_margin 0

# CHANNELS
# Channel widths in um. The partitions' x origins are multiples of 0.432 um, which keeps their M5 pins
# on the top's M5 tracks, and their y origins lie on rows. No top region may be wider than 10 um.
set south_strip   9.99                    ;# 37 rows
set spine         9.99                    ;# 37 rows
set west_column   9.504
set partition_gap 9.072
set channel_limit 10.0
set s1_slices     6                       ;# fences of each column's S1 registers along its pins
set lane_group    4                       ;# datapath lane pairs in each fence of the south strip
set spine_band_rows 12                    ;# rows along each edge of the spine lent to the strip's fences
set spine_band_fences {datapath}          ;# the strip's fences that have them

# ROOM FOR BUFFERS
# Port buffers and the buffers that repair and the clock tree add belong to no fence, and a fence keeps
# out every cell that is not its member. The fences along the die edges leave room at the edge for them,
# sized in the floorplan from the ports on that edge and the registers of the fences: one buffer a port,
# and for the scan_en and clock trees about one in every 20 registers each.
set room_buffer          BUFx4_ASAP7_75t_L
set buffers_per_register 0.1
set room_fill            0.35               ;# of the room, which also takes logic that no fence claims

# PARTITIONS
# Way 2c lies below the spine in column c, way 2c+1 above it, mirrored about the x axis so that both
# rows face the spine with their pin edge.
set macro_master htp_way
# Two rows. The global router's gcells are 0.57 um, and every partition edge lies at most 0.51 um into
# its gcell, so no cell pin falls in a gcell that a partition cuts, where the router has no horizontal
# track on the layers that the partition blocks.
set macro_halo   0.54

proc partition_place {inst} {
  if {![regexp {^u_way([0-9]+)$} [$inst getName] -> way]} {
    fail "[$inst getName] is no way partition"
  }
  list [expr {$way / 2}] [expr {$way % 2 ? "upper" : "lower"}]
}

# The edge that holds the partition's signal pins, north or south, from its LEF.
proc partition_pin_edge {master} {
  set middle [expr {[$master getHeight] / 2}]
  set north 0
  set south 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [$mterm getBBox]
    if {[$box yMin] + [$box yMax] > 2 * $middle} { incr north } else { incr south }
  }
  if {$north && $south} { fail "[$master getName] has pins on both its north and south edges" }
  expr {$north ? "north" : "south"}
}

proc macro_orients {} {
  set orients {}
  foreach inst [block_instances $::macro_master] {
    set row [lindex [partition_place $inst] 1]
    set facing_north [expr {[partition_pin_edge [$inst getMaster]] eq "north"}]
    set plain [expr {($row eq "lower") == $facing_north}]
    dict set orients [$inst getName] [expr {$plain ? "R0" : "MX"}]
  }
  return $orients
}

# PINS
# Key on the west edge, result on the east edge, the rest on the south edge with clk at its middle.
set edge_pin_layer  M4
set south_pin_layer M5

# SCAN
# Flops with an asynchronous reset and tdo's falling-edge flop have no scan twin. The TAP keeps all its
# flops plain, so that it still controls the part while the chains shift, and the reset synchronizers
# stay off the chains, so that scan patterns reach the resets only through their test bypass.
set scan_exempt {DFFASRHQN* DFFLQN*}
set scan_exempt_instances {u_tap.* u_core_reset.* u_ahb_slave.u_hreset_sync.* u_ahb_slave.u_core_reset_sync.*}

# Top chain n is chain n mod 2 of partition u_way(n/2), as the RTL wires it, followed by an equal share
# of the top's flops. In test mode the AHB slave runs on clk through its clock mux, a tree of its own, so
# its flops go on as few chains as the shares allow, after the core flops and behind a lockup latch.
# First stages of synchronizers never end a stretch of a chain, because sign-off's crossing check would
# then see them drive a latch or a port.
set scan_chains         16
set scan_spread_percent 2.0
set scan_clock_trees    {clk clk u_ahb_clk_mux.u_cell clk/ahb}
set scan_lockup_cell    DLLx1_ASAP7_75t_L
set scan_first_stages   {*_sync.meta_q* u_ahb_slave.core_up_meta_q*}

# CONSTRAINT CHECKS
# The flow's mode leaves test_mode free, so both clocks of the AHB clock mux reach the AHB slave's flops
# as two exclusive clocks.
set expected_setup_checks {
  multiple_clock {u_ahb_slave.*} "hclk and clk through the AHB clock mux, exclusive while test_mode is free"
}

# LAYERS
# Over the partitions the top routes signals on M7, and on M6 in their corridors; M8 and M9 carry
# the supply.
set signal_layers M2-M7

# TAPS
set tap_distance 25

# PLACEMENT
set place_density 0.65

# GLOBAL ROUTE
# The global router's overflow says little about the channels' tracks, so the stage also estimates what
# a detailed route would leave.
set routability_estimate 1

# TIMING REPAIR
# Margins in ps over the estimates of each stage. Hold keeps 10 ps against the step from estimated to
# extracted wires.
set setup_margin 10
set hold_margin  10
# Repair keeps to the limits that sign-off judges: slew, load, fanout and timing. It does not buffer
# nets against switching neighbours, which no limit asks for; at the top that took 22,936 buffers at
# global route, on the nets that cross the partitions, and overflowed the channels.
set repair_for_crosstalk 0
# Most hold buffers, in percent of the cells. Scan hops between the channels' flops see most of the
# top's clock skew, and every one of them needs a buffer or two.
set hold_buffer_percent 40
