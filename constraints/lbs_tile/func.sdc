# lbs_tile functional mode

# Core clock
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# Functional mode holds scan_en low, and shift mode times the shift paths. The flow reads this
# file with FLOW_SCAN_FREE set, which leaves scan_en free, so that the flow also builds the
# scan enable tree and repairs hold on the shift paths.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model is typical only, so it gets twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Pick one lane out of an interleaved lane bus
proc lane_ports {bus lanes lane} {
  set names {}
  for {set bit 0} {$bit < 289} {incr bit} {
    lappend names "${bus}\[[expr {$lanes * $bit + $lane}]\]"
  }
  return [get_ports $names]
}

# Write lanes
# Lane 0 is registered here and arrives latest at tile 3, after three feedthroughs.
# Lanes 1 to 3 leave 120 ps for the feedthrough to wr_out lanes 0 to 2.
set_input_delay {*}$outside -max 600 [lane_ports wr_in 4 0]
set_input_delay {*}$outside -max 460 [lane_ports wr_in 4 1]
set_input_delay {*}$outside -max 320 [lane_ports wr_in 4 2]
set_input_delay {*}$outside -max 180 [lane_ports wr_in 4 3]
set_input_delay {*}$outside -min 0 [get_ports wr_in*]
set_output_delay {*}$outside -max 335 [lane_ports wr_out 3 0]
set_output_delay {*}$outside -max 475 [lane_ports wr_out 3 1]
set_output_delay {*}$outside -max 615 [lane_ports wr_out 3 2]
set_output_delay {*}$outside -min 0 [get_ports wr_out*]

# Read lanes
# Lane 3 is this tile's registered read data, and tile 0 drives it through three feedthroughs.
set_input_delay {*}$outside -max 480 [lane_ports rd_in 3 0]
set_input_delay {*}$outside -max 340 [lane_ports rd_in 3 1]
set_input_delay {*}$outside -max 200 [lane_ports rd_in 3 2]
set_input_delay {*}$outside -min 0 [get_ports rd_in*]
set_output_delay {*}$outside -max 315 [lane_ports rd_out 4 0]
set_output_delay {*}$outside -max 455 [lane_ports rd_out 4 1]
set_output_delay {*}$outside -max 595 [lane_ports rd_out 4 2]
set_output_delay {*}$outside -max 735 [lane_ports rd_out 4 3]
set_output_delay {*}$outside -min 0 [get_ports rd_out*]

# Occupancy to the ingress ports
set_output_delay {*}$outside -max 735 [get_ports occupancy*]
set_output_delay {*}$outside -min 0 [get_ports occupancy*]

# Configuration unit
set_input_delay {*}$outside -max 500 [get_ports {inject_arm inject_double inject_disarm inject_word* inject_bit*}]
set_input_delay {*}$outside -min 0 [get_ports {inject_arm inject_double inject_disarm inject_word* inject_bit*}]
set_output_delay {*}$outside -max 700 [get_ports {inject_pending event_*}]
set_output_delay {*}$outside -min 0 [get_ports {inject_pending event_*}]

# Reset, position and scan
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -max 470 [get_ports tile_id*]
set_input_delay {*}$outside -max 530 [get_ports scan_in*]
# Outside test, scan_en is static, and the flow times its tree from the clock edge.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
} else {
  set_input_delay {*}$outside -max 530 [get_ports scan_en]
}
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_id* scan_en scan_in*}]
set_output_delay {*}$outside -max 530 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
