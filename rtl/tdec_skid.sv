// ============================================================================
// tdec_skid.sv : two-entry skid buffer of the map output
// ============================================================================

module tdec_skid #(
  parameter int WIDTH = 537
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic             stall
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare;
  logic             pop;

  // ready is the raw mapper pin and reaches only the output entry
  assign pop   = valid && ready;
  assign stall = spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      valid       <= push || spare_valid || (valid && !pop);
      spare_valid <= spare_valid ? !pop : valid && !pop && push;
    end
  end

  always_ff @(posedge clk) begin
    if (!valid || pop) begin
      data <= spare_valid ? spare : push_data;
    end
    if (push && !spare_valid) begin
      spare <= push_data;
    end
  end

endmodule
