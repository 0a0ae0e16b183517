// Round-robin arbiter that starts its search after the last granted requester.
module round_robin_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] pick,         // the next grant, whatever the enable
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;      // requesters after the last grant
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] plain_first;
  logic [WIDTH-1:0] above_grant;

  assign masked_request = request & priority_mask;

  // FIRST REQUESTER
  always_comb begin
    logic masked_seen;
    logic plain_seen;
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      masked_first[index] = masked_request[index] & ~masked_seen;
      plain_first[index] = request[index] & ~plain_seen;
      masked_seen = masked_seen | masked_request[index];
      plain_seen = plain_seen | request[index];
    end
  end

  assign pick = (|masked_request) ? masked_first : plain_first;
  assign grant = enable ? pick : '0;

  // PRIORITY UPDATE
  always_comb begin
    logic granted_below;
    granted_below = 1'b0;
    for (int index = 0; index < WIDTH; index++) begin
      above_grant[index] = granted_below;
      granted_below = granted_below | grant[index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (|grant) begin
      priority_mask <= above_grant;
    end
  end

endmodule
