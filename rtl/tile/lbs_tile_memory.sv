// Tile cell memory
module lbs_tile_memory
  import lbs_pkg::*;
(
  input  logic                      clk,
  input  logic                      enable,
  input  logic                      write,
  input  logic [7:0]                address,
  input  logic [TILE_WORD_BITS-1:0] write_data,
  output logic [TILE_WORD_BITS-1:0] read_data
);

  // Address the five SRAMs together, one 128-bit slice each
  for (genvar m = 0; m < TILE_SRAMS; m++) begin : g_sram
    lbs_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (enable),
      .write_enable (write),
      .address      (address),
      .write_data   (write_data[m * 128 +: 128]),
      .read_data    (read_data[m * 128 +: 128])
    );
  end

endmodule
