// Tile four-state reset check

module tb_lbs_tile_reset;
  import lbs_pkg::*;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [4*LANE_BITS-1:0]    wr_in = '0;
  logic [3*LANE_BITS-1:0]    rd_in = '0;
  wire  [3*LANE_BITS-1:0]    wr_out;
  wire  [4*LANE_BITS-1:0]    rd_out;
  wire  [PORTS*OCC_BITS-1:0] occupancy;
  wire                       inject_pending;
  wire                       event_corrected;
  wire                       event_uncorrected;
  wire                       event_fatal;
  wire  [1:0]                scan_out;
  integer                    unknown = 0;

  lbs_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_id           (2'd2),
    .wr_in             (wr_in),
    .wr_out            (wr_out),
    .rd_in             (rd_in),
    .rd_out            (rd_out),
    .occupancy         (occupancy),
    .inject_arm        (1'b0),
    .inject_double     (1'b0),
    .inject_disarm     (1'b0),
    .inject_word       (4'd0),
    .inject_bit        (7'd0),
    .inject_pending    (inject_pending),
    .event_corrected   (event_corrected),
    .event_uncorrected (event_uncorrected),
    .event_fatal       (event_fatal),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  always #5 clk = ~clk;

  // Check one control output
  task check_known(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown = unknown + 1;
      $display("ERROR %0t: %s is %b", $time, name, value);
    end
  endtask

  initial begin
    $display("reset for three cycles, then idle");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    repeat (40) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < PORTS * OCC_BITS; bit_index++) begin
        check_known("occupancy", occupancy[bit_index]);
      end
      check_known("read lane valid", rd_out[4 * LANE_VALID + 3]);
      check_known("inject_pending", inject_pending);
      check_known("event_corrected", event_corrected);
      check_known("event_uncorrected", event_uncorrected);
      check_known("event_fatal", event_fatal);
      check_known("scan_out[0]", scan_out[0]);
      check_known("scan_out[1]", scan_out[1]);
    end
    if (unknown != 0) begin
      $fatal(1, "FAIL: %0d unknown control outputs", unknown);
    end
    $display("PASS: control outputs known after reset");
    $finish;
  end

endmodule
