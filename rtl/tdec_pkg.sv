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

endpackage
