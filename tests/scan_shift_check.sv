// Scan shift: random patterns through every chain, with captures between them
module scan_shift_check #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  int                window_changes,
  input  int                window_violations
);

  localparam real PERIOD_NS = 40.0;
  localparam int FLUSH_CYCLES = 16;

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = !clk;

  // Chain lengths from the netlist, as plusargs
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;
  int cycles;
  bit pattern [CHAINS][$];
  int errors = 0;

  // Scan enable timing, as on the tester
  real scan_en_at_ns = 10.0;
  int scan_en_moves = 0;

  // Waits for a rising edge of clk and sets the level of scan_en for the next
  // one, scan_en_at_ns after this edge. The change runs in a process of its
  // own, so that a late time from the plusarg does not shift the checks.
  task automatic next_scan_en(logic level);
    @(posedge clk);
    if (level !== scan_en) begin
      scan_en_moves++;
      fork
        #(scan_en_at_ns * 1ns) scan_en = level;
      join_none
    end
  endtask

  // One rising edge with scan_en low
  task automatic capture();
    next_scan_en(1'b1);
    @(negedge clk);
  endtask

  // After edges rising edges of a load, scan_out carries the bit shifted in
  // length edges before. Until then it shows what the last capture left in
  // the chain, which the check does not know, since even from an unknown
  // start some flops capture known values.
  task automatic check_output(int chain, int edges);
    logic expected;
    if (edges < length[chain])
      return;
    expected = pattern[chain][edges - length[chain]] ^ invert[chain][0];
    if (scan_out[chain] !== expected) begin
      errors++;
      if (errors <= 10)
        $display("%t: chain %0d after %0d edges: scan_out %b, expected %b", $realtime, chain, edges,
                 scan_out[chain], expected);
    end
  endtask

  // A new random pattern through every chain, twice the longest chain, so
  // that every chain fills and empties
  task automatic load(bit capture_next);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].delete();
      for (int bit_index = 0; bit_index < cycles; bit_index++)
        pattern[chain].push_back(1'($urandom));
      scan_in[chain] = pattern[chain][0];
    end

    for (int edges = 1; edges <= cycles; edges++) begin
      next_scan_en(!(capture_next && edges == cycles));
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_output(chain, edges);
        if (edges < cycles)
          scan_in[chain] = pattern[chain][edges];
      end
    end
  endtask

  initial begin
    string lengths;

    $timeformat(-9, 1, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain]) || length[chain] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      lengths = {lengths, $sformatf(" %0d", length[chain])};
    end
    cycles = 2 * longest + FLUSH_CYCLES;

    void'($value$plusargs("scan_en_at_ns=%f", scan_en_at_ns));
    if (scan_en_at_ns < 0.0 || scan_en_at_ns >= PERIOD_NS)
      $fatal(1, "SCAN FAIL: scan_en_at_ns=%.1f lies outside the clock period", scan_en_at_ns);

    // Capture from the start, shift, capture, shift again
    scan_en = 1'b0;
    capture();
    load(1'b1);
    capture();
    load(1'b0);

    if (window_changes != scan_en_moves)
      $error("SCAN FAIL: %0d changes of scan_en driven, %0d seen at the port", scan_en_moves, window_changes);
    if (window_violations > 0)
      $error("SCAN FAIL: %0d changes of scan_en outside the tester's window", window_violations);
    if (errors > 0)
      $error("SCAN FAIL: %0d mismatches", errors);
    if (errors == 0 && window_violations == 0 && window_changes == scan_en_moves)
      $display("SCAN PASS: chains of%s flops, %0d shift cycles", lengths, 2 * cycles);
    $finish;
  end

endmodule

// Changes of scan_en against the tester's window after the rising edge of clk
module scan_enable_window #(
  parameter real EARLIEST_NS = 5.0,
  parameter real LATEST_NS = 20.0
) (
  input  logic clk,
  input  logic scan_en,
  output int   changes,
  output int   violations
);

  // Times are kept in whole picoseconds, so that a change right on a bound
  // compares exactly.
  longint last_rise_ps;
  bit clocked = 1'b0;

  initial begin
    changes = 0;
    violations = 0;
  end

  always @(posedge clk) begin
    last_rise_ps = longint'($realtime * 1000.0);
    clocked = 1'b1;
  end

  // A change before the first rising edge only sets the starting level. A
  // change at the same instant as an edge fails whichever is seen first.
  always @(scan_en)
    if (clocked) begin
      longint delay_ps;
      delay_ps = longint'($realtime * 1000.0) - last_rise_ps;
      changes++;
      if (delay_ps < EARLIEST_NS * 1000.0 || delay_ps > LATEST_NS * 1000.0) begin
        violations++;
        $error("SCAN WINDOW: scan_en changed to %b at %t, %.3f ns after the rising edge of clk, outside %.1f to %.1f ns",
               scan_en, $realtime, delay_ps / 1000.0, EARLIEST_NS, LATEST_NS);
      end
    end

endmodule
