// Tile error injection
module lbs_tile_inject
  import lbs_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      arm,
  input  logic                      disarm,
  input  logic                      double_bit,
  input  logic [3:0]                word,
  input  logic [6:0]                bit_index,
  input  logic                      apply,
  output logic                      pending,
  output logic [TILE_USED_BITS-1:0] damage
);

  logic [CODE72_BITS-1:0]  first;
  logic [CODE72_BITS-1:0]  bit_mask;
  logic                    side_zero;
  logic                    meta_zero;
  logic [INJECT_WORDS-1:0] word_select;

  // Decode the damaged bit
  always_comb begin
    for (int position = 0; position < CODE72_BITS; position++) begin
      first[position] = bit_index == 7'(position);
    end
  end

  // Hold one injection until the next SRAM write
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      word_select <= '0;
    end else if (arm) begin
      pending <= 1'b1;
      for (int index = 0; index < INJECT_WORDS; index++) begin
        word_select[index] <= word == 4'(index);
      end
      if (word == 4'(INJECT_WORD_META_BOTH)) begin
        word_select[INJECT_WORD_META0] <= 1'b1;
        word_select[INJECT_WORD_META1] <= 1'b1;
      end
    end else if (disarm || apply) begin
      pending <= 1'b0;
      word_select <= '0;
    end
  end

  // Add the next bit of a double, which wraps to bit 0 at the end of each word width
  // The mask is a load-enable register, not a clock gate, because arm comes late from its pin and a waiting
  // injection must keep its mask until arm.
  always_ff @(posedge clk) begin
    if (arm) begin
      bit_mask <= first | ({CODE72_BITS{double_bit}} & {first[CODE72_BITS-2:0], first[CODE72_BITS-1]});
      side_zero <= first[0] || (double_bit && first[CODE39_BITS-1]);
      meta_zero <= first[0] || (double_bit && first[CODE12_BITS-1]);
    end
  end

  // Spread the mask over the code words of the cell
  for (genvar w = 0; w < TILE_DATA_WORDS; w++) begin : g_data
    assign damage[w * CODE72_BITS +: CODE72_BITS] = bit_mask & {CODE72_BITS{word_select[w]}};
  end

  assign damage[TILE_SIDE_LSB +: CODE39_BITS] = {bit_mask[CODE39_BITS-1:1], side_zero} & {CODE39_BITS{word_select[INJECT_WORD_SIDE]}};
  assign damage[TILE_META0_LSB +: CODE12_BITS] = {bit_mask[CODE12_BITS-1:1], meta_zero} & {CODE12_BITS{word_select[INJECT_WORD_META0]}};
  assign damage[TILE_META1_LSB +: CODE12_BITS] = {bit_mask[CODE12_BITS-1:1], meta_zero} & {CODE12_BITS{word_select[INJECT_WORD_META1]}};

endmodule
