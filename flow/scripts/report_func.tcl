# Timing of a stage in functional mode, as sign-off times it
#
# The flow reads the SDC with FLOW_SCAN_FREE set, which leaves scan_en free and times the scan
# paths and scan_out at the functional clock. Sign-off's functional mode holds scan_en low. This
# report reads the SDC again without FLOW_SCAN_FREE, so that scan_en is held low, and reports
# setup at the slow corner and hold at the fast one with estimated parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(SDC_FILE)
# Estimate the tree's wires as the flow does (pre_cts.tcl): with the platform's clock wire
# resistance the top's region arrivals spread by 200 ps where the flow's own estimate gave 40.
if {$::env(REPORT_STAGE) ne "3_place"} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
puts "\nSetup, functional mode"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
puts "\nHold, functional mode"
report_worst_slack -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -digits 1
