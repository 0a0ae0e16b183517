// Ingress skid buffer with the group window check.
module ingress
  import yalu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  input  logic         ingress_open,
  input  logic [14:0]  group_base,
  output logic         update_valid,
  input  logic         update_ready,
  output update_t      update,
  input  logic [2:0]   count_select,
  output logic [31:0]  count_value
);

  // SKID STATE
  update_t    entry [2];
  logic [1:0] entry_valid;
  logic [1:0] entry_hit;                // window check made at the handshake
  logic       write_pointer;
  logic       read_pointer;
  logic       room;                     // at most one entry held

  logic       handshake;
  logic       window_hit;
  update_t    incoming;
  logic       head_valid;
  logic       head_hit;
  logic       head_pop;
  logic [1:0] held_next;

  assign in_ready = room & ingress_open & port_enable;
  assign handshake = in_valid & in_ready;

  // WINDOW CHECK
  assign window_hit = in_data[23:9] == group_base;

  assign incoming.group = in_data[8:0];
  assign incoming.payload.key = in_data[53:24];
  assign incoming.payload.op = in_data[55:54];
  assign incoming.payload.value = in_data[87:56];
  assign incoming.payload.tag = in_data[103:88];

  // ENTRY WRITE
  // The free entry loads whenever there is room, so in_valid only reaches the valid flags.
  always_ff @(posedge clk) begin
    if (room) begin
      entry[write_pointer] <= incoming;
      entry_hit[write_pointer] <= window_hit;
    end
  end

  // HEAD
  assign head_valid = entry_valid[read_pointer];
  assign head_hit = entry_hit[read_pointer];
  assign update_valid = head_valid & head_hit;
  assign update = entry[read_pointer];

  // A missed update leaves the head in its own cycle without an offer
  assign head_pop = head_valid & (~head_hit | update_ready);

  // POINTERS AND FLAGS
  always_comb begin
    held_next = entry_valid;
    if (head_pop) begin
      held_next[read_pointer] = 1'b0;
    end
    if (handshake) begin
      held_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      room <= 1'b1;
    end else begin
      entry_valid <= held_next;
      if (handshake) begin
        write_pointer <= ~write_pointer;
      end
      if (head_pop) begin
        read_pointer <= ~read_pointer;
      end
      room <= ~(held_next[0] & held_next[1]);
    end
  end

  // COUNTERS
  logic        accepted;
  logic        missed;
  logic [31:0] update_count;
  logic [31:0] miss_count;

  // Both events are registered so the late in_valid and in_data stay off the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      missed <= 1'b0;
    end else begin
      accepted <= handshake;
      missed <= handshake & ~window_hit;
    end
  end

  event_counter u_update_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (accepted),
    .value       (update_count)
  );

  event_counter u_miss_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (missed),
    .value       (miss_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_value <= '0;
    end else begin
      case (count_select)
        3'd0:    count_value <= update_count;
        3'd1:    count_value <= miss_count;
        default: count_value <= '0;
      endcase
    end
  end

endmodule
