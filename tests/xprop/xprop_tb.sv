// Four-state run from an unknown start, in which no control output may be unknown after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_HALF_NS = 0.4705;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_OFFSET_NS = 3.37;
  localparam real DRIVE_DELAY_NS = 0.2;
  localparam real APB_SAMPLE_NS = 4.0;

  localparam logic [11:0] ADDRESS_CONTROL      = 12'h000;
  localparam logic [11:0] ADDRESS_GROUP_ENABLE = 12'h004;
  localparam logic [11:0] ADDRESS_OUTPUT_SHIFT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h00c;
  localparam logic [11:0] ADDRESS_UNMAPPED     = 12'h010;

  localparam int SUBCARRIERS = 3;
  localparam int CYCLE_LIMIT = 2000;
  localparam int ERROR_LIMIT = 10;

  // Every input starts unknown, and data inputs stay unknown whenever
  // their valid or select is low.
  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 1'bx;
  logic         presetn = 1'bx;
  logic [127:0] s_iq_tdata = 'x;
  logic         s_iq_tvalid = 1'bx;
  wire          s_iq_tready;
  logic         s_iq_tlast = 1'bx;
  logic         s_iq_tuser = 1'bx;
  wire  [127:0] m_beam_tdata;
  wire          m_beam_tvalid;
  logic         m_beam_tready = 1'bx;
  wire          m_beam_tlast;
  wire  [127:0] m_index_tdata;
  wire          m_index_tvalid;
  logic         m_index_tready = 1'bx;
  wire          m_index_tlast;
  logic         apb_psel = 1'bx;
  logic         apb_penable = 1'bx;
  logic         apb_pwrite = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'bx;
  logic         test_mode = 1'bx;
  logic [15:0]  scan_in = 'x;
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
    .m_beam_tready  (m_beam_tready),
    .m_beam_tlast   (m_beam_tlast),
    .m_index_tdata  (m_index_tdata),
    .m_index_tvalid (m_index_tvalid),
    .m_index_tready (m_index_tready),
    .m_index_tlast  (m_index_tlast),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Unknown outputs
  int  error_count = 0;
  int  cycles_checked = 0;
  bit  core_checking = 0;
  bit  apb_checking = 0;
  bit  finished = 0;

  int unknown_samples [string];

  function automatic void unknown(string name, string value);
    error_count++;
    unknown_samples[name]++;
    if (error_count <= ERROR_LIMIT) begin
      $display("%0.3f ns: %s is %s", $realtime, name, value);
    end
  endfunction

  always @(negedge clk) begin
    if (core_checking) begin
      cycles_checked++;
      if ($isunknown(s_iq_tready))    unknown("s_iq_tready", $sformatf("%b", s_iq_tready));
      if ($isunknown(m_beam_tvalid))  unknown("m_beam_tvalid", $sformatf("%b", m_beam_tvalid));
      if ($isunknown(m_beam_tlast))   unknown("m_beam_tlast", $sformatf("%b", m_beam_tlast));
      if ($isunknown(m_index_tvalid)) unknown("m_index_tvalid", $sformatf("%b", m_index_tvalid));
      if ($isunknown(m_index_tlast))  unknown("m_index_tlast", $sformatf("%b", m_index_tlast));
      if ($isunknown(scan_out))       unknown("scan_out", $sformatf("%b", scan_out));
    end
    if (apb_checking) begin
      if ($isunknown(apb_pready))     unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr))    unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
    end
  end

  // Resets
  // Both pins keep the power-up limits. rst_n stays low for more than three
  // pclk periods, so that the register block's reset has cleared the apply
  // request before the core leaves its own reset.
  initial begin
    #2.0;
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    test_mode = 0;
    s_iq_tvalid = 0;
    m_beam_tready = 0;
    m_index_tready = 0;
    apb_psel = 0;
    apb_penable = 0;
  end

  initial begin
    #2.0;
    repeat (40) @(negedge clk);
    rst_n = 1;
    core_checking = 1;
  end

  initial begin
    #2.0;
    repeat (3) @(negedge pclk);
    presetn = 1;
    apb_checking = 1;
  end

  // APB master
  int reads = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    @(negedge pclk);
    apb_penable = 1;
    forever begin
      #(APB_SAMPLE_NS);
      if (apb_pready === 1'b1) break;
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!write) begin
      reads++;
      if ($isunknown(apb_prdata)) unknown("apb_prdata", $sformatf("%h after a read of %h", apb_prdata, address));
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1, address, data, read_data, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(0, address, 'x, data, error);
  endtask

  bit applied = 0;

  initial begin
    logic [31:0] data;
    wait (apb_checking);
    apb_write(ADDRESS_GROUP_ENABLE, 32'h0000_0001);
    apb_write(ADDRESS_OUTPUT_SHIFT, 32'h0000_0001);
    apb_read(ADDRESS_GROUP_ENABLE, data);
    apb_read(ADDRESS_OUTPUT_SHIFT, data);
    apb_write(ADDRESS_CONTROL, 32'h0000_0001);
    for (int poll = 0; poll < 20; poll++) begin
      apb_read(ADDRESS_STATUS, data);
      if (data[0] === 1'b0) break;
    end
    applied = 1;
    apb_read(ADDRESS_UNMAPPED, data);
    apb_read(ADDRESS_CONTROL, data);
    wait (finished);
    apb_read(ADDRESS_STATUS, data);
  end

  // IQ source
  // The first symbol runs on the reset configuration and gives only an
  // empty index beat. The second starts after the apply and has beams.
  int beats_sent = 0;

  task automatic send_symbol(input int subcarriers);
    for (int beat = 0; beat < 8 * subcarriers; beat++) begin
      @(negedge clk);
      #(DRIVE_DELAY_NS);
      s_iq_tvalid = 1;
      s_iq_tuser = (beat == 0);
      s_iq_tlast = (beat == 8 * subcarriers - 1);
      for (int lane = 0; lane < 8; lane++) begin
        s_iq_tdata[16 * lane +: 16] = $urandom;
      end
      do @(posedge clk); while (s_iq_tready !== 1'b1);
      beats_sent++;
    end
    @(negedge clk);
    #(DRIVE_DELAY_NS);
    s_iq_tvalid = 0;
    s_iq_tuser = 'x;
    s_iq_tlast = 'x;
    s_iq_tdata = 'x;
  endtask

  initial begin
    void'($urandom(7));
    wait (core_checking);
    repeat (4) @(negedge clk);
    send_symbol(1);
    wait (applied);
    send_symbol(SUBCARRIERS);
  end

  // Sinks, ready about two cycles in three
  int index_beats = 0;
  int beam_beats = 0;

  always @(negedge clk) begin
    if (core_checking) begin
      m_beam_tready <= ($urandom % 3) != 0;
      m_index_tready <= ($urandom % 3) != 0;
    end
  end

  always @(posedge clk) begin
    if (m_index_tvalid === 1'b1 && m_index_tready === 1'b1) index_beats++;
    if (m_beam_tvalid === 1'b1 && m_beam_tready === 1'b1) beam_beats++;
  end

  // End
  initial begin
    wait (core_checking);
    for (int cycle = 0; cycle < CYCLE_LIMIT; cycle++) begin
      @(negedge clk);
      if (beam_beats >= 8 * SUBCARRIERS) break;
    end
    repeat (64) @(negedge clk);
    finished = 1;
    repeat (80) @(negedge clk);
    $display("cycles %0d, beats in %0d, index beats %0d, beam beats %0d, APB reads %0d, unknown %0d",
             cycles_checked, beats_sent, index_beats, beam_beats, reads, error_count);
    if (error_count == 0 && index_beats == 2 && beam_beats == 8 * SUBCARRIERS) begin
      $display("XPROP PASS: no unknown control output in %0d cycles after reset", cycles_checked);
    end else if (error_count == 0) begin
      $display("XPROP FAIL: the traffic did not come through (index beats %0d of 2, beam beats %0d of %0d)",
               index_beats, beam_beats, 8 * SUBCARRIERS);
    end else begin
      foreach (unknown_samples[name]) begin
        $display("%s unknown in %0d samples", name, unknown_samples[name]);
      end
      $display("XPROP FAIL: %0d unknown samples", error_count);
    end
    $finish;
  end

endmodule
