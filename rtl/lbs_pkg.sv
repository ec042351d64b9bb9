// Tonbridge-LBS package
package lbs_pkg;

  // Sizes
  localparam int PORTS = 4;
  localparam int WINDOW = 16;
  localparam int SEQ_BITS = $clog2(2 * WINDOW);
  localparam int DATA_BITS = 256;
  localparam int SIDE_BITS = 32;
  localparam int LANE_BITS = DATA_BITS + SIDE_BITS + 1;
  localparam int VOQ_CELLS = 64;
  localparam int OCC_BITS = 7;

  // Lane word fields
  localparam int LANE_SIDE_LSB = DATA_BITS;
  localparam int LANE_VALID = DATA_BITS + SIDE_BITS;
  localparam int STAMP_SEQ_LSB = 0;
  localparam int STAMP_PORT_LSB = 5;
  localparam int STAMP_ERR = 7;

  // Configuration registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_WINDOW = 16'h0001;
  localparam logic [15:0] REG_QUEUE_LIMIT = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_INJECT = 16'h0004;
  localparam logic [15:0] REG_CORRECTED = 16'h0010;
  localparam logic [15:0] REG_UNCORRECTED = 16'h0014;
  localparam logic [15:0] REG_FATAL = 16'h0018;
  localparam logic [15:0] REG_PARITY = 16'h001C;
  localparam logic [15:0] REG_FRAMING = 16'h0020;
  localparam logic [15:0] REG_CELLS_IN = 16'h0024;
  localparam logic [15:0] REG_CELLS_OUT = 16'h0028;
  localparam logic [31:0] SLICE_ID = 32'h4C42_5331;

  // Configuration opcodes and status
  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd1;
  localparam logic [7:0] STATUS_BAD_VALUE = 8'd2;
  localparam logic [7:0] STATUS_READ_ONLY = 8'd3;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'd4;

  // Tile cell word
  localparam int TILE_SRAMS = 5;
  localparam int TILE_WORD_BITS = 640;
  localparam int TILE_DATA_WORDS = 8;
  localparam int CODE72_BITS = 72;
  localparam int CODE39_BITS = 39;
  localparam int CODE12_BITS = 12;
  localparam int META_BITS = 7;
  localparam int TILE_SIDE_LSB = TILE_DATA_WORDS * CODE72_BITS;
  localparam int TILE_META0_LSB = TILE_SIDE_LSB + CODE39_BITS;
  localparam int TILE_META1_LSB = TILE_META0_LSB + CODE12_BITS;
  localparam int TILE_USED_BITS = TILE_META1_LSB + CODE12_BITS;
  localparam int INJECT_WORD_SIDE = 8;
  localparam int INJECT_WORD_META0 = 9;
  localparam int INJECT_WORD_META1 = 10;
  localparam int INJECT_WORD_META_BOTH = 11;
  localparam int INJECT_WORDS = 11;

  // SEC-DED check matrix columns, column 0 in the low bits
  // Every data column has odd weight: the weight-3 values in ascending order, then 8'h1F rotated for the last eight.
  localparam logic [64*8-1:0] CODE72_COLUMNS = {
    8'h8F, 8'hC7, 8'hE3, 8'hF1, 8'hF8, 8'h7C, 8'h3E, 8'h1F,
    8'hE0, 8'hD0, 8'hC8, 8'hC4, 8'hC2, 8'hC1, 8'hB0, 8'hA8,
    8'hA4, 8'hA2, 8'hA1, 8'h98, 8'h94, 8'h92, 8'h91, 8'h8C,
    8'h8A, 8'h89, 8'h86, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64,
    8'h62, 8'h61, 8'h58, 8'h54, 8'h52, 8'h51, 8'h4C, 8'h4A,
    8'h49, 8'h46, 8'h45, 8'h43, 8'h38, 8'h34, 8'h32, 8'h31,
    8'h2C, 8'h2A, 8'h29, 8'h26, 8'h25, 8'h23, 8'h1C, 8'h1A,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0E, 8'h0D, 8'h0B, 8'h07
  };
  localparam logic [32*7-1:0] CODE39_COLUMNS = {
    7'h62, 7'h61, 7'h58, 7'h54, 7'h52, 7'h51, 7'h4C, 7'h4A,
    7'h49, 7'h46, 7'h45, 7'h43, 7'h38, 7'h34, 7'h32, 7'h31,
    7'h2C, 7'h2A, 7'h29, 7'h26, 7'h25, 7'h23, 7'h1C, 7'h1A,
    7'h19, 7'h16, 7'h15, 7'h13, 7'h0E, 7'h0D, 7'h0B, 7'h07
  };
  localparam logic [7*5-1:0] CODE12_COLUMNS = {
    5'h16, 5'h15, 5'h13, 5'h0E, 5'h0D, 5'h0B, 5'h07
  };

  // Reorder unit
  localparam int REORDER_SLOT_BITS = 4;
  localparam int REORDER_ADDRESS_BITS = 6;
  localparam int REORDER_RAM_SIDE_BITS = 28;
  localparam int REORDER_PARITY_BITS = 9;

endpackage
