// Configuration unit
module lbs_config
  import lbs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Requests from ingress port 0
  input  logic                request_valid,
  input  logic [63:0]         request_data,
  output logic                request_ready,

  // Responses to the egress 0 merge
  output logic                response_valid,
  output logic [71:0]         response_data,
  input  logic                response_credit,

  // Queue limit to the ingress ports
  output logic [OCC_BITS-1:0] queue_limit,

  // Error injection
  output logic [PORTS-1:0]    tile_inject_arm,
  output logic [PORTS-1:0]    tile_inject_disarm,
  input  logic [PORTS-1:0]    tile_inject_pending,
  output logic [PORTS-1:0]    reorder_inject_arm,
  output logic [PORTS-1:0]    reorder_inject_disarm,
  input  logic [PORTS-1:0]    reorder_inject_pending,
  output logic                inject_double,
  output logic [3:0]          inject_word,
  output logic [6:0]          inject_bit,

  // Event pulses
  input  logic [PORTS-1:0]    event_corrected,
  input  logic [PORTS-1:0]    event_uncorrected,
  input  logic [PORTS-1:0]    event_fatal,
  input  logic [PORTS-1:0]    event_parity,
  input  logic [PORTS-1:0]    event_framing,
  input  logic [PORTS-1:0]    event_cell_in,
  input  logic [PORTS-1:0]    event_cell_out
);

  localparam int COUNTERS = 28;
  localparam logic [OCC_BITS-1:0] LIMIT_RESET = OCC_BITS'(VOQ_CELLS);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the event pulses in address order
  logic [COUNTERS-1:0] events;
  logic [PORTS-1:0]    pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events <= '0;
      pending <= '0;
    end else begin
      events <= {event_cell_out, event_cell_in, event_framing, event_parity, event_fatal, event_uncorrected, event_corrected};
      pending <= tile_inject_pending | reorder_inject_pending;
    end
  end

  // Event counters behind clock gates, stopping at all ones
  logic [31:0] counter [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        clk_count;
    logic [31:0] count_q;

    lbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (~reset_n | (events[i] & ~&count_q)),
      .test_enable (scan_en),
      .gated_clk   (clk_count)
    );

    always_ff @(posedge clk_count) begin
      if (!reset_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 1'b1;
      end
    end

    assign counter[i] = count_q;
  end

  // Sticky fatal status per tile
  logic [PORTS-1:0] status;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= '0;
    end else begin
      status <= status | events[2*PORTS +: PORTS];
    end
  end

  // Take one request at a time
  logic        busy;
  logic        execute;
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [15:0] address;
  logic [31:0] value;

  assign request_ready = ~busy;

  always_ff @(posedge clk) begin
    if (request_valid && !busy) begin
      opcode <= request_data[7:0];
      tag <= request_data[15:8];
      address <= request_data[31:16];
      value <= request_data[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      execute <= 1'b0;
    end else begin
      execute <= request_valid & ~busy;
      if (request_valid && !busy) begin
        busy <= 1'b1;
      end else if (response_credit) begin
        busy <= 1'b0;
      end
    end
  end

  // Check a write to INJECT against the word and bit ranges
  logic       write_place;
  logic [3:0] write_word;
  logic [6:0] write_bit;
  logic       inject_value_ok;

  assign write_place = value[2];
  assign write_word = value[11:8];
  assign write_bit = value[22:16];

  always_comb begin
    if (write_place) begin
      inject_value_ok = write_word <= 4'd8;
    end else if (write_word <= 4'd7) begin
      inject_value_ok = write_bit <= 7'd71;
    end else if (write_word == 4'd8) begin
      inject_value_ok = write_bit <= 7'd38;
    end else if (write_word <= 4'd11) begin
      inject_value_ok = write_bit <= 7'd11;
    end else begin
      inject_value_ok = 1'b0;
    end
  end

  // Decode the request
  logic        inject_place;
  logic [1:0]  inject_number;
  logic [31:0] inject_value;
  logic        is_counter;
  logic [31:0] counter_value;
  logic [31:0] read_value;
  logic        known;
  logic        writable;
  logic        write_ok;
  logic        limit_write;
  logic        inject_write;
  logic [7:0]  result;
  logic [31:0] result_value;

  assign inject_value = {9'd0, inject_bit, 4'd0, inject_word, 3'd0, inject_number, inject_place, inject_double, |pending};
  // Find the counter group, four counters each
  logic [2:0] group;

  always_comb begin
    is_counter = 1'b1;
    case (address[15:2])
      REG_CORRECTED[15:2]: group = 3'd0;
      REG_UNCORRECTED[15:2]: group = 3'd1;
      REG_FATAL[15:2]: group = 3'd2;
      REG_PARITY[15:2]: group = 3'd3;
      REG_FRAMING[15:2]: group = 3'd4;
      REG_CELLS_IN[15:2]: group = 3'd5;
      REG_CELLS_OUT[15:2]: group = 3'd6;
      default: begin
        group = 3'd0;
        is_counter = 1'b0;
      end
    endcase
  end

  assign counter_value = counter[5'({group, address[1:0]})];

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    write_ok = 1'b0;
    read_value = '0;
    case (address)
      REG_ID: begin
        read_value = SLICE_ID;
      end
      REG_WINDOW: begin
        read_value = 32'(WINDOW);
      end
      REG_QUEUE_LIMIT: begin
        read_value = 32'(queue_limit);
        writable = 1'b1;
        write_ok = (value >= 32'd1) & (value <= 32'(VOQ_CELLS));
      end
      REG_STATUS: begin
        read_value = 32'(status);
      end
      REG_INJECT: begin
        read_value = inject_value;
        writable = 1'b1;
        write_ok = inject_value_ok;
      end
      default: begin
        known = is_counter;
        read_value = counter_value;
      end
    endcase
  end

  always_comb begin
    limit_write = 1'b0;
    inject_write = 1'b0;
    result_value = '0;
    if (opcode != OP_READ && opcode != OP_WRITE) begin
      result = STATUS_BAD_OPCODE;
    end else if (!known) begin
      result = STATUS_BAD_ADDRESS;
    end else if (opcode == OP_READ) begin
      result = STATUS_DONE;
      result_value = read_value;
    end else if (!writable) begin
      result = STATUS_READ_ONLY;
    end else if (!write_ok) begin
      result = STATUS_BAD_VALUE;
    end else begin
      result = STATUS_DONE;
      limit_write = address == REG_QUEUE_LIMIT;
      inject_write = address == REG_INJECT;
      if (address == REG_QUEUE_LIMIT) begin
        result_value = value;
      end else begin
        result_value = {9'd0, write_bit, 4'd0, write_word, 3'd0, value[4:3], write_place, value[1:0]};
      end
    end
  end

  // Hold the response until the merge returns its credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else if (execute) begin
      response_valid <= 1'b1;
    end else if (response_credit) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      response_data <= {result, result_value, address, tag, opcode};
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_limit <= LIMIT_RESET;
      inject_double <= 1'b0;
      inject_place <= 1'b0;
      inject_number <= '0;
      inject_word <= '0;
      inject_bit <= '0;
    end else if (execute) begin
      if (limit_write) begin
        queue_limit <= OCC_BITS'(value);
      end
      if (inject_write) begin
        inject_double <= value[1];
        inject_place <= write_place;
        inject_number <= value[4:3];
        inject_word <= write_word;
        inject_bit <= write_bit;
      end
    end
  end

  // Send one arm or disarm pulse to the chosen tile or reorder output
  always_ff @(posedge clk) begin
    for (int n = 0; n < PORTS; n++) begin
      if (!reset_n) begin
        tile_inject_arm[n] <= 1'b0;
        tile_inject_disarm[n] <= 1'b0;
        reorder_inject_arm[n] <= 1'b0;
        reorder_inject_disarm[n] <= 1'b0;
      end else begin
        tile_inject_arm[n] <= execute & inject_write & value[0] & ~write_place & (value[4:3] == 2'(n));
        tile_inject_disarm[n] <= execute & inject_write & ~value[0] & ~write_place & (value[4:3] == 2'(n));
        reorder_inject_arm[n] <= execute & inject_write & value[0] & write_place & (value[4:3] == 2'(n));
        reorder_inject_disarm[n] <= execute & inject_write & ~value[0] & write_place & (value[4:3] == 2'(n));
      end
    end
  end

endmodule
