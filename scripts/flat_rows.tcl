# WORST SETUP WITHIN EACH PARTITION COPY
# A look at one flat session: the worst setup path with both ends in one partition copy, for each copy,
# so that the rows of the floorplan can be told apart. It loads the design as scripts/flat_timing.tcl
# does (scripts/flat_load.tcl, in the same settings) and is run by scripts/flat_rows.sh.
source [file join [file dirname [info script]] flat_load.tcl]
if {$faults} {
  puts "FLAT ERROR: $faults faults while the block was loaded flat"
  exit 1
}
set by_copy [dict create]
foreach inst [all_registers -cells] {
  if {[regexp {^([^/]+)/} [get_full_name $inst] -> copy] && [in_partition [get_full_name $inst]]} {
    dict lappend by_copy $copy $inst
  }
}
if {[dict size $by_copy] != $::env(FLAT_PARTITION_COUNT)} {
  puts "FLAT ERROR: registers found in [dict size $by_copy] partition copies, expected $::env(FLAT_PARTITION_COUNT)"
  exit 1
}
foreach copy [lsort [dict keys $by_copy]] {
  set cells [dict get $by_copy $copy]
  set paths [find_timing_paths -from $cells -to $cells -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "FLAT ERROR: no setup path within $copy"
    exit 1
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  puts [format "ROW %s %+.1f ps %s" $copy $worst $end]
}
