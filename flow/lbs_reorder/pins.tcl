# lbs_reorder pins

source $::env(FLOW_DIR)/scripts/lanes.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set centre [dbu_to_um [expr {([$die xMin] + [$die xMax]) / 2}]]

# Read lanes arrive on the west edge in the read slots of the tile's table
puts "Placing lane pins"
set table [lane_slot_table]
for {set bit 0} {$bit < $::lane_bits} {incr bit} {
  for {set output 0} {$output < 4} {incr output} {
    lassign [lindex $table [expr {$::lane_slots_per_bit * $bit + 4 + $output}]] layer y
    place_side_pin "rx\[[expr {4 * $bit + $output}]\]" west $layer $y
  }
}

# Each egress link leaves on the east edge of its band, output 0 north
puts "Placing egress pins"
set band [expr {([$die yMax] - [$die yMin]) / 4}]
set tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]
for {set output 0} {$output < 4} {incr output} {
  set names [concat \
    [lrange [bus_bits eg_data 1024] [expr {256 * $output}] [expr {256 * $output + 255}]] \
    [lrange [bus_bits eg_side 128] [expr {32 * $output}] [expr {32 * $output + 31}]] \
    "eg_valid\[$output\]" "eg_last\[$output\]" "eg_err\[$output\]" "eg_ready\[$output\]"]
  set top [expr {[$die yMax] - $output * $band}]
  set step [expr {($band - [um 4]) / [llength $names]}]
  set y [expr {$top - $band + [um 2]}]
  set index 0
  foreach name $names {
    while {[lindex $tracks $index] < $y} {
      incr index
    }
    place_side_pin $name east M4 [lindex $tracks $index]
    incr index
    set y [expr {$y + $step}]
  }
}

# Each output's injection and event pins face the configuration unit from the middle of
# its band, in write slots that the read lanes leave free on this edge
set height [expr {[$die yMax] - [$die yMin]}]
for {set output 0} {$output < 4} {incr output} {
  set middle [expr {[$die yMax] - ($output + 0.5) * $band}]
  set bit [expr {int(($middle - [$die yMin]) * $::lane_bits / $height) - 2}]
  set index 0
  foreach name [list "inject_arm\[$output\]" "inject_disarm\[$output\]" \
    "inject_pending\[$output\]" "event_parity\[$output\]"] {
    lassign [lindex $table [expr {$::lane_slots_per_bit * ($bit + $index)}]] layer y
    place_side_pin $name west $layer $y
    incr index
  }
}

# Credits, the shared injection word, clock, reset and scan come from the south strip
set south [concat \
  [bus_bits inject_word 4] inject_double \
  rst_n clk \
  [bus_bits credit_valid 4] [bus_bits credit_port 8] \
  scan_en [bus_bits scan_in 4] [bus_bits scan_out 4]]
place_row_pins $south south $centre

fix_pins
