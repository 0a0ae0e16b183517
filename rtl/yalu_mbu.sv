// Multicast message batching unit: expands tagged updates into per-endpoint batches.
module yalu_mbu
  import yalu_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // INGRESS
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,

  // EGRESS
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [7:0]   out_endpoint,
  output logic [3:0]   out_keep,
  output logic         out_last,
  output logic         out_aged,
  input  logic         out_ready,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  // The core's internal reset has one retimed copy for each unit, lane FIFO, bank and egress engine
  localparam int CORE_UNIT_RESETS = 6;
  localparam int CORE_RESETS = CORE_UNIT_RESETS + NUM_LANES + NUM_BANKS + NUM_ENGINES;

  logic core_rst_async_n;
  logic [CORE_RESETS-1:0] core_sync_rst_n;
  logic core_access_rst_n;
  logic ingress_rst_n;
  logic lookup_rst_n;
  logic expander_rst_n;
  logic crossbar_rst_n;
  logic egress_rst_n;
  logic [NUM_LANES-1:0] lane_rst_n;
  logic [NUM_BANKS-1:0] bank_rst_n;
  logic [NUM_ENGINES-1:0] engine_rst_n;
  logic reg_rst_async_n;
  logic reg_sync_rst_n;

  reset_synchronizer #(
    .COPIES      (CORE_RESETS)
  ) u_core_reset (
    .clk         (core_clk),
    .rst_pin_n   (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_async_n (core_rst_async_n),
    .rst_n       (core_sync_rst_n)
  );

  assign {engine_rst_n, bank_rst_n, lane_rst_n, egress_rst_n, crossbar_rst_n, expander_rst_n, lookup_rst_n, ingress_rst_n,
          core_access_rst_n} = core_sync_rst_n;

  reset_synchronizer u_reg_reset (
    .clk         (reg_clk),
    .rst_pin_n   (reg_rst_n),
    .scan_mode   (scan_mode),
    .rst_async_n (reg_rst_async_n),
    .rst_n       (reg_sync_rst_n)
  );

  // Chains are stitched after placement; scan_in only reaches them there
  assign scan_out = '0;

  // REGISTER PORT CROSSING
  logic        xfer_req;
  logic        xfer_write;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        load_req;
  logic [14:0] load_group_base;
  logic [7:0]  load_age_limit;
  logic        load_ack;
  logic        control_enable;

  reg_port u_reg_port (
    .clk             (reg_clk),
    .rst_n           (reg_sync_rst_n),
    .port_enable     (reg_rst_async_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .xfer_req        (xfer_req),
    .xfer_write      (xfer_write),
    .xfer_addr       (xfer_addr),
    .xfer_wdata      (xfer_wdata),
    .xfer_ack        (xfer_ack),
    .xfer_rdata      (xfer_rdata),
    .load_req        (load_req),
    .load_group_base (load_group_base),
    .load_age_limit  (load_age_limit),
    .load_ack        (load_ack),
    .control_enable  (control_enable)
  );

  // CORE ACCESS
  logic        ingress_open;
  logic [14:0] group_base;
  logic [7:0]  age_limit;
  logic [2:0]  count_select;
  logic [31:0] ingress_count;
  logic [31:0] lookup_count;
  logic [31:0] egress_count;
  logic [NUM_BANKS-1:0][31:0] bank_count;

  logic        table_request;
  logic        table_write;
  logic [8:0]  table_index;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;

  logic        adjacency_request;
  logic        adjacency_write;
  logic [11:0] adjacency_index;
  logic [31:0] adjacency_wdata;
  logic        adjacency_done;
  logic [31:0] adjacency_rdata;

  core_access u_core_access (
    .clk               (core_clk),
    .rst_n             (core_access_rst_n),
    .scan_en           (scan_en),
    .xfer_req          (xfer_req),
    .xfer_write        (xfer_write),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_ack          (xfer_ack),
    .xfer_rdata        (xfer_rdata),
    .load_req          (load_req),
    .load_group_base   (load_group_base),
    .load_age_limit    (load_age_limit),
    .load_ack          (load_ack),
    .control_enable    (control_enable),
    .ingress_open      (ingress_open),
    .group_base        (group_base),
    .age_limit         (age_limit),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata),
    .adjacency_request (adjacency_request),
    .adjacency_write   (adjacency_write),
    .adjacency_index   (adjacency_index),
    .adjacency_wdata   (adjacency_wdata),
    .adjacency_done    (adjacency_done),
    .adjacency_rdata   (adjacency_rdata),
    .count_select      (count_select),
    .ingress_count     (ingress_count),
    .lookup_count      (lookup_count),
    .egress_count      (egress_count),
    .bank_count        (bank_count)
  );

  // INGRESS
  logic    update_valid;
  logic    update_ready;
  update_t update;

  ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (ingress_rst_n),
    .port_enable  (core_rst_async_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .ingress_open (ingress_open),
    .group_base   (group_base),
    .update_valid (update_valid),
    .update_ready (update_ready),
    .update       (update),
    .count_select (count_select),
    .count_value  (ingress_count)
  );

  // GROUP LOOKUP
  logic        descriptor_valid;
  logic        descriptor_ready;
  descriptor_t descriptor;

  group_lookup u_group_lookup (
    .clk              (core_clk),
    .rst_n            (lookup_rst_n),
    .update_valid     (update_valid),
    .update_ready     (update_ready),
    .update           (update),
    .descriptor_valid (descriptor_valid),
    .descriptor_ready (descriptor_ready),
    .descriptor       (descriptor),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata),
    .count_select     (count_select),
    .count_value      (lookup_count)
  );

  // EXPANDER AND LANES
  logic [NUM_LANES-1:0] lane_push;
  lane_word_t [NUM_LANES-1:0] lane_word;
  logic [NUM_LANES-1:0] lane_pop;
  logic [NUM_LANES-1:0] head_valid;
  lane_word_t [NUM_LANES-1:0] head_word;

  expander #(
    .NUM_LANES (NUM_LANES)
  ) u_expander (
    .clk               (core_clk),
    .rst_n             (expander_rst_n),
    .scan_en           (scan_en),
    .descriptor_valid  (descriptor_valid),
    .descriptor_ready  (descriptor_ready),
    .descriptor        (descriptor),
    .lane_push         (lane_push),
    .lane_word         (lane_word),
    .lane_pop          (lane_pop),
    .adjacency_request (adjacency_request),
    .adjacency_write   (adjacency_write),
    .adjacency_index   (adjacency_index),
    .adjacency_wdata   (adjacency_wdata),
    .adjacency_done    (adjacency_done),
    .adjacency_rdata   (adjacency_rdata)
  );

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    lane_fifo u_lane_fifo (
      .clk        (core_clk),
      .rst_n      (lane_rst_n[lane]),
      .scan_en    (scan_en),
      .push       (lane_push[lane]),
      .push_word  (lane_word[lane]),
      .pop        (lane_pop[lane]),
      .head_valid (head_valid[lane]),
      .head_word  (head_word[lane])
    );
  end

  // CROSSBAR
  logic [NUM_BANKS-1:0] grant_valid;
  grant_word_t [NUM_BANKS-1:0] grant_word;
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0] grant_select;
  logic [NUM_BANKS-1:0] next_valid;
  grant_word_t [NUM_BANKS-1:0] next_word;
  logic [NUM_BANKS-1:0][NUM_SLOTS-1:0] next_select;
  logic [NUM_BANKS-1:0] grant_retire;

  crossbar #(
    .NUM_LANES (NUM_LANES)
  ) u_crossbar (
    .clk          (core_clk),
    .rst_n        (crossbar_rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .lane_pop     (lane_pop),
    .grant_valid  (grant_valid),
    .grant_word   (grant_word),
    .grant_select (grant_select),
    .next_valid   (next_valid),
    .next_word    (next_word),
    .next_select  (next_select),
    .grant_retire (grant_retire)
  );

  // QUEUE BANKS
  logic [NUM_BANKS-1:0] batch_valid;
  logic [NUM_BANKS-1:0][4:0] batch_slot;
  logic [NUM_BANKS-1:0][3:0] batch_count;
  logic [NUM_BANKS-1:0] batch_aged;
  logic [NUM_BANKS-1:0] batch_take;
  logic [NUM_BANKS-1:0][1:0] entry_valid;
  logic [NUM_BANKS-1:0][1:0][2:0] entry_index;
  entry_t [NUM_BANKS-1:0][1:0] entry_data;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    queue_bank u_bank (
      .clk            (core_clk),
      .rst_n          (bank_rst_n[bank]),
      .scan_en        (scan_en),
      .grant_valid    (grant_valid[bank]),
      .grant_word     (grant_word[bank]),
      .grant_select   (grant_select[bank]),
      .next_valid     (next_valid[bank]),
      .next_word      (next_word[bank]),
      .next_select    (next_select[bank]),
      .grant_retire   (grant_retire[bank]),
      .age_limit      (age_limit),
      .batch_valid    (batch_valid[bank]),
      .batch_slot     (batch_slot[bank]),
      .batch_count    (batch_count[bank]),
      .batch_aged     (batch_aged[bank]),
      .batch_take     (batch_take[bank]),
      .entry_valid    (entry_valid[bank]),
      .entry_index    (entry_index[bank]),
      .entry_data     (entry_data[bank]),
      .count_select   (count_select),
      .count_value    (bank_count[bank])
    );
  end

  // EGRESS
  egress u_egress (
    .clk            (core_clk),
    .rst_n          (egress_rst_n),
    .engine_rst_n   (engine_rst_n),
    .scan_en        (scan_en),
    .port_enable    (core_rst_async_n),
    .batch_valid    (batch_valid),
    .batch_slot     (batch_slot),
    .batch_count    (batch_count),
    .batch_aged     (batch_aged),
    .batch_take     (batch_take),
    .entry_valid    (entry_valid),
    .entry_index    (entry_index),
    .entry_data     (entry_data),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_endpoint   (out_endpoint),
    .out_keep       (out_keep),
    .out_last       (out_last),
    .out_aged       (out_aged),
    .out_ready      (out_ready),
    .count_select   (count_select),
    .count_value    (egress_count)
  );

endmodule
