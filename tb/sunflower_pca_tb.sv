// Top-level testbench: every score and factor beat against the reference model
module sunflower_pca_tb;
  import sunflower_model::*;
  import sunflower_stimulus::*;

  localparam real REGISTER_PERIOD_NS = 20.0;

  // Rotation units per tile, which must match the design's own default. A tile starts 34 operations
  // for each pixel, at most one per unit in each cycle.
  localparam int UNITS = 1;
  localparam int TILE_OPERATIONS = 34;
  localparam int PIXEL_INTERVAL = (TILE_OPERATIONS + UNITS - 1) / UNITS;
  localparam int BLOCK_CYCLES = PIXEL_INTERVAL * PIXELS;

  // The one-unit schedule has no table with every level at 13 cycles, and its longest level is 14.
  localparam int LEVEL_CYCLES = (UNITS == 1) ? 14 : 13;
  localparam int LEVEL_BOUND = 14;

  localparam int ACCESS_LIMIT = 5000;
  localparam int ACCESS_BOUND = 8;
  localparam int READY_BOUND = 4;

  // Withdrawals step this many cycles, at most this many times, to cross the commit
  localparam int WITHDRAW_STEP = 2;
  localparam int WITHDRAW_TRIES = 6;

  localparam logic [7:0] CONTROL = 8'h40;
  localparam logic [7:0] STATUS = 8'h41;
  localparam logic [7:0] BLOCKS = 8'h42;
  localparam logic [7:0] LEVEL_LATENCY = 8'h43;

  localparam logic [31:0] COMMIT_PENDING = 32'h1;
  localparam logic [31:0] FRAMING_ERROR = 32'h2;
  localparam logic [31:0] ENGINE_BUSY = 32'h4;
  localparam logic [31:0] RESET_SEEN = 32'h8;
  localparam logic [31:0] STATUS_BITS = 32'hf;

  typedef struct {
    logic [63:0] data;
    bit last;
  } beat_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic pix_tvalid = 1'b0;
  logic pix_tlast = 1'b0;
  logic [63:0] pix_tdata = '0;
  logic pix_tready;
  logic sco_tvalid;
  logic sco_tlast;
  logic [31:0] sco_tdata;
  logic sco_tready = 1'b0;
  logic fac_tvalid;
  logic fac_tlast;
  logic [31:0] fac_tdata;
  logic fac_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  sunflower_pca dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .pix_tvalid (pix_tvalid),
    .pix_tlast  (pix_tlast),
    .pix_tdata  (pix_tdata),
    .pix_tready (pix_tready),
    .sco_tvalid (sco_tvalid),
    .sco_tlast  (sco_tlast),
    .sco_tdata  (sco_tdata),
    .sco_tready (sco_tready),
    .fac_tvalid (fac_tvalid),
    .fac_tlast  (fac_tlast),
    .fac_tdata  (fac_tdata),
    .fac_tready (fac_tready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // The sequences are class methods, and a simulator may not wake the design's combinational
  // logic after a class method writes a port. They set these copies and trigger drive_update,
  // and a module process drives the ports.
  logic drive_rst_n = 1'b1;
  logic drive_reg_rst_n = 1'b1;
  logic drive_test_mode = 1'b0;
  logic drive_reg_req = 1'b0;
  logic drive_reg_we = 1'b0;
  logic [7:0] drive_reg_addr = '0;
  logic [31:0] drive_reg_wdata = '0;
  event drive_update;

  always @(drive_update) begin
    rst_n = drive_rst_n;
    reg_rst_n = drive_reg_rst_n;
    test_mode = drive_test_mode;
    reg_req = drive_reg_req;
    reg_we = drive_reg_we;
    reg_addr = drive_reg_addr;
    reg_wdata = drive_reg_wdata;
  end

  // Run control
  string test_name = "workload";
  int seed = 1;
  real clock_period_ns = 7.518;
  int watchdog_blocks = 0;
  int errors = 0;
  int error_limit = 1;
  longint cycle = 0;
  bit checking = 1'b0;
  random_source source;

  // Pixel stream
  beat_t beat_queue[$];
  bit presented = 1'b0;
  bit final_pending = 1'b0;
  bit commit_active = 1'b0;
  int hold_count = -1;
  int pixel_gap_percent = 0;
  block_framer framer;

  // Expected outputs
  block_reference score_queue[$];
  block_reference factor_queue[$];
  block_reference completed[$];
  int score_index = 0;
  int factor_index = 0;
  int blocks_completed = 0;
  int blocks_started = 0;
  int blocks_finished = 0;
  int blocks_dropped = 0;
  int block_count = 0;
  longint start_cycle[int];
  realtime start_time[int];
  longint completion_cycle[int];

  // Register model
  coefficient_t pending_set[VECTORS][BANDS];
  coefficient_t current_set[VECTORS][BANDS];
  eigen_set staged;
  int current_set_number = 0;
  int set_count = 0;
  int last_commit_number = 0;
  bit reset_seen_expected = 1'b1;
  bit framing_error_expected = 1'b0;
  int level_expected = 0;
  int last_ack_edges = 0;
  bit commit_may_wait = 1'b0;
  bit read_active = 1'b0;
  logic [31:0] last_reg_rdata = '0;
  longint last_request_cycle = 0;
  longint last_ack_cycle = 0;

  // Output handshakes
  int sco_ready_percent = 100;
  int fac_ready_percent = 100;
  bit sco_stalled = 1'b0;
  bit fac_stalled = 1'b0;
  logic [32:0] sco_stalled_beat = '0;
  logic [32:0] fac_stalled_beat = '0;
  bit backpressure_running = 1'b0;
  logic last_reg_ack = 1'b0;
  int reset_edges = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $time);
    if (errors >= error_limit) begin
      $error("%s", message);
      $finish;
    end
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    forever begin
      #(clock_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(REGISTER_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Core reset effects on the expected state
  function automatic void core_reset_model();
    score_queue.delete();
    factor_queue.delete();
    score_index = 0;
    factor_index = 0;
    blocks_completed = 0;
    blocks_started = 0;
    blocks_finished = 0;
    framer.restart();
    foreach (pending_set[k, b]) begin
      pending_set[k][b] = '0;
      current_set[k][b] = '0;
    end
    current_set_number = 0;
    reset_seen_expected = 1'b1;
    framing_error_expected = 1'b0;
    level_expected = 0;
    commit_may_wait = 1'b0;
    sco_stalled = 1'b0;
    fac_stalled = 1'b0;
  endfunction

  // Pixel driver
  function automatic void drive_pixel();
    bit completing;

    if (presented)
      return;
    pix_tvalid = 1'b0;
    pix_tdata = {source.word(), source.word()};
    pix_tlast = source.word() % 2;
    if (beat_queue.size() == 0 || framer.count == hold_count)
      return;
    if (source.below(100) < pixel_gap_percent)
      return;

    // A commit in flight must not meet the beat that completes a block.
    completing = framer.completes(beat_queue[0].last);
    if (completing && commit_active)
      return;

    pix_tvalid = 1'b1;
    pix_tdata = beat_queue[0].data;
    pix_tlast = beat_queue[0].last;
    presented = 1'b1;
    final_pending = completing;
  endfunction

  function automatic void complete_block();
    block_reference block;

    block = new();
    for (int i = 0; i < BEATS; i++)
      block.set_beat(i, framer.beats[i]);
    block.eigen = current_set;
    block.set_number = current_set_number;
    block.number = block_count;
    block_count++;
    block.compute();
    score_queue.push_back(block);
    factor_queue.push_back(block);
    completed.push_back(block);
    completion_cycle[block.number] = cycle;
    blocks_completed++;
  endfunction

  function automatic void accept_beat();
    frame_event_t frame_event;

    frame_event = framer.push(pix_tdata, pix_tlast);
    void'(beat_queue.pop_front());
    presented = 1'b0;
    final_pending = 1'b0;
    if (frame_event == FRAME_DROPPED) begin
      blocks_dropped++;
      framing_error_expected = 1'b1;
    end
    if (frame_event == FRAME_COMPLETE)
      complete_block();
  endfunction

  // Output checks
  function automatic void take_score();
    block_reference block;
    logic [31:0] expected;
    bit expected_last;

    if (score_queue.size() == 0) begin
      fail($sformatf("score beat %h arrived with no block expected", sco_tdata));
      return;
    end
    block = score_queue[0];
    expected = block.score_words[score_index];
    expected_last = score_index == SCORES - 1;
    if (sco_tdata !== expected || sco_tlast !== expected_last)
      fail($sformatf("block %0d pixel %0d score %0d: got %h last %b, expected %h last %b", block.number,
                     score_index / VECTORS, score_index % VECTORS, sco_tdata, sco_tlast, expected, expected_last));
    if (score_index == 0) begin
      start_cycle[block.number] = cycle;
      start_time[block.number] = $realtime;
      blocks_started++;
      level_expected = LEVEL_CYCLES;
      commit_may_wait = 1'b0;
    end
    score_index++;
    if (score_index == SCORES) begin
      score_index = 0;
      void'(score_queue.pop_front());
    end
  endfunction

  function automatic void take_factor();
    block_reference block;
    logic [31:0] expected;
    bit expected_last;

    if (factor_queue.size() == 0) begin
      fail($sformatf("factor beat %h arrived with no block expected", fac_tdata));
      return;
    end
    block = factor_queue[0];
    expected = block.factor_words[factor_index];
    expected_last = factor_index == ENTRIES - 1;
    if (fac_tdata !== expected || fac_tlast !== expected_last)
      fail($sformatf("block %0d factor beat %0d: got %h last %b, expected %h last %b", block.number, factor_index,
                     fac_tdata, fac_tlast, expected, expected_last));
    factor_index++;
    if (factor_index == ENTRIES) begin
      factor_index = 0;
      blocks_finished++;
      void'(factor_queue.pop_front());
    end
  endfunction

  // Stream rules
  function automatic void check_held_beats();
    if (sco_stalled && (sco_tvalid !== 1'b1 || {sco_tlast, sco_tdata} !== sco_stalled_beat))
      fail($sformatf("score beat %h withdrawn or changed before it was taken", sco_stalled_beat));
    if (fac_stalled && (fac_tvalid !== 1'b1 || {fac_tlast, fac_tdata} !== fac_stalled_beat))
      fail($sformatf("factor beat %h withdrawn or changed before it was taken", fac_stalled_beat));
    sco_stalled = sco_tvalid && !sco_tready;
    sco_stalled_beat = {sco_tlast, sco_tdata};
    fac_stalled = fac_tvalid && !fac_tready;
    fac_stalled_beat = {fac_tlast, fac_tdata};
  endfunction

  function automatic void sample_clock_side();
    if (!rst_n) begin
      if (pix_tready !== 1'b0 || sco_tvalid !== 1'b0 || fac_tvalid !== 1'b0)
        fail($sformatf("stream active in core reset: pix_tready %b sco_tvalid %b fac_tvalid %b", pix_tready, sco_tvalid,
                       fac_tvalid));
      sco_stalled = 1'b0;
      fac_stalled = 1'b0;
      return;
    end
    if ($isunknown({pix_tready, sco_tvalid, fac_tvalid}))
      fail($sformatf("unknown handshake: pix_tready %b sco_tvalid %b fac_tvalid %b", pix_tready, sco_tvalid,
                     fac_tvalid));

    if (pix_tvalid && pix_tready)
      accept_beat();
    check_held_beats();
    if (sco_tvalid && sco_tready)
      take_score();
    if (fac_tvalid && fac_tready)
      take_factor();
  endfunction

  function automatic bit ready_draw(int percent);
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    return source.below(100) < percent;
  endfunction

  // Inputs change on the falling edge, and outputs are judged just after it.
  initial begin
    forever begin
      @(negedge clk);
      drive_pixel();
      sco_tready = ready_draw(sco_ready_percent);
      fac_tready = ready_draw(fac_ready_percent);
      #1ps;
      if (checking)
        sample_clock_side();
    end
  end

  // reg_ack moves only on a reg_clk edge, or with the register-port reset,
  // because the processor samples it on reg_clk and is not held by a core reset
  realtime reg_clk_edge_time = 0.0;

  always @(posedge reg_clk)
    reg_clk_edge_time = $realtime;

  always @(reg_ack)
    if (checking && reg_rst_n === 1'b1 && $realtime != reg_clk_edge_time)
      fail("reg_ack changed between reg_clk edges");

  // Register port checks
  initial begin
    forever begin
      @(negedge reg_clk);
      #1ps;
      if (checking) begin
        if ($isunknown(reg_ack))
          fail("reg_ack unknown");
        if (!reg_rst_n && reg_ack !== 1'b0)
          fail("reg_ack high during the register-port reset");

        // The two output flops may still pass on an acknowledge that had reached them.
        if (!rst_n) begin
          reset_edges++;
          if (reset_edges >= 3 && reg_ack !== 1'b0)
            fail("reg_ack high during the core reset");
        end else begin
          reset_edges = 0;
        end

        if (reg_ack && !last_reg_ack && !reg_req)
          fail("reg_ack rose with no request");
        if (read_active && reg_ack && last_reg_ack && reg_rdata !== last_reg_rdata)
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", last_reg_rdata, reg_rdata));
      end
      last_reg_ack = reg_ack;
      last_reg_rdata = reg_rdata;
    end
  end

  // Register model updates
  function automatic void written(logic [7:0] address, logic [31:0] data);
    if (address < 8'h40)
      pending_set[address[5:4]][address[3:0]] = data[15:0];
    if (address == STATUS && data[1])
      framing_error_expected = 1'b0;
    if (address == STATUS && data[3])
      reset_seen_expected = 1'b0;
    if (address == CONTROL && data[0] && !reset_seen_expected) begin
      set_count++;
      current_set = pending_set;
      current_set_number = set_count;
    end
  endfunction

  function automatic logic [31:0] status_expected();
    return (reset_seen_expected ? RESET_SEEN : 32'h0) | (framing_error_expected ? FRAMING_ERROR : 32'h0);
  endfunction

  // Blocks
  function automatic void push_beats(block_reference block, int first, int last_index, bit flag);
    beat_t beat;
    for (int i = first; i <= last_index; i++) begin
      beat.data = block.beat(i);
      beat.last = flag && i == last_index;
      beat_queue.push_back(beat);
    end
  endfunction

  function automatic void push_block(block_reference block);
    push_beats(block, 0, BEATS - 1, 1'b1);
  endfunction

  // The sequences are class methods, so each is compiled once rather than copied into every caller.
  class bench_tests;

    // Register accesses, four-phase on reg_clk
    task register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                         output logic [31:0] read_data);
      int edges;
      bit may_wait;

      // Only an eigenvector write behind a pending commit may take longer than the bound.
      may_wait = write && address < 8'h40 && commit_may_wait;
      @(negedge reg_clk);
      #2ps;
      drive_reg_addr = address;
      drive_reg_we = write;
      drive_reg_wdata = data;
      drive_reg_req = 1'b1;
      -> drive_update;
      read_active = !write;
      last_request_cycle = cycle;
      edges = 0;
      do begin
        @(negedge reg_clk);
        #2ps;
        edges++;
        if (edges > ACCESS_LIMIT)
          fail($sformatf("no acknowledge for the access to %h", address));
      end while (reg_ack !== 1'b1);
      read_data = reg_rdata;
      last_ack_edges = edges;
      last_ack_cycle = cycle;
      if (edges > ACCESS_BOUND && !may_wait)
        fail($sformatf("the access to %h took %0d reg_clk cycles", address, edges));
      if (!write && $isunknown(read_data))
        fail($sformatf("unknown read data %h from %h", read_data, address));

      drive_reg_req = 1'b0;
      drive_reg_addr = 8'(source.word());
      drive_reg_we = source.word() % 2;
      drive_reg_wdata = source.word();
      -> drive_update;
      edges = 0;
      do begin
        @(negedge reg_clk);
        #2ps;
        edges++;
        if (edges > ACCESS_BOUND)
          fail($sformatf("reg_ack stays high after the access to %h", address));
      end while (reg_ack !== 1'b0);
      read_active = 1'b0;
    endtask

    task register_write(logic [7:0] address, logic [31:0] data);
      logic [31:0] ignored;
      register_access(1'b1, address, data, ignored);
      written(address, data);
    endtask

    task register_read(logic [7:0] address, output logic [31:0] data);
      register_access(1'b0, address, 32'(source.word()), data);
    endtask

    task check_read(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      register_read(address, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    endtask

    task check_status(string what);
      check_read(STATUS, status_expected(), FRAMING_ERROR | RESET_SEEN, what);
    endtask

    // Waits until every block that has completed at the input has started, so the commit
    // cannot land between a block's last beat and its start.
    task commit();
      while (final_pending || blocks_started != blocks_completed)
        @(negedge clk);
      commit_active = 1'b1;
      register_write(CONTROL, 32'h1);
      commit_may_wait = !reset_seen_expected;
      commit_active = 1'b0;
      last_commit_number = current_set_number;
    endtask

    task load_staged_set(int first, int last);
      for (int index = first; index <= last; index++)
        register_write(8'(index), {16'(source.word()), staged.entry[index / BANDS][index % BANDS]});
    endtask

    task setup();
      register_write(STATUS, RESET_SEEN);
      staged = source.random_set();
      load_staged_set(0, BANDS * VECTORS - 1);
      commit();
    endtask

    task wait_idle(string what, longint limit);
      longint begin_cycle;
      begin_cycle = cycle;
      while (beat_queue.size() != 0 || presented || score_queue.size() != 0 || factor_queue.size() != 0) begin
        @(negedge clk);
        if (cycle - begin_cycle > limit)
          fail($sformatf("%s: outputs missing after %0d cycles (%0d beats to send, %0d score and %0d factor blocks)",
                         what, limit, beat_queue.size(), score_queue.size(), factor_queue.size()));
      end
    endtask

    task wait_started(int count, string what);
      longint begin_cycle;
      begin_cycle = cycle;
      while (blocks_started < count) begin
        @(negedge clk);
        if (cycle - begin_cycle > 8 * BLOCK_CYCLES)
          fail($sformatf("%s: block %0d never started", what, count));
      end
    endtask

    task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task wait_pixels(int count);
      wait_cycles(count * PIXEL_INTERVAL);
    endtask

    task check_ready_after_reset();
      repeat (READY_BOUND) @(posedge clk);
      @(negedge clk);
      #1ps;
      if (rst_n && pix_tready !== 1'b1)
        fail($sformatf("pix_tready still low %0d cycles after the core reset", READY_BOUND));
    endtask

    task release_core_reset();
      drive_rst_n = 1'b1;
      -> drive_update;
      fork
        check_ready_after_reset();
      join_none
    endtask

    task core_reset(int length);
      @(posedge clk);
      #1ns;
      drive_rst_n = 1'b0;
      -> drive_update;
      core_reset_model();
      repeat (length) @(posedge clk);
      #1ns;
      release_core_reset();
    endtask

    // From a random start a synchronized reset may already be low, and a flop on a stopped clock
    // then sees no reset edge. A pulse of test_mode while the resets are asserted lifts the
    // synchronized resets after their stages have cleared, so its fall gives every flop a clean
    // edge, before the first clock edge.
    task power_on_reset();
      #0.5ns;
      drive_rst_n = 1'b0;
      drive_reg_rst_n = 1'b0;
      -> drive_update;
      #0.5ns;
      drive_test_mode = 1'b1;
      -> drive_update;
      #0.5ns;
      drive_test_mode = 1'b0;
      -> drive_update;
      core_reset_model();
      repeat (3) @(posedge clk);
      checking = 1'b1;
      repeat (12) @(posedge clk);
      #1ns;
      drive_reg_rst_n = 1'b1;
      release_core_reset();
      repeat (4) @(posedge clk);
    endtask

    task final_checks();
      wait_idle("end of run", 12 * BLOCK_CYCLES);
      wait_cycles(50);
      check_read(BLOCKS, 32'(blocks_finished), '1, "completed blocks");
      check_read(LEVEL_LATENCY, 32'(level_expected), '1, "level latency");
      check_read(STATUS, status_expected(), STATUS_BITS, "status when idle");
    endtask

    task finish_run();
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $error("%0d mismatches", errors);
      $finish;
    endtask

    // Sustained full load
    task test_workload();
      longint cycles;
      int first;
      int last;
      int pixels;

      setup();
      for (int n = 0; n < 8; n++)
        push_block(source.block(DATA_RANDOM));
      wait_idle("workload", 12 * BLOCK_CYCLES);

      first = completed[1].number;
      last = completed[7].number;
      cycles = start_cycle[last] - start_cycle[first];
      pixels = PIXELS * (last - first);
      if (cycles % pixels == 0)
        $display("FIGURE pixel_interval_cycles %0d", cycles / pixels);
      else
        $display("FIGURE pixel_interval_cycles %0.3f", real'(cycles) / real'(pixels));
      $display("FIGURE workload_from_ns %0.1f", start_time[first]);
      $display("FIGURE workload_to_ns %0.1f", start_time[last]);
      if (cycles != PIXEL_INTERVAL * pixels)
        fail($sformatf("%0d pixels took %0d cycles, expected %0d", pixels, cycles, PIXEL_INTERVAL * pixels));
      final_checks();
    endtask

    // Level latency
    task check_level(logic [31:0] level, string what);
      if (level > LEVEL_BOUND)
        fail($sformatf("%s: level latency %0d exceeds the bound of %0d", what, level, LEVEL_BOUND));
      else if (level != LEVEL_CYCLES)
        fail($sformatf("%s: level latency %0d, expected the schedule's longest level of %0d", what, level,
                       LEVEL_CYCLES));
    endtask

    task test_latency();
      logic [31:0] full_rate;
      logic [31:0] spread;

      setup();
      check_read(LEVEL_LATENCY, 0, '1, "level latency before any pixel");
      push_block(source.block(DATA_RANDOM));
      wait_idle("latency, full rate", 4 * BLOCK_CYCLES);
      register_read(LEVEL_LATENCY, full_rate);

      wait_cycles(500);
      sco_ready_percent = 5;
      push_block(source.block(DATA_RANDOM));
      wait_idle("latency, spread pixels", 40 * BLOCK_CYCLES);
      sco_ready_percent = 100;
      register_read(LEVEL_LATENCY, spread);

      $display("FIGURE level_latency_cycles %0d", (spread > full_rate) ? spread : full_rate);
      check_level(full_rate, "full rate");
      check_level(spread, "spread pixels");
      final_checks();
    endtask

    // Quarter load
    task test_quarter();
      longint begin_cycle;
      realtime window_start;
      longint cycles;
      int first;

      setup();
      wait_cycles(20);
      begin_cycle = cycle;
      window_start = $realtime;
      first = block_count;
      for (int n = 0; n < 4; n++) begin
        while (cycle < begin_cycle + n * 4 * BLOCK_CYCLES)
          @(negedge clk);
        push_block(source.block(DATA_RANDOM));
      end
      while (cycle < begin_cycle + 16 * BLOCK_CYCLES)
        @(negedge clk);
      $display("FIGURE quarter_from_ns %0.1f", window_start);
      $display("FIGURE quarter_to_ns %0.1f", $realtime);
      wait_idle("quarter load", 4 * BLOCK_CYCLES);

      cycles = start_cycle[first + 3] - start_cycle[first];
      $display("FIGURE quarter_pixel_interval_cycles %0d", cycles / (3 * PIXELS));
      if (cycles != 3 * 4 * BLOCK_CYCLES)
        fail($sformatf("quarter-load blocks started %0d cycles apart over three periods", cycles));
      final_checks();
    endtask

    // Idle
    task test_idle();
      realtime window_start;

      setup();
      wait_cycles(100);
      window_start = $realtime;
      wait_cycles(12000);
      $display("FIGURE idle_from_ns %0.1f", window_start);
      $display("FIGURE idle_to_ns %0.1f", $realtime);
      check_read(STATUS, status_expected(), STATUS_BITS, "status after the idle stretch");
      check_read(BLOCKS, 0, '1, "no blocks while idle");

      push_block(source.block(DATA_RANDOM));
      final_checks();
    endtask

    // Output backpressure
    // The phases are counted in pixel intervals, so that the factor stream is held off long enough
    // for both drain buffers to fill at any unit count.
    task backpressure_phases();
      int percents[5] = '{0, 10, 50, 90, 100};

      fac_ready_percent = 0;
      sco_ready_percent = 50;
      wait_pixels(176);
      fac_ready_percent = 50;
      sco_ready_percent = 0;
      wait_pixels(88);
      while (backpressure_running) begin
        sco_ready_percent = percents[source.below(5)];
        fac_ready_percent = percents[source.below(5)];
        wait_pixels(6 + source.below(41));
      end
      sco_ready_percent = 100;
      fac_ready_percent = 100;
    endtask

    task test_backpressure();
      setup();
      pixel_gap_percent = 20;
      backpressure_running = 1'b1;
      fork
        backpressure_phases();
      join_none
      for (int n = 0; n < 6; n++)
        push_block(source.block(DATA_RANDOM));
      wait_idle("backpressure", 60 * BLOCK_CYCLES);
      backpressure_running = 1'b0;
      pixel_gap_percent = 0;
      wait_cycles(1000);
      final_checks();
    endtask

    // Register map and commits
    task test_registers();
      logic [7:0] unused[8] = '{8'h44, 8'h45, 8'h4f, 8'h7f, 8'h80, 8'ha5, 8'hc3, 8'hff};
      logic [31:0] data;
      int block_n;
      int set_p;
      int set_a;
      int set_b;
      int set_c;
      longint held_ack_cycle;

      // After reset
      check_read(STATUS, RESET_SEEN, STATUS_BITS, "status after reset");
      for (int address = 0; address < BANDS * VECTORS; address++)
        check_read(8'(address), 0, '1, "eigenvector entry after reset");
      check_read(CONTROL, 0, '1, "control");
      check_read(BLOCKS, 0, '1, "blocks after reset");
      check_read(LEVEL_LATENCY, 0, '1, "level latency after reset");
      foreach (unused[i])
        check_read(unused[i], 0, '1, "unused address");

      // Entries keep 16 bits
      register_write(8'h00, 32'habcd1234);
      check_read(8'h00, 32'h00001234, '1, "entry upper half");
      register_write(8'h3f, 32'h0000fedc);
      check_read(8'h3f, 32'h0000fedc, '1, "last entry");

      // Commit ignored while reset_seen
      staged = source.random_set();
      load_staged_set(0, BANDS * VECTORS - 1);
      register_write(STATUS, 32'h0);
      check_read(STATUS, RESET_SEEN, STATUS_BITS, "reset_seen kept by a write of 0");
      commit();
      check_read(STATUS, RESET_SEEN, STATUS_BITS, "commit ignored while reset_seen");
      push_block(source.block(DATA_RANDOM));
      wait_idle("block after an ignored commit", 4 * BLOCK_CYCLES);
      if (completed[completed.size() - 1].set_number != 0)
        fail("the ignored commit changed the bench's set");

      // Unused addresses
      register_write(STATUS, RESET_SEEN);
      check_read(STATUS, 0, STATUS_BITS, "reset_seen cleared");
      foreach (unused[i])
        register_write(unused[i], source.word());
      register_write(CONTROL, 32'hfffffffe);
      foreach (unused[i])
        check_read(unused[i], 0, '1, "unused address after a write");
      for (int address = 0; address < BANDS * VECTORS; address += 7)
        check_read(8'(address), 32'(pending_set[address / BANDS][address % BANDS]) & 32'hffff, '1,
                   "entry after unused writes");

      // Commit while idle
      commit();
      set_p = last_commit_number;
      check_read(STATUS, 0, STATUS_BITS, "commit taken at once while idle");

      // Set B written during a pending commit
      staged = source.random_set();
      load_staged_set(0, BANDS * VECTORS - 1);
      block_n = completed.size();
      push_block(source.block(DATA_RANDOM));
      wait_started(block_n + 1, "block N");
      check_read(STATUS, ENGINE_BUSY, ENGINE_BUSY, "engine busy during a block");
      commit();
      set_a = last_commit_number;
      check_read(STATUS, COMMIT_PENDING, COMMIT_PENDING, "commit pending while block N runs");

      staged = source.random_set();
      fork
        begin
          #2000ns;
          push_block(source.block(DATA_RANDOM));
        end
      join_none
      load_staged_set(0, 0);
      held_ack_cycle = last_ack_cycle;
      load_staged_set(1, BANDS * VECTORS - 1);
      if (completed.size() < block_n + 2)
        fail("block N+1 never completed");
      else if (held_ack_cycle <= completion_cycle[completed[block_n + 1].number])
        fail("an eigenvector write was acknowledged while the commit was pending");
      commit();
      set_b = last_commit_number;
      push_block(source.block(DATA_RANDOM));
      wait_idle("pending commit", 8 * BLOCK_CYCLES);

      if (completed[block_n].set_number != set_p || completed[block_n + 1].set_number != set_a ||
          completed[block_n + 2].set_number != set_b)
        fail($sformatf("blocks ran with sets %0d %0d %0d, planned %0d %0d %0d", completed[block_n].set_number,
                       completed[block_n + 1].set_number, completed[block_n + 2].set_number, set_p, set_a, set_b));
      for (int address = 0; address < BANDS * VECTORS; address += 5)
        check_read(8'(address), 32'(pending_set[address / BANDS][address % BANDS]) & 32'hffff, '1, "set B read back");

      // Commit while the score stream holds a block off
      // The held block runs on bubbles, and none of them may take the commit, so its later scores
      // still use set B.
      staged = source.random_set();
      load_staged_set(0, BANDS * VECTORS - 1);
      block_n = completed.size();
      push_block(source.block(DATA_RANDOM));
      wait_started(block_n + 1, "block held off by the score stream");
      while (score_index < 24 * VECTORS)
        @(negedge clk);
      sco_ready_percent = 0;
      wait_pixels(6);
      commit();
      set_c = last_commit_number;
      wait_pixels(6);
      check_read(STATUS, COMMIT_PENDING | ENGINE_BUSY, COMMIT_PENDING | ENGINE_BUSY,
                 "commit still pending while the score stream holds the block");
      sco_ready_percent = 100;
      push_block(source.block(DATA_RANDOM));
      wait_idle("commit under a held score stream", 6 * BLOCK_CYCLES);

      if (completed[block_n].set_number != set_b || completed[block_n + 1].set_number != set_c)
        fail($sformatf("blocks around the held stream ran with sets %0d %0d, planned %0d %0d",
                       completed[block_n].set_number, completed[block_n + 1].set_number, set_b, set_c));
      final_checks();
    endtask

    // Access across a core reset
    task access_across_core_reset(bit write, logic [7:0] address, logic [31:0] data, int reset_edge,
                                  output logic [31:0] read_data);
      int edges;

      @(negedge reg_clk);
      #2ps;
      drive_reg_addr = address;
      drive_reg_we = write;
      drive_reg_wdata = data;
      drive_reg_req = 1'b1;
      -> drive_update;
      for (edges = 0; edges < reset_edge; edges++) begin
        @(negedge reg_clk);
        #2ps;
        if (reg_ack !== 1'b0)
          fail("acknowledge earlier than measured");
      end

      #1ns;
      drive_rst_n = 1'b0;
      -> drive_update;
      core_reset_model();
      repeat (6) begin
        @(negedge reg_clk);
        #2ps;
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack for the access to %h rose during the core reset", address));
      end
      @(posedge clk);
      #1ns;
      release_core_reset();

      edges = 0;
      do begin
        @(negedge reg_clk);
        #2ps;
        edges++;
        if (edges > ACCESS_LIMIT)
          fail($sformatf("access to %h never carried out after the core reset", address));
      end while (reg_ack !== 1'b1);
      read_data = reg_rdata;
      if (write)
        written(address, data);
      drive_reg_req = 1'b0;
      -> drive_update;
      do
        @(negedge reg_clk);
      while (reg_ack !== 1'b0);
    endtask

    // A core reset while reg_ack is high, away from any reg_clk edge. reg_ack may only fall on a
    // reg_clk edge, which the edge monitor checks, and the held request is served again after it.
    task core_reset_with_acknowledge(logic [7:0] address);
      int edges;

      @(negedge reg_clk);
      #2ps;
      drive_reg_addr = address;
      drive_reg_we = 1'b0;
      drive_reg_req = 1'b1;
      -> drive_update;
      do
        @(negedge reg_clk);
      while (reg_ack !== 1'b1);
      #3ns;
      drive_rst_n = 1'b0;
      -> drive_update;
      core_reset_model();
      repeat (6)
        @(negedge reg_clk);
      @(posedge clk);
      #1ns;
      release_core_reset();

      edges = 0;
      do begin
        @(negedge reg_clk);
        #2ps;
        edges++;
        if (edges > ACCESS_LIMIT)
          fail($sformatf("read of %h not served again after the core reset", address));
      end while (reg_ack !== 1'b1);
      drive_reg_req = 1'b0;
      -> drive_update;
      do
        @(negedge reg_clk);
      while (reg_ack !== 1'b0);
    endtask

    task test_core_reset();
      logic [31:0] data;
      int latency;
      int blocks_before;
      int drops_before;
      block_reference cut;

      setup();

      // Acknowledge latency
      latency = ACCESS_LIMIT;
      repeat (8) begin
        register_read(STATUS, data);
        if (last_ack_edges < latency)
          latency = last_ack_edges;
      end

      // Core reset before reg_ack
      access_across_core_reset(1'b1, 8'h25, 32'h00005a5a, latency - 2, data);
      check_read(8'h25, 32'h00005a5a, '1, "write carried out after the core reset");
      check_read(8'h24, 32'h0, '1, "entry cleared by the core reset");
      register_write(8'h31, 32'h00001357);
      access_across_core_reset(1'b0, 8'h31, 32'h0, latency - 2, data);
      if (data !== 32'h0)
        fail($sformatf("read across the core reset returned %h, not the cleared entry", data));
      check_status("status after the core resets");

      // Core reset with reg_ack high
      core_reset_with_acknowledge(STATUS);
      check_status("status after the reset under a held acknowledge");

      // Core reset during an update
      register_write(STATUS, RESET_SEEN);
      staged = source.random_set();
      load_staged_set(0, 29);
      core_reset(8);
      load_staged_set(30, BANDS * VECTORS - 1);
      commit();
      check_read(STATUS, RESET_SEEN, STATUS_BITS, "commit ignored after a reset in an update");
      push_block(source.block(DATA_RANDOM));
      wait_idle("block after the ignored commit", 4 * BLOCK_CYCLES);
      if (completed[completed.size() - 1].set_number != 0)
        fail("the ignored commit changed the bench's set");
      register_write(STATUS, RESET_SEEN);
      load_staged_set(0, BANDS * VECTORS - 1);
      commit();
      push_block(source.block(DATA_RANDOM));
      wait_idle("block after the reload", 4 * BLOCK_CYCLES);

      // Core reset at beat 100
      blocks_before = completed.size();
      drops_before = blocks_dropped;
      cut = source.block(DATA_RANDOM);
      hold_count = 100;
      push_block(cut);
      push_block(source.block(DATA_RANDOM));
      push_block(source.block(DATA_RANDOM));
      while (framer.count != 100 || presented)
        @(negedge clk);
      core_reset(10);
      hold_count = -1;
      check_read(BLOCKS, 0, '1, "blocks read in the first cycle after the core reset");
      check_read(LEVEL_LATENCY, 0, '1, "level latency cleared by the core reset");
      register_write(STATUS, RESET_SEEN);
      load_staged_set(0, BANDS * VECTORS - 1);
      commit();
      wait_idle("blocks after the reset at beat 100", 8 * BLOCK_CYCLES);
      if (completed.size() - blocks_before != 2 || blocks_dropped - drops_before != 1)
        fail($sformatf("reset at beat 100: %0d blocks complete and %0d dropped, expected 2 and 1",
                       completed.size() - blocks_before, blocks_dropped - drops_before));
      check_read(STATUS, FRAMING_ERROR, FRAMING_ERROR | RESET_SEEN, "framing error from the cut block");
      register_write(STATUS, FRAMING_ERROR);
      check_status("framing error cleared");

      // Core reset with the engine busy
      blocks_before = completed.size();
      for (int n = 0; n < 3; n++)
        push_block(source.block(DATA_RANDOM));
      wait_started(blocks_started + 1, "block before the busy reset");
      while (score_index < 100)
        @(negedge clk);
      core_reset(6);
      repeat (2) @(posedge clk);
      register_write(STATUS, RESET_SEEN);
      load_staged_set(0, BANDS * VECTORS - 1);
      commit();
      push_block(source.block(DATA_RANDOM));
      push_block(source.block(DATA_RANDOM));
      wait_idle("blocks after the busy reset", 12 * BLOCK_CYCLES);
      final_checks();
    endtask

    // Commit point
    // The acknowledge of a write held behind a commit leaves the core domain when the commit is taken,
    // and an ordinary access adds only the request's crossing to the same return path. The held
    // acknowledge less the shortest ordinary one thus places the commit, within about a reg_clk period,
    // in cycles after the block's first score beat.
    task find_commit(output int estimate);
      logic [31:0] data;
      int shortest;
      longint began;

      shortest = ACCESS_LIMIT;
      repeat (4) begin
        register_read(STATUS, data);
        if (last_ack_cycle - last_request_cycle < shortest)
          shortest = int'(last_ack_cycle - last_request_cycle);
      end

      push_block(source.block(DATA_RANDOM));
      wait_started(blocks_started + 1, "block under the held write");
      began = start_cycle[score_queue[0].number];
      commit();
      register_write(8'h2c, 32'(source.word()));
      if (last_ack_edges <= ACCESS_BOUND)
        fail("an eigenvector write was not held behind the pending commit");
      estimate = int'(last_ack_cycle - began) - shortest;
    endtask

    // A held eigenvector write whose request falls, in a register-port reset, near the cycle in which its
    // commit is taken. The write may go in or be dropped, but the inputs that the processor sets after
    // the fall must not be taken for it.
    task withdraw_near_commit(int offset, output bit taken);
      longint began;
      logic [15:0] previous;
      logic [15:0] requested;
      logic [31:0] data;

      push_block(source.block(DATA_RANDOM));
      wait_started(blocks_started + 1, "block under a withdrawn write");
      began = start_cycle[score_queue[0].number];
      commit();
      previous = pending_set[2][12];
      requested = 16'(source.word());
      if (requested == previous)
        requested = ~previous;

      @(negedge reg_clk);
      #2ps;
      drive_reg_addr = 8'h2c;
      drive_reg_we = 1'b1;
      drive_reg_wdata = 32'(requested);
      drive_reg_req = 1'b1;
      -> drive_update;
      while (cycle < began + offset)
        @(negedge clk);
      #2ps;
      if (reg_ack !== 1'b0)
        fail($sformatf("an eigenvector write withdrawn %0d cycles after the first score beat was acknowledged first",
                       offset));
      drive_reg_rst_n = 1'b0;
      drive_reg_req = 1'b0;
      -> drive_update;
      #1ns;
      drive_reg_addr = 8'h2d;
      drive_reg_wdata = 32'(~requested);
      -> drive_update;
      repeat (5) @(posedge reg_clk);
      #1ns;
      drive_reg_rst_n = 1'b1;
      -> drive_update;

      check_read(8'h2d, 32'(pending_set[2][13]) & 32'hffff, '1, $sformatf("entry beside a write withdrawn at cycle %0d", offset));
      register_read(8'h2c, data);
      taken = data === 32'(requested);
      if (taken)
        written(8'h2c, data);
      else if (data !== 32'(previous))
        fail($sformatf("write withdrawn at cycle %0d left %h, neither the old %h nor the requested %h", offset, data,
                       previous, requested));
    endtask

    // Withdrawals step from the estimate, away from the first outcome, until one gives the other
    // outcome, and a last one falls in the cycle between. A run that never sees both outcomes has
    // missed the case.
    task withdraw_around_commit();
      int estimate;
      int offset;
      int step;
      int latest_dropped;
      int earliest_taken;
      bit first;
      bit taken;

      find_commit(estimate);
      latest_dropped = -1;
      earliest_taken = -1;
      offset = estimate;
      for (int trial = 0; trial < WITHDRAW_TRIES; trial++) begin
        withdraw_near_commit(offset, taken);
        if (taken && (earliest_taken < 0 || offset < earliest_taken))
          earliest_taken = offset;
        if (!taken && offset > latest_dropped)
          latest_dropped = offset;
        if (trial == 0) begin
          first = taken;
          step = taken ? -WITHDRAW_STEP : WITHDRAW_STEP;
        end else if (taken != first) begin
          break;
        end
        offset += step;
      end

      if (earliest_taken < 0 || latest_dropped < 0) begin
        fail($sformatf("withdrawals from cycle %0d to %0d after the first score beat were all %s, none met the commit",
                       estimate, offset - step, first ? "taken" : "dropped"));
        return;
      end
      if (earliest_taken - latest_dropped > 1) begin
        withdraw_near_commit(latest_dropped + 1, taken);
        if (taken)
          earliest_taken = latest_dropped + 1;
        else
          latest_dropped++;
      end
      $display("commit estimated at cycle %0d after the first score beat", estimate);
      $display("withdrawals dropped up to cycle %0d and taken from %0d", latest_dropped, earliest_taken);
    endtask

    // Register-port reset
    task test_reg_reset();
      logic [31:0] data;
      int blocks_before;

      setup();
      blocks_before = completed.size();
      for (int n = 0; n < 4; n++)
        push_block(source.block(DATA_RANDOM));
      wait_started(blocks_started + 1, "first block");

      // Reset during a read
      @(negedge reg_clk);
      #2ps;
      drive_reg_addr = 8'h09;
      drive_reg_we = 1'b0;
      drive_reg_req = 1'b1;
      -> drive_update;
      repeat (2) @(negedge reg_clk);
      @(posedge reg_clk);
      #1ns;
      drive_reg_rst_n = 1'b0;
      drive_reg_req = 1'b0;
      -> drive_update;
      repeat (6) @(posedge reg_clk);
      #1ns;
      drive_reg_rst_n = 1'b1;
      -> drive_update;
      check_read(8'h09, 32'(pending_set[0][9]) & 32'hffff, '1, "read in the first cycle after the register-port reset");
      register_write(8'h0a, 32'h0000beef);
      check_read(8'h0a, 32'h0000beef, '1, "write after the register-port reset");
      check_status("status after the register-port reset");

      // Reset between accesses
      wait_cycles(300);
      @(posedge reg_clk);
      #1ns;
      drive_reg_rst_n = 1'b0;
      -> drive_update;
      repeat (4) @(posedge reg_clk);
      #1ns;
      drive_reg_rst_n = 1'b1;
      -> drive_update;

      // The domain leaves reset at the second reg_clk edge, and the write is raised in the cycle after.
      repeat (2) @(posedge reg_clk);
      register_write(8'h0b, 32'h00001111);
      check_read(8'h0b, 32'h00001111, '1, "write in the first cycle after the register-port reset");

      wait_idle("traffic across register-port resets", 8 * BLOCK_CYCLES);
      if (completed.size() - blocks_before != 4)
        fail("a block was lost across the register-port reset");

      // Held write dropped by the reset
      // A short block sets framing_error first, so that a STATUS write made from the inputs that follow
      // the dropped request would show.
      push_beats(source.block(DATA_RANDOM), 0, 9, 1'b1);
      register_write(8'h12, 32'h00000777);
      push_block(source.block(DATA_RANDOM));
      wait_started(blocks_started + 1, "block under a pending commit");
      commit();
      check_read(STATUS, COMMIT_PENDING | FRAMING_ERROR, COMMIT_PENDING | FRAMING_ERROR,
                 "commit pending before the held write");
      @(negedge reg_clk);
      #2ps;
      drive_reg_addr = 8'h12;
      drive_reg_we = 1'b1;
      drive_reg_wdata = 32'h00000999;
      drive_reg_req = 1'b1;
      -> drive_update;
      repeat (4) @(negedge reg_clk);
      #2ps;
      if (reg_ack !== 1'b0)
        fail("an eigenvector write was acknowledged while the commit was pending");
      @(posedge reg_clk);
      #1ns;
      drive_reg_rst_n = 1'b0;
      drive_reg_req = 1'b0;
      -> drive_update;

      // The processor may change the other inputs once reg_req is low, and the synchronized request
      // is still high for a few clk cycles then.
      #1ns;
      drive_reg_addr = STATUS;
      drive_reg_wdata = FRAMING_ERROR;
      -> drive_update;
      repeat (5) @(posedge reg_clk);
      #1ns;
      drive_reg_rst_n = 1'b1;
      -> drive_update;
      check_read(8'h12, 32'h00000777, '1, "held write dropped by the register-port reset");
      check_status("no access made from the inputs after the dropped request");
      push_block(source.block(DATA_RANDOM));
      wait_idle("blocks after the dropped write", 4 * BLOCK_CYCLES);
      check_read(8'h12, 32'h00000777, '1, "dropped write still absent after the commit");

      // Withdrawn around the commit
      withdraw_around_commit();
      wait_idle("blocks under withdrawn writes", 4 * BLOCK_CYCLES);
      final_checks();
    endtask

    // Framing errors
    task expect_blocks(int blocks_before, int drops_before, int complete_count, int drop_count, string what);
      wait_idle(what, 6 * BLOCK_CYCLES);
      if (completed.size() - blocks_before != complete_count || blocks_dropped - drops_before != drop_count)
        fail($sformatf("%s: %0d blocks complete and %0d dropped, expected %0d and %0d", what,
                       completed.size() - blocks_before, blocks_dropped - drops_before, complete_count, drop_count));
      check_read(STATUS, FRAMING_ERROR, FRAMING_ERROR, what);
      register_write(STATUS, 32'h0);
      check_read(STATUS, FRAMING_ERROR, FRAMING_ERROR, "framing error kept by a write of 0");
      register_write(STATUS, FRAMING_ERROR);
      check_read(STATUS, 0, FRAMING_ERROR, "framing error cleared");
    endtask

    task test_framing();
      block_reference block;
      block_reference next;
      int blocks_before;
      int drops_before;

      setup();

      blocks_before = completed.size();
      drops_before = blocks_dropped;
      block = source.block(DATA_RANDOM);
      push_beats(block, 0, 100, 1'b1);
      push_block(source.block(DATA_RANDOM));
      expect_blocks(blocks_before, drops_before, 1, 1, "early pix_tlast");

      // Beat 0 of the next block arrives as beat 255 and starts that block.
      blocks_before = completed.size();
      drops_before = blocks_dropped;
      block = source.block(DATA_RANDOM);
      next = source.block(DATA_RANDOM);
      push_beats(block, 0, BEATS - 2, 1'b0);
      push_block(next);
      expect_blocks(blocks_before, drops_before, 1, 1, "lost beat 255");
      if (!completed[completed.size() - 1].same_samples(next))
        fail("the block after a lost beat 255 is not the one sent");

      blocks_before = completed.size();
      drops_before = blocks_dropped;
      block = source.block(DATA_RANDOM);
      push_beats(block, 0, 76, 1'b0);
      push_beats(block, 78, BEATS - 1, 1'b1);
      push_block(source.block(DATA_RANDOM));
      expect_blocks(blocks_before, drops_before, 1, 1, "lost beat 77");

      // Missing pix_tlast flag
      blocks_before = completed.size();
      drops_before = blocks_dropped;
      push_beats(source.block(DATA_RANDOM), 0, BEATS - 1, 1'b0);
      push_block(source.block(DATA_RANDOM));
      push_block(source.block(DATA_RANDOM));
      expect_blocks(blocks_before, drops_before, 1, 3, "missing pix_tlast");

      blocks_before = completed.size();
      drops_before = blocks_dropped;
      push_beats(source.block(DATA_RANDOM), 0, 0, 1'b1);
      push_block(source.block(DATA_SMALL));
      expect_blocks(blocks_before, drops_before, 1, 1, "pix_tlast on beat 0");
      final_checks();
    endtask

    // Random data and extremes
    task test_data();
      pattern_t patterns[7] = '{DATA_RANDOM, DATA_ZERO, DATA_FULL, DATA_CHECKER, DATA_ALTERNATE, DATA_SPIKE,
                                DATA_SMALL};

      setup();
      pixel_gap_percent = 10;
      foreach (patterns[i])
        push_block(source.block(patterns[i]));
      wait_idle("data patterns", 10 * BLOCK_CYCLES);

      staged = source.extreme_set();
      load_staged_set(0, BANDS * VECTORS - 1);
      commit();
      push_block(source.block(DATA_ALTERNATE));
      push_block(source.block(DATA_SPIKE));
      push_block(source.block(DATA_RANDOM));
      wait_idle("extreme eigenvectors", 6 * BLOCK_CYCLES);

      staged = source.half_set();
      load_staged_set(0, BANDS * VECTORS - 1);
      commit();
      push_block(source.block(DATA_RANDOM));
      push_block(source.block(DATA_SMALL));
      final_checks();
    endtask

  endclass

  bench_tests tests;

  // Watchdog
  // Each run is allowed a number of full-rate blocks, so that the limit follows the pixel interval.
  initial begin
    wait (watchdog_blocks > 0);
    #(watchdog_blocks * BLOCK_CYCLES * clock_period_ns);
    fail($sformatf("watchdog: the run did not end within %0d blocks of %0d cycles", watchdog_blocks, BLOCK_CYCLES));
    $finish;
  end

  initial begin
    framer = new();
    foreach (pending_set[k, b]) begin
      pending_set[k][b] = '0;
      current_set[k][b] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    source = new(seed, test_name);
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, clock_period_ns);

    tests = new();
    tests.power_on_reset();
    case (test_name)
      "workload": begin
        watchdog_blocks = 24;
        tests.test_workload();
      end
      "latency": begin
        watchdog_blocks = 24;
        tests.test_latency();
      end
      "quarter": begin
        watchdog_blocks = 32;
        tests.test_quarter();
      end
      "idle": begin
        watchdog_blocks = 32;
        tests.test_idle();
      end
      "backpressure": begin
        watchdog_blocks = 40;
        tests.test_backpressure();
      end
      "registers": begin
        watchdog_blocks = 32;
        tests.test_registers();
      end
      "core_reset": begin
        watchdog_blocks = 40;
        tests.test_core_reset();
      end
      "reg_reset": begin
        watchdog_blocks = 40;
        tests.test_reg_reset();
      end
      "framing": begin
        watchdog_blocks = 32;
        tests.test_framing();
      end
      "data": begin
        watchdog_blocks = 40;
        tests.test_data();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tests.finish_run();
  end

endmodule
