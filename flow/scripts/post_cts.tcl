# Timing repair after the clock tree

# Hang each SRAM on the nearest leaf of its clock's register tree
# The leaves are the nets, reached through clock buffers only, that clock at least one flop.
proc register_tree_leaves {root} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        # Dummy loads of the tree drive nothing
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set clocks_flops 1
      }
    }
    if {$clocks_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach net [register_tree_leaves $root] {
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} {
        continue
      }
      set location [[$driver getInst] getLocation]
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1 "No register tree leaf of $root for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName]/clk on [$best getName], [format %.1f [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]] um away"
}

# Read the tree before repair
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Port budgets count from the mean clock arrival at the registers, which exists only now.
# Read the constraints again with the tree marked built, then repair setup and hold.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
# Each SRAM input needs about five hold buffers, more than the stock share of buffers allows.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
