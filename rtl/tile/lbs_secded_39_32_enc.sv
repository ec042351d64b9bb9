// SEC-DED (39,32) encoder
module lbs_secded_39_32_enc
  import lbs_pkg::*;
(
  input  logic [31:0] data,
  output logic [6:0] check
);

  logic [31:0] row_mask;

  // Form each check bit over the data bits of its matrix row
  always_comb begin
    for (int row = 0; row < 7; row++) begin
      for (int column = 0; column < 32; column++) begin
        row_mask[column] = CODE39_COLUMNS[7 * column + row];
      end
      check[row] = ^(data & row_mask);
    end
  end

endmodule
