diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=config",
       "+test=malformed",
       "+test=short",
-      "+test=rank_power"
+      "+test=rank_power",
+      "+test=sequence"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/orpiment_gob_tb.sv b/tb/orpiment_gob_tb.sv
--- a/tb/orpiment_gob_tb.sv
+++ b/tb/orpiment_gob_tb.sv
@@ -26,6 +26,7 @@
   localparam real IDLE_WINDOW_NS = 10000.0;
   localparam int  ERROR_LIMIT = 25;
   localparam int  STALL_LIMIT_CYCLES = 6000;
+  localparam int  LONG_WAIT_CYCLES = 300;
 
   // run settings
   string test_name = "workload";
@@ -234,6 +235,7 @@
   gob_model    model[2];
   bit          model_live[2];
   int          model_count = 1;
+  bit          count_carried[2] = '{0, 0};
   logic [31:0] expected_sticky = '0;
 
   initial begin : models
@@ -258,19 +260,25 @@
     for (int h = 0; h < model_count; h++) begin
       model[h].reset();
       model_live[h] = 1;
+      count_carried[h] = 0;
     end
   endfunction
 
   // Call only between symbols, once the outputs have drained and both models took the same
-  // configuration.
+  // configuration. The two models may have formed different numbers of index beats, so the
+  // count goes with the queues. A model whose count differed is marked, so that the run can
+  // tell when such a model alone decides the outputs.
   function automatic void join_models();
     int keep;
     keep = model_live[0] ? 0 : 1;
     for (int h = 0; h < model_count; h++)
       if (!model_live[h]) begin
+        if (model[h].index_count != model[keep].index_count)
+          count_carried[h] = 1;
         model[h].index_data = model[keep].index_data;
         model[h].index_last = model[keep].index_last;
         model[h].index_note = model[keep].index_note;
+        model[h].index_count = model[keep].index_count;
         model[h].beam_data = model[keep].beam_data;
         model[h].beam_last = model[keep].beam_last;
         model_live[h] = 1;
@@ -504,6 +512,22 @@
   int           bit21_groups = 0;
   bit           rank0_cases_expected = 0;
 
+  // sequence numbers as the sink sees them
+  int           index_since_reset = 0;
+  bit           input_in_symbol = 0;
+  int           previous_number = 0;
+  bit           full_since_reset = 0;
+  bit           empty_after_full = 0;
+  int           index_wait = 0;
+  int           longest_wait = 0;
+  string        reset_kind = "";
+  int           number_wraps = 0;
+  int           empty_between_full = 0;
+  int           mid_stream_resets = 0;
+  int           waiting_resets = 0;
+  int           carried_count_outcomes = 0;
+  bit           sequence_cases_expected = 0;
+
   function automatic void clear_stream_state();
     index_groups = 0;
     beam_groups = 0;
@@ -512,6 +536,11 @@
     index_accept_cycles.delete();
     index_stalled = 0;
     beam_stalled = 0;
+    index_since_reset = 0;
+    input_in_symbol = 0;
+    full_since_reset = 0;
+    empty_after_full = 0;
+    index_wait = 0;
     index_unexpected_reported = 0;
     beam_unexpected_reported = 0;
     order_reported = 0;
@@ -526,11 +555,15 @@
       input_subcarriers++;
       last_subcarrier_time = $realtime;
     end
+    if (s_iq_tuser)
+      input_in_symbol = 1;
+    if (s_iq_tlast)
+      input_in_symbol = 0;
   endfunction
 
   function automatic string index_text(logic [127:0] data, bit last);
     string text;
-    text = $sformatf("group %0d", data[100:96]);
+    text = $sformatf("group %0d number %0d", data[100:96], data[127:124]);
     if (data[101])
       text = {text, " empty"};
     text = {text, $sformatf(" power %0d", data[123:102])};
@@ -578,6 +611,7 @@
       rule_out(match);
       count_rank0_power(data, matched_note);
     end
