// Slot counter, pixel history and the operation each unit starts in the next
// cycle. Everything a unit needs in its operand stage is looked up one cycle
// ahead from the schedule table and registered, so that the operand muxes and
// the operand register's clock gate are driven straight from flops.
module schedule_control #(
  parameter int UNITS = 1,
  parameter int MAX_AGE = tile_schedule_pkg::MAX_AGE_OF[UNITS]
) (
  input  logic                                 clk,
  input  logic                                 tree_clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [1:0]                           tile_id,

  input  logic                                 sample_valid,
  input  logic                                 sample_first,
  input  logic                                 sample_last,
  input  logic                                 sample_parity,
  input  logic                                 sample_sync,

  output logic [5:0]                           slot,
  output logic [5:0]                           slot_next,

  output logic [UNITS-1:0]                     start_enable,
  output logic [UNITS-1:0]                     start_valid,
  output tile_schedule_pkg::operation_t        operation [UNITS],
  output logic [5:0]                           operation_entry [UNITS],
  output logic [UNITS-1:0]                     operation_first,
  output logic [UNITS-1:0]                     operation_last,
  output logic [UNITS-1:0]                     operation_parity,

  output logic [3:0]                           sample_arrival,
  output logic [MAX_AGE:0]                     history_valid
);

  import tile_schedule_pkg::*;

  localparam int DEPTH = MAX_AGE + 1;
  localparam int PERIOD = PERIOD_OF[UNITS];
  localparam int SPACING = BAND_SPACING_OF[UNITS];
  localparam logic [5:0] LAST_SLOT = 6'(PERIOD - 1);

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic parity;
  } flags_t;

  // Slot counter
  // The counter locks onto the first sync after reset. The top sends the sync
  // in every interval, long before the first pixel of a block is complete.
  logic [5:0] slot_q;

  assign slot = slot_q;
  assign slot_next = (slot_q == LAST_SLOT) ? 6'd0 : slot_q + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else if (sample_sync) begin
      slot_q <= 6'd1;
    end else begin
      slot_q <= slot_next;
    end
  end

  // Pixel history
  // Entry a holds the pixel that started a intervals before the current one.
  // It shifts at the end of slot 0, when the new pixel's flags sit in the
  // sample input register.
  logic               shift_enable;
  logic               shift_clock;
  logic [DEPTH-1:0]   valid_q;
  logic [DEPTH-1:0]   first_q;
  logic [DEPTH-1:0]   last_q;
  logic [DEPTH-1:0]   parity_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_enable <= 1'b0;
      valid_q <= '0;
    end else begin
      shift_enable <= (slot_q == LAST_SLOT);
      if (slot_q == 6'd0) begin
        valid_q <= {valid_q[DEPTH-2:0], sample_valid};
      end
    end
  end

  clock_gate u_shift_clock (
    .clk         (tree_clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    first_q <= {first_q[DEPTH-2:0], sample_first};
    last_q <= {last_q[DEPTH-2:0], sample_last};
    parity_q <= {parity_q[DEPTH-2:0], sample_parity};
  end

  assign history_valid = valid_q;

  // Flags by age, one cycle ahead
  // Position 0 is the sample input register and position a + 1 is history
  // entry a. Seen from the cycle before, the pixel of age a is at position
  // a + 1 in slots 1 to PERIOD - 2, and at position a in slot 0 (the history
  // shifts at its end) and in the last slot (the next interval starts).
  flags_t known [DEPTH + 1];

  assign known[0] = '{sample_valid, sample_first, sample_last, sample_parity};
  for (genvar a = 0; a < DEPTH; a++) begin : g_known
    assign known[a + 1] = '{valid_q[a], first_q[a], last_q[a], parity_q[a]};
  end

  logic ahead_shift;

  assign ahead_shift = (slot_q != 6'd0) && (slot_q != LAST_SLOT);

  // Operations
  // The only operation with age 0 in slot 0 is tile 0's vectoring of row 0,
  // whose pixel is still on the sample bus when the lookup is made. Its operand
  // register is opened anyway, and the sample input register's flags decide in
  // the operand stage.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    operation_t next;
    flags_t     flags;
    logic       early;
    logic       start;
    logic       early_q;
    logic       start_q;
    logic       first_flag_q;
    logic       last_flag_q;
    logic       parity_flag_q;
    operation_t operation_q;
    logic [5:0] entry_q;

    assign next = OPERATION[UNITS][tile_id][slot_next][u];
    assign flags = known[next.age + 4'(ahead_shift)];
    assign early = (slot_next == 6'd0) && (next.age == 4'd0);
    assign start = next.active && (early || flags.valid);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_q <= 1'b0;
        early_q <= 1'b0;
      end else begin
        start_q <= start;
        early_q <= early;
      end
    end

    // Held while the unit idles, so that the operand muxes stay quiet
    always_ff @(posedge clk) begin
      if (start) begin
        operation_q <= next;
        entry_q <= entry_index(tile_id, next.column, next.row);
        first_flag_q <= flags.first;
        last_flag_q <= flags.last;
        parity_flag_q <= flags.parity;
      end
    end

    assign start_enable[u] = start_q;
    assign start_valid[u] = start_q && (early_q ? sample_valid : 1'b1);
    assign operation[u] = operation_q;
    assign operation_entry[u] = entry_q;
    assign operation_first[u] = early_q ? sample_first : first_flag_q;
    assign operation_last[u] = early_q ? sample_last : last_flag_q;
    assign operation_parity[u] = early_q ? sample_parity : parity_flag_q;
  end

  // Samples that wait
  // A band that is not used while it is on the bus goes into a staging
  // register at the end of its last cycle there. Band 0 is always used at once.
  logic current_valid;

  assign current_valid = known[4'(ahead_shift)].valid;

  for (genvar c = 0; c < 4; c++) begin : g_sample
    assign sample_arrival[c] = (SAMPLE_STAGING[UNITS][tile_id][c] != 2'd0)
                               && (slot_next == 6'(SPACING * column_number(tile_id, 2'(c)) + SPACING - 1))
                               && current_valid;
  end

endmodule
