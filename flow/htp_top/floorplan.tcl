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
# Each top unit is fenced into the channel where the data flow puts it, with its registers and the logic
# that feeds only them, so that its wide buses stay inside the fence. A cell belongs to the first unit
# that takes it. A fence also keeps out every cell that is not its member, and the buffers that later
# steps add are members of none, so the fences along the die edges leave room there (see ROOM).
set claimed [dict create]

# Names are matched as synthesis wrote them, without the database's escapes.
proc registers {patterns} {
  set members {}
  foreach inst [$::db_block getInsts] {
    if {![[$inst getMaster] isSequential] || [dict exists $::claimed $inst]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} { fail "no register matches $patterns" }
  return $members
}

# The registers and every combinational cell whose loads all lie among them, found backwards from the
# registers' inputs. Supply and clock nets, ports, macros and other registers end the search.
proc unit_cells {patterns} {
  cone [registers $patterns]
}

proc cone {members} {
  set inside [dict create]
  foreach inst $members { dict set inside $inst 1 }
  set frontier [dict keys $inside]
  while {[llength $frontier]} {
    set candidates [dict create]
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set cell [$driver getInst]
          set master [$cell getMaster]
          if {[$master isSequential] || [$master isBlock]} continue
          if {[dict exists $inside $cell] || [dict exists $::claimed $cell]} continue
          dict set candidates $cell 1
        }
      }
    }
    set frontier {}
    foreach cell [dict keys $candidates] {
      if {[loads_inside $cell $inside]} {
        dict set inside $cell 1
        lappend frontier $cell
      }
    }
  }
  foreach inst [dict keys $inside] { dict set ::claimed $inst 1 }
  dict keys $inside
}

proc loads_inside {cell inside} {
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && ![dict exists $inside [$load getInst]]} { return 0 }
    }
  }
  return 1
}

# The combinational cells that only the given nets feed, found forwards from them: each cell whose signal
# inputs all come from those nets or from cells found before. Registers, macros and claimed cells end the
# search. The cells found are claimed.
proc forward {nets} {
  set sources [dict create]
  foreach net $nets { dict set sources $net 1 }
  set members {}
  set frontier $nets
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $::claimed $cell]} continue
        set fed 1
        foreach iterm [$cell getITerms] {
          if {![$iterm isInputSignal]} continue
          set input [$iterm getNet]
          if {$input eq "NULL" || [$input getSigType] ne "SIGNAL"} continue
          if {![dict exists $sources $input]} { set fed 0; break }
        }
        if {!$fed} continue
        dict set ::claimed $cell 1
        lappend members $cell
        foreach output [output_nets $cell] {
          if {![dict exists $sources $output]} {
            dict set sources $output 1
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $members
}

proc output_nets {cell} {
  set nets {}
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
  }
  return $nets
}

