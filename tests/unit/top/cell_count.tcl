# Cell count of the top's own logic
yosys -import

# Declare the kit cell and both partitions as black boxes
set stubs [open build/unit_top/partition_stubs.v w]
puts $stubs "(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule"
puts $stubs "(* blackbox *) module lbs_tile (input clk, input rst_n, input \[1:0\] tile_id, input \[1155:0\] wr_in, output \[866:0\] wr_out, input \[866:0\] rd_in, output \[1155:0\] rd_out, output \[27:0\] occupancy, input inject_arm, input inject_double, input inject_disarm, input \[3:0\] inject_word, input \[6:0\] inject_bit, output inject_pending, output event_corrected, output event_uncorrected, output event_fatal, input scan_en, input \[1:0\] scan_in, output \[1:0\] scan_out); endmodule"
puts $stubs "(* blackbox *) module lbs_reorder (input clk, input rst_n, input \[1155:0\] rx, output \[3:0\] eg_valid, input \[3:0\] eg_ready, output \[3:0\] eg_last, output \[3:0\] eg_err, output \[1023:0\] eg_data, output \[127:0\] eg_side, output \[3:0\] credit_valid, output \[7:0\] credit_port, input \[3:0\] inject_arm, input \[3:0\] inject_disarm, input \[3:0\] inject_word, input inject_double, output \[3:0\] inject_pending, output \[3:0\] event_parity, input scan_en, input \[3:0\] scan_in, output \[3:0\] scan_out); endmodule"
close $stubs
read_verilog -lib build/unit_top/partition_stubs.v

# Read and synthesize the top
set sources [concat rtl/lbs_pkg.sv rtl/lbs_clock_gate.sv [lsort [glob rtl/top/*.sv]] rtl/lbs_slice.sv]
read_slang -D SYNTHESIS {*}$sources --top lbs_slice
synth -top lbs_slice -flatten
tee -o build/unit_top/cell_count_generic.txt stat

# Map to the RVT cells at SS for a first ASAP7 figure
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
dfflibmap -liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set libs {}
foreach group {AO OA SIMPLE INVBUF} {
  lappend libs -liberty [lindex [glob $lib/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz] 0]
}
abc {*}$libs -liberty $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
opt_clean
tee -o build/unit_top/cell_count_asap7.txt stat
