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

# The M5 track nearest x
proc nearest_track {grid x} {
  set best [lindex $grid 0]
  foreach track $grid {
    if {abs($track - $x) < abs($best - $x)} {
      set best $track
    }
  }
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
    set x [nearest_track $m5_grid [expr {([$box xMin] + [$box xMax]) / 2}]]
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
