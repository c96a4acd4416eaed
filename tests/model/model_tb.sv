// Self-test of the reference model against hand-derived values

module model_tb;
  import gob_model_pkg::*;

  // check() compares every value at 128 bits, so narrower arguments are widened on purpose.
  /* verilator lint_off WIDTHEXPAND */

  // index beat of group 0 whose ranks 0 to 15 hold beams 0 to 15, six bits each
  localparam logic [127:0] INDEX_IN_ORDER = 128'h000000003ce34c2ca2481c61440c2040;

  // bit 101 alone, the empty beat of group 0
  localparam logic [127:0] EMPTY_FLAG = 128'h00000020000000000000000000000000;

  logic [127:0] random_file[0:511];

  class self_test;

    int checks;
    int failures;
    logic [127:0] random_vectors[512];

    function void check(string name, logic [127:0] got, logic [127:0] expected);
      checks++;
      if (got !== expected) begin
        failures++;
        $display("FAIL %s: got %h, expected %h", name, got, expected);
      end
    endfunction

    // stimulus
    function logic [1023:0] single_antenna(int pol, int row, int column, int i, int q);
      logic [1023:0] subcarrier;
      subcarrier = '0;
      subcarrier[128 * (4 * pol + row) + 32 * column +: 32] = {q[15:0], i[15:0]};
      return subcarrier;
    endfunction

    function logic [1023:0] every_antenna(int i, int q);
      logic [1023:0] subcarrier;
      for (int n = 0; n < 32; n++)
        subcarrier[32 * n +: 32] = {q[15:0], i[15:0]};
      return subcarrier;
    endfunction

    // Antenna (0, 0) carries 4a in I of pol 0 and -4a in Q of pol 1. Both stages halve it
    // exactly, so every pol 0 beam is (a, 0), every pol 1 beam is (0, -a), and all 64 beam powers tie.
    function logic [1023:0] labelled(int a);
      return single_antenna(0, 0, 0, 4 * a, 0) | single_antenna(1, 0, 0, 0, -4 * a);
    endfunction

    // Plane wave along the columns with phase step W8^-2, so x = 4096 * j^column on every row of pol 0.
    function logic [1023:0] plane_wave();
      logic [1023:0] subcarrier;
      subcarrier = '0;
      for (int row = 0; row < 4; row++)
        subcarrier |= single_antenna(0, row, 0, 4096, 0) | single_antenna(0, row, 1, 0, 4096)
                    | single_antenna(0, row, 2, -4096, 0) | single_antenna(0, row, 3, 0, -4096);
      return subcarrier;
    endfunction

    function void push_subcarrier(gob_model model, logic [1023:0] subcarrier, bit first, bit last);
      for (int b = 0; b < 8; b++)
        model.push_beat(subcarrier[128 * b +: 128], first && b == 0, last && b == 7);
    endfunction

    // symbol of labelled subcarriers first .. first+count-1
    function void push_symbol(gob_model model, int first, int count);
      for (int s = 0; s < count; s++)
        push_subcarrier(model, labelled(first + s), s == 0, s == count - 1);
    endfunction

    // expected outputs
    function void expect_index(gob_model model, string name, logic [127:0] data, bit last);
      checks++;
      if (model.index_data.size() == 0) begin
        failures++;
        $display("FAIL %s: no index beat", name);
        return;
      end
      check({name, " index"}, model.index_data.pop_front(), data);
      check({name, " index tlast"}, model.index_last.pop_front(), last);
    endfunction

    function void expect_labelled(gob_model model, string name, int first, int count);
      logic [15:0] a;
      for (int s = 0; s < count; s++) begin
        a = 16'(first + s);
        for (int b = 0; b < 8; b++) begin
          checks++;
          if (model.beam_data.size() == 0) begin
            failures++;
            $display("FAIL %s: beam beat %0d of label %0d missing", name, b, first + s);
            return;
          end
          check($sformatf("%s label %0d beat %0d", name, first + s, b), model.beam_data.pop_front(),
                b < 4 ? {4{16'h0000, a}} : {4{-a, 16'h0000}});
          check($sformatf("%s label %0d beat %0d tlast", name, first + s, b), model.beam_last.pop_front(),
                s == count - 1 && b == 7);
        end
      end
    endfunction

    function void expect_drained(gob_model model, string name, logic [31:0] errors);
      check({name, " index beats left"}, model.index_data.size(), 0);
      check({name, " beam beats left"}, model.beam_data.size(), 0);
      check({name, " errors"}, model.errors, errors);
    endfunction

    // transform and power of single subcarriers
    task numerics();
      logic [1023:0] subcarrier;
      int unsigned accumulated[64];
      int index[16];

      // All-zero input gives zero beams, and the 64-way tie selects indices 0 to 15.
      for (int beam = 0; beam < 64; beam++) begin
        check("zero pol 0", beam_iq('0, 0, beam), 0);
        check("zero pol 1", beam_iq('0, 1, beam), 0);
        check("zero power", beam_power('0, beam), 0);
        accumulated[beam] = 0;
      end
      select_beams(accumulated, index);
      check("zero selection", index_beat(index, 0, 0), INDEX_IN_ORDER);

      // One antenna at 32767: row (32767*32768 + 32768) >>> 16 = 16384, column
      // (16384*32768 + 32768) >>> 16 = 8192 in every beam, so each power is (8192 >> 8)^2 = 1024.
      subcarrier = single_antenna(0, 0, 0, 32767, 0);
      for (int beam = 0; beam < 64; beam++) begin
        check("full scale pol 0", beam_iq(subcarrier, 0, beam), 32'h0000_2000);
        check("full scale pol 1", beam_iq(subcarrier, 1, beam), 0);
        check("full scale power", beam_power(subcarrier, beam), 1024);
      end

      // At -32768 the row gives floor(-16383.5) = -16384 and the column floor(-8191.5) = -8192.
      subcarrier = single_antenna(0, 0, 0, -32768, 0);
      for (int beam = 0; beam < 64; beam++) begin
        check("negative full scale pol 0", beam_iq(subcarrier, 0, beam), 32'h0000_e000);
        check("negative full scale power", beam_power(subcarrier, beam), 1024);
      end

      // Antenna pol 1, row 1, column 2 at 16384. Row 1 is 8192 * (-j)^kx exactly, the column
      // multiplies by W8^ky and halves, and 8192 * 23170 / 65536 = 2896.25 rounds to 2896 or -2896.
      // The other rows and pol 0 stay zero. Powers take bits 15:8, which are 16, 11 and -12 here.
      subcarrier = single_antenna(1, 1, 2, 16384, 0);
      check("antenna 1,2 beam 0", beam_iq(subcarrier, 1, 0), 32'h0000_1000);
      check("antenna 1,2 beam 1", beam_iq(subcarrier, 1, 1), 32'hf4b0_0b50);
      check("antenna 1,2 beam 8", beam_iq(subcarrier, 1, 8), 32'hf000_0000);
      check("antenna 1,2 beam 9", beam_iq(subcarrier, 1, 9), 32'hf4b0_f4b0);
      check("antenna 1,2 beam 10", beam_iq(subcarrier, 1, 10), 32'h0000_f000);
      check("antenna 1,2 beam 63", beam_iq(subcarrier, 1, 63), 32'h0b50_f4b0);
      check("antenna 1,2 pol 0", beam_iq(subcarrier, 0, 9), 0);
      check("antenna 1,2 power 0", beam_power(subcarrier, 0), 256);
      check("antenna 1,2 power 1", beam_power(subcarrier, 1), 265);
      check("antenna 1,2 power 9", beam_power(subcarrier, 9), 288);

      // Plane wave on beam 16 (kx 2, ky 0): the row stage gives 8192 at kx 2 on every row and the
      // beam is 16384. The other 15 beams of its orthogonal set cancel exactly. Beam 24 (kx 3) has
      // row sum 4096 * (32768, -79108), so row (2048, -4944) and beam (4096, -9888). Beam 17 is
      // 8192 * (32768, -79108) / 65536 with -9888.5 rounded up. Beams 8 and 23 mirror them at
      // (4096, 9888) and (4096, 9889). Their top bytes are 16 and -39 or 38.
      subcarrier = plane_wave();
      check("plane wave beam 16", beam_iq(subcarrier, 0, 16), 32'h0000_4000);
      for (int beam = 0; beam < 64; beam += 2)
        if ((beam / 8) % 2 == 0 && beam != 16)
          check($sformatf("plane wave set beam %0d", beam), beam_iq(subcarrier, 0, beam), 0);
      check("plane wave beam 24", beam_iq(subcarrier, 0, 24), 32'hd960_1000);
      check("plane wave beam 17", beam_iq(subcarrier, 0, 17), 32'hd960_1000);
      check("plane wave beam 8", beam_iq(subcarrier, 0, 8), 32'h26a0_1000);
      check("plane wave beam 23", beam_iq(subcarrier, 0, 23), 32'h26a1_1000);
      check("plane wave power 16", beam_power(subcarrier, 16), 4096);
      check("plane wave power 17", beam_power(subcarrier, 17), 256 + 39 * 39);
      check("plane wave power 24", beam_power(subcarrier, 24), 256 + 39 * 39);
      check("plane wave power 8", beam_power(subcarrier, 8), 256 + 38 * 38);
      check("plane wave power 23", beam_power(subcarrier, 23), 256 + 38 * 38);

      // Every antenna at (-32768, -32768): beam 0 sums to -65536 in both stages and saturates,
      // each pol gives 2 * 128^2, so the power needs the 17th bit. Beam 8 has row
      // (-55938, 23170), saturated to (-32768, 23170), and column (-65536, 46340) saturated,
      // so each pol gives 128^2 + 127^2.
      subcarrier = every_antenna(-32768, -32768);
      check("saturation beam 0 pol 0", beam_iq(subcarrier, 0, 0), 32'h8000_8000);
      check("saturation beam 0 pol 1", beam_iq(subcarrier, 1, 0), 32'h8000_8000);
      check("saturation power 0", beam_power(subcarrier, 0), 65536);
      check("saturation beam 8", beam_iq(subcarrier, 0, 8), 32'h7fff_8000);
      check("saturation power 8", beam_power(subcarrier, 8), 2 * (16384 + 16129));

      // Every antenna at 32767: both stages reach 65534 and clamp to 32767.
      subcarrier = every_antenna(32767, 0);
      check("saturation positive beam 0", beam_iq(subcarrier, 0, 0), 32'h0000_7fff);
    endtask

    task selection_and_scaling();
      int unsigned accumulated[64];
      int index[16];
      int expected[16];

      // Distinct maxima first, unsigned, then the 100s in index order, then the zeros.
      expected = '{12, 3, 63, 5, 7, 40, 0, 1, 2, 4, 6, 8, 9, 10, 11, 13};
      for (int beam = 0; beam < 64; beam++)
        accumulated[beam] = 0;
      accumulated[40] = 100;
      accumulated[7] = 100;
      accumulated[5] = 100;
      accumulated[63] = 200;
      accumulated[12] = 32'hffff_ffff;
      accumulated[3] = 32'hffff_fffe;
      select_beams(accumulated, index);
      for (int rank = 0; rank < 16; rank++)
        check($sformatf("tie rank %0d", rank), index[rank], expected[rank]);

      // sums at and past 2^32 - 1 clamp
      check("add 1", add_saturate(3, 4), 7);
      check("add 2", add_saturate(32'hffff_fff0, 5), 32'hffff_fff5);
      check("add 3", add_saturate(32'hffff_0000, 32'h1_0000), 32'hffff_ffff);
      check("add 4", add_saturate(32'hffff_ffff, 65536), 32'hffff_ffff);

      // 8192 and -8192 shifted left clamp at 32767 and -32768
      check("shift 1", shift_saturate(16'h2000, 1), 16'h4000);
      check("shift 2", shift_saturate(16'h2000, 2), 16'h7fff);
      check("shift 3", shift_saturate(16'h1fff, 2), 16'h7ffc);
      check("shift 4", shift_saturate(16'he000, 2), 16'h8000);
      check("shift 5", shift_saturate(16'hdfff, 2), 16'h8000);
      check("shift 6", shift_saturate(16'hffff, 3), 16'hfff8);
      check("shift 7", shift_saturate(16'h0001, 3), 16'h0008);
      check("shift 8", shift_saturate(16'h8000, 0), 16'h8000);
    endtask

    // groups, symbols and malformed input
    task streams();
      gob_model model;
      logic [1023:0] subcarrier;

      // 1092 subcarriers: 22 groups of 48 and a last group of 36
      model = new();
      model.set_config(32'hffff_ffff, 0);
      push_symbol(model, 1, 1092);
      for (int group = 0; group < 23; group++) begin
        expect_index(model, "symbol", INDEX_IN_ORDER | (128'(group) << 96), group == 22);
        expect_labelled(model, "symbol", 1 + 48 * group, group == 22 ? 36 : 48);
      end
      expect_drained(model, "symbol", 0);
      check("symbol groups started", model.groups_started, 23);
      check("symbol groups enabled", model.groups_enabled, 23);

      // tuser inside a symbol drops the partial subcarrier and closes group 1 as the last
      model = new();
      model.set_config(32'hffff_ffff, 0);
      for (int s = 0; s < 50; s++)
        push_subcarrier(model, labelled(1 + s), s == 0, 0);
      subcarrier = labelled(999);
      for (int b = 0; b < 3; b++)
        model.push_beat(subcarrier[128 * b +: 128], 0, 0);
      push_symbol(model, 501, 2);
      expect_index(model, "tuser", INDEX_IN_ORDER, 0);
      expect_labelled(model, "tuser", 1, 48);
      expect_index(model, "tuser", INDEX_IN_ORDER | 128'h1 << 96, 1);
      expect_labelled(model, "tuser", 49, 2);
      expect_index(model, "tuser", INDEX_IN_ORDER, 1);
      expect_labelled(model, "tuser", 501, 2);
      expect_drained(model, "tuser", 32'h200);

      // tuser right at a group boundary leaves an empty group 1 to end the symbol
      model = new();
      model.set_config(32'hffff_ffff, 0);
      for (int s = 0; s < 48; s++)
        push_subcarrier(model, labelled(1 + s), s == 0, 0);
      push_symbol(model, 101, 1);
      expect_index(model, "tuser boundary", INDEX_IN_ORDER, 0);
      expect_labelled(model, "tuser boundary", 1, 48);
      expect_index(model, "tuser boundary", EMPTY_FLAG | 128'h1 << 96, 1);
      expect_index(model, "tuser boundary", INDEX_IN_ORDER, 1);
      expect_labelled(model, "tuser boundary", 101, 1);
      expect_drained(model, "tuser boundary", 32'h200);

      // early tlast on beat 3, then a clean symbol
      model = new();
      model.set_config(32'hffff_ffff, 0);
      for (int s = 0; s < 5; s++)
        push_subcarrier(model, labelled(1 + s), s == 0, 0);
      subcarrier = labelled(77);
      for (int b = 0; b < 4; b++)
        model.push_beat(subcarrier[128 * b +: 128], 0, b == 3);
      push_symbol(model, 8, 1);
      expect_index(model, "early tlast", INDEX_IN_ORDER, 1);
      expect_labelled(model, "early tlast", 1, 5);
      expect_index(model, "early tlast", INDEX_IN_ORDER, 1);
      expect_labelled(model, "early tlast", 8, 1);
      expect_drained(model, "early tlast", 32'h400);

      // early tlast on the first subcarrier of group 1
      model = new();
      model.set_config(32'hffff_ffff, 0);
      for (int s = 0; s < 48; s++)
        push_subcarrier(model, labelled(1 + s), s == 0, 0);
      subcarrier = labelled(77);
      for (int b = 0; b < 3; b++)
        model.push_beat(subcarrier[128 * b +: 128], 0, b == 2);
      expect_index(model, "early tlast boundary", INDEX_IN_ORDER, 0);
      expect_labelled(model, "early tlast boundary", 1, 48);
      expect_index(model, "early tlast boundary", EMPTY_FLAG | 128'h1 << 96, 1);
      expect_drained(model, "early tlast boundary", 32'h400);

      // tuser and tlast on one beat end the new symbol at once
      model = new();
      model.set_config(32'hffff_ffff, 0);
      model.push_beat('0, 1, 1);
      expect_index(model, "single beat", EMPTY_FLAG, 1);
      expect_drained(model, "single beat", 32'h400);

      // The 33rd group is dropped and holds nothing at tlast, so the symbol ends on an empty
      // beat numbered 32 mod 32 = 0. Groups 0 and 31 are enabled.
      model = new();
      model.set_config(32'h8000_0001, 0);
      push_symbol(model, 1, 1538);
      expect_index(model, "overflow", INDEX_IN_ORDER, 0);
      expect_labelled(model, "overflow", 1, 48);
      expect_index(model, "overflow", INDEX_IN_ORDER | 128'd31 << 96, 0);
      expect_labelled(model, "overflow", 1 + 31 * 48, 48);
      expect_index(model, "overflow", EMPTY_FLAG, 1);
      expect_drained(model, "overflow", 32'h800);
      check("overflow groups started", model.groups_started, 32);
      check("overflow groups enabled", model.groups_enabled, 2);

      // exactly 32 groups is no overflow
      model = new();
      model.set_config(32'h8000_0000, 0);
      push_symbol(model, 1, 1536);
      expect_index(model, "32 groups", INDEX_IN_ORDER | 128'd31 << 96, 1);
      expect_labelled(model, "32 groups", 1 + 31 * 48, 48);
      expect_drained(model, "32 groups", 0);

      // A tlast on beat 1 of the 33rd group raises both errors.
      model = new();
      for (int s = 0; s < 1536; s++)
        push_subcarrier(model, '0, s == 0, 0);
      model.push_beat('0, 0, 0);
      model.push_beat('0, 0, 1);
      expect_index(model, "overflow early tlast", EMPTY_FLAG, 1);
      expect_drained(model, "overflow early tlast", 32'hc00);

      // beats outside a symbol
      model = new();
      model.set_config(32'hffff_ffff, 0);
      push_subcarrier(model, labelled(5), 0, 1);
      expect_drained(model, "no tuser", 32'h1000);
      push_symbol(model, 6, 1);
      model.push_beat('0, 0, 0);
      expect_index(model, "no tuser", INDEX_IN_ORDER, 1);
      expect_labelled(model, "no tuser", 6, 1);
      expect_drained(model, "no tuser", 32'h1000);

      // disabled group that ends a symbol
      model = new();
      model.set_config(32'h0000_0001, 0);
      push_symbol(model, 1, 60);
      expect_index(model, "disabled last", INDEX_IN_ORDER, 0);
      expect_labelled(model, "disabled last", 1, 48);
      expect_index(model, "disabled last", EMPTY_FLAG | 128'h1 << 96, 1);
      expect_drained(model, "disabled last", 0);
      check("disabled groups started", model.groups_started, 2);
      check("disabled groups enabled", model.groups_enabled, 1);

      // A new configuration waits for the next symbol start. Beams of 8192 shifted left by 2
      // saturate at 32767.
      model = new();
      model.set_config(32'hffff_ffff, 0);
      for (int s = 0; s < 10; s++)
        push_subcarrier(model, labelled(1 + s), s == 0, 0);
      model.set_config(0, 3);
      for (int s = 10; s < 20; s++)
        push_subcarrier(model, labelled(1 + s), 0, s == 19);
      push_symbol(model, 50, 1);
      model.set_config(1, 2);
      push_subcarrier(model, single_antenna(0, 0, 0, 32767, 0), 1, 1);
      expect_index(model, "config", INDEX_IN_ORDER, 1);
      expect_labelled(model, "config", 1, 20);
      expect_index(model, "config", EMPTY_FLAG, 1);
      expect_index(model, "config", INDEX_IN_ORDER, 1);
      for (int b = 0; b < 8; b++) begin
        check("config shifted beam", model.beam_data.pop_front(), b < 4 ? {4{32'h0000_7fff}} : 128'h0);
        check("config shifted tlast", model.beam_last.pop_front(), b == 7);
      end
      expect_drained(model, "config", 0);

      // The plane wave ranks 16, then the tie 17 and 24, then the tie 8 and 23, in bits 29:0 of
      // the index beat. Every other beam is weaker. Beat 0 carries beams 16, 17, 24 and 8 in lanes 0 to 3.
      model = new();
      model.set_config(1, 0);
      push_subcarrier(model, plane_wave(), 1, 1);
      check("plane wave ranks", model.index_data[0] & 128'h3fff_ffff, 128'h1721_8450);
      check("plane wave beat 0", model.beam_data[0], 128'h26a01000_d9601000_d9601000_00004000);
      check("plane wave beats", model.beam_data.size(), 8);

      // core reset in mid-symbol
      model = new();
      model.set_config(32'hffff_ffff, 0);
      model.push_beat('0, 0, 0);
      for (int s = 0; s < 60; s++)
        push_subcarrier(model, labelled(1 + s), s == 0, 0);
      check("reset queued", model.index_data.size(), 1);
      model.reset();
      expect_drained(model, "reset", 32'h1000);
      model.errors = 0;
      model.push_beat('0, 0, 0);
      push_symbol(model, 1, 2);
      expect_index(model, "reset", EMPTY_FLAG, 1);
      expect_drained(model, "reset", 32'h1000);
    endtask

    // independent Python model, tests/cases/gen_model_random.py
    task random_vectors_check();
      logic [1023:0] subcarrier;
      gob_model model;

      checks++;
      if ($isunknown(random_vectors[0]) || $isunknown(random_vectors[9'h190])
          || random_vectors[0] == 0 || random_vectors[9'h190] == 0) begin
        failures++;
        $display("FAIL random vectors: model_random.hex not read");
        return;
      end

      model = new();
      model.set_config(1, 1);
      for (int s = 0; s < 6; s++) begin
        for (int b = 0; b < 8; b++)
          subcarrier[128 * b +: 128] = random_vectors[8 * s + b];
        for (int pol = 0; pol < 2; pol++)
          for (int beam = 0; beam < 64; beam++)
            check($sformatf("random %0d pol %0d beam %0d", s, pol, beam), beam_iq(subcarrier, pol, beam),
                  random_vectors['h40 + 32 * s + 16 * pol + beam / 4][32 * (beam % 4) +: 32]);
        for (int beam = 0; beam < 64; beam++)
          check($sformatf("random %0d power %0d", s, beam), beam_power(subcarrier, beam),
                random_vectors['h100 + 16 * s + beam / 4][32 * (beam % 4) +: 32]);
        push_subcarrier(model, subcarrier, s == 0, s == 5);
      end
      expect_index(model, "random", random_vectors[9'h160], 1);
      for (int n = 0; n < 48; n++) begin
        check($sformatf("random beat %0d", n), model.beam_data.pop_front(), random_vectors['h161 + n]);
        check($sformatf("random beat %0d tlast", n), model.beam_last.pop_front(), n == 47);
      end
      expect_drained(model, "random", 0);
    endtask

  endclass

  initial begin
    self_test test;
    string cases;

    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    for (int n = 0; n < 512; n++)
      random_file[n] = 'x;
    $readmemh({cases, "/model_random.hex"}, random_file);

    test = new();
    for (int n = 0; n < 512; n++)
      test.random_vectors[n] = random_file[n];
    test.numerics();
    test.selection_and_scaling();
    test.streams();
    test.random_vectors_check();
    if (test.failures != 0)
      $fatal(1, "model_tb FAILED: %0d of %0d checks", test.failures, test.checks);
    $display("model_tb PASSED: %0d checks", test.checks);
    $finish;
  end

endmodule
