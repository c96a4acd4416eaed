// One ring macro with its read data register beside it

module gob_ring_ram (
  input          clk,
  input          reset,
  input          test_enable,
  input          select,
  input          write,
  input  [7:0]   address,
  input  [127:0] write_data,
  input          capture,
  output [127:0] read_data
);

  wire [127:0] macro_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (select),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Read data register, loaded in the cycle after the read
  wire data_clk;

  gob_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  reg [127:0] data_q;

  always @(posedge data_clk) begin
    data_q <= macro_data;
  end

  assign read_data = data_q;

endmodule
