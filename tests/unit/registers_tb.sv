// Unit testbench of the APB registers and the configuration and status crossings, with both resets

`timescale 1ns/1ps

module registers_tb;

  parameter SEED = 1;

  localparam CONTROL      = 12'h000;
  localparam GROUP_ENABLE = 12'h004;
  localparam OUTPUT_SHIFT = 12'h008;
  localparam STATUS       = 12'h00C;

  reg pclk = 1'b0;
  reg clk = 1'b0;
  reg presetn = 1'b0;
  reg rst_n = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;

  bit clk_run = 1'b1;

  always #5 pclk = ~pclk;
  always #0.4705 clk = clk_run ? ~clk : 1'b0;

  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg  [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  reg  [3:0]  events = 4'd0;

  wire        preset;
  wire        core_reset;
  wire        apply_request;
  wire [31:0] hold_group_enable;
  wire [1:0]  hold_output_shift;
  wire        apply_acknowledge;
  wire        status_request;
  wire [4:0]  status_flags;
  wire        status_acknowledge;
  wire [31:0] cfg_group_enable;
  wire [1:0]  cfg_output_shift;

  gob_reset_sync u_preset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (preset)
  );

  gob_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  gob_apb_regs u_regs (
    .pclk               (pclk),
    .reset              (preset),
    .test_enable        (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apply_request      (apply_request),
    .hold_group_enable  (hold_group_enable),
    .hold_output_shift  (hold_output_shift),
    .apply_acknowledge  (apply_acknowledge),
    .status_request     (status_request),
    .status_flags       (status_flags),
    .status_acknowledge (status_acknowledge)
  );

  gob_config_sync u_config_sync (
    .clk                   (clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .apply_request         (apply_request),
    .hold_group_enable     (hold_group_enable),
    .hold_output_shift     (hold_output_shift),
    .apply_acknowledge     (apply_acknowledge),
    .status_request        (status_request),
    .status_flags          (status_flags),
    .status_acknowledge    (status_acknowledge),
    .event_tuser_in_symbol (events[0]),
    .event_early_tlast     (events[1]),
    .event_group_overflow  (events[2]),
    .event_no_tuser        (events[3]),
    .cfg_group_enable      (cfg_group_enable),
    .cfg_output_shift      (cfg_output_shift)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%0t: %s", $time, message);
    end
  endtask

  // APB master
  bit [31:0] read_data;
  bit        read_error;
  int        stalls;

  task automatic apb(input bit write, input bit [11:0] address, input bit [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    stalls = 0;
    @(posedge pclk);
    while (!apb_pready) begin
      stalls++;
      @(posedge pclk);
    end
    read_data = apb_prdata;
    read_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data, input bit error = 1'b0);
    apb(1'b1, address, data);
    check(read_error == error, $sformatf("write %h: pslverr %0b, expected %0b", address, read_error, error));
  endtask

  task automatic read_register(input bit [11:0] address, input bit [31:0] expected, input bit error = 1'b0);
    apb(1'b0, address, 32'd0);
    check(read_error == error, $sformatf("read %h: pslverr %0b, expected %0b", address, read_error, error));
    check(read_data == expected, $sformatf("read %h: %h, expected %h", address, read_data, expected));
  endtask

  // Polls STATUS until the masked bits match, within a number of reads.
  task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input string what);
    int reads = 0;
    do begin
      apb(1'b0, STATUS, 32'd0);
      reads++;
    end while (((read_data & mask) != value) && (reads < 200));
    check((read_data & mask) == value, $sformatf("%s: STATUS %h", what, read_data));
  endtask

  task automatic wait_idle(input string what);
    wait_status(32'h1, 32'h0, what);
  endtask

  task automatic apply(input bit [31:0] group_enable, input bit [1:0] output_shift);
    write_register(GROUP_ENABLE, group_enable);
    write_register(OUTPUT_SHIFT, {30'd0, output_shift});
    write_register(CONTROL, 32'h1);
    read_register(STATUS, 32'h1);
    wait_idle("apply");
    check(cfg_group_enable == group_enable, $sformatf("core group enable %h, expected %h", cfg_group_enable, group_enable));
    check(cfg_output_shift == output_shift, "core output shift");
  endtask

  task automatic pulse_event(input int which);
    @(posedge clk);
    events[which] <= 1'b1;
    @(posedge clk);
    events[which] <= 1'b0;
  endtask

  task automatic pulse_reset(input bit core, input real width);
    if (core) begin
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
    end else begin
      presetn = 1'b0;
      #(width);
      presetn = 1'b1;
    end
  endtask

  task automatic wait_clk_until_core_reset_ends();
    @(posedge clk);
    while (core_reset) @(posedge clk);
  endtask

  // monitors
  bit [33:0] hold_last;
  bit        busy_last;

  // The holding register changes only while no exchange is open.
  always @(posedge pclk) begin
    if ({hold_group_enable, hold_output_shift} !== hold_last && !$isunknown(hold_last)) begin
      check(!busy_last, "holding register changed during an exchange");
    end
    hold_last <= {hold_group_enable, hold_output_shift};
    busy_last <= apply_request | u_regs.apply_acknowledge_sync;
  end

  always @(posedge pclk) begin
    if (presetn && !preset) begin
      check(apb_pready === 1'b1, "pready low out of reset");
    end
    if (preset) begin
      check(apb_pready === 1'b0, "pready high in reset");
    end
  end

  // The core copy changes only by an acknowledged apply or by a core reset.
  bit [33:0] copy_last;
  bit        take_last;

  always @(posedge clk) begin
    if (rst_n && !core_reset && !$isunknown(copy_last) && ({cfg_group_enable, cfg_output_shift} != copy_last)) begin
      check(take_last, "core copy changed without an apply");
      check({cfg_group_enable, cfg_output_shift} == {hold_group_enable, hold_output_shift}, "core copy differs from the holding register");
    end
    copy_last <= {cfg_group_enable, cfg_output_shift};
    take_last <= u_config_sync.take;
  end

  task automatic check_known(input string when);
    check(!$isunknown({apb_pready, apb_pslverr, apb_prdata, apply_request, apply_acknowledge, status_request, status_acknowledge}), {"handshake unknown ", when});
    check(!$isunknown({cfg_group_enable, cfg_output_shift}), {"core copy unknown ", when});
  endtask

  // Waits on a state of the apply exchange, for up to 200 core cycles.
  task automatic wait_apply_step(input int step);
    int cycles = 0;
    bit reached;
    do begin
      @(posedge clk);
      cycles++;
      case (step)
        0: reached = apply_request & ~apply_acknowledge;
        1: reached = apply_request & apply_acknowledge;
        default: reached = ~apply_request & apply_acknowledge;
      endcase
    end while (!reached && cycles < 200);
    check(reached, $sformatf("apply step %0d not reached", step));
  endtask

  bit [31:0] previous_enable;
  bit [31:0] pattern;

  initial begin
    void'($urandom(SEED));
    hold_last = 'x;
    copy_last = 'x;

    // power up, core first
    #43.3;
    rst_n = 1'b1;
    #57.9;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    check_known("after reset");
    check(cfg_group_enable == 32'd0 && cfg_output_shift == 2'd0, "core copy not cleared by reset");

    // reset values, CORE_RESET from power up
    read_register(GROUP_ENABLE, 32'd0);
    read_register(OUTPUT_SHIFT, 32'd0);
    read_register(CONTROL, 32'd0);
    wait_status(32'h1f01, 32'h0100, "core reset flag after power up");
    write_register(STATUS, 32'h100);
    read_register(STATUS, 32'd0);

    // plain registers
    write_register(GROUP_ENABLE, 32'hdeadbeef);
    read_register(GROUP_ENABLE, 32'hdeadbeef);
    read_register(GROUP_ENABLE | 12'h3, 32'hdeadbeef);
    write_register(OUTPUT_SHIFT, 32'hffffffff);
    read_register(OUTPUT_SHIFT, 32'h3);
    write_register(STATUS, 32'hffffffff);
    read_register(STATUS, 32'd0);
    check(cfg_group_enable == 32'd0, "core copy moved without apply");

    // other addresses
    write_register(12'h010, 32'h1, 1'b1);
    read_register(12'h010, 32'd0, 1'b1);
    write_register(12'hffc, 32'h1, 1'b1);
    read_register(12'h7f0, 32'd0, 1'b1);
    read_register(GROUP_ENABLE, 32'hdeadbeef);
    read_register(STATUS, 32'd0);

    // apply
    apply(32'h12345678, 2'd2);
    write_register(CONTROL, 32'h0);
    read_register(STATUS, 32'd0);
    check(cfg_group_enable == 32'h12345678, "CONTROL write of 0 applied");

    // apply while busy is refused, a register write while busy is kept for later
    write_register(GROUP_ENABLE, 32'h0000ffff);
    write_register(CONTROL, 32'h1);
    write_register(CONTROL, 32'h1, 1'b1);
    write_register(GROUP_ENABLE, 32'hffff0000);
    wait_idle("apply after a refused one");
    check(cfg_group_enable == 32'h0000ffff, "refused apply changed the core copy");
    read_register(GROUP_ENABLE, 32'hffff0000);
    write_register(CONTROL, 32'h1);
    wait_idle("second apply");
    check(cfg_group_enable == 32'hffff0000, "second apply");

    // status events, one at a time and in a burst
    for (int which = 0; which < 4; which++) begin
      pulse_event(which);
      wait_status(32'h1f00, 32'h100 << (which + 1), "single event");
      write_register(STATUS, 32'h100 << (which + 1));
      read_register(STATUS, 32'd0);
    end
    fork
      pulse_event(0);
      begin
        repeat (3) @(posedge clk);
        pulse_event(2);
        repeat (40) @(posedge clk);
        pulse_event(3);
        repeat (200) @(posedge clk);
        pulse_event(1);
      end
    join
    wait_status(32'h1e00, 32'h1e00, "event burst");
    write_register(STATUS, 32'h0400);
    read_register(STATUS, 32'h1a00);
    write_register(STATUS, 32'h1f00);
    read_register(STATUS, 32'd0);

    // core reset alone, in mid traffic: the core copy returns to nothing enabled
    apply(32'hcafef00d, 2'd1);
    fork
      begin
        repeat (5) begin
          pulse_event($urandom_range(3, 0));
          repeat ($urandom_range(20, 1)) @(posedge clk);
        end
      end
      begin
        repeat (17) @(posedge clk);
        #0.2;
        pulse_reset(1'b1, 9.5);
      end
    join
    wait_clk_until_core_reset_ends();
    events[1] <= 1'b1;
    @(posedge clk);
    events[1] <= 1'b0;
    check(cfg_group_enable == 32'd0 && cfg_output_shift == 2'd0, "core copy after a core reset");
    read_register(GROUP_ENABLE, 32'hcafef00d);
    wait_status(32'h0500, 32'h0500, "core reset flag and the event in the first cycle after it");
    write_register(STATUS, 32'h1f00);
    write_register(CONTROL, 32'h1);
    wait_idle("apply after core reset");
    check(cfg_group_enable == 32'hcafef00d, "apply after core reset");

    // register reset alone: the core keeps its copy, transfers wait, the first one after it lands
    write_register(GROUP_ENABLE, 32'h5555aaaa);
    write_register(OUTPUT_SHIFT, 32'h3);
    fork
      pulse_reset(1'b0, 25.3);
      begin
        #1;
        apb(1'b1, GROUP_ENABLE, 32'h0f0f0f0f);
      end
    join
    check(stalls > 0, "transfer during register reset did not wait");
    check(read_error == 1'b0, "transfer after register reset");
    read_register(GROUP_ENABLE, 32'h0f0f0f0f);
    read_register(OUTPUT_SHIFT, 32'h0);
    read_register(STATUS, 32'h0);
    check(cfg_group_enable == 32'hcafef00d && cfg_output_shift == 2'd1, "register reset changed the core copy");

    // read in the first cycle after the register reset
    fork
      pulse_reset(1'b0, 21.0);
      begin
        #2;
        apb(1'b0, GROUP_ENABLE, 32'd0);
      end
    join
    check(stalls > 0 && read_data == 32'd0 && !read_error, "read in the first cycle after register reset");

    // register reset at each step of the apply exchange
    for (int step = 0; step < 3; step++) begin
      previous_enable = cfg_group_enable;
      pattern = $urandom;
      write_register(GROUP_ENABLE, pattern);
      write_register(CONTROL, 32'h1);
      wait_apply_step(step);
      pulse_reset(1'b0, 1.0 + $urandom_range(30, 0));
      wait_idle("register reset in an exchange");
      check(cfg_group_enable == pattern || (step == 0 && cfg_group_enable == previous_enable), $sformatf("register reset at step %0d: core copy %h", step, cfg_group_enable));
      read_register(GROUP_ENABLE, 32'd0);
      apply(~pattern, 2'd3);
    end

    // core reset at each step of the apply exchange
    for (int step = 0; step < 3; step++) begin
      pattern = $urandom;
      write_register(GROUP_ENABLE, pattern);
      write_register(CONTROL, 32'h1);
      wait_apply_step(step);
      pulse_reset(1'b1, 0.6 + $urandom_range(12, 0));
      wait_idle("core reset in an exchange");
      check(cfg_group_enable == pattern || cfg_group_enable == 32'd0, $sformatf("core reset at step %0d: core copy %h", step, cfg_group_enable));
      wait_status(32'h0100, 32'h0100, "core reset flag");
      write_register(STATUS, 32'h1f00);
      apply(~pattern, 2'd0);
    end

    // With the core clock stopped after it acknowledged, a register reset leaves BUSY up until the
    // acknowledge falls, and an apply meanwhile is refused.
    pattern = $urandom;
    write_register(GROUP_ENABLE, pattern);
    write_register(CONTROL, 32'h1);
    wait_apply_step(1);
    clk_run = 1'b0;
    pulse_reset(1'b0, 12.0);
    read_register(STATUS, 32'h1);
    write_register(CONTROL, 32'h1, 1'b1);
    clk_run = 1'b1;
    wait_idle("apply with the core clock stopped");
    check(cfg_group_enable == pattern, "core copy after a stopped core clock");

    // A flag that arrives in the cycle of its own clear stays set.
    pulse_event(0);
    wait_status(32'h0200, 32'h0200, "flag before the clear");
    fork
      write_register(STATUS, 32'h0200);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1;
        force u_regs.status_request_sync = 1'b1;
        @(posedge pclk);
        #1;
        release u_regs.status_request_sync;
      end
    join
    read_register(STATUS, 32'h0200);
    write_register(STATUS, 32'h0200);
    read_register(STATUS, 32'h0);

    // A short core reset just before the APB side takes a status request: its acknowledge comes
    // after the reset and must not be taken for the request that carries CORE_RESET.
    for (int trial = 0; trial < 10; trial++) begin
      write_register(STATUS, 32'h1f00);
      read_register(STATUS, 32'h0);
      pulse_event(1);
      wait (u_regs.capture === 1'b1);
      #(10.0 - 0.25 * trial);
      pulse_reset(1'b1, 0.3);
      wait_status(32'h0100, 32'h0100, $sformatf("core reset flag with a late acknowledge, trial %0d", trial));
    end
    write_register(STATUS, 32'h1f00);

    // core reset with a status request open, then register reset with one acknowledged
    pulse_event(2);
    wait (status_request === 1'b1);
    pulse_reset(1'b1, 2.3);
    wait_status(32'h0100, 32'h0100, "core reset flag after a cut status exchange");
    write_register(STATUS, 32'h1f00);
    pulse_event(3);
    wait (status_acknowledge === 1'b1);
    pulse_reset(1'b0, 4.1);
    pulse_event(0);
    wait_status(32'h0200, 32'h0200, "event after a cut status exchange");
    read_register(GROUP_ENABLE, 32'd0);

    check_known("at the end");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "registers_tb failed");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "registers_tb ran past its time limit");
  end

endmodule
