// Power-up with both reset pins low, released at +rst= and +presetn= (ns), then one symbol

`timescale 1ns/1ps

module power_up_resets;

  localparam real CLK_HALF_NS = 0.4705;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 5.0;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam real SYMBOL_START_NS = 300.0;
  localparam int SUBCARRIERS = 8;
  localparam logic [127:0] EMPTY_BEAT = {32'h0000_0020, 96'd0};

  real rst_release_ns;
  real presetn_release_ns;

  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 1;
  logic         presetn = 1;
  logic [127:0] s_iq_tdata = 0;
  logic         s_iq_tvalid = 0;
  wire          s_iq_tready;
  logic         s_iq_tlast = 0;
  logic         s_iq_tuser = 0;
  wire  [127:0] m_beam_tdata;
  wire          m_beam_tvalid;
  wire          m_beam_tlast;
  wire  [127:0] m_index_tdata;
  wire          m_index_tvalid;
  wire          m_index_tlast;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  orpiment_gob dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_iq_tdata     (s_iq_tdata),
    .s_iq_tvalid    (s_iq_tvalid),
    .s_iq_tready    (s_iq_tready),
    .s_iq_tlast     (s_iq_tlast),
    .s_iq_tuser     (s_iq_tuser),
    .m_beam_tdata   (m_beam_tdata),
    .m_beam_tvalid  (m_beam_tvalid),
    .m_beam_tready  (1'b1),
    .m_beam_tlast   (m_beam_tlast),
    .m_index_tdata  (m_index_tdata),
    .m_index_tvalid (m_index_tvalid),
    .m_index_tready (1'b1),
    .m_index_tlast  (m_index_tlast),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Resets
  // The pins fall just after time 0, so that the synchronizers' asynchronous set acts
  // on the random start state as it would at power-up.
  initial begin
    if (!$value$plusargs("rst=%f", rst_release_ns)) $fatal(1, "no +rst= given");
    if (!$value$plusargs("presetn=%f", presetn_release_ns)) $fatal(1, "no +presetn= given");
    #0.01;
    rst_n = 0;
    presetn = 0;
    fork
      begin #(rst_release_ns - 0.01); rst_n = 1; end
      begin #(presetn_release_ns - 0.01); presetn = 1; end
    join
  end

  // Outputs
  // Beats before the core's reset has asserted come from the random start state, and
  // are not counted.
  int index_beats = 0;
  int empty_beats = 0;
  int beam_beats = 0;

  always @(posedge clk) begin
    if ($realtime > SYMBOL_START_NS) begin
      if (m_index_tvalid) begin
        index_beats++;
        if (m_index_tdata == EMPTY_BEAT && m_index_tlast) empty_beats++;
        $display("%0.3f ns: index beat %h_%h, tlast %b", $realtime, m_index_tdata[127:64],
                 m_index_tdata[63:0], m_index_tlast);
      end
      if (m_beam_tvalid) beam_beats++;
    end
  end

  // One symbol, no apply
  initial begin
    #(SYMBOL_START_NS);
    @(posedge clk);
    for (int beat = 0; beat < 8 * SUBCARRIERS; beat++) begin
      #(DRIVE_DELAY_NS);
      s_iq_tvalid = 1;
      s_iq_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_iq_tuser = (beat == 0);
      s_iq_tlast = (beat == 8 * SUBCARRIERS - 1);
      @(posedge clk);
      while (!s_iq_tready) @(posedge clk);
    end
    #(DRIVE_DELAY_NS);
    s_iq_tvalid = 0;
    #3000;

    if (index_beats == 1 && empty_beats == 1 && beam_beats == 0) begin
      $display("POWER-UP EMPTY: one empty index beat and no beams");
    end else begin
      $display("POWER-UP CONFIGURED: %0d index beats (%0d empty) and %0d beam beats",
               index_beats, empty_beats, beam_beats);
    end
    $finish;
  end

endmodule
