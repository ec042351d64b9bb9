# Timing repair after the clock tree

# Hang each SRAM on its clock's tree
# The SRAMs need 50 ps of hold on every input. Each one goes on the net of its clock's ungated
# tree, near its clock pin, whose arrival at the SRAM comes nearest to 40 ps before the earliest
# register that launches its inputs, so that its inputs need few hold buffers. Its inputs then
# have the cycle less a short path, and its read data gains the same time.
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

# Return the flops that launch into an input pin, through at most a few gates
proc launching_flops {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set flops {}
  foreach driver [$net getITerms] {
    if {[$driver getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend flops $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [[$input getMTerm] getSigType] eq "SIGNAL"} {
        lappend flops {*}[launching_flops $input [expr {$depth - 1}]]
      }
    }
  }
  return $flops
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y

  # Find the earliest launching register, from every eighth input
  set earliest 1e12
  set index 0
  foreach input [[$iterm getInst] getITerms] {
    if {[$input getIoType] ne "INPUT" || [[$input getMTerm] getName] eq "clk" || [incr index] % 8 != 1} {
      continue
    }
    foreach flop [launching_flops $input 4] {
      set clock [$flop findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        set earliest [expr {min($earliest, [pin_arrival [$flop getName]/CLK])}]
      }
    }
  }
  if {$earliest > 1e11} {
    utl::error FLW 1 "No register launches into $name"
  }
  set target [expr {$earliest - 40.0}]

  # Rank the tree nets near the clock pin by their own arrival, then try the best few
  set nearby {}
  foreach candidate [register_tree_nets $root] {
    lassign $candidate net driver
    lassign [$driver getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > 60 * $dbu} {
      continue
    }
    set arrival [pin_arrival [$driver getName]/Y]
    lappend nearby [list $net [expr {abs($arrival - $target)}]]
  }
  if {[llength $nearby] == 0} {
    utl::error FLW 1 "No tree net of $root within 60 um of $name"
  }
  set best ""
  set best_error 1e12
  foreach candidate [lrange [lsort -real -index 1 $nearby] 0 4] {
    set net [lindex $candidate 0]
    $iterm connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival $name/clk]
    $iterm disconnect
    if {abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best $net
      set best_arrival $arrival
    }
  }
  $iterm connect $best
  puts [format "%s/clk on %s at %.1f ps, earliest launch %.1f ps" $name [$best getName] $best_arrival $earliest]
}
estimate_parasitics -placement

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
