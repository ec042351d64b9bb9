// Tile read pipeline
module lbs_tile_read
  import lbs_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      phase,
  input  logic                      read_issued,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_WORD_BITS-1:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_BITS-1:0]      lane,
  output logic                      event_corrected,
  output logic                      event_uncorrected,
  output logic                      event_fatal
);

  localparam int BEAT_CODE_BITS = 4 * CODE72_BITS;

  logic                      read_due;
  logic                      loaded;
  logic                      high_clk;
  logic                      low_clk;
  logic                      lane_clk;
  logic [BEAT_CODE_BITS-1:0] low_code;
  logic [BEAT_CODE_BITS-1:0] high_code;
  logic [TILE_USED_BITS-1:BEAT_CODE_BITS] upper;
  logic [DATA_BITS-1:0]      data;
  logic                      data_corrected;
  logic                      data_uncorrectable;
  logic [SIDE_BITS-1:0]      side;
  logic                      side_corrected;
  logic                      side_uncorrectable;
  logic [META_BITS-1:0]      stamp;
  logic                      meta_corrected;
  logic                      meta_error;
  logic                      meta_fatal;
  logic                      first_corrected;
  logic                      first_uncorrectable;
  logic                      cell_corrected;
  logic                      cell_error;
  logic [SIDE_BITS-1:0]      field;
  logic [LANE_VALID-1:0]     payload;
  logic                      valid;

  // Track the read through the SRAM and the read register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_due <= 1'b0;
      loaded <= 1'b0;
    end else begin
      read_due <= read_issued;
      if (!phase) begin
        loaded <= read_due;
      end
    end
  end

  // Register the SRAM word
  lbs_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (read_due),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    upper <= read_data[TILE_USED_BITS-1:BEAT_CODE_BITS];
  end

  assign high_code = upper[BEAT_CODE_BITS +: BEAT_CODE_BITS];

  // Move the high data words down after the first beat, so the decoders see one fixed slice
  lbs_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (read_due || (phase && loaded)),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (read_due) begin
      low_code <= read_data[BEAT_CODE_BITS-1:0];
    end else begin
      low_code <= high_code;
    end
  end

  lbs_tile_decoder u_decoder (
    .data_code          (low_code),
    .side_code          (upper[TILE_SIDE_LSB +: CODE39_BITS]),
    .meta0_code         (upper[TILE_META0_LSB +: CODE12_BITS]),
    .meta1_code         (upper[TILE_META1_LSB +: CODE12_BITS]),
    .data               (data),
    .data_corrected     (data_corrected),
    .data_uncorrectable (data_uncorrectable),
    .side               (side),
    .side_corrected     (side_corrected),
    .side_uncorrectable (side_uncorrectable),
    .stamp              (stamp),
    .meta_corrected     (meta_corrected),
    .meta_error         (meta_error),
    .meta_fatal         (meta_fatal)
  );

  // Keep the first beat's findings for the second
  always_ff @(posedge clk) begin
    if (phase) begin
      first_corrected <= data_corrected || side_corrected || meta_corrected;
      first_uncorrectable <= data_uncorrectable || side_uncorrectable || meta_error;
    end
  end

  assign cell_corrected = first_corrected || data_corrected;
  assign cell_error = first_uncorrectable || data_uncorrectable;

  // Put the sideband on the first beat and the stamp on the second
  always_comb begin
    if (phase) begin
      field = side;
    end else begin
      field = '0;
      field[META_BITS-1:0] = stamp;
      field[STAMP_ERR] = cell_error;
    end
  end

  // Drive the read lane
  lbs_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (loaded),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    payload <= {field, data};
  end

  // Drop a cell whose metadata copies are both lost
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else if (phase) begin
      valid <= loaded && !meta_fatal;
    end
  end

  assign lane = {valid, payload};

  // Count each cell once, with its second beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_corrected <= 1'b0;
      event_uncorrected <= 1'b0;
      event_fatal <= 1'b0;
    end else begin
      event_corrected <= !phase && loaded && !meta_fatal && cell_corrected;
      event_uncorrected <= !phase && loaded && !meta_fatal && cell_error;
      event_fatal <= !phase && loaded && meta_fatal;
    end
  end

endmodule
