# lbs_reorder functional mode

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

# The SRAM models are typical only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Read lanes from the second crossbar
# Tile 0 drives the latest of them, through three feedthroughs and the crossbar.
set_input_delay {*}$outside -max 700 [get_ports rx*]
set_input_delay {*}$outside -min 0 [get_ports rx*]

# Egress links
# The egress ports, and the egress 0 merge ahead of port 0, lie in the east strip.
set_output_delay {*}$outside -max 500 [get_ports {eg_valid* eg_last* eg_err* eg_data* eg_side*}]
set_output_delay {*}$outside -min 0 [get_ports {eg_valid* eg_last* eg_err* eg_data* eg_side*}]
set_input_delay {*}$outside -max 530 [get_ports eg_ready*]
set_input_delay {*}$outside -min 0 [get_ports eg_ready*]

# Credits to the south-strip station
# Their pins stand on the south edge, up to 240 um from output 0's band, so they keep 315 ps here.
set_output_delay {*}$outside -max 600 [get_ports credit_*]
set_output_delay {*}$outside -min 0 [get_ports credit_*]

# Configuration unit
set_input_delay {*}$outside -max 500 [get_ports {inject_arm* inject_disarm* inject_word* inject_double}]
set_input_delay {*}$outside -min 0 [get_ports {inject_arm* inject_disarm* inject_word* inject_double}]
set_output_delay {*}$outside -max 700 [get_ports {inject_pending* event_parity*}]
set_output_delay {*}$outside -min 0 [get_ports {inject_pending* event_parity*}]

# Reset and scan
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -max 530 [get_ports scan_in*]
# Outside test, scan_en is static, and the flow times its tree from the clock edge.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
} else {
  set_input_delay {*}$outside -max 530 [get_ports scan_en]
}
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 530 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
