// Core side of the register port, with transfers, counter reads and the configuration shadows.
module core_access
  import yalu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TRANSFER FROM REG_PORT
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [15:0] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,

  // SHADOW LOAD FROM REG_PORT
  input  logic        load_req,
  input  logic [14:0] load_group_base,
  input  logic [7:0]  load_age_limit,
  output logic        load_ack,
  input  logic        control_enable,

  // CONFIGURATION
  output logic        ingress_open,
  output logic [14:0] group_base,
  output logic [7:0]  age_limit,

  // GROUP TABLE
  output logic        table_request,
  output logic        table_write,
  output logic [8:0]  table_index,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata,

  // ADJACENCY
  output logic        adjacency_request,
  output logic        adjacency_write,
  output logic [11:0] adjacency_index,
  output logic [31:0] adjacency_wdata,
  input  logic        adjacency_done,
  input  logic [31:0] adjacency_rdata,

  // COUNTERS
  output logic [2:0]  count_select,
  input  logic [31:0] ingress_count,
  input  logic [31:0] lookup_count,
  input  logic [31:0] egress_count,
  input  logic [NUM_BANKS-1:0][31:0] bank_count
);

  // SYNCHRONIZERS
  // The request flags are not gated by rst_n: the acknowledge logic needs their true level
  // during a core reset.
  logic xfer_req_synced;
  logic load_req_synced;
  logic enable_synced;

  synchronizer #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_xfer_req_sync (
    .clk (clk),
    .d   (xfer_req),
    .q   (xfer_req_synced)
  );

  synchronizer #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_load_req_sync (
    .clk (clk),
    .d   (load_req),
    .q   (load_req_synced)
  );

  synchronizer #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_enable_sync (
    .clk (clk),
    .d   (control_enable),
    .q   (enable_synced)
  );

  // SHADOW LOAD
  // Both acknowledges have no reset and fall only with their request. One that is up when
  // a core reset starts stays up, so reg_port always sees it and the core never serves
  // the same request a second time after the reset.
  logic loaded;
  logic load_start;
  logic shadow_clk;

  assign load_start = rst_n & load_req_synced & !load_ack;

  always_ff @(posedge clk) begin
    load_ack <= load_req_synced & (load_ack | load_start);
  end

  // Only a load whose request rose after this core reset sets loaded. A request that is
  // still up from before can carry values that a reg_port reset under way is replacing.
  logic request_low_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_low_seen <= 1'b0;
    end else if (!load_req_synced) begin
      request_low_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (load_start && request_low_seen) begin
      loaded <= 1'b1;
    end
  end

  clock_gate u_shadow_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load_start),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      group_base <= '0;
      age_limit <= '0;
    end else begin
      group_base <= load_group_base;
      age_limit <= load_age_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_open <= 1'b0;
    end else begin
      ingress_open <= enable_synced & loaded;
    end
  end

  // TRANSFER START
  // The request is served only after a shadow load since the last core reset.
  logic        xfer_start;
  logic        busy;
  logic        aborted;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  assign xfer_start = rst_n & xfer_req_synced & !xfer_ack & !busy & loaded;

  always_ff @(posedge clk) begin
    if (xfer_start) begin
      request_write <= xfer_write;
      request_addr <= xfer_addr;
      request_wdata <= xfer_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_select <= '0;
    end else if (xfer_start) begin
      count_select <= xfer_addr[2:0];
    end
  end

  assign table_write = request_write;
  assign table_index = request_addr[8:0];
  assign table_wdata = request_wdata;
  assign adjacency_write = request_write;
  assign adjacency_index = request_addr[11:0];
  assign adjacency_wdata = request_wdata;

  // ADDRESS DECODE
  logic bank_counter;
  logic unit_counter;
  logic table_access;
  logic adjacency_access;

  assign bank_counter = (request_addr[15:6] == 10'h004);
  assign unit_counter = (request_addr[15:3] == 13'h0028);
  assign table_access = (request_addr[15:9] == 7'h08);
  assign adjacency_access = (request_addr[15:12] == 4'h2);

  // COUNTER SELECT
  logic [31:0] unit_value;
  logic [31:0] counter_value;

  always_comb begin
    case (request_addr[2:0])
      3'd0: unit_value = ingress_count;
      3'd1: unit_value = ingress_count;
      3'd2: unit_value = lookup_count;
      3'd3: unit_value = egress_count;
      3'd4: unit_value = egress_count;
      3'd5: unit_value = egress_count;
      default: unit_value = '0;
    endcase
  end

  assign counter_value = bank_counter ? bank_count[request_addr[5:3]] : unit_value;

  // TRANSFER SEQUENCE
  // Counters answer two edges after count_select moves. A transfer whose request fell
  // while it ran was abandoned by a reg_port reset, so it completes without an acknowledge.
  typedef enum logic [1:0] {
    STEP_DECODE,
    STEP_COUNTER,
    STEP_TABLE
  } step_t;

  step_t       step;
  logic        finish;
  logic [31:0] result;

  always_comb begin
    finish = 1'b0;
    result = '0;
    if (busy) begin
      case (step)
        STEP_DECODE: begin
          finish = !(bank_counter | unit_counter | table_access | adjacency_access);
        end
        STEP_COUNTER: begin
          finish = 1'b1;
          result = request_write ? '0 : counter_value;
        end
        STEP_TABLE: begin
          finish = table_done | adjacency_done;
          result = table_access ? table_rdata : adjacency_rdata;
        end
        default: begin
          finish = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      aborted <= 1'b0;
      step <= STEP_DECODE;
      table_request <= 1'b0;
      adjacency_request <= 1'b0;
    end else if (xfer_start) begin
      busy <= 1'b1;
      aborted <= 1'b0;
      step <= STEP_DECODE;
    end else if (busy) begin
      aborted <= aborted | !xfer_req_synced;
      case (step)
        STEP_DECODE: begin
          if (bank_counter || unit_counter) begin
            step <= STEP_COUNTER;
          end else if (table_access || adjacency_access) begin
            step <= STEP_TABLE;
            table_request <= table_access;
            adjacency_request <= adjacency_access;
          end
        end
        STEP_TABLE: begin
          if (finish) begin
            table_request <= 1'b0;
            adjacency_request <= 1'b0;
          end
        end
        default: ;
      endcase
      if (finish) begin
        busy <= 1'b0;
        step <= STEP_DECODE;
      end
    end
  end

  // ACKNOWLEDGE
  logic reply;

  assign reply = finish & !aborted & xfer_req_synced & rst_n;

  always_ff @(posedge clk) begin
    xfer_ack <= xfer_req_synced & (xfer_ack | reply);
  end

  always_ff @(posedge clk) begin
    if (reply) begin
      xfer_rdata <= result;
    end
  end

endmodule
