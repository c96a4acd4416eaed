// Unit testbench of the clock gate, synchronizer and reset synchronizer wrappers

`timescale 1ns/1ps

module wrappers_tb;

  reg clk = 1'b0;
  reg enable = 1'b0;
  reg reset = 1'b0;
  reg test_enable = 1'b0;
  reg reset_n = 1'b0;
  reg test_mode = 1'b0;
  reg [3:0] sync_in = 4'd0;

  wire gated_clk;
  wire synced_reset;
  wire [3:0] sync_out;

  int errors = 0;
  int gated_edges = 0;
  int glitch_start = 0;

  always #5 clk = ~clk;

  gob_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  gob_sync #(.WIDTH(4)) u_sync (
    .clk (clk),
    .d   (sync_in),
    .q   (sync_out)
  );

  gob_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .reset     (synced_reset)
  );

  always @(posedge gated_clk)
    gated_edges++;

  // The gated clock must never rise or fall while clk is low
  always @(gated_clk) begin
    if (clk !== 1'b1 && gated_clk === 1'b1) begin
      $error("gated clock high while clk is low");
      errors++;
    end
  end

  task automatic check(bit condition, string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Count gated edges over the next cycles, with the enable set at the falling edge
  task automatic count_edges(bit enable_value, bit reset_value, bit test_value, int cycles, int expected, string name);
    int start_count;
    @(negedge clk);
    enable = enable_value;
    reset = reset_value;
    test_enable = test_value;
    start_count = gated_edges;
    repeat (cycles) @(negedge clk);
    check(gated_edges - start_count == expected, $sformatf("%s: %0d gated edges, expected %0d", name, gated_edges - start_count, expected));
  endtask

  initial begin
    // Clock gate
    count_edges(1'b0, 1'b0, 1'b0, 5, 0, "closed");
    count_edges(1'b1, 1'b0, 1'b0, 5, 5, "enable");
    count_edges(1'b0, 1'b1, 1'b0, 5, 5, "reset");
    count_edges(1'b0, 1'b0, 1'b1, 5, 5, "test enable");
    count_edges(1'b0, 1'b0, 1'b0, 5, 0, "closed again");

    // An enable pulse inside the high phase must not reach the gated clock
    @(posedge clk);
    glitch_start = gated_edges;
    #1 enable = 1'b1;
    #2 enable = 1'b0;
    @(negedge clk);
    check(gated_edges == glitch_start, "enable pulse in the high phase reached the gated clock");

    // Reset synchronizer, asserted at the second edge after reset_n falls and released at the
    // fourth after it rises
    check(synced_reset === 1'b1, "reset not asserted while reset_n is low");
    @(negedge clk);
    reset_n = 1'b1;
    repeat (3) @(posedge clk);
    #1 check(synced_reset === 1'b1, "reset released after three edges");
    @(posedge clk);
    #1 check(synced_reset === 1'b0, "reset still asserted after four edges");
    #2 reset_n = 1'b0;
    #0.1 check(synced_reset === 1'b0, "reset asserted between edges");
    @(posedge clk);
    #1 check(synced_reset === 1'b0, "reset asserted at the first edge");
    @(posedge clk);
    #1 check(synced_reset === 1'b1, "reset not asserted at the second edge");

    // a pulse shorter than a period still gives a reset of two periods
    @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(posedge clk);
    #1 check(synced_reset === 1'b0, "reset stuck");
    #1 reset_n = 1'b0;
    #1 reset_n = 1'b1;
    @(posedge clk);
    #1 check(synced_reset === 1'b0, "short pulse asserted at the first edge");
    @(posedge clk);
    #1 check(synced_reset === 1'b1, "short pulse not asserted at the second edge");
    @(posedge clk);
    #1 check(synced_reset === 1'b1, "short pulse released after one period");
    repeat (2) @(posedge clk);
    #1 check(synced_reset === 1'b0, "short pulse never released");

    // Test mode hands reset_n straight through
    test_mode = 1'b1;
    reset_n = 1'b0;
    #0.1 check(synced_reset === 1'b1, "test mode, reset_n low");
    reset_n = 1'b1;
    #0.1 check(synced_reset === 1'b0, "test mode, reset_n high");
    test_mode = 1'b0;

    // Synchronizer, two edges of latency
    @(negedge clk);
    sync_in = 4'ha;
    @(posedge clk);
    #1 check(sync_out !== 4'ha, "synchronizer passed after one edge");
    @(posedge clk);
    #1 check(sync_out === 4'ha, "synchronizer did not pass after two edges");

    if (errors == 0)
      $display("PASS");
    else
      $fatal(1, "FAIL: %0d errors", errors);
    $finish;
  end

endmodule
