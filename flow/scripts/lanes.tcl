# Lane pin table

# Lane buses cross the tiles from west to east. Each bit group b of the lane buses owns eight
# slots, bottom to top: write lanes 0 to 3, then read lanes 0 to 3. A pin takes the slot of its
# lane, so a feedthrough leaves at the height where it entered, and the next partition takes
# it one slot lower. The slots spread over the core's height. Slots over the tile's SRAM rows, and within LANE_M6_MARGIN_UM of them,
# use M6, the only east-west layer there, and the others M4. Both partitions build the same
# table, so the crossbars stay local.

source $::env(FLOW_DIR)/scripts/units.tcl

set ::lane_bits 289
set ::lane_slots_per_bit 8

# Return the free track heights of a layer in DBU, bottom to top
proc free_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  # Keep to the core's height: a pin on the die's bottom track had no way in (DRT-0255)
  set core [$block getCoreArea]
  set heights {}
  foreach y [lsort -integer -unique [$grid getGridY]] {
    if {$y >= [$core yMin] && $y <= [$core yMax]} {
      lappend heights $y
    }
  }
  if {$layer_name ne "M6"} {
    return $heights
  }

  # Keep M6 pins clear of the supply straps, which are also pins, at the wide-metal spacing
  set width [um $::env(PDN_M6_WIDTH)]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing $width [um 10]]}]
  set pair [expr {2 * $width + [um $::env(PDN_M6_SPACING)]}]
  set pitch [um $::env(PDN_M6_PITCH)]
  set first [expr {[$core yMin] + [um $::env(PDN_M6_OFFSET)] - $width / 2}]
  set free {}
  foreach y $heights {
    set offset [expr {($y - $first) % $pitch}]
    if {$offset - $half >= $pair && $offset + $half <= $pitch} {
      lappend free $y
    }
  }
  return $free
}

# Return {layer y} for every slot, with y in DBU
proc lane_slot_table {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set height [expr {[$core yMax] - [$core yMin]}]
  set count [expr {$::lane_bits * $::lane_slots_per_bit}]
  set spans {}
  set margin [um $::env(LANE_M6_MARGIN_UM)]
  foreach bottom $::env(TILE_ROW_Y) {
    lappend spans [list [expr {[um $bottom] - $margin}] [expr {[um [expr {$bottom + $::env(TILE_ROW_HEIGHT)}]] + $margin}]]
  }
  set tracks(M4) [free_tracks M4]
  set tracks(M6) [free_tracks M6]
  set next(M4) 0
  set next(M6) 0
  set last [$core yMin]
  set table {}
  for {set slot 0} {$slot < $count} {incr slot} {
    set target [expr {[$core yMin] + ($slot + 0.5) * $height / $count}]
    set layer M4
    foreach span $spans {
      if {$target >= [lindex $span 0] && $target <= [lindex $span 1]} {
        set layer M6
      }
    }
    set floor [expr {max($target - [um 0.05], $last + 1)}]
    while {$next($layer) < [llength $tracks($layer)] && [lindex $tracks($layer) $next($layer)] < $floor} {
      incr next($layer)
    }
    if {$next($layer) >= [llength $tracks($layer)]} {
      utl::error FLW 701 "Lane slot $slot finds no free $layer track."
    }
    set last [lindex $tracks($layer) $next($layer)]
    incr next($layer)
    lappend table [list $layer $last]
  }

  # Check that no M4 pin ended up within the spacing of an SRAM row
  set layer [[ord::get_db_tech] findLayer M4]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  foreach entry $table {
    lassign $entry layer_name y
    foreach span $spans {
      set bottom [expr {[lindex $span 0] + $margin - $clearance}]
      set top [expr {[lindex $span 1] - $margin + $clearance}]
      if {$layer_name eq "M4" && $y > $bottom && $y < $top} {
        utl::error FLW 702 "Lane pin at [dbu_to_um $y] um is on M4 beside an SRAM row."
      }
    }
  }
  return $table
}

# Place one pin on the west or east edge at a height in DBU
proc place_side_pin {name side layer y} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
  place_pin -pin_name $name -layer $layer -location [list [dbu_to_um $x] [dbu_to_um $y]] \
    -force_to_die_boundary -placed_status
}

# Place pins in a row on the north or south edge, every step-th M5 track, centred on a point in um
proc place_row_pins {names side centre {step 4}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer M5]
  set grid [lsort -integer [[$block findTrackGrid $layer] getGridX]]
  set y [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]
  set first [expr {[um $centre] - [llength $names] * $step * [$layer getPitch] / 2}]
  set index 0
  while {[lindex $grid $index] < $first} {
    incr index
  }
  foreach name $names {
    place_pin -pin_name $name -layer M5 \
      -location [list [dbu_to_um [lindex $grid $index]] [dbu_to_um $y]] \
      -force_to_die_boundary -placed_status
    incr index $step
  }
}

# List the bits of a bus, lowest first
proc bus_bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Fix every pin, so that the flow's own pin placer leaves them where they are
proc fix_pins {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus FIRM
      incr count
    }
  }
  puts "Fixed $count pins"
}
