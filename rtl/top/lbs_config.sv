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

  // Queue limit, and the value that it holds in the next cycle for the ingress ports
  output logic [OCC_BITS-1:0] queue_limit,
  output logic [OCC_BITS-1:0] queue_limit_next,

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
  //
  // Each counter is two halves of 16 bits with a registered all-ones flag per half, so neither the carry nor the stop
  // condition is a 32-bit chain in front of the gate.
  localparam int HALF_BITS = 16;
  localparam logic [HALF_BITS-1:0] HALF_BEFORE_FULL = HALF_BITS'(16'hFFFE);

  logic [31:0] counter [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic                 clk_count;
    logic [HALF_BITS-1:0] low_q;
    logic [HALF_BITS-1:0] high_q;
    logic                 low_full;
    logic                 high_full;

    lbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (~reset_n | (events[i] & ~(low_full & high_full))),
      .test_enable (scan_en),
      .gated_clk   (clk_count)
    );

    always_ff @(posedge clk_count) begin
      if (!reset_n) begin
        low_q <= '0;
        high_q <= '0;
        low_full <= 1'b0;
        high_full <= 1'b0;
      end else begin
        low_q <= low_q + 1'b1;
        low_full <= low_q == HALF_BEFORE_FULL;
        if (low_full) begin
          high_q <= high_q + 1'b1;
          high_full <= high_q == HALF_BEFORE_FULL;
        end
      end
    end

    assign counter[i] = {high_q, low_q};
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
  logic        capture;
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [15:0] address;
  logic [31:0] value;

  assign request_ready = ~busy;
  assign capture = request_valid & ~busy;

  always_ff @(posedge clk) begin
    if (capture) begin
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
      execute <= capture;
      if (capture) begin
        busy <= 1'b1;
      end else if (response_credit) begin
        busy <= 1'b0;
      end
    end
  end

  // Decode the request as it is taken
  //
  // The request is decoded from request_data in the cycle in which it is taken, and the execute cycle only selects and
  // writes. This keeps the decode off the long wires from these registers to the egress 0 merge and the partitions.
  logic [7:0]  request_opcode;
  logic [15:0] request_address;
  logic [31:0] request_value;
  logic        request_place;
  logic [3:0]  request_word;
  logic [6:0]  request_bit;
  logic        inject_value_ok;

  assign request_opcode = request_data[7:0];
  assign request_address = request_data[31:16];
  assign request_value = request_data[63:32];
  assign request_place = request_value[2];
  assign request_word = request_value[11:8];
  assign request_bit = request_value[22:16];

  // Check a write to INJECT against the word and bit ranges
  always_comb begin
    if (request_place) begin
      inject_value_ok = request_word <= 4'd8;
    end else if (request_word <= 4'd7) begin
      inject_value_ok = request_bit <= 7'd71;
    end else if (request_word == 4'd8) begin
      inject_value_ok = request_bit <= 7'd38;
    end else if (request_word <= 4'd11) begin
      inject_value_ok = request_bit <= 7'd11;
    end else begin
      inject_value_ok = 1'b0;
    end
  end

  // Find the counter, four counters a group
  logic                is_counter;
  logic [COUNTERS-1:0] counter_hit;

  always_comb begin
    is_counter = 1'b1;
    counter_hit = '0;
    case (request_address[15:2])
      REG_CORRECTED[15:2]: counter_hit[0*PORTS + 32'(request_address[1:0])] = 1'b1;
      REG_UNCORRECTED[15:2]: counter_hit[1*PORTS + 32'(request_address[1:0])] = 1'b1;
      REG_FATAL[15:2]: counter_hit[2*PORTS + 32'(request_address[1:0])] = 1'b1;
      REG_PARITY[15:2]: counter_hit[3*PORTS + 32'(request_address[1:0])] = 1'b1;
      REG_FRAMING[15:2]: counter_hit[4*PORTS + 32'(request_address[1:0])] = 1'b1;
      REG_CELLS_IN[15:2]: counter_hit[5*PORTS + 32'(request_address[1:0])] = 1'b1;
      REG_CELLS_OUT[15:2]: counter_hit[6*PORTS + 32'(request_address[1:0])] = 1'b1;
      default: is_counter = 1'b0;
    endcase
  end

  // Read sources of the response value, one-hot
  typedef enum int {
    READ_ID,
    READ_WINDOW,
    READ_LIMIT,
    READ_STATUS,
    READ_INJECT,
    READ_COUNTER,
    WROTE_LIMIT,
    WROTE_INJECT,
    SOURCES
  } source_t;

  logic               known;
  logic               writable;
  logic               write_ok;
  logic [SOURCES-1:0] read_source;
  logic [7:0]         result;
  logic [SOURCES-1:0] source;
  logic               limit_write;
  logic               inject_write;

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    write_ok = 1'b0;
    read_source = '0;
    case (request_address)
      REG_ID: begin
        read_source[READ_ID] = 1'b1;
      end
      REG_WINDOW: begin
        read_source[READ_WINDOW] = 1'b1;
      end
      REG_QUEUE_LIMIT: begin
        read_source[READ_LIMIT] = 1'b1;
        writable = 1'b1;
        write_ok = (request_value >= 32'd1) & (request_value <= 32'(VOQ_CELLS));
      end
      REG_STATUS: begin
        read_source[READ_STATUS] = 1'b1;
      end
      REG_INJECT: begin
        read_source[READ_INJECT] = 1'b1;
        writable = 1'b1;
        write_ok = inject_value_ok;
      end
      default: begin
        known = is_counter;
        read_source[READ_COUNTER] = is_counter;
      end
    endcase
  end

  always_comb begin
    limit_write = 1'b0;
    inject_write = 1'b0;
    source = '0;
    if (request_opcode != OP_READ && request_opcode != OP_WRITE) begin
      result = STATUS_BAD_OPCODE;
    end else if (!known) begin
      result = STATUS_BAD_ADDRESS;
    end else if (request_opcode == OP_READ) begin
      result = STATUS_DONE;
      source = read_source;
    end else if (!writable) begin
      result = STATUS_READ_ONLY;
    end else if (!write_ok) begin
      result = STATUS_BAD_VALUE;
    end else begin
      result = STATUS_DONE;
      limit_write = request_address == REG_QUEUE_LIMIT;
      inject_write = request_address == REG_INJECT;
      source[WROTE_LIMIT] = limit_write;
      source[WROTE_INJECT] = inject_write;
    end
  end

  // Register the decoded request beside the captured fields
  logic [7:0]          result_q;
  logic [SOURCES-1:0]  source_q;
  logic [COUNTERS-1:0] counter_q;
  logic                limit_write_q;
  logic                inject_write_q;
  logic [PORTS-1:0]    tile_arm_q;
  logic [PORTS-1:0]    tile_disarm_q;
  logic [PORTS-1:0]    reorder_arm_q;
  logic [PORTS-1:0]    reorder_disarm_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      result_q <= result;
      source_q <= source;
      counter_q <= counter_hit;
      limit_write_q <= limit_write;
      inject_write_q <= inject_write;
      for (int n = 0; n < PORTS; n++) begin
        tile_arm_q[n] <= inject_write & request_value[0] & ~request_place & (request_value[4:3] == 2'(n));
        tile_disarm_q[n] <= inject_write & ~request_value[0] & ~request_place & (request_value[4:3] == 2'(n));
        reorder_arm_q[n] <= inject_write & request_value[0] & request_place & (request_value[4:3] == 2'(n));
        reorder_disarm_q[n] <= inject_write & ~request_value[0] & request_place & (request_value[4:3] == 2'(n));
      end
    end
  end

  // Select the response value in the execute cycle
  logic        inject_place;
  logic [1:0]  inject_number;
  logic [31:0] inject_value;
  logic [31:0] counter_value;
  logic [31:0] written_inject;
  logic [31:0] result_value;

  assign inject_value = {9'd0, inject_bit, 4'd0, inject_word, 3'd0, inject_number, inject_place, inject_double, |pending};
  assign written_inject = {9'd0, value[22:16], 4'd0, value[11:8], 3'd0, value[4:3], value[2], value[1:0]};

  always_comb begin
    counter_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_value = counter_value | ({32{counter_q[i]}} & counter[i]);
    end
  end

  always_comb begin
    result_value = '0;
    result_value = result_value | ({32{source_q[READ_ID]}} & SLICE_ID);
    result_value = result_value | ({32{source_q[READ_WINDOW]}} & 32'(WINDOW));
    result_value = result_value | ({32{source_q[READ_LIMIT]}} & 32'(queue_limit));
    result_value = result_value | ({32{source_q[READ_STATUS]}} & 32'(status));
    result_value = result_value | ({32{source_q[READ_INJECT]}} & inject_value);
    result_value = result_value | ({32{source_q[READ_COUNTER]}} & counter_value);
    result_value = result_value | ({32{source_q[WROTE_LIMIT]}} & value);
    result_value = result_value | ({32{source_q[WROTE_INJECT]}} & written_inject);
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
      response_data <= {result_q, result_value, address, tag, opcode};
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
      if (limit_write_q) begin
        queue_limit <= OCC_BITS'(value);
      end
      if (inject_write_q) begin
        inject_double <= value[1];
        inject_place <= value[2];
        inject_number <= value[4:3];
        inject_word <= value[11:8];
        inject_bit <= value[22:16];
      end
    end
  end

  // Give the ingress ports the limit of the next cycle, so that they can compare it a cycle ahead
  always_comb begin
    if (!reset_n) begin
      queue_limit_next = LIMIT_RESET;
    end else if (execute && limit_write_q) begin
      queue_limit_next = OCC_BITS'(value);
    end else begin
      queue_limit_next = queue_limit;
    end
  end

  // Keep a reset copy for the injection pulses
  //
  // The pulse registers are placed beside the partitions, far from the rest of the unit, so they take their own copy
  // of the reset stage instead of a branch of its wide tree. The copy equals reset_n, so keep stops synthesis from
  // merging the two.
  logic pulse_reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    pulse_reset_n <= rst_n;
  end

  // Send one arm or disarm pulse to the chosen tile or reorder output
  always_ff @(posedge clk) begin
    for (int n = 0; n < PORTS; n++) begin
      if (!pulse_reset_n) begin
        tile_inject_arm[n] <= 1'b0;
        tile_inject_disarm[n] <= 1'b0;
        reorder_inject_arm[n] <= 1'b0;
        reorder_inject_disarm[n] <= 1'b0;
      end else begin
        tile_inject_arm[n] <= execute & tile_arm_q[n];
        tile_inject_disarm[n] <= execute & tile_disarm_q[n];
        reorder_inject_arm[n] <= execute & reorder_arm_q[n];
        reorder_inject_disarm[n] <= execute & reorder_disarm_q[n];
      end
    end
  end

endmodule
