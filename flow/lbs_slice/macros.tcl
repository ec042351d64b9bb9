# lbs_slice partition placement

source $::env(FLOW_DIR)/scripts/macros.tcl
set y $::env(PARTITION_ORIGIN_Y)
set x $::env(WEST_REGION_UM)

# The partitions' pins stand on their own M4, M5 and M6 tracks, so each partition is placed on
# the grid that holds every track pitch and the site and row (0.432 um in x, 8.64 um in y).
set x_step 0.432
set y_step 8.64

# Tiles west to east in the order of tile_id, at least 8 um apart for the lane jogs
foreach tile [find_instances lbs_tile] {
  put_macro $tile $x $y R0 $x_step $y_step
  set x [snap_up [expr {$x + [lindex [master_size $tile] 0] + $::env(TILE_CHANNEL_UM)}] $x_step]
}

# The reorder unit follows the second crossbar's channel, rounded down to the grid so that
# the channel stays within its width
set x [dbu_to_um [[[lindex [find_instances lbs_tile] end] getBBox] xMax]]
set x [expr {floor(($x + $::env(CROSSBAR_CHANNEL_UM)) / $x_step + 1e-6) * $x_step}]
put_macro [lindex [find_instances lbs_reorder] 0] $x $y R0 $x_step $y_step
source $::env(LEVEL_DIR)/channels.tcl
source $::env(LEVEL_DIR)/scan_pins.tcl
