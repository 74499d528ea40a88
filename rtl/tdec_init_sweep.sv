// ============================================================================
// tdec_init_sweep.sv : row sweep that initializes the macros
// ============================================================================

module tdec_init_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_valid,
  output logic [6:0] init_row,
  output logic       init_done
);

  // Resets to valid, so row 0 is presented in the first cycle after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_valid <= 1'b1;
      init_row   <= '0;
      init_done  <= 1'b0;
    end else if (init_valid) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_valid <= 1'b0;
        init_done  <= 1'b1;
      end
    end
  end

endmodule
