# Cells off the partitions

source $::env(FLOW_DIR)/scripts/units.tcl

# Repair places its buffers along each net, also over the partitions and the tile channels,
# which have no rows. Legalisation then moved them up to 124 um, to the nearest row anywhere.
# Move each such cell straight north or south into the nearer strip instead, where the wires
# over the partitions can reach it.
proc move_off_partitions {} {
  set block [ord::get_db_block]
  set margin [um 1.2]

  # The rowless areas: the tiles with their channels, and the reorder unit
  set areas {}
  set tiles {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "lbs_tile"} {
      lappend tiles [$inst getBBox]
    } elseif {$master eq "lbs_reorder"} {
      set box [$inst getBBox]
      lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
  set box [lindex $tiles 0]
  lappend areas [list $x_min [$box yMin] $x_max [$box yMax]]

  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach area $areas {
      lassign $area left bottom right top
      if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
        continue
      }
      if {$y - $bottom < $top - $y} {
        set new_y [expr {$bottom - $margin - [$cell getDY]}]
      } else {
        set new_y [expr {$top + $margin}]
      }
      $inst setLocation [$cell xMin] $new_y
      incr moved
      break
    }
  }
  puts "Moved $moved cells off the partitions into the strips"
}
