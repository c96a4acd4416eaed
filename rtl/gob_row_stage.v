// Row stage of the beam transform
//
// Each cycle takes one polarization of a subcarrier, 16 antennas as four rows of four columns,
// and forms for every row the 4-point sums of kx = g and kx = g + 4. The two share the even part
// E = x0 + W^2g x2 and the odd part W^g (x1 + W^2g x3), so the first stage forms E and the rotated
// odd input v, and the second multiplies v by its twiddle (a shift for even g, 23170 by shift and
// add for odd g), adds and subtracts, rounds and saturates. At LANES = 8 only one kx is formed,
// and we fold the sign of kx + 4 into the rotation of the first stage.

module gob_row_stage #(
  parameter LANES = 16
) (
  input                          clk,
  input                          reset,
  input                          test_enable,
  input                          win_valid,
  input  [15:0]                  win_tag,
  input  [1023:0]                buf_a,
  input  [1023:0]                buf_b,
  output                         row_valid,
  output [15:0]                  row_tag,
  output [(LANES/8)*4*32-1:0]    row_data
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

  // Input register
  wire input_clk;

  gob_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (win_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  wire [1023:0] source = win_tag[4] ? buf_b : buf_a;
  wire [511:0]  polarization_half = win_tag[0] ? source[1023:512] : source[511:0];

  reg          input_valid;
  reg [15:0]   input_tag;
  reg [511:0]  samples;

  always @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= win_valid;
  end

  always @(posedge input_clk) begin
    input_tag <= win_tag;
    samples <= polarization_half;
  end

  // First stage, even part and rotated odd part
  wire [1:0] group = input_tag[2:1];
  wire       negate = (KX_COUNT == 1) ? input_tag[3] : 1'b0;
  wire [1:0] x1_turns = {negate, group[1]};
  wire [1:0] x3_turns = group + {1'b0, group[1]} + {negate, 1'b0};

  wire stage1_clk;

  gob_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (input_valid),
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
      stage1_valid <= input_valid;
  end

  always @(posedge stage1_clk) begin
    stage1_tag <= input_tag;
  end

  genvar r;
  genvar h;

  generate
    for (r = 0; r < 4; r = r + 1) begin : row
      wire [31:0] x0 = samples[128*r +: 32];
      wire [31:0] x1 = samples[128*r + 32 +: 32];
      wire [31:0] x2 = samples[128*r + 64 +: 32];
      wire [31:0] x3 = samples[128*r + 96 +: 32];

      wire [35:0] x0_wide = {{2{x0[31]}}, x0[31:16], {2{x0[15]}}, x0[15:0]};
      wire [35:0] x2_turned = rotate(x2, group);
      wire [35:0] x1_turned = rotate(x1, x1_turns);
      wire [35:0] x3_turned = rotate(x3, x3_turns);

      wire signed [16:0] even_real = x0_wide[16:0] + x2_turned[16:0];
      wire signed [16:0] even_imag = x0_wide[34:18] + x2_turned[34:18];
      wire signed [17:0] odd_real = x1_turned[17:0] + x3_turned[17:0];
      wire signed [17:0] odd_imag = x1_turned[35:18] + x3_turned[35:18];

      // Odd g takes the (1 - j) of its twiddle here and the 23170 in the second stage
      wire signed [18:0] odd_real_wide = {odd_real[17], odd_real};
      wire signed [18:0] odd_imag_wide = {odd_imag[17], odd_imag};
      wire signed [18:0] twisted_real = odd_real_wide + odd_imag_wide;
      wire signed [18:0] twisted_imag = odd_imag_wide - odd_real_wide;

      reg signed [16:0] even_real_q;
      reg signed [16:0] even_imag_q;
      reg signed [18:0] odd_real_q;
      reg signed [18:0] odd_imag_q;

      always @(posedge stage1_clk) begin
        even_real_q <= even_real;
        even_imag_q <= even_imag;
        odd_real_q <= group[0] ? twisted_real : odd_real_wide;
        odd_imag_q <= group[0] ? twisted_imag : odd_imag_wide;
      end
    end
  endgenerate

  // Second stage, twiddle, butterfly, round and saturate
  wire stage2_clk;

  gob_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  wire odd_group = stage1_tag[1];

  reg         stage2_valid;
  reg [15:0]  stage2_tag;

  always @(posedge clk) begin
    if (reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always @(posedge stage2_clk) begin
    stage2_tag <= stage1_tag;
  end

  generate
    for (r = 0; r < 4; r = r + 1) begin : butterfly
      wire signed [33:0] odd_real = {{15{row[r].odd_real_q[18]}}, row[r].odd_real_q};
      wire signed [33:0] odd_imag = {{15{row[r].odd_imag_q[18]}}, row[r].odd_imag_q};
      wire signed [33:0] even_real = {{17{row[r].even_real_q[16]}}, row[r].even_real_q};
      wire signed [33:0] even_imag = {{17{row[r].even_imag_q[16]}}, row[r].even_imag_q};

      // Masking the shifted terms, rather than selecting after the sum, leaves one flat adder tree
      // per output. 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1 and 32768 = 2^15.
      wire [33:0] odd_mask = {34{odd_group}};
      wire [33:0] even_mask = {34{~odd_group}};
      wire signed [33:0] real15 = even_mask & (odd_real <<< 15);
      wire signed [33:0] real14 = odd_mask & (odd_real <<< 14);
      wire signed [33:0] real12 = odd_mask & (odd_real <<< 12);
      wire signed [33:0] real11 = odd_mask & (odd_real <<< 11);
      wire signed [33:0] real9 = odd_mask & (odd_real <<< 9);
      wire signed [33:0] real7 = odd_mask & (odd_real <<< 7);
      wire signed [33:0] real1 = odd_mask & (odd_real <<< 1);
      wire signed [33:0] imag15 = even_mask & (odd_imag <<< 15);
      wire signed [33:0] imag14 = odd_mask & (odd_imag <<< 14);
      wire signed [33:0] imag12 = odd_mask & (odd_imag <<< 12);
      wire signed [33:0] imag11 = odd_mask & (odd_imag <<< 11);
      wire signed [33:0] imag9 = odd_mask & (odd_imag <<< 9);
      wire signed [33:0] imag7 = odd_mask & (odd_imag <<< 7);
      wire signed [33:0] imag1 = odd_mask & (odd_imag <<< 1);

      // The rounding constant 2^15 rides on E as E + 1
      wire signed [33:0] base_real = (even_real + 34'sd1) <<< 15;
      wire signed [33:0] base_imag = (even_imag + 34'sd1) <<< 15;

      for (h = 0; h < KX_COUNT; h = h + 1) begin : kx
        wire signed [33:0] sum_real = (h == 0) ? base_real + real15 + real14 + real12 + real11 + real9 + real7 + real1
                                               : base_real - real15 - real14 - real12 - real11 - real9 - real7 - real1;
        wire signed [33:0] sum_imag = (h == 0) ? base_imag + imag15 + imag14 + imag12 + imag11 + imag9 + imag7 + imag1
                                               : base_imag - imag15 - imag14 - imag12 - imag11 - imag9 - imag7 - imag1;

        reg [15:0] beam_real_q;
        reg [15:0] beam_imag_q;

        always @(posedge stage2_clk) begin
          beam_real_q <= round_saturate(sum_real);
          beam_imag_q <= round_saturate(sum_imag);
        end

        assign row_data[(h*4+r)*32 +: 32] = {beam_imag_q, beam_real_q};
      end
    end
  endgenerate

  assign row_valid = stage2_valid;
  assign row_tag = stage2_tag;

endmodule
