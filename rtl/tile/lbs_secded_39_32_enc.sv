// SEC-DED (39,32) encoder
module lbs_secded_39_32_enc
  import lbs_pkg::*;
(
  input  logic [31:0] data,
  output logic [6:0] check
);

  // Collect the check matrix rows
  function automatic logic [6:0][31:0] row_masks();
    logic [6:0][31:0] rows;
    for (int row = 0; row < 7; row++) begin
      for (int column = 0; column < 32; column++) begin
        rows[row][column] = CODE39_COLUMN[column][row];
      end
    end
    return rows;
  endfunction

  localparam logic [6:0][31:0] ROW = row_masks();

  // Form the check bits
  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(data & ROW[row]);
    end
  end

endmodule
