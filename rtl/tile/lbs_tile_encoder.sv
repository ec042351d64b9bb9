// Tile cell encoder
module lbs_tile_encoder
  import lbs_pkg::*;
(
  input  logic [511:0]              data,
  input  logic [SIDE_BITS-1:0]      side,
  input  logic [META_BITS-1:0]      stamp,
  input  logic [TILE_USED_BITS-1:0] damage,
  output logic [TILE_WORD_BITS-1:0] word
);

  logic [TILE_USED_BITS-1:0] code;
  logic [6:0]                side_check;
  logic [4:0]                meta_check;

  // Encode the data words
  for (genvar w = 0; w < TILE_DATA_WORDS; w++) begin : g_data
    logic [7:0] check;

    lbs_secded_72_64_enc u_encode (
      .data  (data[w * 64 +: 64]),
      .check (check)
    );

    assign code[w * CODE72_BITS +: CODE72_BITS] = {check, data[w * 64 +: 64]};
  end

  // Encode the sideband and both metadata copies
  lbs_secded_39_32_enc u_side (
    .data  (side),
    .check (side_check)
  );

  lbs_secded_12_7_enc u_meta (
    .data  (stamp),
    .check (meta_check)
  );

  assign code[TILE_SIDE_LSB +: CODE39_BITS] = {side_check, side};
  assign code[TILE_META0_LSB +: CODE12_BITS] = {meta_check, stamp};
  assign code[TILE_META1_LSB +: CODE12_BITS] = {meta_check, stamp};

  // Apply an armed injection
  assign word = {1'b0, code ^ damage};

endmodule
