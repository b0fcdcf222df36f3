// Projects every centered pixel onto the four current eigenvectors as the samples pass on the bus. Each
// lane registers the sample with its eigenvector entry, forms two partial products in the next stage and
// adds both into its accumulator in the stage after, so a pixel's four scores are complete two cycles
// after its band 15 has been taken. The accumulators start from 2^14, which makes the top 22 bits the
// score rounded half up.
module projector (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   smp_valid,
  input  logic [16:0]            smp_data,
  input  logic                   smp_last,
  input  logic                   smp_sync,
  input  logic [3:0][15:0][15:0] eigen_current,

  output logic                   score_next,
  output logic [3:0][21:0]       score,
  output logic                   score_block_last
);

  localparam logic signed [36:0] ROUNDING = 37'sd16384;

  logic [4:0]              band_count;
  logic [3:0]              band;

  logic                    operand_clk;
  logic                    operand_valid;
  logic signed [16:0]      sample_operand;
  logic signed [15:0]      entry_operand [4];
  logic                    operand_first;
  logic                    operand_final;
  logic                    operand_block_last;

  logic                    product_clk;
  logic                    product_valid;
  logic signed [25:0]      product_low [4];
  logic signed [24:0]      product_high [4];
  logic                    product_first;
  logic                    product_final;
  logic                    product_block_last;

  logic                    accumulator_clk;
  logic signed [36:0]      accumulator [4];

  // Band position
  // The bus carries band 0 in the cycle that smp_sync marks, and the counter counts from there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_count <= 5'd16;
    end else if (smp_sync) begin
      band_count <= 5'd1;
    end else if (band_count != 5'd16) begin
      band_count <= band_count + 5'd1;
    end
  end

  assign band = smp_sync ? 4'd0 : band_count[3:0];

  // Operand stage
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    sample_operand     <= smp_data;
    operand_first      <= smp_sync;
    operand_final      <= (band == 4'd15);
    operand_block_last <= smp_last;
    for (int vector = 0; vector < 4; vector++) begin
      entry_operand[vector] <= eigen_current[vector][band];
    end
  end

  // Product stage
  // A full 17 x 16 multiply does not fit the period at the slow corner, so each lane multiplies by the
  // unsigned low byte and the signed high byte of the entry, and the accumulator adds both.
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_first      <= operand_first;
    product_final      <= operand_final;
    product_block_last <= operand_block_last;
    for (int vector = 0; vector < 4; vector++) begin
      product_low[vector]  <= sample_operand * $signed({1'b0, entry_operand[vector][7:0]});
      product_high[vector] <= sample_operand * $signed(entry_operand[vector][15:8]);
    end
  end

  // Accumulate stage
  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int vector = 0; vector < 4; vector++) begin
      accumulator[vector] <= (product_first ? ROUNDING : accumulator[vector])
                           + 37'(product_low[vector])
                           + (37'(product_high[vector]) <<< 8);
    end
    score_block_last <= product_block_last;
  end

  for (genvar vector = 0; vector < 4; vector++) begin : g_score
    assign score[vector] = accumulator[vector][36:15];
  end

  // Stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= smp_valid;
      product_valid <= operand_valid;
    end
  end

  assign score_next = product_valid & product_final;

endmodule
