// SEC-DED (12,7) encoder
module lbs_secded_12_7_enc
  import lbs_pkg::*;
(
  input  logic [6:0] data,
  output logic [4:0] check
);

  logic [6:0] row_mask;

  // Form each check bit over the data bits of its matrix row
  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 7; column++) begin
        row_mask[column] = CODE12_COLUMNS[5 * column + row];
      end
      check[row] = ^(data & row_mask);
    end
  end

endmodule
