// Reorder unit smoke testbench
module tb_lbs_reorder;
  import lbs_pkg::*;

  localparam int W = WINDOW;

  typedef struct packed {
    logic [1:0]  source;
    logic [19:0] number;
    logic        tile_err;
  } cell_t;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [PORTS*LANE_BITS-1:0] rx = '0;
  logic [PORTS-1:0]           eg_valid;
  logic [PORTS-1:0]           eg_ready = '1;
  logic [PORTS-1:0]           eg_last;
  logic [PORTS-1:0]           eg_err;
  logic [PORTS*DATA_BITS-1:0] eg_data;
  logic [PORTS*SIDE_BITS-1:0] eg_side;
  logic [PORTS-1:0]           credit_valid;
  logic [2*PORTS-1:0]         credit_port;
  logic [PORTS-1:0]           inject_arm = '0;
  logic [PORTS-1:0]           inject_disarm = '0;
  logic [3:0]                 inject_word = '0;
  logic                       inject_double = 1'b0;
  logic [PORTS-1:0]           inject_pending;
  logic [PORTS-1:0]           event_parity;
  logic [3:0]                 scan_out;

  lbs_reorder u_reorder (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx             (rx),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_last        (eg_last),
    .eg_err         (eg_err),
    .eg_data        (eg_data),
    .eg_side        (eg_side),
    .credit_valid   (credit_valid),
    .credit_port    (credit_port),
    .inject_arm     (inject_arm),
    .inject_disarm  (inject_disarm),
    .inject_word    (inject_word),
    .inject_double  (inject_double),
    .inject_pending (inject_pending),
    .event_parity   (event_parity),
    .scan_en        (1'b0),
    .scan_in        (4'b0),
    .scan_out       (scan_out)
  );

  always #5 clk = !clk;

  // Cell contents
  function automatic logic [63:0] cell_word(int o, int i, int n, int w);
    logic [31:0] mix;
    mix = 32'(o * 1000003 + i * 7919 + n * 131 + w * 17) * 32'd2654435761;
    return {8'(w), 4'(o), 4'(i), 16'(n), mix};
  endfunction

  function automatic logic [SIDE_BITS-1:0] cell_side(int o, int i, int n);
    logic [31:0] mix;
    mix = 32'(o * 31 + i * 977 + n * 7) * 32'd2246822519;
    return {mix[31:2], 2'(o)};
  endfunction

  function automatic logic [DATA_BITS-1:0] cell_beat(int o, int i, int n, int beat);
    logic [DATA_BITS-1:0] data;
    for (int k = 0; k < 4; k++) begin
      data[64*k +: 64] = cell_word(o, i, n, 4 * beat + k);
    end
    return data;
  endfunction

  // Slot phase, counted as the partition counts it
  logic tb_rst_q = 1'b0;
  logic tb_rst_qq = 1'b0;
  logic tb_phase = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   reset_exit_cycle = -1;

  always @(posedge clk) begin
    tb_rst_q <= rst_n;
    tb_rst_qq <= tb_rst_q;
    tb_phase <= tb_rst_q ? !tb_phase : 1'b0;
    cycle <= cycle + 1;
  end

  // Flow state
  cell_t pool [PORTS][$];
  int    stamped [PORTS][PORTS];
  int    credited [PORTS][PORTS];
  int    delivered [PORTS][PORTS];
  int    credit_order [PORTS][$];
  bit    expect_err [int];
  int    parity_events [PORTS];
  int    expected_parity_events [PORTS];
  int    cells_out [PORTS];
  bit    pick_random = 1'b0;
  int    send_percent = 100;
  int    generate_limit = 0;
  int    generate_percent = 0;
  int    ready_percent [PORTS] = '{100, 100, 100, 100};
  int    egress_log [PORTS][$];
  int    first_send_cycle [PORTS];
  int    first_credit_cycle [PORTS];
  int    first_egress_cycle [PORTS];

  function automatic int cell_key(int o, int i, int n);
    return (o << 28) | (i << 24) | n;
  endfunction

  task automatic clear_state();
    expect_err.delete();
    for (int o = 0; o < PORTS; o++) begin
      pool[o].delete();
      credit_order[o].delete();
      egress_log[o].delete();
      for (int i = 0; i < PORTS; i++) begin
        stamped[o][i] = 0;
        credited[o][i] = 0;
        delivered[o][i] = 0;
      end
      first_send_cycle[o] = -1;
      first_credit_cycle[o] = -1;
      first_egress_cycle[o] = -1;
    end
  endtask

  task automatic stamp_cell(int o, int i, bit tile_err);
    cell_t item;
    item.source = 2'(i);
    item.number = 20'(stamped[o][i]);
    item.tile_err = tile_err;
    if (stamped[o][i] - credited[o][i] >= W) begin
      $error("testbench: flow %0d to %0d stamped past its window", i, o);
    end
    stamped[o][i]++;
    pool[o].push_back(item);
    if (tile_err) begin
      expect_err[cell_key(o, i, int'(item.number))] = 1'b1;
    end
  endtask

  // Drive the lanes, one cell per slot
  logic  sending [PORTS];
  cell_t sending_cell [PORTS];

  always @(posedge clk) begin
    logic next_phase;
    next_phase = tb_rst_q ? !tb_phase : 1'b0;
    if (rst_n && !tb_rst_q) begin
      reset_exit_cycle = cycle;
    end
    for (int o = 0; o < PORTS; o++) begin
      logic [LANE_BITS-1:0] lane;
      lane = '0;
      if (sending[o]) begin
        lane[DATA_BITS-1:0] = cell_beat(o, int'(sending_cell[o].source), int'(sending_cell[o].number), 1);
        lane[LANE_SIDE_LSB + STAMP_SEQ_LSB +: SEQ_BITS] = SEQ_BITS'(sending_cell[o].number % (2 * W));
        lane[LANE_SIDE_LSB + STAMP_PORT_LSB +: 2] = sending_cell[o].source;
        lane[LANE_SIDE_LSB + STAMP_ERR] = sending_cell[o].tile_err;
        lane[LANE_VALID] = 1'b1;
        sending[o] = 1'b0;
      end else if (rst_n && !next_phase && pool[o].size() > 0 && $urandom_range(99) < send_percent) begin
        int pick;
        pick = pick_random ? $urandom_range(pool[o].size() - 1) : 0;
        sending_cell[o] = pool[o][pick];
        pool[o].delete(pick);
        lane[DATA_BITS-1:0] = cell_beat(o, int'(sending_cell[o].source), int'(sending_cell[o].number), 0);
        lane[LANE_SIDE_LSB +: SIDE_BITS] = cell_side(o, int'(sending_cell[o].source), int'(sending_cell[o].number));
        lane[LANE_VALID] = 1'b1;
        sending[o] = 1'b1;
        if (first_send_cycle[o] < 0) begin
          first_send_cycle[o] = cycle;
        end
      end
      for (int b = 0; b < LANE_BITS; b++) begin
        rx[PORTS*b + o] <= lane[b];
      end
    end
  end

  // Stamp random traffic within each window
  always @(posedge clk) begin
    if (generate_limit > 0) begin
      for (int o = 0; o < PORTS; o++) begin
        for (int i = 0; i < PORTS; i++) begin
          if (stamped[o][i] < generate_limit && stamped[o][i] - credited[o][i] < W
              && $urandom_range(99) < generate_percent) begin
            stamp_cell(o, i, 1'b0);
          end
        end
      end
    end
  end

  // Drive back-pressure
  always @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      eg_ready[o] <= $urandom_range(99) < ready_percent[o];
    end
  end

  // Take credits
  always @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (tb_rst_q && credit_valid[o]) begin
        int i;
        i = int'(credit_port[2*o +: 2]);
        credited[o][i]++;
        credit_order[o].push_back(i);
        if (credited[o][i] > stamped[o][i]) begin
          $error("output %0d: credit for input %0d with no cell outstanding", o, i);
          errors++;
        end
        if (first_credit_cycle[o] < 0) begin
          first_credit_cycle[o] = cycle - 1;
        end
      end
      if (tb_rst_q && event_parity[o]) begin
        parity_events[o]++;
      end
    end
  end

  // Check the egress links
  logic                 open_cell [PORTS];
  logic [DATA_BITS-1:0] first_beat [PORTS];
  logic [SIDE_BITS-1:0] first_side [PORTS];
  logic                 first_err [PORTS];
  logic                 held_valid [PORTS];
  logic [DATA_BITS+SIDE_BITS+1:0] held_beat [PORTS];

  always @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      logic [DATA_BITS-1:0] data;
      logic [SIDE_BITS-1:0] side;
      data = eg_data[DATA_BITS*o +: DATA_BITS];
      side = eg_side[SIDE_BITS*o +: SIDE_BITS];

      if (tb_rst_q && held_valid[o] && (!eg_valid[o] || {eg_last[o], eg_err[o], side, data} != held_beat[o])) begin
        $error("output %0d: beat changed before it was taken", o);
        errors++;
      end
      held_valid[o] <= tb_rst_q && eg_valid[o] && !eg_ready[o];
      held_beat[o] <= {eg_last[o], eg_err[o], side, data};

      if (!tb_rst_q) begin
        open_cell[o] <= 1'b0;
      end else if (eg_valid[o] && eg_ready[o]) begin
        if (!eg_last[o]) begin
          if (open_cell[o]) begin
            $error("output %0d: first beat while a cell is open", o);
            errors++;
          end
          open_cell[o] <= 1'b1;
          first_beat[o] <= data;
          first_side[o] <= side;
          first_err[o] <= eg_err[o];
          if (first_egress_cycle[o] < 0) begin
            first_egress_cycle[o] = cycle - 1;
          end
        end else begin
          int i;
          int n;
          open_cell[o] <= 1'b0;
          i = int'(first_beat[o][51:48]);
          n = int'(first_beat[o][47:32]);
          if (!open_cell[o]) begin
            $error("output %0d: last beat without a first", o);
            errors++;
          end else if (i >= PORTS || n != (delivered[o][i] & 16'hFFFF)) begin
            $error("output %0d: input %0d cell %0d out of order, expected %0d", o, i, n, delivered[o][i]);
            errors++;
          end else begin
            bit want_err;
            want_err = expect_err.exists(cell_key(o, i, delivered[o][i]));
            if (first_beat[o] != cell_beat(o, i, delivered[o][i], 0) || data != cell_beat(o, i, delivered[o][i], 1)) begin
              $error("output %0d: input %0d cell %0d data corrupted", o, i, n);
              errors++;
            end
            if (first_side[o] != cell_side(o, i, delivered[o][i]) || side != first_side[o]) begin
              $error("output %0d: input %0d cell %0d sideband wrong", o, i, n);
              errors++;
            end
            if (first_err[o] != want_err || eg_err[o] != want_err) begin
              $error("output %0d: input %0d cell %0d err %0b %0b, expected %0b", o, i, n, first_err[o], eg_err[o], want_err);
              errors++;
            end
            if (credit_order[o].size() == 0 || credit_order[o][0] != i) begin
              $error("output %0d: cell of input %0d left without its credit", o, i);
              errors++;
            end else begin
              void'(credit_order[o].pop_front());
            end
            delivered[o][i]++;
            cells_out[o]++;
            egress_log[o].push_back(i);
          end
        end
      end
    end
  end

  // Check that egress is idle during reset
  always @(posedge clk) begin
    if (!tb_rst_q && !tb_rst_qq && eg_valid != '0) begin
      $error("eg_valid high during reset");
      errors++;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = 1'b0;
      for (int o = 0; o < PORTS; o++) begin
        busy |= pool[o].size() > 0 || sending[o] || eg_valid[o];
        for (int i = 0; i < PORTS; i++) begin
          busy |= delivered[o][i] != stamped[o][i] || (generate_limit > 0 && stamped[o][i] < generate_limit);
        end
      end
      if (!busy) begin
        return;
      end
      @(posedge clk);
      waited++;
    end
    $error("traffic did not drain in %0d cycles", limit);
    errors++;
  endtask

  task automatic reset_dut(int hold);
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(hold);
    clear_state();
    for (int o = 0; o < PORTS; o++) begin
      sending[o] = 1'b0;
    end
    rst_n <= 1'b1;
    wait_cycles(2);
  endtask

  task automatic arm_injection(int o, int word, bit double);
    @(posedge clk);
    inject_arm[o] <= 1'b1;
    inject_word <= 4'(word);
    inject_double <= double;
    @(posedge clk);
    inject_arm[o] <= 1'b0;
    wait_cycles(1);
  endtask

  // Round-robin model for cells of one output waiting behind a stall
  task automatic check_round_robin(int o, int held, int per_input);
    int remaining [PORTS];
    int last;
    for (int i = 0; i < PORTS; i++) begin
      remaining[i] = per_input;
    end
    for (int k = 0; k < held; k++) begin
      remaining[egress_log[o][k]]--;
    end
    last = egress_log[o][held - 1];
    for (int k = held; k < egress_log[o].size(); k++) begin
      int want;
      want = -1;
      for (int step = 1; step <= PORTS; step++) begin
        if (want < 0 && remaining[(last + step) % PORTS] > 0) begin
          want = (last + step) % PORTS;
        end
      end
      if (egress_log[o][k] != want) begin
        $error("output %0d: release %0d from input %0d, round-robin expects %0d", o, k, egress_log[o][k], want);
        errors++;
      end
      remaining[egress_log[o][k]]--;
      last = egress_log[o][k];
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int o = 0; o < PORTS; o++) begin
      sending[o] = 1'b0;
      parity_events[o] = 0;
      expected_parity_events[o] = 0;
      cells_out[o] = 0;
      held_valid[o] = 1'b0;
      open_cell[o] = 1'b0;
    end
    clear_state();
    $display("reorder smoke: seed %0d, window %0d", seed, W);

    // Leave reset
    reset_dut(4);
    if (inject_pending != '0 || eg_valid != '0 || credit_valid != '0) begin
      $error("control outputs not idle after reset");
      errors++;
    end

    // Measure the latency of one cell without contention
    $display("reorder smoke: latency of a single cell");
    stamp_cell(1, 2, 1'b0);
    wait_drained(100);
    $display("reorder smoke: first beat on rx in cycle %0d, credit in %0d, first egress beat in %0d",
             first_send_cycle[1], first_credit_cycle[1], first_egress_cycle[1]);
    if (first_credit_cycle[1] - first_send_cycle[1] != 5 || first_egress_cycle[1] - first_send_cycle[1] != 5) begin
      $error("latency: credit after %0d cycles and first beat after %0d, expected 5 and 5",
             first_credit_cycle[1] - first_send_cycle[1], first_egress_cycle[1] - first_send_cycle[1]);
      errors++;
    end

    // Fill output 0 behind a stall, then check round-robin release
    $display("reorder smoke: round-robin behind a stalled egress");
    reset_dut(3);
    ready_percent[0] = 0;
    pick_random = 1'b1;
    for (int n = 0; n < 3; n++) begin
      for (int i = 0; i < PORTS; i++) begin
        stamp_cell(0, i, 1'b0);
      end
    end
    wait_cycles(60);
    if (credit_order[0].size() != 2) begin
      $error("output 0: %0d cells released into a stalled egress, expected 2", credit_order[0].size());
      errors++;
    end
    ready_percent[0] = 100;
    wait_drained(200);
    check_round_robin(0, 2, 3);

    // Check one cell per slot on every output at full load
    $display("reorder smoke: full rate");
    reset_dut(3);
    pick_random = 1'b0;
    generate_percent = 100;
    generate_limit = 200;
    wait_cycles(40);
    begin
      int start_count [PORTS];
      for (int o = 0; o < PORTS; o++) begin
        start_count[o] = cells_out[o];
      end
      wait_cycles(200);
      for (int o = 0; o < PORTS; o++) begin
        $display("reorder smoke: output %0d delivered %0d cells in 200 cycles", o, cells_out[o] - start_count[o]);
        if (cells_out[o] - start_count[o] < 99) begin
          $error("output %0d: below one cell per slot", o);
          errors++;
        end
      end
    end
    wait_drained(2000);
    generate_limit = 0;

    // Send flows out of order with back-pressure on every output
    $display("reorder smoke: random order, back-pressure");
    reset_dut(3);
    pick_random = 1'b1;
    send_percent = 90;
    generate_percent = 60;
    ready_percent = '{70, 40, 90, 100};
    generate_limit = 3 * 2 * W + 5;
    wait_drained(20000);
    generate_limit = 0;
    for (int o = 0; o < PORTS; o++) begin
      $display("reorder smoke: output %0d delivered %0d cells", o, cells_out[o]);
    end

    // Damage parity bits and flag tile errors
    $display("reorder smoke: parity injection and tile error flag");
    ready_percent = '{100, 100, 100, 100};
    pick_random = 1'b0;
    arm_injection(2, 3, 1'b0);
    if (!inject_pending[2]) begin
      $error("inject_pending[2] low after arming");
      errors++;
    end
    expect_err[cell_key(2, 1, stamped[2][1])] = 1'b1;
    expected_parity_events[2]++;
    stamp_cell(2, 1, 1'b0);
    stamp_cell(2, 1, 1'b0);
    wait_drained(200);
    if (inject_pending[2]) begin
      $error("inject_pending[2] still high after its cell");
      errors++;
    end

    arm_injection(0, 8, 1'b1);
    expect_err[cell_key(0, 3, stamped[0][3])] = 1'b1;
    expected_parity_events[0]++;
    stamp_cell(0, 3, 1'b0);
    wait_drained(200);

    arm_injection(3, 5, 1'b0);
    @(posedge clk);
    inject_disarm[3] <= 1'b1;
    @(posedge clk);
    inject_disarm[3] <= 1'b0;
    wait_cycles(1);
    if (inject_pending[3]) begin
      $error("inject_pending[3] high after disarm");
      errors++;
    end
    stamp_cell(3, 0, 1'b0);
    stamp_cell(1, 0, 1'b1);
    wait_drained(200);

    for (int o = 0; o < PORTS; o++) begin
      if (parity_events[o] != expected_parity_events[o]) begin
        $error("output %0d: %0d parity events, expected %0d", o, parity_events[o], expected_parity_events[o]);
        errors++;
      end
    end

    // Reset in mid-traffic, then send in the first cycle after it
    $display("reorder smoke: reset in mid-traffic");
    pick_random = 1'b1;
    generate_percent = 60;
    generate_limit = 2 * W;
    ready_percent = '{50, 50, 50, 50};
    wait_cycles(37);
    generate_limit = 0;
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(5);
    clear_state();
    for (int o = 0; o < PORTS; o++) begin
      sending[o] = 1'b0;
    end
    ready_percent = '{100, 100, 100, 100};
    send_percent = 100;
    for (int i = 0; i < PORTS; i++) begin
      stamp_cell(i, i, 1'b0);
    end
    rst_n <= 1'b1;
    wait_cycles(2);
    if (first_send_cycle[0] != reset_exit_cycle) begin
      $error("first cell after reset sent in cycle %0d, first cycle out of reset %0d", first_send_cycle[0], reset_exit_cycle);
      errors++;
    end
    wait_drained(200);

    if (errors == 0) begin
      $display("reorder smoke: PASS");
    end else begin
      $display("reorder smoke: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("reorder smoke: FAIL, timeout");
    $finish;
  end

endmodule
