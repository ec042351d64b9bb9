# Supply check

# Stop the flow on any supply shape, macro or tap that the grid leaves unconnected.
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/2_4_grid_$net.rpt
}
