# lbs_slice tie cells of the partitions' unused lane inputs
#
# Tiles 1 to 3 take every fourth bit of their write lane low (the bit that tile 0 fills with
# the ingress port's own beat), so 288 west-edge pins of each tile are tied. The floorplan's
# tie repair gives every pin a tie cell of its own, and with no rows in the tile channels
# those cells stood in the strips and each net ran its own wire down the 8 um channel:
# 864 nets beside the lane wires, and the routed top of 2e29e92 left 17 markers on them at
# the tiles' west edges. Here each half of a tile edge's tied pins shares one tie cell, which
# stands fixed in the strip row nearest the tile at the channel's middle, so that one trunk
# runs down each half channel with a stub into each pin. Tie cells have no timing arcs and no
# capacitance or fanout limit, so the shared net has no electrical bar to meet.
source $::env(FLOW_DIR)/scripts/units.tcl

set block [ord::get_db_block]

# Tie nets that reach a partition pin, by partition instance, master and edge half
set groups [dict create]
set tie_insts 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} {
    continue
  }
  incr tie_insts
  set out ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set out $term
    }
  }
  if {$out eq "" || [$out getNet] eq "NULL"} {
    continue
  }
  set net [$out getNet]
  foreach term [$net getITerms] {
    if {$term eq $out} {
      continue
    }
    set load [$term getInst]
    if {[[$load getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$load getBBox]
    set pin [$term getBBox]
    set mid_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set mid_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$pin xMin] <= [$box xMin]} {
      set edge W
    } elseif {[$pin xMax] >= [$box xMax]} {
      set edge E
    } elseif {[$pin yMin] <= [$box yMin]} {
      set edge S
    } else {
      set edge N
    }
    if {$edge in {W E}} {
      set half [expr {[$pin yMin] >= $mid_y ? "north" : "south"}]
    } else {
      set half [expr {[$pin xMin] >= $mid_x ? "east" : "west"}]
    }
    dict lappend groups [list [$load getName] $master $edge $half] [list $term $inst]
  }
}

# Rows by their lower edge, and the spans that placed cells take in them
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set merged 0
set kept 0
set fixed 0
dict for {key members} $groups {
  lassign $key load_name master edge half
  # The group's first tie cell drives every pin of the group
  set keep [lindex $members 0 1]
  set keep_net [[lindex $members 0 0] getNet]
  incr kept
  foreach member $members {
    lassign $member term inst
    if {$inst eq $keep} {
      continue
    }
    $term disconnect
    $term connect $keep_net
    incr merged
  }

  # A west or east edge's tie cell stands in the strip row nearest the tile, at the channel's middle
  if {$edge ni {W E}} {
    continue
  }
  set load [$block findInst $load_name]
  set box [$load getBBox]
  set channel [um $::env(TILE_CHANNEL_UM)]
  set x [expr {$edge eq "W" ? [$box xMin] - $channel / 2 : [$box xMax] + $channel / 2}]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > $x - [um 2] || [$row_box xMax] < $x + [um 2]} {
      continue
    }
    if {$half eq "north" && [$row_box yMin] >= [$box yMax]} {
      set distance [expr {[$row_box yMin] - [$box yMax]}]
    } elseif {$half eq "south" && [$row_box yMax] <= [$box yMin]} {
      set distance [expr {[$box yMin] - [$row_box yMax]}]
    } else {
      continue
    }
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 830 "No strip row for the $half tie cell of $load_name's $edge edge."
  }
  set row [lindex $best 1]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$keep getMaster] getWidth]
  set y [$row_box yMin]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set step 0
  while {![span_free $spans $x [expr {$x + $width}]]} {
    incr step
    set x [expr {$x + ($step % 2 ? 1 : -1) * $step * $site}]
    if {$step > 200} {
      utl::error FLW 831 "No free site for the $half tie cell of $load_name's $edge edge."
    }
  }
  dict lappend taken $y [list $x [expr {$x + $width}]]
  $keep setOrient [$row getOrient]
  $keep setLocation $x $y
  $keep setPlacementStatus FIRM
  incr fixed
}

# Tie cells and nets left without a load
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set net [$term getNet]
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
        $term disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Tie cells: $tie_insts before, $kept groups of partition pins, $merged pins moved to their group's cell,\
 $removed cells removed, $fixed fixed beside the tile channels"
if {$removed != $merged} {
  utl::error FLW 832 "Removed $removed tie cells for $merged moved pins: a tie cell drove more than one load."
}
