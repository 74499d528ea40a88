// ============================================================================
// tdec_cnt_sweep.sv : counter sweep, clears and counter reads
// ============================================================================

module tdec_cnt_sweep
  import tdec_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       init_valid,
  input  logic [6:0]                 init_row,
  input  logic                       init_done,

  output logic                       visit_valid,
  output logic [6:0]                 visit_row,
  input  logic [3:0][DELTA_BITS-1:0] delta_in,

  input  logic                       rd_valid,
  input  logic [9:0]                 rd_addr,
  output logic                       rd_ack,
  output logic [31:0]                rd_data,

  input  logic                       clr_valid,
  input  logic [8:0]                 clr_index
);

  localparam int STAGES = 6;
  localparam int SAMPLE = 4;
  localparam int ADD    = 5;

  // --------------------------------------------------------------------------
  // Slot issue
  // --------------------------------------------------------------------------

  // Every cycle carries one slot: a sweep visit, a counter read or nothing. The slot reaches the macro
  // read port five edges after issue, the same edge at which the visited port's deltas arrive here.

  logic       read_pending_q;
  logic [6:0] read_row_q;
  logic [1:0] read_ctr_q;
  logic [6:0] visit_pointer_q;
  logic       issue_read;
  logic       issue_visit;

  logic       slot_visit [STAGES];
  logic       slot_read  [STAGES];
  logic [6:0] slot_row   [STAGES];
  logic [1:0] slot_ctr   [STAGES];

  // Two reads never issue back to back, so a sweep period stays within 256 cycles.
  assign issue_read  = read_pending_q && !slot_read[0];
  assign issue_visit = init_done && !issue_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else if (rd_valid && !rd_addr[0]) begin
      read_pending_q <= 1'b1;
    end else if (issue_read) begin
      read_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_row_q <= rd_addr[7:1];
      read_ctr_q <= rd_addr[9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_pointer_q <= '0;
    end else if (issue_visit) begin
      visit_pointer_q <= visit_pointer_q + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Slot pipeline
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        slot_visit[s] <= 1'b0;
        slot_read[s]  <= 1'b0;
      end
    end else begin
      slot_visit[0] <= issue_visit;
      slot_read[0]  <= issue_read;
      for (int s = 1; s < STAGES; s++) begin
        slot_visit[s] <= slot_visit[s-1];
        slot_read[s]  <= slot_read[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_row[0] <= issue_read ? read_row_q : visit_pointer_q;
    slot_ctr[0] <= read_ctr_q;
    for (int s = 1; s < STAGES; s++) begin
      slot_row[s] <= slot_row[s-1];
      slot_ctr[s] <= slot_ctr[s-1];
    end
  end

  assign visit_valid = slot_visit[0];
  assign visit_row   = slot_row[0];

  // --------------------------------------------------------------------------
  // Deltas from the spine
  // --------------------------------------------------------------------------

  logic [3:0][DELTA_BITS-1:0] delta_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_q <= '0;
    end else begin
      delta_q <= delta_in;
    end
  end

  // --------------------------------------------------------------------------
  // Counter macros
  // --------------------------------------------------------------------------

  logic             write_valid_q;
  logic [6:0]       write_row_q;
  logic [3:0][63:0] write_data_q;
  logic [3:0][63:0] ram_data;

  for (genvar n = 0; n < 4; n++) begin : g_ram
    tdec_cnt_ram u_ram (
      .clk     (clk),
      .rd_en   (slot_visit[SAMPLE] || slot_read[SAMPLE]),
      .rd_addr (slot_row[SAMPLE]),
      .rd_data (ram_data[n]),
      .wr_en   (write_valid_q),
      .wr_addr (write_row_q),
      .wr_data (write_data_q[n])
    );
  end

  // --------------------------------------------------------------------------
  // Pending clears
  // --------------------------------------------------------------------------

  logic [127:0] clear_pending_q [4];
  logic [3:0]   pending_hit;

  for (genvar n = 0; n < 4; n++) begin : g_pending
    assign pending_hit[n] = clear_pending_q[n][slot_row[ADD]];
  end

  // A clear that lands on the edge at which the visit retires the bit stays pending for the next visit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        clear_pending_q[n] <= '0;
      end
    end else begin
      if (slot_visit[ADD]) begin
        for (int n = 0; n < 4; n++) begin
          clear_pending_q[n][slot_row[ADD]] <= 1'b0;
        end
      end
      if (clr_valid) begin
        clear_pending_q[clr_index[8:7]][clr_index[6:0]] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write
  // --------------------------------------------------------------------------

  logic [3:0][63:0] sum;

  for (genvar n = 0; n < 4; n++) begin : g_sum
    assign sum[n] = (pending_hit[n] ? 64'd0 : ram_data[n]) + {(64-DELTA_BITS)'(0), delta_q[n]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= init_valid || slot_visit[ADD];
    end
  end

  always_ff @(posedge clk) begin
    write_row_q  <= init_valid ? init_row : slot_row[ADD];
    write_data_q <= init_valid ? '0 : sum;
  end

  // --------------------------------------------------------------------------
  // Counter read with write-back forwarding
  // --------------------------------------------------------------------------

  // The row written at the read's sample edge returns old data from the macro, and the row in the
  // write register is newer still, so both are forwarded. The newer one wins.

  logic        previous_hit_q;
  logic [63:0] previous_data_q;
  logic        write_hit;
  logic [63:0] read_value;
  logic [31:0] capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_hit_q <= 1'b0;
    end else begin
      previous_hit_q <= write_valid_q && (write_row_q == slot_row[SAMPLE]);
    end
  end

  always_ff @(posedge clk) begin
    previous_data_q <= write_data_q[slot_ctr[SAMPLE]];
  end

  assign write_hit = write_valid_q && (write_row_q == slot_row[ADD]);

  always_comb begin
    if (pending_hit[slot_ctr[ADD]]) begin
      read_value = '0;
    end else if (write_hit) begin
      read_value = write_data_q[slot_ctr[ADD]];
    end else if (previous_hit_q) begin
      read_value = previous_data_q;
    end else begin
      read_value = ram_data[slot_ctr[ADD]];
    end
  end

  // Word 1 always returns the high word captured by the last read of word 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ack    <= 1'b0;
      rd_data   <= '0;
      capture_q <= '0;
    end else begin
      rd_ack  <= slot_read[ADD] || (rd_valid && rd_addr[0]);
      rd_data <= '0;
      if (slot_read[ADD]) begin
        rd_data   <= read_value[31:0];
        capture_q <= read_value[63:32];
      end else if (rd_valid && rd_addr[0]) begin
        rd_data <= capture_q;
      end
    end
  end

endmodule
