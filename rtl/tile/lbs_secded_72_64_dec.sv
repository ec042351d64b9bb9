// SEC-DED (72,64) decoder
module lbs_secded_72_64_dec
  import lbs_pkg::*;
(
  input  logic [71:0] code,
  output logic [63:0] data,
  output logic corrected,
  output logic uncorrectable
);

  logic [7:0] recomputed;
  logic [7:0] syndrome;
  logic [63:0] data_match;

  // Recompute the check bits
  lbs_secded_72_64_enc u_check (
    .data  (code[63:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ code[71:64];

  // Locate a single error
  always_comb begin
    for (int column = 0; column < 64; column++) begin
      data_match[column] = syndrome == CODE72_COLUMNS[8 * column +: 8];
    end
  end

  // Correct only on an exact column match, so a double error leaves the word as stored
  assign data = code[63:0] ^ data_match;

  // Classify by overall parity, which equals the syndrome parity because every column has odd weight
  assign corrected = ^code;
  assign uncorrectable = |syndrome && !corrected;

endmodule
