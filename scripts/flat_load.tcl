# SETTINGS
# One mode at one corner, in a session of its own: with several corners loaded, the latency of a
# generated clock mixes them. A level's netlist and parasitics lie as sign-off leaves them, in
# LEVEL_DIR/layout/final.v and LEVEL_DIR/parasitics/CORNER.spef. FLAT_PARTITION names the module of the
# hardened partition and FLAT_PARTITION_DIR its folder; with neither, the top is timed alone, and any
# partition in it by its Liberty view among FLAT_LIBS.
# FLAT_SPEF names one file that holds the parasitics of the whole design, extracted from both levels'
# wires together, in place of each level's own.
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP FLAT_TOP_DIR FLAT_SDC FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT ERROR: $name is not set"
    exit 1
  }
}
foreach {name default} {FLAT_PARTITION "" FLAT_PARTITION_DIR "" FLAT_PARTITION_COUNT 0 FLAT_LIMITS "" FLAT_SPEF ""} {
  if {![info exists ::env($name)]} { set ::env($name) $default }
}
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top    $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set label  "$mode $corner"
file mkdir $::env(FLAT_OUT)

# FAULTS
# Every input that is missing or unreadable, every loaded net without parasitics and every warning
# while the constraints are read is a fault. The session goes on where it can, so that one run shows
# them all, and ends with 1 if there is any.
set faults 0
proc fault {text} {
  incr ::faults
  puts "FLAT ERROR: $text"
}
proc need_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    fault "$what $path is missing or empty"
    return 0
  }
  return 1
}

# INPUTS
set levels [list $top $::env(FLAT_TOP_DIR)]
if {$partition ne ""} { lappend levels $partition $::env(FLAT_PARTITION_DIR) }
set missing 0
foreach lib $::env(FLAT_LIBS) {
  if {![need_file $lib "Liberty"]} { incr missing }
}
foreach {level dir} $levels {
  if {![need_file $dir/layout/final.v "netlist of $level"]} { incr missing }
  if {$::env(FLAT_SPEF) eq "" && ![need_file $dir/parasitics/$corner.spef "parasitics of $level at $corner"]} { incr missing }
}
if {$::env(FLAT_SPEF) ne "" && ![need_file $::env(FLAT_SPEF) "parasitics of both levels"]} { incr missing }
if {![need_file $::env(FLAT_SDC) "constraints"]} { incr missing }
if {$missing} {
  puts "FLAT ERROR: $missing inputs missing, nothing timed"
  exit 1
}

# DESIGN
# No LEF is read, so the design links from Liberty and the netlists alone, and the partition's module
# in its own netlist takes the place of its view.
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach {level dir} $levels { read_verilog $dir/layout/final.v }
link_design $top

set copies {}
if {$partition ne ""} {
  set copies [lsort -dictionary [lmap inst [get_cells *] {
    expr {[get_property $inst ref_name] eq $partition ? [get_full_name $inst] : [continue]}
  }]]
  if {[llength $copies] != $::env(FLAT_PARTITION_COUNT)} {
    fault "$top holds [llength $copies] instances of $partition ([join $copies { }]), expected $::env(FLAT_PARTITION_COUNT)"
  }
}

proc in_partition {name} {
  foreach inst $::copies {
    if {[string first $inst/ $name] == 0} { return 1 }
  }
  return 0
}

