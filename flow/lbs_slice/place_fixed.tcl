# lbs_slice cells that the floorplan places before global placement: the descriptor stages and
# the credit station and the second crossbar's slot counter
source $::env(LEVEL_DIR)/desc_stages.tcl
source $::env(LEVEL_DIR)/credit_station.tcl
source $::env(LEVEL_DIR)/crossbar_slot.tcl
