set db_block [ord::get_db_block]
set core [$db_block getCoreArea]

# MACROS
set macros [block_instances $macro_master]
if {[llength $macros] != [llength $macro_places]} {
  fail "found [llength $macros] $macro_master, the floorplan has places for [llength $macro_places]"
}
set master [[lindex $macros 0] getMaster]
set macro_width  [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set m4_tracks [[$db_block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]

# Moves a placed macro up to the next position where its M4 pins are on tracks.
proc put_pins_on_tracks {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} break
  }
  set box [$iterm getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach track $::m4_tracks {
    if {$track >= $centre} break
  }
  $inst setPlacementStatus PLACED
  set origin [$inst getLocation]
  $inst setLocation [lindex $origin 0] [expr {[lindex $origin 1] + $track - $centre}]
}

# Lower macros sit on the core's south edge, upper ones on top of them.
set stack_top [dict create west [microns [$core yMin]] east [microns [$core yMin]]]
foreach level {lower upper} {
  foreach inst $macros place $macro_places {
    lassign $place side height orient
    if {$height ne $level} continue
    set x [expr {$side eq "west" ? [microns [$core xMin]] : [microns [$core xMax]] - $macro_width}]
    place_macro -macro_name [$inst getName] -location [list $x [dict get $stack_top $side]] -orientation $orient -exact
    put_pins_on_tracks $inst
    $inst setPlacementStatus FIRM
    dict set stack_top $side [expr {[microns [[$inst getBBox] yMax]] + $macro_stack_gap}]
  }
}

# HOLD BUFFER ROOM
# The macros' inputs need about 50 ps of hold at every corner, some five buffers each. A band beside
# their input pins is kept from global placement by a soft blockage, which the legalizer ignores, so
# the buffers that repairs add later can sit at the pins.
foreach inst $macros place $macro_places {
  set box [$inst getBBox]
  set low [$box yMax]
  set high [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set pin [$iterm getBBox]
    set low [expr {min($low, [$pin yMin])}]
    set high [expr {max($high, [$pin yMax])}]
  }
  if {[lindex $place 0] eq "west"} {
    set x0 [expr {[$box xMax] + [dbu $macro_halo]}]
    set x1 [expr {$x0 + [dbu $hold_room]}]
  } else {
    set x1 [expr {[$box xMin] - [dbu $macro_halo]}]
    set x0 [expr {$x1 - [dbu $hold_room]}]
  }
  [odb::dbBlockage_create $db_block $x0 $low $x1 $high] setSoft
}

# PINS
# Pins are spread evenly over the spine edge between the stacks, on M5 tracks, in the order of pin_order.
set ports {}
foreach pattern $pin_order {
  set names [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
  if {![llength $names]} { fail "pin pattern $pattern matches no port" }
  lappend ports {*}$names
}
set unplaced {}
foreach port [get_ports *] {
  if {[get_name $port] ni $ports} { lappend unplaced [get_name $port] }
}
if {[llength $unplaced]} { fail "ports outside pin_order: $unplaced" }

set west_edge [expr {[microns [$core xMin]] + $macro_width + $macro_halo + $hold_room}]
set east_edge [expr {[microns [$core xMax]] - $macro_width - $macro_halo - $hold_room}]
set pitch [expr {($east_edge - $west_edge) / ([llength $ports] - 1)}]
set columns [[$db_block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
set column 0
set index 0
foreach name $ports {
  set x [dbu [expr {$west_edge + $pitch * $index}]]
  incr index
  while {[lindex $columns $column] < $x} { incr column }
  place_pin -pin_name $name -layer $pin_layer -location [list [microns [lindex $columns $column]] $die_height] \
    -force_to_die_boundary
}