# The registers that the outputs of some cells reach through combinational logic.
proc readers {cells} {
  set seen [dict create]
  set found {}
  set frontier $cells
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} continue
          set inst [$load getInst]
          if {[dict exists $seen $inst]} continue
          dict set seen $inst 1
          if {[[$inst getMaster] isSequential]} {
            lappend found $inst
          } elseif {![[$inst getMaster] isBlock]} {
            lappend next $inst
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# A fence is one box, or several given as further boxes.
proc fence {name box members {more_boxes {}}} {
  set region [odb::dbRegion_create $::db_block $name]
  $region setRegionType INCLUSIVE
  foreach each [concat [list $box] $more_boxes] {
    lassign $each x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  foreach inst $members {
    $region addInst $inst
  }
  lassign $box x0 y0 x1 y1
  puts [format "FENCE %-9s %5d cells, %6.1f um2 in %5.1f x %5.1f um at (%.1f, %.1f)%s" $name [llength $members] \
    [cell_area $members] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 \
    [expr {[llength $more_boxes] ? " and [llength $more_boxes] boxes in the spine" : ""}]]
}

# SPINE BANDS
# The spine's own units (S1, the column merges, S2 and S3) drive or read pins on both of its edges and
# take its middle rows. The rows along its two edges belong to those fences of the south strip below
# them that spine_band_fences names, whose cells placement may then lift into the spine: with the strip
# alone, it was filled to 60% to 71% and overflowed, the spine to 2% to 21%.
set spine_y0 [expr {$lower_y + $partition_height}]
set band [expr {$spine_band_rows * [microns [[[lindex [$db_block getRows] 0] getSite] getHeight]]}]
set middle_y0 [expr {$spine_y0 + $band}]
set middle_y1 [expr {$upper_y - $band}]
proc spine_bands {fence x0 x1} {
  if {![matches $fence $::spine_band_fences]} { return {} }
  set x0 [expr {max($x0, $::west_column)}]
  set x1 [expr {min($x1, $::die_width - $::east_column)}]
  if {$x1 <= $x0} { return {} }
  list [list $x0 $::spine_y0 $x1 $::middle_y0] [list $x0 $::middle_y1 $x1 $::upper_y]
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

# ROOM
# The depth of the room that a fence leaves along a die edge of a given length, in whole rows or sites
# (step) and at least the given least depth. It holds one buffer for each port on the edge and
# buffers_per_register for each register of the fences along it, at room_fill.
proc room_depth {registers ports length step least} {
  set master [[ord::get_db] findMaster $::room_buffer]
  set buffers [expr {$registers * $::buffers_per_register + $ports}]
  set area [expr {$buffers * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  set depth [expr {max($area / ($::room_fill * $length), $least)}]
  expr {ceil($depth / $step - 1e-6) * $step}
}

proc register_count {cells} {
  llength [lmap inst $cells { expr {[[$inst getMaster] isSequential] ? $inst : [continue]} }]
}

set row_site [[lindex [$db_block getRows] 0] getSite]
set row_height [microns [$row_site getHeight]]
set site_width [microns [$row_site getWidth]]

# SOUTH STRIP
# West to east: the key formats with K1b, the TAP, the insert engine, the AHB slave and the datapath.
# The datapath holds the stash, the engine's entry registers and the AHB argument registers, whose bits
# global placement lines up, so that the stash's read and write ports and the command arguments stay
# inside it. The AHB read data register goes with them, so that the read mux of the argument registers
# follows their bits. The engine's operation data register goes with them too, since its mux reads the
# entry registers and the command arguments, three buses that would otherwise all cross to the engine.
# The engine keeps the rest of its operation registers. Each unit gets a length of strip in proportion
# to its cells, the engine, the AHB slave and the TAP control_room times theirs since their logic is
# wired more densely. The BIST control and the core reset synchronizer reach every partition and are left
# to global placement.
set table [registers {u_key_ingress.g_format*}]
set formats [unit_cells {u_key_ingress.g_format* u_key_ingress.k1b_format*}]
set stray [lmap inst [readers $table] {
  expr {[dict exists $::claimed $inst] ? [continue] : [string map {\\ {}} [$inst getName]]}
}]
if {[llength $stray]} {
  fail "[llength $stray] registers read the key formats outside the formats fence, such as [lindex $stray 0]"
}
# The datapath is cut into lanes. Lane j holds bit j of every action register and bits j and j+64 of
# every key register: the stash entries, the stash's key copy, read and hit registers, the engine's
# entry and operation data registers and the AHB argument bits that load them. Every bus among them then
# runs inside its lane, as does the returned data, whose bit j loads key bits j and j+64 and action bit
# j of the victim. Lanes i and i+32 hold bit i of all argument words but the format and ARG7 words, so
# they share a fence with bit i of the AHB read data register, and the write data, the read-back mux
# and the read data stay within the pair. Pairs are fenced in slices of lane_group pairs, west to east,
# which holds whole stash compare groups (COMPARE_LANES in htp_stash), so that each slice also takes
# the compare of its own lanes, the logic that only its cells feed. The registers of no lane (formats,
# valid and match bits and the like) lie between the two halves of the slices, where the match trees
# of both halves meet.
set datapath_registers [registers {u_stash.* u_move_engine.*key_q* u_move_engine.*act_q* u_move_engine.cur_fmt_q*
  u_move_engine.arg7_q* u_move_engine.op_data_q* u_ahb_slave.arg_q* u_ahb_slave.hrdata_q*}]

set KEY_BITS 112
proc datapath_lane {name} {
  set act_base 160                       ;# cmd_args bit of the first action bit
  if {[regexp {^u_(stash\.g_entry\[[0-9]\]\.key_q|stash\.search_key_q|stash\.stash_rd_key|move_engine\.cur_key_q|move_engine\.victim_key_q|move_engine\.op_data_q)\[([0-9]+)\]} $name -> unit bit]} {
    return [expr {$bit % 64}]
  }
  if {[regexp {^u_(stash\.g_entry\[[0-9]\]\.act_q|stash\.stash_rd_act|stash\.hit_act_q|move_engine\.cur_act_q|move_engine\.victim_act_q)\[([0-9]+)\]} $name -> unit bit]} {
    return $bit
  }
  if {[regexp {^u_ahb_slave\.hrdata_q\[([0-9]+)\]} $name -> bit]} {
    return $bit
  }
  if {[regexp {^u_ahb_slave\.arg_q\[([0-9]+)\]\[([0-9]+)\]} $name -> word bit]} {
    set arg [expr {32 * $word + $bit}]
    if {$arg < $::KEY_BITS} { return [expr {$arg % 64}] }
    if {$arg >= $act_base && $arg < $act_base + 64} { return [expr {$arg - $act_base}] }
  }
  return -1
}

set lane_members [dict create]
set datapath_rest {}
foreach inst $datapath_registers {
  set lane [datapath_lane [string map {\\ {}} [$inst getName]]]
  if {$lane < 0} {
    lappend datapath_rest $inst
  } else {
    dict lappend lane_members [expr {$lane % 32 / $lane_group}] $inst
  }
}
set lane_slices [dict create]
foreach slice [lsort -integer [dict keys $lane_members]] {
  dict set lane_slices $slice [cone [dict get $lane_members $slice]]
}
# Then the logic that only a slice's cells feed, such as the stash's key compare and the first levels of
# its match trees, joins the slice.
dict for {slice cells} $lane_slices {
  set nets {}
  foreach cell $cells { lappend nets {*}[output_nets $cell] }
  dict lappend lane_slices $slice {*}[forward $nets]
}
set datapath_control [cone $datapath_rest]
set datapath [concat $datapath_control {*}[dict values $lane_slices]]
set control_room 1.5
set controls [dict create tap [unit_cells {u_tap.*}] engine [unit_cells {u_move_engine.*}] ahb [unit_cells {u_ahb_slave.*}]]

# Every fence of the strip leaves whole rows free along the south edge, for the pin buffers and the
# scan_en and clock trees of its registers.
set strip_registers [register_count [concat $formats $datapath {*}[dict values $controls]]]
set south_ports [llength [lmap port [get_ports *] {
  expr {[string match key_* [get_name $port]] || [string match res_* [get_name $port]] ? [continue] : $port}
}]]
set strip_room [room_depth $strip_registers $south_ports $die_width $row_height $row_height]
puts [format "ROOM south strip %.2f um for %d registers and %d ports" $strip_room $strip_registers $south_ports]

set strip_area [expr {[cell_area $formats] + [cell_area $datapath]}]
dict for {name cells} $controls {
  set strip_area [expr {$strip_area + $control_room * [cell_area $cells]}]
}
proc strip_length {cells {room 1.0}} {
  expr {$::die_width * $room * [cell_area $cells] / $::strip_area}
}
set x [strip_length $formats]
fence formats [list 0 $strip_room $x $south_strip] $formats [spine_bands formats 0 $x]
dict for {name cells} $controls {
  set length [strip_length $cells $control_room]
  fence $name [list $x $strip_room [expr {$x + $length}] $south_strip] $cells
  set x [expr {$x + $length}]
}
set datapath_length [expr {$die_width - $x}]
set datapath_area [cell_area $datapath]
set half [expr {[dict size $lane_slices] / 2}]
set datapath_fences [concat [lrange [dict keys $lane_slices] 0 $half-1] control [lrange [dict keys $lane_slices] $half end]]
foreach slice $datapath_fences {
  if {$slice eq "control"} {
    set name datapath
    set cells $datapath_control
  } else {
    set name lanes_$slice
    set cells [dict get $lane_slices $slice]
  }
  set length [expr {$datapath_length * [cell_area $cells] / $datapath_area}]
  set x1 [expr {$slice eq [lindex $datapath_fences end] ? $die_width : $x + $length}]
  fence $name [list $x $strip_room $x1 $south_strip] $cells [spine_bands $name $x $x1]
  dict set slice_span $slice [list $x $x1]
  set x $x1
}

# COLUMNS
# K1, K1b's copy of the key, the byte muxes and K2 in the west column, E1 with its selects and its reset synchronizer in the east
# column, each with room along its die edge for the pin buffers. A row of a column ends in a tap cell at
# the die edge, and the room holds at least two buffers beside it, since placement spreads cells poorly
# into anything narrower.
set column_length [expr {$die_height - $south_strip}]
set column_least [expr {[microns [[[ord::get_db] findMaster $tap_cell] getWidth]] + \
  2 * [microns [[[ord::get_db] findMaster $room_buffer] getWidth]]}]

set key [unit_cells {u_key_ingress.*}]
set key_ports [llength [get_ports key_*]]
set west_room [room_depth [register_count $key] $key_ports $column_length $site_width $column_least]
puts [format "ROOM west column %.3f um for %d registers and %d ports" $west_room [register_count $key] $key_ports]
fence key [list $west_room $south_strip $west_column $die_height] $key

set e1 [unit_cells {u_cand_merge.res_* u_result_reset.*}]
set result_ports [llength [get_ports res_*]]
set east_room [room_depth [register_count $e1] $result_ports $column_length $site_width $column_least]
puts [format "ROOM east column %.3f um for %d registers and %d ports" $east_room [register_count $e1] $result_ports]
fence e1 [list [expr {$die_width - $east_column}] $south_strip [expr {$die_width - $east_room}] $die_height] $e1

# SPINE
# Each column's S1 registers over its partitions' broadcast pins. S2 between the candidate pins of
# column 1 and the broadcast pins of column 2, S3 from the candidate pins of column 3 to the east column,
# each with its selects, which would otherwise spread along the spine.
foreach inst $partitions {
  lassign [partition_place $inst] column row
  if {$row ne "lower"} continue
  set broadcast($column) [pin_span $inst bc_*]
  set candidates($column) [pin_span $inst cand_*]
}

# A column's S1 registers drive 126 pins of each of its two partitions. In one fence over the whole pin
# span, timing-driven placement packed them into a few um at the fence's end nearest K2, and global
# routing overflowed there by hundreds of tracks. Each register is therefore fenced into one of
# s1_slices slices of the span, by the place of the pin that it drives, so they spread along the pins.
proc pin_centres {inst pattern} {
  set centres {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match $pattern $name]} continue
    set box [$iterm getBBox]
    dict set centres $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  return $centres
}

for {set column 0} {$column < 4} {incr column} {
  lassign $broadcast($column) x0 x1
  set pins [pin_centres [lindex $partitions [expr {2 * $column}]] bc_*]
  set placed {}
  foreach inst [registers [list "u_column\\\[$column\\\].*"]] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_column\[[0-9]\]\.([a-z]+)_q(\[[0-9]+\])?} $name -> field bit]} {
      fail "$name is no S1 register"
    }
    set pin [expr {$field eq "sel" || $field eq "lookup" ? "bc_$field" : "bc_$field$bit"}]
    if {![dict exists $pins $pin]} { fail "$name drives no partition pin $pin" }
    lappend placed [list $inst [dict get $pins $pin]]
  }
  set placed [lsort -real -index 1 $placed]
  set count [llength $placed]
  set left $x0
  for {set slice 0} {$slice < $s1_slices} {incr slice} {
    set members [lrange $placed [expr {$slice * $count / $s1_slices}] [expr {($slice + 1) * $count / $s1_slices - 1}]]
    set next [lindex $placed [expr {($slice + 1) * $count / $s1_slices}] 1]
    set right [expr {$slice == $s1_slices - 1 ? $x1 : ([lindex $members end 1] + $next) / 2}]
    fence s1_${column}_$slice [list $left $middle_y0 $right $middle_y1] [lmap pair $members { lindex $pair 0 }]
    set left $right
  }
}
# Each column's two ways are merged at the column's candidate pins, way 2c ahead of way 2c+1, so that
# one candidate per column runs along the spine. The merge is the logic that only the column's candidate
# pins feed, found forwards from them. Columns 0 and 2 get a fence over their candidate pins; the merge
# of columns 1 and 3 lies at the west end of S2 and S3, which start at those columns' candidate pins.
proc column_merge {column} {
  set sources {}
  foreach inst $::partitions {
    if {[lindex [partition_place $inst] 0] != $column} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^cand_(hit|slot|row|data)} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend sources $net }
    }
  }
  set members [forward $sources]
  if {![llength $members]} { fail "no merge logic found for column $column" }
  return $members
}

