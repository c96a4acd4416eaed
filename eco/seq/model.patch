diff -ruN a/model/gob_model_pkg.sv b/model/gob_model_pkg.sv
--- a/model/gob_model_pkg.sv
+++ b/model/gob_model_pkg.sv
@@ -179,6 +179,9 @@
     bit           beam_last[$];
     logic [31:0]  errors;
 
+    // index beats formed since the last core reset
+    int           index_count;
+
     // groups that took at least one subcarrier, and those of them enabled
     int           groups_started;
     int           groups_enabled;
@@ -213,6 +216,7 @@
       index_data.delete();
       index_last.delete();
       index_note.delete();
+      index_count = 0;
       beam_data.delete();
       beam_last.delete();
       pending_enable = '0;
@@ -310,6 +314,16 @@
       group_count++;
     endfunction
 
+    // Since release 2.2 every index beat, the empty ones included, carries its sequence number
+    // in bits [127:124].
+    local function void push_index(logic [127:0] data, bit last, index_note_t note);
+      data[127:124] = index_count[3:0];
+      index_count++;
+      index_data.push_back(data);
+      index_last.push_back(last);
+      index_note.push_back(note);
+    endfunction
+
     local function void close_group(bit last);
       int index[16];
       logic [31:0] iq;
@@ -321,18 +335,15 @@
         if (last) begin
           for (int rank = 0; rank < SELECTED_BEAMS; rank++)
             index[rank] = 0;
