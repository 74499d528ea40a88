// ============================================================================
// tdec_lane_fifo.sv : lane crossing FIFO with Gray pointers
// ============================================================================

module tdec_lane_fifo
  import tdec_pkg::*;
#(
  parameter int WIDTH = LANE_WORD_BITS,
  parameter int DEPTH = LANE_FIFO_DEPTH
) (
  // Lane side
  input  logic                         lane_clk,
  input  logic                         lane_live,
  input  logic                         lane_ready,
  input  logic                         write_valid,
  input  logic [WIDTH-1:0]             write_word,

  // Core side
  input  logic                         core_clk,
  input  logic                         core_ready,
  input  logic                         pop,
  input  logic                         flush,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_word,
  output logic [$clog2(DEPTH+1)-1:0]   level,
  output logic [2:0]                   overflow_count
);

  // ==========================================================================
  // Pointer coding
  // ==========================================================================

  // A pointer counts 0 to 2*DEPTH-1. Its Gray code is taken from the middle of
  // the 4-bit reflected code (entries 8-DEPTH to 7+DEPTH), whose two ends differ
  // in the top bit only, so the wrap also changes a single bit.
  localparam int          SPAN   = 2 * DEPTH;
  localparam logic [3:0]  OFFSET = 4'(8 - DEPTH);
  localparam int          LEVEL_BITS = $clog2(DEPTH + 1);
  localparam int          INDEX_BITS = $clog2(DEPTH);

  if (DEPTH < 2 || DEPTH > 8) begin : gen_depth_check
    $error("tdec_lane_fifo supports DEPTH 2 to 8");
  end

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] code);
    logic [3:0] value;
    value[3] = code[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  function automatic logic [3:0] pointer_gray(input logic [3:0] pointer);
    return to_gray(pointer + OFFSET);
  endfunction

  function automatic logic [3:0] gray_pointer(input logic [3:0] code);
    return from_gray(code) - OFFSET;
  endfunction

  function automatic logic [3:0] pointer_next(input logic [3:0] pointer);
    return (pointer == 4'(SPAN - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  function automatic logic [INDEX_BITS-1:0] pointer_index(input logic [3:0] pointer);
    return INDEX_BITS'((pointer >= 4'(DEPTH)) ? pointer - 4'(DEPTH) : pointer);
  endfunction

  function automatic logic [3:0] pointer_distance(input logic [3:0] ahead, input logic [3:0] behind);
    return (ahead >= behind) ? ahead - behind : ahead + 4'(SPAN) - behind;
  endfunction

  function automatic logic [2:0] drop_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] drop_binary(input logic [2:0] code);
    return {code[2], code[2] ^ code[1], code[2] ^ code[1] ^ code[0]};
  endfunction

  // ==========================================================================
  // Lane side
  // ==========================================================================

  logic [WIDTH-1:0] storage [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       write_code;
  logic [2:0]       drop_value;
  logic [2:0]       drop_code;
  logic [3:0]       read_code_lane;
  logic [3:0]       read_pointer_lane;
  logic             full;
  logic             write_take;
  logic             write_drop;
  logic [3:0]       read_pointer;
  logic [3:0]       read_code;

  tdec_sync #(.WIDTH(4)) u_read_sync (
    .clk      (lane_clk),
    .data_in  (read_code),
    .data_out (read_code_lane)
  );

  assign read_pointer_lane = gray_pointer(read_code_lane);
  assign full              = pointer_distance(write_pointer, read_pointer_lane) >= 4'(DEPTH);
  assign write_take        = lane_ready & write_valid & ~full;
  assign write_drop        = lane_ready & write_valid & full;

  // Write pointer and drop count
  always_ff @(posedge lane_clk) begin
    if (!lane_live) begin
      write_pointer <= 4'd0;
      write_code    <= pointer_gray(4'd0);
      drop_value    <= 3'd0;
      drop_code     <= 3'd0;
    end else begin
      if (write_take) begin
        write_pointer <= pointer_next(write_pointer);
        write_code    <= pointer_gray(pointer_next(write_pointer));
      end
      if (write_drop) begin
        drop_value <= drop_value + 3'd1;
        drop_code  <= drop_gray(drop_value + 3'd1);
      end
    end
  end

  // Storage
  always_ff @(posedge lane_clk) begin
    if (write_take) begin
      storage[pointer_index(write_pointer)] <= write_word;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic [3:0] write_code_core;
  logic [3:0] write_pointer_core;
  logic [2:0] drop_code_core;
  logic [2:0] drop_value_core;
  logic [2:0] drop_seen;
  logic [3:0] read_pointer_next;

  tdec_sync #(.WIDTH(4)) u_write_sync (
    .clk      (core_clk),
    .data_in  (write_code),
    .data_out (write_code_core)
  );

  tdec_sync #(.WIDTH(3)) u_drop_sync (
    .clk      (core_clk),
    .data_in  (drop_code),
    .data_out (drop_code_core)
  );

  assign write_pointer_core = gray_pointer(write_code_core);
  assign drop_value_core    = drop_binary(drop_code_core);

  // Out of service or flushed, the read pointer follows the write pointer, so
  // the FIFO reads empty and a stale pointer in the synchronizer is absorbed.
  always_comb begin
    if (!core_ready || flush) begin
      read_pointer_next = write_pointer_core;
    end else if (pop) begin
      read_pointer_next = pointer_next(read_pointer);
    end else begin
      read_pointer_next = read_pointer;
    end
  end

  always_ff @(posedge core_clk) begin
    read_pointer <= read_pointer_next;
    read_code    <= pointer_gray(read_pointer_next);
    drop_seen    <= drop_value_core;
  end

  // Head and fill
  // The head entry is read across the clock boundary. It was written at least
  // two core edges before its pointer became visible here, so the path from
  // storage needs only a one-period datapath bound.
  assign head_valid     = core_ready & (write_pointer_core != read_pointer);
  assign head_word      = storage[pointer_index(read_pointer)];
  assign level          = LEVEL_BITS'(pointer_distance(write_pointer_core, read_pointer));
  assign overflow_count = core_ready ? drop_value_core - drop_seen : 3'd0;

endmodule
