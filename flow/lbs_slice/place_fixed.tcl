# lbs_slice cells that the floorplan places before global placement: the descriptor stages,
# the credit station, the second crossbar's slot counter and the configuration unit's injection stage
source $::env(LEVEL_DIR)/desc_stages.tcl
source $::env(LEVEL_DIR)/credit_station.tcl
source $::env(LEVEL_DIR)/crossbar_slot.tcl
source $::env(LEVEL_DIR)/inject_stage.tcl
