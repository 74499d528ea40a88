// ============================================================================
// tdec_ctx_fetch.sv : context request, hold buffer and forwarding
// ============================================================================

module tdec_ctx_fetch
  import tdec_pkg::*;
(
  input  logic                      clk,
  input  logic                      stage_clk,
  input  logic                      rst_n,
  input  logic                      advance,

  // Request for the pair taken this cycle
  input  logic                      request,
  input  logic [3:0]                request_chan,
  output logic                      ctx_rd_valid,
  output logic [3:0]                ctx_rd_chan,

  // Response from the top
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CTX_BITS-1:0]       ctx_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [MAP_ENTRY_BITS-1:0] ctx_rd_map,

  // Pair that enters the update stage at the next advance
  input  logic [3:0]                next_chan,
  input  logic                      next_first,

  // Pair in the update stage
  input  logic                      current_valid,
  input  logic [3:0]                current_chan,
  input  logic                      current_first,
  output context_t                  current_context,
  output logic [MAP_ENTRY_BITS-1:0] current_map,

  // Write-back
  /* verilator lint_off UNUSEDSIGNAL */
  input  context_t                  updated_context,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      ctx_wr_valid,
  output logic [3:0]                ctx_wr_chan,
  output logic [CTX_BITS-1:0]       ctx_wr_data
);

  localparam int ROUND_TRIP = 4;
  localparam int HOLD_DEPTH = ROUND_TRIP + 1;
  localparam int FORWARDS   = 5;
  localparam int LIVE_BITS  = CTX_BAD + 1;
  localparam int ENTRY_BITS = MAP_ENTRY_BITS + LIVE_BITS;

  logic consume;

  assign consume = advance && current_valid;

  // ==========================================================================
  // Request and response timing
  // ==========================================================================

  logic [ROUND_TRIP-1:1] pending;
  logic                  arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_rd_valid <= 1'b0;
      pending      <= '0;
    end else begin
      ctx_rd_valid <= request;
      pending      <= {pending[ROUND_TRIP-2:1], ctx_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      ctx_rd_chan <= request_chan;
    end
  end

  // The response is sampled exactly four edges after its request
  assign arrive = pending[ROUND_TRIP-1];

  // ==========================================================================
  // Response hold buffer
  // ==========================================================================

  // One entry for each request in flight behind the update stage, plus its
  // own. Entries shift towards entry 0, so the update stage reads a register.
  // The zero field of the context word is not kept.
  logic [ENTRY_BITS-1:0] hold [HOLD_DEPTH];
  logic [2:0]            hold_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_count + 3'(arrive) - 3'(consume);
    end
  end

  for (genvar i = 0; i < HOLD_DEPTH; i++) begin : g_hold
    logic load_shifted;
    logic load_in_place;

    assign load_shifted  = arrive && consume && hold_count == 3'(i + 1);
    assign load_in_place = arrive && !consume && hold_count == 3'(i);

    if (i < HOLD_DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (load_shifted || load_in_place) begin
          hold[i] <= {ctx_rd_map, ctx_rd_data[LIVE_BITS-1:0]};
        end else if (consume) begin
          hold[i] <= hold[i+1];
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (load_shifted || load_in_place) begin
          hold[i] <= {ctx_rd_map, ctx_rd_data[LIVE_BITS-1:0]};
        end
      end
    end
  end

  assign current_map = hold[0][ENTRY_BITS-1:LIVE_BITS];

  // ==========================================================================
  // Write-back and forwarding history
  // ==========================================================================

  // Entry 0 is the write-back register itself, entries 1 to 4 are older
  // write-backs that have not reached the macro before the newest read.
  logic [LIVE_BITS-1:0] live_data;
  logic [LIVE_BITS-1:0] history       [FORWARDS];
  logic [3:0]           history_chan  [FORWARDS-1];
  logic [FORWARDS-2:0]  history_valid;
  logic [LIVE_BITS-1:0] older         [1:FORWARDS-1];
  logic [3:0]           older_chan    [1:FORWARDS-2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_wr_valid <= 1'b0;
    end else begin
      ctx_wr_valid <= consume;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      ctx_wr_chan <= current_chan;
      live_data   <= updated_context[LIVE_BITS-1:0];
    end
  end

  assign ctx_wr_data     = {(CTX_BITS - LIVE_BITS)'(0), live_data};
  assign history[0]      = live_data;
  assign history_chan[0] = ctx_wr_chan;

  for (genvar i = 1; i < FORWARDS; i++) begin : g_history
    assign history[i] = older[i];
  end

  for (genvar i = 1; i < FORWARDS - 1; i++) begin : g_history_chan
    assign history_chan[i] = older_chan[i];
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[FORWARDS-3:0], current_valid};
    end
  end

  always_ff @(posedge stage_clk) begin
    for (int i = 1; i < FORWARDS; i++) begin
      older[i] <= history[i-1];
    end
    for (int i = 1; i < FORWARDS - 1; i++) begin
      older_chan[i] <= history_chan[i-1];
    end
  end

  // ==========================================================================
  // Source selection, computed one stage ahead
  // ==========================================================================

  logic [FORWARDS-1:0] match;
  logic [FORWARDS-1:0] newest;
  logic                relock_after;
  logic                relock_next;
  logic [CHANNELS-1:0] relock;

  // Match i is the write-back that sits in history entry i at the next advance
  assign match[0] = current_valid && current_chan == next_chan;

  for (genvar i = 1; i < FORWARDS; i++) begin : g_match
    assign match[i] = history_valid[i-1] && history_chan[i-1] == next_chan;
  end

  always_comb begin
    newest = '0;
    for (int i = FORWARDS - 1; i >= 0; i--) begin
      if (match[i]) begin
        newest    = '0;
        newest[i] = 1'b1;
      end
    end
  end

  // Relock state of the next pair once the current pair has updated it
  always_comb begin
    if (current_valid && current_first) begin
      relock_after = next_chan != current_chan;
    end else if (current_valid && current_chan == next_chan) begin
      relock_after = 1'b0;
    end else begin
      relock_after = relock[next_chan];
    end
  end

  assign relock_next = next_first || relock_after;

  // A resync marks every channel, and the first pair of each channel after it
  // starts from the initial context
  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      relock <= '0;
    end else if (current_valid && current_first) begin
      relock <= ~(CHANNELS'(1) << current_chan);
    end else if (current_valid) begin
      relock[current_chan] <= 1'b0;
    end
  end

  logic [FORWARDS-1:0] select_history;
  logic                select_response;
  logic                select_initial;

  always_ff @(posedge stage_clk) begin
    select_history  <= relock_next ? '0 : newest;
    select_response <= !relock_next && newest == '0;
    select_initial  <= relock_next;
  end

  // ==========================================================================
  // Context of the pair in the update stage
  // ==========================================================================

  always_comb begin
    current_context = '0;
    if (select_response) begin
      current_context = context_t'(hold[0][LIVE_BITS-1:0]);
    end
    for (int i = 0; i < FORWARDS; i++) begin
      if (select_history[i]) begin
        current_context = current_context | context_t'(history[i]);
      end
    end
    if (select_initial) begin
      current_context = current_context | context_t'(CTX_INIT);
    end
  end

endmodule
