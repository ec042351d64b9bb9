// Intermediate tile
module lbs_tile
  import lbs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    tile_id,
  input  logic [4*LANE_BITS-1:0]        wr_in,
  output logic [3*LANE_BITS-1:0]        wr_out,
  input  logic [3*LANE_BITS-1:0]        rd_in,
  output logic [4*LANE_BITS-1:0]        rd_out,
  output logic [PORTS*OCC_BITS-1:0]     occupancy,
  input  logic                          inject_arm,
  input  logic                          inject_double,
  input  logic                          inject_disarm,
  input  logic [3:0]                    inject_word,
  input  logic [6:0]                    inject_bit,
  output logic                          inject_pending,
  output logic                          event_corrected,
  output logic                          event_uncorrected,
  output logic                          event_fatal,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                    scan_out
);

  logic                           reset_n;
  logic [LANE_BITS-1:0]           write_lane;
  logic [LANE_BITS-1:0]           read_lane;
  logic                           phase;
  logic                           cell_valid;
  logic [511:0]                   cell_data;
  logic [SIDE_BITS-1:0]           cell_side;
  logic [META_BITS-1:0]           cell_stamp;
  logic [PORTS-1:0][5:0]          head;
  logic [PORTS-1:0][5:0]          tail;
  logic [PORTS-1:0]               empty;
  logic [PORTS-1:0][OCC_BITS-1:0] count;
  logic                           sram_enable;
  logic                           sram_write;
  logic [7:0]                     sram_address;
  logic [PORTS-1:0]               push;
  logic [PORTS-1:0]               pop;
  logic                           write_fire;
  logic                           read_fire;
  logic [TILE_USED_BITS-1:0]      damage;
  logic [TILE_WORD_BITS-1:0]      write_word;
  logic [TILE_WORD_BITS-1:0]      read_word;

  // Register the reset once more
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Split the lane buses, passing the other tiles' lanes straight through
  for (genvar b = 0; b < LANE_BITS; b++) begin : g_lane_bit
    assign write_lane[b] = wr_in[4 * b];
    for (genvar l = 0; l < 3; l++) begin : g_through
      assign wr_out[3 * b + l] = wr_in[4 * b + l + 1];
      assign rd_out[4 * b + l] = rd_in[3 * b + l];
    end
    assign rd_out[4 * b + 3] = read_lane[b];
  end

  // Write side
  lbs_tile_input u_input (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .phase   (phase),
    .lane    (write_lane),
    .valid   (cell_valid),
    .data    (cell_data),
    .side    (cell_side),
    .stamp   (cell_stamp)
  );

  lbs_tile_inject u_inject (
    .clk        (clk),
    .reset_n    (reset_n),
    .arm        (inject_arm),
    .disarm     (inject_disarm),
    .double_bit (inject_double),
    .word       (inject_word),
    .bit_index  (inject_bit),
    .apply      (write_fire),
    .pending    (inject_pending),
    .damage     (damage)
  );

  lbs_tile_encoder u_encoder (
    .data   (cell_data),
    .side   (cell_side),
    .stamp  (cell_stamp),
    .damage (damage),
    .word   (write_word)
  );

  // Queues and SRAM port
  lbs_tile_schedule u_schedule (
    .clk          (clk),
    .reset_n      (reset_n),
    .tile_id      (tile_id),
    .cell_valid   (cell_valid),
    .cell_queue   (cell_side[1:0]),
    .head         (head),
    .tail         (tail),
    .empty        (empty),
    .phase        (phase),
    .sram_enable  (sram_enable),
    .sram_write   (sram_write),
    .sram_address (sram_address),
    .push         (push),
    .pop          (pop)
  );

  assign write_fire = sram_enable && sram_write;
  assign read_fire = sram_enable && !sram_write;

  lbs_tile_voq u_voq (
    .clk         (clk),
    .reset_n     (reset_n),
    .push        (push),
    .pop         (pop),
    .head        (head),
    .tail        (tail),
    .empty       (empty),
    .occupancy   (count)
  );

  assign occupancy = count;

  lbs_tile_memory u_memory (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_word),
    .read_data  (read_word)
  );

  // Read side
  lbs_tile_read u_read (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .read_issued       (read_fire),
    .read_data         (read_word),
    .lane              (read_lane),
    .event_corrected   (event_corrected),
    .event_uncorrected (event_uncorrected),
    .event_fatal       (event_fatal)
  );

  // Leave the scan chains to the flow
  assign scan_out = '0;

endmodule
