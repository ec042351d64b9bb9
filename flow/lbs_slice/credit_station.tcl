# lbs_slice credit station

# Credits run west in the south strip from the reorder unit's credit pins, which stand in the
# middle of its south edge, to the ingress ports in the west region. Left to the placer, the
# station's flops stood in the west region by ingress port 0, and their data came straight over
# the tiles, where no buffer can stand: a 313 ps stretch of wire, and -29 ps at placement. The
# station's flops stand at the west end of the south strip, in its rows nearest the tiles, so
# that the way in runs along the strip and the way out up the west region, with room for
# buffers all along both. At the middle of the strip, as the plan's first cut has it, the way
# out to port 0 (at the north end of the west region) would cross the tiles.
source $::env(FLOW_DIR)/scripts/units.tcl

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match "u_credit_station.q\\\[*" [string map {\\ {}} [$inst getName]]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 12} {
  utl::error FLW 777 "Found [llength $flops] credit station flops, not 12."
}
set flops [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

# The strip's rows nearest the tiles that reach the west region's edge
set edge [um $::env(WEST_REGION_UM)]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um $::env(PARTITION_ORIGIN_Y)] && [$box xMin] < $edge - [um 10] && [$box xMax] > $edge} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lmap entry [lsort -integer -decreasing -index 0 $rows] {lindex $entry 1}]
if {[llength $rows] < 4} {
  utl::error FLW 778 "The south strip has [llength $rows] rows at the west region's edge."
}

# Cells already placed in those rows (taps)
set rows [lrange $rows 0 3]
set taken {}
foreach row $rows {
  dict set taken [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [lsearch -exact $flops $inst] < 0} {
    set box [$inst getBBox]
    if {[dict exists $taken [$box yMin]]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Four rows of three flops, ending at the west region's edge, stepping west past any cell
# Each flop takes the width of the strongest scan flop, since the resizer may size it up where
# it stands: two of them overlapped after sizing when they stood a site apart.
set site [[[lindex $rows 0] getSite] getWidth]
set widest [[ord::get_db] findMaster SDFHx4_ASAP7_75t_R]
set width [expr {max([[[lindex $flops 0] getMaster] getWidth], [$widest getWidth])}]
set index 0
foreach inst $flops {
  set row [lindex $rows [expr {$index % 4}]]
  set y [[$row getBBox] yMin]
  set x [expr {$edge - ($index / 4 + 1) * ($width + $site)}]
  set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
  while {![span_free [dict get $taken $y] $x [expr {$x + $width}]]} {
    incr x -$site
  }
  dict lappend taken $y [list $x [expr {$x + $width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "Credit station: 12 flops in four rows west of x %.3f um, from y %.3f um" \
  [dbu_to_um $edge] [dbu_to_um [[[lindex $rows 3] getBBox] yMin]]]
