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

# Follows a chain from a net to the next SI pin, or to a scan output port. Buffers, inverters and lockup
# latches pass it on; a partition passes it from its scan_in[k] to its scan_out[k] and adds
# PARTITION_CHAIN_LENGTH flip-flops. A chain without a flip-flop of this level is not stitched.
proc next_links {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [$master getName]]} {
      lappend found [list flop $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend found [list partition $inst $bit]
    } elseif {[regexp {^(BUF|INV|HB|DLL)} [$master getName]]} {
      lappend found [list pass $inst]
    }
  }
  return $found
}
proc output_net {inst {pin ""}} {
  foreach iterm [$inst getITerms] {
    if {$pin ne "" && [[$iterm getMTerm] getName] ne $pin} continue
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set chains {}
set broken {}
set lockups 0
set ins [lsort -dictionary [lmap bterm [$db_block getBTerms] {
  expr {[regexp {^scan_in\[\d+\]$} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $ins {
  set net [[$db_block findBTerm $port] getNet]
  set length 0
  set crossed 0
  set end ""
  set seen {}
  while {$net ne "NULL" && $end eq "" && [llength $seen] < 100000} {
    set links [lsearch -all -inline -not -index 0 [next_links $net] pass]
    set passes [lsearch -all -inline -index 0 [next_links $net] pass]
    if {![llength $links] && [llength $passes] > 1} {
      # A flip-flop's output may also feed functional buffers: keep the one that leads on to the chain.
      set passes [lmap pass $passes {
        set ahead_net [output_net [lindex $pass 1]]
        if {$ahead_net eq "NULL"} continue
        set ahead [lsearch -all -inline -not -index 0 [next_links $ahead_net] pass]
        expr {[llength $ahead] ? $pass : [continue]}
      }]
    }
    if {![llength $links] && [llength $passes] == 1} {
      set inst [lindex $passes 0 1]
      if {[string match DLL* [[$inst getMaster] getName]]} { incr lockups }
      set net [output_net $inst]
      continue
    }
    if {[llength $links] != 1} {
      set end [expr {[llength $links] ? "a fork" : "nothing"}]
      break
    }
    lassign [lindex $links 0] kind what bit
    switch $kind {
      port {
        set end $what
      }
      flop {
        if {[dict exists $seen $what]} { set end "a loop"; break }
        dict set seen $what 1
        incr length
        set net [output_net $what]
      }
      partition {
        set net [output_net $what "scan_out\[$bit\]"]
        incr crossed
      }
    }
  }
  if {!$length} {
    lappend broken $port
  } else {
    dict set chains $port [list [expr {$length + $crossed * $::env(PARTITION_CHAIN_LENGTH)}] $end]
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
  set lengths [lmap {port chain} $chains { lindex $chain 0 }]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  set wrong [lmap {port chain} $chains {
    regsub {scan_in} $port scan_out expected
    expr {[lindex $chain 1] eq $expected ? [continue] : "$port ends at [lindex $chain 1]"}
  }]
  item chains [expr {![llength $broken] && ![llength $wrong]}] \
    "[dict size $chains] of [llength $ins] chains stitched, [llength $wrong] end elsewhere[expr {[llength $broken] ? ", unstitched: [join $broken { }]" : ""}][expr {[llength $wrong] ? ", [lindex $wrong 0]" : ""}]"
  item chain-balance [expr {$spread <= 2.0}] \
    "$shortest to $longest flip-flops, [format %.1f $spread]% apart, at most 2%; $lockups lockup latches"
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
