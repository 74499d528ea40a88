// ============================================================================
// tdec_descrambler.sv : self-synchronous descrambler for both framings
// ============================================================================

module tdec_descrambler
  import tdec_pkg::*;
(
  input  logic [BLOCK_BITS-1:0]  block,
  input  logic                   framing,
  input  logic [CTX_STATE_W-1:0] state,
  output logic [DESC_BITS-1:0]   descrambled,
  output logic [CTX_STATE_W-1:0] state_next
);

  localparam int PAYLOAD_BITS = 256;

  // Received history, oldest bit at index 0
  logic [CTX_STATE_W-1:0] state_reversed;

  for (genvar i = 0; i < CTX_STATE_W; i++) begin : g_reverse
    assign state_reversed[i] = state[CTX_STATE_W-1-i];
  end

  // ==========================================================================
  // Clause 119: the whole 257b block is scrambled
  // ==========================================================================

  logic [BLOCK_BITS+CTX_STATE_W-1:0] history_block;
  logic [BLOCK_BITS-1:0]             clause119;

  assign history_block = {block, state_reversed};

  for (genvar n = 0; n < BLOCK_BITS; n++) begin : g_clause119
    assign clause119[n] = history_block[n+58] ^ history_block[n+19] ^ history_block[n];
  end

  // ==========================================================================
  // Clause 91: scrambled 64-bit payloads, header bit and flags in the clear
  // ==========================================================================

  logic                    compressed;
  logic [1:0]              control_index;
  logic [2:0]              before_control;
  logic [3:0]              at_control;
  logic [PAYLOAD_BITS-1:0] payload_base;
  logic [PAYLOAD_BITS-1:0] payload;

  // A header of 0 with no control flag fails the check and is unpacked as k=3
  assign compressed = !block[0];

  always_comb begin
    if (!block[1]) begin
      control_index = 2'd0;
    end else if (!block[2]) begin
      control_index = 2'd1;
    end else if (!block[3]) begin
      control_index = 2'd2;
    end else begin
      control_index = 2'd3;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_control
    assign at_control[j] = compressed && control_index == j;
  end

  for (genvar j = 0; j < 3; j++) begin : g_before
    assign before_control[j] = compressed && control_index > j;
  end

  // Payload stream with the dropped nibble still missing
  for (genvar j = 0; j < 4; j++) begin : g_unpack
    for (genvar m = 0; m < 64; m++) begin : g_bit
      localparam int N = 64 * j + m;
      if (j < 3 && m < 4) begin : g_shift_kept
        assign payload_base[N] = before_control[j] ? block[N+9] : at_control[j] ? block[m+5] : block[N+1];
      end else if (j < 3) begin : g_shift
        assign payload_base[N] = before_control[j] ? block[N+9] : block[N+1];
      end else if (m < 4) begin : g_kept
        assign payload_base[N] = at_control[j] ? block[m+5] : block[N+1];
      end else begin : g_plain
        assign payload_base[N] = block[N+1];
      end
    end
  end

  // Rebuild of the dropped type nibble (IEEE 802.3, Clause 91.5.3.5)
  logic [PAYLOAD_BITS+CTX_STATE_W-1:0] history_base;
  logic [3:0]                          low_by_index     [4];
  logic [3:0]                          earlier_by_index [4];
  logic [3:0]                          nibble_by_index  [4];

  assign history_base = {payload_base, state_reversed};

  for (genvar k = 0; k < 4; k++) begin : g_index
    for (genvar i = 0; i < 4; i++) begin : g_bit
      localparam int LOW  = 64 * k + i;
      localparam int HIGH = 64 * k + 4 + i;
      assign low_by_index[k][i]     = history_base[LOW+58] ^ history_base[LOW+19] ^ history_base[LOW];
      assign earlier_by_index[k][i] = history_base[HIGH+19] ^ history_base[HIGH];
    end
  end

  // One rebuild per position keeps the state out of the later positions
  for (genvar k = 0; k < 4; k++) begin : g_rebuild
    assign nibble_by_index[k] = type_high(low_by_index[k]) ^ earlier_by_index[k];
  end

  for (genvar j = 0; j < 4; j++) begin : g_insert
    for (genvar m = 0; m < 64; m++) begin : g_bit
      localparam int N = 64 * j + m;
      if (m >= 4 && m < 8) begin : g_nibble
        assign payload[N] = at_control[j] ? nibble_by_index[j][m-4] : payload_base[N];
      end else begin : g_keep
        assign payload[N] = payload_base[N];
      end
    end
  end

  logic [PAYLOAD_BITS+CTX_STATE_W-1:0] history_payload;
  logic [PAYLOAD_BITS-1:0]             clause91;

  assign history_payload = {payload, state_reversed};

  for (genvar n = 0; n < PAYLOAD_BITS; n++) begin : g_clause91
    assign clause91[n] = history_payload[n+58] ^ history_payload[n+19] ^ history_payload[n];
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign descrambled = framing ? {clause91, block[4:1], block[0]}
                               : {clause119[256:1], clause119[4:1], clause119[0]};

  for (genvar i = 0; i < CTX_STATE_W; i++) begin : g_state
    assign state_next[i] = framing ? payload[PAYLOAD_BITS-1-i] : block[BLOCK_BITS-1-i];
  end

endmodule
