// ============================================================================
// tdec_spine_port.sv : spine slice of one port
// ============================================================================

module tdec_spine_port
  import tdec_pkg::*;
#(
  parameter logic [2:0] PORT = 3'd0
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       init_valid,
  input  logic [6:0]                 init_row,

  input  logic                       ctx_rd_valid,
  input  logic [3:0]                 ctx_rd_chan,
  output logic [CTX_BITS-1:0]        ctx_rd_data,
  output logic [MAP_ENTRY_BITS-1:0]  ctx_rd_map,
  input  logic                       ctx_wr_valid,
  input  logic [3:0]                 ctx_wr_chan,
  input  logic [CTX_BITS-1:0]        ctx_wr_data,

  input  logic                       visit_valid,
  input  logic [6:0]                 visit_row,
  output logic                       cnt_sel,
  output logic [3:0]                 cnt_chan,
  input  logic [3:0][DELTA_BITS-1:0] cnt_value,
  output logic [3:0][DELTA_BITS-1:0] cnt_delta,

  input  logic                       map_wr_valid,
  input  logic [6:0]                 map_wr_addr,
  input  logic [MAP_ENTRY_BITS-1:0]  map_wr_data,
  input  logic                       map_rd_valid,
  input  logic [6:0]                 map_rd_addr,
  output logic                       map_rd_ack,
  output logic [MAP_ENTRY_BITS-1:0]  map_rd_data,

  input  logic [1:0]                 pstat_drop0,
  input  logic [1:0]                 pstat_drop1,
  input  logic                       pstat_resync,
  input  logic [1:0]                 pstat_lane_up,
  input  logic                       pstat_paired,
  output logic [1:0]                 stat_drop0,
  output logic [1:0]                 stat_drop1,
  output logic                       stat_resync,
  output logic [1:0]                 stat_lane_up,
  output logic                       stat_paired
);

  // --------------------------------------------------------------------------
  // Channel map slice
  // --------------------------------------------------------------------------

  logic [MAP_ENTRY_BITS-1:0] map_entry [CHANNELS];
  logic                      map_wr_hit_q;
  logic [3:0]                map_wr_chan_q;
  logic [MAP_ENTRY_BITS-1:0] map_wr_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_wr_hit_q <= 1'b0;
    end else begin
      map_wr_hit_q <= map_wr_valid && (map_wr_addr[6:4] == PORT);
    end
  end

  always_ff @(posedge clk) begin
    map_wr_chan_q <= map_wr_addr[3:0];
    map_wr_data_q <= map_wr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        map_entry[c] <= '0;
      end
    end else if (map_wr_hit_q) begin
      map_entry[map_wr_chan_q] <= map_wr_data_q;
    end
  end

  // Configuration read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_rd_ack  <= 1'b0;
      map_rd_data <= '0;
    end else begin
      map_rd_ack  <= map_rd_valid && (map_rd_addr[6:4] == PORT);
      map_rd_data <= (map_rd_valid && (map_rd_addr[6:4] == PORT)) ? map_entry[map_rd_addr[3:0]] : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Context read: request, macro sample, response
  // --------------------------------------------------------------------------

  logic        rd_valid_q;
  logic [3:0]  rd_chan_q;
  logic        sample_valid_q;
  logic [3:0]  sample_chan_q;
  logic [45:0] ram_lo_data;
  logic [45:0] ram_hi_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q     <= 1'b0;
      sample_valid_q <= 1'b0;
    end else begin
      rd_valid_q     <= ctx_rd_valid;
      sample_valid_q <= rd_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rd_chan_q     <= ctx_rd_chan;
    sample_chan_q <= rd_chan_q;
  end

  // The map entry is read at the response edge. A map write committed one edge earlier is already seen.
  always_ff @(posedge clk) begin
    if (sample_valid_q) begin
      ctx_rd_data <= {ram_hi_data, ram_lo_data};
      ctx_rd_map  <= map_entry[sample_chan_q];
    end
  end

  // --------------------------------------------------------------------------
  // Context write and initialization
  // --------------------------------------------------------------------------

  logic                init_valid_q;
  logic [4:0]          init_row_q;
  logic                wr_valid_q;
  logic [4:0]          wr_row_q;
  logic [CTX_BITS-1:0] wr_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_valid_q <= 1'b0;
    end else begin
      init_valid_q <= init_valid && (init_row[6:5] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    init_row_q <= init_row[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= init_valid_q || ctx_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_row_q  <= init_valid_q ? init_row_q : {1'b0, ctx_wr_chan};
    wr_data_q <= init_valid_q ? CTX_INIT : ctx_wr_data;
  end

  // --------------------------------------------------------------------------
  // Context macros
  // --------------------------------------------------------------------------

  tdec_ctx_ram u_ram_lo (
    .clk     (clk),
    .rd_en   (rd_valid_q),
    .rd_addr ({1'b0, rd_chan_q}),
    .rd_data (ram_lo_data),
    .wr_en   (wr_valid_q),
    .wr_addr (wr_row_q),
    .wr_data (wr_data_q[45:0])
  );

  tdec_ctx_ram u_ram_hi (
    .clk     (clk),
    .rd_en   (rd_valid_q),
    .rd_addr ({1'b0, rd_chan_q}),
    .rd_data (ram_hi_data),
    .wr_en   (wr_valid_q),
    .wr_addr (wr_row_q),
    .wr_data (wr_data_q[91:46])
  );

  // --------------------------------------------------------------------------
  // Counter sweep visit and deltas
  // --------------------------------------------------------------------------

  logic select_d1;
  logic select_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_sel   <= 1'b0;
      cnt_chan  <= '0;
      select_d1 <= 1'b0;
      select_d2 <= 1'b0;
      cnt_delta <= '0;
    end else begin
      cnt_sel   <= visit_valid && (visit_row[6:4] == PORT);
      cnt_chan  <= visit_row[3:0];
      select_d1 <= cnt_sel;
      select_d2 <= select_d1;
      cnt_delta <= select_d2 ? cnt_value : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Port status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_drop0   <= '0;
      stat_drop1   <= '0;
      stat_resync  <= 1'b0;
      stat_lane_up <= '0;
      stat_paired  <= 1'b0;
    end else begin
      stat_drop0   <= pstat_drop0;
      stat_drop1   <= pstat_drop1;
      stat_resync  <= pstat_resync;
      stat_lane_up <= pstat_lane_up;
      stat_paired  <= pstat_paired;
    end
  end

endmodule
