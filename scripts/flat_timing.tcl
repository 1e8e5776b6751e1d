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
if {$worst < 0} { puts "FLAT MISS: $label $check slack [ps $worst] ps" }
if {$faults} { puts "FLAT ERROR: $label has $faults faults" }
exit [expr {$faults || $worst < 0 ? 1 : 0}]
