# lbs_slice cells that the floorplan places before global placement: the descriptor stages,
# the credit station, the second crossbar's slot counter, the configuration unit's injection stage
# and the tie cells of the tiles' unused lane inputs
source $::env(LEVEL_DIR)/desc_stages.tcl
source $::env(LEVEL_DIR)/credit_station.tcl
source $::env(LEVEL_DIR)/crossbar_slot.tcl
source $::env(LEVEL_DIR)/inject_stage.tcl
source $::env(LEVEL_DIR)/tie_lanes.tcl
