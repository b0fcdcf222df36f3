// Scan shift: a random pattern into every chain, each leaving after exactly its chain's length
module scan_shift_check #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 40.0;
  localparam int FLUSH_CYCLES = 16;

  initial clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = !clk;

  // Chain lengths from the netlist, as plusargs
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;
  bit pattern [CHAINS][$];
  int errors = 0;

  // After edges rising edges, scan_out carries the bit shifted in length
  // edges before, and is unknown until then.
  task automatic check_output(int chain, int edges);
    logic expected;
    expected = edges < length[chain] ? 1'bx : pattern[chain][edges - length[chain]] ^ invert[chain][0];
    if (scan_out[chain] !== expected) begin
      errors++;
      if (errors <= 10)
        $display("%t: chain %0d after %0d edges: scan_out %b, expected %b", $realtime, chain, edges,
                 scan_out[chain], expected);
    end
  endtask

  initial begin
    int cycles;
    string lengths;

    $timeformat(-9, 1, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), invert[chain]) || length[chain] < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      lengths = {lengths, $sformatf(" %0d", length[chain])};
    end

    // Random pattern, twice the longest chain, so that every chain fills and empties
    cycles = 2 * longest + FLUSH_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < cycles; bit_index++)
        pattern[chain].push_back(1'($urandom));

    // Shift
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int edges = 1; edges <= cycles; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_output(chain, edges);
        if (edges < cycles)
          scan_in[chain] = pattern[chain][edges];
      end
    end

    if (errors == 0)
      $display("SCAN PASS: chains of%s flops, %0d shift cycles", lengths, cycles);
    else
      $error("SCAN FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
