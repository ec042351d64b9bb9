// Reorder flop store
module lbs_reorder_store
  import lbs_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      write_valid,
  input  logic [1:0]                                write_port,
  input  logic [REORDER_SLOT_BITS-1:0]              write_slot,
  input  logic [3:0]                                write_side,
  input  logic [REORDER_PARITY_BITS-1:0]            write_parity,
  input  logic                                      write_err,
  input  logic [1:0]                                grant_port,
  input  logic                                      release_valid,
  input  logic [1:0]                                release_port,
  input  logic [REORDER_SLOT_BITS-1:0]              release_slot,
  output logic [3:0]                                release_side,
  output logic [REORDER_PARITY_BITS-1:0]            release_parity,
  output logic                                      release_err,
  input  logic [PORTS-1:0][REORDER_SLOT_BITS-1:0]   head_slot,
  output logic [PORTS-1:0]                          head_present
);

  localparam int ENTRY_BITS = 4 + REORDER_PARITY_BITS + 1;

  logic [PORTS-1:0][WINDOW-1:0]                 valid;
  logic [PORTS-1:0][WINDOW-1:0]                 valid_next;
  logic [PORTS-1:0][WINDOW-1:0]                 set;
  logic [PORTS-1:0][WINDOW-1:0]                 clear;
  logic [PORTS-1:0][WINDOW-1:0][ENTRY_BITS-1:0] entry;
  logic [PORTS-1:0][(1<<REORDER_SLOT_BITS)-1:0][ENTRY_BITS-1:0] padded;
  logic [ENTRY_BITS-1:0]                        write_entry;
  logic [PORTS-1:0][ENTRY_BITS-1:0]             head_entry;
  logic [ENTRY_BITS-1:0]                        release_entry;

  // Decode the written and the released slot
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar s = 0; s < WINDOW; s++) begin : g_slot
      assign set[p][s] = write_valid && write_port == 2'(p) && write_slot == REORDER_SLOT_BITS'(s);
      assign clear[p][s] = release_valid && release_port == 2'(p) && release_slot == REORDER_SLOT_BITS'(s);
    end
  end

  // Set on write, clear one cycle after release
  // The slot of a released cell is written again only after its credit has gone round, so the late clear is safe.
  assign valid_next = (valid & ~clear) | set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // Load one row per written cell
  assign write_entry = {write_err, write_parity, write_side};

  for (genvar p = 0; p < PORTS; p++) begin : g_row_port
    for (genvar s = 0; s < WINDOW; s++) begin : g_row_slot
      logic                  row_clk;
      logic [ENTRY_BITS-1:0] row;

      lbs_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (set[p][s]),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row <= write_entry;
      end

      assign entry[p][s] = row;
    end
  end

  // Pad each input's rows to 16
  // Slots past the window read as zeros and are never chosen.
  for (genvar p = 0; p < PORTS; p++) begin : g_pad_port
    for (genvar s = 0; s < 1 << REORDER_SLOT_BITS; s++) begin : g_pad_slot
      if (s < WINDOW) begin : g_used
        assign padded[p][s] = entry[p][s];
      end else begin : g_unused
        assign padded[p][s] = '0;
      end
    end
  end

  // Select the expected row of each input through a mux tree on the slot bits
  for (genvar p = 0; p < PORTS; p++) begin : g_head_row
    for (genvar level = 0; level < REORDER_SLOT_BITS; level++) begin : g_level
      localparam int NODES = (1 << REORDER_SLOT_BITS) >> (level + 1);

      logic [NODES-1:0][ENTRY_BITS-1:0] node;

      for (genvar n = 0; n < NODES; n++) begin : g_node
        if (level == 0) begin : g_leaf
          assign node[n] = head_slot[p][0] ? padded[p][2*n+1] : padded[p][2*n];
        end else begin : g_inner
          assign node[n] = head_slot[p][level] ? g_level[level-1].node[2*n+1] : g_level[level-1].node[2*n];
        end
      end
    end

    assign head_entry[p] = g_level[REORDER_SLOT_BITS-1].node[0];
  end

  // Register the chosen row at the release
  // The parity check then starts from flops, in parallel with the SRAM read.
  always_ff @(posedge clk) begin
    release_entry <= head_entry[grant_port];
  end

  assign release_side = release_entry[3:0];
  assign release_parity = release_entry[4 +: REORDER_PARITY_BITS];
  assign release_err = release_entry[ENTRY_BITS-1];

  // Register whether the expected cell of each input is present
  // Valid bits change only at the end of the first cycle of a slot and the expected slot only at the end of the
  // second, so the register is exact in the second cycle, where the release decision reads it.
  for (genvar p = 0; p < PORTS; p++) begin : g_head
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_present[p] <= 1'b0;
      end else begin
        head_present[p] <= valid_next[p][head_slot[p]];
      end
    end
  end

`ifndef SYNTHESIS
  // Check that no cell lands on an occupied slot
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((valid & set) == '0)
        else $error("reorder store: cell written to occupied slot, input %0d slot %0d", write_port, write_slot);
    end
  end
`endif

endmodule
