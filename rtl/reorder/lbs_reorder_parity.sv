// Reorder cell parity
module lbs_reorder_parity
  import lbs_pkg::*;
(
  input  logic [2*DATA_BITS-1:0]         data,
  input  logic [SIDE_BITS-1:0]           side,
  output logic [REORDER_PARITY_BITS-1:0] parity
);

  localparam int WORDS = REORDER_PARITY_BITS - 1;
  localparam int WORD_BITS = 2 * DATA_BITS / WORDS;

  // Reduce each 64-bit data word
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    assign parity[w] = ^data[WORD_BITS*w +: WORD_BITS];
  end

  // Reduce the sideband
  assign parity[WORDS] = ^side;

endmodule
