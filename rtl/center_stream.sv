// Reads a started pixel back from its block buffer and puts its centered bands on the sample bus, one band
// every BAND_SPACING cycles. The four words of the pixel are read at slots 0, 4, 8 and 12 times the
// spacing, each landing in a register beside its macro two cycles later. Each band is then selected with
// its block mean, and the difference leaves from the bus register, band b from slot 5 + b x spacing and
// held for the spacing, so the bus idles for the rest of the interval.
module center_stream #(
  parameter int BAND_SPACING = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [5:0]            slot,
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

  localparam int WORD_SHIFT = $clog2(4 * BAND_SPACING);
  localparam int BAND_SHIFT = $clog2(BAND_SPACING);
  localparam int STEPS = 16 * BAND_SPACING;
  localparam int STEP_WIDTH = $clog2(STEPS);
  localparam logic [STEP_WIDTH-1:0] LAST_STEP = STEP_WIDTH'(STEPS - 1);
  localparam logic [STEP_WIDTH-1:0] PHASE_MASK = STEP_WIDTH'(BAND_SPACING - 1);

  logic                  read_slot;
  logic [1:0]            read_pending;
  logic                  address_clk;
  logic [1:0]            capture_clk;
  logic [1:0][63:0]      captured;

  logic [STEP_WIDTH-1:0] select_step;
  logic [3:0]            select_band;
  logic                  select_band_end;
  logic                  select_load;
  logic                  select_take;
  logic                  select_buffer;
  logic                  select_first;
  logic                  select_last;
  logic                  select_parity;
  logic                  select_clk;
  logic [15:0]           select_sample;
  logic [15:0]           select_mean;

  logic                  difference_valid;
  logic                  difference_take;
  logic                  bus_clk;

  // Word reads
  assign read_slot = pixel_valid
                   & (slot[WORD_SHIFT-1:0] == '0)
                   & (slot < 6'(STEPS));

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
    read_address <= {pixel_index, slot[WORD_SHIFT +: 2]};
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
  // select_load covers every cycle of the pixel's bands, and select_take only the first cycle of each
  // band, so the select and bus registers load once a band and hold it for the spacing.
  assign select_band     = select_step[BAND_SHIFT +: 4];
  assign select_band_end = ((select_step & PHASE_MASK) == PHASE_MASK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_step   <= '0;
      select_load   <= 1'b0;
      select_take   <= 1'b0;
      select_buffer <= 1'b0;
      select_first  <= 1'b0;
      select_last   <= 1'b0;
      select_parity <= 1'b0;
    end else if (slot == 6'd2) begin
      select_step   <= '0;
      select_load   <= pixel_valid;
      select_take   <= pixel_valid;
      select_buffer <= pixel_buffer;
      select_first  <= pixel_first;
      select_last   <= pixel_last;
      select_parity <= pixel_parity;
    end else begin
      select_step <= select_step + 1'b1;
      select_take <= select_load & select_band_end & (select_step != LAST_STEP);
      if (select_step == LAST_STEP) begin
        select_load <= 1'b0;
      end
    end
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_take),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_sample <= captured[select_buffer][16 * select_band[1:0] +: 16];
    select_mean   <= band_mean[select_buffer][select_band];
  end

  // Sample bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_take  <= 1'b0;
      smp_valid        <= 1'b0;
      smp_first        <= 1'b0;
      smp_last         <= 1'b0;
      smp_parity       <= 1'b0;
      smp_sync         <= 1'b0;
    end else begin
      difference_valid <= select_load;
      difference_take  <= select_take;
      smp_valid        <= difference_valid;
      smp_first        <= select_first;
      smp_last         <= select_last;
      smp_parity       <= select_parity;
      smp_sync         <= (slot == 6'd4);
    end
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (difference_take),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    smp_data <= {1'b0, select_sample} - {1'b0, select_mean};
  end

endmodule
