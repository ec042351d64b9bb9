# lbs_slice pins

source $::env(FLOW_DIR)/scripts/lanes.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set height [dbu_to_um [$die yMax]]
set strip $::env(PARTITION_ORIGIN_Y)
set band [expr {($height - 2 * $strip) / 4}]
set ::edge_tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]

# Place pins on M4 tracks, evenly over a span of the west or east edge given in um
proc place_span {names side bottom top} {
  set step [expr {[um [expr {$top - $bottom}]] / double([llength $names])}]
  set y [um $bottom]
  set index 0
  foreach name $names {
    while {[lindex $::edge_tracks $index] < $y} {
      incr index
    }
    place_side_pin $name $side M4 [lindex $::edge_tracks $index]
    incr index
    set y [expr {$y + $step}]
  }
}

# Ingress ports on the west edge and egress ports on the east edge, port 0 north
puts "Placing port pins"
for {set port 0} {$port < 4} {incr port} {
  set top [expr {$height - $strip - $port * $band}]
  set bottom [expr {$top - $band + 1.0}]
  place_span [concat [bus_bits ig${port}_data 256] [bus_bits ig${port}_side 32] \
    ig${port}_valid ig${port}_last ig${port}_ready] west $bottom [expr {$top - 1.0}]
  set egress [concat [bus_bits eg${port}_data 256] [bus_bits eg${port}_side 32] \
    eg${port}_valid eg${port}_last eg${port}_err eg${port}_ready]
  if {$port == 0} {
    lappend egress eg0_config
  }
  place_span $egress east $bottom [expr {$top - 1.0}]
}
place_span rst_n west 2.0 4.0

# The descriptor bus crosses tile 2, in the middle third
set pitch [expr {$::env(TILE_WIDTH_UM) + $::env(TILE_CHANNEL_UM)}]
set centre [expr {$::env(WEST_REGION_UM) + 2 * $pitch + $::env(TILE_WIDTH_UM) / 2}]
place_row_pins [bus_bits desc_in 512] north $centre 3

# The clock enters at the south centre, between the two halves of desc_out
set middle [expr {[dbu_to_um [$die xMax]] / 2}]
set half [expr {256 * 3 * 0.048 / 2}]
place_row_pins clk south $middle
place_row_pins [lrange [bus_bits desc_out 512] 0 255] south [expr {$middle - 1.0 - $half}] 3
place_row_pins [lrange [bus_bits desc_out 512] 256 511] south [expr {$middle + 1.0 + $half}] 3

# Scan enable and the chains of the west region's registers below the west region. The
# partitions' chains and the east column's chain take their pins once the partitions are placed
# (scan_pins.tcl).
set west_chains {}
set east_chain [expr {$::env(SCAN_FIRST_CHAIN) + $::env(SCAN_CHAINS) - 1}]
for {set chain $::env(SCAN_FIRST_CHAIN)} {$chain < $east_chain} {incr chain} {
  lappend west_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row_pins [concat scan_en $west_chains] south [expr {$::env(WEST_REGION_UM) / 2}]

fix_pins
