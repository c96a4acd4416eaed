// Six flops, three of them behind a clock gate

module ungated_flops (
  input        clk,
  input        enable,
  input        scan_enable,
  input        d,
  output [5:0] q_n
);

  wire gated;
  wire gated_buffered;
  wire gated_inverted;
  wire gated_restored;
  wire clock_and_enable;
  wire clock_buffered;

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_enable), .GCLK(gated));
  BUFx2_ASAP7_75t_L gate_buffer (.A(gated), .Y(gated_buffered));
  INVx1_ASAP7_75t_L gate_inverter (.A(gated), .Y(gated_inverted));
  INVx1_ASAP7_75t_L gate_restorer (.A(gated_inverted), .Y(gated_restored));
  AND2x2_ASAP7_75t_L clock_and (.A(clk), .B(enable), .Y(clock_and_enable));
  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clock_buffered));

  // gated: straight, through a buffer, through two inverters
  DFFHQNx1_ASAP7_75t_L flop_direct (.CLK(gated), .D(d), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_L flop_buffered (.CLK(gated_buffered), .D(d), .QN(q_n[1]));
  DFFHQNx1_ASAP7_75t_L flop_inverted (.CLK(gated_restored), .D(d), .QN(q_n[2]));

  // ungated: the clock itself, an AND gate, a buffer on the clock
  DFFHQNx1_ASAP7_75t_L flop_clock (.CLK(clk), .D(d), .QN(q_n[3]));
  DFFHQNx1_ASAP7_75t_L flop_and (.CLK(clock_and_enable), .D(d), .QN(q_n[4]));
  DFFHQNx1_ASAP7_75t_L flop_clock_buffered (.CLK(clock_buffered), .D(d), .QN(q_n[5]));

endmodule
