--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -27,7 +27,8 @@ verilator --binary --timing -j 4 --top-module tdec_tb --timescale 1ns/1ps \
   -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" -o tdec_tb \
   "${sources[@]}" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
 
-runs=(workload burst74 mapper_pause channel_pattern resets resync errors markers config counters settings_change)
+runs=(workload burst74 mapper_pause channel_pattern resets resync errors markers config counters settings_change
+      marker_spacing)
 if [ "${1:-}" = all ]; then
   set -- "${runs[@]}"
 fi
--- a/tb/tdec_tb.sv
+++ b/tb/tdec_tb.sv
@@ -280,6 +280,22 @@ module tdec_tb;
   int           flight_old     [8];
   int           flight_new     [8];
 
+  // Profile spacing replaced in traffic. The pairs of each port switch from
+  // the old spacing to the new one once. Every beat presented by edge P + 1
+  // has the old spacing, and every pair with a block captured after edge P
+  // the new one, P being the edge at which the ports' copies change.
+  bit           spacing_moving   [8];
+  bit           spacing_switched [8];
+  int           spacing_chan     [8];
+  int           spacing_pair     [8];
+  int unsigned  spacing_count    [8];
+  bit           spacing_locked   [8];
+  int           spacing_profile;
+  logic [31:0]  spacing_old;
+  logic [31:0]  spacing_new;
+  bit           spacing_known;
+  realtime      spacing_edge;
+
   // Mapper
   int           ready_mode [8];
   int           ready_hold [8];
@@ -660,6 +676,86 @@ module tdec_tb;
     if (due) entry_moving[p] = 0;
   endfunction
 
+  // A pair with a block captured after edge P must take the new spacing
+  function automatic bit spacing_due(int p, pair_t pair);
+    realtime captured;
+    captured = (pair.a_time + lane_period[2*p] > pair.b_time + lane_period[2*p+1]) ?
+               pair.a_time + lane_period[2*p] : pair.b_time + lane_period[2*p+1];
+    return spacing_known && captured > spacing_edge + 0.001;
+  endfunction
+
+  // A beat presented at or before edge P + 1 must carry the old spacing
+  function automatic bit spacing_kept();
+    return !spacing_known || $realtime - period_ns <= spacing_edge + period_ns + 0.001;
+  endfunction
+
+  // Pairs up to the next visible one, with the new spacing from pair s on.
+  // Returns 0 when the switch breaks a bound.
+  function automatic bit step_spacing(int p, int first, int s, bit count, output beat_t expected,
+                                      output int after, output pair_t pair, output bit due);
+    longint      events [4];
+    bit          moving;
+    bit          fits;
+    logic [31:0] source_setting;
+    context_t    state;
+    source_setting = image.setting[2 * spacing_profile];
+    expected.visible = 0;
+    fits = 1;
+    after = first;
+    due = 0;
+    while (!expected.visible) begin
+      if (!source[p].both_sent(after)) begin
+        fits = 0;
+        break;
+      end
+      pair = source[p].fetch(after);
+      moving = image.map_entry[{p[2:0], pair.a_chan}][3:2] == 2'(spacing_profile);
+      due = spacing_due(p, pair);
+      if (moving && due && after < s) fits = 0;
+      if (count && after == s && !spacing_switched[p]) begin
+        state = model[p].contexts[spacing_chan[p]];
+        spacing_pair[p] = after;
+        spacing_count[p] = state.count;
+        spacing_locked[p] = state.locked;
+      end
+      image.setting[2 * spacing_profile] = (after >= s) ? spacing_new : spacing_old;
+      expected = model[p].step_pair(pair, 1, events);
+      if (moving && expected.visible && after >= s && spacing_kept()) fits = 0;
+      if (count) begin
+        for (int t = 0; t < 4; t++) model[p].counter[t][expected.chan] += events[t];
+      end
+      after++;
+    end
+    image.setting[2 * spacing_profile] = source_setting;
+    return fits;
+  endfunction
+
+  // The latest switch that explains the beat within the bounds, as for a
+  // map entry
+  function automatic void check_spacing(int p, output beat_t expected, output int index, output pair_t pair);
+    int first;
+    int chosen;
+    int after;
+    bit due;
+    first = next_pair[p];
+    chosen = -1;
+    for (int s = spacing_switched[p] ? first : first + 64; s >= first && chosen < 0; s--) begin
+      model[p].restore();
+      if (step_spacing(p, first, s, 0, expected, after, pair, due) && beat_matches(p, expected)) chosen = s;
+    end
+    if (chosen < 0) begin
+      fail($sformatf("port %0d: beat %0d fits neither spacing %0d nor %0d of profile %0d in pair order and time",
+                     p, beats_seen[p], spacing_old[17:0], spacing_new[17:0], spacing_profile));
+      chosen = spacing_kept() ? first + 64 : first;
+    end
+    model[p].restore();
+    void'(step_spacing(p, first, chosen, 1, expected, after, pair, due));
+    if (chosen < after) spacing_switched[p] = 1;
+    index = after - 1;
+    next_pair[p] = after;
+    if (due) spacing_moving[p] = 0;
+  endfunction
+
   function automatic void check_beat(int p);
     pair_t  pair;
     beat_t  expected;
