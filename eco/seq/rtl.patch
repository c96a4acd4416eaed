--- a/design.json
+++ b/design.json
@@ -14,6 +14,7 @@
     "rtl/gob_acc_ram.v",
     "rtl/gob_accumulator.v",
     "rtl/gob_sorter.v",
+    "rtl/gob_index_sequence.v",
     "rtl/gob_gather.v",
     "rtl/gob_apb_regs.v",
     "rtl/gob_config_sync.v",
diff -ruN a/rtl/gob_gather.v b/rtl/gob_gather.v
--- a/rtl/gob_gather.v
+++ b/rtl/gob_gather.v
@@ -105,6 +105,14 @@
     index_group <= index_head_group;
   end
 
+  wire [3:0] index_sequence;
+
+  gob_index_sequence u_index_sequence (
+    .clk    (index_clk),
+    .reset  (reset),
+    .number (index_sequence)
+  );
+
   always @(posedge index_clk) begin
     if (reset) begin
       m_index_tlast <= 1'b0;
@@ -125,7 +133,7 @@
     end
   end
 
-  assign m_index_tdata = {4'd0, index_power, ~index_data, index_group, index_ranks};
+  assign m_index_tdata = {index_sequence, index_power, ~index_data, index_group, index_ranks};
   assign m_index_tvalid = index_valid & ~reset;
 
   // Selection registers
diff -ruN a/rtl/gob_index_sequence.v b/rtl/gob_index_sequence.v
--- a/rtl/gob_index_sequence.v
+++ b/rtl/gob_index_sequence.v
@@ -0,0 +1,19 @@
+// Sequence number of the index beats, a count modulo 16
+
+module gob_index_sequence (
+  input            clk,
+  input            reset,
+  output reg [3:0] number
+);
+
+  // The clock runs once for each index beat formed, and during reset. All
+  // ones at reset, so the first beat after it is numbered 0.
+  always @(posedge clk) begin
+    if (reset) begin
+      number <= 4'hf;
+    end else begin
+      number <= number + 4'd1;
+    end
+  end
+
+endmodule
