source flow/lib/common.tcl
# The tree is built, so port budgets count from the mean arrival at the registers.
set clock_tree_built 1
load_stage 5_cts

# GLOBAL ROUTE
# A route with overflow is kept, so that its congestion can be reported and looked at. The stage fails
# below when the overflow is above the level's limit.
global_route -allow_congestion -congestion_report_file $build_dir/reports/6_groute.congestion.rpt

# REPAIR ON ROUTED ESTIMATES
# Repairs move and add cells, so their nets are routed again at the end of the incremental session.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose -report_file_name $build_dir/reports/6_groute.placement.txt

# OVERFLOW
# Read from the router's own grid, layer by layer: the tracks that a gcell's wires ask for beyond its
# capacity. A gcell counts as over capacity when any layer of it is, and over a macro when its centre
# lies on one. Gcells are binned into squares of map_bin um for the hot spots and the map.
set db_block [ord::get_db_block]
set grid [$db_block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$db_block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set layers [lmap layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  expr {$level >= [$db_block getMinRoutingLayer] && $level <= [$db_block getMaxRoutingLayer] ? $layer : [continue]}
}]
set map_bin 5.0

set macro_boxes [lmap inst [block_instances] {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc over_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# Sums by layer, and by square of the map and direction.
set overflow 0
set over_macros 0
set over_area 0.0
foreach layer $layers {
  set name [$layer getName]
  set direction($name) [expr {[$layer getDirection] eq "HORIZONTAL" ? "horizontal" : "vertical"}]
  set capacity($name) 0
  set usage($name) 0
  set excess($name) 0
}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [lindex $xs $i+1]
  set bin_x [expr {int([microns $x0] / $map_bin)}]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys $j+1]
    set bin "$bin_x [expr {int([microns $y0] / $map_bin)}]"
    if {![info exists bin_overflow($bin)]} {
      foreach way {horizontal vertical} {
        set bin_capacity($bin,$way) 0
        set bin_usage($bin,$way) 0
      }
      set bin_overflow($bin) 0
    }
    set gcell_overflow 0
    foreach layer $layers {
      set name [$layer getName]
      set have [$grid getCapacity $layer $i $j]
      set need [$grid getUsage $layer $i $j]
      set capacity($name) [expr {$capacity($name) + $have}]
      set usage($name) [expr {$usage($name) + $need}]
      set key $bin,$direction($name)
      set bin_capacity($key) [expr {$bin_capacity($key) + $have}]
      set bin_usage($key) [expr {$bin_usage($key) + $need}]
      if {$need > $have} {
        set excess($name) [expr {$excess($name) + $need - $have}]
        set gcell_overflow [expr {$gcell_overflow + $need - $have}]
      }
    }
    if {$gcell_overflow > 0} {
      set overflow [expr {$overflow + $gcell_overflow}]
      set over_area [expr {$over_area + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
      set bin_overflow($bin) [expr {$bin_overflow($bin) + $gcell_overflow}]
      if {[over_macro [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} {
        set over_macros [expr {$over_macros + $gcell_overflow}]
      }
    }
  }
}
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set over_pct [expr {100.0 * $over_area / $die_area}]

# REPORTS
# 6_groute.overflow holds the totals, each layer and the hottest squares, 6_groute.map every square of
# the map with its capacity and usage by direction and its overflow.
set hot {}
foreach bin [array names bin_overflow] {
  if {$bin_overflow($bin) <= 0} continue
  lassign $bin bin_x bin_y
  lappend hot [list $bin_overflow($bin) [expr {$bin_x * $map_bin}] [expr {$bin_y * $map_bin}]]
}
set limit $::env(GROUTE_OVERFLOW_LIMIT)

set out [open $build_dir/reports/6_groute.overflow w]
puts $out [format "overflow           %.0f tracks" $overflow]
puts $out [format "over macros        %.0f tracks" $over_macros]
puts $out [format "over capacity      %.1f%% of the die" $over_pct]
puts $out [format "limit              %s tracks" $limit]
puts $out ""
puts $out [format "%-6s %10s %10s %8s %10s" layer capacity usage usage overflow]
foreach layer $layers {
  set name [$layer getName]
  set share [expr {$capacity($name) > 0 ? 100.0 * $usage($name) / $capacity($name) : 0}]
  puts $out [format "%-6s %10.0f %10.0f %7.1f%% %10.0f" $name $capacity($name) $usage($name) $share $excess($name)]
}
puts $out ""
puts $out "hottest squares of $map_bin um, by their lower left corner in um"
foreach entry [lrange [lsort -real -decreasing -index 0 $hot] 0 19] {
  lassign $entry tracks x y
  puts $out [format "  (%6.1f, %6.1f)  %6.0f tracks" $x $y $tracks]
}
close $out

set out [open $build_dir/reports/6_groute.map w]
puts $out [join {x y horizontal_capacity horizontal_usage vertical_capacity vertical_usage overflow} \t]
foreach bin [lsort -dictionary [array names bin_overflow]] {
  lassign $bin bin_x bin_y
  puts $out [join [list [expr {$bin_x * $map_bin}] [expr {$bin_y * $map_bin}] \
    $bin_capacity($bin,horizontal) $bin_usage($bin,horizontal) $bin_capacity($bin,vertical) $bin_usage($bin,vertical) \
    $bin_overflow($bin)] \t]
}
close $out
puts [format "OVERFLOW %.0f tracks, %.0f over macros, %.1f%% of the die over capacity" $overflow $over_macros $over_pct]

# TIMING ON ROUTED WIRES
estimate_parasitics -global_routing
report_clock_trees 6_groute
report_stage 6_groute
save_stage 6_groute

# ROUTABILITY
# The global router counts tracks that the detailed router cannot use, so a level can ask for an
# estimate of what detailed routing will leave (hook routability), written beside the overflow.
hook routability

if {$overflow > $limit} {
  fail "global route overflow of [format %.0f $overflow] tracks is above the limit of $limit, see reports/6_groute.overflow"
}
