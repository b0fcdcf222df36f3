// Measures the diagonal chain on lane 0 of the direction bus. It follows one pixel at a time: a row 0
// pair starts the count, and each following row r + 1 of the same parity closes one level of r. Pixels of
// one parity are at least two intervals apart (34 or 68 cycles), longer than any level, so the first such
// row after row r always belongs to the followed pixel. The longest level since reset is kept for
// LEVEL_LATENCY.
module latency_monitor (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       lane_valid,
  input  logic [3:0] lane_row,
  input  logic       lane_parity,

  output logic [7:0] level_latency
);

  localparam logic [7:0] LONGEST = 8'd255;

  logic       watch_valid;
  logic [3:0] watch_row;
  logic       watch_parity;
  logic       following;
  logic [3:0] followed_row;
  logic       followed_parity;
  logic [7:0] age;
  logic       next_row;

  // Lane 0 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watch_valid  <= 1'b0;
      watch_row    <= 4'd0;
      watch_parity <= 1'b0;
    end else begin
      watch_valid  <= lane_valid;
      watch_row    <= lane_row;
      watch_parity <= lane_parity;
    end
  end

  // Followed pixel
  // A row that never arrives ends the pixel at the longest count, which then shows as the level.
  assign next_row = following
                  & watch_valid
                  & (watch_parity == followed_parity)
                  & (watch_row == followed_row + 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      following       <= 1'b0;
      followed_row    <= 4'd0;
      followed_parity <= 1'b0;
      age             <= 8'd0;
      level_latency   <= 8'd0;
    end else begin
      if (following & (age != LONGEST)) begin
        age <= age + 8'd1;
      end
      if (!following & watch_valid & (watch_row == 4'd0)) begin
        following       <= 1'b1;
        followed_row    <= 4'd0;
        followed_parity <= watch_parity;
        age             <= 8'd1;
      end
      if (next_row) begin
        followed_row <= watch_row;
        age          <= 8'd1;
        if (watch_row == 4'd15) begin
          following <= 1'b0;
        end
      end
      if ((next_row | (age == LONGEST)) & (age > level_latency)) begin
        level_latency <= age;
      end
      if (age == LONGEST) begin
        following <= 1'b0;
        age       <= 8'd0;
      end
    end
  end

endmodule
