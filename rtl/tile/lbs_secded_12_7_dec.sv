// SEC-DED (12,7) decoder
module lbs_secded_12_7_dec
  import lbs_pkg::*;
(
  input  logic [11:0] code,
  output logic [6:0] data,
  output logic corrected,
  output logic uncorrectable
);

  logic [4:0] recomputed;
  logic [4:0] syndrome;
  logic [6:0] data_match;

  // Recompute the check bits
  lbs_secded_12_7_enc u_check (
    .data  (code[6:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ code[11:7];

  // Locate a single error
  always_comb begin
    for (int column = 0; column < 7; column++) begin
      data_match[column] = syndrome == CODE12_COLUMNS[5 * column +: 5];
    end
  end

  // Correct only on an exact column match, so a double error leaves the word as stored
  assign data = code[6:0] ^ data_match;

  // Classify by overall parity, which equals the syndrome parity because every column has odd weight
  assign corrected = ^code;
  assign uncorrectable = |syndrome && !corrected;

endmodule
