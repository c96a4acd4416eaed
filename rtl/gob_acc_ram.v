// One accumulator bank, a 64x64 register file with its read data registered beside it.

module gob_acc_ram (
  input         clk,
  input         reset,
  input         test_enable,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data
);

  wire [63:0] macro_data;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // read data register
  reg read_issued;

  always @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_enable;
    end
  end

  wire data_clk;

  gob_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_issued),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  reg [63:0] data_q;

  always @(posedge data_clk) begin
    data_q <= macro_data;
  end

  assign read_data = data_q;

endmodule
