# SETTINGS
# The slow corner is judged for setup and the fast one for hold. FLAT_COMPARE=0 leaves out the
# comparison with sign-off's own figures, for a run on inputs that sign-off did not write.
source [file join [file dirname [info script]] flat_load.tcl]

set role $::env(FLAT_ROLE)
if {$role ni {slow fast}} {
  puts "FLAT ERROR: FLAT_ROLE is $role, not slow or fast"
  exit 1
}
set side [expr {$role eq "slow" ? "max" : "min"}]
set check [expr {$role eq "slow" ? "setup" : "hold"}]
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set compare [expr {![info exists ::env(FLAT_COMPARE)] || $::env(FLAT_COMPARE) ne "0"}]
set base $::env(FLAT_OUT)/$mode.$corner
# A session that dies leaves no figures of an earlier run behind for the comparison to read.
file delete -force $base.tsv $base.nets.tsv
set figures [dict create mode $mode corner $corner check $check]

proc ps {value} { format %+.1f $value }

# WHOLE DESIGN
set worst [sta::worst_slack -$side]
if {abs($worst) > 1e20} {
  fault "no $check path is timed"
  set worst 0
}
set total [sta::total_negative_slack -$side]
set failing [sta::endpoint_violation_count $side]
dict set figures worst_ps [format %.1f $worst]
dict set figures tns_ps [format %.1f $total]
dict set figures failing_endpoints $failing

# REGIONS OF A PATH
# Each path is placed by its ends: top (both ends in the top or at its ports), into or out of a
# partition, or within partitions. Sign-off times the top with the partition's view, which stands for
# top, into and out, and each partition alone, which stands for within.
set top_registers {}
set partition_registers {}
foreach inst [all_registers -cells] {
  if {[in_partition [get_full_name $inst]]} {
    lappend partition_registers $inst
  } else {
    lappend top_registers $inst
  }
}
set top_starts [concat $top_registers [all_inputs]]
set top_ends [concat $top_registers [all_outputs]]
set regions [list top $top_starts $top_ends]
if {[llength $copies]} {
  lappend regions into $top_starts $partition_registers out $partition_registers $top_ends \
    within $partition_registers $partition_registers
}

proc path_row {end} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set from [in_partition $start]
  set to [in_partition $finish]
  set region [expr {$from ? ($to ? "within" : "out") : ($to ? "into" : "top")}]
  list [get_property $end slack] $region $start $finish
}

set crossing {}
foreach {region starts ends} $regions {
  set found [find_timing_paths -path_delay $side -from $starts -to $ends -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set rows [lsort -real -index 0 [lmap end $found { path_row $end }]]
  if {![llength $rows]} {
    dict set figures ${region}_ps none
    continue
  }
  dict set figures ${region}_ps [format %.1f [lindex $rows 0 0]]
  if {$region in {into out}} { lappend crossing {*}$rows }
}

# COMPARISON WITH SIGN-OFF
# Sign-off gives the worst slack of each mode and corner, in ns, in its report.json. The top's figure
# is set against the flat top, into and out paths, the partition's against the flat paths within the
# partitions. A partition's own figure also holds its port paths under its budgets, which the flat
# design replaces by the real paths into and out of it, so the two can differ by much where a port
# path is its worst (in shift and tap).
proc signoff_figure {dir key} {
  set path $dir/report.json
  if {![file isfile $path]} {
    fault "$path is missing, so $key cannot be compared"
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp "\"$key\":\\s*(\[-+0-9.eE\]+)" $text -> value]} {
    fault "$path has no figure $key"
    return ""
  }
  expr {1000.0 * $value}
}
set key ${check}_slack_${mode}_${corner}_ns
set flat_top [lmap region {top into out} {
  expr {[dict exists $figures ${region}_ps] && [dict get $figures ${region}_ps] ne "none" ? [dict get $figures ${region}_ps] : [continue]}
}]
set comparisons [list top $::env(FLAT_TOP_DIR) $flat_top]
if {[dict exists $figures within_ps] && [dict get $figures within_ps] ne "none"} {
  lappend comparisons partition $::env(FLAT_PARTITION_DIR) [list [dict get $figures within_ps]]
}
foreach {level dir values} $comparisons {
  if {!$compare} {
    dict set figures signoff_${level}_ps "not compared"
    continue
  }
  set value [signoff_figure $dir $key]
  if {$value eq "" || ![llength $values]} continue
  set flat [tcl::mathfunc::min {*}$values]
  dict set figures signoff_${level}_ps [format %.1f $value]
  dict set figures flat_minus_signoff_${level}_ps [format %.1f [expr {$flat - $value}]]
}

