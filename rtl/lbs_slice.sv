// Tonbridge-LBS slice
module lbs_slice
  import lbs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Ingress ports
  input  logic                 ig0_valid,
  output logic                 ig0_ready,
  input  logic                 ig0_last,
  input  logic [DATA_BITS-1:0] ig0_data,
  input  logic [SIDE_BITS-1:0] ig0_side,
  input  logic                 ig1_valid,
  output logic                 ig1_ready,
  input  logic                 ig1_last,
  input  logic [DATA_BITS-1:0] ig1_data,
  input  logic [SIDE_BITS-1:0] ig1_side,
  input  logic                 ig2_valid,
  output logic                 ig2_ready,
  input  logic                 ig2_last,
  input  logic [DATA_BITS-1:0] ig2_data,
  input  logic [SIDE_BITS-1:0] ig2_side,
  input  logic                 ig3_valid,
  output logic                 ig3_ready,
  input  logic                 ig3_last,
  input  logic [DATA_BITS-1:0] ig3_data,
  input  logic [SIDE_BITS-1:0] ig3_side,

  // Egress ports
  output logic                 eg0_valid,
  input  logic                 eg0_ready,
  output logic                 eg0_last,
  output logic                 eg0_err,
  output logic [DATA_BITS-1:0] eg0_data,
  output logic [SIDE_BITS-1:0] eg0_side,
  output logic                 eg0_config,
  output logic                 eg1_valid,
  input  logic                 eg1_ready,
  output logic                 eg1_last,
  output logic                 eg1_err,
  output logic [DATA_BITS-1:0] eg1_data,
  output logic [SIDE_BITS-1:0] eg1_side,
  output logic                 eg2_valid,
  input  logic                 eg2_ready,
  output logic                 eg2_last,
  output logic                 eg2_err,
  output logic [DATA_BITS-1:0] eg2_data,
  output logic [SIDE_BITS-1:0] eg2_side,
  output logic                 eg3_valid,
  input  logic                 eg3_ready,
  output logic                 eg3_last,
  output logic                 eg3_err,
  output logic [DATA_BITS-1:0] eg3_data,
  output logic [SIDE_BITS-1:0] eg3_side,

  // Descriptor bus
  input  logic [511:0]         desc_in,
  output logic [511:0]         desc_out,

  // Scan
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  localparam int WIDE = PORTS * LANE_BITS;
  localparam int NARROW = (PORTS - 1) * LANE_BITS;
  localparam int OCC_WIDTH = PORTS * OCC_BITS;

  // Reset stages: the west stage stops the ports, the second drives every partition
  logic reset_stage1;
  logic reset_stage2;

  lbs_station #(.WIDTH(1)) u_reset_stage1 (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_stage1)
  );

  lbs_station #(.WIDTH(1)) u_reset_stage2 (
    .clk (clk),
    .d   (reset_stage1),
    .q   (reset_stage2)
  );

  // Ingress ports
  logic [PORTS*OCC_WIDTH-1:0] occupancy;
  logic [OCC_BITS-1:0]        queue_limit_next;
  logic [PORTS-1:0]           credit_valid;
  logic [2*PORTS-1:0]         credit_port;
  logic [PORTS-1:0]           credit_valid_station;
  logic [2*PORTS-1:0]         credit_port_station;
  logic [WIDE-1:0]            ingress_lanes;
  logic                       request_valid;
  logic [63:0]                request_data;
  logic                       request_ready;
  logic [PORTS-1:0]           event_cell_in;
  logic [PORTS-1:0]           event_framing;
  logic [PORTS-1:1]           request_valid_unused;
  logic [64*(PORTS-1)-1:0]    request_data_unused;

  lbs_ingress #(.PORT(0)) u_ingress0 (
    .clk              (clk),
    .rst_n            (reset_stage2),
    .port_enable      (reset_stage1),
    .scan_en          (scan_en),
    .ig_valid         (ig0_valid),
    .ig_ready         (ig0_ready),
    .ig_last          (ig0_last),
    .ig_data          (ig0_data),
    .ig_side          (ig0_side),
    .occupancy        (occupancy),
    .queue_limit_next (queue_limit_next),
    .credit_valid     (credit_valid_station),
    .credit_port      (credit_port_station),
    .lane             (ingress_lanes[0*LANE_BITS +: LANE_BITS]),
    .request_valid    (request_valid),
    .request_data     (request_data),
    .request_ready    (request_ready),
    .event_cell       (event_cell_in[0]),
    .event_framing    (event_framing[0])
  );

  // Configuration cells are taken on port 0 alone
  lbs_ingress #(.PORT(1)) u_ingress1 (
    .clk              (clk),
    .rst_n            (reset_stage2),
    .port_enable      (reset_stage1),
    .scan_en          (scan_en),
    .ig_valid         (ig1_valid),
    .ig_ready         (ig1_ready),
    .ig_last          (ig1_last),
    .ig_data          (ig1_data),
    .ig_side          (ig1_side),
    .occupancy        (occupancy),
    .queue_limit_next (queue_limit_next),
    .credit_valid     (credit_valid_station),
    .credit_port      (credit_port_station),
    .lane             (ingress_lanes[1*LANE_BITS +: LANE_BITS]),
    .request_valid    (request_valid_unused[1]),
    .request_data     (request_data_unused[0*64 +: 64]),
    .request_ready    (1'b0),
    .event_cell       (event_cell_in[1]),
    .event_framing    (event_framing[1])
  );

  lbs_ingress #(.PORT(2)) u_ingress2 (
    .clk              (clk),
    .rst_n            (reset_stage2),
    .port_enable      (reset_stage1),
    .scan_en          (scan_en),
    .ig_valid         (ig2_valid),
    .ig_ready         (ig2_ready),
    .ig_last          (ig2_last),
    .ig_data          (ig2_data),
    .ig_side          (ig2_side),
    .occupancy        (occupancy),
    .queue_limit_next (queue_limit_next),
    .credit_valid     (credit_valid_station),
    .credit_port      (credit_port_station),
    .lane             (ingress_lanes[2*LANE_BITS +: LANE_BITS]),
    .request_valid    (request_valid_unused[2]),
    .request_data     (request_data_unused[1*64 +: 64]),
    .request_ready    (1'b0),
    .event_cell       (event_cell_in[2]),
    .event_framing    (event_framing[2])
  );

  lbs_ingress #(.PORT(3)) u_ingress3 (
    .clk              (clk),
    .rst_n            (reset_stage2),
    .port_enable      (reset_stage1),
    .scan_en          (scan_en),
    .ig_valid         (ig3_valid),
    .ig_ready         (ig3_ready),
    .ig_last          (ig3_last),
    .ig_data          (ig3_data),
    .ig_side          (ig3_side),
    .occupancy        (occupancy),
    .queue_limit_next (queue_limit_next),
    .credit_valid     (credit_valid_station),
    .credit_port      (credit_port_station),
    .lane             (ingress_lanes[3*LANE_BITS +: LANE_BITS]),
    .request_valid    (request_valid_unused[3]),
    .request_data     (request_data_unused[2*64 +: 64]),
    .request_ready    (1'b0),
    .event_cell       (event_cell_in[3]),
    .event_framing    (event_framing[3])
  );

  // First crossbar and west station
  logic [WIDE-1:0] wr_west;

  lbs_xbar_in u_xbar_in (
    .clk      (clk),
    .rst_n    (reset_stage2),
    .scan_en  (scan_en),
    .ports    (ingress_lanes),
    .wr_lanes (wr_west)
  );

  // Tile chain
  //
  // The write lanes shift down by one at each tile, so lane j of the west station reaches tile j as its lane 0. A tile passes
  // three lanes on, so lane 3 of tiles 1 to 3 is tied low. The read lanes shift the same way: tile 0 starts with nothing,
  // each tile adds its own read data as lane 3, and lane k of tile 3's rd_out carries tile k's data.
  logic [WIDE-1:0]   wr_in [PORTS];
  logic [NARROW-1:0] wr_out [PORTS];
  logic [NARROW-1:0] rd_in [PORTS];
  logic [WIDE-1:0]   rd_out [PORTS];

  assign wr_in[0] = wr_west;
  assign rd_in[0] = '0;

  for (genvar k = 1; k < PORTS; k++) begin : g_chain
    for (genvar b = 0; b < LANE_BITS; b++) begin : g_bit
      assign wr_in[k][PORTS*b +: PORTS] = {1'b0, wr_out[k-1][(PORTS-1)*b +: PORTS-1]};
      assign rd_in[k][(PORTS-1)*b +: PORTS-1] = rd_out[k-1][PORTS*b + 1 +: PORTS-1];
    end
  end

  logic [PORTS-1:0] tile_inject_arm;
  logic [PORTS-1:0] tile_inject_disarm;
  logic [PORTS-1:0] tile_inject_pending;
  logic [PORTS-1:0]      tile_inject_double;
  logic [PORTS-1:0][3:0] tile_inject_word;
  logic [PORTS-1:0][6:0] tile_inject_bit;
  logic                  reorder_inject_double;
  logic [3:0]            reorder_inject_word;
  logic [PORTS-1:0] event_corrected;
  logic [PORTS-1:0] event_uncorrected;
  logic [PORTS-1:0] event_fatal;

  lbs_tile u_tile0 (
    .clk               (clk),
    .rst_n             (reset_stage2),
    .tile_id           (2'd0),
    .wr_in             (wr_in[0]),
    .wr_out            (wr_out[0]),
    .rd_in             (rd_in[0]),
    .rd_out            (rd_out[0]),
    .occupancy         (occupancy[0*OCC_WIDTH +: OCC_WIDTH]),
    .inject_arm        (tile_inject_arm[0]),
    .inject_double     (tile_inject_double[0]),
    .inject_disarm     (tile_inject_disarm[0]),
    .inject_word       (tile_inject_word[0]),
    .inject_bit        (tile_inject_bit[0]),
    .inject_pending    (tile_inject_pending[0]),
    .event_corrected   (event_corrected[0]),
    .event_uncorrected (event_uncorrected[0]),
    .event_fatal       (event_fatal[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0])
  );

  lbs_tile u_tile1 (
    .clk               (clk),
    .rst_n             (reset_stage2),
    .tile_id           (2'd1),
    .wr_in             (wr_in[1]),
    .wr_out            (wr_out[1]),
    .rd_in             (rd_in[1]),
    .rd_out            (rd_out[1]),
    .occupancy         (occupancy[1*OCC_WIDTH +: OCC_WIDTH]),
    .inject_arm        (tile_inject_arm[1]),
    .inject_double     (tile_inject_double[1]),
    .inject_disarm     (tile_inject_disarm[1]),
    .inject_word       (tile_inject_word[1]),
    .inject_bit        (tile_inject_bit[1]),
    .inject_pending    (tile_inject_pending[1]),
    .event_corrected   (event_corrected[1]),
    .event_uncorrected (event_uncorrected[1]),
    .event_fatal       (event_fatal[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2])
  );

  lbs_tile u_tile2 (
    .clk               (clk),
    .rst_n             (reset_stage2),
    .tile_id           (2'd2),
    .wr_in             (wr_in[2]),
    .wr_out            (wr_out[2]),
    .rd_in             (rd_in[2]),
    .rd_out            (rd_out[2]),
    .occupancy         (occupancy[2*OCC_WIDTH +: OCC_WIDTH]),
    .inject_arm        (tile_inject_arm[2]),
    .inject_double     (tile_inject_double[2]),
    .inject_disarm     (tile_inject_disarm[2]),
    .inject_word       (tile_inject_word[2]),
    .inject_bit        (tile_inject_bit[2]),
    .inject_pending    (tile_inject_pending[2]),
    .event_corrected   (event_corrected[2]),
    .event_uncorrected (event_uncorrected[2]),
    .event_fatal       (event_fatal[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4])
  );

  lbs_tile u_tile3 (
    .clk               (clk),
    .rst_n             (reset_stage2),
    .tile_id           (2'd3),
    .wr_in             (wr_in[3]),
    .wr_out            (wr_out[3]),
    .rd_in             (rd_in[3]),
    .rd_out            (rd_out[3]),
    .occupancy         (occupancy[3*OCC_WIDTH +: OCC_WIDTH]),
    .inject_arm        (tile_inject_arm[3]),
    .inject_double     (tile_inject_double[3]),
    .inject_disarm     (tile_inject_disarm[3]),
    .inject_word       (tile_inject_word[3]),
    .inject_bit        (tile_inject_bit[3]),
    .inject_pending    (tile_inject_pending[3]),
    .event_corrected   (event_corrected[3]),
    .event_uncorrected (event_uncorrected[3]),
    .event_fatal       (event_fatal[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6])
  );

  // Second crossbar
  logic [WIDE-1:0] rx;

  lbs_xbar_out u_xbar_out (
    .clk      (clk),
    .rst_n    (reset_stage2),
    .rd_lanes (rd_out[PORTS-1]),
    .rx       (rx)
  );

  // Reorder unit
  logic [PORTS-1:0]           reorder_valid;
  logic [PORTS-1:0]           reorder_ready;
  logic [PORTS-1:0]           reorder_last;
  logic [PORTS-1:0]           reorder_err;
  logic [PORTS*DATA_BITS-1:0] reorder_data;
  logic [PORTS*SIDE_BITS-1:0] reorder_side;
  logic [PORTS-1:0]           reorder_inject_arm;
  logic [PORTS-1:0]           reorder_inject_disarm;
  logic [PORTS-1:0]           reorder_inject_pending;
  logic [PORTS-1:0]           event_parity;

  lbs_reorder u_reorder (
    .clk            (clk),
    .rst_n          (reset_stage2),
    .rx             (rx),
    .eg_valid       (reorder_valid),
    .eg_ready       (reorder_ready),
    .eg_last        (reorder_last),
    .eg_err         (reorder_err),
    .eg_data        (reorder_data),
    .eg_side        (reorder_side),
    .credit_valid   (credit_valid),
    .credit_port    (credit_port),
    .inject_arm     (reorder_inject_arm),
    .inject_disarm  (reorder_inject_disarm),
    .inject_word    (reorder_inject_word),
    .inject_double  (reorder_inject_double),
    .inject_pending (reorder_inject_pending),
    .event_parity   (event_parity),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  // Credit station in the south strip, cleared with the units
  lbs_event_station #(.WIDTH(3 * PORTS)) u_credit_station (
    .clk   (clk),
    .rst_n (reset_stage2),
    .d     ({credit_port, credit_valid}),
    .q     ({credit_port_station, credit_valid_station})
  );

  // Egress ports 1 to 3
  assign eg1_valid = reorder_valid[1];
  assign eg1_last = reorder_last[1];
  assign eg1_err = reorder_err[1];
  assign eg1_data = reorder_data[1*DATA_BITS +: DATA_BITS];
  assign eg1_side = reorder_side[1*SIDE_BITS +: SIDE_BITS];
  assign eg2_valid = reorder_valid[2];
  assign eg2_last = reorder_last[2];
  assign eg2_err = reorder_err[2];
  assign eg2_data = reorder_data[2*DATA_BITS +: DATA_BITS];
  assign eg2_side = reorder_side[2*SIDE_BITS +: SIDE_BITS];
  assign eg3_valid = reorder_valid[3];
  assign eg3_last = reorder_last[3];
  assign eg3_err = reorder_err[3];
  assign eg3_data = reorder_data[3*DATA_BITS +: DATA_BITS];
  assign eg3_side = reorder_side[3*SIDE_BITS +: SIDE_BITS];
  assign reorder_ready[3:1] = {eg3_ready, eg2_ready, eg1_ready};

  // Register cells sent on ports 1 to 3 at the east edge, cleared with the units
  logic [PORTS-1:0] event_cell_out;

  lbs_event_station #(.WIDTH(PORTS - 1)) u_egress_station (
    .clk   (clk),
    .rst_n (reset_stage2),
    .d     (reorder_valid[3:1] & reorder_ready[3:1] & reorder_last[3:1]),
    .q     (event_cell_out[3:1])
  );

  // Egress port 0 with configuration responses
  logic        response_valid;
  logic [71:0] response_data;
  logic        response_credit;

  lbs_egress_merge u_egress_merge (
    .clk             (clk),
    .rst_n           (reset_stage2),
    .in_valid        (reorder_valid[0]),
    .in_ready        (reorder_ready[0]),
    .in_last         (reorder_last[0]),
    .in_err          (reorder_err[0]),
    .in_data         (reorder_data[0*DATA_BITS +: DATA_BITS]),
    .in_side         (reorder_side[0*SIDE_BITS +: SIDE_BITS]),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_credit (response_credit),
    .eg_valid        (eg0_valid),
    .eg_ready        (eg0_ready),
    .eg_last         (eg0_last),
    .eg_err          (eg0_err),
    .eg_data         (eg0_data),
    .eg_side         (eg0_side),
    .eg_config       (eg0_config),
    .event_cell      (event_cell_out[0])
  );

  // Configuration unit
  lbs_config u_config (
    .clk                    (clk),
    .rst_n                  (reset_stage2),
    .scan_en                (scan_en),
    .request_valid          (request_valid),
    .request_data           (request_data),
    .request_ready          (request_ready),
    .response_valid         (response_valid),
    .response_data          (response_data),
    .response_credit        (response_credit),
    .queue_limit            (),
    .queue_limit_next       (queue_limit_next),
    .tile_inject_arm        (tile_inject_arm),
    .tile_inject_disarm     (tile_inject_disarm),
    .tile_inject_pending    (tile_inject_pending),
    .reorder_inject_arm     (reorder_inject_arm),
    .reorder_inject_disarm  (reorder_inject_disarm),
    .reorder_inject_pending (reorder_inject_pending),
    .tile_inject_double     (tile_inject_double),
    .tile_inject_word       (tile_inject_word),
    .tile_inject_bit        (tile_inject_bit),
    .reorder_inject_double  (reorder_inject_double),
    .reorder_inject_word    (reorder_inject_word),
    .event_corrected        (event_corrected),
    .event_uncorrected      (event_uncorrected),
    .event_fatal            (event_fatal),
    .event_parity           (event_parity),
    .event_framing          (event_framing),
    .event_cell_in          (event_cell_in),
    .event_cell_out         (event_cell_out)
  );

  // Descriptor bus stages, north and south strips
  logic [511:0] desc_middle;

  pp_desc_stage u_desc_stage1 (
    .clk (clk),
    .d   (desc_in),
    .q   (desc_middle)
  );

  pp_desc_stage u_desc_stage2 (
    .clk (clk),
    .d   (desc_middle),
    .q   (desc_out)
  );

  // Chains 12 to 15 belong to the top and are stitched by the flow
  assign scan_out[15:12] = '0;

  logic unused_ports;

  assign unused_ports = ^{scan_in[15:12], wr_out[PORTS-1], request_valid_unused, request_data_unused};

endmodule
