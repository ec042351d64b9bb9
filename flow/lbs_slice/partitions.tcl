# lbs_slice partition geometry

# The x span of the second crossbar's channel, between the last tile and the reorder unit, in
# database units
proc crossbar_channel {block} {
  set west 0
  set east 0
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      lbs_tile {
        set west [expr {max($west, [[$inst getBBox] xMax])}]
      }
      lbs_reorder {
        set east [[$inst getBBox] xMin]
      }
    }
  }
  if {$east <= $west} {
    utl::error FLW 780 "No channel between the tiles and the reorder unit."
  }
  return [list $west $east]
}
