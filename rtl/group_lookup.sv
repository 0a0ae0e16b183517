// Group table lookup with the descriptor check and table access for the register port.
module group_lookup
  import yalu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_valid,
  output logic        update_ready,
  input  update_t     update,
  output logic        descriptor_valid,
  input  logic        descriptor_ready,
  output descriptor_t descriptor,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [8:0]  table_index,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata,
  input  logic [2:0]  count_select,
  output logic [31:0] count_value
);

  // TABLE ACCESS STATE
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_WRITE,
    ACCESS_CLOSE
  } access_state_t;

  access_state_t access_state;
  logic          access_write;
  logic [8:0]    access_index;
  logic          access_cycle;          // the access owns the macro in this cycle

  assign access_cycle = (access_state == ACCESS_READ) | (access_state == ACCESS_WRITE);

  // LOOKUP ISSUE
  // A read is issued only if its descriptor can be registered at the next edge even when
  // the expander takes nothing then. Occupancy counts both descriptor registers and the
  // read in flight. Its flags are registered, so only descriptor_ready arrives late.
  logic room_low;                       // at most one descriptor held or in flight
  logic room_two;                       // exactly two
  logic lookup_issue;
  logic table_enable;
  logic table_we;
  logic [7:0] table_address;
  logic [63:0] table_line;
  logic [63:0] hold_line;

  assign update_ready = ~access_cycle & (room_low | (room_two & descriptor_ready));
  assign lookup_issue = update_valid & update_ready;

  // TABLE MACRO
  assign table_enable = lookup_issue | access_cycle;
  assign table_we = access_state == ACCESS_WRITE;
  assign table_address = access_cycle ? access_index[8:1] : update.group[8:1];

  sram_256x64 u_table (
    .clk   (clk),
    .ce    (table_enable),
    .we    (table_we),
    .addr  (table_address),
    .wdata (hold_line),
    .rdata (table_line)
  );

  // READ IN FLIGHT
  logic     read_valid;
  logic     read_half;
  payload_t read_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_issue;
    end
  end

  // Loaded every cycle to keep the issue decision off a wide enable
  always_ff @(posedge clk) begin
    read_half <= update.group[0];
    read_payload <= update.payload;
  end

  // DESCRIPTOR CHECK
  logic [31:0]           word;
  logic [LINE_WIDTH-1:0] first_line;
  logic [COUNT_WIDTH-1:0] count;
  logic [LINE_WIDTH-1:0] extra_lines;    // lines after the first
  logic [LINE_WIDTH:0]   last_line;
  logic                  list_error;
  logic                  land;
  descriptor_t           landing;

  assign word = read_half ? table_line[63:32] : table_line[31:0];
  assign first_line = word[9:0];
  assign count = word[22:10];
  assign extra_lines = LINE_WIDTH'((count - 1'b1) >> 3);
  assign last_line = {1'b0, first_line} + {1'b0, extra_lines};

  assign list_error = ~word[31]
                    | (count == '0)
                    | (count > 13'd4096)
                    | last_line[LINE_WIDTH];

  assign land = read_valid & ~list_error;

  assign landing.first_line = first_line;
  assign landing.count = count;
  assign landing.payload = read_payload;

  // DESCRIPTOR REGISTERS
  descriptor_t head;
  descriptor_t spare;
  logic        head_valid;
  logic        spare_valid;
  logic        pop;
  logic [1:0]  occupancy_next;

  assign pop = head_valid & descriptor_ready;
  assign descriptor_valid = head_valid;
  assign descriptor = head;

  always_ff @(posedge clk) begin
    if (!head_valid | pop) begin
      head <= spare_valid ? spare : landing;
    end
    if (!spare_valid | pop) begin
      spare <= landing;
    end
  end

  // Planned occupancy assumes the read in flight lands, so a list error costs one cycle
  assign occupancy_next = 2'(head_valid) + 2'(spare_valid) + 2'(read_valid) - 2'(pop) + 2'(lookup_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      room_low <= 1'b1;
      room_two <= 1'b0;
    end else begin
      head_valid <= spare_valid | (head_valid & ~pop) | land;
      spare_valid <= spare_valid ? (~pop | land) : (head_valid & ~pop & land);
      room_low <= occupancy_next <= 2'd1;
      room_two <= occupancy_next == 2'd2;
    end
  end

  // TABLE ACCESS
  // A new access starts only after table_request has been seen low, so a request that
  // is still high in the cycle of table_done does not repeat the access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      table_done <= 1'b0;
    end else begin
      table_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (table_request) begin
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
            table_done <= 1'b1;
          end
        end
        ACCESS_WRITE: begin
          access_state <= ACCESS_CLOSE;
          table_done <= 1'b1;
        end
        default: begin
          if (!table_request) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE) begin
      access_write <= table_write;
      access_index <= table_index;
    end
  end

  // Read data and the merged line for the write
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_CAPTURE) begin
      table_rdata <= access_index[0] ? table_line[63:32] : table_line[31:0];
      hold_line <= access_index[0] ? {table_wdata, table_line[31:0]} : {table_line[63:32], table_wdata};
    end
  end

  // COUNTERS
  logic        error_event;
  logic [31:0] error_count;

  // Registered so the check on the macro output stays off the counter carry chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event <= 1'b0;
    end else begin
      error_event <= read_valid & list_error;
    end
  end

  event_counter u_error_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (error_event),
    .value       (error_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_value <= '0;
    end else begin
      count_value <= (count_select == 3'd2) ? error_count : '0;
    end
  end

endmodule
