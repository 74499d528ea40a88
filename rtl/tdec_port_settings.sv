// ============================================================================
// tdec_port_settings.sv : port copy of the global settings
// ============================================================================

module tdec_port_settings
  import tdec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pcfg_ready,
  input  logic                      pcfg_wr_valid,
  input  logic [3:0]                pcfg_wr_addr,
  input  logic [31:0]               pcfg_wr_data,
  output logic                      accept,
  output logic [PATTERN_BITS-1:0]   pattern      [PROFILES],
  output logic [SPACING_BITS-1:0]   spacing_last   [PROFILES],
  output logic [SPACING_BITS-1:0]   spacing_before [PROFILES],
  output logic [GROUP_BITS-1:0]     group_length   [PROFILES],
  output logic [GROUP_BITS-1:0]     group_last     [PROFILES],
  output logic [THRESHOLD_BITS-1:0] lock_good,
  output logic [THRESHOLD_BITS-1:0] lock_bad
);

  // Input registers
  logic        write_valid;
  logic [3:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept      <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      accept      <= pcfg_ready;
      write_valid <= pcfg_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= pcfg_wr_addr;
    write_data <= pcfg_wr_data;
  end

  // Decoded fields
  logic [SPACING_BITS-1:0]   spacing_field;
  logic [SPACING_BITS-1:0]   spacing_before_field;
  logic [GROUP_BITS-1:0]     group_field;
  logic [THRESHOLD_BITS-1:0] good_field;
  logic [THRESHOLD_BITS-1:0] bad_field;

  // The spacing is kept as S-1 and S-2, the counts at which block A and
  // block B of a pair wrap
  assign spacing_field        = write_data[17:0] - SPACING_BITS'(1);
  assign spacing_before_field = write_data[17:0] - SPACING_BITS'(2);
  assign group_field          = write_data[21:18] == '0 ? GROUP_BITS'(1) : write_data[21:18];
  assign good_field    = write_data[2:0] == '0 ? THRESHOLD_BITS'(1) : write_data[2:0];
  assign bad_field     = write_data[5:3] == '0 ? THRESHOLD_BITS'(1) : write_data[5:3];

  // Profiles
  for (genvar n = 0; n < PROFILES; n++) begin : g_profile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pattern[n]        <= PATTERN_BASE | PATTERN_BITS'(n);
        spacing_last[n]   <= n == 0 ? SPACING_BITS'(16383) : SPACING_BITS'(1023);
        spacing_before[n] <= n == 0 ? SPACING_BITS'(16382) : SPACING_BITS'(1022);
        group_length[n]   <= n == 0 ? GROUP_BITS'(1) : GROUP_BITS'(4);
        group_last[n]     <= n == 0 ? GROUP_BITS'(0) : GROUP_BITS'(3);
      end else if (write_valid && write_addr == 4'(2 * n)) begin
        spacing_last[n]   <= spacing_field;
        spacing_before[n] <= spacing_before_field;
        group_length[n]   <= group_field;
        group_last[n]     <= group_field - GROUP_BITS'(1);
      end else if (write_valid && write_addr == 4'(2 * n + 1)) begin
        pattern[n] <= write_data;
      end
    end
  end

  // Lock thresholds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_good <= THRESHOLD_BITS'(2);
      lock_bad  <= THRESHOLD_BITS'(3);
    end else if (write_valid && write_addr == 4'(SETTING_LOCK)) begin
      lock_good <= good_field;
      lock_bad  <= bad_field;
    end
  end

endmodule
