# SCAN CHAINS
# Chains are stitched with odb on the globally placed layout, before repair. Each chain keeps the ends
# that the RTL gives it: in the partition from the port buffer of scan_in[n] to the lockup latch before
# scan_out[n], at the top from a partition's scan_out pin to the port buffer of scan_out[n]. The flops
# are shared out in slabs along x, and each chain walks its own from its start to its end.
set db [ord::get_db]
set db_block [ord::get_db_block]

foreach name {scan_chains scan_clock_trees scan_lockup_cell scan_first_stages} {
  if {![info exists $name]} { fail "flow/$block/setup.tcl does not set $name" }
}
set lockup_master [$db findMaster $scan_lockup_cell]
source flow/lib/chains.tcl
if {$lockup_master eq "NULL"} { fail "no lockup cell $scan_lockup_cell" }

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc hop {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {none NULL}
}

# The port whose signal reaches a net through buffers only, or nothing.
proc source_port {net} {
  while {$net ne "NULL"} {
    lassign [net_source $net] kind source
    if {$kind eq "port"} { return [$source getName] }
    if {$kind ne "pin"} break
    set inst [$source getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The tree that clocks a net in test mode, as scan_clock_trees writes it: a port or a cell of that list,
# reached back through buffers and clock gates. Any other clock is no tree of a chain.
proc clock_tree {net} {
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    lassign [net_source $net] kind source
    switch $kind {
      port {
        set root [$source getName]
      }
      pin {
        set inst [$source getInst]
        set root [plain_name $inst]
      }
      default {
        return ""
      }
    }
    if {[dict exists $::scan_clock_trees $root]} { return [dict get $::scan_clock_trees $root] }
    if {$kind eq "port"} { return "" }
    switch -regexp -- [[$inst getMaster] getName] {
      {^ICG}      { set net [[$inst findITerm CLK] getNet] }
      {^(BUF|HB)} { set net [[$inst findITerm A] getNet] }
      default     { return "" }
    }
  }
  return ""
}

# CHAIN ENDS
# Back from scan_out[n] through its port buffer, and any buffers or inverters that global placement put
# on the way, to the partition's lockup latch, or to the partition instance at the top. The input
# reached last is the chain's sink, which the last flop will drive, and the RTL ties it straight to the
# net of the chain's start. The trace below counts the inverters.
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$db_block findBTerm "scan_in\[$chain\]"]
  set out_port [$db_block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { fail "scan_in\[$chain\] or scan_out\[$chain\] is missing" }

  set sink $out_port
  set net [$out_port getNet]
  while 1 {
    lassign [net_source $net] kind source
    if {$kind ne "pin"} { fail "scan_out\[$chain\] is driven by no cell" }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} break
    if {[string match DLL* [$master getName]]} {
      set sink [$inst findITerm D]
      break
    }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
      fail "scan_out\[$chain\] is driven through [plain_name $inst] ([$master getName])"
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  set start_net [$sink getNet]
  lassign [net_source $start_net] kind start
  if {$kind ne "pin" && $kind ne "port"} { fail "the net before scan_out\[$chain\] has no driver" }

  # The chain of a partition pin is the partition's chain of the same bit.
  set partition {}
  if {$kind eq "pin" && [[[$start getInst] getMaster] isBlock]} {
    set inst [$start getInst]
    if {![regexp {^scan_out\[(\d+)\]$} [[$start getMTerm] getName] -> bit]} {
      fail "scan_out\[$chain\] comes from [plain_name $inst] pin [[$start getMTerm] getName]"
    }
    set partition [list $inst $bit]
    set entry [source_port [[$inst findITerm "scan_in\[$bit\]"] getNet]]
  } else {
    set entry [source_port $start_net]
  }
  if {$entry ne "scan_in\[$chain\]"} {
    fail "scan_out\[$chain\] is not wired back to scan_in\[$chain\] as the RTL has it (found '$entry')"
  }

  dict set chains $chain [dict create sink $sink start_net $start_net partition $partition \
    from [centre $start] to [centre $sink]]
}

# PARTITION CHAINS
# Their length and inversions come from the partition's own chain file.
set partition_chains {}
if {[llength [lsearch -all -inline -not [lmap {chain spec} $chains { dict get $spec partition }] {}]]} {
  if {![info exists ::env(PARTITION)]} { fail "PARTITION is not set, and the partition's chain file is read from it" }
  set file $::env(PARTITION)/htp_way.chains
  if {![file exists $file]} { fail "no chain file $file" }
  set input [open $file]
  foreach line [split [read $input] \n] {
    if {[regexp {^chain\s+(\d+)\s.*\slength\s+(\d+)\s+inversions\s+(\d+)\s*$} $line -> bit length inversions]} {
      dict set partition_chains $bit [list $length $inversions]
    }
  }
  close $input
  dict for {chain spec} $chains {
    set bit [lindex [dict get $spec partition] 1]
    if {![dict exists $partition_chains $bit]} { fail "$file has no chain $bit" }
  }
  puts "SCAN partition chains from $file: $partition_chains"
}

proc partition_length {chain} {
  set partition [dict get $::chains $chain partition]
  if {![llength $partition]} { return 0 }
  lindex [dict get $::partition_chains [lindex $partition 1]] 0
}

# FLOPS
# Every scan flop still has its SI on the tie net of the scan stage.
set main_tree [lindex $scan_clock_trees 1]
set flops {}
set strays {}
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SI] eq "NULL"} continue
  set si_net [[$inst findITerm SI] getNet]
  if {$si_net eq "NULL" || [$si_net getName] ne "scan_tie_low"} {
    fail "[plain_name $inst] has its SI on [expr {$si_net eq "NULL" ? "no net" : [$si_net getName]}], not on the tie"
  }
  set tree [clock_tree [[$inst findITerm CLK] getNet]]
  if {$tree eq ""} {
    lappend strays [plain_name $inst]
    continue
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y $tree]
}
if {[llength $strays]} {
  fail "[llength $strays] scan flops are clocked by no tree of scan_clock_trees, such as [lindex $strays 0]"
}
foreach pattern $scan_first_stages {
  if {![llength [lsearch -all -inline [lmap flop $flops { plain_name [lindex $flop 0] }] $pattern]]} {
    fail "scan_first_stages: $pattern matches no scan flop"
  }
}

