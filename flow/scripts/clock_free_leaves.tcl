# Free clock leaves hung at their arrival

# The registers outside the clock gates are few and spread over the whole partition, and the tree
# builder strings their tree along detours: in the reorder unit's sign-off (flow 620dfe9), the
# leaves by the west edge hung 240 um of buffered wire behind the root and clocked the injection
# and event registers 107 ps after the mean arrival, and a credit register on a branch net read
# 114 ps of clock slew at TT. After the balance, each register on a net that also drives clock
# buffers gets a leaf buffer of its own, and each free leaf whose registers' mean arrival lies more
# than CLOCK_FREE_LEAF_SKEW_PS from the mean of all registers is hung on the ungated tree net near
# it whose arrival brings it nearest to that mean.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_FREE_LEAF_BUFFER)]
if {$leaf_master eq "NULL"} {
  utl::error FLW 1 "No cell $::env(CLOCK_FREE_LEAF_BUFFER) for the free clock leaves"
}
set skew_limit $::env(CLOCK_FREE_LEAF_SKEW_PS)
set reach [expr {$::env(CLOCK_FREE_LEAF_REACH_UM) * $dbu}]

proc free_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Return the register clock pins on a net, and the count of its other loads, dummy loads aside
proc net_loads {net} {
  set pins {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [$master getType] eq "CORE"} {
      lappend pins $iterm
      continue
    }
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV)} [$master getName]] && ($output eq "NULL" || [$output getNet] eq "NULL")} {
      continue
    }
    incr others
  }
  return [list $pins $others]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [free_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Give the registers on each net of clock buffers a leaf buffer among them
set root [$block findNet $::env(CLOCK_PORT)]
set added 0
set count 0
foreach entry [register_tree_nets $::env(CLOCK_PORT)] {
  lassign $entry net driver
  lassign [net_loads $net] registers others
  if {[llength $registers] == 0 || $others == 0} {
    continue
  }
  set sx 0
  set sy 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    incr sx $x
    incr sy $y
  }
  set name "clock_free_leaf_[incr added]"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $out
    incr count
  }
  [$buffer findITerm Y] connect $out
  [$buffer findITerm A] connect $net
  $buffer setLocation [expr {$sx / [llength $registers]}] [expr {$sy / [llength $registers]}]
  $buffer setPlacementStatus PLACED
}
puts "Free clock leaves: $count registers on $added branch nets given a leaf buffer"

# Mean arrival at every register
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set all_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]] && [$master getType] eq "CORE"} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend all_registers $clock
    }
  }
}
set target [mean_arrival $all_registers]
puts [format "Free clock leaves: mean arrival %.1f ps at SS over %d registers" $target [llength $all_registers]]

# Hang each free leaf that stands far from the mean
set tree [register_tree_nets $::env(CLOCK_PORT)]
set moved 0
set kept 0
foreach entry $tree {
  lassign $entry net driver
  lassign [net_loads $net] registers others
  if {[llength $registers] == 0 || $others > 0} {
    continue
  }
  set before [mean_arrival $registers]
  if {abs($before - $target) <= $skew_limit} {
    continue
  }
  set input [$driver findITerm A]
  set original [$input getNet]
  set own [expr {$before - [free_arrival "[$driver getName]/A"]}]
  lassign [$driver getLocation] lx ly

  # Rank the nearby tree nets by the arrival they would give, then time the best few
  set candidates {}
  foreach other $tree {
    lassign $other candidate source
    if {$candidate eq $net || $source eq $driver} {
      continue
    }
    lassign [$source getLocation] sx sy
    if {abs($sx - $lx) + abs($sy - $ly) > $reach} {
      continue
    }
    set guess [expr {[free_arrival "[$source getName]/Y"] + $own}]
    lappend candidates [list $candidate [expr {abs($guess - $target)}]]
  }
  set best $original
  set best_error [expr {abs($before - $target)}]
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 2] {
    set candidate_net [lindex $candidate 0]
    $input disconnect
    $input connect $candidate_net
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $registers] - $target)}]
    if {$error < $best_error} {
      set best $candidate_net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
  if {$best ne $original} {
    incr moved
    estimate_parasitics -placement
    puts [format "Free clock leaf %s: %.1f to %.1f ps at SS, on %s" [$driver getName] $before \
      [mean_arrival $registers] [$best getName]]
  } else {
    incr kept
  }
}
estimate_parasitics -placement
puts "Free clock leaves: $moved hung again, $kept kept where no tree net came nearer the mean"
