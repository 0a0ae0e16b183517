// Drain engine that loads batches from one pair of banks into its batch buffers.
module egress_engine
  import yalu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // BANK PAIR
  input  logic [1:0]      batch_valid,
  input  logic [1:0][4:0] batch_slot,
  input  logic [1:0][3:0] batch_count,
  input  logic [1:0]      batch_aged,
  output logic [1:0]      batch_take,
  input  logic [1:0][1:0] entry_valid,
  input  logic [1:0][1:0][2:0] entry_index,
  input  entry_t [1:0][1:0] entry_data,

  // OUTPUT STAGE
  input  logic [ENGINE_BUFFERS-1:0]      buffer_pick,     // batch chosen as the next one to send
  input  logic [ENGINE_BUFFERS-1:0]      buffer_release,  // batch leaves for the output stage
  output logic [ENGINE_BUFFERS-1:0]      buffer_ready,    // complete after this edge, not chosen
  output logic [ENGINE_BUFFERS-1:0]      oldest_ready,    // earliest taken of the ready buffers
  output logic [ENGINE_BUFFERS-1:0]      buffer_bank,
  output logic [ENGINE_BUFFERS-1:0][4:0] buffer_slot,
  output logic [ENGINE_BUFFERS-1:0][3:0] buffer_count,
  output logic [ENGINE_BUFFERS-1:0]      buffer_aged,
  output entry_t [ENGINE_BUFFERS-1:0][BATCH_ENTRIES-1:0] buffer_entry
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_TAKING,
    BUFFER_LOADING,
    BUFFER_HELD
  } buffer_state_t;

  buffer_state_t state [ENGINE_BUFFERS];
  logic [ENGINE_BUFFERS-1:0][BATCH_ENTRIES-1:0] arrived;
  logic [ENGINE_BUFFERS-1:0][BATCH_ENTRIES-1:0] needed;
  logic [ENGINE_BUFFERS-1:0][BATCH_ENTRIES-1:0] write_enable;
  logic [ENGINE_BUFFERS-1:0] complete;
  logic [ENGINE_BUFFERS-1:0] open;
  logic [ENGINE_BUFFERS-1:0] target;

  // ARRIVAL REGISTERS
  // Drain data comes from the far bank channels, so it is registered here before any logic.
  logic [1:0][1:0]      arrival_valid;
  logic [1:0][1:0][2:0] arrival_index;
  entry_t [1:0][1:0]    arrival_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_index <= entry_index;
    arrival_data <= entry_data;
  end

  // TAKE
  // A buffer can be taken again in the cycle in which its batch leaves for the output stage,
  // because the new batch's first entry is written several cycles later.
  logic [ENGINE_BUFFERS-1:0] free;
  logic [ENGINE_BUFFERS-1:0] allocate;     // lowest free buffer
  logic [1:0] eligible;
  logic       take_bank;
  logic       last_bank;
  logic [1:0] take;

  for (genvar buffer = 0; buffer < ENGINE_BUFFERS; buffer++) begin : g_free
    assign free[buffer] = (state[buffer] == BUFFER_FREE) | buffer_release[buffer];

    if (buffer == 0) begin : g_first
      assign allocate[buffer] = free[buffer];
    end else begin : g_next
      assign allocate[buffer] = free[buffer] & ~(|free[buffer-1:0]);
    end
  end

  // In the cycle of a take, batch_valid still shows the batch being taken, so that bank is skipped
  assign eligible = batch_valid & ~batch_take;
  assign take_bank = (eligible == 2'b11) ? !last_bank : eligible[1];

  assign take[0] = (|free) & eligible[0] & !take_bank;
  assign take[1] = (|free) & eligible[1] & take_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_take <= '0;
      last_bank <= 1'b0;
    end else begin
      batch_take <= take;
      if (|take) begin
        last_bank <= take_bank;
      end
    end
  end

  // AGE ORDER
  // older[i][j] is high when buffer i was taken before buffer j. Only the pairs with i < j
  // have a flop, and a take makes its buffer the youngest.
  logic [ENGINE_BUFFERS-1:0][ENGINE_BUFFERS-1:0] older;

  for (genvar first = 0; first < ENGINE_BUFFERS; first++) begin : g_age_row
    for (genvar second = 0; second < ENGINE_BUFFERS; second++) begin : g_age_column
      if (first < second) begin : g_pair
        logic first_older;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            first_older <= 1'b0;
          end else if ((|take) && allocate[first]) begin
            first_older <= 1'b0;
          end else if ((|take) && allocate[second]) begin
            first_older <= 1'b1;
          end
        end

        assign older[first][second] = first_older;
      end else if (first > second) begin : g_mirror
        assign older[first][second] = !older[second][first];
      end else begin : g_self
        assign older[first][second] = 1'b0;
      end
    end
  end

  // ENTRY STEERING
  // Entries of one bank arrive in batch order, so they go to the oldest open buffer of that bank.
  logic [ENGINE_BUFFERS-1:0][ENGINE_BUFFERS-1:0] ahead;   // an older open buffer of the same bank

  for (genvar buffer = 0; buffer < ENGINE_BUFFERS; buffer++) begin : g_steer
    for (genvar entry = 0; entry < BATCH_ENTRIES; entry++) begin : g_needed
      assign needed[buffer][entry] = (buffer_count[buffer] > 4'(entry));
    end

    assign complete[buffer] = &(arrived[buffer] | ~needed[buffer]);
    assign open[buffer] = (state[buffer] == BUFFER_LOADING) & !complete[buffer];

    for (genvar other = 0; other < ENGINE_BUFFERS; other++) begin : g_ahead
      assign ahead[buffer][other] = open[other] & (buffer_bank[other] == buffer_bank[buffer])
                                  & older[other][buffer];
    end

    assign target[buffer] = open[buffer] & ~(|ahead[buffer]);
  end

  // Port m of a bank carries the entries with index[0] = m
  logic [ENGINE_BUFFERS-1:0][1:0]      source_valid;
  logic [ENGINE_BUFFERS-1:0][1:0][2:0] source_index;
  entry_t [ENGINE_BUFFERS-1:0][1:0]    source_data;

  for (genvar buffer = 0; buffer < ENGINE_BUFFERS; buffer++) begin : g_write
    assign source_valid[buffer] = buffer_bank[buffer] ? arrival_valid[1] : arrival_valid[0];
    assign source_index[buffer] = buffer_bank[buffer] ? arrival_index[1] : arrival_index[0];
    assign source_data[buffer] = buffer_bank[buffer] ? arrival_data[1] : arrival_data[0];

    for (genvar entry = 0; entry < BATCH_ENTRIES; entry++) begin : g_entry
      localparam int PORT = entry % 2;

      assign write_enable[buffer][entry] = target[buffer]
                                         & source_valid[buffer][PORT]
                                         & (source_index[buffer][PORT][2:1] == 2'(entry / 2));
    end
  end

  // BUFFER STATE
  logic [ENGINE_BUFFERS-1:0] handshake;

  for (genvar buffer = 0; buffer < ENGINE_BUFFERS; buffer++) begin : g_state
    assign handshake[buffer] = buffer_bank[buffer] ? batch_valid[1] : batch_valid[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[buffer] <= BUFFER_FREE;
      end else begin
        case (state[buffer])
          BUFFER_FREE: begin
            if ((|take) && allocate[buffer]) begin
              state[buffer] <= BUFFER_TAKING;
            end
          end
          BUFFER_TAKING: begin
            if (handshake[buffer]) begin
              state[buffer] <= BUFFER_LOADING;
            end else begin
              state[buffer] <= BUFFER_FREE;
            end
          end
          BUFFER_LOADING: begin
            if (buffer_pick[buffer]) begin
              state[buffer] <= BUFFER_HELD;
            end
          end
          BUFFER_HELD: begin
            if ((|take) && allocate[buffer]) begin
              state[buffer] <= BUFFER_TAKING;
            end else if (buffer_release[buffer]) begin
              state[buffer] <= BUFFER_FREE;
            end
          end
          default: begin
            state[buffer] <= BUFFER_FREE;
          end
        endcase
      end
    end

    // Batch fields are only read while the state says the buffer is in use
    always_ff @(posedge clk) begin
      if ((|take) && allocate[buffer]) begin
        buffer_bank[buffer] <= take_bank;
      end

      if (state[buffer] == BUFFER_TAKING) begin
        buffer_slot[buffer] <= buffer_bank[buffer] ? batch_slot[1] : batch_slot[0];
        buffer_count[buffer] <= buffer_bank[buffer] ? batch_count[1] : batch_count[0];
        buffer_aged[buffer] <= buffer_bank[buffer] ? batch_aged[1] : batch_aged[0];
        arrived[buffer] <= '0;
      end else begin
        arrived[buffer] <= arrived[buffer] | write_enable[buffer];
      end
    end

    assign buffer_ready[buffer] = (state[buffer] == BUFFER_LOADING)
                                & (&(arrived[buffer] | write_enable[buffer] | ~needed[buffer]));
  end

  // OLDEST READY
  // The output takes the oldest complete batch first, so the batches of one slot leave in
  // seal order.
  for (genvar buffer = 0; buffer < ENGINE_BUFFERS; buffer++) begin : g_oldest
    logic [ENGINE_BUFFERS-1:0] ready_before;

    for (genvar other = 0; other < ENGINE_BUFFERS; other++) begin : g_before
      assign ready_before[other] = buffer_ready[other] & older[other][buffer];
    end

    assign oldest_ready[buffer] = buffer_ready[buffer] & ~(|ready_before);
  end

  // BATCH BUFFERS
  for (genvar buffer = 0; buffer < ENGINE_BUFFERS; buffer++) begin : g_buffer
    for (genvar entry = 0; entry < BATCH_ENTRIES; entry++) begin : g_entry
      logic   entry_clk;
      entry_t stored;

      clock_gate u_entry_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (write_enable[buffer][entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= source_data[buffer][entry % 2];
      end

      assign buffer_entry[buffer][entry] = stored;
    end
  end

endmodule
