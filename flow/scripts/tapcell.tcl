# Well taps and end caps

# Cut the rows under each channel keep-out, so that no tap or end cap stands in a channel.
# Row pieces too short to hold a tap are dropped.
set block [ord::get_db_block]
set shortest [expr {round($::env(SHORT_ROW_UM) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set keep_out [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$keep_out yMin] || [$box yMin] >= [$keep_out yMax]} {
      continue
    }
    if {[$box xMax] <= [$keep_out xMin] || [$box xMin] >= [$keep_out xMax]} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set pieces [list [list [$box xMin] [$keep_out xMin]] [list [$keep_out xMax] [$box xMax]]]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece left right
      set left [expr {[$box xMin] + (($left - [$box xMin] + $width - 1) / $width) * $width}]
      set count [expr {($right - $left) / $width}]
      if {$count * $width >= $shortest} {
        odb::dbRow_create $block ${name}_$index $site $left [$box yMin] $orient HORIZONTAL $count $width
      }
      incr index
    }
  }
}

# Cut the rows around the macros, drop pieces too short to hold a tap, and insert the taps
puts "Cutting rows: halo $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um, shortest row $::env(SHORT_ROW_UM) um"
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(SHORT_ROW_UM)
