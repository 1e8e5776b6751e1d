# SETTINGS
# FIGURES_PART picks the work of the session: layout reads one level's DEF, timing one level (or the
# flat design) with its parasitics at one corner, and summary joins what the others wrote in
# FIGURES_OUT. Every part writes key and value lines; a figure that cannot be computed is a fault.
set part $::env(FIGURES_PART)
set out_dir $::env(FIGURES_OUT)
file mkdir $out_dir

set faults 0
proc fault {text} {
  incr ::faults
  puts "FIGURES ERROR: $text"
}

proc write_figures {path figures} {
  set file [open $path.part w]
  dict for {key value} $figures { puts $file "$key\t$value" }
  close $file
  file rename -force $path.part $path
}

proc read_figures {path} {
  set figures [dict create]
  if {![file isfile $path]} {
    fault "$path is missing"
    return $figures
  }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[llength [split $line \t]] == 2} { dict set figures {*}[split $line \t] }
  }
  close $file
  return $figures
}

if {$part eq "layout"} {
  # LAYOUT OF ONE LEVEL
  set level $::env(FIGURES_LEVEL)
  set def $::env(FIGURES_DEF)
  foreach file [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(FIGURES_MACRO_LEFS) $def] {
    if {![file isfile $file]} {
      fault "$file is missing"
    }
  }
  if {$faults} { exit 1 }
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(FIGURES_MACRO_LEFS)] { read_lef $lef }
  read_def $def
  set block [ord::get_db_block]
  set figures [dict create level $level def $def]

  proc microns {dbu} { ord::dbu_to_microns $dbu }
  proc box_of {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
  proc area_um2 {box} {
    lassign $box x0 y0 x1 y1
    expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}
  }
  proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {max(min($ax1, $bx1), max($ax0, $bx0))}] \
      [expr {max(min($ay1, $by1), max($ay0, $by0))}]
  }

  # CELLS
  # Standard cells leave out macros, taps, fill and decaps, as the flow's reports count them. Taps
  # count towards the area that a region fills.
  set cells 0
  set slvt 0
  set unplaced 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set placed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} { incr unplaced }
    lappend placed [list $inst $size]
    if {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $size}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $size}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  if {!$cells} { fault "$def holds no standard cell" }
  if {$unplaced} { fault "$unplaced cells of $def are not placed" }
  dict set figures cells $cells
  dict set figures slvt_cells $slvt
  dict set figures slvt_pct [format %.2f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  dict set figures cell_area_um2 [format %.1f $cell_area]

  # CORE AND FREE AREA
  # A DEF keeps no core, so the core is the die less the level's core margin from its flow settings.
  # The free area is that of the rows, which the macros' halos cut.
  source flow/$level/setup.tcl
  set margin [ord::microns_to_dbu $core_margin]
  lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set core [list [expr {$die_x0 + $margin}] [expr {$die_y0 + $margin}] [expr {$die_x1 - $margin}] [expr {$die_y1 - $margin}]]
  set core_area [area_um2 $core]
  set rows [lmap row [$block getRows] { box_of [$row getBBox] }]
  if {![llength $rows]} { fault "$def has no rows" }
  set free_area 0.0
  foreach box $rows { set free_area [expr {$free_area + [area_um2 $box]}] }
  dict set figures core_um2 [format %.1f $core_area]
  dict set figures free_um2 [format %.1f $free_area]
  dict set figures macro_area_um2 [format %.1f $macro_area]
  dict set figures utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  dict set figures free_utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area) / $free_area}]]

  if {$level eq $::env(FIGURES_TOP)} {
    # REGIONS OF THE TOP
    # The partitions stand in two rows, and the top's own area falls into the south strip below the
    # lower row, the spine between the rows, a strip north of the upper row if there is one, and in
    # each row the west column, the gaps between neighbouring partitions and the east column. A
    # region's width is its size across the channel.
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::env(FIGURES_PARTITION)} { lappend partitions [box_of [$inst getBBox]] }
    }
    dict set figures partitions [llength $partitions]
    set xs [lsort -integer -unique [lmap box $partitions { lindex $box 0 }]]
    set ys [lsort -integer -unique [lmap box $partitions { lindex $box 1 }]]
    if {[llength $partitions] != $::env(FIGURES_PARTITION_COUNT) || [llength $ys] != 2} {
      fault "[llength $partitions] partitions in [llength $ys] rows, expected $::env(FIGURES_PARTITION_COUNT) in 2"
    } else {
      set bands {}
      foreach y $ys {
        set box [lsearch -inline -index 1 $partitions $y]
        lappend bands [list [lindex $box 1] [lindex $box 3]]
      }
      lassign $bands lower upper
      set regions [dict create \
        south [list [list $die_x0 $die_y0 $die_x1 [lindex $lower 0]]] \
        spine [list [list $die_x0 [lindex $lower 1] $die_x1 [lindex $upper 0]]]]
      if {[lindex $upper 1] < $die_y1} {
        dict set regions north [list [list $die_x0 [lindex $upper 1] $die_x1 $die_y1]]
      }
      set edges [list $die_x0]
      foreach x $xs {
        set box [lsearch -inline -index 0 $partitions $x]
        lappend edges [lindex $box 0] [lindex $box 2]
      }
      lappend edges $die_x1
      set names [concat west [lmap column [lrange $xs 1 end] { expr {"gap[lsearch $xs $column]"} }] east]
      foreach {x0 x1} $edges name $names {
        dict set regions $name [lmap band $bands { list $x0 [lindex $band 0] $x1 [lindex $band 1] }]
      }

      # Each cell counts in the region that holds its centre.
      set used [dict map {name boxes} $regions { expr 0.0 }]
      set stray 0
      foreach pair $placed {
        lassign $pair inst size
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
        if {$home eq ""} {
          incr stray
        } else {
          dict set used $home [expr {[dict get $used $home] + $size}]
        }
      }
      dict set figures cells_over_partitions $stray

      dict for {name boxes} $regions {
        lassign [lindex $boxes 0] x0 y0 x1 y1
        set width [microns [expr {$name in {south spine north} ? $y1 - $y0 : $x1 - $x0}]]
        set free 0.0
        foreach box $boxes {
          foreach row $rows { set free [expr {$free + [area_um2 [overlap $row $box]]}] }
        }
        dict set figures region_${name}_width_um [format %.3f $width]
        dict set figures region_${name}_cell_um2 [format %.1f [dict get $used $name]]
        dict set figures region_${name}_free_um2 [format %.1f $free]
        if {$free > 0} {
          dict set figures region_${name}_utilization_pct [format %.2f [expr {100.0 * [dict get $used $name] / $free}]]
        } else {
          fault "region $name has no rows"
        }
      }
    }
  }
  if {$faults} {
    puts "FIGURES ERROR: no figures of $level, $faults faults"
    exit 1
  }
  write_figures $out_dir/layout_$level.tsv $figures
  puts "FIGURES layout of $level: [dict size $figures] figures"
  exit 0
}

