// Rotation tile: four paired columns of the factor R and UNITS rotation units.
// A fixed table, repeated every pixel interval (34 cycles with one unit, 17
// with two), tells each unit which entry to vector or rotate in each slot and
// for which pixel. Column values stay in the
// tile from the sample bus down to their vectoring, and only direction pairs
// travel between tiles, on the bus that the top ORs together.
module rotation_tile #(
  parameter int UNITS = tile_schedule_pkg::BUILT_UNITS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  tile_id,

  input  logic        smp_valid,
  input  logic [16:0] smp_data,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic        smp_parity,
  input  logic        smp_sync,

  input  logic [7:0]  dir_in_valid,
  input  logic [15:0] dir_in_bits,
  input  logic [3:0]  dir_in_row,
  input  logic        dir_in_parity,
  output logic [7:0]  dir_out_valid,
  output logic [15:0] dir_out_bits,
  output logic [3:0]  dir_out_row,
  output logic        dir_out_parity,

  output logic        drn_valid,
  output logic [31:0] drn_data,
  input  logic        drn_ready
);

  import tile_schedule_pkg::*;

  // Only one and two units have a schedule table, so any other value stops
  // elaboration on the missing module below.
  if (UNITS < 1 || UNITS > 2) begin : g_no_schedule
    rotation_tile_without_schedule u_stop ();
  end

  localparam int MAX_AGE = MAX_AGE_OF[UNITS];
  localparam int STAGING = 2;

  localparam int TAG_WIDTH = 12;
  localparam int MICRO_STAGES = 8;
  localparam int GAIN_STAGE = 9;
  localparam int RESULT_STAGE = 10;

  typedef struct packed {
    logic       parity;
    logic       last;
    logic [1:0] x_destination;
    logic [1:0] direction_source;
    logic [1:0] column;
    logic [3:0] row;
  } tag_t;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  logic tree_clk;

  // Sample input register
  // It runs on the free clock, because the first band of a pixel arrives in
  // the cycle in which the root gate opens.
  logic        smp_valid_q;
  logic        smp_sync_q;
  logic [16:0] smp_data_q;
  logic        smp_first_q;
  logic        smp_last_q;
  logic        smp_parity_q;
  logic signed [23:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
      smp_sync_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_sync_q <= smp_sync;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
    smp_first_q <= smp_first;
    smp_last_q <= smp_last;
    smp_parity_q <= smp_parity;
  end

  assign sample = {{4{smp_data_q[16]}}, smp_data_q, 3'b000};

  // Schedule
  logic [5:0]             slot;
  logic [5:0]             slot_next;
  logic [UNITS-1:0]       start_enable;
  logic [UNITS-1:0]       start_valid;
  operation_t             operation [UNITS];
  logic [5:0]             operation_entry [UNITS];
  logic [UNITS-1:0]       operation_first;
  logic [UNITS-1:0]       operation_last;
  logic [UNITS-1:0]       operation_parity;
  logic [3:0]             sample_arrival;
  logic [MAX_AGE:0]       history_valid;

  schedule_control #(
    .UNITS (UNITS)
  ) u_schedule (
    .clk              (clk),
    .tree_clk         (tree_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tile_id          (tile_id),
    .sample_valid     (smp_valid_q),
    .sample_first     (smp_first_q),
    .sample_last      (smp_last_q),
    .sample_parity    (smp_parity_q),
    .sample_sync      (smp_sync_q),
    .slot             (slot),
    .slot_next        (slot_next),
    .start_enable     (start_enable),
    .start_valid      (start_valid),
    .operation        (operation),
    .operation_entry  (operation_entry),
    .operation_first  (operation_first),
    .operation_last   (operation_last),
    .operation_parity (operation_parity),
    .sample_arrival   (sample_arrival),
    .history_valid    (history_valid)
  );

  // Units
  logic signed [23:0]   bank_entry [34];
  logic signed [23:0]   staged [4][STAGING];
  logic [15:0]          direction_ahead [UNITS];
  logic [15:0]          direction_live;

  logic [10:0]          stage_valid [UNITS];
  logic [TAG_WIDTH-1:0] stage_tag [UNITS][11];
  logic [15:0]          vector_pairs [UNITS];
  logic [7:0]           vectoring_stage [UNITS];
  logic signed [23:0]   result_x [UNITS];
  logic signed [23:0]   result_y [UNITS];

  logic [3:0]           ahead_row [UNITS][MICRO_STAGES];
  logic [1:0]           ahead_source [UNITS][MICRO_STAGES];
  logic [UNITS-1:0]     vector_start;
  logic [3:0]           vector_row [UNITS];
  logic [UNITS-1:0]     vector_parity;

  logic [UNITS-1:0]     gain_valid;
  logic [UNITS-1:0]     gain_last;
  logic [5:0]           gain_entry [UNITS];
  logic [1:0]           gain_column [UNITS];
  logic [1:0]           gain_destination [UNITS];
  logic [31:0]          result_word [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic signed [23:0] operand_x;
    logic signed [23:0] operand_y;
    tag_t               operand_tag;
    tag_t               gain_tag;
    tag_t               result_tag;

    // Operand muxes
    // The first pixel of a block reads zero in place of R.
    always_comb begin
      operand_x = operation_first[u] ? '0 : bank_entry[operation_entry[u]];
      case (operation[u].x_source)
        FROM_SAMPLE: operand_y = sample;
        FROM_STAGING: operand_y = staged[operation[u].column][operation[u].x_index];
        default: operand_y = result_y[operation[u].x_index];
      endcase
    end

    assign operand_tag = '{
      parity:           operation_parity[u],
      last:             operation_last[u],
      x_destination:    operation[u].x_destination,
      direction_source: operation[u].direction_source,
      column:           operation[u].column,
      row:              operation[u].row
    };

    rotation_unit #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_unit (
      .clk               (clk),
      .tree_clk          (tree_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .operand_enable    (start_enable[u]),
      .operand_valid     (start_valid[u]),
      .operand_vectoring (operation[u].vectoring),
      .operand_live      (operation[u].live),
      .operand_tag       (operand_tag),
      .operand_x         (operand_x),
      .operand_y         (operand_y),
      .direction_ahead   (direction_ahead[u]),
      .direction_live    (direction_live),
      .direction_out     (vector_pairs[u]),
      .vectoring_stage   (vectoring_stage[u]),
      .stage_valid       (stage_valid[u]),
      .stage_tag         (stage_tag[u]),
      .result_x          (result_x[u]),
      .result_y          (result_y[u])
    );

    // Direction pairs for the next micro stage
    assign ahead_row[u][0] = operation[u].row;
    assign ahead_source[u][0] = operation[u].direction_source;
    for (genvar s = 1; s < MICRO_STAGES; s++) begin : g_ahead
      tag_t ahead_tag;

      assign ahead_tag = stage_tag[u][s - 1];
      assign ahead_row[u][s] = ahead_tag.row;
      assign ahead_source[u][s] = ahead_tag.direction_source;
    end

    // Vectoring output
    tag_t vector_tag;

    assign vector_tag = stage_tag[u][0];
    assign vector_start[u] = start_enable[u] && operation[u].vectoring;
    assign vector_row[u] = vector_tag.row;
    assign vector_parity[u] = vector_tag.parity;

    // Results
    // The bank, the staging registers and the drain FIFO decide on the
    // operation in the second gain stage and take its result a cycle later.
    assign gain_tag = stage_tag[u][GAIN_STAGE];
    assign result_tag = stage_tag[u][RESULT_STAGE];
    assign gain_valid[u] = stage_valid[u][GAIN_STAGE];
    assign gain_last[u] = stage_valid[u][GAIN_STAGE] && gain_tag.last;
    assign gain_entry[u] = entry_index(tile_id, gain_tag.column, gain_tag.row);
    assign gain_column[u] = gain_tag.column;
    assign gain_destination[u] = gain_tag.x_destination;
    assign result_word[u] = {result_tag.row, column_number(tile_id, result_tag.column), result_x[u]};
  end

  // Factor bank
  factor_bank #(
    .UNITS (UNITS)
  ) u_bank (
    .clk        (clk),
    .tree_clk   (tree_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tile_id    (tile_id),
    .gain_valid (gain_valid),
    .gain_entry (gain_entry),
    .result     (result_x),
    .entry      (bank_entry)
  );

  // Column staging
  column_staging #(
    .UNITS   (UNITS),
    .STAGING (STAGING)
  ) u_staging (
    .clk              (clk),
    .tree_clk         (tree_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tile_id          (tile_id),
    .sample_arrival   (sample_arrival),
    .sample           (sample),
    .gain_valid       (gain_valid),
    .gain_column      (gain_column),
    .gain_destination (gain_destination),
    .result           (result_y),
    .staged           (staged)
  );

  // Direction bus
  logic [23:0] direction_activity;

  direction_port #(
    .UNITS (UNITS)
  ) u_direction (
    .clk             (clk),
    .tree_clk        (tree_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot            (slot),
    .slot_next       (slot_next),
    .dir_in_valid    (dir_in_valid),
    .dir_in_bits     (dir_in_bits),
    .dir_in_row      (dir_in_row),
    .dir_out_valid   (dir_out_valid),
    .dir_out_bits    (dir_out_bits),
    .dir_out_row     (dir_out_row),
    .dir_out_parity  (dir_out_parity),
    .ahead_row       (ahead_row),
    .ahead_source    (ahead_source),
    .direction_ahead (direction_ahead),
    .direction_live  (direction_live),
    .vector_start    (vector_start),
    .vectoring_stage (vectoring_stage),
    .vector_pairs    (vector_pairs),
    .vector_row      (vector_row),
    .vector_parity   (vector_parity),
    .activity        (direction_activity)
  );

  // Drain
  logic [2:0] drain_activity;

  drain_fifo #(
    .UNITS (UNITS)
  ) u_drain (
    .clk         (clk),
    .tree_clk    (tree_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .gain_last   (gain_last),
    .result_word (result_word),
    .drn_ready   (drn_ready),
    .drn_valid   (drn_valid),
    .drn_data    (drn_data),
    .activity    (drain_activity)
  );

  // Root clock
  localparam int ACTIVITY = 1 + (MAX_AGE + 1) + UNITS * 12 + 24 + 3;

  logic [ACTIVITY-1:0] activity;

  always_comb begin
    activity = '0;
    activity[0] = smp_valid_q;
    activity[MAX_AGE + 1:1] = history_valid;
    for (int u = 0; u < UNITS; u++) begin
      activity[MAX_AGE + 2 + 12 * u +: 12] = {start_valid[u], stage_valid[u]};
    end
    activity[ACTIVITY - 1 -: 27] = {direction_activity, drain_activity};
  end

  tile_activity #(
    .WIDTH (ACTIVITY)
  ) u_activity (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .activity     (activity),
    .smp_valid    (smp_valid),
    .dir_in_valid (dir_in_valid),
    .tree_clk     (tree_clk)
  );

endmodule
