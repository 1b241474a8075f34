--- a/model/nlc_model_pkg.sv
+++ b/model/nlc_model_pkg.sv
@@ -14,6 +14,7 @@
   // ----------------------------------------------------------------
 
   localparam int     WARMUP_GROUPS   = 2048;
+  localparam int     WARMUP_TAIL     = 32;
   localparam int     HOLDOFF_EDGES   = 2112;
   localparam int     COMMIT_DELAY    = 6;
   localparam int     DIVIDE_EDGES    = 24;
@@ -135,6 +136,7 @@
     int           stat_skip_warmup;
     int           stat_skip_holdoff;
     int           stat_undefined;
+    int           stat_unwritten;
     int           stat_same_edge_reads;
     int           stat_same_addr_reads;
     int           stat_resets;
@@ -174,6 +176,7 @@
     protected int     divide_result;
     protected longint last_coef_write;
     protected int     warm_count;
+    protected longint warm_edge;
     protected int     group_count;
 
     // LMS updates in the engine
@@ -289,6 +292,7 @@
       stat_skip_warmup         = 0;
       stat_skip_holdoff        = 0;
       stat_undefined           = 0;
+      stat_unwritten           = 0;
       stat_same_edge_reads     = 0;
       stat_same_addr_reads     = 0;
       stat_resets              = 0;
@@ -417,6 +421,7 @@
       divide_done          = NEVER;
       last_coef_write      = NEVER;
       warm_count           = 0;
+      warm_edge            = NEVER;
       group_count          = 0;
       last_decision_launch = NEVER;
       for (int i = 0; i < upd_word.size(); i++) words[upd_word[i]].outcome = WORD_LOST_RESET;
@@ -592,10 +597,17 @@
           stat_nonstale++;
           epoch_nonstale++;
         end
+        if (!words[index].defined) stat_unwritten++;
+
+        // The warm-up ends WARMUP_TAIL edges after the last of the first
+        // WARMUP_GROUPS valid groups entered, once every lane has written
+        // its entries. An unwritten entry that still gets past the
+        // warm-up, hold-off and enable is never trained on here, and is
+        // counted as a breach of the rule.
         if (!lms_enable) begin
           words[index].outcome = WORD_SKIP_DISABLED;
           stat_skip_disabled++;
-        end else if (warm_count < WARMUP_GROUPS) begin
+        end else if (warm_count < WARMUP_GROUPS || n < warm_edge + WARMUP_TAIL) begin
           words[index].outcome = WORD_SKIP_WARMUP;
           stat_skip_warmup++;
         end else if (last_coef_write >= n - (HOLDOFF_EDGES - 1)) begin
@@ -604,7 +616,8 @@
         end else if (!words[index].defined) begin
           words[index].outcome = WORD_UNDEFINED;
           stat_undefined++;
-          $display("model: edge %0d readback of an entry not written since reset reached the LMS engine", n);
+          $display("model: edge %0d unwritten entry of lane %0d address %0d passed the warm-up", n,
+                   words[index].lane, words[index].word[18:12]);
         end else if (words[index].stale) begin
           words[index].outcome = WORD_SKIP_STALE;
           stat_stale++;
@@ -649,7 +662,10 @@
       slot_number[slot] = group_count;
       if (slot_valid[slot]) begin
         group_count = (group_count + 1) % (1 << 20);
-        if (warm_count < WARMUP_GROUPS) warm_count++;
+        if (warm_count < WARMUP_GROUPS) begin
+          warm_count++;
+          if (warm_count == WARMUP_GROUPS) warm_edge = n;
+        end
       end
     endfunction
 
@@ -969,6 +985,11 @@
       return warm_count;
     endfunction
 
+    // Edge at which the last warm-up group entered, NEVER before it
+    function longint warm_groups_edge();
+      return warm_edge;
+    endfunction
+
     function int engine_updates();
       return upd_word.size();
     endfunction
--- a/rtl/sim/fakeram7_128x64.sv
+++ b/rtl/sim/fakeram7_128x64.sv
@@ -19,10 +19,25 @@
   assign read_enable  = ce_in & ~we_in;
   assign write_enable = ce_in & we_in;
 
