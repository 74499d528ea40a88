// ============================================================================
// tdec_marker_wrap.sv : wrap predicate of the patched marker lock
// ============================================================================

// The logic that the partition ECO builds from spare cells, as eco/rtl.patch
// gives it for block A of tdec_marker_lock
module tdec_marker_wrap
  import tdec_pkg::*;
(
  input  logic [SPACING_BITS-1:0] count,
  input  logic [SPACING_BITS-1:0] spacing_last,
  output logic                    wrap_a
);

  assign wrap_a = count >= spacing_last;

endmodule
