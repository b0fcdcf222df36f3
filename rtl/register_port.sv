// Serves the four-phase register port and holds the eigenvector sets and status in the core domain.
// The reg_clk side takes address, direction and data into its own registers with the request and flips a
// request phase. The clk side sees the phase through a synchronizer, carries the access out once and sets
// its served phase to match, which returns through a second synchronizer to raise reg_ack. Both phases sit
// on the register-port reset, so a core reset neither repeats an access nor drops an acknowledge.
// EIGEN writes wait while a commit is pending, so a set is never torn.
module register_port (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   handshake_rst_n,
  input  logic                   scan_en,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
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

  logic                   port_armed;
  logic                   port_open;
  logic                   port_take;
  logic                   port_clk;
  logic                   request_phase;
  logic                   served_synced;
  logic [7:0]             field_address;
  logic                   field_write;
  logic [15:0]            field_data;

  logic                   request_synced;
  logic                   served_phase;
  logic                   outstanding;
  logic                   access_busy;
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

  // Register-port side
  // The arm flag has no reset, so it goes on watching reg_req through a register-port reset. A request
  // that is still held after its acknowledge, or across the reset, is not taken again until reg_req has
  // been low.
  assign port_take = reg_req & port_armed & !port_open & (served_synced == request_phase);

  always_ff @(posedge reg_clk) begin
    port_armed <= !reg_req | (port_armed & !port_open);
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_open     <= 1'b0;
      request_phase <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      if (port_take) begin
        port_open     <= 1'b1;
        request_phase <= !request_phase;
      end
      if (port_open & (served_synced == request_phase)) begin
        port_open <= 1'b0;
        reg_ack   <= reg_req;
      end
      if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  clock_gate u_port_gate (
    .clk         (reg_clk),
    .enable      (port_take),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    field_address <= reg_addr;
    field_write   <= reg_we;
    field_data    <= reg_wdata[15:0];
  end

  // Request crossing
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_phase),
    .q     (request_synced)
  );

  // Access sequence
  // The served phase keeps its value through a core reset, which clears only the access in progress: one
  // that was not carried out is taken again once the reset ends.
  assign outstanding = request_synced ^ served_phase;
  assign take        = outstanding & !access_busy;
  assign blocked     = (|eigen_write_group) & commit_pending;
  assign execute     = access_busy & outstanding & !blocked;

  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      served_phase <= 1'b0;
    end else if (execute) begin
      served_phase <= request_synced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy       <= 1'b0;
      eigen_write_group <= 4'd0;
    end else begin
      if (take) begin
        access_busy <= 1'b1;
        for (int vector = 0; vector < 4; vector++) begin
          eigen_write_group[vector] <= field_write & (field_address[7:6] == 2'd0) & (field_address[5:4] == vector[1:0]);
        end
      end
      // An access is dropped when a register-port reset withdraws it before it is carried out, as an
      // EIGEN write waiting for a commit can be.
      if (access_busy & (execute | !outstanding)) begin
        access_busy       <= 1'b0;
        eigen_write_group <= 4'd0;
      end
    end
  end

  // The port's field registers hold still from the request until the served phase has come back.
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (outstanding),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (take) begin
      access_address <= field_address;
      access_write   <= field_write;
      access_data    <= field_data;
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

  // reg_rdata has no reset and loads only when a read is carried out, so it holds while reg_ack is high.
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
  sync_2ff u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (served_phase),
    .q     (served_synced)
  );

endmodule
