// Decides once every pixel interval (PERIOD cycles) whether a pixel enters the engine. A pixel starts at
// slot 0 only when its block is complete in a block buffer, the score FIFO has a place for it, and, for
// the first pixel of a block, the drain buffer that the block will use is empty. Otherwise the interval
// passes as a bubble, so nothing behind the sequencer ever stalls. The pixel registers hold for the whole
// interval.
module engine_sequencer #(
  parameter int PERIOD = 34,
  parameter int SCORE_PIXELS = 2
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [1:0] block_ready,
  output logic [1:0] block_release,
  input  logic       pixel_freed,
  input  logic [1:0] drain_busy,
  output logic [1:0] drain_claim,
  output logic       commit_window,
  output logic       engine_busy,

  output logic [5:0] slot,
  output logic       pixel_valid,
  output logic       pixel_buffer,
  output logic [5:0] pixel_index,
  output logic       pixel_first,
  output logic       pixel_last,
  output logic       pixel_parity
);

  localparam logic [5:0] LAST_SLOT = 6'(PERIOD - 1);
  localparam int CREDIT_WIDTH = $clog2(SCORE_PIXELS + 1);

  logic                    decide;
  logic                    start;
  logic                    consume_buffer;
  logic [5:0]              next_index;
  logic                    drain_select;
  logic                    block_open;
  logic [CREDIT_WIDTH-1:0] credits;

  // Slot counter
  assign decide = (slot == LAST_SLOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 6'd0;
    end else if (decide) begin
      slot <= 6'd0;
    end else begin
      slot <= slot + 6'd1;
    end
  end

  // Start decision
  assign start = decide
               & block_ready[consume_buffer]
               & (credits != '0)
               & ((next_index != 6'd0) | !drain_busy[drain_select]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid  <= 1'b0;
      pixel_buffer <= 1'b0;
      pixel_index  <= 6'd0;
      pixel_first  <= 1'b0;
      pixel_last   <= 1'b0;
      pixel_parity <= 1'b0;
    end else if (decide) begin
      pixel_valid <= start;
      pixel_first <= start & (next_index == 6'd0);
      pixel_last  <= start & (next_index == 6'd63);
      if (start) begin
        pixel_buffer <= consume_buffer;
        pixel_index  <= next_index;
        pixel_parity <= !pixel_parity;
      end
    end
  end

  // Block and drain buffer order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume_buffer <= 1'b0;
      next_index     <= 6'd0;
      drain_select   <= 1'b0;
      block_open     <= 1'b0;
    end else if (start) begin
      next_index <= next_index + 6'd1;
      if (next_index == 6'd0) begin
        block_open <= 1'b1;
      end
      if (next_index == 6'd63) begin
        consume_buffer <= !consume_buffer;
        drain_select   <= !drain_select;
        block_open     <= 1'b0;
      end
    end
  end

  // Buffer handover
  // The last pixel's final word is read in slot 12, or slot 24 at two cycles a band, so the block
  // buffer goes back to the input side at the end of that pixel's interval.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_release <= 2'b00;
      drain_claim   <= 2'b00;
    end else begin
      block_release[0] <= decide & pixel_valid & pixel_last & !pixel_buffer;
      block_release[1] <= decide & pixel_valid & pixel_last & pixel_buffer;
      drain_claim[0]   <= start & (next_index == 6'd0) & !drain_select;
      drain_claim[1]   <= start & (next_index == 6'd0) & drain_select;
    end
  end

  // Score FIFO credits
  // With the stream taking every beat, a credit comes back 29 cycles after its pixel's decision at one
  // band a cycle, and 45 cycles after at two. The next decision comes before that and the one after
  // it comes later, so two places keep the engine at one pixel per interval.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(SCORE_PIXELS);
    end else if (start & !pixel_freed) begin
      credits <= credits - 1'b1;
    end else if (pixel_freed & !start) begin
      credits <= credits + 1'b1;
    end
  end

  // Eigenvector commit window
  // The projector takes a pixel's entries as its bands pass, from slot 5 to slot 3 of the next
  // interval, or to slot 2 at two cycles a band. A set is copied two cycles after the window is
  // flagged, so from slot 4 on. An interval that starts a block flags slot 2 alone, and an interval
  // with no pixel and no block open flags every slot from 2 on. A commit on an idle engine is then
  // taken within four cycles, before reg_ack can rise, where a single slot would leave it waiting up
  // to a whole interval.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_window <= 1'b0;
      engine_busy   <= 1'b0;
    end else begin
      commit_window <= pixel_valid ? (pixel_first & (slot == 6'd2)) : (!block_open & (slot >= 6'd2));
      engine_busy   <= (|block_ready) | block_open | (|drain_busy);
    end
  end

endmodule
