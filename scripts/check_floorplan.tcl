# SETTINGS
# BLOCK names the level and DESIGN its placed layout (a DEF, or the layout tool's database). The flow's
# own settings for the level come from flow/BLOCK, the layer limits from the level's limits file.
foreach {name default} [list THREADS 1 BUILD_DIR build/$::env(BLOCK) CHAINS_EXPECTED 0 PARTITION_CHAIN_LENGTH 0] {
  if {![info exists ::env($name)]} { set ::env($name) $default }
}
source flow/lib/common.tcl

set design $::env(DESIGN)
set chains_expected [expr {$::env(CHAINS_EXPECTED) ne "0"}]

if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set db_block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$db_block getDieArea]

set file [open signoff/$block.limits.toml]
set limits [read $file]
close $file
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# RESULTS
# One line per item; every miss counts, and the script ends with 1 if there is any.
set misses 0
set items 0
proc item {name passed text} {
  incr ::items
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $text]
  } else {
    incr ::misses
    puts [format "MISS  %-22s %s" $name $text]
  }
}
proc note {name text} {
  puts [format "NOTE  %-22s %s" $name $text]
}

proc um {value} { format %.3f [microns $value] }

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}
}

proc box_of {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Standard cells, taps included; macros and fill left out. Placed ones count for areas.
set cells {}
set placed_cells {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  lappend cells $inst
  if {[$inst isPlaced]} { lappend placed_cells $inst }
}
set macros [block_instances]

# The side of an instance that holds its signal pins, as placed.
proc pin_side {inst} {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} { return none }
  set dx [expr {double($sum_x) / $count - ($x0 + $x1) / 2.0}]
  set dy [expr {double($sum_y) / $count - ($y0 + $y1) / 2.0}]
  if {abs($dx) * ($y1 - $y0) > abs($dy) * ($x1 - $x0)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  expr {$dy > 0 ? "north" : "south"}
}

# The die edge that a port's pin lies on.
proc port_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [box_of $::die] x0 y0 x1 y1
  if {[$box xMin] <= $x0} { return west }
  if {[$box xMax] >= $x1} { return east }
  if {[$box yMin] <= $y0} { return south }
  if {[$box yMax] >= $y1} { return north }
  return inside
}

proc layer_number {name} {
  [$::tech findLayer $name] getRoutingLevel
}

# The routing levels of a wire's shape: its layer, or both layers of a via.
proc shape_levels {shape} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getRoutingLevel]]
  }
  set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
  list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
}

