// ============================================================================
// tdec_port_pipe.sv : port pipeline from pair read to map output
// ============================================================================

module tdec_port_pipe
  import tdec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Pairs from the lane front end
  input  logic                      pair_valid,
  input  logic [LANE_WORD_BITS-1:0] pair_a,
  input  logic [LANE_WORD_BITS-1:0] pair_b,
  input  logic                      pair_first,
  output logic                      pair_pop,
  output logic                      accept,

  // Mapper
  output logic [MAP_BITS-1:0]       map_data,
  output logic [1:0]                map_keep,
  output logic [6:0]                map_tag,
  output logic                      map_valid,
  input  logic                      map_ready,

  // Context
  output logic                      ctx_rd_valid,
  output logic [3:0]                ctx_rd_chan,
  input  logic [CTX_BITS-1:0]       ctx_rd_data,
  input  logic [MAP_ENTRY_BITS-1:0] ctx_rd_map,
  output logic                      ctx_wr_valid,
  output logic [3:0]                ctx_wr_chan,
  output logic [CTX_BITS-1:0]       ctx_wr_data,

  // Counter sweep
  input  logic                      cnt_sel,
  input  logic [3:0]                cnt_chan,
  output logic [DELTA_BITS-1:0]     cnt_corr,
  output logic [DELTA_BITS-1:0]     cnt_uncorr,
  output logic [DELTA_BITS-1:0]     cnt_hdr,
  output logic [DELTA_BITS-1:0]     cnt_loss,

  // Settings
  input  logic                      pcfg_ready,
  input  logic                      pcfg_wr_valid,
  input  logic [3:0]                pcfg_wr_addr,
  input  logic [31:0]               pcfg_wr_data
);

  localparam int STAGES    = 6;
  localparam int BEAT_BITS = MAP_BITS + 2 + 7;

  typedef struct packed {
    logic [BLOCK_BITS-1:0] block_a;
    logic [BLOCK_BITS-1:0] block_b;
    logic                  uncorr_a;
    logic                  uncorr_b;
    logic                  cws;
    logic [3:0]            chan;
    logic                  first;
  } pair_t;

  // ==========================================================================
  // Stall and stage clocks
  // ==========================================================================

  logic              stall;
  logic              advance;
  logic [STAGES:1]   stage_clk;

  assign advance  = !stall;
  assign pair_pop = advance && pair_valid;

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    tdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .clk_gated   (stage_clk[s])
    );
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  logic [PATTERN_BITS-1:0]   pattern      [PROFILES];
  logic [SPACING_BITS-1:0]   spacing_last   [PROFILES];
  logic [SPACING_BITS-1:0]   spacing_before [PROFILES];
  logic [GROUP_BITS-1:0]     group_length   [PROFILES];
  logic [GROUP_BITS-1:0]     group_last     [PROFILES];
  logic [THRESHOLD_BITS-1:0] lock_good;
  logic [THRESHOLD_BITS-1:0] lock_bad;

  tdec_port_settings u_settings (
    .clk            (clk),
    .rst_n          (rst_n),
    .pcfg_ready     (pcfg_ready),
    .pcfg_wr_valid  (pcfg_wr_valid),
    .pcfg_wr_addr   (pcfg_wr_addr),
    .pcfg_wr_data   (pcfg_wr_data),
    .accept         (accept),
    .pattern        (pattern),
    .spacing_last   (spacing_last),
    .spacing_before (spacing_before),
    .group_length   (group_length),
    .group_last     (group_last),
    .lock_good      (lock_good),
    .lock_bad       (lock_bad)
  );

  // ==========================================================================
  // Stage 1: pair taken from the front end, context requested
  // ==========================================================================

  pair_t taken;
  pair_t s1_pair;
  logic  s1_valid;

  assign taken.block_a  = pair_a[BLOCK_BITS-1:0];
  assign taken.block_b  = pair_b[BLOCK_BITS-1:0];
  assign taken.uncorr_a = pair_a[LW_UNCORR];
  assign taken.uncorr_b = pair_b[LW_UNCORR];
  assign taken.cws      = pair_a[LW_CWS];
  assign taken.chan     = pair_a[LW_CHAN+:4];
  assign taken.first    = pair_first;

  always_ff @(posedge stage_clk[1]) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pair_valid;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    s1_pair <= taken;
  end

  // ==========================================================================
  // Stage 2: marker pattern match for every profile
  // ==========================================================================

  pair_t                s2_pair;
  logic                 s2_valid;
  logic [PROFILES-1:0]  s2_hit_a;
  logic [PROFILES-1:0]  s2_hit_b;
  logic [PROFILES-1:0]  hit_a;
  logic [PROFILES-1:0]  hit_b;

  for (genvar n = 0; n < PROFILES; n++) begin : g_pattern
    assign hit_a[n] = !s1_pair.block_a[0] && s1_pair.block_a[32:1] == pattern[n];
    assign hit_b[n] = !s1_pair.block_b[0] && s1_pair.block_b[32:1] == pattern[n];
  end

  always_ff @(posedge stage_clk[2]) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    s2_pair  <= s1_pair;
    s2_hit_a <= hit_a;
    s2_hit_b <= hit_b;
  end

  // ==========================================================================
  // Stages 3 and 4: wait for the context
  // ==========================================================================

  pair_t                s3_pair;
  logic                 s3_valid;
  logic [PROFILES-1:0]  s3_hit_a;
  logic [PROFILES-1:0]  s3_hit_b;
  pair_t                s4_pair;
  logic                 s4_valid;
  logic [PROFILES-1:0]  s4_hit_a;
  logic [PROFILES-1:0]  s4_hit_b;

  always_ff @(posedge stage_clk[3]) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    s3_pair  <= s2_pair;
    s3_hit_a <= s2_hit_a;
    s3_hit_b <= s2_hit_b;
  end

  always_ff @(posedge stage_clk[4]) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    s4_pair  <= s3_pair;
    s4_hit_a <= s3_hit_a;
    s4_hit_b <= s3_hit_b;
  end

  // ==========================================================================
  // Stage 5: context update, descrambling
  // ==========================================================================

  pair_t                     s5_pair;
  logic                      s5_valid;
  logic [PROFILES-1:0]       s5_hit_a;
  logic [PROFILES-1:0]       s5_hit_b;
  /* verilator lint_off UNUSEDSIGNAL */
  context_t                  context_in;
  /* verilator lint_on UNUSEDSIGNAL */
  context_t                  context_out;
  logic [MAP_ENTRY_BITS-1:0] map_entry;

  always_ff @(posedge stage_clk[5]) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    s5_pair  <= s4_pair;
    s5_hit_a <= s4_hit_a;
    s5_hit_b <= s4_hit_b;
  end

  tdec_ctx_fetch u_ctx_fetch (
    .clk             (clk),
    .stage_clk       (stage_clk[5]),
    .rst_n           (rst_n),
    .advance         (advance),
    .request         (pair_pop),
    .request_chan    (taken.chan),
    .ctx_rd_valid    (ctx_rd_valid),
    .ctx_rd_chan     (ctx_rd_chan),
    .ctx_rd_data     (ctx_rd_data),
    .ctx_rd_map      (ctx_rd_map),
    .next_chan       (s4_pair.chan),
    .next_first      (s4_pair.first),
    .current_valid   (s5_valid),
    .current_chan    (s5_pair.chan),
    .current_first   (s5_pair.first),
    .current_context (context_in),
    .current_map     (map_entry),
    .updated_context (context_out),
    .ctx_wr_valid    (ctx_wr_valid),
    .ctx_wr_chan     (ctx_wr_chan),
    .ctx_wr_data     (ctx_wr_data)
  );

  // Channel map entry and profile
  logic                      enable;
  logic                      framing;
  logic [1:0]                profile;
  logic [6:0]                tag;
  logic                      pattern_hit_a;
  logic                      pattern_hit_b;

  assign enable        = map_entry[MAP_ENABLE];
  assign framing       = map_entry[MAP_FRAMING];
  assign profile       = map_entry[MAP_PROFILE+:2];
  assign tag           = map_entry[MAP_TAG+:7];
  assign pattern_hit_a = s5_hit_a[profile];
  assign pattern_hit_b = s5_hit_b[profile];

  // Marker lock, lane A then lane B
  logic                      marker_a;
  logic                      marker_b;
  logic                      locked_a;
  logic                      bad_a;
  logic                      loss;
  logic [SPACING_BITS-1:0]   count_next;
  logic                      locked_next;
  logic [THRESHOLD_BITS-1:0] run_next;
  logic                      bad_next;

  tdec_marker_lock u_lock (
    .count            (context_in.count),
    .locked           (context_in.locked),
    .run              (context_in.run),
    .bad_history      (context_in.bad_history),
    .hit_a            (pattern_hit_a),
    .hit_b            (pattern_hit_b),
    .uncorr_a         (s5_pair.uncorr_a),
    .uncorr_b         (s5_pair.uncorr_b),
    .spacing_last     (spacing_last[profile]),
    .spacing_before   (spacing_before[profile]),
    .group_length     (group_length[profile]),
    .group_last       (group_last[profile]),
    .lock_good        (lock_good),
    .lock_bad         (lock_bad),
    .marker_a         (marker_a),
    .marker_b         (marker_b),
    .locked_a         (locked_a),
    .bad_history_a    (bad_a),
    .lock_loss        (loss),
    .count_next       (count_next),
    .locked_next      (locked_next),
    .run_next         (run_next),
    .bad_history_next (bad_next)
  );

  // Descrambling, markers bypass the state
  logic [DESC_BITS-1:0]   desc_a;
  logic [DESC_BITS-1:0]   desc_b;
  logic [CTX_STATE_W-1:0] state_after_a;
  logic [CTX_STATE_W-1:0] state_before_b;
  logic [CTX_STATE_W-1:0] state_after_b;

  tdec_descrambler u_desc_a (
    .block       (s5_pair.block_a),
    .framing     (framing),
    .state       (context_in.state),
    .descrambled (desc_a),
    .state_next  (state_after_a)
  );

  assign state_before_b = marker_a ? context_in.state : state_after_a;

  tdec_descrambler u_desc_b (
    .block       (s5_pair.block_b),
    .framing     (framing),
    .state       (state_before_b),
    .descrambled (desc_b),
    .state_next  (state_after_b)
  );

  always_comb begin
    context_out             = '0;
    context_out.bad_history = bad_next;
    context_out.run         = run_next;
    context_out.locked      = locked_next;
    context_out.count       = count_next;
    context_out.state       = marker_b ? state_before_b : state_after_b;
  end

  // Block outcome before the header check
  logic error_a;
  logic error_b;

  assign error_a = !context_in.locked || s5_pair.uncorr_a || context_in.bad_history;
  assign error_b = !locked_a || s5_pair.uncorr_b || bad_a;

  // ==========================================================================
  // Stage 6: header check, expansion, error blocks
  // ==========================================================================

  logic                 s6_valid;
  logic [DESC_BITS-1:0] s6_desc_a;
  logic [DESC_BITS-1:0] s6_desc_b;
  logic                 s6_framing;
  logic                 s6_present_a;
  logic                 s6_present_b;
  logic                 s6_error_a;
  logic                 s6_error_b;
  logic                 s6_checked_a;
  logic                 s6_checked_b;
  logic [6:0]           s6_tag;
  logic [3:0]           s6_chan;
  logic                 s6_corr;
  logic                 s6_uncorr;
  logic                 s6_loss;

  always_ff @(posedge stage_clk[6]) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    s6_desc_a    <= desc_a;
    s6_desc_b    <= desc_b;
    s6_framing   <= framing;
    s6_present_a <= !marker_a && enable;
    s6_present_b <= !marker_b && enable;
    s6_error_a   <= error_a;
    s6_error_b   <= error_b;
    s6_checked_a <= !marker_a && !error_a;
    s6_checked_b <= !marker_b && !error_b;
    s6_tag       <= tag;
    s6_chan      <= s5_pair.chan;
    s6_corr      <= s5_pair.cws && !s5_pair.uncorr_a;
    s6_uncorr    <= s5_pair.cws && s5_pair.uncorr_a;
    s6_loss      <= loss;
  end

  logic [263:0] blocks_a;
  logic [263:0] blocks_b;
  logic         header_fail_a;
  logic         header_fail_b;
  logic [263:0] out_a;
  logic [263:0] out_b;

  tdec_crossbar u_crossbar_a (
    .descrambled (s6_desc_a),
    .framing     (s6_framing),
    .blocks      (blocks_a),
    .header_fail (header_fail_a)
  );

  tdec_crossbar u_crossbar_b (
    .descrambled (s6_desc_b),
    .framing     (s6_framing),
    .blocks      (blocks_b),
    .header_fail (header_fail_b)
  );

  assign out_a = !s6_present_a ? '0 : s6_error_a || header_fail_a ? {4{ERROR_BLOCK}} : blocks_a;
  assign out_b = !s6_present_b ? '0 : s6_error_b || header_fail_b ? {4{ERROR_BLOCK}} : blocks_b;

  // Output skid buffer
  logic                 push;
  logic [BEAT_BITS-1:0] beat;
  logic [BEAT_BITS-1:0] map_beat;

  assign push = advance && s6_valid && (s6_present_a || s6_present_b);
  assign beat = {s6_tag, s6_present_b, s6_present_a, out_b, out_a};

  tdec_skid #(
    .WIDTH (BEAT_BITS)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (beat),
    .ready     (map_ready),
    .valid     (map_valid),
    .data      (map_beat),
    .stall     (stall)
  );

  assign map_data = map_beat[MAP_BITS-1:0];
  assign map_keep = map_beat[MAP_BITS+:2];
  assign map_tag  = map_beat[MAP_BITS+2+:7];

  // Counter events
  tdec_counter_deltas u_deltas (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_valid (advance && s6_valid),
    .event_chan  (s6_chan),
    .add_corr    (s6_corr),
    .add_uncorr  (s6_uncorr),
    .add_hdr     (2'(s6_checked_a && header_fail_a) + 2'(s6_checked_b && header_fail_b)),
    .add_loss    (s6_loss),
    .cnt_sel     (cnt_sel),
    .cnt_chan    (cnt_chan),
    .cnt_corr    (cnt_corr),
    .cnt_uncorr  (cnt_uncorr),
    .cnt_hdr     (cnt_hdr),
    .cnt_loss    (cnt_loss)
  );

endmodule
