// Serves the four-phase register port and holds the eigenvector sets and status in the core domain.
// The reg_clk side takes address, direction and data into its own registers with the request and flips a
// request phase. The clk side sees the phase through a synchronizer, carries the access out once and sets
// its served phase to match, which returns through a second synchronizer to raise reg_ack. Both phases sit
// on the register-port reset, so a core reset neither repeats an access nor drops an acknowledge.
// EIGEN writes wait while a commit is pending, so a set is never torn.
module register_port (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,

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
  logic                   port_take;
  logic                   raise_live;
  logic                   raised_in_reset;
  logic                   port_open;
  logic                   served;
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
  logic                   eigen_write;
  logic                   blocked;
  logic                   execute;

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
  // An access is open from its take until the edge that raises its reg_ack: the first edge that sees reg_req
  // high once its served phase is back, however many edges see reg_req low before that. The arm flag has no
  // reset and watches reg_req through a register-port reset. An edge that sees reg_req low while no access is
  // open sets it, and a take needs it and the port out of reset, so a raise of reg_req before reg_ack is
  // never taken.
  // raised_in_reset keeps the order of a rise of reg_req and a fall of the reset between two edges, since it
  // clears at once while reg_req is high out of reset. At an edge in reset that sees reg_req high, a request
  // raised before the reset then loses the arm and one raised in the reset keeps it. Test mode holds the
  // clear off, as it holds the resets.
  assign port_take  = reg_req & port_armed & reg_rst_n;
  assign served     = served_synced == request_phase;
  assign raise_live = reg_req & reg_rst_n & !test_mode;

  always_ff @(posedge reg_clk) begin
    port_armed <= (!reg_req & !port_open) | (port_armed & !port_take & (reg_rst_n | raised_in_reset));
  end

  always_ff @(posedge reg_clk or posedge raise_live) begin
    if (raise_live) begin
      raised_in_reset <= 1'b0;
    end else begin
      raised_in_reset <= !reg_req | raised_in_reset;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_open     <= 1'b0;
      request_phase <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      port_open     <= port_take | (port_open & !(served & reg_req));
      request_phase <= request_phase ^ port_take;
      reg_ack       <= reg_req & (reg_ack | (port_open & served));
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
  // The output stage clears at once with the port's reset, so that an access already carried out is not seen
  // again.
  sync_2ff_clear u_request_sync (
    .clk   (clk),
    .rst_n (reg_rst_n),
    .d     (request_phase),
    .q     (request_synced)
  );

  // Access sequence
  // The field registers hold from the take until the served phase has returned. An access is carried out
  // once, at the second clk edge after the request shows. A core reset clears only access_busy, so an access
  // not yet carried out waits for the reset to end. A register-port reset clears both phases at once and so
  // withdraws it, as it can an EIGEN write waiting for a commit.
  assign outstanding = request_synced ^ served_phase;
  assign eigen_write = field_write & (field_address[7:6] == 2'd0);
  assign blocked     = eigen_write & commit_pending;
  assign execute     = access_busy & outstanding & !blocked;

  // The port's reset on reg_clk also clears the clk side's phases. When it ends they are 0, with 0 at their
  // inputs until the next take, so its release needs no synchronizer on clk.
  always_ff @(posedge clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      served_phase <= 1'b0;
    end else if (execute) begin
      served_phase <= request_synced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_busy <= 1'b0;
    end else begin
      access_busy <= outstanding;
    end
  end

  // Pending eigenvector set
  for (genvar vector = 0; vector < 4; vector++) begin : g_pending
    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (execute & eigen_write & (field_address[5:4] == vector[1:0])),
      .test_enable (scan_en),
      .gated_clk   (pending_clk[vector])
    );

    logic [15:0][15:0] entries;

    always_ff @(posedge pending_clk[vector] or negedge rst_n) begin
      if (!rst_n) begin
        entries <= '0;
      end else begin
        for (int band = 0; band < 16; band++) begin
          if (field_address[3:0] == band[3:0]) begin
            entries[band] <= field_data;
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
      if (execute & field_write & (field_address == CONTROL) & field_data[0] & !reset_seen) begin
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
      if (execute & field_write & (field_address == STATUS)) begin
        if (field_data[1]) begin
          framing_flag <= 1'b0;
        end
        if (field_data[3]) begin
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
    if (field_address[7:6] == 2'd0) begin
      read_value[15:0] = eigen_pending[field_address[5:4]][field_address[3:0]];
    end
    case (field_address)
      STATUS:        read_value = {28'd0, reset_seen, engine_busy, framing_flag, commit_pending};
      BLOCKS:        read_value = blocks;
      LEVEL_LATENCY: read_value = {24'd0, level_latency};
      DROPPED:       read_value = {16'd0, dropped};
      default:       ;
    endcase
  end

  // reg_rdata has no reset and loads only when an access is carried out, so it holds while reg_ack is high.
  // A write loads it too, where the interface leaves its value open.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (execute),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_value;
  end

  // Acknowledge crossing
  // No reset of its own: the handshake's reset holds the served phase at 0 for as long as the register-port
  // reset, which spans at least three reg_clk edges, and they clear both stages before the port leaves reset.
  sync_2ff u_acknowledge_sync (
    .clk   (reg_clk),
    .d     (served_phase),
    .q     (served_synced)
  );

endmodule
