// ============================================================================
// tdec_port.sv : port partition of the transcoding decoder
// ============================================================================

module tdec_port
  import tdec_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_clk,
  input  logic                      scan_mode,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                scan_out,

  // Lanes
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

  // Settings and status
  input  logic                      pcfg_ready,
  input  logic                      pcfg_wr_valid,
  input  logic [3:0]                pcfg_wr_addr,
  input  logic [31:0]               pcfg_wr_data,
  output logic [1:0]                pstat_drop0,
  output logic [1:0]                pstat_drop1,
  output logic                      pstat_resync,
  output logic [1:0]                pstat_lane_up,
  output logic                      pstat_paired
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Clock roots and core reset
  // ==========================================================================

  logic       clk;
  logic [1:0] lane_clk;
  logic       core_rst_n;

  tdec_clock_mux u_core_clock (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  for (genvar k = 0; k < 2; k++) begin : g_lane_clock
    tdec_clock_mux u_lane_clock (
      .clk_func  (lane_fclk[k]),
      .clk_scan  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (lane_clk[k])
    );
  end

  tdec_reset_sync u_core_reset (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // ==========================================================================
  // Lane front end
  // ==========================================================================

  logic                      accept;
  logic                      pair_pop;
  logic                      pair_valid;
  logic [LANE_WORD_BITS-1:0] pair_a;
  logic [LANE_WORD_BITS-1:0] pair_b;
  logic                      pair_first;

  tdec_lane_front u_front (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .lane_fclk     (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .lane0_data    (lane0_data),
    .lane0_valid   (lane0_valid),
    .lane0_cws     (lane0_cws),
    .lane0_uncorr  (lane0_uncorr),
    .lane0_chan    (lane0_chan),
    .lane1_data    (lane1_data),
    .lane1_valid   (lane1_valid),
    .lane1_cws     (lane1_cws),
    .lane1_uncorr  (lane1_uncorr),
    .lane1_chan    (lane1_chan),
    .accept        (accept),
    .pair_pop      (pair_pop),
    .pair_valid    (pair_valid),
    .pair_a        (pair_a),
    .pair_b        (pair_b),
    .pair_first    (pair_first),
    .pstat_drop0   (pstat_drop0),
    .pstat_drop1   (pstat_drop1),
    .pstat_resync  (pstat_resync),
    .pstat_lane_up (pstat_lane_up),
    .pstat_paired  (pstat_paired)
  );

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  tdec_port_pipe u_pipe (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pair_valid    (pair_valid),
    .pair_a        (pair_a),
    .pair_b        (pair_b),
    .pair_first    (pair_first),
    .pair_pop      (pair_pop),
    .accept        (accept),
    .map_data      (map_data),
    .map_keep      (map_keep),
    .map_tag       (map_tag),
    .map_valid     (map_valid),
    .map_ready     (map_ready),
    .ctx_rd_valid  (ctx_rd_valid),
    .ctx_rd_chan   (ctx_rd_chan),
    .ctx_rd_data   (ctx_rd_data),
    .ctx_rd_map    (ctx_rd_map),
    .ctx_wr_valid  (ctx_wr_valid),
    .ctx_wr_chan   (ctx_wr_chan),
    .ctx_wr_data   (ctx_wr_data),
    .cnt_sel       (cnt_sel),
    .cnt_chan      (cnt_chan),
    .cnt_corr      (cnt_corr),
    .cnt_uncorr    (cnt_uncorr),
    .cnt_hdr       (cnt_hdr),
    .cnt_loss      (cnt_loss),
    .pcfg_ready    (pcfg_ready),
    .pcfg_wr_valid (pcfg_wr_valid),
    .pcfg_wr_addr  (pcfg_wr_addr),
    .pcfg_wr_data  (pcfg_wr_data)
  );

endmodule
