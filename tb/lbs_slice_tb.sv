// Slice testbench
`timescale 1ns/1ps
module lbs_slice_tb;
  import lbs_tb_pkg::*;
  import lbs_slice_cases::*;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.943;
  real clock_high_ns;
  real clock_low_ns;

  // Slice ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ig_valid [PORTS];
  logic ig_last [PORTS];
  logic [255:0] ig_data [PORTS];
  logic [31:0] ig_side [PORTS];
  wire ig_ready [PORTS];
  wire eg_valid [PORTS];
  logic eg_ready [PORTS];
  wire eg_last [PORTS];
  wire eg_err [PORTS];
  wire [255:0] eg_data [PORTS];
  wire [31:0] eg_side [PORTS];
  wire eg0_config;
  logic [511:0] desc_in;
  wire [511:0] desc_out;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  lbs_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ig0_valid(ig_valid[0]),
    .ig0_ready(ig_ready[0]),
    .ig0_last(ig_last[0]),
    .ig0_data(ig_data[0]),
    .ig0_side(ig_side[0]),
    .ig1_valid(ig_valid[1]),
    .ig1_ready(ig_ready[1]),
    .ig1_last(ig_last[1]),
    .ig1_data(ig_data[1]),
    .ig1_side(ig_side[1]),
    .ig2_valid(ig_valid[2]),
    .ig2_ready(ig_ready[2]),
    .ig2_last(ig_last[2]),
    .ig2_data(ig_data[2]),
    .ig2_side(ig_side[2]),
    .ig3_valid(ig_valid[3]),
    .ig3_ready(ig_ready[3]),
    .ig3_last(ig_last[3]),
    .ig3_data(ig_data[3]),
    .ig3_side(ig_side[3]),
    .eg0_valid(eg_valid[0]),
    .eg0_ready(eg_ready[0]),
    .eg0_last(eg_last[0]),
    .eg0_err(eg_err[0]),
    .eg0_data(eg_data[0]),
    .eg0_side(eg_side[0]),
    .eg0_config(eg0_config),
    .eg1_valid(eg_valid[1]),
    .eg1_ready(eg_ready[1]),
    .eg1_last(eg_last[1]),
    .eg1_err(eg_err[1]),
    .eg1_data(eg_data[1]),
    .eg1_side(eg_side[1]),
    .eg2_valid(eg_valid[2]),
    .eg2_ready(eg_ready[2]),
    .eg2_last(eg_last[2]),
    .eg2_err(eg_err[2]),
    .eg2_data(eg_data[2]),
    .eg2_side(eg_side[2]),
    .eg3_valid(eg_valid[3]),
    .eg3_ready(eg_ready[3]),
    .eg3_last(eg_last[3]),
    .eg3_err(eg_err[3]),
    .eg3_data(eg_data[3]),
    .eg3_side(eg_side[3]),
    .desc_in(desc_in),
    .desc_out(desc_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock at the requested period
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clock_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clock_low_ns = period_ns - clock_high_ns;
    forever begin
      #(clock_low_ns) clk = 1'b1;
      #(clock_high_ns) clk = 1'b0;
    end
  end

  // Failures and watchdog

  longint cycle = 0;
  longint reset_edge = 0;
  longint release_edge = -100;
  bit reset_low = 1'b0;
  bit judging = 1'b0;
  int reset_count = 0;
  int failures = 0;
  string first_failure = "";
  longint stop_cycle = 0;
  longint watchdog_cycle = 20000;
  bit keep_going = 1'b0;

  // Hold the design's assertions off until the first reset has acted
  // A gate-level run starts from random register values, which the design's checks would judge.
  initial begin
    $assertoff;
    wait (reset_count > 0);
    repeat (8) @(posedge clk);
    $asserton;
  end

  function automatic void fail(string message);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (failures == 1) begin
      first_failure = $sformatf("%s: cycle %0d: %s", test_name, cycle, message);
      stop_cycle = cycle + 30;
    end
  endfunction

  // Stop shortly after the first failure, so that related messages still print
  always @(posedge clk) begin
    if (failures > 0 && !keep_going && (cycle >= stop_cycle || failures >= 12)) begin
      $display("BENCH FAIL %s", first_failure);
      $finish;
    end
    if (cycle >= watchdog_cycle) begin
      $display("ERROR cycle %0d: watchdog expired", cycle);
      $display("BENCH FAIL %s: watchdog expired at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  // Traffic generator

  localparam int MODE_OFF = 0;
  localparam int MODE_FRAME = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_PERIODIC = 3;
  localparam int MODE_FIXED = 4;
  localparam int MODE_ALTERNATE = 5;
  localparam int MODE_AVOID = 6;
  localparam int MODE_LOCKSTEP = 7;

  item_t send_q [PORTS][$];
  int traffic_mode [PORTS];
  int fixed_destination [PORTS];
  int alternate_destination [PORTS][2];
  int alternate_index [PORTS];
  int frame_order [PORTS][4];
  int frame_index [PORTS];
  int periodic_count [PORTS];
  int avoid_port = 0;
  int avoid_quota [PORTS];
  bit gaps_on [PORTS];
  int config_mix = 0;
  bit config_side_random = 1'b0;
  int generated_sequence [FLOWS];
  logic [7:0] next_tag = 8'd0;
  int config_sent = 0;
  int config_answered = 0;
  logic [7:0] last_status = 8'd0;
  logic [31:0] last_value = 32'd0;

  function automatic int random_gap();
    int draw;
    draw = $urandom % 100;
    if (draw < 55) begin
      return 0;
    end
    if (draw < 90) begin
      return 1 + $urandom % 4;
    end
    return 10 + $urandom % 51;
  endfunction

  function automatic item_t make_data_item(int port, int destination);
    item_t item;
    int flow;
    flow = port * PORTS + destination;
    item.data = make_payload(port, destination, generated_sequence[flow], reset_count);
    generated_sequence[flow]++;
    item.side = random_word();
    item.side[1:0] = destination[1:0];
    if (port == 0) begin
      item.side[2] = 1'b0;
    end
    item.side_last = random_word();
    item.kind = KIND_CELL;
    item.gap_before = gaps_on[port] ? 8'(random_gap()) : 8'd0;
    item.gap_between = gaps_on[port] ? 8'(random_gap()) : 8'd0;
    return item;
  endfunction

  function automatic item_t make_config_item(logic [7:0] opcode, logic [15:0] address, logic [31:0] value);
    item_t item;
    item.data = random_cell();
    item.data[255:0] = request_beat(opcode, next_tag, address, value);
    next_tag++;
    item.side = CONFIG_SIDE;
    if (config_side_random) begin
      item.side = random_word();
      item.side[2] = 1'b1;
    end
    item.side_last = random_word();
    item.kind = KIND_CELL;
    item.gap_before = gaps_on[0] ? 8'(random_gap()) : 8'd0;
    item.gap_between = gaps_on[0] ? 8'(random_gap()) : 8'd0;
    return item;
  endfunction

  // Pick a read whose answer the register model knows or bounds
  function automatic item_t random_config_read();
    logic [15:0] address;
    int draw;
    draw = $urandom % 8;
    case (draw)
      0: address = ADDR_ID;
      1: address = ADDR_QUEUE_LIMIT;
      2: address = ADDR_STATUS;
      3: address = ADDR_CELLS_IN + 16'($urandom % 4);
      4: address = ADDR_CELLS_OUT + 16'($urandom % 4);
      5: address = ADDR_FRAMING + 16'($urandom % 4);
      6: address = ADDR_CORRECTED + 16'($urandom % 16);
      default: address = ADDR_WINDOW;
    endcase
    return make_config_item(OP_READ, address, random_word());
  endfunction

  function automatic int next_destination(int port);
    int destination;
    int swap;
    int temporary;
    destination = 0;
    case (traffic_mode[port])
      MODE_FRAME: begin
        if (frame_index[port] == 0) begin
          for (int i = 0; i < 4; i++) begin
            frame_order[port][i] = i;
          end
          for (int i = 3; i > 0; i--) begin
            swap = $urandom % (i + 1);
            temporary = frame_order[port][i];
            frame_order[port][i] = frame_order[port][swap];
            frame_order[port][swap] = temporary;
          end
        end
        destination = frame_order[port][frame_index[port]];
        frame_index[port] = (frame_index[port] + 1) % 4;
      end
      MODE_RANDOM: destination = $urandom % 4;
      MODE_PERIODIC: begin
        destination = (port + periodic_count[port]) % 4;
        periodic_count[port]++;
      end
      MODE_LOCKSTEP: begin
        destination = periodic_count[port] % 4;
        periodic_count[port]++;
      end
      MODE_FIXED: destination = fixed_destination[port];
      MODE_ALTERNATE: begin
        destination = alternate_destination[port][alternate_index[port]];
        alternate_index[port] = 1 - alternate_index[port];
      end
      MODE_AVOID: begin
        destination = $urandom % 4;
        if (destination == avoid_port) begin
          if (avoid_quota[port] > 0) begin
            avoid_quota[port]--;
          end else begin
            destination = (avoid_port + 1 + $urandom % 3) % 4;
          end
        end
      end
      default: destination = 0;
    endcase
    return destination;
  endfunction

  // Keep two items ahead of every active driver
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      while (traffic_mode[p] != MODE_OFF && send_q[p].size() < 2) begin
        if (p == 0 && config_mix > 0 && int'($urandom % 100) < config_mix) begin
          send_q[p].push_back(random_config_read());
          config_sent++;
        end else begin
          send_q[p].push_back(make_data_item(p, next_destination(p)));
        end
      end
    end
  end

  // Ingress drivers

  localparam int DRIVE_IDLE = 0;
  localparam int DRIVE_GAP_BEFORE = 1;
  localparam int DRIVE_FIRST = 2;
  localparam int DRIVE_GAP_BETWEEN = 3;
  localparam int DRIVE_LAST = 4;

  int drive_state [PORTS];
  item_t drive_item [PORTS];
  int drive_count [PORTS];
  bit drive_enable = 1'b0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      ig_valid[p] = 1'b0;
      ig_last[p] = 1'b0;
      ig_data[p] = '0;
      ig_side[p] = '0;
      drive_state[p] = DRIVE_IDLE;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      // Advance on a transfer
      if (ig_valid[p] && ig_ready[p] === 1'b1) begin
        if (drive_state[p] == DRIVE_FIRST) begin
          if (drive_item[p].kind == KIND_FIRST_ONLY) begin
            drive_state[p] = DRIVE_IDLE;
          end else if (drive_item[p].gap_between != 0) begin
            drive_state[p] = DRIVE_GAP_BETWEEN;
            drive_count[p] = int'(drive_item[p].gap_between);
          end else begin
            drive_state[p] = DRIVE_LAST;
          end
        end else if (drive_state[p] == DRIVE_LAST) begin
          drive_state[p] = DRIVE_IDLE;
        end
      end

      // Count down idle cycles
      if (drive_state[p] == DRIVE_GAP_BEFORE) begin
        drive_count[p]--;
        if (drive_count[p] <= 0) begin
          drive_state[p] = drive_item[p].kind == KIND_LAST_ONLY ? DRIVE_LAST : DRIVE_FIRST;
        end
      end else if (drive_state[p] == DRIVE_GAP_BETWEEN) begin
        drive_count[p]--;
        if (drive_count[p] <= 0) begin
          drive_state[p] = DRIVE_LAST;
        end
      end

      // Take the next item
      if (drive_state[p] == DRIVE_IDLE && drive_enable && send_q[p].size() > 0) begin
        drive_item[p] = send_q[p].pop_front();
        if (drive_item[p].gap_before != 0) begin
          drive_state[p] = DRIVE_GAP_BEFORE;
          drive_count[p] = int'(drive_item[p].gap_before);
        end else begin
          drive_state[p] = drive_item[p].kind == KIND_LAST_ONLY ? DRIVE_LAST : DRIVE_FIRST;
        end
      end

      // Drive the offered beat
      if (drive_state[p] == DRIVE_FIRST) begin
        ig_valid[p] <= 1'b1;
        ig_last[p] <= 1'b0;
        ig_data[p] <= drive_item[p].data[255:0];
        ig_side[p] <= drive_item[p].side;
      end else if (drive_state[p] == DRIVE_LAST) begin
        ig_valid[p] <= 1'b1;
        ig_last[p] <= 1'b1;
        ig_data[p] <= drive_item[p].data[511:256];
        ig_side[p] <= drive_item[p].side_last;
      end else begin
        ig_valid[p] <= 1'b0;
      end
    end
  end

  // Egress ready and descriptor drivers

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL = 2;
  localparam int READY_TOGGLE = 3;

  int ready_mode [PORTS];
  int ready_percent [PORTS];
  bit cut_after_first [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      eg_ready[p] = 1'b1;
      ready_mode[p] = READY_ALWAYS;
      ready_percent[p] = 100;
    end
    desc_in = random_cell();
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      // Stall a port right after it sends a first beat
      if (cut_after_first[p] && eg_valid[p] === 1'b1 && eg_ready[p] && eg_last[p] === 1'b0) begin
        cut_after_first[p] = 1'b0;
        ready_mode[p] = READY_STALL;
      end
      case (ready_mode[p])
        READY_RANDOM: eg_ready[p] <= int'($urandom % 100) < ready_percent[p];
        READY_STALL: eg_ready[p] <= 1'b0;
        READY_TOGGLE: eg_ready[p] <= !eg_ready[p];
        default: eg_ready[p] <= 1'b1;
      endcase
    end
    desc_in <= random_cell();
  end

  // Register model of the configuration unit

  localparam int PENDING_NO = 0;
  localparam int PENDING_YES = 1;
  localparam int PENDING_UNKNOWN = 2;

  logic [31:0] model_queue_limit;
  logic [31:0] model_inject;
  int model_pending [2 * PORTS];
  logic [31:0] model_status;
  logic [31:0] model_corrected [PORTS];
  logic [31:0] model_uncorrected [PORTS];
  logic [31:0] model_fatal [PORTS];
  logic [31:0] model_parity [PORTS];
  int window_value = -1;
  bit inject_settling = 1'b0;

  function automatic void model_reset();
    model_queue_limit = 32'd64;
    model_inject = 32'd0;
    clear_pending();
    model_status = 32'd0;
    for (int k = 0; k < PORTS; k++) begin
      model_corrected[k] = 32'd0;
      model_uncorrected[k] = 32'd0;
      model_fatal[k] = 32'd0;
      model_parity[k] = 32'd0;
    end
  endfunction

  // Injections waiting at each place: tiles 0 to 3, then reorder outputs 0 to 3
  function automatic void clear_pending();
    for (int place = 0; place < 2 * PORTS; place++) begin
      model_pending[place] = PENDING_NO;
    end
  endfunction

  function automatic int pending_state();
    int state;
    state = PENDING_NO;
    for (int place = 0; place < 2 * PORTS; place++) begin
      if (model_pending[place] == PENDING_YES) begin
        return PENDING_YES;
      end
      if (model_pending[place] == PENDING_UNKNOWN) begin
        state = PENDING_UNKNOWN;
      end
    end
    return state;
  endfunction

  function automatic bit inject_value_ok(logic [31:0] value);
    logic [3:0] word;
    logic [6:0] bit_index;
    word = value[11:8];
    bit_index = value[22:16];
    if (value[2]) begin
      return word <= 4'd8;
    end
    if (word <= 4'd7) begin
      return bit_index <= 7'd71;
    end
    if (word == 4'd8) begin
      return bit_index <= 7'd38;
    end
    if (word <= 4'd11) begin
      return bit_index <= 7'd11;
    end
    return 1'b0;
  endfunction

  // Counts seen at the pins, with eight cycles of history for reads during traffic
  int cells_in [PORTS];
  int cells_out [PORTS];
  int cells_out_started [PORTS];
  int framing_seen [PORTS];
  int history_in [8][PORTS];
  int history_out [8][PORTS];
  int history_framing [8][PORTS];

  function automatic response_t config_expect(logic [255:0] request);
    response_t expected;
    logic [7:0] opcode;
    logic [7:0] tag;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] answer;
    logic [7:0] status;
    int index;
    int past;
    int place;
    int others;
    opcode = request[7:0];
    tag = request[15:8];
    address = request[31:16];
    value = request[63:32];
    answer = 32'd0;
    status = STATUS_DONE;
    expected.range_kind = RANGE_NONE;
    expected.range_port = 2'd0;
    expected.range_low = 32'd0;
    expected.window_unknown = 1'b0;
    expected.pending_unknown = 1'b0;
    index = int'(address[1:0]);
    past = cycle < 4 ? 0 : int'((cycle - 4) % 8);
    if (opcode != OP_READ && opcode != OP_WRITE) begin
      status = STATUS_BAD_OPCODE;
    end else if (address == ADDR_QUEUE_LIMIT) begin
      if (opcode == OP_WRITE) begin
        if (value >= 32'd1 && value <= 32'd64) begin
          model_queue_limit = value;
          answer = value;
        end else begin
          status = STATUS_BAD_VALUE;
        end
      end else begin
        answer = model_queue_limit;
      end
    end else if (address == ADDR_INJECT) begin
      if (opcode == OP_WRITE) begin
        // Bit 0 of the answer is the write's own arm, or an injection left waiting at another place
        if (inject_value_ok(value)) begin
          model_inject = value;
          place = int'(value[2]) * PORTS + int'(value[4:3]);
          model_pending[place] = PENDING_NO;
          others = pending_state();
          model_pending[place] = value[0] ? (inject_settling ? PENDING_UNKNOWN : PENDING_YES) : PENDING_NO;
          answer = {value[31:1], value[0] || others == PENDING_YES};
          expected.pending_unknown = !value[0] && others == PENDING_UNKNOWN;
        end else begin
          status = STATUS_BAD_VALUE;
        end
      end else begin
        answer = {model_inject[31:1], pending_state() == PENDING_YES};
        expected.pending_unknown = pending_state() == PENDING_UNKNOWN;
      end
    end else if (address <= ADDR_STATUS || (address >= ADDR_CORRECTED && address <= ADDR_CELLS_OUT + 16'd3)) begin
      if (opcode == OP_WRITE) begin
        status = STATUS_READ_ONLY;
      end else if (address == ADDR_ID) begin
        answer = SLICE_ID;
      end else if (address == ADDR_WINDOW) begin
        if (window_value < 0) begin
          expected.window_unknown = 1'b1;
        end else begin
          answer = window_value;
        end
      end else if (address == ADDR_STATUS) begin
        answer = model_status;
      end else if (address < ADDR_UNCORRECTED) begin
        answer = model_corrected[index];
      end else if (address < ADDR_FATAL) begin
        answer = model_uncorrected[index];
      end else if (address < ADDR_PARITY) begin
        answer = model_fatal[index];
      end else if (address < ADDR_FRAMING) begin
        answer = model_parity[index];
      end else if (address < ADDR_CELLS_IN) begin
        expected.range_kind = RANGE_FRAMING;
        expected.range_low = history_framing[past][index];
      end else if (address < ADDR_CELLS_OUT) begin
        expected.range_kind = RANGE_CELLS_IN;
        expected.range_low = history_in[past][index];
      end else begin
        expected.range_kind = RANGE_CELLS_OUT;
        expected.range_low = history_out[past][index];
      end
      expected.range_port = address[1:0];
    end else begin
      status = STATUS_BAD_ADDRESS;
    end
    if (status != STATUS_DONE) begin
      answer = 32'd0;
    end
    expected.beat = response_beat(opcode, tag, address, answer, status);
    expected.accept_cycle = 32'(cycle);
    return expected;
  endfunction

  // Scoreboard

  expect_t flow_q [FLOWS][$];
  response_t response_q [$];
  int delivered_total = 0;
  int delivered_port [PORTS];
  int delivered_flow [FLOWS];
  longint flow_latency [FLOWS];
  int side_bit2_delivered = 0;
  int responses_on_egress = 0;
  longint response_latency_max = 0;
  int egress_discards [PORTS];
  longint latency_sum = 0;
  longint latency_max = 0;

  // Damage that armed injections put on cells, in the order in which those cells leave
  damage_t damage_q [$];
  int damage_seen = 0;
  logic [31:0] damage_tag = '0;

  // Source ports of the cells released on each egress port while the order is recorded
  bit record_order = 1'b0;
  int release_order [PORTS][$];

  function automatic void accept_cell(int port, logic [511:0] data, logic [31:0] side);
    expect_t entry;
    response_t response;
    if (port == 0 && side[2]) begin
      response = config_expect(data[255:0]);
      response_q.push_back(response);
      return;
    end
    entry.data = data;
    entry.side = side;
    entry.accept_cycle = 32'(cycle);
    flow_q[port * PORTS + int'(side[1:0])].push_back(entry);
    cells_in[port]++;
  endfunction

  function automatic void check_response(logic [511:0] data, logic [31:0] side, logic err);
    response_t expected;
    logic [255:0] wanted;
    logic [31:0] value;
    int high;
    int port;
    if (response_q.size() == 0) begin
      fail($sformatf("egress 0: configuration response with no request outstanding (first beat %h)", data[71:0]));
      return;
    end
    expected = response_q.pop_front();
    wanted = expected.beat;
    value = data[63:32];
    port = int'(expected.range_port);
    if (expected.range_kind != RANGE_NONE && data[71:64] == STATUS_DONE) begin
      case (expected.range_kind)
        RANGE_CELLS_IN: high = cells_in[port] + 1;
        RANGE_CELLS_OUT: high = cells_out_started[port];
        default: high = framing_seen[port];
      endcase
      if (value >= expected.range_low && value <= 32'(high)) begin
        wanted[63:32] = value;
      end else begin
        fail($sformatf("egress 0: register 0x%04h read %0d, expected %0d to %0d from the cells seen at the ports",
                       data[31:16], value, expected.range_low, high));
      end
    end
    if (expected.window_unknown && data[71:64] == STATUS_DONE) begin
      if (value >= 32'd12 && value <= 32'd16) begin
        window_value = int'(value);
        wanted[63:32] = value;
        $display("WINDOW reads %0d", window_value);
      end else begin
        fail($sformatf("egress 0: WINDOW reads %0d, outside 12 to 16", value));
      end
    end
    if (expected.pending_unknown) begin
      wanted[32] = data[32];
    end
    if (data[255:0] !== wanted) begin
      fail($sformatf("egress 0: configuration response op %02h tag %02h address %04h: got value %h status %0d, expected value %h status %0d (beat %h, expected %h)",
                     wanted[7:0], wanted[15:8], wanted[31:16], data[63:32], data[71:64], wanted[63:32], wanted[71:64],
                     data[255:0], wanted));
    end
    if (data[511:256] !== '0) begin
      fail("egress 0: second beat of a configuration response is not zero");
    end
    if (side !== CONFIG_SIDE) begin
      fail($sformatf("egress 0: configuration response sideband %h, expected %h", side, CONFIG_SIDE));
    end
    if (err !== 1'b0) begin
      fail("egress 0: configuration response carries err");
    end
    last_status = data[71:64];
    last_value = data[63:32];
    if (cycle - longint'(expected.accept_cycle) > response_latency_max) begin
      response_latency_max = cycle - longint'(expected.accept_cycle);
    end
    config_answered++;
    responses_on_egress++;
  endfunction

  function automatic void diagnose(int port, logic [511:0] data, logic [31:0] side, logic err);
    int flow;
    string what;
    expect_t head;
    what = describe_tag(data[31:0]);
    flow = int'(data[17:16]) * PORTS + port;
    for (int f = 0; f < FLOWS; f++) begin
      for (int i = 0; i < flow_q[f].size(); i++) begin
        if (flow_q[f][i].data === data) begin
          if (f % PORTS != port) begin
            fail($sformatf("egress %0d: %s left on the wrong port (its sideband names %0d)", port, what, f % PORTS));
          end else if (i > 0) begin
            fail($sformatf("egress %0d: %s out of order, %0d older cells of its flow still expected (next %s)",
                           port, what, i, describe_tag(flow_q[f][0].data[31:0])));
          end else if (side !== flow_q[f][i].side) begin
            fail($sformatf("egress %0d: %s with sideband %h, expected %h (err %b)", port, what, side, flow_q[f][i].side, err));
          end else begin
            fail($sformatf("egress %0d: %s intact but err is %b", port, what, err));
          end
          return;
        end
      end
    end
    if (data[23:20] == TAG_MARK && flow_q[flow].size() > 0) begin
      head = flow_q[flow][0];
      fail($sformatf("egress %0d: corrupted cell claiming %s: %0d data bits differ (lowest %0d), side %h expected %h, err %b, next expected %s",
                     port, what, count_ones(data ^ head.data), lowest_one(data ^ head.data), side, head.side, err,
                     describe_tag(head.data[31:0])));
      return;
    end
    fail($sformatf("egress %0d: unexpected cell %s (side %h, err %b)", port, what, side, err));
  endfunction

  function automatic void deliver(int port, logic [511:0] data, logic [31:0] side, logic err, logic config_flag);
    int flow;
    expect_t head;
    bit damaged;
    if (port == 0 && config_flag) begin
      check_response(data, side, err);
      return;
    end
    cells_out[port]++;
    flow = int'(data[17:16]) * PORTS + port;
    damaged = 1'b0;
    if (data[23:20] == TAG_MARK && flow_q[flow].size() > 0) begin
      head = flow_q[flow][0];
      if (err === 1'b0 && data === head.data && side === head.side) begin
        damaged = 1'b0;
      end else if (damage_q.size() > 0 && err === 1'b1 && data === (head.data ^ damage_q[0].data) &&
                   side === (head.side ^ damage_q[0].side)) begin
        damaged = 1'b1;
        void'(damage_q.pop_front());
      end else begin
        diagnose(port, data, side, err);
        return;
      end
      void'(flow_q[flow].pop_front());
      delivered_total++;
      delivered_port[port]++;
      delivered_flow[flow]++;
      flow_latency[flow] = cycle - longint'(head.accept_cycle);
      latency_sum += flow_latency[flow];
      if (flow_latency[flow] > latency_max) begin
        latency_max = flow_latency[flow];
      end
      if (data[17:16] != 2'd0 && head.side[2]) begin
        side_bit2_delivered++;
      end
      if (record_order) begin
        release_order[port].push_back(int'(data[17:16]));
      end
      if (damaged) begin
        damage_seen++;
        damage_tag = data[31:0];
        $display("cycle %0d: egress %0d delivered %s with err and the injected damage", cycle, port, describe_tag(data[31:0]));
      end
      return;
    end
    diagnose(port, data, side, err);
  endfunction

  // Monitors

  bit awaiting_first_ready [PORTS];
  bit first_ready_taken [PORTS];
  longint first_ready_cycle [PORTS];
  int ready_low_run [PORTS];
  string ready_trace [PORTS];

  // Ingress framing as the slice must see it
  bit in_open [PORTS];
  logic [255:0] in_beat [PORTS];
  logic [31:0] in_side [PORTS];

  // Egress framing as the traffic manager sees it
  bit out_open [PORTS];
  bit out_stale [PORTS];
  logic [255:0] out_beat [PORTS];
  logic [31:0] out_side [PORTS];
  logic out_err [PORTS];
  logic out_config [PORTS];
  bit out_waiting [PORTS];
  logic [255:0] waiting_data [PORTS];
  logic [31:0] waiting_side [PORTS];
  logic waiting_last [PORTS];

  // Descriptor bus history
  logic [511:0] desc_history [8];
  int desc_latency_low = 99;
  int desc_latency_high = -1;

  // Drop what the slice held when its reset took effect
  function automatic void purge();
    int lost;
    lost = 0;
    for (int f = 0; f < FLOWS; f++) begin
      lost += flow_q[f].size();
      flow_q[f].delete();
    end
    $display("cycle %0d: reset %0d has acted, %0d cells and %0d responses in flight are dropped from the scoreboard",
             cycle, reset_count, lost, response_q.size());
    config_answered += response_q.size();
    response_q.delete();
    for (int p = 0; p < PORTS; p++) begin
      in_open[p] = 1'b0;
      cells_in[p] = 0;
      cells_out[p] = 0;
      cells_out_started[p] = 0;
      framing_seen[p] = 0;
      for (int h = 0; h < 8; h++) begin
        history_in[h][p] = 0;
        history_out[h][p] = 0;
        history_framing[h][p] = 0;
      end
      if (out_open[p]) begin
        out_stale[p] = 1'b1;
      end
      awaiting_first_ready[p] = 1'b1;
    end
    model_reset();
    judging = 1'b1;
  endfunction

  always @(posedge clk) begin
    bit in_reset_span;
    bit beat_taken;
    int matched;
    cycle++;

    // Track the reset pin as the west stage samples it
    if (!rst_n) begin
      if (!reset_low) begin
        reset_low = 1'b1;
        reset_edge = cycle;
        reset_count++;
        $display("cycle %0d: reset %0d asserted", cycle, reset_count);
      end
    end else if (reset_low) begin
      reset_low = 1'b0;
      release_edge = cycle;
      $display("cycle %0d: reset %0d released", cycle, reset_count);
    end
    if (reset_count > 0 && cycle == reset_edge + 4) begin
      purge();
    end

    // With rst_n low in cycles a to b, ready is low from a + 1 to b + 4 and high in b + 5, and egress valid is low from
    // a + 4 to b + 4, however short the reset. The first cycle with rst_n high again (release_edge) is b + 1.
    in_reset_span = reset_low || (release_edge > reset_edge && cycle <= release_edge + 3);

    // Record ready from the first cycle of each reset to the first cycle of ready
    if (reset_count > 0 && (reset_low || cycle <= release_edge + 4)) begin
      for (int p = 0; p < PORTS; p++) begin
        if (cycle == reset_edge) begin
          ready_trace[p] = "";
        end
        ready_trace[p] = {ready_trace[p], $sformatf("%b", ig_ready[p])};
      end
      if (!reset_low && cycle == release_edge + 4) begin
        $display("cycle %0d: ready from cycle %0d of reset %0d, low %0d cycles: %s %s %s %s", cycle, reset_edge, reset_count,
                 release_edge - reset_edge, ready_trace[0], ready_trace[1], ready_trace[2], ready_trace[3]);
      end
    end

    // Ingress ports
    for (int p = 0; p < PORTS; p++) begin
      if (reset_count > 0 && cycle > reset_edge && in_reset_span && ig_ready[p] !== 1'b0) begin
        fail($sformatf("ingress %0d: ready is %b in cycle a + %0d, rst_n low from cycle a = %0d for %0d cycles (ready from a: %s)",
                       p, ig_ready[p], cycle - reset_edge, reset_edge,
                       reset_low ? cycle - reset_edge + 1 : release_edge - reset_edge, ready_trace[p]));
      end
      if (reset_count > 0 && !reset_low && release_edge > reset_edge && cycle == release_edge + 4 && ig_ready[p] !== 1'b1) begin
        fail($sformatf("ingress %0d: ready is %b four cycles after rst_n rose, expected high with an empty pool", p,
                       ig_ready[p]));
      end
      if (judging && ig_ready[p] !== 1'b0 && ig_ready[p] !== 1'b1) begin
        fail($sformatf("ingress %0d: ready is unknown", p));
      end
      ready_low_run[p] = ig_ready[p] === 1'b1 ? 0 : ready_low_run[p] + 1;
      if (judging && !in_reset_span && awaiting_first_ready[p] && ig_ready[p] === 1'b1) begin
        awaiting_first_ready[p] = 1'b0;
        first_ready_taken[p] = ig_valid[p];
        first_ready_cycle[p] = cycle;
      end
      if (ig_valid[p] && ig_ready[p] === 1'b1) begin
        if (!ig_last[p]) begin
          if (in_open[p]) begin
            framing_seen[p]++;
          end
          in_open[p] = 1'b1;
          in_beat[p] = ig_data[p];
          in_side[p] = ig_side[p];
        end else if (!in_open[p]) begin
          framing_seen[p]++;
        end else begin
          in_open[p] = 1'b0;
          accept_cell(p, {ig_data[p], in_beat[p]}, in_side[p]);
        end
      end
    end

    // Egress ports
    for (int p = 0; p < PORTS; p++) begin
      if (judging && eg_valid[p] !== 1'b0 && eg_valid[p] !== 1'b1) begin
        fail($sformatf("egress %0d: valid is unknown", p));
      end
      if (reset_count > 0 && cycle >= reset_edge + 4 && in_reset_span && eg_valid[p] === 1'b1) begin
        fail($sformatf("egress %0d: valid is high during reset", p));
      end

      // A beat once offered stays until taken
      if (judging && out_waiting[p] && !(reset_low || cycle <= reset_edge + 5 || cycle <= release_edge + 3)) begin
        if (eg_valid[p] !== 1'b1) begin
          fail($sformatf("egress %0d: valid fell before its beat was taken", p));
        end else if (eg_data[p] !== waiting_data[p] || eg_side[p] !== waiting_side[p] || eg_last[p] !== waiting_last[p]) begin
          fail($sformatf("egress %0d: beat changed while waiting for ready", p));
        end
      end
      out_waiting[p] = judging && eg_valid[p] === 1'b1 && !eg_ready[p];
      waiting_data[p] = eg_data[p];
      waiting_side[p] = eg_side[p];
      waiting_last[p] = eg_last[p];

      beat_taken = judging && eg_valid[p] === 1'b1 && eg_ready[p];
      if (beat_taken && eg_last[p] !== 1'b1) begin
        if (out_open[p]) begin
          egress_discards[p]++;
          if (out_stale[p]) begin
            $display("cycle %0d: egress %0d: a cell cut by reset is discarded", cycle, p);
          end else begin
            fail($sformatf("egress %0d: a first beat arrived while a cell was open", p));
          end
        end
        out_open[p] = 1'b1;
        out_stale[p] = 1'b0;
        out_beat[p] = eg_data[p];
        out_side[p] = eg_side[p];
        out_err[p] = eg_err[p];
        out_config[p] = p == 0 ? eg0_config : 1'b0;
        if (!(p == 0 && eg0_config === 1'b1)) begin
          cells_out_started[p]++;
        end
      end else if (beat_taken) begin
        if (!out_open[p]) begin
          fail($sformatf("egress %0d: last beat without a first beat", p));
        end else if (out_stale[p]) begin
          out_open[p] = 1'b0;
          fail($sformatf("egress %0d: last beat after reset completes a cell that began before it", p));
        end else begin
          out_open[p] = 1'b0;
          if (eg_side[p] !== out_side[p]) begin
            fail($sformatf("egress %0d: sideband differs between beats (%h, %h)", p, out_side[p], eg_side[p]));
          end
          if (eg_err[p] !== out_err[p]) begin
            fail($sformatf("egress %0d: err differs between beats", p));
          end
          if (p == 0 && eg0_config !== out_config[0]) begin
            fail("egress 0: config differs between beats");
          end
          deliver(p, {eg_data[p], out_beat[p]}, out_side[p], out_err[p], out_config[p]);
        end
      end
    end

    // Descriptor bus: find the delay that matches
    desc_history[cycle % 8] = desc_in;
    if (judging && cycle > 8) begin
      matched = -1;
      for (int d = 7; d >= 0; d--) begin
        if (desc_out === desc_history[(cycle - d) % 8]) begin
          matched = d;
        end
      end
      if (matched != 2) begin
        fail($sformatf("desc_out matches desc_in of %0d cycles earlier, expected 2", matched));
      end
      if (matched >= 0 && matched < desc_latency_low) begin
        desc_latency_low = matched;
      end
      if (matched > desc_latency_high) begin
        desc_latency_high = matched;
      end
    end

    // Keep eight cycles of counts for reads during traffic
    for (int p = 0; p < PORTS; p++) begin
      history_in[cycle % 8][p] = cells_in[p];
      history_out[cycle % 8][p] = cells_out[p];
      history_framing[cycle % 8][p] = framing_seen[p];
    end

    // Progress
    if (cycle % 1000 == 0) begin
      $display("progress %s cycle %0d: %0d cells delivered, %0d responses", test_name, cycle, delivered_total, responses_on_egress);
    end
  end

  // Sequencing helpers

  task automatic tick(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_for(int low_cycles);
    rst_n = 1'b0;
    tick(low_cycles);
    rst_n = 1'b1;
  endtask

  function automatic bit senders_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (send_q[p].size() != 0 || drive_state[p] != DRIVE_IDLE || in_open[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit quiet();
    for (int p = 0; p < PORTS; p++) begin
      if (send_q[p].size() != 0 || drive_state[p] != DRIVE_IDLE || in_open[p] || out_open[p]) begin
        return 1'b0;
      end
    end
    for (int f = 0; f < FLOWS; f++) begin
      if (flow_q[f].size() != 0) begin
        return 1'b0;
      end
    end
    return config_answered == config_sent && response_q.size() == 0;
  endfunction

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      traffic_mode[p] = MODE_OFF;
    end
    config_mix = 0;
  endtask

  task automatic set_ready(int mode, int percent);
    for (int p = 0; p < PORTS; p++) begin
      ready_mode[p] = mode;
      ready_percent[p] = percent;
    end
  endtask

  // Wait until everything accepted has left, and name what never did
  task automatic drain(string phase, int limit);
    int waited;
    int queued;
    int bound;
    stop_traffic();
    set_ready(READY_ALWAYS, 100);
    waited = 0;
    while (!senders_idle() && waited < limit) begin
      tick(1);
      waited++;
    end

    // Once every cell is in, the slice must empty within one credit round trip plus two slots per queued cell
    queued = config_sent - config_answered;
    for (int f = 0; f < FLOWS; f++) begin
      queued += flow_q[f].size();
    end
    bound = 28 + 4 * queued;
    waited = 0;
    while (!quiet() && waited < limit) begin
      tick(1);
      waited++;
    end
    if (quiet() && waited > bound) begin
      fail($sformatf("%s: %0d queued cells took %0d cycles to leave, more than %0d", phase, queued, waited, bound));
    end
    if (!quiet()) begin
      for (int f = 0; f < FLOWS; f++) begin
        if (flow_q[f].size() != 0) begin
          fail($sformatf("%s: %0d cells of flow %0d->%0d never left, the first %s accepted at cycle %0d",
                         phase, flow_q[f].size(), f / PORTS, f % PORTS, describe_tag(flow_q[f][0].data[31:0]),
                         flow_q[f][0].accept_cycle));
        end
      end
      if (config_answered != config_sent) begin
        fail($sformatf("%s: %0d configuration requests sent, %0d answered", phase, config_sent, config_answered));
      end
      for (int p = 0; p < PORTS; p++) begin
        if (send_q[p].size() != 0 || drive_state[p] != DRIVE_IDLE) begin
          fail($sformatf("%s: ingress %0d still has %0d items to send (ready low for %0d cycles)",
                         phase, p, send_q[p].size() + 1, ready_low_run[p]));
        end
      end
    end
    $display("phase %s: drained at cycle %0d, %0d cells delivered in all", phase, cycle, delivered_total);
  endtask

  task automatic wait_config(int limit);
    int waited;
    waited = 0;
    while (config_answered != config_sent && waited < limit) begin
      tick(1);
      waited++;
    end
    if (config_answered != config_sent) begin
      fail($sformatf("%0d configuration requests unanswered after %0d cycles, %0d of them taken at ingress 0, whose ready has been low for %0d cycles",
                     config_sent - config_answered, limit, response_q.size(), ready_low_run[0]));
    end
  endtask

  task automatic send_config(logic [7:0] opcode, logic [15:0] address, logic [31:0] value);
    send_q[0].push_back(make_config_item(opcode, address, value));
    config_sent++;
  endtask

  // Send one request and wait for its answer
  task automatic config_call(logic [7:0] opcode, logic [15:0] address, logic [31:0] value);
    send_config(opcode, address, value);
    wait_config(2000);
  endtask

  task automatic send_cell(int port, int destination);
    send_q[port].push_back(make_data_item(port, destination));
  endtask

  // Reset at start, with the drivers holding off until it has acted
  task automatic power_on();
    rst_n = 1'b0;
    tick(5);
    drive_enable = 1'b1;
    tick(11);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit);
    int waited;
    bit pending;

    // Let the reset act first, which a reset of one or two cycles has not done on its release
    while (cycle <= reset_edge + 4) begin
      tick(1);
    end

    waited = 0;
    pending = 1'b1;
    while (pending && waited < limit) begin
      tick(1);
      waited++;
      pending = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        pending |= awaiting_first_ready[p];
      end
    end
    if (pending) begin
      fail($sformatf("ingress ready did not rise within %0d cycles of reset release", limit));
    end
  endtask

  // Every port that offered a beat when ready rose must have had it taken
  task automatic check_first_transfers(int ports_mask);
    for (int p = 0; p < PORTS; p++) begin
      if (ports_mask[p] && !first_ready_taken[p]) begin
        fail($sformatf("ingress %0d: no transfer in the first cycle that ready was high after reset", p));
      end
    end
    $display("cycle %0d: first ready cycles after reset %0d: %0d %0d %0d %0d", cycle, reset_count, first_ready_cycle[0],
             first_ready_cycle[1], first_ready_cycle[2], first_ready_cycle[3]);
  endtask

  task automatic read_counters();
    for (int p = 0; p < PORTS; p++) begin
      send_config(OP_READ, ADDR_CELLS_IN + 16'(p), random_word());
      send_config(OP_READ, ADDR_CELLS_OUT + 16'(p), random_word());
      send_config(OP_READ, ADDR_FRAMING + 16'(p), random_word());
    end
    wait_config(3000);
  endtask

  task automatic read_window();
    config_call(OP_READ, ADDR_WINDOW, random_word());
    if (window_value < 0) begin
      fail("WINDOW was not read");
      window_value = 16;
    end
  endtask

  task automatic measure(int cycles, string figure, output int permille);
    int start;
    int port_start [PORTS];
    int taken_start [PORTS];
    start = delivered_total;
    latency_sum = 0;
    latency_max = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_start[p] = delivered_port[p];
      taken_start[p] = cells_in[p];
    end
    if (figure == "throughput_permille") begin
      $display("FIGURE window_start_ns %0d", longint'($realtime));
    end
    tick(cycles);
    if (figure == "throughput_permille") begin
      $display("FIGURE window_end_ns %0d", longint'($realtime));
    end
    permille = (delivered_total - start) * 500 / cycles;
    $display("%0d cells in %0d cycles, latency from last ingress beat to last egress beat %0d cycles on average, %0d at most",
             delivered_total - start, cycles, delivered_total > start ? latency_sum / (delivered_total - start) : 0, latency_max);
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d cells in, %0d cells out", p, cells_in[p] - taken_start[p], delivered_port[p] - port_start[p]);
    end
    $display("FIGURE %s %0d", figure, permille);
  endtask

  // Runs

  task automatic run_uniform(int mode, string figure, bit bound);
    int permille;
    int warmup;
    int window;
    // Warm up as long as the reference model does (1,000 slots): the pools and queues fill for that long first
    if (!$value$plusargs("warmup=%d", warmup)) begin
      warmup = 2000;
    end
    if (!$value$plusargs("window=%d", window)) begin
      window = 2000;
    end
    watchdog_cycle = warmup + window + 8000;
    for (int p = 0; p < PORTS; p++) begin
      traffic_mode[p] = mode;
    end
    power_on();
    wait_ready(100);
    check_first_transfers(4'hF);
    $display("phase warm-up");
    tick(warmup);
    $display("phase measure");
    measure(window, figure, permille);
    if (bound && permille < 990) begin
      fail($sformatf("%s %0d is below 990", figure, permille));
    end
    drain("uniform", 3000);
    read_counters();
  endtask

  task automatic run_single();
    int start;
    int cells;
    int slots;
    int bound_permille;
    int permille;
    power_on();
    wait_ready(100);
    read_window();
    traffic_mode[2] = MODE_FIXED;
    fixed_destination[2] = 1;
    $display("phase single flow 2->1, window %0d", window_value);
    tick(200);
    start = delivered_flow[2 * PORTS + 1];
    tick(1000);
    cells = delivered_flow[2 * PORTS + 1] - start;
    slots = 500;
    bound_permille = 2 * window_value * 1000 / 28;
    if (bound_permille > 1000) begin
      bound_permille = 1000;
    end
    permille = cells * 1000 / slots;
    $display("%0d cells of flow 2->1 in %0d slots, bound %0d permille", cells, slots, bound_permille);
    $display("FIGURE single_flow_permille %0d", permille);
    if (cells < slots * bound_permille / 1000 - 1) begin
      fail($sformatf("single flow reached %0d permille, below min(1, 2W/28) = %0d", permille, bound_permille));
    end
    drain("single", 2000);
  endtask

  // Starvation after reset: the queue limit of 8 keeps queue 0 near 8 cells in every tile, so X is held in most slots.
  // The bound allows X one slot in eight that is not held until its 17th (272 cycles), then a queue at the limit plus
  // five cells in flight ahead of it (13 cells, one read every four slots) and the latency of a lone cell.
  localparam logic [31:0] STARVATION_LIMIT = 32'd8;
  localparam int STARVATION_BOUND = 17 * 8 * 2 + 13 * 8 + 29;
  localparam int STARVATION_WAIT = 1000;

  task automatic run_holds();
    int held;
    int earlier [PORTS];
    int other_low;
    int x_start;
    power_on();
    wait_ready(100);
    read_window();

    // Window hold: egress 0 stalled, flow 1->0 fills its window, flow 1->1 passes it
    $display("phase window hold");
    ready_mode[0] = READY_STALL;
    traffic_mode[1] = MODE_ALTERNATE;
    alternate_destination[1][0] = 0;
    alternate_destination[1][1] = 1;
    traffic_mode[2] = MODE_FIXED;
    fixed_destination[2] = 2;
    earlier[2] = delivered_flow[2 * PORTS + 2];
    tick(450);
    held = flow_q[1 * PORTS + 0].size();
    $display("flow 1->0 holds %0d accepted cells, ingress 1 ready low for %0d cycles", held, ready_low_run[1]);
    if (held < window_value) begin
      fail($sformatf("window hold: flow 1->0 took only %0d cells with egress 0 stalled, window is %0d", held, window_value));
    end
    if (ready_low_run[1] < 150) begin
      fail($sformatf("window hold: ingress 1 ready was high %0d cycles ago although its pool should be full of held cells",
                     ready_low_run[1]));
    end
    if (flow_q[1 * PORTS + 1].size() != 0) begin
      fail($sformatf("window hold: %0d cells of flow 1->1 are stuck behind the held flow 1->0", flow_q[1 * PORTS + 1].size()));
    end
    if (delivered_flow[2 * PORTS + 2] - earlier[2] < 150) begin
      fail($sformatf("window hold: flow 2->2 delivered only %0d cells", delivered_flow[2 * PORTS + 2] - earlier[2]));
    end
    ready_mode[0] = READY_ALWAYS;
    drain("window hold", 2000);

    // Queue-limit hold
    $display("phase queue limit 2");
    config_call(OP_WRITE, ADDR_QUEUE_LIMIT, 32'd2);
    for (int p = 0; p < PORTS; p++) begin
      traffic_mode[p] = MODE_FRAME;
    end
    set_ready(READY_RANDOM, 70);
    x_start = delivered_total;
    tick(600);
    $display("%0d cells delivered with QUEUE_LIMIT 2", delivered_total - x_start);
    if (delivered_total - x_start < 100) begin
      fail($sformatf("queue-limit hold: only %0d cells delivered in 600 cycles", delivered_total - x_start));
    end
    drain("queue limit", 2000);
    config_call(OP_WRITE, ADDR_QUEUE_LIMIT, 32'd64);

    // Back-pressure on each egress port in turn
    for (int stalled = 0; stalled < PORTS; stalled++) begin
      $display("phase egress %0d stalled", stalled);
      avoid_port = stalled;
      for (int p = 0; p < PORTS; p++) begin
        avoid_quota[p] = window_value + 1;
        traffic_mode[p] = MODE_AVOID;
      end
      ready_mode[stalled] = READY_STALL;
      tick(250);
      for (int p = 0; p < PORTS; p++) begin
        earlier[p] = delivered_port[p];
      end
      tick(200);
      for (int p = 0; p < PORTS; p++) begin
        if (p != stalled && delivered_port[p] - earlier[p] < 60) begin
          fail($sformatf("egress %0d stalled: egress %0d delivered only %0d cells in 200 cycles", stalled, p,
                         delivered_port[p] - earlier[p]));
        end
        if (ready_low_run[p] > 100) begin
          fail($sformatf("egress %0d stalled: ingress %0d blocked for %0d cycles with room in its pool", stalled, p,
                         ready_low_run[p]));
        end
      end
      ready_mode[stalled] = READY_ALWAYS;
      drain("back-pressure", 2000);
    end

    // Starvation: one cell X for output 0 among full-rate traffic to outputs 1 and 2
    $display("phase starvation");
    for (int p = 1; p < PORTS; p++) begin
      traffic_mode[p] = MODE_FIXED;
      fixed_destination[p] = 0;
    end
    tick(150);
    x_start = delivered_flow[0];
    send_cell(0, 0);
    traffic_mode[0] = MODE_ALTERNATE;
    alternate_destination[0][0] = 1;
    alternate_destination[0][1] = 2;
    for (int waited = 0; waited < 600 && delivered_flow[0] == x_start; waited++) begin
      tick(1);
    end
    if (delivered_flow[0] == x_start) begin
      fail("starvation: cell X of flow 0->0 did not leave within 600 cycles");
    end else begin
      $display("cell X of flow 0->0 left %0d cycles after it was accepted", flow_latency[0]);
      if (flow_latency[0] > 400) begin
        fail($sformatf("starvation: cell X waited %0d cycles, more than 400", flow_latency[0]));
      end
    end
    drain("starvation", 3000);
    read_counters();

    // Starve a cell right after a reset on every input, first alone and then beside a second one
    for (int port = 0; port < PORTS; port++) begin
      starve_after_reset(port, 1'b0);
    end
    for (int port = 0; port < PORTS; port++) begin
      starve_after_reset(port, 1'b1);
    end
  endtask

  // The other inputs send to output 0 (and 3) at full rate, and the queue limit keeps those queues near the limit in
  // every tile. Egress 1 and 2 stall until flows from the chosen input to outputs 1 and 2 fill their windows and its pool
  // is full of their held cells, with X for output 0 (and Y for output 3) next on the link. Once egress 1 and 2 run
  // again, X meets a backlog of cells whose queues are nearly empty in every slot, so the lowest-occupancy choice alone
  // passes it over for as long as the input sends. Y, when sent, starves in the same way beside X.
  task automatic starve_after_reset(int port, bit two_cells);
    int x_flow;
    int y_flow;
    int x_start;
    int y_start;
    longint x_left;
    longint y_left;
    x_flow = port * PORTS + 0;
    y_flow = port * PORTS + 3;
    $display("phase starvation after reset on input %0d, %s", port, two_cells ? "cells X and Y" : "cell X");
    reset_for(10);
    wait_ready(100);
    config_call(OP_WRITE, ADDR_QUEUE_LIMIT, STARVATION_LIMIT);
    ready_mode[1] = READY_STALL;
    ready_mode[2] = READY_STALL;
    for (int p = 0; p < PORTS; p++) begin
      if (p != port) begin
        traffic_mode[p] = two_cells ? MODE_ALTERNATE : MODE_FIXED;
        fixed_destination[p] = 0;
        alternate_destination[p][0] = 0;
        alternate_destination[p][1] = 3;
      end
    end
    traffic_mode[port] = MODE_ALTERNATE;
    alternate_destination[port][0] = 1;
    alternate_destination[port][1] = 2;
    tick(200);
    $display("egress 1 and 2 stalled: flows %0d->1 and %0d->2 hold %0d and %0d accepted cells, ingress %0d ready low for %0d cycles",
             port, port, flow_q[port * PORTS + 1].size(), flow_q[port * PORTS + 2].size(), port, ready_low_run[port]);
    if (ready_low_run[port] < 50) begin
      fail($sformatf("starvation after reset: ingress %0d did not fill its pool with held cells", port));
    end
    x_start = delivered_flow[x_flow];
    y_start = delivered_flow[y_flow];
    if (two_cells) begin
      send_q[port].push_front(make_data_item(port, 3));
    end
    send_q[port].push_front(make_data_item(port, 0));
    ready_mode[1] = READY_ALWAYS;
    ready_mode[2] = READY_ALWAYS;
    x_left = -1;
    y_left = -1;
    for (int waited = 0; waited < STARVATION_WAIT && (x_left < 0 || (two_cells && y_left < 0)); waited++) begin
      tick(1);
      if (x_left < 0 && delivered_flow[x_flow] != x_start) begin
        x_left = cycle;
      end
      if (y_left < 0 && delivered_flow[y_flow] != y_start) begin
        y_left = cycle;
      end
    end
    if (x_left < 0) begin
      fail($sformatf("starvation after reset: cell X of flow %0d->0 did not leave within %0d cycles", port, STARVATION_WAIT));
    end else begin
      $display("cell X of flow %0d->0 left %0d cycles after it was accepted", port, flow_latency[x_flow]);
      if (flow_latency[x_flow] > STARVATION_BOUND) begin
        fail($sformatf("starvation after reset: cell X of flow %0d->0 waited %0d cycles, more than %0d", port,
                       flow_latency[x_flow], STARVATION_BOUND));
      end
    end
    if (two_cells && y_left < 0) begin
      fail($sformatf("starvation after reset: cell Y of flow %0d->3 did not leave within %0d cycles", port, STARVATION_WAIT));
    end else if (two_cells) begin
      $display("cell Y of flow %0d->3 left %0d cycles after it was accepted, %0d cycles after X", port, flow_latency[y_flow],
               y_left - x_left);
      if (flow_latency[y_flow] > STARVATION_BOUND) begin
        fail($sformatf("starvation after reset: cell Y of flow %0d->3 waited %0d cycles, more than %0d", port,
                       flow_latency[y_flow], STARVATION_BOUND));
      end
    end
    drain("starvation after reset", 3000);
    config_call(OP_WRITE, ADDR_QUEUE_LIMIT, 32'd64);
    read_counters();
  endtask

  function automatic logic [31:0] inject_value(inject_case_t entry);
    logic [31:0] value;
    value = '0;
    value[0] = 1'b1;
    value[1] = entry.double_error;
    value[2] = entry.reorder;
    value[4:3] = entry.unit;
    value[11:8] = entry.word;
    value[22:16] = entry.bit_index;
    return value;
  endfunction

  // Work out the damage that the cell must show: data and sideband bits of a double error in a tile, none otherwise
  function automatic damage_t inject_damage(inject_case_t entry);
    damage_t damage;
    int word;
    int first_bit;
    int second_bit;
    damage.data = '0;
    damage.side = '0;
    word = int'(entry.word);
    if (!entry.reorder && entry.double_error) begin
      first_bit = int'(entry.bit_index);
      if (word <= 7) begin
        second_bit = (first_bit + 1) % 72;
        if (first_bit < 64) begin
          damage.data[64 * word + first_bit] = 1'b1;
        end
        if (second_bit < 64) begin
          damage.data[64 * word + second_bit] = 1'b1;
        end
      end else if (word == 8) begin
        second_bit = (first_bit + 1) % 39;
        if (first_bit < 32) begin
          damage.side[first_bit] = 1'b1;
        end
        if (second_bit < 32) begin
          damage.side[second_bit] = 1'b1;
        end
      end
    end
    return damage;
  endfunction

  // Count an injection in the register model as the cell that meets it will
  function automatic void count_injection(inject_case_t entry);
    if (entry.reorder) begin
      model_parity[entry.unit]++;
    end else if (entry.double_error) begin
      model_uncorrected[entry.unit]++;
    end else begin
      model_corrected[entry.unit]++;
    end
  endfunction

  // Sweep the injections of one tile or reorder output over a flow that sends a cell in every slot
  //
  // Each write is followed by reads of INJECT until bit 0 shows that the injection has met its cell, so the next write
  // never replaces a waiting one. Singles show only in the counters, doubles and parity errors as err on their cell.
  // Every other pair of writes waits one cycle more, so that each setting is armed in both phases of a slot.
  task automatic sweep_unit(bit reorder, int unit);
    inject_case_t entry;
    item_t request;
    int count;
    int source;
    int destination;
    int reads;
    int expected_damage;
    count = reorder ? SWEEP_REORDER_CASES : SWEEP_TILE_CASES;
    destination = reorder ? unit : 1 + (unit + 1) % 3;
    source = 1 + unit % 3;
    $display("phase injection sweep: %s %0d, %0d injections on flow %0d->%0d", reorder ? "reorder output" : "tile", unit, count,
             source, destination);
    damage_q.delete();
    damage_seen = 0;
    expected_damage = 0;
    traffic_mode[source] = MODE_FIXED;
    fixed_destination[source] = destination;
    tick(40);
    inject_settling = 1'b1;
    for (int c = 0; c < count; c++) begin
      entry = reorder ? reorder_sweep_case(unit, c) : tile_sweep_case(unit, c);
      if (!inject_value_ok(inject_value(entry))) begin
        fail($sformatf("sweep %s %0d case %0d: the case table holds a value that the register refuses",
                       reorder ? "reorder output" : "tile", unit, c));
      end
      if (entry.reorder || entry.double_error) begin
        damage_q.push_back(inject_damage(entry));
        expected_damage++;
      end
      count_injection(entry);
      request = make_config_item(OP_WRITE, ADDR_INJECT, inject_value(entry));
      request.gap_before = 8'((c / 2) % 2);
      send_q[0].push_back(request);
      config_sent++;
      send_config(OP_READ, ADDR_INJECT, random_word());
      wait_config(500);
      reads = 1;
      while (last_value[0] && reads < 20) begin
        config_call(OP_READ, ADDR_INJECT, random_word());
        reads++;
      end
      if (last_value[0]) begin
        fail($sformatf("sweep %s %0d case %0d: the injection still waits after %0d reads of INJECT with a cell in every slot",
                       reorder ? "reorder output" : "tile", unit, c, reads));
      end
      clear_pending();
    end
    inject_settling = 1'b0;
    drain("injection sweep", 2000);
    if (damage_seen != expected_damage || damage_q.size() != 0) begin
      fail($sformatf("sweep %s %0d: %0d cells showed their damage, expected %0d", reorder ? "reorder output" : "tile", unit,
                     damage_seen, expected_damage));
    end
    damage_q.delete();
    send_config(OP_READ, ADDR_INJECT, random_word());
    send_config(OP_READ, ADDR_CORRECTED + 16'(unit), random_word());
    send_config(OP_READ, ADDR_UNCORRECTED + 16'(unit), random_word());
    send_config(OP_READ, ADDR_FATAL + 16'(unit), random_word());
    send_config(OP_READ, ADDR_PARITY + 16'(unit), random_word());
    send_config(OP_READ, ADDR_STATUS, random_word());
    wait_config(2000);
  endtask

  task automatic run_errors();
    inject_case_t entry;
    int word;
    int flow;
    logic [31:0] first_tag;
    bit visible;
    int stuck;
    power_on();
    wait_ready(100);
    for (int c = 0; c < INJECT_CASE_COUNT; c++) begin
      entry = INJECT_CASES[c];
      word = int'(entry.word);
      $display("phase injection %0d: %s %0d word %0d bit %0d %s", c, entry.reorder ? "reorder output" : "tile", entry.unit,
               word, entry.bit_index, entry.double_error ? "double" : "single");
      config_call(OP_WRITE, ADDR_INJECT, inject_value(entry));
      visible = entry.reorder || entry.double_error;
      damage_q.delete();
      if (visible) begin
        damage_q.push_back(inject_damage(entry));
      end
      damage_seen = 0;

      // Eight cells of one flow cross every tile at least once
      // Cells of one flow can reach the reorder unit out of order through different tiles, so the first cell goes alone
      // and is the next cell stored there.
      flow = int'(entry.source) * PORTS + int'(entry.destination);
      first_tag = make_tag(entry.source, entry.destination, generated_sequence[flow], reset_count);
      for (int n = 0; n < 8; n++) begin
        send_cell(entry.source, entry.destination);
        if (n == 0 && entry.reorder) begin
          drain("injection first cell", 2000);
        end
      end
      drain("injection burst", 2000);
      damage_q.delete();
      if (damage_seen != (visible ? 1 : 0)) begin
        fail($sformatf("injection %0d: %0d cells showed the damage, expected %0d", c, damage_seen, visible ? 1 : 0));
      end
      if (entry.reorder && damage_seen == 1 && damage_tag != first_tag) begin
        fail($sformatf("injection %0d: damaged %s, expected the next cell stored, %s", c, describe_tag(damage_tag),
                       describe_tag(first_tag)));
      end

      // Update the expected counters and read them back
      clear_pending();
      count_injection(entry);
      send_config(OP_READ, ADDR_INJECT, random_word());
      send_config(OP_READ, ADDR_CORRECTED + 16'(entry.unit), random_word());
      send_config(OP_READ, ADDR_UNCORRECTED + 16'(entry.unit), random_word());
      send_config(OP_READ, ADDR_FATAL + 16'(entry.unit), random_word());
      send_config(OP_READ, ADDR_PARITY + 16'(entry.unit), random_word());
      send_config(OP_READ, ADDR_STATUS, random_word());
      wait_config(2000);

      // The flow goes on in order after the damaged cell
      for (int n = 0; n < 4; n++) begin
        send_cell(entry.source, entry.destination);
      end
      drain("after injection", 2000);
    end

    // Sweep every tile and every reorder output
    for (int k = 0; k < PORTS; k++) begin
      sweep_unit(1'b0, k);
    end
    for (int o = 0; o < PORTS; o++) begin
      sweep_unit(1'b1, o);
    end

    // Disarm a waiting injection
    $display("phase disarm");
    config_call(OP_WRITE, ADDR_INJECT, 32'h0014_0103);
    config_call(OP_READ, ADDR_INJECT, random_word());
    config_call(OP_WRITE, ADDR_INJECT, 32'h0014_0102);
    for (int n = 0; n < 8; n++) begin
      send_cell(3, 1);
    end
    drain("disarmed", 2000);
    config_call(OP_READ, ADDR_INJECT, random_word());

    // Disarm a waiting injection at reorder output 2, then send its cells
    config_call(OP_WRITE, ADDR_INJECT, 32'h0000_0315);
    config_call(OP_READ, ADDR_INJECT, random_word());
    config_call(OP_WRITE, ADDR_INJECT, 32'h0000_0314);
    config_call(OP_READ, ADDR_INJECT, random_word());
    for (int n = 0; n < 8; n++) begin
      send_cell(1, 2);
    end
    drain("disarmed at reorder", 2000);
    send_config(OP_READ, ADDR_INJECT, random_word());
    send_config(OP_READ, ADDR_PARITY + 16'd2, random_word());
    wait_config(2000);

    // Refused injection writes leave the register as it was
    $display("phase refused injections");
    for (int r = 0; r < REFUSED_INJECT_COUNT; r++) begin
      config_call(OP_WRITE, ADDR_INJECT, REFUSED_INJECT[r]);
      if (last_status != STATUS_BAD_VALUE) begin
        fail($sformatf("INJECT write %h answered status %0d, expected 2", REFUSED_INJECT[r], last_status));
      end
    end
    config_call(OP_READ, ADDR_INJECT, random_word());

    // Every counter after all cases
    for (int k = 0; k < PORTS; k++) begin
      send_config(OP_READ, ADDR_CORRECTED + 16'(k), random_word());
      send_config(OP_READ, ADDR_UNCORRECTED + 16'(k), random_word());
      send_config(OP_READ, ADDR_FATAL + 16'(k), random_word());
      send_config(OP_READ, ADDR_PARITY + 16'(k), random_word());
    end
    send_config(OP_READ, ADDR_STATUS, random_word());
    wait_config(3000);

    // Both metadata copies double: the cell is discarded and its flow stalls until reset
    $display("phase fatal error in tile 2");
    config_call(OP_WRITE, ADDR_INJECT, 32'h0004_0B13);
    flow = 1 * PORTS + 3;
    for (int n = 0; n < 8; n++) begin
      send_cell(1, 3);
    end
    tick(300);
    stuck = flow_q[flow].size();
    $display("fatal: %0d of the 8 cells of flow 1->3 left, %0d wait behind the discarded cell", 8 - stuck, stuck);
    if (stuck < 1) begin
      fail("fatal: every cell of flow 1->3 left although one of them met a double error in both metadata copies");
    end
    send_cell(1, 0);
    send_cell(1, 2);
    send_cell(0, 3);
    send_cell(2, 3);
    tick(200);
    for (int f = 0; f < FLOWS; f++) begin
      if (f != flow && flow_q[f].size() != 0) begin
        fail($sformatf("fatal: flow %0d->%0d stopped with the stalled flow 1->3", f / PORTS, f % PORTS));
      end
    end
    if (flow_q[flow].size() != stuck) begin
      fail("fatal: flow 1->3 went on after its discarded cell");
    end
    clear_pending();
    model_fatal[2] = 32'd1;
    model_status = 32'h0000_0004;
    send_config(OP_READ, ADDR_INJECT, random_word());
    send_config(OP_READ, ADDR_FATAL + 16'd2, random_word());
    send_config(OP_READ, ADDR_UNCORRECTED + 16'd2, random_word());
    send_config(OP_READ, ADDR_CORRECTED + 16'd2, random_word());
    send_config(OP_READ, ADDR_STATUS, random_word());
    wait_config(2000);

    // Reset clears the counters and the stall, and traffic works again
    $display("phase reset after errors");
    reset_for(10);
    wait_ready(100);
    for (int k = 0; k < PORTS; k++) begin
      send_config(OP_READ, ADDR_CORRECTED + 16'(k), random_word());
      send_config(OP_READ, ADDR_UNCORRECTED + 16'(k), random_word());
      send_config(OP_READ, ADDR_FATAL + 16'(k), random_word());
      send_config(OP_READ, ADDR_PARITY + 16'(k), random_word());
    end
    send_config(OP_READ, ADDR_STATUS, random_word());
    for (int p = 0; p < PORTS; p++) begin
      traffic_mode[p] = MODE_FRAME;
    end
    tick(200);
    drain("after reset", 2000);
    read_counters();
  endtask

  task automatic expect_inject(logic [31:0] wanted, string request);
    if (last_status != STATUS_DONE || last_value !== wanted) begin
      fail($sformatf("%s: INJECT answered 0x%08h with status %0d, expected 0x%08h", request, last_value, last_status, wanted));
    end
  endtask

  // Disarm a place, then check the write's answer and a read after it
  task automatic disarm_expecting(logic [31:0] disarm, logic [31:0] answer, string request);
    config_call(OP_WRITE, ADDR_INJECT, disarm);
    expect_inject(answer, request);
    config_call(OP_READ, ADDR_INJECT, random_word());
    expect_inject(answer, {"read after the ", request});
  endtask

  // Arm a place, whose answer is the written value
  task automatic arm_expecting(logic [31:0] arm, string place);
    config_call(OP_WRITE, ADDR_INJECT, arm);
    expect_inject(arm, {"arm of ", place});
  endtask

  // Send eight cells of one flow and let them leave
  task automatic send_eight(int source, int destination, string phase);
    for (int n = 0; n < 8; n++) begin
      send_cell(source, destination);
    end
    drain(phase, 2000);
  endtask

  // Read INJECT and the counters of the armed and the disarmed place once the injection has met its cell
  task automatic read_after_injection(logic [15:0] armed, logic [15:0] disarmed);
    clear_pending();
    send_config(OP_READ, ADDR_INJECT, random_word());
    send_config(OP_READ, armed, random_word());
    send_config(OP_READ, disarmed, random_word());
    wait_config(500);
  endtask

  // Arm one place and disarm it, with nothing else waiting
  task automatic disarm_only_place(logic [31:0] arm, logic [31:0] disarm, string place);
    arm_expecting(arm, place);
    disarm_expecting(disarm, disarm, {"disarm of ", place, ", the only waiting place"});
  endtask

  // Disarm one place while another waits, in the tiles and in the reorder unit
  //
  // The write's answer and a read after it keep bit 0 set for the place still armed, which must then damage its cell.
  task automatic disarm_beside_waiting();
    $display("phase disarm of tile 2 while tile 3 waits");
    arm_expecting(32'h0014_0219, "tile 3");
    disarm_expecting(32'h0000_0010, 32'h0000_0011, "disarm of tile 2 while tile 3 waits");

    // Let tile 3 correct its single error in the next cell it stores
    send_eight(2, 1, "armed tile 3");
    model_corrected[3]++;
    read_after_injection(ADDR_CORRECTED + 16'd3, ADDR_CORRECTED + 16'd2);

    // Disarm the only waiting place
    disarm_only_place(32'h0005_0309, 32'h0000_0008, "tile 1");

    $display("phase disarm of reorder output 2 while output 0 waits");
    arm_expecting(32'h0000_0305, "reorder output 0");
    arm_expecting(32'h0000_0515, "reorder output 2");
    disarm_expecting(32'h0000_0014, 32'h0000_0015, "disarm of reorder output 2 while output 0 waits");

    // Send cells through output 2, which must leave intact, then through output 0, whose next cell carries err
    send_eight(3, 2, "disarmed output 2");
    damage_q.delete();
    damage_q.push_back('0);
    damage_seen = 0;
    send_eight(1, 0, "armed output 0");
    if (damage_seen != 1 || damage_q.size() != 0) begin
      fail($sformatf("armed reorder output 0: %0d cells showed a parity error, expected 1", damage_seen));
    end
    damage_q.delete();
    model_parity[0]++;
    read_after_injection(ADDR_PARITY + 16'd0, ADDR_PARITY + 16'd2);

    // Disarm the only waiting output
    disarm_only_place(32'h0000_081D, 32'h0000_001C, "reorder output 3");
  endtask

  task automatic run_config();
    config_case_t entry;
    int start;
    int accepted [PORTS];
    power_on();
    wait_ready(100);
    disarm_beside_waiting();
    for (int p = 0; p < PORTS; p++) begin
      traffic_mode[p] = MODE_RANDOM;
    end
    set_ready(READY_RANDOM, 90);

    // Requests of the case table during traffic
    $display("phase register cases");
    for (int c = 0; c < CONFIG_CASE_COUNT; c++) begin
      entry = CONFIG_CASES[c];
      config_call(entry.opcode, entry.address, entry.value);
      if (last_status != entry.status) begin
        fail($sformatf("configuration case %0d: status %0d, expected %0d", c, last_status, entry.status));
      end
      if (entry.pause != 0) begin
        start = delivered_total;
        tick(int'(entry.pause));
        $display("%0d cells delivered with QUEUE_LIMIT %0d", delivered_total - start, model_queue_limit);
        if (delivered_total - start < int'(entry.pause) / 10) begin
          fail($sformatf("configuration case %0d: only %0d cells delivered in %0d cycles", c, delivered_total - start,
                         entry.pause));
        end
      end
    end

    // Responses go ahead of a saturated egress 0, so none waits behind its data
    $display("phase responses under load");
    stop_traffic();
    set_ready(READY_ALWAYS, 100);
    for (int p = 1; p < PORTS; p++) begin
      traffic_mode[p] = MODE_FIXED;
      fixed_destination[p] = 0;
    end
    tick(200);
    response_latency_max = 0;
    for (int n = 0; n < 16; n++) begin
      config_call(OP_READ, ADDR_QUEUE_LIMIT, random_word());
      tick(n % 7);
    end
    $display("responses left at most %0d cycles after their requests with egress 0 saturated", response_latency_max);
    // The reference model answers in about ten cycles here: out of the pool at the next choice, executed two cycles later,
    // offered at the slot boundary after that ahead of any data cell that has not started
    if (response_latency_max > 40) begin
      fail($sformatf("a configuration response waited %0d cycles behind the data of egress 0", response_latency_max));
    end
    for (int p = 0; p < PORTS; p++) begin
      traffic_mode[p] = MODE_RANDOM;
    end
    set_ready(READY_RANDOM, 90);

    // Counters during traffic
    read_counters();

    // Egress 0 stalled across several requests
    $display("phase egress 0 stalled");
    drain("before stall", 2000);
    for (int f = 1; f < PORTS; f++) begin
      accepted[f] = delivered_flow[f];
    end
    ready_mode[0] = READY_STALL;
    send_config(OP_READ, ADDR_ID, random_word());
    send_config(OP_READ, ADDR_QUEUE_LIMIT, random_word());
    send_cell(0, 1);
    send_cell(0, 2);
    send_config(OP_READ, ADDR_WINDOW, random_word());
    send_config(OP_READ, ADDR_CELLS_IN + 16'd0, random_word());
    send_cell(0, 3);
    send_config(OP_READ, ADDR_STATUS, random_word());
    send_cell(0, 1);
    tick(300);
    for (int f = 1; f < PORTS; f++) begin
      accepted[f] = delivered_flow[f] + flow_q[f].size() - accepted[f];
    end
    $display("egress 0 stalled: %0d of 5 requests accepted, cells of ingress 0 accepted to 1, 2, 3: %0d %0d %0d, ready low for %0d cycles",
             response_q.size(), accepted[1], accepted[2], accepted[3], ready_low_run[0]);
    if (accepted[2] != 1 || accepted[3] != 1 || flow_q[1].size() != 0 || flow_q[2].size() != 0 || flow_q[3].size() != 0) begin
      fail("egress 0 stalled: data cells behind three held configuration cells did not pass them");
    end
    if (response_q.size() != 5) begin
      fail($sformatf("egress 0 stalled: ingress 0 held off the fifth request with %0d configuration cells held in its four entries",
                     response_q.size() - 1));
    end else if (accepted[1] != 1 || ready_low_run[0] < 200) begin
      fail("egress 0 stalled: ingress 0 took a cell with its four pool entries full of held configuration cells");
    end
    ready_mode[0] = READY_ALWAYS;
    wait_config(1000);
    drain("after stall", 2000);

    // Counters at rest
    read_counters();
    config_call(OP_READ, ADDR_QUEUE_LIMIT, random_word());
  endtask

  task automatic run_reset();
    power_on();
    wait_ready(100);
    for (int p = 0; p < PORTS; p++) begin
      traffic_mode[p] = MODE_RANDOM;
    end
    set_ready(READY_RANDOM, 80);
    tick(300);

    // Reset between the two beats of a cell at ingress 1
    $display("phase reset between ingress beats");
    traffic_mode[1] = MODE_OFF;
    while (send_q[1].size() != 0 || drive_state[1] != DRIVE_IDLE) begin
      tick(1);
    end
    send_q[1].push_back(make_data_item(1, 2));
    send_q[1][0].gap_between = 8'd40;
    while (drive_state[1] != DRIVE_GAP_BETWEEN) begin
      tick(1);
    end
    traffic_mode[1] = MODE_RANDOM;
    reset_for(10);
    wait_ready(100);
    check_first_transfers(4'hD);
    tick(300);
    drain("cut at ingress", 3000);
    if (framing_seen[1] < 1) begin
      fail("the second beat of the cut cell on ingress 1 was not seen as a framing error");
    end
    read_counters();

    // Reset while egress 2 holds the second beat of a cell
    $display("phase reset between egress beats");
    for (int p = 0; p < PORTS; p++) begin
      traffic_mode[p] = MODE_FRAME;
    end
    cut_after_first[2] = 1'b1;
    while (ready_mode[2] != READY_STALL) begin
      tick(1);
    end
    tick(3);
    reset_for(12);
    ready_mode[2] = READY_ALWAYS;
    wait_ready(100);
    check_first_transfers(4'hF);
    tick(300);
    if (egress_discards[2] < 1) begin
      fail("egress 2: the half cell from before reset was never followed by a first beat");
    end
    drain("cut at egress", 3000);
    read_counters();

    // Reset while idle, with a register changed before it
    $display("phase reset while idle");
    config_call(OP_WRITE, ADDR_QUEUE_LIMIT, 32'd7);
    drain("idle", 1000);
    reset_for(10);
    for (int p = 0; p < PORTS; p++) begin
      traffic_mode[p] = MODE_FIXED;
      fixed_destination[p] = 3 - p;
    end
    wait_ready(100);
    check_first_transfers(4'hF);
    config_call(OP_READ, ADDR_QUEUE_LIMIT, random_word());
    tick(100);
    drain("after idle reset", 2000);
    read_counters();

    // Round-robin release right after a reset: every egress port stalls while each input queues three cells for it
    $display("phase round-robin after reset");
    set_ready(READY_STALL, 0);
    reset_for(10);
    wait_ready(100);
    for (int p = 0; p < PORTS; p++) begin
      release_order[p].delete();
    end
    record_order = 1'b1;
    for (int n = 0; n < 3; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int o = 0; o < PORTS; o++) begin
          send_cell(p, (o + p + n) % PORTS);
        end
      end
    end
    tick(160);
    drain("round-robin", 2000);
    record_order = 1'b0;
    check_round_robin(3);
    read_counters();

    // Resets of one and two cycles in traffic, at every cycle of a frame of four slots
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int low_cycles = 1; low_cycles <= 2; low_cycles++) begin
        for (int offset = 0; offset < 8; offset++) begin
          short_reset(pattern, low_cycles, offset);
        end
      end
    end
  endtask

  // Traffic runs for SHORT_RESET_TRAFFIC cycles before each short reset, and every flow in use must deliver a cell within
  // SHORT_RESET_BOUND cycles of the first cycle of ready after it. A lone cell takes under 30 cycles through an empty slice.
  localparam int SHORT_RESET_TRAFFIC = 300;
  localparam int SHORT_RESET_BOUND = 150;

  // Reset in traffic for one or two cycles, starting at a chosen cycle of the frame
  //
  // Pattern 0 is flow 0->1 alone, back to back, so that reorder output 1 releases in every other cycle. In pattern 1
  // every input sends its n-th cell to output n mod 4. The offset counts from the previous release of rst_n, so the
  // eight offsets meet every cycle of the frame and both phases of the release.
  task automatic short_reset(int pattern, int low_cycles, int offset);
    int ports_mask;
    int start [FLOWS];
    int waited;
    int missing;
    longint traffic_start;
    string traffic;
    ports_mask = pattern == 0 ? 4'h1 : 4'hF;
    traffic = pattern == 0 ? "flow 0->1 alone" : "every input in step over the outputs";
    $display("phase reset of %0d cycles at offset %0d, %s", low_cycles, offset, traffic);
    set_ready(READY_ALWAYS, 100);
    if (pattern == 0) begin
      traffic_mode[0] = MODE_FIXED;
      fixed_destination[0] = 1;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        traffic_mode[p] = MODE_LOCKSTEP;
      end
    end

    // Start the reset at the chosen offset once the traffic has run
    traffic_start = cycle;
    while (cycle + 1 < traffic_start + SHORT_RESET_TRAFFIC || (cycle + 1 - release_edge) % 8 != offset) begin
      tick(1);
    end
    reset_for(low_cycles);
    wait_ready(20);
    check_first_transfers(ports_mask);

    // Wait for a cell of every flow in use
    for (int f = 0; f < FLOWS; f++) begin
      start[f] = delivered_flow[f];
    end
    waited = 0;
    missing = 1;
    while (missing > 0 && waited < SHORT_RESET_BOUND) begin
      tick(1);
      waited++;
      missing = 0;
      for (int f = 0; f < FLOWS; f++) begin
        if (short_reset_flow(pattern, f) && delivered_flow[f] == start[f]) begin
          missing++;
        end
      end
    end
    for (int f = 0; f < FLOWS; f++) begin
      if (short_reset_flow(pattern, f) && delivered_flow[f] == start[f]) begin
        fail($sformatf("reset %0d of %0d cycles at offset %0d: flow %0d->%0d delivered no cell in %0d cycles, ingress %0d ready low for %0d cycles",
                       reset_count, low_cycles, offset, f / PORTS, f % PORTS, SHORT_RESET_BOUND, f / PORTS,
                       ready_low_run[f / PORTS]));
      end
    end
    if (missing == 0) begin
      $display("cycle %0d: every flow in use delivered a cell within %0d cycles of ready", cycle, waited);
    end

    // Drain and compare the cell counters with the cells seen since the reset
    tick(100);
    drain("short reset", 2000);
    for (int p = 0; p < PORTS; p++) begin
      config_call(OP_READ, ADDR_CELLS_IN + 16'(p), random_word());
      if (last_value != 32'(cells_in[p])) begin
        fail($sformatf("reset %0d of %0d cycles at offset %0d: CELLS_IN%0d reads %0d, the bench saw %0d cells taken since the reset",
                       reset_count, low_cycles, offset, p, last_value, cells_in[p]));
      end
      config_call(OP_READ, ADDR_CELLS_OUT + 16'(p), random_word());
      if (last_value != 32'(cells_out[p])) begin
        fail($sformatf("reset %0d of %0d cycles at offset %0d: CELLS_OUT%0d reads %0d, the bench saw %0d cells leave since the reset",
                       reset_count, low_cycles, offset, p, last_value, cells_out[p]));
      end
    end
  endtask

  function automatic bit short_reset_flow(int pattern, int flow);
    return pattern == 1 || flow == 0 * PORTS + 1;
  endfunction

  // From the third cell on, every input had its cells waiting, so each egress port must take the inputs in turn
  // The first two cells filled the egress buffer as they arrived.
  task automatic check_round_robin(int per_flow);
    int left [PORTS];
    int previous;
    int expected;
    string order;
    for (int o = 0; o < PORTS; o++) begin
      order = "";
      for (int p = 0; p < PORTS; p++) begin
        left[p] = per_flow;
      end
      if (release_order[o].size() != PORTS * per_flow) begin
        fail($sformatf("round-robin: egress %0d released %0d cells, expected %0d", o, release_order[o].size(), PORTS * per_flow));
      end
      for (int i = 0; i < release_order[o].size(); i++) begin
        order = $sformatf("%s %0d", order, release_order[o][i]);
        if (i >= 2) begin
          previous = release_order[o][i - 1];
          expected = -1;
          for (int n = 1; n <= PORTS && expected < 0; n++) begin
            if (left[(previous + n) % PORTS] > 0) begin
              expected = (previous + n) % PORTS;
            end
          end
          if (release_order[o][i] != expected) begin
            fail($sformatf("round-robin: egress %0d released cell %0d from input %0d after input %0d, expected input %0d",
                           o, i, release_order[o][i], previous, expected));
          end
        end
        left[release_order[o][i]]--;
      end
      $display("egress %0d took its cells from inputs%s", o, order);
    end
  endtask

  // Framing rules driven directly on every port
  task automatic run_framing();
    item_t item;
    power_on();
    wait_ready(100);
    for (int p = 0; p < PORTS; p++) begin
      // A first beat alone, then a whole cell
      item = make_data_item(p, (p + 1) % 4);
      item.kind = KIND_FIRST_ONLY;
      send_q[p].push_back(item);
      send_cell(p, (p + 2) % 4);

      // A last beat with no cell open
      item = make_data_item(p, (p + 3) % 4);
      item.kind = KIND_LAST_ONLY;
      send_q[p].push_back(item);
      send_cell(p, p);

      // Two first beats with a pause, then a cell whose beats are far apart
      item = make_data_item(p, 1);
      item.kind = KIND_FIRST_ONLY;
      item.gap_before = 8'd5;
      send_q[p].push_back(item);
      item = make_data_item(p, 2);
      item.kind = KIND_FIRST_ONLY;
      item.gap_before = 8'd20;
      send_q[p].push_back(item);
      item = make_data_item(p, 3);
      item.gap_between = 8'd30;
      send_q[p].push_back(item);
    end

    // A configuration cell cut short and a lone last beat marked as configuration
    item = make_config_item(OP_READ, ADDR_ID, 32'd0);
    item.kind = KIND_FIRST_ONLY;
    send_q[0].push_back(item);
    send_cell(0, 1);
    item = make_config_item(OP_WRITE, ADDR_QUEUE_LIMIT, 32'd3);
    item.kind = KIND_LAST_ONLY;
    item.side_last = CONFIG_SIDE;
    send_q[0].push_back(item);
    send_cell(0, 2);
    drain("framing", 2000);
    $display("framing errors seen at the pins: %0d %0d %0d %0d", framing_seen[0], framing_seen[1], framing_seen[2],
             framing_seen[3]);
    if (framing_seen[0] != 6 || framing_seen[1] != 4 || framing_seen[2] != 4 || framing_seen[3] != 4) begin
      fail("framing: the bench drove a different number of framing errors than planned");
    end
    read_counters();
    config_call(OP_READ, ADDR_QUEUE_LIMIT, random_word());

    // The same rules under random traffic with gaps
    for (int p = 0; p < PORTS; p++) begin
      gaps_on[p] = 1'b1;
      traffic_mode[p] = MODE_RANDOM;
    end
    tick(300);
    for (int p = 0; p < PORTS; p++) begin
      item = make_data_item(p, $urandom % 4);
      item.kind = p % 2 == 0 ? KIND_FIRST_ONLY : KIND_LAST_ONLY;
      send_q[p].push_back(item);
    end
    tick(300);
    drain("framing under traffic", 3000);
    read_counters();

    // Carry every framing counter into its upper half and on to the upper half's first carry
    // The reads at 0x1_FFFF and 0x2_0000 catch an upper half that stops or wraps at its first carry.
    $display("phase framing counters past 16 bits");
    framing_burst(32'h0000_FFFF);
    framing_burst(32'h0001_0000);
    framing_burst(32'h0001_0005);
    framing_burst(32'h0001_FFFF);
    framing_burst(32'h0002_0000);
    read_counters();
  endtask

  // Drive lone last beats on every port, one per cycle, until each framing count reaches a value, then read the counts
  function automatic int framing_planned(int port);
    return framing_seen[port] + send_q[port].size() + int'(drive_state[port] != DRIVE_IDLE);
  endfunction

  task automatic framing_burst(int target);
    item_t item;
    bit behind;
    item.data = '0;
    item.side = '0;
    item.side_last = '0;
    item.kind = KIND_LAST_ONLY;
    item.gap_before = 8'd0;
    item.gap_between = 8'd0;
    behind = 1'b1;
    while (behind) begin
      behind = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        while (send_q[p].size() < 4 && framing_planned(p) < target) begin
          item.data[31:0] = 32'(framing_planned(p));
          send_q[p].push_back(item);
        end
        behind |= framing_planned(p) < target;
      end
      tick(1);
    end
    while (!senders_idle()) begin
      tick(1);
    end
    tick(8);
    for (int p = 0; p < PORTS; p++) begin
      if (framing_seen[p] != target) begin
        fail($sformatf("framing burst: ingress %0d counted %0d framing errors at the pins, expected %0d", p, framing_seen[p],
                       target));
      end
      config_call(OP_READ, ADDR_FRAMING + 16'(p), random_word());
      $display("cycle %0d: FRAMING%0d reads 0x%08h", cycle, p, last_value);
    end
  endtask

  // Cases that the protocol models hand to the testbench, as far as the ports show them
  task automatic run_protocol();
    int flow;
    int start;
    int cells;
    int latency_low;
    int latency_high;
    int earlier;
    int taken [2];
    power_on();
    wait_ready(100);
    read_window();

    // Window hold: W + 1 cells with the egress stalled, all taken, none out, then all out in order
    $display("phase window hold of flow 1->2");
    flow = 1 * PORTS + 2;
    ready_mode[2] = READY_STALL;
    for (int n = 0; n <= window_value; n++) begin
      send_cell(1, 2);
    end
    tick(200);
    if (flow_q[flow].size() != window_value + 1 || ready_low_run[1] != 0) begin
      fail($sformatf("window hold: %0d of %0d cells taken, ready low for %0d cycles, though the pool has room", flow_q[flow].size(),
                     window_value + 1, ready_low_run[1]));
    end

    // Credit only at release: more cells of the stalled flow fill the pool and ingress blocks
    $display("phase credit at release");
    for (int n = 0; n < 12; n++) begin
      send_cell(1, 2);
    end
    tick(300);
    $display("flow 1->2 took %0d cells with egress 2 stalled, ingress 1 ready low for %0d cycles", flow_q[flow].size(),
             ready_low_run[1]);
    if (ready_low_run[1] < 150) begin
      fail("credit at release: ingress 1 kept taking cells of a flow whose egress is stalled");
    end
    ready_mode[2] = READY_ALWAYS;
    drain("window hold", 2000);

    // Overtaking at the window edge: queues of output 0 at uneven depths, then 2W cells of flow 0->0
    $display("phase overtaking at the window edge");
    for (int p = 1; p < PORTS; p++) begin
      gaps_on[p] = 1'b1;
      traffic_mode[p] = MODE_FIXED;
      fixed_destination[p] = 0;
    end
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 70;
    tick(200);
    for (int n = 0; n < 2 * window_value; n++) begin
      send_cell(0, 0);
    end
    tick(300);
    drain("overtaking", 3000);
    for (int p = 1; p < PORTS; p++) begin
      gaps_on[p] = 1'b0;
    end

    // Write and release in every slot: inputs 0 and 2 take turns, one cell per slot in all. Two inputs that alternate by
    // slot reach every tile only when they are two apart, so inputs 0 and 1 would leave two tiles and half the slots empty.
    for (int toggling = 0; toggling < 2; toggling++) begin
      $display("phase one cell per slot to output 3, egress ready %s", toggling ? "toggling" : "high");
      ready_mode[3] = toggling ? READY_TOGGLE : READY_ALWAYS;
      for (int n = 0; n < 3 * window_value; n++) begin
        send_q[0].push_back(make_data_item(0, 3));
        send_q[0][send_q[0].size() - 1].gap_before = 8'd2;
        send_q[2].push_back(make_data_item(2, 3));
        send_q[2][send_q[2].size() - 1].gap_before = n == 0 ? 8'd4 : 8'd2;
      end
      tick(60);
      start = delivered_port[3];
      taken[0] = cells_in[0];
      taken[1] = cells_in[2];
      tick(128);
      cells = delivered_port[3] - start;
      $display("%0d cells left egress 3 in 64 slots, ingress 0 and 2 took %0d and %0d", cells, cells_in[0] - taken[0],
               cells_in[2] - taken[1]);
      if (!toggling && cells < 62) begin
        fail($sformatf("one cell per slot: egress 3 released %0d cells in 64 slots", cells));
      end
      if (toggling && cells < 30) begin
        fail($sformatf("one cell per slot, ready toggling: egress 3 released %0d cells in 64 slots", cells));
      end
      drain("every slot", 2000);
      config_call(OP_READ, ADDR_PARITY + 16'd3, random_word());
    end

    // Fast slot reuse: one flow at full rate for 4W cells
    $display("phase fast slot reuse on flow 3->0");
    earlier = delivered_flow[3 * PORTS + 0];
    for (int n = 0; n < 4 * window_value; n++) begin
      send_cell(3, 0);
    end
    drain("slot reuse", 2000);
    if (delivered_flow[3 * PORTS + 0] - earlier != 4 * window_value) begin
      fail("slot reuse: cells of flow 3->0 are missing");
    end
    config_call(OP_READ, ADDR_PARITY + 16'd0, random_word());

    // Release after write: one cell at a time into an empty slice, every flow, two slot phases
    $display("phase single cells into an empty slice");
    latency_low = 1000;
    latency_high = 0;
    for (int offset = 0; offset < 2; offset++) begin
      for (int f = 0; f < FLOWS; f++) begin
        tick(offset + f % 4);
        send_cell(f / PORTS, f % PORTS);
        drain("single cell", 500);
        if (flow_latency[f] < latency_low) begin
          latency_low = int'(flow_latency[f]);
        end
        if (flow_latency[f] > latency_high) begin
          latency_high = int'(flow_latency[f]);
        end
      end
    end
    $display("a lone cell takes %0d to %0d cycles from its last ingress beat to its last egress beat", latency_low, latency_high);
    $display("FIGURE lone_cell_latency_cycles %0d", latency_high);
    if (latency_high > 29) begin
      fail($sformatf("a lone cell took %0d cycles, more than the 29 that the latency bounds allow", latency_high));
    end

    // Drain: counters at rest agree with the cells seen
    read_counters();
  endtask

  task automatic run_gaps();
    power_on();
    wait_ready(100);
    read_window();
    config_side_random = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      gaps_on[p] = 1'b1;
      traffic_mode[p] = MODE_RANDOM;
    end
    config_mix = 20;
    set_ready(READY_RANDOM, 60);
    tick(2500);
    drain("gaps", 4000);
    $display("%0d cells with sideband bit 2 set left ports 1 to 3 unchanged, %0d configuration responses", side_bit2_delivered,
             responses_on_egress);
    if (side_bit2_delivered < 10) begin
      fail($sformatf("only %0d cells with sideband bit 2 set were delivered", side_bit2_delivered));
    end
    if (responses_on_egress < 10 || delivered_port[0] < 10) begin
      fail("too few configuration responses or data cells met on egress 0");
    end
    read_counters();
  endtask

  task automatic run_desc();
    power_on();
    wait_ready(100);
    tick(200);
    reset_for(10);
    tick(200);
    if (desc_latency_low != desc_latency_high || desc_latency_high < 0) begin
      fail($sformatf("descriptor latency varied from %0d to %0d cycles", desc_latency_low, desc_latency_high));
    end
    $display("FIGURE desc_latency_cycles %0d", desc_latency_high);
  endtask

  // Main

  initial begin
    int permille;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    keep_going = $test$plusargs("keep_going");
    void'($urandom(seed));
    for (int p = 0; p < PORTS; p++) begin
      traffic_mode[p] = MODE_OFF;
      gaps_on[p] = 1'b0;
      frame_index[p] = 0;
      periodic_count[p] = 0;
      alternate_index[p] = 0;
      cut_after_first[p] = 1'b0;
      delivered_port[p] = 0;
      egress_discards[p] = 0;
      awaiting_first_ready[p] = 1'b1;
      first_ready_taken[p] = 1'b0;
      first_ready_cycle[p] = 0;
      ready_low_run[p] = 0;
      in_open[p] = 1'b0;
      out_open[p] = 1'b0;
      out_stale[p] = 1'b0;
      out_waiting[p] = 1'b0;
    end
    for (int f = 0; f < FLOWS; f++) begin
      generated_sequence[f] = 0;
      delivered_flow[f] = 0;
      flow_latency[f] = 0;
    end
    model_reset();
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": begin
        watchdog_cycle = 12000;
        run_uniform(MODE_FRAME, "throughput_permille", 1'b0);
      end
      "random": begin
        watchdog_cycle = 12000;
        run_uniform(MODE_RANDOM, "random_throughput_permille", 1'b0);
      end
      "periodic": begin
        watchdog_cycle = 12000;
        run_uniform(MODE_PERIODIC, "periodic_throughput_permille", 1'b1);
      end
      "single": begin
        watchdog_cycle = 8000;
        run_single();
      end
      "holds": begin
        watchdog_cycle = 25000;
        run_holds();
      end
      "errors": begin
        watchdog_cycle = 200000;
        run_errors();
      end
      "config": begin
        watchdog_cycle = 20000;
        run_config();
      end
      "reset": begin
        watchdog_cycle = 40000;
        run_reset();
      end
      "framing": begin
        watchdog_cycle = 160000;
        run_framing();
      end
      "gaps": begin
        watchdog_cycle = 20000;
        run_gaps();
      end
      "protocol": begin
        watchdog_cycle = 20000;
        run_protocol();
      end
      "desc": begin
        watchdog_cycle = 4000;
        run_desc();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tick(4);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_failure);
    end
    $finish;
  end

endmodule
