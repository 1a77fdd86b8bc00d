diff --git a/rtl/swd_regs.sv b/rtl/swd_regs.sv
--- a/rtl/swd_regs.sv
+++ b/rtl/swd_regs.sv
@@ -3,7 +3,10 @@
 // counter and holds HREADYOUT low until it arrives. The configuration lives
 // here and is sent to the core as a whole set whenever it changes or either
 // side has been reset, and a set core reset flag turns core-side accesses into
-// ERROR responses.
+// ERROR responses. A clear of the running maxima is a request of its own, and a
+// counter read waits for every clear written before it. A fabric reset lets a
+// handshake already passed to the core finish, and answers every transfer taken
+// during it with ERROR.
 module swd_regs (
     input  logic        fabric_clk,
     input  logic        fabric_rst_n,
@@ -59,6 +62,8 @@
     logic             snapshot_ack;
     logic [6:0][31:0] snapshot;
     logic             flush_req;
+    logic             clear_req;
+    logic             clear_ack;
 
     swd_regs_core u_core (
         .clk                (core_clk),
@@ -75,6 +80,8 @@
         .snapshot           (snapshot),
         .flush_req          (flush_req),
         .flush_request      (flush_request),
+        .clear_req          (clear_req),
+        .clear_ack          (clear_ack),
         .count_round_in     (count_round_in),
         .count_round_out    (count_round_out),
         .count_stall        (count_stall),
@@ -92,6 +99,7 @@
     logic config_ack_sync;
     logic snapshot_ack_sync;
     logic flush_done_sync;
+    logic clear_ack_sync;
     logic mbist_active_sync;
 
     sync_2ff u_sync_core_reset (
@@ -126,6 +134,12 @@
         .sync_out (flush_done_sync)
     );
 
+    sync_2ff u_sync_clear_ack (
+        .clk      (fabric_clk),
+        .async_in (clear_ack),
+        .sync_out (clear_ack_sync)
+    );
+
     sync_2ff u_sync_mbist_active (
         .clk      (fabric_clk),
         .async_in (mbist_active),
@@ -147,7 +161,7 @@
     assign read_only = (index == INDEX_ID) | (index == INDEX_STATUS) | (index >= INDEX_FIRST_COUNTER);
     assign counter_read = !ahb_hwrite & (index >= INDEX_FIRST_COUNTER);
     assign core_side = counter_read | (ahb_hwrite & (index == INDEX_CONTROL));
-    assign access_error = !mapped | (ahb_hsize != SIZE_WORD) | (ahb_hwrite & read_only) | (core_side & core_in_reset);
+    assign access_error = !mapped | (ahb_hsize != SIZE_WORD) | (ahb_hwrite & read_only) | (core_side & core_in_reset) | !fabric_rst_n;
 
     // Data phase of a write
     logic config_write;
@@ -200,10 +214,13 @@
     assign config_req_next = config_start | (config_req & !config_ack_sync);
     assign config_pending = config_dirty_next | config_req_next | !core_ready;
 
+    // A request that the core may already have seen is not withdrawn by a
+    // fabric reset: it is held until acknowledged, so that the next transfer
+    // cannot take this one's acknowledge. Only both resets together clear it.
     always_ff @(posedge fabric_clk) begin
         if (!fabric_rst_n) begin
             config_dirty <= 1'b1;
-            config_req <= 1'b0;
+            config_req <= config_req & !config_ack_sync & !core_in_reset;
         end else begin
             config_dirty <= config_dirty_next;
             config_req <= config_req_next;
@@ -238,19 +255,49 @@
     always_ff @(posedge fabric_clk) begin
         if (!fabric_rst_n) begin
             flush_pending <= 1'b0;
-            flush_req <= 1'b0;
+            flush_req <= flush_req & !flush_done_sync & !core_in_reset;
         end else begin
             flush_pending <= flush_pending_next;
             flush_req <= flush_req_next;
         end
     end
 
+    // Clear of the running maxima
+    logic clear_write;
+    logic clear_pending;
+    logic clear_pending_next;
+    logic clear_start;
+    logic clear_req_next;
+    logic clear_busy;
+    logic clear_in_flight;
+
+    assign clear_write = control_write & ahb_hwdata[1];
+    assign clear_start = clear_pending & !clear_req & !clear_ack_sync;
+    assign clear_pending_next = (clear_pending & !clear_start) | clear_write;
+    assign clear_req_next = clear_start | (clear_req & !clear_ack_sync);
+    assign clear_busy = clear_pending_next | clear_req_next | clear_ack_sync;
+
+    // A returned acknowledge means the core has acted, so a waiting counter
+    // read may ask for its snapshot then, before the handshake has ended.
+    assign clear_in_flight = clear_write | clear_pending | (clear_req & !clear_ack_sync);
+
+    always_ff @(posedge fabric_clk) begin
+        if (!fabric_rst_n) begin
+            clear_pending <= 1'b0;
+            clear_req <= clear_req & !clear_ack_sync & !core_in_reset;
+        end else begin
+            clear_pending <= clear_pending_next;
+            clear_req <= clear_req_next;
+        end
+    end
+
     // Counter read and snapshot request
     logic       read_wait;
     logic [2:0] read_counter;
     logic       snapshot_ready;
+    logic       snapshot_stale;
 
-    assign snapshot_ready = snapshot_req & snapshot_ack_sync;
+    assign snapshot_ready = snapshot_req & snapshot_ack_sync & !snapshot_stale;
 
     always_ff @(posedge fabric_clk) begin
         if (accept & counter_read) begin
@@ -260,23 +307,34 @@
 
     // The request is dropped when the core reset flag rises. The core side
     // holds its acknowledge low in reset, so the handshake simply returns to
-    // idle and the next read starts a fresh one.
+    // idle and the next read starts a fresh one. A fabric reset lets a request
+    // in flight finish but marks it stale, since its read has ended with ERROR.
     always_ff @(posedge fabric_clk) begin
-        if (!fabric_rst_n || core_in_reset) begin
+        if (core_in_reset) begin
             snapshot_req <= 1'b0;
         end else if (snapshot_req) begin
             snapshot_req <= !snapshot_ack_sync;
         end else begin
-            snapshot_req <= (read_wait | (accept & !access_error & counter_read)) & !snapshot_ack_sync;
+            snapshot_req <= fabric_rst_n & (read_wait | (accept & !access_error & counter_read)) & !snapshot_ack_sync & !clear_in_flight;
+        end
+    end
+
+    always_ff @(posedge fabric_clk) begin
+        if (core_in_reset) begin
+            snapshot_stale <= 1'b0;
+        end else begin
+            snapshot_stale <= (snapshot_stale | !fabric_rst_n) & snapshot_req & !snapshot_ack_sync;
         end
     end
 
-    // Response. HREADYOUT is held low through reset, so a transfer offered
-    // before the synchronised reset ends waits instead of being lost.
+    // Response. In reset HREADYOUT is 1 and every transfer taken gets ERROR,
+    // as does a counter read left waiting, so none ends OKAY without its
+    // effect. The terms are arranged so that both outputs are known by the
+    // third edge of a reset even from an unknown state.
     always_ff @(posedge fabric_clk) begin
         if (!fabric_rst_n) begin
-            ahb_hreadyout <= 1'b0;
-            ahb_hresp <= 1'b0;
+            ahb_hreadyout <= (ahb_hresp & !ahb_hreadyout) | (!read_wait & !accept);
+            ahb_hresp <= (ahb_hresp & !ahb_hreadyout) | read_wait | accept;
             read_wait <= 1'b0;
         end else if (ahb_hresp && !ahb_hreadyout) begin
             ahb_hreadyout <= 1'b1;
@@ -306,7 +364,7 @@
         case (index)
             INDEX_ID: fabric_data = ID_VALUE;
             INDEX_CONFIG: fabric_data = {30'd0, config_next};
-            INDEX_STATUS: fabric_data = {27'd0, mbist_active_sync, config_pending, core_in_reset, flush_busy, core_ready};
+            INDEX_STATUS: fabric_data = {26'd0, clear_busy, mbist_active_sync, config_pending, core_in_reset, flush_busy, core_ready};
             default: fabric_data = 32'd0;
         endcase
     end
diff --git a/rtl/swd_regs_core.sv b/rtl/swd_regs_core.sv
--- a/rtl/swd_regs_core.sv
+++ b/rtl/swd_regs_core.sv
@@ -3,7 +3,8 @@
 // request is a level that is synchronised here and acknowledged by a level
 // that follows it, so the fabric side sees a plain four-phase handshake. The
 // held data (configuration, snapshot) is captured in the cycle the request is
-// first seen and stays put until the next request.
+// first seen and stays put until the next request. A clear request acts on the
+// running maxima in the cycle it is first seen.
 module swd_regs_core (
     input  logic             clk,
     input  logic             rst_n,
@@ -23,6 +24,9 @@
     input  logic             flush_req,
     output logic             flush_request,
 
+    input  logic             clear_req,
+    output logic             clear_ack,
+
     input  logic             count_round_in,
     input  logic             count_round_out,
     input  logic             count_stall,
@@ -36,6 +40,7 @@
     // Requests from the fabric domain
     logic config_req_sync;
     logic snapshot_req_sync;
+    logic clear_req_sync;
 
     sync_2ff u_sync_config_req (
         .clk      (clk),
@@ -55,6 +60,12 @@
         .sync_out (flush_request)
     );
 
+    sync_2ff u_sync_clear_req (
+        .clk      (clk),
+        .async_in (clear_req),
+        .sync_out (clear_req_sync)
+    );
+
     // Configuration capture
     logic config_capture;
     logic config_clk;
@@ -175,7 +186,22 @@
         assign count_value[i] = segment;
     end
 
+    // Clear of the maxima
+    logic clear_now;
+
+    assign clear_now = rst_n & clear_req_sync & !clear_ack;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            clear_ack <= 1'b0;
+        end else begin
+            clear_ack <= clear_req_sync;
+        end
+    end
+
     // Running maxima
+    // In the clear's own cycle each takes that cycle's value, a step ending
+    // then or the current buffer level, which opens the new interval.
     logic [15:0] longest_step;
     logic [8:0]  fullest_buffer;
     logic        longest_clk;
@@ -183,7 +209,7 @@
 
     clock_gate u_longest_gate (
         .clk         (clk),
-        .enable      ((step_end & (step_cycles > longest_step)) | !rst_n),
+        .enable      ((step_end & (step_cycles > longest_step)) | clear_now | !rst_n),
         .test_enable (scan_en),
         .gated_clk   (longest_clk)
     );
@@ -191,14 +217,16 @@
     always_ff @(posedge longest_clk) begin
         if (!rst_n) begin
             longest_step <= '0;
-        end else begin
+        end else if (step_end) begin
             longest_step <= step_cycles;
+        end else begin
+            longest_step <= '0;
         end
     end
 
     clock_gate u_fullest_gate (
         .clk         (clk),
-        .enable      ((buffer_level > fullest_buffer) | !rst_n),
+        .enable      ((buffer_level > fullest_buffer) | clear_now | !rst_n),
         .test_enable (scan_en),
         .gated_clk   (fullest_clk)
     );
