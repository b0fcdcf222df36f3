// Root clock gate, which runs the tile's tree while anything in the tile is valid
module tile_activity #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] activity,
  input  logic             smp_valid,
  input  logic [7:0]       dir_in_valid,
  output logic             tree_clk
);

  logic enable_q;

  // The incoming valids are taken straight from the ports, so that the tree
  // already runs in the cycle in which the first sample sits in its input
  // register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= (|activity) || smp_valid || (|dir_in_valid);
    end
  end

  clock_gate u_root (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

endmodule
