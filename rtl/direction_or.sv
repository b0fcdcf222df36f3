// Direction bus merge in the channel at the middle of the tile array
module direction_or (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0][7:0]  tile_valid,
  input  logic [3:0][15:0] tile_bits,
  input  logic [3:0][3:0]  tile_row,
  input  logic [3:0]       tile_parity,

  output logic [7:0]       dir_valid,
  output logic [15:0]      dir_bits,
  output logic [3:0]       dir_row,
  output logic             dir_parity
);

  assign dir_valid  = tile_valid[0] | tile_valid[1] | tile_valid[2] | tile_valid[3];
  assign dir_bits   = tile_bits[0] | tile_bits[1] | tile_bits[2] | tile_bits[3];
  assign dir_row    = tile_row[0] | tile_row[1] | tile_row[2] | tile_row[3];
  assign dir_parity = |tile_parity;

  // Bus ownership checks
  // The OR only works while every tile that is not vectoring drives zeros, and the schedule gives
  // each lane to one vectoring at a time.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [3:0] driving;
    logic [3:0] claiming;

    for (genvar tile = 0; tile < 4; tile++) begin : g_tile
      if (lane == 0) begin : g_first
        assign driving[tile] = tile_valid[tile][0]
                             | (|tile_bits[tile][1:0])
                             | (|tile_row[tile])
                             | tile_parity[tile];
      end else begin : g_other
        assign driving[tile] = tile_valid[tile][lane] | (|tile_bits[tile][2 * lane +: 2]);
      end
      assign claiming[tile] = tile_valid[tile][lane];
    end

    // Checked only out of reset, since a random start holds any value
    always_ff @(posedge clk) begin
      if (rst_n) begin
        one_driver : assert ((driving & (driving - 4'd1)) == 4'd0);
        one_valid  : assert ((claiming & (claiming - 4'd1)) == 4'd0);
        idle_quiet : assert ((driving & ~claiming) == 4'd0);
      end
    end
  end

endmodule