+  // Power-up content
+  // With +sram_random each bit is 1 with probability 1/8, so a word never
+  // written has a non-zero payload while its stale and no-train bits are
+  // mostly clear. Otherwise the content is unknown.
+  initial begin
+    for (int address = 0; address < 128; address++) begin
+      if ($test$plusargs("sram_random")) begin
+        mem[address] = {$urandom & $urandom & $urandom, $urandom & $urandom & $urandom};
+      end else begin
+        mem[address] = 'x;
+      end
+    end
+  end
+
   // Write port
   // An unknown write enable corrupts the addressed word, as the macro may
-  // or may not have written it.
-  always_ff @(posedge clk) begin
+  // or may not have written it. The power-up fill above also writes the
+  // array, so this is a plain always block.
+  always @(posedge clk) begin
     if (write_enable === 1'b1) begin
       mem[addr_in] <= wd_in;
     end else if (write_enable !== 1'b0) begin
--- a/rtl/window/nlc_window_lms.sv
+++ b/rtl/window/nlc_window_lms.sv
@@ -25,6 +25,7 @@
   localparam int ERR_W   = 10;
   localparam int PROD_W  = ERR_W + WS;
   localparam int COUNT_W = 12;
+  localparam int TAIL_W  = 5;
   localparam int Z_LSB   = RB_PAY_LSB + SUMS * WS;
 
   // ================================================================
@@ -59,6 +60,8 @@
   // ================================================================
 
   logic [COUNT_W-1:0] warm_count;
+  logic               warm_groups;
+  logic [TAIL_W-1:0]  warm_tail;
   logic               warm;
   logic [COUNT_W-1:0] holdoff;
 
@@ -72,7 +75,23 @@
     end
   end
 
-  assign warm = warm_count[COUNT_W-1] || (warm_count == COUNT_W'(LMS_WARMUP - 1) && group_valid);
+  assign warm_groups = warm_count[COUNT_W-1] || (warm_count == COUNT_W'(LMS_WARMUP - 1) && group_valid);
+
+  // A readback captured at edge a is trained on only if the last of
+  // the first LMS_WARMUP valid groups entered the input register at
+  // edge a-32 or earlier: by then every lane has written every store
+  // entry of those groups (specification, section 4.5). The tail
+  // counts the edges after that group while the group count is full,
+  // and stops at 31.
+  always_ff @(posedge clk) begin
+    if (in_reset) begin
+      warm_tail <= '0;
+    end else if (warm_count[COUNT_W-1] && !(&warm_tail)) begin
+      warm_tail <= warm_tail + 1'b1;
+    end
+  end
+
+  assign warm = warm_groups && &warm_tail;
 
   always_ff @(posedge clk) begin
     if (in_reset) begin
--- a/tb/nlc_slice_tb.sv
+++ b/tb/nlc_slice_tb.sv
@@ -89,7 +89,7 @@
   longint           reset_low;
   longint           reset_high;
   int               first_word_checks;
-  int               undefined_planned;
+  longint           departure_epoch;
   bit               fifo_was_full;
   int               full_holds;
 
@@ -128,13 +128,14 @@
   // Errors
   // ----------------------------------------------------------------
 
-  function automatic void fail(string text);
+  // Only the first 40 errors are printed, save those marked `shown`
+  function automatic void fail(string text, bit shown = 0);
     errors++;
-    if (errors <= 40) $display("ERROR edge %0d: %s", edge_n, text);
+    if (errors <= 40 || shown) $display("ERROR edge %0d: %s", edge_n, text);
   endfunction
 
   function automatic void require(bit condition, string text);
-    if (!condition) fail({"requirement not met: ", text});
+    if (!condition) fail({"requirement not met: ", text}, 1);
   endfunction
 
   // ----------------------------------------------------------------
@@ -166,6 +167,44 @@
     end
   endfunction
 
+  // Edges from a readback at the window partition to the first LLRs that
+  // its update can change
+  localparam int UPDATE_TO_OUTPUT = COMMIT_DELAY + OUTPUT_LAUNCH - WINDOW_LAUNCH;
+
+  // The first llr_data departure after each reset is traced to the newest
+  // readback whose update could have reached the outputs. When the model
+  // refused it, the LMS engine has trained on it or on an earlier refused
+  // readback. w is the edge of the 2,048th valid group since reset.
+  function automatic void name_departure();
+    longint release_edge;
+    longint offset;
+    string  text;
+    string  entry;
+    release_edge = model.reset_release();
+    if (departure_epoch == release_edge) return;
+    departure_epoch = release_edge;
+    for (int i = model.words.size() - 1; i >= 0; i--) begin
+      longint arrive;
+      nlc_outcome_e outcome;
+      if (model.words[i].kind != 0) continue;
+      arrive  = model.words[i].apply_edge;
+      outcome = model.words[i].outcome;
+      if (arrive < release_edge || arrive + UPDATE_TO_OUTPUT > edge_n) continue;
+      if (arrive + UPDATE_TO_OUTPUT + 64 < edge_n) return;
+      if (outcome == WORD_ACCEPTED || outcome == WORD_COMMITTED || outcome == WORD_CANCELLED) return;
+      offset = arrive - model.warm_groups_edge();
+      entry  = model.words[i].defined ? "written" : "not written";
+      text = $sformatf("LMS engine trained on a refused readback: llr_data departs from the model %0d edges",
+                       edge_n - arrive);
+      text = {text, $sformatf(" after the newest, at edge %0d (lane %0d, address %0d, w%s%0d),", arrive,
+                              model.words[i].lane, model.words[i].word[18:12], offset < 0 ? "-" : "+",
+                              offset < 0 ? -offset : offset)};
+      text = {text, $sformatf(" refused as %s, entry %s since reset", outcome.name(), entry)};
+      fail(text, 1);
+      return;
+    end
+  endfunction
+
   function automatic void compare_outputs();
     compared_valid += int'(model.valid_known);
     compared_ready += int'(model.ready_known);
@@ -176,7 +215,10 @@
     end
     if (model.ready_known && dec_ready !== model.dec_ready)
       mismatch("dec_ready", 192'(model.dec_ready), 192'(dec_ready));
-    if (model.data_known && llr_data !== model.llr_data) compare_llrs();
+    if (model.data_known && llr_data !== model.llr_data) begin
+      name_departure();
+      compare_llrs();
+    end
   endfunction
 
   // ----------------------------------------------------------------
@@ -1017,35 +1059,49 @@
     return edge_n + WARMUP_GROUPS - model.warm_groups();
   endfunction
 
-  task automatic test_warmup();
+  // Readbacks of written entries placed at edges w+offset, with w the
+  // edge of the 2,048th valid group
+  task automatic warmup_readbacks(int offsets[], nlc_outcome_e outcomes[], int first_label);
     logic [31:0] word;
     longint warm_edge;
-    watchdog(4000);
-    agent.returning = 0;
-    sym_fixed   = 1;
-    sym_pattern = OUTER_GROUP;
-    power_up(16);
     write_config(ADDRESS_LMS, lms_data(1, 0));
     run(20);
     warm_edge = warmup_edge();
-
-    // Readbacks four edges before and at the edge of the 2,048th group
     run_until(warm_edge - 60);
     require(warmup_edge() == warm_edge, "no gap before the end of the warm-up");
-    for (int i = 0; i < 2; i++) begin
+    foreach (offsets[i]) begin
       if (!recent_word(20, 1000, 1, word)) fail("no group for the warm-up readbacks");
-      decision_at(warm_edge - 4 + 4 * i, word, i);
+      decision_at(warm_edge + offsets[i], word, first_label + i);
     end
     run_until(warm_edge + 200);
-    expect_outcome(0, WORD_SKIP_WARMUP, warm_edge - 4);
-    expect_outcome(1, WORD_COMMITTED, warm_edge);
+    foreach (offsets[i]) expect_outcome(first_label + i, outcomes[i], warm_edge + offsets[i]);
+  endtask
+
+  task automatic test_warmup();
+    watchdog(7000);
+    agent.returning = 0;
+    sym_fixed   = 1;
+    sym_pattern = OUTER_GROUP;
+    power_up(16);
+
+    // Before and at the last warm-up group, at the end of the tail and
+    // at the first edge after it
+    warmup_readbacks('{-4, 0, WARMUP_TAIL - 4, WARMUP_TAIL},
+                     '{WORD_SKIP_WARMUP, WORD_SKIP_WARMUP, WORD_SKIP_WARMUP, WORD_COMMITTED}, 0);
     require(model.coefficient(K - 1, 0) != 0, "the first update moved the widest class");
 
+    // The last two edges of the tail after a reset of the slice alone
+    reset_slice(16);
+    warmup_readbacks('{WARMUP_TAIL - 5, WARMUP_TAIL - 1, WARMUP_TAIL + 3},
+                     '{WORD_SKIP_WARMUP, WORD_SKIP_WARMUP, WORD_COMMITTED}, 10);
+    require(model.coefficient(K - 1, 0) != 0, "the first update after the reset moved the widest class");
+
     // The moved coefficients applied to mixed symbols
     sym_fixed = 0;
     run(400);
-    require(model.stat_skip_warmup == 1 && model.stat_committed == 1,
-            "one readback inside the warm-up and one at its last edge");
+    require(model.stat_skip_warmup == 5 && model.stat_committed == 2,
+            "five readbacks refused in the warm-ups and one committed after each");
+    require(model.stat_unwritten == 0, "warm-up readbacks of written entries only");
   endtask
 
   // ----------------------------------------------------------------
@@ -1099,18 +1155,17 @@
   // x and its entry write falls at x+20. Reset is first sampled low at
   // x+13, so that write request meets the lane in reset (r+7), and the
   // entry's last write out of reset is group 2,032 (tag[15:7] = 0). After
-  // the reset the entry is next written by group 2,032, 2,052 edges after
-  // the first valid group, so a decision for group 4,080 that reaches the
-  // LMS engine just after the warm-up reads an entry not written since
-  // reset, which the engine must not use.
+  // the reset group 2,032 writes it again at w+5, w being the edge of the
+  // 2,048th valid group, so decisions for group 4,080 whose readbacks
+  // reach the LMS engine at w+4 and w+8 read an entry not written since
+  // reset, the second at the edge of that write. The warm-up refuses both.
   localparam int INFLIGHT_GROUP = 4080;
 
   task automatic test_inflight();
     longint warm_edge;
-    longint arrive;
+    int     index;
     watchdog(9000);
     agent.returning = 0;
-    undefined_planned = 1;
     power_up(16);
     random_coefficients(30);
     write_config(ADDRESS_LMS, lms_data(1, 0));
@@ -1127,20 +1182,179 @@
     write_config(ADDRESS_LMS, lms_data(1, 0));
     run(20);
 
-    // Read one edge after the warm-up ends, four before the rewrite
     warm_edge = warmup_edge();
-    arrive = warm_edge + 4;
-    run_until(arrive - 60);
+    run_until(warm_edge - 60);
     require(warmup_edge() == warm_edge, "no gap before the end of the warm-up");
-    decision_at(arrive, nlc_decoder_agent::decision_word(0, INFLIGHT_GROUP / 16, 8'hff), 0);
-    run_until(arrive + 200);
-    expect_outcome(0, WORD_UNDEFINED, arrive);
+    for (int i = 0; i < 2; i++)
+      decision_at(warm_edge + 4 + 4 * i, nlc_decoder_agent::decision_word(0, INFLIGHT_GROUP / 16, 8'hff), i);
+    run_until(warm_edge + 200);
+    for (int i = 0; i < 2; i++) begin
+      expect_outcome(i, WORD_SKIP_WARMUP, warm_edge + 4 + 4 * i);
+      index = labelled(i);
+      if (index >= 0 && (model.words[index].defined || model.words[index].same_addr_write != (i == 1)))
+        fail($sformatf("in-flight readback %0d: entry written %0d, read at its write %0d", i,
+                       model.words[index].defined, model.words[index].same_addr_write));
+    end
     sym_fixed = 0;
     run(300);
+    require(model.stat_unwritten == 2, "two readbacks of the entry not written since reset");
     require(model.stat_committed == 0 && model.stat_coef_moves == 0, "no update after the reset");
   endtask
 
   // ----------------------------------------------------------------
+  // Test: readbacks of entries not written since reset
+  // ----------------------------------------------------------------
+
+  // With w the edge of the 2,048th valid group, lane j writes address 127
+  // last among the first 2,048 groups (group 2,032+4j at w+5+5j) and reads
+  // at a-3-j for a readback at a, so that entry is not written since
+  // reset up to a = w+8+6j. Decisions leave four edges apart, so each
+  // warm-up takes one residue of a-w modulo 4 with the lanes in turn, and
+  // sixteen warm-ups cover every lane at every edge from w to w+31. Past
+  // w+8+6j no entry of lane j is still unwritten, and the same word reads
+  // a written entry inside the tail.
+  localparam int SWEEP_WARMUPS = 16;
+  localparam int SWEEP_SLOTS   = WARMUP_TAIL / 4;
+  localparam int LAST_TAG      = 127;
+
+  int unwritten_marks;
+  int unwritten_refused;
+  int unwritten_pairs[4][WARMUP_TAIL];
+
+  // Reset and restart. The symbols stay off until the coefficient writes
+  // are 72 edges old, so that their hold-off ends before the warm-up
+  // does and only the warm-up decides over the readbacks.
+  task automatic unwritten_restart(bit whole);
+    longint start;
+    sym_on = 0;
+    if (whole) begin
+      agent = new(rng);
+      agent.returning = 0;
+      unwritten_marks = 0;
+    end
+    reset_slice(whole ? 40 : 16 + rng.range(0, 8));
+    unwritten_marks++;
+    random_coefficients(60);
+    write_config(ADDRESS_LMS, lms_data(1, 0));
+    wait_links_drained();
+    run(CONFIG_APPLY + 2);
+    start = model.coef_write_edge() + HOLDOFF_EDGES - WARMUP_GROUPS + 8;
+    require(start > edge_n, "coefficients written after the reset");
+    run_until(start);
+    sym_on = 1;
+    run(OUTPUT_LAUNCH + 8);
+    require(agent.aligned && agent.marks == unwritten_marks, "decoder realigned on llr_mark");
+  endtask
+
+  task automatic unwritten_sweep(int sweep);
+    longint      warm_edge;
+    int          residue;
+    int          label;
+    int          index;
+    int          moves;
+    int          departures;
+    logic [31:0] word;
+
+    residue    = sweep % 4;
+    label      = 100 * (sweep + 1);
+    moves      = model.stat_coef_moves;
+    departures = mismatches;
+    warm_edge  = warmup_edge();
+    run_until(warm_edge - 60);
+    require(warmup_edge() == warm_edge, "no gap before the end of the warm-up");
+
+    for (int slot = 0; slot < SWEEP_SLOTS; slot++) begin
+      int lane;
+      lane = (sweep / 4 + slot) % 4;
+      decision_at(warm_edge + residue + 4 * slot,
+                  nlc_decoder_agent::decision_word(lane, LAST_TAG, 8'hff), label + slot);
+    end
+    if (!recent_word(20, 1000, 1, word)) fail("no group for the first lawful readback");
+    decision_at(warm_edge + WARMUP_TAIL + residue, word, label + SWEEP_SLOTS);
+    run_until(warm_edge + WARMUP_TAIL + residue + 200);
+
+    for (int slot = 0; slot < SWEEP_SLOTS; slot++) begin
+      int lane;
+      int offset;
+      bit unwritten;
+      lane      = (sweep / 4 + slot) % 4;
+      offset    = residue + 4 * slot;
+      unwritten = offset <= 8 + 6 * lane;
+      expect_outcome(label + slot, WORD_SKIP_WARMUP, warm_edge + offset);
+      index = labelled(label + slot);
+      if (index < 0) continue;
+      unwritten_pairs[lane][offset]++;
+      if (model.words[index].defined == unwritten)
+        fail($sformatf("warm-up %0d: lane %0d address 127 at w+%0d read an entry %s written since reset",
+                       sweep, lane, offset, unwritten ? "already" : "not yet"), 1);
+      if (offset == 8 + 6 * lane && !model.words[index].same_addr_write)
+        fail($sformatf("warm-up %0d: lane %0d at w+%0d did not read at the edge of its last write",
+                       sweep, lane, offset), 1);
+      if (!model.words[index].defined) unwritten_refused++;
+    end
+    expect_outcome(label + SWEEP_SLOTS, WORD_COMMITTED, warm_edge + WARMUP_TAIL + residue);
+    if (model.stat_coef_moves == moves)
+      fail($sformatf("warm-up %0d: the first lawful readback moved no coefficient", sweep), 1);
+    if (mismatches != departures)
+      fail($sformatf("warm-up %0d (residue %0d, lanes from %0d): llr_data departed from the model",
+                     sweep, residue, sweep / 4), 1);
+  endtask
+
+  // A reset of the slice after `groups` valid groups of a warm-up, with
+  // one lawful readback refused before it
+  task automatic unwritten_interrupt(int groups, int label);
+    logic [31:0] word;
+    longint arrive;
+    while (model.warm_groups() < groups - 200) tick();
+    if (!recent_word(20, 1000, 1, word)) fail("no group for the interrupted warm-up");
+    arrive = edge_n + 60;
+    decision_at(arrive, word, label);
+    while (model.warm_groups() < groups) tick();
+    run_until(arrive + 1);
+    expect_outcome(label, WORD_SKIP_WARMUP, arrive);
+  endtask
+
+  task automatic test_unwritten();
+    longint warm_edge;
+    string  content;
+    watchdog(52000);
+    agent.returning = 0;
+    content = $test$plusargs("sram_random") ? "random" : "unknown";
+    $display("SRAM content at power-up: %s", content);
+    unwritten_marks = 0;
+    unwritten_refused = 0;
+    foreach (unwritten_pairs[lane, offset]) unwritten_pairs[lane][offset] = 0;
+
+    // Power-up and every fourth reset restart the decoder too
+    for (int sweep = 0; sweep < SWEEP_WARMUPS; sweep++) begin
+      unwritten_restart(sweep == 0 || sweep % 4 == 1);
+
+      // A reset in mid warm-up, then a restart
+      if (sweep == 3) begin
+        unwritten_interrupt(rng.range(700, 1400), 9000);
+        unwritten_restart(0);
+      end
+
+      // A reset inside the tail after a full warm-up
+      if (sweep == 11) begin
+        unwritten_interrupt(WARMUP_GROUPS, 9001);
+        warm_edge = model.warm_groups_edge();
+        run_until(warm_edge + WARMUP_TAIL / 2);
+        unwritten_restart(0);
+      end
+
+      unwritten_sweep(sweep);
+    end
+
+    foreach (unwritten_pairs[lane, offset])
+      if (unwritten_pairs[lane][offset] != 1)
+        fail($sformatf("lane %0d at w+%0d swept %0d times", lane, offset, unwritten_pairs[lane][offset]));
+    require(unwritten_refused == 72, "72 readbacks of entries not written since reset refused");
+    require(model.stat_unwritten == unwritten_refused, "no other readback of an unwritten entry");
+    require(model.stat_committed == SWEEP_WARMUPS, "one update after each warm-up");
+  endtask
+
+  // ----------------------------------------------------------------
   // Run
   // ----------------------------------------------------------------
 
@@ -1174,7 +1388,7 @@
     reset_low       = -1;
     reset_high      = -1;
     first_word_checks = 0;
-    undefined_planned = 0;
+    departure_epoch = NEVER;
     fifo_was_full   = 0;
     full_holds      = 0;
     sym_fixed       = 0;
@@ -1205,12 +1419,12 @@
       "warmup":   test_warmup();
       "gradient": test_gradient();
       "inflight": test_inflight();
+      "unwritten": test_unwritten();
       default:    fail({"unknown test ", test_name});
     endcase
 
     require(latency_groups > 0, "LLR groups seen on the ports");
-    require(model.stat_undefined == undefined_planned,
-            "no readback of an unwritten entry reached the LMS engine unless planned");
+    require(model.stat_undefined == 0, "no readback of an entry not written since reset passed the warm-up");
 
     $display("test %s seed %0d: %0d cycles, %0d groups, %0d mismatches, %0d directed words off plan",
              test_name, seed, edge_n + 1, latency_groups, mismatches, scenario_misses);
@@ -1221,8 +1435,8 @@
              model.stat_unmapped_writes, model.stat_ready_low, model.stat_resets);
     $display("config: %0d COEF writes, %0d divisions, %0d restarted",
              model.stat_coef_writes, model.stat_divisions, model.stat_divisions_restarted);
-    $display("lms: %0d readbacks, %0d non-stale, %0d skipped in warm-up, %0d disabled, %0d held off",
-             model.stat_readbacks, model.stat_nonstale, model.stat_skip_warmup,
+    $display("lms: %0d readbacks, %0d non-stale, %0d unwritten, %0d skipped in warm-up, %0d disabled, %0d held off",
+             model.stat_readbacks, model.stat_nonstale, model.stat_unwritten, model.stat_skip_warmup,
              model.stat_skip_disabled, model.stat_skip_holdoff);
     $display("lms: %0d stale, %0d no-train, %0d accepted, %0d committed, %0d cancelled, %0d moved",
              model.stat_stale, model.stat_notrain, model.stat_accepted,