# PARASITICS
# The top's file first, then the partition's file for each of its copies.
proc spef_header {path design} {
  set file [open $path]
  set head [read $file 4096]
  close $file
  if {![regexp {\*DESIGN\s+"([^"]*)"} $head -> found]} {
    fault "$path has no SPEF header"
    return 0
  }
  if {$found ne $design} {
    fault "$path describes $found, not $design"
    return 0
  }
  if {[regexp {\*DIVIDER\s+(\S)} $head -> divider] && $divider ne "/"} {
    fault "$path divides names with $divider, which this reader does not follow"
    return 0
  }
  return 1
}
# A warning while a file is read (loads that no resistor joins to their driver, say) is a fault too.
proc read_spef_checked {spef args} {
  if {[catch {tee -variable text [list read_spef {*}$args $spef]} message]} {
    fault "$spef $args: $message"
    return
  }
  foreach line [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR)}] {
    fault "$spef $args: $line"
  }
}
proc read_parasitics {} {
  if {$::env(FLAT_SPEF) ne ""} {
    if {[spef_header $::env(FLAT_SPEF) $::top]} { read_spef_checked $::env(FLAT_SPEF) }
    return
  }
  set spef $::env(FLAT_TOP_DIR)/parasitics/$::corner.spef
  if {[spef_header $spef $::top]} { read_spef_checked $spef }
  set spef $::env(FLAT_PARTITION_DIR)/parasitics/$::corner.spef
  if {$::partition eq "" || ![spef_header $spef $::partition]} return
  foreach inst $::copies { read_spef_checked $spef -path $inst }
}
set start [clock milliseconds]
read_parasitics
puts [format "parasitics of %s read in %.1f s" [expr {$::env(FLAT_SPEF) ne "" ? "both levels from one file" : "[expr {1 + [llength $copies]}] levels"}] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

# Drivers whose net has no other pin (an adder's unused carry) need none.
tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} {
    fault "report_parasitic_annotation names $name, which is no pin or port"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$others > 0} { lappend unannotated "$name ([get_full_name $net])" }
}
if {[llength $unannotated]} {
  fault "[llength $unannotated] loaded nets without parasitics, such as [join [lrange $unannotated 0 4] {, }]"
} else {
  puts "every loaded net carries parasitics"
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the registers, which sign-off's SDC helper
# measures only once it is told that the tree is built. Any warning while the file is read means that
# a command matched nothing or was dropped, but for those that FLAT_BENIGN_WARNINGS names (missing
# parasitics, which are judged above, and the like). FLAT_CLOCKS=ideal keeps the clocks ideal, for
# placed layouts that have no clock trees yet.
set propagated [expr {![info exists ::env(FLAT_CLOCKS)] || $::env(FLAT_CLOCKS) ne "ideal"}]
set ::clock_tree_built $propagated
if {[catch {tee -variable text [list read_sdc $::env(FLAT_SDC)]} message]} {
  fault "$::env(FLAT_SDC): $message"
  set text ""
}
set warnings [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR)}]
foreach id [expr {[info exists ::env(FLAT_BENIGN_WARNINGS)] ? $::env(FLAT_BENIGN_WARNINGS) : {}}] {
  foreach line [lsearch -all -inline -regexp $warnings "\\m$id\\M"] { puts "NOTE  not a fault of the constraints: $line" }
  set warnings [lsearch -all -inline -not -regexp $warnings "\\m$id\\M"]
}
if {[llength $warnings]} {
  fault "[llength $warnings] warnings while $::env(FLAT_SDC) was read: [join [lrange $warnings 0 4] {; }]"
} else {
  puts "constraints read without a warning: $::env(FLAT_SDC)"
}
foreach clock [all_clocks] {
  if {$propagated && ![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The partition's own constraints give fakeram_256x64, which has a typical view only, twice the derate
# of the characterised cells. The top's constraints do not reach into the partition, so the same is
# set here.
if {[llength [get_lib_cells -quiet */fakeram_256x64]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

# Loads and drivers set in the constraints reach the reduced nets only when the files are read again.
read_parasitics

# DERATES AND UNCERTAINTY
# The constraints as read must hold the specification's 5% OCV on cells and nets, early and late, and
# each clock at least the uncertainty that the level's limits give (ns, hold then setup).
write_sdc $::env(FLAT_OUT)/$mode.$corner.sdc
set file [open $::env(FLAT_OUT)/$mode.$corner.sdc]
set written [read $file]
close $file
set derates [dict create cell,early 1.0 cell,late 1.0 net,early 1.0 net,late 1.0]
foreach line [split $written \n] {
  if {![regexp {^set_timing_derate\s+(.*?)\s+([0-9.]+)$} $line -> options value]} continue
  set kinds [lmap kind {cell net} { expr {[string match *-${kind}_delay* $options] ? $kind : [continue]} }]
  if {![llength $kinds]} { set kinds {cell net} }
  foreach kind $kinds {
    foreach side {early late} {
      if {[string match *-$side* $options]} { dict set derates $kind,$side $value }
    }
  }
}
set weak [dict filter $derates script {key value} {
  expr {[string match *,early $key] ? $value > 0.95 + 1e-6 : $value < 1.05 - 1e-6}
}]
if {[dict size $weak]} {
  fault "derates under 5% in the constraints as read: [join [lmap {key value} $weak { list $key $value }] {, }]"
} else {
  puts "derates as read: [join [lmap {key value} $derates { list $key $value }] {, }]"
}

set least_hold 0.0
set least_setup 0.0
if {$::env(FLAT_LIMITS) ne "" && [need_file $::env(FLAT_LIMITS) "limits"]} {
  set file [open $::env(FLAT_LIMITS)]
  foreach {-> hold setup} [regexp -all -inline {uncertainty_ns\s*=\s*\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} [read $file]] {
    set least_hold [expr {max($least_hold, 1000 * $hold)}]
    set least_setup [expr {max($least_setup, 1000 * $setup)}]
  }
  close $file
}
set uncertainty [dict create]
foreach line [split $written \n] {
  if {![regexp {^set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+(.*)$} $line -> side value objects]} continue
  foreach name [string map {[get_clocks "" ] "" \{ "" \} ""} $objects] { dict set uncertainty $name,$side $value }
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  foreach side {setup hold} {
    if {![dict exists $uncertainty $name,$side]} {
      fault "clock $name has no $side uncertainty"
      continue
    }
    set value [dict get $uncertainty $name,$side]
    set least [set least_$side]
    if {$value < $least - 1e-6} {
      fault "clock $name has $value ps of $side uncertainty, under the limits' $least"
    } else {
      puts "clock $name: $side uncertainty $value ps, at least $least"
    }
  }
}
