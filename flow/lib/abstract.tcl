source flow/lib/common.tcl

# One corner a session: with several loaded, every view would get the slow clock-to-output.
set corner $::env(CORNER)
set routed [expr {$::env(ABSTRACT_SOURCE) ni {3_global 4_place}}]
set clock_tree_built $routed
read_libraries [list $corner]
read_db $build_dir/$::env(ABSTRACT_SOURCE).odb
read_constraints constraints/$block/views.sdc
set_wire_values
if {$routed} {
  extract_wires abstract_$corner
} else {
  estimate_parasitics -placement
}

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef.part

  # CORRIDOR
  # The abstract blocks every layer in use over the whole outline. On the corridor's layer the block
  # is cut back to the band above the corridor, so the level above sees only the supply pins there.
  set file [open $build_dir/$block.lef.part]
  set text [read $file]
  close $file
  if {[info exists corridor_layer]} {
    # The band is opened only where the database keeps it free: a blockage over the whole corridor,
    # and no signal wire or via of the partition on the corridor's layer in it.
    set db_block [ord::get_db_block]
    set die [$db_block getDieArea]
    set layer [[ord::get_db_tech] findLayer $corridor_layer]
    set corridor_top [dbu [expr {$corridor_height + $corridor_margin}]]
    set blocked 0
    foreach obstruction [$db_block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $layer} continue
      if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] && [$box yMin] <= [$die yMin] && [$box yMax] >= $corridor_top} {
        set blocked 1
      }
    }
    if {!$blocked} { fail "no blockage of $corridor_layer over the corridor in the database" }
    set shape [odb::dbShape]
    foreach net [$db_block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      set shapes [odb::dbWireShapeItr]
      $shapes begin [$net getWire]
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set on_layer [expr {$layer in [list [$via getBottomLayer] [$via getTopLayer]]}]
        } else {
          set on_layer [expr {[$shape getTechLayer] eq $layer}]
        }
        if {$on_layer && [$shape yMin] < $corridor_top} {
          fail "[$net getName] has a wire on $corridor_layer in the corridor"
        }
      }
    }

    set pattern "(LAYER $corridor_layer ;\\s+RECT\\s+)0 0 (\\S+) (\\S+) ;"
    if {[set found [regsub -all -- $pattern $text "\\10 $corridor_height \\2 \\3 ;" text]] != 1} {
      fail "expected one blockage of $corridor_layer from the origin in the abstract, found $found"
    }
  }
  set file [open $build_dir/$block.lef w]
  puts -nonewline $file $text
  close $file
  file delete $build_dir/$block.lef.part
} else {
  write_timing_model -corner $corner -library_name ${block}_$corner $build_dir/${block}_$corner.lib
}
