// Factor bank: the tile's 34 entries of R, each behind its own clock gate
module factor_bank #(
  parameter int UNITS = 1
) (
  input  logic              clk,
  input  logic              tree_clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        tile_id,

  input  logic [UNITS-1:0]  gain_valid,
  input  logic [5:0]        gain_entry [UNITS],
  input  logic signed [23:0] result [UNITS],

  output logic signed [23:0] entry [34]
);

  import tile_schedule_pkg::*;

  localparam int ENTRIES = 34;

  // Write enables, a cycle ahead of the result register
  logic [ENTRIES-1:0] write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        write_q[e] <= 1'b0;
        for (int u = 0; u < UNITS; u++) begin
          if (gain_valid[u] && gain_entry[u] == 6'(e)) begin
            write_q[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic               entry_clock;
    logic signed [23:0] value;

    clock_gate u_clock_gate (
      .clk         (tree_clk),
      .enable      (write_q[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= result[ENTRY_UNIT[UNITS][tile_id][e]];
    end

    assign entry[e] = value;
  end

endmodule
