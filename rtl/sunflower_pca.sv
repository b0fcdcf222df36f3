// Sunflower-PCA engine top: block buffers, centering, projector, tile array and factor drain
module sunflower_pca #(
  parameter int UNITS = tile_schedule_pkg::BUILT_UNITS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic [63:0] pix_tdata,
  input  logic        pix_tlast,

  output logic        sco_tvalid,
  input  logic        sco_tready,
  output logic [31:0] sco_tdata,
  output logic        sco_tlast,

  output logic        fac_tvalid,
  input  logic        fac_tready,
  output logic [31:0] fac_tdata,
  output logic        fac_tlast,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Pixel interval and band spacing of the tiles' schedule
  localparam int PERIOD = tile_schedule_pkg::PERIOD_OF[UNITS];
  localparam int BAND_SPACING = tile_schedule_pkg::BAND_SPACING_OF[UNITS];

  // Pixels that may hold a place in the score FIFO
  localparam int SCORE_PIXELS = 2;

  logic                   core_rst_n;
  logic                   port_rst_n;

  logic [1:0]             block_ready;
  logic [1:0]             block_release;
  logic [1:0][15:0][15:0] band_mean;
  logic                   framing_error;
  logic [1:0]             block_write;
  logic [7:0]             block_write_address;
  logic [63:0]            block_write_data;
  logic [1:0]             block_read;
  logic [7:0]             block_read_address;
  logic [1:0][63:0]       block_read_data;

  logic [5:0]             slot;
  logic                   pixel_valid;
  logic                   pixel_buffer;
  logic [5:0]             pixel_index;
  logic                   pixel_first;
  logic                   pixel_last;
  logic                   pixel_parity;
  logic                   pixel_freed;
  logic [1:0]             drain_busy;
  logic [1:0]             drain_claim;
  logic                   commit_window;
  logic                   engine_busy;

  logic                   smp_valid;
  logic [16:0]            smp_data;
  logic                   smp_first;
  logic                   smp_last;
  logic                   smp_parity;
  logic                   smp_sync;

  logic [3:0][15:0][15:0] eigen_current;
  logic                   score_next;
  logic [3:0][21:0]       score;
  logic                   score_block_last;

  logic [3:0][7:0]        tile_dir_valid;
  logic [3:0][15:0]       tile_dir_bits;
  logic [3:0][3:0]        tile_dir_row;
  logic [3:0]             tile_dir_parity;
  logic [7:0]             dir_valid;
  logic [15:0]            dir_bits;
  logic [3:0]             dir_row;
  logic                   dir_parity;

  logic [3:0]             drain_valid;
  logic [3:0][31:0]       drain_data;
  logic [3:0]             drain_ready;
  logic                   block_streamed;
  logic [1:0]             drain_read;
  logic [1:0]             drain_write;
  logic [1:0][7:0]        drain_address;
  logic [31:0]            drain_write_data;
  logic [1:0][31:0]       drain_read_data;

  logic [7:0]             level_latency;

  // Resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // Input side
  pixel_input u_pixel_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tdata     (pix_tdata),
    .pix_tlast     (pix_tlast),
    .block_release (block_release),
    .block_ready   (block_ready),
    .band_mean     (band_mean),
    .framing_error (framing_error),
    .write_request (block_write),
    .write_address (block_write_address),
    .write_data    (block_write_data)
  );

  // A buffer is never read while it is written, so each macro takes the address of whichever side owns it.
  sram_256x64 u_block_buffer0 (
    .clk   (clk),
    .read  (block_read[0]),
    .write (block_write[0]),
    .addr  (block_write[0] ? block_write_address : block_read_address),
    .wdata (block_write_data),
    .rdata (block_read_data[0])
  );

  sram_256x64 u_block_buffer1 (
    .clk   (clk),
    .read  (block_read[1]),
    .write (block_write[1]),
    .addr  (block_write[1] ? block_write_address : block_read_address),
    .wdata (block_write_data),
    .rdata (block_read_data[1])
  );

  engine_sequencer #(
    .PERIOD       (PERIOD),
    .SCORE_PIXELS (SCORE_PIXELS)
  ) u_engine_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .block_ready   (block_ready),
    .block_release (block_release),
    .pixel_freed   (pixel_freed),
    .drain_busy    (drain_busy),
    .drain_claim   (drain_claim),
    .commit_window (commit_window),
    .engine_busy   (engine_busy),
    .slot          (slot),
    .pixel_valid   (pixel_valid),
    .pixel_buffer  (pixel_buffer),
    .pixel_index   (pixel_index),
    .pixel_first   (pixel_first),
    .pixel_last    (pixel_last),
    .pixel_parity  (pixel_parity)
  );

  center_stream #(
    .BAND_SPACING (BAND_SPACING)
  ) u_center_stream (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slot         (slot),
    .pixel_valid  (pixel_valid),
    .pixel_buffer (pixel_buffer),
    .pixel_index  (pixel_index),
    .pixel_first  (pixel_first),
    .pixel_last   (pixel_last),
    .pixel_parity (pixel_parity),
    .band_mean    (band_mean),
    .read_request (block_read),
    .read_address (block_read_address),
    .read_data    (block_read_data),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_first    (smp_first),
    .smp_last     (smp_last),
    .smp_parity   (smp_parity),
    .smp_sync     (smp_sync)
  );

  // Scores
  projector #(
    .BAND_SPACING (BAND_SPACING)
  ) u_projector (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_last         (smp_last),
    .smp_sync         (smp_sync),
    .eigen_current    (eigen_current),
    .score_next       (score_next),
    .score            (score),
    .score_block_last (score_block_last)
  );

  score_fifo #(
    .DEPTH (SCORE_PIXELS)
  ) u_score_fifo (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .score_next       (score_next),
    .score            (score),
    .score_block_last (score_block_last),
    .pixel_freed      (pixel_freed),
    .sco_tvalid       (sco_tvalid),
    .sco_tready       (sco_tready),
    .sco_tdata        (sco_tdata),
    .sco_tlast        (sco_tlast)
  );

  // Tile array
  rotation_tile u_tile0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .tile_id        (2'd0),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_parity     (smp_parity),
    .smp_sync       (smp_sync),
    .dir_in_valid   (dir_valid),
    .dir_in_bits    (dir_bits),
    .dir_in_row     (dir_row),
    .dir_in_parity  (dir_parity),
    .dir_out_valid  (tile_dir_valid[0]),
    .dir_out_bits   (tile_dir_bits[0]),
    .dir_out_row    (tile_dir_row[0]),
    .dir_out_parity (tile_dir_parity[0]),
    .drn_valid      (drain_valid[0]),
    .drn_data       (drain_data[0]),
    .drn_ready      (drain_ready[0])
  );

  rotation_tile u_tile1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .tile_id        (2'd1),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_parity     (smp_parity),
    .smp_sync       (smp_sync),
    .dir_in_valid   (dir_valid),
    .dir_in_bits    (dir_bits),
    .dir_in_row     (dir_row),
    .dir_in_parity  (dir_parity),
    .dir_out_valid  (tile_dir_valid[1]),
    .dir_out_bits   (tile_dir_bits[1]),
    .dir_out_row    (tile_dir_row[1]),
    .dir_out_parity (tile_dir_parity[1]),
    .drn_valid      (drain_valid[1]),
    .drn_data       (drain_data[1]),
    .drn_ready      (drain_ready[1])
  );

  rotation_tile u_tile2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .tile_id        (2'd2),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_parity     (smp_parity),
    .smp_sync       (smp_sync),
    .dir_in_valid   (dir_valid),
    .dir_in_bits    (dir_bits),
    .dir_in_row     (dir_row),
    .dir_in_parity  (dir_parity),
    .dir_out_valid  (tile_dir_valid[2]),
    .dir_out_bits   (tile_dir_bits[2]),
    .dir_out_row    (tile_dir_row[2]),
    .dir_out_parity (tile_dir_parity[2]),
    .drn_valid      (drain_valid[2]),
    .drn_data       (drain_data[2]),
    .drn_ready      (drain_ready[2])
  );

  rotation_tile u_tile3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .tile_id        (2'd3),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_parity     (smp_parity),
    .smp_sync       (smp_sync),
    .dir_in_valid   (dir_valid),
    .dir_in_bits    (dir_bits),
    .dir_in_row     (dir_row),
    .dir_in_parity  (dir_parity),
    .dir_out_valid  (tile_dir_valid[3]),
    .dir_out_bits   (tile_dir_bits[3]),
    .dir_out_row    (tile_dir_row[3]),
    .dir_out_parity (tile_dir_parity[3]),
    .drn_valid      (drain_valid[3]),
    .drn_data       (drain_data[3]),
    .drn_ready      (drain_ready[3])
  );

  direction_or u_direction_or (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tile_valid  (tile_dir_valid),
    .tile_bits   (tile_dir_bits),
    .tile_row    (tile_dir_row),
    .tile_parity (tile_dir_parity),
    .dir_valid   (dir_valid),
    .dir_bits    (dir_bits),
    .dir_row     (dir_row),
    .dir_parity  (dir_parity)
  );

  latency_monitor u_latency_monitor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_valid    (dir_valid[0]),
    .lane_row      (dir_row),
    .lane_parity   (dir_parity),
    .level_latency (level_latency)
  );

  // Output side
  factor_drain u_factor_drain (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .drain_valid      (drain_valid),
    .drain_data       (drain_data),
    .drain_ready      (drain_ready),
    .drain_claim      (drain_claim),
    .drain_busy       (drain_busy),
    .block_streamed   (block_streamed),
    .macro_read       (drain_read),
    .macro_write      (drain_write),
    .macro_address    (drain_address),
    .macro_write_data (drain_write_data),
    .macro_read_data  (drain_read_data),
    .fac_tvalid       (fac_tvalid),
    .fac_tready       (fac_tready),
    .fac_tdata        (fac_tdata),
    .fac_tlast        (fac_tlast)
  );

  sram_256x32 u_drain_buffer0 (
    .clk   (clk),
    .read  (drain_read[0]),
    .write (drain_write[0]),
    .addr  (drain_address[0]),
    .wdata (drain_write_data),
    .rdata (drain_read_data[0])
  );

  sram_256x32 u_drain_buffer1 (
    .clk   (clk),
    .read  (drain_read[1]),
    .write (drain_write[1]),
    .addr  (drain_address[1]),
    .wdata (drain_write_data),
    .rdata (drain_read_data[1])
  );

  // Register port
  register_port u_register_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .reg_clk           (reg_clk),
    .reg_rst_n         (port_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_ack           (reg_ack),
    .commit_window     (commit_window),
    .eigen_current     (eigen_current),
    .framing_error     (framing_error),
    .engine_busy       (engine_busy),
    .block_streamed    (block_streamed),
    .level_latency     (level_latency)
  );

  // Top scan chains are stitched in the layout flow.
  assign scan_out[3:0] = 4'd0;

endmodule
