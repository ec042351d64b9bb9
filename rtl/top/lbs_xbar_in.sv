// First crossbar and west station
module lbs_xbar_in
  import lbs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [PORTS*LANE_BITS-1:0] ports,
  output logic [PORTS*LANE_BITS-1:0] wr_lanes
);

  localparam int PAYLOAD_BITS = LANE_BITS - 1;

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

  // Rotate for the slot of the next cycle, in which the station output stands
  logic [1:0] station_slot;

  assign station_slot = slot + {1'b0, phase};

  // Rotate so that in slot t, tile j takes port (j - t) mod 4
  logic [LANE_BITS-1:0] port_lane [PORTS];
  logic [LANE_BITS-1:0] tile_lane [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_lane[p] = ports[p*LANE_BITS +: LANE_BITS];
    end
    for (int j = 0; j < PORTS; j++) begin
      tile_lane[j] = port_lane[2'(j) - station_slot];
    end
  end

  // Station registers, payload gated by the lane's valid bit
  logic [PORTS-1:0]        station_valid;
  logic [PAYLOAD_BITS-1:0] station_payload [PORTS];

  for (genvar j = 0; j < PORTS; j++) begin : g_station
    logic clk_payload;

    lbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_lane[j][LANE_VALID]),
      .test_enable (scan_en),
      .gated_clk   (clk_payload)
    );

    logic [PAYLOAD_BITS-1:0] payload_q;

    always_ff @(posedge clk_payload) begin
      payload_q <= tile_lane[j][PAYLOAD_BITS-1:0];
    end

    assign station_payload[j] = payload_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        station_valid[j] <= 1'b0;
      end else begin
        station_valid[j] <= tile_lane[j][LANE_VALID];
      end
    end
  end

  // Interleave the four lanes bit by bit for the tile edge
  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      for (int b = 0; b < PAYLOAD_BITS; b++) begin
        wr_lanes[PORTS*b + j] = station_payload[j][b];
      end
      wr_lanes[PORTS*LANE_VALID + j] = station_valid[j];
    end
  end

endmodule
