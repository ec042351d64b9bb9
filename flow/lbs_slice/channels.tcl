# lbs_slice channels between the tiles

source $::env(FLOW_DIR)/scripts/units.tcl
set tiles [find_instances lbs_tile]
set reorder [lindex [find_instances lbs_reorder] 0]
set low [dbu_to_um [[$reorder getBBox] yMin]]
set high [dbu_to_um [[$reorder getBBox] yMax]]

# Keep the 8 um channels between the tiles for the lane jogs
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
  create_blockage -region [list [dbu_to_um [[$west getBBox] xMax]] $low [dbu_to_um [[$east getBBox] xMin]] $high]
}
