# Timing ECO on the routed database

if {![info exists ::env(ECO_ROUNDS)] || $::env(ECO_ROUNDS) == 0} {
  puts "ECO: off (ECO_ROUNDS = 0)"
  return
}

# Time the design as sign-off's functional mode does
# The flow's SDC leaves scan_en free (FLOW_SCAN_FREE); read again without it, scan_en is held low.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires and annotate every corner with them
# Extraction runs on a copy of the database in a session of its own: after an extraction in this
# session the detailed router read the wires wrongly (over 300,000 markers in its first pass).
proc eco_parasitics {spef} {
  set copy [file rootname $spef].odb
  write_db $copy
  exec env ECO_EXTRACT_DB=$copy ECO_EXTRACT_SPEF=$spef [info nameofexecutable] -no_init -exit -threads 1 \
    $::env(FLOW_DIR)/scripts/eco_extract.tcl >@ stdout 2>@ stderr
  file delete $copy
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold slack of each corner, in ps
proc eco_slack {label} {
  set corner_names {slow SS fast FF typical TT}
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    lappend figures [format "%s setup %.1f ps, hold %.1f ps" [dict get $corner_names $corner] $setup $hold]
    dict set slack $corner [list $setup $hold]
  }
  puts "ECO $label: [join $figures {; }]"
  return $slack
}

source $::env(FLOW_DIR)/scripts/eco_route.tcl

# Master, place and orientation of every instance
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Pins of every signal net
proc eco_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Wire size and length of every routed signal net
proc eco_wires {block} {
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      dict set wires [$net getName] [list [$wire length] [$wire getLength]]
    }
  }
  return $wires
}

set block [ord::get_db_block]
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
set markers [eco_markers $route_report]
puts "ECO markers before: $markers ([file tail $route_report])"

source $::env(FASTROUTE_TCL)
set spef $::env(RESULTS_DIR)/5_3_eco.spef
eco_parasitics $spef
set slack [eco_slack "before"]

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set cells [eco_cells $block]
  set pins [eco_pins $block]
  set wires [eco_wires $block]

  # Resize and buffer on the extracted wires
  # Setup is repaired by sizing alone, so that no path gains a buffer or a clone; hold by delay buffers.
  global_route -start_incremental
  set setup_worst [tcl::mathfunc::min {*}[lmap corner [dict keys $slack] {lindex [dict get $slack $corner] 0}]]
  if {$setup_worst < 0} {
    repair_timing -setup -sequence $::env(ECO_SETUP_SEQUENCE) -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal -skip_last_gasp -max_iterations $::env(ECO_MAX_ITERATIONS) -verbose
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT) -verbose

  # Legalise the new and resized cells around the others
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name] || [dict get $cells $name] ne $place} {
      dict set changed $name $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Destroy the wires of each net whose pins changed or moved
  set touched {}
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $pins $name] && ![dict exists $touched $name]} {
      set now [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
      lappend now {*}[lmap bterm [$net getBTerms] {$bterm getName}]
      if {[lsort $now] ne [dict get $pins $name]} {
        dict set touched $name $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: [dict size $changed] cells new, resized or moved, [dict size $touched] nets to route again"
  # The incremental route counts the other nets' detailed wires, and may end with overflow where
  # the first global route had none: the detailed router settles it.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # Route the changed nets
  set report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
  set markers [eco_detailed_route $report "ECO round $round" touched]

  # Compare the other nets' wires with their wires before the round
  set rewired 0
  dict for {name wire} $wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $touched $name]} {
      continue
    }
    set now [$net getWire]
    if {$now eq "NULL" || [list [$now length] [$now getLength]] ne $wire} {
      incr rewired
    }
  }
  set unrouted 0
  dict for {name net} $touched {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "ECO round $round: markers after: $markers ([file tail $report]), $unrouted changed nets unrouted,\
    $rewired other nets rewired by the router"

  eco_parasitics $spef
  set slack [eco_slack "after round $round"]
  if {$markers > 0 || $unrouted > 0} {
    error "ECO round $round left $markers router markers and $unrouted unrouted nets"
  }
}
