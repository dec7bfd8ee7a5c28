--- a/rtl/rxa_deskew.sv
+++ b/rtl/rxa_deskew.sv
@@ -88,6 +88,8 @@
   logic                          become_aligned;
   logic                          abandon;
   logic                          lock_lost;
+  logic                          lane_lost;
+  logic                          lane_lost_counted;
   logic                          overflow;
   logic                          out_of_step;
   logic                          word_error;
@@ -189,6 +191,16 @@
   assign overflow = aligned && (|(offered & lane_full));
   assign out_of_step = read_valid && (|aligned_marker) && !(&aligned_marker);
   assign align_error = !leaving && (abandon || word_error || out_of_step);
+  // From revision 2.1 an alignment left because an enabled lane left lock
+  // (bad markers or its rx reset) is counted too. A lane disable drops
+  // band_lock a cycle after lane_enable, and a port disable clears
+  // port_enable, so neither counts; nor does a loss in the leaving cycle.
+  // lane_enable comes from the clock control at the die's middle, too late
+  // to reach error_counted in the same cycle, so the loss is registered
+  // first and counted a cycle after the other causes. A loss in the cycle
+  // of another cause is left to that cause, which error_counted shows in
+  // the cycle when the registered loss would count, so that it counts once.
+  assign lane_lost = aligned && !leaving && port_enable && (|(~band_lock & lane_enable));
   assign leave = !port_enable || align_error || (!leaving && lock_lost);
   assign drop = !port_enable || out_of_step || leaving;
   assign clear = !reset_n || leaving;
@@ -198,10 +210,12 @@
       word_error <= 1'b0;
       leaving <= 1'b0;
       error_counted <= 1'b0;
+      lane_lost_counted <= 1'b0;
     end else begin
       word_error <= (overflow || (|framing_error)) && !leave && !leaving;
       leaving <= leave;
-      error_counted <= align_error;
+      lane_lost_counted <= lane_lost;
+      error_counted <= align_error || (lane_lost_counted && !error_counted);
     end
   end
 
@@ -323,7 +337,7 @@
     end
   end
 
-  // Count the abandoned attempts
+  // Count the abandoned attempts and the alignments lost to a lane
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       align_errors <= '0;
--- a/rtl/rxa_pkg.sv
+++ b/rtl/rxa_pkg.sv
@@ -19,7 +19,8 @@
 
   // Ring register reset values
   localparam logic [5:0] MATCH_THRESHOLD_RESET = 6'd4;
-  localparam logic [3:0] LOSS_LIMIT_RESET = 4'd4;
+  // The loss limit resets to 5 from revision 2.1 (4 before)
+  localparam logic [3:0] LOSS_LIMIT_RESET = 4'd5;
   localparam logic [15:0] MARKER_GROUPS_RESET = 16'd1024;
   localparam logic [7:0] DRAIN_RELOAD_RESET = 8'd128;
 
--- a/model/rxa_lane_model_pkg.sv
+++ b/model/rxa_lane_model_pkg.sv
@@ -118,9 +118,9 @@
     bit              keep_outputs;
 
     function new();
-      threshold = 4;
-      loss_limit = 4;
-      marker_groups = 1024;
+      threshold = THRESHOLD_RESET;
+      loss_limit = LOSS_LIMIT_RESET;
+      marker_groups = MARKER_GROUPS_RESET;
       keep_outputs = 0;
       optional = 0;
       last_index = -1;
--- a/model/rxa_model_pkg.sv
+++ b/model/rxa_model_pkg.sv
@@ -10,6 +10,12 @@
   localparam int BLOCKS_PER_CODEWORD = 20;
   localparam logic [47:0] MARKER_PATTERN = 48'h9D71_C4A2_E35B;
 
+  // Lane configuration at reset
+  localparam int THRESHOLD_RESET = 4;
+  localparam int LOSS_LIMIT_RESET = 5;
+  localparam int MARKER_GROUPS_RESET = 1024;
+  localparam logic [31:0] CONFIG_RESET = {20'h0, 4'(LOSS_LIMIT_RESET), 2'b0, 6'(THRESHOLD_RESET)};
+
   // Ordered set and error block types
   localparam logic [7:0] TYPE_ORDERED_SET = 8'h4B;
   localparam logic [7:0] TYPE_ERROR = 8'h1E;
@@ -181,10 +187,27 @@
     longint     period_words;
     lane_stream lanes[4];
     int         lane_of_logical[4];
+    longint     respaced_from;
+    longint     respaced_words;
 
     function new(int port, int marker_groups);
       this.port = port;
       this.period_words = longint'(marker_groups) * GROUP_WORDS;
+      this.respaced_from = -1;
+      this.respaced_words = period_words;
+    endfunction
+
+    // The lanes take a new spacing from the marker at a word on. The line
+    // keeps its markers, and those between the new positions go out as
+    // plain words.
+    function automatic void respace(longint marker, int marker_groups);
+      respaced_from = marker;
+      respaced_words = longint'(marker_groups) * GROUP_WORDS;
+    endfunction
+
+    function automatic bit marker_beat(longint word_index);
+      if (respaced_from >= 0 && word_index >= respaced_from) return floor_mod(word_index - respaced_from, respaced_words) == 0;
+      return floor_mod(word_index, period_words) == 0;
     endfunction
 
     function automatic void map_lanes();
@@ -198,7 +221,7 @@
       end
       value.start = codeword_start(word_index, value.phase);
       if (!value.start) value.phase = 2'b0;
-      value.marker = floor_mod(word_index, period_words) == 0;
+      value.marker = marker_beat(word_index);
       return value;
     endfunction
 
@@ -227,6 +250,57 @@
     endfunction
   endclass
 
