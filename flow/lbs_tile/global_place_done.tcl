# lbs_tile after global placement

# Move the write lane registers into their region, then place the rest again around them
# The global placer does not read regions. The registers that it left outside move to the
# region's nearest edge and stay there while a second global placement, from the first one's
# places, moves the logic that they drive after them; the detailed placer then spreads them
# inside. Left where the first placement had it, that logic drew their nets back across the
# south SRAM row, and global routing overflowed at the top of the south channel.
set block [ord::get_db_block]
set region [$block findRegion write_lane_registers]
set box [lindex [$region getBoundaries] 0]
set moved 0
foreach inst [$region getRegionInsts] {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
  set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
  if {$inside_x != $x || $inside_y != $y} {
    $inst setLocation $inside_x $inside_y
    incr moved
  }
  $inst setPlacementStatus FIRM
}
puts "Write lane registers: $moved moved into their region"
global_placement -skip_initial_place -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
foreach inst [$region getRegionInsts] {
  $inst setPlacementStatus PLACED
}

source $::env(FLOW_DIR)/scripts/global_place_done.tcl