if {$part eq "timing"} {
  # CLOCKS AND LATENCY OF ONE LEVEL OR THE FLAT DESIGN
  # The level is loaded as flat timing loads it, at one corner and in the functional mode.
  source [file join [file dirname [info script]] flat_load.tcl]
  set name $::env(FIGURES_NAME)
  set figures [dict create]

  # CLOCKS
  # Arrival of each clock's rising edge at each register's clock pin, midway between early and
  # late, so that the derates cancel. The pin's transition that the rising edge causes is taken, which
  # is a fall behind an inverted branch. Clock gates are no sinks, and the macros that FIGURES_MACROS
  # names (the SRAMs, and the partition's view at the top alone) are counted apart from the flip-flops,
  # as are, in the flat design, the partitions' registers from the top's.
  proc rise_latency {pin clock} {
    set times [dict create min {} max {}]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $edge $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq [get_full_name $clock]} {
              dict lappend times $side [$path arrival]
            }
          }
          $paths finish
        }
      }
    }
    if {![llength [dict get $times min]] || ![llength [dict get $times max]]} { return "" }
    set middle [expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2}]
    sta::time_sta_ui [expr {$middle - [lindex [$clock waveform] 0]}]
  }
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set groups [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [get_cells -of_objects $pin]
      if {[llength [get_pins -quiet -of_objects $inst -filter "direction == output && is_clock"]]} continue
      set latency [rise_latency $pin $clock]
      if {$latency eq ""} continue
      set group [expr {[get_property $inst ref_name] in $::env(FIGURES_MACROS) ? "macros" : "flops"}]
      if {[in_partition [get_full_name $pin]]} { set group partition_$group }
      dict lappend groups $group $latency
    }
    if {![dict size $groups]} {
      fault "clock $clock_name reaches no register"
      continue
    }
    dict for {group times} $groups {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set key clock_${clock_name}_${group}_$corner
      dict set figures ${key}_registers [llength $times]
      dict set figures ${key}_min_ps [format %.1f $low]
      dict set figures ${key}_max_ps [format %.1f $high]
      dict set figures ${key}_mean_ps [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
      dict set figures ${key}_skew_ps [format %.1f [expr {$high - $low}]]
    }
  }

  # LATENCY
  # Register stages from the key inputs to each result output, found by walking back from the
  # outputs one register at a time over the timing graph, through wires and cell arcs that the mode's
  # constants leave enabled (test_mode and scan_en low). A register is entered at its data pins: the
  # scan inputs, scan enables and asynchronous pins are left out, and an SRAM counts as one stage from
  # its inputs to its read data. res_valid is walked back to key_valid, the data outputs to key_data.
  # The walk keeps apart the paths that have passed a macro (an SRAM read), so it gives the least
  # number of stages over all paths and over the paths through an SRAM, each where it first meets a key
  # input, and stops once it has the count that is judged: over all paths for res_valid, through an
  # SRAM for the data outputs. The least count over all paths can be shorter than a lookup's, through
  # the insert engine's and the BIST's control registers, which a structural walk cannot tell from the
  # lookup pipeline.
  proc fanin_starts {pins seen_name} {
    upvar $seen_name seen
    set registers {}
    set ports {}
    set stack [concat {*}[lmap pin $pins { $pin vertices }]]
    while {[llength $stack]} {
      set vertex [lindex $stack end]
      set stack [lreplace $stack end end]
      if {[dict exists $seen $vertex]} continue
      dict set seen $vertex 1
      set pin [$vertex pin]
      if {[$pin is_top_level_port]} { lappend ports [get_full_name $pin] }
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role eq "Reg Clk to Q"} {
          lappend registers [get_full_name [get_cells -of_objects $pin]]
        } elseif {$role in {wire combinational} && ![$edge is_disabled_constant]} {
          lappend stack [$edge from]
        }
      }
      $edges finish
    }
    list [lsort -unique $registers] $ports
  }

  if {[info exists ::env(FIGURES_LATENCY)] && $::env(FIGURES_LATENCY) ne "0"} {
    sta::worst_slack -max
    set async [dict create]
    foreach pin [all_registers -async_pins] { dict set async [get_full_name $pin] 1 }
    set inputs [dict create]
    foreach pin [all_registers -data_pins] {
      if {[dict exists $async [get_full_name $pin]] || [get_property $pin lib_pin_name] in {SI SE}} continue
      dict lappend inputs [get_full_name [get_cells -of_objects $pin]] $pin
    }
    foreach group {res_valid res_hit res_stash res_index res_action} {
      set source [expr {$group eq "res_valid" ? {^key_valid$} : {^key_data\[}}]
      set outputs [get_ports [expr {$group in {res_index res_action} ? "$group\[*\]" : $group}]]
      set frontiers [dict create 0 [lmap port $outputs { sta::get_port_pin $port }] 1 {}]
      set seen [dict create 0 {} 1 {}]
      set walked [dict create 0 {} 1 {}]
      set found [dict create]
      set stages 0
      while {$stages <= $::env(FIGURES_LATENCY_LIMIT) && !([dict exists $found 1] || ($group eq "res_valid" && [dict size $found]))} {
        set next [dict create 0 {} 1 {}]
        set entered [dict create 0 {} 1 {}]
        dict for {through frontier} $frontiers {
          if {![llength $frontier]} continue
          set vertices [dict get $walked $through]
          lassign [fanin_starts $frontier vertices] registers ports
          dict set walked $through $vertices
          if {![dict exists $found $through] && [llength [lsearch -all -inline -regexp $ports $source]]} {
            dict set found $through $stages
          }
          foreach inst_name $registers {
            if {![dict exists $inputs $inst_name]} continue
            set now [expr {$through || [get_property [get_cells $inst_name] ref_name] in $::env(FIGURES_MACROS)}]
            if {[dict exists $seen $now $inst_name]} continue
            dict set seen $now $inst_name 1
            dict lappend entered $now $inst_name
            dict lappend next $now {*}[dict get $inputs $inst_name]
          }
        }
        if {![llength [concat {*}[dict values $next]]]} break
        set frontiers $next
        incr stages
        foreach through {0 1} {
          set names [dict get $entered $through]
          if {![llength $names]} continue
          puts [format "  %s stage %2d from the output, %s: %5d registers, such as %s" $group $stages \
            [expr {$through ? "through an SRAM" : "no SRAM yet"}] [llength $names] [lindex [lsort -dictionary $names] 0]]
        }
      }
      if {![dict size $found]} {
        fault "no key input reaches $group within $::env(FIGURES_LATENCY_LIMIT) register stages"
        continue
      }
      set least [tcl::mathfunc::min {*}[dict values $found]]
      dict set figures latency_${group}_cycles $least
      if {$group ne "res_valid"} {
        dict set figures latency_${group}_sram_cycles [expr {[dict exists $found 1] ? [dict get $found 1] : "none"}]
      }
      puts "latency key to $group: $least register stages[expr {$group eq "res_valid" ? "" : ", [dict get $figures latency_${group}_sram_cycles] through an SRAM"}]"
    }
  }

  if {$faults} {
    puts "FIGURES ERROR: no timing figures of $name at $corner, $faults faults"
    exit 1
  }
  write_figures $out_dir/timing_${name}_$corner.tsv $figures
  puts "FIGURES timing of $name at $corner: [dict size $figures] figures"
  exit 0
}

