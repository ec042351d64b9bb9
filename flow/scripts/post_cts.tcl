# Timing repair after the clock tree

# Balance the clock gates' branches and the free registers' tree
# The tree builder balances the gated branches against the free registers coarsely: the tile's
# first sign-off read 127 ps between its port registers and their mean arrival (limit 47 ps).
# The top balances its own taps before this script (lbs_slice/clock_balance.tcl).
if {![info exists ::clock_balanced]} {
  source $::env(FLOW_DIR)/scripts/clock_leaves.tcl
  source $::env(FLOW_DIR)/scripts/clock_balance.tcl
  set taps [gate_taps]
  set free [free_tap [[ord::get_db_block] findNet $::env(CLOCK_PORT)] $::env(CLOCK_PORT)]
  if {$free ne ""} {
    lappend taps $free
  }
  lappend taps {*}$::clock_root_taps
  balance_clock_taps $taps
}

# Return the ungated tree's nets below a clock net, each as {net driver}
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
      if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_buffer_* [$inst getName]]} {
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

# Bring the free leaves to the mean (the reorder unit)
if {[info exists ::env(CLOCK_FREE_LEAF_SKEW_PS)]} {
  source $::env(FLOW_DIR)/scripts/clock_free_leaves.tcl
}

# Hang each SRAM on its clock's tree
# The SRAMs need 50 ps of hold on every input. Each one goes on the net of its clock's ungated
# tree, near its clock pin, whose arrival at the SRAM comes nearest to 40 ps before the earliest
# register that launches its inputs, so that its inputs need few hold buffers. Its inputs then
# have the cycle less a short path, and its read data gains the same time.
# Each SRAM has a clock buffer of its own beside the tree net's driver, which drives the wire to
# the SRAM: hung on the net directly, that wire (up to 60 um) slowed the slew at the net's
# registers to 214 ps at TT in the tile's first sign-off (limit 60 ps).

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
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::sram_clock_count 0
if {$buffer_master eq "NULL"} {
  utl::error FLW 1 "No cell BUFx12_ASAP7_75t_L for the SRAM clock buffers"
}
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y

  # The SRAM's own clock buffer
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_[incr ::sram_clock_count]"]
  set buffer_net [odb::dbNet_create $block "sram_clock_$::sram_clock_count"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set buffer_input [$buffer findITerm A]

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
    if {abs($dx - $x) + abs($dy - $y) > 100 * $dbu} {
      continue
    }
    # The buffer and its wire add about 40 ps
    set arrival [expr {[pin_arrival [$driver getName]/Y] + 40.0}]
    lappend nearby [list $net [expr {abs($arrival - $target)}] $driver]
  }
  if {[llength $nearby] == 0} {
    utl::error FLW 1 "No tree net of $root within 100 um of $name"
  }
  set best ""
  set best_error 1e12
  foreach candidate [lrange [lsort -real -index 1 $nearby] 0 7] {
    lassign $candidate net distance driver
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival $name/clk]
    $buffer_input disconnect
    if {abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best $net
      set best_driver $driver
      set best_arrival $arrival
    }
  }
  $buffer setLocation {*}[$best_driver getLocation]
  $buffer_input connect $best
  puts [format "%s/clk by %s on %s at %.1f ps, earliest launch %.1f ps" $name [$buffer getName] [$best getName] \
    $best_arrival $earliest]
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
