// ============================================================================
// tdec_crossbar.sv : header check and expansion to four 66b blocks
// ============================================================================

module tdec_crossbar
  import tdec_pkg::*;
(
  input  logic [DESC_BITS-1:0] descrambled,
  input  logic                 framing,
  output logic [263:0]         blocks,
  output logic                 header_fail
);

  logic         head;
  logic [3:0]   flags;
  logic [255:0] body;
  logic         compressed;
  logic [1:0]   control_index;
  logic [3:0]   nibble_clause119;
  logic [3:0]   nibble_clause91;
  logic [3:0]   nibble;

  assign head  = descrambled[0];
  assign flags = descrambled[4:1];
  assign body  = descrambled[260:5];

  // First control block
  assign compressed = !head;

  always_comb begin
    if (!flags[0]) begin
      control_index = 2'd0;
    end else if (!flags[1]) begin
      control_index = 2'd1;
    end else if (!flags[2]) begin
      control_index = 2'd2;
    end else begin
      control_index = 2'd3;
    end
  end

  // Header check
  assign nibble_clause119 = body[7:4];
  assign nibble_clause91  = body[64*control_index +: 4];
  assign nibble           = framing ? nibble_clause91 : nibble_clause119;
  assign header_fail      = compressed && (flags == 4'hF || nibble == 4'h0);

  // Expansion
  // Clause 91 payloads arrive in place from the descrambler, type byte included.
  for (genvar j = 0; j < 4; j++) begin : g_block
    logic        rebuild;
    logic [63:0] payload;

    assign rebuild = !framing && compressed && control_index == j;

    // Blocks ahead of the first control block sit one type byte higher
    if (j < 3) begin : g_shift
      logic shift;

      assign shift         = !framing && compressed && control_index > j;
      assign payload[63:8] = shift ? body[64*j+71:64*j+16] : body[64*j+63:64*j+8];
      assign payload[7:0]  = rebuild ? {type_high(nibble_clause119), nibble_clause119}
                           : shift   ? body[64*j+15:64*j+8]
                           :           body[64*j+7:64*j];
    end else begin : g_last
      assign payload[63:8] = body[64*j+63:64*j+8];
      assign payload[7:0]  = rebuild ? {type_high(nibble_clause119), nibble_clause119} : body[64*j+7:64*j];
    end

    assign blocks[66*j+65:66*j] = {payload, head || flags[j] ? SYNC_DATA : SYNC_CONTROL};
  end

endmodule