if {$part eq "summary"} {
  # SUMMARY
  # The specification's limits: at most 35% SLVT cells, per level and over the whole block with every
  # partition counted, and top channels at most 10 um wide. The latency is compared with the eleven
  # cycles that the specification gives.
  set slvt_limit    35.0
  set channel_limit 10.0
  set latency_spec  11
  set top $::env(FIGURES_TOP)
  set partition $::env(FIGURES_PARTITION)
  set results [dict create]
  foreach level [list $partition $top] {
    dict for {key value} [read_figures $out_dir/layout_$level.tsv] { dict set results ${level}_$key $value }
  }
  foreach name $::env(FIGURES_TIMING_RUNS) {
    foreach corner $::env(FIGURES_CORNERS) {
      dict for {key value} [read_figures $out_dir/timing_${name}_$corner.tsv] { dict set results ${name}_$key $value }
    }
  }

  set misses 0
  set lines {}
  proc line {verdict text} {
    if {$verdict eq "MISS"} { incr ::misses }
    lappend ::lines [format "%-5s %s" $verdict $text]
  }
  proc figure {key} {
    if {![dict exists $::results $key]} {
      fault "figure $key could not be computed"
      return ""
    }
    dict get $::results $key
  }

  # SLVT
  set copies [figure ${top}_partitions]
  foreach level [list $partition $top] {
    set share [figure ${level}_slvt_pct]
    if {$share eq ""} continue
    line [expr {$share <= $slvt_limit ? "PASS" : "MISS"}] \
      "SLVT $level: [figure ${level}_slvt_cells] of [figure ${level}_cells] cells, $share%, at most $slvt_limit%"
  }
  set parts [lmap key [list ${partition}_slvt_cells ${partition}_cells ${top}_slvt_cells ${top}_cells] { figure $key }]
  if {"" ni $parts && $copies ne ""} {
    lassign $parts way_slvt way_cells top_slvt top_cells
    set all_cells [expr {$top_cells + $copies * $way_cells}]
    set all_slvt [expr {$top_slvt + $copies * $way_slvt}]
    set share [format %.2f [expr {100.0 * $all_slvt / $all_cells}]]
    dict set results block_cells $all_cells
    dict set results block_slvt_cells $all_slvt
    dict set results block_slvt_pct $share
    line [expr {$share <= $slvt_limit ? "PASS" : "MISS"}] \
      "SLVT whole block, the top and $copies partitions: $all_slvt of $all_cells cells, $share%, at most $slvt_limit%"
  }

  # UTILIZATION AND CHANNELS
  foreach level [list $partition $top] {
    set core [figure ${level}_utilization_pct]
    set free [figure ${level}_free_utilization_pct]
    if {$core eq "" || $free eq ""} continue
    line NOTE "utilization $level: cells, taps and macros $core% of the core, cells and taps $free% of the free rows"
  }
  if {$copies ne ""} {
    line NOTE "the $copies partitions are copies of one layout, so each has the utilization above"
  }
  set stray [figure ${top}_cells_over_partitions]
  if {$stray ne "" && $stray > 0} {
    line NOTE "$stray cells of the top stand over a partition, in no region"
  }
  set regions [lsort -unique [lmap key [dict keys $results] {
    expr {[regexp "^${top}_region_(\\w+)_width_um\$" $key -> name] ? $name : [continue]}
  }]]
  if {![llength $regions]} { fault "no region of the top was measured" }
  foreach name $regions {
    set width [figure ${top}_region_${name}_width_um]
    line [expr {$width <= $channel_limit ? "PASS" : "MISS"}] [format "channel %-6s %7.3f um wide, at most %.0f; cells %8.1f of %8.1f um2 free, %5.1f%%" \
      $name $width $channel_limit [figure ${top}_region_${name}_cell_um2] [figure ${top}_region_${name}_free_um2] \
      [figure ${top}_region_${name}_utilization_pct]]
  }

  # CLOCKS
  foreach name $::env(FIGURES_TIMING_RUNS) {
    foreach corner $::env(FIGURES_CORNERS) {
      foreach key [lsort [dict keys $results ${name}_clock_*_${corner}_min_ps]] {
        regexp "^${name}_clock_(.*)_${corner}_min_ps\$" $key -> stem
        set stem ${name}_clock_${stem}_$corner
        regexp "^${name}_clock_(.*?)_((partition_)?(flops|macros))_$corner\$" $stem -> clock group
        line NOTE [format "clock %-7s %-2s %-4s %-16s %6d pins, arrival min %7.1f max %7.1f mean %7.1f ps, skew %6.1f ps" \
          $name $corner $clock $group [figure ${stem}_registers] [figure ${stem}_min_ps] [figure ${stem}_max_ps] \
          [figure ${stem}_mean_ps] [figure ${stem}_skew_ps]]
      }
    }
  }

  # LATENCY
  # res_valid is judged over all its paths from key_valid, a data output over its paths from key_data
  # through an SRAM read, the way of a lookup. The least count of a data output over all paths is shown
  # beside it.
  set latencies [lsort [dict keys $results *_latency_*_cycles]]
  if {![llength $latencies]} { fault "no latency was counted" }
  foreach key $latencies {
    set cycles [dict get $results $key]
    regexp {latency_(\w+?)(_sram)?_cycles$} $key -> output sram
    set judged [expr {$output eq "res_valid" ? $sram eq "" : $sram ne ""}]
    set paths [expr {$sram eq "" ? "over all paths" : "over the paths through an SRAM"}]
    set source [expr {$output eq "res_valid" ? "key_valid" : "key_data"}]
    if {$cycles eq "none"} {
      line [expr {$judged ? "MISS" : "NOTE"}] "latency $source to $output: no path through an SRAM"
    } elseif {$judged} {
      line [expr {$cycles == $latency_spec ? "PASS" : "MISS"}] \
        "latency $source to $output: $cycles register stages $paths, the specification's $latency_spec"
    } else {
      line NOTE "latency $source to $output: $cycles register stages $paths"
    }
  }

  set file [open $out_dir/figures.tsv.part w]
  puts $file "# written by scripts/layout_figures.tcl"
  dict for {key value} $results { puts $file "$key\t$value" }
  close $file
  file rename -force $out_dir/figures.tsv.part $out_dir/figures.tsv
  set file [open $out_dir/report.txt w]
  foreach text $lines {
    puts $text
    puts $file $text
  }
  puts $file "$misses limits missed, $faults figures missing"
  close $file
  puts "$misses limits missed, $faults figures missing"
  exit [expr {$misses || $faults ? 1 : 0}]
}

puts "FIGURES ERROR: FIGURES_PART is $part, not layout, timing or summary"
exit 1