# SHARES
# Every chain takes the same number of flops of this level, one more for some. Those extra flops go to
# the chains with the shortest partition chains.
set total [llength $flops]
set share [expr {$total / $scan_chains}]
set by_length [lsort -integer -index 1 [lmap chain [dict keys $chains] { list $chain [partition_length $chain] }]]
set capacity {}
set rank 0
foreach pair $by_length {
  dict set capacity [lindex $pair 0] [expr {$share + ($rank < $total % $scan_chains)}]
  incr rank
}

# Chains in the order of their ends along x, which is also the order of their slabs.
set lanes [lmap pair [lsort -real -index 1 [lmap {chain spec} $chains {
  list $chain [expr {([lindex [dict get $spec from] 0] + [lindex [dict get $spec to] 0]) / 2.0}]
}]] { lindex $pair 0 }]
set by_x [lsort -integer -index 1 $flops]

# Flops of another tree go onto as few chains as possible, in one run of lanes centred on the slab that
# holds their median. Chains that they fill need no lockup, since a partition's chain ends in one.
set assigned [dict map {chain spec} $chains { list }]
foreach tree [lsort -unique [lmap flop $flops { lindex $flop 3 }]] {
  if {$tree eq $main_tree} continue
  set members [lsearch -all -inline -exact -index 3 $by_x $tree]
  set median [lsearch -exact $by_x [lindex $members [expr {[llength $members] / 2}]]]
  set lane 0
  set reach [dict get $capacity [lindex $lanes 0]]
  while {$reach <= $median && $lane < [llength $lanes] - 1} {
    incr lane
    incr reach [dict get $capacity [lindex $lanes $lane]]
  }
  set needed 0
  set room 0
  foreach chain [lrange $lanes $lane end] {
    incr needed
    incr room [dict get $capacity $chain]
    if {$room >= [llength $members]} break
  }
  set first [expr {max(0, min([llength $lanes] - $needed, $lane - ($needed - 1) / 2))}]
  set order [concat [lrange $lanes $first end] [lreverse [lrange $lanes 0 [expr {$first - 1}]]]]
  foreach chain $order {
    if {![llength $members]} break
    set free [expr {[dict get $capacity $chain] - [llength [dict get $assigned $chain]]}]
    if {$free <= 0} continue
    dict lappend assigned $chain {*}[lrange $members 0 [expr {$free - 1}]]
    set members [lrange $members $free end]
  }
}

# The main tree's flops fill the rest, slab by slab.
set rest [lsearch -all -inline -exact -index 3 $by_x $main_tree]
foreach chain $lanes {
  set free [expr {[dict get $capacity $chain] - [llength [dict get $assigned $chain]]}]
  dict set assigned $chain [concat [lrange $rest 0 [expr {$free - 1}]] [dict get $assigned $chain]]
  set rest [lrange $rest $free end]
}
if {[llength $rest]} { fail "[llength $rest] flops are left over after the shares" }

