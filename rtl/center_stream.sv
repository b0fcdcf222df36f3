// Reads a started pixel back from its block buffer and puts its centered bands on the sample bus. The
// four words of the pixel are read at slots 0, 4, 8 and 12, each landing in a register beside its macro
// two cycles later. One band per cycle is then selected with its block mean, and the difference leaves
// from the bus register, band b in slot 5 + b (mod 17), so the bus idles once per interval.
module center_stream (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [4:0]            slot,
  input  logic                  pixel_valid,
  input  logic                  pixel_buffer,
  input  logic [5:0]            pixel_index,
  input  logic                  pixel_first,
  input  logic                  pixel_last,
  input  logic                  pixel_parity,

  input  logic [1:0][15:0][15:0] band_mean,
  output logic [1:0]            read_request,
  output logic [7:0]            read_address,
  input  logic [1:0][63:0]      read_data,

  output logic                  smp_valid,
  output logic [16:0]           smp_data,
  output logic                  smp_first,
  output logic                  smp_last,
  output logic                  smp_parity,
  output logic                  smp_sync
);

  logic            read_slot;
  logic [1:0]      read_pending;
  logic            address_clk;
  logic [1:0]      capture_clk;
  logic [1:0][63:0] captured;

  logic [4:0]      select_band;
  logic            select_load;
  logic            select_buffer;
  logic            select_first;
  logic            select_last;
  logic            select_parity;
  logic            select_clk;
  logic [15:0]     select_sample;
  logic [15:0]     select_mean;

  logic            difference_valid;
  logic            bus_clk;

  // Word reads
  assign read_slot = pixel_valid & (slot[1:0] == 2'd0) & !slot[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 2'b00;
      read_pending <= 2'b00;
    end else begin
      read_request[0] <= read_slot & !pixel_buffer;
      read_request[1] <= read_slot & pixel_buffer;
      read_pending    <= read_request;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (pixel_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_address <= {pixel_index, slot[3:2]};
  end

  // Read data registers beside the macros
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_capture
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_pending[buffer]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[buffer])
    );

    logic [63:0] word;

    always_ff @(posedge capture_clk[buffer]) begin
      word <= read_data[buffer];
    end

    assign captured[buffer] = word;
  end

  // Band select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_band   <= 5'd0;
      select_load   <= 1'b0;
      select_buffer <= 1'b0;
      select_first  <= 1'b0;
      select_last   <= 1'b0;
      select_parity <= 1'b0;
    end else if (slot == 5'd2) begin
      select_band   <= 5'd0;
      select_load   <= pixel_valid;
      select_buffer <= pixel_buffer;
      select_first  <= pixel_first;
      select_last   <= pixel_last;
      select_parity <= pixel_parity;
    end else begin
      select_band <= select_band + 5'd1;
      if (select_band == 5'd15) begin
        select_load <= 1'b0;
      end
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_sample <= captured[select_buffer][16 * select_band[1:0] +: 16];
    select_mean   <= band_mean[select_buffer][select_band[3:0]];
  end

  // Sample bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      smp_valid        <= 1'b0;
      smp_first        <= 1'b0;
      smp_last         <= 1'b0;
      smp_parity       <= 1'b0;
      smp_sync         <= 1'b0;
    end else begin
      difference_valid <= select_load;
      smp_valid        <= difference_valid;
      smp_first        <= select_first;
      smp_last         <= select_last;
      smp_parity       <= select_parity;
      smp_sync         <= (slot == 5'd4);
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    smp_data <= {1'b0, select_sample} - {1'b0, select_mean};
  end

endmodule
