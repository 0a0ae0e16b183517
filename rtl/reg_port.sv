// Register port on reg_clk with the configuration registers and the crossings to the core.
module reg_port
  import yalu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,

  // REQUESTER
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE TRANSFER
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,

  // SHADOW LOAD
  output logic        load_req,
  output logic [14:0] load_group_base,
  output logic [7:0]  load_age_limit,
  input  logic        load_ack,
  output logic        control_enable
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_CORE,
    ACCESS_LOAD,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic          ack;
  logic [14:0]   group_base;
  logic [12:0]   age_limit;

  // SYNCHRONIZERS
  logic xfer_ack_synced;
  logic load_ack_synced;

  synchronizer #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_xfer_ack_sync (
    .clk (clk),
    .d   (xfer_ack),
    .q   (xfer_ack_synced)
  );

  synchronizer #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_load_ack_sync (
    .clk (clk),
    .d   (load_ack),
    .q   (load_ack_synced)
  );

  // ACCESS DECODE
  logic access_start;
  logic local_access;
  logic config_write;
  logic waits_for_load;
  logic [31:0] local_rdata;

  assign access_start = reg_req & (state == ACCESS_IDLE);
  assign local_access = (reg_addr[15:8] == 8'h00);
  assign config_write = access_start & local_access & reg_write;
  assign waits_for_load = (reg_addr == ADDR_GROUP_BASE) | (reg_addr == ADDR_AGE_LIMIT);

  always_comb begin
    local_rdata = '0;
    case (reg_addr)
      ADDR_CONTROL: local_rdata[0] = control_enable;
      ADDR_GROUP_BASE: local_rdata[14:0] = group_base;
      ADDR_AGE_LIMIT: local_rdata[12:0] = age_limit;
      default: local_rdata = '0;
    endcase
  end

  // CORE TRANSFER
  // The held address and data change only at a launch, which needs both flags low and the
  // port out of reset, so the core never sees them move under a request it may be serving.
  logic xfer_launch;
  logic xfer_complete;

  assign xfer_launch = rst_n & ((access_start & !local_access) | (state == ACCESS_CORE))
                     & !xfer_req & !xfer_ack_synced;
  assign xfer_complete = (state == ACCESS_CORE) & xfer_req & xfer_ack_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xfer_req <= 1'b0;
    end else if (xfer_launch) begin
      xfer_req <= 1'b1;
    end else if (xfer_complete) begin
      xfer_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (xfer_launch) begin
      xfer_write <= reg_write;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  // SHADOW LOAD
  // The load repeats for as long as the port is out of reset, so the core shadows are
  // refreshed after a reset of either domain.
  logic load_launch;
  logic load_complete;
  logic load_after_write;

  assign load_launch = rst_n & !load_req & !load_ack_synced;
  assign load_complete = load_req & load_ack_synced;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_req <= 1'b0;
      load_after_write <= 1'b0;
    end else if (load_launch) begin
      load_req <= 1'b1;
      load_after_write <= (state == ACCESS_LOAD);
    end else if (load_complete) begin
      load_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_launch) begin
      load_group_base <= group_base;
      load_age_limit <= age_limit[12:5];
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_enable <= 1'b0;
      group_base <= '0;
      age_limit <= AGE_LIMIT_DEFAULT[12:0];
    end else if (config_write) begin
      case (reg_addr)
        ADDR_CONTROL: control_enable <= reg_wdata[0];
        ADDR_GROUP_BASE: group_base <= reg_wdata[14:0];
        ADDR_AGE_LIMIT: age_limit <= reg_wdata[12:0];
        default: ;
      endcase
    end
  end

  // ACCESS SEQUENCE
  // A GROUP_BASE or AGE_LIMIT write is acknowledged once a load launched after it has
  // completed, because only then does the core use the new value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      ack <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (access_start) begin
            if (!local_access) begin
              state <= ACCESS_CORE;
            end else if (reg_write && waits_for_load) begin
              state <= ACCESS_LOAD;
            end else begin
              state <= ACCESS_DONE;
              ack <= 1'b1;
            end
          end
        end
        ACCESS_CORE: begin
          if (xfer_complete) begin
            state <= ACCESS_DONE;
            ack <= 1'b1;
          end
        end
        ACCESS_LOAD: begin
          if (load_complete && load_after_write) begin
            state <= ACCESS_DONE;
            ack <= 1'b1;
          end
        end
        ACCESS_DONE: begin
          if (!reg_req) begin
            state <= ACCESS_IDLE;
            ack <= 1'b0;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
          ack <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_start && local_access && !reg_write) begin
      reg_rdata <= local_rdata;
    end else if (xfer_complete) begin
      reg_rdata <= xfer_rdata;
    end
  end

  assign reg_ack = ack & port_enable;

endmodule
