// Reset synchronizer. The pin sets two flops asynchronously and they release on clock edges.
// Two more plain flops follow, so that the reset reaches the logic on a clock edge in both
// directions: it asserts at the second edge after the pin falls and releases at the fourth
// edge after the pin rises.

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

  // stage2 rises between edges when the pin falls, so the first of these flops can go metastable
  // and the second gives the reset tree a clean, timed edge.
  reg assert_stage1;
  reg assert_stage2;

  always @(posedge clk) begin
    assert_stage1 <= stage2;
    assert_stage2 <= assert_stage1;
  end

  // Test mode hands the reset pin straight to the logic
  wire reset_pin = ~reset_n;
  wire functional = ~test_mode;

  // The bypass is a kit cell so that synthesis cannot fold it into a form in which the reset pin
  // still reaches the logic with test_mode low.
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_pin),
    .B1 (functional),
    .B2 (assert_stage2),
    .Y  (reset)
  );

endmodule
