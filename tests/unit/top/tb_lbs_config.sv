// Configuration unit smoke testbench
module tb_lbs_config;
  import lbs_pkg::*;

  // Edges from the take of a request to its response and to its register write
  localparam int RESPONSE_EDGES = 3;
  localparam int LIMIT_EDGES = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  logic                request_valid = 1'b0;
  logic [63:0]         request_data = '0;
  logic                request_ready;
  logic                response_valid;
  logic [71:0]         response_data;
  logic                response_credit = 1'b0;
  logic [OCC_BITS-1:0] queue_limit;
  logic [OCC_BITS-1:0] queue_limit_next;
  logic [PORTS-1:0]    tile_inject_arm;
  logic [PORTS-1:0]    tile_inject_disarm;
  logic [PORTS-1:0]    tile_inject_pending = '0;
  logic [PORTS-1:0]    reorder_inject_arm;
  logic [PORTS-1:0]    reorder_inject_disarm;
  logic [PORTS-1:0]    reorder_inject_pending = '0;
  logic [PORTS-1:0]      tile_inject_double;
  logic [PORTS-1:0][3:0] tile_inject_word;
  logic [PORTS-1:0][6:0] tile_inject_bit;
  logic                  reorder_inject_double;
  logic [3:0]            reorder_inject_word;
  logic                  inject_double;
  logic [3:0]            inject_word;
  logic [6:0]            inject_bit;
  logic [PORTS-1:0]    event_corrected = '0;
  logic [PORTS-1:0]    event_uncorrected = '0;
  logic [PORTS-1:0]    event_fatal = '0;
  logic [PORTS-1:0]    event_parity = '0;
  logic [PORTS-1:0]    event_framing = '0;
  logic [PORTS-1:0]    event_cell_in = '0;
  logic [PORTS-1:0]    event_cell_out = '0;

  lbs_config u_config (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .request_valid          (request_valid),
    .request_data           (request_data),
    .request_ready          (request_ready),
    .response_valid         (response_valid),
    .response_data          (response_data),
    .response_credit        (response_credit),
    .queue_limit            (queue_limit),
    .queue_limit_next       (queue_limit_next),
    .tile_inject_arm        (tile_inject_arm),
    .tile_inject_disarm     (tile_inject_disarm),
    .tile_inject_pending    (tile_inject_pending),
    .reorder_inject_arm     (reorder_inject_arm),
    .reorder_inject_disarm  (reorder_inject_disarm),
    .reorder_inject_pending (reorder_inject_pending),
    .tile_inject_double     (tile_inject_double),
    .tile_inject_word       (tile_inject_word),
    .tile_inject_bit        (tile_inject_bit),
    .reorder_inject_double  (reorder_inject_double),
    .reorder_inject_word    (reorder_inject_word),
    .event_corrected        (event_corrected),
    .event_uncorrected      (event_uncorrected),
    .event_fatal            (event_fatal),
    .event_parity           (event_parity),
    .event_framing          (event_framing),
    .event_cell_in          (event_cell_in),
    .event_cell_out         (event_cell_out)
  );

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // Record injection pulses
  logic [PORTS-1:0] tile_arms;
  logic [PORTS-1:0] tile_disarms;
  logic [PORTS-1:0] reorder_arms;
  logic [PORTS-1:0] reorder_disarms;

  always @(negedge clk) begin
    tile_arms |= tile_inject_arm;
    tile_disarms |= tile_inject_disarm;
    reorder_arms |= reorder_inject_arm;
    reorder_disarms |= reorder_inject_disarm;
  end

  // Time each request from the edge that takes it
  int         edges = 0;
  int         take_edge = -1;
  int         response_edge = -1;
  int         limit_edge = -1;
  int         pulse_edge = -1;
  int         pulse_cycles = 0;
  logic [3:0] pulse_word;
  logic [6:0] pulse_bit;
  logic       pulse_double;
  logic       response_before = 1'b0;
  logic [OCC_BITS-1:0] limit_before;
  logic       pulse_any;

  assign pulse_any = |{tile_inject_arm, tile_inject_disarm, reorder_inject_arm, reorder_inject_disarm};

  // Each partition has its own copy of the injection fields: tile 0's stands for all, and every
  // other copy must equal it in every cycle
  assign inject_double = tile_inject_double[0];
  assign inject_word = tile_inject_word[0];
  assign inject_bit = tile_inject_bit[0];

  always @(posedge clk) begin
    for (int n = 1; n < PORTS; n++) begin
      if (tile_inject_double[n] !== inject_double || tile_inject_word[n] !== inject_word || tile_inject_bit[n] !== inject_bit) begin
        check(1'b0, $sformatf("tile %0d's injection copy equals tile 0's", n));
      end
    end
    if (reorder_inject_double !== inject_double || reorder_inject_word !== inject_word) begin
      check(1'b0, "the reorder unit's injection copy equals tile 0's");
    end
  end

  // Sample at the rising edge, before the unit's registers change
  always @(posedge clk) begin
    edges++;
    if (request_valid && request_ready) begin
      take_edge = edges;
    end
    if (response_valid && !response_before) begin
      response_edge = edges - 1;
    end
    if (rst_n && queue_limit != limit_before) begin
      limit_edge = edges - 1;
    end
    if (pulse_any) begin
      pulse_edge = edges - 1;
      pulse_cycles++;
      pulse_word = inject_word;
      pulse_bit = inject_bit;
      pulse_double = inject_double;
    end
    response_before = response_valid;
    limit_before = queue_limit;
  end

  // Check that the limit of the next cycle always becomes the limit
  logic [OCC_BITS-1:0] limit_ahead;
  bit                  limit_watch = 1'b0;
  int                  limit_changes = 0;

  always @(posedge clk) begin
    limit_ahead <= queue_limit_next;
  end

  always @(negedge clk) begin
    if (limit_watch) begin
      check(queue_limit == limit_ahead, $sformatf("limit %0d, announced %0d", queue_limit, limit_ahead));
      if (queue_limit_next != queue_limit) begin
        limit_changes++;
      end
    end
  end

  // Send a number of event pulses on one framing counter
  task automatic framing_events(input int port, input int count);
    for (int i = 0; i < count; i++) begin
      event_framing[port] = 1'b1;
      @(negedge clk);
      event_framing[port] = 1'b0;
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
  endtask

  // Send one request, wait for its response, return the credit
  task automatic access(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] value,
                        input logic [7:0] status, input logic [31:0] expect_value);
    logic [7:0]          tag;
    logic [OCC_BITS-1:0] queue_limit_before;
    tag = 8'($urandom);
    queue_limit_before = queue_limit;
    tile_arms = '0;
    tile_disarms = '0;
    reorder_arms = '0;
    reorder_disarms = '0;
    pulse_cycles = 0;
    limit_edge = -1;
    request_valid = 1'b1;
    request_data = {value, address, tag, opcode};
    while (!request_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    request_valid = 1'b0;
    while (!response_valid) begin
      @(negedge clk);
    end
    check(!request_ready, "busy while a response waits");
    check(response_data[7:0] == opcode && response_data[15:8] == tag && response_data[31:16] == address,
          $sformatf("response echoes opcode, tag and address of %h", address));
    check(response_data[71:64] == status, $sformatf("address %h status %0d, expected %0d", address, response_data[71:64], status));
    check(response_data[63:32] == expect_value, $sformatf("address %h value %h, expected %h", address, response_data[63:32], expect_value));
    repeat (3) @(negedge clk);
    check(response_edge - take_edge == RESPONSE_EDGES,
          $sformatf("address %h answered %0d edges after it was taken, expected %0d", address, response_edge - take_edge, RESPONSE_EDGES));
    if (opcode == OP_WRITE && address == REG_INJECT && status == STATUS_DONE) begin
      check(pulse_cycles == 1 && pulse_edge == response_edge,
            $sformatf("one injection pulse with the response, %0d seen, %0d edges after the take", pulse_cycles, pulse_edge - take_edge));
      check(pulse_word == value[11:8] && pulse_bit == value[22:16] && pulse_double == value[1],
            $sformatf("pulse carries word %0d bit %0d double %0d of its own write", pulse_word, pulse_bit, pulse_double));
    end else begin
      check(pulse_cycles == 0, "no injection pulse");
    end
    if (opcode == OP_WRITE && address == REG_QUEUE_LIMIT && status == STATUS_DONE && value != 32'(queue_limit_before)) begin
      check(limit_edge - take_edge == LIMIT_EDGES,
            $sformatf("limit written %0d edges after the take, expected %0d", limit_edge - take_edge, LIMIT_EDGES));
    end
    response_credit = 1'b1;
    @(negedge clk);
    response_credit = 1'b0;
    @(negedge clk);
    check(!response_valid && request_ready, "credit frees the unit");
  endtask

  // Offer a second request behind the first, changing request_data as soon as the first is taken
  task automatic held_request();
    logic [63:0] first;
    logic [63:0] second;
    first = {32'h1234_5678, REG_WINDOW, 8'hA5, OP_READ};
    second = {32'd5, REG_QUEUE_LIMIT, 8'h5A, OP_WRITE};
    request_valid = 1'b1;
    request_data = first;
    while (!request_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    request_data = second;
    check(!request_ready, "request register full after the take");
    while (!response_valid) begin
      check(!request_ready, "second request waits while the first executes");
      @(negedge clk);
    end
    check(response_data == {STATUS_DONE, 32'(WINDOW), REG_WINDOW, 8'hA5, OP_READ},
          $sformatf("response of the held request, got %h", response_data));
    check(queue_limit == 7'd64, "second request not executed while the first waits");
    repeat (5) begin
      check(!request_ready && response_valid, "second request waits for the credit");
      @(negedge clk);
    end
    response_credit = 1'b1;
    @(negedge clk);
    response_credit = 1'b0;
    check(request_ready && !response_valid, "credit frees the request register");
    @(negedge clk);
    request_valid = 1'b0;
    check(!request_ready, "second request taken in the first cycle after the credit");
    while (!response_valid) begin
      @(negedge clk);
    end
    check(response_data == {STATUS_DONE, 32'd5, REG_QUEUE_LIMIT, 8'h5A, OP_WRITE},
          $sformatf("response of the second request, got %h", response_data));
    check(queue_limit == 7'd5, "second request executed");
    response_credit = 1'b1;
    @(negedge clk);
    response_credit = 1'b0;
    @(negedge clk);
    access(OP_WRITE, REG_QUEUE_LIMIT, 64, STATUS_DONE, 64);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    limit_watch = 1'b1;

    $display("config: identity and limits");
    access(OP_READ, REG_ID, 0, STATUS_DONE, SLICE_ID);
    access(OP_READ, REG_WINDOW, 0, STATUS_DONE, 32'(WINDOW));
    access(OP_READ, REG_QUEUE_LIMIT, 0, STATUS_DONE, 64);
    access(OP_WRITE, REG_QUEUE_LIMIT, 0, STATUS_BAD_VALUE, 0);
    access(OP_WRITE, REG_QUEUE_LIMIT, 65, STATUS_BAD_VALUE, 0);
    check(queue_limit == 7'd64, "refused writes keep the limit");
    access(OP_WRITE, REG_QUEUE_LIMIT, 1, STATUS_DONE, 1);
    check(queue_limit == 7'd1, "limit written");
    access(OP_WRITE, REG_QUEUE_LIMIT, 64, STATUS_DONE, 64);
    check(limit_changes == 2, $sformatf("two limit writes announced a cycle ahead, %0d seen", limit_changes));
    access(OP_WRITE, REG_ID, 5, STATUS_READ_ONLY, 0);
    access(OP_WRITE, REG_CELLS_OUT + 16'd3, 5, STATUS_READ_ONLY, 0);
    access(OP_READ, 16'h0005, 0, STATUS_BAD_ADDRESS, 0);
    access(OP_READ, 16'h002C, 0, STATUS_BAD_ADDRESS, 0);
    access(8'h03, REG_ID, 0, STATUS_BAD_OPCODE, 0);

    $display("config: injection");
    access(OP_WRITE, REG_INJECT, 32'h000B_0913, STATUS_DONE, 32'h000B_0913);
    check(tile_arms == 4'b0100 && tile_disarms == '0 && reorder_arms == '0, "arm pulse to tile 2");
    check(inject_word == 4'd9 && inject_bit == 7'd11 && inject_double, "injection fields held");
    access(OP_WRITE, REG_INJECT, 32'h000C_0901, STATUS_BAD_VALUE, 0);
    access(OP_WRITE, REG_INJECT, 32'h0027_0801, STATUS_BAD_VALUE, 0);
    access(OP_WRITE, REG_INJECT, 32'h0000_0C01, STATUS_BAD_VALUE, 0);
    access(OP_WRITE, REG_INJECT, 32'h000C_0B01, STATUS_BAD_VALUE, 0);
    check(tile_arms == '0 && inject_word == 4'd9, "refused injection changes nothing");
    access(OP_WRITE, REG_INJECT, 32'h000B_0B01, STATUS_DONE, 32'h000B_0B01);
    check(tile_arms == 4'b0001 && inject_word == 4'd11, "word 11 arms both metadata copies of tile 0");
    access(OP_WRITE, REG_INJECT, 32'h0000_080D, STATUS_DONE, 32'h0000_080D);
    check(reorder_arms == 4'b0010 && tile_arms == '0, "arm pulse to reorder output 1");
    access(OP_WRITE, REG_INJECT, 32'h0000_080C, STATUS_DONE, 32'h0000_080C);
    check(reorder_disarms == 4'b0010 && reorder_arms == '0, "disarm pulse to reorder output 1");
    reorder_inject_pending = 4'b1000;
    repeat (2) @(negedge clk);
    access(OP_READ, REG_INJECT, 0, STATUS_DONE, 32'h0000_080D);
    reorder_inject_pending = '0;

    $display("config: request register");
    held_request();

    $display("config: counters and status");
    for (int i = 0; i < 3; i++) begin
      event_framing = 4'b0010;
      event_fatal = 4'b1000;
      @(negedge clk);
      event_framing = '0;
      event_fatal = '0;
      @(negedge clk);
    end
    event_cell_out = 4'b0001;
    @(negedge clk);
    event_cell_out = '0;
    repeat (2) @(negedge clk);
    access(OP_READ, REG_FRAMING + 16'd1, 0, STATUS_DONE, 3);
    access(OP_READ, REG_FATAL + 16'd3, 0, STATUS_DONE, 3);
    access(OP_READ, REG_STATUS, 0, STATUS_DONE, 8);
    access(OP_READ, REG_CELLS_OUT, 0, STATUS_DONE, 1);
    access(OP_READ, REG_CELLS_IN, 0, STATUS_DONE, 0);

    // Start a counter just below the carry into its upper half, then just below all ones
    $display("config: counter carry and stop");
    u_config.g_counter[17].low_q = 16'hFFFE;
    framing_events(1, 3);
    access(OP_READ, REG_FRAMING + 16'd1, 0, STATUS_DONE, 32'h0001_0001);
    u_config.g_counter[17].high_q = 16'hFFFF;
    u_config.g_counter[17].high_full = 1'b1;
    u_config.g_counter[17].low_q = 16'hFFFD;
    framing_events(1, 4);
    access(OP_READ, REG_FRAMING + 16'd1, 0, STATUS_DONE, 32'hFFFF_FFFF);

    if (errors == 0) begin
      $display("PASS tb_lbs_config");
    end else begin
      $display("FAIL tb_lbs_config: %0d errors", errors);
    end
    $finish;
  end

endmodule
