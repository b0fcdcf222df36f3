// Direction bus ports and the direction store. Pairs arrive lane by lane in the
// input register, and a delayed copy of that register writes them into one word
// per row, which the next pixel overwrites a pixel interval later. Each unit takes the
// pair for its next micro stage from the input register, the delayed copy or
// the store.
module direction_port #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             tree_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [5:0]       slot,
  input  logic [5:0]       slot_next,

  input  logic [7:0]       dir_in_valid,
  input  logic [15:0]      dir_in_bits,
  input  logic [3:0]       dir_in_row,
  output logic [7:0]       dir_out_valid,
  output logic [15:0]      dir_out_bits,
  output logic [3:0]       dir_out_row,
  output logic             dir_out_parity,

  input  logic [3:0]       ahead_row [UNITS][8],
  input  logic [1:0]       ahead_source [UNITS][8],
  output logic [15:0]      direction_ahead [UNITS],
  output logic [15:0]      direction_live,

  input  logic [UNITS-1:0] vector_start,
  input  logic [7:0]       vectoring_stage [UNITS],
  input  logic [15:0]      vector_pairs [UNITS],
  input  logic [3:0]       vector_row [UNITS],
  input  logic [UNITS-1:0] vector_parity,

  output logic [23:0]      activity
);

  import tile_schedule_pkg::*;

  localparam int LANES = 8;
  localparam int ROWS = 15;

  // Input register
  logic [LANES-1:0] in_valid_q;
  logic [15:0]      in_bits_q;
  logic [3:0]       in_row_q;
  logic [LANES-1:0] delayed_valid_q;
  logic [15:0]      delayed_bits_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= '0;
      delayed_valid_q <= '0;
    end else begin
      in_valid_q <= dir_in_valid;
      delayed_valid_q <= in_valid_q;
    end
  end

  always_ff @(posedge tree_clk) begin
    in_bits_q <= dir_in_bits;
    in_row_q <= dir_in_row;
    delayed_bits_q <= in_bits_q;
  end

  assign direction_live = in_bits_q;

  // Lane 0 must carry the row that the store table gives it a cycle later
  always_ff @(posedge clk) begin
    if (rst_n & in_valid_q[0]) begin
      assert (in_row_q == STORE_ROW[UNITS][slot_next][0]);
    end
  end

  // Direction store
  // Rows that no rotation reads from the store (STORE_READ) keep no word,
  // since every tile takes their pairs from the input or delayed register.
  logic [15:0] word [ROWS + 1];

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    if (STORE_READ[UNITS][r]) begin : g_stored
      logic row_enable;
      logic row_enable_q;
      logic row_clock;
      logic [15:0] value;

      always_comb begin
        row_enable = 1'b0;
        for (int s = 0; s < LANES; s++) begin
          if (in_valid_q[s] && STORE_ROW[UNITS][slot_next][s] == 4'(r)) begin
            row_enable = 1'b1;
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          row_enable_q <= 1'b0;
        end else begin
          row_enable_q <= row_enable;
        end
      end

      clock_gate u_clock_gate (
        .clk         (tree_clk),
        .enable      (row_enable_q),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
      );

      always_ff @(posedge row_clock) begin
        for (int s = 0; s < LANES; s++) begin
          if (delayed_valid_q[s] && STORE_ROW[UNITS][slot][s] == 4'(r)) begin
            value[2 * s +: 2] <= delayed_bits_q[2 * s +: 2];
          end
        end
      end

      assign word[r] = value;
    end else begin : g_unread
      assign word[r] = '0;
    end
  end

  // Row 15 is never rotated, so it has no word
  assign word[ROWS] = '0;

  // Pairs for the next micro stage
  for (genvar u = 0; u < UNITS; u++) begin : g_ahead
    for (genvar s = 0; s < LANES; s++) begin : g_lane
      always_comb begin
        case (ahead_source[u][s])
          FROM_INPUT: direction_ahead[u][2 * s +: 2] = in_bits_q[2 * s +: 2];
          FROM_DELAYED: direction_ahead[u][2 * s +: 2] = delayed_bits_q[2 * s +: 2];
          default: direction_ahead[u][2 * s +: 2] = word[ahead_row[u][s]][2 * s +: 2];
        endcase
      end
    end
  end

  // Output register
  // A lane loads zero when no vectoring is in its micro stage, because the top
  // ORs the four tiles' lanes.
  logic             out_enable;
  logic             out_enable_q;
  logic             out_clock;
  logic [LANES-1:0] lane_valid;
  logic [15:0]      lane_bits;
  logic [3:0]       lane_row;
  logic             lane_parity;

  always_comb begin
    out_enable = |vector_start;
    lane_valid = '0;
    lane_bits = '0;
    lane_row = '0;
    lane_parity = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      out_enable = out_enable || (|vectoring_stage[u]);
      lane_valid = lane_valid | vectoring_stage[u];
      for (int s = 0; s < LANES; s++) begin
        if (vectoring_stage[u][s]) begin
          lane_bits[2 * s +: 2] = lane_bits[2 * s +: 2] | vector_pairs[u][2 * s +: 2];
        end
      end
      if (vectoring_stage[u][0]) begin
        lane_row = lane_row | vector_row[u];
        lane_parity = lane_parity | vector_parity[u];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_enable_q <= 1'b0;
      dir_out_valid <= '0;
    end else begin
      out_enable_q <= out_enable;
      dir_out_valid <= lane_valid;
    end
  end

  clock_gate u_out_clock (
    .clk         (tree_clk),
    .enable      (out_enable_q),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock or negedge rst_n) begin
    if (!rst_n) begin
      dir_out_bits <= '0;
      dir_out_row <= '0;
      dir_out_parity <= 1'b0;
    end else begin
      dir_out_bits <= lane_bits;
      dir_out_row <= lane_row;
      dir_out_parity <= lane_parity;
    end
  end

  assign activity = {in_valid_q, delayed_valid_q, dir_out_valid};

endmodule