# SLEW AND CAPACITANCE
# The kit's Liberty limits, which sign-off applies in every mode and at every corner.
set electrical {}
# The worst pin's figures are read from the report, in the units of the session.
foreach kind {slew capacitance} {
  set count [sta::max_${kind}_violation_count]
  tee -variable text -quiet [list report_check_types -max_$kind -no_line_splits -digits 2]
  if {![regexp -line {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $text -> pin limit value slack]} {
    fault "no pin with a $kind limit is reported"
    continue
  }
  dict set figures ${kind}_over $count
  dict set figures ${kind}_worst [format %.2f $value]
  dict set figures ${kind}_limit [format %.2f $limit]
  dict set figures ${kind}_pin $pin
  lappend electrical $kind $count $value $limit $pin
}

# NETS FOLLOWED
# FLAT_NETS lists nets by group (a TSV of group, net and a note). Each net gets its worst slew and its
# worst slack over its pins, and each group its worst of both. Nets of a clock network are left out,
# since a clock pin carries the slack of every path that its register starts or ends.
set groups [dict create]
set clock_nets [dict create]
if {[info exists ::env(FLAT_NETS)] && $::env(FLAT_NETS) ne "" && [need_file $::env(FLAT_NETS) "list of nets"]} {
  set file [open $::env(FLAT_NETS)]
  gets $file
  set rows [open $base.nets.tsv w]
  puts $rows "group\tnet\tslew_ps\tslack_ps"
  set missing {}
  while {[gets $file line] >= 0} {
    lassign [split $line \t] group name
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      lappend missing $name
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength [get_property [lindex $pins 0] clocks]]} {
      dict incr clock_nets $group
      continue
    }
    set slew 0.0
    set slack ""
    foreach pin $pins {
      set value [get_property $pin slew_max]
      if {$value ne "" && $value > $slew} { set slew $value }
      set value [get_property $pin slack_$side]
      if {$value ne "" && abs($value) < 1e20 && ($slack eq "" || $value < $slack)} { set slack $value }
    }
    puts $rows [format "%s\t%s\t%.2f\t%s" $group $name $slew [expr {$slack eq "" ? "none" : [format %.2f $slack]}]]
    if {![dict exists $groups $group]} { dict set groups $group [list 0 0.0 "" "" ""] }
    lassign [dict get $groups $group] count worst_slew slew_net worst_slack slack_net
    incr count
    if {$slew > $worst_slew} { lassign [list $slew $name] worst_slew slew_net }
    if {$slack ne "" && ($worst_slack eq "" || $slack < $worst_slack)} { lassign [list $slack $name] worst_slack slack_net }
    dict set groups $group [list $count $worst_slew $slew_net $worst_slack $slack_net]
  }
  close $file
  close $rows
  if {[llength $missing]} {
    fault "[llength $missing] nets of $::env(FLAT_NETS) are not in the design, such as [join [lrange $missing 0 4] {, }]"
  }
  if {![dict size $groups]} { fault "$::env(FLAT_NETS) names no net" }
}

# REPORT
set out [open $base.rpt w]
proc say {text} {
  puts $text
  puts $::out $text
}
say "FLAT $label: $check at the $role corner, [llength $copies] partitions, clocks [expr {$propagated ? "propagated" : "ideal"}]"
say [format "  worst slack %s ps, TNS %.1f ps, %d endpoints fail" [ps $worst] $total $failing]
foreach {region starts ends} $regions {
  say [format "  %-7s worst %s ps" $region [expr {[dict get $figures ${region}_ps] eq "none" ? "none" : [ps [dict get $figures ${region}_ps]]}]]
}
foreach {level dir values} $comparisons {
  if {![dict exists $figures flat_minus_signoff_${level}_ps]} {
    say "  sign-off $level: [expr {$compare ? "no figure" : "not compared (FLAT_COMPARE=0)"}]"
    continue
  }
  say [format "  sign-off %-9s %s ps (%s), flat %s %s ps, flat minus sign-off %s ps" $level \
    [ps [dict get $figures signoff_${level}_ps]] $key [expr {$level eq "top" ? "(top, into, out)" : "(within)"}] \
    [ps [tcl::mathfunc::min {*}$values]] \
    [ps [dict get $figures flat_minus_signoff_${level}_ps]]]
}

set worst_paths [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set rows [lrange [lsort -real -index 0 [lmap end $worst_paths { path_row $end }]] 0 $path_count-1]
say "  $path_count worst paths (slack ps, region, start, end):"
foreach row $rows {
  lassign $row slack region start finish
  say [format "    %8s  %-6s  %s -> %s" [ps $slack] $region $start $finish]
}
foreach {kind count worst limit pin} $electrical {
  say [format "  max %-11s %d pins over, worst %.2f at %s (limit %.2f)" $kind $count $worst $pin $limit]
}
dict for {group values} $groups {
  lassign $values count worst_slew slew_net worst_slack slack_net
  set clocks [expr {[dict exists $clock_nets $group] ? [dict get $clock_nets $group] : 0}]
  say [format "  %-26s %6d nets (%d of clocks left out), worst slew %.1f ps (%s), worst %s slack %s ps (%s)" $group $count \
    $clocks $worst_slew $slew_net $check [expr {$worst_slack eq "" ? "none" : [ps $worst_slack]}] $slack_net]
}
if {[llength $copies]} {
  say "  $path_count worst paths across partition boundaries:"
  foreach row [lrange [lsort -real -index 0 $crossing] 0 $path_count-1] {
    lassign $row slack region start finish
    say [format "    %8s  %-6s  %s -> %s" [ps $slack] $region $start $finish]
  }
}
close $out

tee -file $base.paths -quiet [list report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {capacitance slew fanout} -digits 1]

set file [open $base.tsv w]
dict for {key value} $figures { puts $file "$key\t$value" }
close $file

# VERDICT
set over 0
foreach {kind count worst limit pin} $electrical {
  if {$count > 0} {
    puts "FLAT MISS: $label $count pins over the $kind limit, worst [format %.2f $worst] at $pin"
    incr over
  }
}
if {$worst < 0} { puts "FLAT MISS: $label $check slack [ps $worst] ps" }
if {$faults} { puts "FLAT ERROR: $label has $faults faults" }
exit [expr {$faults || $worst < 0 || $over ? 1 : 0}]
