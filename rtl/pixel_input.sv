// Takes the pixel stream into the two block buffers and forms each block's band means. A beat is
// registered at the port, then written at its beat count into the buffer being filled while its four
// samples are added into the band sums. The block is framed by the count and resynchronized on
// pix_tlast, and a complete block turns its sums into that buffer's means before it is offered.
module pixel_input (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   pix_tvalid,
  output logic                   pix_tready,
  input  logic [63:0]            pix_tdata,
  input  logic                   pix_tlast,

  input  logic [1:0]             block_release,
  output logic [1:0]             block_ready,
  output logic [1:0][15:0][15:0] band_mean,
  output logic                   framing_error,

  output logic [1:0]             write_request,
  output logic [7:0]             write_address,
  output logic [63:0]            write_data
);

  // Sums start at 32, so the top bits of a finished sum are already the rounded mean.
  localparam logic [21:0] SUM_START = 22'd32;

  logic                  port_clk;
  logic                  beat_valid;
  logic [63:0]           beat_data;
  logic                  beat_last;

  logic [7:0]            beat_count;
  logic                  count_end;
  logic                  block_done;
  logic                  early_last;
  logic                  missing_last;
  logic [7:0]            beat_address;
  logic                  fill_buffer;
  logic [8:0]            beats_ahead;
  logic                  ready_next;

  logic                  write_clk;
  logic [1:0]            write_phase;
  logic                  write_restart;
  logic [3:0]            sum_load;
  logic [3:0]            sum_clk;
  logic [3:0][3:0][21:0] band_sum;
  logic [3:0][21:0]      lane_sum;

  logic                  block_finishing;
  logic                  finishing_buffer;
  logic [1:0]            mean_load;
  logic [1:0]            mean_clk;

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      pix_tready <= ready_next;
      beat_valid <= pix_tvalid & pix_tready;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pix_tready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    beat_data <= pix_tdata;
    beat_last <= pix_tlast;
  end

  // Block framing
  assign count_end    = (beat_count == 8'd255);
  assign block_done   = beat_valid & beat_last & count_end;
  assign early_last   = beat_valid & beat_last & !count_end;
  assign missing_last = beat_valid & !beat_last & count_end;
  assign beat_address = missing_last ? 8'd0 : beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count    <= 8'd0;
      fill_buffer   <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= early_last | missing_last;
      if (beat_valid) begin
        beat_count <= beat_address + 8'd1;
      end
      if (beat_valid & beat_last) begin
        beat_count <= 8'd0;
      end
      if (block_done) begin
        fill_buffer <= !fill_buffer;
      end
    end
  end

  // Flow control
  // The ready flop cannot see the beat accepted in its own cycle, so while the other buffer is still
  // being read we stop early enough that no beat can follow a block end into it.
  assign beats_ahead = {1'b0, beat_count} + {8'd0, beat_valid} + {8'd0, pix_tready};
  assign ready_next  = !block_ready[fill_buffer]
                     & (!block_ready[!fill_buffer] | (beats_ahead <= 9'd255));

  // Buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 2'b00;
      sum_load      <= 4'd0;
    end else begin
      write_request[0] <= beat_valid & !fill_buffer;
      write_request[1] <= beat_valid & fill_buffer;
      for (int phase = 0; phase < 4; phase++) begin
        sum_load[phase] <= beat_valid & (beat_address[1:0] == phase[1:0]);
      end
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= beat_address;
    write_data    <= beat_data;
    write_phase   <= beat_address[1:0];
    write_restart <= (beat_address[7:2] == 6'd0);
  end

  // Band sums
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_sum[lane] = (write_restart ? SUM_START : band_sum[write_phase][lane])
                          + {6'd0, write_data[16 * lane +: 16]};
  end

  for (genvar phase = 0; phase < 4; phase++) begin : g_sum
    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_load[phase]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[phase])
    );

    logic [3:0][21:0] phase_sum;

    always_ff @(posedge sum_clk[phase]) begin
      phase_sum <= lane_sum;
    end

    assign band_sum[phase] = phase_sum;
  end

  // Block means
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_finishing  <= 1'b0;
      finishing_buffer <= 1'b0;
      mean_load        <= 2'b00;
      block_ready      <= 2'b00;
    end else begin
      block_finishing  <= block_done;
      finishing_buffer <= fill_buffer;
      mean_load[0]     <= block_finishing & !finishing_buffer;
      mean_load[1]     <= block_finishing & finishing_buffer;
      block_ready      <= (block_ready | mean_load) & ~block_release;
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_mean
    clock_gate u_mean_gate (
      .clk         (clk),
      .enable      (mean_load[buffer]),
      .test_enable (scan_en),
      .gated_clk   (mean_clk[buffer])
    );

    logic [15:0][15:0] mean;

    always_ff @(posedge mean_clk[buffer]) begin
      for (int band = 0; band < 16; band++) begin
        mean[band] <= band_sum[band / 4][band % 4][21:6];
      end
    end

    assign band_mean[buffer] = mean;
  end

endmodule
