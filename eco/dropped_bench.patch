--- a/tb/sunflower_model.sv
+++ b/tb/sunflower_model.sv
@@ -234,4 +234,48 @@
     endfunction
   endclass
 
+  // Frames dropped by the framing rules, as DROPPED counts them. Each drop is kept with the clk edge
+  // at which it is counted, so that a read can be judged by the edge at which it was carried out.
+  localparam int DROP_HISTORY = 256;
+
+  class drop_counter;
+    int total;
+    longint count_edges[$];
+
+    function new();
+      clear();
+    endfunction
+
+    function void clear();
+      total = 0;
+      count_edges.delete();
+    endfunction
+
+    function void record(longint count_edge);
+      total++;
+      count_edges.push_back(count_edge);
+      if (count_edges.size() > DROP_HISTORY)
+        void'(count_edges.pop_front());
+    endfunction
+
+    function logic [15:0] value();
+      return 16'(total);
+    endfunction
+
+    // A read carried out at the edge that counts a drop returns the count without it.
+    function logic [15:0] read_at(longint clk_edge);
+      int count;
+      count = total;
+      for (int i = count_edges.size() - 1; i >= 0 && count_edges[i] >= clk_edge; i--)
+        count--;
+      return 16'(count);
+    endfunction
+
+    function longint last_edge();
+      if (count_edges.size() == 0)
+        return -1;
+      return count_edges[count_edges.size() - 1];
+    endfunction
+  endclass
+
 endpackage
--- a/tb/sunflower_pca_tb.sv
+++ b/tb/sunflower_pca_tb.sv
@@ -36,10 +36,18 @@
   localparam int COMMIT_SWEEP_LEAD = 12;
   localparam int COMMIT_SWEEP_POINTS = 10;
 
+  // Dropped frames
+  // A drop is counted two clk edges after the transfer of the beat that ends the frame.
+  localparam int DROP_COUNT_EDGES = 2;
+  localparam int DROP_SWEEP_FIRST = -4;
+  localparam int DROP_SWEEP_LAST = 3;
+  localparam int WRAP_HALF = 32'h7fff;
+
   localparam logic [7:0] CONTROL = 8'h40;
   localparam logic [7:0] STATUS = 8'h41;
   localparam logic [7:0] BLOCKS = 8'h42;
   localparam logic [7:0] LEVEL_LATENCY = 8'h43;
+  localparam logic [7:0] DROPPED = 8'h44;
 
   localparam logic [31:0] COMMIT_PENDING = 32'h1;
   localparam logic [31:0] FRAMING_ERROR = 32'h2;
@@ -151,6 +159,7 @@
   int hold_count = -1;
   int pixel_gap_percent = 0;
   block_framer framer;
+  drop_counter drops;
 
   // Expected outputs
   block_reference score_queue[$];
@@ -240,6 +249,7 @@
     blocks_started = 0;
     blocks_finished = 0;
     framer.restart();
+    drops.clear();
     foreach (pending_set[k, b]) begin
       pending_set[k][b] = '0;
       current_set[k][b] = '0;
@@ -313,6 +323,9 @@
     if (frame_event == FRAME_DROPPED) begin
       blocks_dropped++;
       framing_error_expected = 1'b1;
+
+      // The beat is taken at the next clk edge.
+      drops.record(cycle + 1 + DROP_COUNT_EDGES);
     end
     if (frame_event == FRAME_COMPLETE)
       complete_block();
@@ -686,6 +699,7 @@
       check_read(BLOCKS, 32'(blocks_finished), '1, "completed blocks");
       check_read(LEVEL_LATENCY, 32'(level_expected), '1, "level latency");
       check_read(STATUS, status_expected(), STATUS_BITS, "status when idle");
+      check_read(DROPPED, 32'(drops.value()), '1, "dropped frames");
     endtask
 
     task finish_run();
@@ -1483,6 +1497,7 @@
         fail($sformatf("%s: %0d blocks complete and %0d dropped, expected %0d and %0d", what,
                        completed.size() - blocks_before, blocks_dropped - drops_before, complete_count, drop_count));
       check_read(STATUS, FRAMING_ERROR, FRAMING_ERROR, what);
