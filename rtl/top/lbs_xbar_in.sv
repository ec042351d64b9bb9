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
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = (LANE_BITS + GROUPS - 1) / GROUPS;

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

  // Register the rotation a cycle ahead, one copy per station and bit group
  //
  // In the cycle after every edge the station input stands in the slot after the current one, except out of reset,
  // where it stands in slot 0. Each copy drives about 72 select inputs beside its own part of tile 0's west edge. The
  // copies are equal, so keep stops synthesis from merging them. The array is packed because synthesis turns an
  // unpacked one into a memory and drops the attribute.
  logic [GROUPS-1:0][PORTS-1:0][PORTS-1:0] route;
  logic [1:0]                              next_slot;

  assign next_slot = reset_n ? slot + 2'd1 : 2'd0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar j = 0; j < PORTS; j++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        for (int p = 0; p < PORTS; p++) begin
          route[g][j][p] <= (2'(j) - 2'(p) == next_slot);
        end
      end
    end
  end

  // Rotate so that in slot t, tile j takes port (j - t) mod 4
  logic [LANE_BITS-1:0] tile_lane [PORTS];

  for (genvar j = 0; j < PORTS; j++) begin : g_rotate
    for (genvar b = 0; b < LANE_BITS; b++) begin : g_bit
      logic [PORTS-1:0] column;

      for (genvar p = 0; p < PORTS; p++) begin : g_port
        assign column[p] = ports[p*LANE_BITS + b];
      end

      assign tile_lane[j][b] = |(route[b / GROUP_BITS][j] & column);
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

  logic unused_phase;

  assign unused_phase = phase;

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
