# lbs_slice scan pins of the partitions' chains and of the east column's chain

# Each partition's scan_in and scan_out pins stand on its south edge, and the top's ports of its
# chains stand straight below them, so that each chain reaches its ports through the south strip.
# With every scan port in one row below the west half, the reorder unit's chain ends crossed
# three tiles to scan_out[8] (-120.8 ps at placement in functional mode, with scan_out's budget
# of 470 ps). The east column's own chain (the last) takes its ports below the second crossbar's
# channel, in the middle of the flops that it holds in the south strip.
source $::env(FLOW_DIR)/scripts/lanes.tcl
source $::env(LEVEL_DIR)/partitions.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_grid [lsort -integer [[$block findTrackGrid $m5] getGridX]]

# The x of every pin already on the south edge
proc south_pin_xs {block} {
  set xs {}
  set bottom [[$block getDieArea] yMin]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == $bottom} {
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  return $xs
}
set ::south_xs [south_pin_xs $block]

# The M5 track nearest x that stands at least two tracks from every pin on the south edge: the
# descriptor outputs and the clock take every third track below tile 2, where that tile's scan
# pins stand, and a port on the same track stopped global routing (GRT-0080)
proc free_track {grid x pitch} {
  set best ""
  foreach track $grid {
    if {$best ne "" && abs($track - $x) >= abs($best - $x)} {
      continue
    }
    set free 1
    foreach used $::south_xs {
      if {abs($track - $used) < 2 * $pitch} {
        set free 0
        break
      }
    }
    if {$free} {
      set best $track
    }
  }
  if {$best eq ""} {
    utl::error FLW 782 "No free M5 track on the south edge."
  }
  lappend ::south_xs $best
  return $best
}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match {scan_in*} [[$iterm getMTerm] getName]] && ![string match {scan_out*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      utl::error FLW 775 "[$inst getName]/[[$iterm getMTerm] getName] does not reach one top port."
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [$iterm getBBox]
    set x [free_track $m5_grid [expr {([$box xMin] + [$box xMax]) / 2}] [$m5 getPitch]]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list [dbu_to_um $x] [dbu_to_um [$die yMin]]] \
      -force_to_die_boundary -placed_status
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
    }
    incr placed
  }
}
if {$placed != 24} {
  utl::error FLW 776 "Placed $placed of the partitions' 24 scan ports."
}

# The east column's chain below the second crossbar's channel
lassign [crossbar_channel $block] last_tile_x reorder_x
set chain [expr {$::env(SCAN_FIRST_CHAIN) + $::env(SCAN_CHAINS) - 1}]
place_row_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south [dbu_to_um [expr {($last_tile_x + $reorder_x) / 2}]]
foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
  foreach bpin [[$block findBTerm $name] getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
puts "Scan ports: $placed below the partitions' own pins, chain $chain below the second crossbar's channel"

# No two pins on the south edge may share a track
set xs [lsort -integer [south_pin_xs $block]]
for {set i 1} {$i < [llength $xs]} {incr i} {
  if {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]] < [$m5 getPitch]} {
    utl::error FLW 783 [format "Two pins on the south edge at x %.3f um." [dbu_to_um [lindex $xs $i]]]
  }
}
