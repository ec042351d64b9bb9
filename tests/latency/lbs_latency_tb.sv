// Latency testbench of lbs_slice
`timescale 1ns/1ps

module lbs_latency_tb;
  import lbs_pkg::*;

  localparam int SETTLE_CYCLES = 120;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // Ports as arrays
  logic [PORTS-1:0]     ig_valid = '0;
  logic [PORTS-1:0]     ig_ready;
  logic [PORTS-1:0]     ig_last = '0;
  logic [DATA_BITS-1:0] ig_data [PORTS];
  logic [SIDE_BITS-1:0] ig_side [PORTS];
  logic [PORTS-1:0]     eg_valid;
  logic [PORTS-1:0]     eg_ready = '1;
  logic [PORTS-1:0]     eg_last;
  logic [PORTS-1:0]     eg_err;
  logic [DATA_BITS-1:0] eg_data [PORTS];
  logic [SIDE_BITS-1:0] eg_side [PORTS];
  logic                 eg0_config;
  logic [511:0]         desc_in = '0;
  logic [511:0]         desc_out;
  logic [15:0]          scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      ig_data[p] = '0;
      ig_side[p] = '0;
    end
  end

  lbs_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ig0_valid  (ig_valid[0]),
    .ig0_ready  (ig_ready[0]),
    .ig0_last   (ig_last[0]),
    .ig0_data   (ig_data[0]),
    .ig0_side   (ig_side[0]),
    .ig1_valid  (ig_valid[1]),
    .ig1_ready  (ig_ready[1]),
    .ig1_last   (ig_last[1]),
    .ig1_data   (ig_data[1]),
    .ig1_side   (ig_side[1]),
    .ig2_valid  (ig_valid[2]),
    .ig2_ready  (ig_ready[2]),
    .ig2_last   (ig_last[2]),
    .ig2_data   (ig_data[2]),
    .ig2_side   (ig_side[2]),
    .ig3_valid  (ig_valid[3]),
    .ig3_ready  (ig_ready[3]),
    .ig3_last   (ig_last[3]),
    .ig3_data   (ig_data[3]),
    .ig3_side   (ig_side[3]),
    .eg0_valid  (eg_valid[0]),
    .eg0_ready  (eg_ready[0]),
    .eg0_last   (eg_last[0]),
    .eg0_err    (eg_err[0]),
    .eg0_data   (eg_data[0]),
    .eg0_side   (eg_side[0]),
    .eg0_config (eg0_config),
    .eg1_valid  (eg_valid[1]),
    .eg1_ready  (eg_ready[1]),
    .eg1_last   (eg_last[1]),
    .eg1_err    (eg_err[1]),
    .eg1_data   (eg_data[1]),
    .eg1_side   (eg_side[1]),
    .eg2_valid  (eg_valid[2]),
    .eg2_ready  (eg_ready[2]),
    .eg2_last   (eg_last[2]),
    .eg2_err    (eg_err[2]),
    .eg2_data   (eg_data[2]),
    .eg2_side   (eg_side[2]),
    .eg3_valid  (eg_valid[3]),
    .eg3_ready  (eg_ready[3]),
    .eg3_last   (eg_last[3]),
    .eg3_err    (eg_err[3]),
    .eg3_data   (eg_data[3]),
    .eg3_side   (eg_side[3]),
    .desc_in    (desc_in),
    .desc_out   (desc_out),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // Probes
  // The first SRAM of a tile stands for the tile, since its five SRAMs are written and read together.
  logic [PORTS-1:0] tile_write;
  logic [PORTS-1:0] tile_read;
  logic [PORTS-1:0] ram_b_write;
  logic [PORTS-1:0] release_valid;
  // Outstanding-cell counts, by ingress port and output
  logic [SEQ_BITS:0] outstanding [PORTS][PORTS];

`ifdef GATE_LEVEL
  // Map them to the final netlists' macros and registers (tests/latency/gate_level.py writes the file)
  `include "gate_probes.svh"
`else
  // SRAM enables
  assign tile_write[0] = dut.u_tile0.u_memory.g_sram[0].u_sram.chip_enable && dut.u_tile0.u_memory.g_sram[0].u_sram.write_enable;
  assign tile_write[1] = dut.u_tile1.u_memory.g_sram[0].u_sram.chip_enable && dut.u_tile1.u_memory.g_sram[0].u_sram.write_enable;
  assign tile_write[2] = dut.u_tile2.u_memory.g_sram[0].u_sram.chip_enable && dut.u_tile2.u_memory.g_sram[0].u_sram.write_enable;
  assign tile_write[3] = dut.u_tile3.u_memory.g_sram[0].u_sram.chip_enable && dut.u_tile3.u_memory.g_sram[0].u_sram.write_enable;
  assign tile_read[0] = dut.u_tile0.u_memory.g_sram[0].u_sram.chip_enable && !dut.u_tile0.u_memory.g_sram[0].u_sram.write_enable;
  assign tile_read[1] = dut.u_tile1.u_memory.g_sram[0].u_sram.chip_enable && !dut.u_tile1.u_memory.g_sram[0].u_sram.write_enable;
  assign tile_read[2] = dut.u_tile2.u_memory.g_sram[0].u_sram.chip_enable && !dut.u_tile2.u_memory.g_sram[0].u_sram.write_enable;
  assign tile_read[3] = dut.u_tile3.u_memory.g_sram[0].u_sram.chip_enable && !dut.u_tile3.u_memory.g_sram[0].u_sram.write_enable;

  // RAM B and release
  assign ram_b_write[0] = dut.u_reorder.g_output[0].u_output.u_ram_b.chip_enable && dut.u_reorder.g_output[0].u_output.u_ram_b.write_enable;
  assign ram_b_write[1] = dut.u_reorder.g_output[1].u_output.u_ram_b.chip_enable && dut.u_reorder.g_output[1].u_output.u_ram_b.write_enable;
  assign ram_b_write[2] = dut.u_reorder.g_output[2].u_output.u_ram_b.chip_enable && dut.u_reorder.g_output[2].u_output.u_ram_b.write_enable;
  assign ram_b_write[3] = dut.u_reorder.g_output[3].u_output.u_ram_b.chip_enable && dut.u_reorder.g_output[3].u_output.u_ram_b.write_enable;
  assign release_valid[0] = dut.u_reorder.g_output[0].u_output.release_valid;
  assign release_valid[1] = dut.u_reorder.g_output[1].u_output.release_valid;
  assign release_valid[2] = dut.u_reorder.g_output[2].u_output.release_valid;
  assign release_valid[3] = dut.u_reorder.g_output[3].u_output.release_valid;

  // Outstanding-cell counts
  assign outstanding[0][0] = dut.u_ingress0.outstanding[0];
  assign outstanding[0][1] = dut.u_ingress0.outstanding[1];
  assign outstanding[0][2] = dut.u_ingress0.outstanding[2];
  assign outstanding[0][3] = dut.u_ingress0.outstanding[3];
  assign outstanding[1][0] = dut.u_ingress1.outstanding[0];
  assign outstanding[1][1] = dut.u_ingress1.outstanding[1];
  assign outstanding[1][2] = dut.u_ingress1.outstanding[2];
  assign outstanding[1][3] = dut.u_ingress1.outstanding[3];
  assign outstanding[2][0] = dut.u_ingress2.outstanding[0];
  assign outstanding[2][1] = dut.u_ingress2.outstanding[1];
  assign outstanding[2][2] = dut.u_ingress2.outstanding[2];
  assign outstanding[2][3] = dut.u_ingress2.outstanding[3];
  assign outstanding[3][0] = dut.u_ingress3.outstanding[0];
  assign outstanding[3][1] = dut.u_ingress3.outstanding[1];
  assign outstanding[3][2] = dut.u_ingress3.outstanding[2];
  assign outstanding[3][3] = dut.u_ingress3.outstanding[3];
