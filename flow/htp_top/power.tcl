# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# BUMPS
# A 50 um array over the whole block, VDD and VSS alternating along both axes, centred on the die.
# Each bump lands on its own net's M9 strap under a 16 um pad.
set bump_pitch 50.0
set pad_size   16.0
set bump_columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set bump_rows    [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# CORE GRID
# M1 and M2 rails in the channels. M7 straps run north-south every 6.912 um, close enough that every
# vertical channel holds one of each net, and reach the partitions' M6 straps. Wide M8 and M9 straps
# come in pairs, one pair under each row and column of bumps and one halfway between, so a bump's
# pad covers a strap of its net.
# The rails have no via stacks of their own to M7. By the size of their pads, a stack at every rail
# under every strap took a fifth to a third of the channels' M4 tracks and over half of their M6
# tracks from long wires. M3 straps, the nets alternating every 1.728 um, join the rails instead, and a
# pair of M6 straps joins the M3 straps to the M7 straps. The pairs repeat every 10.71 um, a ninth of
# the spine's height above the south edge, so one lies in the middle of the south strip and one in the
# middle of the spine; the others are cut by the partitions and remain in the vertical channels.
# The M2 rails stay: without them the M1 to M3 vias of the straps have no M2 end caps, and they and
# the cells' own vias broke the V1 corner spacing. The M6 to M7 vias use the partitions' sparse
# array, since a dense one broke the V6 spacing of cuts with many neighbours.
set m6_pitch  10.71
set m6_width  0.160
set m6_gap    2.0
set m6_offset [expr {($south_strip - 2 * $m6_width - $m6_gap) / 2}]
set strap_width 1.6
set pair_gap    [expr {8.0 - $strap_width}]   ;# the pair's centres 8 um apart, both under the pad
set pair_pitch  [expr {$bump_pitch / 2}]
set m9_offset [expr {fmod($bump_x0 - 4.0, $pair_pitch)}]
set m8_offset [expr {fmod($bump_y0 - 4.0, $pair_pitch)}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.162 -pitch 3.456 -offset 1.955
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_gap -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 6.912 -offset 1.728 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $pair_gap -pitch $pair_pitch -offset $m8_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $pair_gap -pitch $pair_pitch -offset $m9_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' supply pins are their M6 straps; the top's M7 straps land on them. The default via
# arrays there stand closer than the cut spacing rule allows, hence the wider cut pitch.
define_pdn_grid -name partitions -macro -cells $macro_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# FEED POINTS
# Sign-off feeds each net at these points: four on the M9 strap of the bump's net under its pad, 4 um
# apart. The straps are read back from the grid, since the grid generator picks the order of the two
# nets. Without them sign-off would feed each net at the ends of its M9 straps on the die edge.
set m9_straps [dict create $power_net {} $ground_net {}]
foreach net [list $power_net $ground_net] {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} continue
      dict lappend m9_straps $net [list [microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]] \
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
    set strap ""
    foreach candidate [dict get $m9_straps $net] {
      lassign $candidate strap_x y0 y1
      if {abs($strap_x - $x) < $pad_size / 2 && $y0 <= $y - $pad_size / 2 && $y1 >= $y + $pad_size / 2} {
        set strap $candidate
      }
    }
    if {$strap eq ""} { fail "no $net strap on M9 under the bump at ($x, $y)" }
    foreach step {-6.0 -2.0 2.0 6.0} {
      dict lappend sources $net [list M9 [format %.3f [lindex $strap 0]] [format %.3f [expr {$y + $step}]]]
    }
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
