// Four-state reset testbench of the slice
`timescale 1ps/1ps
module lbs_slice_four_state_tb;

  localparam int PERIOD = 943;
  localparam int HIGH = 472;
  localparam int SAMPLE = 400;
  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 50;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Idle inputs
  logic [3:0]   ig_valid = '0;
  logic [3:0]   ig_last = '0;
  logic [255:0] ig_data = '0;
  logic [31:0]  ig_side = '0;
  logic [3:0]   eg_ready = '1;
  logic [511:0] desc_in = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  // Control outputs
  wire          ig0_ready;
  wire          ig1_ready;
  wire          ig2_ready;
  wire          ig3_ready;
  wire          eg0_valid;
  wire          eg1_valid;
  wire          eg2_valid;
  wire          eg3_valid;
  wire          eg0_last;
  wire          eg1_last;
  wire          eg2_last;
  wire          eg3_last;
  wire          eg0_err;
  wire          eg1_err;
  wire          eg2_err;
  wire          eg3_err;
  wire          eg0_config;
  wire [511:0]  desc_out;
  wire [15:0]   scan_out;

  lbs_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ig0_valid  (ig_valid[0]),
    .ig0_ready  (ig0_ready),
    .ig0_last   (ig_last[0]),
    .ig0_data   (ig_data),
    .ig0_side   (ig_side),
    .ig1_valid  (ig_valid[1]),
    .ig1_ready  (ig1_ready),
    .ig1_last   (ig_last[1]),
    .ig1_data   (ig_data),
    .ig1_side   (ig_side),
    .ig2_valid  (ig_valid[2]),
    .ig2_ready  (ig2_ready),
    .ig2_last   (ig_last[2]),
    .ig2_data   (ig_data),
    .ig2_side   (ig_side),
    .ig3_valid  (ig_valid[3]),
    .ig3_ready  (ig3_ready),
    .ig3_last   (ig_last[3]),
    .ig3_data   (ig_data),
    .ig3_side   (ig_side),
    .eg0_valid  (eg0_valid),
    .eg0_ready  (eg_ready[0]),
    .eg0_last   (eg0_last),
    .eg0_err    (eg0_err),
    .eg0_data   (),
    .eg0_side   (),
    .eg0_config (eg0_config),
    .eg1_valid  (eg1_valid),
    .eg1_ready  (eg_ready[1]),
    .eg1_last   (eg1_last),
    .eg1_err    (eg1_err),
    .eg1_data   (),
    .eg1_side   (),
    .eg2_valid  (eg2_valid),
    .eg2_ready  (eg_ready[2]),
    .eg2_last   (eg2_last),
    .eg2_err    (eg2_err),
    .eg2_data   (),
    .eg2_side   (),
    .eg3_valid  (eg3_valid),
    .eg3_ready  (eg_ready[3]),
    .eg3_last   (eg3_last),
    .eg3_err    (eg3_err),
    .eg3_data   (),
    .eg3_side   (),
    .desc_in    (desc_in),
    .desc_out   (desc_out)
  );

  integer log;
  integer cycle_now = -1;

  // Write one cycle's control outputs, one port a line
  task automatic record(input integer cycle);
    $fdisplay(log, "%0d rst_n %b", cycle, rst_n);
    $fdisplay(log, "%0d ig0_ready %b", cycle, ig0_ready);
    $fdisplay(log, "%0d ig1_ready %b", cycle, ig1_ready);
    $fdisplay(log, "%0d ig2_ready %b", cycle, ig2_ready);
    $fdisplay(log, "%0d ig3_ready %b", cycle, ig3_ready);
    $fdisplay(log, "%0d eg0_valid %b", cycle, eg0_valid);
    $fdisplay(log, "%0d eg1_valid %b", cycle, eg1_valid);
    $fdisplay(log, "%0d eg2_valid %b", cycle, eg2_valid);
    $fdisplay(log, "%0d eg3_valid %b", cycle, eg3_valid);
    $fdisplay(log, "%0d eg0_last %b", cycle, eg0_last);
    $fdisplay(log, "%0d eg1_last %b", cycle, eg1_last);
    $fdisplay(log, "%0d eg2_last %b", cycle, eg2_last);
    $fdisplay(log, "%0d eg3_last %b", cycle, eg3_last);
    $fdisplay(log, "%0d eg0_err %b", cycle, eg0_err);
    $fdisplay(log, "%0d eg1_err %b", cycle, eg1_err);
    $fdisplay(log, "%0d eg2_err %b", cycle, eg2_err);
    $fdisplay(log, "%0d eg3_err %b", cycle, eg3_err);
    $fdisplay(log, "%0d eg0_config %b", cycle, eg0_config);
    $fdisplay(log, "%0d desc_out %b", cycle, desc_out);
    $fdisplay(log, "%0d scan_out %b", cycle, scan_out);
  endtask

  // Hold reset, release it and record every cycle
  // Inputs change at the falling edge, and the outputs after rising edge n are recorded as cycle n, 400 ps after it.
  // rst_n is recorded as rising edge n saw it.
  initial begin
    log = $fopen("outputs.log", "w");
    for (integer cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      cycle_now = cycle;
      rst_n = (cycle >= RESET_CYCLES);
      #(PERIOD - HIGH) clk = 1'b1;
      #(SAMPLE) record(cycle);
      #(HIGH - SAMPLE) clk = 1'b0;
      if (cycle % 10 == 9) begin
        $display("four_state_tb: cycle %0d", cycle);
      end
    end
    $fdisplay(log, "end %0d", RESET_CYCLES + RUN_CYCLES);
    $fclose(log);
    $finish;
  end

endmodule
