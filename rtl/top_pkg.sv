// ----------------------------------------------------------------
// top_pkg.sv
// Register map and constants of the control top
// ----------------------------------------------------------------

package top_pkg;

  // ----------------------------------------------------------------
  // Array
  // ----------------------------------------------------------------

  localparam int COLUMNS      = 8;
  localparam int TILES        = 16;
  localparam int WORD_BITS    = 56;
  localparam int HALF_BITS    = 28;
  localparam int DELAY_BITS   = 6;
  localparam int TAP_BITS     = 16;
  localparam int TAP_ADDRESS  = 6;
  localparam int SCAN_CHAINS  = 36;

  // ----------------------------------------------------------------
  // Register offsets
  // ----------------------------------------------------------------

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_COMMAND    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_REFUSED    = 12'h00C;
  localparam logic [11:0] ADDR_DESKEW_ERR = 12'h010;
  localparam logic [11:0] ADDR_ADAPT      = 12'h014;
  localparam logic [11:0] ADDR_TRAIN_LEN  = 12'h018;
  localparam logic [11:0] ADDR_DESKEW_OVR = 12'h01C;
  localparam logic [11:0] ADDR_DESKEW     = 12'h020;
  localparam logic [11:0] ADDR_ERR_COUNT  = 12'h100;
  localparam logic [11:0] ADDR_SAT_COUNT  = 12'h140;
  localparam logic [11:0] ADDR_STORE      = 12'h800;

  localparam logic [31:0] ID_VALUE        = 32'h5E0E0001;

  // COMMAND bits
  localparam int CMD_APPLY    = 0;
  localparam int CMD_RETRAIN  = 1;
  localparam int CMD_SNAPSHOT = 2;
  localparam int CMD_RESTART  = 3;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [COLUMNS-1:0][DELAY_BITS-1:0] deskew_delay;
    logic [COLUMNS-1:0]                 deskew_override;
    logic [15:0]                        train_len;
    logic [3:0]                         mu_freq;
    logic [3:0]                         mu_phase;
    logic [3:0]                         mu_tap;
    logic                               adapt;
    logic                               format;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    deskew_delay:    '0,
    deskew_override: '0,
    train_len:       16'h0800,
    mu_freq:         4'hA,
    mu_phase:        4'h5,
    mu_tap:          4'h3,
    adapt:           1'b1,
    format:          1'b0
  };

  // ----------------------------------------------------------------
  // Tap store
  // ----------------------------------------------------------------

  localparam int STORE_WORD_BITS = 64;
  localparam int STORE_ADDRESS   = 8;
  localparam int WORD_PHASE      = 14;
  localparam int WORD_COMPLETION = 15;

  localparam logic [15:0] COMPLETION_TAG = 16'hC0DE;

  // Cycles from the store's tap address register to its read data register
  localparam int TAP_READ_LATENCY = 4;

  // Cycles between a tile's hold and its first tap access
  localparam int HOLD_SETTLE = 4;

  // ----------------------------------------------------------------
  // Address classes
  // ----------------------------------------------------------------

  function automatic logic is_store(input logic [11:0] address);
    return (address & 12'h800) == ADDR_STORE;
  endfunction

  function automatic logic is_counter(input logic [11:0] address);
    return (address & 12'hFC0) == ADDR_ERR_COUNT
        || (address & 12'hFC0) == ADDR_SAT_COUNT;
  endfunction

  function automatic logic is_deskew(input logic [11:0] address);
    return (address & 12'hFE0) == ADDR_DESKEW;
  endfunction

  function automatic logic is_setting(input logic [11:0] address);
    return address[11:2] == ADDR_ADAPT[11:2]
        || address[11:2] == ADDR_TRAIN_LEN[11:2]
        || address[11:2] == ADDR_DESKEW_OVR[11:2]
        || is_deskew(address);
  endfunction

  // Writes that the clk domain performs
  function automatic logic is_clk_write(input logic [11:0] address);
    return address[11:2] == ADDR_COMMAND[11:2]
        || address[11:2] == ADDR_REFUSED[11:2]
        || address[11:2] == ADDR_DESKEW_ERR[11:2]
        || is_counter(address)
        || is_store(address);
  endfunction

  // Reads that the clk domain answers
  function automatic logic is_clk_read(input logic [11:0] address);
    return address[11:2] == ADDR_STATUS[11:2]
        || address[11:2] == ADDR_REFUSED[11:2]
        || address[11:2] == ADDR_DESKEW_ERR[11:2]
        || is_setting(address)
        || is_counter(address)
        || is_store(address);
  endfunction

endpackage
