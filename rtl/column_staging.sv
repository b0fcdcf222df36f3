// Column staging registers: x values and samples that wait for their operation
module column_staging #(
  parameter int UNITS = 1,
  parameter int STAGING = 2
) (
  input  logic               clk,
  input  logic               tree_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         tile_id,

  input  logic [3:0]         sample_arrival,
  input  logic signed [23:0] sample,

  input  logic [UNITS-1:0]   gain_valid,
  input  logic [1:0]         gain_column [UNITS],
  input  logic [1:0]         gain_destination [UNITS],
  input  logic signed [23:0] result [UNITS],

  output logic signed [23:0] staged [4][STAGING]
);

  import tile_schedule_pkg::*;

  // Up to three units and the sample
  localparam int SOURCE_WIDTH = 2;

  logic signed [23:0] source_value [UNITS + 1];

  for (genvar u = 0; u < UNITS; u++) begin : g_source
    assign source_value[u] = result[u];
  end
  assign source_value[UNITS] = sample;

  // A column position keeps only the registers that its table uses
  for (genvar c = 0; c < 4; c++) begin : g_column
    localparam int USED = staging_of(UNITS, c);

    for (genvar r = USED; r < STAGING; r++) begin : g_unused
      assign staged[c][r] = '0;
    end

    for (genvar r = 0; r < USED; r++) begin : g_register
      logic                    capture;
      logic [SOURCE_WIDTH-1:0] source;
      logic                    capture_q;
      logic [SOURCE_WIDTH-1:0] source_q;
      logic                    register_clock;
      logic signed [23:0]      value;

      // Capture, a cycle ahead of the value
      always_comb begin
        capture = 1'b0;
        source = SOURCE_WIDTH'(UNITS);
        if (sample_arrival[c] && SAMPLE_STAGING[UNITS][tile_id][c] == 2'(r + 1)) begin
          capture = 1'b1;
        end
        for (int u = 0; u < UNITS; u++) begin
          if (gain_valid[u] && gain_column[u] == 2'(c) && gain_destination[u] == 2'(r + 1)) begin
            capture = 1'b1;
            source = SOURCE_WIDTH'(u);
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          capture_q <= 1'b0;
        end else begin
          capture_q <= capture;
        end
      end

      always_ff @(posedge clk) begin
        if (capture) begin
          source_q <= source;
        end
      end

      clock_gate u_clock_gate (
        .clk         (tree_clk),
        .enable      (capture_q),
        .test_enable (scan_en),
        .gated_clk   (register_clock)
      );

      always_ff @(posedge register_clock) begin
        value <= source_value[source_q];
      end

      assign staged[c][r] = value;
    end
  end

endmodule
