// ============================================================================
// spare_cones.sv : candidate late fixes for sizing the spare groups
// ============================================================================

module spare_cones #(
  parameter string CONE = "magnitude"
) (
  input  logic        clk,
  input  logic [17:0] count,
  input  logic [17:0] limit,
  input  logic [2:0]  run,
  input  logic [2:0]  threshold,
  input  logic        enable,
  input  logic        extra,
  input  logic        clear,
  input  logic        carry_in,
  input  logic        data,
  output logic        result,
  output logic        carry_out
);

  if (CONE == "magnitude") begin : g_magnitude
    assign result    = count >= limit;
    assign carry_out = 1'b0;
  end else if (CONE == "threshold") begin : g_threshold
    assign result    = run >= threshold;
    assign carry_out = 1'b0;
  end else if (CONE == "counter_bit") begin : g_counter_bit
    always_ff @(posedge clk) begin
      if (clear) begin
        result <= 1'b0;
      end else if (enable) begin
        result <= result ^ carry_in;
      end
    end
    assign carry_out = result && carry_in;
  end else begin : g_enable_term
    always_ff @(posedge clk) begin
      if (enable && extra) begin
        result <= data;
      end
    end
    assign carry_out = 1'b0;
  end

endmodule
