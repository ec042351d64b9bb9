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
  output logic [PORTS-1:0]          tile_inject_double,
  output logic [PORTS-1:0][3:0]     tile_inject_word,
  output logic [PORTS-1:0][6:0]     tile_inject_bit,
  output logic                      reorder_inject_double,
  output logic [3:0]                reorder_inject_word,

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

  // Keep the unit's own reset stage apart from the other units' equal ones
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the event pulses in address order, and the injections waiting at each place
  logic [COUNTERS-1:0] events;
  logic [2*PORTS-1:0]  pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events <= '0;
      pending <= '0;
    end else begin
      events <= {event_cell_out, event_cell_in, event_framing, event_parity, event_fatal, event_uncorrected, event_corrected};
      pending <= {reorder_inject_pending, tile_inject_pending};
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

  // Take one request at a time into the request register
  //
  // The register follows request_data while it is empty and holds the request from the cycle that takes it until the
  // response credit returns. Only request_full gates it, so request_valid reaches one flop across the long request wires.
  logic        request_full;
  logic        request_taken;
  logic        execute;
  logic        respond;
  logic [63:0] request;

  assign request_ready = ~request_full;

  always_ff @(posedge clk) begin
    if (!request_full) begin
      request <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_full <= 1'b0;
      request_taken <= 1'b0;
      execute <= 1'b0;
      respond <= 1'b0;
    end else begin
      request_taken <= request_valid & ~request_full;
      execute <= request_taken;
      respond <= execute;
      if (!request_full) begin
        request_full <= request_valid;
      end else if (response_credit) begin
        request_full <= 1'b0;
      end
    end
  end

  // Split the request into its fields
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [15:0] address;
  logic [31:0] value;
  logic        request_place;
  logic [3:0]  request_word;
  logic [6:0]  request_bit;
  logic        inject_value_ok;

  assign opcode = request[7:0];
  assign tag = request[15:8];
  assign address = request[31:16];
  assign value = request[63:32];
  assign request_place = value[2];
  assign request_word = value[11:8];
  assign request_bit = value[22:16];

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
    case (address[15:2])
      REG_CORRECTED[15:2]: counter_hit[0*PORTS + 32'(address[1:0])] = 1'b1;
      REG_UNCORRECTED[15:2]: counter_hit[1*PORTS + 32'(address[1:0])] = 1'b1;
      REG_FATAL[15:2]: counter_hit[2*PORTS + 32'(address[1:0])] = 1'b1;
      REG_PARITY[15:2]: counter_hit[3*PORTS + 32'(address[1:0])] = 1'b1;
      REG_FRAMING[15:2]: counter_hit[4*PORTS + 32'(address[1:0])] = 1'b1;
      REG_CELLS_IN[15:2]: counter_hit[5*PORTS + 32'(address[1:0])] = 1'b1;
      REG_CELLS_OUT[15:2]: counter_hit[6*PORTS + 32'(address[1:0])] = 1'b1;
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
    case (address)
      REG_ID: begin
        read_source[READ_ID] = 1'b1;
      end
      REG_WINDOW: begin
        read_source[READ_WINDOW] = 1'b1;
      end
      REG_QUEUE_LIMIT: begin
        read_source[READ_LIMIT] = 1'b1;
        writable = 1'b1;
        write_ok = (value >= 32'd1) & (value <= 32'(VOQ_CELLS));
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
    if (opcode != OP_READ && opcode != OP_WRITE) begin
      result = STATUS_BAD_OPCODE;
    end else if (!known) begin
      result = STATUS_BAD_ADDRESS;
    end else if (opcode == OP_READ) begin
      result = STATUS_DONE;
      source = read_source;
    end else if (!writable) begin
      result = STATUS_READ_ONLY;
    end else if (!write_ok) begin
      result = STATUS_BAD_VALUE;
    end else begin
      result = STATUS_DONE;
      limit_write = address == REG_QUEUE_LIMIT;
      inject_write = address == REG_INJECT;
      source[WROTE_LIMIT] = limit_write;
      source[WROTE_INJECT] = inject_write;
    end
  end

  // Register the decoded request
  //
  // The request register is stable from the cycle after it takes a request, so these registers load in every cycle
  // and are read only in the execute cycle.
  logic [7:0]          result_q;
  logic [SOURCES-1:0]  source_q;
  logic [COUNTERS-1:0] counter_q;
  logic                limit_write_q;
  logic                inject_write_q;
  logic [PORTS-1:0]    tile_arm_q;
  logic [PORTS-1:0]    tile_disarm_q;
  logic [PORTS-1:0]    reorder_arm_q;
  logic [PORTS-1:0]    reorder_disarm_q;
  logic [2*PORTS-1:0]  written_place;
  logic                written_waits_q;

  // The place that an INJECT write names, one bit a place in the order of pending
  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      written_place[n] = ~request_place & (value[4:3] == 2'(n));
      written_place[PORTS + n] = request_place & (value[4:3] == 2'(n));
    end
  end

  always_ff @(posedge clk) begin
    result_q <= result;
    source_q <= source;
    counter_q <= counter_hit;
    limit_write_q <= limit_write;
    inject_write_q <= inject_write;
    for (int n = 0; n < PORTS; n++) begin
      tile_arm_q[n] <= inject_write & value[0] & ~request_place & (value[4:3] == 2'(n));
      tile_disarm_q[n] <= inject_write & ~value[0] & ~request_place & (value[4:3] == 2'(n));
      reorder_arm_q[n] <= inject_write & value[0] & request_place & (value[4:3] == 2'(n));
      reorder_disarm_q[n] <= inject_write & ~value[0] & request_place & (value[4:3] == 2'(n));
    end
    // Bit 0 of INJECT after the write: its own arm, or an injection waiting at another place, which the write leaves
    // armed. The write reaches its place only after the response value is formed, so pending cannot give it.
    written_waits_q <= value[0] | |(pending & ~written_place);
  end

  // Select the response value in the execute cycle
  logic        injection_double;
  logic        injection_place;
  logic [1:0]  injection_number;
  logic [3:0]  injection_word;
  logic [6:0]  injection_bit;
  logic [31:0] inject_value;
  logic [31:0] counter_value;
  logic [31:0] written_inject;
  logic [31:0] result_value;
  logic [31:0] result_value_q;

  assign inject_value = {9'd0, injection_bit, 4'd0, injection_word, 3'd0, injection_number, injection_place, injection_double, |pending};
  assign written_inject = {9'd0, value[22:16], 4'd0, value[11:8], 3'd0, value[4:3], value[2], value[1], written_waits_q};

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

  always_ff @(posedge clk) begin
    result_value_q <= result_value;
  end

  // Form the response a cycle later and hold it until the merge returns its credit
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else if (respond) begin
      response_valid <= 1'b1;
    end else if (response_credit) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      response_data <= {result_q, result_value_q, address, tag, opcode};
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_limit <= LIMIT_RESET;
      injection_double <= 1'b0;
      injection_place <= 1'b0;
      injection_number <= '0;
      injection_word <= '0;
      injection_bit <= '0;
    end else if (execute) begin
      if (limit_write_q) begin
        queue_limit <= OCC_BITS'(value);
      end
      if (inject_write_q) begin
        injection_double <= value[1];
        injection_place <= value[2];
        injection_number <= value[4:3];
        injection_word <= value[11:8];
        injection_bit <= value[22:16];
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

  // Make one arm or disarm pulse for the chosen tile or reorder output
  logic [PORTS-1:0] tile_arm_pulse;
  logic [PORTS-1:0] tile_disarm_pulse;
  logic [PORTS-1:0] reorder_arm_pulse;
  logic [PORTS-1:0] reorder_disarm_pulse;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_arm_pulse <= '0;
      tile_disarm_pulse <= '0;
      reorder_arm_pulse <= '0;
      reorder_disarm_pulse <= '0;
    end else begin
      tile_arm_pulse <= {PORTS{execute}} & tile_arm_q;
      tile_disarm_pulse <= {PORTS{execute}} & tile_disarm_q;
      reorder_arm_pulse <= {PORTS{execute}} & reorder_arm_q;
      reorder_disarm_pulse <= {PORTS{execute}} & reorder_disarm_q;
    end
  end

  // Keep a reset copy for the output stage
  //
  // The output stage is placed beside the partitions, far from the rest of the unit, so it takes its own copy of the
  // reset stage instead of a branch of its wide tree. The copy equals reset_n, so keep stops synthesis from merging
  // the two.
  logic pulse_reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    pulse_reset_n <= rst_n;
  end

  // Drive the partitions through one more register stage
  //
  // The pulses and the word and bit take the same stage, so that an arm still comes with its own word and bit. The
  // word and bit need no reset, because every pulse is cleared while the partitions are in reset.
  always_ff @(posedge clk) begin
    if (!pulse_reset_n) begin
      tile_inject_arm <= '0;
      tile_inject_disarm <= '0;
      reorder_inject_arm <= '0;
      reorder_inject_disarm <= '0;
    end else begin
      tile_inject_arm <= tile_arm_pulse;
      tile_inject_disarm <= tile_disarm_pulse;
      reorder_inject_arm <= reorder_arm_pulse;
      reorder_inject_disarm <= reorder_disarm_pulse;
    end
  end

  // Each partition takes its own copy of the word and bit, so that each copy can stand on the way to its partition:
  // from one register for all five, the reorder unit's inputs missed by 300 ps in flat timing. The copies are equal,
  // so keep stops synthesis from merging them.
  // Each copy is one register of all three fields: synthesis merged four separate one-bit copies of the double flag
  // into one despite keep.
  logic [PORTS-1:0][11:0] tile_inject_fields;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int n = 0; n < PORTS; n++) begin
      tile_inject_fields[n] <= {injection_double, injection_bit, injection_word};
    end
  end

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      tile_inject_double[n] = tile_inject_fields[n][11];
      tile_inject_bit[n] = tile_inject_fields[n][10:4];
      tile_inject_word[n] = tile_inject_fields[n][3:0];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reorder_inject_double <= injection_double;
    reorder_inject_word <= injection_word;
  end

endmodule
