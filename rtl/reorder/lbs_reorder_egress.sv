// Reorder egress buffer
module lbs_reorder_egress
  import lbs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [DATA_BITS-1:0] in_first,
  input  logic [DATA_BITS-1:0] in_second,
  input  logic [SIDE_BITS-1:0] in_side,
  input  logic                 in_err,
  output logic                 room,
  output logic                 eg_valid,
  input  logic                 eg_ready,
  output logic                 eg_last,
  output logic                 eg_err,
  output logic [DATA_BITS-1:0] eg_data,
  output logic [SIDE_BITS-1:0] eg_side
);

  // The front cell is the head beat on the link plus the tail (its second beat while the head holds the first).
  // The back cell waits behind it. Clock gate enables come from registers only, because eg_ready arrives late
  // from its pin and the gate's clock is early. eg_ready drives only the hold of the head beat and sideband.
  logic                 head_valid;
  logic                 head_last;
  logic                 head_err;
  logic [DATA_BITS-1:0] head_data;
  logic [SIDE_BITS-1:0] head_side;
  logic [DATA_BITS-1:0] tail_data;
  logic                 back_valid;
  logic                 back_err;
  logic [DATA_BITS-1:0] back_first;
  logic [DATA_BITS-1:0] back_second;
  logic [SIDE_BITS-1:0] back_side;

  logic                 head_valid_next;
  logic                 back_valid_next;
  logic                 head_open;
  logic                 head_free;
  logic                 front_load;
  logic                 tail_advance;
  logic                 cell_waiting;
  logic                 head_data_due;
  logic                 head_data_clk;
  logic                 front_clk;
  logic                 back_clk;

  // Decide what moves this cycle
  assign head_open = !head_valid || head_last;
  assign head_free = !head_valid || eg_ready;
  assign front_load = head_free && head_open && (back_valid || in_valid);
  assign tail_advance = head_valid && !head_last && eg_ready;

  // Advance the link state
  assign head_valid_next = head_free ? (head_valid && !head_last) || back_valid || in_valid : head_valid;
  assign back_valid_next = front_load ? back_valid && in_valid : back_valid || in_valid;

  // Gate the front registers on what would move with eg_ready high
  assign cell_waiting = head_open && (back_valid || in_valid);
  assign head_data_due = cell_waiting || (head_valid && !head_last);

  // Load the head beat, holding it while the link stalls
  lbs_clock_gate u_head_data_gate (
    .clk         (clk),
    .enable      (head_data_due),
    .test_enable (scan_en),
    .gated_clk   (head_data_clk)
  );

  always_ff @(posedge head_data_clk) begin
    if (head_free) begin
      if (!head_open) begin
        head_data <= tail_data;
      end else if (back_valid) begin
        head_data <= back_first;
      end else begin
        head_data <= in_first;
      end
    end
  end

  // Load the front cell's sideband and tail
  // The tail is read only while the head holds a first beat, so it may take the next cell's second beat while the
  // head still waits with a last beat. The sideband stays on the link until the head is free.
  lbs_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (cell_waiting),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    if (back_valid) begin
      tail_data <= back_second;
    end else begin
      tail_data <= in_second;
    end
    if (head_free) begin
      head_side <= back_valid ? back_side : in_side;
    end
  end

  // Store every arriving cell as the back cell
  // The front takes it in the same cycle when it is free, and the back copy is then left invalid.
  lbs_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_first <= in_first;
    back_second <= in_second;
    back_side <= in_side;
    back_err <= in_err;
  end

  // Track the link state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last <= 1'b0;
      head_err <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      back_valid <= back_valid_next;
      if (tail_advance) begin
        head_last <= 1'b1;
      end else if (front_load) begin
        head_last <= 1'b0;
      end
      if (front_load) begin
        head_err <= back_valid ? back_err : in_err;
      end
    end
  end

  // Report room for one more cell
  // A released cell reaches the buffer in the cycle after its release, before the next decision. The flag is a
  // register of its own so that the release decision does not wait on the wide mux selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= !(head_valid_next && back_valid_next);
    end
  end

  assign eg_valid = head_valid;
  assign eg_last = head_last;
  assign eg_err = head_err;
  assign eg_data = head_data;
  assign eg_side = head_side;

`ifndef SYNTHESIS
  // Check that an arriving cell always finds the back free
  always @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (!back_valid)
        else $error("reorder egress: cell arrived with both cells held");
    end
  end
`endif

endmodule
