// Reset synchronizer: asserts at once, releases on the second clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic raw_n;
  logic stage1;
  logic stage2;

  // test_mode holds the reset inactive so that scan controls every flop
  assign raw_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge raw_n) begin
    if (!raw_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2 | test_mode;

endmodule
