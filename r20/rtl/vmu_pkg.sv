// Sizes and bus types shared by the units of the vector memory slice.
package vmu_pkg;

  // SIZES
  localparam int QUEUE_DEPTH = 16;      // bank queue entries, 8 to 16; see the run record on queue depth
  localparam int BANKS       = 7;
  localparam int LANES       = 4;
  localparam int SLOTS       = 8;       // element buffer slots, one load each
  localparam int RECV_DEPTH  = 7;       // receive FIFO: credit loop plus two
  localparam int SCAN_CHAINS = 26;      // 25 on clk, the last on cfg_clk
  localparam int WORDS       = 1792;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL         = 8'h00;
  localparam logic [7:0] REG_STATUS       = 8'h04;
  localparam logic [7:0] REG_ERROR        = 8'h08;
  localparam logic [7:0] REG_ERROR_ADDR   = 8'h0C;
  localparam logic [7:0] REG_REQ_STALLS   = 8'h10;
  localparam logic [7:0] REG_BANK_STALLS  = 8'h14;
  localparam logic [7:0] REG_STORE_STALLS = 8'h18;
  localparam logic [7:0] REG_LOAD_STALLS  = 8'h1C;
  localparam logic [7:0] REG_CLEAR        = 8'h20;

  // Error causes; a length error wins over a range error
  localparam logic [1:0] CAUSE_NONE   = 2'd0;
  localparam logic [1:0] CAUSE_RANGE  = 2'd1;
  localparam logic [1:0] CAUSE_LENGTH = 2'd2;

  // Request as accepted on the request port
  typedef struct packed {
    logic              store;
    logic [1:0]        tag;
    logic [10:0]       base;
    logic signed [10:0] stride;
    logic [6:0]        len;
  } request_t;                          // 32 bits

  // Generator to bank queue, one bus per bank
  typedef struct packed {
    logic        valid;
    logic        store;
    logic [7:0]  row;
    logic [2:0]  slot;
    logic [5:0]  index;
    logic [63:0] data;
  } bank_request_t;                     // 83 bits

  // Bank to receive FIFO, one bus per bank
  typedef struct packed {
    logic        valid;
    logic [2:0]  slot;
    logic [5:0]  index;
    logic [63:0] data;
  } bank_return_t;                      // 74 bits

  // Generator to element buffer, one per accepted load, in acceptance order
  typedef struct packed {
    logic       valid;
    logic [1:0] tag;
    logic [3:0] last_beat;              // beats minus one
    logic [3:0] last_mask;              // valid elements of the last beat
    logic       error;                  // beats carry zeros and ld_error
  } slot_desc_t;                        // 12 bits

  // Buffer write, reported to the element buffer for its completion masks
  typedef struct packed {
    logic       valid;
    logic [2:0] slot;
    logic [5:0] index;
  } element_done_t;                     // 10 bits

  // First error, captured in the clk domain
  typedef struct packed {
    logic [1:0]  cause;
    logic        store;
    logic [1:0]  tag;
    logic [6:0]  len;
    logic [10:0] base;
    logic [10:0] stride;
  } error_info_t;                       // 34 bits

endpackage
