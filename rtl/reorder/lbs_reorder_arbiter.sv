// Reorder release arbiter
module lbs_reorder_arbiter
  import lbs_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    phase,
  input  logic                                    room,
  input  logic [PORTS-1:0]                        head_present,
  output logic [PORTS-1:0][REORDER_SLOT_BITS-1:0] head_slot,
  output logic [PORTS-1:0]                        head_lap,
  output logic [1:0]                              grant_port,
  output logic                                    read_enable,
  output logic [REORDER_ADDRESS_BITS-1:0]         read_address,
  output logic                                    release_valid,
  output logic [1:0]                              release_port,
  output logic [REORDER_SLOT_BITS-1:0]            release_slot
);

  localparam logic [REORDER_SLOT_BITS-1:0] LAST_SLOT = REORDER_SLOT_BITS'(WINDOW - 1);

  logic [PORTS-1:0]             request;
  logic [1:0]                   last_served;
  logic                         grant_valid;
  logic [REORDER_SLOT_BITS-1:0] grant_slot;

  // Request in the second cycle of a slot while the egress buffer has room
  assign request = head_present & {PORTS{phase && room}};

  // Choose round-robin after the input served last
  always_comb begin
    grant_valid = 1'b0;
    grant_port = last_served;
    for (int n = 1; n <= PORTS; n++) begin
      if (!grant_valid && request[last_served + 2'(n)]) begin
        grant_valid = 1'b1;
        grant_port = last_served + 2'(n);
      end
    end
  end

  assign grant_slot = head_slot[grant_port];

  // Read the chosen cell in the same cycle
  assign read_enable = grant_valid;
  assign read_address = {grant_port, grant_slot};

  // Advance the expected sequence number of the chosen flow
  for (genvar p = 0; p < PORTS; p++) begin : g_flow
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_slot[p] <= '0;
        head_lap[p] <= 1'b0;
      end else if (grant_valid && grant_port == 2'(p)) begin
        if (head_slot[p] == LAST_SLOT) begin
          head_slot[p] <= '0;
          head_lap[p] <= !head_lap[p];
        end else begin
          head_slot[p] <= head_slot[p] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 2'(PORTS - 1);
    end else if (grant_valid) begin
      last_served <= grant_port;
    end
  end

  // Register the release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_port <= grant_port;
    release_slot <= grant_slot;
  end

endmodule
