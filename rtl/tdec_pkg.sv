// ============================================================================
// tdec_pkg.sv : shared constants of the transcoding decoder
// ============================================================================

package tdec_pkg;

  // Sizes
  localparam int LANE_FIFO_DEPTH = 6;
  localparam int BLOCK_BITS      = 257;
  localparam int LANE_WORD_BITS  = 264;
  localparam int MAP_BITS        = 528;
  localparam int CTX_BITS        = 92;
  localparam int MAP_ENTRY_BITS  = 11;
  localparam int DELTA_BITS      = 10;
  localparam int CHANNELS        = 16;
  localparam int PORTS           = 8;
  localparam int LANES           = 16;

  // Lane word fields
  localparam int LW_CWS    = 257;
  localparam int LW_UNCORR = 258;
  localparam int LW_CHAN   = 259;
  localparam int LW_VALID  = 263;

  // Context word fields
  localparam int CTX_STATE     = 0;
  localparam int CTX_STATE_W   = 58;
  localparam int CTX_COUNT     = 58;
  localparam int CTX_COUNT_W   = 18;
  localparam int CTX_LOCKED    = 76;
  localparam int CTX_RUN       = 77;
  localparam int CTX_RUN_W     = 3;
  localparam int CTX_BAD       = 80;

  localparam logic [CTX_BITS-1:0] CTX_INIT = CTX_BITS'(1) << CTX_BAD;

  // Channel map entry fields
  localparam int MAP_ENABLE  = 0;
  localparam int MAP_FRAMING = 1;
  localparam int MAP_PROFILE = 2;
  localparam int MAP_TAG     = 4;

  // 66b sync headers and the error block
  localparam logic [1:0]  SYNC_DATA    = 2'b10;
  localparam logic [1:0]  SYNC_CONTROL = 2'b01;
  localparam logic [65:0] ERROR_BLOCK  = {{8{7'h1E}}, 8'h1E, 2'b01};

  // Global settings
  localparam int PROFILES       = 4;
  localparam int SPACING_BITS   = 18;
  localparam int GROUP_BITS     = 4;
  localparam int PATTERN_BITS   = 32;
  localparam int THRESHOLD_BITS = 3;
  localparam int SETTING_LOCK   = 8;

  localparam logic [PATTERN_BITS-1:0] PATTERN_BASE = 32'h4D5A_0000;

  // Descrambled block: header bit, flags, 256 payload bits
  localparam int DESC_BITS = 261;

  typedef struct packed {
    logic [CTX_BITS-CTX_BAD-2:0] zero;
    logic                        bad_history;
    logic [CTX_RUN_W-1:0]        run;
    logic                        locked;
    logic [CTX_COUNT_W-1:0]      count;
    logic [CTX_STATE_W-1:0]      state;
  } context_t;

  // High nibble of a 66b block type from its unique low nibble, 0 for none
  function automatic logic [3:0] type_high(input logic [3:0] low);
    case (low)
      4'hE:    type_high = 4'h1;
      4'hD:    type_high = 4'h2;
      4'h3:    type_high = 4'h3;
      4'hB:    type_high = 4'h4;
      4'h5:    type_high = 4'h5;
      4'h6:    type_high = 4'h6;
      4'h8:    type_high = 4'h7;
      4'h7:    type_high = 4'h8;
      4'h9:    type_high = 4'h9;
      4'hA:    type_high = 4'hA;
      4'h4:    type_high = 4'hB;
      4'hC:    type_high = 4'hC;
      4'h2:    type_high = 4'hD;
      4'h1:    type_high = 4'hE;
      4'hF:    type_high = 4'hF;
      default: type_high = 4'h0;
    endcase
  endfunction

endpackage
