diff -ruN a/rtl/gob_gather.v b/rtl/gob_gather.v
--- a/rtl/gob_gather.v
+++ b/rtl/gob_gather.v
@@ -19,6 +19,7 @@
 
   input                  sort_valid,
   input  [95:0]          sort_index,
+  input  [21:0]          sort_power,
   output                 sort_ready,
 
   input                  index_head_valid,
@@ -95,10 +96,12 @@
   );
 
   reg [95:0] index_ranks;
+  reg [21:0] index_power;
   reg [4:0]  index_group;
 
   always @(posedge index_clk) begin
     index_ranks <= index_head_empty ? 96'd0 : sort_index;
+    index_power <= index_head_empty ? 22'd0 : sort_power;
     index_group <= index_head_group;
   end
 
@@ -122,7 +125,7 @@
     end
   end
 
-  assign m_index_tdata = {26'd0, ~index_data, index_group, index_ranks};
+  assign m_index_tdata = {4'd0, index_power, ~index_data, index_group, index_ranks};
   assign m_index_tvalid = index_valid & ~reset;
 
   // Selection registers
diff -ruN a/rtl/gob_sorter.v b/rtl/gob_sorter.v
--- a/rtl/gob_sorter.v
+++ b/rtl/gob_sorter.v
@@ -3,7 +3,7 @@
 // read the eight words of the slot through the accumulator's idle read cycles, one kx
 // (eight beams) at a time, into a staging register that feeds one beam per cycle into a
 // sorted list of sixteen. When all 64 beams are in, the indices move to the result
-// register and the list is cleared for the next slot.
+// register, with the low bits of the rank-0 power, and the list is cleared for the next slot.
 
 module gob_sorter (
   input              clk,
@@ -25,6 +25,7 @@
   output reg         sort_valid,
   output reg [2:0]   sort_slot,
   output reg [95:0]  sort_index,
+  output reg [21:0]  sort_power,
   input              sort_ready
 );
 
@@ -252,6 +253,7 @@
   always @(posedge result_clk) begin
     sort_slot <= slot;
     sort_index <= list_index;
+    sort_power <= list_power[21:0];
   end
 
 endmodule
diff -ruN a/rtl/orpiment_gob.v b/rtl/orpiment_gob.v
--- a/rtl/orpiment_gob.v
+++ b/rtl/orpiment_gob.v
@@ -339,6 +339,7 @@
 
   wire        sort_valid;
   wire [95:0] sort_index;
+  wire [21:0] sort_power;
   wire        sort_ready;
 
   gob_sorter u_sorter (
@@ -357,6 +358,7 @@
     .sort_valid      (sort_valid),
     .sort_slot       (),
     .sort_index      (sort_index),
+    .sort_power      (sort_power),
     .sort_ready      (sort_ready)
   );
 
@@ -372,6 +374,7 @@
     .gth_beams        (gth_beams),
     .sort_valid       (sort_valid),
     .sort_index       (sort_index),
+    .sort_power       (sort_power),
     .sort_ready       (sort_ready),
     .index_head_valid (index_head_valid),
     .index_head_group (index_head_group),
