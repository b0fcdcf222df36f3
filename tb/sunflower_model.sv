// Reference model of the engine: arithmetic, factor update and block framing
package sunflower_model;

  localparam int BANDS = 16;
  localparam int PIXELS = 64;
  localparam int BEATS = 256;
  localparam int VECTORS = 4;
  localparam int ENTRIES = 136;
  localparam int SCORES = PIXELS * VECTORS;
  localparam int MICRO_ROTATIONS = 16;
  localparam longint GAIN = 39797;

  typedef logic signed [23:0] entry_t;
  typedef logic signed [25:0] wide_t;
  typedef logic signed [16:0] centered_t;
  typedef logic signed [15:0] coefficient_t;
  typedef logic signed [21:0] score_t;
  typedef logic [15:0] directions_t;

  typedef enum int {
    FRAME_NONE,
    FRAME_COMPLETE,
    FRAME_DROPPED
  } frame_event_t;

  function automatic logic [15:0] block_mean(longint sum);
    return 16'((sum + 32) >>> 6);
  endfunction

  function automatic centered_t center(logic [15:0] sample, logic [15:0] mean);
    return centered_t'({1'b0, sample}) - centered_t'({1'b0, mean});
  endfunction

  function automatic entry_t array_input(centered_t centered);
    return entry_t'(centered) <<< 3;
  endfunction

  function automatic entry_t gain_correct(wide_t value);
    longint scaled;
    scaled = (longint'(value) * GAIN + 32768) >>> 16;
    if (scaled > 64'sd8388607)
      return 24'sh7fffff;
    if (scaled < -64'sd8388608)
      return 24'sh800000;
    return entry_t'(scaled);
  endfunction

  // Direction bit 1 means d = -1. In vectoring the bit is the sign of y before the step.
  function automatic void cordic(input entry_t x_in, input entry_t y_in, input bit vectoring,
                                 inout directions_t directions, output wide_t x_out, output wide_t y_out);
    wide_t x;
    wide_t y;
    wide_t x_shifted;
    wide_t y_shifted;

    x = wide_t'(x_in);
    y = wide_t'(y_in);
    for (int i = 0; i < MICRO_ROTATIONS; i++) begin
      if (vectoring)
        directions[i] = y[25];
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      if (directions[i]) begin
        x = x - y_shifted;
        y = y + x_shifted;
      end else begin
        x = x + y_shifted;
        y = y - x_shifted;
      end
    end
    x_out = x;
    y_out = y;
  endfunction

  function automatic void vectoring(input entry_t diagonal, input entry_t x, output entry_t new_diagonal,
                                    output directions_t directions);
    wide_t x_out;
    wide_t y_out;

    directions = '0;
    cordic(diagonal, x, 1'b1, directions, x_out, y_out);
    new_diagonal = gain_correct(x_out);
  endfunction

  function automatic void rotation(input entry_t entry, input entry_t x, input directions_t directions,
                                   output entry_t new_entry, output entry_t new_x);
    directions_t given;
    wide_t x_out;
    wide_t y_out;

    given = directions;
    cordic(entry, x, 1'b0, given, x_out, y_out);
    new_entry = gain_correct(x_out);
    new_x = gain_correct(y_out);
  endfunction

  function automatic score_t score(centered_t centered[BANDS], coefficient_t coefficient[BANDS]);
    longint sum;
    sum = 0;
    for (int b = 0; b < BANDS; b++)
      sum += longint'(centered[b]) * longint'(coefficient[b]);
    return score_t'((sum + 16384) >>> 15);
  endfunction

  function automatic logic [31:0] factor_word(int row, int column, entry_t entry);
    return {4'(row), 4'(column), entry};
  endfunction

  // One block and everything the engine sends for it
  class block_reference;
    logic [15:0] sample[PIXELS][BANDS];
    coefficient_t eigen[VECTORS][BANDS];
    logic [15:0] mean[BANDS];
    entry_t factor[BANDS][BANDS];
    logic [31:0] score_words[SCORES];
    logic [31:0] factor_words[ENTRIES];
    int number;
    int set_number;

    function void set_beat(int index, logic [63:0] data);
      for (int i = 0; i < 4; i++)
        sample[index / 4][4 * (index % 4) + i] = data[16 * i +: 16];
    endfunction

    function logic [63:0] beat(int index);
      logic [63:0] data;
      for (int i = 0; i < 4; i++)
        data[16 * i +: 16] = sample[index / 4][4 * (index % 4) + i];
      return data;
    endfunction

    function bit same_samples(block_reference other);
      foreach (sample[p, b])
        if (sample[p][b] !== other.sample[p][b])
          return 1'b0;
      return 1'b1;
    endfunction

    // Row i vectors R[i][i] against x_i, then rotates the rest of the row with the same directions.
    // The rotated x_j goes on to row i+1. The first pixel reads zero in place of R.
    function void update(entry_t x[BANDS], bit first);
      directions_t directions;
      entry_t old_entry;

      for (int i = 0; i < BANDS; i++) begin
        old_entry = first ? '0 : factor[i][i];
        vectoring(old_entry, x[i], factor[i][i], directions);
        for (int j = i + 1; j < BANDS; j++) begin
          old_entry = first ? '0 : factor[i][j];
          rotation(old_entry, x[j], directions, factor[i][j], x[j]);
        end
      end
    endfunction

    function void compute();
      longint sum;
      centered_t centered[BANDS];
      coefficient_t coefficient[BANDS];
      entry_t x[BANDS];
      score_t result;
      int index;

      // Means
      for (int b = 0; b < BANDS; b++) begin
        sum = 0;
        for (int p = 0; p < PIXELS; p++)
          sum += longint'(sample[p][b]);
        mean[b] = block_mean(sum);
      end

      // Scores and factor, pixel by pixel
      foreach (factor[i, j])
        factor[i][j] = '0;
      for (int p = 0; p < PIXELS; p++) begin
        for (int b = 0; b < BANDS; b++) begin
          centered[b] = center(sample[p][b], mean[b]);
          x[b] = array_input(centered[b]);
        end
        for (int k = 0; k < VECTORS; k++) begin
          for (int b = 0; b < BANDS; b++)
            coefficient[b] = eigen[k][b];
          result = score(centered, coefficient);
          score_words[VECTORS * p + k] = 32'(result);
        end
        update(x, p == 0);
      end

      // Factor beats, row-major upper triangle
      index = 0;
      for (int i = 0; i < BANDS; i++)
        for (int j = i; j < BANDS; j++) begin
          factor_words[index] = factor_word(i, j, factor[i][j]);
          index++;
        end
    endfunction
  endclass

  // Beat counting with resynchronization on pix_tlast
  class block_framer;
    logic [63:0] beats[BEATS];
    int count;

    function new();
      count = 0;
    endfunction

    function void restart();
      count = 0;
    endfunction

    function bit completes(bit last);
      return last && count == BEATS - 1;
    endfunction

    function frame_event_t push(logic [63:0] data, bit last);
      if (count == BEATS - 1) begin
        if (last) begin
          beats[count] = data;
          count = 0;
          return FRAME_COMPLETE;
        end
        // Beat 255 without its flag: the block is dropped and this beat starts the next one.
        beats[0] = data;
        count = 1;
        return FRAME_DROPPED;
      end
      if (last) begin
        count = 0;
        return FRAME_DROPPED;
      end
      beats[count] = data;
      count++;
      return FRAME_NONE;
    endfunction
  endclass

  // Frames dropped by the framing rules, as DROPPED counts them. Each drop is kept with the clk edge
  // at which it is counted, so that a read can be judged by the edge at which it was carried out.
  localparam int DROP_HISTORY = 256;

  class drop_counter;
    int total;
    longint count_edges[$];

    function new();
      clear();
    endfunction

    function void clear();
      total = 0;
      count_edges.delete();
    endfunction

    function void record(longint count_edge);
      total++;
      count_edges.push_back(count_edge);
      if (count_edges.size() > DROP_HISTORY)
        void'(count_edges.pop_front());
    endfunction

    function logic [15:0] value();
      return 16'(total);
    endfunction

    // A read carried out at the edge that counts a drop returns the count without it.
    function logic [15:0] read_at(longint clk_edge);
      int count;
      count = total;
      for (int i = count_edges.size() - 1; i >= 0 && count_edges[i] >= clk_edge; i--)
        count--;
      return 16'(count);
    endfunction

    function longint last_edge();
      if (count_edges.size() == 0)
        return -1;
      return count_edges[count_edges.size() - 1];
    endfunction
  endclass

endpackage
