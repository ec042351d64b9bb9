# lbs_slice: route again the nets that detailed routing left with markers
# (before the filler cells, on 5_2_route.odb; the timing ECO follows)
#
# Global routing runs on the partitions' views without their M6 obstruction, with the top's own
# M6 blockage over each partition that leaves a 0.57 um column free at the pin edges
# (route_views.tcl). That column is one global-routing cell wide, and the tie nets that join a
# partition edge's tied lane pins (tie_lanes.tcl) took it as their trunk, on M7 with a stack of
# vias down to each M4 pin; the partitions' own views obstruct M1 to M6 over their whole outline,
# so detailed routing left shorts with the partitions at those stacks. The nets named in the
# router's markers lose their wires here and are routed again, globally on the partitions' own
# views, which keep such a net's trunk in the channel beside the edge, and then in detail.
source $::env(FLOW_DIR)/scripts/eco_route.tcl
source $::env(FLOW_DIR)/scripts/units.tcl

set block [ord::get_db_block]
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
set markers [eco_markers $route_report]
puts "Route repair: $markers markers before ([file tail $route_report])"

if {$markers > 0} {
  # The signal nets named in the markers
  set file [open $route_report]
  set text [read $file]
  close $file
  set touched {}
  set unknown {}
  foreach {- name} [regexp -all -inline -line {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend unknown $name
    } elseif {![$net isSpecial]} {
      dict set touched $name $net
    }
  }
  if {[llength $unknown] > 0} {
    utl::error FLW 840 "Route repair: the markers name nets that the database lacks: [lsort -unique $unknown]"
  }
  if {[dict size $touched] == 0} {
    utl::error FLW 841 "Route repair: $markers markers, none on a signal net."
  }

  # Partition outlines, to count the new guides that lie over them above M4
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend outlines [$inst getBBox]
    }
  }
  proc over_partition {outlines box} {
    foreach outline $outlines {
      if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] &&
          [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
        return 1
      }
    }
    return 0
  }

  # The nets are routed globally alone, on the partitions' own views. (An incremental route in
  # this session routes nothing, since the session has no global routes of its own.)
  source $::env(FASTROUTE_TCL)
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Route repair: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
  set_nets_to_route [dict keys $touched]
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

  # Where a net's pins lie on a partition's west or east edge, the global route still reaches
  # some of them from M6 through the pin's cell column, where the partition's outline leaves
  # 0.01 um free and the detailed router has no way down. Those guides give way to a trunk in the
  # column just outside the edge, on M3 and M5 from the net's first row there to its last, and an
  # M4 guide from the trunk into each pin, as the pins' own M4 tracks allow.
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set core [$block getDieArea]
  lappend grid_x [$core xMax]
  lappend grid_y [$core yMax]
  set tech [ord::get_db_tech]
  foreach level {3 4 5} {
    set layer($level) [$tech findRoutingLayer $level]
  }
  # Index of the grid cell that holds coordinate c
  proc cell_of {starts c} {
    set index 0
    for {set i 0} {$i < [llength $starts] - 1} {incr i} {
      if {[lindex $starts $i] <= $c} {
        set index $i
      }
    }
    return $index
  }
  set edge_nets 0
  set edge_pins 0
  dict for {name net} $touched {
    # The partition edge of each of the net's partition pins
    set trunks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
      }
      set outline [$inst getBBox]
      set pin [$iterm getBBox]
      if {[$pin xMin] - [$outline xMin] < [um 0.2]} {
        set column [expr {[cell_of $grid_x [$outline xMin]] - 1}]
        set reach [cell_of $grid_x [$pin xMax]]
      } elseif {[$outline xMax] - [$pin xMax] < [um 0.2]} {
        set column [expr {[cell_of $grid_x [expr {[$outline xMax] - 1}]] + 1}]
        set reach [cell_of $grid_x [$pin xMin]]
      } else {
        continue
      }
      set row [cell_of $grid_y [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      dict lappend trunks $column [list $row $reach]
    }
    if {[dict size $trunks] == 0} {
      continue
    }
    incr edge_nets
    # Keep the guides that lie clear of every partition
    foreach guide [$net getGuides] {
      if {[over_partition $outlines [$guide getBox]]} {
        odb::dbGuide_destroy $guide
      }
    }
    dict for {column pins} $trunks {
      set x0 [lindex $grid_x $column]
      set x1 [lindex $grid_x [expr {$column + 1}]]
      set rows [lmap entry $pins {lindex $entry 0}]
      # The kept guides that reach the trunk's column join it too
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x0} {
          lappend rows [cell_of $grid_y [$box yMin]] [cell_of $grid_y [expr {[$box yMax] - 1}]]
        }
      }
      set low [tcl::mathfunc::min {*}$rows]
      set high_row [tcl::mathfunc::max {*}$rows]
      set y0 [lindex $grid_y $low]
      set y1 [lindex $grid_y [expr {$high_row + 1}]]
      odb::dbGuide_create $net $layer(3) $layer(4) [odb::new_Rect $x0 $y0 $x1 $y1] 0
      odb::dbGuide_create $net $layer(5) $layer(5) [odb::new_Rect $x0 $y0 $x1 $y1] 0
      foreach entry $pins {
        lassign $entry row reach
        set a [expr {min($column, $reach)}]
        set b [expr {max($column, $reach)}]
        set guide [odb::dbGuide_create $net $layer(4) $layer(5) \
          [odb::new_Rect [lindex $grid_x $a] [lindex $grid_y $row] [lindex $grid_x [expr {$b + 1}]] [lindex $grid_y [expr {$row + 1}]]] 0]
        $guide setIsConnectedToTerm 1
        incr edge_pins
      }
    }
  }
  puts "Route repair: $edge_nets nets with partition edge pins get trunks beside the edge, $edge_pins pin guides"

  set high 0
  set guides 0
  dict for {name net} $touched {
    foreach guide [$net getGuides] {
      incr guides
      if {[[$guide getLayer] getRoutingLevel] > 4 && [over_partition $outlines [$guide getBox]]} {
        incr high
      }
    }
  }
  puts "Route repair: $guides guides, $high of them above M4 over a partition"

  set report $::env(REPORTS_DIR)/5_route_repair_drc.rpt
  set after [eco_detailed_route $report "Route repair" touched]
  set unrouted 0
  dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  # The stage goes on to the GDS with what is left, for sign-off's routing check to judge.
  puts "Route repair: $after markers after ([file tail $report]), $unrouted nets unrouted"
  if {$unrouted > 0} {
    utl::error FLW 842 "Route repair left $unrouted nets unrouted."
  }
}

source $::env(FLOW_DIR)/scripts/eco.tcl
