# SETTINGS
# ESTIMATE_DB is a placed database of one level, ESTIMATE_OUT the folder that gets its netlist and
# parasitics where sign-off writes its own (layout/final.v, parasitics/CORNER.spef), so that flat timing
# can run before sign-off has. The parasitics are placement estimates with the kit's wire values, the
# same at every corner, and a layout without clock trees has none of their buffers.
set db $::env(ESTIMATE_DB)
set out $::env(ESTIMATE_OUT)
if {![file isfile $db]} {
  puts "ESTIMATE ERROR: $db is missing"
  exit 1
}
file mkdir $out/layout $out/parasitics

read_db $db
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/wire_values.tcl]} {
  source $::env(LAYOUT_HOOKS)/wire_values.tcl
}

# NETLIST
# Taps, fill and decaps have no function and stay out, as in sign-off's netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

# PARASITICS
set corners [split $::env(ESTIMATE_CORNERS)]
estimate_parasitics -placement -spef_file $out/parasitics/[lindex $corners 0].spef
foreach corner [lrange $corners 1 end] {
  file copy -force $out/parasitics/[lindex $corners 0].spef $out/parasitics/$corner.spef
}
puts "ESTIMATE $db: netlist and parasitics at $corners in $out"
