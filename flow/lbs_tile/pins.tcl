# lbs_tile pins

source $::env(FLOW_DIR)/scripts/lanes.tcl
set die [[ord::get_db_block] getDieArea]
set centre [dbu_to_um [expr {([$die xMin] + [$die xMax]) / 2}]]

# Write lanes enter on the west edge and read lanes leave on the east edge
puts "Placing lane pins"
set table [lane_slot_table]
for {set bit 0} {$bit < $::lane_bits} {incr bit} {
  set base [expr {$::lane_slots_per_bit * $bit}]
  for {set lane 0} {$lane < 4} {incr lane} {
    lassign [lindex $table [expr {$base + $lane}]] layer y
    place_side_pin "wr_in\[[expr {4 * $bit + $lane}]\]" west $layer $y
    if {$lane > 0} {
      place_side_pin "wr_out\[[expr {3 * $bit + $lane - 1}]\]" east $layer $y
    }
    lassign [lindex $table [expr {$base + 4 + $lane}]] layer y
    place_side_pin "rd_out\[[expr {4 * $bit + $lane}]\]" east $layer $y
    if {$lane < 3} {
      place_side_pin "rd_in\[[expr {3 * $bit + $lane}]\]" west $layer $y
    }
  }
}

# Occupancy runs west in the north strip
place_row_pins [bus_bits occupancy 28] north $centre

# Clock, reset, configuration and scan come from the south strip
set south [concat \
  [bus_bits inject_word 4] [bus_bits inject_bit 7] \
  inject_arm inject_double inject_disarm inject_pending \
  event_corrected event_uncorrected event_fatal \
  rst_n clk [bus_bits tile_id 2] \
  scan_en [bus_bits scan_in 2] [bus_bits scan_out 2]]
place_row_pins $south south $centre

fix_pins
