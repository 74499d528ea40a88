// ============================================================================
// tdec_counter_deltas.sv : per-channel counter deltas and sweep hand-off
// ============================================================================

module tdec_counter_deltas
  import tdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  event_valid,
  input  logic [3:0]            event_chan,
  input  logic                  add_corr,
  input  logic                  add_uncorr,
  input  logic [1:0]            add_hdr,
  input  logic                  add_loss,
  input  logic                  cnt_sel,
  input  logic [3:0]            cnt_chan,
  output logic [DELTA_BITS-1:0] cnt_corr,
  output logic [DELTA_BITS-1:0] cnt_uncorr,
  output logic [DELTA_BITS-1:0] cnt_hdr,
  output logic [DELTA_BITS-1:0] cnt_loss
);

  localparam int COUNTERS = 4;

  // Sweep input registers
  logic       visit;
  logic [3:0] visit_chan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit <= 1'b0;
    end else begin
      visit <= cnt_sel;
    end
  end

  always_ff @(posedge clk) begin
    visit_chan <= cnt_chan;
  end

  // Deltas, one adder per counter shared by the channels
  logic [DELTA_BITS-1:0] delta     [COUNTERS][CHANNELS];
  logic [1:0]            increment [COUNTERS];
  logic [DELTA_BITS-1:0] sum       [COUNTERS];

  assign increment[0] = {1'b0, add_corr};
  assign increment[1] = {1'b0, add_uncorr};
  assign increment[2] = add_hdr;
  assign increment[3] = {1'b0, add_loss};

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    assign sum[n] = delta[n][event_chan] + DELTA_BITS'(increment[n]);

    for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
      logic swept;
      logic hit;

      assign swept = visit && visit_chan == c;
      assign hit   = event_valid && event_chan == c;

      // A visit hands the delta over and keeps only the events of its own cycle
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          delta[n][c] <= '0;
        end else if (swept) begin
          delta[n][c] <= hit ? DELTA_BITS'(increment[n]) : '0;
        end else if (hit) begin
          delta[n][c] <= sum[n];
        end
      end
    end
  end

  // Sweep outputs
  always_ff @(posedge clk) begin
    if (!rst_n || !visit) begin
      cnt_corr   <= '0;
      cnt_uncorr <= '0;
      cnt_hdr    <= '0;
      cnt_loss   <= '0;
    end else begin
      cnt_corr   <= delta[0][visit_chan];
      cnt_uncorr <= delta[1][visit_chan];
      cnt_hdr    <= delta[2][visit_chan];
      cnt_loss   <= delta[3][visit_chan];
    end
  end

endmodule
