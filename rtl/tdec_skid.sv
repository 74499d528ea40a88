// ============================================================================
// tdec_skid.sv : two-entry skid buffer of the map output
// ============================================================================

module tdec_skid #(
  parameter int WIDTH        = 537,
  parameter int CONTROL_BITS = 9,
  parameter int BANKS        = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  output logic             stall
);

  localparam int DATA_BITS = WIDTH - CONTROL_BITS;
  localparam int BANK_BITS = (DATA_BITS + BANKS - 1) / BANKS;

  logic             spare_valid;
  logic [WIDTH-1:0] spare;
  logic             pop;
  logic             load;
  logic [WIDTH-1:0] next_data;

  // ready is the raw mapper pin and reaches only the output entry
  assign pop   = valid && ready;
  assign stall = spare_valid;

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      valid       <= push || spare_valid || (valid && !pop);
      spare_valid <= spare_valid ? !pop : valid && !pop && push;
    end
  end

  // Spare entry
  always_ff @(posedge clk) begin
    if (push && !spare_valid) begin
      spare <= push_data;
    end
  end

  // Output entry
  // The data bank loads through clock gates, so ready drives one OR gate and
  // the gates' enables instead of a buffer tree to every data flop. The
  // control field above it (keep and tag) is reset and cleared while the
  // entry fills with nothing, so it is never unknown.
  assign load      = !valid || ready;
  assign next_data = spare_valid ? spare : push_data;

  logic [CONTROL_BITS-1:0] control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control <= '0;
    end else if (load && !spare_valid && !push) begin
      control <= '0;
    end else if (load) begin
      control <= next_data[WIDTH-1:DATA_BITS];
    end
  end

  assign data[WIDTH-1:DATA_BITS] = control;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    localparam int LOW  = bank * BANK_BITS;
    localparam int HIGH = (LOW + BANK_BITS > DATA_BITS) ? DATA_BITS - 1 : LOW + BANK_BITS - 1;

    logic                bank_clk;
    logic [HIGH:LOW]     bank_data;

    tdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .clk_gated   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_data <= next_data[HIGH:LOW];
    end

    assign data[HIGH:LOW] = bank_data;
  end

endmodule
