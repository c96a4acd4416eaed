// Unit testbench of the row stage, column stage and power unit against the direct sums

`timescale 1ns/1ps

module transform_tb;

  parameter LANES = 16;
  parameter WINDOWS = 1500;
  parameter SEED = 1;

  localparam KX_COUNT = LANES / 8;
  localparam WINDOW_CYCLES = 128 / LANES;
  localparam ROW_LATENCY = 3;
  localparam BEAM_LATENCY = 5;
  localparam POWER_LATENCY = 7;

  // Q15 twiddles of W8^m
  int twiddle_real [8] = '{32768, 23170, 0, -23170, -32768, -23170, 0, 23170};
  int twiddle_imag [8] = '{0, -23170, -32768, -23170, 0, 23170, 32768, 23170};

  reg clk = 1'b0;
  reg reset = 1'b1;
  reg test_enable = 1'b0;

  reg           win_valid = 1'b0;
  reg [15:0]    win_tag = 16'd0;
  reg [1023:0]  buf_a = 1024'd0;
  reg [1023:0]  buf_b = 1024'd0;

  wire                     row_valid;
  wire [15:0]              row_tag;
  wire [KX_COUNT*128-1:0]  row_data;
  wire                     pwr_valid;
  wire [15:0]              pwr_tag;
  wire [LANES*32-1:0]      pwr_beams;
  wire                     gth_valid;
  wire [15:0]              gth_tag;
  wire [LANES*32-1:0]      gth_beams;
  wire                     acc_valid;
  wire [15:0]              acc_tag;
  wire [LANES*17-1:0]      acc_power;

  always #0.5 clk = ~clk;

  gob_row_stage #(.LANES(LANES)) u_row (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .win_valid   (win_valid),
    .win_tag     (win_tag),
    .buf_a       (buf_a),
    .buf_b       (buf_b),
    .row_valid   (row_valid),
    .row_tag     (row_tag),
    .row_data    (row_data)
  );

  gob_column_stage #(.LANES(LANES)) u_column (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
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

  gob_power #(.LANES(LANES)) u_power (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .pwr_valid   (pwr_valid),
    .pwr_tag     (pwr_tag),
    .pwr_beams   (pwr_beams),
    .acc_valid   (acc_valid),
    .acc_tag     (acc_tag),
    .acc_power   (acc_power)
  );

  // Reference arithmetic
  function automatic int saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int scale(longint sum);
    return saturate16((sum + 32768) >>> 16);
  endfunction

  function automatic int signed16(logic [15:0] bits);
    return int'($signed(bits));
  endfunction

  // Direct 4-point sum of one row or column at frequency k, samples packed as {Q, I}
  function automatic logic [31:0] dft4(logic [127:0] samples, int k);
    longint sum_real;
    longint sum_imag;
    int m;
    int in_real;
    int in_imag;
    sum_real = 0;
    sum_imag = 0;
    for (int c = 0; c < 4; c++) begin
      m = (c * k) % 8;
      in_real = signed16(samples[32*c +: 16]);
      in_imag = signed16(samples[32*c+16 +: 16]);
      sum_real += longint'(in_real) * twiddle_real[m] - longint'(in_imag) * twiddle_imag[m];
      sum_imag += longint'(in_real) * twiddle_imag[m] + longint'(in_imag) * twiddle_real[m];
    end
    return {16'(scale(sum_imag)), 16'(scale(sum_real))};
  endfunction

  function automatic int beam_power(logic [31:0] beam);
    int top_real;
    int top_imag;
    top_real = int'($signed(beam[15:8]));
    top_imag = int'($signed(beam[31:24]));
    return top_real * top_real + top_imag * top_imag;
  endfunction

  // Stimulus values, weighted toward full scale
  int mode = 0;

  function automatic logic [15:0] pick_value(int kind);
    int choice;
    choice = $urandom_range(0, 9);
    case (kind)
      0: return 16'($urandom);
      1: return (choice < 5) ? 16'h8000 : 16'h7fff;
      2: begin
        if (choice < 3)
          return 16'h8000;
        if (choice < 6)
          return 16'h7fff;
        return 16'($urandom);
      end
      default: return 16'($signed($urandom_range(0, 1200)) - 600);
    endcase
  endfunction

  function automatic logic [1023:0] pick_buffer(int kind);
    logic [1023:0] result;
    logic [15:0] common;
    if (kind == 4) begin
      common = ($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7fff;
      for (int i = 0; i < 64; i++)
        result[16*i +: 16] = common;
      return result;
    end
    for (int i = 0; i < 64; i++)
      result[16*i +: 16] = pick_value(kind);
    return result;
  endfunction

  // Expected results, in issue order
  typedef struct {
    int              cycle;
    logic [15:0]     tag;
    logic [255:0]    rows;
    logic [511:0]    beams;
  } transform_entry;

  typedef struct {
    int              cycle;
    logic [15:0]     tag;
    logic [16*17-1:0] power;
  } power_entry;

  transform_entry row_queue [$];
  transform_entry beam_queue [$];
  power_entry     power_queue [$];

  int cycle = 0;
  int errors = 0;
  int row_checks = 0;
  int beam_checks = 0;
  int power_checks = 0;
  int row_high = 0;
  int row_low = 0;
  int beam_high = 0;
  int beam_low = 0;
  int power_full = 0;
  int first_power [16];

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic expect_window(logic [15:0] tag, logic [1023:0] buffer_a, logic [1023:0] buffer_b);
    transform_entry entry;
    power_entry measured;
    logic [1023:0] source;
    logic [511:0] half;
    logic [127:0] column;
    logic [31:0] row_result [4];
    int kx;
    int lane;
    int power;
    source = tag[4] ? buffer_b : buffer_a;
    half = tag[0] ? source[1023:512] : source[511:0];
    entry.cycle = cycle;
    entry.tag = tag;
    entry.rows = '0;
    entry.beams = '0;
    for (int h = 0; h < KX_COUNT; h++) begin
      kx = (KX_COUNT == 2) ? int'(tag[2:1]) + 4 * h : int'(tag[3:1]);
      for (int r = 0; r < 4; r++) begin
        row_result[r] = dft4(half[128*r +: 128], kx);
        entry.rows[(h*4+r)*32 +: 32] = row_result[r];
        column[32*r +: 32] = row_result[r];
      end
      for (int ky = 0; ky < 8; ky++)
        entry.beams[(h*8+ky)*32 +: 32] = dft4(column, ky);
    end
    row_queue.push_back(entry);
    beam_queue.push_back(entry);
    if (!tag[4]) begin
      for (lane = 0; lane < LANES; lane++) begin
        power = beam_power(entry.beams[lane*32 +: 32]);
        if (!tag[0])
          first_power[lane] = power;
        else
          measured.power[lane*17 +: 17] = 17'(first_power[lane] + power);
      end
      if (tag[0]) begin
        measured.cycle = cycle;
        measured.tag = tag;
        power_queue.push_back(measured);
      end
    end
  endtask

  task automatic count_extremes(logic [511:0] data, int count, ref int high, ref int low);
    for (int i = 0; i < count; i++) begin
      if (data[16*i +: 16] == 16'h7fff)
        high++;
      if (data[16*i +: 16] == 16'h8000)
        low++;
    end
  endtask

  // Checks at the falling edge
  always @(negedge clk) begin
    transform_entry expected;
    power_entry expected_power;
    if (!reset && $isunknown({row_valid, pwr_valid, gth_valid, acc_valid})) begin
      $error("unknown valid after reset");
      errors++;
    end
    if (!reset && row_valid) begin
      if (row_queue.size() == 0) begin
        $error("row_valid with nothing expected");
        errors++;
      end else begin
        expected = row_queue.pop_front();
        if (row_tag !== expected.tag || row_data !== expected.rows[KX_COUNT*128-1:0] || cycle - expected.cycle != ROW_LATENCY) begin
          $error("row mismatch tag %h/%h latency %0d\n  got  %h\n  want %h", row_tag, expected.tag,
                 cycle - expected.cycle, row_data, expected.rows[KX_COUNT*128-1:0]);
          errors++;
        end
        row_checks++;
        count_extremes({{(512-KX_COUNT*128){1'b0}}, row_data}, KX_COUNT * 8, row_high, row_low);
      end
    end
    if (!reset && (pwr_valid !== gth_valid || pwr_tag !== gth_tag || (pwr_valid && pwr_beams !== gth_beams))) begin
      $error("power and gather copies differ");
      errors++;
    end
    if (!reset && pwr_valid) begin
      if (beam_queue.size() == 0) begin
        $error("pwr_valid with nothing expected");
        errors++;
      end else begin
        expected = beam_queue.pop_front();
        if (pwr_tag !== expected.tag || pwr_beams !== expected.beams[LANES*32-1:0] || cycle - expected.cycle != BEAM_LATENCY) begin
          $error("beam mismatch tag %h/%h latency %0d\n  got  %h\n  want %h", pwr_tag, expected.tag,
                 cycle - expected.cycle, pwr_beams, expected.beams[LANES*32-1:0]);
          errors++;
        end
        beam_checks++;
        count_extremes({{(512-LANES*32){1'b0}}, pwr_beams}, LANES * 2, beam_high, beam_low);
      end
    end
    if (!reset && acc_valid) begin
      if (power_queue.size() == 0) begin
        $error("acc_valid with nothing expected");
        errors++;
      end else begin
        expected_power = power_queue.pop_front();
        if (acc_tag !== expected_power.tag || acc_power !== expected_power.power[LANES*17-1:0] || cycle - expected_power.cycle != POWER_LATENCY) begin
          $error("power mismatch tag %h/%h latency %0d\n  got  %h\n  want %h", acc_tag, expected_power.tag,
                 cycle - expected_power.cycle, acc_power, expected_power.power[LANES*17-1:0]);
          errors++;
        end
        power_checks++;
        for (int l = 0; l < LANES; l++)
          if (acc_power[l*17 +: 17] == 17'd65536)
            power_full++;
      end
    end
  end

  // Inputs change at the falling edge, away from the gated clocks
  task automatic run_window(logic pass);
    logic [15:0] tag;
    logic [10:0] fields;
    fields = 11'($urandom);
    mode = $urandom_range(0, 4);
    for (int i = 0; i < WINDOW_CYCLES; i++) begin
      tag = {fields, pass, 3'(i >> 1), 1'(i & 1)};
      @(negedge clk);
      win_valid = 1'b1;
      win_tag = tag;
      buf_a = pick_buffer(mode);
      buf_b = pick_buffer(mode);
      expect_window(tag, buf_a, buf_b);
    end
  endtask

  task automatic idle(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      win_valid = 1'b0;
      win_tag = 16'($urandom);
      buf_a = pick_buffer(0);
      buf_b = pick_buffer(0);
    end
  endtask

  initial begin
    void'($urandom(SEED));
    idle(4);
    reset = 1'b0;
    idle(3);

    for (int w = 0; w < WINDOWS; w++) begin
      run_window($urandom_range(0, 1));
      if ($urandom_range(0, 3) == 0)
        idle($urandom_range(1, 3));

      // Reset in mid-traffic drops everything in flight, and nothing may come out after it
      if (w == WINDOWS / 2) begin
        run_window(1'b0);
        @(negedge clk);
        win_valid = 1'b0;
        reset = 1'b1;
        idle(3);
        row_queue.delete();
        beam_queue.delete();
        power_queue.delete();
        reset = 1'b0;
        idle(10);
      end
    end

    idle(12);

    if (row_queue.size() != 0 || beam_queue.size() != 0 || power_queue.size() != 0) begin
      $error("results missing: %0d rows, %0d beams, %0d powers", row_queue.size(), beam_queue.size(), power_queue.size());
      errors++;
    end

    // Full-scale inputs must have reached every saturation case
    if (row_high == 0 || row_low == 0 || beam_high == 0 || beam_low == 0 || power_full == 0) begin
      $error("saturation not reached: rows %0d/%0d beams %0d/%0d full power %0d", row_high, row_low, beam_high, beam_low, power_full);
      errors++;
    end

    $display("transform_tb LANES=%0d: %0d row, %0d beam, %0d power checks, saturated rows %0d/%0d beams %0d/%0d, full power %0d",
             LANES, row_checks, beam_checks, power_checks, row_high, row_low, beam_high, beam_low, power_full);
    if (errors == 0)
      $display("PASS");
    else
      $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

endmodule
