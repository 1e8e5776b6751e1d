# A view written from the top's own database takes each partition by its view and extracts the top's
# wires with nothing of the partitions' under them, while the top's corridor wires run over the
# partitions' M5. The top's timing views are therefore written from the whole block flat, from both
# levels' netlists and one extraction of both levels' wires together, as the flat timing across the
# levels reads them. One corner a session, as for every view.
source scripts/flat_load.tcl
if {$faults} {
  puts "FLOW ERROR: $faults faults while the block was loaded flat"
  exit 1
}

set view $::env(VIEW_FILE)
write_timing_model -library_name [file rootname [file tail $view]] -cell_name $top $view.part

# SUPPLY PINS
# The netlists carry no supply nets, so the view takes its supply pins from the level's LEF, at the
# library's nominal voltage.
set supplies {}
set file [open $::env(VIEW_LEF)]
set pin ""
foreach line [split [read $file] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
  if {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line -> use]} { lappend supplies $pin $use }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
}
close $file
if {[llength $supplies] < 4} {
  puts "FLOW ERROR: $::env(VIEW_LEF) gives [expr {[llength $supplies] / 2}] supply pins, expected power and ground"
  exit 1
}

set file [open $view.part]
set text [read $file]
close $file
if {![regexp {nom_voltage : ([0-9.]+);} $text -> voltage]} {
  puts "FLOW ERROR: the view has no nominal voltage"
  exit 1
}
set voltages ""
set pins ""
foreach {name use} $supplies {
  append voltages [format "  voltage_map(\"%s\", %.2f);\n" $name [expr {$use eq "POWER" ? $voltage : 0.0}]]
  append pins "    pg_pin(\"$name\") {\n      pg_type : primary_[string tolower $use];\n      voltage_name : \"$name\";\n    }\n"
}
if {[regsub {(nom_voltage : [0-9.]+;\n)} $text "\\1\n$voltages" text] != 1 ||
    [regsub {(timing_model_type : extracted;\n)} $text "\\1$pins" text] != 1} {
  puts "FLOW ERROR: the view's header is not as expected, so its supply pins cannot be added"
  exit 1
}
set file [open $view w]
puts -nonewline $file $text
close $file
file delete $view.part
puts "view written: $view"
