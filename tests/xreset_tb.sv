// Control outputs of the top from an unknown start, through reset, idle and one register access
module xreset_tb;

  localparam real CLOCK_PERIOD_NS = 7.518;
  localparam real REGISTER_PERIOD_NS = 20.0;
  localparam real RESET_NS = 400.0;
  localparam int ACTING_EDGES = 4;
  localparam int IDLE_CYCLES = 400;
  localparam int ACCESS_LIMIT = 32;
  localparam logic [7:0] STATUS = 8'h41;
  localparam logic [31:0] RESET_SEEN = 32'h8;

  // Ports
  // State, resets and every input that its valid or request does not qualify
  // start unknown. Data stay unknown while nothing qualifies them.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic pix_tvalid = 1'b0;
  logic pix_tlast;
  logic [63:0] pix_tdata;
  logic pix_tready;
  logic sco_tvalid;
  logic sco_tlast;
  logic [31:0] sco_tdata;
  logic sco_tready = 1'b1;
  logic fac_tvalid;
  logic fac_tlast;
  logic [31:0] fac_tdata;
  logic fac_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in;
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

  always #(CLOCK_PERIOD_NS / 2.0) clk = !clk;
  always #(REGISTER_PERIOD_NS / 2.0) reg_clk = !reg_clk;

  // Checks at every edge once the resets have acted
  bit checking = 1'b0;
  int errors = 0;
  int clock_edges = 0;
  int register_edges = 0;

  // The first few failures are printed, and the run's end reports them all.
  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("%t: %s", $realtime, message);
  endfunction

  always @(posedge clk)
    if (checking) begin
      clock_edges++;
      if ($isunknown({pix_tready, sco_tvalid, sco_tlast, fac_tvalid, fac_tlast}))
        fail($sformatf("unknown control output: pix_tready %b, sco_tvalid %b, sco_tlast %b, fac_tvalid %b, fac_tlast %b",
                       pix_tready, sco_tvalid, sco_tlast, fac_tvalid, fac_tlast));
    end

  always @(posedge reg_clk)
    if (checking) begin
      register_edges++;
      if ($isunknown(reg_ack))
        fail($sformatf("unknown reg_ack %b", reg_ack));
    end

  // Resets, idle, one read of STATUS
  initial begin
    int edges;
    logic [31:0] status;

    $timeformat(-9, 1, " ns", 0);

    // A start with every output known would make the check empty.
    #1ns;
    if (!$isunknown({pix_tready, sco_tvalid, fac_tvalid, reg_ack}))
      fail("control outputs known before any reset");
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (ACTING_EDGES) @(posedge clk);
    repeat (ACTING_EDGES) @(posedge reg_clk);
    checking = 1'b1;

    #(RESET_NS);
    rst_n = 1'b1;
    #(REGISTER_PERIOD_NS / 3.0);
    reg_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    @(negedge reg_clk);
    reg_addr = STATUS;
    reg_we = 1'b0;
    reg_req = 1'b1;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < ACCESS_LIMIT);
    status = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge of the STATUS read within %0d reg_clk cycles", ACCESS_LIMIT));
    else if ($isunknown(status) || !(status & RESET_SEEN))
      fail($sformatf("STATUS reads %h after the core reset", status));
    reg_req = 1'b0;
    reg_addr = 'x;
    reg_we = 1'bx;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < ACCESS_LIMIT);
    if (reg_ack !== 1'b0)
      fail("reg_ack stays high after the STATUS read");
    repeat (IDLE_CYCLES / 4) @(posedge clk);

    if (errors == 0 && clock_edges > IDLE_CYCLES)
      $display("XRESET PASS: %0d clk and %0d reg_clk edges checked", clock_edges, register_edges);
    else
      $error("XRESET FAIL: %0d errors in %0d clk and %0d reg_clk edges", errors, clock_edges, register_edges);
    $finish;
  end

endmodule
