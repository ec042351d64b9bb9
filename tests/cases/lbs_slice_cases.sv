// Case tables of the slice testbench
`timescale 1ns/1ps
package lbs_slice_cases;

  // Error injection: one row per armed injection, each row's flow carries the cells
  typedef struct packed {
    logic reorder;
    logic [1:0] unit;
    logic [3:0] word;
    logic [6:0] bit_index;
    logic double_error;
    logic [1:0] source;
    logic [1:0] destination;
  } inject_case_t;

  localparam int INJECT_CASE_COUNT = 18;

  // Word 0 bits 31 to 0 and word 4 bits 31 to 0 hold the payload tag, so no case damages them
  localparam inject_case_t INJECT_CASES [INJECT_CASE_COUNT] = '{
    '{1'b0, 2'd0, 4'd0, 7'd40, 1'b0, 2'd1, 2'd2},
    '{1'b0, 2'd1, 4'd3, 7'd10, 1'b1, 2'd1, 2'd2},
    '{1'b0, 2'd2, 4'd7, 7'd71, 1'b1, 2'd1, 2'd2},
    '{1'b0, 2'd3, 4'd5, 7'd63, 1'b1, 2'd2, 2'd3},
    '{1'b0, 2'd0, 4'd2, 7'd66, 1'b1, 2'd2, 2'd3},
    '{1'b0, 2'd1, 4'd8, 7'd5, 1'b0, 2'd3, 2'd0},
    '{1'b0, 2'd2, 4'd8, 7'd12, 1'b1, 2'd3, 2'd0},
    '{1'b0, 2'd3, 4'd8, 7'd38, 1'b1, 2'd0, 2'd1},
    '{1'b0, 2'd0, 4'd9, 7'd3, 1'b0, 2'd0, 2'd1},
    '{1'b0, 2'd1, 4'd10, 7'd11, 1'b0, 2'd2, 2'd2},
    '{1'b0, 2'd2, 4'd9, 7'd2, 1'b1, 2'd2, 2'd2},
    '{1'b0, 2'd3, 4'd10, 7'd11, 1'b1, 2'd1, 2'd3},
    '{1'b0, 2'd0, 4'd6, 7'd70, 1'b0, 2'd0, 2'd0},
    '{1'b0, 2'd1, 4'd4, 7'd32, 1'b1, 2'd3, 2'd3},
    '{1'b1, 2'd1, 4'd4, 7'd100, 1'b0, 2'd0, 2'd1},
    '{1'b1, 2'd2, 4'd8, 7'd0, 1'b0, 2'd3, 2'd2},
    '{1'b1, 2'd3, 4'd7, 7'd0, 1'b1, 2'd2, 2'd3},
    '{1'b1, 2'd0, 4'd0, 7'd0, 1'b0, 2'd1, 2'd0}
  };

  // Injection sweep of one tile: doubles over every bit pair of the data words, singles at every bit of every data word,
  // every sideband bit and every metadata bit of both copies, and doubles across each word's wrap
  localparam int SWEEP_DATA_DOUBLES = 37;
  localparam int SWEEP_DATA_SINGLES = 8 * 72;
  localparam int SWEEP_SIDE_FIRST = SWEEP_DATA_DOUBLES + SWEEP_DATA_SINGLES;
  localparam int SWEEP_META_FIRST = SWEEP_SIDE_FIRST + 39 + 4;
  localparam int SWEEP_TILE_CASES = SWEEP_META_FIRST + 24 + 4;
  localparam int SWEEP_REORDER_ROUND = 36;
  localparam int SWEEP_REORDER_CASES = 15 * SWEEP_REORDER_ROUND;

  function automatic inject_case_t tile_sweep_case(int tile, int index);
    inject_case_t entry;
    int position;
    entry.reorder = 1'b0;
    entry.unit = 2'(tile);
    entry.source = 2'd0;
    entry.destination = 2'd0;
    entry.double_error = 1'b0;

    // Data doubles at bits 2i and 2i + 1, then 71 and 0, on words 1 to 7 (word 0 bits 31 to 0 hold the payload tag)
    if (index < 36) begin
      entry.word = 4'(1 + (index + tile) % 7);
      entry.bit_index = 7'(2 * index);
      entry.double_error = 1'b1;
    end else if (index == 36) begin
      entry.word = 4'(1 + tile);
      entry.bit_index = 7'd71;
      entry.double_error = 1'b1;

    // Data singles at every bit of every word, so that each decoder column meets its own syndrome
    end else if (index < SWEEP_SIDE_FIRST) begin
      position = index - SWEEP_DATA_DOUBLES;
      entry.word = 4'((position / 72 + tile) % 8);
      entry.bit_index = 7'(position % 72);

    // Sideband singles at every bit, then doubles across the data and check boundary and the wrap
    end else if (index < SWEEP_SIDE_FIRST + 39) begin
      entry.word = 4'd8;
      entry.bit_index = 7'(index - SWEEP_SIDE_FIRST);
    end else if (index < SWEEP_META_FIRST) begin
      position = index - SWEEP_SIDE_FIRST - 39;
      entry.word = 4'd8;
      entry.bit_index = position == 0 ? 7'd0 : position == 1 ? 7'd31 : position == 2 ? 7'd38 : 7'(14 + 2 * tile);
      entry.double_error = 1'b1;

    // Metadata singles at every bit of each copy, then doubles in each copy, one across the wrap
    end else if (index < SWEEP_META_FIRST + 24) begin
      position = index - SWEEP_META_FIRST;
      entry.word = 4'(9 + position / 12);
      entry.bit_index = 7'(position % 12);
    end else begin
      position = index - SWEEP_META_FIRST - 24;
      entry.word = 4'(9 + position % 2);
      entry.bit_index = position < 2 ? 7'd11 : 7'((3 * tile + position) % 11);
      entry.double_error = 1'b1;
    end
    return entry;
  endfunction

  // Injection sweep of one reorder output: every parity bit, single and double, each twice, in 15 rounds
  // The 540 parity errors take PARITY<o> past 512, so that a counter that loses one of bits 0 to 9 reads wrong.
  function automatic inject_case_t reorder_sweep_case(int output_port, int index);
    inject_case_t entry;
    entry.reorder = 1'b1;
    entry.unit = 2'(output_port);
    entry.word = 4'((index % SWEEP_REORDER_ROUND) / 4);
    entry.bit_index = 7'd0;
    entry.double_error = 1'(index % 2);
    entry.source = 2'd0;
    entry.destination = 2'd0;
    return entry;
  endfunction

  // Injection writes that must be refused with status 2
  localparam int REFUSED_INJECT_COUNT = 9;

  localparam logic [31:0] REFUSED_INJECT [REFUSED_INJECT_COUNT] = '{
    32'h0000_0C01,
    32'h000C_0B03,
    32'h0000_0F01,
    32'h0048_0001,
    32'h0027_0801,
    32'h000C_0901,
    32'h000C_0A03,
    32'h0000_0905,
    32'h0000_0F1D
  };

  // Configuration requests in order, each with the status that the register map gives
  typedef struct packed {
    logic [7:0] opcode;
    logic [15:0] address;
    logic [31:0] value;
    logic [7:0] status;
    logic [15:0] pause;
  } config_case_t;

  localparam int CONFIG_CASE_COUNT = 40;

  localparam config_case_t CONFIG_CASES [CONFIG_CASE_COUNT] = '{
    '{8'h01, 16'h0000, 32'h0000_0000, 8'd0, 16'd0},
    '{8'h01, 16'h0001, 32'h1234_5678, 8'd0, 16'd0},
    '{8'h01, 16'h0002, 32'h0000_0000, 8'd0, 16'd0},
    '{8'h02, 16'h0002, 32'h0000_0000, 8'd2, 16'd0},
    '{8'h01, 16'h0002, 32'h0000_0000, 8'd0, 16'd0},
    '{8'h02, 16'h0002, 32'h0000_0001, 8'd0, 16'd0},
    '{8'h01, 16'h0002, 32'h0000_0000, 8'd0, 16'd300},
    '{8'h02, 16'h0002, 32'h0000_0041, 8'd2, 16'd0},
    '{8'h02, 16'h0002, 32'h8000_0040, 8'd2, 16'd0},
    '{8'h01, 16'h0002, 32'h0000_0000, 8'd0, 16'd0},
    '{8'h02, 16'h0002, 32'h0000_0040, 8'd0, 16'd0},
    '{8'h02, 16'h0002, 32'h0000_0041, 8'd2, 16'd0},
    '{8'h01, 16'h0002, 32'h0000_0000, 8'd0, 16'd0},
    '{8'h02, 16'h0002, 32'h0000_0021, 8'd0, 16'd200},
    '{8'h02, 16'h0002, 32'h0000_0040, 8'd0, 16'd0},
    '{8'h02, 16'h0000, 32'h0000_0000, 8'd3, 16'd0},
    '{8'h01, 16'h0000, 32'h0000_0000, 8'd0, 16'd0},
    '{8'h02, 16'h0001, 32'h0000_0008, 8'd3, 16'd0},
    '{8'h02, 16'h0003, 32'h0000_000F, 8'd3, 16'd0},
    '{8'h02, 16'h0011, 32'h0000_0001, 8'd3, 16'd0},
    '{8'h02, 16'h0016, 32'h0000_0001, 8'd3, 16'd0},
    '{8'h02, 16'h001A, 32'h0000_0001, 8'd3, 16'd0},
    '{8'h02, 16'h001F, 32'h0000_0001, 8'd3, 16'd0},
    '{8'h02, 16'h0020, 32'h0000_0001, 8'd3, 16'd0},
    '{8'h02, 16'h0026, 32'h0000_0001, 8'd3, 16'd0},
    '{8'h02, 16'h002B, 32'h0000_0001, 8'd3, 16'd0},
    '{8'h01, 16'h0005, 32'h0000_0000, 8'd1, 16'd0},
    '{8'h02, 16'h000F, 32'h0000_0001, 8'd1, 16'd0},
    '{8'h01, 16'h002C, 32'h0000_0000, 8'd1, 16'd0},
    '{8'h01, 16'h8000, 32'h0000_0000, 8'd1, 16'd0},
    '{8'h02, 16'hFFFF, 32'h0000_0001, 8'd1, 16'd0},
    '{8'h00, 16'h0000, 32'h0000_0000, 8'd4, 16'd0},
    '{8'h03, 16'h0002, 32'h0000_0001, 8'd4, 16'd0},
    '{8'hFF, 16'h0003, 32'h0000_0000, 8'd4, 16'd0},
    '{8'h81, 16'h0000, 32'h0000_0000, 8'd4, 16'd0},
    '{8'h01, 16'h0002, 32'h0000_0000, 8'd0, 16'd0},
    '{8'h01, 16'h0003, 32'h0000_0000, 8'd0, 16'd0},
    '{8'h01, 16'h0004, 32'h0000_0000, 8'd0, 16'd0},
    '{8'h01, 16'h0012, 32'h0000_0000, 8'd0, 16'd0},
    '{8'h01, 16'h001D, 32'h0000_0000, 8'd0, 16'd0}
  };

endpackage
