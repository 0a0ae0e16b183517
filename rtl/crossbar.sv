// Lane-to-bank crossbar with a round-robin arbiter and a two-entry grant FIFO per bank.
module crossbar
  import yalu_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [NUM_LANES-1:0]          head_valid,
  input  lane_word_t [NUM_LANES-1:0]    head_word,
  output logic [NUM_LANES-1:0]          lane_pop,
  output logic [NUM_BANKS-1:0]          grant_valid,
  output grant_word_t [NUM_BANKS-1:0]   grant_word,
  output logic [NUM_BANKS-1:0][NUM_SLOTS-1:0] grant_select,   // grant slot, one-hot
  input  logic [NUM_BANKS-1:0]          grant_retire
);

  logic [NUM_BANKS-1:0][NUM_LANES-1:0] lane_grant;

  // POPS
  always_comb begin
    lane_pop = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      lane_pop = lane_pop | lane_grant[bank];
    end
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [NUM_LANES-1:0] request;
    logic                 head_loaded;
    logic                 second_valid;
    logic                 room;             // free entry by the registered count
    logic                 write;
    logic                 retire;
    logic [$bits(grant_word_t)-1:0] selected;
    grant_word_t          incoming;
    grant_word_t          head;
    grant_word_t          second;
    logic [NUM_SLOTS-1:0] incoming_select;
    logic [NUM_SLOTS-1:0] head_select;
    logic [NUM_SLOTS-1:0] second_select;

    // ARBITRATION
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_request
      assign request[lane] = head_valid[lane] & (head_word[lane].bank == 3'(bank));
    end

    assign room = ~second_valid;

    round_robin_arbiter #(
      .WIDTH (NUM_LANES)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .enable  (room),
      .pick    (),
      .grant   (lane_grant[bank])
    );

    always_comb begin
      selected = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_grant[bank][lane]) begin
          selected = selected | {head_word[lane].slot, head_word[lane].payload};
        end
      end
    end

    assign incoming = selected;

    // The slot is decoded here, ahead of the bank's one-cycle decision
    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_decode
      assign incoming_select[slot] = incoming.slot == 5'(slot);
    end
    assign write = |lane_grant[bank];
    assign retire = grant_retire[bank];

    // GRANT FIFO
    // The word registers ignore the late grant in their load condition. An entry loaded
    // without a grant stays invalid. The bank's retire arrives late in the cycle, so it
    // opens the head's clock gate instead of steering a multiplexer on every head bit.
    logic head_load;
    logic head_clock;

    assign head_load = retire | ~head_loaded;

    clock_gate u_head_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      head <= second_valid ? second : incoming;
      head_select <= second_valid ? second_select : incoming_select;
    end

    always_ff @(posedge clk) begin
      if (head_loaded & ~second_valid) begin
        second <= incoming;
        second_select <= incoming_select;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_loaded <= 1'b0;
        second_valid <= 1'b0;
      end else if (retire) begin
        head_loaded <= second_valid | write;
        second_valid <= 1'b0;
      end else begin
        head_loaded <= head_loaded | write;
        second_valid <= second_valid | (write & head_loaded);
      end
    end

    assign grant_valid[bank] = head_loaded;
    assign grant_word[bank] = head;
    assign grant_select[bank] = head_select;
  end

endmodule
