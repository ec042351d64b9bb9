# lbs_tile setup repair after placement

# Put the configuration inputs' port buffers by their pins
# The placer put them by their loads in the middle band, up to 115 um from their pins on the
# south edge, so the top's driver drove that wire alone (33.6 fF), and setup from inject_bit[1]
# missed by 11.7 ps at SS in the closure trial. Each buffer now drives the wire itself.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match inject_* [$bterm getName]]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 730 "Input [$bterm getName] has [llength $loads] loads, not one port buffer."
  }
  set buffer [[lindex $loads 0] getInst]
  lassign [$bterm getFirstPinLocation] found x y
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  incr moved
}
puts "Configuration inputs: $moved port buffers moved to their pins"

source $::env(FLOW_DIR)/scripts/repair_setup.tcl
