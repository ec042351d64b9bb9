# Timing ECO on the routed database, before the filler cells
#
# Sourced as PRE_FILLCELL_TCL, with the detailed route of 5_2_route.odb loaded. The flow's repairs
# judge estimated parasitics; this round times the routed wires, extracted with the platform's
# rules, at both corners, repairs hold, legalises the new and resized cells, and routes again
# the nets whose pins changed or moved: their wires are destroyed, global routing is redone for
# them alone (-start_incremental, -end_incremental), and detailed routing runs once more over
# the design. ECO_ROUNDS = 0 leaves the routed database as it is.
source $::env(FLOW_DIR)/scripts/units.tcl

if {![info exists ::env(ECO_ROUNDS)] || $::env(ECO_ROUNDS) == 0} {
  puts "ECO: none (ECO_ROUNDS = 0)"
  return
}

set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the design as sign-off's functional mode does: the flow's SDC leaves scan_en free
# (FLOW_SCAN_FREE) and so times scan_out and scan enable at the functional clock; read again
# without it, the SDC holds scan_en low. Shift paths into SI keep their checks, hold among them.
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(ECO_SDC)

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc eco_slacks {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps (both corners, extracted wires)" $label $setup $hold]
  return [list $setup $hold]
}

# Where every instance stands and what it is, to find what the repair changed
proc eco_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

eco_extract
lassign [eco_slacks "before"] setup hold
if {$hold >= 0} {
  puts "ECO: no hold to repair"
  return
}

source $::env(FASTROUTE_TCL)
if {[info exists ::env(ECO_GLOBAL_ROUTE_TCL)]} {
  source $::env(ECO_GLOBAL_ROUTE_TCL)
}
set before [eco_snapshot $block]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT) -verbose
# No setup repair here: on the tile's routed database it stopped at its first move with a
# segmentation fault (signal 11), after the hold repair had run.
detailed_placement
check_placement -verbose

# Destroy the wires of every net on an instance that is new, resized or moved
set after [eco_snapshot $block]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"
# The incremental route counts the detailed wires of the untouched nets, and on the tile it
# ended with overflow (GRT-0116) where the first global route had none: detailed routing settles it.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$arguments

eco_extract
eco_slacks "after"
