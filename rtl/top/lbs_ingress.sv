// Ingress port
module lbs_ingress
  import lbs_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_enable,
  input  logic                            scan_en,

  // Ingress link
  input  logic                            ig_valid,
  output logic                            ig_ready,
  input  logic                            ig_last,
  input  logic [DATA_BITS-1:0]            ig_data,
  input  logic [SIDE_BITS-1:0]            ig_side,

  // Flow control
  input  logic [PORTS*PORTS*OCC_BITS-1:0] occupancy,
  input  logic [OCC_BITS-1:0]             queue_limit,
  input  logic [PORTS-1:0]                credit_valid,
  input  logic [2*PORTS-1:0]              credit_port,

  // Lane to the first crossbar
  output logic [LANE_BITS-1:0]            lane,

  // Configuration requests, port 0 only
  output logic                            request_valid,
  output logic [63:0]                     request_data,
  input  logic                            request_ready,

  // Counted events
  output logic                            event_cell,
  output logic                            event_framing
);

  localparam int ENTRIES = 4;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;
  localparam int FIRST_BITS = DATA_BITS + SIDE_BITS;
  localparam int WAIT_BITS = 5;
  localparam logic [WAIT_BITS-1:0] WAIT_LIMIT = WAIT_BITS'(16);
  localparam logic [1:0] PORT_ID = 2'(PORT);
  localparam logic [SEQ_BITS-1:0] SEQ_LAST = SEQ_BITS'(2 * WINDOW - 1);
  localparam logic [SEQ_BITS:0] COUNT_FULL = (SEQ_BITS + 1)'(WINDOW);

  logic       reset_n;
  logic       phase;
  logic [1:0] slot;

  lbs_slot_counter u_slot (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n),
    .phase   (phase),
    .slot    (slot)
  );

  // Pool state
  logic [ENTRIES-1:0]      full;
  logic [ENTRIES-1:0]      write_entry;
  logic                    open;
  logic                    ready;
  logic [PAIRS-1:0]        arrived_first;
  logic [ENTRIES-1:0]      older [ENTRIES];
  logic [FIRST_BITS-1:0]   first_beat [ENTRIES];
  logic [DATA_BITS-1:0]    second_beat [ENTRIES];
  logic [1:0]              dest [ENTRIES];
  logic [ENTRIES-1:0]      config_cell;
  logic [WAIT_BITS-1:0]    wait_slots [ENTRIES];

  // Stamped stage
  logic                    stamp_valid;
  logic [ENTRIES-1:0]      stamp_entry;
  logic [SEQ_BITS-1:0]     stamp_seq;

  // Flow state, indexed by output
  logic [SEQ_BITS-1:0]     next_seq [PORTS];
  logic [SEQ_BITS:0]       outstanding [PORTS];
  logic [PORTS-1:0]        credit_hit;
  logic [OCC_BITS-1:0]     target_occ [PORTS];

  // Link
  logic                    accept;
  logic                    accept_first;
  logic                    accept_last;
  logic                    framing;
  logic [ENTRIES-1:0]      complete;
  logic [ENTRIES-1:0]      sent;
  logic [ENTRIES-1:0]      chosen;
  logic [ENTRIES-1:0]      taken;
  logic [ENTRIES-1:0]      full_next;
  logic                    open_next;
  logic [ENTRIES-1:0]      free_first;

  assign ig_ready = port_enable & ready;
  assign accept = ig_valid & ig_ready;
  assign accept_first = accept & ~ig_last;
  assign accept_last = accept & ig_last & open;
  assign framing = accept & (ig_last ? ~open : open);
  assign complete = accept_last ? write_entry : '0;

  // Entry storage behind clock gates
  //
  // ig_valid and ig_last arrive too late for a gate's early clock, so both gates open on the write entry alone. The
  // first beat of an open cell must survive idle cycles, so the first half also has a load enable. The second half
  // of an open cell is unused until the cell completes, so it takes every beat until then.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic clk_first;
    logic clk_second;

    lbs_clock_gate u_gate_first (
      .clk         (clk),
      .enable      (write_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (clk_first)
    );

    lbs_clock_gate u_gate_second (
      .clk         (clk),
      .enable      (write_entry[e] & open),
      .test_enable (scan_en),
      .gated_clk   (clk_second)
    );

    logic [FIRST_BITS-1:0] first_q;
    logic [DATA_BITS-1:0]  second_q;

    always_ff @(posedge clk_first) begin
      if (accept_first) begin
        first_q <= {ig_side, ig_data};
      end
    end

    always_ff @(posedge clk_second) begin
      second_q <= ig_data;
    end

    assign first_beat[e] = first_q;
    assign second_beat[e] = second_q;

    assign dest[e] = first_beat[e][DATA_BITS+1:DATA_BITS];
    assign config_cell[e] = (PORT == 0) & first_beat[e][DATA_BITS+2];
  end

  // Age order, one bit per pair of entries i < j, set where entry i arrived first
  function automatic int pair(int i, int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = arrived_first[pair(i, j)];
        end else if (i > j) begin
          older[i][j] = ~arrived_first[pair(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Free an entry once it is chosen or its request is taken
  //
  // A chosen entry takes a new first beat from the next cycle on. Its halves are still read in the two cycles after the
  // choice, but each is written no earlier than the edge at which the west station takes the old beat, so the pool keeps
  // up with one cell per slot.
  assign sent = phase ? '0 : chosen;
  assign full_next = (full & ~sent & ~taken) | complete;
  assign open_next = accept ? ~ig_last : open;

  always_comb begin
    free_first = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (!full_next[e] && free_first == '0) begin
        free_first[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full <= '0;
      open <= 1'b0;
      write_entry <= ENTRIES'(1);
      ready <= 1'b0;
      arrived_first <= '0;
    end else begin
      full <= full_next;
      open <= open_next;
      ready <= ~&full_next;
      if (!open_next) begin
        write_entry <= free_first;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (complete[e] && j < e) begin
            arrived_first[pair(j, e)] <= 1'b1;
          end
          if (complete[e] && j > e) begin
            arrived_first[pair(e, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // Select the target tile's occupancy for the next choice
  logic [1:0] target_tile;

  assign target_tile = PORT_ID + slot + 2'd2;

  always_ff @(posedge clk) begin
    if (phase) begin
      for (int q = 0; q < PORTS; q++) begin
        target_occ[q] <= occupancy[(PORTS * 32'(target_tile) + q) * OCC_BITS +: OCC_BITS];
      end
    end
  end

  // Choice among the heads of flow that are not held
  logic [ENTRIES-1:0]  waiting;
  logic [ENTRIES-1:0]  head;
  logic [ENTRIES-1:0]  candidate;
  logic [ENTRIES-1:0]  urgent;
  logic [ENTRIES-1:0]  contender;
  logic [OCC_BITS-1:0] entry_occ [ENTRIES];
  logic [PORTS-1:0]    window_open;
  logic [PORTS-1:0]    limit_open;
  logic [PORTS-1:0]    stamp_flow;
  logic [SEQ_BITS-1:0] chosen_seq;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      window_open[o] = outstanding[o] < COUNT_FULL;
      limit_open[o] = target_occ[o] < queue_limit;
    end
  end

  assign waiting = full & ~config_cell;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      head[e] = waiting[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e && waiting[j] && dest[j] == dest[e] && older[j][e]) begin
          head[e] = 1'b0;
        end
      end
      candidate[e] = head[e] & window_open[dest[e]] & limit_open[dest[e]];
      urgent[e] = candidate[e] & (wait_slots[e] == WAIT_LIMIT);
      entry_occ[e] = target_occ[dest[e]];
    end
  end

  // A cell passed over in 16 slots goes first, the oldest such first
  assign contender = (|urgent) ? urgent : candidate;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      chosen[e] = contender[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e && contender[j]) begin
          if (|urgent) begin
            chosen[e] = chosen[e] & older[e][j];
          end else begin
            chosen[e] = chosen[e] & ((entry_occ[e] < entry_occ[j]) | ((entry_occ[e] == entry_occ[j]) & older[e][j]));
          end
        end
      end
    end
  end

  always_comb begin
    stamp_flow = '0;
    chosen_seq = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (chosen[e]) begin
        stamp_flow[dest[e]] = ~phase;
        chosen_seq = next_seq[dest[e]];
      end
    end
  end

  // Stamp in phase 0, for the slot after next
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stamp_valid <= 1'b0;
      stamp_entry <= '0;
      stamp_seq <= '0;
    end else if (!phase) begin
      stamp_valid <= |chosen;
      stamp_entry <= chosen;
      stamp_seq <= chosen_seq;
    end
  end

  // Count slots in which a candidate is passed over
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!reset_n || complete[e]) begin
        wait_slots[e] <= '0;
      end else if (!phase && candidate[e] && !chosen[e] && wait_slots[e] != WAIT_LIMIT) begin
        wait_slots[e] <= wait_slots[e] + 1'b1;
      end
    end
  end

  // Register credits from the south strip
  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (!reset_n) begin
        credit_hit[o] <= 1'b0;
      end else begin
        credit_hit[o] <= credit_valid[o] & (credit_port[2*o +: 2] == PORT_ID);
      end
    end
  end

  // Update sequence numbers and outstanding counts per flow
  always_ff @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      if (!reset_n) begin
        next_seq[o] <= '0;
        outstanding[o] <= '0;
      end else begin
        if (stamp_flow[o]) begin
          next_seq[o] <= (next_seq[o] == SEQ_LAST) ? '0 : next_seq[o] + 1'b1;
        end
        if (stamp_flow[o] && !credit_hit[o]) begin
          outstanding[o] <= outstanding[o] + 1'b1;
        end else if (!stamp_flow[o] && credit_hit[o]) begin
          outstanding[o] <= outstanding[o] - 1'b1;
        end
      end
    end
  end

  // Drive the first beat in phase 1 and the stamped second beat in phase 0
  logic [SIDE_BITS-1:0] stamp_word;

  always_comb begin
    stamp_word = '0;
    stamp_word[STAMP_SEQ_LSB +: SEQ_BITS] = stamp_seq;
    stamp_word[STAMP_PORT_LSB +: 2] = PORT_ID;
  end

  // Select with six one-hot terms so that each bit is a flat AND-OR
  logic [ENTRIES-1:0] send_first;
  logic [ENTRIES-1:0] send_second;

  assign send_first = phase ? stamp_entry : '0;
  assign send_second = phase ? '0 : stamp_entry;

  always_comb begin
    lane = '0;
    lane[LANE_VALID] = stamp_valid;
    for (int e = 0; e < ENTRIES; e++) begin
      lane[FIRST_BITS-1:0] = lane[FIRST_BITS-1:0] | ({FIRST_BITS{send_first[e]}} & first_beat[e]);
      lane[DATA_BITS-1:0] = lane[DATA_BITS-1:0] | ({DATA_BITS{send_second[e]}} & second_beat[e]);
    end
    if (!phase) begin
      lane[LANE_SIDE_LSB +: SIDE_BITS] = stamp_word;
    end
  end

  // Hand the oldest configuration cell to the configuration unit
  logic [ENTRIES-1:0] config_waiting;
  logic [ENTRIES-1:0] config_head;

  assign config_waiting = full & config_cell;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      config_head[e] = config_waiting[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e && config_waiting[j] && older[j][e]) begin
          config_head[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    request_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (config_head[e]) begin
        request_data = request_data | first_beat[e][63:0];
      end
    end
  end

  assign request_valid = |config_head;
  assign taken = request_ready ? config_head : '0;

  // Register event pulses for the counters
  logic cell_done;

  always_comb begin
    cell_done = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (complete[e] && !config_cell[e]) begin
        cell_done = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_cell <= 1'b0;
      event_framing <= 1'b0;
    end else begin
      event_cell <= cell_done;
      event_framing <= framing;
    end
  end

endmodule
