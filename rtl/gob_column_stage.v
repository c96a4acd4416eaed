// Column stage of the beam transform
//
// Each cycle takes the four row results of LANES/8 kx values and forms all eight ky beams of
// each. As in the row stage, ky = g and ky = g + 4 share an even part and a twiddled odd part,
// here with g fixed per lane, so the first stage is plain adders and the second multiplies by
// 23170 for odd g, adds and subtracts, rounds and saturates. The result is registered twice,
// one copy for the power unit and one for the gather, because they are placed far apart.

module gob_column_stage #(
  parameter LANES = 16
) (
  input                          clk,
  input                          reset,
  input                          test_enable,
  input                          row_valid,
  input  [15:0]                  row_tag,
  input  [(LANES/8)*4*32-1:0]    row_data,
  output                         pwr_valid,
  output [15:0]                  pwr_tag,
  output [LANES*32-1:0]          pwr_beams,
  output                         gth_valid,
  output [15:0]                  gth_tag,
  output [LANES*32-1:0]          gth_beams
);

  localparam KX_COUNT = LANES / 8;

  // Multiply a {Q, I} sample by (-j)^turns, result {imag, real} in 18 bits each
  function [35:0] rotate;
    input [31:0] sample;
    input [1:0]  turns;
    reg   [17:0] real_part;
    reg   [17:0] imag_part;
    begin
      real_part = {{2{sample[15]}}, sample[15:0]};
      imag_part = {{2{sample[31]}}, sample[31:16]};
      case (turns)
        2'd0: rotate = {imag_part, real_part};
        2'd1: rotate = {-real_part, imag_part};
        2'd2: rotate = {-imag_part, -real_part};
        default: rotate = {real_part, -imag_part};
      endcase
    end
  endfunction

  // Round half up and saturate the top of a 34-bit sum
  function [15:0] round_saturate;
    input [33:0] sum;
    begin
      if (sum[33:31] == 3'b000 || sum[33:31] == 3'b111)
        round_saturate = sum[31:16];
      else if (sum[33])
        round_saturate = 16'h8000;
      else
        round_saturate = 16'h7fff;
    end
  endfunction

  // First stage, even and odd parts
  wire stage1_clk;

  gob_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (row_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  reg         stage1_valid;
  reg [15:0]  stage1_tag;

  always @(posedge clk) begin
    if (reset)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= row_valid;
  end

  always @(posedge stage1_clk) begin
    stage1_tag <= row_tag;
  end

  // Output registers, two copies
  wire power_clk;
  wire gather_clk;

  gob_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (power_clk)
  );

  gob_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (gather_clk)
  );

  reg         power_valid;
  reg         gather_valid;
  reg [15:0]  power_tag;
  reg [15:0]  gather_tag;

  always @(posedge clk) begin
    if (reset) begin
      power_valid <= 1'b0;
      gather_valid <= 1'b0;
    end else begin
      power_valid <= stage1_valid;
      gather_valid <= stage1_valid;
    end
  end

  always @(posedge power_clk) begin
    power_tag <= stage1_tag;
  end

  always @(posedge gather_clk) begin
    gather_tag <= stage1_tag;
  end

  genvar h;
  genvar g;

  generate
    for (h = 0; h < KX_COUNT; h = h + 1) begin : kx
      wire [31:0] r0 = row_data[(h*4+0)*32 +: 32];
      wire [31:0] r1 = row_data[(h*4+1)*32 +: 32];
      wire [31:0] r2 = row_data[(h*4+2)*32 +: 32];
      wire [31:0] r3 = row_data[(h*4+3)*32 +: 32];

      wire [35:0] r0_wide = {{2{r0[31]}}, r0[31:16], {2{r0[15]}}, r0[15:0]};

      for (g = 0; g < 4; g = g + 1) begin : ky
        localparam [1:0] R1_TURNS = g / 2;
        localparam [1:0] R2_TURNS = g;
        localparam integer R3_COUNT = g + g / 2;
        localparam [1:0] R3_TURNS = R3_COUNT[1:0];

        wire [35:0] r1_turned = rotate(r1, R1_TURNS);
        wire [35:0] r2_turned = rotate(r2, R2_TURNS);
        wire [35:0] r3_turned = rotate(r3, R3_TURNS);

        wire signed [16:0] even_real = r0_wide[16:0] + r2_turned[16:0];
        wire signed [16:0] even_imag = r0_wide[34:18] + r2_turned[34:18];
        wire signed [17:0] odd_real = r1_turned[17:0] + r3_turned[17:0];
        wire signed [17:0] odd_imag = r1_turned[35:18] + r3_turned[35:18];

        wire signed [18:0] odd_real_wide = {odd_real[17], odd_real};
        wire signed [18:0] odd_imag_wide = {odd_imag[17], odd_imag};

        reg signed [16:0] even_real_q;
        reg signed [16:0] even_imag_q;
        reg signed [18:0] odd_real_q;
        reg signed [18:0] odd_imag_q;

        // Odd g takes the (1 - j) of its twiddle here
        always @(posedge stage1_clk) begin
          even_real_q <= even_real;
          even_imag_q <= even_imag;
          if (g % 2 == 1) begin
            odd_real_q <= odd_real_wide + odd_imag_wide;
            odd_imag_q <= odd_imag_wide - odd_real_wide;
          end else begin
            odd_real_q <= odd_real_wide;
            odd_imag_q <= odd_imag_wide;
          end
        end

        // Second stage
        wire signed [33:0] odd_real_long = {{15{odd_real_q[18]}}, odd_real_q};
        wire signed [33:0] odd_imag_long = {{15{odd_imag_q[18]}}, odd_imag_q};
        wire signed [33:0] even_real_long = {{17{even_real_q[16]}}, even_real_q};
        wire signed [33:0] even_imag_long = {{17{even_imag_q[16]}}, even_imag_q};

        wire signed [33:0] twiddled_real;
        wire signed [33:0] twiddled_imag;

        // 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1
        if (g % 2 == 1) begin : scaled
          assign twiddled_real = (odd_real_long <<< 14) + (odd_real_long <<< 12) + (odd_real_long <<< 11)
                               + (odd_real_long <<< 9) + (odd_real_long <<< 7) + (odd_real_long <<< 1);
          assign twiddled_imag = (odd_imag_long <<< 14) + (odd_imag_long <<< 12) + (odd_imag_long <<< 11)
                               + (odd_imag_long <<< 9) + (odd_imag_long <<< 7) + (odd_imag_long <<< 1);
        end else begin : shifted
          assign twiddled_real = odd_real_long <<< 15;
          assign twiddled_imag = odd_imag_long <<< 15;
        end

        wire signed [33:0] base_real = (even_real_long + 34'sd1) <<< 15;
        wire signed [33:0] base_imag = (even_imag_long + 34'sd1) <<< 15;

        wire [31:0] beam_low = {round_saturate(base_imag + twiddled_imag), round_saturate(base_real + twiddled_real)};
        wire [31:0] beam_high = {round_saturate(base_imag - twiddled_imag), round_saturate(base_real - twiddled_real)};

        reg [31:0] power_low_q;
        reg [31:0] power_high_q;
        reg [31:0] gather_low_q;
        reg [31:0] gather_high_q;

        always @(posedge power_clk) begin
          power_low_q <= beam_low;
          power_high_q <= beam_high;
        end

        always @(posedge gather_clk) begin
          gather_low_q <= beam_low;
          gather_high_q <= beam_high;
        end

        assign pwr_beams[(h*8+g)*32 +: 32] = power_low_q;
        assign pwr_beams[(h*8+g+4)*32 +: 32] = power_high_q;
        assign gth_beams[(h*8+g)*32 +: 32] = gather_low_q;
        assign gth_beams[(h*8+g+4)*32 +: 32] = gather_high_q;
      end
    end
  endgenerate

  assign pwr_valid = power_valid;
  assign pwr_tag = power_tag;
  assign gth_valid = gather_valid;
  assign gth_tag = gather_tag;

endmodule
