--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -30,6 +30,7 @@
   localparam logic [7:0] STATUS        = 8'h41;
   localparam logic [7:0] BLOCKS        = 8'h42;
   localparam logic [7:0] LEVEL_LATENCY = 8'h43;
+  localparam logic [7:0] DROPPED       = 8'h44;
 
   logic                   request;
   logic                   access_busy;
@@ -53,6 +54,8 @@
   logic                   reset_seen;
   logic                   blocks_clk;
   logic [31:0]            blocks;
+  logic                   dropped_clk;
+  logic [15:0]            dropped;
   logic [31:0]            read_value;
   logic                   read_clk;
 
@@ -218,6 +221,24 @@
     end
   end
 
+  // Dropped frames
+  // One count for each pulse of the framing strobe, so a frame dropped by the framing rules counts once.
+  // The counter is gated by the strobe, as BLOCKS is by its own, and wraps from 0xFFFF to 0.
+  clock_gate u_dropped_gate (
+    .clk         (clk),
+    .enable      (framing_error),
+    .test_enable (scan_en),
+    .gated_clk   (dropped_clk)
+  );
+
+  always_ff @(posedge dropped_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped <= 16'd0;
+    end else begin
+      dropped <= dropped + 16'd1;
+    end
+  end
+
   // Read data
   always_comb begin
     read_value = 32'd0;
@@ -228,6 +249,7 @@
       STATUS:        read_value = {28'd0, reset_seen, engine_busy, framing_flag, commit_pending};
       BLOCKS:        read_value = blocks;
       LEVEL_LATENCY: read_value = {24'd0, level_latency};
+      DROPPED:       read_value = {16'd0, dropped};
       default:       ;
     endcase
   end
