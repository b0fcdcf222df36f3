// Two-flop synchronizer for one level signal, without a reset: the source's reset sets its value
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
