# Global-route trial of a placed stage

# Routes the placed database without a clock tree, to see where the routing overflows
# before the later stages spend time on it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source $::env(FASTROUTE_TCL)
set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_congestion.rpt
global_route -allow_congestion -congestion_report_file $report -verbose
puts "Congestion report: $report"
