// Collects each block's factor from the four tiles and streams it out in row-major order. A round-robin
// arbiter takes one drain entry a cycle into a register in the middle of the array, and the entry is
// written at its row-major address into the block's drain buffer. When all 136 entries are in, the
// buffer is read out on the factor stream and then freed for the block after next.
module factor_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       drain_valid,
  input  logic [3:0][31:0] drain_data,
  output logic [3:0]       drain_ready,

  input  logic [1:0]       drain_claim,
  output logic [1:0]       drain_busy,
  output logic             block_streamed,

  output logic [1:0]       macro_read,
  output logic [1:0]       macro_write,
  output logic [1:0][7:0]  macro_address,
  output logic [31:0]      macro_write_data,
  input  logic [1:0][31:0] macro_read_data,

  output logic             fac_tvalid,
  input  logic             fac_tready,
  output logic [31:0]      fac_tdata,
  output logic             fac_tlast
);

  localparam logic [7:0] LAST_ADDRESS = 8'd135;

  logic [3:0]       recent_grant;
  logic [3:0]       eligible;
  logic [3:0]       grant;
  logic [1:0]       grant_index;
  logic [1:0]       last_grant;
  logic [1:0]       candidate;
  logic             granted;

  logic             entry_clk;
  logic             entry_valid;
  logic             entry_buffer;
  logic [31:0]      entry_data;
  logic [7:0]       entry_count;
  logic             write_select;
  logic [3:0]       entry_row;
  logic [3:0]       entry_column;
  logic [7:0]       row_base;
  logic [7:0]       entry_address;

  logic             write_clk;
  logic             write_last;
  logic [7:0]       write_address;
  logic [1:0]       buffer_full;

  logic             streaming;
  logic             stream_select;
  logic [7:0]       read_next;
  logic [1:0]       outstanding;
  logic             issue;
  logic             read_clk;
  logic [7:0]       read_address;
  logic             read_last;
  logic [1:0]       read_pending;
  logic             pending_last;
  logic [1:0]       capture_clk;
  logic [1:0][31:0] captured;
  logic             captured_valid;
  logic             captured_last;
  logic             move;
  logic             output_clk;
  logic             accepted;
  logic             stream_done;

  // Round-robin arbiter
  // A tile registers drn_ready before it pops, so its head is stale in the cycle after a grant and is
  // not offered again until the cycle after that.
  assign eligible = drain_valid & ~recent_grant;

  always_comb begin
    grant       = 4'd0;
    grant_index = last_grant;
    granted     = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_grant + step[1:0];
      if (eligible[candidate] & !granted) begin
        grant[candidate] = 1'b1;
        grant_index      = candidate;
        granted          = 1'b1;
      end
    end
  end

  assign drain_ready = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_grant <= 4'd0;
      last_grant   <= 2'd3;
      entry_valid  <= 1'b0;
    end else begin
      recent_grant <= grant;
      last_grant   <= grant_index;
      entry_valid  <= granted;
    end
  end

  // Entry register in the middle of the array
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (|drain_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (granted) begin
      entry_data   <= drain_data[grant_index];
      entry_buffer <= write_select;
    end
  end

  // Block order of the entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count  <= 8'd0;
      write_select <= 1'b0;
      write_last   <= 1'b0;
    end else begin
      write_last <= entry_valid & (entry_count == LAST_ADDRESS);
      if (entry_valid) begin
        entry_count <= entry_count + 8'd1;
      end
      if (entry_valid & (entry_count == LAST_ADDRESS)) begin
        entry_count  <= 8'd0;
        write_select <= !write_select;
      end
    end
  end

  // Row-major address
  assign entry_row    = entry_data[31:28];
  assign entry_column = entry_data[27:24];

  always_comb begin
    case (entry_row)
      4'd0:    row_base = 8'd0;
      4'd1:    row_base = 8'd16;
      4'd2:    row_base = 8'd31;
      4'd3:    row_base = 8'd45;
      4'd4:    row_base = 8'd58;
      4'd5:    row_base = 8'd70;
      4'd6:    row_base = 8'd81;
      4'd7:    row_base = 8'd91;
      4'd8:    row_base = 8'd100;
      4'd9:    row_base = 8'd108;
      4'd10:   row_base = 8'd115;
      4'd11:   row_base = 8'd121;
      4'd12:   row_base = 8'd126;
      4'd13:   row_base = 8'd130;
      4'd14:   row_base = 8'd133;
      default: row_base = 8'd135;
    endcase
  end

  assign entry_address = row_base + {4'd0, entry_column - entry_row};

  // Buffer write beside the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_write <= 2'b00;
    end else begin
      macro_write[0] <= entry_valid & !entry_buffer;
      macro_write[1] <= entry_valid & entry_buffer;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address    <= entry_address;
    macro_write_data <= entry_data;
  end

  // Buffer state
  // A buffer is busy from its block's first pixel until its stream has ended, and full from its last
  // write until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy  <= 2'b00;
      buffer_full <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (drain_claim[buffer]) begin
          drain_busy[buffer] <= 1'b1;
        end
        if (write_last & (macro_write[buffer])) begin
          buffer_full[buffer] <= 1'b1;
        end
        if (stream_done & (stream_select == buffer[0])) begin
          drain_busy[buffer]  <= 1'b0;
          buffer_full[buffer] <= 1'b0;
        end
      end
    end
  end

  // Stream reads
  // At most two words are between the read and the port, which is all the capture and output
  // registers can hold.
  assign issue    = streaming & (read_next <= LAST_ADDRESS) & (outstanding != 2'd2);
  assign accepted = fac_tvalid & fac_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming     <= 1'b0;
      stream_select <= 1'b0;
      read_next     <= 8'd0;
      outstanding   <= 2'd0;
      macro_read    <= 2'b00;
      read_pending  <= 2'b00;
      pending_last  <= 1'b0;
    end else begin
      if (!streaming & buffer_full[stream_select]) begin
        streaming <= 1'b1;
        read_next <= 8'd0;
      end
      if (issue) begin
        read_next <= read_next + 8'd1;
      end
      if (issue & !accepted) begin
        outstanding <= outstanding + 2'd1;
      end
      if (accepted & !issue) begin
        outstanding <= outstanding - 2'd1;
      end
      if (stream_done) begin
        streaming     <= 1'b0;
        stream_select <= !stream_select;
      end
      macro_read[0] <= issue & !stream_select;
      macro_read[1] <= issue & stream_select;
      read_pending  <= macro_read;
      pending_last  <= read_last;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (streaming),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address <= read_next;
    read_last    <= (read_next == LAST_ADDRESS);
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_macro
    assign macro_address[buffer] = macro_write[buffer] ? write_address : read_address;

    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_pending[buffer]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[buffer])
    );

    logic [31:0] word;

    always_ff @(posedge capture_clk[buffer]) begin
      word <= macro_read_data[buffer];
    end

    assign captured[buffer] = word;
  end

  // Factor stream output
  assign move        = captured_valid & (!fac_tvalid | fac_tready);
  assign stream_done = accepted & fac_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      captured_last  <= 1'b0;
      fac_tvalid     <= 1'b0;
      block_streamed <= 1'b0;
    end else begin
      block_streamed <= stream_done;
      if (move) begin
        captured_valid <= 1'b0;
      end
      if (|read_pending) begin
        captured_valid <= 1'b1;
        captured_last  <= pending_last;
      end
      if (!fac_tvalid | fac_tready) begin
        fac_tvalid <= captured_valid;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (captured_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      fac_tdata <= 32'd0;
      fac_tlast <= 1'b0;
    end else if (move) begin
      fac_tdata <= captured[stream_select];
      fac_tlast <= captured_last;
    end
  end

endmodule
