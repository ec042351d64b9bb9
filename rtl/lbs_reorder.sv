// Reorder partition
module lbs_reorder
  import lbs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [PORTS*LANE_BITS-1:0] rx,
  output logic [PORTS-1:0]           eg_valid,
  input  logic [PORTS-1:0]           eg_ready,
  output logic [PORTS-1:0]           eg_last,
  output logic [PORTS-1:0]           eg_err,
  output logic [PORTS*DATA_BITS-1:0] eg_data,
  output logic [PORTS*SIDE_BITS-1:0] eg_side,
  output logic [PORTS-1:0]           credit_valid,
  output logic [2*PORTS-1:0]         credit_port,
  input  logic [PORTS-1:0]           inject_arm,
  input  logic [PORTS-1:0]           inject_disarm,
  input  logic [3:0]                 inject_word,
  input  logic                       inject_double,
  output logic [PORTS-1:0]           inject_pending,
  output logic [PORTS-1:0]           event_parity,
  input  logic                       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                 scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                 scan_out
);

  // The SRAM address is input x 16 + slot, so the window can't exceed 16.
  if (WINDOW < 12 || WINDOW > 16) begin : g_window_check
    $error("lbs_reorder: WINDOW must lie between 12 and 16");
  end

  logic rst_n_q;
  logic phase;

  // Register the reset once more
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Count the slot phase from the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Serve each output
  for (genvar o = 0; o < PORTS; o++) begin : g_output
    logic [LANE_BITS-1:0] lane;

    // Take lane o out of the interleaved bus
    for (genvar b = 0; b < LANE_BITS; b++) begin : g_bit
      assign lane[b] = rx[PORTS*b + o];
    end

    lbs_reorder_output u_output (
      .clk            (clk),
      .rst_n          (rst_n_q),
      .phase          (phase),
      .scan_en        (scan_en),
      .lane           (lane),
      .eg_valid       (eg_valid[o]),
      .eg_ready       (eg_ready[o]),
      .eg_last        (eg_last[o]),
      .eg_err         (eg_err[o]),
      .eg_data        (eg_data[DATA_BITS*o +: DATA_BITS]),
      .eg_side        (eg_side[SIDE_BITS*o +: SIDE_BITS]),
      .credit_valid   (credit_valid[o]),
      .credit_port    (credit_port[2*o +: 2]),
      .inject_arm     (inject_arm[o]),
      .inject_disarm  (inject_disarm[o]),
      .inject_word    (inject_word),
      .inject_double  (inject_double),
      .inject_pending (inject_pending[o]),
      .event_parity   (event_parity[o])
    );
  end

  // Leave the scan chains to the flow
  assign scan_out = '0;

endmodule
