// Shared types and constants of the loss and delay measurement engine
package ldm_pkg;

  // Threshold profiles per slice, chosen after trial synthesis (4 to 16)
  localparam int PROFILES = 8;

  localparam int SESSION_BITS = 11;
  localparam int LOCAL_BITS = 9;
  localparam int DELAY_BITS = 30;
  localparam int BIN_BITS = 16;
  localparam int BINS = 6;
  localparam int THRESHOLDS = 5;

  // Request kinds on desc_side
  localparam logic [2:0] KIND_ETH_LM = 3'd0;
  localparam logic [2:0] KIND_ETH_DM = 3'd1;
  localparam logic [2:0] KIND_MPLS_LM = 3'd2;
  localparam logic [2:0] KIND_MPLS_DM = 3'd3;
  localparam logic [2:0] KIND_CFG_WRITE = 3'd4;
  localparam logic [2:0] KIND_PROF_WRITE = 3'd5;
  localparam logic [2:0] KIND_HIST_READ = 3'd6;

  // Slice operations
  localparam logic [2:0] OP_LM = 3'd0;
  localparam logic [2:0] OP_DM = 3'd1;
  localparam logic [2:0] OP_CFG = 3'd2;
  localparam logic [2:0] OP_PROF = 3'd3;
  localparam logic [2:0] OP_HIST = 3'd4;
  localparam logic [2:0] OP_ERR = 3'd5;

  // Error codes, carried in record bits [15:12]
  localparam logic [3:0] ERR_SHORT = 4'd1;
  localparam logic [3:0] ERR_LONG = 4'd2;
  localparam logic [3:0] ERR_KIND = 4'd3;
  localparam logic [3:0] ERR_PROFILE = 4'd4;
  localparam logic [3:0] ERR_DISABLED = 4'd5;

  // Configuration word bits that leave the bank
  typedef struct packed {
    logic [3:0] profile;
    logic [1:0] reserved;
    logic loss_clamp;
    logic enable;
  } cfg_t;

  // Request to one slice (req_data)
  typedef struct packed {
    logic answer;
    cfg_t cfg;
    logic [2:0] op;
    logic [2:0] kind;
    logic [3:0] err;
    logic [SESSION_BITS-1:0] session;
    logic [7:0] tag;
    logic [319:0] payload;
  } slice_req_t;

  localparam int REQ_BITS = $bits(slice_req_t);

endpackage
