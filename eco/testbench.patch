diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=resets",
       "+test=config",
       "+test=malformed",
-      "+test=short"
+      "+test=short",
+      "+test=rank_power"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/gob_stimulus_pkg.sv b/tb/gob_stimulus_pkg.sv
--- a/tb/gob_stimulus_pkg.sv
+++ b/tb/gob_stimulus_pkg.sv
@@ -9,7 +9,9 @@
     STYLE_STRONG,
     STYLE_FULL_SCALE,
     STYLE_ZERO,
-    STYLE_MIXED
+    STYLE_MIXED,
+    STYLE_FULL_BEAM,
+    STYLE_TWIN_BEAMS
   } style_t;
 
   // xorshift64*, so that a seed gives the same stimulus in every simulator
@@ -97,23 +99,60 @@
       style = requested;
       if (style == STYLE_MIXED)
         style = style_t'(rng.below(4));
-      noise = rng.range(0, 300);
-      for (int pol = 0; pol < 2; pol++) begin
-        count = rng.range(1, 4);
-        for (int number = 0; number < count; number++) begin
-          wave.kx = rng.range(0, 7);
-          wave.ky = rng.range(0, 7);
-          wave.phase = rng.range(0, 7);
-          wave.drift = rng.range(0, 2);
-          if (style == STYLE_STRONG)
-            wave.amplitude = rng.range(6000, 20000);
-          else
-            wave.amplitude = rng.range(300, 4000);
-          waves[pol].push_back(wave);
+      if (style == STYLE_FULL_BEAM || style == STYLE_TWIN_BEAMS) begin
+        aligned_waves(rng);
+      end else begin
+        noise = rng.range(0, 300);
+        for (int pol = 0; pol < 2; pol++) begin
+          count = rng.range(1, 4);
+          for (int number = 0; number < count; number++) begin
+            wave.kx = rng.range(0, 7);
+            wave.ky = rng.range(0, 7);
+            wave.phase = rng.range(0, 7);
+            wave.drift = rng.range(0, 2);
+            if (style == STYLE_STRONG)
+              wave.amplitude = rng.range(6000, 20000);
+            else
+              wave.amplitude = rng.range(300, 4000);
+            waves[pol].push_back(wave);
+          end
         end
       end
     endfunction
 
+    // Noise-free scenes for the rank-0 power. A full beam puts the same full-scale wave on one
+    // beam of both polarizations at an odd phase, so I and Q of that beam saturate and each
+    // subcarrier adds close to 65,536 to its power. Twin beams put one wave on an even beam of
+    // each polarization, with the same amplitude and an even phase. Antenna values and twiddles
+    // are then exact and neither wave leaks into the other's beam, so the two beams tie.
+    local function void aligned_waves(gob_random rng);
+      wave_t wave;
+      wave_t twin;
+      noise = 0;
+      if (style == STYLE_FULL_BEAM) begin
+        wave.kx = rng.range(0, 7);
+        wave.ky = rng.range(0, 7);
+        wave.amplitude = 32767;
+        wave.phase = 2 * rng.range(0, 3) + 1;
+        wave.drift = 0;
+        waves[0].push_back(wave);
+        waves[1].push_back(wave);
+      end else begin
+        wave.kx = 2 * rng.range(0, 3);
+        wave.ky = 2 * rng.range(0, 3);
+        wave.amplitude = rng.range(2000, 8000);
+        wave.phase = 2 * rng.range(0, 3);
+        wave.drift = 2 * rng.range(0, 1);
+        twin = wave;
+        do begin
+          twin.kx = 2 * rng.range(0, 3);
+          twin.ky = 2 * rng.range(0, 3);
+        end while (twin.kx == wave.kx && twin.ky == wave.ky);
+        waves[0].push_back(wave);
+        waves[1].push_back(twin);
+      end
+    endfunction
+
     // Subcarrier beat b at [128b +: 128], lane c of a beat at [32c +: 32] as {Q, I}
     function logic [1023:0] subcarrier(gob_random rng, int number);
       logic [1023:0] data;
diff -ruN a/tb/orpiment_gob_tb.sv b/tb/orpiment_gob_tb.sv
--- a/tb/orpiment_gob_tb.sv
+++ b/tb/orpiment_gob_tb.sv
@@ -270,6 +270,7 @@
       if (!model_live[h]) begin
         model[h].index_data = model[keep].index_data;
         model[h].index_last = model[keep].index_last;
+        model[h].index_note = model[keep].index_note;
         model[h].beam_data = model[keep].beam_data;
         model[h].beam_last = model[keep].beam_last;
         model_live[h] = 1;
@@ -496,6 +497,13 @@
   bit           order_reported = 0;
   int           survivors[2] = '{0, 0};
 
+  // rank-0 power of matched index beats
+  int           rank0_ties = 0;
+  int           short_groups = 0;
+  int           empty_beats = 0;
+  int           bit21_groups = 0;
+  bit           rank0_cases_expected = 0;
+
   function automatic void clear_stream_state();
     index_groups = 0;
     beam_groups = 0;
@@ -525,6 +533,7 @@
     text = $sformatf("group %0d", data[100:96]);
     if (data[101])
       text = {text, " empty"};
+    text = {text, $sformatf(" power %0d", data[123:102])};
     if (last)
       text = {text, " last"};
     text = {text, " ["};
@@ -540,6 +549,8 @@
     string        detail;
     logic [127:0] expected;
     bit           expected_last;
+    index_note_t  note;
+    index_note_t  matched_note;
     any = 0;
     detail = "";
     for (int h = 0; h < model_count; h++) begin
