// Serves the four-phase register port and holds the eigenvector sets and status in the core domain.
// The request crosses into the core clock through a synchronizer, the address and data are taken while it
// is held, and the access is done in the core domain. Its acknowledge flag crosses back through a
// synchronizer and two more flops. EIGEN writes wait while a commit is pending, so a set is never torn.
module register_port (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   acknowledge_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,
  output logic                   reg_ack,

  input  logic                   commit_window,
  output logic [3:0][15:0][15:0] eigen_current,

  input  logic                   framing_error,
  input  logic                   engine_busy,
  input  logic                   block_streamed,
  input  logic [7:0]             level_latency
);

  localparam logic [7:0] CONTROL       = 8'h40;
  localparam logic [7:0] STATUS        = 8'h41;
  localparam logic [7:0] BLOCKS        = 8'h42;
  localparam logic [7:0] LEVEL_LATENCY = 8'h43;
  localparam logic [7:0] DROPPED       = 8'h44;

  logic                   request;
  logic                   access_busy;
  logic                   access_done;
  logic                   take;
  logic                   blocked;
  logic                   execute;
  logic                   access_clk;
  logic [7:0]             access_address;
  logic                   access_write;
  logic [15:0]            access_data;
  logic [3:0]             eigen_write_group;

  logic [3:0]             pending_clk;
  logic [3:0][15:0][15:0] eigen_pending;
  logic                   commit_pending;
  logic                   commit_load;
  logic [3:0]             current_clk;

  logic                   framing_flag;
  logic                   reset_seen;
  logic                   blocks_clk;
  logic [31:0]            blocks;
  logic                   dropped_clk;
  logic [15:0]            dropped;
  logic [31:0]            read_value;
  logic                   read_clk;

  logic                   acknowledge_synced;
  logic                   acknowledge_stage;

  // Request crossing
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request)
  );

  // Access sequence
  assign take    = request & !access_busy & !access_done;
  assign blocked = (|eigen_write_group) & commit_pending;
  assign execute = access_busy & !blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy       <= 1'b0;
      access_done       <= 1'b0;
      eigen_write_group <= 4'd0;
    end else begin
      if (take) begin
        access_busy <= 1'b1;
        for (int vector = 0; vector < 4; vector++) begin
          eigen_write_group[vector] <= reg_we & (reg_addr[7:6] == 2'd0) & (reg_addr[5:4] == vector[1:0]);
        end
      end
      if (execute) begin
        access_busy       <= 1'b0;
        access_done       <= 1'b1;
        eigen_write_group <= 4'd0;
      end
      // A request withdrawn while its write waits for a commit (only a register-port reset can do
      // that) is dropped, so a later request is never acknowledged with the old access.
      if (access_busy & !execute & !request) begin
        access_busy       <= 1'b0;
        eigen_write_group <= 4'd0;
      end
      if (access_done & !request) begin
        access_done <= 1'b0;
      end
    end
  end

  // The port holds address and data while reg_req is high, so they are stable whenever the
  // synchronized request is.
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (take) begin
      access_address <= reg_addr;
      access_write   <= reg_we;
      access_data    <= reg_wdata[15:0];
    end
  end

  // Pending eigenvector set
  for (genvar vector = 0; vector < 4; vector++) begin : g_pending
    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (eigen_write_group[vector]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk[vector])
    );

    logic [15:0][15:0] entries;

    always_ff @(posedge pending_clk[vector] or negedge rst_n) begin
      if (!rst_n) begin
        entries <= '0;
      end else begin
        for (int band = 0; band < 16; band++) begin
          if (execute & (access_address[3:0] == band[3:0])) begin
            entries[band] <= access_data;
          end
        end
      end
    end

    assign eigen_pending[vector] = entries;
  end

  // Commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      commit_load    <= 1'b0;
    end else begin
      // The window can stay open for many cycles, and one copy is enough.
      commit_load <= commit_window & commit_pending & !commit_load;
      if (commit_load) begin
        commit_pending <= 1'b0;
      end
      if (execute & access_write & (access_address == CONTROL) & access_data[0] & !reset_seen) begin
        commit_pending <= 1'b1;
      end
    end
  end

  for (genvar vector = 0; vector < 4; vector++) begin : g_current
    clock_gate u_current_gate (
      .clk         (clk),
      .enable      (commit_load),
      .test_enable (scan_en),
      .gated_clk   (current_clk[vector])
    );

    logic [15:0][15:0] entries;

    always_ff @(posedge current_clk[vector] or negedge rst_n) begin
      if (!rst_n) begin
        entries <= '0;
      end else begin
        entries <= eigen_pending[vector];
      end
    end

    assign eigen_current[vector] = entries;
  end

  // Status
  // reset_seen comes out of every core reset set, and software clears it before reloading the set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_flag <= 1'b0;
      reset_seen   <= 1'b1;
    end else begin
      if (execute & access_write & (access_address == STATUS)) begin
        if (access_data[1]) begin
          framing_flag <= 1'b0;
        end
        if (access_data[3]) begin
          reset_seen <= 1'b0;
        end
      end
      if (framing_error) begin
        framing_flag <= 1'b1;
      end
    end
  end

  clock_gate u_blocks_gate (
    .clk         (clk),
    .enable      (block_streamed),
    .test_enable (scan_en),
    .gated_clk   (blocks_clk)
  );

  always_ff @(posedge blocks_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= 32'd0;
    end else begin
      blocks <= blocks + 32'd1;
    end
  end

  // Dropped frames
  // One count for each pulse of the framing strobe, so a frame dropped by the framing rules counts once.
  // The counter is gated by the strobe, as BLOCKS is by its own, and wraps from 0xFFFF to 0.
  clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (framing_error),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else begin
      dropped <= dropped + 16'd1;
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (access_address[7:6] == 2'd0) begin
      read_value[15:0] = eigen_pending[access_address[5:4]][access_address[3:0]];
    end
    case (access_address)
      STATUS:        read_value = {28'd0, reset_seen, engine_busy, framing_flag, commit_pending};
      BLOCKS:        read_value = blocks;
      LEVEL_LATENCY: read_value = {24'd0, level_latency};
      DROPPED:       read_value = {16'd0, dropped};
      default:       ;
    endcase
  end

  // reg_rdata has no reset and only loads while reg_ack is low, so it is stable when sampled.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_busy),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (execute & !access_write) begin
      reg_rdata <= read_value;
    end
  end

  // Acknowledge crossing
  // A core reset clears the synchronizer but not the two output flops, so reg_ack falls cleanly and
  // cannot rise for an access that the reset cut off.
  sync_2ff u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (acknowledge_rst_n),
    .d     (access_done),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      acknowledge_stage <= 1'b0;
      reg_ack           <= 1'b0;
    end else begin
      acknowledge_stage <= acknowledge_synced;
      reg_ack           <= acknowledge_stage;
    end
  end

endmodule
