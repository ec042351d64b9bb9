# lbs_slice partition placement

source $::env(FLOW_DIR)/scripts/macros.tcl
set y $::env(PARTITION_ORIGIN_Y)
set x $::env(WEST_REGION_UM)

# Tiles west to east in the order of tile_id, 8 um apart for the lane jogs
foreach tile [find_instances lbs_tile] {
  put_macro $tile $x $y R0
  set x [expr {$x + [lindex [master_size $tile] 0] + $::env(TILE_CHANNEL_UM)}]
}

# The reorder unit follows the second crossbar's channel, rounded down to a site so that
# the channel stays within its width
set x [dbu_to_um [[[lindex [find_instances lbs_tile] end] getBBox] xMax]]
set x [expr {floor(($x + $::env(CROSSBAR_CHANNEL_UM)) / 0.054 + 1e-6) * 0.054}]
put_macro [lindex [find_instances lbs_reorder] 0] $x $y R0
source $::env(LEVEL_DIR)/channels.tcl
