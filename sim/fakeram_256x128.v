// Behavioural model of the 256x128 single-port ring macro, with the pins of its LEF view

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];

  // A write replaces the whole word. rd_out keeps its last read word through writes and idle cycles.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else if (we_in === 1'b0) begin
        rd_out <= memory[addr_in];
      end else begin
        memory[addr_in] <= {128{1'bx}};
        rd_out <= {128{1'bx}};
      end
    end else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        memory[addr_in] <= {128{1'bx}};
      end
      rd_out <= {128{1'bx}};
    end
  end

endmodule
