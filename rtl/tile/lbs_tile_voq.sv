// Tile virtual output queues
module lbs_tile_voq
  import lbs_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic [PORTS-1:0]               push,
  input  logic [PORTS-1:0]               pop,
  output logic [PORTS-1:0][5:0]          head,
  output logic [PORTS-1:0][5:0]          tail,
  output logic [PORTS-1:0]               empty,
  output logic [PORTS-1:0][OCC_BITS-1:0] occupancy
);

  for (genvar q = 0; q < PORTS; q++) begin : g_queue
    // Advance the pointers and the count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head[q] <= '0;
        tail[q] <= '0;
        occupancy[q] <= '0;
      end else begin
        if (push[q]) begin
          tail[q] <= tail[q] + 6'd1;
        end
        if (pop[q]) begin
          head[q] <= head[q] + 6'd1;
        end
        if (push[q] && !pop[q]) begin
          occupancy[q] <= occupancy[q] + 7'd1;
        end else if (pop[q] && !push[q]) begin
          occupancy[q] <= occupancy[q] - 7'd1;
        end
      end
    end

    assign empty[q] = occupancy[q] == '0;

`ifndef SYNTHESIS
    // Check the window bound
    always @(posedge clk) begin
      if (reset_n) begin
        assert (!(push[q] && !pop[q] && occupancy[q] == OCC_BITS'(VOQ_CELLS)))
          else $error("queue %0d overflows at %0d cells", q, VOQ_CELLS);
        assert (!(pop[q] && !push[q] && occupancy[q] == '0))
          else $error("queue %0d read while empty", q);
      end
    end
`endif
  end

endmodule
