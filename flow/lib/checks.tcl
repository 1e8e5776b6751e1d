# CONSTRAINTS
# Each check writes what it found to reports/ before it stops the flow. Unconstrained endpoints,
# inputs or outputs without a delay, unclocked registers, loops and clocks that reach a register
# twice all count.
proc check_constraints {stage} {
  tee -variable text -quiet {check_setup -verbose}
  set file $::build_dir/reports/$stage.check_setup.txt
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  if {[string trim $text] ne ""} {
    fail "the timing setup is incomplete, see $file"
  }
}

# MACROS
# Every macro is fixed, lies inside the core on the manufacturing grid, in the orientation that the
# floorplan gave it, and overlaps no other macro. With halo_check, no standard cell lies in its halo.
proc check_macros {stage orients {halo_check 0}} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [block_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {[dict exists $orients $name] && [$inst getOrient] ne [dict get $orients $name]} {
      lappend faults "$name is [$inst getOrient], not [dict get $orients $name]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} { lappend faults "no macro found" }

  if {$halo_check} {
    set halo [dbu $::macro_halo]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      foreach {other other_box} $boxes {
        lassign $other_box x0 y0 x1 y1
        if {[$box xMin] < $x1 + $halo && $x0 - $halo < [$box xMax] && [$box yMin] < $y1 + $halo && $y0 - $halo < [$box yMax]} {
          lappend faults "[$inst getName] lies in the halo of $other"
        }
      }
    }
  }

  set file $::build_dir/reports/$stage.macros.txt
  set out [open $file w]
  puts $out [join $faults \n]
  close $out
  if {[llength $faults]} {
    fail "[llength $faults] macro faults, see $file"
  }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, and each supply net forms one grid.
proc check_supplies {stage {floorplanning 0}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  set options [expr {$floorplanning ? "-floorplanning" : ""}]
  foreach net [list $::power_net $::ground_net] {
    if {[catch {check_power_grid -net $net {*}$options -error_file $::build_dir/reports/$stage.grid_$net.txt} message]} {
      lappend faults "$net: $message"
    }
  }

  set file $::build_dir/reports/$stage.supplies.txt
  set out [open $file w]
  puts $out [join [lrange $faults 0 999] \n]
  close $out
  if {[llength $faults]} {
    fail "[llength $faults] supply faults, see $file"
  }
}
