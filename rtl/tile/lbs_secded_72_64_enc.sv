// SEC-DED (72,64) encoder
module lbs_secded_72_64_enc
  import lbs_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0] check
);

  logic [63:0] row_mask;

  // Form each check bit over the data bits of its matrix row
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 64; column++) begin
        row_mask[column] = CODE72_COLUMNS[8 * column + row];
      end
      check[row] = ^(data & row_mask);
    end
  end

endmodule
