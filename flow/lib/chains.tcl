# SCAN CHAIN LINKS
# Shared by stitching and the final stage.
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# The next element of a chain after a net: an SI, a lockup latch, a partition's scan_in pin or a scan_out
# port, reached through buffers and inverters, with the inverters passed on the way. A sound chain has
# exactly one.
proc chain_links {net} {
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} { lappend found [list partition $iterm $inverted] }
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list lockup $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^INV} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {$inverted + 1}]
      }
    }
  }
  return $found
}

# CHAIN FILE AT THE END
# Repair after stitching resizes flops and puts buffers and inverter pairs on the scan nets, so the final
# stage traces every chain of the chain file again and writes it with the final masters and inversion
# counts. The elements and their order must be the ones that stitching wrote.
proc retrace_chain_file {file} {
  set db_block [ord::get_db_block]
  set in [open $file]
  set lines [split [read $in] \n]
  close $in

  set out {}
  set chain ""
  set elements {}
  foreach line $lines {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
      chain {
        set chain [lindex $words 1]
        set header $words
        set elements {}
      }
      end {
        lappend out {*}[retrace_chain $db_block $chain $header $elements] end
      }
      default {
        lappend elements $words
      }
    }
  }
  set part [open $file.part w]
  puts $part "# scan chains of $::block, written by flow/lib/stitch.tcl and traced again in the final layout"
  puts $part [join $out \n]
  close $part
  file rename -force $file.part $file
}

proc retrace_chain {db_block chain header elements} {
  set net [[$db_block findBTerm "scan_in\[$chain\]"] getNet]
  set inversions 0
  set lines {}
  foreach element [concat $elements [list {0 port}]] {
    set links [chain_links $net]
    if {[llength $links] != 1} { fail "chain $chain forks or stops before element [lindex $element 0]" }
    lassign [lindex $links 0] kind object inverted
    incr inversions $inverted
    if {$kind ne [lindex $element 1]} {
      fail "chain $chain has a $kind where its chain file has [lrange $element 1 2]"
    }
    switch $kind {
      port {
        if {[$object getName] ne "scan_out\[$chain\]"} { fail "chain $chain ends at [$object getName]" }
      }
      partition {
        lassign $element position kind name - bit - length - partition_inversions
        if {[plain_name [$object getInst]] ne $name} { fail "chain $chain meets [plain_name [$object getInst]], not $name" }
        incr inversions $partition_inversions
        lappend lines [join $element]
        set net [[[$object getInst] findITerm "scan_out\[$bit\]"] getNet]
      }
      default {
        lassign $element position kind name master clock
        if {[plain_name $object] ne $name} { fail "chain $chain meets [plain_name $object], not $name" }
        lappend lines [join [list $position $kind $name [[$object getMaster] getName] $clock]]
        if {$kind eq "flop"} {
          incr inversions
          set net [[$object findITerm QN] getNet]
        } else {
          set net [[$object findITerm Q] getNet]
        }
      }
    }
  }
  lset header 9 $inversions
  concat [list [join $header]] $lines
}
