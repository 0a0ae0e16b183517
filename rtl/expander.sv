// Destination list walk that spreads each line's valid entries over the lanes.
module expander
  import yalu_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        descriptor_valid,
  output logic                        descriptor_ready,
  input  descriptor_t                 descriptor,
  output logic [NUM_LANES-1:0]        lane_push,
  output lane_word_t [NUM_LANES-1:0]  lane_word,
  input  logic [NUM_LANES-1:0]        lane_pop,
  input  logic                        adjacency_request,
  input  logic                        adjacency_write,
  input  logic [11:0]                 adjacency_index,
  input  logic [31:0]                 adjacency_wdata,
  output logic                        adjacency_done,
  output logic [31:0]                 adjacency_rdata
);

  localparam int LANE_BITS = $clog2(NUM_LANES);
  localparam int LINE_ENTRIES = 8;
  localparam int NUM_MACROS = 4;
  localparam logic [2:0] CREDIT_RESET = 3'(LANE_FIFO_DEPTH);

  // ADJACENCY ACCESS STATE
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_WRITE,
    ACCESS_CLOSE
  } access_state_t;

  access_state_t   access_state;
  logic            access_write;
  logic [LINE_WIDTH-1:0] access_line;
  logic [1:0]      access_pair;
  logic            access_cycle;        // the access owns its macro in this cycle

  assign access_cycle = (access_state == ACCESS_READ) | (access_state == ACCESS_WRITE);

  // CREDITS
  logic [NUM_LANES-1:0][2:0] credit;
  logic [NUM_LANES-1:0][2:0] credit_next;
  logic [NUM_LANES-1:0]      credit_present;
  logic                      credit_ok;       // every lane holds a credit
  logic [NUM_LANES-1:0]      pop_seen;
  logic [NUM_LANES-1:0]      credit_unused;   // lanes that got no word from the line

  // WALK
  // The descriptor stays in the lookup's register during a walk and is taken with the
  // sample of its last line.
  logic                   walk_started;
  logic [LINE_WIDTH-1:0]  walk_line;
  logic [8:0]             walk_left;         // lines after walk_line
  logic                   walk_last;
  logic                   can_sample;
  logic                   single_line;
  logic                   line_last;
  logic [LINE_WIDTH-1:0]  sample_line;
  logic                   sample;
  logic [8:0]             lines_minus_one;
  logic [3:0]             line_limit;

  assign can_sample = credit_ok & ~access_cycle;
  assign single_line = descriptor.count <= 13'd8;
  assign line_last = walk_started ? walk_last : single_line;
  assign sample_line = walk_started ? walk_line : descriptor.first_line;
  assign sample = descriptor_valid & can_sample;
  assign descriptor_ready = sample & line_last;

  assign lines_minus_one = 9'((descriptor.count - 1'b1) >> 3);

  // Entries in the sampled line, 1 to 8
  always_comb begin
    line_limit = 4'd8;
    if (line_last && descriptor.count[2:0] != 3'd0) begin
      line_limit = {1'b0, descriptor.count[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_started <= 1'b0;
    end else if (sample) begin
      walk_started <= ~line_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sample) begin
      walk_line <= sample_line + 1'b1;
      if (walk_started) begin
        walk_left <= walk_left - 1'b1;
        walk_last <= walk_left == 9'd1;
      end else begin
        walk_left <= lines_minus_one - 1'b1;
        walk_last <= lines_minus_one == 9'd1;
      end
    end
  end

  // ADJACENCY MACROS
  logic [NUM_MACROS-1:0]       macro_enable;
  logic                        macro_we;
  logic [7:0]                  macro_address;
  logic [127:0]                hold_line;
  logic [NUM_MACROS-1:0][127:0] macro_line;

  assign macro_we = access_state == ACCESS_WRITE;
  assign macro_address = access_cycle ? access_line[7:0] : sample_line[7:0];

  for (genvar macro = 0; macro < NUM_MACROS; macro++) begin : g_macro_enable
    assign macro_enable[macro] = (sample & (sample_line[9:8] == 2'(macro)))
                               | (access_cycle & (access_line[9:8] == 2'(macro)));
  end

  sram_256x128 u_adjacency_0 (
    .clk   (clk),
    .ce    (macro_enable[0]),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (hold_line),
    .rdata (macro_line[0])
  );

  sram_256x128 u_adjacency_1 (
    .clk   (clk),
    .ce    (macro_enable[1]),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (hold_line),
    .rdata (macro_line[1])
  );

  sram_256x128 u_adjacency_2 (
    .clk   (clk),
    .ce    (macro_enable[2]),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (hold_line),
    .rdata (macro_line[2])
  );

  sram_256x128 u_adjacency_3 (
    .clk   (clk),
    .ce    (macro_enable[3]),
    .we    (macro_we),
    .addr  (macro_address),
    .wdata (hold_line),
    .rdata (macro_line[3])
  );

  // LINE IN FLIGHT
  logic       read_valid;
  logic [1:0] read_macro;
  logic [3:0] read_limit;
  payload_t   read_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sample;
    end
  end

  // Loaded every cycle to keep the sample decision off a wide enable
  always_ff @(posedge clk) begin
    read_macro <= sample_line[9:8];
    read_limit <= line_limit;
    read_payload <= descriptor.payload;
  end

  // LINE REGISTER
  logic [127:0]                       line;
  logic [LINE_ENTRIES-1:0]            entry_valid;
  logic [3:0]                         entry_count;
  logic                               line_valid;
  logic [LINE_ENTRIES-1:0]            line_mask;
  logic [3:0]                         line_words;      // valid entries in the line
  logic [LINE_ENTRIES-1:0][7:0]       line_endpoint;
  payload_t                           line_payload;

  assign line = macro_line[read_macro];

  always_comb begin
    entry_count = '0;
    for (int entry = 0; entry < LINE_ENTRIES; entry++) begin
      entry_valid[entry] = read_valid & line[16*entry+15] & (4'(entry) < read_limit);
      entry_count = entry_count + 4'(entry_valid[entry]);
    end
  end

  // The word count is registered with the mask, so the credit returns of the next
  // stage need no population count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_mask <= '0;
      line_words <= '0;
    end else begin
      line_valid <= read_valid;
      line_mask <= entry_valid;
      line_words <= entry_count;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int entry = 0; entry < LINE_ENTRIES; entry++) begin
        line_endpoint[entry] <= line[16*entry +: 8];
      end
      line_payload <= read_payload;
    end
  end

  // PACK AND ROTATE
  // Valid entry j goes to lane next_lane + (valid entries before j), modulo NUM_LANES,
  // so the lanes that get a word are the line_words lanes from next_lane on.
  logic [LANE_BITS-1:0]                    next_lane;
  logic [LINE_ENTRIES-1:0][LANE_BITS-1:0]  entry_lane;
  logic [NUM_LANES-1:0]                    lane_hit;
  logic [NUM_LANES-1:0][7:0]               lane_select;

  always_comb begin
    logic [3:0] rank;
    rank = '0;
    for (int entry = 0; entry < LINE_ENTRIES; entry++) begin
      entry_lane[entry] = LANE_BITS'((4'(next_lane) + rank) % 4'(NUM_LANES));
      rank = rank + 4'(line_mask[entry]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_hit[lane] = (4'((4'(lane) + 4'(NUM_LANES) - 4'(next_lane)) % 4'(NUM_LANES)) < line_words);
      lane_select[lane] = '0;
      for (int entry = 0; entry < LINE_ENTRIES; entry++) begin
        if (line_mask[entry] && entry_lane[entry] == LANE_BITS'(lane)) begin
          lane_select[lane] = lane_select[lane] | line_endpoint[entry];
        end
      end
    end
  end

  assign credit_unused = line_valid ? ~lane_hit : '0;

  // LANE REGISTERS
  logic [NUM_LANES-1:0][7:0] lane_endpoint;
  payload_t                  lane_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_push <= '0;
      next_lane <= '0;
    end else begin
      lane_push <= lane_hit;
      if (line_valid) begin
        next_lane <= LANE_BITS'((4'(next_lane) + line_words) % 4'(NUM_LANES));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      lane_endpoint <= lane_select;
      lane_payload <= line_payload;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_word
    assign lane_word[lane].bank = lane_endpoint[lane][2:0];
    assign lane_word[lane].slot = lane_endpoint[lane][7:3];
    assign lane_word[lane].payload = lane_payload;
  end

  // CREDIT UPDATE
  // Unused lanes return their credit at the lane register edge, and a pop returns one a
  // cycle after the pop. credit_ok is registered from the next values.
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      credit_next[lane] = credit[lane]
                        - 3'(sample)
                        + 3'(credit_unused[lane])
                        + 3'(pop_seen[lane]);
      credit_present[lane] = credit_next[lane] != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {NUM_LANES{CREDIT_RESET}};
      credit_ok <= 1'b1;
      pop_seen <= '0;
    end else begin
      credit <= credit_next;
      credit_ok <= &credit_present;
      pop_seen <= lane_pop;
    end
  end

  // ADJACENCY ACCESS
  // A new access starts only after adjacency_request has been seen low, so a request
  // that is still high in the cycle of adjacency_done does not repeat the access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      adjacency_done <= 1'b0;
    end else begin
      adjacency_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (adjacency_request) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_CAPTURE;
        end
        ACCESS_CAPTURE: begin
          if (access_write) begin
            access_state <= ACCESS_WRITE;
          end else begin
            access_state <= ACCESS_CLOSE;
            adjacency_done <= 1'b1;
          end
        end
        ACCESS_WRITE: begin
          access_state <= ACCESS_CLOSE;
          adjacency_done <= 1'b1;
        end
        default: begin
          if (!adjacency_request) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE) begin
      access_write <= adjacency_write;
      access_line <= adjacency_index[11:2];
      access_pair <= adjacency_index[1:0];
    end
  end

  logic [127:0]     access_old;
  logic [3:0][31:0] access_words;
  logic [3:0][31:0] access_merged;

  assign access_old = macro_line[access_line[9:8]];
  assign access_words = access_old;

  // Pairs are picked word by word: a variable part-select here was read wrongly by the
  // synthesis front end, which dropped the written pair
  for (genvar pair = 0; pair < 4; pair++) begin : g_merge
    assign access_merged[pair] = (access_pair == 2'(pair)) ? adjacency_wdata : access_words[pair];
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_CAPTURE) begin
      adjacency_rdata <= access_words[access_pair];
    end
  end

  // WRITE HOLDING REGISTER
  logic hold_load;
  logic hold_clk;

  assign hold_load = (access_state == ACCESS_CAPTURE) & access_write;

  clock_gate u_hold_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_line <= access_merged;
  end

endmodule
