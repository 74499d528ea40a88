// ============================================================================
// tdec_clock_mux.sv : scan clock selection at a tree root
// ============================================================================

module tdec_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // The mux is built from kit cells so that a constant scan_mode blocks the
  // unused clock. A ternary maps to a cell with a clk_scan & clk_func term,
  // which leaves both clocks live in each mode.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (scan_mode),
    .A2 (clk_scan),
    .B1 (scan_mode_n),
    .B2 (clk_func),
    .Y  (clk_out)
  );

endmodule
