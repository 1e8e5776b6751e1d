# Cells and cell area leave out macros, taps and fillers. Utilization is cells, taps and macros over the
# core.
proc cell_figures {} {
  set cells 0
  set slvt 0
  set area 0.0
  set all_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} continue
    set all_area [expr {$all_area + $size}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [dict create cells $cells cell_area_um2 [format %.1f $area] \
    utilization_pct [format %.1f [expr {100.0 * $all_area / $core_area}]] \
    slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]
}

# Figures of a stage to reports/STAGE.summary and a row of runs.tsv, its worst paths to reports/.
proc report_stage {stage} {
  set corners [lmap scene [sta::scenes] {$scene name}]
  set figures [dict create stage $stage]
  if {"slow" in $corners} {
    set worst [sta::worst_slack -max -scene slow]
    dict set figures worst_ps [format %.1f $worst]
    dict set figures wns_ps [format %.1f [expr {min(0, $worst)}]]
    dict set figures tns_ps [format %.1f [sta::total_negative_slack -max -scene slow]]
  }
  foreach corner $corners {
    dict set figures hold_${corner}_ps [format %.1f [sta::worst_slack -min -scene $corner]]
  }
  set figures [dict merge $figures [cell_figures]]

  set out [open $::build_dir/reports/$stage.summary w]
  dict for {key value} $figures { puts $out [format "%-18s %s" $key $value] }
  close $out
  set table $::build_dir/runs.tsv
  set new [expr {![file exists $table]}]
  set out [open $table a]
  if {$new} { puts $out [join [concat time [dict keys $figures]] \t] }
  puts $out [join [concat [clock format [clock seconds] -format %Y-%m-%dT%H:%M] [dict values $figures]] \t]
  close $out
  puts "STAGE $stage: $figures"

  tee -file $::build_dir/reports/$stage.paths -quiet {
    report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1
  }
  tee -file $::build_dir/reports/$stage.hold -quiet {
    report_checks -path_delay min -group_path_count 5 -digits 1
  }
  set ::stage $stage
  hook stage_report
}

# Insertion delay and skew of each clock at every corner loaded, to reports/STAGE.clocks.
proc report_clock_trees {stage} {
  set out [open $::build_dir/reports/$stage.clocks w]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $out "CORNER $name"
    foreach command {report_clock_latency {report_clock_skew -setup} {report_clock_skew -hold}} {
      tee -variable text -quiet [concat $command -scenes $name -digits 1]
      puts $out $text
    }
  }
  close $out
}
