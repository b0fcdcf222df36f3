// Projects every centered pixel onto the four current eigenvectors as the samples pass on the bus. Each
// lane multiplies the sample by the unsigned low byte and the signed high byte of its entry, and adds both
// products into an accumulator that starts from 2^14, so the top 22 bits are the score rounded half up.
// With one band a cycle a lane has two multipliers. With two cycles a band it has one, which takes the
// low byte in the band's first cycle and the high byte in its second.
module projector #(
  parameter int BAND_SPACING = 2
) (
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
  localparam int STEPS = 16 * BAND_SPACING;
  localparam int STEP_WIDTH = $clog2(STEPS);
  localparam int COUNT_WIDTH = STEP_WIDTH + 1;
  localparam int BAND_SHIFT = $clog2(BAND_SPACING);
  localparam logic [COUNT_WIDTH-1:0] STEP_IDLE = COUNT_WIDTH'(STEPS);
  localparam logic [STEP_WIDTH-1:0] STEP_LAST = STEP_WIDTH'(STEPS - 1);

  logic [COUNT_WIDTH-1:0]  step_count;
  logic [STEP_WIDTH-1:0]   step;
  logic [3:0]              band;

  logic                    operand_clk;
  logic                    operand_valid;
  logic signed [16:0]      sample_operand;
  logic                    operand_first;
  logic                    operand_final;
  logic                    operand_block_last;

  logic                    product_clk;
  logic                    product_valid;
  logic                    product_first;
  logic                    product_final;
  logic                    product_block_last;

  logic                    accumulator_clk;
  logic signed [36:0]      accumulator [4];

  // Band position
  // The bus carries band 0 in the cycle that smp_sync marks, and the counter counts from there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= STEP_IDLE;
    end else if (smp_sync) begin
      step_count <= 1;
    end else if (step_count != STEP_IDLE) begin
      step_count <= step_count + 1'b1;
    end
  end

  assign step = smp_sync ? '0 : step_count[STEP_WIDTH-1:0];
  assign band = step[BAND_SHIFT +: 4];

  // Stage clocks
  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // Operand stage
  always_ff @(posedge operand_clk) begin
    sample_operand     <= smp_data;
    operand_first      <= smp_sync;
    operand_final      <= (step == STEP_LAST);
    operand_block_last <= smp_last;
  end

  // Product and accumulate stages
  // A full 17 x 16 multiply does not fit the period at the slow corner, so the entry is taken a byte at
  // a time. The low byte is unsigned and the high byte signed, and the high product is added eight
  // places up.
  if (BAND_SPACING == 1) begin : g_two_multipliers
    logic signed [15:0] entry_operand [4];
    logic signed [25:0] product_low [4];
    logic signed [24:0] product_high [4];

    always_ff @(posedge operand_clk) begin
      for (int vector = 0; vector < 4; vector++) begin
        entry_operand[vector] <= eigen_current[vector][band];
      end
    end

    always_ff @(posedge product_clk) begin
      for (int vector = 0; vector < 4; vector++) begin
        product_low[vector]  <= sample_operand * $signed({1'b0, entry_operand[vector][7:0]});
        product_high[vector] <= sample_operand * $signed(entry_operand[vector][15:8]);
      end
    end

    always_ff @(posedge accumulator_clk) begin
      for (int vector = 0; vector < 4; vector++) begin
        accumulator[vector] <= (product_first ? ROUNDING : accumulator[vector])
                             + 37'(product_low[vector])
                             + (37'(product_high[vector]) <<< 8);
      end
    end
  end else begin : g_one_multiplier
    // The byte's ninth bit is its sign for the high byte and 0 for the low one.
    logic               operand_high;
    logic [7:0]         entry_byte [4];
    logic               product_high;
    logic signed [25:0] product [4];

    always_ff @(posedge operand_clk) begin
      operand_high <= step[0];
      for (int vector = 0; vector < 4; vector++) begin
        entry_byte[vector] <= step[0] ? eigen_current[vector][band][15:8] : eigen_current[vector][band][7:0];
      end
    end

    always_ff @(posedge product_clk) begin
      product_high <= operand_high;
      for (int vector = 0; vector < 4; vector++) begin
        product[vector] <= sample_operand * $signed({operand_high & entry_byte[vector][7], entry_byte[vector]});
      end
    end

    always_ff @(posedge accumulator_clk) begin
      for (int vector = 0; vector < 4; vector++) begin
        accumulator[vector] <= (product_first ? ROUNDING : accumulator[vector])
                             + (product_high ? (37'(product[vector]) <<< 8) : 37'(product[vector]));
      end
    end
  end

  always_ff @(posedge product_clk) begin
    product_first      <= operand_first;
    product_final      <= operand_final;
    product_block_last <= operand_block_last;
  end

  always_ff @(posedge accumulator_clk) begin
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
