// Input stream slave, symbol and group tracking, and buffer A
//
// Each accepted beat lands in the beat register and is written from there into buffer A, at the
// slot of its position in the subcarrier, and into the ring. s_iq_tready is a register that
// predicts whether a beat taken in the next cycle will find its slot free, so an accepted beat
// never waits, except a s_iq_tuser beat inside a symbol, which stays in the beat register until
// the open group is closed. A group that malformed input closes after its last subcarrier has
// already gone through pass 1 gets one more pass-1 window over a zeroed buffer A, which adds
// nothing to its sums and carries the group's last flag to the accumulator.

module gob_iq_input (
  input           clk,
  input           reset,
  input           test_enable,

  input  [127:0]  s_iq_tdata,
  input           s_iq_tvalid,
  output          s_iq_tready,
  input           s_iq_tlast,
  input           s_iq_tuser,

  input  [31:0]   cfg_group_enable,
  input  [1:0]    cfg_output_shift,

  input           a_fill_wait,
  input           a_pol0_busy,
  input           a_pol1_busy,
  input           a_grant,
  input           ring_room,
  input           descriptor_room,

  output [1023:0] buf_a,
  output reg      a_full,
  output reg      a_first,
  output reg      a_last,
  output          a_group_start,

  output          beat_pending,
  output          ring_write,
  output [2:0]    ring_beat,
  output [127:0]  ring_data,
  output          ring_advance,

  output          close_valid,
  output [4:0]    close_group,
  output          close_empty,
  output          close_last,
  output [5:0]    close_count,
  output [1:0]    close_shift,

  output          event_tuser_in_symbol,
  output          event_early_tlast,
  output          event_group_overflow,
  output          event_no_tuser
);

  // Buffer A against the pass-1 window that reads it
  wire a_locked = a_full | a_fill_wait;
  wire a_open_now = ~a_full & ~a_pol0_busy;
  wire a_clear_ok = ~a_full & ~a_pol1_busy;

  // Port
  reg  ready_q;
  wire accept = s_iq_tvalid & ready_q & ~reset;

  assign s_iq_tready = ready_q & ~reset;

  // Beat register. Its clock gate takes s_iq_tvalid straight from the port, so that an idle
  // stream stops the register's clock. The enable still has about half the cycle after the
  // input delay.
  wire beat_clk;

  gob_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ready_q & s_iq_tvalid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  reg [127:0] beat_data;
  reg         beat_tuser;
  reg         beat_tlast;

  always @(posedge beat_clk) begin
    beat_data <= s_iq_tdata;
    beat_tuser <= s_iq_tuser;
    beat_tlast <= s_iq_tlast;
  end

  reg beat_valid;
  reg beat_hold;
  reg flush_pending;

  // A held beat is parsed in the cycle after its release, when polarization 0 of buffer A is
  // free for it.
  wire release_hold = beat_hold & ~flush_pending & a_open_now;
  wire go = beat_valid & ~beat_hold;

  // Symbol and group state
  reg        in_symbol;
  reg [2:0]  position;
  reg [5:0]  group;
  reg [5:0]  count;
  reg        group_on;
  reg [30:0] later_enables;
  reg [1:0]  shift;

  // Beat parsing
  wire start = go & beat_tuser & ~in_symbol;
  wire inner_tuser = go & beat_tuser & in_symbol;
  wire stray = go & ~beat_tuser & ~in_symbol;
  wire body = go & ~beat_tuser & in_symbol;
  wire taken = start | body;

  wire [2:0] slot_position = start ? 3'd0 : position;
  wire [5:0] group_now = start ? 6'd0 : group;
  wire [5:0] count_now = start ? 6'd0 : count;
  wire       enabled_now = start ? cfg_group_enable[0] : group_on;
  wire       overflow = group_now[5];
  wire       keep = taken & enabled_now & ~overflow;

  wire early_end = taken & beat_tlast & (slot_position != 3'd7);
  wire complete = taken & (slot_position == 3'd7);
  wire complete_kept = complete & keep;
  wire symbol_end = early_end | (complete & beat_tlast);
  wire count_close = complete & ~beat_tlast & ~overflow & (count_now == 6'd47);

  // Group close
  wire [5:0] closed_count = (complete & ~overflow) ? count_now + 6'd1 : count_now;

  assign close_valid = inner_tuser | symbol_end | (count_close & enabled_now);
  assign close_group = group_now[4:0];
  assign close_empty = ~enabled_now | overflow | (closed_count == 6'd0);
  assign close_last = ~count_close;
  assign close_count = closed_count;
  assign close_shift = shift;

  wire needs_flush = (inner_tuser | early_end) & ~close_empty;

  // Events
  assign event_tuser_in_symbol = inner_tuser;
  assign event_early_tlast = early_end;
  assign event_group_overflow = body & overflow;
  assign event_no_tuser = stray;

  // Next state
  wire       in_symbol_next = (inner_tuser | symbol_end) ? 1'b0 : (start | in_symbol);
  wire [2:0] position_next = (inner_tuser | symbol_end | complete) ? 3'd0 : (taken ? slot_position + 3'd1 : position);
  wire       clear_now = flush_pending & a_clear_ok;
  wire       flush_next = needs_flush | (flush_pending & ~clear_now);
  wire       hold_next = inner_tuser | (beat_hold & ~release_hold);

  always @(posedge clk) begin
    if (reset) begin
      in_symbol <= 1'b0;
      position <= 3'd0;
      group <= 6'd0;
      count <= 6'd0;
      group_on <= 1'b0;
    end else begin
      in_symbol <= in_symbol_next;
      position <= position_next;
      if (start) begin
        group <= 6'd0;
        count <= 6'd0;
        group_on <= cfg_group_enable[0];
      end else if (count_close) begin
        group <= group + 6'd1;
        count <= 6'd0;
        group_on <= later_enables[0];
      end else if (complete & ~overflow) begin
        count <= count + 6'd1;
      end
    end
  end

  // Symbol configuration, taken at the symbol start
  wire config_clk;

  gob_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start | count_close),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    if (start) begin
      later_enables <= cfg_group_enable[31:1];
      shift <= cfg_output_shift;
    end else begin
      later_enables <= {1'b0, later_enables[30:1]};
    end
  end

  // Flow control
  wire boundary = accept & ((position_next == 3'd7) | s_iq_tuser | s_iq_tlast);
  wire room = ring_room & descriptor_room;
  wire ready_next = room & ~a_locked & ~complete_kept & ~hold_next & ~needs_flush & ~flush_pending & ~boundary;

  always @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
      beat_valid <= 1'b0;
      beat_hold <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      ready_q <= ready_next;
      beat_valid <= accept | (beat_valid & (beat_hold | inner_tuser));
      beat_hold <= hold_next;
      flush_pending <= flush_next;
    end
  end

  // Buffer A flags
  always @(posedge clk) begin
    if (reset) begin
      a_full <= 1'b0;
    end else if (complete_kept | clear_now) begin
      a_full <= 1'b1;
    end else if (a_grant) begin
      a_full <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (clear_now) begin
      a_first <= 1'b0;
      a_last <= 1'b1;
    end else if (complete_kept) begin
      a_first <= (count_now == 6'd0);
      a_last <= (count_now == 6'd47) | beat_tlast;
    end
  end

  assign a_group_start = complete_kept & (count_now == 6'd0);

  // Buffer A
  wire [127:0] slot_data = beat_data & {128{~clear_now}};

  genvar b;

  generate
    for (b = 0; b < 8; b = b + 1) begin : g_slot
      wire slot_clk;

      gob_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((keep & (slot_position == b)) | clear_now),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      reg [127:0] slot_q;

      always @(posedge slot_clk) begin
        slot_q <= slot_data;
      end

      assign buf_a[128*b +: 128] = slot_q;
    end
  endgenerate

  // Ring write
  assign beat_pending = beat_valid;
  assign ring_write = keep;
  assign ring_beat = slot_position;
  assign ring_data = beat_data;
  assign ring_advance = complete_kept;

endmodule
