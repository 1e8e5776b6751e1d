# OUTLINE
# The height is the least that holds a stack of two macros, and the width follows from the top's
# outline (three times as wide as tall, channels of at most 10 um). At SLOTS = 6 that gives 55%
# utilization at the floorplan. Sizes are multiples of 8.64 um in y and 1.728 um in x, so that rows,
# sites and the vertical M3 and M5 tracks repeat exactly at the edges, also in the MX copies at the
# top. The horizontal M4 and M6 tracks do not: the rows' y origins at the top are no multiples of
# their pitches, and the partition's M6 straps stand 6 nm (lower row) and 44 nm (upper row) off the
# top's M6 tracks.
set die_width   133.056
set die_height  86.4
set core_margin 1.08

# MACROS
# Two stacks of two fakeram_256x64, west and east. Macros are taken in name order (macro m holds word
# bits 64m to 64m+63) and go to these places. Their pins lie on the west edge at R0, so the west stack is
# mirrored about the y axis to face the centre, and each upper macro about the x axis, so that the clock
# and address pins of a stack meet at its middle and the read data leave at its top and bottom.
set macro_master fakeram_256x64
set macro_places {
  {west upper R180}
  {west lower MY}
  {east lower R0}
  {east upper MX}
}
set macro_halo 1.08
set macro_stack_gap 0.096                 ;# two M4 pitches between the macros of a stack, whose M4 reaches their edges
set hold_room  3.0                        ;# band beside the macro inputs kept for hold buffers

proc macro_orients {} {
  set orients {}
  foreach inst [block_instances $::macro_master] place $::macro_places {
    dict set orients [$inst getName] [lindex $place 2]
  }
  return $orients
}

# PINS
# All on the north edge, the spine edge, between the stacks: broadcast in the west half, candidates in
# the east half, the clock between them.
set pin_layer M5
set pin_order {
  scan_in* test_mode scan_en rst_n bist_run bist_invert
  bc_lookup bc_op* bc_sel bc_fmt* bc_slot* bc_data*
  clk
  cand_hit cand_slot* cand_row* cand_data* cand_free cand_victim
  bist_done bist_fail* scan_out*
}

# SCAN
# Every flop of the partition is on one of two chains of equal length, each leaving through the RTL's
# lockup latch. Every flop is clocked from the clk port.
set scan_exempt {}
set scan_exempt_instances {}
set scan_chains         2
set scan_spread_flops   1                  ;# longest chain less the shortest
set scan_clock_trees    {clk clk}          ;# root, port written in the chain file
set scan_lockup_cell    DLLx1_ASAP7_75t_L
set scan_first_stages   {}                 ;# the partition has no synchronizer

# CONSTRAINT CHECKS
# Findings of check_setup that the constraints cause on purpose: kind, object patterns and reason.
set expected_setup_checks {}

# LAYERS
set signal_layers M2-M6

# CORRIDOR
# Along the south edge, away from the pins, a band keeps M6 free of the partition's signals, so that the
# top can run east-west wires over the partition there; the abstract opens M6 to the top in the band
# alone. The M6 supply straps stay in it. The band ends midway between two straps, and the partition's
# own wires keep two M6 pitches more from it, so that the two levels' wires never meet at its edge.
set corridor_layer  M6
set corridor_height 38.88
set corridor_margin 0.128

# TAPS
# Taps every 25 um in a row keep every cell well within sign-off's 30 um of one.
set tap_distance 25

# PLACEMENT
set place_density 0.60

# TIMING REPAIR
# Margins in ps over the estimates of each stage. Hold keeps 10 ps against the step from estimated to
# extracted wires.
set setup_margin 10
set hold_margin  10
set hold_buffer_percent 20               ;# most hold buffers, in percent of the cells
