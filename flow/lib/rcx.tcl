# EXTRACTION AS SIGN-OFF READS IT (runs in OpenROAD, not in the layout tool)
# The layout tool's own extraction spreads a long net's capacitance along it, where OpenROAD's
# extractor, which sign-off uses, ties much of it to the neighbours at a few nodes; on a detoured net
# of the top the slew at its far end read 255 ps from the first and 327 ps from the second, so a
# repair of slew limits goes by this file. It is OpenROAD's own extraction from the kit's rules, with
# the cut resistances of the platform's wire values, which the technology LEF does not give.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(RCX_DEF)
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $file] \n] {
  # The platform gives them in kilohms.
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
puts "RCX DONE"