+  // ALIGN_ERRORS of a port. The conditions of cycle t are those at the
+  // port's registers, and nothing counts while the port leaves alignment.
+  // An abandoned attempt, a word error or a beat out of step counts two
+  // cycles later. A lock loss counts only for an enabled lane of an aligned
+  // and enabled port, three cycles later, and not at all when another cause
+  // counts in the same cycle, so two causes in one cycle count once.
+  function automatic bit align_error_counted(bit leaving, bit abandon, bit word_error, bit out_of_step);
+    return !leaving && (abandon || word_error || out_of_step);
+  endfunction
+
+  function automatic bit lane_loss_counted(bit aligned, bit leaving, bit port_enable, logic [3:0] lock,
+                                           logic [3:0] lane_enable);
+    return aligned && !leaving && port_enable && (|(~lock & lane_enable));
+  endfunction
+
+  // The count saturates
+  class align_error_count;
+    int value;
+    bit other;
+    bit lost;
+    bit lost_registered;
+    bit counted;
+
+    function new();
+      clear();
+    endfunction
+
+    function automatic void clear();
+      value = 0;
+      other = 0;
+      lost = 0;
+      lost_registered = 0;
+      counted = 0;
+    endfunction
+
+    function automatic void add(int times = 1);
+      value = value + times > 65535 ? 65535 : value + times;
+    endfunction
+
+    // Take the conditions of one cycle
+    function automatic void cycle(bit counts, bit lane_lost = 1'b0);
+      bit counted_next;
+      if (counted) add();
+      counted_next = other || (lost_registered && !counted);
+      lost_registered = lost;
+      counted = counted_next;
+      other = counts;
+      lost = lane_lost;
+    endfunction
+  endclass
+
   // SKEW register of a port: [6:0] the lane skew of the last alignment, [14:8]
   // the largest [6:0] since the core reset. A read may differ from the skew
   // on the line by up to SKEW_TOLERANCE_WORDS.
--- a/tb/lane_stimulus_pkg.sv
+++ b/tb/lane_stimulus_pkg.sv
@@ -341,10 +341,10 @@
       action.kind = ACTION_RING_RESET;
       action.value = 0;
       actions.push_back(action);
-      next_threshold = 4;
-      next_loss_limit = 4;
-      next_marker_groups = 1024;
-      other_threshold = 4;
+      next_threshold = THRESHOLD_RESET;
+      next_loss_limit = LOSS_LIMIT_RESET;
+      next_marker_groups = MARKER_GROUPS_RESET;
+      other_threshold = THRESHOLD_RESET;
       other_from = next_index + 1;
       change_index = next_index + 200;
       quiet_from.push_back(next_index - 50);
--- a/tb/ludhiana_rxa_tb.sv
+++ b/tb/ludhiana_rxa_tb.sv
@@ -125,6 +125,7 @@
   int          lock_count[8];
   int          loss_count[8];
   int          marker_errors[8];
+  align_error_count align_count[2];
 
   // Reporting
   function automatic real now_us();
@@ -771,7 +772,7 @@
   task automatic check_ring_defaults(bit spacing_written);
     register_check_t checks[$];
     for (int k = 0; k < 8; k++) begin
-      checks.push_back(register_check(lane_address(k, REG_CONFIG), 32'hFFFF_FFFF, 32'h0000_0404, "CONFIG reset value"));
+      checks.push_back(register_check(lane_address(k, REG_CONFIG), 32'hFFFF_FFFF, CONFIG_RESET, "CONFIG reset value"));
       checks.push_back(register_check(lane_address(k, REG_MARKER_GROUPS), 32'hFFFF_FFFF,
                                       spacing_written ? marker_groups : 1024, "MARKER_GROUPS"));
     end
@@ -935,7 +936,7 @@
       mask[2 * p] = 32'hFFFF_FFFF;
       what[2 * p] = $sformatf("port %0d aligned", p);
       tickets[2 * p] = ring_issue(0, port_address(p, REG_PORT_STATUS), 0);
-      wanted[2 * p + 1] = 0;
+      wanted[2 * p + 1] = align_count[p].value;
       mask[2 * p + 1] = 32'hFFFF;
       what[2 * p + 1] = $sformatf("%s: port %0d ALIGN_ERRORS", when, p);
       tickets[2 * p + 1] = ring_issue(0, port_address(p, REG_ALIGN_ERRORS), 0);
@@ -1102,6 +1103,7 @@
     int b = 6;
     int c = 2;
     logic [1:0] other;
+    logic [31:0] repeated_errors;
     build_lanes(4, 100, 0);
     start_run(1);
     check_all_status("after alignment");
@@ -1129,7 +1131,9 @@
     bad_marker(a, m + 4 * period_words, pattern_errors(3), 1);
     loss_count[a]++;
     relock(a, m + 4 * period_words, 0);
+    align_count[0].add();
     check_lane_counters(a, "after loss and relock");
+    check_align_errors("after a lock loss on port 0");
 
     note("loss limit 0 acts as 1; hunt and confirmation with marker errors");
     loss_limit[b] = 0;
@@ -1142,7 +1146,9 @@
     bad_marker(b, m + 3 * period_words, pattern_errors(6), 0);
     bad_marker(b, m + 5 * period_words, pattern_errors(3), 0);
     relock(b, m, 3);
+    align_count[1].add();
     check_lane_counters(b, "after loss, failed confirmation and relock");
+    check_align_errors("after a lock loss on port 1");
 
     note("a lane that carries another lane's number");
     other = lanes[c + 1].logical_lane;
@@ -1158,19 +1164,20 @@
     wait_word(c, m + 3 * period_words, 100.0);
     expect_no_beats(0, 2.0 * period_ns(c), "while two lanes carry one lane number");
     expect_register(lane_address(c, REG_STATUS), 32'h00F, {other, 2'b01}, "lane locked to the repeated number");
-    begin
-      logic [31:0] value;
-      ring_read(port_address(0, REG_ALIGN_ERRORS), value);
-      check(value >= 1 && value <= 6, $sformatf("port 0 ALIGN_ERRORS %0d with a repeated lane number", value));
-    end
+    // The lock loss counts once, and each abandoned attempt once more
+    ring_read(port_address(0, REG_ALIGN_ERRORS), repeated_errors);
+    check(repeated_errors >= align_count[0].value + 2 && repeated_errors <= align_count[0].value + 7,
+          $sformatf("port 0 ALIGN_ERRORS %0d with a repeated lane number, %0d before", repeated_errors,
+                    align_count[0].value));
     relock(c, m + 6 * period_words, 0);
     check_lane_counters(c, "after the repeated lane number");
+    take_align_errors(0, repeated_errors);
 
     run_beats(2 * int'(period_words));
     check_lanes("at the end");
     check_port_aligned(0);
     check_port_aligned(1);
-    expect_register(port_address(1, REG_ALIGN_ERRORS), 32'hFFFF, 0, "port 1 ALIGN_ERRORS");
+    expect_register(port_address(1, REG_ALIGN_ERRORS), 32'hFFFF, align_count[1].value, "port 1 ALIGN_ERRORS at the end");
   endtask
 
   // Lanes and ports switched off and on in traffic, and the primitive count across a dropped lane
@@ -1209,6 +1216,8 @@
       loss_count[k] = losses;
       marker_errors[k] = bad_markers;
     end
+    expect_register(port_address(0, REG_ALIGN_ERRORS), 32'hFFFF, align_count[0].value,
+                    "port 0 ALIGN_ERRORS after a lane disable");
 
     note("lane disable and enable back to back");
     for (int delay = 0; delay < 6; delay += 2) begin
@@ -1225,6 +1234,10 @@
       wait_ring(60);
       expect_register(ADDR_GATE_STATUS, 32'hFF, lane_enable, "lane gate after disable and enable");
       #(3.0 * period_ns(j));
+
+      // Realignment is allowed here, so each marker beat leaves the checker
+      // undecided until the beat after it. Wait that beat out.
+      while (cw_check[1].pending) wait_core(1);
       check(cw_check[1].aligned && cw_check[1].run_beats > 100, "port 1 not aligned after a lane disable and enable");
       hold_stable(1);
     end
@@ -1235,6 +1248,8 @@
       marker_errors[j] = bad_markers;
       check(losses == loss_count[j], $sformatf("lane %0d LOSS_COUNT %0d after disable and enable", j, losses));
     end
+    expect_register(port_address(1, REG_ALIGN_ERRORS), 32'hFFFF, align_count[1].value,
+                    "port 1 ALIGN_ERRORS after lane disables");
 
     note("port disable in traffic, then enable");
     begin
@@ -1282,6 +1297,8 @@
     expect_alignment(1, 4'b0, issue_ns, $realtime + 30.0 * RING_PERIOD_NS, earlier);
     hold_stable(1);
     expect_register(ADDR_GATE_STATUS, 32'h3FF, {port_enable, lane_enable}, "GATE_STATUS with port 1 enabled again");
+    expect_register(port_address(1, REG_ALIGN_ERRORS), 32'hFFFF, align_count[1].value,
+                    "port 1 ALIGN_ERRORS after a port disable");
 
     note("primitive count across a dropped lane");
     begin
@@ -1301,6 +1318,7 @@
       expect_alignment(0, 4'(1 << k), issue_ns - RESET_CYCLES * rx_period_ns[k], issue_ns + 30.0, earlier);
       hold_stable(0);
       lock_count[k]++;
+      align_count[0].add();
       flags_before = mac_check[0].prim_flags_seen;
       // One ordered set, then two: only the third since the interruption completes a sequence
       for (int i = 0; i < 4; i++) blocks[i] = i < 3 ? decoder::data_block() : decoder::ordered_set(payload);
@@ -1319,6 +1337,7 @@
     check_lane_set(8'hFF, 1, 0, "");
     check_port_aligned(0);
     check_port_aligned(1);
+    check_align_errors("after an rx reset on port 0");
   endtask
 
   // Resets alone and together in traffic, and swept over clock crossings
@@ -1351,6 +1370,30 @@
       loss_count[k] = 0;
       marker_errors[k] = 0;
     end
+    align_count[0].clear();
+    align_count[1].clear();
+  endtask
+
+  // ALIGN_ERRORS of both ports after a shadow refresh
+  task automatic check_align_errors(string when);
+    register_check_t checks[$];
+    wait_ring(20);
+    for (int p = 0; p < 2; p++) begin
+      checks.push_back(register_check(port_address(p, REG_ALIGN_ERRORS), 32'hFFFF, align_count[p].value,
+                                      $sformatf("%s: port %0d ALIGN_ERRORS", when, p)));
+    end
+    expect_registers(checks);
+  endtask
+
+  // Abandoned attempts go on until the repeated number is gone, so the
+  // count is taken once the port has aligned again, no lower than the
+  // count read while the number was repeated
+  task automatic take_align_errors(int p, logic [31:0] earlier);
+    logic [31:0] value;
+    wait_ring(20);
+    ring_read(port_address(p, REG_ALIGN_ERRORS), value);
+    check(value >= earlier, $sformatf("port %0d ALIGN_ERRORS fell from %0d to %0d", p, earlier, value));
+    align_count[p].value = int'(value[15:0]);
   endtask
 
   task automatic core_reset_in_traffic();
@@ -1395,8 +1438,10 @@
     expect_alignment(p, 4'(1 << (k % 4)), assert_ns, release_ns + 10.0, earlier);
     hold_stable(p);
     lock_count[k]++;
+    align_count[p].add();
     check_lane_counters(k, "after an rx reset");
-    expect_register(port_address(p, REG_ALIGN_ERRORS), 32'hFFFF, 0, $sformatf("port %0d ALIGN_ERRORS after an rx reset", p));
+    expect_register(port_address(p, REG_ALIGN_ERRORS), 32'hFFFF, align_count[p].value,
+                    $sformatf("port %0d ALIGN_ERRORS after an rx reset of lane %0d", p, k));
   endtask
 
   task automatic ring_reset_in_traffic(real extra);
@@ -1597,6 +1642,9 @@
     release_ns = $realtime;
     realign_after_hunt(assert_ns, release_ns + 10.0, earlier);
     for (int k = 0; k < 8; k++) lock_count[k]++;
+    align_count[0].add();
+    align_count[1].add();
+    check_align_errors("after rx resets of every lane");
   endtask
 
   // rx resets inside a core reset, with markers in every word written
@@ -1676,6 +1724,8 @@
     hold_stable(1);
     lanes_held_cycle[1] = -1;
     for (int k = 4; k < 8; k++) lock_count[k]++;
+    align_count[1].add();
+    check_align_errors("after the lanes of port 1 were dropped together");
     drain_reload[1] = 128;
     ring_write(ADDR_DRAIN_RELOAD, {16'h0, 8'(drain_reload[1]), 8'(drain_reload[0])});
     run_beats(200);
@@ -1821,9 +1871,12 @@
       hold_stable(0);
       hold_stable(1);
       for (int k = 0; k < 8; k++) lock_count[k]++;
+      align_count[0].add();
+      align_count[1].add();
       check_lanes("after the lock time round");
     end
     run_beats(GROUP_WORDS);
+    check_align_errors("after the lock time rounds");
   endtask
 
   // Search windows as the lane forms them from the rx words
@@ -2456,8 +2509,8 @@
     end
 
     // Restore the markers from the next one on and relock at the lane's own offset
-    threshold[k] = 4;
-    loss_limit[k] = 4;
+    threshold[k] = THRESHOLD_RESET;
+    loss_limit[k] = LOSS_LIMIT_RESET;
     ring_write(lane_address(k, REG_CONFIG), {20'h0, 4'(loss_limit[k]), 2'b0, 6'(threshold[k])});
     wait_ring(13);
     border_cleaning[k] = 0;
@@ -2607,6 +2660,8 @@
     #(RESET_CYCLES * rx_period_ns[0] + 2.0);
     for (int k = 0; k < 8; k++) rx_rst_n[k] = 1'b1;
     release_ns = $realtime;
+    align_count[0].add();
+    align_count[1].add();
 
     wait_until(first_ns - 50.0);
     ring_rst_n = 1'b0;
@@ -2616,8 +2671,8 @@
     write_spacing();
     wait_ring(12);
     for (int k = 0; k < 8; k++) begin
-      threshold[k] = 4;
-      loss_limit[k] = 4;
+      threshold[k] = THRESHOLD_RESET;
+      loss_limit[k] = LOSS_LIMIT_RESET;
     end
     begin
       logic [31:0] wanted[8];
@@ -2674,10 +2729,12 @@
     expect_no_beats(p, 2.0 * period_ns(c), "while two lanes carry one lane number");
     expect_register(lane_address(c, REG_STATUS), 32'h00F, {other, 2'b01}, "lane locked to the repeated number");
     ring_read(port_address(p, REG_ALIGN_ERRORS), value);
-    check(value >= 1 && value <= 8, $sformatf("port %0d ALIGN_ERRORS %0d with a repeated lane number", p, value));
+    check(value >= align_count[p].value + 2 && value <= align_count[p].value + 9,
+          $sformatf("port %0d ALIGN_ERRORS %0d with a repeated lane number, %0d before", p, value, align_count[p].value));
     expect_register(port_address(p, REG_PORT_STATUS), 32'h1, 0, $sformatf("port %0d aligned with a repeated number", p));
     relock(c, m + 6 * period_words, 0);
     check_lane_counters(c, "after the repeated lane number");
+    take_align_errors(p, value);
   endtask
 
   // CONFIG of every lane from the testbench's threshold and loss limit, then
@@ -2742,6 +2799,8 @@
       loss_count[k]++;
       lock_count[k]++;
     end
+    align_count[0].add();
+    align_count[1].add();
   endtask
 
   function automatic longint marker_on_every_lane(int ahead_words);
@@ -2752,18 +2811,25 @@
 
   // CONFIG at its reset value on every lane, with no write since the ring
   // reset: a marker with 4 pattern errors matches and one with 5 is bad,
-  // three bad markers in a row keep lock and the fourth ends it
+  // four bad markers in a row keep lock and the fifth ends it
   task automatic default_limits();
     longint m = marker_on_every_lane(40);
+    real last_ns = 0.0;
+    logic [31:0] wanted[8];
     note("threshold and loss limit at their reset values on every lane");
     for (int k = 0; k < 8; k++) begin
-      lanes[k].add_error(m, pattern_errors(4));
-      for (int i = 1; i <= 3; i++) lanes[k].add_error(m + i * period_words, pattern_errors(5));
-      for (int i = 5; i <= 8; i++) lanes[k].add_error(m + i * period_words, pattern_errors(5));
-      marker_errors[k] += 7;
+      lanes[k].add_error(m, pattern_errors(THRESHOLD_RESET));
+      for (int i = 1; i <= 4; i++) lanes[k].add_error(m + i * period_words, pattern_errors(THRESHOLD_RESET + 1));
+      for (int i = 6; i <= 10; i++) lanes[k].add_error(m + i * period_words, pattern_errors(THRESHOLD_RESET + 1));
+      marker_errors[k] += 9;
+      if (word_time(k, m + 4 * period_words) > last_ns) last_ns = word_time(k, m + 4 * period_words);
+      wanted[k] = lock_status(k);
     end
-    lose_every_lock(m + 8 * period_words);
+    wait_until(last_ns + 100.0);
+    expect_all_status(wanted, "after four bad markers in a row at the reset value of CONFIG");
+    lose_every_lock(m + 10 * period_words);
     check_every_counter("after bad markers at the reset value of CONFIG");
+    check_align_errors("after a lock loss at the reset value of CONFIG");
   endtask
 
   // Loss limit 8 on every lane: seven bad markers in a row keep lock and the
@@ -2786,8 +2852,91 @@
     expect_all_status(wanted, "after seven bad markers at loss limit 8");
     lose_every_lock(m + 7 * period_words);
     check_every_counter("after bad markers at loss limit 8");
+    check_align_errors("after a lock loss at loss limit 8");
+    for (int k = 0; k < 8; k++) loss_limit[k] = LOSS_LIMIT_RESET;
+    write_every_config();
+  endtask
+
+  // Loss limit 4 on every lane, kept over a core reset: three bad markers
+  // in a row keep lock and the fourth ends it
+  task automatic written_limit_over_core_reset();
+    longint m;
+    longint earlier[2];
+    real release_ns;
+    real last_ns = 0.0;
+    logic [31:0] wanted[8];
+    register_check_t checks[$];
+    note("loss limit 4 on every lane, kept over a core reset");
     for (int k = 0; k < 8; k++) loss_limit[k] = 4;
     write_every_config();
+
+    // Reset the core between markers
+    wait_marker_gap(8'hFF, 20.0, RESET_CYCLES * core_period_ns + 80.0);
+    for (int p = 0; p < 2; p++) earlier[p] = cw_check[p].alignments;
+    pulse_core_reset(0.2);
+    release_ns = $realtime;
+    wait_ring(RESET_CYCLES);
+    expect_counters_cleared("after a core reset at loss limit 4");
+    for (int k = 0; k < 8; k++) begin
+      checks.push_back(register_check(lane_address(k, REG_CONFIG), 32'hFFFF_FFFF,
+                                      {20'h0, 4'(loss_limit[k]), 2'b0, 6'(threshold[k])}, "CONFIG after a core reset"));
+    end
+    expect_registers(checks);
+    realign_after_hunt(release_ns, release_ns, earlier);
+    for (int k = 0; k < 8; k++) lock_count[k] = 1;
+
+    // Three bad markers in a row, then the fourth
+    m = marker_on_every_lane(40);
+    for (int k = 0; k < 8; k++) begin
+      for (int i = 0; i < 4; i++) lanes[k].add_error(m + i * period_words, pattern_errors(THRESHOLD_RESET + 1));
+      marker_errors[k] += 4;
+      if (word_time(k, m + 2 * period_words) > last_ns) last_ns = word_time(k, m + 2 * period_words);
+      wanted[k] = lock_status(k);
+    end
+    wait_until(last_ns + 100.0);
+    expect_all_status(wanted, "after three bad markers at loss limit 4");
+    lose_every_lock(m + 3 * period_words);
+    check_every_counter("after bad markers at loss limit 4");
+    check_align_errors("after a lock loss at loss limit 4");
+    for (int k = 0; k < 8; k++) loss_limit[k] = LOSS_LIMIT_RESET;
+    write_every_config();
+  endtask
+
+  // Marker spacing doubled on the lanes of each port while they are locked.
+  // The line keeps its markers. Each lane takes the spacing within three
+  // results, so it checks the marker of the new period and sends the one
+  // between as a plain word.
+  task automatic respace_locked();
+    int groups = 2 * marker_groups;
+    note($sformatf("marker spacing %0d groups, written while every lane is locked", groups));
+    for (int p = 0; p < 2; p++) begin
+      logic [7:0] mask = 8'hF << (4 * p);
+      int tickets[4];
+      longint last_marker;
+      logic [31:0] echo;
+      bit taken;
+
+      // Write between markers, so that every lane of the port takes it in the same period
+      wait_marker_gap(mask, 30.0, 200.0);
+      last_marker = marker_after(4 * p, $realtime) - period_words;
+      for (int i = 1; i < 4; i++) begin
+        check(marker_after(4 * p + i, $realtime) - period_words == last_marker,
+              $sformatf("lanes of port %0d are a marker apart", p));
+      end
+      ports[p].respace(last_marker, groups);
+      for (int i = 0; i < 4; i++) tickets[i] = ring_issue(1, lane_address(4 * p + i, REG_MARKER_GROUPS), groups);
+      for (int i = 0; i < 4; i++) begin
+        ring_collect(tickets[i], echo, taken);
+        if (!taken) fail($sformatf("MARKER_GROUPS write to lane %0d was dropped", 4 * p + i));
+      end
+    end
+
+    // Beats through two periods of the new spacing
+    run_beats(2 * groups * GROUP_WORDS + 100);
+    check_lanes("after the spacing written while locked");
+    check_port_aligned(0);
+    check_port_aligned(1);
+    check_align_errors("after the spacing written while locked");
   endtask
 
   task automatic test_config();
@@ -2801,6 +2950,7 @@
     ring_reset_in_hunt();
     default_limits();
     written_loss_limit();
+    written_limit_over_core_reset();
 
     note("rx resets released as a marker arrives");
     allow_realign(0);
@@ -2820,6 +2970,9 @@
     hold_stable(0);
     hold_stable(1);
     check_lanes("after the rx resets at the marker", 0);
+    align_count[0].add();
+    align_count[1].add();
+    check_align_errors("after rx resets of every lane at a marker");
 
     note("a repeated lane number on each port");
     fork
@@ -2830,6 +2983,7 @@
     check_lanes("at the end");
     check_port_aligned(0);
     check_port_aligned(1);
+    respace_locked();
   endtask
 
   `include "ludhiana_rxa_skew.svh"
@@ -2877,8 +3031,8 @@
       rx_pause[k] = 0;
       rx_index[k] = 0;
       rx_data[k] = '0;
-      threshold[k] = 4;
-      loss_limit[k] = 4;
+      threshold[k] = THRESHOLD_RESET;
+      loss_limit[k] = LOSS_LIMIT_RESET;
       lock_count[k] = 0;
       loss_count[k] = 0;
       marker_errors[k] = 0;
@@ -2898,6 +3052,7 @@
     for (int p = 0; p < 2; p++) begin
       mac_check[p] = new(p);
       decoders[p] = new(p, DECODER_LATENCY);
+      align_count[p] = new();
     end
     note($sformatf("test %s, seed %0d, core %.3f ns, rx %.5f and %.5f ns", test_name, seed, core_period_ns,
                    rx_period_ns[0], rx_period_ns[4]));
--- a/tb/rxa_lane_tb.sv
+++ b/tb/rxa_lane_tb.sv
@@ -260,9 +260,9 @@
     ring_hold = 1;
     while (ring_queue.size() > 0 || ring_sent_valid) @(negedge ring_clk);
     ring_rst_n = 1'b0;
-    ring_threshold = 4;
-    ring_loss_limit = 4;
-    ring_marker_groups = 1024;
+    ring_threshold = THRESHOLD_RESET;
+    ring_loss_limit = LOSS_LIMIT_RESET;
+    ring_marker_groups = MARKER_GROUPS_RESET;
     #(RESET_CYCLES * RING_PERIOD_NS + 1.3);
     ring_rst_n = 1'b1;
     wait_ring(4);
@@ -461,7 +461,6 @@
     checking = 1;
     check_identity();
     stim.write_marker_groups(groups);
-    stim.write_config(4, 4);
     sampling = 1;
   endtask
 
@@ -470,11 +469,20 @@
     ring_read(address(REG_ID), value);
     check(value == {17'h0, 7'd64, 5'h0, lane_id}, $sformatf("ID reads %h", value));
     ring_read(address(REG_CONFIG), value);
-    check(value == 32'h0404, $sformatf("CONFIG reads %h after reset", value));
+    check(value == CONFIG_RESET, $sformatf("CONFIG reads %h after reset, expected %h", value, CONFIG_RESET));
     ring_read(address(REG_MARKER_GROUPS), value);
     check(value == 1024, $sformatf("MARKER_GROUPS reads %0d after reset", value));
   endtask
 
+  // CONFIG once every word planned so far, with its resets, has been driven
+  task automatic expect_config(logic [31:0] wanted, string when);
+    logic [31:0] value;
+    longint planned = stim.next_index;
+    while (stim.driven < planned || ring_resets_done < ring_resets_asked) @(negedge rx_clk);
+    ring_read(address(REG_CONFIG), value);
+    check(value == wanted, $sformatf("CONFIG reads %h %s, expected %h", value, when, wanted));
+  endtask
+
   // Wait until everything planned has been driven and has come out
   task automatic drain();
     longint target = stim.next_index + 300;
@@ -520,6 +528,7 @@
 
   task automatic test_lock();
     start_run(3);
+    lock_case(3, THRESHOLD_RESET, LOSS_LIMIT_RESET, "1100001");
     lock_case(3, 4, 4, "1001011000");
     lock_case(3, 0, 0, "110");
     lock_case(4, 7, 1, "10");
@@ -564,10 +573,13 @@
     stim.ring_reset();
     stim.write_marker_groups(3);
     stim.fillers(40);
+    expect_config(CONFIG_RESET, "after a ring reset");
     stale_markers(1, 0, 30);
+    expect_config(CONFIG_RESET, "after a core reset that follows a ring reset");
     relock(4);
     stim.write_config(9, 2);
     stale_markers(1, 0, 30);
+    expect_config(32'h0209, "after a core reset");
     relock(9);
     stim.write_config(13, 3);
     stim.write_marker_groups(4);
@@ -575,6 +587,13 @@
     relock(13);
     lock_case(4, 13, 3, "1000");
 
+    note("loss limit 4 kept over a core reset");
+    keep_ahead();
+    stim.write_config(4, 4);
+    stale_markers(1, 0, 30);
+    expect_config(32'h0404, "after a core reset");
+    lock_case(3, 4, 4, "1110");
+
     note("rx reset while locked keeps the counters");
     keep_ahead();
     stim.hunt_at($urandom % 64, 2'd3);
@@ -595,9 +614,9 @@
     ring_high_cycles = 0;
     ring_sent_valid = 0;
     ring_hold = 0;
-    ring_threshold = 4;
-    ring_loss_limit = 4;
-    ring_marker_groups = 1024;
+    ring_threshold = THRESHOLD_RESET;
+    ring_loss_limit = LOSS_LIMIT_RESET;
+    ring_marker_groups = MARKER_GROUPS_RESET;
     last_hunt = 1;
     last_lock = 0;
     words_checked = 0;
--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -11,7 +11,8 @@
 rtl=rtl
 models=tb/models
 unit=tests/unit
-common=("$rtl/rxa_pkg.sv" "$rtl/sync_cell.sv" "$rtl/sram_2p_128x64.sv" "$models/fakeregfile_128x64.sv" "$unit/rxa_unit_pkg.sv")
+common=("$rtl/rxa_pkg.sv" "$rtl/sync_cell.sv" "$rtl/sram_2p_128x64.sv" "$models/fakeregfile_128x64.sv" "$unit/rxa_unit_pkg.sv"
+  model/rxa_model_pkg.sv)
 
 declare -A sources
 sources[rxa_transcode_tb]="$rtl/rxa_transcode.sv"
--- a/tests/unit/rxa_deskew_tb.sv
+++ b/tests/unit/rxa_deskew_tb.sv
@@ -2,6 +2,10 @@
 
 module rxa_deskew_tb;
 
+  import rxa_model_pkg::align_error_counted;
+  import rxa_model_pkg::lane_loss_counted;
+  import rxa_model_pkg::align_error_count;
+
   // Three groups between markers keep skews up to 120 words unambiguous
   localparam int PERIOD = 3 * 85;
 
@@ -40,12 +44,26 @@
   int  spurious_marker_at [4];
   int  missing_start_at [4];
 
+  // Lock losses placed on a cycle: at a drive cycle, a number of cycles
+  // after a missing start is driven, or with the next beat out of step
+  int  lock_drop_cycle [4];
+  int  port_off_cycle;
+  int  loss_lane;
+  int  loss_after_start;
+  int  step_loss_lane;
+
   // Checker state
   bit  expect_marker;
   int  last_index;
   int  beats;
   int  errors;
   bit  corrupt;
+  string            case_name;
+  int               case_errors;
+  bit               count_differs;
+  bit               lost_before;
+  bit [3:0]         reached;
+  align_error_count reference;
 
   rxa_deskew dut (
     .clk(clk),
@@ -92,6 +110,17 @@
 
   // Drive each lane's next word, late by a cycle now and then
   task automatic drive_lanes();
+    // A beat out of step shows in the next cycle when the memory stage holds
+    // markers of some lanes only
+    if (step_loss_lane >= 0 && dut.memory_valid && (|dut.memory_marker) && !(&dut.memory_marker)) begin
+      locked[step_loss_lane] = 1'b0;
+      step_loss_lane = -1;
+    end
+    for (int j = 0; j < 4; j++) begin
+      if (cycle == lock_drop_cycle[j]) locked[j] = 1'b0;
+    end
+    if (cycle == port_off_cycle) port_enable = 1'b0;
+
     for (int j = 0; j < 4; j++) begin
       int index;
       bit valid;
@@ -115,6 +144,10 @@
       lane_data[j] = valid ? {8'(number[j]), 8'(j), 16'd0, 32'(index)} : 64'd0;
       lane_marker[j] = valid && (index % PERIOD == 0 || index == spurious_marker_at[j]);
       lane_start[j] = valid && starts_codeword(index) && index != missing_start_at[j];
+      if (valid && index == missing_start_at[j] && loss_after_start >= 0) begin
+        lock_drop_cycle[loss_lane] = cycle + loss_after_start;
+        loss_after_start = -1;
+      end
       lane_phase[j] = lane_start[j] ? 2'(index % 85 / 21) : 2'd0;
       lane_number[j] = 2'(number[j]);
       lane_lock[j] = locked[j];
@@ -173,12 +206,38 @@
     end
   endtask
 
+  // Follow ALIGN_ERRORS with the model's rule, from the conditions the
+  // registers take at the next edge
+  task automatic check_count();
+    if (!reset_n) begin
+      reference.clear();
+      return;
+    end
+    reference.cycle(align_error_counted(dut.leaving, dut.abandon, dut.word_error, dut.out_of_step),
+                    lane_loss_counted(aligned, dut.leaving, port_enable, dut.band_lock, lane_enable));
+
+    // Note which coincidence of a lock loss and another condition a case reached
+    begin
+      bit lost = aligned && (|(~dut.band_lock & lane_enable));
+      if (lost && !dut.leaving && !port_enable) reached[0] = 1'b1;
+      if (lost && !dut.leaving && dut.word_error) reached[1] = 1'b1;
+      if (lost && dut.leaving && !lost_before) reached[2] = 1'b1;
+      if (lost && !dut.leaving && dut.out_of_step) reached[3] = 1'b1;
+      lost_before = lost;
+    end
+    if (int'(align_errors) != reference.value && !count_differs) begin
+      fail($sformatf("%s: ALIGN_ERRORS %0d, the model's rule gives %0d", case_name, align_errors, reference.value));
+      count_differs = 1'b1;
+    end
+  endtask
+
   task automatic step(input int count);
     repeat (count) begin
       @(negedge clk);
       drive_lanes();
       #1;
       check_outputs();
+      check_count();
       cycle++;
     end
   endtask
@@ -213,6 +272,49 @@
     end
   endtask
 
+  // A case starts on an aligned port and ends aligned again, with its exact count
+  task automatic begin_case(input string name);
+    case_name = name;
+    case_errors = align_errors;
+    count_differs = 1'b0;
+    reached = '0;
+    // Take the count as it stands, so that each case is judged on its own
+    reference.value = case_errors;
+    $display("%s", name);
+    if (!aligned) fail($sformatf("%s: not aligned at the start", name));
+  endtask
+
+  task automatic end_case(input int added, input int coincidence = -1);
+    if (coincidence >= 0 && !reached[coincidence]) fail($sformatf("%s: the case did not reach its cycle", case_name));
+    wait_aligned(case_name);
+    run_aligned(case_name, 2000);
+    expect_errors(case_errors, added, case_name);
+    for (int j = 0; j < 4; j++) lock_drop_cycle[j] = -1;
+    port_off_cycle = -1;
+    loss_after_start = -1;
+    step_loss_lane = -1;
+  endtask
+
+  // Hold a lane out of lock once it has dropped, then lock it again
+  task automatic relock_lane(input int j);
+    int waited;
+
+    waited = 0;
+    while (locked[j] && waited < 3000) begin
+      step(1);
+      waited++;
+    end
+    if (locked[j]) fail($sformatf("%s: lane %0d never dropped its lock", case_name, j));
+    step(30);
+    if (aligned) fail($sformatf("%s: still aligned without lock", case_name));
+    locked[j] = 1'b1;
+  endtask
+
+  // Next codeword start of lane 0, past the words in flight
+  function automatic int start_ahead();
+    return next_index[0] + 85 - next_index[0] % 85 + 21;
+  endfunction
+
   // Run aligned for a while and count the beats
   task automatic run_aligned(input string what, input int cycles);
     int first;
@@ -246,7 +348,17 @@
       slow[j] = 1'b0;
       spurious_marker_at[j] = -1;
       missing_start_at[j] = -1;
+      lock_drop_cycle[j] = -1;
     end
+    port_off_cycle = -1;
+    loss_after_start = -1;
+    step_loss_lane = -1;
+    loss_lane = 0;
+    case_name = "start";
+    count_differs = 1'b0;
+    lost_before = 1'b0;
+    reached = '0;
+    reference = new();
 
     reset_n = 1'b0;
     port_enable = 1'b1;
@@ -258,40 +370,65 @@
     run_aligned("start", 3000);
     expect_errors(0, 0, "start");
 
-    $display("lock loss of one lane");
-    errors_before = align_errors;
+    begin_case("lock loss of one lane");
     locked[1] = 1'b0;
-    step(30);
-    if (aligned) begin
-      fail("still aligned without lock");
+    relock_lane(1);
+    end_case(1);
+
+    begin_case("lock loss in the first cycle of a port disable");
+    lock_drop_cycle[2] = cycle;
+    port_off_cycle = cycle + 1;
+    step(100);
+    if (aligned || dut.write_enable != 4'd0) begin
+      fail("port disable");
     end
-    locked[1] = 1'b1;
-    wait_aligned("lock loss");
-    run_aligned("lock loss", 2000);
-    expect_errors(errors_before, 0, "lock loss");
+    port_enable = 1'b1;
+    locked[2] = 1'b1;
+    end_case(0, 0);
+
+    begin_case("lock loss in the cycle of a word error");
+    loss_lane = 2;
+    loss_after_start = 1;
+    missing_start_at[0] = start_ahead();
+    relock_lane(2);
+    missing_start_at[0] = -1;
+    end_case(1, 1);
+
+    begin_case("lock loss in the leaving cycle of a word error");
+    loss_lane = 3;
+    loss_after_start = 2;
+    missing_start_at[0] = start_ahead();
+    relock_lane(3);
+    missing_start_at[0] = -1;
+    end_case(1, 2);
 
-    $display("lane disabled");
+    begin_case("lock loss in the cycle of a beat out of step");
+    step_loss_lane = 1;
+    spurious_marker_at[3] = next_index[3] + PERIOD - next_index[3] % PERIOD + 85;
+    relock_lane(1);
+    spurious_marker_at[3] = -1;
+    end_case(1, 3);
+
+    begin_case("lane disabled");
     enabled[2] = 1'b0;
     step(30);
     if (aligned) begin
       fail("still aligned with a lane disabled");
     end
     enabled[2] = 1'b1;
-    wait_aligned("lane disable");
-    run_aligned("lane disable", 2000);
-    expect_errors(errors_before, 0, "lane disable");
+    end_case(0);
 
-    $display("port disabled");
+    begin_case("port disabled");
     port_enable = 1'b0;
     step(100);
     if (aligned || dut.write_enable != 4'd0) begin
       fail("port disable");
     end
     port_enable = 1'b1;
-    wait_aligned("port disable");
-    run_aligned("port disable", 2000);
-    expect_errors(errors_before, 0, "port disable");
+    end_case(0);
+    errors_before = align_errors;
 
+    case_name = "marker out of step";
     $display("marker out of step");
     spurious_marker_at[3] = next_index[3] + PERIOD - next_index[3] % PERIOD + 85;
     wait_error_change(errors_before);
@@ -301,6 +438,7 @@
     run_aligned("marker out of step", 2000);
     errors_before = align_errors;
 
+    case_name = "framing disagreement";
     $display("framing disagreement");
     missing_start_at[0] = next_index[0] + 85 - next_index[0] % 85 + 21;
     wait_error_change(errors_before);
@@ -310,6 +448,7 @@
     run_aligned("framing", 2000);
     errors_before = align_errors;
 
+    case_name = "overflow";
     $display("overflow");
     slow[1] = 1'b1;
     wait_error_change(errors_before);
@@ -325,6 +464,7 @@
     run_aligned("overflow", 2000);
     errors_before = align_errors;
 
+    case_name = "repeated lane number";
     $display("repeated lane number");
     locked[3] = 1'b0;
     step(10);
--- a/tests/unit/rxa_lane_tb.sv
+++ b/tests/unit/rxa_lane_tb.sv
@@ -271,7 +271,7 @@
     ring_rst_n <= 1'b1;
     repeat (4) @(posedge ring_clk);
     expect_register("ID", 6, {17'd0, 7'(SEARCH_OFFSETS), 5'd0, 3'(LANE_ID)});
-    expect_register("CONFIG", 0, 32'h0404);
+    expect_register("CONFIG", 0, 32'h0504);
     ring_write(1, MARKER_GROUPS);
     ring_write(0, {20'd0, 4'(LOSS_LIMIT), 2'd0, 6'd4});
     expect_register("MARKER_GROUPS", 1, MARKER_GROUPS);
@@ -319,6 +319,7 @@
     expect_register("LOCK_COUNT after core reset", 3, 0);
     await_lock("lock after core reset", SEARCH_GROUPS + 1);
     expect_register("MARKER_GROUPS kept", 1, MARKER_GROUPS);
+    expect_register("CONFIG kept", 0, {20'd0, 4'(LOSS_LIMIT), 2'd0, 6'd4});
     repeat (2 * PERIOD) @(posedge rx_clk);
 
     // Move the marker to an offset of 56 to 63, then slip 8 bits so that it
--- a/tests/unit/rxa_marker_search_tb.sv
+++ b/tests/unit/rxa_marker_search_tb.sv
@@ -41,6 +41,8 @@
   int      several_count;
   int      skipped_count;
   bit      corrupt;
+  int      idle_edges;
+  int      reset_edges;
 
   rxa_marker_search dut (
     .clk(clk),
@@ -194,6 +196,14 @@
     end
   end
 
+  // The counted stage's gate opens only for a searched window, in reset and
+  // in scan shift. An edge for a window that is idle or not valid would
+  // clock the search outside the hunt, which no result shows.
+  always @(posedge dut.counted_clk) begin
+    if (!reset_n) reset_edges++;
+    else if (!scan_en && !(window_valid && enable)) idle_edges++;
+  end
+
   // Drive windows with gaps, changing the settings between bursts. Inputs
   // change on the falling edge, because the simulator takes a change made
   // on the rising edge into the stages behind the clock gates.
@@ -203,6 +213,8 @@
     found_count = 0;
     several_count = 0;
     skipped_count = 0;
+    idle_edges = 0;
+    reset_edges = 0;
     cycle = 0;
     corrupt = $test$plusargs("corrupt");
     reset_n = 1'b0;
@@ -249,6 +261,11 @@
       errors++;
       $display("FAIL %0d windows without a result", expected.size());
     end
+    if (idle_edges != 0 || reset_edges == 0) begin
+      errors++;
+      $display("FAIL the counted stage was clocked %0d times for idle windows and %0d times in reset", idle_edges,
+               reset_edges);
+    end
     if (errors == 0 && checks > WINDOWS / 2 && found_count > 0 && several_count > 0 && skipped_count > 0) begin
       $display("PASS rxa_marker_search");
     end else begin
