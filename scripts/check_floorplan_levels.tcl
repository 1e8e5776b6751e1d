# MACRO ORIENTATION
# Every macro stands as the flow's floorplan placed it.
set orients [macro_orients]
set turned {}
foreach macro $macros {
  set name [$macro getName]
  if {![dict exists $orients $name] || [$macro getOrient] ne [dict get $orients $name]} {
    lappend turned "$name [$macro getOrient]"
  }
}
item macro-orientation [expr {[llength $macros] && ![llength $turned]}] \
  "[llength $macros] macros, [llength $turned] not as the floorplan gives[expr {[llength $turned] ? ": [join $turned {, }]" : ""}]"

if {$block eq "htp_way"} {
  # MACRO STACKS
  # Two stacks of two, against the west and east core edges, pins facing the centre.
  lassign $core core_x0 core_y0 core_x1 core_y1
  set centre [expr {($core_x0 + $core_x1) / 2}]
  set west_edge $core_x0
  set east_edge $core_x1
  set faults {}
  set stacks [dict create west 0 east 0]
  foreach macro $macros {
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    set side [expr {$x0 + $x1 < 2 * $centre ? "west" : "east"}]
    dict incr stacks $side
    set facing [expr {$side eq "west" ? "east" : "west"}]
    if {[pin_side $macro] ne $facing} { lappend faults "[$macro getName] has its pins [pin_side $macro]" }
    if {$side eq "west"} {
      if {$x0 != $core_x0} { lappend faults "[$macro getName] is off the west edge" }
      set west_edge [expr {max($west_edge, $x1)}]
    } else {
      if {$x1 != $core_x1} { lappend faults "[$macro getName] is off the east edge" }
      set east_edge [expr {min($east_edge, $x0)}]
    }
  }
  item macro-stacks [expr {[dict get $stacks west] == 2 && [dict get $stacks east] == 2 && ![llength $faults]}] \
    "[dict get $stacks west] west, [dict get $stacks east] east[expr {[llength $faults] ? ", [join $faults {, }]" : ", pins facing the centre"}]"

  # PIN SIDES
  # Every signal pin on the north edge, which faces the top's spine, between the stacks.
  set wrong {}
  set count 0
  foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[port_edge $bterm] ne "north" || [$box xMin] < $west_edge || [$box xMax] > $east_edge} {
      lappend wrong "[$bterm getName] ([port_edge $bterm])"
    }
  }
  item pin-sides [expr {$count && ![llength $wrong]}] \
    "$count pins, [llength $wrong] off the north edge between x [um $west_edge] and [um $east_edge] um[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}]"

  # CORRIDOR
  # A routing obstruction of the corridor's layer from the south edge up to the corridor and its margin,
  # and no signal wire of the partition's own on that layer below its top.
  set corridor_level [layer_number $corridor_layer]
  set corridor_top [dbu [expr {$corridor_height + $corridor_margin}]]
  set blocked 0
  foreach obstruction [$db_block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getRoutingLevel] != $corridor_level} continue
    if {[$box xMin] <= $die_x0 && [$box xMax] >= $die_x1 && [$box yMin] <= $die_y0 && [$box yMax] >= $corridor_top} {
      set blocked 1
    }
  }
  item corridor-blockage $blocked \
    "$corridor_layer [expr {$blocked ? "blocked" : "not blocked"}] for signals from the south edge to [um $corridor_top] um"

  set shape [odb::dbShape]
  set intruders {}
  set routed 0
  foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {$corridor_level in [shape_levels $shape] && [$shape yMin] < $corridor_top} {
        lappend intruders [$net getName]
        break
      }
    }
  }
  if {$routed} {
    item corridor-wires [expr {![llength $intruders]}] \
      "[llength $intruders] of $routed routed nets on $corridor_layer in the corridor[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"
  } else {
    note corridor-wires "no signal net is routed yet"
  }
}

