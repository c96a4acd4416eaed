// Self-checking top-level testbench of orpiment_gob

`timescale 1ns/1ps

module orpiment_gob_tb;

  import gob_model_pkg::*;
  import gob_stimulus_pkg::*;

  localparam logic [11:0] ADDRESS_CONTROL      = 12'h000;
  localparam logic [11:0] ADDRESS_GROUP_ENABLE = 12'h004;
  localparam logic [11:0] ADDRESS_OUTPUT_SHIFT = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h00c;

  localparam int          STATUS_BUSY = 0;
  localparam logic [31:0] STICKY_MASK = 32'h0000_1f00;

  localparam int          SYMBOL_SUBCARRIERS = 1092;
  localparam int          GROUP_SIZE = 48;
  localparam logic [31:0] ALL_GROUPS = 32'hffff_ffff;
  localparam logic [31:0] THIRD_OF_GROUPS = 32'h0024_9249;

  localparam real PCLK_HALF_NS = 5.0;
  localparam real PCLK_OFFSET_NS = 3.37;
  localparam real APB_DELAY_NS = 1.0;
  localparam real IDLE_WINDOW_NS = 10000.0;
  localparam int  ERROR_LIMIT = 25;
  localparam int  STALL_LIMIT_CYCLES = 6000;

  // run settings
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 0.941;
  real   drive_delay_ns = 0.235;
  real   reset_delay_ns = 0.117;
  real   watchdog_ns = 200000.0;
  bit    settings_ready = 0;
  gob_random rng;

  // ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         pclk = 0;
  logic         presetn = 0;
  logic [127:0] s_iq_tdata = '0;
  logic         s_iq_tvalid = 0;
  wire          s_iq_tready;
  logic         s_iq_tlast = 0;
  logic         s_iq_tuser = 0;
  wire  [127:0] m_beam_tdata;
  wire          m_beam_tvalid;
  logic         m_beam_tready = 0;
  wire          m_beam_tlast;
  wire  [127:0] m_index_tdata;
  wire          m_index_tvalid;
  logic         m_index_tready = 0;
  wire          m_index_tlast;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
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

  // ---------------------------------------------------------------------------------------------
  // Settings and clocks

  initial begin : settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    drive_delay_ns = period_ns / 4.0;
    reset_delay_ns = period_ns / 8.0;
    rng = new(longint'(seed));
    case (test_name)
      "workload": watchdog_ns = 120000.0;
      "partial":  watchdog_ns = 120000.0;
      default:    watchdog_ns = 250000.0;
    endcase
    settings_ready = 1;
  end

  initial begin : core_clock
    real high_ns;
    real low_ns;
    wait (settings_ready);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // With the odd offset and a period ratio that is not a whole number, pclk edges fall at every
  // phase of clk over a run, so the crossings see early and late arrivals alike.
  initial begin : apb_clock
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1;
      #(PCLK_HALF_NS) pclk = 0;
      #(PCLK_HALF_NS);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Resets as the logic sees them
  //
  // Each reset asserts at the second rising edge of its clock after the pin falls and releases at
  // the fourth after the pin rises. The bench follows the pins with the same stages, so that its
  // checks and its models change state at the edges where the design does.

  bit core_pin_stage1 = 1;
  bit core_pin_stage2 = 1;
  bit core_reset_stage1 = 1;
  bit core_in_reset = 1;
  bit apb_pin_stage1 = 1;
  bit apb_pin_stage2 = 1;
  bit apb_reset_stage1 = 1;
  bit apb_in_reset = 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_pin_stage1 <= 1;
      core_pin_stage2 <= 1;
    end else begin
      core_pin_stage1 <= 0;
      core_pin_stage2 <= core_pin_stage1;
    end
  end

  always @(posedge clk) begin
    core_reset_stage1 <= core_pin_stage2;
    core_in_reset <= core_reset_stage1;
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pin_stage1 <= 1;
      apb_pin_stage2 <= 1;
    end else begin
      apb_pin_stage1 <= 0;
      apb_pin_stage2 <= apb_pin_stage1;
    end
  end

  always @(posedge pclk) begin
    apb_reset_stage1 <= apb_pin_stage2;
    apb_in_reset <= apb_reset_stage1;
  end

  // ---------------------------------------------------------------------------------------------
  // Errors and the end of a run

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns (%s): %s", $realtime, test_name, message);
    if (error_count == ERROR_LIMIT) begin
      $display("error limit reached");
      end_run();
    end
  endfunction

  function automatic void end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", error_count, test_name);
      $display("BENCH FAIL");
      $error("run %s failed", test_name);
    end
    $finish;
  endfunction

  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    end_run();
  end

  // ---------------------------------------------------------------------------------------------
  // Reference models
  //
  // model[1] is used only where the specification leaves an outcome open (a symbol that starts
  // during an apply, a register-block reset during the handshake). Both models take every input
  // beat and differ only in when they take a configuration. An output beat must match at least
  // one live model, and a model that misses is ruled out until the two are joined again.

  gob_model    model[2];
  bit          model_live[2];
  int          model_count = 1;
  logic [31:0] expected_sticky = '0;

  initial begin : models
    model[0] = new();
    model[1] = new();
    model_live[0] = 1;
    model_live[1] = 0;
  end

  function automatic void use_two_models();
    model_count = 2;
    model_live[0] = 1;
    model_live[1] = 1;
  endfunction

  function automatic void set_models(logic [31:0] enable, logic [1:0] shift);
    for (int h = 0; h < model_count; h++)
      model[h].set_config(enable, shift);
  endfunction

  function automatic void reset_models();
    for (int h = 0; h < model_count; h++) begin
      model[h].reset();
      model_live[h] = 1;
    end
  endfunction

  // Call only between symbols, once the outputs have drained and both models took the same
  // configuration.
  function automatic void join_models();
    int keep;
    keep = model_live[0] ? 0 : 1;
    for (int h = 0; h < model_count; h++)
      if (!model_live[h]) begin
        model[h].index_data = model[keep].index_data;
        model[h].index_last = model[keep].index_last;
        model[h].beam_data = model[keep].beam_data;
        model[h].beam_last = model[keep].beam_last;
        model_live[h] = 1;
      end
  endfunction

  function automatic bit model_empty(int h);
    return model[h].index_data.size() == 0 && model[h].beam_data.size() == 0;
  endfunction

  function automatic bit outputs_expected();
    for (int h = 0; h < model_count; h++)
      if (model_live[h] && model_empty(h))
        return 0;
    return 1;
  endfunction

  // We move the model's error bits into the expected STATUS as they come and clear them,
  // because the model would otherwise keep them for good.
  function automatic void collect_events();
    expected_sticky |= model[0].errors & STICKY_MASK;
    for (int h = 0; h < model_count; h++)
      model[h].errors = '0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // IQ source

  typedef struct {
    logic [127:0] data;
    bit           user;
    bit           last;
    bit           first;
  } beat_t;

  beat_t source_queue[$];
  bit    source_offering = 0;
  bit    source_offering_user = 0;
  bit    source_first = 0;
  bit    hold_symbol_start = 0;
  bit    source_hold = 0;
  int    source_gap_percent = 0;
  int    source_gap_max = 1;
  int    source_pace = 0;
  bit    source_junk = 1;

  initial begin : source
    int    gap;
    int    pace_count;
    beat_t beat;
    gap = 0;
    pace_count = 0;
    wait (settings_ready);
    forever begin
      @(posedge clk);
      if (s_iq_tvalid && s_iq_tready) begin
        source_offering = 0;
        source_offering_user = 0;
        if (source_gap_percent > 0 && rng.chance(source_gap_percent))
          gap = rng.range(1, source_gap_max);
      end
      if (pace_count > 0)
        pace_count--;

      #(drive_delay_ns);

      // A core reset takes the offered beat back.
      if (!rst_n) begin
        source_offering = 0;
        source_offering_user = 0;
      end

      if (!source_offering) begin
        if (gap > 0) begin
          gap--;
        end else if (rst_n && !source_hold && source_queue.size() > 0
                     && !(hold_symbol_start && source_queue[0].user)
                     && !(source_pace > 0 && source_queue[0].first && pace_count > 0)) begin
          beat = source_queue.pop_front();
          if (beat.first && source_pace > 0)
            pace_count = source_pace;
          s_iq_tdata = beat.data;
          s_iq_tuser = beat.user;
          s_iq_tlast = beat.last;
          source_first = beat.first;
          s_iq_tvalid = 1;
          source_offering = 1;
          source_offering_user = beat.user;
        end
      end

      if (!source_offering) begin
        s_iq_tvalid = 0;
        source_first = 0;
        if (source_junk) begin
          s_iq_tdata = rng.word128();
          s_iq_tuser = rng.chance(50);
          s_iq_tlast = rng.chance(50);
        end else begin
          s_iq_tuser = 0;
          s_iq_tlast = 0;
        end
      end
    end
  end

  function automatic void queue_subcarrier(logic [1023:0] data, bit user, int last_beat, int beats);
    beat_t beat;
    for (int b = 0; b < beats; b++) begin
      beat.data = data[128 * b +: 128];
      beat.user = user && b == 0;
      beat.last = b == last_beat;
      beat.first = b == 0;
      source_queue.push_back(beat);
    end
  endfunction

  // One scene per group, so every group has strong beams of its own
  function automatic void queue_symbol(int subcarriers, style_t style, bit with_tlast = 1);
    gob_scene scene;
    for (int number = 0; number < subcarriers; number++) begin
      if (number % GROUP_SIZE == 0)
        scene = new(rng, style);
      queue_subcarrier(scene.subcarrier(rng, number), number == 0,
                       (with_tlast && number == subcarriers - 1) ? 7 : -1, 8);
    end
  endfunction

  function automatic logic [1023:0] make_subcarrier(style_t style);
    gob_scene scene;
    scene = new(rng, style);
    return scene.subcarrier(rng, 0);
  endfunction

  function automatic bit source_idle();
    return source_queue.size() == 0 && !source_offering;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Output sinks

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_STALLED
  } ready_mode_t;

  ready_mode_t beam_ready_mode = READY_ALWAYS;
  ready_mode_t index_ready_mode = READY_ALWAYS;
  int          sink_gap_percent = 10;

  function automatic bit next_ready(ready_mode_t mode, inout int gap);
    case (mode)
      READY_ALWAYS:
        return 1;
      READY_STALLED:
        return 0;
      default: begin
        if (gap > 0) begin
          gap--;
          return 0;
        end
        if (rng.chance(sink_gap_percent)) begin
          gap = rng.range(1, 20) - 1;
          return 0;
        end
        return 1;
      end
    endcase
  endfunction

  initial begin : beam_sink
    int gap;
    gap = 0;
    wait (settings_ready);
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      m_beam_tready = next_ready(beam_ready_mode, gap);
    end
  end

  initial begin : index_sink
    int gap;
    gap = 0;
    wait (settings_ready);
    forever begin
      @(posedge clk);
      #(drive_delay_ns);
      m_index_tready = next_ready(index_ready_mode, gap);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Core-side monitor

  bit      checks_armed = 0;
  bit      core_was_in_reset = 1;
  longint  core_cycle = 0;
  int      input_beats = 0;
  int      input_subcarriers = 0;
  realtime last_subcarrier_time = 0.0;
  int      handshakes = 0;
  longint  first_input_cycle = -1;
  longint  first_index_cycle = -1;
  longint  first_beam_cycle = -1;

  int           index_beats = 0;
  int           index_groups = 0;
  int           beam_beats = 0;
  int           beam_groups = 0;
  int           beam_beats_in_group = 0;
  int           beam_group_number = 0;
  int           index_group_numbers[$];
  longint       index_accept_cycles[$];
  bit           index_stalled = 0;
  bit           beam_stalled = 0;
  logic [127:0] index_held_data = '0;
  logic [127:0] beam_held_data = '0;
  logic         index_held_last = 0;
  logic         beam_held_last = 0;
  bit           index_unexpected_reported = 0;
  bit           beam_unexpected_reported = 0;
  bit           order_reported = 0;
  int           survivors[2] = '{0, 0};

  function automatic void clear_stream_state();
    index_groups = 0;
    beam_groups = 0;
    beam_beats_in_group = 0;
    index_group_numbers.delete();
    index_accept_cycles.delete();
    index_stalled = 0;
    beam_stalled = 0;
    index_unexpected_reported = 0;
    beam_unexpected_reported = 0;
    order_reported = 0;
  endfunction

  function automatic void accept_input();
    for (int h = 0; h < model_count; h++)
      model[h].push_beat(s_iq_tdata, s_iq_tuser, s_iq_tlast);
    collect_events();
    input_beats++;
    if (source_first) begin
      input_subcarriers++;
      last_subcarrier_time = $realtime;
    end
  endfunction

  function automatic string index_text(logic [127:0] data, bit last);
    string text;
    text = $sformatf("group %0d", data[100:96]);
    if (data[101])
      text = {text, " empty"};
    if (last)
      text = {text, " last"};
    text = {text, " ["};
    for (int rank = 0; rank < 16; rank++)
      text = {text, $sformatf(" %0d", data[6 * rank +: 6])};
    return {text, " ]"};
  endfunction

  // An output beat is checked against every live model; one that matches none is an error.
  function automatic void take_index(logic [127:0] data, logic last);
    bit           match[2];
    bit           any;
    string        detail;
    logic [127:0] expected;
    bit           expected_last;
    any = 0;
    detail = "";
    for (int h = 0; h < model_count; h++) begin
      match[h] = 0;
      if (!model_live[h])
        continue;
      if (model[h].index_data.size() == 0) begin
        if (detail == "")
          detail = "no index beat expected";
        continue;
      end
      expected = model[h].index_data.pop_front();
      expected_last = model[h].index_last.pop_front();
      match[h] = data === expected && last === expected_last;
      if (!match[h] && detail == "")
        detail = $sformatf("expected %s", index_text(expected, expected_last));
      any |= match[h];
    end
    if (!any)
      fail($sformatf("index beat %0d: got %s (%h), %s", index_beats, index_text(data, last), data, detail));
    else
      rule_out(match);
    index_beats++;
    if (data[101] !== 1'b1) begin
      index_groups++;
      index_group_numbers.push_back(int'(data[100:96]));
      index_accept_cycles.push_back(core_cycle);
    end
  endfunction

  function automatic void take_beam(logic [127:0] data, logic last);
    bit           match[2];
    bit           any;
    string        detail;
    logic [127:0] expected;
    bit           expected_last;
    if (beam_beats_in_group == 0) begin
      beam_group_number = index_group_numbers.size() > 0 ? index_group_numbers.pop_front() : -1;
      if (index_accept_cycles.size() > 0)
        void'(index_accept_cycles.pop_front());
      beam_groups++;
    end
    any = 0;
    detail = "";
    for (int h = 0; h < model_count; h++) begin
      match[h] = 0;
      if (!model_live[h])
        continue;
      if (model[h].beam_data.size() == 0) begin
        if (detail == "")
          detail = "no beam beat expected";
        continue;
      end
      expected = model[h].beam_data.pop_front();
      expected_last = model[h].beam_last.pop_front();
      match[h] = data === expected && last === expected_last;
      if (!match[h] && detail == "")
        detail = $sformatf("expected %h last %0b", expected, expected_last);
      any |= match[h];
    end
    if (!any)
      fail($sformatf("beam beat %0d (group %0d, subcarrier %0d, beat %0d): got %h last %0b, %s",
                     beam_beats, beam_group_number, beam_beats_in_group / 8, beam_beats_in_group % 8,
                     data, last, detail));
    else
      rule_out(match);
    beam_beats++;
    beam_beats_in_group++;
    if (last === 1'b1)
      beam_beats_in_group = 0;
  endfunction

  function automatic void rule_out(bit match[2]);
    for (int h = 0; h < model_count; h++)
      if (model_live[h] && !match[h]) begin
        model_live[h] = 0;
        $display("%0.3f ns: outputs follow model %0d, model %0d ruled out", $realtime, 1 - h, h);
        survivors[1 - h]++;
      end
  endfunction

  function automatic bit index_available();
    for (int h = 0; h < model_count; h++)
      if (model_live[h] && model[h].index_data.size() > 0)
        return 1;
    return 0;
  endfunction

  function automatic bit beam_available();
    for (int h = 0; h < model_count; h++)
      if (model_live[h] && model[h].beam_data.size() > 0)
        return 1;
    return 0;
  endfunction

  function automatic void monitor_core();
    bit leaving_reset;
    leaving_reset = core_was_in_reset && !core_in_reset;
    core_was_in_reset = core_in_reset;

    if ($isunknown({s_iq_tready, m_beam_tvalid, m_index_tvalid}))
      fail($sformatf("unknown control output: s_iq_tready %b m_beam_tvalid %b m_index_tvalid %b",
                     s_iq_tready, m_beam_tvalid, m_index_tvalid));

    // nothing moves while the core is in reset
    if (core_in_reset) begin
      if (s_iq_tready !== 1'b0 || m_beam_tvalid !== 1'b0 || m_index_tvalid !== 1'b0)
        fail($sformatf("port active during core reset: s_iq_tready %b m_beam_tvalid %b m_index_tvalid %b",
                       s_iq_tready, m_beam_tvalid, m_index_tvalid));
      clear_stream_state();
      return;
    end
    if (leaving_reset && s_iq_tready !== 1'b1)
      fail("s_iq_tready is 0 in the first cycle after the core reset");

    // a stalled beat stays, unchanged, until it is taken
    if (index_stalled) begin
      if (m_index_tvalid !== 1'b1)
        fail("m_index_tvalid fell without a handshake");
      else if (m_index_tdata !== index_held_data || m_index_tlast !== index_held_last)
        fail("m_index_tdata or m_index_tlast changed while stalled");
    end
    if (beam_stalled) begin
      if (m_beam_tvalid !== 1'b1)
        fail("m_beam_tvalid fell without a handshake");
      else if (m_beam_tdata !== beam_held_data || m_beam_tlast !== beam_held_last)
        fail("m_beam_tdata or m_beam_tlast changed while stalled");
    end
    if (m_index_tvalid && $isunknown({m_index_tlast, m_index_tdata}))
      fail("unknown bits on a valid index beat");
    if (m_beam_tvalid && $isunknown({m_beam_tlast, m_beam_tdata}))
      fail("unknown bits on a valid beam beat");

    // a group's first beam beat waits for its index beat to be taken
    // and comes four cycles after it at the earliest
    if (m_beam_tvalid && beam_beats_in_group == 0 && index_groups <= beam_groups) begin
      if (!order_reported)
        fail($sformatf("beam beat of group %0d offered before its index beat was taken", beam_groups));
      order_reported = 1;
    end else if (m_beam_tvalid && beam_beats_in_group == 0 && core_cycle - index_accept_cycles[0] < 4) begin
      if (!order_reported)
        fail($sformatf("beam beat of group %0d offered %0d cycles after its index beat was taken",
                       beam_groups, core_cycle - index_accept_cycles[0]));
      order_reported = 1;
    end else begin
      order_reported = 0;
    end

    if (s_iq_tvalid && s_iq_tready) begin
      accept_input();
      handshakes++;
      if (first_input_cycle < 0)
        first_input_cycle = core_cycle;
    end
    if (m_index_tvalid && first_index_cycle < 0)
      first_index_cycle = core_cycle;
    if (m_beam_tvalid && first_beam_cycle < 0)
      first_beam_cycle = core_cycle;

    if (m_index_tvalid && !index_available()) begin
      if (!index_unexpected_reported)
        fail($sformatf("index beat offered with none expected: %s", index_text(m_index_tdata, m_index_tlast)));
      index_unexpected_reported = 1;
    end
    if (m_beam_tvalid && !beam_available()) begin
      if (!beam_unexpected_reported)
        fail($sformatf("beam beat offered with none expected: %h", m_beam_tdata));
      beam_unexpected_reported = 1;
    end

    if (m_index_tvalid && m_index_tready) begin
      take_index(m_index_tdata, m_index_tlast);
      index_unexpected_reported = 0;
      handshakes++;
    end
    if (m_beam_tvalid && m_beam_tready) begin
      take_beam(m_beam_tdata, m_beam_tlast);
      beam_unexpected_reported = 0;
      handshakes++;
    end

    index_stalled = m_index_tvalid && !m_index_tready;
    index_held_data = m_index_tdata;
    index_held_last = m_index_tlast;
    beam_stalled = m_beam_tvalid && !m_beam_tready;
    beam_held_data = m_beam_tdata;
    beam_held_last = m_beam_tlast;

    // The reset reaches the logic at this edge, after the transfers above.
    if (core_reset_stage1)
      reset_models();
  endfunction

  always @(posedge clk) begin
    core_cycle++;
    if (checks_armed)
      monitor_core();
  end

  // The neighbours sample these outputs without a synchronizer, so they may change only at a
  // rising edge of their own clock, when a reset asserts as well. The reset pins move an eighth
  // of a period or more after an edge.
  realtime clk_edge_time = 0.0;
  realtime pclk_edge_time = 0.0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge pclk)
    pclk_edge_time = $realtime;

  always @(s_iq_tready or m_beam_tvalid or m_index_tvalid) begin
    if (checks_armed && $realtime - clk_edge_time > reset_delay_ns / 2.0)
      fail($sformatf("core output changed %0.3f ns after a clk edge: s_iq_tready %b m_beam_tvalid %b m_index_tvalid %b",
                     $realtime - clk_edge_time, s_iq_tready, m_beam_tvalid, m_index_tvalid));
  end

  // ---------------------------------------------------------------------------------------------
  // APB master and register checks

  bit          apb_armed = 0;
  int          apb_waits = 0;
  int          register_resets = 0;
  realtime     presetn_release_time = 0.0;
  logic [31:0] mirror_group_enable = '0;
  logic [1:0]  mirror_output_shift = '0;

  always @(posedge pclk) begin
    if (apb_armed) begin
      if ($isunknown(apb_pready))
        fail("apb_pready unknown");
      if (apb_in_reset && apb_pready !== 1'b0)
        fail("apb_pready high while the register block is in reset");
    end
  end

  // See the core outputs above
  always @(apb_pready) begin
    if (apb_armed && $realtime - pclk_edge_time > APB_DELAY_NS / 4.0)
      fail($sformatf("apb_pready changed %0.3f ns after a pclk edge", $realtime - pclk_edge_time));
  end

  function automatic bit unmapped(logic [11:0] address);
    return address[11:2] > 3;
  endfunction

  // Starts in the current cycle, so call it just after a rising pclk edge.
  task automatic apb_access_now(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output logic slverr);
    int waits;
    int resets_before;
    bit settled;
    resets_before = register_resets;
    settled = presetn && $realtime > presetn_release_time + 40.0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : rng.next();
    @(posedge pclk);
    #(APB_DELAY_NS);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 40) begin
        fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", address));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_waits = waits;
    if (waits > 0 && settled && register_resets == resets_before)
      fail($sformatf("APB access to 0x%03h took %0d wait states out of reset", address, waits));
    if ($isunknown(slverr) || (!write && $isunknown(rdata)))
      fail($sformatf("unknown APB response from 0x%03h: pslverr %b prdata %h", address, slverr, rdata));
    #(APB_DELAY_NS);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = rng.chance(50);
    apb_paddr = rng.next();
    apb_pwdata = rng.next();
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    @(posedge pclk);
    #(APB_DELAY_NS);
    apb_access_now(write, address, wdata, rdata, slverr);
  endtask

  function automatic void mirror_write(logic [11:0] address, logic [31:0] value);
    case (address[11:2])
      10'd1: mirror_group_enable = value;
      10'd2: mirror_output_shift = value[1:0];
      10'd3: expected_sticky &= ~(value & STICKY_MASK);
      default: ;
    endcase
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] value, input bit expect_error);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1, address, value, rdata, slverr);
    if (slverr !== expect_error)
      fail($sformatf("APB write of %h to 0x%03h: pslverr %b, expected %b", value, address, slverr, expect_error));
    if (!expect_error)
      mirror_write(address, value);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    write_expect(address, value, unmapped(address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic slverr;
    apb_access(0, address, '0, value, slverr);
    if (slverr !== unmapped(address))
      fail($sformatf("APB read of 0x%03h: pslverr %b", address, slverr));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%03h reads %h, expected %h", address, value, expected));
  endtask

  task automatic check_mirror();
    check_register(ADDRESS_GROUP_ENABLE, mirror_group_enable);
    check_register(ADDRESS_OUTPUT_SHIFT, {30'b0, mirror_output_shift});
    check_register(ADDRESS_CONTROL, '0);
  endtask

  task automatic wait_not_busy();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      read_register(ADDRESS_STATUS, value);
      polls++;
    end while (value[STATUS_BUSY] !== 1'b0 && polls < 100);
    if (value[STATUS_BUSY] !== 1'b0)
      fail("STATUS.BUSY stays set");
  endtask

  // Sticky bits can still be crossing from the core, so a missing bit is polled for a while.
  task automatic check_status(input string where);
    logic [31:0] value;
    logic [31:0] sticky;
    int          polls;
    polls = 0;
    forever begin
      read_register(ADDRESS_STATUS, value);
      sticky = value & STICKY_MASK;
      polls++;
      if (sticky === expected_sticky || (sticky & ~expected_sticky) != 0 || polls >= 80)
        break;
    end
    if (sticky !== expected_sticky)
      fail($sformatf("STATUS after %s: sticky bits %h, expected %h", where, sticky, expected_sticky));
    if ((value & ~(STICKY_MASK | 32'h1)) != 0)
      fail($sformatf("STATUS after %s: reserved bits set in %h", where, value));
  endtask

  task automatic clear_status(input string where);
    logic [31:0] value;
    check_status(where);
    write_register(ADDRESS_STATUS, expected_sticky | 32'h1);
    read_register(ADDRESS_STATUS, value);
    if ((value & STICKY_MASK) != 0)
      fail($sformatf("STATUS sticky bits %h left after a clear", value & STICKY_MASK));
  endtask

  // Symbol starts are held for the whole exchange, so the first symbol after it takes the new
  // configuration and every earlier one the old.
  task automatic apply_config(input logic [31:0] enable, input logic [1:0] shift);
    logic [31:0] value;
    write_register(ADDRESS_GROUP_ENABLE, enable);
    write_register(ADDRESS_OUTPUT_SHIFT, {30'b0, shift});
    hold_source_starts();
    write_register(ADDRESS_CONTROL, 32'h1);
    read_register(ADDRESS_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b1)
      fail("STATUS.BUSY clear right after an apply");
    wait_not_busy();
    set_models(enable, shift);
    hold_symbol_start = 0;
  endtask

  // The source decides at a fixed point of the clk cycle, so one cycle after the hold is set
  // no new symbol start can appear.
  task automatic hold_source_starts();
    hold_symbol_start = 1;
    repeat (2)
      @(posedge clk);
    wait (!source_offering_user);
  endtask

  // Racing applies
  //
  // An apply reaches the core a few core cycles after the pclk edge that completes its CONTROL
  // write, called the transfer here, and the core uses it from the next symbol start that it
  // sees. A racing apply lets a held symbol start go a given number of core cycles after the
  // transfer (before it, if negative), so a case lands at the same point of the exchange at any
  // clk period. The design may give that symbol either configuration, so model 0 takes the new
  // one as the write begins and model 1 only once BUSY has cleared. A start that waits in the
  // core's input while the apply arrives may take the new configuration although it came before
  // the transfer, which model 0 allows. The outcome is read from the model that the outputs rule
  // out.

  typedef enum int {
    OUTCOME_NONE,
    OUTCOME_OLD,
    OUTCOME_NEW
  } outcome_t;

  int race_outcomes[3] = '{0, 0, 0};
  int race_survivors[2];

  function automatic void expect_outcome();
    race_survivors = survivors;
  endfunction

  function automatic outcome_t outcome_seen();
    if (survivors[0] > race_survivors[0])
      return OUTCOME_NEW;
    if (survivors[1] > race_survivors[1])
      return OUTCOME_OLD;
    return OUTCOME_NONE;
  endfunction

  function automatic string outcome_text(outcome_t outcome);
    case (outcome)
      OUTCOME_NEW: return "new";
      OUTCOME_OLD: return "old";
      default:     return "either";
    endcase
  endfunction

  // The earliest release, one cycle after the write's setup phase begins
  function automatic int first_release();
    return 1 - int'($floor((4.0 * PCLK_HALF_NS - APB_DELAY_NS) / period_ns));
  endfunction

  // Returns as the CONTROL write begins, with the time of its transfer
  task automatic wait_apply_write(output realtime transfer);
    wait (apb_psel && apb_pwrite && apb_paddr == ADDRESS_CONTROL);
    transfer = pclk_edge_time + 4.0 * PCLK_HALF_NS;
  endtask

  task automatic apply_racing(input logic [31:0] enable, input logic [1:0] shift, input int offset);
    write_register(ADDRESS_GROUP_ENABLE, enable);
    write_register(ADDRESS_OUTPUT_SHIFT, {30'b0, shift});
    hold_source_starts();
    fork
      write_register(ADDRESS_CONTROL, 32'h1);
      begin
        realtime transfer;
        realtime release_time;
        wait_apply_write(transfer);
        model[0].set_config(enable, shift);
        release_time = transfer + offset * period_ns;
        if (release_time < $realtime)
          fail($sformatf("bench: a release %0d cycles from the transfer comes before the write", offset));
        else
          #(release_time - $realtime);
        hold_symbol_start = 0;
      end
    join
    wait_not_busy();
    model[1].set_config(enable, shift);
  endtask

  // One racing apply on a symbol of the given length, drained and followed by an unraced apply
  // of every group, after which the models are joined again
  task automatic race(input logic [31:0] enable, input logic [1:0] shift, input int offset, input int subcarriers,
                      output outcome_t outcome);
    hold_source_starts();
    queue_symbol(subcarriers, STYLE_WAVES);
    expect_outcome();
    apply_racing(enable, shift, offset);
    drain("racing apply");
    outcome = outcome_seen();
    race_outcomes[outcome]++;
    $display("%0.3f ns: symbol let go %0d cycles from the transfer took the %s configuration", $realtime,
             offset, outcome_text(outcome));
    apply_config(ALL_GROUPS, 2'd1);
    join_models();
  endtask

  // The first release, counted from the transfer, whose symbol takes the new configuration,
  // found by halving between the earliest release, which the old configuration must win, and
  // one far into the exchange, which the new must win
  localparam int RACE_SPAN = 64;

  task automatic find_take(input logic [31:0] enable, input int subcarriers, output int take);
    outcome_t outcome;
    int       old_offset;
    int       middle;
    old_offset = first_release();
    take = old_offset + RACE_SPAN;
    race(enable, 2'd1, old_offset, subcarriers, outcome);
    if (outcome == OUTCOME_NEW)
      fail($sformatf("a symbol let go %0d cycles from the transfer, as the write began, took the new configuration",
                     old_offset));
    race(enable, 2'd2, take, subcarriers, outcome);
    if (outcome != OUTCOME_NEW)
      fail($sformatf("a symbol let go %0d cycles after the transfer took the %s configuration", take,
                     outcome_text(outcome)));
    while (take - old_offset > 1) begin
      middle = (old_offset + take) / 2;
      race(enable, 2'(middle), middle, subcarriers, outcome);
      if (outcome == OUTCOME_NEW)
        take = middle;
      else
        old_offset = middle;
    end
    $display("%s: a symbol let go %0d cycles from the transfer is the first to take the new configuration",
             test_name, take);
  endtask

  function automatic void check_race_outcomes(string what);
    $display("%s: %s took the old configuration %0d times, the new %0d times, either %0d times", test_name,
             what, race_outcomes[OUTCOME_OLD], race_outcomes[OUTCOME_NEW], race_outcomes[OUTCOME_NONE]);
    if (race_outcomes[OUTCOME_OLD] == 0)
      fail($sformatf("%s: none took the old configuration", what));
    if (race_outcomes[OUTCOME_NEW] == 0)
      fail($sformatf("%s: none took the new configuration", what));
    race_outcomes = '{0, 0, 0};
  endfunction

  // An unraced apply whose STATUS is read back to back from the transfer on. Returns the last
  // pclk edge after the transfer at which BUSY was read as set.
  task automatic measure_exchange(input logic [31:0] enable, input logic [1:0] shift, output int open_edges);
    logic [31:0] value;
    logic        slverr;
    realtime     transfer;
    write_register(ADDRESS_GROUP_ENABLE, enable);
    write_register(ADDRESS_OUTPUT_SHIFT, {30'b0, shift});
    hold_source_starts();
    write_register(ADDRESS_CONTROL, 32'h1);
    transfer = pclk_edge_time;
    open_edges = 0;
    for (int read = 0; read < 40; read++) begin
      apb_access_now(0, ADDRESS_STATUS, '0, value, slverr);
      if (value[STATUS_BUSY] !== 1'b1)
        break;
      open_edges = int'((pclk_edge_time - transfer) / (2.0 * PCLK_HALF_NS));
    end
    if (value[STATUS_BUSY] !== 1'b0)
      fail("STATUS.BUSY stays set");
    if (open_edges == 0)
      fail("STATUS.BUSY clear in the first read after an apply");
    $display("%s: STATUS.BUSY read as set up to pclk edge %0d after the transfer", test_name, open_edges);
    set_models(enable, shift);
    hold_symbol_start = 0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  // The source only takes back the beat it offers. Its queue is emptied unless the caller wants
  // the rest of the cut symbol to arrive after the reset.
  task automatic core_reset_assert(input bit keep_queue = 0);
    @(posedge clk);
    #(reset_delay_ns);
    rst_n = 0;
    if (!keep_queue)
      source_queue.delete();
    expected_sticky[8] = 1;
  endtask

  // Released just ahead of the source's decision point, so a queued beat is offered in the
  // first cycle out of reset.
  task automatic core_reset_release();
    @(posedge clk);
    #(reset_delay_ns);
    rst_n = 1;
  endtask

  task automatic core_reset(input int cycles, input bit keep_queue = 0);
    core_reset_assert(keep_queue);
    repeat (cycles)
      @(posedge clk);
    core_reset_release();
  endtask

  // Returns just after the pclk edge at which the reset reaches the registers, so the caller must
  // have no transfer open.
  task automatic register_reset_assert();
    presetn = 0;
    register_resets++;
    wait (apb_in_reset);
    #(APB_DELAY_NS / 2.0);
    mirror_group_enable = '0;
    mirror_output_shift = '0;
    expected_sticky = '0;
  endtask

  // Leaves the caller just after the rising pclk edge that ends the reset.
  task automatic register_reset_release();
    @(posedge pclk);
    #(APB_DELAY_NS / 2.0);
    presetn = 1;
    wait (!apb_in_reset);
    presetn_release_time = $realtime;
    #(APB_DELAY_NS / 2.0);
  endtask

  task automatic start_up();
    rst_n = 0;
    presetn = 0;
    wait (settings_ready);
    repeat (4)
      @(posedge pclk);
    checks_armed = 1;
    apb_armed = 1;
    register_reset_release();
    repeat (2)
      @(posedge pclk);
    core_reset_release();
    expected_sticky = 32'h100;
    clear_status("power-on reset");
    check_mirror();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Waiting for the design

  task automatic wait_source_idle(input string where);
    int quiet;
    int last;
    quiet = 0;
    last = handshakes;
    while (!source_idle()) begin
      @(posedge clk);
      quiet = handshakes == last ? quiet + 1 : 0;
      last = handshakes;
      if (quiet > STALL_LIMIT_CYCLES) begin
        fail($sformatf("input stuck (%s): %0d beats queued", where, source_queue.size()));
        return;
      end
    end
  endtask

  task automatic drain(input string where);
    int quiet;
    int last;
    wait_source_idle(where);
    quiet = 0;
    last = handshakes;
    while (outputs_expected() || m_beam_tvalid || m_index_tvalid) begin
      @(posedge clk);
      quiet = handshakes == last ? quiet + 1 : 0;
      last = handshakes;
      if (quiet > STALL_LIMIT_CYCLES) begin
        fail($sformatf("outputs stuck (%s): %0d index and %0d beam beats still expected", where,
                       model[model_live[0] ? 0 : 1].index_data.size(),
                       model[model_live[0] ? 0 : 1].beam_data.size()));
        return;
      end
    end
    repeat (200)
      @(posedge clk);
  endtask

  task automatic wait_subcarriers(input int count);
    wait (input_subcarriers >= count);
  endtask

  task automatic finish_run();
    beam_ready_mode = READY_ALWAYS;
    index_ready_mode = READY_ALWAYS;
    drain("end of run");
    if (outputs_expected())
      fail("expected outputs left over at the end of the run");
    check_status("end of run");
    $display("%s: %0d subcarriers in, %0d index beats and %0d beam beats out", test_name,
             input_subcarriers, index_beats, beam_beats);
    if (model_count > 1)
      $display("%s: outcomes left open by the specification went to model 0 %0d times, model 1 %0d times",
               test_name, survivors[0], survivors[1]);
    end_run();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int      first;
    int      last;
    realtime start;
    realtime stop;
    real     rate;
    source_junk = 0;
    apply_config(ALL_GROUPS, 2'd1);
    for (int symbol = 0; symbol < 4; symbol++)
      queue_symbol(SYMBOL_SUBCARRIERS, STYLE_WAVES);

    // The first symbol fills the ring, so the window starts at the second.
    wait_subcarriers(SYMBOL_SUBCARRIERS + 1);
    start = last_subcarrier_time;
    first = input_subcarriers;
    wait_subcarriers(4 * SYMBOL_SUBCARRIERS);
    stop = last_subcarrier_time;
    last = input_subcarriers;
    rate = real'(last - first) / ((stop - start) / 1000.0);
    $display("FIGURE workload_start_ns %0.1f", start);
    $display("FIGURE workload_end_ns %0.1f", stop);
    $display("FIGURE subcarriers_per_us %0.2f", rate);
    $display("workload: first index beat %0d cycles and first beam beat %0d cycles after the first input beat",
             first_index_cycle - first_input_cycle, first_beam_cycle - first_input_cycle);
    if (rate < 66.0)
      fail($sformatf("workload rate %0.2f subcarriers per us is below 66.0", rate));
  endtask

  task automatic run_idle();
    source_junk = 0;
    apply_config(ALL_GROUPS, 2'd0);
    queue_symbol(100, STYLE_WAVES);
    drain("symbol before the idle window");
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #(IDLE_WINDOW_NS);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // The input is paced at the workload's rate, one subcarrier per 16 cycles, so that the power
  // of the two runs compares like with like.
  task automatic run_partial();
    realtime start;
    source_junk = 0;
    apply_config(THIRD_OF_GROUPS, 2'd2);
    source_pace = 16;
    queue_symbol(SYMBOL_SUBCARRIERS, STYLE_WAVES);
    queue_symbol(SYMBOL_SUBCARRIERS, STYLE_WAVES);
    wait_subcarriers(SYMBOL_SUBCARRIERS + 1);
    start = last_subcarrier_time;
    wait_subcarriers(2 * SYMBOL_SUBCARRIERS);
    $display("FIGURE partial_start_ns %0.1f", start);
    $display("FIGURE partial_end_ns %0.1f", last_subcarrier_time);
    drain("partial symbols");
    source_pace = 0;

    apply_config('0, 2'd0);
    queue_symbol(SYMBOL_SUBCARRIERS, STYLE_WAVES);
    drain("symbol with every group disabled");

    apply_config(THIRD_OF_GROUPS | 32'h0040_0000, 2'd3);
    queue_symbol(SYMBOL_SUBCARRIERS, STYLE_STRONG);
  endtask

  task automatic run_stalls();
    logic [31:0] enable;
    int          length;
    source_gap_percent = 15;
    source_gap_max = 12;
    sink_gap_percent = 12;
    beam_ready_mode = READY_RANDOM;
    index_ready_mode = READY_RANDOM;
    for (int round = 0; round < 4; round++) begin
      enable = rng.next() | rng.next();
      apply_config(enable, 2'(rng.below(4)));
      for (int symbol = 0; symbol < 2; symbol++) begin
        length = rng.range(40, 260);
        queue_symbol(length, STYLE_MIXED);
      end
      wait (source_queue.size() < 8 * 60);
    end
    queue_symbol(rng.range(1, 30), STYLE_MIXED);
    drain("stalled traffic");
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic        slverr;
    int          base;
    int          kept;
    realtime     taken_time;
    realtime     reset_time;

    // core reset in mid-traffic, then a beat and an APB access in the first cycle out of it
    apply_config(ALL_GROUPS, 2'd1);
    queue_symbol(300, STYLE_WAVES);
    base = input_subcarriers;
    wait_subcarriers(base + 130);
    core_reset_assert();
    queue_symbol(60, STYLE_WAVES);
    repeat (12)
      @(posedge clk);
    core_reset_release();
    apb_access(1, ADDRESS_OUTPUT_SHIFT, 32'h2, value, slverr);
    if (slverr !== 1'b0)
      fail("APB write right after the core reset refused");
    mirror_write(ADDRESS_OUTPUT_SHIFT, 32'h2);
    check_mirror();
    drain("symbol after a core reset, no configuration");
    clear_status("core reset in mid-traffic");

    apply_config(ALL_GROUPS, 2'd2);
    queue_symbol(100, STYLE_MIXED);
    drain("traffic after the core reset");

    // core reset with a beam beat stalled on the port, after which the rest of the cut symbol
    // comes outside a symbol
    beam_ready_mode = READY_STALLED;
    queue_symbol(100, STYLE_WAVES);
    wait (m_beam_tvalid === 1'b1);
    repeat (5)
      @(posedge clk);
    if (m_beam_tvalid !== 1'b1)
      fail("bench: no beam beat waiting at the core reset");
    core_reset(10, 1);
    wait_source_idle("rest of the cut symbol");
    repeat (400)
      @(posedge clk);
    beam_ready_mode = READY_ALWAYS;
    if (expected_sticky[12] !== 1'b1)
      fail("bench: the cut symbol left no beats for after the reset");
    clear_status("core reset with the output stalled");
    apply_config(ALL_GROUPS, 2'd0);
    queue_symbol(120, STYLE_WAVES);
    drain("traffic after the stalled reset");

    // register-block reset in mid-traffic, with a transfer attempted during the reset
    apply_config(32'h0000_0005, 2'd3);
    queue_symbol(300, STYLE_STRONG);
    base = input_subcarriers;
    wait_subcarriers(base + 100);
    @(posedge pclk);
    #(APB_DELAY_NS / 2.0);
    register_reset_assert();
    fork
      begin
        #(APB_DELAY_NS / 2.0);
        apb_access_now(1, ADDRESS_GROUP_ENABLE, 32'h1234_5678, value, slverr);
        if (slverr !== 1'b0)
          fail("APB write held over the register-block reset refused");
        mirror_write(ADDRESS_GROUP_ENABLE, 32'h1234_5678);
      end
      begin
        repeat (3)
          @(posedge pclk);
        register_reset_release();
      end
    join
    check_mirror();

    // another one, with an access in the first cycle after it
    @(posedge pclk);
    #(APB_DELAY_NS / 2.0);
    register_reset_assert();
    repeat (4)
      @(posedge pclk);
    register_reset_release();
    apb_access_now(1, ADDRESS_OUTPUT_SHIFT, 32'h1, value, slverr);
    if (slverr !== 1'b0)
      fail("APB write in the first cycle after the register-block reset refused");
    if (apb_waits != 0)
      fail($sformatf("first APB access after the register-block reset waited %0d cycles", apb_waits));
    mirror_write(ADDRESS_OUTPUT_SHIFT, 32'h1);
    check_mirror();

    // a read held over the reset sees the reset value
    write_register(ADDRESS_GROUP_ENABLE, 32'h8000_0001);
    @(posedge pclk);
    #(APB_DELAY_NS / 2.0);
    register_reset_assert();
    fork
      begin
        #(APB_DELAY_NS / 2.0);
        apb_access_now(0, ADDRESS_GROUP_ENABLE, '0, value, slverr);
        if (slverr !== 1'b0 || value !== 32'h0)
          fail($sformatf("APB read held over the register-block reset: pslverr %b, GROUP_ENABLE %h", slverr, value));
      end
      begin
        repeat (2)
          @(posedge pclk);
        register_reset_release();
      end
    join
    check_mirror();
    wait_not_busy();

    // the core keeps the configuration it had
    queue_symbol(100, STYLE_WAVES);
    drain("traffic across register-block resets");
    check_status("register-block resets");

    // a core reset in mid-symbol, then a pause and an apply before the rest of the cut symbol
    // comes, which is dropped as beats outside a symbol
    apply_config(ALL_GROUPS, 2'd1);
    queue_symbol(100, STYLE_WAVES);
    base = input_subcarriers;
    wait_subcarriers(base + 40);
    repeat (3)
      @(posedge clk);
    source_hold = 1;
    core_reset(10, 1);
    repeat (100)
      @(posedge clk);
    apply_config(32'h0000_0003, 2'd2);
    source_hold = 0;
    wait_source_idle("rest of the cut symbol after an apply");
    repeat (400)
      @(posedge clk);
    if (expected_sticky[12] !== 1'b1)
      fail("bench: the cut symbol left no beats for after the reset");
    clear_status("apply between a core reset and the rest of the cut symbol");
    queue_symbol(100, STYLE_WAVES);
    drain("symbol after the rest of the cut symbol");
    clear_status("symbol after the rest of the cut symbol");

    // an event that the core sends while the register block is in reset reaches STATUS after it
    @(posedge pclk);
    #(APB_DELAY_NS / 2.0);
    register_reset_assert();
    queue_subcarrier(make_subcarrier(STYLE_WAVES), 0, -1, 1);
    wait_source_idle("beat outside a symbol during a register-block reset");
    repeat (100)
      @(posedge clk);
    register_reset_release();
    clear_status("event sent during a register-block reset");

    // and a register-block reset at each step of a status exchange never stops later events.
    // The event reaches STATUS when the reset comes before the exchange does, and is lost with
    // the rest of STATUS when the reset comes after it.
    kept = 0;
    for (int step = 0; step < 8; step++) begin
      queue_subcarrier(make_subcarrier(STYLE_WAVES), 0, -1, 1);
      wait_source_idle("beat outside a symbol before a register-block reset");
      taken_time = $realtime;
      #(4.0 * step);
      register_reset_assert();
      reset_time = pclk_edge_time;
      repeat (2)
        @(posedge pclk);
      register_reset_release();
      repeat (300)
        @(posedge clk);
      read_register(ADDRESS_STATUS, value);
      if ((value & STICKY_MASK & ~32'h1000) != 0)
        fail($sformatf("STATUS %h after a register-block reset during a status exchange", value));
      expected_sticky = value & STICKY_MASK;
      kept += value[12];
      $display("%0.3f ns: register-block reset %0.1f ns after the beat, its event %s", $realtime,
               reset_time - taken_time, value[12] ? "kept" : "lost");
      clear_status("register-block reset during a status exchange");
      queue_subcarrier(make_subcarrier(STYLE_WAVES), 0, -1, 1);
      wait_source_idle("beat outside a symbol after a register-block reset");
      clear_status("event after a register-block reset during a status exchange");
    end
    $display("%s: events kept over a register-block reset %0d times, lost %0d times", test_name, kept, 8 - kept);
    if (kept == 0)
      fail("no event was kept over a register-block reset");
    if (kept == 8)
      fail("no event was lost with a register-block reset");
  endtask

  task automatic run_config();
    logic [31:0] value;
    logic        slverr;
    int          take;
    int          later[3] = '{-1, 1, 20};
    outcome_t    outcome;
    realtime     transfer;
    int          edges;
    realtime     reset_time;
    int          open_edges;
    int          busy_resets;
    use_two_models();

    // register map
    write_register(12'h010, 32'hffff_ffff);
    write_register(12'h7fc, 32'hffff_ffff);
    write_register(12'hffc, 32'hffff_ffff);
    check_register(12'h010, '0);
    check_register(12'h800, '0);
    write_register(12'h005, 32'ha5a5_0f0f);
    check_register(12'h007, 32'ha5a5_0f0f);
    write_register(ADDRESS_OUTPUT_SHIFT, 32'hffff_fffe);
    check_mirror();
    write_register(ADDRESS_STATUS, 32'hffff_ffff);
    check_register(ADDRESS_STATUS, '0);

    // apply during traffic
    apply_config(ALL_GROUPS, 2'd0);
    queue_symbol(150, STYLE_WAVES);
    queue_symbol(150, STYLE_WAVES);
    wait (source_queue.size() < 8 * 220);
    apply_config(32'h0000_0006, 2'd3);
    queue_symbol(150, STYLE_STRONG);
    wait_source_idle("apply during traffic");

    // a second apply and a GROUP_ENABLE write while the first is open
    write_register(ADDRESS_GROUP_ENABLE, 32'h0000_0003);
    write_register(ADDRESS_OUTPUT_SHIFT, 32'h2);
    hold_source_starts();
    queue_symbol(120, STYLE_WAVES);
    write_register(ADDRESS_CONTROL, 32'h1);
    write_expect(ADDRESS_CONTROL, 32'h1, 1);
    write_register(ADDRESS_GROUP_ENABLE, 32'hffff_fffc);
    check_register(ADDRESS_GROUP_ENABLE, 32'hffff_fffc);
    wait_not_busy();
    set_models(32'h0000_0003, 2'd2);
    hold_symbol_start = 0;
    drain("apply refused while busy");

    // a symbol start let go at points of the exchange found by halving towards the first release
    // that takes the apply, then just before and after that release and late in the exchange
    find_take(32'h0000_0002, 80, take);
    foreach (later[i])
      race(i % 2 ? 32'h0000_0002 : 32'h0000_0001, 2'(i), take + later[i], 80, outcome);
    check_race_outcomes("symbols let go during an apply");

    // register-block reset at each step of the exchange and after it. The apply is taken or lost
    // (model 0 or model 1), and BUSY must clear either way.
    measure_exchange(ALL_GROUPS, 2'd0, open_edges);
    busy_resets = 0;
    for (int step = 0; step < 10; step++) begin
      write_register(ADDRESS_GROUP_ENABLE, step % 2 ? 32'h0000_0002 : 32'h0000_0001);
      write_register(ADDRESS_OUTPUT_SHIFT, 2'(step + 1));
      write_register(ADDRESS_CONTROL, 32'h1);
      transfer = pclk_edge_time;
      model[0].set_config(step % 2 ? 32'h0000_0002 : 32'h0000_0001, 2'(step + 1));
      expect_outcome();
      #(0.7 + 6.5 * step);
      register_reset_assert();
      edges = int'((pclk_edge_time - transfer) / (2.0 * PCLK_HALF_NS));
      repeat (2)
        @(posedge pclk);
      register_reset_release();
      check_mirror();
      wait_not_busy();
      queue_symbol(60, STYLE_WAVES);
      drain("register-block reset during an apply");
      outcome = outcome_seen();
      race_outcomes[outcome]++;
      if (edges <= open_edges)
        busy_resets++;
      $display("%0.3f ns: register-block reset at pclk edge %0d after the transfer, apply %s", $realtime, edges,
               outcome == OUTCOME_NEW ? "taken" : outcome == OUTCOME_OLD ? "lost" : "not told apart");
      apply_config(ALL_GROUPS, 2'd0);
      join_models();
    end
    drain("register-block resets during applies");
    $display("%s: %0d of 10 register-block resets came while BUSY was set, applies taken %0d times, lost %0d times",
             test_name, busy_resets, race_outcomes[OUTCOME_NEW], race_outcomes[OUTCOME_OLD]);
    if (busy_resets == 0)
      fail("no register-block reset came while BUSY was set");
    if (race_outcomes[OUTCOME_NONE] != 0)
      fail("a register-block reset left an apply that the outputs could not tell taken or lost");
    race_outcomes = '{0, 0, 0};

    // an apply left open over a core reset is taken as a new request once the core is out of it
    core_reset_assert();
    write_register(ADDRESS_GROUP_ENABLE, 32'h0000_0005);
    write_register(ADDRESS_OUTPUT_SHIFT, 32'h2);
    write_register(ADDRESS_CONTROL, 32'h1);
    repeat (300)
      @(posedge clk);
    check_register(ADDRESS_STATUS, 32'h1);
    core_reset_release();
    wait_not_busy();
    set_models(32'h0000_0005, 2'd2);
    clear_status("apply over a core reset");
    queue_symbol(100, STYLE_WAVES);
    drain("apply over a core reset");

    // a core reset at each step of an apply and after it, which is then taken after the reset
    // or lost, and never leaves BUSY set. The fork starts just after a pclk edge, so the
    // transfer comes 29 ns after it at any clk period.
    for (int step = 0; step < 10; step++) begin
      write_register(ADDRESS_GROUP_ENABLE, step % 2 ? 32'h0000_0006 : 32'h0000_0009);
      write_register(ADDRESS_OUTPUT_SHIFT, 2'(step));
      expect_outcome();
      fork
        write_register(ADDRESS_CONTROL, 32'h1);
        wait_apply_write(transfer);
        begin
          #(5.0 + 7.0 * step);
          core_reset_assert();
          reset_time = $realtime;
          repeat (3)
            @(posedge clk);
          core_reset_release();
        end
      join
      wait_not_busy();
      model[0].set_config(step % 2 ? 32'h0000_0006 : 32'h0000_0009, 2'(step));
      clear_status("core reset during an apply");
      queue_symbol(60, STYLE_WAVES);
      drain("core reset during an apply");
      outcome = outcome_seen();
      race_outcomes[outcome]++;
      $display("%0.3f ns: core reset pin at %0.1f ns from the transfer, apply %s", $realtime, reset_time - transfer,
               outcome == OUTCOME_NEW ? "taken" : outcome == OUTCOME_OLD ? "lost" : "not told apart");
      apply_config(ALL_GROUPS, 2'd0);
      join_models();
    end
    drain("core resets during applies");
    $display("%s: applies with a core reset taken %0d times, lost %0d times", test_name,
             race_outcomes[OUTCOME_NEW], race_outcomes[OUTCOME_OLD]);
    if (race_outcomes[OUTCOME_NEW] == 0)
      fail("no apply with a core reset was taken");
    if (race_outcomes[OUTCOME_OLD] == 0)
      fail("no apply with a core reset was lost");
    if (race_outcomes[OUTCOME_NONE] != 0)
      fail("a core reset left an apply that the outputs could not tell taken or lost");
    race_outcomes = '{0, 0, 0};

    // a register-block reset after a core reset must not apply the old holding register
    apply_config(32'h0000_0003, 2'd1);
    queue_symbol(60, STYLE_WAVES);
    drain("before the core reset");
    core_reset(10);
    clear_status("core reset");
    register_reset_assert();
    repeat (3)
      @(posedge pclk);
    register_reset_release();
    wait_not_busy();
    repeat (500)
      @(posedge clk);
    queue_symbol(60, STYLE_WAVES);
    drain("no configuration after both resets");
    check_mirror();
  endtask

  task automatic run_malformed();
    logic [1023:0] data;

    apply_config(ALL_GROUPS, 2'd1);

    // beats before any symbol
    for (int b = 0; b < 3; b++)
      queue_subcarrier(make_subcarrier(STYLE_WAVES), 0, -1, 1);
    queue_symbol(60, STYLE_WAVES);
    drain("beats without tuser after reset");
    clear_status("beats without tuser after reset");

    // tuser inside a subcarrier
    queue_symbol(50, STYLE_WAVES, 0);
    queue_subcarrier(make_subcarrier(STYLE_WAVES), 0, -1, 3);
    queue_symbol(60, STYLE_WAVES);
    drain("tuser inside a subcarrier");
    clear_status("tuser inside a subcarrier");

    // tuser at a group boundary
    queue_symbol(GROUP_SIZE, STYLE_WAVES, 0);
    queue_symbol(70, STYLE_WAVES);
    drain("tuser at a group boundary");
    clear_status("tuser at a group boundary");

    // tlast on beat 4 of a subcarrier
    queue_symbol(30, STYLE_WAVES, 0);
    queue_subcarrier(make_subcarrier(STYLE_WAVES), 0, 4, 5);
    queue_symbol(60, STYLE_WAVES);
    drain("early tlast");
    clear_status("early tlast");

    // tlast on beat 1 right after a full group
    queue_symbol(2 * GROUP_SIZE, STYLE_WAVES, 0);
    queue_subcarrier(make_subcarrier(STYLE_WAVES), 0, 1, 2);
    queue_symbol(60, STYLE_WAVES);
    drain("early tlast at a group boundary");
    clear_status("early tlast at a group boundary");

    // tuser after a full group whose next group is disabled, and tlast on beat 3 of the first
    // subcarrier of a group
    apply_config(32'h0000_0001, 2'd1);
    queue_symbol(GROUP_SIZE, STYLE_WAVES, 0);
    queue_symbol(60, STYLE_WAVES);
    drain("tuser at a group boundary, next group disabled");
    clear_status("tuser at a group boundary, next group disabled");
    apply_config(32'h0000_0003, 2'd1);
    queue_symbol(GROUP_SIZE, STYLE_WAVES, 0);
    queue_subcarrier(make_subcarrier(STYLE_WAVES), 0, 3, 4);
    queue_symbol(60, STYLE_WAVES);
    drain("early tlast in the first subcarrier of a group");
    clear_status("early tlast in the first subcarrier of a group");
    apply_config(ALL_GROUPS, 2'd1);

    // a one-beat symbol, tuser and tlast together
    queue_subcarrier(make_subcarrier(STYLE_WAVES), 1, 0, 1);
    queue_symbol(60, STYLE_WAVES);
    drain("one-beat symbol");
    clear_status("one-beat symbol");

    // beats without tuser after a symbol
    queue_symbol(20, STYLE_WAVES);
    for (int b = 0; b < 10; b++)
      queue_subcarrier(make_subcarrier(STYLE_WAVES), 0, b == 9 ? 0 : -1, 1);
    queue_symbol(60, STYLE_WAVES);
    drain("beats without tuser after a symbol");
    clear_status("beats without tuser after a symbol");

    // 33 groups and more, with few groups enabled to keep the run short
    apply_config(32'hc000_0001, 2'd0);
    queue_symbol(33 * GROUP_SIZE + 10, STYLE_MIXED);
    drain("33 groups");
    clear_status("33 groups");
    apply_config(ALL_GROUPS, 2'd2);
    queue_symbol(60, STYLE_WAVES);
    drain("symbol after 33 groups");

    // an overflowing symbol cut off by a tuser, then two errors cleared one at a time
    apply_config(32'h8000_0000, 2'd0);
    queue_symbol(32 * GROUP_SIZE + 3, STYLE_WAVES, 0);
    queue_subcarrier(make_subcarrier(STYLE_WAVES), 0, -1, 6);
    apply_config(ALL_GROUPS, 2'd1);
    queue_symbol(50, STYLE_WAVES);
    drain("overflow ended by tuser");
    check_status("overflow ended by tuser");
    write_register(ADDRESS_STATUS, 32'h0000_0800);
    check_status("clearing GROUP_OVERFLOW alone");
    clear_status("overflow ended by tuser");
  endtask

  task automatic run_short();
    int lengths[6] = '{49, 84, 95, 96, 1, 47};
    int base;

    // last groups of 1, 36, 47 and 48 subcarriers, back to back
    apply_config(ALL_GROUPS, 2'd2);
    foreach (lengths[i])
      queue_symbol(lengths[i], STYLE_MIXED);
    drain("short last groups");

    // one-subcarrier symbols with the beam output stalled, then both outputs stalled
    beam_ready_mode = READY_STALLED;
    for (int symbol = 0; symbol < 24; symbol++)
      queue_symbol(1, STYLE_MIXED);
    repeat (4000)
      @(posedge clk);
    beam_ready_mode = READY_ALWAYS;
    drain("one-subcarrier symbols, beams stalled");
    beam_ready_mode = READY_STALLED;
    index_ready_mode = READY_STALLED;
    for (int symbol = 0; symbol < 24; symbol++)
      queue_symbol(symbol % 3 + 1, STYLE_MIXED);
    repeat (4000)
      @(posedge clk);
    index_ready_mode = READY_ALWAYS;
    repeat (1000)
      @(posedge clk);
    beam_ready_mode = READY_ALWAYS;
    drain("short symbols, both outputs stalled");

    // the index stream stalled alone holds back every beam beat
    index_ready_mode = READY_STALLED;
    base = beam_beats;
    queue_symbol(3 * GROUP_SIZE + 5, STYLE_MIXED);
    repeat (4000)
      @(posedge clk);
    if (beam_beats != base)
      fail($sformatf("%0d beam beats left while the index stream was stalled", beam_beats - base));
    index_ready_mode = READY_ALWAYS;
    drain("index stream stalled alone");

    // group ends at the real input rate, about 35 cycles a subcarrier
    apply_config(ALL_GROUPS, 2'd3);
    source_pace = 35;
    queue_symbol(3 * GROUP_SIZE + 5, STYLE_MIXED);
    drain("group ends at the low rate");

    // and at full rate, with groups of zeros where every beam ties
    source_pace = 0;
    queue_symbol(2 * GROUP_SIZE, STYLE_ZERO);
    queue_symbol(3 * GROUP_SIZE + 7, STYLE_STRONG);
    queue_symbol(2 * GROUP_SIZE, STYLE_FULL_SCALE);
    drain("group ends at full rate");
  endtask

  initial begin : main
    start_up();
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":  run_workload();
      "idle":      run_idle();
      "partial":   run_partial();
      "stalls":    run_stalls();
      "resets":    run_resets();
      "config":    run_config();
      "malformed": run_malformed();
      "short":     run_short();
      default:     fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
