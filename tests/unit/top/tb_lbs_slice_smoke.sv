// Slice integration smoke testbench
module tb_lbs_slice_smoke;
  import lbs_pkg::*;

  localparam int CELLS_PER_FLOW = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [3:0]   ig_valid = '0;
  logic [3:0]   ig_ready;
  logic [3:0]   ig_last = '0;
  logic [255:0] ig_data [4];
  logic [31:0]  ig_side [4];
  logic [3:0]   eg_valid;
  logic [3:0]   eg_ready = '1;
  logic [3:0]   eg_last;
  logic [3:0]   eg_err;
  logic [255:0] eg_data [4];
  logic [31:0]  eg_side [4];
  logic         eg0_config;
  logic [511:0] desc_in = '0;
  logic [511:0] desc_out;
  logic [15:0]  scan_out;

  lbs_slice u_slice (
    .clk        (clk),
    .rst_n      (rst_n),
    .ig0_valid  (ig_valid[0]),
    .ig0_ready  (ig_ready[0]),
    .ig0_last   (ig_last[0]),
    .ig0_data   (ig_data[0]),
    .ig0_side   (ig_side[0]),
    .ig1_valid  (ig_valid[1]),
    .ig1_ready  (ig_ready[1]),
    .ig1_last   (ig_last[1]),
    .ig1_data   (ig_data[1]),
    .ig1_side   (ig_side[1]),
    .ig2_valid  (ig_valid[2]),
    .ig2_ready  (ig_ready[2]),
    .ig2_last   (ig_last[2]),
    .ig2_data   (ig_data[2]),
    .ig2_side   (ig_side[2]),
    .ig3_valid  (ig_valid[3]),
    .ig3_ready  (ig_ready[3]),
    .ig3_last   (ig_last[3]),
    .ig3_data   (ig_data[3]),
    .ig3_side   (ig_side[3]),
    .eg0_valid  (eg_valid[0]),
    .eg0_ready  (eg_ready[0]),
    .eg0_last   (eg_last[0]),
    .eg0_err    (eg_err[0]),
    .eg0_data   (eg_data[0]),
    .eg0_side   (eg_side[0]),
    .eg0_config (eg0_config),
    .eg1_valid  (eg_valid[1]),
    .eg1_ready  (eg_ready[1]),
    .eg1_last   (eg_last[1]),
    .eg1_err    (eg_err[1]),
    .eg1_data   (eg_data[1]),
    .eg1_side   (eg_side[1]),
    .eg2_valid  (eg_valid[2]),
    .eg2_ready  (eg_ready[2]),
    .eg2_last   (eg_last[2]),
    .eg2_err    (eg_err[2]),
    .eg2_data   (eg_data[2]),
    .eg2_side   (eg_side[2]),
    .eg3_valid  (eg_valid[3]),
    .eg3_ready  (eg_ready[3]),
    .eg3_last   (eg_last[3]),
    .eg3_err    (eg_err[3]),
    .eg3_data   (eg_data[3]),
    .eg3_side   (eg_side[3]),
    .desc_in    (desc_in),
    .desc_out   (desc_out),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Cell contents from port, output and index
  function automatic logic [511:0] cell_data(int p, int o, int n);
    logic [511:0] data;
    for (int w = 0; w < 16; w++) begin
      data[32*w +: 32] = {8'(p), 8'(o), 8'(n), 8'(w)} ^ (32'h9E37_79B9 * 32'(w + 1));
    end
    return data;
  endfunction

  // Bit 2 is set on ports 1 to 3 to show it is an ordinary bit there
  function automatic logic [31:0] cell_side(int p, int o, int n);
    return {8'hA5, 8'(n), 8'(p), 5'(p != 0 ? 1 : 0), 1'b0, 2'(o)} | (p != 0 ? 32'h4 : 32'h0);
  endfunction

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

  task automatic send_cell(input int p, input logic [511:0] data, input logic [31:0] side);
    send_beat(p, 1'b0, data[255:0], side);
    send_beat(p, 1'b1, data[511:256], 32'h0);
  endtask

  // Expected cells per flow, in order
  logic [511:0] expect_data [4][4][$];
  logic [31:0]  expect_side [4][4][$];
  int           received [4];
  int           responses;
  logic [71:0]  last_response;
  logic [255:0] first_beat [4];
  logic [31:0]  first_side [4];
  bit           first_config [4];
  bit           have_first [4];

  initial begin
    received = '{0, 0, 0, 0};
    responses = 0;
    have_first = '{0, 0, 0, 0};
  end

  // Drop egress ready at random when asked, then collect and check egress cells
  bit throttle = 1'b0;

  always @(negedge clk) begin
    for (int o = 0; o < 4; o++) begin
      eg_ready[o] = !throttle || ($urandom % 10 < 6);
    end
    for (int o = 0; o < 4; o++) begin
      if (rst_n && eg_valid[o] && eg_ready[o]) begin
        if (!eg_last[o]) begin
          first_beat[o] = eg_data[o];
          first_side[o] = eg_side[o];
          first_config[o] = (o == 0) ? eg0_config : 1'b0;
          have_first[o] = 1'b1;
        end else begin
          check(have_first[o], $sformatf("output %0d: second beat without a first", o));
          have_first[o] = 1'b0;
          if (first_config[o]) begin
            check(eg0_config, "response second beat marked");
            check(eg_data[0] == '0 && eg_side[0] == 32'h4 && first_side[0] == 32'h4, "response format");
            last_response = first_beat[0][71:0];
            responses++;
          end else begin
            int p;
            logic [511:0] data;
            data = {eg_data[o], first_beat[o]};
            p = int'(first_side[o][15:8]);
            check(!eg_err[o], $sformatf("output %0d: err set", o));
            check(o != 0 || !eg0_config, "data cell not marked as a response");
            check(first_side[o][1:0] == 2'(o), $sformatf("output %0d: cell for output %0d", o, first_side[o][1:0]));
            if (p < 4 && expect_data[p][o].size() > 0) begin
              check(data == expect_data[p][o][0], $sformatf("flow %0d to %0d: data or order", p, o));
              check(first_side[o] == expect_side[p][o][0], $sformatf("flow %0d to %0d: sideband", p, o));
              void'(expect_data[p][o].pop_front());
              void'(expect_side[p][o].pop_front());
            end else begin
              check(1'b0, $sformatf("output %0d: unexpected cell from port %0d", o, p));
            end
            received[o]++;
          end
        end
      end
    end
  end

  // Trace lanes for debugging
  always @(negedge clk) begin
    if ($test$plusargs("trace")) begin
      for (int j = 0; j < 4; j++) begin
        if (u_slice.u_xbar_in.station_valid[j]) begin
          $display("TRACE %0d station lane %0d phase %0d side %h", cycle, j, u_slice.u_xbar_in.phase, u_slice.u_xbar_in.station_payload[j][287:256]);
        end
        if (u_slice.rd_out[j][4*288 + 3]) begin
          logic [31:0] side;
          for (int b = 0; b < 32; b++) begin
            side[b] = u_slice.rd_out[j][4*(256+b) + 3];
          end
          $display("TRACE %0d tile %0d read phase %0d side %h", cycle, j, u_slice.u_xbar_out.phase, side);
        end
        if (u_slice.rx[4*288 + j]) begin
          logic [31:0] side;
          for (int b = 0; b < 32; b++) begin
            side[b] = u_slice.rx[4*(256+b) + j];
          end
          $display("TRACE %0d rx lane %0d phase %0d slot %0d side %h", cycle, j, u_slice.u_xbar_out.phase, u_slice.u_xbar_out.slot, side);
        end
      end
    end
  end

  // Check the descriptor bus delay
  logic [511:0] desc_history [2];

  always @(negedge clk) begin
    if (cycle > 4) begin
      check(desc_out == desc_history[1], "descriptor bus delayed by two cycles");
    end
    desc_history[1] = desc_history[0];
    desc_history[0] = desc_in;
  end

  always @(posedge clk) begin
    desc_in <= {16{$urandom}};
  end



  // Time each configuration request from its last beat at ingress 0 to the first beat of its response
  localparam int RESPONSE_CYCLES = 7;

  bit config_open = 1'b0;
  int response_cycles [2];
  int request_cycle = -1;
  int response_cycle = -1;

  always @(posedge clk) begin
    if (ig_valid[0] && ig_ready[0]) begin
      if (!ig_last[0]) begin
        config_open = ig_side[0][2];
      end else if (config_open) begin
        request_cycle = cycle;
        config_open = 1'b0;
      end
    end
    if (eg_valid[0] && eg0_config && !eg_last[0] && response_cycle < request_cycle) begin
      response_cycle = cycle;
    end
  end

  int sent;
  int left;
  int ports_done;

  // Optional sustained frame-uniform load, reporting empty reads per tile
  bit   measure = 1'b0;
  int   empty_reads [4];
  int   busy_slots;
  int   occupancy_sum;
  int   idle_choices = 0;
  int   urgent_choices = 0;
  int   held_heads = 0;
  int   candidate_sum = 0;

  always @(negedge clk) begin
    if (measure && !u_slice.u_xbar_out.phase) begin
      logic [27:0] occupancy [4];
      occupancy[0] = u_slice.u_tile0.occupancy;
      occupancy[1] = u_slice.u_tile1.occupancy;
      occupancy[2] = u_slice.u_tile2.occupancy;
      occupancy[3] = u_slice.u_tile3.occupancy;
      busy_slots++;
      if ($test$plusargs("probe")) begin
        if (u_slice.u_ingress1.candidate == '0) idle_choices++;
        if (u_slice.u_ingress1.urgent != '0) urgent_choices++;
        if ((u_slice.u_ingress1.head & ~u_slice.u_ingress1.candidate) != '0) held_heads++;
        candidate_sum += $countones(u_slice.u_ingress1.candidate);
      end
      for (int k = 0; k < 4; k++) begin
        for (int q = 0; q < 4; q++) begin
          occupancy_sum += int'(occupancy[k][7*q +: 7]);
        end
        if (occupancy[k][7*((k + int'(u_slice.u_xbar_out.slot)) % 4) +: 7] == 0) begin
          empty_reads[k]++;
        end
      end
    end
  end

  task automatic run_workload();
    int start [4];
    ports_done = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      fork
        begin
          for (int n = 0; n < 400; n++) begin
            int order [4] = '{0, 1, 2, 3};
            if ($test$plusargs("periodic")) begin
              for (int i = 0; i < 4; i++) begin
                order[i] = (port + i) % 4;
              end
            end else begin
              order.shuffle();
            end
            for (int i = 0; i < 4; i++) begin
              expect_data[port][order[i]].push_back(cell_data(port, order[i], n));
              expect_side[port][order[i]].push_back(cell_side(port, order[i], n));
              send_cell(port, cell_data(port, order[i], n), cell_side(port, order[i], n));
            end
          end
          ports_done++;
        end
      join_none
    end
    repeat (600) @(negedge clk);
    start = received;
    empty_reads = '{0, 0, 0, 0};
    busy_slots = 0;
    occupancy_sum = 0;
    measure = 1'b1;
    repeat (2000) @(negedge clk);
    measure = 1'b0;
    $display("workload: delivered in 2000 cycles %0d %0d %0d %0d", received[0] - start[0], received[1] - start[1],
             received[2] - start[2], received[3] - start[3]);
    $display("workload: empty reads per tile %0d %0d %0d %0d of %0d slots, mean cells in tiles %0d", empty_reads[0],
             empty_reads[1], empty_reads[2], empty_reads[3], busy_slots, occupancy_sum / busy_slots);
    if ($test$plusargs("probe")) begin
      $display("workload: port 1 choices with no candidate %0d, with an urgent cell %0d, with a held head %0d, mean candidates x100 %0d",
               idle_choices, urgent_choices, held_heads, 100 * candidate_sum / busy_slots);
    end
    while (ports_done < 4) begin
      @(negedge clk);
    end
    repeat (400) @(negedge clk);
  endtask

  initial begin
    for (int p = 0; p < 4; p++) begin
      ig_data[p] = '0;
      ig_side[p] = '0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    while (ig_ready != 4'hF) begin
      @(negedge clk);
    end
    $display("slice: ready %0d cycles after reset", cycle);

    if ($test$plusargs("workload")) begin
      run_workload();
      $finish;
    end

    // Every input sends to every output in frames of four, ports in parallel
    $display("slice: %0d cells per flow, 16 flows", CELLS_PER_FLOW);
    sent = 0;
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < CELLS_PER_FLOW; n++) begin
        for (int o = 0; o < 4; o++) begin
          expect_data[p][o].push_back(cell_data(p, o, n));
          expect_side[p][o].push_back(cell_side(p, o, n));
        end
      end
    end
    ports_done = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      fork
        begin
          for (int n = 0; n < CELLS_PER_FLOW; n++) begin
            for (int i = 0; i < 4; i++) begin
              automatic int o = (i + port + n) % 4;
              send_cell(port, cell_data(port, o, n), cell_side(port, o, n));
            end
          end
          ports_done++;
        end
      join_none
    end
    while (ports_done < 4) begin
      @(negedge clk);
    end
    $display("slice: all cells taken by cycle %0d", cycle);
    repeat (200) @(negedge clk);
    left = 0;
    for (int p = 0; p < 4; p++) begin
      for (int o = 0; o < 4; o++) begin
        left += expect_data[p][o].size();
      end
    end
    $display("slice: received %0d %0d %0d %0d, missing %0d", received[0], received[1], received[2], received[3], left);
    check(left == 0, "every cell delivered");

    // Second round under egress back-pressure, with a configuration read among port 0's cells
    $display("slice: second round with egress back-pressure");
    for (int p = 0; p < 4; p++) begin
      for (int n = CELLS_PER_FLOW; n < 2 * CELLS_PER_FLOW; n++) begin
        for (int o = 0; o < 4; o++) begin
          expect_data[p][o].push_back(cell_data(p, o, n));
          expect_side[p][o].push_back(cell_side(p, o, n));
        end
      end
    end
    throttle = 1'b1;
    ports_done = 0;
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      fork
        begin
          for (int n = CELLS_PER_FLOW; n < 2 * CELLS_PER_FLOW; n++) begin
            for (int i = 0; i < 4; i++) begin
              automatic int o = (i + port + n) % 4;
              send_cell(port, cell_data(port, o, n), cell_side(port, o, n));
              if (port == 0 && n == CELLS_PER_FLOW && i == 1) begin
                send_cell(0, {448'd0, 32'd0, REG_ID, 8'h33, OP_READ}, 32'h4);
              end
            end
          end
          ports_done++;
        end
      join_none
    end
    while (ports_done < 4) begin
      @(negedge clk);
    end
    repeat (400) @(negedge clk);
    throttle = 1'b0;
    repeat (50) @(negedge clk);
    left = 0;
    for (int p = 0; p < 4; p++) begin
      for (int o = 0; o < 4; o++) begin
        left += expect_data[p][o].size();
      end
    end
    $display("slice: received %0d %0d %0d %0d, missing %0d, responses %0d", received[0], received[1], received[2], received[3], left, responses);
    check(left == 0, "every cell delivered under back-pressure");
    check(responses == 1 && last_response[63:32] == SLICE_ID && last_response[15:8] == 8'h33, "response among data cells");

    // Configuration read of the cell counters
    $display("slice: configuration read on port 0");
    send_cell(0, {448'd0, 32'd0, REG_CELLS_IN + 16'd2, 8'h5A, OP_READ}, 32'h4);
    while (responses == 1 && cycle < 100000) begin
      @(negedge clk);
    end
    $display("slice: response of an idle slice offered %0d cycles after the request's last beat", response_cycle - request_cycle);
    response_cycles[0] = response_cycle - request_cycle;
    check(last_response[71:64] == STATUS_DONE && last_response[15:8] == 8'h5A, "response status and tag");
    check(last_response[63:32] == 32'(8 * CELLS_PER_FLOW), $sformatf("CELLS_IN2 reads %0d", last_response[63:32]));
    // Shift the second request's last beat by one cycle, so that the two responses meet both slot phases
    send_beat(0, 1'b0, {192'd0, 32'd0, REG_CELLS_OUT + 16'd0, 8'h5B, OP_READ}, 32'h4);
    @(negedge clk);
    send_beat(0, 1'b1, 256'd0, 32'h0);
    while (responses == 2 && cycle < 100000) begin
      @(negedge clk);
    end
    $display("slice: response of an idle slice offered %0d cycles after the request's last beat", response_cycle - request_cycle);
    response_cycles[1] = response_cycle - request_cycle;
    check(response_cycles[0] >= RESPONSE_CYCLES && response_cycles[0] <= RESPONSE_CYCLES + 1
          && response_cycles[1] >= RESPONSE_CYCLES && response_cycles[1] <= RESPONSE_CYCLES + 1
          && response_cycles[0] != response_cycles[1],
          $sformatf("responses offered after %0d and %0d cycles, expected %0d and %0d", response_cycles[0], response_cycles[1],
                    RESPONSE_CYCLES, RESPONSE_CYCLES + 1));
    check(last_response[63:32] == 32'(8 * CELLS_PER_FLOW), $sformatf("CELLS_OUT0 reads %0d", last_response[63:32]));

    if (errors == 0) begin
      $display("PASS tb_lbs_slice_smoke");
    end else begin
      $display("FAIL tb_lbs_slice_smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_lbs_slice_smoke: timeout");
    $finish;
  end

endmodule
