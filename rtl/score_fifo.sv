// Holds finished pixels' scores until the score stream takes them, four beats a pixel. The sequencer
// reserves a place here for every pixel it starts, so a push never finds the FIFO full.
module score_fifo #(
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             score_next,
  input  logic [3:0][21:0] score,
  input  logic             score_block_last,
  output logic             pixel_freed,

  output logic             sco_tvalid,
  input  logic             sco_tready,
  output logic [31:0]      sco_tdata,
  output logic             sco_tlast
);

  // The pointers wrap on their own, so DEPTH is a power of two.
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]         entry_load;
  logic [DEPTH-1:0]         entry_clk;
  logic [3:0][21:0]         entry_score [DEPTH];
  logic                     entry_block_last [DEPTH];

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   entry_count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     occupied;
  logic                     push;
  logic                     pop;

  logic [1:0]               beat;
  logic                     take;
  logic                     output_clk;
  logic [21:0]              output_score;

  // Entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_load    <= '0;
      write_pointer <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_load[entry] <= score_next & (write_pointer == POINTER_WIDTH'(entry));
      end
      if (score_next) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [3:0][21:0] held_score;
    logic             held_block_last;

    always_ff @(posedge entry_clk[entry]) begin
      held_score      <= score;
      held_block_last <= score_block_last;
    end

    assign entry_score[entry]      = held_score;
    assign entry_block_last[entry] = held_block_last;
  end

  // Occupancy
  assign push = |entry_load;
  assign pop  = take & (beat == 2'd3);

  always_comb begin
    count_next = entry_count;
    if (push & !pop) begin
      count_next = entry_count + 1'b1;
    end
    if (pop & !push) begin
      count_next = entry_count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count  <= '0;
      occupied     <= 1'b0;
      read_pointer <= '0;
      beat         <= 2'd0;
      pixel_freed  <= 1'b0;
    end else begin
      entry_count <= count_next;
      occupied    <= (count_next != '0);
      pixel_freed <= pop;
      if (take) begin
        beat <= beat + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Output register
  assign take = occupied & (!sco_tvalid | sco_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sco_tvalid <= 1'b0;
    end else if (!sco_tvalid | sco_tready) begin
      sco_tvalid <= occupied;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (occupied),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_score <= 22'd0;
      sco_tlast    <= 1'b0;
    end else if (take) begin
      output_score <= entry_score[read_pointer][beat];
      sco_tlast    <= entry_block_last[read_pointer] & (beat == 2'd3);
    end
  end

  assign sco_tdata = {{10{output_score[21]}}, output_score};

endmodule
