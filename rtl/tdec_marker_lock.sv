// ============================================================================
// tdec_marker_lock.sv : marker lock and removal for a block pair
// ============================================================================

module tdec_marker_lock
  import tdec_pkg::*;
(
  input  logic [SPACING_BITS-1:0]   count,
  input  logic                       locked,
  input  logic [THRESHOLD_BITS-1:0]  run,
  input  logic                       bad_history,
  input  logic                       hit_a,
  input  logic                       hit_b,
  input  logic                       uncorr_a,
  input  logic                       uncorr_b,
  input  logic [SPACING_BITS-1:0]   spacing_last,
  input  logic [SPACING_BITS-1:0]   spacing_before,
  input  logic [GROUP_BITS-1:0]     group_length,
  input  logic [GROUP_BITS-1:0]     group_last,
  input  logic [THRESHOLD_BITS-1:0]  lock_good,
  input  logic [THRESHOLD_BITS-1:0]  lock_bad,
  output logic                       marker_a,
  output logic                       marker_b,
  output logic                       locked_a,
  output logic                       bad_history_a,
  output logic                       lock_loss,
  output logic [SPACING_BITS-1:0]   count_next,
  output logic                       locked_next,
  output logic [THRESHOLD_BITS-1:0]  run_next,
  output logic                       bad_history_next
);

  // ==========================================================================
  // Count positions of both blocks
  // ==========================================================================

  // Block B starts from count+1, from 0 after a wrap, or from the restart
  // value. Its predicates are formed from count in parallel with block A and
  // picked once block A has decided, to keep the pair within one cycle.
  logic                    spacing_one;
  logic                    spacing_two;
  logic                    group_multi;
  logic [SPACING_BITS-1:0] count_plus_two;
  logic                    count_full;
  logic                    zero_a;
  logic                    wrap_a;
  logic                    group_a;
  logic                    wrap_step;
  logic                    group_step;

  assign spacing_one    = spacing_last == '0;
  assign spacing_two    = spacing_last == SPACING_BITS'(1);
  assign group_multi    = group_last != '0;
  assign count_plus_two = count + SPACING_BITS'(2);
  assign count_full     = &count;

  assign zero_a     = count == '0;
  assign wrap_a     = count == spacing_last;
  assign group_a    = count[SPACING_BITS-1:GROUP_BITS] == '0 && count[GROUP_BITS-1:0] < group_length;
  assign wrap_step  = count == spacing_before;
  assign group_step = (count[SPACING_BITS-1:GROUP_BITS] == '0 && count[GROUP_BITS-1:0] < group_last) || count_full;

  // ==========================================================================
  // Block A
  // ==========================================================================

  logic                      restart_a;
  logic [THRESHOLD_BITS-1:0] run_step_a;
  logic [THRESHOLD_BITS-1:0] run_search_a;
  logic                      gain_a;
  logic                      loss_a;
  logic [THRESHOLD_BITS-1:0] run_a;

  assign run_step_a   = run + 1'b1;
  assign restart_a    = !locked && hit_a && (run == '0 || !zero_a);
  assign run_search_a = restart_a ? THRESHOLD_BITS'(1) : run_step_a;
  assign gain_a       = !locked && hit_a && run_search_a >= lock_good;
  assign loss_a       = locked && zero_a && !hit_a && run_step_a >= lock_bad;
  assign marker_a     = locked ? group_a : hit_a;
  assign locked_a     = (locked && !loss_a) || gain_a;

  always_comb begin
    run_a = run;
    if (locked) begin
      if (zero_a) begin
        run_a = hit_a || loss_a ? '0 : run_step_a;
      end
    end else if (hit_a) begin
      run_a = gain_a ? '0 : run_search_a;
    end else if (zero_a) begin
      run_a = '0;
    end
  end

  // Gaining lock sets the bit because search blocks have fed the descrambler
  assign bad_history_a = uncorr_a || gain_a || (bad_history && marker_a);

  // ==========================================================================
  // Block B
  // ==========================================================================

  logic                      from_restart;
  logic                      from_wrap;
  logic                      zero_b;
  logic                      wrap_b;
  logic                      group_b;
  logic [SPACING_BITS-1:0]   count_b_step;
  logic                      restart_b;
  logic [THRESHOLD_BITS-1:0] run_step_b;
  logic [THRESHOLD_BITS-1:0] run_search_b;
  logic                      gain_b;
  logic                      loss_b;

  assign from_restart = restart_a;
  assign from_wrap    = !restart_a && wrap_a;

  always_comb begin
    if (from_restart) begin
      zero_b       = spacing_one;
      wrap_b       = spacing_one || spacing_two;
      group_b      = spacing_one || group_multi;
      count_b_step = spacing_one ? SPACING_BITS'(1) : SPACING_BITS'(2);
    end else if (from_wrap) begin
      zero_b       = 1'b1;
      wrap_b       = spacing_one;
      group_b      = 1'b1;
      count_b_step = SPACING_BITS'(1);
    end else begin
      zero_b       = count_full;
      wrap_b       = wrap_step;
      group_b      = group_step;
      count_b_step = count_plus_two;
    end
  end

  assign run_step_b   = run_a + 1'b1;
  assign restart_b    = !locked_a && hit_b && (run_a == '0 || !zero_b);
  assign run_search_b = restart_b ? THRESHOLD_BITS'(1) : run_step_b;
  assign gain_b       = !locked_a && hit_b && run_search_b >= lock_good;
  assign loss_b       = locked_a && zero_b && !hit_b && run_step_b >= lock_bad;
  assign marker_b     = locked_a ? group_b : hit_b;
  assign locked_next  = (locked_a && !loss_b) || gain_b;
  assign lock_loss    = loss_a || loss_b;

  always_comb begin
    run_next = run_a;
    if (locked_a) begin
      if (zero_b) begin
        run_next = hit_b || loss_b ? '0 : run_step_b;
      end
    end else if (hit_b) begin
      run_next = gain_b ? '0 : run_search_b;
    end else if (zero_b) begin
      run_next = '0;
    end
  end

  always_comb begin
    if (restart_b) begin
      count_next = spacing_one ? '0 : SPACING_BITS'(1);
    end else if (wrap_b) begin
      count_next = '0;
    end else begin
      count_next = count_b_step;
    end
  end

  assign bad_history_next = uncorr_b || gain_b || (bad_history_a && marker_b);

endmodule