+      check_read(DROPPED, 32'(drops.value()), '1, $sformatf("%s, dropped frames", what));
       register_write(STATUS, 32'h0);
       check_read(STATUS, FRAMING_ERROR, FRAMING_ERROR, "framing error kept by a write of 0");
       register_write(STATUS, FRAMING_ERROR);
@@ -1566,6 +1581,353 @@
       final_checks();
     endtask
 
+    // Dropped frames
+    // The access is raised at once, between reg_clk edges, so that its place against clk is known.
+    task access_now(input bit write, input logic [7:0] address, input logic [31:0] data,
+                    output logic [31:0] read_data, output longint first_edge, output longint ack_cycle);
+      realtime raised;
+      int edges;
+
+      drive_reg_addr = address;
+      drive_reg_we = write;
+      drive_reg_wdata = data;
+      drive_reg_req = 1'b1;
+      -> drive_update;
+      read_active = !write;
+      raised = $realtime;
+      first_edge = cycle + 1;
+      edges = 0;
+      do begin
+        @(negedge reg_clk);
+        #2ps;
+        edges++;
+        if (edges > ACCESS_LIMIT)
+          fail($sformatf("no acknowledge for the access to %h", address));
+      end while (reg_ack !== 1'b1);
+      read_data = reg_rdata;
+      ack_cycle = cycle;
+      if ($realtime - raised > (ACCESS_BOUND + 0.5) * REGISTER_PERIOD_NS + 0.1)
+        fail($sformatf("the access to %h took %0.1f ns", address, $realtime - raised));
+      if (!write && $isunknown(read_data))
+        fail($sformatf("unknown read data %h from %h", read_data, address));
+
+      drive_reg_req = 1'b0;
+      drive_reg_addr = 8'(source.word());
+      drive_reg_we = source.word() % 2;
+      drive_reg_wdata = source.word();
+      -> drive_update;
+      edges = 0;
+      do begin
+        @(negedge reg_clk);
+        #2ps;
+        edges++;
+        if (edges > ACCESS_BOUND)
+          fail($sformatf("reg_ack stays high after the access to %h", address));
+      end while (reg_ack !== 1'b0);
+      read_active = 1'b0;
+    endtask
+
+    task check_dropped(string what);
+      check_read(DROPPED, 32'(drops.value()), '1, what);
+    endtask
+
+    // A read of DROPPED returns the count at one of the edges between its request and its acknowledge.
+    task check_dropped_read(logic [31:0] data, longint first_edge, longint last_edge, string what);
+      bit found;
+
+      found = 1'b0;
+      for (longint clk_edge = first_edge; clk_edge <= last_edge; clk_edge++)
+        if (data === {16'd0, drops.read_at(clk_edge)})
+          found = 1'b1;
+      if (!found)
+        fail($sformatf("%s: DROPPED reads %h, not the count at any edge from %0d (%h) to %0d (%h)", what, data,
+                       first_edge, drops.read_at(first_edge), last_edge, drops.read_at(last_edge)));
+    endtask
+
+    task read_dropped_moving(string what);
+      logic [31:0] data;
+      register_read(DROPPED, data);
+      check_dropped_read(data, last_request_cycle + 1, last_ack_cycle, what);
+    endtask
+
+    task expect_dropped_row(int drops_before, int blocks_before, int added, int complete_count, string row);
+      wait_idle(row, 6 * BLOCK_CYCLES);
+      if (drops.total - drops_before != added)
+        fail($sformatf("%s: the model dropped %0d frames, the framing table adds %0d to DROPPED", row,
+                       drops.total - drops_before, added));
+      if (completed.size() - blocks_before != complete_count)
+        fail($sformatf("%s: %0d blocks complete, expected %0d", row, completed.size() - blocks_before,
+                       complete_count));
+      check_dropped(row);
+    endtask
+
+    // A frame of one beat is dropped against one access. The access is raised offset clk edges after
+    // the edge that takes the beat, or before it for a negative offset.
+    task drop_against_access(int offset, bit write, logic [7:0] address, logic [31:0] data,
+                             output logic [31:0] read_data, output longint first_edge, output longint ack_cycle);
+      hold_count = 0;
+      push_beats(source.block(DATA_RANDOM), 0, 0, 1'b1);
+      wait_cycles(2);
+      @(posedge clk);
+      #1ns;
+      fork
+        begin
+          repeat ((offset > 0) ? offset : 0) begin
+            @(posedge clk);
+            #1ns;
+          end
+          access_now(write, address, data, read_data, first_edge, ack_cycle);
+        end
+        begin
+          repeat ((offset < 0) ? -offset : 0) begin
+            @(posedge clk);
+            #1ns;
+          end
+          hold_count = -1;
+        end
+      join
+      wait_idle("drop against an access", 4 * BLOCK_CYCLES);
+      if (first_edge - (drops.last_edge() - DROP_COUNT_EDGES) != offset)
+        fail($sformatf("the beat for an access %0d edges after it was not taken at the planned edge", offset));
+    endtask
+
+    // A read carried out at the edge that counts a drop returns the count without it, and a STATUS
+    // clear carried out at the edge that sets framing_error loses to the new error. A read and a write
+    // raised at the same point pass the same synchronizer and access, so at every offset the read must
+    // return the old count exactly where the clear leaves the flag set. The sweep has to cross the
+    // drop, so that one of its offsets meets it at the counting edge.
+    task sweep_drops_against_access();
+      bit read_old[int];
+      bit flag_kept[int];
+      logic [31:0] data;
+      logic [15:0] old_count;
+      longint first_edge;
+      longint ack_cycle;
+      int crossing;
+
+      for (int offset = DROP_SWEEP_FIRST; offset <= DROP_SWEEP_LAST; offset++) begin
+        // Read
+        old_count = drops.value();
+        drop_against_access(offset, 1'b0, DROPPED, source.word(), data, first_edge, ack_cycle);
+        check_dropped_read(data, first_edge, ack_cycle, $sformatf("read %0d edges after a drop", offset));
+        if (data !== {16'd0, old_count} && data !== {16'd0, old_count + 16'd1})
+          fail($sformatf("read %0d edges after a drop returned %h, neither the old %h nor the new count", offset,
+                         data, old_count));
+        read_old[offset] = data === {16'd0, old_count};
+
+        // STATUS clear
+        register_write(STATUS, FRAMING_ERROR);
+        drop_against_access(offset, 1'b1, STATUS, FRAMING_ERROR, data, first_edge, ack_cycle);
+        register_read(STATUS, data);
+        flag_kept[offset] = data[1];
+        framing_error_expected = data[1];
+        check_dropped($sformatf("count after a STATUS clear %0d edges after a drop", offset));
+
+        // Write to DROPPED
+        drop_against_access(offset, 1'b1, DROPPED, source.word(), data, first_edge, ack_cycle);
+        check_dropped($sformatf("count after a write to DROPPED %0d edges after a drop", offset));
+      end
+
+      crossing = DROP_SWEEP_FIRST - 1;
+      for (int offset = DROP_SWEEP_FIRST; offset <= DROP_SWEEP_LAST; offset++) begin
+        if (read_old[offset] != flag_kept[offset])
+          fail($sformatf("access %0d edges after a drop: the read returned the %s count, but the STATUS clear %s",
+                         offset, read_old[offset] ? "old" : "new", flag_kept[offset] ? "lost to the new error" :
+                         "cleared the new error"));
+        if (read_old[offset]) begin
+          if (crossing != offset - 1)
+            fail($sformatf("a read %0d edges after a drop returned the old count after an earlier one had the new",
+                           offset));
+          crossing = offset;
+        end
+      end
+      if (crossing < DROP_SWEEP_FIRST || crossing >= DROP_SWEEP_LAST)
+        fail($sformatf("reads from %0d to %0d edges after a drop did not cross it", DROP_SWEEP_FIRST,
+                       DROP_SWEEP_LAST));
+      else
+        $display("reads return the old count up to %0d edges after a drop, and the new from %0d", crossing,
+                 crossing + 1);
+    endtask
+
+    task test_dropped();
+      block_reference block;
+      logic [31:0] writes[3];
+      logic [31:0] data;
+      longint first_edge;
+      longint ack_cycle;
+      int drops_before;
+      int blocks_before;
+      int lost;
+      int edges;
+
+      setup();
+      check_dropped("DROPPED after the core reset");
+
+      // Framing table
+      drops_before = drops.total;
+      blocks_before = completed.size();
+      push_block(source.block(DATA_RANDOM));
+      expect_dropped_row(drops_before, blocks_before, 0, 1, "complete block");
+
+      lost = source.below(BEATS - 1);
+      drops_before = drops.total;
+      blocks_before = completed.size();
+      block = source.block(DATA_RANDOM);
+      push_beats(block, 0, lost - 1, 1'b0);
+      push_beats(block, lost + 1, BEATS - 1, 1'b1);
+      push_block(source.block(DATA_RANDOM));
+      expect_dropped_row(drops_before, blocks_before, 1, 1, $sformatf("beat %0d lost", lost));
+
+      drops_before = drops.total;
+      blocks_before = completed.size();
+      push_beats(source.block(DATA_RANDOM), 0, BEATS - 2, 1'b0);
+      push_block(source.block(DATA_RANDOM));
+      expect_dropped_row(drops_before, blocks_before, 1, 1, "beat 255 lost");
+
+      drops_before = drops.total;
+      blocks_before = completed.size();
+      push_beats(source.block(DATA_RANDOM), 0, BEATS - 1, 1'b0);
+      push_block(source.block(DATA_RANDOM));
+      push_block(source.block(DATA_RANDOM));
+      expect_dropped_row(drops_before, blocks_before, 3, 1, "pix_tlast flag missing");
+
+      // Writes
+      writes = '{32'h0000_0000, 32'hffff_ffff, source.word()};
+      foreach (writes[i]) begin
+        register_write(DROPPED, writes[i]);
+        check_dropped($sformatf("DROPPED after a write of %h", writes[i]));
+      end
+      register_write(STATUS, FRAMING_ERROR);
+      check_status("framing error cleared");
+      check_dropped("DROPPED after framing_error is cleared");
+
+      // Addresses above DROPPED
+      for (int address = 8'h45; address <= 8'hff; address++)
+        check_read(8'(address), 0, '1, "address above DROPPED");
+
+      sweep_drops_against_access();
+
+      // Register-port reset between accesses
+      @(posedge reg_clk);
+      #1ns;
+      drive_reg_rst_n = 1'b0;
+      -> drive_update;
+      repeat (4) @(posedge reg_clk);
+      #1ns;
+      drive_reg_rst_n = 1'b1;
+      -> drive_update;
+      repeat (2) @(posedge reg_clk);
+      check_dropped("DROPPED read in the first cycle after the register-port reset");
+
+      // Register-port reset during a read of DROPPED, with the request held through it
+      @(negedge reg_clk);
+      #2ps;
+      drive_reg_addr = DROPPED;
+      drive_reg_we = 1'b0;
+      drive_reg_req = 1'b1;
+      -> drive_update;
+      read_active = 1'b1;
+      repeat (2) @(negedge reg_clk);
+      @(posedge reg_clk);
+      #1ns;
+      drive_reg_rst_n = 1'b0;
+      -> drive_update;
+      repeat (5) @(posedge reg_clk);
+      #1ns;
+      drive_reg_rst_n = 1'b1;
+      -> drive_update;
+      edges = 0;
+      do begin
+        @(negedge reg_clk);
+        #2ps;
+        edges++;
+        if (edges > ACCESS_BOUND + 2)
+          fail("no acknowledge after the register-port reset for the held read of DROPPED");
+      end while (reg_ack !== 1'b1);
+      if (reg_rdata !== 32'(drops.value()))
+        fail($sformatf("held read of DROPPED across the register-port reset returned %h, expected %h", reg_rdata,
+                       drops.value()));
+      drive_reg_req = 1'b0;
+      -> drive_update;
+      edges = 0;
+      do begin
+        @(negedge reg_clk);
+        #2ps;
+        edges++;
+        if (edges > ACCESS_BOUND)
+          fail("reg_ack stays high after the held read of DROPPED");
+      end while (reg_ack !== 1'b0);
+      read_active = 1'b0;
+      check_status("status after the register-port resets");
+
+      // Core reset at beat 100
+      // The rest of the cut block is held until DROPPED has been read in the first clk cycle after the
+      // reset, so that the read meets the cleared count alone.
+      if (drops.value() == 0)
+        fail("no frames dropped before the core reset");
+      check_dropped("DROPPED before the core reset");
+      blocks_before = completed.size();
+      hold_count = 100;
+      push_block(source.block(DATA_RANDOM));
+      push_block(source.block(DATA_RANDOM));
+      while (framer.count != 100 || presented)
+        @(negedge clk);
+      @(posedge clk);
+      #1ns;
+      drive_rst_n = 1'b0;
+      -> drive_update;
+      core_reset_model();
+      hold_count = 0;
+      repeat (10) @(posedge clk);
+      #1ns;
+      release_core_reset();
+      repeat (2) @(posedge clk);
+      #1ns;
+      access_now(1'b0, DROPPED, source.word(), data, first_edge, ack_cycle);
+      if (data !== 32'h0)
+        fail($sformatf("DROPPED read in the first cycle after the core reset returned %h, expected 0", data));
+      check_dropped("DROPPED while the rest of the cut block is held");
+      hold_count = -1;
+      expect_dropped_row(0, blocks_before, 1, 1, "core reset at beat 100");
+      final_checks();
+    endtask
+
+    // Frames of one beat, each dropped by its pix_tlast on beat 0, with DROPPED read all along
+    task stream_drops(int count);
+      block_reference block;
+
+      block = source.block(DATA_RANDOM);
+      for (int n = 0; n < count; n++)
+        push_beats(block, n % BEATS, n % BEATS, 1'b1);
+      while (beat_queue.size() != 0 || presented)
+        read_dropped_moving("DROPPED read while frames are dropped");
+      wait_idle("single-beat frames", 4 * BLOCK_CYCLES);
+      wait_cycles(DROP_COUNT_EDGES + 2);
+    endtask
+
+    task check_dropped_value(logic [15:0] value, string what);
+      if (drops.value() != value)
+        fail($sformatf("%s: the model counts %h dropped frames, expected %h", what, drops.value(), value));
+      check_read(DROPPED, {16'd0, value}, '1, what);
+    endtask
+
+    task test_dropped_wrap();
+      check_dropped_value(16'h0000, "DROPPED after the core reset");
+      stream_drops(WRAP_HALF);
+      check_dropped_value(16'h7fff, "DROPPED after 0x7fff drops");
+      stream_drops(1);
+      check_dropped_value(16'h8000, "DROPPED after 0x8000 drops");
+      stream_drops(WRAP_HALF);
+      check_dropped_value(16'hffff, "DROPPED after 0xffff drops");
+      stream_drops(1);
+      check_dropped_value(16'h0000, "DROPPED after 65,536 drops");
+      stream_drops(1);
+      check_dropped_value(16'h0001, "DROPPED after 65,537 drops");
+
+      push_block(source.block(DATA_RANDOM));
+      final_checks();
+    endtask
+
   endclass
 
   bench_tests tests;
@@ -1581,6 +1943,7 @@
 
   initial begin
     framer = new();
+    drops = new();
     foreach (pending_set[k, b]) begin
       pending_set[k][b] = '0;
       current_set[k][b] = '0;
@@ -1634,6 +1997,14 @@
         watchdog_blocks = 40;
         tests.test_data();
       end
+      "dropped": begin
+        watchdog_blocks = 40;
+        tests.test_dropped();
+      end
+      "dropped_wrap": begin
+        watchdog_blocks = 48;
+        tests.test_dropped_wrap();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     tests.finish_run();