`endif

  // Bounds, from the command line or the specification
  int ingress_bound = 8;
  int read_bound = 10;
  int credit_bound = 5;
  int errors = 0;

  initial begin
    void'($value$plusargs("INGRESS_BOUND=%d", ingress_bound));
    void'($value$plusargs("READ_BOUND=%d", read_bound));
    void'($value$plusargs("CREDIT_BOUND=%d", credit_bound));
  end

  // Record events by the cycle in which they are seen
  int cycle = 0;
  int first_cycle;
  int first_count;
  int write_cycle;
  int write_tile;
  int write_count;
  int read_cycle;
  int read_tile;
  int read_count;
  int ram_b_cycle;
  int ram_b_output;
  int ram_b_count;
  int release_cycle;
  int release_output;
  int release_count;
  int credit_cycle;
  int credit_port;
  int credit_output;
  int credit_count;
  int egress_count;
  int egress_errors;
  int expected_output;
  logic [DATA_BITS-1:0] expected_data;
  logic [SIDE_BITS-1:0] expected_side;
  logic [SEQ_BITS:0] outstanding_before [PORTS][PORTS];

  task automatic clear_events();
    first_count = 0;
    write_count = 0;
    read_count = 0;
    ram_b_count = 0;
    release_count = 0;
    credit_count = 0;
    egress_count = 0;
    egress_errors = 0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int p = 0; p < PORTS; p++) begin
      if (ig_valid[p] && ig_ready[p] && !ig_last[p]) begin
        first_cycle = cycle;
        first_count++;
      end
    end
    for (int k = 0; k < PORTS; k++) begin
      if (tile_write[k]) begin
        write_cycle = cycle;
        write_tile = k;
        write_count++;
      end
      if (tile_read[k]) begin
        read_cycle = cycle;
        read_tile = k;
        read_count++;
      end
    end
    for (int o = 0; o < PORTS; o++) begin
      if (ram_b_write[o]) begin
        ram_b_cycle = cycle;
        ram_b_output = o;
        ram_b_count++;
      end
      if (release_valid[o]) begin
        release_cycle = cycle;
        release_output = o;
        release_count++;
      end
      if (eg_valid[o] && eg_ready[o]) begin
        if (o != expected_output || eg_err[o] || eg_side[o] != expected_side) begin
          egress_errors++;
        end
        if (eg_data[o] != (eg_last[o] ? ~expected_data : expected_data)) begin
          egress_errors++;
        end
        if (eg_last[o]) begin
          egress_count++;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int o = 0; o < PORTS; o++) begin
        if (rst_n && outstanding[p][o] < outstanding_before[p][o]) begin
          credit_cycle = cycle;
          credit_port = p;
          credit_output = o;
          credit_count++;
        end
        outstanding_before[p][o] = outstanding[p][o];
      end
    end
  end

  // Descriptor bus: random words, compared with every delay from 0 to 4
  logic [511:0] desc_history [5];
  int           desc_matches [5];
  int           desc_samples = 0;

  initial begin
    for (int d = 0; d < 5; d++) begin
      desc_history[d] = '0;
      desc_matches[d] = 0;
    end
  end

  always @(negedge clk) begin
    for (int w = 0; w < 16; w++) begin
      desc_in[32*w +: 32] = $urandom;
    end
  end

  always @(posedge clk) begin
    for (int d = 4; d > 0; d--) begin
      desc_history[d] = desc_history[d - 1];
    end
    desc_history[0] = desc_in;
    if (cycle >= 8) begin
      desc_samples++;
      for (int d = 0; d < 5; d++) begin
        if (desc_out == desc_history[d]) begin
          desc_matches[d]++;
        end
      end
    end
  end

  // Send one cell, each beat held until it is taken
  task automatic send_cell(input int port, input int dest, input int tag);
    expected_output = dest;
    expected_data = {8{32'(tag)}};
    expected_side = SIDE_BITS'(dest) | (SIDE_BITS'(tag) << 8);
    ig_valid[port] = 1'b1;
    ig_last[port] = 1'b0;
    ig_data[port] = expected_data;
    ig_side[port] = expected_side;
    while (!ig_ready[port]) @(negedge clk);
    @(negedge clk);
    ig_last[port] = 1'b1;
    ig_data[port] = ~expected_data;
    while (!ig_ready[port]) @(negedge clk);
    @(negedge clk);
    ig_valid[port] = 1'b0;
    ig_last[port] = 1'b0;
  endtask

  task automatic check(input string path, input string where, input int start_count, input int end_count, input int cycles,
                       input int bound);
    if (start_count != 1 || end_count != 1) begin
      $display("FAIL %s %s: %0d start and %0d end events seen, expected one each", path, where, start_count, end_count);
      errors++;
    end else begin
      $display("LATENCY %s %s cycles=%0d bound=%0d", path, where, cycles, bound);
      if (cycles > bound) begin
        $display("FAIL %s %s: %0d cycles, above the bound of %0d", path, where, cycles, bound);
        errors++;
      end
    end
  endtask

  // Send every flow at each of the eight cycles of a frame, alone in the slice
  initial begin
    int tag;

    tag = 1;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    while (ig_ready != '1) @(negedge clk);
    repeat (4) @(negedge clk);
    $display("bounds: ingress to SRAM write %0d, SRAM read to RAM B write %0d, release to credit %0d",
             ingress_bound, read_bound, credit_bound);

    for (int port = 0; port < PORTS; port++) begin
      for (int dest = 0; dest < PORTS; dest++) begin
        for (int offset = 0; offset < 8; offset++) begin
          while (cycle % 8 != offset) @(negedge clk);
          clear_events();
          send_cell(port, dest, tag);
          repeat (SETTLE_CYCLES) @(negedge clk);

          check("ingress_to_write", $sformatf("port=%0d tile=%0d offset=%0d", port, write_tile, offset),
                first_count, write_count, write_cycle - first_cycle, ingress_bound);
          if (read_tile != write_tile || ram_b_output != dest) begin
            $display("FAIL cell %0d: written to tile %0d, read from tile %0d, reached output %0d", tag, write_tile, read_tile,
                     ram_b_output);
            errors++;
          end
          check("read_to_reorder", $sformatf("tile=%0d output=%0d", read_tile, ram_b_output),
                read_count, ram_b_count, ram_b_cycle - read_cycle, read_bound);
          check("release_to_credit", $sformatf("output=%0d port=%0d", release_output, credit_port),
                release_count, credit_count, credit_cycle - release_cycle, credit_bound);
          if (credit_port != port || credit_output != dest || egress_count != 1 || egress_errors != 0) begin
            $display("FAIL cell %0d: credit to port %0d output %0d, %0d cells out, %0d beats wrong", tag, credit_port,
                     credit_output, egress_count, egress_errors);
            errors++;
          end
          tag++;
        end
      end
    end

    // Descriptor bus
    for (int d = 0; d < 5; d++) begin
      if (desc_matches[d] == desc_samples) begin
        $display("LATENCY desc_in_to_desc_out bus cycles=%0d bound=2", d);
        if (d != 2) begin
          $display("FAIL desc_in_to_desc_out: %0d cycles, exactly 2 required", d);
          errors++;
        end
      end
    end
    if (desc_matches[2] != desc_samples) begin
      $display("FAIL desc_in_to_desc_out: desc_out matched desc_in two cycles earlier in %0d of %0d cycles", desc_matches[2],
               desc_samples);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS lbs_latency_tb: %0d cells", tag - 1);
      $finish;
    end else begin
      $display("FAIL lbs_latency_tb: %0d errors", errors);
      $fatal(1, "latency bound missed");
    end
  end

endmodule
