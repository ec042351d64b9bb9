# Setup repair after legalisation

# Legalisation moves cells off the spots that the first repair timed. Repair again on the
# legal placement and legalise the few cells that change.
source $::env(FLOW_DIR)/scripts/repair_setup.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
