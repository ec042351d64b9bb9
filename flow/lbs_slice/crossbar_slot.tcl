# lbs_slice slot counter of the second crossbar

# The second crossbar's slot register selects the rotation of every read-lane bit (about 1,150
# multiplexers along the 244 um of its channel). Left to the placer, it stood by the channel's
# south end, and its select tree ran as one chain of seven buffers north along the channel
# (-60.7 ps at placement into the reorder unit's rx pins). Its four flops (the unit's reset
# stage, phase and slot) stand in the middle of the channel, so that the tree spreads both ways.
source $::env(FLOW_DIR)/scripts/units.tcl
source $::env(LEVEL_DIR)/partitions.tcl

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match "u_xbar_out.u_slot.*" [string map {\\ {}} [$inst getName]]] && [[$inst getMaster] isSequential]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 4} {
  utl::error FLW 779 "Found [llength $flops] flops in the second crossbar's slot counter, not 4."
}

# The channel between the last tile and the reorder unit
lassign [crossbar_channel $block] west east
set middle_y [expr {[um $::env(PARTITION_ORIGIN_Y)] + [um 122]}]

# Four rows from the middle up, each flop centred in the channel
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $west + ($east - $west) / 2 && [$box xMax] >= $west + ($east - $west) / 2 && [$box yMin] >= $middle_y} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 3] {lindex $entry 1}]
if {[llength $rows] < 4} {
  utl::error FLW 781 "The second crossbar's channel has [llength $rows] rows above its middle."
}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
  set row [lindex $rows $index]
  set site [[$row getSite] getWidth]
  set x [expr {($west + $east) / 2 - [[$inst getMaster] getWidth] / 2}]
  set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "Second crossbar's slot counter: 4 flops at x %.3f um, from y %.3f um" \
  [dbu_to_um [expr {($west + $east) / 2}]] [dbu_to_um [[[lindex $rows 0] getBBox] yMin]]]
