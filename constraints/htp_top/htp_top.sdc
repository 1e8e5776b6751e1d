# MODE
# The mode file names the mode in htp_mode before it reads this one. func and mbist run the mission
# clocks with the test pins held low, shift and tap run clk at the tester's 10 ns with test_mode held
# high. The flow's own mode leaves test_mode and scan_en free, so that one layout is repaired for mission
# and shift paths together.
set mission [expr {$htp_mode in {func mbist flow}}]
set core_period [expr {$mission ? 943 : 10000}]
set test_share 0.40                      ;# of the period, for test and TAP pins

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
if {$mission} {
  create_clock -name hclk -period 2500 [get_ports hclk]
}
create_clock -name tck -period 20000 [get_ports tck]

# AHB CLOCK MUX
# With test_mode free the mux passes both clocks, so each gets a copy at its output and the two copies
# are exclusive there. The AHB flip-flops then take hclk in mission and clk in test, never one against
# the other. In every other mode case analysis picks one input.
if {$htp_mode eq "flow"} {
  set ahb_clock_pin [get_pins u_ahb_clk_mux.u_cell/Y]
  # hclk through the mux, the AHB slave's mission clock
  create_generated_clock -name ahb_hclk -source [get_ports hclk] -master_clock hclk -combinational -add $ahb_clock_pin
  # clk through the mux, the AHB slave's test clock
  create_generated_clock -name ahb_clk -source [get_ports clk] -master_clock clk -combinational -add $ahb_clock_pin
  # One mux output carries only one of them at a time.
  set_clock_groups -physically_exclusive -group ahb_hclk -group ahb_clk
}

set setup_uncertainty 28
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
if {$htp_mode in {func mbist}} {
  # Mission clocking and memory paths: the AHB slave on hclk, the reset synchronizers in use.
  set_case_analysis 0 [get_ports test_mode]
  # Functional capture; the scan_en tree is timed in tap.
  set_case_analysis 0 [get_ports scan_en]
}
if {$htp_mode in {shift tap}} {
  # Test clocking: the AHB slave on clk, reset pins straight to the flip-flops.
  set_case_analysis 1 [get_ports test_mode]
  # The tester holds hclk low in test.
  set_case_analysis 0 [get_ports hclk]
}
if {$htp_mode eq "shift"} {
  # Every scan flip-flop shifts.
  set_case_analysis 1 [get_ports scan_en]
}

