# SETTINGS FROM MAKE
set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# KIT
set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_L
set tie_low_cell  TIELOx1_ASAP7_75t_L
set tie_low_pin   L
set filler_cells  {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set power_net     VDD
set ground_net    VSS

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc read_libraries {corners} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# A warning while the constraints are read means that a command matched nothing or was dropped,
# and that is an error here.
proc read_constraints {{file ""}} {
  if {$file eq ""} { set file $::env(SDC_FILE) }
  tee -variable text [list read_sdc $file]
  set faults [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR)}]
  if {[llength $faults]} {
    fail "constraints in $file: [join $faults {; }]"
  }
}

# Steps that only the layout tool in use has, given as hooks under tools/, run at the script's level.
proc hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} return
  set file $::env(LAYOUT_HOOKS)/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# Wire values for estimates, the platform's, with clock wires on the block's clock_wire_layer.
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  hook wire_values
}

# Parasitics of the routed wires for the timer. The timer takes them through a SPEF, which stays beside
# the stage's database.
proc extract_wires {stage} {
  set ::extract_options {}
  hook extract_options
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::extract_options
  write_spef $::build_dir/$stage.spef
  read_spef $::build_dir/$stage.spef
}

proc load_stage {stage {corners {slow fast}}} {
  read_libraries $corners
  read_db $::build_dir/$stage.odb
  set_dont_use $::env(DONT_USE_CELLS)
  read_constraints
  set_wire_values
  hook repair_options
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb.part
  write_def $::build_dir/$stage.def
  file rename -force $::build_dir/$stage.odb.part $::build_dir/$stage.odb
}

# Whether a name matches one of a list of glob patterns.
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Instances of block masters (macros), sorted by name.
proc block_instances {{master ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getMaster]
    if {![$cell isBlock]} continue
    if {$master ne "" && [$cell getName] ne $master} continue
    lappend found [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/$block/setup.tcl
source flow/$block/clock.tcl
