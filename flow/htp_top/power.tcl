# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# BUMPS
# A 50 um array over the whole block, VDD and VSS alternating along both axes, centred on the die.
# Centred, the array puts a column of bumps within 12 um of every partition's vertical centre line.
set bump_pitch 50.0
set pad_size   16.0
set bump_columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set bump_rows    [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# PARTITION CENTRE LINES
# Sign-off ties each partition's current to the middle of every one of its M6 straps, so all of it
# enters the top's grid on the partition's vertical centre line. The M7 and M9 patterns repeat a whole
# number of times per column of partitions, so each centre line and each vertical channel gets a pair
# of each.
set partitions [block_instances $macro_master]
set first_box [[lindex $partitions 0] getBBox]
set partition_width [microns [$first_box dx]]
set partition_height [microns [$first_box dy]]
set column_pitch [expr {$partition_width + $partition_gap}]
set centre_x [expr {[microns [$first_box xMin]] + $partition_width / 2}]

# CORE GRID
# M1 and M2 rails in the channels, joined by M3 straps with the nets alternating every 1.728 um. A pair
# of M6 straps every 10.71 um joins the M3 straps to M7: one pair lies in the middle of the south strip,
# one in the middle of the spine, and the others are cut by the partitions and remain in the vertical
# channels. The rails have no via stacks of their own to M7, which took a fifth to a third of the
# channels' M4 tracks and over half of their M6 tracks. The M2 rails give the rails' V1 and V2 arrays
# their end caps.
set m6_pitch  10.71
set m6_width  0.160
set m6_gap    2.0
set m6_offset [expr {($south_strip - 2 * $m6_width - $m6_gap) / 2}]

# M7 pairs, VDD and VSS 0.8 um apart, one on every partition's centre line and one in every channel.
set m7_width   0.544
set m7_gap     0.256
set m7_pitch   [expr {$column_pitch / 12}]
set m7_offset  [expr {fmod($centre_x - ($m7_width + $m7_gap) / 2, $m7_pitch)}]

# M8 and M9 at the widest the rules allow, 2 um with 1 um between them. M8 pairs every 7.2 um lie alike
# about the middle of the spine for both rows, and an M9 pair stands over every M7 pair on a centre line.
set wide_width 2.0
set wide_gap   1.0
set m8_pitch   7.2
set m8_offset  [expr {fmod($south_strip + $partition_height + ($spine - $wide_width - $wide_gap) / 2, $m8_pitch)}]
set m9_pitch   [expr {$column_pitch / 18}]
set m9_offset  [expr {fmod($centre_x - ($wide_width + $wide_gap) / 2, $m9_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.162 -pitch 3.456 -offset 1.955
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_gap -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch -offset $m7_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $wide_width -spacing $wide_gap -pitch $m8_pitch -offset $m8_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $wide_width -spacing $wide_gap -pitch $m9_pitch -offset $m9_offset \
  -extend_to_boundary

# The M6 to M7 cuts stand at a 78 nm pitch, which leaves 46 nm between cuts against the 45 nm of the V6
# spacing rule. The via generator's own arrays put them 34 nm apart.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' supply pins are their M6 straps, and the top's M7 straps land on them.
define_pdn_grid -name partitions -macro -cells $macro_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Below M7 the top keeps off the partitions: only the vias onto their M6 straps stand there. The
# partitions' abstract opens M6 in the corridor to the top's signals, so blockages over their outlines
# hold the channel straps back while the grid is built, and go again after it.
set keep_outs {}
foreach inst $partitions {
  set box [$inst getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    lappend keep_outs [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach keep_out $keep_outs { odb::dbObstruction_destroy $keep_out }

# FEED POINTS
# Sign-off feeds each net at these points: on every M9 strap of the bump's net that lies under its pad,
# four points 4 um apart.
set m9_straps [dict create $power_net {} $ground_net {}]
foreach net [list $power_net $ground_net] {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      dict lappend m9_straps $net [list [microns [$sbox xMin]] [microns [$sbox xMax]] \
        [microns [$sbox yMin]] [microns [$sbox yMax]]]
    }
  }
}

set sources [dict create $power_net {} $ground_net {}]
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 ? $ground_net : $power_net}]
    set covered 0
    foreach strap [dict get $m9_straps $net] {
      lassign $strap x0 x1 y0 y1
      if {$x0 < $x - $pad_size / 2 || $x1 > $x + $pad_size / 2} continue
      if {$y0 > $y - $pad_size / 2 || $y1 < $y + $pad_size / 2} continue
      foreach step {-6.0 -2.0 2.0 6.0} {
        dict lappend sources $net [list M9 [format %.3f [expr {($x0 + $x1) / 2}]] [format %.3f [expr {$y + $step}]]]
      }
      incr covered
    }
    if {!$covered} { fail "no $net strap on M9 under the bump at ($x, $y)" }
  }
}
set out [open $build_dir/reports/power_sources.toml w]
puts $out "\[power\]"
dict for {net points} $sources {
  puts $out "sources.$net = \["
  foreach point $points {
    lassign $point layer x y
    puts $out "  \[\"$layer\", $x, $y\],"
  }
  puts $out "\]"
}
close $out

# Sign-off reads the feed points from a copy under signoff/, which must change with the grid.
set copy signoff/$block.bumps.toml
set texts {}
foreach path [list $build_dir/reports/power_sources.toml $copy] {
  if {![file exists $path]} { fail "$path is missing" }
  set channel [open $path]
  lappend texts [read $channel]
  close $channel
}
if {[lindex $texts 0] ne [lindex $texts 1]} {
  fail "the grid's feed points differ from sign-off's copy; copy $build_dir/reports/power_sources.toml to $copy"
}
