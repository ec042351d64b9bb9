// Tile SRAM port schedule
module lbs_tile_schedule
  import lbs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [1:0]            tile_id,
  input  logic                  cell_valid,
  input  logic [1:0]            cell_queue,
  input  logic [PORTS-1:0][5:0] head,
  input  logic [PORTS-1:0][5:0] tail,
  input  logic [PORTS-1:0]      empty,
  output logic                  phase,
  output logic                  sram_enable,
  output logic                  sram_write,
  output logic [7:0]            sram_address,
  output logic [PORTS-1:0]      push,
  output logic [PORTS-1:0]      pop
);

  logic [1:0] read_queue;
  logic       write_now;
  logic       read_ready;

  // Count phases from the end of reset, with the queue that the read lane serves two slots ahead
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
      read_queue <= tile_id + 2'd2;
    end else begin
      phase <= !phase;
      if (phase) begin
        read_queue <= read_queue + 2'd1;
      end
    end
  end

  // Let a cell written in this cycle be read in the next
  assign write_now = sram_enable && sram_write;
  assign read_ready = !empty[read_queue] || (write_now && sram_address[7:6] == read_queue);

  // Load the read for phase 1 and the write for phase 0, with the queue decoded for the counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      push <= '0;
      pop <= '0;
    end else if (!phase) begin
      sram_enable <= read_ready;
      sram_write <= 1'b0;
      push <= '0;
      for (int q = 0; q < PORTS; q++) begin
        pop[q] <= read_ready && read_queue == 2'(q);
      end
    end else begin
      sram_enable <= cell_valid;
      sram_write <= cell_valid;
      for (int q = 0; q < PORTS; q++) begin
        push[q] <= cell_valid && cell_queue == 2'(q);
      end
      pop <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      sram_address <= {read_queue, head[read_queue]};
    end else begin
      sram_address <= {cell_queue, tail[cell_queue]};
    end
  end

endmodule
