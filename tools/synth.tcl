# SETTINGS FROM MAKE
set report $::env(SYNTH_REPORTS)
file mkdir $report [file dirname $::env(SYNTH_NETLIST)]
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the time unit, and the macros' views last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# REGISTER POLICY
# Every register of the RTL keeps its own flip-flop, under its name and with its polarity, so that the
# sign-off check against the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$boxes {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES) -removed $report/removed_registers.txt

# RESULTS
report_results > $report/results.txt
report_estimate -path_count 4 > $report/estimate.txt
report_cell_usage -flat > $report/cell_usage.txt
report_checks -path_count 20 > $report/paths.txt
write_netlist $::env(SYNTH_NETLIST)
