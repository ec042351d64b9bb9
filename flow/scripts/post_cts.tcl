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
# Each SRAM has a clock buffer of its own, which drives the wire to the SRAM: hung on the net
# directly, that wire (up to 60 um) slowed the slew at the net's registers to 214 ps at TT in
# the tile's first sign-off (limit 60 ps). The buffer stands by the tree net's driver, or by the
# clock pin where SRAM_CLOCK_REACH_UM limits the nets to those near it.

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
# Tree nets within SRAM_CLOCK_REACH_UM of the clock pin, the buffer then by the pin, or else
# within 100 um, the buffer by the net's driver
set reach [expr {100 * $dbu}]
set by_pin [info exists ::env(SRAM_CLOCK_REACH_UM)]
if {$by_pin} {
  set reach [expr {round($::env(SRAM_CLOCK_REACH_UM) * $dbu)}]
}

# Return the y of the nearest row above (or below) a macro's box at x
proc row_beside {block box x above} {
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$x < [$row_box xMin] || $x >= [$row_box xMax]} {
      continue
    }
    if {$above && [$row_box yMin] >= [$box yMax] && ($best eq "" || [$row_box yMin] < $best)} {
      set best [$row_box yMin]
    }
    if {!$above && [$row_box yMax] <= [$box yMin] && ($best eq "" || [$row_box yMin] > $best)} {
      set best [$row_box yMin]
    }
  }
  if {$best eq ""} {
    utl::error FLW 1 "No row [expr {$above ? "above" : "below"}] the macro at [$box xMin] [$box yMin]"
  }
  return $best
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

  # Place the buffer by the clock pin, above or below the SRAM
  # Beside the SRAM the rows end at its keep-out and their rails are fed from one side. In the
  # tile's closure trial a buffer hung 67 um from its SRAM stood there among the tree's root
  # buffers, and static IR drop read 0.58% on VDD (limit 0.5%).
  if {$by_pin} {
    set box [[$iterm getInst] getBBox]
    set buffer_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$buffer_master getWidth])}]
    set buffer_y [row_beside $block $box $buffer_x [expr {[$box yMax] - $y <= $y - [$box yMin]}]]
  }

  # Rank the tree nets near the clock pin by their own arrival, then try the best few
  set nearby {}
  foreach candidate [register_tree_nets $root] {
    lassign $candidate net driver
    lassign [$driver getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $reach} {
      continue
    }
    # The buffer and its wire add about 40 ps
    set arrival [expr {[pin_arrival [$driver getName]/Y] + 40.0}]
    lappend nearby [list $net [expr {abs($arrival - $target)}] $driver]
  }
  if {[llength $nearby] == 0} {
    utl::error FLW 1 "No tree net of $root within [expr {$reach / $dbu}] um of $name"
  }
  # Near the pin, the latest net that comes early is taken, and delay buffers make up the rest
  set best ""
  set best_error 1e12
  foreach candidate [lrange [lsort -real -index 1 $nearby] 0 7] {
    lassign $candidate net distance driver
    if {$by_pin} {
      $buffer setLocation $buffer_x $buffer_y
    } else {
      $buffer setLocation {*}[$driver getLocation]
    }
    $buffer setPlacementStatus PLACED
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [pin_arrival $name/clk]
    $buffer_input disconnect
    set error [expr {abs($arrival - $target)}]
    if {$by_pin && $arrival < $target} {
      # Count 1 ps for each delay buffer, so that the shorter chain wins
      set count [expr {floor(($target - $arrival) / $::clock_delay_stage + 0.5)}]
      set error [expr {abs($target - $arrival - $count * $::clock_delay_stage) + $count}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best $net
      set best_driver $driver
      set best_arrival $arrival
    }
  }
  if {!$by_pin} {
    $buffer setLocation {*}[$best_driver getLocation]
  }
  $buffer_input connect $best
  set delays 0
  if {$by_pin && $best_arrival < $target} {
    set delays [expr {int(floor(($target - $best_arrival) / $::clock_delay_stage + 0.5))}]
  }
  if {$delays > 0} {
    delay_tap $buffer_input $delays
    estimate_parasitics -placement
    set best_arrival [pin_arrival $name/clk]
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  puts [format "%s/clk by %s at (%.1f, %.1f) um on %s and %d delay buffers at %.1f ps, earliest launch %.1f ps" \
    $name [$buffer getName] [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}] [$best getName] \
    $delays $best_arrival $earliest]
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
