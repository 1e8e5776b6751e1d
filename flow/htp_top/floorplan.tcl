set db_block [ord::get_db_block]
set tech [ord::get_db_tech]

# PARTITIONS
# Column c holds way 2c below the spine and way 2c+1 above it. The partitions' size comes from their
# LEF, the channels from setup.tcl.
set partitions [block_instances $macro_master]
if {[llength $partitions] != 8} {
  fail "found [llength $partitions] $macro_master, the floorplan has places for 8"
}
set master [[lindex $partitions 0] getMaster]
set partition_width  [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set column_pitch [expr {$partition_width + $partition_gap}]
set lower_y $south_strip
set upper_y [expr {$south_strip + $partition_height + $spine}]
set east_column [expr {$die_width - $west_column - 4 * $partition_width - 3 * $partition_gap}]
set north_strip [expr {$die_height - $upper_y - $partition_height}]

foreach {channel width} [list west $west_column gap $partition_gap east $east_column \
                               south $south_strip spine $spine north $north_strip] {
  if {$width < 0 || $width > $channel_limit} {
    fail "the $channel channel is [format %.3f $width] um wide, outside 0 to $channel_limit um"
  }
}

set orients [macro_orients]
foreach inst $partitions {
  lassign [partition_place $inst] column row
  set x [expr {$west_column + $column * $column_pitch}]
  set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation [dict get $orients [$inst getName]] -exact
  $inst setPlacementStatus FIRM
}

# REGIONS
# The registers of each top unit are fenced into the channel where the data flow puts them. Their logic
# and the buffers that later steps add are free to follow them. The units at the west end of the south
# strip are sized for their registers at half the rows, which leaves room for the scan flip-flops
# (a quarter larger), the units' own logic and hold buffers.
set fence_fill 0.5
set strip_rows [expr {$south_strip - $macro_halo}]

# Names are matched as synthesis wrote them, without the database's escapes.
proc fence_members {patterns} {
  set members {}
  foreach inst [$::db_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} { fail "no instance matches $patterns" }
  return $members
}

proc fence {name box members} {
  set region [odb::dbRegion_create $::db_block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "FENCE %-10s %4d members in %.1f x %.1f um at (%.1f, %.1f)" $name [llength $members] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

# Length of south strip that holds a unit's registers at the fill above.
proc strip_length {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  expr {$area / ($::fence_fill * $::strip_rows)}
}

# Span in x of a partition's pins that match a pattern, in um.
proc pin_span {inst pattern} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [microns [$box xMin]] [microns [$box xMax]]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# West column: K1, the byte muxes and K2.
set spine_y0 [expr {$lower_y + $partition_height}]
fence key [list 0 $south_strip $west_column $die_height] [fence_members {u_key_ingress.k1_* u_key_ingress.k2_*}]

# South strip, west to east: the key formats next to the byte muxes, the stash, then the insert engine,
# the AHB slave, the TAP and the BIST control above their pins.
set formats [fence_members {u_key_ingress.g_format*}]
set stash [fence_members {u_stash.*}]
set control [fence_members {u_move_engine.* u_ahb_slave.* u_tap.* u_bist_ctrl.* u_core_reset.* u_ahb_reset.*}]
set x 0
foreach {name members} [list formats $formats stash $stash control $control] {
  set length [strip_length $members]
  fence $name [list $x 0 [expr {$x + $length}] $south_strip] $members
  set x [expr {$x + $length}]
}

# Spine: each column's S1 registers over its partitions' broadcast pins, S2 between the candidate pins
# of column 1 and the broadcast pins of column 2, S3 from the candidate pins of column 3 to the east end.
foreach inst $partitions {
  lassign [partition_place $inst] column row
  if {$row ne "lower"} continue
  set broadcast($column) [pin_span $inst bc_*]
  set candidates($column) [pin_span $inst cand_*]
}
for {set column 0} {$column < 4} {incr column} {
  lassign $broadcast($column) x0 x1
  fence s1_$column [list $x0 $spine_y0 $x1 $upper_y] [fence_members [list "u_column\\\[$column\\\].*"]]
}
fence s2 [list [lindex $candidates(1) 0] $spine_y0 [lindex $broadcast(2) 0] $upper_y] [fence_members {u_cand_merge.s2_*}]
fence s3 [list [lindex $candidates(3) 0] $spine_y0 $die_width $upper_y] [fence_members {u_cand_merge.s3_*}]

# East column: E1.
fence e1 [list [expr {$die_width - $east_column}] $south_strip $die_width $die_height] [fence_members {u_cand_merge.res_*}]

# PINS
# Each group is spread evenly over its stretch of an edge, on the tracks of the edge's pin layer.
proc place_pin_row {ports edge from to} {
  set layer [expr {$edge eq "south" ? $::south_pin_layer : $::edge_pin_layer}]
  set grid [$::db_block findTrackGrid [$::tech findLayer $layer]]
  set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
  set count [llength $ports]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set track 0
  foreach port $ports {
    set at [dbu [expr {$from + $step * [lsearch -exact $ports $port]}]]
    while {[lindex $tracks $track] < $at} { incr track }
    set along [microns [lindex $tracks $track]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
    if {![llength $found]} { fail "pin pattern $pattern matches no port" }
    lappend names {*}$found
  }
  return $names
}

# Key on the west edge, result on the east edge, both over the height above the south strip. The
# format id, key_data[143:140], comes lowest, next to the key format table.
set key_ports [lreverse [port_names {key_data[*]}]]
lappend key_ports key_valid
place_pin_row $key_ports west [expr {$south_strip + 1}] [expr {$die_height - 1}]
place_pin_row [port_names {res_valid res_hit res_stash res_index[*] res_action[*]}] east \
  [expr {$south_strip + 1}] [expr {$die_height - 1}]

# On the south edge each column's scan pins lie under its west end, the AHB slave's pins under
# column 1 and the TAP's under column 2. clk enters at the middle of the edge, below the middle gap,
# with the other clocks, resets and test pins beside it.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_column + $column * $column_pitch}]
  set chains {}
  for {set bit [expr {4 * $column}]} {$bit < 4 * $column + 4} {incr bit} {
    lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  place_pin_row $chains south [expr {$x + 2}] [expr {$x + 20}]
}

set column_1 [expr {$west_column + $column_pitch}]
set column_2 [expr {$west_column + 2 * $column_pitch}]
place_pin_row [port_names {ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_haddr[*] ahb_hwdata[*]
                           ahb_hreadyout ahb_hresp ahb_hrdata[*]}] south [expr {$column_1 + 24}] [expr {$column_1 + $partition_width - 8}]
place_pin_row {hresetn hclk} south [expr {$die_width / 2 - 4}] [expr {$die_width / 2 - 2}]
place_pin_row {clk} south [expr {$die_width / 2}] [expr {$die_width / 2}]
place_pin_row {rst_n test_mode scan_en} south [expr {$die_width / 2 + 2}] [expr {$die_width / 2 + 4}]
place_pin_row {tck trst_n tap_tms tap_tdi tap_tdo} south [expr {$column_2 + 24}] [expr {$column_2 + 32}]

set unplaced [lmap bterm [$db_block getBTerms] {
  expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced]} { fail "pins without a place: $unplaced" }
