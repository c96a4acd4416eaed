diff -ruN a/model/gob_model_pkg.sv b/model/gob_model_pkg.sv
--- a/model/gob_model_pkg.sv
+++ b/model/gob_model_pkg.sv
@@ -147,22 +147,34 @@
     return wide[15:0];
   endfunction
 
-  function automatic logic [127:0] index_beat(input int index[16], input int group, input bit empty);
+  // Since release 1.1 the beat carries bits [21:0] of the rank-0 beam's accumulated power. A
+  // group of 48 subcarriers stays below 2^22, so the field never drops a set bit.
+  function automatic logic [127:0] index_beat(input int index[16], input int group, input bit empty,
+                                              input int unsigned power = 0);
     /*verilator no_inline_task*/
     logic [127:0] beat;
     beat = '0;
-    if (!empty)
+    if (!empty) begin
       for (int rank = 0; rank < SELECTED_BEAMS; rank++)
         beat[6 * rank +: 6] = index[rank][5:0];
+      beat[123:102] = power[21:0];
+    end
     beat[100:96] = group[4:0];
     beat[101] = empty;
     return beat;
   endfunction
 
+  // What the bench counts of an index beat
+  typedef struct {
+    int subcarriers;
+    bit rank0_tie;
+  } index_note_t;
+
   class gob_model;
 
     logic [127:0] index_data[$];
     bit           index_last[$];
+    index_note_t  index_note[$];
     logic [127:0] beam_data[$];
     bit           beam_last[$];
     logic [31:0]  errors;
@@ -200,6 +212,7 @@
     function void reset();
       index_data.delete();
       index_last.delete();
+      index_note.delete();
       beam_data.delete();
       beam_last.delete();
       pending_enable = '0;
@@ -310,14 +323,16 @@
             index[rank] = 0;
           index_data.push_back(index_beat(index, group % GROUPS_PER_SYMBOL, 1));
           index_last.push_back(1);
