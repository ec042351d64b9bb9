// Event station
module lbs_event_station #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic reset_n;

  // Take the last reset stage, as every unit does
  //
  // The copies are equal, so keep stops synthesis from merging this one with another unit's.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Clear with the units
  //
  // A source still shows its last event in the first cycle of the units' reset. After a reset of one cycle, a station
  // without a clear would hand that event to the sink in the first cycle after the sink's reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
