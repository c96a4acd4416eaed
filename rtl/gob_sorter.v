// Streaming top-16 selection over the 64 beam sums of a group slot.
// Finished slots wait in a small queue in the order their group ended. For each one we
// read the eight words of the slot through the accumulator's idle read cycles, one kx
// (eight beams) at a time, into a staging register that feeds one beam per cycle into a
// sorted list of sixteen. When all 64 beams are in, the indices move to the result
// register and the list is cleared for the next slot.

module gob_sorter (
  input              clk,
  input              reset,
  input              test_enable,

  input              group_done,
  input      [2:0]   group_done_slot,

  output reg         sort_rd_req,
  output     [5:0]   sort_rd_addr,
  input              sort_rd_grant,
  input              sort_rd_valid,
  input      [255:0] sort_rd_data,

  output reg         slot_free,
  output reg [2:0]   slot_free_slot,

  output reg         sort_valid,
  output reg [2:0]   sort_slot,
  output reg [95:0]  sort_index,
  input              sort_ready
);

  // queue of finished slots
  reg [2:0] queue [0:7];
  reg [2:0] queue_write;
  reg [2:0] queue_read;
  reg [3:0] queue_count;

  wire queue_pop;
  wire queue_clk;

  gob_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (group_done),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always @(posedge queue_clk) begin
    if (group_done) begin
      queue[queue_write] <= group_done_slot;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      if (group_done) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'd0, group_done} - {3'd0, queue_pop};
    end
  end

  // slot reads
  reg       active;
  reg [2:0] slot;
  reg [3:0] reads_done;
  reg       read_in_flight;
  reg [3:0] staged;

  wire read_taken = sort_rd_req & sort_rd_grant;
  wire last_read = (reads_done == 4'd7);
  wire reads_finished = reads_done[3];
  wire list_complete = active & reads_finished & ~read_in_flight & ~sort_rd_valid & (staged == 4'd0);
  wire finish = list_complete & ~sort_valid;

  assign queue_pop = ~active & (queue_count != 4'd0);
  assign sort_rd_addr = {slot, reads_done[2:0]};

  // A read is asked for once the staging register will be empty when its data arrives,
  // two cycles after the grant.
  always @(*) begin
    sort_rd_req = active & ~reads_finished & ~read_in_flight & ~sort_rd_valid & (staged <= 4'd3);
  end

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      reads_done <= 4'd0;
      read_in_flight <= 1'b0;
    end else begin
      if (queue_pop) begin
        active <= 1'b1;
        reads_done <= 4'd0;
      end else if (finish) begin
        active <= 1'b0;
      end else if (read_taken) begin
        reads_done <= reads_done + 4'd1;
      end
      read_in_flight <= read_taken;
    end
  end

  always @(posedge clk) begin
    if (queue_pop) begin
      slot <= queue[queue_read];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= read_taken & last_read;
    end
  end

  always @(posedge clk) begin
    if (read_taken & last_read) begin
      slot_free_slot <= slot;
    end
  end

  // staging register, shifted down one beam per cycle
  reg [2:0] staged_kx;
  reg [2:0] staged_ky;

  wire inserting = (staged != 4'd0);

  always @(posedge clk) begin
    if (reset) begin
      staged <= 4'd0;
    end else if (sort_rd_valid) begin
      staged <= 4'd8;
    end else if (inserting) begin
      staged <= staged - 4'd1;
    end
  end

  // The grant of this read has already advanced reads_done.
  always @(posedge clk) begin
    if (sort_rd_valid) begin
      staged_kx <= reads_done[2:0] - 3'd1;
      staged_ky <= 3'd0;
    end else if (inserting) begin
      staged_ky <= staged_ky + 3'd1;
    end
  end

  wire staging_clk;

  gob_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (sort_rd_valid | inserting),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (staging_clk)
  );

  reg [255:0] staging;

  always @(posedge staging_clk) begin
    if (sort_rd_valid) begin
      staging <= sort_rd_data;
    end else begin
      staging <= {32'd0, staging[255:32]};
    end
  end

  // compare and insert
  wire [31:0] new_power = staging[31:0];
  wire [5:0]  new_index = {staged_kx, staged_ky};
  wire [37:0] new_key = {new_power, ~new_index};

  wire [511:0] list_power;
  wire [95:0]  list_index;
  wire [15:0]  above;
  wire [15:0]  above_previous = {above[14:0], 1'b0};
  wire [511:0] previous_power = {list_power[479:0], 32'd0};
  wire [95:0]  previous_index = {list_index[89:0], 6'd0};

  genvar entry;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_compare
      assign above[entry] = new_key > {list_power[32*entry +: 32], ~list_index[6*entry +: 6]};
    end
  endgenerate

  wire list_clk;

  gob_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (inserting | finish),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (list_clk)
  );

  // An empty entry holds power 0 and index 63, the smallest possible key. Every slot
  // has 63 larger keys, so these entries are always pushed out by the end of a sort.
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      reg [31:0] power_q;
      reg [5:0]  index_q;

      always @(posedge list_clk) begin
        if (reset | finish) begin
          power_q <= 32'd0;
          index_q <= 6'd63;
        end else if (above_previous[entry]) begin
          power_q <= previous_power[32*entry +: 32];
          index_q <= previous_index[6*entry +: 6];
        end else if (above[entry]) begin
          power_q <= new_power;
          index_q <= new_index;
        end
      end

      assign list_power[32*entry +: 32] = power_q;
      assign list_index[6*entry +: 6] = index_q;
    end
  endgenerate

  // result register
  always @(posedge clk) begin
    if (reset) begin
      sort_valid <= 1'b0;
    end else if (finish) begin
      sort_valid <= 1'b1;
    end else if (sort_ready) begin
      sort_valid <= 1'b0;
    end
  end

  wire result_clk;

  gob_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    sort_slot <= slot;
    sort_index <= list_index;
  end

endmodule
