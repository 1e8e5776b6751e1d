source flow/lib/common.tcl
load_stage 1_floorplan

# SCAN FLOPS
# Every flop becomes its scan twin of the same drive and flavour (DFFHQNx2_ASAP7_75t_L to
# SDFHx2_ASAP7_75t_L), under the same name. SE goes to scan_en, and SI is tied low until the chains
# are stitched after a first placement. The tie net is kept whole (dont_touch), or repairs would give
# every SI pin a tie cell of its own, which stitching then has to remove again.
set db_block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$db_block findBTerm scan_en] getNet]

set tie [odb::dbInst_create $db_block [$db findMaster $tie_low_cell] scan_tie_low]
set tie_net [odb::dbNet_create $db_block scan_tie_low]
[$tie findITerm $tie_low_pin] connect $tie_net

# Instances that the level keeps off the chains (scan_exempt_instances) are matched by their names as
# synthesis wrote them, without the database's escapes.
proc off_chain {inst} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::scan_exempt_instances {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set swapped 0
set kept {}
set unchained 0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[off_chain $inst]} {
    incr unchained
    continue
  }
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_)} [$master getName] {SDFH\1} twin_name]} {
    lappend kept [$master getName]
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { fail "no scan twin $twin_name for [$inst getName]" }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  # Destroying the flop takes it out of its placement region (fence), so the twin is added back.
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $db_block $twin $name]
  if {$region ne "NULL"} { $region addInst $scan }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
$tie_net setDoNotTouch 1

# Latches, clock gates and flops of the masters in scan_exempt stay as they are. Any other flop
# without a scan twin is an error.
set missing {}
foreach name $kept {
  set exempt [regexp {^(DLL|DHL|ICG)} $name]
  foreach pattern $scan_exempt {
    if {[string match $pattern $name]} { set exempt 1 }
  }
  if {!$exempt} { lappend missing $name }
}
if {[llength $missing]} { fail "flops without a scan twin: [lsort -unique $missing]" }
if {[llength $scan_exempt_instances] && !$unchained} {
  fail "no flop matches scan_exempt_instances ($scan_exempt_instances)"
}
puts "SCAN swapped $swapped flops, kept [llength $kept] latches, clock gates and exempt flops,\
  and $unchained flops off the chains"

global_connect
check_supplies 2_scan 1
report_stage 2_scan
save_stage 2_scan
