diff -ruN a/model/rxp_model.sv b/model/rxp_model.sv
--- a/model/rxp_model.sv
+++ b/model/rxp_model.sv
@@ -127,6 +127,9 @@
     int              buffer_limit;
     frame_prediction frames[$];
 
+    // STATUS.frame_drop, set by every frame that the drop counters count
+    bit              frame_drop;
+
     // Guest bytes that frames write, and the frame that writes each
     byte unsigned    expected[longint unsigned];
     int              owner[longint unsigned];
@@ -138,6 +141,7 @@
       end
       queue_count = 256;
       buffer_limit = 32;
+      frame_drop = 0;
     endfunction
 
     // Program a queue as software does before enabling it
@@ -211,6 +215,7 @@
       if (q >= queue_count || !state.enable) begin
         frame.result = FRAME_DROPPED;
         state.frames_dropped++;
+        frame_drop = 1;
         return frame;
       end
 
@@ -242,15 +247,18 @@
       if (frame.buffers.size() == 0) begin
         frame.result = FRAME_DROPPED;
         state.frames_dropped++;
+        frame_drop = 1;
         return frame;
       end
 
       frame.num_buffers = frame.buffers.size();
       frame.result = cut ? FRAME_CUT : FRAME_DELIVERED;
-      if (cut)
+      if (cut) begin
         state.frames_dropped++;
-      else
+        frame_drop = 1;
+      end else begin
         state.frames_delivered++;
+      end
 
       // Expected buffer content
       position = 0;
@@ -281,7 +289,7 @@
       return frame;
     endfunction
 
-    // A core reset clears every dynamic table; PS0 and PARAMS stay
+    // A core reset clears every dynamic table; PS0, PARAMS and STATUS.frame_drop stay
     function void core_reset();
       foreach (queues[q]) begin
         used_ring ring;
@@ -300,12 +308,18 @@
       owner.delete();
     endfunction
 
-    // A configuration reset disables every queue and keeps the rest
+    // A configuration reset disables every queue, clears STATUS.frame_drop and keeps the rest
     function void cfg_reset();
       foreach (queues[q])
         queues[q].enable = 0;
       queue_count = 256;
       buffer_limit = 32;
+      frame_drop = 0;
+    endfunction
+
+    // Write one to STATUS bit 2
+    function void clear_frame_drop();
+      frame_drop = 0;
     endfunction
 
     function logic [63:0] ps2(int q);
diff -ruN a/tb/senlis_rxp_tb.sv b/tb/senlis_rxp_tb.sv
--- a/tb/senlis_rxp_tb.sv
+++ b/tb/senlis_rxp_tb.sv
@@ -26,10 +26,13 @@
   localparam logic [1:0] RESP_SLVERR = 2'b10;
   localparam logic [1:0] RESP_DECERR = 2'b11;
 
-  localparam logic [31:0] ID_VALUE = 32'h5258_5001;
+  localparam logic [31:0] ID_VALUE = 32'h5258_5002;
   localparam int WALK_CYCLES = 256;
   localparam int LATENCY_LIMIT = 11;
 
+  // cfg_clk cycles from a drop counter's update to STATUS.frame_drop
+  localparam int FRAME_DROP_DELAY = 4;
+
   // cfg_clk edges from the release of cfg_rst_n to the first edge that sees the readies high: two
   // synchronizer stages, the reset fan-out register, then the sampling edge
   localparam int CFG_RELEASE_EDGES = 4;
@@ -224,6 +227,13 @@
   // Register interface
   bit           axil_shuffle;
 
+  // STATUS.frame_drop: the model's copy holds while no drop is in doubt, and the watch runs beside traffic
+  bit           frame_drop_exact;
+  bit           drop_watch_on;
+  bit           drop_watch_done;
+  int           drop_watch_reads;
+  int           drop_watch_sets;
+
   // Allocation
   longint unsigned next_buffer;
   longint unsigned next_ring;
@@ -343,6 +353,11 @@
   function automatic void on_core_reset();
     epoch++;
     model.core_reset();
+
+    // A drop or cut lost with the datapath may or may not have been counted
+    for (int i = resolved_scan; i < tracks.size(); i++)
+      if (!tracks[i].resolved() && tracks[i].prediction.result != FRAME_DELIVERED)
+        frame_drop_exact = 0;
     active_rings.delete();
     foreach (current_ring[q])
       current_ring[q] = null;
@@ -373,6 +388,10 @@
 
   function automatic void on_cfg_reset();
     model.cfg_reset();
