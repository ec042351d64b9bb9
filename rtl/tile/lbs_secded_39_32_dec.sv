// SEC-DED (39,32) decoder
module lbs_secded_39_32_dec
  import lbs_pkg::*;
(
  input  logic [38:0] code,
  output logic [31:0] data,
  output logic corrected,
  output logic uncorrectable
);

  logic [6:0] recomputed;
  logic [6:0] syndrome;
  logic [31:0] data_match;

  // Recompute the check bits
  lbs_secded_39_32_enc u_check (
    .data  (code[31:0]),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ code[38:32];

  // Locate a single error
  always_comb begin
    for (int column = 0; column < 32; column++) begin
      data_match[column] = syndrome == CODE39_COLUMNS[7 * column +: 7];
    end
  end

  // Correct only on an exact column match, so a double error leaves the word as stored
  assign data = code[31:0] ^ data_match;

  // Classify by overall parity, which equals the syndrome parity because every column has odd weight
  assign corrected = ^code;
  assign uncorrectable = |syndrome && !corrected;

endmodule
