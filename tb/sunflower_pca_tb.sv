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

  // reg_ack rises at the fourth reg_clk edge after the edge that takes the request.
  localparam int TAKE_TO_ACK_EDGES = 4;

  // The synchronizer's output changes at the second clk edge after the reg_clk edge that takes a
  // request, and the access is carried out at the second clk edge after that (the interface,
  // section Handshake). The taking edge is kept this far from every clk edge.
  localparam int CARRY_EDGES = 4;
  localparam real EDGE_CLEARANCE_NS = 0.5;

  // Withdrawals step this many cycles, at most this many times, to cross the commit
  localparam int WITHDRAW_STEP = 2;
  localparam int WITHDRAW_TRIES = 6;

  // A commit made just after the copy window of a block's first interval waits for the whole block.
  localparam int COMMIT_WAIT_BOUND = BLOCK_CYCLES + 1;

  // An ordinary access takes five or six reg_clk cycles, and a held write adds its own access of up
  // to two clk cycles once the commit is taken.
  localparam int ACCESS_LATENCY_MAX = 6;
  localparam int HELD_ACCESS_CYCLES = 2;

  // Commit sweep
  localparam int COMMIT_SWEEP_LEAD = 12;
  localparam int COMMIT_SWEEP_POINTS = 10;

  // Dropped frames
  // A drop is counted two clk edges after the transfer of the beat that ends the frame.
  localparam int DROP_COUNT_EDGES = 2;
  localparam int DROP_SWEEP_FIRST = -4;
  localparam int DROP_SWEEP_LAST = 3;
  localparam int WRAP_HALF = 32'h7fff;

  localparam logic [7:0] CONTROL = 8'h40;
  localparam logic [7:0] STATUS = 8'h41;
  localparam logic [7:0] BLOCKS = 8'h42;
  localparam logic [7:0] LEVEL_LATENCY = 8'h43;
  localparam logic [7:0] DROPPED = 8'h44;

  localparam logic [31:0] COMMIT_PENDING = 32'h1;
  localparam logic [31:0] FRAMING_ERROR = 32'h2;
  localparam logic [31:0] ENGINE_BUSY = 32'h4;
  localparam logic [31:0] RESET_SEEN = 32'h8;
  localparam logic [31:0] STATUS_BITS = 32'hf;

  typedef struct {
    logic [63:0] data;
    bit last;
  } beat_t;

  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
  } bus_t;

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
  longint presented_cycle = 0;
  bit final_pending = 1'b0;
  bit commit_active = 1'b0;
  int hold_count = -1;
  int pixel_gap_percent = 0;
  block_framer framer;
  drop_counter drops;

  // Expected outputs
  block_reference score_queue[$];
  block_reference factor_queue[$];
  block_reference completed[$];
  int score_index = 0;
  int factor_index = 0;
  int blocks_completed = 0;
  int blocks_started = 0;
  int blocks_finished = 0;
  longint last_factor_edge = -1;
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
  realtime last_request_time = 0.0;
  realtime last_ack_time = 0.0;
  realtime ack_rise_time = 0.0;
  realtime core_reset_time = -1.0;
  longint held_first_beat_cycle = -1;
  realtime held_first_beat_time = 0.0;
  bit held_first_beat_at[longint];
  bit refill_running = 1'b0;
  bit drop_stream_running = 1'b0;

  // Output handshakes
  int sco_ready_percent = 100;
  int fac_ready_percent = 100;
  bit sco_stalled = 1'b0;
  bit fac_stalled = 1'b0;
  logic [32:0] sco_stalled_beat = '0;
  logic [32:0] fac_stalled_beat = '0;
  bit backpressure_running = 1'b0;
  logic last_reg_ack = 1'b0;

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
    core_reset_time = $realtime;
    score_queue.delete();
    factor_queue.delete();
    score_index = 0;
    factor_index = 0;
    blocks_completed = 0;
    blocks_started = 0;
    blocks_finished = 0;
    framer.restart();
    drops.clear();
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
    presented_cycle = cycle;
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

    if (framer.count == 0 && cycle > presented_cycle) begin
      held_first_beat_cycle = cycle;
      held_first_beat_time = $realtime;
      held_first_beat_at[cycle] = 1'b1;
    end
    frame_event = framer.push(pix_tdata, pix_tlast);
    void'(beat_queue.pop_front());
    presented = 1'b0;
    final_pending = 1'b0;
    if (frame_event == FRAME_DROPPED) begin
      blocks_dropped++;
      framing_error_expected = 1'b1;

      // The beat is taken at the next clk edge.
      drops.record(cycle + 1 + DROP_COUNT_EDGES);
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
      last_factor_edge = cycle + 1;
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

  realtime clk_edge_time = 0.0;
  realtime ack_fall_time = 0.0;
  longint ack_rise_cycle = 0;
  longint ack_fall_cycle = 0;

  always @(posedge reg_clk)
    reg_clk_edge_time = $realtime;

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_cycle = cycle;
  end

  always @(negedge reg_ack) begin
    ack_fall_time = $realtime;
    ack_fall_cycle = cycle;
  end

  always @(reg_ack)
    if (checking && reg_rst_n === 1'b1 && $realtime != reg_clk_edge_time)
      fail("reg_ack changed between reg_clk edges");

  // Handshake rules
  // Each reg_clk edge is judged from reg_req as the port sees it there and reg_ack on either side.
  // A request interval ends at an edge that sees reg_req low. It gets one rise at most, and none if
  // it was already high when a register-port reset began. A request raised in the reset, after
  // reg_req was low, is served once the reset has ended.
  // For a read, reg_rdata as the port shows it at each edge of the acknowledge must be the value
  // just after the edge at which reg_ack rose.
  bit request_acknowledged = 1'b0;
  bit request_held_over = 1'b0;
  logic [31:0] acknowledged_data = '0;

  always @(negedge reg_rst_n)
    request_held_over = reg_req === 1'b1;

  always @(posedge reg_clk) begin
    logic request;
    logic acknowledged_before;
    logic [31:0] data_before;

    request = reg_req;
    acknowledged_before = reg_ack;
    data_before = reg_rdata;
    #1ps;
    if (checking && reg_rst_n === 1'b1) begin
      if (acknowledged_before === 1'b0 && reg_ack === 1'b1) begin
        if (request !== 1'b1)
          fail("reg_ack rose at a reg_clk edge that saw reg_req low");
        else if (request_acknowledged)
          fail("reg_ack rose twice for one request");
        else if (request_held_over)
          fail("reg_ack rose for a request held high across the register-port reset");
        request_acknowledged = 1'b1;
        acknowledged_data = reg_rdata;
      end else if (read_active && acknowledged_before === 1'b1 && data_before !== acknowledged_data) begin
        fail($sformatf("reg_rdata reads %h at a reg_clk edge with reg_ack high, expected %h as when reg_ack rose",
                       data_before, acknowledged_data));
      end
      if (acknowledged_before === 1'b1 && reg_ack === 1'b0 && request === 1'b1)
        fail("reg_ack fell while reg_req was still high");
      if (acknowledged_before === 1'b1 && reg_ack === 1'b1 && request === 1'b0)
        fail("reg_ack stayed high at a reg_clk edge that saw reg_req low");
    end
    if (request === 1'b0) begin
      request_acknowledged = 1'b0;
      request_held_over = 1'b0;
    end
  end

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
    // The processor keeps reg_req high for hold cycles after it has seen reg_ack, and further until
    // hold_until_started blocks have started, and then drops it and drives next_bus if that is set,
    // else random values.
    int hold = 0;
    int hold_until_started = 0;
    bit next_bus_set = 1'b0;
    bus_t next_bus;

    task leave_on_bus(bit write, logic [7:0] address, logic [31:0] data);
      next_bus = '{write, address, data};
      next_bus_set = 1'b1;
    endtask

    task drive_bus(bus_t bus);
      drive_reg_we = bus.write;
      drive_reg_addr = bus.address;
      drive_reg_wdata = bus.data;
    endtask

    function bus_t random_bus();
      bus_t bus;
      bus.address = 8'(source.word());
      bus.write = source.word() % 2;
      bus.data = source.word();
      return bus;
    endfunction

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
      last_request_time = $realtime;

      // A request that meets a core reset waits for it, and the bound starts when it ends.
      edges = 0;
      do begin
        @(negedge reg_clk);
        #2ps;
        edges++;
        if (!rst_n)
          edges = 0;
        if (edges > ACCESS_LIMIT)
          fail($sformatf("no acknowledge for the access to %h", address));
      end while (reg_ack !== 1'b1);
      read_data = reg_rdata;
      last_ack_edges = edges;
      last_ack_cycle = cycle;
      last_ack_time = $realtime;
      if (edges > ACCESS_BOUND && !may_wait)
        fail($sformatf("the access to %h took %0d reg_clk cycles", address, edges));
      if (!write && $isunknown(read_data))
        fail($sformatf("unknown read data %h from %h", read_data, address));
      // A core reset between the edge that raised reg_ack and this sample has cleared the write.
      if (write && core_reset_time <= ack_rise_time)
        written(address, data);

      repeat (hold) begin
        @(negedge reg_clk);
        #2ps;
      end
      while (blocks_started < hold_until_started) begin
        @(negedge reg_clk);
        #2ps;
      end
      drive_reg_req = 1'b0;
      drive_bus(next_bus_set ? next_bus : random_bus());
      next_bus_set = 1'b0;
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

    // The processor's own reset drops reg_req at once and leaves the bus as given.
    task processor_reset(bus_t bus);
      drive_reg_req = 1'b0;
      drive_bus(bus);
      -> drive_update;
      read_active = 1'b0;
    endtask

    task register_write(logic [7:0] address, logic [31:0] data);
      logic [31:0] ignored;
      register_access(1'b1, address, data, ignored);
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

    task core_reset_pulse(realtime length);
      drive_rst_n = 1'b0;
      -> drive_update;
      core_reset_model();
      #(length);
      release_core_reset();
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
      check_read(DROPPED, 32'(drops.value()), '1, "dropped frames");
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

      sweep_commit_wait();
      final_checks();
    endtask

    task keep_input_full();
      while (refill_running) begin
        if (beat_queue.size() < BEATS)
          push_block(source.block(DATA_RANDOM));
        @(negedge clk);
      end
    endtask

    // Longest commit wait
    // At full load the first beat of a block waits for a block buffer, which the block two ahead frees
    // at a fixed point of its run, so these beats are taken exactly BLOCK_CYCLES apart and mark the
    // block boundaries. Commits step one reg_clk period at a time from COMMIT_SWEEP_LEAD cycles before
    // a boundary, and an eigenvector write behind each one times its wait. The sweep stops at the first
    // commit that waits for a whole block. The write puts back the entry's own value, so the two sets
    // stay equal whichever block takes the commit.
    //
    // From the commit's request to the held write's acknowledge the port adds an ordinary access (the
    // request's two clk flops and access, and the acknowledge's four reg_clk flops) and the held
    // write's own access. Their upper end is taken off, so the wait reported is a lower estimate. Their
    // lower end is one clk and three reg_clk periods, when each first flop samples at once. The first
    // long wait after a commit taken at once comes within one sweep step of the window, so it must lie
    // within that spread and that step of the bound.
    task sweep_commit_wait();
      real period;
      real latency_max;
      real latency_min;
      real reach;
      real target;
      real offset;
      real previous;
      real wait_cycles;
      real longest;
      realtime boundary;
      realtime request_time;
      longint predicted;
      int entry;
      bit held;
      bit taken_before;

      period = clock_period_ns;
      latency_max = ACCESS_LATENCY_MAX * REGISTER_PERIOD_NS + HELD_ACCESS_CYCLES * period;
      latency_min = period + 3.0 * REGISTER_PERIOD_NS;
      target = -COMMIT_SWEEP_LEAD * period;
      offset = target;
      reach = 0.0;
      longest = 0.0;
      held = 1'b0;
      taken_before = 1'b0;

      refill_running = 1'b1;
      fork
        keep_input_full();
      join_none

      for (int step = 0; step < COMMIT_SWEEP_POINTS && !held; step++) begin
        while (held_first_beat_cycle < 0 || held_first_beat_time + BLOCK_CYCLES * period + target < $realtime + 1.0)
          @(negedge clk);
        predicted = held_first_beat_cycle + BLOCK_CYCLES;
        boundary = held_first_beat_time + BLOCK_CYCLES * period;
        #(boundary + target - $realtime);

        register_write(CONTROL, 32'h1);
        request_time = last_request_time;
        previous = offset;
        offset = request_time - boundary;

        // The next request aims half a period after this one, so that it takes the next reg_clk edge
        // although the edges drift against the blocks by a small fraction of a period.
        target = offset + REGISTER_PERIOD_NS / 2.0;

        entry = source.below(BANDS * VECTORS);
        commit_may_wait = 1'b1;
        register_write(8'(entry), {16'(source.word()), pending_set[entry / BANDS][entry % BANDS]});
        wait_cycles = ((last_ack_time - request_time) - latency_max) / period;

        if (!held_first_beat_at.exists(predicted))
          fail($sformatf("the block after cycle %0d did not start at full rate", predicted - BLOCK_CYCLES));
        if (wait_cycles > COMMIT_WAIT_BOUND)
          fail($sformatf("a commit %0.1f cycles from a block boundary waited %0.1f cycles, over the bound of %0d",
                         offset / period, wait_cycles, COMMIT_WAIT_BOUND));

        held = last_ack_edges > ACCESS_BOUND;
        if (!held) begin
          $display("commit %0.1f cycles from a block boundary: taken at once", offset / period);
          taken_before = 1'b1;
        end else begin
          $display("commit %0.1f cycles from a block boundary: waited %0.1f to %0.1f cycles", offset / period,
                   wait_cycles, wait_cycles + (latency_max - latency_min) / period);
          longest = wait_cycles;
          reach = (latency_max - latency_min + offset - previous) / period;
        end
      end
      refill_running = 1'b0;

      $display("FIGURE commit_wait_cycles %0d", int'($floor(longest)));
      if (!held || !taken_before)
        fail("the commit sweep did not cross a block's commit window");
      else if (longest < COMMIT_WAIT_BOUND - reach)
        fail($sformatf("longest commit wait %0.1f cycles, more than %0.1f below the bound of %0d", longest, reach,
                       COMMIT_WAIT_BOUND));
      wait_idle("commit wait sweep", 6 * BLOCK_CYCLES);
    endtask

    // Access across a core reset
    // rst_n falls 1 ns after the reset_edge-th falling reg_clk edge after the request. An access that
    // the clk side has not carried out by then is carried out after the reset and acknowledged then.
    // One already carried out is acknowledged as usual, during the reset or after it, and the reset
    // undoes a write.
    task access_across_core_reset(bit write, logic [7:0] address, logic [31:0] data, int reset_edge,
                                  bit carried_out, output logic [31:0] read_data);
      int edges;
      bit acknowledged;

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
      acknowledged = 1'b0;
      repeat (6) begin
        @(negedge reg_clk);
        #2ps;
        if (reg_ack === 1'b1 && !acknowledged) begin
          acknowledged = 1'b1;
          read_data = reg_rdata;
          if (!carried_out)
            fail($sformatf("reg_ack for the access to %h rose during the core reset", address));
        end
      end
      @(posedge clk);
      #1ns;
      release_core_reset();

      edges = 0;
      while (!acknowledged) begin
        @(negedge reg_clk);
        #2ps;
        edges++;
        if (edges > ACCESS_BOUND)
          fail($sformatf("no acknowledge for the access to %h within %0d cycles of the core reset", address,
                         ACCESS_BOUND));
        if (reg_ack === 1'b1) begin
          acknowledged = 1'b1;
          read_data = reg_rdata;
        end
      end
      if (write && !carried_out)
        written(address, data);
      drive_reg_req = 1'b0;
      -> drive_update;
      do
        @(negedge reg_clk);
      while (reg_ack !== 1'b0);
    endtask

    // Core reset after the acknowledge
    // The reset comes delay after the edge at which reg_ack rises for an access to address.
    task core_reset_after_acknowledge(logic [7:0] address, realtime delay, realtime length);
      do
        @(posedge reg_ack);
      while (reg_addr !== address);
      #(delay);
      core_reset_pulse(length);
    endtask

    // The write of entry 0x00 is acknowledged before the reset, so the reset clears it for good.
    // The processor holds reg_req through the reset or drops it inside, and then leaves a read of
    // 0x58 on the bus. Each later access must get its own reg_ack and data.
    task core_reset_in_hold(int hold_cycles, realtime length);
      string what;

      what = $sformatf("core reset of %0.1f ns in a hold of %0d cycles", length, hold_cycles);
      hold = hold_cycles;
      fork
        begin
          leave_on_bus(1'b0, 8'h58, 32'(source.word()));
          register_write(8'h00, 32'h00005555);
          register_write(8'h01, 32'h00001111);
          register_write(8'h02, 32'h00002222);
          check_read(8'h01, 32'h00001111, '1, what);
          check_read(8'h02, 32'h00002222, '1, what);
          check_read(8'h00, 32'h00000000, '1, $sformatf("%s, acknowledged write", what));
        end
        core_reset_after_acknowledge(8'h00, 13ns, length);
      join
      hold = 0;
      check_status(what);
    endtask

    // The processor holds reg_req seven cycles after reg_ack, and then leaves its next write on the
    // bus without raising reg_req. Nothing may take those values.
    task core_reset_before_next_write(realtime length);
      string what;

      what = $sformatf("core reset of %0.1f ns with the next write on the bus", length);
      hold = 7;
      fork
        begin
          leave_on_bus(1'b1, 8'h11, 32'h0000dead);
          register_write(8'h00, 32'h00005555);
        end
        core_reset_after_acknowledge(8'h00, 75ns, length);
      join
      hold = 0;
      repeat (12) @(negedge reg_clk);
      check_read(8'h11, 32'(pending_set[1][1]), '1, $sformatf("%s, entry 0x11", what));
      check_read(8'h00, 32'(pending_set[0][0]), '1, $sformatf("%s, entry 0x00", what));
      check_status(what);
    endtask

    // Reload after a core reset
    // Software runs the sequence of the interface, section Eigenvector sets, until STATUS reads
    // reset_seen as 0.
    task reload_set(output int passes);
      logic [31:0] data;

      passes = 0;
      do begin
        passes++;
        register_write(STATUS, RESET_SEEN);
        load_staged_set(0, BANDS * VECTORS - 1);
        commit();
        register_read(STATUS, data);
        if ((data & RESET_SEEN) !== (status_expected() & RESET_SEEN))
          fail($sformatf("reload pass %0d: STATUS reads %h, expected reset_seen %0d", passes, data,
                         reset_seen_expected));
      end while ((data & RESET_SEEN) != 0 && passes < 4);
    endtask

    // A core reset in the hold after the STATUS clear or after the commit must send software round
    // once more, and the block after must use the reloaded set. The reset comes delay after the
    // edge at which reg_ack rises for the access to address.
    task reload_across_core_reset(logic [7:0] address, realtime delay, realtime length);
      int passes;
      int block_n;

      // The last read before the reload returns 0, so that a stale reg_rdata cannot pass for reset_seen.
      check_read(DROPPED, 0, '1, "dropped frames before the reload");
      hold = 2;
      staged = source.random_set();
      fork
        reload_set(passes);
        core_reset_after_acknowledge(address, delay, length);
      join
      hold = 0;
      if (passes != 2)
        fail($sformatf("reload with a core reset after the write of %h took %0d passes, expected 2", address,
                       passes));

      block_n = completed.size();
      push_block(source.block(DATA_RANDOM));
      wait_idle("block after the reload", 4 * BLOCK_CYCLES);
      if (last_commit_number == 0 || completed[block_n].set_number != last_commit_number)
        fail($sformatf("block after the reload ran with set %0d, expected the reloaded set %0d",
                       completed[block_n].set_number, last_commit_number));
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

      // Core reset before the access is carried out
      // The port takes the request at the first reg_clk edge, and the clk side carries it out two clk
      // edges after the request has passed two synchronizer flops, so a reset 11 ns after that edge
      // comes first.
      access_across_core_reset(1'b1, 8'h25, 32'h00005a5a, 1, 1'b0, data);
      check_read(8'h25, 32'h00005a5a, '1, "write carried out after the core reset");
      check_read(8'h24, 32'h0, '1, "entry cleared by the core reset");
      register_write(8'h31, 32'h00001357);
      access_across_core_reset(1'b0, 8'h31, 32'h0, 1, 1'b0, data);
      if (data !== 32'h0)
        fail($sformatf("read across the core reset returned %h, not the cleared entry", data));
      check_status("status after the core resets");

      // Core reset after the access, before reg_ack
      // One reg_clk edge before the earliest reg_ack the access has been carried out.
      access_across_core_reset(1'b1, 8'h26, 32'h0000a5a5, latency - 1, 1'b1, data);
      check_read(8'h26, 32'h0, '1, "write carried out before the core reset");
      register_write(8'h32, 32'h00002468);
      access_across_core_reset(1'b0, 8'h32, 32'h0, latency - 1, 1'b1, data);
      if (data !== 32'h00002468)
        fail($sformatf("read carried out before the core reset returned %h, not the entry before it", data));
      check_status("status after the core resets before reg_ack");

      // Core reset with reg_ack high
      core_reset_in_hold(2, 23ns);
      core_reset_in_hold(0, 2 * clock_period_ns);
      core_reset_in_hold(1, 40 * clock_period_ns);
      core_reset_in_hold(3, 2 * clock_period_ns);
      core_reset_in_hold(5, 11 * clock_period_ns);
      core_reset_in_hold(7, 6 * clock_period_ns);
      core_reset_in_hold(12, 20 * clock_period_ns);
      core_reset_in_hold(12, 40 * clock_period_ns);
      core_reset_before_next_write(33ns);
      core_reset_before_next_write(2 * clock_period_ns);
      core_reset_before_next_write(6 * clock_period_ns);
      core_reset_before_next_write(13 * clock_period_ns);
      core_reset_before_next_write(25 * clock_period_ns);
      core_reset_before_next_write(40 * clock_period_ns);
      reload_across_core_reset(STATUS, 13ns, 23ns);
      reload_across_core_reset(CONTROL, 13ns, 23ns);
      reload_across_core_reset(STATUS, 1ns, 21ns);
      reload_across_core_reset(CONTROL, 3ns, 2 * clock_period_ns);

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

    // Register-port reset in the hold
    // The processor is not reset and keeps reg_req high after the read of entry 0x01 while the port is
    // reset. The port must ignore that request until it drops, so the next reads get their own data.
    task register_port_reset_after_acknowledge(realtime delay, realtime length);
      @(posedge reg_ack);
      #(delay);
      drive_reg_rst_n = 1'b0;
      -> drive_update;
      #(length);
      drive_reg_rst_n = 1'b1;
      -> drive_update;
    endtask

    // The reset falls 15 ns after the edge after reg_ack's, or 15 ns after reg_ack's own edge for a
    // hold of one cycle, which ends 30 ns after that edge.
    task register_port_reset_in_hold(int hold_cycles, realtime length);
      string what;

      what = $sformatf("register-port reset of %0.1f ns in a hold of %0d cycles", length, hold_cycles);
      hold = hold_cycles;
      fork
        check_read(8'h01, 32'h00001111, '1, what);
        register_port_reset_after_acknowledge((hold_cycles > 1) ? 35ns : 15ns, length);
      join
      hold = 0;
      check_read(8'h02, 32'h00002222, '1, $sformatf("%s, next read", what));
      check_read(8'h03, 32'h00003333, '1, $sformatf("%s, read after", what));
    endtask

    // Register-port reset after a request
    // A read of BLOCKS is raised just after a reg_clk edge, and delay after that edge the register-port
    // reset falls with the processor's own, which drops reg_req and leaves a write of 0xDEADDEAD to
    // entry 0x07 on the bus. The read gets no reg_ack and must not turn into that write.
    task register_port_reset_after_request(realtime delay);
      string what;
      realtime raised;
      logic [31:0] previous;

      what = $sformatf("register-port reset %0.1f ns after a read", delay);
      previous = {16'd0, 16'(source.word())};
      register_write(8'h07, previous);
      @(posedge reg_clk);
      #50ps;
      drive_reg_addr = BLOCKS;
      drive_reg_we = 1'b0;
      drive_reg_req = 1'b1;
      -> drive_update;
      raised = $realtime;
      #(delay - 50ps);
      drive_reg_rst_n = 1'b0;
      processor_reset('{1'b1, 8'h07, 32'hdeaddead});
      #71ns;
      drive_reg_rst_n = 1'b1;
      -> drive_update;
      if (ack_rise_time >= raised)
        fail($sformatf("%s: reg_ack rose for the read", what));
      check_read(8'h07, previous, '1, $sformatf("%s, entry 0x07", what));
    endtask

    // Request raised in a register-port reset
    // The processor is not reset. Its reg_req was low before the reset and rises raise_delay after
    // reg_rst_n falls, and a held frame of one beat is released drop_delay after the fall (none for
    // a negative delay). The port takes the request at the edge that ends the reset at the earliest
    // (the interface, section Resets), so reg_ack rises four to eight reg_clk edges after that
    // edge, and an access taken early in the reset would miss the drop.
    task request_in_register_port_reset(bit write, logic [7:0] address, logic [31:0] data, int reset_cycles,
                                        realtime raise_delay, realtime drop_delay, output logic [31:0] read_data);
      string what;
      string kind;
      longint end_cycle;
      int edges;

      if (write)
        kind = "write";
      else
        kind = "read";
      what = $sformatf("%s of %h raised %0.1f ns into a register-port reset of %0d cycles", kind, address, raise_delay,
                       reset_cycles);
      if (drop_delay >= 0) begin
        hold_count = 0;
        push_beats(source.block(DATA_RANDOM), 0, 0, 1'b1);
      end
      @(posedge reg_clk);
      #1ns;
      drive_reg_rst_n = 1'b0;
      -> drive_update;
      fork
        begin
          #(raise_delay);
          drive_reg_addr = address;
          drive_reg_we = write;
          drive_reg_wdata = data;
          drive_reg_req = 1'b1;
          -> drive_update;
          read_active = !write;
        end
        begin
          if (drop_delay >= 0) begin
            #(drop_delay);
            hold_count = -1;
          end
        end
        begin
          repeat (reset_cycles) @(posedge reg_clk);
          #1ns;
          if (!reg_req)
            fail($sformatf("%s: reg_req was not raised before reg_rst_n rose", what));
          drive_reg_rst_n = 1'b1;
          -> drive_update;
        end
      join

      // The reset ends at the second reg_clk edge after reg_rst_n rises, and edges counts from there.
      repeat (2) @(posedge reg_clk);
      #1ps;
      end_cycle = cycle;
      edges = 0;
      while (reg_ack !== 1'b1 && edges <= 2 * ACCESS_BOUND) begin
        @(posedge reg_clk);
        #1ps;
        edges++;
      end
      @(negedge reg_clk);
      #2ps;
      read_data = reg_rdata;
      if (reg_ack !== 1'b1)
        fail($sformatf("%s: no reg_ack within %0d reg_clk edges of the end of the reset", what, 2 * ACCESS_BOUND));
      else if (edges < TAKE_TO_ACK_EDGES || edges > ACCESS_BOUND)
        fail($sformatf("%s: reg_ack rose %0d reg_clk edges after the end of the reset, expected %0d to %0d", what,
                       edges, TAKE_TO_ACK_EDGES, ACCESS_BOUND));
      if (drop_delay >= 0 && (drops.last_edge() < 0 || drops.last_edge() > end_cycle))
        fail($sformatf("%s: the frame was dropped at clk edge %0d, not in the reset (ended at edge %0d)", what,
                       drops.last_edge(), end_cycle));
      if (write && reg_ack === 1'b1)
        written(address, data);

      drive_reg_req = 1'b0;
      drive_bus(random_bus());
      -> drive_update;
      edges = 0;
      do begin
        @(negedge reg_clk);
        #2ps;
        edges++;
        if (edges > ACCESS_BOUND)
          fail($sformatf("%s: reg_ack stays high after the access", what));
      end while (reg_ack !== 1'b0);
      read_active = 1'b0;
    endtask

    // Register-port reset after an access
    // Each case starts with a register-port reset between accesses and makes one or two accesses,
    // so that the request phase, which flips with each access, is left at either value. The port
    // is then reset offset after reg_ack has fallen for the last access. The reset touches no
    // register and leaves reg_rdata as it was (the interface, section Resets), so that access must
    // not be carried out again.
    task register_port_reset_pulse(realtime length);
      drive_reg_rst_n = 1'b0;
      -> drive_update;
      #(length);
      drive_reg_rst_n = 1'b1;
      -> drive_update;
      repeat (2) @(posedge reg_clk);
    endtask

    task begin_accesses(int accesses);
      @(posedge reg_clk);
      #1ns;
      register_port_reset_pulse(2 * REGISTER_PERIOD_NS);
      for (int n = 1; n < accesses; n++)
        check_read(8'h05, 32'(pending_set[0][5]) & 32'hffff, '1, "entry 0x05 before the access under test");
    endtask

    task reset_after_acknowledge_fall(realtime offset, realtime length, output longint fall_cycle);
      #(ack_fall_time + offset - $realtime);
      fall_cycle = cycle;
      register_port_reset_pulse(length);
    endtask

    // The held frame is released once the bench has seen reg_ack, after the access was carried out.
    task drop_after_acknowledge();
      @(posedge reg_ack);
      @(negedge reg_clk);
      #3ps;
      hold_count = -1;
    endtask

    function string reset_case(string access, int accesses, realtime offset, realtime length);
      return $sformatf("%s as access %0d since the last register-port reset, then a reset of %0.1f ns falling %0.1f ns after reg_ack fell",
                       access, accesses, length, offset);
    endfunction

    // A frame dropped after the STATUS clear sets framing_error again, and the reset must leave it set.
    task status_clear_before_reset(int accesses, realtime offset, realtime length);
      string what;
      longint fall_cycle;

      what = reset_case("STATUS clear", accesses, offset, length);
      begin_accesses(accesses);
      hold_count = 0;
      push_beats(source.block(DATA_RANDOM), 0, 0, 1'b1);
      hold = 2;
      fork
        register_write(STATUS, FRAMING_ERROR);
        drop_after_acknowledge();
      join
      hold = 0;
      reset_after_acknowledge_fall(offset, length, fall_cycle);
      if (drops.last_edge() > fall_cycle)
        fail($sformatf("%s: the frame was dropped at clk edge %0d, after the reset fell at %0d", what,
                       drops.last_edge(), fall_cycle));
      check_status(what);
    endtask

    // The count goes up after the read, and reg_rdata must keep the value read through the reset.
    task read_before_reset(int accesses, realtime offset, realtime length);
      string what;
      logic [31:0] data;
      longint fall_cycle;
      int edges;
      bit changed;

      what = reset_case("read of DROPPED", accesses, offset, length);
      begin_accesses(accesses);
      hold_count = 0;
      push_beats(source.block(DATA_RANDOM), 0, 0, 1'b1);
      hold = 2;
      fork
        register_read(DROPPED, data);
        drop_after_acknowledge();
      join
      hold = 0;
      edges = int'(length / REGISTER_PERIOD_NS) + 5;
      fork
        reset_after_acknowledge_fall(offset, length, fall_cycle);
        begin
          changed = 1'b0;
          #(ack_fall_time + offset - $realtime);
          repeat (edges) begin
            @(posedge reg_clk);
            #1ps;
            if (reg_rdata !== data && !changed) begin
              fail($sformatf("%s: reg_rdata reads %h in or after the reset, expected %h from the read", what, reg_rdata,
                             data));
              changed = 1'b1;
            end
          end
        end
      join
      if (drops.last_edge() > fall_cycle || data !== {16'd0, drops.value() - 16'd1})
        fail($sformatf("%s: the read returned %h and the count is %h, so the frame was not dropped between the read and the reset",
                       what, data, drops.value()));
      check_dropped($sformatf("%s, next read", what));
    endtask

    // The commit is made while a block is in the engine, and the processor holds reg_req until the
    // next block has started, by when the commit has been taken. A commit carried out again by the
    // reset would wait for that block and show in commit_pending.
    task commit_before_reset(int accesses, realtime offset, realtime length);
      string what;
      longint fall_cycle;
      int started;

      what = reset_case("commit", accesses, offset, length);
      started = blocks_started;
      push_block(source.block(DATA_RANDOM));
      begin_accesses(accesses);
      hold_until_started = started + 1;
      register_write(CONTROL, 32'h1);
      hold_until_started = 0;
      reset_after_acknowledge_fall(offset, length, fall_cycle);
      check_read(STATUS, status_expected() | ENGINE_BUSY, COMMIT_PENDING | FRAMING_ERROR | ENGINE_BUSY | RESET_SEEN,
                 what);
    endtask

    // Frames of one beat, each dropped by its pix_tlast on beat 0, keep DROPPED moving every cycle or
    // two while drop_stream_running is set, so that a read carried out at another edge returns another
    // count.
    task keep_dropping();
      block_reference block;
      int n;

      block = source.block(DATA_RANDOM);
      n = 0;
      while (drop_stream_running) begin
        if (beat_queue.size() < 2) begin
          push_beats(block, n % BEATS, n % BEATS, 1'b1);
          n++;
        end
        @(negedge clk);
      end
    endtask

    task start_drops();
      drop_stream_running = 1'b1;
      fork
        keep_dropping();
      join_none
      wait_cycles(4);
    endtask

    task stop_drops(string what);
      drop_stream_running = 1'b0;
      while (beat_queue.size() != 0 || presented)
        @(negedge clk);
      wait_cycles(DROP_COUNT_EDGES + 2);
      check_dropped(what);
      register_write(STATUS, FRAMING_ERROR);
    endtask

    task check_moving_read(logic [31:0] data, longint first_edge, longint last_edge, string what);
      check_dropped_read(data, first_edge, last_edge, what);
      if (drops.read_at(first_edge) == drops.read_at(last_edge))
        fail($sformatf("%s: DROPPED stayed at %h from clk edge %0d to %0d, so the read was not tested", what,
                       drops.read_at(first_edge), first_edge, last_edge));
    endtask

    // reg_rdata keeps the value read until the next access is carried out (the interface, section
    // Handshake), so a second carry-out of the read would change it while DROPPED moves.
    task watch_read_data(logic [31:0] data, string what);
      longint first_edge;
      bit changed;

      first_edge = cycle;
      changed = 1'b0;
      repeat (ACCESS_BOUND) begin
        @(posedge reg_clk);
        #1ps;
        if (reg_rdata !== data && !changed) begin
          fail($sformatf("%s: reg_rdata reads %h after the access, expected %h from the read", what, reg_rdata, data));
          changed = 1'b1;
        end
      end
      if (drops.read_at(first_edge) == drops.read_at(cycle))
        fail($sformatf("%s: DROPPED stayed at %h after the read, so reg_rdata was not tested", what,
                       drops.read_at(cycle)));
    endtask

    // Processor across a register-port reset
    // Edges count from edge 0, a reg_clk edge before the reset. reg_rst_n falls fall_delay after edge
    // 0 and rises just after edge 2, so the reset ends at edge 4. The processor is not reset. It raises
    // an access raise_delay after edge 0, drops reg_req just after edge drop_edge and raises it again
    // just after edge retry_edge with retry_data on reg_wdata. The task returns at the edge that shows
    // reg_ack high, or fails ack_limit edges after edge retry_edge.
    //
    // No access may be carried out before the take of the access under test, so reg_rdata must keep
    // the value of the access before it up to edge quiet_edge (the interface, section Handshake).
    task request_around_reset(bit write, logic [7:0] address, logic [31:0] data, logic [31:0] retry_data,
                              realtime raise_delay, realtime fall_delay, int drop_edge, int retry_edge,
                              int quiet_edge, int ack_limit, string what, output int ack_edge,
                              output longint end_cycle, output longint retry_cycle);
      logic [31:0] previous_data;
      int edge_number;
      bit changed;

      @(posedge reg_clk);
      #1ps;
      previous_data = reg_rdata;
      changed = 1'b0;
      fork
        begin
          #(raise_delay);
          drive_reg_addr = address;
          drive_reg_we = write;
          drive_reg_wdata = data;
          drive_reg_req = 1'b1;
          -> drive_update;
          read_active = !write;
        end
        begin
          #(fall_delay);
          drive_reg_rst_n = 1'b0;
          -> drive_update;
        end
      join

      edge_number = 0;
      end_cycle = -1;
      retry_cycle = -1;
      do begin
        @(posedge reg_clk);
        #1ps;
        edge_number++;
        if (edge_number == 4)
          end_cycle = cycle;
        if (edge_number <= quiet_edge && reg_rdata !== previous_data && !changed) begin
          fail($sformatf("%s: reg_rdata changed from %h to %h at edge %0d, before the access was taken", what,
                         previous_data, reg_rdata, edge_number));
          changed = 1'b1;
        end
        if (reg_ack !== 1'b1) begin
          #1ns;
          if (edge_number == 2) begin
            drive_reg_rst_n = 1'b1;
            -> drive_update;
          end
          if (edge_number == drop_edge) begin
            drive_reg_req = 1'b0;
            -> drive_update;
          end
          if (edge_number == retry_edge) begin
            drive_reg_wdata = retry_data;
            drive_reg_req = 1'b1;
            -> drive_update;
            retry_cycle = cycle;
          end
        end
      end while (reg_ack !== 1'b1 && edge_number <= retry_edge + ack_limit);
      ack_edge = edge_number;
      if (reg_ack !== 1'b1)
        fail($sformatf("%s: no reg_ack by edge %0d, %0d edges after the raise after edge %0d", what, edge_number,
                       ack_limit + 1, retry_edge));
      if (!drive_reg_rst_n) begin
        drive_reg_rst_n = 1'b1;
        -> drive_update;
      end
    endtask

    // The processor samples reg_ack on the falling reg_clk edge and then drops reg_req, and reg_ack
    // must fall at the next rising edge.
    task end_access(bit write, logic [7:0] address, logic [31:0] data, string what);
      int edges;

      if (write && reg_ack === 1'b1)
        written(address, data);
      @(negedge reg_clk);
      #2ps;
      drive_reg_req = 1'b0;
      -> drive_update;
      edges = 0;
      do begin
        @(posedge reg_clk);
        #1ps;
        edges++;
        if (edges > 1)
          fail($sformatf("%s: reg_ack stays high %0d reg_clk edges after reg_req fell", what, edges));
      end while (reg_ack !== 1'b0 && edges <= ACCESS_BOUND);
      read_active = 1'b0;
    endtask

    // Request held across a register-port reset
    // The processor raises an access just after edge 0, at which the port sees reg_req low, and
    // reg_rst_n falls 10 ns after that edge, so the request was high when the reset began. The
    // processor still waits for reg_ack and, as the interface asks in section Resets, drops reg_req
    // just after edge 4 + held_edges and raises the same access two edges later. The held request
    // must never be taken, so the raise is the one access, taken at the next edge. reg_ack rises four
    // or five edges after that take, or after the commit for a write that waits.
    task request_held_across_reset(bit write, logic [7:0] address, logic [31:0] data, int held_edges,
                                   bit waits, output logic [31:0] read_data, output longint retry_cycle,
                                   output longint ack_cycle);
      string kind;
      string what;
      int retry_edge;
      int ack_edge;
      int first_edge;
      int last_edge;
      longint end_cycle;

      kind = write ? "write" : "read";
      what = $sformatf("%s of %h held across a register-port reset, dropped %0d edges after it ended", kind, address,
                       held_edges);
      retry_edge = 4 + held_edges + 2;
      request_around_reset(write, address, data, data, 1ns, 10ns, 4 + held_edges, retry_edge, retry_edge + 1,
                           ACCESS_LIMIT, what, ack_edge, end_cycle, retry_cycle);
      read_data = reg_rdata;
      ack_cycle = cycle;

      first_edge = retry_edge + 1 + TAKE_TO_ACK_EDGES;
      last_edge = waits ? retry_edge + ACCESS_LIMIT : first_edge + 1;
      if (ack_edge < first_edge || ack_edge > last_edge)
        fail($sformatf("%s: reg_ack rose at edge %0d for a raise after edge %0d, expected from edge %0d to %0d", what,
                       ack_edge, retry_edge, first_edge, last_edge));
      end_access(write, address, data, what);
    endtask

    // Request raised again before reg_ack
    // The processor raises an access 5 ns into a register-port reset, with reg_req low before it, so
    // the port takes it at the first edge after the reset ends (edge 5). The processor drops reg_req
    // just after edge 5 + drop_edges and raises it again one edge later, before reg_ack. The port holds
    // an access that it took, so the raise must not be taken. reg_ack rises for the raise, and the
    // access is carried out once with the inputs of the first take.
    task request_raised_again(bit write, logic [7:0] address, logic [31:0] data, logic [31:0] retry_data,
                              int drop_edges, bit waits, output logic [31:0] read_data, output longint end_cycle,
                              output longint retry_cycle, output longint ack_cycle);
      string kind;
      string what;
      int retry_edge;
      int ack_edge;

      kind = write ? "write" : "read";
      what = $sformatf("%s of %h raised in a register-port reset, dropped %0d edges after its take and raised again",
                       kind, address, drop_edges);
      retry_edge = 6 + drop_edges;
      request_around_reset(write, address, data, retry_data, 6ns, 1ns, 5 + drop_edges, retry_edge, 4, ACCESS_LIMIT,
                           what, ack_edge, end_cycle, retry_cycle);
      read_data = reg_rdata;
      ack_cycle = cycle;

      if (ack_edge <= retry_edge)
        fail($sformatf("%s: reg_ack rose at edge %0d, before the raise after edge %0d", what, ack_edge, retry_edge));
      else if (!waits && (ack_edge < 4 + TAKE_TO_ACK_EDGES || ack_edge > 4 + ACCESS_BOUND))
        fail($sformatf("%s: reg_ack rose at edge %0d, expected from edge %0d to %0d", what, ack_edge,
                       4 + TAKE_TO_ACK_EDGES, 4 + ACCESS_BOUND));
      end_access(write, address, data, what);
    endtask

    // A block runs in the engine with a commit pending, so STATUS reads 0x5 and an eigenvector write
    // waits for the commit. Each entry is first set to a value that differs from the write under test.
    task begin_pending_commit(logic [7:0] address, logic [31:0] data, string what);
      logic [31:0] previous;

      previous = {16'd0, 16'(source.word())};
      if (previous == data)
        previous = data ^ 32'h0000ffff;
      register_write(address, previous);
      push_block(source.block(DATA_RANDOM));
      wait_started(blocks_started + 1, what);
      commit();
      check_read(STATUS, COMMIT_PENDING | ENGINE_BUSY | status_expected(), STATUS_BITS,
                 $sformatf("%s, STATUS with the commit pending", what));
    endtask

    // Once reg_ack has risen for an eigenvector write behind the commit, the commit has been taken and
    // the write has gone into the pending set.
    task check_write_after_commit(logic [7:0] address, logic [31:0] data, string what);
      check_read(STATUS, ENGINE_BUSY | status_expected(), STATUS_BITS, $sformatf("%s, STATUS after reg_ack", what));
      check_read(address, data, '1, $sformatf("%s, entry after reg_ack", what));
    endtask

    task held_request_case(int held_edges);
      string what;
      logic [31:0] data;
      longint retry_cycle;
      longint ack_cycle;

      what = $sformatf("request held across a register-port reset and dropped %0d edges after it", held_edges);
      begin_pending_commit(8'h14, 32'h0000ef97, what);

      // Read while DROPPED moves
      start_drops();
      request_held_across_reset(1'b0, DROPPED, 32'(source.word()), held_edges, 1'b0, data, retry_cycle,
                                ack_cycle);
      check_moving_read(data, retry_cycle + 1, ack_cycle, $sformatf("%s, read of DROPPED", what));
      watch_read_data(data, $sformatf("%s, read of DROPPED", what));
      stop_drops($sformatf("%s, DROPPED after the read", what));
      check_read(STATUS, COMMIT_PENDING | ENGINE_BUSY | status_expected(), STATUS_BITS,
                 $sformatf("%s, STATUS after the read", what));

      // Write behind the commit
      request_held_across_reset(1'b1, 8'h14, 32'h0000ef97, held_edges, 1'b1, data, retry_cycle, ack_cycle);
      check_write_after_commit(8'h14, 32'h0000ef97, what);
      wait_idle(what, 4 * BLOCK_CYCLES);
    endtask

    // The read must return the count from the carry-out of the first take, which comes before the
    // raise. The write's raise carries other data, which would show if the port took it.
    task raised_again_case(int drop_edges);
      string what;
      logic [31:0] data;
      longint end_cycle;
      longint retry_cycle;
      longint ack_cycle;

      what = $sformatf("request raised again %0d edges after its take", drop_edges);
      begin_pending_commit(8'h15, 32'h00003c5a, what);

      // Read while DROPPED moves
      start_drops();
      request_raised_again(1'b0, DROPPED, 32'(source.word()), 32'(source.word()), drop_edges, 1'b0, data, end_cycle,
                           retry_cycle, ack_cycle);
      check_moving_read(data, end_cycle + 1, retry_cycle, $sformatf("%s, read of DROPPED", what));
      watch_read_data(data, $sformatf("%s, read of DROPPED", what));
      stop_drops($sformatf("%s, DROPPED after the read", what));

      // Write behind the commit
      request_raised_again(1'b1, 8'h15, 32'h00003c5a, 32'h0000a5c3, drop_edges, 1'b1, data, end_cycle, retry_cycle,
                           ack_cycle);
      check_write_after_commit(8'h15, 32'h00003c5a, what);
      wait_idle(what, 4 * BLOCK_CYCLES);
    endtask

    // Request raised again around its served edge
    // The processor raises an access 5 ns into a register-port reset, with reg_req low before it, so
    // the port takes it at edge 5, the first edge after the reset ends, and its served phase comes
    // back at edge 9 or 10 (the served edge). The processor is not reset and still waits for reg_ack.
    // It drops reg_req just after edge 4 + drop_after, keeps it low for low_edges edges and raises
    // the same access again with retry_data on reg_wdata. The raise must not be taken. reg_ack must
    // rise at the first edge from the served edge on that sees reg_req high, at most eight cycles
    // after the raise, and the access is carried out once with the inputs of the take.
    //
    // The wait for reg_ack gives up two access bounds after the raise, so that a port that never
    // answers fails its case and the later cases still run.
    task request_raised_around_service(bit write, logic [7:0] address, logic [31:0] data, logic [31:0] retry_data,
                                       int drop_after, int low_edges, string what, output logic [31:0] read_data,
                                       output longint end_cycle, output longint served_cycle);
      int drop_edge;
      int retry_edge;
      int served_edge;
      int early_edge;
      int late_edge;
      int ack_edge;
      bit acknowledged;
      longint retry_cycle;

      drop_edge = 4 + drop_after;
      retry_edge = drop_edge + low_edges;
      served_edge = 5 + TAKE_TO_ACK_EDGES;
      early_edge = first_high_edge(served_edge, drop_edge, retry_edge);
      late_edge = first_high_edge(served_edge + 1, drop_edge, retry_edge);
      served_cycle = -1;
      fork
        begin
          request_around_reset(write, address, data, retry_data, 6ns, 1ns, drop_edge, retry_edge, 4, 2 * ACCESS_BOUND,
                               what, ack_edge, end_cycle, retry_cycle);
          acknowledged = reg_ack === 1'b1;
          read_data = reg_rdata;
          end_access(write, address, data, what);
        end
        if (!write)
          hold_after_service(served_edge, retry_edge + 3 * ACCESS_BOUND, what, served_cycle);
      join

      if (!acknowledged)
        return;
      if (early_edge == late_edge && ack_edge != early_edge)
        fail($sformatf("%s: reg_ack rose at edge %0d, expected at edge %0d, the first edge with reg_req high from the served edge on",
                       what, ack_edge, early_edge));
      else if (ack_edge != early_edge && ack_edge != late_edge)
        fail($sformatf("%s: reg_ack rose at edge %0d, expected at edge %0d for a served edge %0d or at edge %0d for %0d",
                       what, ack_edge, early_edge, served_edge, late_edge, served_edge + 1));
      if (retry_cycle >= 0 && ack_edge - retry_edge > ACCESS_BOUND)
        fail($sformatf("%s: reg_ack rose at edge %0d, %0d cycles after the raise after edge %0d", what, ack_edge,
                       ack_edge - retry_edge, retry_edge));
      else if (retry_cycle < 0 && ack_edge - 4 > ACCESS_BOUND)
        fail($sformatf("%s: reg_ack rose at edge %0d, %0d cycles after the reset ended at edge 4", what, ack_edge,
                       ack_edge - 4));
    endtask

    // reg_req is low from edge drop_edge + 1 to edge retry_edge.
    function int first_high_edge(int from_edge, int drop_edge, int retry_edge);
      if (from_edge > drop_edge && from_edge <= retry_edge)
        return retry_edge + 1;
      return from_edge;
    endfunction

    // The access has been carried out by its served edge, so reg_rdata must keep one value from there
    // until ACCESS_BOUND edges after reg_ack rises, or up to last_edge without reg_ack. Edges count
    // as in request_around_reset, which starts at the same reg_clk edge.
    task hold_after_service(int served_edge, int last_edge, string what, output longint served_cycle);
      logic [31:0] served_data;
      int edge_number;
      int ack_edge;
      bit changed;

      @(posedge reg_clk);
      #1ps;
      edge_number = 0;
      ack_edge = -1;
      changed = 1'b0;
      do begin
        @(posedge reg_clk);
        #1ps;
        edge_number++;
        if (ack_edge < 0 && reg_ack === 1'b1)
          ack_edge = edge_number;
        if (edge_number == served_edge) begin
          served_data = reg_rdata;
          served_cycle = cycle;
        end else if (edge_number > served_edge && reg_rdata !== served_data && !changed) begin
          fail($sformatf("%s: reg_rdata changed from %h to %h at edge %0d, after the access was carried out, so it was carried out again",
                         what, served_data, reg_rdata, edge_number));
          changed = 1'b1;
        end
      end while (edge_number < last_edge && (ack_edge < 0 || edge_number < ack_edge + ACCESS_BOUND));
    endtask

    function string around_service_case(string access, int drop_after, int low_edges);
      return $sformatf("%s raised in a register-port reset and taken at edge 5, with reg_req low at edges %0d to %0d unless reg_ack rises first",
                       access, 5 + drop_after, 4 + drop_after + low_edges);
    endfunction

    // The read must return the count from its one carry-out, between the take and the served edge,
    // and DROPPED must move after that, or a second carry-out would not show in reg_rdata.
    task read_raised_around_service(int drop_after, int low_edges);
      string what;
      logic [31:0] data;
      longint end_cycle;
      longint served_cycle;

      what = around_service_case("read of DROPPED", drop_after, low_edges);
      request_raised_around_service(1'b0, DROPPED, 32'(source.word()), 32'(source.word()), drop_after, low_edges, what,
                                    data, end_cycle, served_cycle);
      check_moving_read(data, end_cycle + 1, served_cycle, what);
      if (drops.read_at(served_cycle) == drops.read_at(cycle))
        fail($sformatf("%s: DROPPED stayed at %h after the served edge, so a second carry-out was not tested", what,
                       drops.read_at(cycle)));
    endtask

    // The raise carries other data, which would land if the port took it.
    task write_raised_around_service(int drop_after, int low_edges);
      string what;
      logic [31:0] data;
      logic [31:0] ignored;
      longint end_cycle;
      longint served_cycle;

      what = around_service_case("write of entry 0x16", drop_after, low_edges);
      data = {16'd0, 16'(source.word())};
      if (data[15:0] == 16'(pending_set[1][6]))
        data = data ^ 32'h0000ffff;
      request_raised_around_service(1'b1, 8'h16, data, data ^ 32'h0000ffff, drop_after, low_edges, what, ignored,
                                    end_cycle, served_cycle);
      check_read(8'h16, data, '1, $sformatf("%s, entry after reg_ack", what));
    endtask

    // Register-port reset
    task test_reg_reset();
      realtime reset_offsets[5] = '{11ns, 23ns, 36ns, 48ns, 59ns};
      realtime reset_lengths[5] = '{25ns, 64ns, 21ns, 45ns, 70ns};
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

      // Reset in the hold
      register_write(8'h01, 32'h00001111);
      register_write(8'h02, 32'h00002222);
      register_write(8'h03, 32'h00003333);
      register_port_reset_in_hold(4, 42ns);
      register_port_reset_in_hold(1, REGISTER_PERIOD_NS);
      register_port_reset_in_hold(1, 200ns);
      register_port_reset_in_hold(2, 42ns);
      register_port_reset_in_hold(3, 75ns);
      register_port_reset_in_hold(6, REGISTER_PERIOD_NS);
      register_port_reset_in_hold(8, 130ns);
      register_port_reset_in_hold(12, 42ns);
      register_port_reset_in_hold(12, 200ns);

      // Reset just after a request
      for (realtime delay = 0.1ns; delay <= 37ns; delay += 1.5ns)
        register_port_reset_after_request(delay);

      wait_idle("traffic across register-port resets", 8 * BLOCK_CYCLES);
      if (completed.size() - blocks_before != 4)
        fail("a block was lost across the register-port reset");

      // Requests raised in the reset
      request_in_register_port_reset(1'b0, DROPPED, source.word(), 6, 5ns, 60ns, data);
      if (data !== {16'd0, drops.value()})
        fail($sformatf("read of DROPPED raised in a register-port reset returned %h, expected %h with the frame dropped in the reset",
                       data, drops.value()));
      request_in_register_port_reset(1'b1, STATUS, FRAMING_ERROR, 6, 5ns, 60ns, data);
      check_status("STATUS clear raised early in a register-port reset, with a frame dropped later in it");
      request_in_register_port_reset(1'b1, STATUS, FRAMING_ERROR, 4, 77ns, 78ns, data);
      check_status("STATUS clear raised late in a register-port reset, with a frame dropped after it");
      request_in_register_port_reset(1'b1, 8'h0c, 32'h00004c4c, 3, 57ns, -1ns, data);
      check_read(8'h0c, 32'h00004c4c, '1, "write raised in a register-port reset");
      request_in_register_port_reset(1'b0, 8'h0c, source.word(), 1, 12ns, -1ns, data);
      if (data !== 32'h00004c4c)
        fail($sformatf("read of entry 0x0c raised in a register-port reset of one cycle returned %h, expected 00004c4c",
                       data));

      // Reset after an access
      // Offsets run from half a reg_clk cycle to three cycles after reg_ack falls.
      foreach (reset_offsets[i])
        for (int accesses = 1; accesses <= 2; accesses++) begin
          status_clear_before_reset(accesses, reset_offsets[i], reset_lengths[i]);
          read_before_reset(accesses, reset_offsets[i], reset_lengths[i]);
        end
      commit();
      push_block(source.block(DATA_RANDOM));
      wait_started(blocks_started + 1, "block ahead of the commits");
      foreach (reset_offsets[i])
        for (int accesses = 1; accesses <= 2; accesses++)
          commit_before_reset(accesses, reset_offsets[i], reset_lengths[i]);
      wait_idle("blocks under commits and register-port resets", 4 * BLOCK_CYCLES);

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

      // Requests held across the reset
      for (int held_edges = 0; held_edges <= 6; held_edges++)
        held_request_case(held_edges);

      // Requests raised again before reg_ack
      for (int drop_edges = 1; drop_edges <= 2; drop_edges++)
        raised_again_case(drop_edges);

      // Requests raised again around the served edge
      start_drops();
      for (int drop_after = 1; drop_after <= 6; drop_after++)
        for (int low_edges = 1; low_edges <= 7; low_edges++)
          read_raised_around_service(drop_after, low_edges);
      stop_drops("DROPPED after the reads raised again around the served edge");
      for (int drop_after = 1; drop_after <= 6; drop_after++)
        for (int low_edges = 1; low_edges <= 7; low_edges++)
          write_raised_around_service(drop_after, low_edges);
      final_checks();
    endtask

    // Framing errors
    task expect_blocks(int blocks_before, int drops_before, int complete_count, int drop_count, string what);
      wait_idle(what, 6 * BLOCK_CYCLES);
      if (completed.size() - blocks_before != complete_count || blocks_dropped - drops_before != drop_count)
        fail($sformatf("%s: %0d blocks complete and %0d dropped, expected %0d and %0d", what,
                       completed.size() - blocks_before, blocks_dropped - drops_before, complete_count, drop_count));
      check_read(STATUS, FRAMING_ERROR, FRAMING_ERROR, what);
      check_read(DROPPED, 32'(drops.value()), '1, $sformatf("%s, dropped frames", what));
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

    // Dropped frames
    // The access is raised at once, between reg_clk edges, so that its place against clk is known.
    task access_now(input bit write, input logic [7:0] address, input logic [31:0] data,
                    output logic [31:0] read_data, output longint first_edge, output longint ack_cycle);
      realtime raised;
      int edges;

      drive_reg_addr = address;
      drive_reg_we = write;
      drive_reg_wdata = data;
      drive_reg_req = 1'b1;
      -> drive_update;
      read_active = !write;
      raised = $realtime;
      first_edge = cycle + 1;
      edges = 0;
      do begin
        @(negedge reg_clk);
        #2ps;
        edges++;
        if (edges > ACCESS_LIMIT)
          fail($sformatf("no acknowledge for the access to %h", address));
      end while (reg_ack !== 1'b1);
      read_data = reg_rdata;
      ack_cycle = cycle;
      if ($realtime - raised > (ACCESS_BOUND + 0.5) * REGISTER_PERIOD_NS + 0.1)
        fail($sformatf("the access to %h took %0.1f ns", address, $realtime - raised));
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

    task check_dropped(string what);
      check_read(DROPPED, 32'(drops.value()), '1, what);
    endtask

    // A read of DROPPED returns the count at one of the edges between its request and its acknowledge.
    task check_dropped_read(logic [31:0] data, longint first_edge, longint last_edge, string what);
      bit found;

      found = 1'b0;
      for (longint clk_edge = first_edge; clk_edge <= last_edge; clk_edge++)
        if (data === {16'd0, drops.read_at(clk_edge)})
          found = 1'b1;
      if (!found)
        fail($sformatf("%s: DROPPED reads %h, not the count at any edge from %0d (%h) to %0d (%h)", what, data,
                       first_edge, drops.read_at(first_edge), last_edge, drops.read_at(last_edge)));
    endtask

    task read_dropped_moving(string what);
      logic [31:0] data;
      register_read(DROPPED, data);
      check_dropped_read(data, last_request_cycle + 1, last_ack_cycle, what);
    endtask

    task expect_dropped_row(int drops_before, int blocks_before, int added, int complete_count, string row);
      wait_idle(row, 6 * BLOCK_CYCLES);
      if (drops.total - drops_before != added)
        fail($sformatf("%s: the model dropped %0d frames, the framing table adds %0d to DROPPED", row,
                       drops.total - drops_before, added));
      if (completed.size() - blocks_before != complete_count)
        fail($sformatf("%s: %0d blocks complete, expected %0d", row, completed.size() - blocks_before,
                       complete_count));
      check_dropped(row);
    endtask

    // A frame of one beat is dropped against one access. The access is raised offset clk edges after
    // the edge that takes the beat, or before it for a negative offset.
    task drop_against_access(int offset, bit write, logic [7:0] address, logic [31:0] data,
                             output logic [31:0] read_data, output longint first_edge, output longint ack_cycle);
      hold_count = 0;
      push_beats(source.block(DATA_RANDOM), 0, 0, 1'b1);
      wait_cycles(2);
      @(posedge clk);
      #1ns;
      fork
        begin
          repeat ((offset > 0) ? offset : 0) begin
            @(posedge clk);
            #1ns;
          end
          access_now(write, address, data, read_data, first_edge, ack_cycle);
        end
        begin
          repeat ((offset < 0) ? -offset : 0) begin
            @(posedge clk);
            #1ns;
          end
          hold_count = -1;
        end
      join
      wait_idle("drop against an access", 4 * BLOCK_CYCLES);
      if (first_edge - (drops.last_edge() - DROP_COUNT_EDGES) != offset)
        fail($sformatf("the beat for an access %0d edges after it was not taken at the planned edge", offset));
    endtask

    // A read carried out at the edge that counts a drop returns the count without it, and a STATUS
    // clear carried out at the edge that sets framing_error loses to the new error. A read and a write
    // raised at the same point pass the same synchronizer and access, so at every offset the read must
    // return the old count exactly where the clear leaves the flag set. The sweep has to cross the
    // drop, so that one of its offsets meets it at the counting edge.
    task sweep_drops_against_access();
      bit read_old[int];
      bit flag_kept[int];
      logic [31:0] data;
      logic [15:0] old_count;
      longint first_edge;
      longint ack_cycle;
      int crossing;

      for (int offset = DROP_SWEEP_FIRST; offset <= DROP_SWEEP_LAST; offset++) begin
        // Read
        old_count = drops.value();
        drop_against_access(offset, 1'b0, DROPPED, source.word(), data, first_edge, ack_cycle);
        check_dropped_read(data, first_edge, ack_cycle, $sformatf("read %0d edges after a drop", offset));
        if (data !== {16'd0, old_count} && data !== {16'd0, old_count + 16'd1})
          fail($sformatf("read %0d edges after a drop returned %h, neither the old %h nor the new count", offset,
                         data, old_count));
        read_old[offset] = data === {16'd0, old_count};

        // STATUS clear
        register_write(STATUS, FRAMING_ERROR);
        drop_against_access(offset, 1'b1, STATUS, FRAMING_ERROR, data, first_edge, ack_cycle);
        register_read(STATUS, data);
        flag_kept[offset] = data[1];
        framing_error_expected = data[1];
        check_dropped($sformatf("count after a STATUS clear %0d edges after a drop", offset));

        // Write to DROPPED
        drop_against_access(offset, 1'b1, DROPPED, source.word(), data, first_edge, ack_cycle);
        check_dropped($sformatf("count after a write to DROPPED %0d edges after a drop", offset));
      end

      crossing = DROP_SWEEP_FIRST - 1;
      for (int offset = DROP_SWEEP_FIRST; offset <= DROP_SWEEP_LAST; offset++) begin
        if (read_old[offset] != flag_kept[offset])
          fail($sformatf("access %0d edges after a drop: the read returned the %s count, but the STATUS clear %s",
                         offset, read_old[offset] ? "old" : "new", flag_kept[offset] ? "lost to the new error" :
                         "cleared the new error"));
        if (read_old[offset]) begin
          if (crossing != offset - 1)
            fail($sformatf("a read %0d edges after a drop returned the old count after an earlier one had the new",
                           offset));
          crossing = offset;
        end
      end
      if (crossing < DROP_SWEEP_FIRST || crossing >= DROP_SWEEP_LAST)
        fail($sformatf("reads from %0d to %0d edges after a drop did not cross it", DROP_SWEEP_FIRST,
                       DROP_SWEEP_LAST));
      else
        $display("reads return the old count up to %0d edges after a drop, and the new from %0d", crossing,
                 crossing + 1);
    endtask

    // Carried-out edge
    // An access carried out at the edge that counts a drop, sets framing_error or raises BLOCKS sees
    // the old value, and its STATUS clear loses to the new error (the interface, sections Registers,
    // Dropped frames and Where requests meet). The tasks below place that event one edge before,
    // at and one edge after the carried-out edge, beside the sweep's windows.
    //
    // plan_request waits for a falling reg_clk edge whose next rising edge, which takes a request
    // raised now, lies at least EDGE_CLEARANCE_NS from every clk edge, and gives the number of clk
    // edges up to it.
    task plan_request(output longint take_cycle);
      realtime take_time;
      realtime next_edge;
      bit clear;

      do begin
        @(negedge reg_clk);
        #2ps;
        take_time = reg_clk_edge_time + REGISTER_PERIOD_NS;
        take_cycle = cycle;
        next_edge = clk_edge_time + clock_period_ns;
        while (next_edge <= take_time) begin
          take_cycle++;
          next_edge += clock_period_ns;
        end
        clear = take_time - (next_edge - clock_period_ns) >= EDGE_CLEARANCE_NS &&
                next_edge - take_time >= EDGE_CLEARANCE_NS;
      end while (!clear);
    endtask

    // The access is raised where its carried-out edge is known, and the held frame beat, or with
    // factor set the held fac_tlast beat, is released so that it transfers transfer_offset clk
    // edges from that edge.
    task access_against_transfer(bit write, logic [7:0] address, logic [31:0] data, bit factor, int transfer_offset,
                                 output logic [31:0] read_data, output longint carry_edge);
      longint take_cycle;
      longint release_cycle;
      longint first_edge;
      longint ack_cycle;

      plan_request(take_cycle);
      carry_edge = take_cycle + CARRY_EDGES;
      release_cycle = carry_edge + transfer_offset - 1;
      if (cycle >= release_cycle)
        fail($sformatf("a transfer at clk edge %0d was planned after it could be released", release_cycle + 1));
      fork
        access_now(write, address, data, read_data, first_edge, ack_cycle);
        begin
          @(posedge reg_clk);
          #1ps;
          if (cycle != take_cycle)
            fail($sformatf("the request was taken after clk edge %0d, planned after %0d", cycle, take_cycle));
        end
        begin
          // Released after a rising clk edge, the beat is offered at the falling edge and transfers at the next.
          while (cycle < release_cycle) begin
            @(posedge clk);
            #1ns;
          end
          if (factor)
            fac_ready_percent = 100;
          else
            hold_count = -1;
        end
      join
    endtask

    // A one-beat frame is dropped offset clk edges from the edge that carries out a read of DROPPED.
    task read_dropped_at_edge(int offset);
      logic [31:0] data;
      logic [15:0] expected;
      longint carry_edge;

      hold_count = 0;
      push_beats(source.block(DATA_RANDOM), 0, 0, 1'b1);
      expected = drops.value() + ((offset < 0) ? 16'd1 : 16'd0);
      access_against_transfer(1'b0, DROPPED, source.word(), 1'b0, offset - DROP_COUNT_EDGES, data, carry_edge);
      wait_idle("drop against a read of DROPPED", 4 * BLOCK_CYCLES);
      if (drops.last_edge() != carry_edge + offset)
        fail($sformatf("a drop planned at clk edge %0d was counted at %0d", carry_edge + offset, drops.last_edge()));
      else if (data !== {16'd0, expected})
        fail($sformatf("DROPPED read carried out at clk edge %0d, with a drop counted at edge %0d, returned %h, expected %h",
                       carry_edge, carry_edge + offset, data, expected));
    endtask

    // A one-beat frame sets framing_error offset clk edges from the edge that carries out a STATUS clear.
    task clear_status_at_edge(int offset);
      logic [31:0] data;
      longint carry_edge;
      bit expected;

      register_write(STATUS, FRAMING_ERROR);
      hold_count = 0;
      push_beats(source.block(DATA_RANDOM), 0, 0, 1'b1);
      access_against_transfer(1'b1, STATUS, FRAMING_ERROR, 1'b0, offset - DROP_COUNT_EDGES, data, carry_edge);
      wait_idle("drop against a STATUS clear", 4 * BLOCK_CYCLES);
      register_read(STATUS, data);
      expected = offset >= 0;
      framing_error_expected = expected;
      if (drops.last_edge() != carry_edge + offset)
        fail($sformatf("a drop planned at clk edge %0d was counted at %0d", carry_edge + offset, drops.last_edge()));
      else if (data[1] !== expected)
        fail($sformatf("STATUS clear carried out at clk edge %0d, with a framing error at edge %0d, left framing_error %b, expected %b",
                       carry_edge, carry_edge + offset, data[1], expected));
    endtask

    // Holds the last factor beat of a new block, with fac_tlast, until fac_ready_percent is raised.
    // The bench counts a beat at the falling edge before its transfer, so once the beat before the
    // last has been counted, the ready drawn at the next falling edge is the first to meet the last.
    task hold_last_factor();
      fac_ready_percent = 100;
      push_block(source.block(DATA_RANDOM));
      while (factor_queue.size() == 0 || factor_index != ENTRIES - 1) begin
        @(negedge clk);
        #2ps;
      end
      fac_ready_percent = 0;
      wait_cycles(8);
      #2ps;
      if (fac_tvalid !== 1'b1 || fac_tlast !== 1'b1)
        fail($sformatf("the held last factor beat is not offered: fac_tvalid %b fac_tlast %b", fac_tvalid, fac_tlast));
    endtask

    // BLOCKS goes up offset clk edges from the edge that carries out a read of it.
    task read_blocks_at_edge(int offset);
      logic [31:0] data;
      logic [31:0] expected;
      longint carry_edge;

      hold_last_factor();
      expected = 32'(blocks_finished) + ((offset < 0) ? 32'd1 : 32'd0);
      access_against_transfer(1'b0, BLOCKS, source.word(), 1'b1, offset - 1, data, carry_edge);
      wait_idle("fac_tlast against a read of BLOCKS", 4 * BLOCK_CYCLES);
      if (last_factor_edge + 1 != carry_edge + offset)
        fail($sformatf("BLOCKS was planned to go up at clk edge %0d, but fac_tlast transferred at %0d",
                       carry_edge + offset, last_factor_edge));
      else if (data !== expected)
        fail($sformatf("BLOCKS read carried out at clk edge %0d, with the count going up at edge %0d, returned %h, expected %h",
                       carry_edge, carry_edge + offset, data, expected));
    endtask

    // Reads held while the count moves
    // The processor holds reg_req for many reg_clk cycles after reg_ack while the register read goes
    // up, and the handshake monitor checks reg_rdata at every reg_clk edge until reg_ack falls (the
    // interface, section Handshake, step 3).
    task read_dropped_held();
      block_reference block;
      logic [31:0] data;

      block = source.block(DATA_RANDOM);
      for (int n = 0; n < 60; n++)
        push_beats(block, n, n, 1'b1);
      hold = 12;
      register_read(DROPPED, data);
      hold = 0;
      check_dropped_read(data, last_request_cycle + 1, last_ack_cycle, "DROPPED read held while frames are dropped");
      if (drops.read_at(ack_rise_cycle + 1) == drops.read_at(ack_fall_cycle + 1))
        fail($sformatf("DROPPED stayed at %h while reg_ack was high, so the held read was not tested",
                       drops.read_at(ack_rise_cycle + 1)));
      wait_idle("frames dropped under a held read", 4 * BLOCK_CYCLES);
    endtask

    task read_blocks_held();
      logic [31:0] data;
      logic [31:0] expected;

      hold_last_factor();
      expected = 32'(blocks_finished);
      hold = 10;
      fork
        register_read(BLOCKS, data);
        begin
          @(posedge reg_ack);
          #1ns;
          fac_ready_percent = 100;
        end
      join
      hold = 0;
      wait_idle("fac_tlast under a held read of BLOCKS", 4 * BLOCK_CYCLES);
      if (data !== expected)
        fail($sformatf("BLOCKS read before the held fac_tlast returned %h, expected %h", data, expected));
      if (last_factor_edge + 1 <= ack_rise_cycle || last_factor_edge + 1 > ack_fall_cycle)
        fail($sformatf("BLOCKS went up at clk edge %0d, outside the acknowledge from %0d to %0d, so the held read was not tested",
                       last_factor_edge + 1, ack_rise_cycle, ack_fall_cycle));
    endtask

    task test_dropped();
      block_reference block;
      logic [31:0] writes[3];
      logic [31:0] data;
      longint first_edge;
      longint ack_cycle;
      int drops_before;
      int blocks_before;
      int lost;

      setup();
      check_dropped("DROPPED after the core reset");

      // Framing table
      drops_before = drops.total;
      blocks_before = completed.size();
      push_block(source.block(DATA_RANDOM));
      expect_dropped_row(drops_before, blocks_before, 0, 1, "complete block");

      lost = source.below(BEATS - 1);
      drops_before = drops.total;
      blocks_before = completed.size();
      block = source.block(DATA_RANDOM);
      push_beats(block, 0, lost - 1, 1'b0);
      push_beats(block, lost + 1, BEATS - 1, 1'b1);
      push_block(source.block(DATA_RANDOM));
      expect_dropped_row(drops_before, blocks_before, 1, 1, $sformatf("beat %0d lost", lost));

      drops_before = drops.total;
      blocks_before = completed.size();
      push_beats(source.block(DATA_RANDOM), 0, BEATS - 2, 1'b0);
      push_block(source.block(DATA_RANDOM));
      expect_dropped_row(drops_before, blocks_before, 1, 1, "beat 255 lost");

      drops_before = drops.total;
      blocks_before = completed.size();
      push_beats(source.block(DATA_RANDOM), 0, BEATS - 1, 1'b0);
      push_block(source.block(DATA_RANDOM));
      push_block(source.block(DATA_RANDOM));
      expect_dropped_row(drops_before, blocks_before, 3, 1, "pix_tlast flag missing");

      // Writes
      writes = '{32'h0000_0000, 32'hffff_ffff, source.word()};
      foreach (writes[i]) begin
        register_write(DROPPED, writes[i]);
        check_dropped($sformatf("DROPPED after a write of %h", writes[i]));
      end
      register_write(STATUS, FRAMING_ERROR);
      check_status("framing error cleared");
      check_dropped("DROPPED after framing_error is cleared");

      // Addresses above DROPPED
      for (int address = 8'h45; address <= 8'hff; address++)
        check_read(8'(address), 0, '1, "address above DROPPED");

      sweep_drops_against_access();

      // Exact edges
      for (int offset = -1; offset <= 1; offset++) begin
        read_dropped_at_edge(offset);
        clear_status_at_edge(offset);
        read_blocks_at_edge(offset);
      end

      // Reads held while the count moves
      read_dropped_held();
      read_blocks_held();

      // Register-port reset between accesses
      @(posedge reg_clk);
      #1ns;
      drive_reg_rst_n = 1'b0;
      -> drive_update;
      repeat (4) @(posedge reg_clk);
      #1ns;
      drive_reg_rst_n = 1'b1;
      -> drive_update;
      repeat (2) @(posedge reg_clk);
      check_dropped("DROPPED read in the first cycle after the register-port reset");

      // Register-port reset during a read of DROPPED, with the request held through it
      // The port ignores a request still held at the end of the reset, so the processor, which was
      // not reset, drops it and raises it again.
      @(negedge reg_clk);
      #2ps;
      drive_reg_addr = DROPPED;
      drive_reg_we = 1'b0;
      drive_reg_req = 1'b1;
      -> drive_update;
      read_active = 1'b1;
      repeat (2) @(negedge reg_clk);
      @(posedge reg_clk);
      #1ns;
      drive_reg_rst_n = 1'b0;
      -> drive_update;
      repeat (5) @(posedge reg_clk);
      #1ns;
      drive_reg_rst_n = 1'b1;
      -> drive_update;
      repeat (ACCESS_BOUND + 2) begin
        @(negedge reg_clk);
        #2ps;
        if (reg_ack !== 1'b0)
          fail("reg_ack rose for the read of DROPPED held across the register-port reset");
      end
      drive_reg_req = 1'b0;
      -> drive_update;
      read_active = 1'b0;
      check_dropped("read of DROPPED raised again after the register-port reset");
      check_status("status after the register-port resets");

      // Core reset at beat 100
      // The rest of the cut block is held until DROPPED has been read in the first clk cycle after the
      // reset, so that the read meets the cleared count alone.
      if (drops.value() == 0)
        fail("no frames dropped before the core reset");
      check_dropped("DROPPED before the core reset");
      blocks_before = completed.size();
      hold_count = 100;
      push_block(source.block(DATA_RANDOM));
      push_block(source.block(DATA_RANDOM));
      while (framer.count != 100 || presented)
        @(negedge clk);
      @(posedge clk);
      #1ns;
      drive_rst_n = 1'b0;
      -> drive_update;
      core_reset_model();
      hold_count = 0;
      repeat (10) @(posedge clk);
      #1ns;
      release_core_reset();
      repeat (2) @(posedge clk);
      #1ns;
      access_now(1'b0, DROPPED, source.word(), data, first_edge, ack_cycle);
      if (data !== 32'h0)
        fail($sformatf("DROPPED read in the first cycle after the core reset returned %h, expected 0", data));
      check_dropped("DROPPED while the rest of the cut block is held");
      hold_count = -1;
      expect_dropped_row(0, blocks_before, 1, 1, "core reset at beat 100");
      final_checks();
    endtask

    // Frames of one beat, each dropped by its pix_tlast on beat 0, with DROPPED read all along
    task stream_drops(int count);
      block_reference block;

      block = source.block(DATA_RANDOM);
      for (int n = 0; n < count; n++)
        push_beats(block, n % BEATS, n % BEATS, 1'b1);
      while (beat_queue.size() != 0 || presented)
        read_dropped_moving("DROPPED read while frames are dropped");
      wait_idle("single-beat frames", 4 * BLOCK_CYCLES);
      wait_cycles(DROP_COUNT_EDGES + 2);
    endtask

    task check_dropped_value(logic [15:0] value, string what);
      if (drops.value() != value)
        fail($sformatf("%s: the model counts %h dropped frames, expected %h", what, drops.value(), value));
      check_read(DROPPED, {16'd0, value}, '1, what);
    endtask

    task test_dropped_wrap();
      check_dropped_value(16'h0000, "DROPPED after the core reset");
      stream_drops(WRAP_HALF);
      check_dropped_value(16'h7fff, "DROPPED after 0x7fff drops");
      stream_drops(1);
      check_dropped_value(16'h8000, "DROPPED after 0x8000 drops");
      stream_drops(WRAP_HALF);
      check_dropped_value(16'hffff, "DROPPED after 0xffff drops");
      stream_drops(1);
      check_dropped_value(16'h0000, "DROPPED after 65,536 drops");
      stream_drops(1);
      check_dropped_value(16'h0001, "DROPPED after 65,537 drops");

      push_block(source.block(DATA_RANDOM));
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
    drops = new();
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
        watchdog_blocks = 40;
        tests.test_registers();
      end
      "core_reset": begin
        watchdog_blocks = 40;
        tests.test_core_reset();
      end
      "reg_reset": begin
        watchdog_blocks = 56;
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
      "dropped": begin
        watchdog_blocks = 40;
        tests.test_dropped();
      end
      "dropped_wrap": begin
        watchdog_blocks = 48;
        tests.test_dropped_wrap();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    tests.finish_run();
  end

endmodule