# WALKS
# Nearest neighbour from the start, then 2-opt moves between hops at most walk_window apart, with both
# ends fixed. Distances in dbu.
set walk_window 2000

proc walk {flops from to} {
  set left {}
  foreach flop $flops { lappend left {*}[lrange $flop 0 2] }
  lassign $from x y
  set path {}
  set xs {}
  set ys {}
  while {[llength $left]} {
    set best 0
    set nearest inf
    set index 0
    foreach {inst fx fy} $left {
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $index
      }
      incr index 3
    }
    lassign [lrange $left $best [expr {$best + 2}]] inst x y
    lappend path $inst
    lappend xs $x
    lappend ys $y
    set left [lreplace $left $best [expr {$best + 2}]]
  }

  set xs [list [lindex $from 0] {*}$xs [lindex $to 0]]
  set ys [list [lindex $from 1] {*}$ys [lindex $to 1]]
  set path [list {} {*}$path {}]
  set last [expr {[llength $path] - 2}]
  for {set pass 0} {$pass < 40} {incr pass} {
    set gain 0
    for {set i 0} {$i < $last} {incr i} {
      set ax [lindex $xs $i]
      set ay [lindex $ys $i]
      set bx [lindex $xs $i+1]
      set by [lindex $ys $i+1]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      set end [expr {min($last, $i + $::walk_window)}]
      for {set j [expr {$i + 2}]} {$j <= $end} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs $j+1]
        set dy [lindex $ys $j+1]
        set delta [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) - $ab \
          - abs($cx - $dx) - abs($cy - $dy)}]
        if {$delta < 0} {
          set first [expr {$i + 1}]
          set xs [lreplace $xs $first $j {*}[lreverse [lrange $xs $first $j]]]
          set ys [lreplace $ys $first $j {*}[lreverse [lrange $ys $first $j]]]
          set path [lreplace $path $first $j {*}[lreverse [lrange $path $first $j]]]
          set bx [lindex $xs $i+1]
          set by [lindex $ys $i+1]
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          incr gain [expr {-$delta}]
        }
      }
    }
    if {!$gain} break
  }
  lrange $path 1 end-1
}

# Flops behind one clock gate share a branch of the tree, and their clock arrivals lie close together,
# while the branches of two gates can lie 50 ps apart, which every shift hop between them has to make
# up in hold buffers. A stretch therefore takes each clock net's flops in one run, the runs in the order
# of their centres from the stretch's start, and walks each run on its own.
proc walk_by_clock_net {flops from to} {
  set runs {}
  foreach flop $flops {
    dict lappend runs [[[[lindex $flop 0] findITerm CLK] getNet] getName] $flop
  }
  set run_centres [dict map {net members} $runs {
    list [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 1 }]] / [llength $members]}] \
      [expr {[tcl::mathop::+ {*}[lmap flop $members { lindex $flop 2 }]] / [llength $members]}]
  }]
  set centres $run_centres
  set order {}
  set at $from
  while {[dict size $centres]} {
    set best [lindex [lsort -integer -index 1 [lmap {net centre} $centres { list $net [hop $at $centre] }]] 0 0]
    lappend order $best
    set at [dict get $centres $best]
    dict unset centres $best
  }
  set path {}
  set at $from
  foreach net $order next [lrange $order 1 end] {
    set goal [expr {$next eq "" ? $to : [dict get $run_centres $next]}]
    lappend path {*}[walk [dict get $runs $net] $at $goal]
    set at [centre [lindex $path end]]
  }
  return $path
}

# A synchronizer's first stage never ends a stretch before a lockup latch or a port: the nearest flop
# that is no first stage takes the end.
proc settle_end {path} {
  for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
    if {![matches [plain_name [lindex $path $index]] $::scan_first_stages]} {
      set flop [lindex $path $index]
      return [concat [lreplace $path $index $index] [list $flop]]
    }
  }
  fail "every flop of a stretch is a synchronizer's first stage: [lmap flop $path { plain_name $flop }]"
}