@@ -691,6 +787,7 @@ module tdec_tb;
     saved_counter = model[p].counter;
     model[p].save();
     if (entry_moving[p]) check_switching(p, expected, index, pair);
+    else if (spacing_moving[p]) check_spacing(p, expected, index, pair);
     else forever begin
       index = next_pair[p];
       if (!source[p].both_sent(index)) begin
@@ -1155,6 +1252,17 @@ module tdec_tb;
   // Vector cases
   // ==========================================================================
 
+  // Cases are opened in the tests folder beside the testbench's own folder,
+  // so that a copy of the sources under another root reads its own cases
+  localparam string BENCH_SOURCE = `__FILE__;
+  localparam string BENCH_NAME   = "tb/tdec_tb.sv";
+
+  function automatic string case_file(string name, string suffix);
+    int cut;
+    cut = BENCH_SOURCE.len() - BENCH_NAME.len();
+    return {(cut > 0) ? BENCH_SOURCE.substr(0, cut - 1) : "", "tests/cases/", name, suffix};
+  endfunction
+
   function automatic bit vector_line_ok(string line);
     return line.len() > 2 && line.substr(0, 1) != "//";
   endfunction
@@ -1183,9 +1291,9 @@ module tdec_tb;
     int           waited;
 
     // Settings
-    fd = $fopen({"tests/cases/", name, ".set"}, "r");
+    fd = $fopen(case_file(name, ".set"), "r");
     if (fd == 0) begin
-      fail($sformatf("cannot open tests/cases/%s.set", name));
+      fail($sformatf("cannot open %s", case_file(name, ".set")));
       return;
     end
     while ($fgets(line, fd)) begin
@@ -1198,7 +1306,7 @@ module tdec_tb;
 
     // Stimulus
     foreach (vector_valid[s]) vector_valid[s] = {};
-    fd = $fopen({"tests/cases/", name, ".stim"}, "r");
+    fd = $fopen(case_file(name, ".stim"), "r");
     while ($fgets(line, fd)) begin
       if (!vector_line_ok(line)) continue;
       void'($sscanf(line, "%h %h %h %h %h %h %h %h %h %h", valid[0], cws[0], uncorr[0], chan[0], block[0],
@@ -1233,7 +1341,7 @@ module tdec_tb;
     vector_keep = {};
     vector_tag  = {};
     vector_data = {};
-    fd = $fopen({"tests/cases/", name, ".exp"}, "r");
+    fd = $fopen(case_file(name, ".exp"), "r");
     while ($fgets(line, fd)) begin
       if (!vector_line_ok(line)) continue;
       void'($sscanf(line, "%h %h %h", keep, tag, beat));
@@ -1242,7 +1350,7 @@ module tdec_tb;
       vector_data.push_back(beat);
     end
     $fclose(fd);
-    fd = $fopen({"tests/cases/", name, ".cnt"}, "r");
+    fd = $fopen(case_file(name, ".cnt"), "r");
     while ($fgets(line, fd)) begin
       if (!vector_line_ok(line)) continue;
       void'($sscanf(line, "%h %h %h %h %h", count_chan, counts[0], counts[1], counts[2], counts[3]));
@@ -1721,7 +1829,7 @@ module tdec_tb;
 
     // Spacing 1 and thresholds of 1 with half the patterns missed give a lock
     // loss in about every other pair. Each port takes a channel not used
-    // before, because a count left above the new spacing would run to 2^18.
+    // before, so that no count is left above the new spacing.
     cfg_write(20'h106, {32'({4'd1, 18'd1})});
     cfg_write(20'h108, {32'({3'd1, 3'd1})});
     for (int p = 0; p < 8; p++) begin
@@ -1933,7 +2041,7 @@ module tdec_tb;
   // framing, profile, enable, tag alone, and framing with profile. The kinds
   // rotate over the ports. Every profile has a group of one, so every pair of
   // an enabled channel leaves a beat, and profile changes only lengthen the
-  // spacing, because a count left above a shorter one runs on to 2^18.
+  // spacing. A count left above a shorter spacing is the marker_spacing run.
   task automatic run_settings_change();
     logic [10:0] changed;
     int          kept;
@@ -2004,6 +2112,96 @@ module tdec_tb;
     final_checks();
   endtask
 
+  // A new spacing for one profile in one WRITE. The ports' copies change at
+  // edge P, which is the edge at which the status word transfers, because
+  // cfg_out_ready stays high in this run.
+  task automatic change_spacing(int profile, logic [31:0] word);
+    logic [19:0] address;
+    address = 20'h100 + 20'(2 * profile);
+    spacing_profile = profile;
+    spacing_old = image.setting[2 * profile];
+    spacing_new = {10'b0, word[21:0]};
+    spacing_known = 0;
+    for (int p = 0; p < 8; p++) begin
+      spacing_moving[p] = 1;
+      spacing_switched[p] = 0;
+      spacing_pair[p] = -1;
+    end
+    cfg_expect({header_word(4'd1, 1, address), word}, {status_word(4'd1, 1, 4'd0)}, $sformatf("WRITE %05h", address));
+    spacing_edge = status_time;
+    spacing_known = 1;
+    note_write(address, word);
+  endtask
+
+  // One channel of every port locks on profile 1 at a spacing of 251 with
+  // groups of two, and the spacing is cut to 13 in traffic while the
+  // channel's count stands between about 40 and 220, a different count on
+  // each port. The first pair under the new spacing must check position 0
+  // with its lane B block. The source lays its markers at the new spacing
+  // from its own position, so the channel finds them where its count stood
+  // at 12 modulo 13 (port 2), and elsewhere loses lock after three misses
+  // and locks again.
+  task automatic run_marker_spacing();
+    int offsets [8] = '{0, 201, 51, 100, 221, 30, 110, 191};
+    bit busy;
+    int waited;
+    sparse_readout = 1;
+    power_on();
+    cfg_write(20'h100, {32'({4'd1, 18'd29}), 32'h5B3D_0E81,
+                        32'({4'd2, 18'd251}), 32'h1B2C_3D4E,
+                        32'({4'd1, 18'd47}), 32'h2C6B_E917,
+                        32'({4'd3, 18'd58}), 32'h7E81_A55E,
+                        32'({3'd3, 3'd2})});
+    for (int p = 0; p < 8; p++) begin
+      spacing_chan[p] = (5 * p + 1) % 16;
+      program_port(p, p % 2, {spacing_chan[p]}, 1000, 1000);
+      cfg_write(20'(p * 16 + spacing_chan[p]), {32'(entry(p, spacing_chan[p], p % 2, 1))});
+      source[p].position[spacing_chan[p]] = offsets[p];
+    end
+    start_all();
+
+    // Every port locked, and port 0 about to send a position from 110 to 116
+    waited = 0;
+    do begin
+      wait_cycles(1);
+      waited++;
+      busy = source[0].position[spacing_chan[0]] < 110 || source[0].position[spacing_chan[0]] > 116;
+      for (int p = 0; p < 8; p++) busy |= data_beats[p][spacing_chan[p]] == 0;
+    end while (busy && waited < 2000);
+    if (busy) fail("the channels did not lock in 2000 cycles");
+
+    change_spacing(1, 32'({4'd2, 18'd13}));
+    waited = 0;
+    do begin
+      wait_cycles(1);
+      waited++;
+      busy = 0;
+      for (int p = 0; p < 8; p++) busy |= spacing_moving[p];
+    end while (busy && waited < 600);
+    for (int p = 0; p < 8; p++) begin
+      $display("port %0d chan %0d: first pair under spacing 13 is pair %0d, count %0d, locked %0d", p,
+               spacing_chan[p], spacing_pair[p], spacing_count[p], spacing_locked[p]);
+      if (spacing_moving[p]) fail($sformatf("port %0d: no pair captured after edge P left", p));
+      if (!spacing_locked[p] || spacing_count[p] < 13) begin
+        fail($sformatf("port %0d chan %0d: the new spacing found no locked count above it", p, spacing_chan[p]));
+      end
+      spacing_moving[p] = 0;
+    end
+
+    // Every channel locks again and carries data
+    wait_cycles(300);
+    for (int p = 0; p < 8; p++) data_beats[p][spacing_chan[p]] = 0;
+    wait_cycles(300);
+    for (int p = 0; p < 8; p++) begin
+      $display("port %0d chan %0d: %0d lock losses, %0d data beats after the change", p, spacing_chan[p],
+               model[p].counter[CTR_LOSS][spacing_chan[p]], data_beats[p][spacing_chan[p]]);
+      if (data_beats[p][spacing_chan[p]] == 0) begin
+        fail($sformatf("port %0d chan %0d carries no data after the new spacing", p, spacing_chan[p]));
+      end
+    end
+    final_checks();
+  endtask
+
   task automatic run_counters();
     logic [31:0] words [$];
     longint      value;
@@ -2146,6 +2344,8 @@ module tdec_tb;
       set_load(p, 100, 0);
     end
     for (int p = 0; p < 8; p++) begin
+      spacing_moving[p] = 0;
+      spacing_switched[p] = 0;
       entry_moving[p] = 0;
       entry_known[p] = 0;
       entry_chan[p] = 0;
@@ -2190,7 +2390,7 @@ module tdec_tb;
     rst_n = 0;
 
     if (!(test inside {"workload", "burst74", "mapper_pause", "channel_pattern", "resets", "resync", "errors",
-                       "markers", "config", "counters", "settings_change"})) begin
+                       "markers", "config", "counters", "settings_change", "marker_spacing"})) begin
       fail($sformatf("unknown run %s", test));
       finish_run();
     end
@@ -2286,6 +2486,14 @@ module tdec_tb;
     end
   end
 
+  initial begin : marker_spacing_run
+    wait (setup_done);
+    if (test == "marker_spacing") begin
+      run_marker_spacing();
+      finish_run();
+    end
+  end
+
   // Watchdog
   initial begin : watchdog
     #200000;
--- a/tb/tdec_tb_pkg.sv
+++ b/tb/tdec_tb_pkg.sv
@@ -63,6 +63,12 @@ package tdec_tb_pkg;
     logic [31:0] pattern;
   } profile_t;
 
+  // A count at or beyond the last position wraps, also one that a shorter
+  // spacing written in traffic has left above the new spacing
+  function automatic int unsigned next_position(int unsigned count, int unsigned spacing);
+    return (count + 1 >= spacing) ? 0 : count + 1;
+  endfunction
+
   function automatic context_t initial_context();
     context_t c;
     c.history = '0;
@@ -371,7 +377,7 @@ package tdec_tb_pkg;
             end
           end
         end
-        ctx.count = (ctx.count + 1) % profile.spacing;
+        ctx.count = next_position(ctx.count, profile.spacing);
       end else if (hit) begin
         marker = 1;
         if (ctx.run == 0 || ctx.count != 0) begin
@@ -385,10 +391,10 @@ package tdec_tb_pkg;
           ctx.run = 0;
           ctx.bad = 1;
         end
-        ctx.count = (ctx.count + 1) % profile.spacing;
+        ctx.count = next_position(ctx.count, profile.spacing);
       end else begin
         if (ctx.count == 0 && ctx.run > 0) ctx.run = 0;
-        ctx.count = (ctx.count + 1) % profile.spacing;
+        ctx.count = next_position(ctx.count, profile.spacing);
       end
 
       // Descrambler, header check, expansion
