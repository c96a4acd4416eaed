// Gather of the selected beams, beam stream and index stream
//
// Each rank has one slot per polarization, loaded through a LANES:1 multiplexer in the pass-2
// cycle that carries its beam. After the last cycle of a window all 32 slots move at once into
// the holding register, from which the eight beats go out through the output shift. Selections
// are taken from the sorter in group order together with the group's index beat, and wait in a
// second register until the previous group has passed the slots.

module gob_gather #(
  parameter LANES = 16
) (
  input                  clk,
  input                  reset,
  input                  test_enable,

  input                  gth_valid,
  input  [15:0]          gth_tag,
  input  [LANES*32-1:0]  gth_beams,

  input                  sort_valid,
  input  [95:0]          sort_index,
  output                 sort_ready,

  input                  index_head_valid,
  input  [4:0]           index_head_group,
  input                  index_head_empty,
  input                  index_head_last,
  output                 index_head_pop,

  output                 selection_taken,
  output                 slots_moved,
  output reg             holding_busy,

  output reg [127:0]     m_beam_tdata,
  output                 m_beam_tvalid,
  output reg             m_beam_tlast,
  input                  m_beam_tready,

  output [127:0]         m_index_tdata,
  output                 m_index_tvalid,
  output reg             m_index_tlast,
  input                  m_index_tready
);

  localparam [3:0] LAST_INDEX = (LANES == 16) ? 4'd7 : 4'd15;

  // Left shift with saturation, the shift given one-hot
  function [15:0] shift_saturate;
    input [15:0] value;
    input [3:0]  scale;
    reg   [15:0] limit;
    reg          over1;
    reg          over2;
    reg          over3;
    begin
      limit = value[15] ? 16'h8000 : 16'h7fff;
      over1 = value[14] ^ value[15];
      over2 = over1 | (value[13] ^ value[15]);
      over3 = over2 | (value[12] ^ value[15]);
      shift_saturate = ({16{scale[0]}} & value)
                     | ({16{scale[1]}} & (over1 ? limit : {value[14:0], 1'b0}))
                     | ({16{scale[2]}} & (over2 ? limit : {value[13:0], 2'b0}))
                     | ({16{scale[3]}} & (over3 ? limit : {value[12:0], 3'b0}));
    end
  endfunction

  wire pass2_beams = gth_valid & gth_tag[4];
  wire window_done = pass2_beams & (gth_tag[3:0] == LAST_INDEX);

  // Index beat and selection intake
  reg        index_valid;
  reg        index_data;
  reg        next_valid;
  reg        current_valid;
  reg [95:0] next_index;
  reg [95:0] current_index;

  assign sort_ready = index_head_valid & ~index_head_empty & ~next_valid & ~index_valid;

  wire take = sort_ready & sort_valid;
  wire empty_beat = index_head_valid & index_head_empty & ~index_valid;
  wire index_sent = index_valid & m_index_tready;

  assign index_head_pop = take | empty_beat;
  assign selection_taken = take;

  wire index_clk;

  gob_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_head_pop),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (index_clk)
  );

  reg [95:0] index_ranks;
  reg [4:0]  index_group;

  always @(posedge index_clk) begin
    index_ranks <= index_head_empty ? 96'd0 : sort_index;
    index_group <= index_head_group;
  end

  always @(posedge index_clk) begin
    if (reset) begin
      m_index_tlast <= 1'b0;
    end else begin
      m_index_tlast <= index_head_last;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      index_valid <= 1'b0;
      index_data <= 1'b0;
    end else if (index_head_pop) begin
      index_valid <= 1'b1;
      index_data <= take;
    end else if (index_sent) begin
      index_valid <= 1'b0;
    end
  end

  assign m_index_tdata = {26'd0, ~index_data, index_group, index_ranks};
  assign m_index_tvalid = index_valid & ~reset;

  // Selection registers
  wire current_done = window_done & gth_tag[6];
  wire current_load = next_valid & (~current_valid | current_done);

  always @(posedge clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      next_valid <= take | (next_valid & ~current_load);
      current_valid <= current_load | (current_valid & ~current_done);
    end
  end

  wire next_clk;
  wire current_clk;

  gob_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (take),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  gob_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always @(posedge next_clk) begin
    next_index <= sort_index;
  end

  always @(posedge current_clk) begin
    current_index <= next_index;
  end

  // Slots
  wire [1023:0] slots;

  genvar r;
  genvar q;

  generate
    for (r = 0; r < 16; r = r + 1) begin : g_rank
      wire [5:0] beam = current_index[6*r +: 6];
      wire [3:0] lane;
      wire [2:0] cycle_group;

      if (LANES == 16) begin : g_wide
        assign lane = {beam[5], beam[2:0]};
        assign cycle_group = {1'b0, beam[4:3]};
      end else begin : g_narrow
        assign lane = {1'b0, beam[2:0]};
        assign cycle_group = beam[5:3];
      end

      wire [31:0] picked = gth_beams[32*lane +: 32];
      wire        present = pass2_beams & (gth_tag[3:1] == cycle_group);

      for (q = 0; q < 2; q = q + 1) begin : g_polarization
        wire slot_clk;

        gob_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (present & (gth_tag[0] == q)),
          .reset       (reset),
          .test_enable (test_enable),
          .gated_clk   (slot_clk)
        );

        reg [31:0] slot_q;

        always @(posedge slot_clk) begin
          slot_q <= picked;
        end

        assign slots[512*q + 32*r +: 32] = slot_q;
      end
    end
  endgenerate

  // Subcarrier complete in the slots
  reg       slots_full;
  reg       slots_first;
  reg       slots_last;
  reg [1:0] slots_shift;

  wire move = slots_full & ~holding_busy;

  assign slots_moved = move;

  always @(posedge clk) begin
    if (reset) begin
      slots_full <= 1'b0;
    end else if (window_done) begin
      slots_full <= 1'b1;
    end else if (move) begin
      slots_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (window_done) begin
      slots_first <= gth_tag[5];
      slots_last <= gth_tag[6];
      slots_shift <= gth_tag[8:7];
    end
  end

  // Holding register
  wire holding_clk;

  gob_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (move),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  reg [1023:0] holding;
  reg          holding_first;
  reg          holding_last;
  reg [3:0]    holding_scale;

  always @(posedge holding_clk) begin
    holding <= slots;
    holding_first <= slots_first;
    holding_last <= slots_last;
    holding_scale <= 4'd1 << slots_shift;
  end

  // Beam output. A beat goes from the holding register into a staging register and from there
  // through the output shift to the output register, so the holding side moves on registered
  // state alone and m_beam_tready only drives the advance of the output register. A beat is
  // staged only when the staging register is free for certain, which gives at most two beats in
  // three cycles, more than the one beat in two that the stream needs.
  reg         beam_valid;
  reg         stage_valid;
  reg [7:0]   beat;
  reg [2:0]   index_ahead;
  reg         index_counted;

  wire group_start = holding_first & beat[0];
  wire send = holding_busy & (~stage_valid | ~beam_valid) & ~(group_start & (index_ahead == 3'd0));
  wire advance = ~beam_valid | m_beam_tready;

  always @(posedge clk) begin
    if (reset) begin
      holding_busy <= 1'b0;
      beat <= 8'd1;
      index_ahead <= 3'd0;
      index_counted <= 1'b0;
    end else begin
      if (move) begin
        holding_busy <= 1'b1;
      end else if (send & beat[7]) begin
        holding_busy <= 1'b0;
      end
      if (send) begin
        beat <= {beat[6:0], beat[7]};
      end
      index_ahead <= index_ahead + {2'd0, index_counted} - {2'd0, send & group_start};
      index_counted <= index_sent & index_data;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      beam_valid <= 1'b0;
    end else begin
      stage_valid <= send | (stage_valid & ~advance);
      beam_valid <= stage_valid | (beam_valid & ~m_beam_tready);
    end
  end

  // Beat selection
  reg [127:0] holding_beat;

  integer b;

  always @(*) begin
    holding_beat = 128'd0;
    for (b = 0; b < 8; b = b + 1) begin
      holding_beat = holding_beat | (holding[128*b +: 128] & {128{beat[b]}});
    end
  end

  wire stage_clk;

  gob_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (send),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  reg [127:0] stage_data;
  reg [3:0]   stage_scale;
  reg         stage_last;

  always @(posedge stage_clk) begin
    stage_data <= holding_beat;
    stage_scale <= holding_scale;
    stage_last <= holding_last & beat[7];
  end

  // Output shift and output register
  wire [127:0] shifted_beat;

  genvar v;

  generate
    for (v = 0; v < 8; v = v + 1) begin : g_value
      assign shifted_beat[16*v +: 16] = shift_saturate(stage_data[16*v +: 16], stage_scale);
    end
  endgenerate

  wire output_clk;

  gob_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    if (advance) begin
      m_beam_tdata <= shifted_beat;
    end
  end

  always @(posedge output_clk) begin
    if (reset) begin
      m_beam_tlast <= 1'b0;
    end else if (advance) begin
      m_beam_tlast <= stage_last;
    end
  end

  assign m_beam_tvalid = beam_valid & ~reset;

endmodule