# Each chain takes its main tree's flops first and each other tree's after them.
set plans {}
dict for {chain spec} $chains {
  set stretches {}
  foreach flop [dict get $assigned $chain] {
    dict lappend stretches [lindex $flop 3] $flop
  }
  set trees [lsort [dict keys $stretches]]
  if {[dict exists $stretches $main_tree]} {
    set trees [concat [list $main_tree] [lsearch -all -inline -not -exact $trees $main_tree]]
  }
  set from [dict get $spec from]
  set plan {}
  foreach tree $trees {
    set members [dict get $stretches $tree]
    set next [lindex $trees [expr {[lsearch -exact $trees $tree] + 1}]]
    if {$next eq ""} {
      set to [dict get $spec to]
    } else {
      set others [dict get $stretches $next]
      set to [list [expr {[tcl::mathop::+ {*}[lmap flop $others { lindex $flop 1 }]] / [llength $others]}] \
        [expr {[tcl::mathop::+ {*}[lmap flop $others { lindex $flop 2 }]] / [llength $others]}]]
    }
    if {[llength $plan]} { lappend plan [list lockup $tree] }
    set path [settle_end [walk_by_clock_net $members $from $to]]
    foreach inst $path { lappend plan [list flop $inst] }
    set from [centre [lindex $path end]]
  }
  dict set plans $chain $plan
}

# STITCHING
# SI of each flop to the QN net of the one before, which already carries the flop's functional loads.
# A lockup latch stands at the place of the flop before it, in that flop's fence, and takes its clock
# net, so that it is open while that clock is low. The tie net is dont_touch, which odb enforces.
set tie_net [$db_block findNet scan_tie_low]
$tie_net setDoNotTouch 0
set lockups 0
dict for {chain plan} $plans {
  set sink [dict get $chains $chain sink]
  set net [dict get $chains $chain start_net]
  $sink disconnect
  set previous ""
  set position 0
  foreach step $plan {
    incr position
    lassign $step kind what
    if {$kind eq "flop"} {
      set si [$what findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$what findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $db_block scan_net_${chain}_$position]
        [$what findITerm QN] connect $net
      }
      set previous $what
      continue
    }
    set name scan_lockup_$chain
    if {[$db_block findInst $name] ne "NULL"} { set name scan_lockup_${chain}_$position }
    set lockup [odb::dbInst_create $db_block $lockup_master $name]
    set region [$previous getRegion]
    if {$region ne "NULL"} { $region addInst $lockup }
    $lockup setOrient [$previous getOrient]
    $lockup setLocation {*}[$previous getLocation]
    $lockup setPlacementStatus PLACED
    [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
    [$lockup findITerm D] connect $net
    set net [odb::dbNet_create $db_block scan_net_${chain}_$position]
    [$lockup findITerm Q] connect $net
    incr lockups
  }
  $sink connect $net
}
global_connect

# TIE
# Every SI now has a driver, so the tie of the scan stage goes.
set tied [lmap iterm [$tie_net getITerms] {
  expr {[[$iterm getMTerm] getName] eq "SI" ? [plain_name [$iterm getInst]] : [continue]}
}]
if {[llength $tied]} { fail "[llength $tied] SI pins are still tied low, such as [lindex $tied 0]" }
set tie_cells [lmap iterm [$tie_net getITerms] { $iterm getInst }]
odb::dbNet_destroy $tie_net
foreach inst $tie_cells { odb::dbInst_destroy $inst }

