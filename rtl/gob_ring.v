// Ring of 128 subcarriers and buffer B
//
// Beat b of ring subcarrier s is written to macro b[1:0] at address 2s + b[2], one cycle after
// the beat register, so a subcarrier writes each macro twice. Pass 2 reads a subcarrier back in
// two cycles, polarization 0 and then 1, each a read of all four macros. Writes cannot wait, so
// a read goes only in a cycle with no write, and its half of buffer B is loaded three cycles
// after the read is decided, once the pass-2 window before it has finished with that half.

module gob_ring (
  input           clk,
  input           reset,
  input           test_enable,

  input           ring_write,
  input  [2:0]    ring_beat,
  input  [127:0]  ring_data,
  input           ring_advance,

  input           beat_pending,
  input           b_fill_wait,
  input           b_grant,

  output reg      b_full,
  output reg      ring_room,
  output [1023:0] buf_b
);

  // Pointers, one wrap bit above the 128 subcarriers
  reg  [7:0] write_pointer;
  reg  [7:0] read_pointer;
  wire [7:0] occupancy = write_pointer - read_pointer;

  // Buffer B fill. A read waits for a cycle in which the beat register is empty, because a
  // beat there is written to a macro in the next cycle.
  reg  fill_busy;
  reg  second_pending;
  wire fill_start = ~fill_busy & ~b_full & ~b_fill_wait & (occupancy != 8'd0) & ~beat_pending;
  wire second_read = second_pending & ~beat_pending;
  wire read_issue = fill_start | second_read;

  // Macro commands
  reg  [3:0]   command_select;
  reg          command_write;
  reg  [7:0]   command_address;
  wire [3:0]   write_select = {3'd0, ring_write} << ring_beat[1:0];

  always @(posedge clk) begin
    if (reset) begin
      command_select <= 4'd0;
      command_write <= 1'b0;
    end else begin
      command_select <= write_select | {4{read_issue}};
      command_write <= ring_write;
    end
  end

  always @(posedge clk) begin
    if (ring_write) begin
      command_address <= {write_pointer[6:0], ring_beat[2]};
    end else begin
      command_address <= {read_pointer[6:0], second_read};
    end
  end

  wire data_clk;

  gob_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (ring_write),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  reg [127:0] command_data;

  always @(posedge data_clk) begin
    command_data <= ring_data;
  end

  // Read pipeline: macro cycle, macro output into the read data register (in gob_ring_ram),
  // read data register into buffer B
  reg macro_read;
  reg macro_polarization;
  reg output_valid;
  reg output_polarization;
  reg read_data_valid;
  reg read_data_polarization;

  always @(posedge clk) begin
    if (reset) begin
      macro_read <= 1'b0;
      output_valid <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      macro_read <= read_issue;
      output_valid <= macro_read;
      read_data_valid <= output_valid;
    end
  end

  always @(posedge clk) begin
    macro_polarization <= second_read;
    output_polarization <= macro_polarization;
    read_data_polarization <= output_polarization;
  end

  // Macros
  wire [511:0] ring_read_data;

  genvar m;

  generate
    for (m = 0; m < 4; m = m + 1) begin : g_macro
      gob_ring_ram u_ram (
        .clk         (clk),
        .reset       (reset),
        .test_enable (test_enable),
        .select      (command_select[m]),
        .write       (command_write),
        .address     (command_address),
        .write_data  (command_data),
        .capture     (output_valid),
        .read_data   (ring_read_data[128*m +: 128])
      );
    end
  endgenerate

  // Buffer B
  genvar q;

  generate
    for (q = 0; q < 2; q = q + 1) begin : g_half
      wire half_clk;

      gob_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (read_data_valid & (read_data_polarization == q)),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clk   (half_clk)
      );

      reg [511:0] half_q;

      always @(posedge half_clk) begin
        half_q <= ring_read_data;
      end

      assign buf_b[512*q +: 512] = half_q;
    end
  endgenerate

  // Fill state and pointers
  wire b_loaded = read_data_valid & read_data_polarization;

  always @(posedge clk) begin
    if (reset) begin
      fill_busy <= 1'b0;
      second_pending <= 1'b0;
      b_full <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      ring_room <= 1'b1;
    end else begin
      if (fill_start) begin
        fill_busy <= 1'b1;
      end else if (b_loaded) begin
        fill_busy <= 1'b0;
      end
      second_pending <= fill_start | (second_pending & ~second_read);
      if (b_loaded) begin
        b_full <= 1'b1;
      end else if (b_grant) begin
        b_full <= 1'b0;
      end
      if (ring_advance) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (second_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      ring_room <= (occupancy <= 8'd124);
    end
  end

endmodule
