# lbs_slice partition placement

source $::env(FLOW_DIR)/scripts/macros.tcl
set y $::env(PARTITION_ORIGIN_Y)
set x $::env(WEST_REGION_UM)

# Tiles west to east in the order of tile_id, 8 um apart for the lane jogs
foreach tile [find_instances lbs_tile] {
  put_macro $tile $x $y R0
  set x [expr {$x + [lindex [master_size $tile] 0] + $::env(TILE_CHANNEL_UM)}]
}

# The reorder unit follows the second crossbar's channel
set x [expr {$x - $::env(TILE_CHANNEL_UM) + $::env(CROSSBAR_CHANNEL_UM)}]
put_macro [lindex [find_instances lbs_reorder] 0] $x $y R0
