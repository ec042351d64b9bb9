// Tile cell decoder
module lbs_tile_decoder
  import lbs_pkg::*;
(
  input  logic [4*CODE72_BITS-1:0] data_code,
  input  logic [CODE39_BITS-1:0]   side_code,
  input  logic [CODE12_BITS-1:0]   meta0_code,
  input  logic [CODE12_BITS-1:0]   meta1_code,
  output logic [DATA_BITS-1:0]     data,
  output logic                     data_corrected,
  output logic                     data_uncorrectable,
  output logic [SIDE_BITS-1:0]     side,
  output logic                     side_corrected,
  output logic                     side_uncorrectable,
  output logic [META_BITS-1:0]     stamp,
  output logic                     meta_corrected,
  output logic                     meta_error,
  output logic                     meta_fatal
);

  logic [3:0]           word_corrected;
  logic [3:0]           word_uncorrectable;
  logic [META_BITS-1:0] meta0;
  logic [META_BITS-1:0] meta1;
  logic                 meta0_corrected;
  logic                 meta1_corrected;
  logic                 meta0_uncorrectable;
  logic                 meta1_uncorrectable;

  // Correct one beat of data words
  for (genvar w = 0; w < 4; w++) begin : g_data
    lbs_secded_72_64_dec u_decode (
      .code          (data_code[w * CODE72_BITS +: CODE72_BITS]),
      .data          (data[w * 64 +: 64]),
      .corrected     (word_corrected[w]),
      .uncorrectable (word_uncorrectable[w])
    );
  end

  assign data_corrected = |word_corrected;
  assign data_uncorrectable = |word_uncorrectable;

  // Correct the sideband
  lbs_secded_39_32_dec u_side (
    .code          (side_code),
    .data          (side),
    .corrected     (side_corrected),
    .uncorrectable (side_uncorrectable)
  );

  // Correct both metadata copies and take the first good one
  lbs_secded_12_7_dec u_meta0 (
    .code          (meta0_code),
    .data          (meta0),
    .corrected     (meta0_corrected),
    .uncorrectable (meta0_uncorrectable)
  );

  lbs_secded_12_7_dec u_meta1 (
    .code          (meta1_code),
    .data          (meta1),
    .corrected     (meta1_corrected),
    .uncorrectable (meta1_uncorrectable)
  );

  assign stamp = meta0_uncorrectable ? meta1 : meta0;
  assign meta_corrected = meta0_corrected || meta1_corrected;
  assign meta_error = meta0_uncorrectable != meta1_uncorrectable;
  assign meta_fatal = meta0_uncorrectable && meta1_uncorrectable;

endmodule
