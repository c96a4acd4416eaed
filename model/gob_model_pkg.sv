// Bit-exact reference model of the grid-of-beams transform, selector and streams

package gob_model_pkg;

  localparam int GROUP_SUBCARRIERS = 48;
  localparam int GROUPS_PER_SYMBOL = 32;
  localparam int SELECTED_BEAMS = 16;

  // STATUS bit positions
  localparam int STATUS_CORE_RESET = 8;
  localparam int STATUS_TUSER_IN_SYMBOL = 9;
  localparam int STATUS_EARLY_TLAST = 10;
  localparam int STATUS_GROUP_OVERFLOW = 11;
  localparam int STATUS_NO_TUSER = 12;

  // Q15 twiddles of W8^m
  localparam longint TWIDDLE_REAL[8] = '{32768, 23170, 0, -23170, -32768, -23170, 0, 23170};
  localparam longint TWIDDLE_IMAG[8] = '{0, -23170, -32768, -23170, 0, 23170, 32768, 23170};

  // The heavier functions carry Verilator's no_inline_task pragma. Inlined into every caller,
  // they made a testbench build take minutes instead of seconds.

  function automatic logic [15:0] round_saturate(input longint sum);
    longint value;
    value = (sum + 32768) >>> 16;
    if (value > 32767)
      value = 32767;
    if (value < -32768)
      value = -32768;
    return value[15:0];
  endfunction

  // antenna n = 16 * pol + 4 * row + column as {Q, I}
  function automatic void unpack_antennas(input logic [1023:0] subcarrier, output logic [31:0] antennas[32]);
    /*verilator no_inline_task*/
    for (int n = 0; n < 32; n++)
      antennas[n] = subcarrier[32 * n +: 32];
  endfunction

  // The sum is formed directly over the four inputs with the table twiddles, so it checks the
  // butterfly factoring of the stages rather than repeating it.
  function automatic logic [31:0] dft_term(input logic [31:0] x[4], input int k);
    /*verilator no_inline_task*/
    longint sum_real;
    longint sum_imag;
    longint x_real;
    longint x_imag;
    int m;
    sum_real = 0;
    sum_imag = 0;
    for (int n = 0; n < 4; n++) begin
      x_real = longint'($signed(x[n][15:0]));
      x_imag = longint'($signed(x[n][31:16]));
      m = (n * k) % 8;
      sum_real += x_real * TWIDDLE_REAL[m] - x_imag * TWIDDLE_IMAG[m];
      sum_imag += x_real * TWIDDLE_IMAG[m] + x_imag * TWIDDLE_REAL[m];
    end
    return {round_saturate(sum_imag), round_saturate(sum_real)};
  endfunction

  // row stage outputs R[row] of one kx
  function automatic void row_stage(input logic [31:0] antennas[32], input int pol, input int kx, output logic [31:0] rows[4]);
    /*verilator no_inline_task*/
    logic [31:0] x[4];
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++)
        x[column] = antennas[16 * pol + 4 * row + column];
      rows[row] = dft_term(x, kx);
    end
  endfunction

  function automatic logic [31:0] beam_iq(input logic [1023:0] subcarrier, input int pol, input int beam);
    /*verilator no_inline_task*/
    logic [31:0] antennas[32];
    logic [31:0] rows[4];
    unpack_antennas(subcarrier, antennas);
    row_stage(antennas, pol, beam / 8, rows);
    return dft_term(rows, beam % 8);
  endfunction

  // all 128 beams, entry 64 * pol + beam
  function automatic void subcarrier_beams(input logic [1023:0] subcarrier, output logic [31:0] beams[128]);
    /*verilator no_inline_task*/
    logic [31:0] antennas[32];
    logic [31:0] rows[4];
    unpack_antennas(subcarrier, antennas);
    for (int pol = 0; pol < 2; pol++)
      for (int kx = 0; kx < 8; kx++) begin
        row_stage(antennas, pol, kx, rows);
        for (int ky = 0; ky < 8; ky++)
          beams[64 * pol + 8 * kx + ky] = dft_term(rows, ky);
      end
  endfunction

  function automatic int unsigned polarization_power(input logic [31:0] iq);
    /*verilator no_inline_task*/
    int i8;
    int q8;
    i8 = int'($signed(iq[15:8]));
    q8 = int'($signed(iq[31:24]));
    return i8 * i8 + q8 * q8;
  endfunction

  function automatic int unsigned beam_power(input logic [1023:0] subcarrier, input int beam);
    /*verilator no_inline_task*/
    return polarization_power(beam_iq(subcarrier, 0, beam)) + polarization_power(beam_iq(subcarrier, 1, beam));
  endfunction

  function automatic int unsigned add_saturate(input int unsigned accumulated, input int unsigned power);
    /*verilator no_inline_task*/
    longint sum;
    sum = longint'({32'b0, accumulated}) + longint'({32'b0, power});
    if (sum > 64'hffff_ffff)
      return 32'hffff_ffff;
    return sum[31:0];
  endfunction

  // Beams are inserted in rising index order with a strict compare, so a beam never passes an
  // equal key and ties stay with the lower index, as the key {acc, ~index} orders them.
  function automatic void select_beams(input int unsigned accumulated[64], output int index[16]);
    /*verilator no_inline_task*/
    int count;
    int position;
    count = 0;
    for (int beam = 0; beam < 64; beam++) begin
      position = count;
      while (position > 0 && accumulated[beam] > accumulated[index[position - 1]]) begin
        if (position < SELECTED_BEAMS)
          index[position] = index[position - 1];
        position--;
      end
      if (position < SELECTED_BEAMS)
        index[position] = beam;
      if (count < SELECTED_BEAMS)
        count++;
    end
  endfunction

  function automatic logic [15:0] shift_saturate(input logic [15:0] value, input int shift);
    /*verilator no_inline_task*/
    int wide;
    wide = int'($signed(value)) <<< shift;
    if (wide > 32767)
      return 16'h7fff;
    if (wide < -32768)
      return 16'h8000;
    return wide[15:0];
  endfunction

  function automatic logic [127:0] index_beat(input int index[16], input int group, input bit empty);
    /*verilator no_inline_task*/
    logic [127:0] beat;
    beat = '0;
    if (!empty)
      for (int rank = 0; rank < SELECTED_BEAMS; rank++)
        beat[6 * rank +: 6] = index[rank][5:0];
    beat[100:96] = group[4:0];
    beat[101] = empty;
    return beat;
  endfunction

  class gob_model;

    logic [127:0] index_data[$];
    bit           index_last[$];
    logic [127:0] beam_data[$];
    bit           beam_last[$];
    logic [31:0]  errors;

    // groups that took at least one subcarrier, and those of them enabled
    int           groups_started;
    int           groups_enabled;

    // core copy of the configuration
    local logic [31:0] pending_enable;
    local logic [1:0]  pending_shift;

    // symbol in progress
    local bit          in_symbol;
    local logic [31:0] symbol_enable;
    local logic [1:0]  symbol_shift;
    local int          beat;
    local logic [1023:0] subcarrier;

    // open group
    local int          group;
    local int          group_count;
    local int unsigned accumulated[64];
    local logic [31:0] group_beams[GROUP_SUBCARRIERS][128];

    function new();
      errors = '0;
      groups_started = 0;
      groups_enabled = 0;
      reset();
    endfunction

    // Expected outputs that were still queued are dropped with the data in flight. Errors and
    // the counters are kept, as STATUS is not in the core domain.
    function void reset();
      index_data.delete();
      index_last.delete();
      beam_data.delete();
      beam_last.delete();
      pending_enable = '0;
      pending_shift = '0;
      symbol_enable = '0;
      symbol_shift = '0;
      in_symbol = 0;
      beat = 0;
      subcarrier = '0;
      group = 0;
      group_count = 0;
    endfunction

    function void set_config(logic [31:0] group_enable, logic [1:0] output_shift);
      pending_enable = group_enable;
      pending_shift = output_shift;
    endfunction

    function void push_beat(logic [127:0] data, bit tuser, bit tlast);

      // symbol start
      if (tuser) begin
        if (in_symbol) begin
          errors[STATUS_TUSER_IN_SYMBOL] = 1;
          close_group(1);
        end
        in_symbol = 1;
        symbol_enable = pending_enable;
        symbol_shift = pending_shift;
        beat = 0;
        group = 0;
        group_count = 0;
      end else if (!in_symbol) begin
        errors[STATUS_NO_TUSER] = 1;
        return;
      end

      // beats past the 32nd group are dropped
      if (group == GROUPS_PER_SYMBOL)
        errors[STATUS_GROUP_OVERFLOW] = 1;
      else
        subcarrier[128 * beat +: 128] = data;

      // early tlast
      if (tlast && beat != 7) begin
        errors[STATUS_EARLY_TLAST] = 1;
        close_group(1);
        in_symbol = 0;
        beat = 0;
        return;
      end

      if (beat != 7) begin
        beat++;
        return;
      end

      // subcarrier complete
      beat = 0;
      if (group < GROUPS_PER_SYMBOL)
        add_subcarrier();
      if (tlast) begin
        close_group(1);
        in_symbol = 0;
      end else if (group_count == GROUP_SUBCARRIERS) begin
        close_group(0);
        group++;
        group_count = 0;
      end
    endfunction

    local function bit group_enabled();
      return group < GROUPS_PER_SYMBOL && symbol_enable[group] == 1'b1;
    endfunction

    local function void add_subcarrier();
      logic [31:0] beams[128];
      if (group_count == 0) begin
        groups_started++;
        if (group_enabled())
          groups_enabled++;
        for (int beam = 0; beam < 64; beam++)
          accumulated[beam] = 0;
      end

      // disabled groups skip the transform to keep long runs fast
      if (group_enabled()) begin
        subcarrier_beams(subcarrier, beams);
        for (int beam = 0; beam < 128; beam++)
          group_beams[group_count][beam] = beams[beam];
        for (int beam = 0; beam < 64; beam++)
          accumulated[beam] = add_saturate(accumulated[beam],
                                           polarization_power(beams[beam]) + polarization_power(beams[64 + beam]));
      end
      group_count++;
    endfunction

    local function void close_group(bit last);
      int index[16];
      logic [31:0] iq;
      logic [127:0] data;
      int pol;

      // empty or disabled group
      if (group_count == 0 || !group_enabled()) begin
        if (last) begin
          for (int rank = 0; rank < SELECTED_BEAMS; rank++)
            index[rank] = 0;
          index_data.push_back(index_beat(index, group % GROUPS_PER_SYMBOL, 1));
          index_last.push_back(1);
        end
        return;
      end

      // index beat
      select_beams(accumulated, index);
      index_data.push_back(index_beat(index, group, 0));
      index_last.push_back(last);

      // beam beats
      for (int number = 0; number < group_count; number++)
        for (int b = 0; b < 8; b++) begin
          pol = b / 4;
          for (int lane = 0; lane < 4; lane++) begin
            iq = group_beams[number][64 * pol + index[4 * (b % 4) + lane]];
            data[32 * lane +: 32] = {shift_saturate(iq[31:16], int'(symbol_shift)),
                                     shift_saturate(iq[15:0], int'(symbol_shift))};
          end
          beam_data.push_back(data);
          beam_last.push_back(number == group_count - 1 && b == 7);
        end
    endfunction

  endclass

endpackage
