# lbs_slice: route again the nets that detailed routing left with markers
# (before the filler cells, on 5_2_route.odb; the timing ECO follows)
#
# The nets named in the router's markers lose their wires and are routed again: globally alone,
# on the partitions' own views, with a trunk beside a partition edge where they have pins along
# it (edge_guides.tcl), and then in detail. The routes of the other nets stay as they are.
#
# Off unless ROUTE_REPAIR is 1: its first run on the top (flow 524c06d, two nets, three markers)
# found 187 markers in its first pass over the routed die and was stopped, so it is not yet part
# of the top's flow (runs/top_edge_guides.rst).
source $::env(FLOW_DIR)/scripts/eco_route.tcl
source $::env(LEVEL_DIR)/edge_guides.tcl

set block [ord::get_db_block]
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
set markers [eco_markers $route_report]
puts "Route repair: $markers markers before ([file tail $route_report])"

if {$::env(ROUTE_REPAIR) != 1} {
  puts "Route repair: off (ROUTE_REPAIR = $::env(ROUTE_REPAIR))"
} elseif {$markers > 0} {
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

  source $::env(FASTROUTE_TCL)
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Route repair: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
  set_nets_to_route [dict keys $touched]
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

  set edge [edge_trunk_guides [dict values $touched]]
  puts "Route repair: [lindex $edge 0] nets with partition edge pins get trunks beside the edge, [lindex $edge 1] pin guides"

  set high 0
  set guides 0
  dict for {name net} $touched {
    foreach guide [$net getGuides] {
      incr guides
      if {[[$guide getLayer] getRoutingLevel] > 4 && [over_partition [$guide getBox]] ne ""} {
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
