// ============================================================================
// tdec_cfg_skid.sv : two-entry stream buffer with registered ready
// ============================================================================

module tdec_cfg_skid #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid_q;
  logic [WIDTH-1:0] main_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_q;
  logic             push;
  logic             main_free;

  assign in_ready  = enable && !spare_valid_q;
  assign push      = in_valid && in_ready;
  assign main_free = !main_valid_q || out_ready;
  assign out_valid = main_valid_q;
  assign out_data  = main_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (main_free) begin
      main_valid_q  <= spare_valid_q || push;
      spare_valid_q <= 1'b0;
    end else if (push) begin
      spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_q <= spare_valid_q ? spare_q : in_data;
    end
    if (!main_free && push) begin
      spare_q <= in_data;
    end
  end

endmodule
