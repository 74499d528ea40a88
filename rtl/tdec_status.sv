// ============================================================================
// tdec_status.sv : drop and resync counters, port status
// ============================================================================

module tdec_status
  import tdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [PORTS-1:0][1:0] drop0,
  input  logic [PORTS-1:0][1:0] drop1,
  input  logic [PORTS-1:0]      resync,
  input  logic [PORTS-1:0][1:0] lane_up,
  input  logic [PORTS-1:0]      paired,

  input  logic                  clr_valid,
  input  logic [4:0]            clr_addr,
  input  logic                  rd_valid,
  input  logic [4:0]            rd_addr,
  output logic                  rd_ack,
  output logic [31:0]           rd_data
);

  // --------------------------------------------------------------------------
  // Arrival registers
  // --------------------------------------------------------------------------

  logic [LANES-1:0][1:0] drop_q;
  logic [PORTS-1:0]      resync_q;
  logic [PORTS-1:0][2:0] port_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q        <= '0;
      resync_q      <= '0;
      port_status_q <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        drop_q[2*p]      <= drop0[p];
        drop_q[2*p+1]    <= drop1[p];
        resync_q[p]      <= resync[p];
        port_status_q[p] <= {paired[p], lane_up[p]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Saturating counters
  // --------------------------------------------------------------------------

  logic [LANES-1:0][31:0] drop_count_q;
  logic [PORTS-1:0][31:0] resync_count_q;

  for (genvar k = 0; k < LANES; k++) begin : g_drop
    logic [32:0] next;

    assign next = {1'b0, drop_count_q[k]} + {31'd0, drop_q[k]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_count_q[k] <= '0;
      end else if (clr_valid && (clr_addr == 5'(k))) begin
        drop_count_q[k] <= {30'd0, drop_q[k]};
      end else begin
        drop_count_q[k] <= next[32] ? '1 : next[31:0];
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_resync
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        resync_count_q[p] <= '0;
      end else if (clr_valid && (clr_addr == 5'(LANES + p))) begin
        resync_count_q[p] <= {31'd0, resync_q[p]};
      end else if (resync_q[p] && (resync_count_q[p] != '1)) begin
        resync_count_q[p] <= resync_count_q[p] + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Configuration read
  // --------------------------------------------------------------------------

  logic [31:0] rd_value;

  always_comb begin
    if (!rd_addr[4]) begin
      rd_value = drop_count_q[rd_addr[3:0]];
    end else if (!rd_addr[3]) begin
      rd_value = resync_count_q[rd_addr[2:0]];
    end else begin
      rd_value = {29'd0, port_status_q[rd_addr[2:0]]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ack  <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_ack  <= rd_valid;
      rd_data <= rd_valid ? rd_value : '0;
    end
  end

endmodule
