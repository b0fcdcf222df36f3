// Two-flop synchronizer for one level signal whose output stage clears at once with its reset. The first
// stage has no reset and takes the source, which the source's own reset holds at 0 meanwhile.
module sync_2ff_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
