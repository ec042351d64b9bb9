// Testbench types and helpers
`timescale 1ns/1ps
package lbs_tb_pkg;

  // Link and cell sizes
  localparam int PORTS = 4;
  localparam int FLOWS = PORTS * PORTS;
  localparam logic [31:0] CONFIG_SIDE = 32'h0000_0004;

  // Register map and codes
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_WINDOW = 16'h0001;
  localparam logic [15:0] ADDR_QUEUE_LIMIT = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_INJECT = 16'h0004;
  localparam logic [15:0] ADDR_CORRECTED = 16'h0010;
  localparam logic [15:0] ADDR_UNCORRECTED = 16'h0014;
  localparam logic [15:0] ADDR_FATAL = 16'h0018;
  localparam logic [15:0] ADDR_PARITY = 16'h001C;
  localparam logic [15:0] ADDR_FRAMING = 16'h0020;
  localparam logic [15:0] ADDR_CELLS_IN = 16'h0024;
  localparam logic [15:0] ADDR_CELLS_OUT = 16'h0028;
  localparam logic [31:0] SLICE_ID = 32'h4C42_5331;
  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'd1;
  localparam logic [7:0] STATUS_BAD_VALUE = 8'd2;
  localparam logic [7:0] STATUS_READ_ONLY = 8'd3;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'd4;

  // Payload tag in bits 31 to 0 of each beat
  localparam logic [3:0] TAG_MARK = 4'h5;

  // Kinds of ingress items
  localparam logic [1:0] KIND_CELL = 2'd0;
  localparam logic [1:0] KIND_FIRST_ONLY = 2'd1;
  localparam logic [1:0] KIND_LAST_ONLY = 2'd2;

  typedef struct packed {
    logic [511:0] data;
    logic [31:0] side;
    logic [31:0] side_last;
    logic [1:0] kind;
    logic [7:0] gap_before;
    logic [7:0] gap_between;
  } item_t;

  typedef struct packed {
    logic [511:0] data;
    logic [31:0] side;
    logic [31:0] accept_cycle;
  } expect_t;

  // Counter kinds whose value moves with traffic
  localparam logic [1:0] RANGE_NONE = 2'd0;
  localparam logic [1:0] RANGE_CELLS_IN = 2'd1;
  localparam logic [1:0] RANGE_CELLS_OUT = 2'd2;
  localparam logic [1:0] RANGE_FRAMING = 2'd3;

  // Damage that an armed injection puts on one delivered cell
  typedef struct packed {
    logic [511:0] data;
    logic [31:0] side;
  } damage_t;

  typedef struct packed {
    logic [255:0] beat;
    logic [1:0] range_kind;
    logic [1:0] range_port;
    logic [31:0] range_low;
    logic window_unknown;
    logic pending_unknown;
    logic [31:0] accept_cycle;
  } response_t;

  function automatic logic [31:0] random_word();
    return $urandom;
  endfunction

  function automatic logic [511:0] random_cell();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic logic [31:0] make_tag(int source, int destination, int serial, int epoch);
    return {epoch[7:0], TAG_MARK, destination[1:0], source[1:0], serial[15:0]};
  endfunction

  // Build a data cell that names its flow and serial in both beats
  function automatic logic [511:0] make_payload(int source, int destination, int serial, int epoch);
    logic [511:0] value;
    value = random_cell();
    value[31:0] = make_tag(source, destination, serial, epoch);
    value[287:256] = make_tag(source, destination, serial, epoch);
    return value;
  endfunction

  function automatic string describe_tag(logic [31:0] tag);
    if (tag[23:20] != TAG_MARK) begin
      return $sformatf("untagged cell (word 0x%08h)", tag);
    end
    return $sformatf("flow %0d->%0d seq %0d epoch %0d", tag[17:16], tag[19:18], tag[15:0], tag[31:24]);
  endfunction

  function automatic logic [255:0] request_beat(logic [7:0] opcode, logic [7:0] tag, logic [15:0] address, logic [31:0] value);
    logic [255:0] beat;
    beat = random_cell();
    beat[7:0] = opcode;
    beat[15:8] = tag;
    beat[31:16] = address;
    beat[63:32] = value;
    return beat;
  endfunction

  function automatic logic [255:0] response_beat(logic [7:0] opcode, logic [7:0] tag, logic [15:0] address, logic [31:0] value,
                                                 logic [7:0] status);
    logic [255:0] beat;
    beat = '0;
    beat[7:0] = opcode;
    beat[15:8] = tag;
    beat[31:16] = address;
    beat[63:32] = value;
    beat[71:64] = status;
    return beat;
  endfunction

  function automatic int count_ones(logic [511:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 512; i++) begin
      total += int'(value[i]);
    end
    return total;
  endfunction

  function automatic int lowest_one(logic [511:0] value);
    for (int i = 0; i < 512; i++) begin
      if (value[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

endpackage
