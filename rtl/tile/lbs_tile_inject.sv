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

  logic [6:0]             width;
  logic [6:0]             next_index;
  logic [CODE72_BITS-1:0] bit_mask_next;
  logic [CODE72_BITS-1:0] bit_mask;
  logic [INJECT_WORDS-1:0] word_select;

  // Find the second bit, wrapped to the width of the chosen word
  always_comb begin
    if (word < 4'(TILE_DATA_WORDS)) begin
      width = 7'(CODE72_BITS);
    end else if (word == 4'(INJECT_WORD_SIDE)) begin
      width = 7'(CODE39_BITS);
    end else begin
      width = 7'(CODE12_BITS);
    end
    next_index = bit_index + 7'd1;
    if (next_index == width) begin
      next_index = '0;
    end
    for (int position = 0; position < CODE72_BITS; position++) begin
      bit_mask_next[position] = bit_index == 7'(position) || (double_bit && next_index == 7'(position));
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
    end else if (disarm || apply) begin
      pending <= 1'b0;
      word_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      bit_mask <= bit_mask_next;
    end
  end

  // Spread the mask over the code words of the cell
  for (genvar w = 0; w < TILE_DATA_WORDS; w++) begin : g_data
    assign damage[w * CODE72_BITS +: CODE72_BITS] = bit_mask & {CODE72_BITS{word_select[w]}};
  end

  assign damage[TILE_SIDE_LSB +: CODE39_BITS] = bit_mask[CODE39_BITS-1:0] & {CODE39_BITS{word_select[INJECT_WORD_SIDE]}};
  assign damage[TILE_META0_LSB +: CODE12_BITS] = bit_mask[CODE12_BITS-1:0] & {CODE12_BITS{word_select[INJECT_WORD_META0]}};
  assign damage[TILE_META1_LSB +: CODE12_BITS] = bit_mask[CODE12_BITS-1:0] & {CODE12_BITS{word_select[INJECT_WORD_META1]}};

endmodule
