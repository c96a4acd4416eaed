// Orpiment-GOB top level: grid-of-beams transform and beam selector

module orpiment_gob #(
  parameter LANES = 16
) (
  input          clk,
  input          rst_n,
  input          pclk,
  input          presetn,
  input  [127:0] s_iq_tdata,
  input          s_iq_tvalid,
  output         s_iq_tready,
  input          s_iq_tlast,
  input          s_iq_tuser,
  output [127:0] m_beam_tdata,
  output         m_beam_tvalid,
  input          m_beam_tready,
  output         m_beam_tlast,
  output [127:0] m_index_tdata,
  output         m_index_tvalid,
  input          m_index_tready,
  output         m_index_tlast,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [11:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  output [31:0]  apb_prdata,
  output         apb_pready,
  output         apb_pslverr,
  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // Resets
  wire core_reset;
  wire apb_reset;

  gob_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  gob_reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  // Registers and crossings
  wire        apply_request;
  wire [31:0] hold_group_enable;
  wire [1:0]  hold_output_shift;
  wire        apply_acknowledge;
  wire        status_request;
  wire [4:0]  status_flags;
  wire        status_acknowledge;

  gob_apb_regs u_apb_regs (
    .pclk               (pclk),
    .reset              (apb_reset),
    .test_enable        (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apply_request      (apply_request),
    .hold_group_enable  (hold_group_enable),
    .hold_output_shift  (hold_output_shift),
    .apply_acknowledge  (apply_acknowledge),
    .status_request     (status_request),
    .status_flags       (status_flags),
    .status_acknowledge (status_acknowledge)
  );

  wire [31:0] cfg_group_enable;
  wire [1:0]  cfg_output_shift;
  wire        event_tuser_in_symbol;
  wire        event_early_tlast;
  wire        event_group_overflow;
  wire        event_no_tuser;

  gob_config_sync u_config_sync (
    .clk                   (clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .apply_request         (apply_request),
    .hold_group_enable     (hold_group_enable),
    .hold_output_shift     (hold_output_shift),
    .apply_acknowledge     (apply_acknowledge),
    .status_request        (status_request),
    .status_flags          (status_flags),
    .status_acknowledge    (status_acknowledge),
    .event_tuser_in_symbol (event_tuser_in_symbol),
    .event_early_tlast     (event_early_tlast),
    .event_group_overflow  (event_group_overflow),
    .event_no_tuser        (event_no_tuser),
    .cfg_group_enable      (cfg_group_enable),
    .cfg_output_shift      (cfg_output_shift)
  );

  // Input and buffer A
  wire          win_valid;
  wire [15:0]   win_tag;
  wire          a_fill_wait;
  wire          a_pol0_busy;
  wire          a_pol1_busy;
  wire          b_fill_wait;
  wire          a_grant;
  wire          ring_room;
  wire          descriptor_room;
  wire [1023:0] buf_a;
  wire          a_full;
  wire          a_first;
  wire          a_last;
  wire          a_group_start;
  wire          beat_pending;
  wire          ring_write;
  wire [2:0]    ring_beat;
  wire [127:0]  ring_data;
  wire          ring_advance;
  wire          close_valid;
  wire [4:0]    close_group;
  wire          close_empty;
  wire          close_last;
  wire [5:0]    close_count;
  wire [1:0]    close_shift;

  gob_iq_input u_iq_input (
    .clk                   (clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .s_iq_tdata            (s_iq_tdata),
    .s_iq_tvalid           (s_iq_tvalid),
    .s_iq_tready           (s_iq_tready),
    .s_iq_tlast            (s_iq_tlast),
    .s_iq_tuser            (s_iq_tuser),
    .cfg_group_enable      (cfg_group_enable),
    .cfg_output_shift      (cfg_output_shift),
    .a_fill_wait           (a_fill_wait),
    .a_pol0_busy           (a_pol0_busy),
    .a_pol1_busy           (a_pol1_busy),
    .a_grant               (a_grant),
    .ring_room             (ring_room),
    .descriptor_room       (descriptor_room),
    .buf_a                 (buf_a),
    .a_full                (a_full),
    .a_first               (a_first),
    .a_last                (a_last),
    .a_group_start         (a_group_start),
    .beat_pending          (beat_pending),
    .ring_write            (ring_write),
    .ring_beat             (ring_beat),
    .ring_data             (ring_data),
    .ring_advance          (ring_advance),
    .close_valid           (close_valid),
    .close_group           (close_group),
    .close_empty           (close_empty),
    .close_last            (close_last),
    .close_count           (close_count),
    .close_shift           (close_shift),
    .event_tuser_in_symbol (event_tuser_in_symbol),
    .event_early_tlast     (event_early_tlast),
    .event_group_overflow  (event_group_overflow),
    .event_no_tuser        (event_no_tuser)
  );

  // Ring and buffer B
  wire          b_grant;
  wire          b_full;
  wire [1023:0] buf_b;

  gob_ring u_ring (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .ring_write   (ring_write),
    .ring_beat    (ring_beat),
    .ring_data    (ring_data),
    .ring_advance (ring_advance),
    .beat_pending (beat_pending),
    .b_fill_wait  (b_fill_wait),
    .b_grant      (b_grant),
    .b_full       (b_full),
    .ring_room    (ring_room),
    .buf_b        (buf_b)
  );

  // Scheduler
  wire       index_head_valid;
  wire [4:0] index_head_group;
  wire       index_head_empty;
  wire       index_head_last;
  wire       index_head_pop;
  wire       selection_taken;
  wire       slots_moved;
  wire       holding_busy;
  wire       slot_free;
  wire [2:0] slot_free_slot;

  gob_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .a_full           (a_full),
    .a_first          (a_first),
    .a_last           (a_last),
    .a_group_start    (a_group_start),
    .a_grant          (a_grant),
    .b_full           (b_full),
    .b_grant          (b_grant),
    .close_valid      (close_valid),
    .close_group      (close_group),
    .close_empty      (close_empty),
    .close_last       (close_last),
    .close_count      (close_count),
    .close_shift      (close_shift),
    .descriptor_room  (descriptor_room),
    .index_head_valid (index_head_valid),
    .index_head_group (index_head_group),
    .index_head_empty (index_head_empty),
    .index_head_last  (index_head_last),
    .index_head_pop   (index_head_pop),
    .selection_taken  (selection_taken),
    .slots_moved      (slots_moved),
    .holding_busy     (holding_busy),
    .slot_free        (slot_free),
    .slot_free_slot   (slot_free_slot),
    .win_valid        (win_valid),
    .win_tag          (win_tag),
    .a_fill_wait      (a_fill_wait),
    .a_pol0_busy      (a_pol0_busy),
    .a_pol1_busy      (a_pol1_busy),
    .b_fill_wait      (b_fill_wait)
  );

  // Transform
  wire                       row_valid;
  wire [15:0]                row_tag;
  wire [(LANES/8)*4*32-1:0]  row_data;

  gob_row_stage #(
    .LANES (LANES)
  ) u_row_stage (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .win_valid   (win_valid),
    .win_tag     (win_tag),
    .buf_a       (buf_a),
    .buf_b       (buf_b),
    .row_valid   (row_valid),
    .row_tag     (row_tag),
    .row_data    (row_data)
  );

  wire                 pwr_valid;
  wire [15:0]          pwr_tag;
  wire [LANES*32-1:0]  pwr_beams;
  wire                 gth_valid;
  wire [15:0]          gth_tag;
  wire [LANES*32-1:0]  gth_beams;

  gob_column_stage #(
    .LANES (LANES)
  ) u_column_stage (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .row_valid   (row_valid),
    .row_tag     (row_tag),
    .row_data    (row_data),
    .pwr_valid   (pwr_valid),
    .pwr_tag     (pwr_tag),
    .pwr_beams   (pwr_beams),
    .gth_valid   (gth_valid),
    .gth_tag     (gth_tag),
    .gth_beams   (gth_beams)
  );

  // Power, accumulation and selection
  wire                 acc_valid;
  wire [15:0]          acc_tag;
  wire [LANES*17-1:0]  acc_power;

  gob_power #(
    .LANES (LANES)
  ) u_power (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .pwr_valid   (pwr_valid),
    .pwr_tag     (pwr_tag),
    .pwr_beams   (pwr_beams),
    .acc_valid   (acc_valid),
    .acc_tag     (acc_tag),
    .acc_power   (acc_power)
  );

  wire         group_done;
  wire [2:0]   group_done_slot;
  wire         sort_rd_req;
  wire [5:0]   sort_rd_addr;
  wire         sort_rd_grant;
  wire         sort_rd_valid;
  wire [255:0] sort_rd_data;

  gob_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .acc_valid       (acc_valid),
    .acc_tag         (acc_tag),
    .acc_power       (acc_power),
    .group_done      (group_done),
    .group_done_slot (group_done_slot),
    .sort_rd_req     (sort_rd_req),
    .sort_rd_addr    (sort_rd_addr),
    .sort_rd_grant   (sort_rd_grant),
    .sort_rd_valid   (sort_rd_valid),
    .sort_rd_data    (sort_rd_data)
  );

  wire        sort_valid;
  wire [95:0] sort_index;
  wire        sort_ready;

  gob_sorter u_sorter (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .group_done      (group_done),
    .group_done_slot (group_done_slot),
    .sort_rd_req     (sort_rd_req),
    .sort_rd_addr    (sort_rd_addr),
    .sort_rd_grant   (sort_rd_grant),
    .sort_rd_valid   (sort_rd_valid),
    .sort_rd_data    (sort_rd_data),
    .slot_free       (slot_free),
    .slot_free_slot  (slot_free_slot),
    .sort_valid      (sort_valid),
    .sort_slot       (),
    .sort_index      (sort_index),
    .sort_ready      (sort_ready)
  );

  // Gather and output streams
  gob_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .gth_valid        (gth_valid),
    .gth_tag          (gth_tag),
    .gth_beams        (gth_beams),
    .sort_valid       (sort_valid),
    .sort_index       (sort_index),
    .sort_ready       (sort_ready),
    .index_head_valid (index_head_valid),
    .index_head_group (index_head_group),
    .index_head_empty (index_head_empty),
    .index_head_last  (index_head_last),
    .index_head_pop   (index_head_pop),
    .selection_taken  (selection_taken),
    .slots_moved      (slots_moved),
    .holding_busy     (holding_busy),
    .m_beam_tdata     (m_beam_tdata),
    .m_beam_tvalid    (m_beam_tvalid),
    .m_beam_tlast     (m_beam_tlast),
    .m_beam_tready    (m_beam_tready),
    .m_index_tdata    (m_index_tdata),
    .m_index_tvalid   (m_index_tvalid),
    .m_index_tlast    (m_index_tlast),
    .m_index_tready   (m_index_tready)
  );

endmodule
