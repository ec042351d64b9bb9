// Reorder input registers
module lbs_reorder_input
  import lbs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         phase,
  input  logic                         scan_en,
  input  logic [LANE_BITS-1:0]         lane,
  output logic                         write_valid,
  output logic [DATA_BITS-1:0]         first_data,
  output logic [SIDE_BITS-1:0]         first_side,
  output logic [DATA_BITS-1:0]         second_data,
  output logic [1:0]                   source,
  output logic [SEQ_BITS-1:0]          sequence_number,
  output logic [REORDER_SLOT_BITS-1:0] slot,
  output logic                         tile_err
);

  localparam logic [SEQ_BITS-1:0] WINDOW_COUNT = SEQ_BITS'(WINDOW);
  localparam logic [REORDER_SLOT_BITS-1:0] WINDOW_LOW = REORDER_SLOT_BITS'(WINDOW);

  logic                         lane_valid;
  logic                         first_clk;
  logic                         second_clk;
  logic [STAMP_ERR:0]           stamp;
  logic [REORDER_SLOT_BITS-1:0] wrapped;

  assign lane_valid = lane[LANE_VALID];

  // Capture the first beat
  // Both banks are gated on the phase alone and load in every slot, because the lane valid bit arrives late from
  // the rx pin and the gate's clock is early. The registered write_valid qualifies the cell.
  lbs_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (!phase),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= lane[DATA_BITS-1:0];
    first_side <= lane[LANE_SIDE_LSB +: SIDE_BITS];
  end

  // Capture the second beat and its stamp
  lbs_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= lane[DATA_BITS-1:0];
    stamp <= lane[LANE_SIDE_LSB +: STAMP_ERR + 1];
  end

  // Write in the cycle after the second beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= lane_valid && phase;
    end
  end

  // Split the stamp
  assign sequence_number = stamp[STAMP_SEQ_LSB +: SEQ_BITS];
  assign source = stamp[STAMP_PORT_LSB +: 2];
  assign tile_err = stamp[STAMP_ERR];

  // Reduce the sequence number modulo the window
  assign wrapped = sequence_number[REORDER_SLOT_BITS-1:0] - WINDOW_LOW;
  assign slot = (sequence_number >= WINDOW_COUNT) ? wrapped : sequence_number[REORDER_SLOT_BITS-1:0];

endmodule
