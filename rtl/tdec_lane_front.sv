// ============================================================================
// tdec_lane_front.sv : lane capture, crossing FIFOs, pair read and resync
// ============================================================================

module tdec_lane_front
  import tdec_pkg::*;
(
  input  logic                      core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                      scan_mode,
  input  logic [1:0]                lane_fclk,
  input  logic [1:0]                lane_rst_n,

  input  logic [BLOCK_BITS-1:0]     lane0_data,
  input  logic                      lane0_valid,
  input  logic                      lane0_cws,
  input  logic                      lane0_uncorr,
  input  logic [3:0]                lane0_chan,

  input  logic [BLOCK_BITS-1:0]     lane1_data,
  input  logic                      lane1_valid,
  input  logic                      lane1_cws,
  input  logic                      lane1_uncorr,
  input  logic [3:0]                lane1_chan,

  input  logic                      accept,
  input  logic                      pair_pop,
  output logic                      pair_valid,
  output logic [LANE_WORD_BITS-1:0] pair_a,
  output logic [LANE_WORD_BITS-1:0] pair_b,
  output logic                      pair_first,

  output logic [1:0]                pstat_drop0,
  output logic [1:0]                pstat_drop1,
  output logic                      pstat_resync,
  output logic [1:0]                pstat_lane_up,
  output logic                      pstat_paired
);

  // Cycles a domain waits after its resets release before it uses the FIFO.
  // This covers a pointer still in flight from before the reset, even for a
  // reset pulse shorter than a cycle.
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;
  localparam int         LEVEL_BITS    = $clog2(LANE_FIFO_DEPTH + 1);

  logic [LANE_WORD_BITS-1:0] lane_word [2];
  logic [1:0]                core_ready;
  logic [1:0]                head_valid;
  logic [LANE_WORD_BITS-1:0] head_word [2];
  logic [LEVEL_BITS-1:0]     level [2];
  logic [2:0]                overflow_count [2];
  logic [1:0]                pop;
  logic                      flush;

  assign lane_word[0] = {lane0_valid, lane0_chan, lane0_uncorr, lane0_cws, lane0_data};
  assign lane_word[1] = {lane1_valid, lane1_chan, lane1_uncorr, lane1_cws, lane1_data};

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar k = 0; k < 2; k++) begin : gen_lane

    logic [LANE_WORD_BITS-1:0] capture_word;
    logic                      lane_reset_n;
    logic                      core_reset_lane_n;
    logic                      lane_live;
    logic [2:0]                lane_settle;
    logic                      lane_ready;
    logic                      lane_reset_core_n;
    logic                      core_live;
    logic [2:0]                core_settle;

    // Capture
    always_ff @(posedge lane_fclk[k]) begin
      capture_word <= lane_word[k];
    end

    // Lane domain resets
    tdec_reset_sync u_lane_reset (
      .clk       (lane_fclk[k]),
      .scan_mode (scan_mode),
      .rst_n_in  (lane_rst_n[k]),
      .rst_n_out (lane_reset_n)
    );

    // The core reset is a register output, so it can assert this synchronizer
    // asynchronously and stop lane writes at once.
    tdec_reset_sync u_core_reset (
      .clk       (lane_fclk[k]),
      .scan_mode (scan_mode),
      .rst_n_in  (core_rst_n),
      .rst_n_out (core_reset_lane_n)
    );

    assign lane_live = lane_reset_n & core_reset_lane_n;

    always_ff @(posedge lane_fclk[k]) begin
      if (!lane_live) begin
        lane_settle <= 3'd0;
        lane_ready  <= 1'b0;
      end else begin
        if (lane_settle != SETTLE_CYCLES) begin
          lane_settle <= lane_settle + 3'd1;
        end
        lane_ready <= lane_settle == SETTLE_CYCLES;
      end
    end

    // Lane reset seen from the core
    tdec_reset_sync u_lane_reset_core (
      .clk       (core_clk),
      .scan_mode (scan_mode),
      .rst_n_in  (lane_rst_n[k]),
      .rst_n_out (lane_reset_core_n)
    );

    assign core_live = core_rst_n & lane_reset_core_n;

    always_ff @(posedge core_clk) begin
      if (!core_live) begin
        core_settle   <= 3'd0;
        core_ready[k] <= 1'b0;
      end else begin
        if (core_settle != SETTLE_CYCLES) begin
          core_settle <= core_settle + 3'd1;
        end
        core_ready[k] <= core_settle == SETTLE_CYCLES;
      end
    end

    // Crossing FIFO
    tdec_lane_fifo u_fifo (
      .lane_clk       (lane_fclk[k]),
      .lane_live      (lane_live),
      .lane_ready     (lane_ready),
      .write_valid    (capture_word[LW_VALID]),
      .write_word     (capture_word),
      .core_clk       (core_clk),
      .core_ready     (core_ready[k]),
      .pop            (pop[k]),
      .flush          (flush),
      .head_valid     (head_valid[k]),
      .head_word      (head_word[k]),
      .level          (level[k]),
      .overflow_count (overflow_count[k])
    );

  end

  // ==========================================================================
  // Pair read
  // ==========================================================================

  logic [1:0]                hold_full;
  logic [1:0]                hold_count [2];
  logic [LANE_WORD_BITS-1:0] hold_word [2];
  logic [LANE_WORD_BITS-1:0] hold_next [2];
  logic                      in_step;
  logic [1:0]                ready_seen;
  logic                      lanes_ready;
  logic                      both_full;
  logic                      cws_differ;
  logic                      chan_differ;
  logic                      heads_cws;
  logic                      mismatch;
  logic                      overflow;
  logic                      lane_down;
  logic                      restart;
  logic                      take;
  logic [1:0]                discard;
  logic [1:0]                leave;

  assign lanes_ready = &core_ready;
  assign both_full   = &hold_full;
  assign cws_differ  = hold_word[0][LW_CWS] ^ hold_word[1][LW_CWS];
  assign chan_differ = hold_word[0][LW_CHAN +: 4] != hold_word[1][LW_CHAN +: 4];
  assign heads_cws   = hold_word[0][LW_CWS] & hold_word[1][LW_CWS];

  // Head mismatch
  // In step, any difference of cws or channel counts. While resyncing, only
  // two cws heads of different channels do, since other heads are discarded.
  assign mismatch = lanes_ready & accept & both_full & (in_step ? (cws_differ | chan_differ) : (heads_cws & chan_differ));

  // Resync triggers
  // Every cycle that brings a new overflow drop restarts the resync. The last
  // flush then falls after the overflowing lane has seen free space again, so
  // both lanes seek cws from the same point in the stream.
  assign overflow  = (overflow_count[0] != 3'd0) | (overflow_count[1] != 3'd0);
  assign lane_down = |(ready_seen & ~core_ready);
  assign restart   = mismatch | overflow | lane_down;
  assign flush     = restart | ~lanes_ready;

  // Pair out
  assign pair_valid = lanes_ready & accept & both_full & ~cws_differ & ~chan_differ & (in_step | heads_cws);
  assign pair_first = ~in_step;
  assign pair_a     = hold_word[0];
  assign pair_b     = hold_word[1];
  assign take       = pair_pop & pair_valid;

  // Holding registers
  // Each lane holds two words, so a lane whose block arrives first pops its
  // FIFO without waiting for the partner. The slot is then free again five
  // lane cycles after its write, one under the depth even when a synchronizer
  // resolves a cycle late.
  for (genvar k = 0; k < 2; k++) begin : gen_hold

    logic advance_next;

    assign hold_full[k] = hold_count[k] != 2'd0;
    assign discard[k]   = hold_full[k] & ~flush & (~accept | (~in_step & ~hold_word[k][LW_CWS]));
    assign leave[k]     = take | discard[k];
    assign pop[k]       = head_valid[k] & ~flush & ((hold_count[k] != 2'd2) | leave[k]);
    assign advance_next = leave[k] & (hold_count[k] == 2'd2);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        hold_count[k] <= 2'd0;
      end else if (flush) begin
        hold_count[k] <= 2'd0;
      end else if (pop[k] && !leave[k]) begin
        hold_count[k] <= hold_count[k] + 2'd1;
      end else if (leave[k] && !pop[k]) begin
        hold_count[k] <= hold_count[k] - 2'd1;
      end
    end

    // Head word
    always_ff @(posedge core_clk) begin
      if (advance_next) begin
        hold_word[k] <= hold_next[k];
      end else if (pop[k] && (!hold_full[k] || leave[k])) begin
        hold_word[k] <= head_word[k];
      end
    end

    // Second word
    always_ff @(posedge core_clk) begin
      if (pop[k] && (hold_count[k] == 2'd1 && !leave[k] || advance_next)) begin
        hold_next[k] <= head_word[k];
      end
    end

  end

  // Step state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_step    <= 1'b0;
      ready_seen <= 2'b00;
    end else begin
      ready_seen <= core_ready;
      if (flush || !accept) begin
        in_step <= 1'b0;
      end else if (take) begin
        in_step <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Drop counts and status
  // ==========================================================================

  // Blocks lost in one cycle can exceed the 2-bit status (a flush empties a
  // whole FIFO), so the excess waits in a small backlog and is reported over
  // the following cycles.
  logic [4:0] drop_backlog [2];
  logic [4:0] drop_total [2];
  logic [1:0] drop_shown [2];

  for (genvar k = 0; k < 2; k++) begin : gen_drop

    logic [4:0] flushed;

    logic [1:0] held_lost;

    assign held_lost = hold_count[k] - 2'(take);
    assign flushed   = (flush && core_ready[k]) ? 5'(level[k]) + 5'(held_lost) : 5'd0;
    assign drop_total[k] = drop_backlog[k] + 5'(overflow_count[k]) + 5'(discard[k]) + flushed;
    assign drop_shown[k] = (drop_total[k] > 5'd3) ? 2'd3 : drop_total[k][1:0];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        drop_backlog[k] <= 5'd0;
      end else begin
        drop_backlog[k] <= drop_total[k] - 5'(drop_shown[k]);
      end
    end

  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pstat_drop0   <= 2'd0;
      pstat_drop1   <= 2'd0;
      pstat_resync  <= 1'b0;
      pstat_lane_up <= 2'b00;
      pstat_paired  <= 1'b0;
    end else begin
      pstat_drop0   <= drop_shown[0];
      pstat_drop1   <= drop_shown[1];
      pstat_resync  <= restart & in_step;
      pstat_lane_up <= core_ready;
      pstat_paired  <= in_step & ~flush;
    end
  end

endmodule