+          index_note.push_back('{group_count, 0});
         end
         return;
       end
 
       // index beat
       select_beams(accumulated, index);
-      index_data.push_back(index_beat(index, group, 0));
+      index_data.push_back(index_beat(index, group, 0, accumulated[index[0]]));
       index_last.push_back(last);
+      index_note.push_back('{group_count, accumulated[index[1]] == accumulated[index[0]]});
 
       // beam beats
       for (int number = 0; number < group_count; number++)
diff -ruN a/tests/cases/gen_model_random.py b/tests/cases/gen_model_random.py
--- a/tests/cases/gen_model_random.py
+++ b/tests/cases/gen_model_random.py
@@ -104,12 +104,12 @@
         for w in range(16):
             lines.append("%032x" % pack(beam_power[4 * w:4 * w + 4], 32))
 
-    # one group of all subcarriers, output shift 1
+    # one group of all subcarriers, output shift 1, with the rank-0 power in the index beat
     accumulated = [min(sum(p[n] for p in powers), 0xffffffff) for n in range(64)]
     order = sorted(range(64), key=lambda n: (-accumulated[n], n))[:16]
     lines.append("// group output with shift %d, index beat at 0x160 then beam beats" % OUTPUT_SHIFT)
     lines.append("@160")
-    lines.append("%032x" % pack(order, 6))
+    lines.append("%032x" % (pack(order, 6) | (accumulated[order[0]] & 0x3fffff) << 102))
     for result in all_beams:
         for b in range(8):
             lanes = []
diff -ruN a/tests/cases/model_random.hex b/tests/cases/model_random.hex
--- a/tests/cases/model_random.hex
+++ b/tests/cases/model_random.hex
@@ -343,7 +343,7 @@
 000035cc00005dda000083be0000860f
 // group output with shift 1, index beat at 0x160 then beam beats
 @160
-00000000b33e09e5bf87194940748724
+00925e00b33e09e5bf87194940748724
 80005e0680008000edb67fff8000a348
 5ac080007fff29ccc4648000c560fc10
 7fff80007fff6544800080007fff4e38
diff -ruN a/tests/model/model_tb.sv b/tests/model/model_tb.sv
--- a/tests/model/model_tb.sv
+++ b/tests/model/model_tb.sv
@@ -64,6 +64,16 @@
         model.push_beat(subcarrier[128 * b +: 128], first && b == 0, last && b == 7);
     endfunction
 
+    // Rank-0 power field of labels first .. first+count-1. Every beam of label a has the power
+    // (a >>> 8)^2 from pol 1's (0, -a) plus (a >> 8)^2 from pol 0's (a, 0).
+    function logic [127:0] labelled_power(int first, int count);
+      int power;
+      power = 0;
+      for (int a = first; a < first + count; a++)
+        power += ((-a) >>> 8) * ((-a) >>> 8) + (a >>> 8) * (a >>> 8);
+      return 128'(power) << 102;
+    endfunction
+
     // symbol of labelled subcarriers first .. first+count-1
     function void push_symbol(gob_model model, int first, int count);
       for (int s = 0; s < count; s++)
@@ -236,7 +246,8 @@
       model.set_config(32'hffff_ffff, 0);
       push_symbol(model, 1, 1092);
       for (int group = 0; group < 23; group++) begin
-        expect_index(model, "symbol", INDEX_IN_ORDER | (128'(group) << 96), group == 22);
+        expect_index(model, "symbol", INDEX_IN_ORDER | (128'(group) << 96)
+                     | labelled_power(1 + 48 * group, group == 22 ? 36 : 48), group == 22);
         expect_labelled(model, "symbol", 1 + 48 * group, group == 22 ? 36 : 48);
       end
       expect_drained(model, "symbol", 0);
@@ -252,11 +263,11 @@
       for (int b = 0; b < 3; b++)
         model.push_beat(subcarrier[128 * b +: 128], 0, 0);
       push_symbol(model, 501, 2);
-      expect_index(model, "tuser", INDEX_IN_ORDER, 0);
+      expect_index(model, "tuser", INDEX_IN_ORDER | labelled_power(1, 48), 0);
       expect_labelled(model, "tuser", 1, 48);
-      expect_index(model, "tuser", INDEX_IN_ORDER | 128'h1 << 96, 1);
+      expect_index(model, "tuser", INDEX_IN_ORDER | 128'h1 << 96 | labelled_power(49, 2), 1);
       expect_labelled(model, "tuser", 49, 2);
-      expect_index(model, "tuser", INDEX_IN_ORDER, 1);
+      expect_index(model, "tuser", INDEX_IN_ORDER | labelled_power(501, 2), 1);
       expect_labelled(model, "tuser", 501, 2);
       expect_drained(model, "tuser", 32'h200);
 
@@ -266,10 +277,10 @@
       for (int s = 0; s < 48; s++)
         push_subcarrier(model, labelled(1 + s), s == 0, 0);
       push_symbol(model, 101, 1);
-      expect_index(model, "tuser boundary", INDEX_IN_ORDER, 0);
+      expect_index(model, "tuser boundary", INDEX_IN_ORDER | labelled_power(1, 48), 0);
       expect_labelled(model, "tuser boundary", 1, 48);
       expect_index(model, "tuser boundary", EMPTY_FLAG | 128'h1 << 96, 1);
-      expect_index(model, "tuser boundary", INDEX_IN_ORDER, 1);
+      expect_index(model, "tuser boundary", INDEX_IN_ORDER | labelled_power(101, 1), 1);
       expect_labelled(model, "tuser boundary", 101, 1);
       expect_drained(model, "tuser boundary", 32'h200);
 
@@ -282,9 +293,9 @@
       for (int b = 0; b < 4; b++)
         model.push_beat(subcarrier[128 * b +: 128], 0, b == 3);
       push_symbol(model, 8, 1);
-      expect_index(model, "early tlast", INDEX_IN_ORDER, 1);
+      expect_index(model, "early tlast", INDEX_IN_ORDER | labelled_power(1, 5), 1);
       expect_labelled(model, "early tlast", 1, 5);
-      expect_index(model, "early tlast", INDEX_IN_ORDER, 1);
+      expect_index(model, "early tlast", INDEX_IN_ORDER | labelled_power(8, 1), 1);
       expect_labelled(model, "early tlast", 8, 1);
       expect_drained(model, "early tlast", 32'h400);
 
@@ -296,7 +307,7 @@
       subcarrier = labelled(77);
       for (int b = 0; b < 3; b++)
         model.push_beat(subcarrier[128 * b +: 128], 0, b == 2);
-      expect_index(model, "early tlast boundary", INDEX_IN_ORDER, 0);
+      expect_index(model, "early tlast boundary", INDEX_IN_ORDER | labelled_power(1, 48), 0);
       expect_labelled(model, "early tlast boundary", 1, 48);
       expect_index(model, "early tlast boundary", EMPTY_FLAG | 128'h1 << 96, 1);
       expect_drained(model, "early tlast boundary", 32'h400);
@@ -313,9 +324,9 @@
       model = new();
       model.set_config(32'h8000_0001, 0);
       push_symbol(model, 1, 1538);
-      expect_index(model, "overflow", INDEX_IN_ORDER, 0);
+      expect_index(model, "overflow", INDEX_IN_ORDER | labelled_power(1, 48), 0);
       expect_labelled(model, "overflow", 1, 48);
-      expect_index(model, "overflow", INDEX_IN_ORDER | 128'd31 << 96, 0);
+      expect_index(model, "overflow", INDEX_IN_ORDER | 128'd31 << 96 | labelled_power(1 + 31 * 48, 48), 0);
       expect_labelled(model, "overflow", 1 + 31 * 48, 48);
       expect_index(model, "overflow", EMPTY_FLAG, 1);
       expect_drained(model, "overflow", 32'h800);
@@ -326,7 +337,7 @@
       model = new();
       model.set_config(32'h8000_0000, 0);
       push_symbol(model, 1, 1536);
-      expect_index(model, "32 groups", INDEX_IN_ORDER | 128'd31 << 96, 1);
+      expect_index(model, "32 groups", INDEX_IN_ORDER | 128'd31 << 96 | labelled_power(1 + 31 * 48, 48), 1);
       expect_labelled(model, "32 groups", 1 + 31 * 48, 48);
       expect_drained(model, "32 groups", 0);
 
@@ -346,7 +357,7 @@
       expect_drained(model, "no tuser", 32'h1000);
       push_symbol(model, 6, 1);
       model.push_beat('0, 0, 0);
-      expect_index(model, "no tuser", INDEX_IN_ORDER, 1);
+      expect_index(model, "no tuser", INDEX_IN_ORDER | labelled_power(6, 1), 1);
       expect_labelled(model, "no tuser", 6, 1);
       expect_drained(model, "no tuser", 32'h1000);
 
@@ -354,7 +365,7 @@
       model = new();
       model.set_config(32'h0000_0001, 0);
       push_symbol(model, 1, 60);
-      expect_index(model, "disabled last", INDEX_IN_ORDER, 0);
+      expect_index(model, "disabled last", INDEX_IN_ORDER | labelled_power(1, 48), 0);
       expect_labelled(model, "disabled last", 1, 48);
       expect_index(model, "disabled last", EMPTY_FLAG | 128'h1 << 96, 1);
       expect_drained(model, "disabled last", 0);
@@ -373,10 +384,10 @@
       push_symbol(model, 50, 1);
       model.set_config(1, 2);
       push_subcarrier(model, single_antenna(0, 0, 0, 32767, 0), 1, 1);
-      expect_index(model, "config", INDEX_IN_ORDER, 1);
+      expect_index(model, "config", INDEX_IN_ORDER | labelled_power(1, 20), 1);
       expect_labelled(model, "config", 1, 20);
       expect_index(model, "config", EMPTY_FLAG, 1);
-      expect_index(model, "config", INDEX_IN_ORDER, 1);
+      expect_index(model, "config", INDEX_IN_ORDER | 128'd1024 << 102, 1);
       for (int b = 0; b < 8; b++) begin
         check("config shifted beam", model.beam_data.pop_front(), b < 4 ? {4{32'h0000_7fff}} : 128'h0);
         check("config shifted tlast", model.beam_last.pop_front(), b == 7);
