--- a/rtl/rxp_packer.sv
+++ b/rtl/rxp_packer.sv
@@ -62,6 +62,7 @@
     output logic [7:0]          frame_write_queue,
     output logic [63:0]         frame_write_index,
     output logic [63:0]         frame_write_counts,
+    output logic                drop_event,
 
     // used-entry pool
     input  logic [8:0]          pool_free_count,
@@ -669,6 +670,9 @@
                                  cur_counts_word[31:0] + 32'(commit_delivered)};
     assign commit_last_length = 17'(18'(cur_length_less) + 18'd1 - 18'(buffer_start));
 
+    // Drop counter increment, for STATUS.frame_drop
+    assign drop_event = finalize_now && !commit_delivered;
+
     // End the frame once its commit is done
     always_comb begin
         frame_end_now = 1'b0;
--- a/rtl/rxp_regs.sv
+++ b/rtl/rxp_regs.sv
@@ -41,6 +41,7 @@
 
     // queue status from the core
     input  logic          overflow_event,
+    input  logic          drop_event,
     output logic [7:0]    status_queue,
     input  logic          status_busy_cache,
     input  logic          status_busy_context,
@@ -64,7 +65,7 @@
     localparam logic [1:0] RESP_OKAY = 2'b00;
     localparam logic [1:0] RESP_SLVERR = 2'b10;
     localparam logic [1:0] RESP_DECERR = 2'b11;
-    localparam logic [31:0] ID_VALUE = 32'h5258_5001;
+    localparam logic [31:0] ID_VALUE = 32'h5258_5002;
 
     // cfg_clk cycles from driving status_queue to sampling the busy inputs
     localparam logic [2:0] STATUS_WAIT = 3'd4;
@@ -170,9 +171,10 @@
         end
     end
 
-    // Stretch overflow pulses
+    // Stretch overflow and drop pulses
     // A one-cycle core_clk pulse may fall between two cfg_clk edges, so it is held for two core cycles.
     logic [1:0] overflow_stretch;
+    logic [1:0] drop_stretch;
 
     always_ff @(posedge core_clk) begin
         if (core_rst) begin
@@ -182,6 +184,14 @@
         end
     end
 
+    always_ff @(posedge core_clk) begin
+        if (core_rst) begin
+            drop_stretch <= 2'b00;
+        end else begin
+            drop_stretch <= {drop_stretch[0], drop_event};
+        end
+    end
+
     // Address and data capture
     logic        write_addr_held;
     logic [4:2]  write_addr;
@@ -283,10 +293,11 @@
     logic        queue_idle;
     logic [31:0] queue_value;
     logic        desc_overflow;
+    logic        frame_drop;
     logic [31:0] read_high_hold;
     logic [31:0] write_low_hold;
 
-    assign status_value = {30'd0, desc_overflow, core_ready};
+    assign status_value = {29'd0, frame_drop, desc_overflow, core_ready};
 
     always_comb begin
         unique case (read_addr[4:2])
@@ -522,8 +533,10 @@
 
     // Global registers
     logic overflow_clear;
+    logic drop_clear;
 
     assign overflow_clear = store_register & (write_addr[4:2] == 3'd1) & write_data[1];
+    assign drop_clear = store_register & (write_addr[4:2] == 3'd1) & write_data[2];
 
     always_ff @(posedge cfg_clk) begin
         if (cfg_rst) begin
@@ -560,6 +573,17 @@
         end
     end
 
+    // Sticky frame drop, set wins over clear
+    always_ff @(posedge cfg_clk) begin
+        if (cfg_rst) begin
+            frame_drop <= 1'b0;
+        end else if (|drop_stretch) begin
+            frame_drop <= 1'b1;
+        end else if (drop_clear) begin
+            frame_drop <= 1'b0;
+        end
+    end
+
     // Per-queue registers on core_clk
     // The 1,280 per-queue flip-flops sit on core_clk so that they fill the core_clk scan chains. The store
     // decode from the cfg_clk engine is registered in the core domain first and written a core cycle later.
--- a/rtl/senlis_rxp.sv
+++ b/rtl/senlis_rxp.sv
@@ -107,6 +107,7 @@
     logic [15:0]   cfg_tick_cycles;
     logic [8:0]    cfg_pool_low;
     logic          desc_overflow_event;
+    logic          frame_drop_event;
     logic [7:0]    status_queue;
     logic          cache_status_busy;
     logic          context_status_busy;
@@ -343,6 +344,7 @@
         .cfg_tick_cycles      (cfg_tick_cycles),
         .cfg_pool_low         (cfg_pool_low),
         .overflow_event       (desc_overflow_event),
+        .drop_event           (frame_drop_event),
         .status_queue         (status_queue),
         .status_busy_cache    (cache_status_busy),
         .status_busy_context  (context_status_busy),
@@ -548,6 +550,7 @@
         .frame_write_queue     (frame_write_queue),
         .frame_write_index     (frame_write_index),
         .frame_write_counts    (frame_write_counts),
+        .drop_event            (frame_drop_event),
         .pool_free_count       (pool_free_count),
         .pool_alloc_index      (pool_alloc_index),
         .pool_alloc_valid      (pool_alloc_valid),
