# MODE
# The mode file names the mode in htp_mode before it reads this one. func and mbist run clk at speed
# with the test pins held low, shift and tap run it at the tester's 10 ns with test_mode held high.
# The flow's own mode leaves test_mode and scan_en free, so that one layout is repaired for mission
# and shift paths together. views is the flow's mode without the drivers at the inputs, for the timing
# views of the partition, which would else count the driver into every arc.
set mission [expr {$htp_mode in {func mbist flow views}}]
set period [expr {$mission ? 943 : 10000}]

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
if {$htp_mode in {func mbist}} {
  # Mission read data from the macros, not the scan bypass.
  set_case_analysis 0 [get_ports test_mode]
  # Functional capture; the scan_en tree is timed in tap.
  set_case_analysis 0 [get_ports scan_en]
}
if {$htp_mode in {shift tap}} {
  # Scan bypass of the macros' read data.
  set_case_analysis 1 [get_ports test_mode]
}
if {$htp_mode eq "shift"} {
  # Every scan flip-flop shifts.
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram_256x64 has a typical view only, so its arcs get twice the derate of the characterised cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
if {$htp_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# SLEW
# Sign-off holds every pin to the kit's Liberty limit of 320 ps (its default_max_transition). The flow
# states it for the whole design, ports included, so that repair after the route holds to it too.
if {$htp_mode eq "flow"} {
  set_max_transition 320 [current_design]
}

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Broadcast from the S1 registers in the top's spine, candidates to its S2 and S3 registers, reset
# and BIST control from registers in the south strip. The top takes 60% of the period for its
# register and the wire to our pins, which leaves the partition 40% for the P1 capture and the P5
# launch at the spine edge.
set top_budget [expr {0.60 * $period}]
set top_inputs [get_ports {rst_n bc_* bist_run bist_invert}]
set top_outputs [get_ports {cand_* bist_done bist_fail[*]}]
set_input_delay {*}$core_clock -max $top_budget $top_inputs
set_input_delay {*}$core_clock -min 0 $top_inputs
set_output_delay {*}$core_clock -max $top_budget $top_outputs
set_output_delay {*}$core_clock -min 0 $top_outputs

# Scan pins get 40% of the period outside, as the top's test pins do.
set test_budget [expr {0.40 * $period}]
set_input_delay {*}$core_clock -max $test_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]

# At speed, test_mode and scan_out get 10% outside. test_mode is set before a test and held, so here it
# only bounds the bypass select and its buffer tree and must not rule the shifter paths behind it.
# scan_out leaves from a lockup latch, which opens on the falling edge for the top's chain register to
# capture at the next rising edge, so only half a period is shared between the two sides.
set static_budget [expr {($mission ? 0.10 : 0.40) * $period}]
set_input_delay {*}$core_clock -max $static_budget [get_ports test_mode]
set_input_delay {*}$core_clock -min 0 [get_ports test_mode]
set_output_delay {*}$core_clock -max $static_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
