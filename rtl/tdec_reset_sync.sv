// ============================================================================
// tdec_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module tdec_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;
  logic scan_mode_n;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // In scan mode the pin drives the domain directly, so a pattern shifted
  // through the two flops above never resets the domain. Kit cells keep the
  // raw pin off the functional path when scan_mode is held at 0.
  INVx2_ASAP7_75t_R u_bypass_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (sync_stage2),
    .Y  (rst_n_out)
  );

endmodule