# OUTLINE
# A DEF keeps no core area, so the core is the die less the flow's margin.
lassign [box_of $die] die_x0 die_y0 die_x1 die_y1
set margin [dbu $core_margin]
set core [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] [expr {$die_x1 - $margin}] [expr {$die_y1 - $margin}]]
set width [microns [expr {$die_x1 - $die_x0}]]
set height [microns [expr {$die_y1 - $die_y0}]]
item outline [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
  "die [format %.3f $width] x [format %.3f $height] um, the flow's setting $die_width x $die_height um"

# UTILIZATION
# A partition counts cells, taps and macros over the core, as sign-off does. A region of the top
# counts cells and taps over the rows that it holds.
proc row_area {{region {}}} {
  set area 0.0
  foreach row [$::db_block getRows] {
    set box [box_of [$row getBBox]]
    if {[llength $region]} {
      set area [expr {$area + [overlap $box $region]}]
    } else {
      lassign $box x0 y0 x1 y1
      set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  return $area
}
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# TARGETS
# From the specification: partitions start at 54% utilization, and no top region is wider than 10 um.
# The upper bound leaves the router room once repair and the clock tree have added their cells.
set utilization_start 54.0
set utilization_least 50.0
set utilization_most  70.0

if {$block eq "htp_way"} {
  lassign $core x0 y0 x1 y1
  set utilization [expr {100 * ([cell_area $placed_cells] + [cell_area $macros]) / (double($x1 - $x0) * ($y1 - $y0))}]
  item utilization [expr {$utilization >= $utilization_least && $utilization <= $utilization_most}] \
    "[format %.1f $utilization]% of the core, from $utilization_start% at the floorplan, $utilization_least% to $utilization_most%"
}

# LEGALITY
# Global placement leaves cells off the rows and over macros and halos, so those items are judged
# only once every cell stands on a row.
set row_ys {}
foreach row [$db_block getRows] {
  dict set row_ys [lindex [$row getOrigin] 1] 1
}
set off_rows 0
foreach inst $placed_cells {
  if {![dict exists $row_ys [lindex [$inst getLocation] 1]]} { incr off_rows }
}
set legal [expr {!$off_rows}]
proc placed_item {name passed text} {
  if {$::legal || $passed} {
    item $name $passed $text
  } else {
    note $name "$text; $::off_rows cells are not legalized yet"
  }
}

# KEEP-OUTS
# No row reaches into a macro's halo, and no cell lies in one.
set halo [dbu $macro_halo]
set halos [lmap macro $macros {
  lassign [box_of [$macro getBBox]] x0 y0 x1 y1
  list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]
set cut_rows 0
foreach row [$db_block getRows] {
  foreach box $halos {
    if {[overlap [box_of [$row getBBox]] $box] > 0} { incr cut_rows }
  }
}
item halo-rows [expr {!$cut_rows}] "$cut_rows rows reach into the $macro_halo um halos of [llength $macros] macros"

set intruders {}
foreach inst $placed_cells {
  set box [box_of [$inst getBBox]]
  foreach halo_box $halos {
    if {[overlap $box $halo_box] > 0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
placed_item keep-outs [expr {![llength $intruders]}] \
  "[llength $intruders] cells in the halos[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

# LEVEL CHECKS
source [file join [file dirname [info script]] check_floorplan_levels.tcl]

# CHAINS
# Every flip-flop is a scan flip-flop, but for the masters and instances that the flow exempts. A chain
# runs from scan_in[n] through SI pins, buffers and lockup latches to scan_out[n].
set exempt_instances [expr {[info exists scan_exempt_instances] ? $scan_exempt_instances : {}}]
set plain {}
set misplaced {}
set scan_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set name [$master getName]
  if {[regexp {^(DLL|DHL|ICG)} $name]} continue
  set scan [string match SDF* $name]
  set plain_name [string map {\\ {}} [$inst getName]]
  set off_chain 0
  foreach pattern $exempt_instances {
    if {[string match $pattern $plain_name]} { set off_chain 1 }
  }
  if {$off_chain} {
    if {$scan} { lappend misplaced $plain_name }
    continue
  }
  if {$scan} {
    incr scan_flops
    continue
  }
  set exempt 0
  foreach pattern $scan_exempt {
    if {[string match $pattern $name]} { set exempt 1 }
  }
  if {!$exempt} { lappend plain "$plain_name ($name)" }
}
item scan-flops [expr {![llength $plain]}] \
  "$scan_flops scan flip-flops, [llength $plain] other flip-flops not exempt[expr {[llength $plain] ? ", such as [lindex $plain 0]" : ""}]"
if {[llength $exempt_instances]} {
  item off-chain [expr {![llength $misplaced]}] \
    "[llength $misplaced] scan flip-flops among the instances kept off the chains ($exempt_instances)[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"
}

# The element after a net on a chain: an SI pin, the D pin of a lockup latch, a partition's scan_in pin
# or a scan_out port, reached through buffers and inverters. A flip-flop's output also feeds its
# functional loads, so every other pin is passed over, and a chain goes on only where exactly one
# element is found.
proc chain_links {net} {
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} { lappend found [list partition $iterm $inverted] }
      } elseif {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $inverted]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list lockup $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^INV} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {$inverted + 1}]
      }
    }
  }
  return $found
}

# The tree that clocks a pin in test mode, named as the level's scan_clock_trees writes it: a port or
# a cell of that list, reached back through buffers and clock gates. Empty for any other clock.
set clock_trees [expr {[info exists scan_clock_trees] ? $scan_clock_trees : {clk clk}}]
proc clock_tree {net} {
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    set root ""
    set inst ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {$root eq "" && [$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set root [string map {\\ {}} [$inst getName]]
      }
    }
    if {[dict exists $::clock_trees $root]} { return [dict get $::clock_trees $root] }
    if {$inst eq ""} { return "" }
    switch -regexp -- [[$inst getMaster] getName] {
      {^ICG}      { set net [[$inst findITerm CLK] getNet] }
      {^(BUF|HB)} { set net [[$inst findITerm A] getNet] }
      default     { return "" }
    }
  }
  return ""
}

