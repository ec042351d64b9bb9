# lbs_slice injection stage of the configuration unit

# The configuration unit's last stage (the arm and disarm pulses, word, bit and double flag of
# each partition) drives the partitions' injection pins in one cycle. The global placer put
# tile 1's arm and disarm flops in the north strip beside the unit, 265 um from their pins on
# tile 1's south edge, and their wire missed by 147 ps at the tree (flow 346e0e6). Each flop of
# the stage stands in the nearest free spot outside the partitions beside the pin that it
# drives, and is fixed there (FIRM).
source $::env(FLOW_DIR)/scripts/units.tcl

set block [ord::get_db_block]

# The partition pin behind a flop's output, through inverters and buffers
proc stage_pin {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
          return $iterm
        }
        if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# Spans already taken in each row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax]]
}
set taken {}
foreach entry $rows {
  dict set taken [lindex $entry 2] {}
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    if {[dict exists $taken [$box yMin]]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}
proc stage_free {spans low high} {
  foreach span $spans {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Each flop takes the width of the strongest scan flop, which the resizer may swap in
set site [[[lindex $rows 0 0] getSite] getWidth]
set widest [[ord::get_db] findMaster SDFHx4_ASAP7_75t_R]
set count 0
set farthest 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match "u_config.tile_inject_*" $name] && ![string match "u_config.reorder_inject_*" $name]} {
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set pin [stage_pin $inst]
  if {$pin eq ""} {
    utl::error FLW 796 "$name drives no partition pin through inverters or buffers."
  }
  lassign [$pin getAvgXY] found px py
  set width [expr {max([[$inst getMaster] getWidth], [$widest getWidth])}]

  # Try the rows nearest the pin first, then x outwards from the pin
  set best ""
  set best_cost 1e15
  foreach entry $rows {
    lassign $entry row x0 y x1
    set cost_y [expr {abs($y - $py)}]
    if {$cost_y >= $best_cost} {
      continue
    }
    set start [expr {$x0 + (($px - $width / 2 - $x0) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < $x0 || $x + $width > $x1} {
          continue
        }
        set cost [expr {$cost_y + abs($x + $width / 2 - $px)}]
        if {$cost < $best_cost && [stage_free [dict get $taken $y] $x [expr {$x + $width}]]} {
          set best [list $row $x $y]
          set best_cost $cost
        }
      }
      if {$best ne "" && $step * $site > $best_cost} {
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 797 "No free spot for $name beside [[$pin getInst] getName]/[[$pin getMTerm] getName]."
  }
  lassign $best row x y
  dict lappend taken $y [list $x [expr {$x + $width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr count
  set farthest [expr {max($farthest, $best_cost)}]
}
if {$count == 0} {
  utl::error FLW 798 "No flop of the configuration unit's injection stage found."
}
puts [format "Injection stage: %d flops beside their partition pins, farthest %.1f um" $count [dbu_to_um $farthest]]
