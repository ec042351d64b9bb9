// Tile smoke testbench

module tb_lbs_tile;
  import lbs_pkg::*;

  typedef struct {
    logic [511:0]         data;
    logic [SIDE_BITS-1:0] side;
    logic [META_BITS-1:0] stamp;
    int                   queue;
    int                   arrival;
    bit                   error;
    bit                   corrected;
    bit                   fatal;
  } cell_t;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [1:0]                tile_id;
  logic [4*LANE_BITS-1:0]    wr_in = '0;
  logic [3*LANE_BITS-1:0]    wr_out;
  logic [3*LANE_BITS-1:0]    rd_in = '0;
  logic [4*LANE_BITS-1:0]    rd_out;
  logic [PORTS*OCC_BITS-1:0] occupancy;
  logic                      inject_arm = 1'b0;
  logic                      inject_double = 1'b0;
  logic                      inject_disarm = 1'b0;
  logic [3:0]                inject_word = '0;
  logic [6:0]                inject_bit = '0;
  logic                      inject_pending;
  logic                      event_corrected;
  logic                      event_uncorrected;
  logic                      event_fatal;
  logic [1:0]                scan_out;

  lbs_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_id           (tile_id),
    .wr_in             (wr_in),
    .wr_out            (wr_out),
    .rd_in             (rd_in),
    .rd_out            (rd_out),
    .occupancy         (occupancy),
    .inject_arm        (inject_arm),
    .inject_double     (inject_double),
    .inject_disarm     (inject_disarm),
    .inject_word       (inject_word),
    .inject_bit        (inject_bit),
    .inject_pending    (inject_pending),
    .event_corrected   (event_corrected),
    .event_uncorrected (event_uncorrected),
    .event_fatal       (event_fatal),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  always #0.5 clk = ~clk;

  // Model state
  cell_t  queue_cells [PORTS][$];
  cell_t  expected [int];
  int     occupancy_model [PORTS];
  int     tail_model [PORTS];
  int     errors = 0;
  int     delivered = 0;
  int     cycle = -100;
  int     sent = 0;
  int     slot_plan [int];
  cell_t  plan_cells [int];
  int     arm_cycle = -1;
  bit     arm_double;
  int     arm_word;
  int     arm_bit;
  bit     pending_model = 1'b0;
  int     events_corrected = 0;
  int     events_uncorrected = 0;
  int     events_fatal = 0;
  int     expect_corrected [int];
  int     expect_uncorrected [int];
  int     expect_fatal [int];
  int     occupancy_peak = 0;

  function automatic logic [LANE_BITS-1:0] lane_of(input logic [4*LANE_BITS-1:0] bus, input int lane, input int lanes);
    logic [LANE_BITS-1:0] word;
    for (int b = 0; b < LANE_BITS; b++) begin
      word[b] = bus[lanes * b + lane];
    end
    return word;
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Build a cell for a queue
  function automatic cell_t new_cell(input int queue, input int slot);
    cell_t entry;
    for (int w = 0; w < 16; w++) begin
      entry.data[w * 32 +: 32] = $urandom();
    end
    entry.side = $urandom();
    entry.side[1:0] = 2'(queue);
    entry.queue = queue;
    entry.stamp = 7'($urandom());
    entry.arrival = slot;
    entry.error = 1'b0;
    entry.corrected = 1'b0;
    entry.fatal = 1'b0;
    return entry;
  endfunction

  // Predict what an injection does to the delivered cell
  function automatic cell_t damage(input cell_t entry, input int word, input int position, input bit double_bit);
    int width;
    int second;
    width = word < 8 ? 72 : (word == 8 ? 39 : 12);
    second = (position + 1) % width;
    if (!double_bit) begin
      entry.corrected = 1'b1;
      return entry;
    end
    if (word == 11) begin
      entry.fatal = 1'b1;
      return entry;
    end
    entry.error = 1'b1;
    if (word < 8) begin
      if (position < 64) entry.data[64 * word + position] = ~entry.data[64 * word + position];
      if (second < 64) entry.data[64 * word + second] = ~entry.data[64 * word + second];
    end else if (word == 8) begin
      if (position < 32) entry.side[position] = ~entry.side[position];
      if (second < 32) entry.side[second] = ~entry.side[second];
    end
    return entry;
  endfunction

  // Drive write lane 0 and random feedthrough traffic
  task automatic drive_inputs(input int phase, input int slot);
    logic [LANE_BITS-1:0] lane;
    cell_t entry;
    lane = '0;
    if (slot_plan.exists(slot)) begin
      entry = plan_cells[slot];
      lane[LANE_VALID] = 1'b1;
      if (phase == 0) begin
        lane[DATA_BITS-1:0] = entry.data[255:0];
        lane[LANE_SIDE_LSB +: SIDE_BITS] = entry.side;
      end else begin
        lane[DATA_BITS-1:0] = entry.data[511:256];
        lane[LANE_SIDE_LSB +: META_BITS] = entry.stamp;
      end
    end
    for (int b = 0; b < LANE_BITS; b++) begin
      wr_in[4 * b] = lane[b];
      for (int l = 1; l < 4; l++) begin
        wr_in[4 * b + l] = 1'($urandom());
      end
      for (int l = 0; l < 3; l++) begin
        rd_in[3 * b + l] = 1'($urandom());
      end
    end
  endtask

  // Step the model through one cycle
  task automatic model_cycle();
    int phase;
    int slot;
    int queue;
    cell_t entry;
    phase = cycle % 2;
    slot = cycle / 2;
    if (phase == 0) begin
      // Store the cell that arrived in the previous slot
      if (slot_plan.exists(slot - 1)) begin
        entry = plan_cells[slot - 1];
        queue = entry.queue;
        if (pending_model && 2 * slot > arm_cycle) begin
          entry = damage(entry, arm_word, arm_bit, arm_double);
          pending_model = 1'b0;
        end
        queue_cells[queue].push_back(entry);
        tail_model[queue]++;
      end
      // Read the queue served two slots ahead
      queue = (int'(tile_id) + slot + 2) % 4;
      if (queue_cells[queue].size() > 0 && queue_cells[queue][0].arrival <= slot - 1) begin
        expected[slot + 2] = queue_cells[queue].pop_front();
      end
    end
  endtask

  // Compare the read lane with the model
  task automatic check_outputs();
    int phase;
    int slot;
    logic [LANE_BITS-1:0] lane;
    logic [SIDE_BITS-1:0] field;
    cell_t entry;
    phase = cycle % 2;
    slot = cycle / 2;
    lane = lane_of(rd_out, 3, 4);
    if (expected.exists(slot) && !expected[slot].fatal) begin
      entry = expected[slot];
      check(lane[LANE_VALID] == 1'b1, $sformatf("slot %0d phase %0d: read lane not valid", slot, phase));
      check(entry.queue == (int'(tile_id) + slot) % 4, "cell queue does not match the slot");
      if (phase == 0) begin
        check(lane[DATA_BITS-1:0] == entry.data[255:0], $sformatf("slot %0d: first beat data differs", slot));
        check(lane[LANE_SIDE_LSB +: SIDE_BITS] == entry.side, $sformatf("slot %0d: sideband differs", slot));
      end else begin
        field = '0;
        field[META_BITS-1:0] = entry.stamp;
        field[STAMP_ERR] = entry.error;
        check(lane[DATA_BITS-1:0] == entry.data[511:256], $sformatf("slot %0d: second beat data differs", slot));
        check(lane[LANE_SIDE_LSB +: SIDE_BITS] == field,
              $sformatf("slot %0d: stamp field %h, expected %h", slot, lane[LANE_SIDE_LSB +: SIDE_BITS], field));
        delivered++;
        if (entry.corrected) expect_corrected[cycle] = 1;
        if (entry.error) expect_uncorrected[cycle] = 1;
      end
    end else begin
      check(lane[LANE_VALID] == 1'b0, $sformatf("slot %0d phase %0d: read lane valid without a cell", slot, phase));
      if (expected.exists(slot) && phase == 1) begin
        expect_fatal[cycle] = 1;
      end
    end

    // Events come with the second beat
    check(event_corrected == expect_corrected.exists(cycle), "event_corrected differs");
    check(event_uncorrected == expect_uncorrected.exists(cycle), "event_uncorrected differs");
    check(event_fatal == expect_fatal.exists(cycle), "event_fatal differs");
    events_corrected += int'(event_corrected);
    events_uncorrected += int'(event_uncorrected);
    events_fatal += int'(event_fatal);

    // Occupancy counts from the write to the read
    for (int q = 0; q < PORTS; q++) begin
      check(int'(occupancy[q * OCC_BITS +: OCC_BITS]) == occupancy_model[q],
            $sformatf("queue %0d occupancy %0d, expected %0d", q, occupancy[q * OCC_BITS +: OCC_BITS], occupancy_model[q]));
      if (occupancy_model[q] > occupancy_peak) occupancy_peak = occupancy_model[q];
    end
    check(inject_pending == pending_model, "inject_pending differs");
    check(scan_out == 2'b00, "scan_out not tied low");
  endtask

  // Follow the queue counts as the tile stores and reads
  task automatic model_occupancy();
    int phase;
    int slot;
    int queue;
    phase = cycle % 2;
    slot = cycle / 2;
    if (phase == 0 && slot_plan.exists(slot - 1)) begin
      occupancy_model[plan_cells[slot - 1].queue]++;
    end
    if (phase == 1 && expected.exists(slot + 2)) begin
      queue = (int'(tile_id) + slot + 2) % 4;
      occupancy_model[queue]--;
    end
  endtask

  // Plan a cell in a slot
  task automatic plan(input int slot, input int queue);
    plan_cells[slot] = new_cell(queue, slot);
    slot_plan[slot] = queue;
    sent++;
  endtask

  task automatic arm(input int word, input int position, input bit double_bit);
    inject_arm = 1'b1;
    inject_word = 4'(word);
    inject_bit = 7'(position);
    inject_double = double_bit;
    arm_cycle = cycle;
    arm_word = word;
    arm_bit = position;
    arm_double = double_bit;
  endtask

  int     tile_arg;
  int     slots;
  int     load;

  initial begin
    if (!$value$plusargs("tile=%d", tile_arg)) tile_arg = 1;
    if (!$value$plusargs("slots=%d", slots)) slots = 400;
    if (!$value$plusargs("load=%d", load)) load = 75;
    tile_id = 2'(tile_arg);
    $display("tile %0d: %0d slots, random load %0d%%", tile_arg, slots, load);

    // Directed cells: four per queue, then a burst into one queue
    for (int i = 0; i < 16; i++) plan(2 + i, i % 4);
    for (int i = 0; i < 12; i++) plan(20 + i, 1);
    // Injected cells
    plan(40, 2);
    plan(44, 3);
    plan(48, 0);
    plan(52, 1);
    plan(56, 2);
    plan(60, 3);
    plan(64, 0);
    plan(68, 1);
    plan(72, 2);
    plan(76, 3);
    plan(79, 0);
    // Random traffic
    for (int slot = 80; slot < slots; slot++) begin
      if ($urandom_range(99) < load) plan(slot, $urandom_range(3));
    end

    // Hold reset, then release it at a falling edge
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    cycle = -1;
    $display("reset released");

    forever begin
      @(negedge clk);
      cycle++;
      if (cycle >= 0) begin
        check_outputs();
        model_occupancy();
        model_cycle();
      end
      inject_arm = 1'b0;
      inject_disarm = 1'b0;

      // Injections, each in an idle gap ahead of its cell
      case (cycle)
        76:  arm(3, 10, 1'b0);
        84:  arm(5, 63, 1'b1);
        92:  arm(8, 31, 1'b1);
        100: arm(9, 3, 1'b1);
        108: arm(10, 11, 1'b1);
        116: arm(7, 71, 1'b1);
        124: arm(2, 5, 1'b1);
        126: inject_disarm = 1'b1;
        140: arm(11, 4, 1'b1);
        148: arm(11, 7, 1'b0);
        156: arm(8, 38, 1'b1);
        default: ;
      endcase
      if (inject_arm) pending_model = 1'b1;
      if (inject_disarm) pending_model = 1'b0;

      if (cycle >= 0) begin
        drive_inputs(cycle % 2, cycle / 2);
      end
      #0.1;
      if (cycle >= 0) begin
        for (int b = 0; b < LANE_BITS; b++) begin
          for (int l = 0; l < 3; l++) begin
            check(wr_out[3 * b + l] == wr_in[4 * b + l + 1], "write feedthrough differs");
            check(rd_out[4 * b + l] == rd_in[3 * b + l], "read feedthrough differs");
          end
        end
      end

      if (cycle % 200 == 0 && cycle > 0) begin
        $display("cycle %0d: %0d cells planned, %0d delivered, %0d errors", cycle, sent, delivered, errors);
      end
      if (cycle >= 2 * (slots + 70)) break;
    end

    // Report
    for (int q = 0; q < PORTS; q++) begin
      check(queue_cells[q].size() == 0, $sformatf("queue %0d still holds %0d cells", q, queue_cells[q].size()));
    end
    $display("cells planned %0d, delivered %0d, peak occupancy %0d", sent, delivered, occupancy_peak);
    $display("events corrected %0d, uncorrected %0d, fatal %0d", events_corrected, events_uncorrected, events_fatal);
    check(events_corrected == 2 && events_uncorrected == 6 && events_fatal == 1, "error events differ");
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