for {set column 0} {$column < 4} {incr column} {
  set merge($column) [column_merge $column]
  puts [format "MERGE column %d: %d cells" $column [llength $merge($column)]]
}
foreach column {0 2} {
  lassign $candidates($column) x0 x1
  fence merge_$column [list $x0 $middle_y0 $x1 $middle_y1] $merge($column)
}
fence s2 [list [lindex $candidates(1) 0] $middle_y0 [lindex $broadcast(2) 0] $middle_y1] \
  [concat $merge(1) [unit_cells {u_cand_merge.s2_*}]]
set s3 [concat $merge(3) [unit_cells {u_cand_merge.s3_*}]]
fence s3 [list [lindex $candidates(3) 0] $middle_y0 [expr {$die_width - $east_column}] $middle_y1] $s3

# GAPS
# Gap g lies between columns g-1 and g, below the spine.
proc gap_box {gap y0 y1} {
  set x0 [expr {$::west_column + $gap * $::partition_width + ($gap - 1) * $::partition_gap}]
  list $x0 $y0 [expr {$x0 + $::partition_gap}] $y1
}

# The stash result's delay chain climbs gap 3, one stage above the other, from the stash's action bits
# in the strip to the spine, and runs west along the spine to S2. Gap 2 would be nearer S2, but the
# strip between the two gaps is the most crowded stretch of the top, and the spine above it is not.
set stash_stages [llength [registers {u_cand_merge.stash_hit_pipe*}]]
set stage_height [expr {$partition_height / $stash_stages}]
for {set stage 0} {$stage < $stash_stages} {incr stage} {
  set y0 [expr {$lower_y + $stage * $stage_height}]
  fence stash_$stage [gap_box 3 $y0 [expr {$y0 + $stage_height}]] \
    [registers [list "u_cand_merge.stash_*_pipe\\\[$stage\\\]*"]]
}

