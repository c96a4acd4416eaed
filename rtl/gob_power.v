// Beam power of pass-1 cycles
//
// The first stage squares the top byte of each beam's I and Q and adds them. The second keeps
// the polarization-0 result in a hold register and, on the polarization-1 cycle of the same kx
// group, sends the sum of both to the accumulator. Pass-2 cycles never open the clock gates.

module gob_power #(
  parameter LANES = 16
) (
  input                    clk,
  input                    reset,
  input                    test_enable,
  input                    pwr_valid,
  input  [15:0]            pwr_tag,
  input  [LANES*32-1:0]    pwr_beams,
  output                   acc_valid,
  output [15:0]            acc_tag,
  output [LANES*17-1:0]    acc_power
);

  // Square of a signed byte. We square b = |a| - s, the ones' complement, and add s (2b + 1), which
  // keeps the array at seven bits, and fold its symmetric partial products to halve it again.
  function [15:0] square;
    input [7:0] value;
    reg   [6:0] magnitude;
    reg   [15:0] total;
    integer i;
    integer k;
    begin
      magnitude = value[7] ? ~value[6:0] : value[6:0];
      total = {8'd0, value[7] ? {magnitude, 1'b1} : 8'd0};
      for (i = 0; i < 7; i = i + 1) begin
        total = total + ({15'd0, magnitude[i]} << (2 * i));
        for (k = i + 1; k < 7; k = k + 1) begin
          total = total + ({15'd0, magnitude[i] & magnitude[k]} << (i + k + 1));
        end
      end
      square = total;
    end
  endfunction

  // First stage, I^2 + Q^2
  wire measure = pwr_valid & ~pwr_tag[4];

  wire square_clk;

  gob_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (measure),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  reg         square_first;
  reg         square_second;
  reg [15:0]  square_tag;

  always @(posedge clk) begin
    if (reset) begin
      square_first <= 1'b0;
      square_second <= 1'b0;
    end else begin
      square_first <= measure & ~pwr_tag[0];
      square_second <= measure & pwr_tag[0];
    end
  end

  always @(posedge square_clk) begin
    square_tag <= pwr_tag;
  end

  // Second stage, polarization sum
  wire hold_clk;
  wire sum_clk;

  gob_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (square_first),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  gob_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (square_second),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  reg         sum_valid;
  reg [15:0]  sum_tag;

  always @(posedge clk) begin
    if (reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= square_second;
  end

  always @(posedge sum_clk) begin
    sum_tag <= square_tag;
  end

  genvar l;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      wire [7:0] top_real = pwr_beams[l*32+8 +: 8];
      wire [7:0] top_imag = pwr_beams[l*32+24 +: 8];

      reg [15:0] magnitude_q;
      reg [15:0] hold_q;
      reg [16:0] power_q;

      always @(posedge square_clk) begin
        magnitude_q <= square(top_real) + square(top_imag);
      end

      always @(posedge hold_clk) begin
        hold_q <= magnitude_q;
      end

      always @(posedge sum_clk) begin
        power_q <= {1'b0, hold_q} + {1'b0, magnitude_q};
      end

      assign acc_power[l*17 +: 17] = power_q;
    end
  endgenerate

  assign acc_valid = sum_valid;
  assign acc_tag = sum_tag;

endmodule