+    check_number(data);
     index_beats++;
     if (data[101] !== 1'b1) begin
       index_groups++;
@@ -599,6 +633,49 @@
       bit21_groups++;
   endfunction
 
+  // From one core reset to the next the numbers run 0, 1, 2 and so on, modulo 16, whatever
+  // the models expect. After a mismatch the count goes on from the number seen.
+  function automatic void check_number(logic [127:0] data);
+    int number;
+    number = int'(data[127:124]);
+    if (index_since_reset == 0) begin
+      if (number != 0)
+        fail($sformatf("index beat %0d: the first beat after the core reset is numbered %0d", index_beats, number));
+      else if (reset_kind == "mid-stream")
+        mid_stream_resets++;
+      else if (reset_kind == "waiting")
+        waiting_resets++;
+      reset_kind = "";
+    end else if (number != (previous_number + 1) % 16) begin
+      fail($sformatf("index beat %0d%s: number %0d follows %0d", index_beats, data[101] ? " (empty)" : "",
+                     number, previous_number));
+    end else if (number == 0) begin
+      number_wraps++;
+    end
+    if (data[101]) begin
+      empty_after_full = full_since_reset;
+    end else begin
+      if (empty_after_full)
+        empty_between_full++;
+      full_since_reset = 1;
+      empty_after_full = 0;
+    end
+    if (index_wait > longest_wait)
+      longest_wait = index_wait;
+    previous_number = number;
+    index_since_reset++;
+  endfunction
+
+  // What a core reset cut, for the cases of the sequence run
+  function automatic void note_core_reset();
+    if (index_stalled)
+      reset_kind = "waiting";
+    else if (index_since_reset > 0 && (index_available() || input_in_symbol))
+      reset_kind = "mid-stream";
+    else
+      reset_kind = "";
+  endfunction
+
   function automatic void take_beam(logic [127:0] data, logic last);
     bit           match[2];
     bit           any;
@@ -647,6 +724,8 @@
         model_live[h] = 0;
         $display("%0.3f ns: outputs follow model %0d, model %0d ruled out", $realtime, 1 - h, h);
         survivors[1 - h]++;
+        if (count_carried[1 - h])
+          carried_count_outcomes++;
       end
   endfunction
 
@@ -688,8 +767,11 @@
     if (index_stalled) begin
       if (m_index_tvalid !== 1'b1)
         fail("m_index_tvalid fell without a handshake");
-      else if (m_index_tdata !== index_held_data || m_index_tlast !== index_held_last)
+      else if (m_index_tdata[123:0] !== index_held_data[123:0] || m_index_tlast !== index_held_last)
         fail("m_index_tdata or m_index_tlast changed while stalled");
+      else if (m_index_tdata[127:124] !== index_held_data[127:124])
+        fail($sformatf("index beat number changed from %0d to %0d while stalled", index_held_data[127:124],
+                       m_index_tdata[127:124]));
     end
     if (beam_stalled) begin
       if (m_beam_tvalid !== 1'b1)
@@ -751,6 +833,7 @@
     end
 
     index_stalled = m_index_tvalid && !m_index_tready;
+    index_wait = index_stalled ? index_wait + 1 : 0;
     index_held_data = m_index_tdata;
     index_held_last = m_index_tlast;
     beam_stalled = m_beam_tvalid && !m_beam_tready;
@@ -758,8 +841,10 @@
     beam_held_last = m_beam_tlast;
 
     // The reset reaches the logic at this edge, after the transfers above.
-    if (core_reset_stage1)
+    if (core_reset_stage1) begin
+      note_core_reset();
       reset_models();
+    end
   endfunction
 
   always @(posedge clk) begin
@@ -1260,9 +1345,33 @@
              test_name, rank0_ties, short_groups, GROUP_SIZE, empty_beats, bit21_groups);
     if (rank0_cases_expected)
       check_rank0_cases();
+    $display("%s: sequence numbers wrapped %0d times, %0d empty beats between full ones, longest wait %0d cycles",
+             test_name, number_wraps, empty_between_full, longest_wait);
+    $display("%s: beats numbered 0 after %0d core resets in mid-stream and %0d with a beat waiting",
+             test_name, mid_stream_resets, waiting_resets);
+    if (model_count > 1)
+      $display("%s: %0d outcomes went to a model whose beat count came from the other model",
+               test_name, carried_count_outcomes);
+    if (sequence_cases_expected)
+      check_sequence_cases();
     end_run();
   endtask
 
+  function automatic void check_sequence_cases();
+    if (number_wraps == 0)
+      fail("no index beat numbered 0 after one numbered 15");
+    if (empty_between_full == 0)
+      fail("no empty index beat between full ones");
+    if (longest_wait < LONG_WAIT_CYCLES)
+      fail($sformatf("no index beat waited %0d cycles on m_index_tready", LONG_WAIT_CYCLES));
+    if (mid_stream_resets == 0)
+      fail("no core reset in mid-stream followed by a beat numbered 0");
+    if (waiting_resets == 0)
+      fail("no core reset with a beat waiting on m_index_tready followed by a beat numbered 0");
+    if (carried_count_outcomes == 0)
+      fail("no outcome went to a model whose beat count came from the other model");
+  endfunction
+
   function automatic void check_rank0_cases();
     if (rank0_ties == 0)
       fail("no group with a tie at rank 0 and a nonzero power");
@@ -1903,6 +2012,79 @@
     queue_groups('{STYLE_STRONG, STYLE_MIXED}, 40);
   endtask
 
+  // Sequence numbers: a wrap with empty beats among full ones, a beat held for hundreds of
+  // cycles, and core resets in mid-stream and with a beat waiting.
+  task automatic run_sequence();
+    int       base;
+    int       take;
+    outcome_t outcome;
+    sequence_cases_expected = 1;
+    use_two_models();
+
+    // 21 beats, among them five empty ones, group 1 being disabled
+    apply_config(32'h0000_0001, 2'd1);
+    index_ready_mode = READY_RANDOM;
+    for (int symbol = 0; symbol < 16; symbol++)
+      queue_symbol(symbol % 3 == 1 ? GROUP_SIZE + 1 : rng.range(1, 4), STYLE_MIXED);
+    drain("numbers past 15 with empty beats");
+
+    // a register-block reset, which leaves the count alone
+    @(posedge pclk);
+    #(APB_DELAY_NS / 2.0);
+    register_reset_assert();
+    repeat (3)
+      @(posedge pclk);
+    register_reset_release();
+
+    // the first beat of a symbol held while the groups behind it wait
+    apply_config(ALL_GROUPS, 2'd2);
+    index_ready_mode = READY_STALLED;
+    queue_symbol(2 * GROUP_SIZE + 10, STYLE_MIXED);
+    wait (m_index_tvalid === 1'b1);
+    repeat (LONG_WAIT_CYCLES + 100)
+      @(posedge clk);
+    index_ready_mode = READY_ALWAYS;
+    drain("index beat held on m_index_tready");
+
+    // core reset after two beats of a symbol, with more of them expected. The reset also
+    // clears the core's configuration, so every reset is followed by an apply.
+    base = index_beats;
+    queue_symbol(4 * GROUP_SIZE, STYLE_WAVES);
+    wait (index_beats == base + 2);
+    core_reset(10);
+    clear_status("core reset in mid-stream");
+    apply_config(ALL_GROUPS, 2'd1);
+    queue_symbol(2 * GROUP_SIZE + 7, STYLE_MIXED);
+    drain("symbol after a core reset in mid-stream");
+
+    // core reset while beat 3 waits, which drops it with its number
+    index_ready_mode = READY_STALLED;
+    queue_symbol(2 * GROUP_SIZE, STYLE_WAVES);
+    wait (m_index_tvalid === 1'b1);
+    repeat (20)
+      @(posedge clk);
+    core_reset(10);
+    index_ready_mode = READY_ALWAYS;
+    clear_status("core reset with an index beat waiting");
+    apply_config(ALL_GROUPS, 2'd0);
+    queue_symbol(GROUP_SIZE + 3, STYLE_MIXED);
+    drain("symbol after a core reset with a beat waiting");
+
+    // Racing applies of group 1 alone against all groups (finding S2). A symbol of two groups
+    // gives one index beat under the first configuration and two under the second, so the two
+    // models' counts part whenever the new configuration wins, and the join carries the count
+    // over. The search for the first release that takes the apply gives outcomes both ways.
+    // Then each cycle from three before that release to three after it is tried, each after a
+    // release late in the exchange, which the new configuration wins, so an outcome there that
+    // goes to the old configuration is decided by the carried count.
+    find_take(32'h0000_0002, GROUP_SIZE + 32, take);
+    for (int offset = take - 3; offset <= take + 3; offset++) begin
+      race(32'h0000_0002, 2'(offset), take + 20, GROUP_SIZE + 32, outcome);
+      race(32'h0000_0002, 2'(offset + 1), offset, GROUP_SIZE + 32, outcome);
+    end
+    check_race_outcomes("symbols let go during an apply");
+  endtask
+
   initial begin : main
     start_up();
     $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
@@ -1916,6 +2098,7 @@
       "malformed":  run_malformed();
       "short":      run_short();
       "rank_power": run_rank_power();
+      "sequence":   run_sequence();
       default:      fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
