# Timing repair after the clock tree

# Port budgets count from the mean clock arrival at the registers, which exists only now.
# Read the constraints again with the tree marked built, then repair setup and hold.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
