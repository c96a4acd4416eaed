// Unit testbench of the accumulator and sorter against a model of the sums and the top-16

`timescale 1ns/1ps

module accumulate_tb;

  parameter LANES = 16;
  parameter SEED = 1;
  parameter GROUPS = 120;

  localparam HALVES = LANES / 8;
  localparam WINDOW_CYCLES = 128 / LANES;

  reg clk = 1'b0;
  reg reset = 1'b1;
  reg test_enable = 1'b0;

  reg                  acc_valid = 1'b0;
  reg [15:0]           acc_tag = 16'd0;
  reg [LANES*17-1:0]   acc_power = '0;
  reg                  sort_ready = 1'b1;

  wire         group_done;
  wire [2:0]   group_done_slot;
  wire         sort_rd_req;
  wire [5:0]   sort_rd_addr;
  wire         sort_rd_grant;
  wire         sort_rd_valid;
  wire [255:0] sort_rd_data;
  wire         slot_free;
  wire [2:0]   slot_free_slot;
  wire         sort_valid;
  wire [2:0]   sort_slot;
  wire [95:0]  sort_index;

  always #0.4705 clk = ~clk;

  gob_accumulator #(.LANES(LANES)) u_acc (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .acc_valid       (acc_valid),
    .acc_tag         (acc_tag),
    .acc_power       (acc_power),
    .group_done      (group_done),
    .group_done_slot (group_done_slot),
    .sort_rd_req     (sort_rd_req),
    .sort_rd_addr    (sort_rd_addr),
    .sort_rd_grant   (sort_rd_grant),
    .sort_rd_valid   (sort_rd_valid),
    .sort_rd_data    (sort_rd_data)
  );

  gob_sorter u_sort (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .group_done      (group_done),
    .group_done_slot (group_done_slot),
    .sort_rd_req     (sort_rd_req),
    .sort_rd_addr    (sort_rd_addr),
    .sort_rd_grant   (sort_rd_grant),
    .sort_rd_valid   (sort_rd_valid),
    .sort_rd_data    (sort_rd_data),
    .slot_free       (slot_free),
    .slot_free_slot  (slot_free_slot),
    .sort_valid      (sort_valid),
    .sort_slot       (sort_slot),
    .sort_index      (sort_index),
    .sort_ready      (sort_ready)
  );

  // model state
  longint unsigned model_sum [8][64];
  bit              busy [8];
  int              group_count = 0;
  int              groups_total = 0;
  int              passed = 0;
  int              failed = 0;
  longint          cycle = 0;

  typedef struct {
    int          slot;
    bit [95:0]   index;
    longint      done_cycle;
  } result_t;

  result_t expected [$];
  longint  done_cycles [$];
  longint  sort_cycles_total = 0;
  int      sort_cycles_worst = 0;
  int      sorts_timed = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // watchdog
  always @(posedge clk) begin
    if (cycle > 400000) $fatal(1, "accumulate_tb ran past its cycle limit");
  end

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%0d: %s", cycle, message);
    end
  endtask

  // strongest 16 by {sum, ~index}, rank 0 first
  function automatic bit [95:0] top16(input int slot);
    bit [95:0] result;
    bit        taken [64];
    for (int beam = 0; beam < 64; beam++) taken[beam] = 0;
    for (int rank = 0; rank < 16; rank++) begin
      int best = -1;
      for (int beam = 0; beam < 64; beam++) begin
        if (!taken[beam]) begin
          if (best < 0 || model_sum[slot][beam] > model_sum[slot][best]) best = beam;
        end
      end
      taken[best] = 1;
      result[6*rank +: 6] = best[5:0];
    end
    return result;
  endfunction

  function automatic longint unsigned saturate(input longint unsigned value);
    return (value > 64'hffffffff) ? 64'hffffffff : value;
  endfunction

  // power draw styles: 0 full range, 1 few levels (many ties), 2 all zero, 3 large
  function automatic bit [16:0] draw_power(input int style);
    case (style)
      0: return $urandom_range(65536, 0);
      1: return ($urandom_range(2, 0) * 32768);
      2: return 17'd0;
      default: return 17'd131071 - $urandom_range(15, 0);
    endcase
  endfunction

  // One subcarrier of pass 1, as the power unit delivers it: a result every other cycle.
  task automatic send_subcarrier(input int slot, input bit first, input bit last, input int style);
    for (int step = 0; step < WINDOW_CYCLES; step++) begin
      @(posedge clk);
      if (step % 2 == 1) begin
        int group = step / 2;
        acc_valid <= 1'b1;
        acc_tag <= {6'd0, last, first, slot[2:0], 1'b0, group[2:0], 1'b1};
        for (int lane = 0; lane < LANES; lane++) begin
          int kx = (HALVES == 2) ? group + 4 * (lane / 8) : group;
          int beam = 8 * kx + lane % 8;
          bit [16:0] power = draw_power(style);
          acc_power[17*lane +: 17] <= power;
          model_sum[slot][beam] = first ? power : saturate(model_sum[slot][beam] + power);
        end
      end else begin
        acc_valid <= 1'b0;
        acc_tag <= $urandom;
        acc_power <= {LANES{$urandom}};
      end
    end
  endtask

  task automatic idle_cycles(input int count);
    for (int step = 0; step < count; step++) begin
      @(posedge clk);
      acc_valid <= 1'b0;
    end
  endtask

  // gap between pass-1 windows: none, one pass-2 window, or a low input rate
  task automatic window_gap(input int mode);
    case (mode)
      0: ;
      1: idle_cycles(WINDOW_CYCLES);
      2: idle_cycles(WINDOW_CYCLES + $urandom_range(40, 0));
      default: idle_cycles($urandom_range(1, 0) * WINDOW_CYCLES);
    endcase
  endtask

  task automatic claim_slot(output int slot);
    slot = group_count % 8;
    while (busy[slot]) idle_cycles(1);
    busy[slot] = 1;
    group_count++;
    groups_total++;
  endtask

  task automatic finish_group(input int slot);
    result_t entry;
    entry.slot = slot;
    entry.index = top16(slot);
    entry.done_cycle = 0;
    expected.push_back(entry);
  endtask

  task automatic run_group(input int subcarriers, input int gap_mode, input int style);
    int slot;
    claim_slot(slot);
    for (int sc = 0; sc < subcarriers; sc++) begin
      send_subcarrier(slot, sc == 0, sc == subcarriers - 1, style);
      window_gap(gap_mode);
    end
    finish_group(slot);
  endtask

  // Two subcarriers with sums forced near the top between them, so the adds saturate.
  task automatic run_saturating_group();
    int slot;
    claim_slot(slot);
    send_subcarrier(slot, 1'b1, 1'b0, 0);
    idle_cycles(12);
    for (int kx = 0; kx < 8; kx++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bit [31:0] low = 32'hffffffff - $urandom_range(70000, 0);
        bit [31:0] high = 32'hffffffff - kx[1:0];
        poke(bank, 8 * slot + kx, {high, low});
        model_sum[slot][8 * kx + 2 * bank] = low;
        model_sum[slot][8 * kx + 2 * bank + 1] = high;
      end
    end
    send_subcarrier(slot, 1'b0, 1'b1, 3);
    finish_group(slot);
  endtask

  task automatic poke(input int bank, input int address, input bit [63:0] value);
    case (bank)
      0: u_acc.g_bank[0].u_ram.u_macro.memory[address] = value;
      1: u_acc.g_bank[1].u_ram.u_macro.memory[address] = value;
      2: u_acc.g_bank[2].u_ram.u_macro.memory[address] = value;
      default: u_acc.g_bank[3].u_ram.u_macro.memory[address] = value;
    endcase
  endtask

  // slot release
  always @(posedge clk) begin
    if (!reset && slot_free) begin
      check(busy[slot_free_slot], "slot_free for a slot that is not busy");
      busy[slot_free_slot] = 0;
    end
  end

  // group ends, for the sort time
  always @(posedge clk) begin
    if (!reset && group_done) begin
      done_cycles.push_back(cycle);
    end
  end

  // results
  bit sort_valid_last;

  initial sort_valid_last = 1'b0;

  always @(posedge clk) begin
    if (!reset) begin
      if (sort_valid && !sort_valid_last) begin
        int took;
        check(done_cycles.size() > 0, "result without a group end");
        if (done_cycles.size() > 0) begin
          took = cycle - done_cycles.pop_front();
          sort_cycles_total += took;
          sorts_timed++;
          if (took > sort_cycles_worst) sort_cycles_worst = took;
        end
      end
      sort_valid_last <= sort_valid & ~sort_ready;
      if (sort_valid && sort_ready) begin
        check(expected.size() > 0, "result without a finished group");
        if (expected.size() > 0) begin
          result_t entry;
          entry = expected.pop_front();
          check(sort_slot == entry.slot, $sformatf("slot %0d, expected %0d", sort_slot, entry.slot));
          check(sort_index == entry.index, $sformatf("slot %0d indices %h, expected %h", sort_slot, sort_index, entry.index));
        end
      end
    end
  end

  // port rules
  reg [1:0] granted = 2'b00;
  reg [5:0] last_read_slot [8];

  always @(posedge clk) begin
    if (reset) begin
      granted <= 2'b00;
    end else begin
      granted <= {granted[0], sort_rd_req & sort_rd_grant};
      check(sort_rd_valid == granted[1], "sort read data not two cycles after the grant");
      if (sort_rd_req && sort_rd_grant) begin
        check(!acc_valid && !u_acc.hold_valid, "sort read in a cycle of an accumulator read");
        check(busy[sort_rd_addr[5:3]], "sort read of a slot that is not busy");
      end
    end
  end

  // A read and a write of one word at the same edge are never relied on.
  always @(posedge clk) begin
    if (!reset && u_acc.read_enable && u_acc.write_valid) begin
      check(u_acc.read_address != u_acc.write_address, "read and write of one word in one cycle");
    end
  end

  // sink stalls
  int ready_percent = 100;

  always @(posedge clk) begin
    sort_ready <= ($urandom_range(99, 0) < ready_percent);
  end

  task automatic drain();
    int wait_cycles = 0;
    while ((expected.size() > 0) && (wait_cycles < 20000)) begin
      idle_cycles(1);
      wait_cycles++;
    end
    check(expected.size() == 0, "results still missing after the drain");
  endtask

  task automatic report_sort_time(input string label);
    if (sorts_timed > 0) begin
      $display("%s: %0d sorts, mean %0d cycles from group end to result, worst %0d", label, sorts_timed, sort_cycles_total / sorts_timed, sort_cycles_worst);
    end
    sorts_timed = 0;
    sort_cycles_total = 0;
    sort_cycles_worst = 0;
  endtask

  initial begin
    void'($urandom(SEED));
    for (int slot = 0; slot < 8; slot++) busy[slot] = 0;
    repeat (5) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);
    check(!$isunknown({group_done, sort_valid, slot_free, sort_rd_req, sort_rd_grant, sort_rd_valid}), "control outputs unknown after reset");

    // isolated groups, sort with pass 1 idle
    for (int i = 0; i < 4; i++) begin
      run_group(3, 1, 0);
      drain();
    end
    report_sort_time("idle");

    // full rate, groups of 48, pass 2 windows between pass 1 windows
    for (int i = 0; i < 4; i++) run_group(48, 1, 0);
    drain();
    report_sort_time("full rate");

    // pass 1 back to back with short groups, so slots fill up and pass 1 waits
    for (int i = 0; i < 24; i++) run_group($urandom_range(3, 1), 0, $urandom_range(1, 0));
    drain();
    report_sort_time("back to back");

    // ties and all-zero sums
    run_group(2, 1, 1);
    run_group(1, 1, 2);
    run_group(5, 0, 1);
    drain();

    // saturation
    run_saturating_group();
    run_saturating_group();
    drain();

    // result stalls with random traffic
    ready_percent = 10;
    for (int i = 0; i < GROUPS; i++) run_group($urandom_range(6, 1), $urandom_range(3, 0), $urandom_range(3, 0));
    ready_percent = 60;
    for (int i = 0; i < GROUPS; i++) run_group($urandom_range(4, 1), $urandom_range(3, 0), $urandom_range(1, 0));
    drain();
    report_sort_time("random");

    // core reset in mid traffic, then a clean group
    fork
      run_group(6, 0, 0);
      begin
        repeat (30) @(posedge clk);
        reset <= 1'b1;
      end
    join_any
    disable fork;
    @(posedge clk);
    acc_valid <= 1'b0;
    repeat (3) @(posedge clk);
    expected.delete();
    done_cycles.delete();
    for (int slot = 0; slot < 8; slot++) busy[slot] = 0;
    group_count = 0;
    reset <= 1'b0;
    @(posedge clk);
    check(!sort_valid && !group_done && !slot_free && !sort_rd_req, "outputs not idle after reset");
    ready_percent = 100;
    run_group(4, 1, 0);
    drain();

    $display("accumulate_tb LANES=%0d: %0d groups", LANES, groups_total);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "accumulate_tb failed");
    $finish;
  end

endmodule