proc plain {object} { string map {\\ {}} [$object getName] }

set chains {}
set broken {}
set ins [lsort -dictionary [lmap bterm [$db_block getBTerms] {
  expr {[regexp {^scan_in\[\d+\]$} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $ins {
  set net [[$db_block findBTerm $port] getNet]
  set elements {}
  set length 0
  set own 0
  set inversions 0
  set end ""
  set seen {}
  while {$end eq ""} {
    set links [expr {$net eq "NULL" ? {} : [chain_links $net]}]
    if {[llength $links] != 1} {
      set end [expr {[llength $links] ? "a fork" : "nothing"}]
      break
    }
    lassign [lindex $links 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "partition"} {
      set inst [$object getInst]
      regexp {\[(\d+)\]} [[$object getMTerm] getName] -> bit
      set key [list [plain $inst] $bit]
    } elseif {$kind ne "port"} {
      set key [plain $object]
    }
    if {$kind ne "port" && [dict exists $seen $key]} {
      set end "a loop"
      break
    }
    dict set seen $key 1
    switch $kind {
      port {
        set end [$object getName]
      }
      flop {
        lappend elements [list flop [plain $object] [clock_tree [[$object findITerm CLK] getNet]]]
        incr length
        incr own
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      lockup {
        lappend elements [list lockup [plain $object] [clock_tree [[$object findITerm CLK] getNet]]]
        set net [[$object findITerm Q] getNet]
      }
      partition {
        lappend elements [list partition [plain $inst] $bit]
        incr length $::env(PARTITION_CHAIN_LENGTH)
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      }
    }
  }
  if {!$own} {
    lappend broken $port
  } else {
    dict set chains $port [dict create elements $elements length $length own $own inversions $inversions end $end]
  }
}

if {![dict size $chains]} {
  set text "[llength $ins] scan inputs, not stitched"
  if {$chains_expected} {
    item chains 0 $text
  } else {
    note chains "$text; chains are not expected yet (CHAINS_EXPECTED=0)"
  }
} else {
  # COUNT AND ENDS
  set expected [expr {[info exists scan_chains] ? $scan_chains : [llength $ins]}]
  set wrong [lmap {port chain} $chains {
    regsub {scan_in} $port scan_out out
    expr {[dict get $chain end] eq $out ? [continue] : "$port ends at [dict get $chain end]"}
  }]
  item chains [expr {[llength $ins] == $expected && ![llength $broken] && ![llength $wrong]}] \
    "[dict size $chains] of [llength $ins] chains stitched, $expected expected, [llength $wrong] end elsewhere[expr {[llength $broken] ? ", unstitched: [join $broken { }]" : ""}][expr {[llength $wrong] ? ", [lindex $wrong 0]" : ""}]"

  # FLIP-FLOPS ON THE CHAINS
  set count {}
  dict for {port chain} $chains {
    foreach element [dict get $chain elements] {
      if {[lindex $element 0] eq "flop"} { dict incr count [lindex $element 1] }
    }
  }
  set twice [llength [lmap {name times} $count { expr {$times > 1 ? $name : [continue]} }]]
  item chain-flops [expr {[dict size $count] == $scan_flops && !$twice}] \
    "[dict size $count] of $scan_flops scan flip-flops on the chains, $twice on more than one"

  # BALANCE
  # Partition chains are of equal length, top chains within the specification's 2%, each partition
  # counting PARTITION_CHAIN_LENGTH flip-flops.
  set lengths [lmap {port chain} $chains { dict get $chain length }]
  set owns [lmap {port chain} $chains { dict get $chain own }]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  set crossings [llength [lsearch -all -index 0 [concat {*}[lmap {port chain} $chains { dict get $chain elements }]] partition]]
  set unknown [expr {$crossings && $::env(PARTITION_CHAIN_LENGTH) == 0}]
  if {[info exists scan_spread_flops]} {
    set balanced [expr {$longest - $shortest <= $scan_spread_flops}]
    set limit "at most $scan_spread_flops apart"
  } else {
    set limit_percent [expr {[info exists scan_spread_percent] ? $scan_spread_percent : 2.0}]
    set balanced [expr {$spread <= $limit_percent}]
    set limit "[format %.2f $spread]% apart, at most $limit_percent%"
  }
  item chain-balance [expr {$balanced && !$unknown}] \
    "$shortest to $longest flip-flops, $limit; [tcl::mathfunc::min {*}$owns] to [tcl::mathfunc::max {*}$owns] of this level[expr {$crossings ? ", $crossings partition chains of $::env(PARTITION_CHAIN_LENGTH)" : ""}][expr {$unknown ? ", PARTITION_CHAIN_LENGTH not given" : ""}]"

  # LOCKUP LATCHES
  # A lockup latch stands wherever the clock tree changes between two flip-flops. A partition's chain
  # leaves it through a lockup latch, which its own check sees, so at the top a partition counts as
  # one. No stretch before a lockup latch or a port ends on a synchronizer's first stage.
  set first_stages [expr {[info exists scan_first_stages] ? $scan_first_stages : {}}]
  set ends {}
  set latches 0
  set changes 0
  set missing {}
  set strays {}
  set exits 0
  set sync_ends {}
  dict for {port chain} $chains {
    set tree ""
    set latched 1
    set previous ""
    foreach element [dict get $chain elements] {
      lassign $element kind name clock
      if {$kind ne "flop" && $previous ne ""} { lappend ends $previous }
      switch $kind {
        partition {
          set tree ""
          set latched 1
        }
        lockup {
          incr latches
          set latched 1
        }
        flop {
          if {$clock eq ""} { lappend strays $name }
          if {$tree ne "" && $tree ne $clock} {
            if {$latched} { incr changes } else { lappend missing "$tree to $clock at $name" }
          }
          set tree $clock
          set latched 0
        }
      }
      set previous [expr {$kind eq "flop" ? $name : ""}]
    }
    if {$previous ne ""} { lappend ends $previous }
    if {[lindex [dict get $chain elements] end 0] eq "lockup"} { incr exits }
  }
  foreach name $ends {
    foreach pattern $first_stages {
      if {[string match $pattern $name]} { lappend sync_ends $name }
    }
  }
  set text "$latches lockup latches, $changes at a change of clock tree between flip-flops, [llength $missing] changes without one"
  set passed [expr {![llength $missing] && ![llength $strays]}]
  if {$block eq "htp_way"} {
    append text ", $exits of [dict size $chains] chains leave through one"
    set passed [expr {$passed && $exits == [dict size $chains]}]
  }
  if {[llength $strays]} { append text ", [llength $strays] flip-flops on no clock tree of the chains, such as [lindex $strays 0]" }
  if {[llength $missing]} { append text ", such as [lindex $missing 0]" }
  item lockups $passed $text
  item chain-ends [expr {![llength $sync_ends]}] \
    "[llength $sync_ends] synchronizer first stages before a lockup latch or a port[expr {[llength $sync_ends] ? ", such as [lindex $sync_ends 0]" : ""}]"

  # CHAIN FILE
  # The chain definitions of the hand-off against the layout: chains, elements in order, clocks,
  # lengths and inversions. Masters are left out, since repair resizes flip-flops after stitching.
  set chain_file $::env(BUILD_DIR)/$block.chains
  set faults {}
  set listed {}
  if {![file exists $chain_file]} {
    lappend faults "no file"
  } else {
    set input [open $chain_file]
    set lines [split [read $input] \n]
    close $input
    if {![string match "# scan chains of $block, written by *" [lindex $lines 0]]} {
      lappend faults "first line is not the generator's"
    }
    set current ""
    set number 0
    foreach line $lines {
      incr number
      set line [string trim $line]
      if {$line eq "" || [string match #* $line]} continue
      if {[regexp {^chain (\d+) in (\S+) out (\S+) length (\d+) inversions (\d+)$} $line -> index in out length inversions]} {
        set current "scan_in\[$index\]"
        if {$in ne $current || $out ne "scan_out\[$index\]"} { lappend faults "line $number names $in and $out" }
        dict set listed $current [dict create length $length inversions $inversions partitions 0 elements {}]
        set elements {}
      } elseif {$current ne "" && [regexp {^(\d+) (flop|lockup) (\S+) (\S+) (\S+)$} $line -> position kind name master clock]} {
        lappend elements [list $kind $name $clock]
        dict set listed $current elements $elements
        if {$position != [llength $elements]} { lappend faults "line $number is out of order" }
      } elseif {$current ne "" && [regexp {^(\d+) partition (\S+) chain (\d+) length (\d+) inversions (\d+)$} $line -> position name bit length inversions]} {
        lappend elements [list partition $name $bit]
        dict set listed $current elements $elements
        dict set listed $current partitions [expr {[dict get $listed $current partitions] + $inversions}]
        if {$position != [llength $elements]} { lappend faults "line $number is out of order" }
        if {$length != $::env(PARTITION_CHAIN_LENGTH)} {
          lappend faults "line $number gives $name chain $bit $length flip-flops, PARTITION_CHAIN_LENGTH is $::env(PARTITION_CHAIN_LENGTH)"
        }
      } elseif {$current ne "" && $line eq "end"} {
        set current ""
      } else {
        lappend faults "line $number is not understood: $line"
      }
    }
    dict for {port chain} $chains {
      if {![dict exists $listed $port]} {
        lappend faults "$port is not listed"
        continue
      }
      set entry [dict get $listed $port]
      if {[dict get $entry elements] ne [dict get $chain elements]} {
        set at 0
        foreach mine [dict get $chain elements] theirs [dict get $entry elements] {
          incr at
          if {$mine ne $theirs} break
        }
        set listed_text [expr {[llength $theirs] ? [join [lrange $theirs 0 1]] : "nothing"}]
        set layout_text [expr {[llength $mine] ? [join [lrange $mine 0 1]] : "nothing"}]
        lappend faults "$port differs at position $at ($listed_text listed, $layout_text in the layout)"
      }
      if {[dict get $entry length] != [dict get $chain length]} {
        lappend faults "$port is listed with [dict get $entry length] flip-flops, the layout has [dict get $chain length]"
      }
      set inversions [expr {[dict get $chain inversions] + [dict get $entry partitions]}]
      if {[dict get $entry inversions] != $inversions} {
        lappend faults "$port is listed with [dict get $entry inversions] inversions, the layout has $inversions"
      }
    }
    foreach port [dict keys $listed] {
      if {![dict exists $chains $port]} { lappend faults "$port is listed but not stitched" }
    }
  }
  item chain-file [expr {![llength $faults]}] \
    "$chain_file, [dict size $listed] chains listed, [llength $faults] faults[expr {[llength $faults] ? ": [join [lrange $faults 0 2] {; }]" : ""}]"
}

# ROUTING LAYERS
# The flow's layer settings, the pins and the wires against the level's limits.
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
item layer-settings [expr {$signal_top eq $top_layer && [layer_number $clock_top] <= [layer_number $top_layer]}] \
  "signals $signal_layers, clocks $clock_layers, limit $top_layer"

set high_pins {}
foreach bterm [$db_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $top_layer]} { lappend high_pins [$bterm getName] }
    }
  }
}
item pin-layers [expr {![llength $high_pins]}] "[llength $high_pins] pins above $top_layer"

set shape [odb::dbShape]
set high_wires {}
set routed 0
foreach net [$db_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > [layer_number $top_layer]} {
      lappend high_wires [$net getName]
      break
    }
  }
}
if {$routed} {
  item signal-wires [expr {![llength $high_wires]}] "[llength $high_wires] of $routed routed nets above $top_layer"
} else {
  note signal-wires "no signal net is routed yet"
}

set supply_layers {}
foreach net [$db_block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      dict set supply_layers [[$sbox getTechLayer] getName] 1
    }
  }
}
set supply_top [lindex [lsort -integer [lmap layer [dict keys $supply_layers] { layer_number $layer }]] end]
item supply-layers [expr {$supply_top ne "" && $supply_top == [layer_number $top_supply_layer]}] \
  "straps on [lsort -dictionary [dict keys $supply_layers]], top limit $top_supply_layer"

# VERDICT
puts "$items items checked, $misses missed"
exit [expr {$misses ? 1 : 0}]