# The engine's returned flags take the candidate pins of all eight ways along the spine and load the
# engine's probe registers in the strip below gap 2.
fence ret [gap_box 2 $lower_y $spine_y0] [registers {u_cand_merge.ret_* u_cand_merge.u_return_icg.*}]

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

# On the south edge each column's scan pins lie under its west end. clk enters at the middle of the edge,
# below the middle gap, with the other clocks, resets and test pins beside it. The TAP's pins lie west
# of them, the AHB slave's control east of column 2's scan pins, both near their units. Write and read
# data bit i lie under the datapath's slice that holds lane pair i.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_column + $column * $column_pitch}]
  set chains {}
  for {set bit [expr {4 * $column}]} {$bit < 4 * $column + 4} {incr bit} {
    lappend chains "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  place_pin_row $chains south [expr {$x + 2}] [expr {$x + 20}]
}

set middle [expr {$die_width / 2}]
place_pin_row [port_names {ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_haddr[*]
                           ahb_hreadyout ahb_hresp}] south [expr {$middle + 26}] [expr {$middle + 40}]
dict for {slice span} [dict remove $slice_span control] {
  set ports {}
  for {set bit [expr {$slice * $lane_group}]} {$bit < ($slice + 1) * $lane_group} {incr bit} {
    lappend ports "ahb_hwdata\[$bit\]" "ahb_hrdata\[$bit\]"
  }
  lassign $span x0 x1
  place_pin_row $ports south [expr {$x0 + 1}] [expr {$x1 - 1}]
}
place_pin_row {hresetn hclk} south [expr {$middle - 4}] [expr {$middle - 2}]
place_pin_row {clk} south $middle $middle
place_pin_row {rst_n test_mode scan_en} south [expr {$middle + 2}] [expr {$middle + 4}]
place_pin_row {tck trst_n tap_tms tap_tdi tap_tdo} south [expr {$middle - 58}] [expr {$middle - 52}]

set unplaced [lmap bterm [$db_block getBTerms] {
  expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced]} { fail "pins without a place: $unplaced" }
