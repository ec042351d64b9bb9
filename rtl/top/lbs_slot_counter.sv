// Slot counter
module lbs_slot_counter (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_n,
  output logic       phase,
  output logic [1:0] slot
);

  // Take the last reset stage, as every partition does
  //
  // Each unit's copy must stand among its own registers. The copies are equal, so without keep synthesis merged them
  // with the configuration unit's into one register whose fan-out crossed the die.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Count phases and slots from the edge that ends reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 1'b0;
      slot <= 2'd0;
    end else begin
      phase <= ~phase;
      if (phase) begin
        slot <= slot + 2'd1;
      end
    end
  end

endmodule
