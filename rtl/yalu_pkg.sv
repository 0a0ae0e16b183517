// Shared sizes and word formats of the batching unit.
package yalu_pkg;

  // SIZES
  localparam int NUM_BANKS = 8;
  localparam int NUM_SLOTS = 32;
  localparam int BATCH_ENTRIES = 8;
  localparam int LAST_ENTRY = 7;
  localparam int LANE_FIFO_DEPTH = 6;
  localparam int WINDOW_ENTRIES = 8;
  localparam int NUM_ENGINES = 4;
  localparam int ENGINE_BUFFERS = 3;       // batch buffers in each egress engine
  localparam int RESET_CYCLES = 8;

  // FIELD WIDTHS
  localparam int GROUP_WIDTH = 24;
  localparam int KEY_WIDTH = 30;
  localparam int OP_WIDTH = 2;
  localparam int VALUE_WIDTH = 32;
  localparam int TAG_WIDTH = 16;
  localparam int LINE_WIDTH = 10;
  localparam int COUNT_WIDTH = 13;

  // WORD FORMATS
  typedef struct packed {
    logic [KEY_WIDTH-1:0] key;
    logic [OP_WIDTH-1:0] op;
    logic [VALUE_WIDTH-1:0] value;
    logic [TAG_WIDTH-1:0] tag;
  } payload_t;

  typedef struct packed {
    logic [8:0] group;             // index inside the window
    payload_t payload;
  } update_t;

  typedef struct packed {
    logic [LINE_WIDTH-1:0] first_line;
    logic [COUNT_WIDTH-1:0] count;
    payload_t payload;
  } descriptor_t;

  typedef struct packed {
    logic [2:0] bank;
    logic [4:0] slot;
    payload_t payload;
  } lane_word_t;

  typedef struct packed {
    logic [4:0] slot;
    payload_t payload;
  } grant_word_t;

  // Queue entry, also the egress entry: value [31:0], key [61:32], op [63:62]
  typedef struct packed {
    logic [OP_WIDTH-1:0] op;
    logic [KEY_WIDTH-1:0] key;
    logic [VALUE_WIDTH-1:0] value;
  } entry_t;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CONTROL = 16'h0000;
  localparam logic [15:0] ADDR_GROUP_BASE = 16'h0001;
  localparam logic [15:0] ADDR_AGE_LIMIT = 16'h0002;
  localparam logic [15:0] AGE_LIMIT_DEFAULT = 16'h1000;

endpackage
