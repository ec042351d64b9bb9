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
  input  logic [OCC_BITS-1:0]             queue_limit_next,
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
  localparam int WAIT_BITS = 5;
  localparam logic [WAIT_BITS-1:0] WAIT_LIMIT = WAIT_BITS'(16);
  localparam int STAMP_BITS = STAMP_PORT_LSB + 2;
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
  logic [ENTRIES-1:0]      first_bank;
  logic [DATA_BITS-1:0]    bank [ENTRIES][2];
  logic [SIDE_BITS-1:0]    side [ENTRIES];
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
  // ig_valid and ig_last arrive too late for a gate's early clock, so every gate opens on registered state alone. The
  // two data banks of an entry take turns: the first beat goes to bank first_bank, which takes every beat while no cell
  // is open, and the other bank takes every beat while the cell is open, so the last beat taken is the second. A new
  // first beat in an open cell lands in the other bank and the banks swap. Neither bank needs a hold path. The
  // sideband is read with the first beat alone and keeps a load enable.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic clk_side;
    logic clk_bank [2];

    lbs_clock_gate u_gate_side (
      .clk         (clk),
      .enable      (write_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (clk_side)
    );

    lbs_clock_gate u_gate_bank0 (
      .clk         (clk),
      .enable      (write_entry[e] & (open == first_bank[e])),
      .test_enable (scan_en),
      .gated_clk   (clk_bank[0])
    );

    lbs_clock_gate u_gate_bank1 (
      .clk         (clk),
      .enable      (write_entry[e] & (open != first_bank[e])),
      .test_enable (scan_en),
      .gated_clk   (clk_bank[1])
    );

    logic [SIDE_BITS-1:0] side_q;
    logic [DATA_BITS-1:0] bank0_q;
    logic [DATA_BITS-1:0] bank1_q;

    always_ff @(posedge clk_side) begin
      if (accept_first) begin
        side_q <= ig_side;
      end
    end

    always_ff @(posedge clk_bank[0]) begin
      bank0_q <= ig_data;
    end

    always_ff @(posedge clk_bank[1]) begin
      bank1_q <= ig_data;
    end

    assign side[e] = side_q;
    assign bank[e][0] = bank0_q;
    assign bank[e][1] = bank1_q;

    assign dest[e] = side[e][1:0];
    assign config_cell[e] = (PORT == 0) & side[e][2];
  end

  // Swap the banks of the open entry when a new first beat cuts its cell
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!reset_n) begin
        first_bank[e] <= 1'b0;
      end else if (write_entry[e] && open && accept_first) begin
        first_bank[e] <= ~first_bank[e];
      end
    end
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
  // A chosen entry takes a new first beat from the next cycle on. Its banks are still read in the two cycles after the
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

  // Clear ready while any stage of the reset pipeline is low
  //
  // The west stage (port_enable), the second stage (rst_n) and the unit's own (reset_n) each clear it a cycle after
  // they are low, and port_enable also gates the pin, so the port takes nothing from the cycle after rst_n falls to the
  // cycle after the unit's reset ends, however short the reset.
  always_ff @(posedge clk) begin
    if (!reset_n || !rst_n || !port_enable) begin
      ready <= 1'b0;
    end else begin
      ready <= ~&full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      full <= '0;
      open <= 1'b0;
      write_entry <= ENTRIES'(1);
      arrived_first <= '0;
    end else begin
      full <= full_next;
      open <= open_next;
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

  // Select the tile of the coming slot, a cycle ahead
  logic [PORTS-1:0] target_tile;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      target_tile[k] <= (2'(k) == PORT_ID + slot + 2'd2);
    end
  end

  // Compare the target tile's occupancies ahead of the choice
  //
  // These registers load in every cycle, but only the values loaded at the end of phase 1 are used, by the choice in
  // phase 0. The limit is compared with the value that the queue limit register holds in that phase 0 cycle, so a
  // write still takes effect for the choices from the cycle after it.
  logic [OCC_BITS-1:0] tile_occ [PORTS];
  logic [PORTS-1:0]    limit_open;
  logic [PORTS-1:0]    occ_lower [PORTS];

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      tile_occ[q] = '0;
      for (int k = 0; k < PORTS; k++) begin
        tile_occ[q] = tile_occ[q] | ({OCC_BITS{target_tile[k]}} & occupancy[(PORTS * k + q) * OCC_BITS +: OCC_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      limit_open[q] <= tile_occ[q] < queue_limit_next;
      for (int r = 0; r < PORTS; r++) begin
        occ_lower[q][r] <= tile_occ[q] < tile_occ[r];
      end
    end
  end

  // Choice among the heads of flow that are not held
  logic [ENTRIES-1:0]  waiting;
  logic [ENTRIES-1:0]  head;
  logic [ENTRIES-1:0]  candidate;
  logic [ENTRIES-1:0]  urgent;
  logic [ENTRIES-1:0]  contender;
  logic [PORTS-1:0]    window_open;
  logic [PORTS-1:0]    stamp_flow;
  logic [SEQ_BITS-1:0] chosen_seq;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      window_open[o] = outstanding[o] < COUNT_FULL;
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
    end
  end

  // A cell passed over in 16 slots goes first, the oldest such first
  assign contender = (|urgent) ? urgent : candidate;

  // Prefer the lower occupancy and then the older cell
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      chosen[e] = contender[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != e && contender[j]) begin
          if (|urgent) begin
            chosen[e] = chosen[e] & older[e][j];
          end else begin
            chosen[e] = chosen[e] & (occ_lower[dest[e]][dest[j]] | (~occ_lower[dest[j]][dest[e]] & older[e][j]));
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
  //
  // The count is cleared while its entry is not full rather than when the cell completes, which keeps the link pins out
  // of it. Only a full entry can be a candidate, so the counts that are used do not change.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!reset_n || !full[e]) begin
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

  // Register the lane selects a cycle ahead
  //
  // The first beat is driven in phase 1 and the stamped second beat in phase 0. Each entry has its own select
  // register per bank, so no select reaches the lane through the phase register or a decode.
  logic [1:0]            bank_select [ENTRIES];
  logic [ENTRIES-1:0]    side_select;
  logic [STAMP_BITS-1:0] stamp_field;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < 2; b++) begin
        if (!reset_n) begin
          bank_select[e][b] <= 1'b0;
        end else if (!phase) begin
          bank_select[e][b] <= chosen[e] & (first_bank[e] == 1'(b));
        end else begin
          bank_select[e][b] <= stamp_entry[e] & (first_bank[e] != 1'(b));
        end
      end
      side_select[e] <= reset_n & ~phase & chosen[e];
    end
    stamp_field <= phase ? {PORT_ID, stamp_seq} : '0;
  end

  // Drive the lane as a flat AND-OR of registered selects
  always_comb begin
    lane = '0;
    lane[LANE_VALID] = stamp_valid;
    lane[LANE_SIDE_LSB +: STAMP_BITS] = stamp_field;
    for (int e = 0; e < ENTRIES; e++) begin
      lane[DATA_BITS-1:0] = lane[DATA_BITS-1:0] | ({DATA_BITS{bank_select[e][0]}} & bank[e][0]);
      lane[DATA_BITS-1:0] = lane[DATA_BITS-1:0] | ({DATA_BITS{bank_select[e][1]}} & bank[e][1]);
      lane[LANE_SIDE_LSB +: SIDE_BITS] = lane[LANE_SIDE_LSB +: SIDE_BITS] | ({SIDE_BITS{side_select[e]}} & side[e]);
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
        request_data = request_data | bank[e][first_bank[e]][63:0];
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
