// ============================================================================
// tdec_settings.sv : global settings and their broadcast to the ports
// ============================================================================

module tdec_settings (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_valid,
  input  logic [3:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_valid,
  input  logic [3:0]  rd_addr,
  output logic        rd_ack,
  output logic [31:0] rd_data,

  output logic        pcfg_wr_valid,
  output logic [3:0]  pcfg_wr_addr,
  output logic [31:0] pcfg_wr_data
);

  // --------------------------------------------------------------------------
  // Reset values
  // --------------------------------------------------------------------------

  localparam logic [21:0] SPACING_RESET [4] = '{
    {4'd1, 18'd16384},
    {4'd4, 18'd1024},
    {4'd4, 18'd1024},
    {4'd4, 18'd1024}
  };
  localparam logic [31:0] PATTERN_RESET [4] = '{
    32'h4D5A_0000,
    32'h4D5A_0001,
    32'h4D5A_0002,
    32'h4D5A_0003
  };
  localparam logic [5:0]  LOCK_RESET = {3'd3, 3'd2};

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [21:0] spacing_q [4];
  logic [31:0] pattern_q [4];
  logic [5:0]  lock_q;
  logic [31:0] wr_stored;

  always_comb begin
    if (wr_addr[3]) begin
      wr_stored = {26'd0, wr_data[5:0]};
    end else if (wr_addr[0]) begin
      wr_stored = wr_data;
    end else begin
      wr_stored = {10'd0, wr_data[21:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_q <= SPACING_RESET;
      pattern_q <= PATTERN_RESET;
      lock_q    <= LOCK_RESET;
    end else if (wr_valid) begin
      if (wr_addr[3]) begin
        lock_q <= wr_stored[5:0];
      end else if (wr_addr[0]) begin
        pattern_q[wr_addr[2:1]] <= wr_stored;
      end else begin
        spacing_q[wr_addr[2:1]] <= wr_stored[21:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcfg_wr_valid <= 1'b0;
      pcfg_wr_addr  <= '0;
      pcfg_wr_data  <= '0;
    end else begin
      pcfg_wr_valid <= wr_valid;
      pcfg_wr_addr  <= wr_addr;
      pcfg_wr_data  <= wr_stored;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration read
  // --------------------------------------------------------------------------

  logic [31:0] rd_value;

  always_comb begin
    if (rd_addr[3]) begin
      rd_value = {26'd0, lock_q};
    end else if (rd_addr[0]) begin
      rd_value = pattern_q[rd_addr[2:1]];
    end else begin
      rd_value = {10'd0, spacing_q[rd_addr[2:1]]};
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