-          index_data.push_back(index_beat(index, group % GROUPS_PER_SYMBOL, 1));
-          index_last.push_back(1);
-          index_note.push_back('{group_count, 0});
+          push_index(index_beat(index, group % GROUPS_PER_SYMBOL, 1), 1, '{group_count, 0});
         end
         return;
       end
 
       // index beat
       select_beams(accumulated, index);
-      index_data.push_back(index_beat(index, group, 0, accumulated[index[0]]));
-      index_last.push_back(last);
-      index_note.push_back('{group_count, accumulated[index[1]] == accumulated[index[0]]});
+      push_index(index_beat(index, group, 0, accumulated[index[0]]), last,
+                 '{group_count, accumulated[index[1]] == accumulated[index[0]]});
 
       // beam beats
       for (int number = 0; number < group_count; number++)
diff -ruN a/tests/model/model_tb.sv b/tests/model/model_tb.sv
--- a/tests/model/model_tb.sv
+++ b/tests/model/model_tb.sv
@@ -74,6 +74,11 @@
       return 128'(power) << 102;
     endfunction
 
+    // sequence number field of the nth index beat after a reset, n from 0
+    function logic [127:0] numbered(int n);
+      return 128'(n % 16) << 124;
+    endfunction
+
     // symbol of labelled subcarriers first .. first+count-1
     function void push_symbol(gob_model model, int first, int count);
       for (int s = 0; s < count; s++)
@@ -246,7 +251,7 @@
       model.set_config(32'hffff_ffff, 0);
       push_symbol(model, 1, 1092);
       for (int group = 0; group < 23; group++) begin
-        expect_index(model, "symbol", INDEX_IN_ORDER | (128'(group) << 96)
+        expect_index(model, "symbol", numbered(group) | INDEX_IN_ORDER | (128'(group) << 96)
                      | labelled_power(1 + 48 * group, group == 22 ? 36 : 48), group == 22);
         expect_labelled(model, "symbol", 1 + 48 * group, group == 22 ? 36 : 48);
       end
@@ -265,9 +270,9 @@
       push_symbol(model, 501, 2);
       expect_index(model, "tuser", INDEX_IN_ORDER | labelled_power(1, 48), 0);
       expect_labelled(model, "tuser", 1, 48);
-      expect_index(model, "tuser", INDEX_IN_ORDER | 128'h1 << 96 | labelled_power(49, 2), 1);
+      expect_index(model, "tuser", numbered(1) | INDEX_IN_ORDER | 128'h1 << 96 | labelled_power(49, 2), 1);
       expect_labelled(model, "tuser", 49, 2);
-      expect_index(model, "tuser", INDEX_IN_ORDER | labelled_power(501, 2), 1);
+      expect_index(model, "tuser", numbered(2) | INDEX_IN_ORDER | labelled_power(501, 2), 1);
       expect_labelled(model, "tuser", 501, 2);
       expect_drained(model, "tuser", 32'h200);
 
@@ -279,8 +284,8 @@
       push_symbol(model, 101, 1);
       expect_index(model, "tuser boundary", INDEX_IN_ORDER | labelled_power(1, 48), 0);
       expect_labelled(model, "tuser boundary", 1, 48);
-      expect_index(model, "tuser boundary", EMPTY_FLAG | 128'h1 << 96, 1);
-      expect_index(model, "tuser boundary", INDEX_IN_ORDER | labelled_power(101, 1), 1);
+      expect_index(model, "tuser boundary", numbered(1) | EMPTY_FLAG | 128'h1 << 96, 1);
+      expect_index(model, "tuser boundary", numbered(2) | INDEX_IN_ORDER | labelled_power(101, 1), 1);
       expect_labelled(model, "tuser boundary", 101, 1);
       expect_drained(model, "tuser boundary", 32'h200);
 
@@ -295,7 +300,7 @@
       push_symbol(model, 8, 1);
       expect_index(model, "early tlast", INDEX_IN_ORDER | labelled_power(1, 5), 1);
       expect_labelled(model, "early tlast", 1, 5);
-      expect_index(model, "early tlast", INDEX_IN_ORDER | labelled_power(8, 1), 1);
+      expect_index(model, "early tlast", numbered(1) | INDEX_IN_ORDER | labelled_power(8, 1), 1);
       expect_labelled(model, "early tlast", 8, 1);
       expect_drained(model, "early tlast", 32'h400);
 
@@ -309,7 +314,7 @@
         model.push_beat(subcarrier[128 * b +: 128], 0, b == 2);
       expect_index(model, "early tlast boundary", INDEX_IN_ORDER | labelled_power(1, 48), 0);
       expect_labelled(model, "early tlast boundary", 1, 48);
-      expect_index(model, "early tlast boundary", EMPTY_FLAG | 128'h1 << 96, 1);
+      expect_index(model, "early tlast boundary", numbered(1) | EMPTY_FLAG | 128'h1 << 96, 1);
       expect_drained(model, "early tlast boundary", 32'h400);
 
       // tuser and tlast on one beat end the new symbol at once
@@ -326,9 +331,9 @@
       push_symbol(model, 1, 1538);
       expect_index(model, "overflow", INDEX_IN_ORDER | labelled_power(1, 48), 0);
       expect_labelled(model, "overflow", 1, 48);
-      expect_index(model, "overflow", INDEX_IN_ORDER | 128'd31 << 96 | labelled_power(1 + 31 * 48, 48), 0);
+      expect_index(model, "overflow", numbered(1) | INDEX_IN_ORDER | 128'd31 << 96 | labelled_power(1 + 31 * 48, 48), 0);
       expect_labelled(model, "overflow", 1 + 31 * 48, 48);
-      expect_index(model, "overflow", EMPTY_FLAG, 1);
+      expect_index(model, "overflow", numbered(2) | EMPTY_FLAG, 1);
       expect_drained(model, "overflow", 32'h800);
       check("overflow groups started", model.groups_started, 32);
       check("overflow groups enabled", model.groups_enabled, 2);
@@ -367,7 +372,7 @@
       push_symbol(model, 1, 60);
       expect_index(model, "disabled last", INDEX_IN_ORDER | labelled_power(1, 48), 0);
       expect_labelled(model, "disabled last", 1, 48);
-      expect_index(model, "disabled last", EMPTY_FLAG | 128'h1 << 96, 1);
+      expect_index(model, "disabled last", numbered(1) | EMPTY_FLAG | 128'h1 << 96, 1);
       expect_drained(model, "disabled last", 0);
       check("disabled groups started", model.groups_started, 2);
       check("disabled groups enabled", model.groups_enabled, 1);
@@ -386,8 +391,8 @@
       push_subcarrier(model, single_antenna(0, 0, 0, 32767, 0), 1, 1);
       expect_index(model, "config", INDEX_IN_ORDER | labelled_power(1, 20), 1);
       expect_labelled(model, "config", 1, 20);
-      expect_index(model, "config", EMPTY_FLAG, 1);
-      expect_index(model, "config", INDEX_IN_ORDER | 128'd1024 << 102, 1);
+      expect_index(model, "config", numbered(1) | EMPTY_FLAG, 1);
+      expect_index(model, "config", numbered(2) | INDEX_IN_ORDER | 128'd1024 << 102, 1);
       for (int b = 0; b < 8; b++) begin
         check("config shifted beam", model.beam_data.pop_front(), b < 4 ? {4{32'h0000_7fff}} : 128'h0);
         check("config shifted tlast", model.beam_last.pop_front(), b == 7);
@@ -403,7 +408,7 @@
       check("plane wave beat 0", model.beam_data[0], 128'h26a01000_d9601000_d9601000_00004000);
       check("plane wave beats", model.beam_data.size(), 8);
 
-      // core reset in mid-symbol
+      // core reset in mid-symbol, after which the first beat is numbered 0 again
       model = new();
       model.set_config(32'hffff_ffff, 0);
       model.push_beat('0, 0, 0);
