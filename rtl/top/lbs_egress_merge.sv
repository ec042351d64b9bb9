// Egress 0 merge with configuration responses
module lbs_egress_merge
  import lbs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Reorder output 0
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic                 in_last,
  input  logic                 in_err,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic [SIDE_BITS-1:0] in_side,

  // Configuration response
  input  logic                 response_valid,
  input  logic [71:0]          response_data,
  output logic                 response_credit,

  // Egress port 0
  output logic                 eg_valid,
  input  logic                 eg_ready,
  output logic                 eg_last,
  output logic                 eg_err,
  output logic [DATA_BITS-1:0] eg_data,
  output logic [SIDE_BITS-1:0] eg_side,
  output logic                 eg_config,

  // Data cells sent, for the counter
  output logic                 event_cell
);

  localparam logic [SIDE_BITS-1:0] RESPONSE_SIDE = SIDE_BITS'(4);

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    SECOND,
    SENT
  } response_state_t;

  logic       reset_n;
  logic       phase;
  logic [1:0] slot;

  lbs_slot_counter u_slot (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n),
    .phase   (phase),
    .slot    (slot)
  );

  response_state_t state;
  logic            cell_open;
  logic            out_free;
  logic            take_data;
  logic            take_response;
  logic            load;
  logic            cell_open_next;
  logic            response_turn;
  logic            claim;
  logic            hold_data;

  assign response_turn = (state == FIRST) | (state == SECOND);
  assign out_free = ~eg_valid | eg_ready;

  // Start no data cell while a response waits, so that a slot boundary with no cell open comes
  assign hold_data = (state == IDLE) & response_valid & ~cell_open;
  assign in_ready = out_free & ~response_turn & ~hold_data;
  assign take_data = in_valid & in_ready;
  assign take_response = out_free & response_turn;
  assign load = take_data | take_response;
  assign cell_open_next = take_data ? ~in_last : cell_open;

  // Claim the port for a waiting response at the end of a slot, unless a data cell is half sent
  assign claim = phase & (state == IDLE) & response_valid & ~cell_open_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      cell_open <= 1'b0;
    end else begin
      cell_open <= cell_open_next;
      case (state)
        IDLE: begin
          if (claim) begin
            state <= FIRST;
          end
        end
        FIRST: begin
          if (out_free) begin
            state <= SECOND;
          end
        end
        SECOND: begin
          if (out_free) begin
            state <= SENT;
          end
        end
        default: begin
          // Hold off a new claim until the configuration unit has seen the credit
          if (response_credit) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Output control registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eg_valid <= 1'b0;
      eg_last <= 1'b0;
      eg_err <= 1'b0;
      eg_config <= 1'b0;
    end else if (load) begin
      eg_valid <= 1'b1;
      eg_last <= take_response ? (state == SECOND) : in_last;
      eg_err <= take_response ? 1'b0 : in_err;
      eg_config <= take_response;
    end else if (eg_ready) begin
      eg_valid <= 1'b0;
    end
  end

  // Output data registers
  // These are load-enable registers, not a clock gate, because load depends on eg_ready and on the reorder unit's
  // valid pin, which arrive too late for a gate's early clock, and the data must hold while the link stalls.
  always_ff @(posedge clk) begin
    if (load) begin
      if (!response_turn) begin
        eg_data <= in_data;
        eg_side <= in_side;
      end else if (state == FIRST) begin
        eg_data <= {(DATA_BITS - 72)'(0), response_data};
        eg_side <= RESPONSE_SIDE;
      end else begin
        eg_data <= '0;
        eg_side <= RESPONSE_SIDE;
      end
    end
  end

  // Report each cell that has left, data and response apart
  logic cell_left;

  assign cell_left = eg_valid & eg_ready & eg_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_credit <= 1'b0;
      event_cell <= 1'b0;
    end else begin
      response_credit <= cell_left & eg_config;
      event_cell <= cell_left & ~eg_config;
    end
  end

  logic unused_slot;

  assign unused_slot = ^slot;

endmodule
