# The level, flat, with the constraints that its timing views were written from, at one corner. Each
# port of the core clock gets a zero delay to that clock in place of its budget, and the worst path
# through it gives the figure that the view's arc must carry: setup and late clock-to-output at the
# slow corner, hold and early clock-to-output at the fast one.
source [file join [file dirname [info script]] flat_load.tcl]

if {$faults} {
  puts "FLAT ERROR: $faults faults while the design was loaded"
  exit 1
}

set role $::env(FLAT_ROLE)
set side [expr {$role eq "slow" ? "max" : "min"}]
set clock_ports [lmap clock_object [all_clocks] { get_full_name [get_property $clock_object sources] }]
proc ps {seconds} { format %.2f [sta::time_sta_ui $seconds] }

proc port_figure {end check} {
  set arrival [$end data_arrival_time]
  set required [$end data_required_time]
  switch $check {
    setup { return [expr {$arrival - $required + [$end target_clk_time]}] }
    hold  { return [expr {$required - $arrival}] }
    default { return $arrival }
  }
}

# PORT CLOCKS
# FLAT_PORT_CLOCKS gives PATTERN=CLOCK,GENERATED... in order, the first match for each port: the
# clock of its arcs in the views, and the clocks generated from it that may capture or launch its
# paths. A clock that the level lacks is passed over.
proc port_clocks {name} {
  foreach entry [expr {[info exists ::env(FLAT_PORT_CLOCKS)] ? $::env(FLAT_PORT_CLOCKS) : ""}] {
    lassign [split $entry =] pattern clocks
    if {[string match $pattern $name]} { return [split $clocks ,] }
  }
  return clk
}

# The views carry no uncertainty: the level above applies its own to their arcs.
set_clock_uncertainty 0 [all_clocks]

# ZERO BUDGETS
set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $::clock_ports ? [continue] : $port} }]
set outputs [all_outputs]
foreach port [concat $inputs $outputs] {
  set clock [lindex [port_clocks [get_full_name $port]] 0]
  if {$port in $inputs} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# PORT FIGURES
# A port whose worst path ends in an exception (a bound or a false path) is noted and not compared,
# since the view leaves such exceptions out. The view's setup and hold arcs carry the constraints'
# derates and its clock-to-output arcs none, so the outputs are timed after the derates are taken
# off. An output's figure counts from the rising edge of its clock.
set file [open $::env(FLAT_OUT)/$mode.$corner.ports.tsv w]
puts $file "port\tcheck\tclock\tperiod\tps\tnote"
set counted 0
foreach port [concat $inputs [list derates_off] $outputs] {
  if {$port eq "derates_off"} {
    unset_timing_derate
    continue
  }
  set name [get_full_name $port]
  set clocks [port_clocks $name]
  set clock [lindex $clocks 0]
  set period [get_property [get_clocks $clock] period]
  set input [expr {[get_property $port direction] eq "input"}]
  set check [expr {$input ? ($side eq "max" ? "setup" : "hold") : ($side eq "max" ? "late" : "early")}]
  set ends [expr {$input ? [find_timing_paths -from $port -to [get_clocks -quiet $clocks] -path_delay $side -group_path_count 1 -endpoint_path_count 1] \
                         : [find_timing_paths -from [get_clocks -quiet $clocks] -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]}]
  if {![llength $ends]} {
    puts $file "$name\t$check\t$clock\t$period\t-\tno path"
    continue
  }
  # The search gives one path for each path group, in the groups' order and not by slack. A port of
  # the core clock can reach both clk and its copy ahb_clk at the clock mux, so the figure is the worst
  # of the paths, which is the least for an early clock-to-output and the most for the other checks.
  set end ""
  foreach candidate $ends {
    set figure [port_figure $candidate $check]
    if {$end eq "" || ($check eq "early" ? $figure < $worst : $figure > $worst)} {
      set end $candidate
      set worst $figure
    }
  }
  set note ""
  if {[$end is_path_delay] || [$end is_unconstrained]} {
    set note "exception"
  }
  set value [ps $worst]
  puts $file "$name\t$check\t$clock\t$period\t$value\t$note"
  incr counted
}
close $file
puts "FLAT PORTS: $counted ports of $top at $corner written to $::env(FLAT_OUT)/$mode.$corner.ports.tsv"
