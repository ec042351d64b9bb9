# Routing guides for nets with several pins on one partition edge
#
# Global routing runs on the partitions' views without their M6 obstruction, with the top's own
# M6 blockage over each partition that leaves a 0.57 um column free at the pin edges
# (route_views.tcl). That column is one global-routing cell wide, and a net with many pins along
# one edge, as the tie nets that hold a tile edge's unused lane inputs low (tie_lanes.tcl), takes
# it as its trunk: on M7, with a stack of vias down to each M4 pin. The partitions' own views
# obstruct M1 to M6 over their whole outline, so the detailed router has no way down there, and
# the flow of 301b380 left 79 of its 86 markers at those stacks. Such a net's guides over a
# partition give way to a trunk on M3 and M5 in the column just outside the edge, from the net's
# first row there to its last, and an M4 guide from the trunk into each pin, along the pin's own
# M4 track. Guides of the net that cross the edge on M4 or below are cut back to the trunk's column.
source $::env(FLOW_DIR)/scripts/units.tcl

# Outlines of the partitions
proc partition_outlines {} {
  if {![info exists ::partition_outlines]} {
    set ::partition_outlines {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend ::partition_outlines [$inst getBBox]
      }
    }
  }
  return $::partition_outlines
}

# The partition outline that box overlaps, or ""
proc over_partition {box} {
  foreach outline [partition_outlines] {
    if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] &&
        [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
      return $outline
    }
  }
  return ""
}

# Index of the grid cell that holds coordinate c (starts: the cells' first coordinates)
proc grid_cell {starts c} {
  set index 0
  for {set i 0} {$i < [llength $starts]} {incr i} {
    if {[lindex $starts $i] <= $c} {
      set index $i
    }
  }
  return $index
}

# Via guides from routing level low up to level high in the grid cell (column, row): as the
# global router writes them, one guide a cut, on the lower layer, naming the upper one.
proc edge_via_stack {net edges_x edges_y column row low high} {
  set tech [ord::get_db_tech]
  set box [odb::new_Rect [lindex $edges_x $column] [lindex $edges_y $row] \
    [lindex $edges_x [expr {$column + 1}]] [lindex $edges_y [expr {$row + 1}]]]
  for {set level $low} {$level < $high} {incr level} {
    odb::dbGuide_create $net [$tech findRoutingLayer $level] [$tech findRoutingLayer [expr {$level + 1}]] $box 0
  }
}

# Give each net in nets that has pins on a partition's west or east edge a trunk beside that edge.
# Returns the number of such nets and of their edge pins.
proc edge_trunk_guides {nets} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set tech [ord::get_db_tech]
  foreach level {3 4 5} {
    set layer($level) [$tech findRoutingLayer $level]
  }
  # Cell edges, the die's far edge last
  set edges_x [concat $grid_x [$die xMax]]
  set edges_y [concat $grid_y [$die yMax]]
  set edge_nets 0
  set edge_pins 0
  foreach net $nets {
    # The trunk column beside the edge of each of the net's partition pins
    set trunks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      set outline [$inst getBBox]
      set pin [$iterm getBBox]
      if {[$pin xMin] - [$outline xMin] < [um 0.2]} {
        set column [expr {[grid_cell $grid_x [$outline xMin]] - 1}]
        set reach [grid_cell $grid_x [$pin xMax]]
      } elseif {[$outline xMax] - [$pin xMax] < [um 0.2]} {
        set column [expr {[grid_cell $grid_x [expr {[$outline xMax] - 1}]] + 1}]
        set reach [grid_cell $grid_x [$pin xMin]]
      } else {
        continue
      }
      set row [grid_cell $grid_y [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      dict lappend trunks $column [list $row $reach]
    }
    if {[dict size $trunks] == 0} {
      continue
    }
    incr edge_nets
    # Drop the guides over a partition above M4, and cut those on M4 and below back to its edge
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set outline [over_partition $box]
      if {$outline eq ""} {
        continue
      }
      set level [[$guide getLayer] getRoutingLevel]
      set x0 [$box xMin]
      set x1 [$box xMax]
      if {$x0 < [$outline xMin]} {
        set x1 [lindex $edges_x [grid_cell $grid_x [$outline xMin]]]
      } elseif {$x1 > [$outline xMax]} {
        set x0 [lindex $edges_x [expr {[grid_cell $grid_x [expr {[$outline xMax] - 1}]] + 1}]]
      } else {
        set x1 $x0
      }
      if {$level <= 4 && $x1 > $x0} {
        set kept [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] \
          [odb::new_Rect $x0 [$box yMin] $x1 [$box yMax]] [$guide isCongested]]
        $kept setIsConnectedToTerm [$guide isConnectedToTerm]
      }
      odb::dbGuide_destroy $guide
    }
    dict for {column pins} $trunks {
      set x0 [lindex $edges_x $column]
      set x1 [lindex $edges_x [expr {$column + 1}]]
      set rows [lmap entry $pins {lindex $entry 0}]
      # The kept guides that reach the trunk's column join it where they overlap it. (Via guides
      # there too, on top of the kept ones, stopped the global router's reading of the guides with
      # signal 11 in mergeSegments.)
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0} {
          lappend rows [grid_cell $grid_y [$box yMin]] [grid_cell $grid_y [expr {[$box yMax] - 1}]]
        }
      }
      set y0 [lindex $edges_y [tcl::mathfunc::min {*}$rows]]
      set y1 [lindex $edges_y [expr {[tcl::mathfunc::max {*}$rows] + 1}]]
      foreach level {3 5} {
        odb::dbGuide_create $net $layer($level) $layer($level) [odb::new_Rect $x0 $y0 $x1 $y1] 0
      }
      foreach entry $pins {
        lassign $entry row reach
        set a [expr {min($column, $reach)}]
        set b [expr {max($column, $reach)}]
        set guide [odb::dbGuide_create $net $layer(4) $layer(4) [odb::new_Rect [lindex $edges_x $a] \
          [lindex $edges_y $row] [lindex $edges_x [expr {$b + 1}]] [lindex $edges_y [expr {$row + 1}]]] 0]
        $guide setIsConnectedToTerm 1
        edge_via_stack $net $edges_x $edges_y $column $row 3 5
        incr edge_pins
      }
    }
  }
  return [list $edge_nets $edge_pins]
}
