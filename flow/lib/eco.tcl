source flow/lib/common.tcl
# The tree is built, so port budgets count from the mean arrival at the registers.
set clock_tree_built 1
load_stage 7_route

# TIMING ON EXTRACTED WIRES
extract_wires 8_eco
report_stage 8_eco.before

# REPAIR ROUNDS
# Each round repairs on extracted wires, legalizes only what moved, destroys the wires of every net
# whose pins changed and routes them again. The level's eco.tcl may add edits of its own first.
source flow/$block/eco.tcl
# The router's report after the rounds is written only when a round routes, so an earlier run's goes.
file delete $build_dir/reports/8_eco.drc
set drc_report 8_eco.before
set violations [route_violations $drc_report]
if {$violations} {
  puts "ECO skipped: the routed layout has markers, so its extracted wires are no ground for repair"
  set eco_rounds 0
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [sta::worst_slack -min -scene fast]
  # Detours of the detailed route can break slew and load limits on nets that meet timing.
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
  if {$setup >= 0 && $hold >= 0 && $electrical == 0} break
  puts "ECO round $round: setup $setup ps, hold $hold ps, $electrical slew, load or fanout violations"

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  repair_timing -hold -hold_margin 0 -setup_margin 0
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $build_dir/reports/8_eco.drc -verbose 1
  extract_wires 8_eco
  set drc_report 8_eco
}
# Only a round that routed again can have changed the count.
if {$drc_report eq "8_eco"} {
  set violations [route_violations 8_eco]
}

# STRONGER DRIVERS
# A net that the detailed router took round a full stretch can break the slew limit while it meets
# timing, and every reroute there detours again, so buffers only move the problem. Such a net's
# driver is made stronger instead. An LVT driver becomes the SLVT cell of the same size, which has
# the same footprint and pins, so nothing is placed or routed again. A buffer or inverter that is
# SLVT already becomes the smallest larger one of its kind that brings the net under the target (or
# the largest), and only a net that no driver of its kind mends is buffered; that round legalizes
# and routes again what it moved. Slews here go by OpenROAD's extraction (flow/lib/rcx.tcl), which
# sign-off uses. A level sets drive_slew_ps, the target, a little under the limit, and
# drive_margin_pct, the margin of that buffering.
proc signoff_wires {stage} {
  set ::env(RCX_DEF) $::build_dir/$stage.rcx.def
  set ::env(RCX_SPEF) $::build_dir/$stage.rcx.spef
  write_def $::env(RCX_DEF)
  if {[catch {exec openroad -exit -no_splash -threads $::env(THREADS) flow/lib/rcx.tcl \
      > $::build_dir/logs/$stage.rcx.log 2>@1} message] || ![file exists $::env(RCX_SPEF)]} {
    fail "OpenROAD's extraction stopped, see logs/$stage.rcx.log: $message"
  }
  read_spef $::env(RCX_SPEF)
}

proc slow_pins {limit_ps} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} { lappend found $pin }
  }
  return $found
}

# Drivers of the nets with a pin over the target, each once.
proc slow_drivers {limit_ps} {
  set found {}
  foreach pin [slow_pins $limit_ps] {
    # The pin's own instance drives it if it is an output, else the net's driver does.
    if {[get_property $pin direction] eq "output"} {
      lappend found [get_full_name $pin]
    } else {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend found [get_full_name $driver]
      }
    }
  }
  return [lsort -unique $found]
}

proc net_slew {driver} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver]]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

proc usable {master} {
  expr {![matches $master $::env(DONT_USE_CELLS)] && [get_lib_cells -quiet */$master] ne ""}
}

proc swap_vt {limit_ps} {
  set swapped 0
  foreach driver [slow_drivers $limit_ps] {
    set inst [get_cells -of_objects [get_pins $driver]]
    set master [get_property $inst ref_name]
    set twin [regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL]
    if {$twin ne $master && [usable $twin]} {
      replace_cell $inst [lindex [get_lib_cells */$twin] 0]
      incr swapped
    }
  }
  puts "drivers swapped from LVT to SLVT for slew over $limit_ps ps: $swapped"
}

# Larger SLVT buffers or inverters of a driver's kind, smallest first.
proc larger_cells {master} {
  if {![regexp {^(BUF|INV|CKINVDC)x(\d+)(f?)_ASAP7_75t_SL$} $master -> kind size]} { return {} }
  set found {}
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_SL] {
    set name [get_name $cell]
    if {[regexp "^${kind}x(\\d+)(f?)_ASAP7_75t_SL\$" $name -> other] && $other > $size && [usable $name]} {
      lappend found [list $other $name]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 -unique [lsort -index 1 $found]] { lappend names [lindex $entry 1] }
  return $names
}

# The size each slow driver needs, tried on the present wires; each trial is undone. Drivers that
# no larger cell brings under the target go to ::unmended.
proc plan_upsizes {limit_ps} {
  set plan {}
  set ::unmended {}
  foreach driver [slow_drivers $limit_ps] {
    set inst [get_cells -of_objects [get_pins $driver]]
    set master [get_property $inst ref_name]
    set choice ""
    foreach cell [larger_cells $master] {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      set choice $cell
      if {[net_slew $driver] <= $limit_ps} break
    }
    if {$choice eq "" || [net_slew $driver] > $limit_ps} {
      lappend ::unmended "$driver ($master)"
    }
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    if {$choice ne ""} {
      lappend plan [list [get_full_name $inst] $master $choice]
    }
  }
  return $plan
}

if {[info exists drive_slew_ps] && !$violations} {
  signoff_wires 8_eco
  puts "by OpenROAD's extraction: [llength [slow_pins $drive_slew_ps]] pins over $drive_slew_ps ps,\
    [sta::max_slew_violation_count] over the slew limit"
  for {set round 1} {$round <= 2} {incr round} {
    swap_vt $drive_slew_ps
    set plan [plan_upsizes $drive_slew_ps]
    if {![llength $plan] && ![llength $::unmended]} break
    puts "driver round $round: [llength $plan] drivers made larger: $plan"
    puts "driver round $round: [llength $::unmended] nets that no larger driver mends: $::unmended"
    global_route -start_incremental
    foreach entry $plan {
      lassign $entry inst master cell
      replace_cell [get_cells $inst] [lindex [get_lib_cells */$cell] 0]
    }
    if {[llength $::unmended]} {
      repair_design -slew_margin $drive_margin_pct
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $build_dir/reports/8_eco.drc -verbose 1
    set drc_report 8_eco
    set violations [route_violations 8_eco]
    if {$violations} break
    signoff_wires 8_eco
  }
  puts "after the stronger drivers: setup [sta::worst_slack -max -scene slow] ps,\
    hold [sta::worst_slack -min -scene fast] ps, [llength [slow_pins $drive_slew_ps]] pins over\
    $drive_slew_ps ps, [sta::max_slew_violation_count] over the slew limit, by OpenROAD's extraction"
  # The stage's own parasitics stay the layout tool's.
  extract_wires 8_eco
}

# CHECKS
check_placement -verbose -report_file_name $build_dir/reports/8_eco.placement.txt
check_supplies 8_eco
report_clock_trees 8_eco
report_stage 8_eco
save_stage 8_eco
if {$violations > $::env(ROUTE_VIOLATION_LIMIT)} {
  fail "$violations routing violations are left after the ECO, above the limit of $::env(ROUTE_VIOLATION_LIMIT), see reports/$drc_report.drc"
}
