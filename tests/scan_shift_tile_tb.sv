// Scan shift through the tile's netlist
module scan_shift_tile_tb;

  localparam int CHAINS = 4;

  // Ports
  // Functional inputs stay unknown, so that nothing but the scan path can
  // carry a known value to scan_out.
  logic clk;
  logic rst_n = 1'b1;
  logic scan_en;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [1:0] tile_id;
  logic smp_valid;
  logic [16:0] smp_data;
  logic smp_first;
  logic smp_last;
  logic smp_parity;
  logic smp_sync;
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
  logic drn_ready;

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
