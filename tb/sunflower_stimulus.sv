// Random source and data patterns for the testbench
package sunflower_stimulus;
  import sunflower_model::*;

  typedef enum int {
    DATA_RANDOM,
    DATA_SMALL,
    DATA_ZERO,
    DATA_FULL,
    DATA_CHECKER,
    DATA_ALTERNATE,
    DATA_SPIKE
  } pattern_t;

  class eigen_set;
    coefficient_t entry[VECTORS][BANDS];
  endclass

  // Kept in classes because methods are compiled once, where the simulator would copy
  // a module function's unrolled loops into every caller.
  class random_source;
    logic [31:0] state;

    function new(int seed, string name);
      state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
      for (int i = 0; i < name.len(); i++)
        state = (state ^ 32'(name[i])) * 32'h01000193;
      if (state == 0)
        state = 32'h1;
    endfunction

    function logic [31:0] word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(word() % limit);
    endfunction

    function block_reference block(pattern_t pattern);
      block_reference result;
      int spike;

      result = new();
      spike = below(PIXELS);
      for (int p = 0; p < PIXELS; p++)
        for (int b = 0; b < BANDS; b++)
          case (pattern)
            DATA_RANDOM: result.sample[p][b] = 16'(word());
            DATA_SMALL: result.sample[p][b] = 16'(1000 + below(64));
            DATA_ZERO: result.sample[p][b] = 16'h0000;
            DATA_FULL: result.sample[p][b] = 16'hffff;
            DATA_CHECKER: result.sample[p][b] = ((p + b) % 2) ? 16'hffff : 16'h0000;
            DATA_ALTERNATE: result.sample[p][b] = (p % 2) ? 16'hffff : 16'h0000;
            default: result.sample[p][b] = (p == spike) ? 16'hffff : 16'h0000;
          endcase
      return result;
    endfunction

    function eigen_set random_set();
      eigen_set result;
      result = new();
      foreach (result.entry[k, b])
        result.entry[k][b] = coefficient_t'(word());
      result.entry[0][0] = 16'sh7fff;
      result.entry[1][1] = -16'sh8000;
      return result;
    endfunction

    // About half of the scores land exactly on a half, so the rounding decides them.
    function eigen_set half_set();
      eigen_set result;
      result = new();
      foreach (result.entry[k, b])
        if (b % VECTORS != k)
          result.entry[k][b] = 16'sh0000;
        else
          result.entry[k][b] = (b < 8) ? 16'sh4000 : -16'sh4000;
      return result;
    endfunction

    function eigen_set extreme_set();
      eigen_set result;
      result = new();
      foreach (result.entry[k, b])
        result.entry[k][b] = ((k + b) % 2) ? 16'sh7fff : -16'sh8000;
      return result;
    endfunction
  endclass

endpackage
