// Reorder parity injection
module lbs_reorder_inject
  import lbs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           arm,
  input  logic                           disarm,
  input  logic [3:0]                     word,
  input  logic                           double,
  input  logic                           consume,
  output logic                           pending,
  output logic [REORDER_PARITY_BITS-1:0] mask
);

  logic       armed;
  logic [3:0] armed_word;
  logic       armed_double;

  // Arm, disarm, or spend on the next written cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end else if (disarm || consume) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      armed_word <= word;
      armed_double <= double;
    end
  end

  assign pending = armed;

  // Decode the damaged parity bits
  // A double injection at the sideband word wraps to data word 0.
  for (genvar k = 0; k < REORDER_PARITY_BITS; k++) begin : g_mask
    localparam logic [3:0] THIS_WORD = 4'(k);
    localparam logic [3:0] PREVIOUS_WORD = 4'((k + REORDER_PARITY_BITS - 1) % REORDER_PARITY_BITS);
    assign mask[k] = armed && (armed_word == THIS_WORD || (armed_double && armed_word == PREVIOUS_WORD));
  end

endmodule
