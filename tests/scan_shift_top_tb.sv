// Scan shift through the top's netlist, with the tile's netlist in every tile instance
module scan_shift_top_tb;

  localparam int CHAINS = 20;

  // Ports
  // Both clocks come from one source in phase, as on the tester. Functional
  // inputs stay unknown, so that nothing but the scan path can carry a known
  // value to scan_out.
  logic clk;
  logic rst_n = 1'b1;
  logic reg_clk;
  logic reg_rst_n = 1'b1;
  logic pix_tvalid;
  logic pix_tready;
  logic [63:0] pix_tdata;
  logic pix_tlast;
  logic sco_tvalid;
  logic sco_tready;
  logic [31:0] sco_tdata;
  logic sco_tlast;
  logic fac_tvalid;
  logic fac_tready;
  logic [31:0] fac_tdata;
  logic fac_tlast;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_ack;
  logic scan_en;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  assign reg_clk = clk;

  sunflower_pca dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready),
    .pix_tdata  (pix_tdata),
    .pix_tlast  (pix_tlast),
    .sco_tvalid (sco_tvalid),
    .sco_tready (sco_tready),
    .sco_tdata  (sco_tdata),
    .sco_tlast  (sco_tlast),
    .fac_tvalid (fac_tvalid),
    .fac_tready (fac_tready),
    .fac_tdata  (fac_tdata),
    .fac_tlast  (fac_tlast),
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

  // Scan enable window, watched at the port
  int window_changes;
  int window_violations;

  scan_enable_window u_window (
    .clk        (dut.clk),
    .scan_en    (dut.scan_en),
    .changes    (window_changes),
    .violations (window_violations)
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk               (clk),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .window_changes    (window_changes),
    .window_violations (window_violations)
  );

endmodule
