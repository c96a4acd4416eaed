// gob_scheduler reads slot_free_slot only together with slot_free, so this view shows it only while slot_free is set

module gob_sorter_slot_view (
  input          clk,
  input          reset,
  input          test_enable,
  input          group_done,
  input  [2:0]   group_done_slot,
  output         sort_rd_req,
  output [5:0]   sort_rd_addr,
  input          sort_rd_grant,
  input          sort_rd_valid,
  input  [255:0] sort_rd_data,
  output         slot_free,
  output [2:0]   slot_free_slot,
  output         sort_valid,
  output [2:0]   sort_slot,
  output [95:0]  sort_index,
  input          sort_ready
);

  wire [2:0] sorter_free_slot;

  gob_sorter u_sorter (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .group_done      (group_done),
    .group_done_slot (group_done_slot),
    .sort_rd_req     (sort_rd_req),
    .sort_rd_addr    (sort_rd_addr),
    .sort_rd_grant   (sort_rd_grant),
    .sort_rd_valid   (sort_rd_valid),
    .sort_rd_data    (sort_rd_data),
    .slot_free       (slot_free),
    .slot_free_slot  (sorter_free_slot),
    .sort_valid      (sort_valid),
    .sort_slot       (sort_slot),
    .sort_index      (sort_index),
    .sort_ready      (sort_ready)
  );

  assign slot_free_slot = slot_free ? sorter_free_slot : 3'd0;

endmodule
