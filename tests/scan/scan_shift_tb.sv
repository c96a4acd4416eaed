// Scan shift through every chain of a stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, inversion and clock, traced from the netlist under test
  `include "chains.vh"

  localparam real HALF_PERIOD_NS = 5.0;
  localparam real PCLK_OFFSET_NS = 2.5;
  localparam int  ERROR_LIMIT = 5;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // Each half of the pattern is longer than the longest chain, so every
  // chain is at one point filled with the walking one and later with its
  // complement.
  localparam int HALF_LENGTH = longest_chain() + 40;
  localparam int SHIFT_CYCLES = 2 * HALF_LENGTH + longest_chain();

  logic         clk = 0;
  logic         pclk = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          s_iq_tready;
  wire  [127:0] m_beam_tdata;
  wire          m_beam_tvalid;
  wire          m_beam_tlast;
  wire  [127:0] m_index_tdata;
  wire          m_index_tvalid;
  wire          m_index_tlast;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  orpiment_gob dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .pclk           (pclk),
    .presetn        (1'b1),
    .s_iq_tdata     (128'd0),
    .s_iq_tvalid    (1'b0),
    .s_iq_tready    (s_iq_tready),
    .s_iq_tlast     (1'b0),
    .s_iq_tuser     (1'b0),
    .m_beam_tdata   (m_beam_tdata),
    .m_beam_tvalid  (m_beam_tvalid),
    .m_beam_tready  (1'b0),
    .m_beam_tlast   (m_beam_tlast),
    .m_index_tdata  (m_index_tdata),
    .m_index_tvalid (m_index_tvalid),
    .m_index_tready (1'b0),
    .m_index_tlast  (m_index_tlast),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // Both run at 100 MHz, and pclk trails by a quarter period so that the
  // two domains never shift at the same instant.
  always #(HALF_PERIOD_NS) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(HALF_PERIOD_NS) pclk = ~pclk;
  end

  // Patterns
  // The first half is a walking one whose gap grows by a bit after every
  // one, from a first gap that differs per chain. A shifted copy never
  // matches it, so a chain of the wrong length fails, and so does a chain
  // fed from another scan_in. The second half is the complement.
  bit pattern [CHAIN_COUNT][2 * HALF_LENGTH];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      automatic int next_one = 0;
      automatic int gap = chain + 1;
      for (int position = 0; position < HALF_LENGTH; position++) begin
        pattern[chain][position] = (position == next_one);
        if (position == next_one) begin
          next_one += gap;
          gap++;
        end
        pattern[chain][HALF_LENGTH + position] = ~pattern[chain][position];
      end
    end
  end

  // Shift and compare
  // At the falling edge of cycle n, scan_out of a chain of length L shows
  // the bit driven into scan_in at cycle n - L.
  int mismatches [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  bit domain_done [2];

  task automatic shift_domain(input bit on_pclk);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      if (on_pclk) begin
        @(negedge pclk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_ON_PCLK[chain] != on_pclk) continue;
        if (cycle >= CHAIN_LENGTH[chain] && cycle - CHAIN_LENGTH[chain] < 2 * HALF_LENGTH) begin
          logic expected;
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= ERROR_LIMIT) begin
              $display("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] <= cycle < 2 * HALF_LENGTH ? pattern[chain][cycle] : 1'b0;
      end
    end
    domain_done[on_pclk] = 1;
  endtask

  initial begin
    fork
      shift_domain(0);
      shift_domain(1);
    join_none
  end

  // Results
  initial begin
    int failed;
    int flops;
    wait (domain_done[0] && domain_done[1]);
    failed = 0;
    flops = 0;
    $display("chain  clock  flops  inverting  compared  mismatches");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("%5d  %5s  %5d  %9s  %8d  %10d", chain, CHAIN_ON_PCLK[chain] ? "pclk" : "clk", CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "yes" : "no", compared[chain], mismatches[chain]);
      flops += CHAIN_LENGTH[chain];
      if (mismatches[chain] != 0 || compared[chain] != 2 * HALF_LENGTH || CHAIN_LENGTH[chain] == 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits through each", CHAIN_COUNT, flops, 2 * HALF_LENGTH);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
