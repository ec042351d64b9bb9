// Second crossbar
module lbs_xbar_out
  import lbs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [PORTS*LANE_BITS-1:0] rd_lanes,
  output logic [PORTS*LANE_BITS-1:0] rx
);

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

  // Rotate each bit group so that in slot t, output o takes tile (o - t) mod 4
  logic [1:0] source [PORTS];

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      source[o] = 2'(o) - slot;
    end
    for (int b = 0; b < LANE_BITS; b++) begin
      for (int o = 0; o < PORTS; o++) begin
        rx[PORTS*b + o] = rd_lanes[PORTS*b + 32'(source[o])];
      end
    end
  end

  logic unused_counter;

  assign unused_counter = reset_n ^ phase;

endmodule