if {$block eq "htp_top"} {
  # OUTLINE RATIO
  set ratio [expr {$width / $height}]
  item outline-ratio [expr {abs($ratio - 3.0) < 0.001}] "width over height [format %.4f $ratio], three to one"

  # PARTITIONS
  # Column c, west to east, holds way 2c below the spine and way 2c+1 above it; both rows face the
  # spine with their pin edge.
  set partitions [block_instances htp_way]
  set xs [lsort -integer -unique [lmap inst $partitions { lindex [box_of [$inst getBBox]] 0 }]]
  set ys [lsort -integer -unique [lmap inst $partitions { lindex [box_of [$inst getBBox]] 1 }]]
  set faults {}
  if {[llength $partitions] != 8 || [llength $xs] != 4 || [llength $ys] != 2} {
    lappend faults "[llength $partitions] partitions in [llength $xs] columns and [llength $ys] rows"
  } else {
    foreach inst $partitions {
      regexp {(\d+)$} [$inst getName] -> way
      lassign [box_of [$inst getBBox]] x0 y0 x1 y1
      set column [lsearch $xs $x0]
      set row [expr {$y0 == [lindex $ys 0] ? "lower" : "upper"}]
      set facing [expr {$row eq "lower" ? "north" : "south"}]
      if {$column != $way / 2 || ($row eq "lower") != ($way % 2 == 0)} {
        lappend faults "[$inst getName] in column $column $row"
      }
      if {[pin_side $inst] ne $facing} { lappend faults "[$inst getName] faces [pin_side $inst]" }
    }
  }
  item partitions [expr {![llength $faults]}] \
    "[llength $partitions] partitions[expr {[llength $faults] ? ", [join $faults {, }]" : " in place, pin edges facing the spine"}]"

  # CHANNELS
  # The top-only regions between the die edge and the partitions, and between the partitions.
  set column_boxes {}
  foreach inst $partitions {
    dict set column_boxes [lindex [box_of [$inst getBBox]] 0] [box_of [$inst getBBox]]
  }
  set column_boxes [lmap x $xs { dict get $column_boxes $x }]
  foreach inst $partitions {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$y0 == [lindex $ys 0]} { set lower_y0 $y0; set lower_y1 $y1 } else { set upper_y0 $y0; set upper_y1 $y1 }
  }
  set bands [list [list $lower_y0 $lower_y1] [list $upper_y0 $upper_y1]]
  set regions [dict create \
    south [list [list $die_x0 $die_y0 $die_x1 $lower_y0]] \
    spine [list [list $die_x0 $lower_y1 $die_x1 $upper_y0]]]
  if {$upper_y1 < $die_y1} {
    dict set regions north [list [list $die_x0 $upper_y1 $die_x1 $die_y1]]
  }
  set edges [list $die_x0]
  foreach box $column_boxes { lappend edges [lindex $box 0] [lindex $box 2] }
  lappend edges $die_x1
  foreach {x0 x1} $edges name {west gap1 gap2 gap3 east} {
    dict set regions $name [lmap band $bands { list $x0 [lindex $band 0] $x1 [lindex $band 1] }]
  }

  set widths {}
  dict for {name boxes} $regions {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    dict set widths $name [microns [expr {min($x1 - $x0, $y1 - $y0)}]]
  }
  set wide [dict filter $widths script {name value} { expr {$value > 10.0} }]
  item channels [expr {![dict size $wide]}] \
    "[join [lmap {name value} $widths { format "%s %.3f" $name $value }] {, }] um, at most 10"

  # REGION UTILIZATION
  # Each cell counts in the region that holds its centre.
  set region_cells [dict map {name boxes} $regions { list }]
  set stray 0
  foreach inst $placed_cells {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set home ""
    dict for {name boxes} $regions {
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$cx >= $bx0 && $cx < $bx1 && $cy >= $by0 && $cy < $by1} { set home $name }
      }
    }
    if {$home eq ""} { incr stray; continue }
    dict lappend region_cells $home $inst
  }
  set full {}
  dict for {name boxes} $regions {
    set rows 0.0
    foreach box $boxes { set rows [expr {$rows + [row_area $box]}] }
    set used [cell_area [dict get $region_cells $name]]
    set share [expr {$rows > 0 ? 100.0 * $used / $rows : 0}]
    set rows_um2 [expr {$rows / pow([$tech getDbUnitsPerMicron], 2)}]
    set used_um2 [expr {$used / pow([$tech getDbUnitsPerMicron], 2)}]
    item "region $name" [expr {$share <= $utilization_most}] \
      "[format %.0f $used_um2] of [format %.0f $rows_um2] um2 of rows, [format %.1f $share]%, at most $utilization_most%"
  }
  placed_item "region stray" [expr {!$stray}] "$stray cells outside the channels"

  # FENCES
  # Members of each placement region lie inside its boxes, and the cells that stand in the boxes fill no
  # more of their rows than a channel may.
  foreach region [$db_block getRegions] {
    set boxes [lmap box [$region getBoundaries] { box_of $box }]
    set outside 0
    set members [$region getRegionInsts]
    foreach inst $members {
      if {![$inst isPlaced]} continue
      lassign [box_of [$inst getBBox]] x0 y0 x1 y1
      set inside 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} { set inside 1 }
      }
      if {!$inside} { incr outside }
    }
    set used 0.0
    foreach inst $placed_cells {
      lassign [box_of [$inst getBBox]] x0 y0 x1 y1
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$cx >= $bx0 && $cx < $bx1 && $cy >= $by0 && $cy < $by1} {
          set used [expr {$used + [cell_area [list $inst]]}]
          break
        }
      }
    }
    set rows 0.0
    foreach box $boxes { set rows [expr {$rows + [row_area $box]}] }
    set fill [expr {$rows > 0 ? 100.0 * $used / $rows : 0}]
    item "fence [$region getName]" [expr {!$outside && $fill <= $utilization_most}] \
      "[llength $members] members, $outside outside the fence, cells fill [format %.1f $fill]% of its rows, at most $utilization_most%"
  }

  # ROOM AT THE EDGES
  # Along the south edge, and the west and east edges above the strip, the fences stop short of the die
  # edge and leave rows to the pin buffers and the buffer trees, which belong to no fence. The room
  # reaches from the edge to the nearest fence of its channel, and its cells fill at most as much of its
  # rows as a channel's.
  set west_x [lindex $column_boxes 0 0]
  set east_x [lindex $column_boxes end 2]
  set depths [dict create south $lower_y0 west $west_x east [expr {$die_x1 - $east_x}]]
  foreach region [$db_block getRegions] {
    foreach box [lmap rect [$region getBoundaries] { box_of $rect }] {
      lassign $box x0 y0 x1 y1
      if {$y0 < $lower_y0} { dict set depths south [expr {min([dict get $depths south], $y0 - $die_y0)}] }
      if {$y1 > $lower_y0 && $x0 < $west_x} { dict set depths west [expr {min([dict get $depths west], $x0 - $die_x0)}] }
      if {$y1 > $lower_y0 && $x1 > $east_x} { dict set depths east [expr {min([dict get $depths east], $die_x1 - $x1)}] }
    }
  }
  foreach edge {south west east} {
    set depth [dict get $depths $edge]
    switch $edge {
      south { set room [list $die_x0 $die_y0 $die_x1 [expr {$die_y0 + $depth}]] }
      west  { set room [list $die_x0 $lower_y0 [expr {$die_x0 + $depth}] $die_y1] }
      east  { set room [list [expr {$die_x1 - $depth}] $lower_y0 $die_x1 $die_y1] }
    }
    lassign $room rx0 ry0 rx1 ry1
    set used 0.0
    foreach inst $placed_cells {
      lassign [box_of [$inst getBBox]] x0 y0 x1 y1
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      if {$cx >= $rx0 && $cx < $rx1 && $cy >= $ry0 && $cy < $ry1} {
        set used [expr {$used + [cell_area [list $inst]]}]
      }
    }
    set rows [expr {$depth > 0 ? [row_area $room] : 0}]
    set fill [expr {$rows > 0 ? 100.0 * $used / $rows : 0}]
    item "room $edge" [expr {$depth > 0 && $fill <= $utilization_most}] \
      "[um $depth] um between the $edge edge and its fences, cells fill [format %.1f $fill]% of its rows, at most $utilization_most%"
  }

  # PIN SIDES
  # Key on the west edge, result on the east edge, all else on the south edge, clk at its middle.
  set wrong {}
  set count 0
  foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    set expected [expr {[string match key_* $name] ? "west" : ([string match res_* $name] ? "east" : "south")}]
    if {[port_edge $bterm] ne $expected} { lappend wrong "$name ([port_edge $bterm], not $expected)" }
  }
  item pin-sides [expr {$count && ![llength $wrong]}] \
    "$count pins, [llength $wrong] on the wrong edge[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}]"

  # PIN SPACING
  # Pins on one edge and layer keep at least the layer's spacing between their shapes.
  set shapes {}
  foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set edge [port_edge $bterm]
        set along [expr {$edge in {west east} ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        dict lappend shapes [list $edge [[$box getTechLayer] getName]] [list {*}$along [$bterm getName]]
      }
    }
  }
  set close {}
  dict for {key list} $shapes {
    set spacing [[$tech findLayer [lindex $key 1]] getSpacing]
    set sorted [lsort -integer -index 0 $list]
    foreach a [lrange $sorted 0 end-1] b [lrange $sorted 1 end] {
      if {[lindex $b 0] - [lindex $a 1] < $spacing} { lappend close "[lindex $a 2] and [lindex $b 2]" }
    }
  }
  item pin-spacing [expr {![llength $close]}] \
    "[llength $close] pairs of pins closer than their layer's spacing[expr {[llength $close] ? ", such as [lindex $close 0]" : ""}]"

  set clock_box [[lindex [[$db_block findBTerm clk] getBPins] 0] getBBox]
  set offset [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ($die_x0 + $die_x1) / 2}]]
  item clock-pin [expr {[port_edge [$db_block findBTerm clk]] eq "south" && abs($offset) <= 1.0}] \
    "clk [format %.3f $offset] um from the middle of the south edge, at most 1"

  # PARTITION ABSTRACT
  # The partition's abstract blocks each layer below the top's own over the whole outline, but for one
  # band of the corridor's layer along the edge away from its pins, which it leaves open to the top.
  set master [[lindex $partitions 0] getMaster]
  set master_width [$master getWidth]
  set master_height [$master getHeight]
  set top_level [layer_number $top_layer]
  set whole {}
  set bands {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq "NULL"} continue
    set level [[$obstruction getTechLayer] getRoutingLevel]
    if {$level < 1} continue
    lassign [box_of $obstruction] x0 y0 x1 y1
    if {$x0 > 0 || $x1 < $master_width || $y1 < $master_height} continue
    if {$y0 <= 0} { dict set whole $level 1 } else { dict set bands $level $y0 }
  }
  set faults {}
  set open {}
  for {set level 1} {$level < $top_level} {incr level} {
    if {[dict exists $whole $level]} continue
    if {[dict exists $bands $level]} {
      lappend open [list $level [dict get $bands $level]]
    } else {
      lappend faults "layer $level not blocked"
    }
  }
  if {[llength $open] != 1} {
    lappend faults "[llength $open] layers open in a band, one expected"
  } elseif {[partition_pin_edge $master] ne "north"} {
    lappend faults "the open band lies along the pin edge"
  }
  lassign [lindex $open 0] corridor_level corridor_height
  item partition-abstract [expr {![llength $faults]}] \
    "[$master getName][expr {[llength $faults] ? ": [join $faults {, }]" : " open on layer $corridor_level alone, [um $corridor_height] um from the edge away from its pins"}]"

  # SHAPES OVER PARTITIONS
  # No shape of the top below its own layer lies over a partition, but on a pin of the partition that
  # the shape's net lands on, or a signal wire in the corridor. The top's supply straps stop at the
  # partitions' outlines.
  set allowed {}
  set pin_areas {}
  set partition_boxes {}
  foreach inst $partitions {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend partition_boxes [list $x0 $y0 $x1 $y1]
    if {[llength $open] == 1} {
      if {[pin_side $inst] eq "north"} {
        dict lappend allowed * [list $corridor_level $x0 $y0 $x1 [expr {$y0 + $corridor_height}]]
      } else {
        dict lappend allowed * [list $corridor_level $x0 [expr {$y1 - $corridor_height}] $x1 $y1]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq "NULL"} continue
          lassign [box_of $geometry] gx0 gy0 gx1 gy1
          if {[pin_side $inst] eq "north"} {
            set box [list [expr {$x0 + $gx0}] [expr {$y0 + $gy0}] [expr {$x0 + $gx1}] [expr {$y0 + $gy1}]]
          } else {
            set box [list [expr {$x0 + $gx0}] [expr {$y1 - $gy1}] [expr {$x0 + $gx1}] [expr {$y1 - $gy0}]]
          }
          dict lappend allowed [[$iterm getNet] getName] [list [[$geometry getTechLayer] getRoutingLevel] {*}$box]
          lappend pin_areas [list [[$geometry getTechLayer] getRoutingLevel] [[$iterm getNet] getName] $box]
        }
      }
    }
  }

  # Whether a shape on the given layers, named by its box, lies over a partition where it may not. Only
  # the part over the partition counts.
  proc over_partition {net levels box {keys {* NET}}} {
    lassign $box x0 y0 x1 y1
    foreach partition $::partition_boxes {
      if {[overlap $box $partition] <= 0} continue
      lassign $partition px0 py0 px1 py1
      set cx0 [expr {max($x0, $px0)}]
      set cy0 [expr {max($y0, $py0)}]
      set cx1 [expr {min($x1, $px1)}]
      set cy1 [expr {min($y1, $py1)}]
      foreach level $levels {
        if {$level >= $::top_level} continue
        set inside 0
        foreach key [string map [list NET $net] $keys] {
          if {![dict exists $::allowed $key]} continue
          foreach area [dict get $::allowed $key] {
            lassign $area area_level ax0 ay0 ax1 ay1
            if {$area_level == $level && $cx0 >= $ax0 && $cy0 >= $ay0 && $cx1 <= $ax1 && $cy1 <= $ay1} { set inside 1 }
          }
        }
        if {!$inside} { return 1 }
        foreach pin $::pin_areas {
          lassign $pin pin_level pin_net pin_box
          if {$pin_level == $level && $pin_net ne $net && [overlap [list $cx0 $cy0 $cx1 $cy1] $pin_box] > 0} { return 1 }
        }
      }
    }
    return 0
  }

  set shape [odb::dbShape]
  set intruders {}
  foreach net [$db_block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set levels [list [[$sbox getTechLayer] getRoutingLevel]]
        }
        if {[over_partition [$net getName] $levels [box_of $sbox] NET]} { lappend intruders "[$net getName] at [um [$sbox xMin]] [um [$sbox yMin]]" }
      }
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[over_partition [$net getName] [shape_levels $shape] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} {
        lappend intruders "[$net getName] at [um [$shape xMin]] [um [$shape yMin]]"
        break
      }
    }
  }
  item over-partitions [expr {![llength $intruders]}] \
    "[llength $intruders] top shapes below $top_layer over partitions where neither a pin of their net nor the corridor allows them[expr {[llength $intruders] ? ", such as [join [lrange $intruders 0 2] {; }]" : ""}]"
}
