# Generic cell count of lbs_tile
yosys -import

# Declare the kit cells as black boxes
set stubs [open build/unit_tile/kit_stubs.v w]
puts $stubs "(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule"
puts $stubs "(* blackbox *) module fakeram_256x128 (output \[127:0\] rd_out, input \[7:0\] addr_in, input we_in, input \[127:0\] wd_in, input clk, input ce_in); endmodule"
close $stubs
read_verilog -lib build/unit_tile/kit_stubs.v

# Read and synthesize the tile
set sources [concat rtl/lbs_pkg.sv rtl/lbs_clock_gate.sv rtl/lbs_sram_256x128.sv [lsort [glob rtl/tile/*.sv]] rtl/lbs_tile.sv]
read_slang -D SYNTHESIS {*}$sources --top lbs_tile
synth -top lbs_tile -flatten