# TRACE
# The chains as the database now holds them, from scan_in[n] to scan_out[n] (chain_links in chains.tcl).
set traced {}
set on_chains {}
dict for {chain spec} $chains {
  set net [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set inversions 0
  set length 0
  while 1 {
    set links [chain_links $net]
    if {[llength $links] != 1} {
      fail "chain $chain forks or stops after [llength $elements] elements: [llength $links] ways on"
    }
    lassign [lindex $links 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends at [$object getName]" }
      break
    }
    switch $kind {
      flop {
        if {[dict exists $on_chains $object]} { fail "[plain_name $object] is on two chains or twice on one" }
        dict set on_chains $object $chain
        lappend elements [list flop $object [clock_tree [[$object findITerm CLK] getNet]]]
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      lockup {
        lappend elements [list lockup $object [clock_tree [[$object findITerm CLK] getNet]]]
        set net [[$object findITerm Q] getNet]
      }
      partition {
        set inst [$object getInst]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> bit
        lassign [dict get $partition_chains $bit] partition_length partition_inversions
        lappend elements [list partition $inst $bit $partition_length $partition_inversions]
        incr length $partition_length
        incr inversions $partition_inversions
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
      }
    }
    if {$net eq "NULL"} { fail "chain $chain stops at [plain_name [lindex $elements end 1]]" }
  }
  dict set traced $chain [dict create elements $elements length $length inversions $inversions]
}

# CONSISTENCY
# The trace must be the plan, every scan flop on a chain, the lengths within the level's spread, and a
# lockup latch wherever the tree changes, a partition's chain ending in its own.
if {[dict size $on_chains] != $total} {
  fail "[expr {$total - [dict size $on_chains]}] scan flops are on no chain"
}
set lengths {}
dict for {chain trace} $traced {
  set flops_here [lmap element [dict get $trace elements] {
    expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}
  }]
  set planned [lmap step [dict get $plans $chain] {
    expr {[lindex $step 0] eq "flop" ? [lindex $step 1] : [continue]}
  }]
  if {$flops_here ne $planned} { fail "chain $chain in the database differs from its plan" }
  if {[llength $flops_here] != [dict get $capacity $chain]} {
    fail "chain $chain holds [llength $flops_here] flops of this level, not [dict get $capacity $chain]"
  }

  set tree ""
  set previous ""
  foreach element [dict get $trace elements] {
    lassign $element kind object clock
    switch $kind {
      partition { set tree exit }
      lockup    { set tree exit }
      flop {
        if {$tree ne "" && $tree ne "exit" && $tree ne $clock} {
          fail "chain $chain passes from $tree to $clock at [plain_name $object] without a lockup latch"
        }
        set tree $clock
      }
    }
    if {$kind ne "flop" && $previous ne "" && [matches [plain_name $previous] $scan_first_stages]} {
      fail "chain $chain has the synchronizer stage [plain_name $previous] before a lockup latch"
    }
    set previous [expr {$kind eq "flop" ? $object : ""}]
  }
  if {$previous ne "" && [matches [plain_name $previous] $scan_first_stages]} {
    fail "chain $chain ends on the synchronizer stage [plain_name $previous]"
  }
  if {![llength [dict get $chains $chain partition]] && [lindex [dict get $trace elements] end 0] ne "lockup"} {
    fail "chain $chain leaves the partition without a lockup latch"
  }
  lappend lengths [dict get $trace length]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {[info exists scan_spread_flops] && $longest - $shortest > $scan_spread_flops} {
  fail "chains of $shortest to $longest flops, more than $scan_spread_flops apart"
}
if {[info exists scan_spread_percent] && 100.0 * ($longest - $shortest) / $longest > $scan_spread_percent} {
  fail "chains of $shortest to $longest flops, more than $scan_spread_percent% apart"
}

# CHAIN FILE
# The hand-off's chain definitions, with each element's instance as the netlist writes it.
proc wire_of {chain} {
  set spec [dict get $::chains $chain]
  set at [dict get $spec from]
  set length 0
  foreach element [dict get $::traced $chain elements] {
    if {[lindex $element 0] eq "partition"} continue
    set here [centre [lindex $element 1]]
    incr length [hop $at $here]
    set at $here
  }
  expr {$length + [hop $at [dict get $spec to]]}
}

set file $build_dir/$block.chains
set out [open $file.part w]
puts $out "# scan chains of $block, written by flow/lib/stitch.tcl"
set wire 0
dict for {chain trace} $traced {
  puts $out "chain $chain in scan_in\[$chain\] out scan_out\[$chain\] length [dict get $trace length]\
    inversions [dict get $trace inversions]"
  set position 0
  set own 0
  set latches 0
  foreach element [dict get $trace elements] {
    incr position
    lassign $element kind object
    switch $kind {
      partition {
        lassign $element kind inst bit length inversions
        puts $out "$position partition [plain_name $inst] chain $bit length $length inversions $inversions"
      }
      default {
        puts $out "$position $kind [plain_name $object] [[$object getMaster] getName] [lindex $element 2]"
        if {$kind eq "flop"} { incr own } else { incr latches }
      }
    }
  }
  puts $out end
  set chain_wire [wire_of $chain]
  incr wire $chain_wire
  set partition [dict get $chains $chain partition]
  puts [format "SCAN chain %2d: %s%d flops of %s, lockup latches %d, length %d, inversions %d, wire %.1f um" \
    $chain [expr {[llength $partition] ? "[plain_name [lindex $partition 0]] chain [lindex $partition 1], then " : ""}] \
    $own $block $latches [dict get $trace length] [dict get $trace inversions] [microns $chain_wire]]
}
close $out
file rename -force $file.part $file
puts [format "SCAN %d chains of %d to %d flops, %d flops of this level, new lockup latches %d, wire %.1f um, in %s" \
  [dict size $traced] $shortest $longest $total $lockups [microns $wire] $file]
