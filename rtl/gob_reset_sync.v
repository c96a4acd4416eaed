// Reset synchronizer, asynchronous assertion and synchronous release

module gob_reset_sync (
  input  clk,
  input  reset_n,
  input  test_mode,
  output reset
);

  reg stage1;
  reg stage2;

  // These two flops are the only ones with an asynchronous reset, and they stay out of the scan chains.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  // Test mode hands the reset pin straight to the logic
  assign reset = test_mode ? ~reset_n : stage2;

endmodule
