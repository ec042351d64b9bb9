# Timing repair after the clock tree

# Hang each SRAM on its clock's tree
# The SRAMs need 50 ps of hold on every input. Each one goes on the net of its clock's ungated
# tree, within 50 um of its clock pin, whose arrival comes nearest to 60 ps before the earliest
# register leaf there, so that its inputs need few hold buffers. Its inputs have the cycle less
# a short path, and its read data gains the same time.
proc register_tree_nets {root} {
  set nets {}
  set pending [list [[ord::get_db_block] findNet $root]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      # Dummy loads of the tree drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets [list $output $inst]
        lappend pending $output
      }
    }
  }
  return $nets
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y

  # Read the arrival on each tree net near the clock pin
  set nearby {}
  set earliest_leaf 1e12
  foreach candidate [register_tree_nets $root] {
    lassign $candidate net driver
    lassign [$driver getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > 50 * $dbu} {
      continue
    }
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    lappend nearby [list $net $arrival]
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$sink getIoType] eq "INPUT" && [$master isSequential] && ![string match ICG* [$master getName]]} {
        set earliest_leaf [expr {min($earliest_leaf, $arrival)}]
        break
      }
    }
  }
  if {[llength $nearby] == 0} {
    utl::error FLW 1 "No tree net of $root within 50 um of $name"
  }

  # Take the net nearest to the target arrival
  set target [expr {$earliest_leaf - 60.0}]
  set best ""
  set best_error 1e12
  foreach candidate $nearby {
    lassign $candidate net arrival
    if {abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best $net
      set best_arrival $arrival
    }
  }
  $iterm connect $best
  puts [format "%s/clk on %s at %.1f ps, earliest leaf nearby %.1f ps" $name [$best getName] $best_arrival $earliest_leaf]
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
