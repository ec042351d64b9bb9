// Ingress port smoke testbench
module tb_lbs_ingress;
  import lbs_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_enable = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Two ports: port 1 for data, port 0 for configuration cells
  logic [1:0]                    ig_valid;
  logic [1:0]                    ig_ready;
  logic [1:0]                    ig_last;
  logic [DATA_BITS-1:0]          ig_data [2];
  logic [SIDE_BITS-1:0]          ig_side [2];
  logic [PORTS*PORTS*OCC_BITS-1:0] occupancy;
  logic [OCC_BITS-1:0]           queue_limit;
  logic [PORTS-1:0]              credit_valid;
  logic [2*PORTS-1:0]            credit_port;
  logic [LANE_BITS-1:0]          lane [2];
  logic [1:0]                    request_valid;
  logic [63:0]                   request_data [2];
  logic                          request_ready;
  logic [1:0]                    event_cell;
  logic [1:0]                    event_framing;

  lbs_ingress #(.PORT(1)) u_port1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_enable      (port_enable),
    .scan_en          (1'b0),
    .ig_valid         (ig_valid[1]),
    .ig_ready         (ig_ready[1]),
    .ig_last          (ig_last[1]),
    .ig_data          (ig_data[1]),
    .ig_side          (ig_side[1]),
    .occupancy        (occupancy),
    .queue_limit_next (queue_limit),
    .credit_valid     (credit_valid),
    .credit_port      (credit_port),
    .lane             (lane[1]),
    .request_valid    (request_valid[1]),
    .request_data     (request_data[1]),
    .request_ready    (1'b0),
    .event_cell       (event_cell[1]),
    .event_framing    (event_framing[1])
  );

  lbs_ingress #(.PORT(0)) u_port0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_enable      (port_enable),
    .scan_en          (1'b0),
    .ig_valid         (ig_valid[0]),
    .ig_ready         (ig_ready[0]),
    .ig_last          (ig_last[0]),
    .ig_data          (ig_data[0]),
    .ig_side          (ig_side[0]),
    .occupancy        (occupancy),
    .queue_limit_next (queue_limit),
    .credit_valid     (credit_valid),
    .credit_port      (credit_port),
    .lane             (lane[0]),
    .request_valid    (request_valid[0]),
    .request_data     (request_data[0]),
    .request_ready    (request_ready),
    .event_cell       (event_cell[0]),
    .event_framing    (event_framing[0])
  );

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Set the occupancy of queue q in every tile
  task automatic set_occupancy(input int q, input int cells);
    for (int k = 0; k < PORTS; k++) begin
      occupancy[(PORTS * k + q) * OCC_BITS +: OCC_BITS] = OCC_BITS'(cells);
    end
  endtask

  // Apply both reset stages as the top does, then release
  task automatic do_reset();
    @(negedge clk);
    rst_n = 1'b0;
    port_enable = 1'b0;
    ig_valid = '0;
    ig_last = '0;
    credit_valid = '0;
    credit_port = '0;
    request_ready = 1'b0;
    occupancy = '0;
    queue_limit = 7'd64;
    repeat (4) @(negedge clk);
    port_enable = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(ig_ready == 2'b00, "ready low in the first cycle out of reset");
    @(negedge clk);
    check(ig_ready == 2'b11, "ready high in the second cycle out of reset");
  endtask

  // Offer one beat and wait until it is taken
  task automatic send_beat(input int p, input bit last, input logic [255:0] data, input logic [31:0] side);
    ig_valid[p] = 1'b1;
    ig_last[p] = last;
    ig_data[p] = data;
    ig_side[p] = side;
    while (!ig_ready[p]) begin
      @(negedge clk);
    end
    @(negedge clk);
    ig_valid[p] = 1'b0;
  endtask

  task automatic send_cell(input int p, input int dest, input int tag, input bit config_cell);
    send_beat(p, 1'b0, {224'(tag), 32'hC0DE_0000 | 32'(tag)}, {29'(tag), config_cell, 2'(dest)});
    send_beat(p, 1'b1, ~{224'(tag), 32'hC0DE_0000 | 32'(tag)}, 32'hDEAD_BEEF);
  endtask

  // Collect cells leaving on each lane
  int   seen [2];
  int   seen_dest [2][$];
  int   seen_tag [2][$];
  int   seen_seq [2][$];
  int   framing_count [2];
  int   cell_count [2];
  logic [255:0] first_data [2];
  logic [31:0]  first_side [2];

  bit auto_credit = 1'b0;
  bit steer = 1'b0;

  // Hold the output 0 cell in every choice that has no output 1 cell to pass it, so that it is only ever passed over
  always @(negedge clk) begin
    if (steer && u_port1.phase) begin
      logic b_ready;
      b_ready = 1'b0;
      for (int e = 0; e < 3; e++) begin
        if (u_port1.full_next[e] && !u_port1.stamp_entry[e] && u_port1.dest[e] == 2'd1) begin
          b_ready = 1'b1;
        end
      end
      set_occupancy(0, b_ready ? 5 : 64);
    end
  end
  int count_before_release = 0;
  int credit_due [$];

  // Return a credit six cycles after each cell of output 1 when asked
  always @(negedge clk) begin
    if (auto_credit) begin
      credit_valid[1] = 1'b0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        credit_valid[1] = 1'b1;
        credit_port[3:2] = 2'd1;
      end
    end
  end

  initial begin
    seen = '{0, 0};
    framing_count = '{0, 0};
    cell_count = '{0, 0};
  end

  always @(negedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_n && event_framing[p]) begin
        framing_count[p]++;
      end
      if (rst_n && event_cell[p]) begin
        cell_count[p]++;
      end
      if (rst_n && lane[p][LANE_VALID]) begin
        if (u_port1.phase) begin
          first_data[p] = lane[p][255:0];
          first_side[p] = lane[p][287:256];
        end else begin
          check(lane[p][255:0] == ~first_data[p], "second beat follows its first beat");
          check(lane[p][261 +: 2] == 2'(p), "stamp carries the source port");
          check(lane[p][287:263] == '0, "stamp high bits are zero");
          check(first_data[p][31:16] == 16'hC0DE, "first beat data");
          seen[p]++;
          seen_dest[p].push_back(int'(first_side[p][1:0]));
          seen_tag[p].push_back(int'(first_data[p][15:0]));
          seen_seq[p].push_back(int'(lane[p][256 +: 5]));
          if (auto_credit && first_side[p][1:0] == 2'd1) begin
            credit_due.push_back(cycle + 6);
          end
        end
      end
    end
  end

  // Count cells seen for one destination
  function automatic int count_dest(int p, int dest);
    int n = 0;
    foreach (seen_dest[p][i]) begin
      if (seen_dest[p][i] == dest) begin
        n++;
      end
    end
    return n;
  endfunction

  task automatic clear_seen();
    for (int p = 0; p < 2; p++) begin
      seen[p] = 0;
      seen_dest[p].delete();
      seen_tag[p].delete();
      seen_seq[p].delete();
      framing_count[p] = 0;
      cell_count[p] = 0;
    end
  endtask

  // Return one credit to port p for output o
  task automatic credit(input int p, input int o);
    credit_valid[o] = 1'b1;
    credit_port[2*o +: 2] = 2'(p);
    @(negedge clk);
    credit_valid[o] = 1'b0;
  endtask

  int start;
  int latency;

  initial begin
    ig_data[0] = '0;
    ig_data[1] = '0;
    ig_side[0] = '0;
    ig_side[1] = '0;

    // Stamps and latency
    $display("ingress: stamps and latency");
    do_reset();
    clear_seen();
    start = cycle;
    send_cell(1, 2, 1, 1'b0);
    latency = -1;
    repeat (6) begin
      @(negedge clk);
      if (latency < 0 && lane[1][LANE_VALID]) begin
        latency = cycle - start;
      end
    end
    check(latency == 3 || latency == 4, $sformatf("first beat on the lane %0d edges after it was taken", latency - 1));
    for (int i = 2; i <= 8; i++) begin
      send_cell(1, i % 4, i, 1'b0);
    end
    repeat (10) @(negedge clk);
    check(seen[1] == 8, $sformatf("eight cells sent, %0d seen", seen[1]));
    check(cell_count[1] == 8, "eight cells counted");
    begin
      int next_seq [PORTS] = '{0, 0, 0, 0};
      for (int i = 0; i < seen[1]; i++) begin
        check(seen_tag[1][i] == i + 1, "cells leave in order when nothing is held");
        check(seen_seq[1][i] == next_seq[seen_dest[1][i]], $sformatf("sequence number of cell %0d is %0d", i + 1, seen_seq[1][i]));
        next_seq[seen_dest[1][i]]++;
      end
    end

    // Window: sixteen cells per flow without credit
    $display("ingress: window hold");
    do_reset();
    clear_seen();
    fork
      for (int i = 0; i < 20; i++) begin
        send_cell(1, 3, i, 1'b0);
      end
    join_none
    repeat (80) @(negedge clk);
    check(seen[1] == 16, $sformatf("window lets 16 cells through, %0d seen", seen[1]));
    check(!ig_ready[1], "pool full of held cells stops the port");
    credit(1, 3);
    start = cycle;
    while (seen[1] == 16 && cycle - start < 10) begin
      @(negedge clk);
    end
    check(seen[1] == 17, "one credit lets one more cell through");
    check(cycle - start <= 5, $sformatf("credit to lane in %0d cycles", cycle - start));
    repeat (10) @(negedge clk);
    check(seen[1] == 17, "no further cell without credit");
    for (int i = 0; i < 3; i++) begin
      credit(1, 3);
    end
    repeat (10) @(negedge clk);
    check(seen[1] == 20, "remaining cells leave with credits");
    check(seen_seq[1][16] == 16 && seen_seq[1][19] == 19, "sequence continues past the window");
    disable fork;

    // Queue limit
    $display("ingress: queue limit hold");
    do_reset();
    clear_seen();
    queue_limit = 7'd4;
    set_occupancy(3, 4);
    send_cell(1, 3, 1, 1'b0);
    send_cell(1, 1, 2, 1'b0);
    repeat (20) @(negedge clk);
    check(seen[1] == 1 && seen_dest[1][0] == 1, "a limit-held cell lets another flow pass");
    set_occupancy(3, 3);
    repeat (6) @(negedge clk);
    check(seen[1] == 2 && seen_dest[1][1] == 3, "cell leaves once its queue is below the limit");

    // Lowest occupancy first, oldest on a tie
    $display("ingress: choice");
    do_reset();
    clear_seen();
    queue_limit = 7'd10;
    for (int q = 0; q < PORTS; q++) begin
      set_occupancy(q, 10);
    end
    send_cell(1, 0, 1, 1'b0);
    send_cell(1, 1, 2, 1'b0);
    send_cell(1, 2, 3, 1'b0);
    repeat (4) @(negedge clk);
    check(seen[1] == 0, "all held at the limit");
    set_occupancy(0, 7);
    set_occupancy(1, 5);
    set_occupancy(2, 7);
    repeat (12) @(negedge clk);
    check(seen[1] == 3, "three cells leave");
    check(seen_tag[1][0] == 2 && seen_tag[1][1] == 1 && seen_tag[1][2] == 3, "lowest occupancy first, oldest on a tie");

    // Framing recovery
    $display("ingress: framing");
    do_reset();
    clear_seen();
    send_beat(1, 1'b1, '1, '0);
    send_beat(1, 1'b0, {224'd9, 32'hC0DE_0009}, 32'h1);
    send_cell(1, 2, 10, 1'b0);
    repeat (10) @(negedge clk);
    check(framing_count[1] == 2, $sformatf("two framing errors, %0d counted", framing_count[1]));
    check(cell_count[1] == 1 && seen[1] == 1 && seen_tag[1][0] == 10, "only the whole cell is kept");

    // A cell passed over in 16 slots goes first
    $display("ingress: starvation");
    do_reset();
    clear_seen();
    set_occupancy(0, 64);
    auto_credit = 1'b1;
    send_cell(1, 0, 100, 1'b0);
    fork
      for (int i = 0; i < 24; i++) begin
        send_cell(1, 1, i, 1'b0);
      end
    join_none
    repeat (6) @(negedge clk);
    count_before_release = seen[1] + int'(u_port1.stamp_valid);
    steer = 1'b1;
    repeat (80) @(negedge clk);
    disable fork;
    auto_credit = 1'b0;
    steer = 1'b0;
    begin
      int position = -1;
      foreach (seen_tag[1][i]) begin
        if (seen_dest[1][i] == 0) begin
          position = i - count_before_release;
        end
      end
      check(position == 16, $sformatf("passed-over cell leaves after 16 others, position %0d", position));
    end

    // Configuration cells bypass the choice on port 0
    $display("ingress: configuration cells");
    do_reset();
    clear_seen();
    send_cell(0, 1, 7, 1'b1);
    send_cell(0, 1, 8, 1'b1);
    send_cell(0, 2, 9, 1'b0);
    repeat (8) @(negedge clk);
    check(seen[0] == 1 && seen_tag[0][0] == 9, "data cell passes waiting configuration cells");
    check(request_valid[0] && request_data[0][15:0] == 16'd7, "oldest configuration cell offered");
    check(cell_count[0] == 1, "configuration cells are not counted as data");
    request_ready = 1'b1;
    @(negedge clk);
    request_ready = 1'b0;
    check(request_valid[0] && request_data[0][15:0] == 16'd8, "next configuration cell offered");
    request_ready = 1'b1;
    @(negedge clk);
    request_ready = 1'b0;
    check(!request_valid[0], "no request left");
    send_cell(1, 1, 5, 1'b1);
    repeat (8) @(negedge clk);
    check(!request_valid[1] && seen[1] == 1, "bit 2 is an ordinary bit on port 1");

    // Idle cycles inside and between cells, with the data lines changing while valid is low
    $display("ingress: idle cycles with changing data");
    do_reset();
    clear_seen();
    for (int i = 0; i < 12; i++) begin
      send_beat(1, 1'b0, {224'(20 + i), 32'hC0DE_0000 | 32'(20 + i)}, {29'(20 + i), 1'b0, 2'(i % 4)});
      repeat (i % 4) begin
        ig_data[1] = {8{32'($urandom)}};
        ig_side[1] = 32'($urandom);
        @(negedge clk);
      end
      if (i % 3 == 2) begin
        send_beat(1, 1'b0, {8{32'($urandom)}}, 32'($urandom));
        send_beat(1, 1'b0, {224'(20 + i), 32'hC0DE_0000 | 32'(20 + i)}, {29'(20 + i), 1'b0, 2'(i % 4)});
      end
      send_beat(1, 1'b1, ~{224'(20 + i), 32'hC0DE_0000 | 32'(20 + i)}, 32'($urandom));
      repeat (i % 3) begin
        ig_data[1] = {8{32'($urandom)}};
        @(negedge clk);
      end
    end
    repeat (20) @(negedge clk);
    check(seen[1] == 12, $sformatf("twelve cells through idle cycles and cut cells, %0d seen", seen[1]));
    check(framing_count[1] == 8, $sformatf("eight cut cells, %0d framing errors", framing_count[1]));
    for (int i = 0; i < seen[1]; i++) begin
      check(seen_tag[1][i] == 20 + i && seen_dest[1][i] == i % 4, $sformatf("cell %0d kept its first beat and sideband", i));
    end

    // Reset in mid-cell, then a transfer in the first ready cycle
    $display("ingress: reset mid-cell");
    clear_seen();
    send_beat(1, 1'b0, {224'd1, 32'hC0DE_0001}, 32'h2);
    do_reset();
    send_beat(1, 1'b1, '0, '0);
    send_cell(1, 0, 3, 1'b0);
    repeat (8) @(negedge clk);
    check(framing_count[1] == 1, "second beat of a cut cell is a framing error");
    check(seen[1] == 1 && seen_tag[1][0] == 3, "cell after reset leaves");

    if (errors == 0) begin
      $display("PASS tb_lbs_ingress");
    end else begin
      $display("FAIL tb_lbs_ingress: %0d errors", errors);
    end
    $finish;
  end

endmodule
