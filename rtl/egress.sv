// Egress with four drain engines and the registered output stage of the transmit stream.
module egress
  import yalu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_ENGINES-1:0] engine_rst_n,
  input  logic scan_en,
  input  logic port_enable,

  // BANK DRAIN
  input  logic [NUM_BANKS-1:0]      batch_valid,
  input  logic [NUM_BANKS-1:0][4:0] batch_slot,
  input  logic [NUM_BANKS-1:0][3:0] batch_count,
  input  logic [NUM_BANKS-1:0]      batch_aged,
  output logic [NUM_BANKS-1:0]      batch_take,
  input  logic [NUM_BANKS-1:0][1:0] entry_valid,
  input  logic [NUM_BANKS-1:0][1:0][2:0] entry_index,
  input  entry_t [NUM_BANKS-1:0][1:0] entry_data,

  // TRANSMIT STREAM
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [7:0]   out_endpoint,
  output logic [3:0]   out_keep,
  output logic         out_last,
  output logic         out_aged,
  input  logic         out_ready,

  // COUNTERS
  input  logic [2:0]   count_select,
  output logic [31:0]  count_value
);

  localparam int NUM_BUFFERS = ENGINE_BUFFERS * NUM_ENGINES;

  // ENGINES
  logic [NUM_ENGINES-1:0][ENGINE_BUFFERS-1:0]      buffer_pick;
  logic [NUM_ENGINES-1:0][ENGINE_BUFFERS-1:0]      buffer_release;
  logic [NUM_ENGINES-1:0][ENGINE_BUFFERS-1:0]      buffer_ready;
  logic [NUM_ENGINES-1:0][ENGINE_BUFFERS-1:0]      oldest_ready;
  logic [NUM_ENGINES-1:0][ENGINE_BUFFERS-1:0]      buffer_bank;
  logic [NUM_ENGINES-1:0][ENGINE_BUFFERS-1:0][4:0] buffer_slot;
  logic [NUM_ENGINES-1:0][ENGINE_BUFFERS-1:0][3:0] buffer_count;
  logic [NUM_ENGINES-1:0][ENGINE_BUFFERS-1:0]      buffer_aged;
  entry_t [NUM_ENGINES-1:0][ENGINE_BUFFERS-1:0][BATCH_ENTRIES-1:0] buffer_entry;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    egress_engine u_engine (
      .clk            (clk),
      .rst_n          (engine_rst_n[engine]),
      .scan_en        (scan_en),
      .batch_valid    (batch_valid[2*engine +: 2]),
      .batch_slot     (batch_slot[2*engine +: 2]),
      .batch_count    (batch_count[2*engine +: 2]),
      .batch_aged     (batch_aged[2*engine +: 2]),
      .batch_take     (batch_take[2*engine +: 2]),
      .entry_valid    (entry_valid[2*engine +: 2]),
      .entry_index    (entry_index[2*engine +: 2]),
      .entry_data     (entry_data[2*engine +: 2]),
      .buffer_pick    (buffer_pick[engine]),
      .buffer_release (buffer_release[engine]),
      .buffer_ready   (buffer_ready[engine]),
      .oldest_ready   (oldest_ready[engine]),
      .buffer_bank    (buffer_bank[engine]),
      .buffer_slot    (buffer_slot[engine]),
      .buffer_count   (buffer_count[engine]),
      .buffer_aged    (buffer_aged[engine]),
      .buffer_entry   (buffer_entry[engine])
    );
  end

  // SEND STATE
  // Beats enter the output stage when its skid register is empty, a registered condition,
  // so out_ready never reaches the pick or the engines. A two-beat batch leaves its buffer
  // whole with the first beat, and the second beat waits in a staging register. Holding
  // the buffer until the second beat would add a cycle to every buffer's turnaround, which
  // the sustained rate cannot spare.
  logic         pick_valid;
  logic [1:0]   pick_engine;
  logic [NUM_BUFFERS-1:0] pick_select;       // one-hot copy of the pick
  logic [1:0]   round_robin;

  logic         second_valid;
  logic [255:0] second_data;
  logic [3:0]   second_keep;
  logic         second_aged;
  logic [7:0]   second_endpoint;

  logic         skid_valid;
  logic         push;
  logic         push_first;

  // PICKED BATCH
  // The picked buffer is read through an AND-OR over a one-hot select, which keeps the
  // 512-bit beat multiplexer small and shallow.
  logic [3:0]   pick_count;
  logic [4:0]   pick_slot;
  logic         pick_aged;
  logic         pick_bank;
  logic         pick_single;
  logic [7:0]   pick_endpoint;
  logic [3:0]   first_keep;
  logic [3:0]   next_second_keep;
  logic [255:0] first_data;
  logic [255:0] next_second_data;

  logic [255:0] first_term [NUM_BUFFERS];
  logic [255:0] second_term [NUM_BUFFERS];
  logic [10:0]  field_term [NUM_BUFFERS];

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_select_engine
    for (genvar buffer = 0; buffer < ENGINE_BUFFERS; buffer++) begin : g_select_buffer
      localparam int INDEX = ENGINE_BUFFERS * engine + buffer;

      assign first_term[INDEX] = {buffer_entry[engine][buffer][3], buffer_entry[engine][buffer][2],
                                  buffer_entry[engine][buffer][1], buffer_entry[engine][buffer][0]}
                               & {256{pick_select[INDEX]}};
      assign second_term[INDEX] = {buffer_entry[engine][buffer][7], buffer_entry[engine][buffer][6],
                                   buffer_entry[engine][buffer][5], buffer_entry[engine][buffer][4]}
                                & {256{pick_select[INDEX]}};
      assign field_term[INDEX] = {buffer_count[engine][buffer], buffer_slot[engine][buffer],
                                  buffer_aged[engine][buffer], buffer_bank[engine][buffer]}
                               & {11{pick_select[INDEX]}};
    end
  end

  always_comb begin
    first_data = '0;
    next_second_data = '0;
    {pick_count, pick_slot, pick_aged, pick_bank} = '0;
    for (int index = 0; index < NUM_BUFFERS; index++) begin
      first_data = first_data | first_term[index];
      next_second_data = next_second_data | second_term[index];
      {pick_count, pick_slot, pick_aged, pick_bank} = {pick_count, pick_slot, pick_aged, pick_bank}
                                                    | field_term[index];
    end
  end

  always_comb begin
    case (pick_count)
      4'd1: first_keep = 4'b0001;
      4'd2: first_keep = 4'b0011;
      4'd3: first_keep = 4'b0111;
      default: first_keep = 4'b1111;
    endcase
  end

  always_comb begin
    case (pick_count)
      4'd5: next_second_keep = 4'b0001;
      4'd6: next_second_keep = 4'b0011;
      4'd7: next_second_keep = 4'b0111;
      default: next_second_keep = 4'b1111;
    endcase
  end

  assign pick_single = (pick_count <= 4'd4);
  assign pick_endpoint = {pick_slot, pick_engine, pick_bank};

  // NEXT BEAT
  // A staged second beat goes before the next batch.
  logic [255:0] beat_data;
  logic [3:0]   beat_keep;
  logic         beat_last;
  logic         beat_aged;
  logic [7:0]   beat_endpoint;

  assign beat_data = second_valid ? second_data : first_data;
  assign beat_keep = second_valid ? second_keep : first_keep;
  assign beat_last = second_valid | pick_single;
  assign beat_aged = second_valid ? second_aged : pick_aged;
  assign beat_endpoint = second_valid ? second_endpoint : pick_endpoint;

  assign push = (second_valid | pick_valid) & !skid_valid;
  assign push_first = push & !second_valid;
  assign buffer_release = pick_select & {NUM_BUFFERS{push_first}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else if (push) begin
      second_valid <= !second_valid & !pick_single;
    end
  end

  always_ff @(posedge clk) begin
    if (push_first && !pick_single) begin
      second_data <= next_second_data;
      second_keep <= next_second_keep;
      second_aged <= pick_aged;
      second_endpoint <= pick_endpoint;
    end
  end

  // NEXT BATCH
  // The next batch is chosen as the current one leaves its buffer, so a new batch follows
  // a last beat at once.
  //
  // Engines with a bank offering a sealed batch go first, round robin among them, then the
  // rest. A backlogged bank pair then drains as fast as its banks allow, while the other
  // engines keep their ready batches as a reserve, because one engine alone cannot keep up
  // with the output. batch_valid comes from the far bank channels, so it is registered here.
  logic [NUM_ENGINES-1:0] engine_ready;
  logic [NUM_ENGINES-1:0] engine_offered;   // a bank of the pair offered a batch last cycle
  logic       pick_open;
  logic       chosen_valid;
  logic [1:0] chosen_engine;
  logic       offered_valid;
  logic [1:0] offered_engine;
  logic       any_valid;
  logic [1:0] any_engine;
  logic [1:0] candidate;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_candidate
    assign engine_ready[engine] = |buffer_ready[engine];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        engine_offered[engine] <= 1'b0;
      end else begin
        engine_offered[engine] <= |batch_valid[2*engine +: 2];
      end
    end
  end

  always_comb begin
    offered_valid = 1'b0;
    offered_engine = '0;
    any_valid = 1'b0;
    any_engine = '0;
    for (int step = 1; step <= NUM_ENGINES; step++) begin
      candidate = round_robin + 2'(step);
      if (!offered_valid && engine_ready[candidate] && engine_offered[candidate]) begin
        offered_valid = 1'b1;
        offered_engine = candidate;
      end
      if (!any_valid && engine_ready[candidate]) begin
        any_valid = 1'b1;
        any_engine = candidate;
      end
    end
  end

  assign chosen_valid = any_valid;
  assign chosen_engine = offered_valid ? offered_engine : any_engine;

  assign pick_open = !pick_valid | push_first;

  // Inside an engine the oldest ready buffer goes first
  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_pick
    assign buffer_pick[engine] = {ENGINE_BUFFERS{pick_open & chosen_valid
                                                 & (chosen_engine == 2'(engine))}}
                               & oldest_ready[engine];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_engine <= '0;
      pick_select <= '0;
      round_robin <= '0;
    end else if (pick_open) begin
      pick_valid <= chosen_valid;
      pick_select <= buffer_pick;
      if (chosen_valid) begin
        pick_engine <= chosen_engine;
        round_robin <= chosen_engine;
      end
    end
  end

  // OUTPUT STAGE
  // The output register and a skid register behind it. A pushed beat goes to the skid only
  // when the output register holds a beat that out_ready does not take, and pushing stops
  // while the skid is full. out_ready reaches only these registers and the counter events.
  logic         out_valid_q;
  logic         out_last_q;
  logic         advance;
  logic [255:0] skid_data;
  logic [3:0]   skid_keep;
  logic         skid_last;
  logic         skid_aged;
  logic [7:0]   skid_endpoint;

  assign advance = !out_valid_q | out_ready;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      out_keep <= '0;
      out_aged <= 1'b0;
      out_endpoint <= '0;
    end else if (advance) begin
      out_valid_q <= skid_valid | push;
      if (skid_valid) begin
        out_last_q <= skid_last;
        out_keep <= skid_keep;
        out_aged <= skid_aged;
        out_endpoint <= skid_endpoint;
      end else if (push) begin
        out_last_q <= beat_last;
        out_keep <= beat_keep;
        out_aged <= beat_aged;
        out_endpoint <= beat_endpoint;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && skid_valid) begin
      out_data <= skid_data;
    end else if (advance && push) begin
      out_data <= beat_data;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid | push) & !advance;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !advance) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
      skid_aged <= beat_aged;
      skid_endpoint <= beat_endpoint;
    end
  end

  assign out_valid = out_valid_q & port_enable;
  assign out_last = out_last_q;

  // COUNTERS
  // Events are registered before they are counted, because out_ready arrives late in the
  // cycle and must not reach the counters' carry chains. The idle event reads only the pick
  // register. A batch is chosen in the cycle its last entry is written, so a complete batch
  // never waits in an engine while the pick register is empty.
  logic beat_event;
  logic batch_event;
  logic idle_event;
  logic [31:0] batch_total;
  logic [31:0] beat_total;
  logic [31:0] idle_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_event <= 1'b0;
      batch_event <= 1'b0;
      idle_event <= 1'b0;
    end else begin
      beat_event <= out_valid & out_ready;
      batch_event <= out_valid & out_ready & out_last_q;
      idle_event <= !out_valid & pick_valid;
    end
  end

  event_counter u_batch_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (batch_event),
    .value       (batch_total)
  );

  event_counter u_beat_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (beat_event),
    .value       (beat_total)
  );

  event_counter u_idle_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (idle_event),
    .value       (idle_total)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_value <= '0;
    end else begin
      case (count_select)
        3'd3: count_value <= batch_total;
        3'd4: count_value <= beat_total;
        3'd5: count_value <= idle_total;
        default: count_value <= '0;
      endcase
    end
  end

endmodule
