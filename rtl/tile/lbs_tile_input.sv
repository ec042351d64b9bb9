// Tile input register
module lbs_tile_input
  import lbs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_BITS-1:0] lane,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 valid,
  output logic [511:0]         data,
  output logic [31:0]          side,
  output logic [META_BITS-1:0] stamp
);

  logic         lane_valid;
  logic         first_clk;
  logic         second_clk;
  logic [255:0] first_data;
  logic [255:0] second_data;

  assign lane_valid = lane[LANE_VALID];

  // Gate each beat bank on the phase alone
  // The lane valid bit arrives late from the wr_in pin and the gate's clock is early, so the banks load in every
  // slot and the registered valid bit qualifies the cell.
  lbs_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (!phase),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  lbs_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // Capture the first beat
  always_ff @(posedge first_clk) begin
    first_data <= lane[DATA_BITS-1:0];
    side <= lane[LANE_SIDE_LSB +: SIDE_BITS];
  end

  // Capture the second beat
  always_ff @(posedge second_clk) begin
    second_data <= lane[DATA_BITS-1:0];
    stamp <= lane[LANE_SIDE_LSB +: META_BITS];
  end

  assign data = {second_data, first_data};

  // Mark a cell from its first beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else if (!phase) begin
      valid <= lane_valid;
    end
  end

`ifndef SYNTHESIS
  // Check that the second beat follows the first
  always @(posedge clk) begin
    if (reset_n && phase) begin
      assert (lane_valid == valid)
        else $error("write lane: second beat valid %0b after first beat valid %0b", lane_valid, valid);
    end
  end
`endif

endmodule
