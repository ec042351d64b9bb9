# Setup repair after placement, with the cells kept off the partitions

source $::env(LEVEL_DIR)/off_partitions.tcl
move_off_partitions
source $::env(FLOW_DIR)/scripts/repair_setup.tcl
move_off_partitions
estimate_parasitics -placement
report_wns
