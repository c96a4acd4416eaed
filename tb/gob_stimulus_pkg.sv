// Antenna IQ for the testbench: plane waves on the 4x4 array, noise and special patterns

`timescale 1ns/1ps

package gob_stimulus_pkg;

  typedef enum int {
    STYLE_WAVES,
    STYLE_STRONG,
    STYLE_FULL_SCALE,
    STYLE_ZERO,
    STYLE_MIXED
  } style_t;

  // xorshift64*, so that a seed gives the same stimulus in every simulator
  class gob_random;
    local longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] word128();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // cos(pi m / 4) in Q15
  function automatic int root_cos(input int m);
    case (m & 7)
      0: return 32768;
      1: return 23170;
      2: return 0;
      3: return -23170;
      4: return -32768;
      5: return -23170;
      6: return 0;
      default: return 23170;
    endcase
  endfunction

  function automatic int root_sin(input int m);
    return root_cos(m - 2);
  endfunction

  function automatic logic [15:0] clamp16(input int value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  typedef struct {
    int kx;
    int ky;
    int amplitude;
    int phase;
    int drift;
  } wave_t;

  // One scene per group, so that a group has a few dominant beams of its own. A wave
  // exp(+j pi (c kx + r ky) / 4) on row r, column c lands on beam 8 kx + ky.
  class gob_scene;
    style_t style;
    wave_t  waves[2][$];
    int     noise;

    function new(gob_random rng, style_t requested);
      int count;
      wave_t wave;
      style = requested;
      if (style == STYLE_MIXED)
        style = style_t'(rng.below(4));
      noise = rng.range(0, 300);
      for (int pol = 0; pol < 2; pol++) begin
        count = rng.range(1, 4);
        for (int number = 0; number < count; number++) begin
          wave.kx = rng.range(0, 7);
          wave.ky = rng.range(0, 7);
          wave.phase = rng.range(0, 7);
          wave.drift = rng.range(0, 2);
          if (style == STYLE_STRONG)
            wave.amplitude = rng.range(6000, 20000);
          else
            wave.amplitude = rng.range(300, 4000);
          waves[pol].push_back(wave);
        end
      end
    endfunction

    // Subcarrier beat b at [128b +: 128], lane c of a beat at [32c +: 32] as {Q, I}
    function logic [1023:0] subcarrier(gob_random rng, int number);
      logic [1023:0] data;
      int sum_real;
      int sum_imag;
      int m;
      int amplitude;
      data = '0;
      for (int pol = 0; pol < 2; pol++)
        for (int row = 0; row < 4; row++)
          for (int column = 0; column < 4; column++) begin
            case (style)
              STYLE_ZERO: begin
                sum_real = 0;
                sum_imag = 0;
              end
              STYLE_FULL_SCALE: begin
                sum_real = rng.range(-32768, 32767);
                sum_imag = rng.range(-32768, 32767);
              end
              default: begin
                sum_real = rng.range(-noise, noise);
                sum_imag = rng.range(-noise, noise);
                for (int w = 0; w < waves[pol].size(); w++) begin
                  m = column * waves[pol][w].kx + row * waves[pol][w].ky + waves[pol][w].phase
                      + number * waves[pol][w].drift;
                  amplitude = waves[pol][w].amplitude;
                  sum_real += (amplitude * root_cos(m)) >>> 15;
                  sum_imag += (amplitude * root_sin(m)) >>> 15;
                end
              end
            endcase
            data[128 * (4 * pol + row) + 32 * column +: 32] = {clamp16(sum_imag), clamp16(sum_real)};
          end
      return data;
    endfunction
  endclass

endpackage
