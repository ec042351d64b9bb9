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

endpackage
