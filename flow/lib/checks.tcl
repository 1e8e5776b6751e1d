# CONSTRAINTS
# Each check writes what it found to reports/ before it stops the flow. check_setup runs once for each
# kind of finding: inputs or outputs without a delay, clock pins that several clocks or none reach,
# unconstrained endpoints, loops, generated clocks without a master and ungated clock gates. A level
# accepts a kind that its constraints cause on purpose by listing it in expected_setup_checks, with
# patterns of the objects that it may name and the reason. Any other finding, or an object that no
# pattern matches, stops the flow.
set setup_check_kinds {
  no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks
  clock_gating
}

proc check_constraints {stage} {
  set expected {}
  if {[info exists ::expected_setup_checks]} {
    foreach {kind patterns reason} $::expected_setup_checks {
      if {$kind ni $::setup_check_kinds} { fail "expected_setup_checks: $kind is no kind of check_setup" }
      if {[string trim $reason] eq ""} { fail "expected_setup_checks: $kind has no reason" }
      dict set expected $kind [list $patterns $reason]
    }
  }

  set file $::build_dir/reports/$stage.check_setup.txt
  set out [open $file w]
  set faults {}
  foreach kind $::setup_check_kinds {
    tee -variable text -quiet [list check_setup -verbose -$kind]
    set found [string trim $text]
    if {$found eq ""} {
      if {[dict exists $expected $kind]} {
        puts $out "$kind: expected, none found"
        puts "CONSTRAINTS $kind is expected by the level but was not found"
      }
      continue
    }
    if {![dict exists $expected $kind]} {
      puts $out "$kind:\n$found\n"
      lappend faults $kind
      continue
    }

    # The objects of a finding are its indented lines.
    lassign [dict get $expected $kind] patterns reason
    set objects 0
    set strays {}
    foreach line [split $text \n] {
      if {![regexp {^\s+(\S.*)$} $line -> object]} continue
      incr objects
      set name [string map {\\ {}} $object]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set matched 1 }
      }
      if {!$matched} { lappend strays $object }
    }
    if {[llength $strays]} {
      puts $out "$kind: [llength $strays] of $objects objects outside $patterns:\n  [join $strays "\n  "]\n"
      lappend faults "$kind outside $patterns"
    } else {
      puts $out "$kind: $objects objects, expected ($reason)"
      puts "CONSTRAINTS $kind accepted for $objects objects: $reason"
    }
  }
  close $out
  if {[llength $faults]} {
    fail "the timing setup is incomplete ([join $faults {, }]), see $file"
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

# ROUTING
# The router's own check of the routed layout, counted from its report of markers.
proc route_violations {stage} {
  set file $::build_dir/reports/$stage.drc
  file delete $file
  detailed_route -check_only -output_drc $file -verbose 0
  if {![file exists $file]} { fail "the router's check wrote no report $file" }
  set count 0
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $in
  return $count
}
