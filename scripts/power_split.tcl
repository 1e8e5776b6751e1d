# Register clock-pin power at the workload's window, for scripts/power_breakdown.py.
#
# Reads the final netlist, the typical extraction and the toggle densities that a sign-off run used
# for its power figures (POWER_SIGNOFF, the run's output folder; POWER_TOP, the level), and the
# Liberty files that run named. Each register's power is reported as sign-off took it
# (POWER_OUT/registers.json), then again with every pin of every register but its clock held still
# (POWER_OUT/clock_pins.json): what remains is its clock pin's internal power and its leakage. Ends
# with SPLIT DONE and the counts; any error exits non-zero.
set signoff $::env(POWER_SIGNOFF)
set out $::env(POWER_OUT)
file mkdir $out

if {[catch {
  set script [read [open $signoff/power/power.tcl]]
  if {![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libs]} { error "no Liberty list" }
  foreach lib $libs { read_liberty [string trim $lib \"] }
  read_verilog $signoff/layout/final.v
  link_design $::env(POWER_TOP)
  read_spef $signoff/parasitics/TT.spef
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $signoff/power/ports.sdc

  # Toggle densities, per second, and duties, by pin name with '.' between instance and pin
  set density [dict create]
  set handle [open $signoff/activity/activity.tcl]
  while {[gets $handle line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name d duty]} {
      dict set density [string map {\\ {}} $name] [list $d $duty]
    }
  }
  close $handle
  if {[dict size $density] == 0} { error "no densities in the activity file" }
  set set_count 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $density $name]} {
      lassign [dict get $density $name] d duty
      set_power_activity -pins $pin -density [expr {$d * 1e-9}] -duty $duty
      incr set_count
    }
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[dict exists $density $name]} {
      lassign [dict get $density $name] d duty
      set_power_activity -input_ports $port -density [expr {$d * 1e-9}] -duty $duty
    }
  }

  set registers {}
  foreach inst [get_cells *] {
    if {[regexp {^(SDF|DFF|DHL|DLL)} [get_property $inst ref_name]]} { lappend registers $inst }
  }
  if {[llength $registers] == 0} { error "no registers" }
  report_power -instances $registers -format json -digits 6 > $out/registers.json
  set held 0
  foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "internal"} continue
      if {[get_property $pin lib_pin_name] eq "CLK"} continue
      set_power_activity -pins $pin -density 0 -duty 0
      incr held
    }
  }
  report_power -instances $registers -format json -digits 6 > $out/clock_pins.json
  puts "SPLIT DONE [llength $registers] registers, $set_count pins with densities, $held register pins held"
} message]} {
  puts "SPLIT ERROR $message"
  exit 1
}
