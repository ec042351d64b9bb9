// SEC-DED (12,7) encoder
module lbs_secded_12_7_enc
  import lbs_pkg::*;
(
  input  logic [6:0] data,
  output logic [4:0] check
);

  // Collect the check matrix rows
  function automatic logic [4:0][6:0] row_masks();
    logic [4:0][6:0] rows;
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 7; column++) begin
        rows[row][column] = CODE12_COLUMN[column][row];
      end
    end
    return rows;
  endfunction

  localparam logic [4:0][6:0] ROW = row_masks();

  // Form the check bits
  always_comb begin
    for (int row = 0; row < 5; row++) begin
      check[row] = ^(data & ROW[row]);
    end
  end

endmodule
