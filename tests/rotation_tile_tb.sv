// The stage clocks of the rotation unit, at the kit's clock-gate cells, which keep their instance paths in the
// RTL and in the flat netlists of the mutants alike. A probe bound into every gate cell finds from its own path
// whether it is one of the unit's stage gates, and which.
package stage_clock_probe_pkg;
  logic [10:0] stage_clock = '0;
  int probes = 0;
endpackage

module stage_clock_probe (
  input wire GCLK
);
  int stage = -1;

  initial begin
    string path;
    string key;
    int at;

    path = $sformatf("%m");
    key = "u_unit.g_stage_clock[";
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) begin
        at = i + key.len();
        stage = 0;
        while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
          stage = stage * 10 + (path[at] - "0");
          at++;
        end
        stage_clock_probe_pkg::probes++;
        break;
      end
  end

  always @(GCLK)
    if (stage >= 0 && stage < 11)
      stage_clock_probe_pkg::stage_clock[stage] = GCLK;
endmodule

bind sg13g2_slgcp_1 stage_clock_probe u_stage_clock_probe (.GCLK(GCLK));

// Testbench of one rotation tile, with the top and the other three tiles played from the reference model
module rotation_tile_tb;
  import sunflower_model::*;

  // One-unit schedule, which must match the tile's own default
  localparam int PERIOD = 34;
  localparam int BAND_CYCLES = 32;
  localparam int LANES = 8;
  localparam int TILE_ENTRIES = 34;
  localparam int RESULT_CYCLES = 11;
  localparam int ARBITER_TURN = 4;
  localparam int DRAIN_DEPTH = 4;
  localparam int PATTERNS = 6;
  localparam int STAGES = 11;

  typedef struct packed {
    logic parity;
    logic [3:0] row;
    logic [15:0] bits;
    logic [7:0] valid;
  } direction_bus_t;

  // Start time of every operation (i, j) in tile time, with the vectoring of row i at (i, i)
  int start_time[BANDS][BANDS] = '{
    '{  0,   2,   5,   8,  11,  14,  17,  15,  20,  19,  22,  26,  25,  28,  29,  33},
    '{ -1,  13,  16,  19,  22,  25,  28,  26,  31,  30,  33,  37,  36,  40,  40,  45},
    '{ -1,  -1,  27,  30,  33,  36,  39,  37,  42,  41,  44,  49,  47,  51,  52,  56},
    '{ -1,  -1,  -1,  41,  44,  47,  50,  48,  53,  56,  55,  61,  58,  65,  65,  69},
    '{ -1,  -1,  -1,  -1,  55,  58,  61,  59,  64,  68,  66,  72,  69,  76,  76,  80},
    '{ -1,  -1,  -1,  -1,  -1,  69,  72,  75,  78,  79,  77,  84,  80,  87,  89,  91},
    '{ -1,  -1,  -1,  -1,  -1,  -1,  83,  86,  89,  92,  88,  96,  91,  98, 100, 104},
    '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  97, 100, 103, 106, 107, 102, 109, 111, 115},
    '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1, 111, 114, 117, 120, 116, 120, 122, 126},
    '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1, 125, 128, 131, 134, 131, 135, 142},
    '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1, 139, 142, 145, 148, 146, 153},
    '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1, 153, 156, 159, 162, 164},
    '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1, 167, 170, 173, 175},
    '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1, 181, 184, 186},
    '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1, 195, 197},
    '{ -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1,  -1, 208}
  };

  // Factor of the block so far, updated pixel by pixel in the model's order
  class tile_reference;
    entry_t factor[BANDS][BANDS];

    function void step(centered_t sample[BANDS], bit first, output directions_t word[BANDS]);
      entry_t x[BANDS];
      entry_t old_entry;

      for (int b = 0; b < BANDS; b++)
        x[b] = array_input(sample[b]);
      for (int i = 0; i < BANDS; i++) begin
        old_entry = first ? '0 : factor[i][i];
        vectoring(old_entry, x[i], factor[i][i], word[i]);
        for (int j = i + 1; j < BANDS; j++) begin
          old_entry = first ? '0 : factor[i][j];
          rotation(old_entry, x[j], word[i], factor[i][j], x[j]);
        end
      end
    endfunction
  endclass

  // One pixel interval on the sample bus, a started pixel or a bubble
  class bus_interval;
    bit valid;
    bit first;
    bit last;
    bit parity;
    int block;
    int pixel;
    centered_t sample[BANDS];
    directions_t word[BANDS];
    logic [31:0] result[BANDS][BANDS];
  endclass

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic [1:0] tile_id = '0;
  logic smp_valid = 1'b0;
  logic [16:0] smp_data = '0;
  logic smp_first = 1'b0;
  logic smp_last = 1'b0;
  logic smp_parity = 1'b0;
  logic smp_sync = 1'b0;
  logic [7:0] dir_in_valid;
  logic [15:0] dir_in_bits;
  logic [3:0] dir_in_row;
  logic dir_in_parity;
  logic [7:0] dir_out_valid;
  logic [15:0] dir_out_bits;
  logic [3:0] dir_out_row;
  logic dir_out_parity;
  logic drn_valid;
  logic [31:0] drn_data;
  logic drn_ready = 1'b0;

  rotation_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tile_id        (tile_id),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_parity     (smp_parity),
    .smp_sync       (smp_sync),
    .dir_in_valid   (dir_in_valid),
    .dir_in_bits    (dir_in_bits),
    .dir_in_row     (dir_in_row),
    .dir_in_parity  (dir_in_parity),
    .dir_out_valid  (dir_out_valid),
    .dir_out_bits   (dir_out_bits),
    .dir_out_row    (dir_out_row),
    .dir_out_parity (dir_out_parity),
    .drn_valid      (drn_valid),
    .drn_data       (drn_data),
    .drn_ready      (drn_ready)
  );

  // The top's OR of the four direction outputs, with the other three tiles played by the bench
  direction_bus_t other_bus = '0;

  assign dir_in_valid = dir_out_valid | other_bus.valid;
  assign dir_in_bits = dir_out_bits | other_bus.bits;
  assign dir_in_row = dir_out_row | other_bus.row;
  assign dir_in_parity = dir_out_parity | other_bus.parity;

  // Run control
  int tile = 0;
  int seed = 1;
  int blocks = 6;
  int drain_stall = 0;
  bit core_reset = 1'b0;
  real clock_period_ns = 7.518;
  logic [31:0] random_state;
  int errors = 0;
  longint cycle = 0;

  // Sample bus
  bus_interval intervals[$];
  bus_interval current;
  int bus_slot = 0;
  int bus_wait = 0;
  bit parity = 1'b0;
  int blocks_made = 0;
  bit synced = 1'b0;
  tile_reference reference;

  // Expected outputs and the other tiles' direction pairs, by cycle
  direction_bus_t own_at[longint];
  direction_bus_t other_at[longint];
  logic [31:0] drain_write_at[longint];

  // Rotation unit stages: the stages that must load at the end of a cycle, and those that may
  logic [STAGES-1:0] stage_must_at[longint];
  logic [STAGES-1:0] stage_may_at[longint];
  int stage_loads[STAGES];

  // The unit's stage clocks, as the probes bound into the kit's clock-gate cells see them
  logic [STAGES-1:0] stage_clock;

  assign stage_clock = stage_clock_probe_pkg::stage_clock;

  // Drain port: the FIFO behind the port register, and the arbiter's turn
  logic [31:0] stored[$];
  logic [31:0] head = '0;
  bit shown = 1'b0;
  bit granted = 1'b0;
  longint drain_origin = 0;
  int drain_phase = 0;
  longint stall_until = 0;
  int deepest = 0;
  int entries_expected = 0;
  int entries_taken = 0;

  // Resets
  longint reset_at = -1;
  int reset_cycles = 0;
  int resets_done = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL tile %0d: %s (cycle %0d)", tile, message, cycle);
    if (errors >= 8) begin
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int owner(int column);
    if (column < 4)
      return column;
    if (column < 8)
      return 7 - column;
    if (column < 12)
      return column - 8;
    return 15 - column;
  endfunction

  function automatic direction_bus_t lane_pair(int row, int lane, directions_t word, bit pixel_parity);
    direction_bus_t bus;

    bus = '0;
    bus.valid[lane] = 1'b1;
    bus.bits[2 * lane +: 2] = word[2 * lane +: 2];
    if (lane == 0) begin
      bus.row = 4'(row);
      bus.parity = pixel_parity;
    end
    return bus;
  endfunction

  // Blocks
  function automatic logic [15:0] pattern_sample(int pattern, int pixel, int band, int spike, logic [15:0] base,
                                                 logic [15:0] level[BANDS]);
    int value;

    case (pattern)
      1: return (random_word() & 32'h1) != 0 ? 16'hffff : 16'h0000;
      2: begin
        value = int'(base) + below(7) - 3;
        if (band % 4 == 3)
          value = int'(base);
        return 16'(value < 0 ? 0 : (value > 65535 ? 65535 : value));
      end
      3: begin
        if (pixel == spike)
          return 16'hffff;
        return band % 3 == 0 ? level[band] : 16'(random_word());
      end
      4: return 16'(1000 + below(8));
      5: return level[band];
      default: return 16'(random_word());
    endcase
  endfunction

  function automatic void make_block();
    logic [15:0] raw[PIXELS][BANDS];
    logic [15:0] level[BANDS];
    logic [15:0] mean[BANDS];
    logic [15:0] base;
    longint sum;
    int pattern;
    int spike;
    int bubble_percent;
    bus_interval pixel;
    bus_interval bubble;

    pattern = (seed + blocks_made) % PATTERNS;
    spike = below(PIXELS);
    for (int b = 0; b < BANDS; b++)
      level[b] = 16'(random_word());
    for (int p = 0; p < PIXELS; p++) begin
      base = 16'(random_word());
      for (int b = 0; b < BANDS; b++)
        raw[p][b] = pattern_sample(pattern, p, b, spike, base, level);
    end
    for (int b = 0; b < BANDS; b++) begin
      sum = 0;
      for (int p = 0; p < PIXELS; p++)
        sum += longint'(raw[p][b]);
      mean[b] = block_mean(sum);
    end

    // Bubbles come from a held-off score stream or a block not yet in its buffer
    bubble_percent = (blocks_made % 3 == 0) ? 0 : 15 * (blocks_made % 3);
    for (int p = 0; p < PIXELS; p++) begin
      while (below(100) < bubble_percent || (p == 0 && below(4) == 0)) begin
        bubble = new();
        bubble.valid = 1'b0;
        intervals.push_back(bubble);
      end
      pixel = new();
      pixel.valid = 1'b1;
      pixel.first = p == 0;
      pixel.last = p == PIXELS - 1;
      pixel.block = blocks_made;
      pixel.pixel = p;
      for (int b = 0; b < BANDS; b++)
        pixel.sample[b] = center(raw[p][b], mean[b]);
      reference.step(pixel.sample, pixel.first, pixel.word);
      if (pixel.last)
        foreach (pixel.result[i, j])
          if (j >= i)
            pixel.result[i][j] = factor_word(i, j, reference.factor[i][j]);
      intervals.push_back(pixel);
    end
    $display("tile %0d: block %0d, pattern %0d, %0d intervals queued", tile, blocks_made, pattern, intervals.size());
    blocks_made++;
  endfunction

  // Everything a started pixel is expected to cause, from its tile time 0 on
  function automatic void start_pixel(bus_interval pixel, longint time_zero);
    longint at;

    for (int i = 0; i < BANDS; i++)
      for (int lane = 0; lane < LANES; lane++) begin
        at = time_zero + start_time[i][i] + 2 + lane;
        if (owner(i) == tile) begin
          if (!own_at.exists(at))
            own_at[at] = '0;
          own_at[at] = own_at[at] | lane_pair(i, lane, pixel.word[i], pixel.parity);
        end else begin
          if (!other_at.exists(at))
            other_at[at] = '0;
          other_at[at] = other_at[at] | lane_pair(i, lane, pixel.word[i], pixel.parity);
        end
      end

    // Stage n of an operation started in cycle t loads at the end of cycle t + n
    for (int i = 0; i < BANDS; i++)
      for (int j = i; j < BANDS; j++)
        if (owner(j) == tile)
          for (int n = 0; n < STAGES; n++) begin
            at = time_zero + start_time[i][j] + n;
            if (!stage_must_at.exists(at))
              stage_must_at[at] = '0;
            stage_must_at[at][n] = 1'b1;
          end

    if (pixel.last) begin
      for (int i = 0; i < BANDS; i++)
        for (int j = i; j < BANDS; j++)
          if (owner(j) == tile)
            drain_write_at[time_zero + start_time[i][j] + RESULT_CYCLES] = pixel.result[i][j];
      entries_expected += TILE_ENTRIES;
      drain_origin = time_zero;
      drain_phase = pixel.block % ARBITER_TURN;
      stall_until = time_zero + drain_stall;
    end

    // Resets land in the drain of block 1 and in the middle of block 3
    if (core_reset && pixel.last && pixel.block == 1)
      reset_at = time_zero + 40 + below(120);
    if (core_reset && pixel.pixel == 20 && pixel.block == 3)
      reset_at = time_zero + below(PERIOD);
  endfunction

  // Output checks, every cycle
  function automatic void judge_outputs();
    direction_bus_t expected;
    direction_bus_t seen;

    seen = {dir_out_parity, dir_out_row, dir_out_bits, dir_out_valid};
    if (!rst_n) begin
      if (seen !== '0 || drn_valid !== 1'b0)
        fail($sformatf("outputs active in reset: direction %h drn_valid %b", seen, drn_valid));
      return;
    end
    if ($isunknown({seen, drn_valid}))
      fail($sformatf("unknown output: direction %h drn_valid %b", seen, drn_valid));

    expected = own_at.exists(cycle) ? own_at[cycle] : '0;
    own_at.delete(cycle);
    if (seen !== expected)
      fail($sformatf("direction output: valid %b bits %h row %0d parity %b, expected valid %b bits %h row %0d parity %b",
                     dir_out_valid, dir_out_bits, dir_out_row, dir_out_parity, expected.valid, expected.bits,
                     expected.row, expected.parity));

    if (drn_valid !== shown)
      fail($sformatf("drn_valid %b, expected %b with %0d entries stored", drn_valid, shown, stored.size()));
    else if (shown && drn_data !== head)
      fail($sformatf("drained entry (%0d, %0d) = %h, expected (%0d, %0d) = %h", drn_data[31:28], drn_data[27:24],
                     drn_data[23:0], head[31:28], head[27:24], head[23:0]));
  endfunction

  // The stage clocks of the rotation unit, just after a rising edge: each stage's gated clock pulses at the
  // end of exactly those cycles in which the schedule has the stage load an operation of a valid pixel. Tile
  // 0 may also open its operand stage in the first cycle of every interval, for its vectoring of row 0,
  // whose pixel's valid flag is still on the sample bus.
  function automatic void judge_stage_clocks();
    longint ended;
    logic [STAGES-1:0] must;
    logic [STAGES-1:0] may;
    logic [STAGES-1:0] pulsed;

    ended = cycle - 1;
    must = stage_must_at.exists(ended) ? stage_must_at[ended] : '0;
    may = stage_may_at.exists(ended) ? stage_may_at[ended] : '0;
    stage_must_at.delete(ended);
    stage_may_at.delete(ended);
    pulsed = stage_clock;
    if ($isunknown(pulsed))
      fail($sformatf("unknown stage clock of the rotation unit: %b", pulsed));
    for (int n = 0; n < STAGES; n++) begin
      if (pulsed[n] === 1'b1)
        stage_loads[n]++;
      if (pulsed[n] === 1'b1 && !must[n] && !may[n])
        fail($sformatf("stage %0d of the rotation unit loaded at the end of cycle %0d with no operation in it", n,
                       ended));
      if (pulsed[n] !== 1'b1 && must[n])
        fail($sformatf("stage %0d of the rotation unit did not load at the end of cycle %0d", n, ended));
    end
  endfunction

  // The port register takes the FIFO's head when it is empty or popped. A granted head leaves at the end of
  // the cycle after the grant, because the tile registers drn_ready.
  function automatic void drain_step();
    bit popped;
    bit load;
    bit turn;

    popped = shown && granted;
    load = (!shown || popped) && stored.size() > 0;
    turn = (cycle - drain_origin) % ARBITER_TURN == drain_phase;
    granted = shown && !popped && turn && cycle >= stall_until;
    if (popped) begin
      shown = 1'b0;
      entries_taken++;
    end
    if (load) begin
      head = stored.pop_front();
      shown = 1'b1;
    end
    if (drain_write_at.exists(cycle)) begin
      stored.push_back(drain_write_at[cycle]);
      drain_write_at.delete(cycle);
    end
    if (stored.size() > deepest)
      deepest = stored.size();
    if (stored.size() > DRAIN_DEPTH)
      fail($sformatf("the run's drain stall overfills the FIFO (%0d entries)", stored.size()));
    drn_ready = granted;
  endfunction

  // Sample bus, with the flags and data of idle cycles left random
  function automatic void bus_step();
    logic [31:0] noise;

    smp_sync = 1'b0;
    smp_valid = 1'b0;
    noise = random_word();
    smp_data = noise[16:0];
    smp_first = noise[20];
    smp_last = noise[24];
    smp_parity = noise[28];
    if (bus_wait > 0) begin
      bus_wait--;
      return;
    end

    // The tile's slot counter locks onto the first sync after a reset, and the top sends syncs long before
    // its first pixel, so that interval stays empty here.
    if (bus_slot == 0) begin
      if (intervals.size() == 0 && blocks_made < blocks)
        make_block();
      current = null;
      if (intervals.size() > 0 && synced)
        current = intervals.pop_front();
      synced = 1'b1;
      if (tile == 0) begin
        if (!stage_may_at.exists(cycle + 1))
          stage_may_at[cycle + 1] = '0;
        stage_may_at[cycle + 1][0] = 1'b1;
      end
      if (current != null && current.valid) begin
        current.parity = parity;
        parity = !parity;
        start_pixel(current, cycle + 1);
      end
      smp_sync = 1'b1;
    end

    if (current != null && current.valid && bus_slot < BAND_CYCLES) begin
      smp_valid = 1'b1;
      smp_data = current.sample[bus_slot / 2];
      smp_first = current.first;
      smp_last = current.last;
      smp_parity = current.parity;
    end
    bus_slot = (bus_slot + 1) % PERIOD;
  endfunction

  // A core reset of the whole engine: the top and the other tiles drop everything in flight
  function automatic void start_reset();
    rst_n = 1'b0;
    reset_cycles = 2 + below(4);
    reset_at = -1;
    resets_done++;
    intervals.delete();
    current = null;
    own_at.delete();
    other_at.delete();
    drain_write_at.delete();
    stage_must_at.delete();
    stage_may_at.delete();
    stored.delete();
    shown = 1'b0;
    granted = 1'b0;
    entries_expected = entries_taken;
    drn_ready = 1'b0;
    synced = 1'b0;
    other_bus = '0;
    smp_sync = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    smp_first = 1'b0;
    smp_last = 1'b0;
    smp_parity = 1'b0;
    $display("tile %0d: core reset at cycle %0d for %0d cycles", tile, cycle, reset_cycles);
  endfunction

  // The first reset ends with band 0 of a new block in the first cycle after it
  function automatic void end_reset();
    rst_n = 1'b1;
    bus_slot = 0;
    bus_wait = resets_done == 1 ? 0 : 1 + below(2 * PERIOD);
    parity = random_word() % 2 == 1;
    $display("tile %0d: reset ends at cycle %0d, first sync %0d cycles later", tile, cycle, bus_wait);
  endfunction

  function automatic bit all_done();
    return blocks_made == blocks && intervals.size() == 0 && own_at.size() == 0 && other_at.size() == 0 &&
           drain_write_at.size() == 0 && stored.size() == 0 && !shown;
  endfunction

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    forever begin
      #(clock_period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    #(clock_period_ns / 4.0);
    if (checking)
      judge_stage_clocks();
  end

  // Inputs change on the falling edge, and outputs are judged just before
  initial begin
    int quiet_intervals;

    void'($value$plusargs("tile=%d", tile));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("blocks=%d", blocks));
    void'($value$plusargs("drain_stall=%d", drain_stall));
    core_reset = $test$plusargs("core_reset");
    tile_id = 2'(tile);
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9) ^ (32'(tile) << 20);
    reference = new();
    $display("tile %0d: %0d blocks, seed %0d, drain stall %0d cycles, core resets %0d", tile, blocks, seed,
             drain_stall, core_reset);

    rst_n = 1'b0;
    repeat (4)
      @(negedge clk);
    checking = 1'b1;
    rst_n = 1'b1;
    bus_wait = below(PERIOD);

    quiet_intervals = 0;
    forever begin
      @(negedge clk);
      if (checking)
        judge_outputs();
      if (!rst_n) begin
        reset_cycles--;
        if (reset_cycles == 0)
          end_reset();
      end else if (cycle == reset_at) begin
        start_reset();
        continue;
      end
      if (!rst_n)
        continue;

      drain_step();
      bus_step();
      other_bus = other_at.exists(cycle) ? other_at[cycle] : '0;
      other_at.delete(cycle);

      // Two quiet intervals after the last result, with every output checked at zero
      if (all_done()) begin
        quiet_intervals++;
        if (quiet_intervals > 2 * PERIOD)
          break;
      end else begin
        quiet_intervals = 0;
      end
    end

    if (entries_taken != entries_expected)
      fail($sformatf("%0d drained entries, expected %0d", entries_taken, entries_expected));
    if (core_reset && resets_done != 2)
      fail($sformatf("%0d core resets took place, expected 2", resets_done));
    $display("tile %0d: %0d entries drained, deepest drain FIFO %0d of %0d", tile, entries_taken, deepest,
             DRAIN_DEPTH);
    if (stage_clock_probe_pkg::probes != STAGES)
      fail($sformatf("%0d stage clock probes found in the rotation unit, expected %0d", stage_clock_probe_pkg::probes,
                     STAGES));
    for (int n = 0; n < STAGES; n++)
      if (stage_loads[n] == 0)
        fail($sformatf("stage %0d of the rotation unit never loaded", n));
    $display("tile %0d: rotation unit stage loads %p", tile, stage_loads);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #((blocks * PIXELS * 2 + 20) * PERIOD * clock_period_ns);
    if (!finished)
      fail("watchdog: the run did not end");
    $finish;
  end

endmodule
