# Cells off the partitions, without setup repair

# Used by the layout trial variant of the top, which reaches routing without timing repair.
source $::env(LEVEL_DIR)/off_partitions.tcl
move_off_partitions
