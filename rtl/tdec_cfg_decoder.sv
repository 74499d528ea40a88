// ============================================================================
// tdec_cfg_decoder.sv : configuration packet decoder and reply builder
// ============================================================================

module tdec_cfg_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,

  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  input  logic        cfg_in_last,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  output logic        cfg_out_last,
  input  logic        cfg_out_ready,

  output logic        map_wr_valid,
  output logic        set_wr_valid,
  output logic [31:0] wr_data,
  output logic        map_rd_valid,
  output logic        set_rd_valid,
  output logic        stat_rd_valid,
  output logic        cnt_rd_valid,
  output logic        stat_clr_valid,
  output logic        cnt_clr_valid,
  output logic [9:0]  target_addr,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_data
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;
  localparam logic [3:0] OP_CLEAR = 4'd3;

  localparam logic [3:0] STATUS_OK        = 4'd0;
  localparam logic [3:0] STATUS_MALFORMED = 4'd1;
  localparam logic [3:0] STATUS_RANGE     = 4'd2;

  localparam logic [1:0] REGION_MAP  = 2'd0;
  localparam logic [1:0] REGION_SET  = 2'd1;
  localparam logic [1:0] REGION_STAT = 2'd2;
  localparam logic [1:0] REGION_CNT  = 2'd3;

  typedef enum logic [3:0] {
    S_HEAD,
    S_CHECK,
    S_WRITE_DATA,
    S_DRAIN,
    S_CLEAR,
    S_SETTLE,
    S_REPLY,
    S_READ_ISSUE,
    S_READ_WAIT,
    S_READ_PUSH
  } state_t;

  // --------------------------------------------------------------------------
  // Stream buffers
  // --------------------------------------------------------------------------

  logic        in_ready;
  logic        head_valid;
  logic [32:0] head;
  logic        head_pop;
  logic        out_push;
  logic        out_room;
  logic [32:0] out_word;
  logic        out_valid;
  logic [32:0] out_head;

  tdec_cfg_skid #(.WIDTH(33)) u_in (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .in_valid  (cfg_in_valid),
    .in_ready  (in_ready),
    .in_data   ({cfg_in_last, cfg_in_data}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head)
  );

  tdec_cfg_skid #(.WIDTH(33)) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (1'b1),
    .in_valid  (out_push),
    .in_ready  (out_room),
    .in_data   (out_word),
    .out_valid (out_valid),
    .out_ready (cfg_out_ready),
    .out_data  (out_head)
  );

  // Both handshakes drop as soon as the synchronized reset asserts, ahead of the first clock edge in reset.
  assign cfg_in_ready  = in_ready && rst_n;
  assign cfg_out_valid = out_valid && rst_n;
  assign cfg_out_data  = out_head[31:0];
  assign cfg_out_last  = out_head[32];

  // --------------------------------------------------------------------------
  // Header check
  // --------------------------------------------------------------------------

  state_t      state_q;
  logic [3:0]  op_q;
  logic [7:0]  count_q;
  logic [19:0] addr_q;
  logic        header_last_q;
  logic [3:0]  status_q;
  logic [1:0]  region_q;
  logic [7:0]  index_q;
  logic [9:0]  offset_q;
  logic [31:0] read_word_q;

  logic [20:0] last_addr;
  logic        in_map;
  logic        in_set;
  logic        in_stat;
  logic        in_stat_clear;
  logic        in_cnt;
  logic        range_ok;
  logic        malformed;
  logic [1:0]  region;

  assign last_addr     = {1'b0, addr_q} + {13'd0, count_q} - 21'd1;
  assign in_map        = last_addr <= 21'h0007F;
  assign in_set        = (addr_q >= 20'h00100) && (last_addr <= 21'h00108);
  assign in_stat       = (addr_q >= 20'h00200) && (last_addr <= 21'h0021F);
  assign in_stat_clear = (addr_q >= 20'h00200) && (last_addr <= 21'h00217);
  assign in_cnt        = (addr_q >= 20'h01000) && (last_addr <= 21'h013FF);

  always_comb begin
    case (op_q)
      OP_WRITE: range_ok = in_map || in_set;
      OP_READ:  range_ok = in_map || in_set || in_stat || in_cnt;
      OP_CLEAR: range_ok = in_stat_clear || in_cnt;
      default:  range_ok = 1'b0;
    endcase
  end

  // A WRITE header must not end its packet, and a READ or CLEAR header must.
  always_comb begin
    case (op_q)
      OP_WRITE:          malformed = (count_q == 8'd0) || header_last_q;
      OP_READ, OP_CLEAR: malformed = (count_q == 8'd0) || !header_last_q;
      default:           malformed = 1'b1;
    endcase
  end

  always_comb begin
    if (in_cnt) begin
      region = REGION_CNT;
    end else if (in_stat) begin
      region = REGION_STAT;
    end else if (in_set) begin
      region = REGION_SET;
    end else begin
      region = REGION_MAP;
    end
  end

  // --------------------------------------------------------------------------
  // Packet state machine
  // --------------------------------------------------------------------------

  logic final_word;

  assign final_word = (index_q == count_q - 8'd1);
  assign head_pop   = head_valid && ((state_q == S_HEAD) || (state_q == S_WRITE_DATA) || (state_q == S_DRAIN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= S_HEAD;
    end else begin
      case (state_q)
        S_HEAD: begin
          if (head_valid) begin
            state_q <= S_CHECK;
          end
        end

        S_CHECK: begin
          if (malformed) begin
            state_q <= header_last_q ? S_REPLY : S_DRAIN;
          end else if (op_q == OP_WRITE) begin
            state_q <= S_WRITE_DATA;
          end else if ((op_q == OP_CLEAR) && range_ok) begin
            state_q <= S_CLEAR;
          end else begin
            state_q <= S_REPLY;
          end
        end

        S_WRITE_DATA: begin
          if (head_valid) begin
            if (head[32]) begin
              state_q <= S_SETTLE;
            end else if (final_word) begin
              state_q <= S_DRAIN;
            end
          end
        end

        S_DRAIN: begin
          if (head_valid && head[32]) begin
            state_q <= S_REPLY;
          end
        end

        S_CLEAR: begin
          if (final_word) begin
            state_q <= S_SETTLE;
          end
        end

        S_SETTLE: begin
          state_q <= S_REPLY;
        end

        S_REPLY: begin
          if (out_room) begin
            state_q <= ((op_q == OP_READ) && (status_q == STATUS_OK)) ? S_READ_ISSUE : S_HEAD;
          end
        end

        S_READ_ISSUE: begin
          state_q <= S_READ_WAIT;
        end

        S_READ_WAIT: begin
          if (rsp_valid) begin
            state_q <= S_READ_PUSH;
          end
        end

        S_READ_PUSH: begin
          if (out_room) begin
            state_q <= final_word ? S_HEAD : S_READ_ISSUE;
          end
        end

        default: begin
          state_q <= S_HEAD;
        end
      endcase
    end
  end

  // Header fields
  always_ff @(posedge clk) begin
    if (state_q == S_HEAD) begin
      op_q          <= head[31:28];
      count_q       <= head[27:20];
      addr_q        <= head[19:0];
      header_last_q <= head[32];
    end
  end

  // Status, word index and target offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= STATUS_OK;
      region_q <= REGION_MAP;
      index_q  <= '0;
      offset_q <= '0;
    end else begin
      case (state_q)
        S_CHECK: begin
          index_q  <= '0;
          offset_q <= addr_q[9:0];
          region_q <= region;
          if (malformed) begin
            status_q <= STATUS_MALFORMED;
          end else if (!range_ok) begin
            status_q <= STATUS_RANGE;
          end else begin
            status_q <= STATUS_OK;
          end
        end

        S_WRITE_DATA: begin
          if (head_valid) begin
            index_q  <= index_q + 8'd1;
            offset_q <= offset_q + 10'd1;
            if (head[32] != final_word) begin
              status_q <= STATUS_MALFORMED;
            end
          end
        end

        S_CLEAR: begin
          index_q  <= index_q + 8'd1;
          offset_q <= offset_q + 10'd1;
        end

        S_READ_PUSH: begin
          if (out_room) begin
            index_q  <= index_q + 8'd1;
            offset_q <= offset_q + 10'd1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state_q == S_READ_WAIT) && rsp_valid) begin
      read_word_q <= rsp_data;
    end
  end

  // --------------------------------------------------------------------------
  // Target strobes
  // --------------------------------------------------------------------------

  logic write_word;

  assign write_word = (state_q == S_WRITE_DATA) && head_valid && (status_q == STATUS_OK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_wr_valid   <= 1'b0;
      set_wr_valid   <= 1'b0;
      map_rd_valid   <= 1'b0;
      set_rd_valid   <= 1'b0;
      stat_rd_valid  <= 1'b0;
      cnt_rd_valid   <= 1'b0;
      stat_clr_valid <= 1'b0;
      cnt_clr_valid  <= 1'b0;
    end else begin
      map_wr_valid   <= write_word && (region_q == REGION_MAP);
      set_wr_valid   <= write_word && (region_q == REGION_SET);
      map_rd_valid   <= (state_q == S_READ_ISSUE) && (region_q == REGION_MAP);
      set_rd_valid   <= (state_q == S_READ_ISSUE) && (region_q == REGION_SET);
      stat_rd_valid  <= (state_q == S_READ_ISSUE) && (region_q == REGION_STAT);
      cnt_rd_valid   <= (state_q == S_READ_ISSUE) && (region_q == REGION_CNT);
      stat_clr_valid <= (state_q == S_CLEAR) && (region_q == REGION_STAT);
      cnt_clr_valid  <= (state_q == S_CLEAR) && (region_q == REGION_CNT);
    end
  end

  always_ff @(posedge clk) begin
    target_addr <= offset_q;
    wr_data     <= head[31:0];
  end

  // --------------------------------------------------------------------------
  // Reply words
  // --------------------------------------------------------------------------

  assign out_push = ((state_q == S_REPLY) || (state_q == S_READ_PUSH)) && out_room;

  always_comb begin
    if (state_q == S_REPLY) begin
      out_word = {!((op_q == OP_READ) && (status_q == STATUS_OK)), op_q, count_q, status_q, 16'h0000};
    end else begin
      out_word = {final_word, read_word_q};
    end
  end

endmodule
