// CORDIC unit that starts one vectoring or rotation per cycle. An operation
// passes the operand register, eight micro stages of two micro-rotations each
// on 26 bits, and two gain stages that scale by 39797 / 2^16, round half up and
// saturate to 24 bits. In vectoring the unit finds its own direction bits and
// shows each stage's pair on direction_out. In rotation the pairs come from the
// tile, prefetched with the operation or live from the direction input register.
module rotation_unit #(
  parameter int TAG_WIDTH = 12
) (
  input  logic                        clk,
  input  logic                        tree_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        operand_enable,
  input  logic                        operand_valid,
  input  logic                        operand_vectoring,
  input  logic                        operand_live,
  input  logic        [TAG_WIDTH-1:0] operand_tag,
  input  logic signed [23:0]          operand_x,
  input  logic signed [23:0]          operand_y,

  input  logic        [15:0]          direction_ahead,
  input  logic        [15:0]          direction_live,
  output logic        [15:0]          direction_out,
  output logic        [7:0]           vectoring_stage,

  output logic        [10:0]          stage_valid,
  output logic        [TAG_WIDTH-1:0] stage_tag [11],

  output logic signed [23:0]          result_x,
  output logic signed [23:0]          result_y
);

  localparam int MICRO_STAGES = 8;
  localparam int GAIN_FIRST = MICRO_STAGES + 1;
  localparam int RESULT = MICRO_STAGES + 2;

  typedef logic signed [25:0] wide_t;

  // Register n holds the operation in cycle n + 1 after its operand stage.
  // Registers 0 to 7 feed the micro stages and register 8 the first gain stage.
  logic [10:0] valid;
  logic        stage_enable [11];
  logic        stage_clock [11];

  wide_t          x [MICRO_STAGES + 1];
  wide_t          y [MICRO_STAGES + 1];
  logic [1:0]     pair [MICRO_STAGES];
  logic           vectoring [MICRO_STAGES];
  logic           live [MICRO_STAGES];
  logic [TAG_WIDTH-1:0] tag [11];

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:0], operand_valid};
    end
  end

  assign stage_valid = valid;
  assign stage_tag = tag;

  // Stage clocks
  assign stage_enable[0] = operand_enable;
  for (genvar n = 1; n < 11; n++) begin : g_enable
    assign stage_enable[n] = valid[n - 1];
  end

  for (genvar n = 0; n < 11; n++) begin : g_stage_clock
    clock_gate u_clock_gate (
      .clk         (tree_clk),
      .enable      (stage_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[n])
    );
  end

  // Operand register
  wide_t                x_operand;
  wide_t                y_operand;
  logic [1:0]           pair_operand;
  logic                 vectoring_operand;
  logic                 live_operand;
  logic [TAG_WIDTH-1:0] tag_operand;

  always_ff @(posedge stage_clock[0]) begin
    x_operand <= wide_t'(operand_x);
    y_operand <= wide_t'(operand_y);
    pair_operand <= direction_ahead[1:0];
    vectoring_operand <= operand_vectoring;
    live_operand <= operand_live;
    tag_operand <= operand_tag;
  end

  assign x[0] = x_operand;
  assign y[0] = y_operand;
  assign pair[0] = pair_operand;
  assign vectoring[0] = vectoring_operand;
  assign live[0] = live_operand;
  assign tag[0] = tag_operand;

  // Micro stages
  for (genvar s = 0; s < MICRO_STAGES; s++) begin : g_micro
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;

    logic  first_bit;
    logic  second_bit;
    wide_t x_middle;
    wide_t y_middle;
    wide_t x_next;
    wide_t y_next;

    // Directions
    // A direction bit of 1 subtracts y from x. Vectoring takes the sign of y
    // before each micro-rotation.
    always_comb begin
      if (vectoring[s]) begin
        first_bit = y[s][25];
      end else if (live[s]) begin
        first_bit = direction_live[FIRST];
      end else begin
        first_bit = pair[s][0];
      end
    end

    always_comb begin
      if (first_bit) begin
        x_middle = x[s] - (y[s] >>> FIRST);
        y_middle = y[s] + (x[s] >>> FIRST);
      end else begin
        x_middle = x[s] + (y[s] >>> FIRST);
        y_middle = y[s] - (x[s] >>> FIRST);
      end
    end

    always_comb begin
      if (vectoring[s]) begin
        second_bit = y_middle[25];
      end else if (live[s]) begin
        second_bit = direction_live[SECOND];
      end else begin
        second_bit = pair[s][1];
      end
    end

    always_comb begin
      if (second_bit) begin
        x_next = x_middle - (y_middle >>> SECOND);
        y_next = y_middle + (x_middle >>> SECOND);
      end else begin
        x_next = x_middle + (y_middle >>> SECOND);
        y_next = y_middle - (x_middle >>> SECOND);
      end
    end

    assign direction_out[SECOND:FIRST] = {second_bit, first_bit};
    assign vectoring_stage[s] = valid[s] & vectoring[s];

    wide_t                x_q;
    wide_t                y_q;
    logic [TAG_WIDTH-1:0] tag_q;

    always_ff @(posedge stage_clock[s + 1]) begin
      x_q <= x_next;
      y_q <= y_next;
      tag_q <= tag[s];
    end

    assign x[s + 1] = x_q;
    assign y[s + 1] = y_q;
    assign tag[s + 1] = tag_q;

    // Mode and directions go on to the next micro stage only
    if (s + 1 < MICRO_STAGES) begin : g_ahead
      logic [1:0] pair_q;
      logic       vectoring_q;
      logic       live_q;

      always_ff @(posedge stage_clock[s + 1]) begin
        pair_q <= direction_ahead[2 * s + 3:2 * s + 2];
        vectoring_q <= vectoring[s];
        live_q <= live[s];
      end

      assign pair[s + 1] = pair_q;
      assign vectoring[s + 1] = vectoring_q;
      assign live[s + 1] = live_q;
    end
  end

  // Gain, first stage
  // The gain 39797 is 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 2^0. The first
  // stage adds the four low digits and the rounding constant. Bits below 2^10
  // cannot reach the result through the high digits, so only the sum shifted
  // down by ten places goes on.
  logic signed [23:0] x_partial;
  logic signed [23:0] y_partial;
  wide_t              x_gain;
  wide_t              y_gain;

  function automatic logic signed [23:0] low_digits(wide_t value);
    logic signed [33:0] wide;
    logic signed [33:0] sum;

    wide = 34'(value);
    sum = 34'sd32768 - (wide <<< 7) - (wide <<< 4) + (wide <<< 2) + wide;
    return sum[33:10];
  endfunction

  logic [TAG_WIDTH-1:0] tag_gain;

  always_ff @(posedge stage_clock[GAIN_FIRST]) begin
    x_partial <= low_digits(x[MICRO_STAGES]);
    y_partial <= low_digits(y[MICRO_STAGES]);
    x_gain <= x[MICRO_STAGES];
    y_gain <= y[MICRO_STAGES];
    tag_gain <= tag[MICRO_STAGES];
  end

  assign tag[GAIN_FIRST] = tag_gain;

  // Gain, second stage
  // The high digits are 39 * 2^10, which the second stage adds as
  // 32 + 8 - 1 before the last six places are dropped.
  function automatic logic signed [23:0] high_digits(logic signed [23:0] partial, wide_t value);
    logic signed [31:0] wide;
    logic signed [31:0] sum;
    logic signed [25:0] scaled;

    wide = 32'(value);
    sum = 32'(partial) + (wide <<< 5) + (wide <<< 3) - wide;
    scaled = sum[31:6];
    if (scaled[25:23] != {3{scaled[23]}}) begin
      return scaled[25] ? 24'sh800000 : 24'sh7fffff;
    end
    return scaled[23:0];
  endfunction

  logic [TAG_WIDTH-1:0] tag_result;

  always_ff @(posedge stage_clock[RESULT]) begin
    result_x <= high_digits(x_partial, x_gain);
    result_y <= high_digits(y_partial, y_gain);
    tag_result <= tag[GAIN_FIRST];
  end

  assign tag[RESULT] = tag_result;

endmodule
