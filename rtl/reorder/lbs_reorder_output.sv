// Reorder output
module lbs_reorder_output
  import lbs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phase,
  input  logic                 scan_en,
  input  logic [LANE_BITS-1:0] lane,
  output logic                 eg_valid,
  input  logic                 eg_ready,
  output logic                 eg_last,
  output logic                 eg_err,
  output logic [DATA_BITS-1:0] eg_data,
  output logic [SIDE_BITS-1:0] eg_side,
  output logic                 credit_valid,
  output logic [1:0]           credit_port,
  input  logic                 inject_arm,
  input  logic                 inject_disarm,
  input  logic [3:0]           inject_word,
  input  logic                 inject_double,
  output logic                 inject_pending,
  output logic                 event_parity
);

  logic                                    write_valid;
  logic [DATA_BITS-1:0]                    first_data;
  logic [SIDE_BITS-1:0]                    first_side;
  logic [DATA_BITS-1:0]                    second_data;
  logic [1:0]                              write_port;
  logic [SEQ_BITS-1:0]                     write_sequence;
  logic [REORDER_SLOT_BITS-1:0]            write_slot;
  logic                                    write_tile_err;
  logic [REORDER_PARITY_BITS-1:0]          write_parity;
  logic [REORDER_PARITY_BITS-1:0]          inject_mask;

  logic [PORTS-1:0]                        head_present;
  logic [PORTS-1:0][REORDER_SLOT_BITS-1:0] head_slot;
  logic [PORTS-1:0]                        head_lap;
  logic                                    room;
  logic [1:0]                              grant_port;
  logic                                    read_enable;
  logic [REORDER_ADDRESS_BITS-1:0]         read_address;
  logic                                    release_valid;
  logic [1:0]                              release_port;
  logic [REORDER_SLOT_BITS-1:0]            release_slot;
  logic [3:0]                              release_side;
  logic [REORDER_PARITY_BITS-1:0]          release_parity;
  logic                                    release_tile_err;

  logic                                    ram_enable;
  logic [REORDER_ADDRESS_BITS-1:0]         ram_address;
  logic [DATA_BITS-1:0]                    ram_a_data;
  logic [DATA_BITS-1:0]                    ram_b_data;
  logic [REORDER_RAM_SIDE_BITS-1:0]        ram_c_data;
  logic [SIDE_BITS-1:0]                    cell_side;
  logic [REORDER_PARITY_BITS-1:0]          check_parity;
  logic                                    parity_error;
  logic                                    cell_err;

  // Register both beats of an arriving cell
  lbs_reorder_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase           (phase),
    .scan_en         (scan_en),
    .lane            (lane),
    .write_valid     (write_valid),
    .first_data      (first_data),
    .first_side      (first_side),
    .second_data     (second_data),
    .source          (write_port),
    .sequence_number (write_sequence),
    .slot            (write_slot),
    .tile_err        (write_tile_err)
  );

  // Compute parity on the way in
  lbs_reorder_parity u_write_parity (
    .data   ({second_data, first_data}),
    .side   (first_side),
    .parity (write_parity)
  );

  lbs_reorder_inject u_inject (
    .clk     (clk),
    .rst_n   (rst_n),
    .arm     (inject_arm),
    .disarm  (inject_disarm),
    .word    (inject_word),
    .double  (inject_double),
    .consume (write_valid),
    .pending (inject_pending),
    .mask    (inject_mask)
  );

  // Hold valid, parity, error flag and the top sideband bits
  lbs_reorder_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_port     (write_port),
    .write_slot     (write_slot),
    .write_side     (first_side[SIDE_BITS-1:REORDER_RAM_SIDE_BITS]),
    .write_parity   (write_parity ^ inject_mask),
    .write_err      (write_tile_err),
    .grant_port     (grant_port),
    .release_valid  (release_valid),
    .release_port   (release_port),
    .release_slot   (release_slot),
    .release_side   (release_side),
    .release_parity (release_parity),
    .release_err    (release_tile_err),
    .head_slot      (head_slot),
    .head_present   (head_present)
  );

  // Choose the next cell to release
  lbs_reorder_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase         (phase),
    .room          (room),
    .head_present  (head_present),
    .head_slot     (head_slot),
    .head_lap      (head_lap),
    .grant_port    (grant_port),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .release_valid (release_valid),
    .release_port  (release_port),
    .release_slot  (release_slot)
  );

  // Write in the first cycle of a slot, read in the second
  assign ram_enable = write_valid || read_enable;
  assign ram_address = write_valid ? {write_port, write_slot} : read_address;

  lbs_sram_64x256 u_ram_a (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (write_valid),
    .address      (ram_address),
    .write_data   (first_data),
    .read_data    (ram_a_data)
  );

  lbs_sram_64x256 u_ram_b (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (write_valid),
    .address      (ram_address),
    .write_data   (second_data),
    .read_data    (ram_b_data)
  );

  lbs_sram_64x28 u_ram_c (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (write_valid),
    .address      (ram_address),
    .write_data   (first_side[REORDER_RAM_SIDE_BITS-1:0]),
    .read_data    (ram_c_data)
  );

  // Check the released cell
  assign cell_side = {release_side, ram_c_data};

  lbs_reorder_parity u_check_parity (
    .data   ({ram_b_data, ram_a_data}),
    .side   (cell_side),
    .parity (check_parity)
  );

  assign parity_error = |(check_parity ^ release_parity);
  assign cell_err = release_tile_err || parity_error;

  // Buffer the cell for the egress link
  lbs_reorder_egress u_egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (release_valid),
    .in_first  (ram_a_data),
    .in_second (ram_b_data),
    .in_side   (cell_side),
    .in_err    (cell_err),
    .room      (room),
    .eg_valid  (eg_valid),
    .eg_ready  (eg_ready),
    .eg_last   (eg_last),
    .eg_err    (eg_err),
    .eg_data   (eg_data),
    .eg_side   (eg_side)
  );

  // Return the credit and count parity errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_valid <= 1'b0;
      credit_port <= '0;
      event_parity <= 1'b0;
    end else begin
      credit_valid <= release_valid;
      credit_port <= release_port;
      event_parity <= release_valid && parity_error;
    end
  end

`ifndef SYNTHESIS
  // Check that the arriving cell lies in its flow's window
  logic [SEQ_BITS-1:0] expected_sequence;
  logic [SEQ_BITS-1:0] sequence_distance;

  assign expected_sequence = head_lap[write_port] ? SEQ_BITS'(WINDOW) + SEQ_BITS'(head_slot[write_port])
                                                  : SEQ_BITS'(head_slot[write_port]);
  assign sequence_distance = (write_sequence >= expected_sequence) ? write_sequence - expected_sequence
                                                                   : write_sequence + SEQ_BITS'(2 * WINDOW) - expected_sequence;

  always @(posedge clk) begin
    if (rst_n && write_valid) begin
      assert (sequence_distance < SEQ_BITS'(WINDOW))
        else $error("reorder output: input %0d sequence %0d outside the window at %0d", write_port, write_sequence, expected_sequence);
    end
    if (rst_n) begin
      assert (!(write_valid && read_enable))
        else $error("reorder output: write and read in one cycle");
    end
  end
`endif

endmodule
