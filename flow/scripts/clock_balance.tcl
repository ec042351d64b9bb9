# Clock balance after the tree: delay the early branches to the latest one
#
# A branch (a tap) is an input pin where the clock enters a part of the tree, with the registers
# below it. For each tap the mean arrival at its registers is read at the slow corner (for a
# partition's clock pin: the arrival at the pin plus the partition's own mean insertion behind
# it). Each tap that comes early gets a chain of delay buffers ahead of its input pin, so that
# every tap reaches the latest one. Two rounds: the first from the delay of one buffer, measured
# on the first tap, the second to correct it.
#
# A tap is {input_iterm kind name}, with kind "free" (the registers below the tap's instance,
# not through clock gates), "gated" (every register below the tap's instance) or "partition"
# (input_iterm drives a partition's clock pin through one buffer). Taps below other taps are
# balanced in a later call, with the target of the first. CLOCK_DELAY_BUFFER is the delay cell.

set ::clock_delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
if {$::clock_delay_master eq "NULL"} {
  utl::error FLW 1 "No cell $::env(CLOCK_DELAY_BUFFER) for the clock delays"
}
set ::clock_delay_count 0

proc slow_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Register clock pins below the outputs of an instance, through buffers and inverters, and
# through clock gates if asked
proc register_clock_pins {inst through_gates} {
  set pins {}
  set pending {}
  foreach output [$inst getITerms] {
    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master getType] eq "BLOCK" || [string match fakeram* [$master getName]]} {
        continue
      }
      if {[string match ICG* [$master getName]]} {
        if {!$through_gates} {
          continue
        }
      } elseif {[$master isSequential]} {
        lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$load getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc tap_arrival {entry} {
  lassign $entry input kind name
  set inst [$input getInst]
  if {$kind eq "partition"} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        break
      }
    }
    set block_inst [$iterm getInst]
    set pin "[$block_inst getName]/[[$iterm getMTerm] getName]"
    return [expr {[slow_arrival $pin] + [dict get $::env(CLOCK_PARTITION_LATENCY_PS) [[$block_inst getMaster] getName]]}]
  }
  set pins [register_clock_pins $inst [expr {$kind eq "gated"}]]
  if {[llength $pins] == 0} {
    return ""
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [slow_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Put a chain of delay buffers ahead of an input pin, beside its instance
proc delay_tap {input count} {
  set net [$input getNet]
  $input disconnect
  set location [[$input getInst] getLocation]
  for {set i 0} {$i < $count} {incr i} {
    set name "clock_delay_[incr ::clock_delay_count]"
    set inst [odb::dbInst_create [ord::get_db_block] $::clock_delay_master $name]
    set out [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set net $out
  }
  $input connect $net
}

proc balance_clock_taps {entries {target ""}} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set taps {}
  foreach entry $entries {
    if {[tap_arrival $entry] ne ""} {
      lappend taps $entry
    }
  }
  if {[llength $taps] == 0} {
    return $target
  }
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set arrivals [lmap entry $taps {tap_arrival $entry}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$target ne "" && $target > $latest} {
      set latest $target
    }
    if {$round == 1} {
      set target $latest
      set first [lindex $taps 0 0]
      set before [lindex $arrivals 0]
      delay_tap $first 1
      estimate_parasitics -placement
      set ::clock_delay_stage [expr {max(5.0, [tap_arrival [lindex $taps 0]] - $before)}]
      set arrivals [lreplace $arrivals 0 0 [expr {$before + $::clock_delay_stage}]]
      puts [format "Clock delay buffer %s: %.1f ps at SS" $::env(CLOCK_DELAY_BUFFER) $::clock_delay_stage]
    }
    set added 0
    foreach entry $taps arrival $arrivals {
      lassign $entry input kind name
      set count [expr {int(floor(($latest - $arrival) / $::clock_delay_stage + 0.5))}]
      if {$count > 0} {
        delay_tap $input $count
        incr added $count
      }
    }
    puts [format "Clock balance round %d: %d taps, target %.1f ps at SS, %d delay buffers" $round [llength $taps] $latest $added]
  }
  estimate_parasitics -placement
  set arrivals [lmap entry $taps {tap_arrival $entry}]
  foreach entry $taps arrival $arrivals {
    lassign $entry input kind name
    puts [format "Clock tap %s (%s): %.1f ps at SS" $name $kind $arrival]
  }
  puts [format "Clock taps after balance: %.1f to %.1f ps at SS" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  return $target
}

# The free registers' tap below a tree root: the tree builder splits a root net that drives both
# clock gates and registers into a tree of its own for the registers (<net>_regs)
proc free_tap {net name} {
  set free [[ord::get_db_block] findNet "[$net getName]_regs"]
  if {$free ne "NULL"} {
    foreach iterm [$free getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        return [list [[$iterm getInst] findITerm A] free $name]
      }
    }
  }
  return ""
}

# The taps of the clock gates
proc gate_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend taps [list [$inst findITerm CLK] gated [$inst getName]]
    }
  }
  return $taps
}
