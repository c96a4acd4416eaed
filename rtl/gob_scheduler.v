// Transform windows, accumulator slots and group descriptors
//
// At the last cycle of a window (or while none runs) the next window goes to pass 1 when buffer A
// holds a subcarrier, and to pass 2 when buffer B does, the gather can take the result and the
// group's selection is known, taking turns when both are ready. Each group that ends is written
// to a small descriptor queue, which the index stream and pass 2 read through pointers of their
// own. Slots are handed out in turn as groups start and stay busy until the sorter has read them.

module gob_scheduler #(
  parameter LANES = 16
) (
  input             clk,
  input             reset,
  input             test_enable,

  input             a_full,
  input             a_first,
  input             a_last,
  input             a_group_start,
  output            a_grant,

  input             b_full,
  output            b_grant,

  input             close_valid,
  input      [4:0]  close_group,
  input             close_empty,
  input             close_last,
  input      [5:0]  close_count,
  input      [1:0]  close_shift,
  output reg        descriptor_room,

  output            index_head_valid,
  output     [4:0]  index_head_group,
  output            index_head_empty,
  output            index_head_last,
  input             index_head_pop,

  input             selection_taken,
  input             slots_moved,
  input             holding_busy,

  input             slot_free,
  input      [2:0]  slot_free_slot,

  output            win_valid,
  output     [15:0] win_tag,
  output reg        a_fill_wait,
  output reg        a_pol0_busy,
  output reg        a_pol1_busy,
  output reg        b_fill_wait
);

  localparam [3:0] LAST_INDEX = (LANES == 16) ? 4'd7 : 4'd15;
  localparam [3:0] TAKE_START = LAST_INDEX - 4'd3;
  localparam [3:0] FILL_START = LAST_INDEX - 4'd4;
  localparam DEPTH = 8;
  localparam [5:0] CATCH_UP_WAIT = 6'd48;
  localparam [3:0] ROOM_LIMIT = DEPTH - 3;

  // Descriptor queue, entry {group, empty, last, count, shift}
  reg  [3:0] write_pointer;
  reg  [3:0] index_pointer;
  reg  [3:0] pass_pointer;
  wire [14:0] close_entry = {close_group, close_empty, close_last, close_count, close_shift};
  wire [15*DEPTH-1:0] entries;

  genvar e;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire entry_clk;

      gob_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (close_valid & (write_pointer[2:0] == e)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      reg [14:0] entry_q;

      always @(posedge entry_clk) begin
        entry_q <= close_entry;
      end

      assign entries[15*e +: 15] = entry_q;
    end
  endgenerate

  wire [6:0] index_entry = entries[15*index_pointer[2:0] + 8 +: 7];
  wire [7:0] pass_entry = entries[15*pass_pointer[2:0] +: 8];

  assign index_head_valid = (index_pointer != write_pointer);
  assign index_head_group = index_entry[6:2];
  assign index_head_empty = index_entry[1];
  assign index_head_last = index_entry[0];

  wire       pass_valid = (pass_pointer != write_pointer);
  wire       pass_empty = entries[15*pass_pointer[2:0] + 9];
  wire [5:0] pass_count = pass_entry[7:2];
  wire [1:0] pass_shift = pass_entry[1:0];
  wire       pass_skip = pass_valid & pass_empty;

  wire [3:0] index_used = write_pointer - index_pointer;
  wire [3:0] pass_used = write_pointer - pass_pointer;

  // Slots
  reg  [7:0] busy;
  reg  [2:0] slot_counter;
  reg  [2:0] a_slot;

  // Pass-2 group in progress
  reg        group_active;
  reg  [5:0] remaining;
  reg  [1:0] group_shift;
  reg  [1:0] credits;
  reg  [1:0] pending_moves;
  reg  [5:0] catch_up;

  // Arbitration
  reg        window_valid;
  reg  [3:0] window_index;
  reg [11:0] window_fields;
  reg        last_pass;

  wire window_ending = ~window_valid | (window_index == LAST_INDEX);
  wire pass1_ready = a_full & ~(a_first & busy[a_slot]);
  wire gather_ready = (pending_moves == 2'd0) | ((pending_moves == 2'd1) & ~holding_busy);
  wire head_ready = pass_valid & ~pass_empty & (credits != 2'd0) & (catch_up == 6'd0);
  wire pass2_ready = b_full & gather_ready & (group_active | head_ready);

  assign a_grant = window_ending & pass1_ready & (~pass2_ready | last_pass);
  assign b_grant = window_ending & pass2_ready & ~a_grant;

  // Pass-2 tag fields
  wire       pass2_first = ~group_active;
  wire [5:0] pass2_count = group_active ? remaining : pass_count;
  wire       pass2_last = (pass2_count == 6'd1);
  wire [1:0] pass2_shift = group_active ? group_shift : pass_shift;

  wire [11:0] pass1_fields = {6'd0, a_last, a_first, a_slot, 1'b0};
  wire [11:0] pass2_fields = {7'd0, pass2_shift, pass2_last, pass2_first, 1'b1};

  always @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_index <= 4'd0;
      last_pass <= 1'b0;
    end else if (a_grant | b_grant) begin
      window_valid <= 1'b1;
      window_index <= 4'd0;
      last_pass <= b_grant;
    end else if (window_ending) begin
      window_valid <= 1'b0;
    end else begin
      window_index <= window_index + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      window_fields <= 12'd0;
    end else if (a_grant) begin
      window_fields <= pass1_fields;
    end else if (b_grant) begin
      window_fields <= pass2_fields;
    end
  end

  assign win_valid = window_valid;
  assign win_tag = {window_fields, window_index};

  // Buffer flags for the next cycle. Polarization 0 of a buffer is read for the last time in
  // window cycle LAST_INDEX-1 and polarization 1 in LAST_INDEX. A beat accepted in cycle
  // TAKE_START+1 reaches buffer A at the end of cycle TAKE_START+2, and a ring read decided in
  // cycle FILL_START reaches buffer B at the end of cycle FILL_START+3.
  wire       next_valid = a_grant | b_grant | (window_valid & ~window_ending);
  wire       next_pass = a_grant ? 1'b0 : (b_grant | window_fields[0]);
  wire [3:0] next_index = (a_grant | b_grant) ? 4'd0 : window_index + 4'd1;
  wire       next_a = next_valid & ~next_pass;
  wire       next_b = next_valid & next_pass;

  always @(posedge clk) begin
    if (reset) begin
      a_fill_wait <= 1'b0;
      a_pol0_busy <= 1'b0;
      a_pol1_busy <= 1'b0;
      b_fill_wait <= 1'b0;
    end else begin
      a_fill_wait <= next_a & (next_index < TAKE_START);
      a_pol0_busy <= next_a & (next_index < LAST_INDEX - 4'd1);
      a_pol1_busy <= next_a & (next_index < LAST_INDEX);
      b_fill_wait <= next_b & (next_index < FILL_START);
    end
  end

  // Slot allocation and busy flags
  always @(posedge clk) begin
    if (reset) begin
      slot_counter <= 3'd0;
      a_slot <= 3'd0;
    end else if (a_group_start) begin
      slot_counter <= slot_counter + 3'd1;
      a_slot <= slot_counter;
    end
  end

  genvar s;

  generate
    for (s = 0; s < 8; s = s + 1) begin : g_busy
      always @(posedge clk) begin
        if (reset) begin
          busy[s] <= 1'b0;
        end else if (a_grant & a_first & (a_slot == s)) begin
          busy[s] <= 1'b1;
        end else if (slot_free & (slot_free_slot == s)) begin
          busy[s] <= 1'b0;
        end
      end
    end
  endgenerate

  // Pass-2 group, selection credits and slots waiting to move
  always @(posedge clk) begin
    if (reset) begin
      group_active <= 1'b0;
      remaining <= 6'd0;
      group_shift <= 2'd0;
    end else if (b_grant) begin
      group_active <= ~pass2_last;
      remaining <= pass2_count - 6'd1;
      group_shift <= pass2_shift;
    end
  end

  wire credit_used = b_grant & pass2_first;

  // Pass 2 that has caught up with the sorter waits CATCH_UP_WAIT cycles more after the
  // selection arrives. The sort takes longer at full rate than while pass 1 runs alone, so
  // without this the lag set up at the first group is a few cycles short, and pass 2 would
  // wait at every group start from then on.
  wire starved = b_full & ~group_active & pass_valid & ~pass_empty & (credits == 2'd0);

  always @(posedge clk) begin
    if (reset) begin
      catch_up <= 6'd0;
    end else if (selection_taken & starved) begin
      catch_up <= CATCH_UP_WAIT;
    end else if (catch_up != 6'd0) begin
      catch_up <= catch_up - 6'd1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      credits <= 2'd0;
      pending_moves <= 2'd0;
    end else begin
      credits <= credits + {1'b0, selection_taken} - {1'b0, credit_used};
      pending_moves <= pending_moves + {1'b0, b_grant} - {1'b0, slots_moved};
    end
  end

  // Queue pointers
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      index_pointer <= 4'd0;
      pass_pointer <= 4'd0;
      descriptor_room <= 1'b1;
    end else begin
      if (close_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (index_head_pop) begin
        index_pointer <= index_pointer + 4'd1;
      end
      if (pass_skip | credit_used) begin
        pass_pointer <= pass_pointer + 4'd1;
      end
      descriptor_room <= (index_used <= ROOM_LIMIT) & (pass_used <= ROOM_LIMIT);
    end
  end

endmodule
