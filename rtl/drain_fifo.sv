// Drain FIFO for the last pixel's results. Every unit can write an entry in the
// same cycle, and one entry a cycle leaves through the drain port register.
// The port's ready is registered at the tile edge, so an entry shown on
// drn_data leaves at the end of the cycle in which the ready register is set.
module drain_fifo #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             tree_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [UNITS-1:0] gain_last,
  input  logic [31:0]      result_word [UNITS],

  input  logic             drn_ready,
  output logic             drn_valid,
  output logic [31:0]      drn_data,

  output logic [2:0]       activity
);

  localparam int DEPTH = tile_schedule_pkg::DRAIN_DEPTH_OF[UNITS];
  localparam int POINTER = $clog2(DEPTH);
  localparam int COUNT = POINTER + 1;

  logic [UNITS-1:0]   write_q;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [COUNT-1:0]   count;
  logic               ready_q;
  logic [COUNT-1:0]   writes;
  logic [COUNT-1:0]   writes_next;
  logic               pop;
  logic               load;
  logic [COUNT-1:0]   count_next;

  // Occupancy
  always_comb begin
    writes = '0;
    writes_next = '0;
    for (int u = 0; u < UNITS; u++) begin
      writes = writes + COUNT'(write_q[u]);
      writes_next = writes_next + COUNT'(gain_last[u]);
    end
  end

  assign pop = drn_valid && ready_q;
  assign load = (!drn_valid || pop) && (count != '0);
  assign count_next = count + writes - COUNT'(load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready_q <= 1'b0;
      drn_valid <= 1'b0;
    end else begin
      assert (count_next <= COUNT'(DEPTH));
      write_q <= gain_last;
      write_pointer <= write_pointer + POINTER'(writes);
      read_pointer <= read_pointer + POINTER'(load);
      count <= count_next;
      ready_q <= drn_ready;
      drn_valid <= load || (drn_valid && !pop);
    end
  end

  // Entry enables, a cycle ahead of the write
  logic [DEPTH-1:0]   entry_enable;
  logic [DEPTH-1:0]   entry_enable_q;
  logic [UNITS-1:0]   entry_unit [DEPTH];
  logic [UNITS-1:0]   entry_unit_q [DEPTH];
  logic [POINTER-1:0] position;

  always_comb begin
    entry_enable = '0;
    for (int m = 0; m < DEPTH; m++) begin
      entry_unit[m] = '0;
    end
    position = write_pointer + POINTER'(writes);
    for (int u = 0; u < UNITS; u++) begin
      if (gain_last[u]) begin
        entry_enable[position] = 1'b1;
        entry_unit[position][u] = 1'b1;
        position = position + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_enable_q <= '0;
    end else begin
      entry_enable_q <= entry_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < DEPTH; m++) begin
      if (entry_enable[m]) begin
        entry_unit_q[m] <= entry_unit[m];
      end
    end
  end

  // Entries
  logic [31:0] entry [DEPTH];

  for (genvar m = 0; m < DEPTH; m++) begin : g_entry
    logic        entry_clock;
    logic [31:0] word;
    logic [31:0] value;

    always_comb begin
      word = '0;
      for (int u = 0; u < UNITS; u++) begin
        if (entry_unit_q[m][u]) begin
          word = word | result_word[u];
        end
      end
    end

    clock_gate u_clock_gate (
      .clk         (tree_clk),
      .enable      (entry_enable_q[m]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= word;
    end

    assign entry[m] = value;
  end

  // Port register
  // Its clock runs while the FIFO holds entries; the register loads only when
  // the port takes the entry it shows or shows none.
  logic out_enable_q;
  logic out_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_enable_q <= 1'b0;
    end else begin
      out_enable_q <= (count_next != '0);
    end
  end

  clock_gate u_out_clock (
    .clk         (tree_clk),
    .enable      (out_enable_q),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (load) begin
      drn_data <= entry[read_pointer];
    end
  end

  assign activity = {drn_valid, count != '0, |write_q};

endmodule
