// ============================================================================
// tdec_top.sv : transcoding decoder top with spine and south strip
// ============================================================================

module tdec_top
  import tdec_pkg::*;
(
  // West edge: lanes
  input  logic [15:0]   lane_fclk,
  input  logic [15:0]   lane_rst_n,
  input  logic [256:0]  lane0_data,
  input  logic          lane0_valid,
  input  logic          lane0_cws,
  input  logic          lane0_uncorr,
  input  logic [3:0]    lane0_chan,
  input  logic [256:0]  lane1_data,
  input  logic          lane1_valid,
  input  logic          lane1_cws,
  input  logic          lane1_uncorr,
  input  logic [3:0]    lane1_chan,
  input  logic [256:0]  lane2_data,
  input  logic          lane2_valid,
  input  logic          lane2_cws,
  input  logic          lane2_uncorr,
  input  logic [3:0]    lane2_chan,
  input  logic [256:0]  lane3_data,
  input  logic          lane3_valid,
  input  logic          lane3_cws,
  input  logic          lane3_uncorr,
  input  logic [3:0]    lane3_chan,
  input  logic [256:0]  lane4_data,
  input  logic          lane4_valid,
  input  logic          lane4_cws,
  input  logic          lane4_uncorr,
  input  logic [3:0]    lane4_chan,
  input  logic [256:0]  lane5_data,
  input  logic          lane5_valid,
  input  logic          lane5_cws,
  input  logic          lane5_uncorr,
  input  logic [3:0]    lane5_chan,
  input  logic [256:0]  lane6_data,
  input  logic          lane6_valid,
  input  logic          lane6_cws,
  input  logic          lane6_uncorr,
  input  logic [3:0]    lane6_chan,
  input  logic [256:0]  lane7_data,
  input  logic          lane7_valid,
  input  logic          lane7_cws,
  input  logic          lane7_uncorr,
  input  logic [3:0]    lane7_chan,
  input  logic [256:0]  lane8_data,
  input  logic          lane8_valid,
  input  logic          lane8_cws,
  input  logic          lane8_uncorr,
  input  logic [3:0]    lane8_chan,
  input  logic [256:0]  lane9_data,
  input  logic          lane9_valid,
  input  logic          lane9_cws,
  input  logic          lane9_uncorr,
  input  logic [3:0]    lane9_chan,
  input  logic [256:0]  lane10_data,
  input  logic          lane10_valid,
  input  logic          lane10_cws,
  input  logic          lane10_uncorr,
  input  logic [3:0]    lane10_chan,
  input  logic [256:0]  lane11_data,
  input  logic          lane11_valid,
  input  logic          lane11_cws,
  input  logic          lane11_uncorr,
  input  logic [3:0]    lane11_chan,
  input  logic [256:0]  lane12_data,
  input  logic          lane12_valid,
  input  logic          lane12_cws,
  input  logic          lane12_uncorr,
  input  logic [3:0]    lane12_chan,
  input  logic [256:0]  lane13_data,
  input  logic          lane13_valid,
  input  logic          lane13_cws,
  input  logic          lane13_uncorr,
  input  logic [3:0]    lane13_chan,
  input  logic [256:0]  lane14_data,
  input  logic          lane14_valid,
  input  logic          lane14_cws,
  input  logic          lane14_uncorr,
  input  logic [3:0]    lane14_chan,
  input  logic [256:0]  lane15_data,
  input  logic          lane15_valid,
  input  logic          lane15_cws,
  input  logic          lane15_uncorr,
  input  logic [3:0]    lane15_chan,

  // East edge: mapper outputs and core clock
  output logic [527:0]  map0_data,
  output logic [1:0]    map0_keep,
  output logic [6:0]    map0_tag,
  output logic          map0_valid,
  input  logic          map0_ready,
  output logic [527:0]  map1_data,
  output logic [1:0]    map1_keep,
  output logic [6:0]    map1_tag,
  output logic          map1_valid,
  input  logic          map1_ready,
  output logic [527:0]  map2_data,
  output logic [1:0]    map2_keep,
  output logic [6:0]    map2_tag,
  output logic          map2_valid,
  input  logic          map2_ready,
  output logic [527:0]  map3_data,
  output logic [1:0]    map3_keep,
  output logic [6:0]    map3_tag,
  output logic          map3_valid,
  input  logic          map3_ready,
  output logic [527:0]  map4_data,
  output logic [1:0]    map4_keep,
  output logic [6:0]    map4_tag,
  output logic          map4_valid,
  input  logic          map4_ready,
  output logic [527:0]  map5_data,
  output logic [1:0]    map5_keep,
  output logic [6:0]    map5_tag,
  output logic          map5_valid,
  input  logic          map5_ready,
  output logic [527:0]  map6_data,
  output logic [1:0]    map6_keep,
  output logic [6:0]    map6_tag,
  output logic          map6_valid,
  input  logic          map6_ready,
  output logic [527:0]  map7_data,
  output logic [1:0]    map7_keep,
  output logic [6:0]    map7_tag,
  output logic          map7_valid,
  input  logic          map7_ready,
  input  logic          core_clk,

  // South edge: reset, configuration and scan
  input  logic          rst_n,
  input  logic [31:0]   cfg_in_data,
  input  logic          cfg_in_valid,
  input  logic          cfg_in_last,
  output logic          cfg_in_ready,
  output logic [31:0]   cfg_out_data,
  output logic          cfg_out_valid,
  output logic          cfg_out_last,
  input  logic          cfg_out_ready,
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Clock root and core reset
  // --------------------------------------------------------------------------

  logic clk;
  logic core_rst_n;

  tdec_clock_mux u_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  tdec_reset_sync u_reset_sync (
    .clk       (clk),
    .scan_mode (scan_mode),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Partition interfaces
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]                     ctx_rd_valid;
  logic [PORTS-1:0][3:0]                ctx_rd_chan;
  logic [PORTS-1:0][CTX_BITS-1:0]       ctx_rd_data;
  logic [PORTS-1:0][MAP_ENTRY_BITS-1:0] ctx_rd_map;
  logic [PORTS-1:0]                     ctx_wr_valid;
  logic [PORTS-1:0][3:0]                ctx_wr_chan;
  logic [PORTS-1:0][CTX_BITS-1:0]       ctx_wr_data;

  logic [PORTS-1:0]                      cnt_sel;
  logic [PORTS-1:0][3:0]                 cnt_chan;
  logic [PORTS-1:0][3:0][DELTA_BITS-1:0] cnt_value;

  logic        pcfg_ready;
  logic        pcfg_wr_valid;
  logic [3:0]  pcfg_wr_addr;
  logic [31:0] pcfg_wr_data;

  logic [PORTS-1:0][1:0] pstat_drop0;
  logic [PORTS-1:0][1:0] pstat_drop1;
  logic [PORTS-1:0]      pstat_resync;
  logic [PORTS-1:0][1:0] pstat_lane_up;
  logic [PORTS-1:0]      pstat_paired;

  // --------------------------------------------------------------------------
  // Port partitions
  // --------------------------------------------------------------------------

  tdec_port u_port0 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .lane_fclk     (lane_fclk[1:0]),
    .lane_rst_n    (lane_rst_n[1:0]),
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
    .map_data      (map0_data),
    .map_keep      (map0_keep),
    .map_tag       (map0_tag),
    .map_valid     (map0_valid),
    .map_ready     (map0_ready),
    .ctx_rd_valid  (ctx_rd_valid[0]),
    .ctx_rd_chan   (ctx_rd_chan[0]),
    .ctx_rd_data   (ctx_rd_data[0]),
    .ctx_rd_map    (ctx_rd_map[0]),
    .ctx_wr_valid  (ctx_wr_valid[0]),
    .ctx_wr_chan   (ctx_wr_chan[0]),
    .ctx_wr_data   (ctx_wr_data[0]),
    .cnt_sel       (cnt_sel[0]),
    .cnt_chan      (cnt_chan[0]),
    .cnt_corr      (cnt_value[0][0]),
    .cnt_uncorr    (cnt_value[0][1]),
    .cnt_hdr       (cnt_value[0][2]),
    .cnt_loss      (cnt_value[0][3]),
    .pcfg_ready    (pcfg_ready),
    .pcfg_wr_valid (pcfg_wr_valid),
    .pcfg_wr_addr  (pcfg_wr_addr),
    .pcfg_wr_data  (pcfg_wr_data),
    .pstat_drop0   (pstat_drop0[0]),
    .pstat_drop1   (pstat_drop1[0]),
    .pstat_resync  (pstat_resync[0]),
    .pstat_lane_up (pstat_lane_up[0]),
    .pstat_paired  (pstat_paired[0])
  );

  tdec_port u_port1 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .lane_fclk     (lane_fclk[3:2]),
    .lane_rst_n    (lane_rst_n[3:2]),
    .lane0_data    (lane2_data),
    .lane0_valid   (lane2_valid),
    .lane0_cws     (lane2_cws),
    .lane0_uncorr  (lane2_uncorr),
    .lane0_chan    (lane2_chan),
    .lane1_data    (lane3_data),
    .lane1_valid   (lane3_valid),
    .lane1_cws     (lane3_cws),
    .lane1_uncorr  (lane3_uncorr),
    .lane1_chan    (lane3_chan),
    .map_data      (map1_data),
    .map_keep      (map1_keep),
    .map_tag       (map1_tag),
    .map_valid     (map1_valid),
    .map_ready     (map1_ready),
    .ctx_rd_valid  (ctx_rd_valid[1]),
    .ctx_rd_chan   (ctx_rd_chan[1]),
    .ctx_rd_data   (ctx_rd_data[1]),
    .ctx_rd_map    (ctx_rd_map[1]),
    .ctx_wr_valid  (ctx_wr_valid[1]),
    .ctx_wr_chan   (ctx_wr_chan[1]),
    .ctx_wr_data   (ctx_wr_data[1]),
    .cnt_sel       (cnt_sel[1]),
    .cnt_chan      (cnt_chan[1]),
    .cnt_corr      (cnt_value[1][0]),
    .cnt_uncorr    (cnt_value[1][1]),
    .cnt_hdr       (cnt_value[1][2]),
    .cnt_loss      (cnt_value[1][3]),
    .pcfg_ready    (pcfg_ready),
    .pcfg_wr_valid (pcfg_wr_valid),
    .pcfg_wr_addr  (pcfg_wr_addr),
    .pcfg_wr_data  (pcfg_wr_data),
    .pstat_drop0   (pstat_drop0[1]),
    .pstat_drop1   (pstat_drop1[1]),
    .pstat_resync  (pstat_resync[1]),
    .pstat_lane_up (pstat_lane_up[1]),
    .pstat_paired  (pstat_paired[1])
  );

  tdec_port u_port2 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .lane_fclk     (lane_fclk[5:4]),
    .lane_rst_n    (lane_rst_n[5:4]),
    .lane0_data    (lane4_data),
    .lane0_valid   (lane4_valid),
    .lane0_cws     (lane4_cws),
    .lane0_uncorr  (lane4_uncorr),
    .lane0_chan    (lane4_chan),
    .lane1_data    (lane5_data),
    .lane1_valid   (lane5_valid),
    .lane1_cws     (lane5_cws),
    .lane1_uncorr  (lane5_uncorr),
    .lane1_chan    (lane5_chan),
    .map_data      (map2_data),
    .map_keep      (map2_keep),
    .map_tag       (map2_tag),
    .map_valid     (map2_valid),
    .map_ready     (map2_ready),
    .ctx_rd_valid  (ctx_rd_valid[2]),
    .ctx_rd_chan   (ctx_rd_chan[2]),
    .ctx_rd_data   (ctx_rd_data[2]),
    .ctx_rd_map    (ctx_rd_map[2]),
    .ctx_wr_valid  (ctx_wr_valid[2]),
    .ctx_wr_chan   (ctx_wr_chan[2]),
    .ctx_wr_data   (ctx_wr_data[2]),
    .cnt_sel       (cnt_sel[2]),
    .cnt_chan      (cnt_chan[2]),
    .cnt_corr      (cnt_value[2][0]),
    .cnt_uncorr    (cnt_value[2][1]),
    .cnt_hdr       (cnt_value[2][2]),
    .cnt_loss      (cnt_value[2][3]),
    .pcfg_ready    (pcfg_ready),
    .pcfg_wr_valid (pcfg_wr_valid),
    .pcfg_wr_addr  (pcfg_wr_addr),
    .pcfg_wr_data  (pcfg_wr_data),
    .pstat_drop0   (pstat_drop0[2]),
    .pstat_drop1   (pstat_drop1[2]),
    .pstat_resync  (pstat_resync[2]),
    .pstat_lane_up (pstat_lane_up[2]),
    .pstat_paired  (pstat_paired[2])
  );

  tdec_port u_port3 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .lane_fclk     (lane_fclk[7:6]),
    .lane_rst_n    (lane_rst_n[7:6]),
    .lane0_data    (lane6_data),
    .lane0_valid   (lane6_valid),
    .lane0_cws     (lane6_cws),
    .lane0_uncorr  (lane6_uncorr),
    .lane0_chan    (lane6_chan),
    .lane1_data    (lane7_data),
    .lane1_valid   (lane7_valid),
    .lane1_cws     (lane7_cws),
    .lane1_uncorr  (lane7_uncorr),
    .lane1_chan    (lane7_chan),
    .map_data      (map3_data),
    .map_keep      (map3_keep),
    .map_tag       (map3_tag),
    .map_valid     (map3_valid),
    .map_ready     (map3_ready),
    .ctx_rd_valid  (ctx_rd_valid[3]),
    .ctx_rd_chan   (ctx_rd_chan[3]),
    .ctx_rd_data   (ctx_rd_data[3]),
    .ctx_rd_map    (ctx_rd_map[3]),
    .ctx_wr_valid  (ctx_wr_valid[3]),
    .ctx_wr_chan   (ctx_wr_chan[3]),
    .ctx_wr_data   (ctx_wr_data[3]),
    .cnt_sel       (cnt_sel[3]),
    .cnt_chan      (cnt_chan[3]),
    .cnt_corr      (cnt_value[3][0]),
    .cnt_uncorr    (cnt_value[3][1]),
    .cnt_hdr       (cnt_value[3][2]),
    .cnt_loss      (cnt_value[3][3]),
    .pcfg_ready    (pcfg_ready),
    .pcfg_wr_valid (pcfg_wr_valid),
    .pcfg_wr_addr  (pcfg_wr_addr),
    .pcfg_wr_data  (pcfg_wr_data),
    .pstat_drop0   (pstat_drop0[3]),
    .pstat_drop1   (pstat_drop1[3]),
    .pstat_resync  (pstat_resync[3]),
    .pstat_lane_up (pstat_lane_up[3]),
    .pstat_paired  (pstat_paired[3])
  );

  tdec_port u_port4 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .lane_fclk     (lane_fclk[9:8]),
    .lane_rst_n    (lane_rst_n[9:8]),
    .lane0_data    (lane8_data),
    .lane0_valid   (lane8_valid),
    .lane0_cws     (lane8_cws),
    .lane0_uncorr  (lane8_uncorr),
    .lane0_chan    (lane8_chan),
    .lane1_data    (lane9_data),
    .lane1_valid   (lane9_valid),
    .lane1_cws     (lane9_cws),
    .lane1_uncorr  (lane9_uncorr),
    .lane1_chan    (lane9_chan),
    .map_data      (map4_data),
    .map_keep      (map4_keep),
    .map_tag       (map4_tag),
    .map_valid     (map4_valid),
    .map_ready     (map4_ready),
    .ctx_rd_valid  (ctx_rd_valid[4]),
    .ctx_rd_chan   (ctx_rd_chan[4]),
    .ctx_rd_data   (ctx_rd_data[4]),
    .ctx_rd_map    (ctx_rd_map[4]),
    .ctx_wr_valid  (ctx_wr_valid[4]),
    .ctx_wr_chan   (ctx_wr_chan[4]),
    .ctx_wr_data   (ctx_wr_data[4]),
    .cnt_sel       (cnt_sel[4]),
    .cnt_chan      (cnt_chan[4]),
    .cnt_corr      (cnt_value[4][0]),
    .cnt_uncorr    (cnt_value[4][1]),
    .cnt_hdr       (cnt_value[4][2]),
    .cnt_loss      (cnt_value[4][3]),
    .pcfg_ready    (pcfg_ready),
    .pcfg_wr_valid (pcfg_wr_valid),
    .pcfg_wr_addr  (pcfg_wr_addr),
    .pcfg_wr_data  (pcfg_wr_data),
    .pstat_drop0   (pstat_drop0[4]),
    .pstat_drop1   (pstat_drop1[4]),
    .pstat_resync  (pstat_resync[4]),
    .pstat_lane_up (pstat_lane_up[4]),
    .pstat_paired  (pstat_paired[4])
  );

  tdec_port u_port5 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .lane_fclk     (lane_fclk[11:10]),
    .lane_rst_n    (lane_rst_n[11:10]),
    .lane0_data    (lane10_data),
    .lane0_valid   (lane10_valid),
    .lane0_cws     (lane10_cws),
    .lane0_uncorr  (lane10_uncorr),
    .lane0_chan    (lane10_chan),
    .lane1_data    (lane11_data),
    .lane1_valid   (lane11_valid),
    .lane1_cws     (lane11_cws),
    .lane1_uncorr  (lane11_uncorr),
    .lane1_chan    (lane11_chan),
    .map_data      (map5_data),
    .map_keep      (map5_keep),
    .map_tag       (map5_tag),
    .map_valid     (map5_valid),
    .map_ready     (map5_ready),
    .ctx_rd_valid  (ctx_rd_valid[5]),
    .ctx_rd_chan   (ctx_rd_chan[5]),
    .ctx_rd_data   (ctx_rd_data[5]),
    .ctx_rd_map    (ctx_rd_map[5]),
    .ctx_wr_valid  (ctx_wr_valid[5]),
    .ctx_wr_chan   (ctx_wr_chan[5]),
    .ctx_wr_data   (ctx_wr_data[5]),
    .cnt_sel       (cnt_sel[5]),
    .cnt_chan      (cnt_chan[5]),
    .cnt_corr      (cnt_value[5][0]),
    .cnt_uncorr    (cnt_value[5][1]),
    .cnt_hdr       (cnt_value[5][2]),
    .cnt_loss      (cnt_value[5][3]),
    .pcfg_ready    (pcfg_ready),
    .pcfg_wr_valid (pcfg_wr_valid),
    .pcfg_wr_addr  (pcfg_wr_addr),
    .pcfg_wr_data  (pcfg_wr_data),
    .pstat_drop0   (pstat_drop0[5]),
    .pstat_drop1   (pstat_drop1[5]),
    .pstat_resync  (pstat_resync[5]),
    .pstat_lane_up (pstat_lane_up[5]),
    .pstat_paired  (pstat_paired[5])
  );

  tdec_port u_port6 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12]),
    .lane_fclk     (lane_fclk[13:12]),
    .lane_rst_n    (lane_rst_n[13:12]),
    .lane0_data    (lane12_data),
    .lane0_valid   (lane12_valid),
    .lane0_cws     (lane12_cws),
    .lane0_uncorr  (lane12_uncorr),
    .lane0_chan    (lane12_chan),
    .lane1_data    (lane13_data),
    .lane1_valid   (lane13_valid),
    .lane1_cws     (lane13_cws),
    .lane1_uncorr  (lane13_uncorr),
    .lane1_chan    (lane13_chan),
    .map_data      (map6_data),
    .map_keep      (map6_keep),
    .map_tag       (map6_tag),
    .map_valid     (map6_valid),
    .map_ready     (map6_ready),
    .ctx_rd_valid  (ctx_rd_valid[6]),
    .ctx_rd_chan   (ctx_rd_chan[6]),
    .ctx_rd_data   (ctx_rd_data[6]),
    .ctx_rd_map    (ctx_rd_map[6]),
    .ctx_wr_valid  (ctx_wr_valid[6]),
    .ctx_wr_chan   (ctx_wr_chan[6]),
    .ctx_wr_data   (ctx_wr_data[6]),
    .cnt_sel       (cnt_sel[6]),
    .cnt_chan      (cnt_chan[6]),
    .cnt_corr      (cnt_value[6][0]),
    .cnt_uncorr    (cnt_value[6][1]),
    .cnt_hdr       (cnt_value[6][2]),
    .cnt_loss      (cnt_value[6][3]),
    .pcfg_ready    (pcfg_ready),
    .pcfg_wr_valid (pcfg_wr_valid),
    .pcfg_wr_addr  (pcfg_wr_addr),
    .pcfg_wr_data  (pcfg_wr_data),
    .pstat_drop0   (pstat_drop0[6]),
    .pstat_drop1   (pstat_drop1[6]),
    .pstat_resync  (pstat_resync[6]),
    .pstat_lane_up (pstat_lane_up[6]),
    .pstat_paired  (pstat_paired[6])
  );

  tdec_port u_port7 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14]),
    .lane_fclk     (lane_fclk[15:14]),
    .lane_rst_n    (lane_rst_n[15:14]),
    .lane0_data    (lane14_data),
    .lane0_valid   (lane14_valid),
    .lane0_cws     (lane14_cws),
    .lane0_uncorr  (lane14_uncorr),
    .lane0_chan    (lane14_chan),
    .lane1_data    (lane15_data),
    .lane1_valid   (lane15_valid),
    .lane1_cws     (lane15_cws),
    .lane1_uncorr  (lane15_uncorr),
    .lane1_chan    (lane15_chan),
    .map_data      (map7_data),
    .map_keep      (map7_keep),
    .map_tag       (map7_tag),
    .map_valid     (map7_valid),
    .map_ready     (map7_ready),
    .ctx_rd_valid  (ctx_rd_valid[7]),
    .ctx_rd_chan   (ctx_rd_chan[7]),
    .ctx_rd_data   (ctx_rd_data[7]),
    .ctx_rd_map    (ctx_rd_map[7]),
    .ctx_wr_valid  (ctx_wr_valid[7]),
    .ctx_wr_chan   (ctx_wr_chan[7]),
    .ctx_wr_data   (ctx_wr_data[7]),
    .cnt_sel       (cnt_sel[7]),
    .cnt_chan      (cnt_chan[7]),
    .cnt_corr      (cnt_value[7][0]),
    .cnt_uncorr    (cnt_value[7][1]),
    .cnt_hdr       (cnt_value[7][2]),
    .cnt_loss      (cnt_value[7][3]),
    .pcfg_ready    (pcfg_ready),
    .pcfg_wr_valid (pcfg_wr_valid),
    .pcfg_wr_addr  (pcfg_wr_addr),
    .pcfg_wr_data  (pcfg_wr_data),
    .pstat_drop0   (pstat_drop0[7]),
    .pstat_drop1   (pstat_drop1[7]),
    .pstat_resync  (pstat_resync[7]),
    .pstat_lane_up (pstat_lane_up[7]),
    .pstat_paired  (pstat_paired[7])
  );


  // --------------------------------------------------------------------------
  // Initialization sweep
  // --------------------------------------------------------------------------

  logic       init_valid;
  logic [6:0] init_row;
  logic       init_done;

  tdec_init_sweep u_init_sweep (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .init_valid (init_valid),
    .init_row   (init_row),
    .init_done  (init_done)
  );

  assign pcfg_ready = init_done;

  // --------------------------------------------------------------------------
  // Configuration decoder
  // --------------------------------------------------------------------------

  logic        map_wr_valid;
  logic        set_wr_valid;
  logic [31:0] wr_data;
  logic        map_rd_valid;
  logic        set_rd_valid;
  logic        stat_rd_valid;
  logic        cnt_rd_valid;
  logic        stat_clr_valid;
  logic        cnt_clr_valid;
  logic [9:0]  target_addr;
  logic        rsp_valid;
  logic [31:0] rsp_data;

  tdec_cfg_decoder u_cfg_decoder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .accept         (init_done),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_last    (cfg_in_last),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_last   (cfg_out_last),
    .cfg_out_ready  (cfg_out_ready),
    .map_wr_valid   (map_wr_valid),
    .set_wr_valid   (set_wr_valid),
    .wr_data        (wr_data),
    .map_rd_valid   (map_rd_valid),
    .set_rd_valid   (set_rd_valid),
    .stat_rd_valid  (stat_rd_valid),
    .cnt_rd_valid   (cnt_rd_valid),
    .stat_clr_valid (stat_clr_valid),
    .cnt_clr_valid  (cnt_clr_valid),
    .target_addr    (target_addr),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data)
  );

  // --------------------------------------------------------------------------
  // Spine slices
  // --------------------------------------------------------------------------

  logic                                  visit_valid;
  logic [6:0]                            visit_row;
  logic [PORTS-1:0][3:0][DELTA_BITS-1:0] cnt_delta;
  logic [PORTS-1:0]                      map_rd_ack;
  logic [PORTS-1:0][MAP_ENTRY_BITS-1:0]  map_rd_data;
  logic [PORTS-1:0][1:0]                 stat_drop0;
  logic [PORTS-1:0][1:0]                 stat_drop1;
  logic [PORTS-1:0]                      stat_resync;
  logic [PORTS-1:0][1:0]                 stat_lane_up;
  logic [PORTS-1:0]                      stat_paired;

  for (genvar p = 0; p < PORTS; p++) begin : g_spine
    tdec_spine_port #(.PORT(3'(p))) u_spine (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .init_valid    (init_valid),
      .init_row      (init_row),
      .ctx_rd_valid  (ctx_rd_valid[p]),
      .ctx_rd_chan   (ctx_rd_chan[p]),
      .ctx_rd_data   (ctx_rd_data[p]),
      .ctx_rd_map    (ctx_rd_map[p]),
      .ctx_wr_valid  (ctx_wr_valid[p]),
      .ctx_wr_chan   (ctx_wr_chan[p]),
      .ctx_wr_data   (ctx_wr_data[p]),
      .visit_valid   (visit_valid),
      .visit_row     (visit_row),
      .cnt_sel       (cnt_sel[p]),
      .cnt_chan      (cnt_chan[p]),
      .cnt_value     (cnt_value[p]),
      .cnt_delta     (cnt_delta[p]),
      .map_wr_valid  (map_wr_valid),
      .map_wr_addr   (target_addr[6:0]),
      .map_wr_data   (wr_data[10:0]),
      .map_rd_valid  (map_rd_valid),
      .map_rd_addr   (target_addr[6:0]),
      .map_rd_ack    (map_rd_ack[p]),
      .map_rd_data   (map_rd_data[p]),
      .pstat_drop0   (pstat_drop0[p]),
      .pstat_drop1   (pstat_drop1[p]),
      .pstat_resync  (pstat_resync[p]),
      .pstat_lane_up (pstat_lane_up[p]),
      .pstat_paired  (pstat_paired[p]),
      .stat_drop0    (stat_drop0[p]),
      .stat_drop1    (stat_drop1[p]),
      .stat_resync   (stat_resync[p]),
      .stat_lane_up  (stat_lane_up[p]),
      .stat_paired   (stat_paired[p])
    );
  end

  // Unselected slices hold zero deltas and idle slices return zero map data, which lets both buses be ORed.
  logic [3:0][DELTA_BITS-1:0] sweep_delta;
  logic [MAP_ENTRY_BITS-1:0]  map_rsp_data;

  always_comb begin
    sweep_delta  = '0;
    map_rsp_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      sweep_delta  = sweep_delta | cnt_delta[p];
      map_rsp_data = map_rsp_data | map_rd_data[p];
    end
  end

  // --------------------------------------------------------------------------
  // Counter sweep
  // --------------------------------------------------------------------------

  logic        cnt_rd_ack;
  logic [31:0] cnt_rd_data;

  tdec_cnt_sweep u_cnt_sweep (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .init_valid  (init_valid),
    .init_row    (init_row),
    .init_done   (init_done),
    .visit_valid (visit_valid),
    .visit_row   (visit_row),
    .delta_in    (sweep_delta),
    .rd_valid    (cnt_rd_valid),
    .rd_addr     (target_addr),
    .rd_ack      (cnt_rd_ack),
    .rd_data     (cnt_rd_data),
    .clr_valid   (cnt_clr_valid),
    .clr_index   (target_addr[9:1])
  );

  // --------------------------------------------------------------------------
  // Global settings
  // --------------------------------------------------------------------------

  logic        set_rd_ack;
  logic [31:0] set_rd_data;

  tdec_settings u_settings (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_valid      (set_wr_valid),
    .wr_addr       (target_addr[3:0]),
    .wr_data       (wr_data),
    .rd_valid      (set_rd_valid),
    .rd_addr       (target_addr[3:0]),
    .rd_ack        (set_rd_ack),
    .rd_data       (set_rd_data),
    .pcfg_wr_valid (pcfg_wr_valid),
    .pcfg_wr_addr  (pcfg_wr_addr),
    .pcfg_wr_data  (pcfg_wr_data)
  );

  // --------------------------------------------------------------------------
  // Drop, resync and port status
  // --------------------------------------------------------------------------

  logic        stat_rd_ack;
  logic [31:0] stat_rd_data;

  tdec_status u_status (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .drop0     (stat_drop0),
    .drop1     (stat_drop1),
    .resync    (stat_resync),
    .lane_up   (stat_lane_up),
    .paired    (stat_paired),
    .clr_valid (stat_clr_valid),
    .clr_addr  (target_addr[4:0]),
    .rd_valid  (stat_rd_valid),
    .rd_addr   (target_addr[4:0]),
    .rd_ack    (stat_rd_ack),
    .rd_data   (stat_rd_data)
  );

  // --------------------------------------------------------------------------
  // Read responses
  // --------------------------------------------------------------------------

  assign rsp_valid = (|map_rd_ack) || set_rd_ack || stat_rd_ack || cnt_rd_ack;
  assign rsp_data  = {(32-MAP_ENTRY_BITS)'(0), map_rsp_data} | set_rd_data | stat_rd_data | cnt_rd_data;

endmodule