@@ -553,15 +564,20 @@
       end
       expected = model[h].index_data.pop_front();
       expected_last = model[h].index_last.pop_front();
+      note = model[h].index_note.pop_front();
       match[h] = data === expected && last === expected_last;
       if (!match[h] && detail == "")
         detail = $sformatf("expected %s", index_text(expected, expected_last));
+      if (match[h] && !any)
+        matched_note = note;
       any |= match[h];
     end
-    if (!any)
+    if (!any) begin
       fail($sformatf("index beat %0d: got %s (%h), %s", index_beats, index_text(data, last), data, detail));
-    else
+    end else begin
       rule_out(match);
+      count_rank0_power(data, matched_note);
+    end
     index_beats++;
     if (data[101] !== 1'b1) begin
       index_groups++;
@@ -570,6 +586,19 @@
     end
   endfunction
 
+  function automatic void count_rank0_power(logic [127:0] data, index_note_t note);
+    if (data[101]) begin
+      empty_beats++;
+      return;
+    end
+    if (note.rank0_tie && data[123:102] != 0)
+      rank0_ties++;
+    if (note.subcarriers < GROUP_SIZE)
+      short_groups++;
+    if (data[123])
+      bit21_groups++;
+  endfunction
+
   function automatic void take_beam(logic [127:0] data, logic last);
     bit           match[2];
     bit           any;
@@ -1227,9 +1256,24 @@
     if (model_count > 1)
       $display("%s: outcomes left open by the specification went to model 0 %0d times, model 1 %0d times",
                test_name, survivors[0], survivors[1]);
+    $display("%s: rank-0 power in %0d ties at rank 0, %0d groups under %0d subcarriers, %0d empty beats, %0d with bit 21 set",
+             test_name, rank0_ties, short_groups, GROUP_SIZE, empty_beats, bit21_groups);
+    if (rank0_cases_expected)
+      check_rank0_cases();
     end_run();
   endtask
 
+  function automatic void check_rank0_cases();
+    if (rank0_ties == 0)
+      fail("no group with a tie at rank 0 and a nonzero power");
+    if (short_groups == 0)
+      fail($sformatf("no group under %0d subcarriers", GROUP_SIZE));
+    if (empty_beats == 0)
+      fail("no empty index beat");
+    if (bit21_groups == 0)
+      fail("no rank-0 power with bit 21 set");
+  endfunction
+
   // ---------------------------------------------------------------------------------------------
   // Runs
 
@@ -1818,19 +1862,61 @@
     drain("group ends at full rate");
   endtask
 
+  // One symbol, a scene per group in the given styles, all groups full but the last
+  function automatic void queue_groups(style_t styles[$], int last_subcarriers);
+    gob_scene scene;
+    int       subcarriers;
+    int       total;
+    total = 0;
+    foreach (styles[group]) begin
+      scene = new(rng, styles[group]);
+      subcarriers = group == styles.size() - 1 ? last_subcarriers : GROUP_SIZE;
+      for (int number = 0; number < subcarriers; number++) begin
+        queue_subcarrier(scene.subcarrier(rng, number), total == 0,
+                         (group == styles.size() - 1 && number == subcarriers - 1) ? 7 : -1, 8);
+        total++;
+      end
+    end
+  endfunction
+
+  // The rank-0 power field at its edges: full-scale beams that set bit 21, twin beams that tie
+  // at rank 0, short groups, and empty beats that follow a beat of nonzero power.
+  task automatic run_rank_power();
+    rank0_cases_expected = 1;
+    apply_config(ALL_GROUPS, 2'd1);
+    queue_groups('{STYLE_FULL_BEAM, STYLE_TWIN_BEAMS, STYLE_FULL_BEAM}, 30);
+    queue_groups('{STYLE_TWIN_BEAMS}, 17);
+    queue_groups('{STYLE_WAVES, STYLE_FULL_BEAM, STYLE_TWIN_BEAMS}, GROUP_SIZE);
+    drain("full and twin beams");
+
+    // the last group disabled, so its empty beat follows a beat of nonzero power
+    apply_config(32'h0000_0003, 2'd0);
+    queue_groups('{STYLE_FULL_BEAM, STYLE_TWIN_BEAMS, STYLE_STRONG}, 20);
+    queue_groups('{STYLE_TWIN_BEAMS, STYLE_WAVES, STYLE_FULL_BEAM}, 1);
+    drain("empty beats after full and twin beams");
+
+    // a disabled group inside a symbol, short last groups, outputs stalled at random
+    apply_config(32'hffff_fffb, 2'd2);
+    beam_ready_mode = READY_RANDOM;
+    index_ready_mode = READY_RANDOM;
+    queue_groups('{STYLE_TWIN_BEAMS, STYLE_FULL_BEAM, STYLE_FULL_BEAM, STYLE_TWIN_BEAMS}, 5);
+    queue_groups('{STYLE_STRONG, STYLE_MIXED}, 40);
+  endtask
+
   initial begin : main
     start_up();
     $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
     case (test_name)
-      "workload":  run_workload();
-      "idle":      run_idle();
-      "partial":   run_partial();
-      "stalls":    run_stalls();
-      "resets":    run_resets();
-      "config":    run_config();
-      "malformed": run_malformed();
-      "short":     run_short();
-      default:     fail($sformatf("no run named %s", test_name));
+      "workload":   run_workload();
+      "idle":       run_idle();
+      "partial":    run_partial();
+      "stalls":     run_stalls();
+      "resets":     run_resets();
+      "config":     run_config();
+      "malformed":  run_malformed();
+      "short":      run_short();
+      "rank_power": run_rank_power();
+      default:      fail($sformatf("no run named %s", test_name));
     endcase
     finish_run();
   end
