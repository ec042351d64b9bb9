# lbs_slice functional mode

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

# Loads
set_load 4 [get_ports ig*_ready]
set_load 20 [get_ports {eg*_valid eg*_last eg*_err eg*_data* eg*_side* eg0_config}]
set_load 10 [get_ports desc_out*]
set_load 5 [get_ports scan_out*]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ingress, from the packet processor that abuts the west edge
set inputs [get_ports {ig*_valid ig*_last ig*_data* ig*_side*}]
set_input_delay {*}$outside -max 380 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 380 [get_ports ig*_ready]
set_output_delay {*}$outside -min 0 [get_ports ig*_ready]

# Egress, to the traffic manager farther east
set outputs [get_ports {eg*_valid eg*_last eg*_err eg*_data* eg*_side* eg0_config}]
set_output_delay {*}$outside -max 470 $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$outside -max 470 [get_ports eg*_ready]
set_input_delay {*}$outside -min 0 [get_ports eg*_ready]

# Descriptor bus, north to south
set_input_delay {*}$outside -max 420 [get_ports desc_in*]
set_input_delay {*}$outside -min 0 [get_ports desc_in*]
set_output_delay {*}$outside -max 420 [get_ports desc_out*]
set_output_delay {*}$outside -min 0 [get_ports desc_out*]

# Reset and scan
set_input_delay {*}$outside -max 470 [get_ports {rst_n scan_in*}]
# Outside test, scan_en is static, and the flow times its tree from the clock edge.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
} else {
  set_input_delay {*}$outside -max 470 [get_ports scan_en]
}
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
