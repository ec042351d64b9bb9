// SEC-DED (72,64) encoder
module lbs_secded_72_64_enc
  import lbs_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0] check
);

  // Collect the check matrix rows
  function automatic logic [7:0][63:0] row_masks();
    logic [7:0][63:0] rows;
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 64; column++) begin
        rows[row][column] = CODE72_COLUMN[column][row];
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][63:0] ROW = row_masks();

  // Form the check bits
  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & ROW[row]);
    end
  end

endmodule