+    frame_drop_exact = 1;
+    for (int i = resolved_scan; i < tracks.size(); i++)
+      if (!tracks[i].resolved() && tracks[i].prediction.result != FRAME_DELIVERED)
+        frame_drop_exact = 0;
     tick_previous = tick_cycles;
     tick_change_cycle = cycle;
     tick_cycles = 1062;
@@ -1505,6 +1524,8 @@
       reg_read(REG_STATUS, status);
       if (status[1:0] != 2'b01)
         fail($sformatf("STATUS reads %h at the end", status));
+      if (frame_drop_exact && status[2] != model.frame_drop)
+        fail($sformatf("STATUS.frame_drop reads %0d at the end, the model gives %0d", status[2], model.frame_drop));
       progress($sformatf("%0d frames, %0d DMA beats, %0d used-ring beats, %0d notifications",
                          tracks.size(), dma_beats, ring_beats, ntf_total));
     endtask
@@ -1715,6 +1736,47 @@
       wait_all_flushed(1);
     endtask
 
+    // STATUS.frame_drop
+    task check_frame_drop(bit expected, string when);
+      logic [31:0] status;
+      reg_read(REG_STATUS, status);
+      if (status[2] != expected)
+        fail($sformatf("STATUS.frame_drop reads %0d %s, expected %0d", status[2], when, expected));
+    endtask
+
+    // Clear the bit once every frame is done, so that the model's copy holds again
+    task clear_frame_drop();
+      wait_resolved();
+      wait_dma_quiet(40);
+      reg_write(REG_STATUS, 32'h4);
+      model.clear_frame_drop();
+      frame_drop_exact = 1;
+    endtask
+
+    // Wait until PS2[q] shows what the model counts, then for the bit's delay
+    task wait_drop_counted(int q, int timeout = 20000);
+      logic [63:0] value;
+      longint      start;
+      start = cycle;
+      forever begin
+        table_read(TABLE_PS2, q, value);
+        if (value == model.ps2(q))
+          break;
+        if (cycle - start > timeout) begin
+          fail($sformatf("PS2[%0d] reads %h, the model counts %h", q, value, model.ps2(q)));
+          finish_bench();
+        end
+      end
+      wait_cycles(2 * FRAME_DROP_DELAY + 2);
+    endtask
+
+    task frame_drop_case(int q, string cause);
+      wait_drop_counted(q);
+      check_frame_drop(1, {"after ", cause});
+      clear_frame_drop();
+      check_frame_drop(0, {"after a clear that followed ", cause});
+    endtask
+
     // Sustained 1514-byte frames: throughput and the power activity
     task test_workload();
       int     frames;
@@ -2261,9 +2323,9 @@
       extra.in_model = 0;
       prefetch_forced.push_back(extra);
       wait_cycles(40);
-      reg_check(REG_STATUS, 32'h3, 32'h3);
+      reg_check(REG_STATUS, 32'h7, 32'h7);
       reg_write(REG_STATUS, 32'h2);
-      reg_check(REG_STATUS, 32'h1, 32'h3);
+      reg_check(REG_STATUS, 32'h5, 32'h7);
       for (int i = 0; i < 4; i++)
         void'(send_frame(2, 200));
       wait_resolved();
@@ -2335,9 +2397,153 @@
       wait_resolved();
       wait_all_flushed(1);
       lookup_pressure(8, 9, 10);
+      frame_drop_causes(16, 17, 18);
+      drop_clear_sweep(18);
       final_checks();
     endtask
 
+    // Each drop and cut sets STATUS.frame_drop, a delivered frame does not, and only a one in bit 2 clears it
+    task frame_drop_causes(int q, int outside, int disabled);
+      register_request request;
+
+      progress("STATUS.frame_drop after a delivered frame, then after each cause of a drop or a cut");
+      setup_queue(q, 6, $urandom_range(0, 65535), 1, 0);
+      setup_queue(outside, 6, $urandom_range(0, 65535), 1, 0);
+      clear_frame_drop();
+      check_frame_drop(0, "after a clear");
+      void'(send_with_buffers(q, 300, 2048, 2048));
+      wait_resolved();
+      wait_flushed(q, 1);
+      wait_cycles(2 * FRAME_DROP_DELAY + 2);
+      check_frame_drop(0, "after a delivered frame");
+
+      // Disabled queue at the first beat
+      void'(send_frame(disabled, 100));
+      wait_drop_counted(disabled);
+      check_frame_drop(1, "after a frame for a disabled queue");
+
+      // Writes that leave the bit set
+      reg_write(REG_STATUS, 32'h2);
+      check_frame_drop(1, "after a write of one to bit 1");
+      reg_write(REG_STATUS, 32'hFFFF_FFFB);
+      check_frame_drop(1, "after a write of ones to every bit but bit 2");
+      request = register_access(1, REG_STATUS, 32'h4, 4'b0000);
+      register_wait(request);
+      check_frame_drop(1, "after a write of bit 2 with no strobe");
+
+      // Any strobe writes the whole word
+      request = register_access(1, REG_STATUS, 32'h4, 4'b1000);
+      register_wait(request);
+      model.clear_frame_drop();
+      check_frame_drop(0, "after a write of bit 2 with the top strobe alone");
+
+      // Enabled queue out of range at the first beat
+      set_queue_count(outside);
+      void'(send_frame(outside, 60));
+      frame_drop_case(outside, "a frame for a queue out of range");
+      set_queue_count(256);
+
+      // No buffer within BUFFER_WAIT, then no second one
+      reg_write(REG_BUFFER_WAIT, 200);
+      void'(send_frame(q, 400));
+      frame_drop_case(q, "a frame with no buffer within BUFFER_WAIT");
+      void'(post_buffer(q, 64));
+      void'(send_frame(q, 400));
+      frame_drop_case(q, "a frame cut with no second buffer within BUFFER_WAIT");
+      reg_write(REG_BUFFER_WAIT, 4096);
+
+      // Cut at BUFFER_LIMIT, and by a first buffer under 12 bytes
+      set_buffer_limit(2);
+      void'(post_buffer(q, 64));
+      void'(post_buffer(q, 64));
+      void'(send_frame(q, 300));
+      frame_drop_case(q, "a frame cut at BUFFER_LIMIT 2");
+      set_buffer_limit(32);
+      void'(post_buffer(q, 8));
+      void'(send_frame(q, 100));
+      frame_drop_case(q, "a frame cut by a first buffer of 8 bytes");
+      wait_flushed(q, 1);
+    endtask
+
+    // A write of one to STATUS bit 2 with a STATUS read in the same cycle
+    function register_request paired_clear();
+      register_request request;
+      request = register_access(1, REG_STATUS, 32'h4);
+      request.pair = 1;
+      request.read_addr = REG_STATUS;
+      return request;
+    endfunction
+
+    // Clears swept across the cycle in which a first-beat drop sets STATUS.frame_drop
+    // Each clear is paired with a STATUS read, which the block serves right after the write, so that read shows
+    // the bit as the clear left it. A set in an earlier cycle is lost to the clear (paired read 0, later read
+    // 0), a set in the clear's own cycle survives it (1, 1), and a set in a later cycle shows only in the later
+    // read (0, 1). As the clear moves later, the points must run (0, 1), then exactly one (1, 1), then (0, 0).
+    task drop_clear_sweep(int disabled);
+      register_request request;
+      logic [31:0]     status;
+      int              counts[3];
+      int              phase;
+      bit              broken;
+      string           outcomes;
+
+      progress("a clear of STATUS.frame_drop in each cfg_clk cycle around the set of a first-beat drop");
+      counts = '{0, 0, 0};
+      phase = 0;
+      broken = 0;
+      outcomes = "";
+      for (int offset = -6; offset < 40 && counts[2] < 3 && !broken; offset++) begin
+        bit paired;
+        bit later;
+        int outcome;
+        clear_frame_drop();
+        check_frame_drop(0, "before a point of the sweep");
+
+        // Start both just before a cfg_clk edge, offset cfg_clk cycles apart
+        do
+          @(negedge core_clk);
+        while (cfg_clk);
+        if (offset < 0) begin
+          request = paired_clear();
+          repeat (-2 * offset)
+            @(negedge core_clk);
+          void'(send_frame(disabled, 20));
+        end else begin
+          void'(send_frame(disabled, 20));
+          repeat (2 * offset)
+            @(negedge core_clk);
+          request = paired_clear();
+        end
+        register_wait(request);
+        if (!request.done || !request.read_done)
+          fail("the clear and its paired STATUS read did not complete");
+        paired = request.read_data[2];
+        wait_drop_counted(disabled);
+        reg_read(REG_STATUS, status);
+        later = status[2];
+
+        // A set that the paired read saw must stay
+        outcome = paired ? 1 : (later ? 0 : 2);
+        outcomes = $sformatf("%s %0d%0d", outcomes, paired, later);
+        if (paired && !later) begin
+          fail($sformatf("clear %0d cfg_clk cycles from the frame: the paired read showed STATUS.frame_drop, a later read did not",
+                         offset));
+          broken = 1;
+        end else begin
+          if (outcome < phase)
+            fail($sformatf("clear %0d cfg_clk cycles from the frame: outcome %0d%0d after a later one", offset, paired, later));
+          phase = outcome;
+          counts[outcome]++;
+        end
+      end
+      progress($sformatf("paired and later reads, clear from 6 cfg_clk cycles before the frame on:%s", outcomes));
+      if (counts[0] == 0 || counts[2] == 0)
+        fail("the sweep did not reach both sides of the set");
+      if (counts[1] != 1)
+        fail($sformatf("%0d points of the sweep kept the bit set through the clear, expected exactly one", counts[1]));
+      clear_frame_drop();
+    endtask
+
     // A descriptor that the model knows of, offered on the link only when released
     function prefetch_item_t held_descriptor(int q, int length);
       descriptor_t    descriptor;
@@ -2427,7 +2633,7 @@
 
       progress("register map");
       reg_check(REG_ID, ID_VALUE);
-      reg_check(REG_STATUS, 32'h1, 32'h3);
+      reg_check(REG_STATUS, 32'h1, 32'h7);
       reg_check(REG_QUEUE_COUNT, 256, 32'h1FF);
       reg_check(REG_BUFFER_LIMIT, 32, 32'h7F);
       reg_check(REG_BUFFER_WAIT, 4096, 32'hFFFF);
@@ -2699,11 +2905,60 @@
       reg_write(REG_POOL_LOW, 96);
     endtask
 
+    // STATUS.frame_drop through each reset alone and both together, and no set from a frame lost to core_rst_n
+    task frame_drop_resets(int q, int disabled);
+      frame_track frame;
+
+      progress("STATUS.frame_drop kept through core_rst_n alone");
+      void'(send_frame(disabled, 64));
+      wait_drop_counted(disabled);
+      check_frame_drop(1, "after a frame for a disabled queue");
+      @(negedge core_clk);
+      core_rst_n = 0;
+      reg_check(REG_STATUS, 32'h4, 32'h7);
+      @(negedge core_clk);
+      core_rst_n = 1;
+      reg_check(REG_STATUS, 32'h4, 32'h7);
+      wait_core_ready();
+      reg_check(REG_STATUS, 32'h5, 32'h7);
+
+      // The frame waits far less than BUFFER_WAIT, so the reset takes it before any drop
+      progress("no STATUS.frame_drop from a frame that core_rst_n takes while it waits for a buffer");
+      setup_queue(q, 6, $urandom_range(0, 65535), 1, 0);
+      clear_frame_drop();
+      check_frame_drop(0, "after a clear");
+      frame = send_frame(q, 100);
+      while (frame.last_beat_cycle < 0)
+        @(posedge core_clk);
+      wait_cycles(100);
+      pulse_resets(1, 0);
+      wait_core_ready();
+      wait_cycles(2 * FRAME_DROP_DELAY + 2);
+      check_frame_drop(0, "after core_rst_n took a frame that waited for a buffer");
+
+      // Take back the drop that the model predicted for that frame
+      model.clear_frame_drop();
+
+      progress("STATUS.frame_drop cleared by cfg_rst_n alone, and by both resets");
+      void'(send_frame(disabled, 64));
+      wait_drop_counted(disabled);
+      check_frame_drop(1, "after a frame for a disabled queue");
+      pulse_resets(0, 1);
+      reg_check(REG_STATUS, 32'h1, 32'h7);
+      void'(send_frame(disabled, 64));
+      wait_drop_counted(disabled);
+      check_frame_drop(1, "after a frame for a disabled queue");
+      pulse_resets(1, 1);
+      reg_check(REG_STATUS, 32'h0, 32'h7);
+      wait_core_ready();
+    endtask
+
     // Each reset alone and both together, in the middle of traffic
     task test_resets();
       frame_track last;
       max_cycles = 250000;
       bring_up();
+      frame_drop_resets(12, 13);
       set_tick(64);
       for (int q = 0; q < 8; q++)
         setup_queue(q, 6, $urandom_range(0, 65535), 4, 1);
@@ -2790,7 +3045,7 @@
       repeat (12) @(negedge core_clk);
       core_rst_n = 1;
       cfg_rst_n = 1;
-      reg_check(REG_STATUS, 0, 32'h3);
+      reg_check(REG_STATUS, 0, 32'h7);
       wait_core_ready();
       check_kept_tables(8);
       check_walked_tables(9);
@@ -2914,12 +3169,50 @@
       final_checks();
     endtask
 
+    // STATUS.frame_drop against the drop counters while traffic runs
+    // The first PS2 read of a queue after a clear is its base. A later read that shows more drops calls for the
+    // bit in a STATUS read that starts more than FRAME_DROP_DELAY cfg_clk cycles after it, and the bit is then
+    // cleared. Drops between a clear and a queue's base are not checked.
+    // The loop is flat, and its counts are set and read by the caller, because the simulator (Verilator 5.046)
+    // can lose updates made after a timing control inside a loop when the same task also sets and reads them.
+    task watch_frame_drop(int queues[$]);
+      int unsigned base[int];
+      logic [63:0] value;
+      logic [31:0] status;
+      int          next;
+      int          q;
+      next = 0;
+      while (drop_watch_on || next != 0) begin
+        q = queues[next];
+        next = (next + 1) % queues.size();
+        table_read(TABLE_PS2, q, value);
+        drop_watch_reads++;
+        if (!base.exists(q)) begin
+          base[q] = value[63:32];
+        end else if (value[63:32] > base[q]) begin
+          wait_cycles(2 * FRAME_DROP_DELAY + 2);
+          reg_read(REG_STATUS, status);
+          if (!status[2])
+            fail($sformatf("PS2[%0d] counts %0d drops, %0d after the last clear, and STATUS.frame_drop reads 0",
+                           q, value[63:32], base[q]));
+          drop_watch_sets++;
+          reg_write(REG_STATUS, 32'h4);
+          frame_drop_exact = 0;
+          base.delete();
+        end
+      end
+      drop_watch_done = 1;
+    endtask
+
     // Random traffic, layouts and stalls
     task test_random();
       int queues;
       int numbers[12];
+      int watched[$];
+      int disabled;
       max_cycles = 300000;
       queues = 12;
+      disabled = 4;
 
       // Pairs of queue numbers that differ in each bit, each with its own ring
       numbers = '{3, 19, 35, 67, 131, 2, 1, 7, 11, 250, 128, 144};
@@ -2934,6 +3227,19 @@
         setup_queue(numbers[i], $urandom_range(0, 8),
                     ($urandom_range(0, 3) == 0) ? 65535 - $urandom_range(0, 20) : $urandom_range(0, 65535),
                     $urandom_range(0, 10), $urandom_range(0, 3), 0, 4 * $urandom_range(0, 7));
+
+      // Watch STATUS.frame_drop through the rounds, with some frames for a disabled queue
+      foreach (numbers[i])
+        watched.push_back(numbers[i]);
+      watched.push_back(disabled);
+      drop_watch_on = 1;
+      drop_watch_done = 0;
+      drop_watch_reads = 0;
+      drop_watch_sets = 0;
+      fork
+        watch_frame_drop(watched);
+      join_none
+
       for (int round = 0; round < 4; round++) begin
         dma_ready_percent = $urandom_range(50, 100);
         ntf_ready_percent = $urandom_range(30, 100);
@@ -2941,12 +3247,24 @@
         desc_gap_percent = $urandom_range(0, 30);
         progress($sformatf("round %0d: DMA ready %0d%%, ntf ready %0d%%, stream gaps %0d%%", round,
                            dma_ready_percent, ntf_ready_percent, stream_gap_percent));
-        for (int i = 0; i < 100; i++)
-          void'(send_with_buffers(numbers[$urandom_range(0, queues - 1)], random_length(),
-                                  $urandom_range(12, 2048), $urandom_range(16, 2048)));
+        for (int i = 0; i < 100; i++) begin
+          if ($urandom_range(0, 15) == 0)
+            void'(send_frame(disabled, random_length()));
+          else
+            void'(send_with_buffers(numbers[$urandom_range(0, queues - 1)], random_length(),
+                                    $urandom_range(12, 2048), $urandom_range(16, 2048)));
+        end
         wait_stream_empty();
       end
       wait_resolved();
+      drop_watch_on = 0;
+      while (!drop_watch_done)
+        @(posedge cfg_clk);
+      progress($sformatf("frame_drop watch: %0d PS2 reads, %0d new drops seen, each with the bit set and then cleared",
+                         drop_watch_reads, drop_watch_sets));
+      if (drop_watch_sets == 0)
+        fail("the frame_drop watch saw no drop");
+      clear_frame_drop();
       dma_ready_percent = 100;
       ntf_ready_percent = 100;
       for (int i = 0; i < queues; i++)
@@ -3032,6 +3350,11 @@
     tick_change_cycle = 0;
     deadline_margin = 300;
     axil_shuffle = 1;
+    frame_drop_exact = 1;
+    drop_watch_on = 0;
+    drop_watch_done = 0;
+    drop_watch_reads = 0;
+    drop_watch_sets = 0;
     axil_aw_count = 0;
     axil_w_count = 0;
     axil_reads_open = 0;
