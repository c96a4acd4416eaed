// The sequence count with one gate an AND2, a function that no spare kind has

module gob_index_sequence(clk, reset, number);
  input clk;
  input reset;
  output [3:0] number;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  DFFHQNx1_ASAP7_75t_L \number[0]$_SDFF_PP1_  (
    .QN(_01_),
    .CLK(clk),
    .D(_06_)
  );
  DFFHQNx1_ASAP7_75t_L \number[1]$_SDFF_PP1_  (
    .QN(_02_),
    .CLK(clk),
    .D(_10_)
  );
  DFFHQNx1_ASAP7_75t_L \number[2]$_SDFF_PP1_  (
    .QN(_03_),
    .CLK(clk),
    .D(_13_)
  );
  DFFHQNx1_ASAP7_75t_L \number[3]$_SDFF_PP1_  (
    .QN(_04_),
    .CLK(clk),
    .D(_14_)
  );
  INVx1_ASAP7_75t_L _15_ (
    .Y(number[0]),
    .A(_01_)
  );
  INVx1_ASAP7_75t_L _16_ (
    .Y(number[1]),
    .A(_02_)
  );
  INVx1_ASAP7_75t_L _17_ (
    .Y(number[2]),
    .A(_03_)
  );
  INVx1_ASAP7_75t_L _18_ (
    .Y(number[3]),
    .A(_04_)
  );
  INVx1_ASAP7_75t_L _19_ (
    .Y(_05_),
    .A(reset)
  );
  NAND2xp5_ASAP7_75t_L _20_ (
    .Y(_06_),
    .A(_05_),
    .B(number[0])
  );
  NOR2xp33_ASAP7_75t_L _21_ (
    .Y(_07_),
    .A(_01_),
    .B(_02_)
  );
  AND2x2_ASAP7_75t_L _22_ (
    .Y(_08_),
    .A(number[2]),
    .B(_07_)
  );
  OAI22xp5_ASAP7_75t_L _23_ (
    .Y(_09_),
    .A1(number[1]),
    .A2(number[0]),
    .B1(_02_),
    .B2(_06_)
  );
  NAND2xp5_ASAP7_75t_L _24_ (
    .Y(_10_),
    .A(_09_),
    .B(_05_)
  );
  XOR2xp5_ASAP7_75t_L _25_ (
    .Y(_11_),
    .A(number[3]),
    .B(_08_)
  );
  OAI22xp5_ASAP7_75t_L _26_ (
    .Y(_12_),
    .A1(number[2]),
    .A2(_07_),
    .B1(_08_),
    .B2(_02_)
  );
  NAND2xp5_ASAP7_75t_L _27_ (
    .Y(_13_),
    .A(_12_),
    .B(_05_)
  );
  NAND2xp5_ASAP7_75t_L _28_ (
    .Y(_14_),
    .A(_05_),
    .B(_11_)
  );
endmodule
