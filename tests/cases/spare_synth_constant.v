// A register and an output tied high, a constant that only a tie cell gives

module spare_synth_constant (
  input      clk,
  input      d,
  output reg q,
  output     high
);

  always @(posedge clk) begin
    q <= d;
  end

  assign high = 1'b1;

endmodule
