// Six-entry lane FIFO with gated entries and a registered head.
module lane_fifo
  import yalu_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  lane_word_t push_word,
  input  logic       pop,
  output logic       head_valid,
  output lane_word_t head_word
);

  localparam int DEPTH = LANE_FIFO_DEPTH;
  localparam int BODY_WIDTH = $bits(lane_word_t) - 3;

  // POINTERS
  logic [DEPTH-1:0] write_select;       // one-hot
  logic [DEPTH-1:0] read_select;        // one-hot
  logic [DEPTH-1:0] next_select;
  logic [2:0]       count;
  logic [2:0]       count_kept;         // next count without a pop
  logic [2:0]       count_popped;       // next count with a pop

  // The pop arrives late from the crossbar, so it only selects between prepared values
  assign next_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  assign count_kept = count + 3'(push);
  assign count_popped = count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= next_select;
        count <= count_popped;
        head_valid <= count_popped != 3'd0;
      end else begin
        count <= count_kept;
        head_valid <= count_kept != 3'd0;
      end
    end
  end

  // ENTRIES
  lane_word_t entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic       entry_clk;
    lane_word_t stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (push & write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_word;
    end

    assign entry[index] = stored;
  end

  // HEAD
  logic [BODY_WIDTH-1:0]         head_body;   // slot and payload of the head
  logic [2:0]                    next_bank;
  logic [2:0]                    head_bank;   // bank of the head, kept beside the entries
  logic [2:0]                    bank_kept;
  logic [2:0]                    bank_popped;

  always_comb begin
    head_body = '0;
    next_bank = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_select[index]) begin
        head_body = head_body | entry[index][BODY_WIDTH-1:0];
      end
      if (next_select[index]) begin
        next_bank = next_bank | entry[index][BODY_WIDTH +: 3];
      end
    end
  end

  // The crossbar decodes the bank at the start of its loop, so the bank comes from its
  // own register instead of through the read multiplexer.
  assign bank_kept = (count == 3'd0) ? push_word.bank : head_bank;
  assign bank_popped = (count >= 3'd2) ? next_bank : push_word.bank;

  always_ff @(posedge clk) begin
    head_bank <= pop ? bank_popped : bank_kept;
  end

  assign head_word = {head_bank, head_body};

endmodule