# The timer still counts a mux input that case analysis has shut as a clock path, so the AHB
# flip-flops would show clk and hclk in mission. The shut input's arc is disabled to match.
if {$htp_mode in {func mbist}} {
  # clk input of the AHB clock mux, shut by test_mode low
  set_disable_timing -from A1 -to Y [get_cells u_ahb_clk_mux.u_cell]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# SLEW
# Sign-off holds every pin to the kit's Liberty limit of 320 ps (its default_max_transition). The flow
# states it for the whole design, ports included, so that repair after the route holds to it too.
if {$htp_mode eq "flow"} {
  set_max_transition 320 [current_design]
}

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers of each clock.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set tap_clock [at_mean_arrival tck]
set key_inputs {key_valid key_data[*]}
set result_outputs {res_valid res_hit res_stash res_index[*] res_action[*]}
set ahb_inputs {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
set ahb_outputs {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
set test_budget [expr {$test_share * $core_period}]

# Key from the parser, which abuts the west edge, and result to the east edge.
if {$mission} {
  set_input_delay {*}$core_clock -max 425 [get_ports $key_inputs]
  set_input_delay {*}$core_clock -min 0 [get_ports $key_inputs]
  set_output_delay {*}$core_clock -max 380 [get_ports $result_outputs]
  set_output_delay {*}$core_clock -min 0 [get_ports $result_outputs]
}

# AHB-Lite, half the hclk period each way.
if {$mission} {
  set ahb_clock [at_mean_arrival [expr {$htp_mode eq "flow" ? "ahb_hclk" : "hclk"}]]
  set_input_delay {*}$ahb_clock -max 1250 [get_ports $ahb_inputs]
  set_input_delay {*}$ahb_clock -min 0 [get_ports $ahb_inputs]
  set_output_delay {*}$ahb_clock -max 1250 [get_ports $ahb_outputs]
  set_output_delay {*}$ahb_clock -min 0 [get_ports $ahb_outputs]
}

# TAP. tap_tdo leaves on the falling edge of tck and is taken on the next rising one.
set tap_budget [expr {$test_share * 20000}]
set_input_delay {*}$tap_clock -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_clock -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tap_tdo]

# Test pins. test_mode and scan_en keep the budget where case analysis holds them too. The flow bounds
# them by their shift allowance below instead.
set static_budget [expr {$htp_mode eq "flow" ? 0 : $test_budget}]
set_input_delay {*}$core_clock -max $static_budget [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -min 0 [get_ports {test_mode scan_en}]
# A partition's chain leaves it from a lockup latch that opens on the falling edge, so at the flow's
# period the chain pins get 10% outside, as at the partition's own pins.
if {$htp_mode ni {func mbist}} {
  set chain_budget [expr {$htp_mode eq "flow" ? 0.10 * $core_period : $test_budget}]
  set_input_delay {*}$core_clock -max $chain_budget [get_ports scan_in[*]]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_in[*]]
  set_output_delay {*}$core_clock -max $chain_budget [get_ports scan_out[*]]
  set_output_delay {*}$core_clock -min 0 [get_ports scan_out[*]]
}
if {$htp_mode eq "flow"} {
  # The chain exits only move in shift, but func and mbist bound them as idle pins to one core period
  # (below), and that is the strictest mode they exist in.
  set_max_delay -ignore_clock_latency -to [get_ports scan_out[*]] $core_period   ;# chain exit, as in func
  # scan_en and test_mode are set between patterns, with clk at the tester's 10 ns. func and mbist hold
  # both by case analysis, which proves that neither switches at the core period. Only tap times scan_en
  # (40% outside), so the bound is tap's, less the setup uncertainty that a max_delay does not take.
  set shift_allowance [expr {(1.0 - $test_share) * 10000 - $setup_uncertainty}]
  set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] $shift_allowance   ;# set between patterns
}

# IDLE PINS
# A pin without a budget in the mode gets a bound of one core cycle instead: the scan chain pins in
# mission, the key, result and AHB pins in test, where the tester applies them well ahead of the
# capture edge. The zero delay only names the pin's clock.
if {$htp_mode in {func mbist}} {
  set idle_inputs [get_ports scan_in[*]]
  set idle_outputs [get_ports scan_out[*]]
} elseif {!$mission} {
  set idle_inputs [get_ports [concat $key_inputs $ahb_inputs]]
  set idle_outputs [get_ports [concat $result_outputs $ahb_outputs]]
}
if {$htp_mode ne "flow"} {
  set_input_delay -clock clk 0 $idle_inputs
  set_output_delay -clock clk 0 $idle_outputs
  set_max_delay -ignore_clock_latency -from $idle_inputs $core_period   ;# pins idle in this mode
  set_max_delay -ignore_clock_latency -to $idle_outputs $core_period    ;# pins idle in this mode
  set_false_path -hold -from $idle_inputs                               ;# no edge near the capture
  set_false_path -hold -to $idle_outputs                                ;# no edge near the capture
}

# RESETS
# The three reset pins are asynchronous. Each reaches the first stages of its synchronizers, and from
# there at once the outputs that are held low in reset. In test the bypass also takes it to the reset
# logic of every flip-flop it serves. Each is bounded to one period of its own clock, counted against
# the output budgets too, and the zero input delay only names that clock.
#
# rst_n and hresetn keep that bound in the flow on every path, the test bypass included. In func and
# mbist the assertion reaches every reset load through the synchronizer's clear within one period, and
# synthesis folds the bypass mux into gates that test_mode held low does not cut, so sign-off times
# the bypass at one period there too. Their hold checks are dropped because the release passes a
# two-flop synchronizer, which sign-off's crossing check proves, and the testbench's resets test
# releases each reset in mid-traffic. In test the tester holds the pins around capture.
set hreset_clock [expr {$htp_mode eq "flow" ? "ahb_hclk" : ($mission ? "hclk" : "clk")}]
set hreset_period [expr {$mission ? 2500 : $core_period}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock $hreset_clock 0 [get_ports hresetn]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period      ;# asynchronous core reset
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $hreset_period  ;# asynchronous AHB reset
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 20000            ;# asynchronous TAP reset
set_false_path -hold -from [get_ports {rst_n hresetn trst_n}]                 ;# released through synchronizers

# CROSSINGS
# hclk, tck and clk are asynchronous. Every crossing ends in a two-flop synchronizer, or in a held
# register that the receiver copies only after a synchronized request, so each has a bound on its delay
# and no hold check. One core period keeps the bits of a held word within one receiving cycle.
set crossing_bound 943
if {$mission} {
  set ahb_domain [expr {$htp_mode eq "flow" ? "ahb_hclk" : "hclk"}]
  set_max_delay -ignore_clock_latency -from [get_clocks $ahb_domain] -to [get_clocks clk] $crossing_bound   ;# command request and arguments
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks $ahb_domain] $crossing_bound   ;# acknowledge, ready, result, stash count
  set_false_path -hold -from [get_clocks $ahb_domain] -to [get_clocks clk]                                  ;# synchronized or held
  set_false_path -hold -from [get_clocks clk] -to [get_clocks $ahb_domain]                                  ;# synchronized or held
}
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $crossing_bound   ;# BIST start request and invert bit
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $crossing_bound   ;# BIST done, running and fail bits
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]                                  ;# synchronized or held
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]                                  ;# synchronized or held

# FLOW ONLY
# With test_mode free, test_mode reaches the AHB outputs through the reset bypass and gates both clocks
# at the clock mux. Neither happens in mission, and the test modes time the first on clk.
if {$htp_mode eq "flow"} {
  # Every signed-off mode holds test_mode by case analysis, which proves this path false.
  set_false_path -from [get_ports test_mode] -to [get_ports $ahb_outputs]   ;# reset bypass, test only
  # test_mode is set before the clocks start and then held, so the mux's select arcs need no gating
  # check. Every signed-off mode holds test_mode by case analysis, which shuts both arcs there too.
  # Disabled arcs, unlike a disabled gating inference, are read by synthesis as well.
  set_disable_timing -from A2 -to Y [get_cells u_ahb_clk_mux.u_cell]   ;# test_mode select of clk
  set_disable_timing -from B2 -to Y [get_cells u_ahb_clk_mux.u_cell]   ;# inverted select of hclk
}
