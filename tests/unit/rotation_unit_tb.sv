// Rotation unit against the reference model, with inputs that drive the gain correction into saturation
module rotation_unit_tb;
  import sunflower_model::*;

  localparam int TAG_WIDTH = 12;
  localparam int STAGES = 11;
  localparam int MICRO_STAGES = 8;
  localparam int RANDOM_OPERATIONS = 600;
  localparam entry_t MAXIMUM = 24'sh7fffff;
  localparam entry_t MINIMUM = 24'sh800000;

  typedef struct {
    entry_t x;
    entry_t y;
    bit vectoring;
    bit live;
    directions_t directions;
    entry_t expected_x;
    entry_t expected_y;
  } operation_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic operand_enable = 1'b0;
  logic operand_valid = 1'b0;
  logic operand_vectoring = 1'b0;
  logic operand_live = 1'b0;
  logic [TAG_WIDTH-1:0] operand_tag = '0;
  logic signed [23:0] operand_x = '0;
  logic signed [23:0] operand_y = '0;
  logic [15:0] direction_ahead = '0;
  logic [15:0] direction_live = '0;
  logic [15:0] direction_out;
  logic [7:0] vectoring_stage;
  logic [10:0] stage_valid;
  logic [TAG_WIDTH-1:0] stage_tag [11];
  logic signed [23:0] result_x;
  logic signed [23:0] result_y;

  rotation_unit dut (
    .clk               (clk),
    .tree_clk          (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .operand_enable    (operand_enable),
    .operand_valid     (operand_valid),
    .operand_vectoring (operand_vectoring),
    .operand_live      (operand_live),
    .operand_tag       (operand_tag),
    .operand_x         (operand_x),
    .operand_y         (operand_y),
    .direction_ahead   (direction_ahead),
    .direction_live    (direction_live),
    .direction_out     (direction_out),
    .vectoring_stage   (vectoring_stage),
    .stage_valid       (stage_valid),
    .stage_tag         (stage_tag),
    .result_x          (result_x),
    .result_y          (result_y)
  );

  operation_t operations[$];
  int started[longint];
  longint cycle = 0;
  int errors = 0;
  int checked = 0;
  int saturated[string];
  logic [31:0] random_state = 32'h1234abcd;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL rotation unit: %s (cycle %0d)", message, cycle);
    if (errors >= 10) begin
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic void add(entry_t x, entry_t y, bit vectoring_mode, bit live, directions_t directions);
    operation_t operation;
    directions_t found;
    operation.x = x;
    operation.y = y;
    operation.vectoring = vectoring_mode;
    operation.live = live && !vectoring_mode;
    operation.directions = directions;
    if (vectoring_mode) begin
      vectoring(x, y, operation.expected_x, found);
      operation.directions = found;
      operation.expected_y = '0;
    end else begin
      rotation(x, y, directions, operation.expected_x, operation.expected_y);
    end
    operations.push_back(operation);
  endfunction

  function automatic entry_t random_entry();
    case (random_word() % 6)
      0: return MAXIMUM;
      1: return MINIMUM;
      2: return MAXIMUM - entry_t'(random_word() % 64);
      3: return MINIMUM + entry_t'(random_word() % 64);
      4: return entry_t'($signed(random_word()) >>> 20);
      default: return entry_t'(random_word());
    endcase
  endfunction

  // Operation started in a cycle, or -1
  function automatic int started_in(longint when);
    if (started.exists(when))
      return started[when];
    return -1;
  endfunction

  // Pair p of a prefetched word is sampled p cycles after the operand stage, and a live pair
  // s during micro stage s.
  function automatic logic [15:0] ahead_word(longint now);
    logic [15:0] word;
    int index;
    word = 16'(random_word());
    for (int p = 0; p < MICRO_STAGES; p++) begin
      index = started_in(now - p);
      if (index >= 0 && !operations[index].vectoring && !operations[index].live)
        word[2 * p +: 2] = operations[index].directions[2 * p +: 2];
    end
    return word;
  endfunction

  function automatic logic [15:0] live_word(longint now);
    logic [15:0] word;
    int index;
    word = 16'(random_word());
    for (int s = 0; s < MICRO_STAGES; s++) begin
      index = started_in(now - 1 - s);
      if (index >= 0 && operations[index].live)
        word[2 * s +: 2] = operations[index].directions[2 * s +: 2];
    end
    return word;
  endfunction

  function automatic void count_saturation(string name, entry_t value);
    if (value == MAXIMUM)
      saturated[{name, " high"}] = 1;
    if (value == MINIMUM)
      saturated[{name, " low"}] = 1;
  endfunction

  function automatic void check_outputs(longint now);
    int index;
    operation_t operation;

    for (int s = 0; s < MICRO_STAGES; s++) begin
      index = started_in(now - 1 - s);
      if (vectoring_stage[s] !== (index >= 0 && operations[index].vectoring))
        fail($sformatf("vectoring_stage[%0d] is %b", s, vectoring_stage[s]));
      if (index >= 0 && operations[index].vectoring &&
          direction_out[2 * s +: 2] !== operations[index].directions[2 * s +: 2])
        fail($sformatf("operation %0d: pair %0d is %b, expected %b", index, s, direction_out[2 * s +: 2],
                       operations[index].directions[2 * s +: 2]));
    end
    for (int n = 0; n < STAGES; n++)
      if (stage_valid[n] !== (started_in(now - 1 - n) >= 0))
        fail($sformatf("stage_valid[%0d] is %b", n, stage_valid[n]));

    index = started_in(now - STAGES);
    if (index < 0)
      return;
    operation = operations[index];
    checked++;
    if (stage_tag[STAGES - 1] !== TAG_WIDTH'(index))
      fail($sformatf("operation %0d comes out with tag %0d", index, stage_tag[STAGES - 1]));
    if (result_x !== operation.expected_x || (!operation.vectoring && result_y !== operation.expected_y))
      fail($sformatf("operation %0d %s (%0d, %0d) directions %h: got (%0d, %0d), expected (%0d, %0d)", index,
                     operation.vectoring ? "vectoring" : "rotation", operation.x, operation.y, operation.directions,
                     result_x, result_y, operation.expected_x, operation.expected_y));
    if (operation.vectoring) begin
      count_saturation("vectoring x", result_x);
    end else begin
      count_saturation("rotation x", result_x);
      count_saturation("rotation y", result_y);
    end
  endfunction

  initial begin
    forever begin
      #5;
      clk = ~clk;
    end
  end

  initial begin
    longint now;
    int next;
    int gap;

    // Saturating corners in both modes
    add(MAXIMUM, MAXIMUM, 1'b1, 1'b0, '0);
    add(MAXIMUM, MINIMUM, 1'b1, 1'b0, '0);
    add(24'sd0, MINIMUM, 1'b1, 1'b0, '0);
    add(24'sd0, MAXIMUM, 1'b1, 1'b0, '0);
    add(MINIMUM, MINIMUM, 1'b1, 1'b0, '0);
    add(MINIMUM, 24'sd0, 1'b1, 1'b0, '0);
    add(MAXIMUM, MAXIMUM, 1'b0, 1'b0, 16'h0000);
    add(MAXIMUM, MINIMUM, 1'b0, 1'b1, 16'h0000);
    add(MINIMUM, MAXIMUM, 1'b0, 1'b0, 16'hffff);
    add(MINIMUM, MINIMUM, 1'b0, 1'b1, 16'h0000);
    add(MAXIMUM, MAXIMUM, 1'b0, 1'b0, 16'hffff);
    add(MINIMUM, MINIMUM, 1'b0, 1'b1, 16'hffff);
    add(MAXIMUM, MAXIMUM, 1'b0, 1'b0, 16'h5555);
    add(MINIMUM, MAXIMUM, 1'b0, 1'b1, 16'haaaa);

    // Across the saturation thresholds, x16 of 13,814,000 and -13,814,002
    for (int step = 0; step < 60; step++) begin
      add(24'sd0, MAXIMUM - entry_t'(step), 1'b1, 1'b0, '0);
      add(MINIMUM + entry_t'(step), 24'sd0, 1'b0, step % 2, 16'hcf2e);
    end

    for (int i = 0; i < RANDOM_OPERATIONS; i++)
      add(random_entry(), random_entry(), random_word() % 2, random_word() % 2, 16'(random_word()));

    // Reset, then one operation per cycle with random gaps
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    now = 0;
    next = 0;
    gap = 0;
    forever begin
      @(negedge clk);
      now = cycle;
      if (next < operations.size() && gap == 0) begin
        started[now] = next;
        operand_valid = 1'b1;
        operand_enable = 1'b1;
        operand_vectoring = operations[next].vectoring;
        operand_live = operations[next].live;
        operand_tag = TAG_WIDTH'(next);
        operand_x = operations[next].x;
        operand_y = operations[next].y;
        next++;
        gap = (random_word() % 4 == 0) ? int'(random_word() % 3) : 0;
      end else begin
        if (gap > 0)
          gap--;
        operand_valid = 1'b0;
        operand_enable = random_word() % 2;
        operand_vectoring = random_word() % 2;
        operand_live = random_word() % 2;
        operand_tag = TAG_WIDTH'(random_word());
        operand_x = entry_t'(random_word());
        operand_y = entry_t'(random_word());
      end
      direction_ahead = ahead_word(now);
      direction_live = live_word(now);
      #1;
      check_outputs(now);
      if (next == operations.size() && started_in(now - STAGES) == operations.size() - 1)
        break;
    end

    if (checked != operations.size())
      fail($sformatf("%0d of %0d operations came out", checked, operations.size()));
    foreach (saturated[name])
      $display("saturated: %s", name);
    if (saturated.num() != 5)
      fail($sformatf("only %0d of the 5 saturation cases reached", saturated.num()));
    $display("%0d operations checked", checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("%0d mismatches", errors);
    $finish;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #1ms;
    fail("watchdog");
    $finish;
  end

endmodule
