// Lane-to-bank crossbar with a round-robin arbiter, a stage register and a four-entry grant FIFO per bank.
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
  output logic [NUM_BANKS-1:0]          next_valid,           // an entry behind the grant, or in the stage
  output grant_word_t [NUM_BANKS-1:0]   next_word,            // entry behind the grant
  output logic [NUM_BANKS-1:0][NUM_SLOTS-1:0] next_select,    // its slot, one-hot
  input  logic [NUM_BANKS-1:0]          grant_retire
);

  localparam int GRANT_CREDITS = 4;     // stage and grant FIFO together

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
    logic                 granted;
    logic [2:0]           credits;          // free places between the arbiter and the bank
    logic                 credit_return;    // registered retire, in the bank's channel
    logic                 room;
    logic [$bits(grant_word_t)-1:0] selected;

    // ARBITRATION
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_request
      assign request[lane] = head_valid[lane] & (head_word[lane].bank == 3'(bank));
    end

    // The room comes from the lane column's own count, so no wire from the bank's
    // channel reaches the arbiter in the cycle of its grant
    assign room = credits != 3'd0;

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

    assign granted = |lane_grant[bank];

    always_comb begin
      selected = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_grant[bank][lane]) begin
          selected = selected | {head_word[lane].slot, head_word[lane].payload};
        end
      end
    end

    // CREDITS
    // A credit is taken at the grant and comes back a cycle after the bank retires the
    // word, so four credits carry one grant a cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 3'(GRANT_CREDITS);
      end else begin
        credits <= credits - 3'(granted) + 3'(credit_return);
      end
    end

    // STAGE
    // The stage belongs beside the lane column, and the grant FIFO in the bank's channel
    // takes it one edge later
    logic        stage_valid;
    grant_word_t stage;
    logic        stage_clock;

    clock_gate u_stage_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (granted),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage <= selected;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= granted;
      end
    end

    // GRANT FIFO
    // Four fixed entries, the head first. A retire shifts every entry one place, and the
    // stage word lands in the first free one. The word registers are steered by the
    // registered valid bits alone. The bank's retire arrives late in the cycle, so it only
    // opens clock gates and moves the valid bits.
    logic                 retire;
    logic                 head_loaded;
    logic                 second_valid;
    logic                 third_valid;
    logic                 fourth_valid;
    grant_word_t          head;
    grant_word_t          second;
    grant_word_t          third;
    grant_word_t          fourth;
    logic [NUM_SLOTS-1:0] head_select;
    logic [NUM_SLOTS-1:0] second_select;
    logic [NUM_SLOTS-1:0] stage_select;
    logic [NUM_SLOTS-1:0] refill_select;
    grant_word_t          refill;           // next word for the second entry

    assign retire = grant_retire[bank];

    assign refill = third_valid ? third : stage;

    // The slot is decoded here, ahead of the bank's one-cycle decision
    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_decode
      assign stage_select[slot] = stage.slot == 5'(slot);
      assign refill_select[slot] = refill.slot == 5'(slot);
    end

    assign next_valid[bank] = second_valid | stage_valid;
    assign next_word[bank] = second_valid ? second : stage;
    assign next_select[bank] = second_valid ? second_select : stage_select;

    logic head_load;
    logic second_load;
    logic third_load;
    logic fourth_load;
    logic head_clock;
    logic second_clock;
    logic third_clock;
    logic fourth_clock;

    assign head_load = retire | ~head_loaded;
    assign second_load = (retire & second_valid) | (stage_valid & head_loaded & ~second_valid);
    assign third_load = (retire & third_valid) | (stage_valid & second_valid & ~third_valid);
    assign fourth_load = (retire & fourth_valid) | (stage_valid & third_valid & ~fourth_valid);

    clock_gate u_head_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clock)
    );

    clock_gate u_second_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clk   (second_clock)
    );

    clock_gate u_third_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (third_load),
      .test_enable (scan_en),
      .gated_clk   (third_clock)
    );

    clock_gate u_fourth_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (fourth_load),
      .test_enable (scan_en),
      .gated_clk   (fourth_clock)
    );

    always_ff @(posedge head_clock) begin
      head <= next_word[bank];
      head_select <= next_select[bank];
    end

    always_ff @(posedge second_clock) begin
      second <= refill;
      second_select <= refill_select;
    end

    always_ff @(posedge third_clock) begin
      third <= fourth_valid ? fourth : stage;
    end

    always_ff @(posedge fourth_clock) begin
      fourth <= stage;
    end

    // A retire needs a loaded head, and the credits keep the stage from a full FIFO
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_loaded <= 1'b0;
        second_valid <= 1'b0;
        third_valid <= 1'b0;
        fourth_valid <= 1'b0;
        credit_return <= 1'b0;
      end else begin
        credit_return <= retire;
        if (retire) begin
          head_loaded <= second_valid | stage_valid;
          second_valid <= third_valid | (stage_valid & second_valid);
          third_valid <= fourth_valid | (stage_valid & third_valid);
          fourth_valid <= stage_valid & fourth_valid;
        end else begin
          head_loaded <= head_loaded | stage_valid;
          second_valid <= second_valid | (stage_valid & head_loaded);
          third_valid <= third_valid | (stage_valid & second_valid);
          fourth_valid <= fourth_valid | (stage_valid & third_valid);
        end
      end
    end

    assign grant_valid[bank] = head_loaded;
    assign grant_word[bank] = head;
    assign grant_select[bank] = head_select;
  end

endmodule
