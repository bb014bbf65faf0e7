--- a/rtl/bfw.sv
+++ b/rtl/bfw.sv
@@ -129,6 +129,7 @@
     logic [3:0]  cfg_acc_shift;
     logic [15:0] cfg_idle_timeout;
     logic        cfg_end_req;
+    logic        cfg_capture;
 
     cdc_cfg u_cdc_cfg (
         .src_clk          (pclk_int),
@@ -141,7 +142,8 @@
         .dst_acc_shift    (cfg_acc_shift),
         .dst_idle_timeout (cfg_idle_timeout),
         .dst_end_req      (cfg_end_req),
-        .dst_valid        (cfg_valid)
+        .dst_valid        (cfg_valid),
+        .dst_capture      (cfg_capture)
     );
 
     // sequencer
@@ -181,6 +183,7 @@
     logic [1:0]   end_cause;
     logic [15:0]  vector_count;
     logic         end_ack;
+    logic         status_taken;
     logic         vec_valid;
     logic         vec_ready;
     logic [7:0]   vec_slot;
@@ -198,7 +201,9 @@
         .cfg_acc_shift    (cfg_acc_shift),
         .cfg_idle_timeout (cfg_idle_timeout),
         .cfg_end_req      (cfg_end_req),
+        .cfg_capture      (cfg_capture),
         .end_ack          (end_ack),
+        .status_taken     (status_taken),
         .phase            (phase),
         .bist_pending     (bist_pending),
         .zone_start       (zone_start),
@@ -375,7 +380,8 @@
         .fail_map   (bist_fail_map)
     );
 
-    // status back to the APB side
+    // Status back to the APB side. BIST_BUSY takes in the start pulse, which covers the cycle
+    // after the sequencer drops its pending request and before the BIST engine is busy.
     cdc_stat u_cdc_stat (
         .src_clk       (clk_core),
         .src_rst_n     (core_rst_n),
@@ -383,7 +389,7 @@
         .src_wgt_avail (wgt_avail),
         .src_cfg_valid (cfg_valid),
         .src_end_cause (end_cause),
-        .src_bist_busy (bist_pending | bist_busy),
+        .src_bist_busy (bist_pending | bist_start | bist_busy),
         .src_bist_done (mbist_done),
         .src_bist_fail (mbist_fail),
         .src_vectors   (vector_count),
@@ -391,6 +397,7 @@
         .src_bist_map  (bist_fail_map),
         .src_end_ack   (end_ack),
         .src_wgt_count (wgt_count),
+        .src_taken     (status_taken),
         .dst_clk       (pclk_int),
         .dst_rst_n     (apb_rst_n),
         .dst_phase     (stat_phase),
--- a/rtl/cdc_bundle.sv
+++ b/rtl/cdc_bundle.sv
@@ -6,12 +6,14 @@
     input  logic             src_clk,
     input  logic             src_rst_n,
     input  logic [WIDTH-1:0] src_data,
+    output logic             src_taken,
 
     // destination domain
     input  logic             dst_clk,
     input  logic             dst_rst_n,
     output logic [WIDTH-1:0] dst_data,
-    output logic             dst_valid
+    output logic             dst_valid,
+    output logic             dst_capture
 );
 
     logic             request_q;
@@ -51,6 +53,9 @@
         end
     end
 
+    // The destination has captured the held bundle when its acknowledge returns
+    assign src_taken = request_q && acknowledge_sync;
+
     // Hold the bundle
     always_ff @(posedge src_clk) begin
         if (load_q) begin
@@ -94,5 +99,6 @@
 
     assign dst_data = captured_q;
     assign dst_valid = valid_q;
+    assign dst_capture = capture;
 
 endmodule
--- a/rtl/cdc_cfg.sv
+++ b/rtl/cdc_cfg.sv
@@ -13,26 +13,30 @@
     output logic [3:0]  dst_acc_shift,
     output logic [15:0] dst_idle_timeout,
     output logic        dst_end_req,
-    output logic        dst_valid
+    output logic        dst_valid,
+    output logic        dst_capture
 );
 
     localparam int WIDTH = 21;
 
     logic [WIDTH-1:0] src_bundle;
     logic [WIDTH-1:0] dst_bundle;
+    logic             unused_taken;
 
     assign src_bundle = {src_end_req, src_idle_timeout, src_acc_shift};
 
     cdc_bundle #(
         .WIDTH (WIDTH)
     ) u_bundle (
-        .src_clk   (src_clk),
-        .src_rst_n (src_rst_n),
-        .src_data  (src_bundle),
-        .dst_clk   (dst_clk),
-        .dst_rst_n (dst_rst_n),
-        .dst_data  (dst_bundle),
-        .dst_valid (dst_valid)
+        .src_clk     (src_clk),
+        .src_rst_n   (src_rst_n),
+        .src_data    (src_bundle),
+        .src_taken   (unused_taken),
+        .dst_clk     (dst_clk),
+        .dst_rst_n   (dst_rst_n),
+        .dst_data    (dst_bundle),
+        .dst_valid   (dst_valid),
+        .dst_capture (dst_capture)
     );
 
     assign dst_acc_shift = dst_bundle[3:0];
--- a/rtl/cdc_stat.sv
+++ b/rtl/cdc_stat.sv
@@ -15,6 +15,7 @@
     input  logic [13:0] src_bist_map,
     input  logic        src_end_ack,
     input  logic [15:0] src_wgt_count,
+    output logic        src_taken,
 
     // APB side
     input  logic        dst_clk,
@@ -38,6 +39,7 @@
 
     logic [WIDTH-1:0] src_bundle;
     logic [WIDTH-1:0] dst_bundle;
+    logic             unused_capture;
 
     assign src_bundle = {
         src_wgt_count,
@@ -57,13 +59,15 @@
     cdc_bundle #(
         .WIDTH (WIDTH)
     ) u_bundle (
-        .src_clk   (src_clk),
-        .src_rst_n (src_rst_n),
-        .src_data  (src_bundle),
-        .dst_clk   (dst_clk),
-        .dst_rst_n (dst_rst_n),
-        .dst_data  (dst_bundle),
-        .dst_valid (dst_valid)
+        .src_clk     (src_clk),
+        .src_rst_n   (src_rst_n),
+        .src_data    (src_bundle),
+        .src_taken   (src_taken),
+        .dst_clk     (dst_clk),
+        .dst_rst_n   (dst_rst_n),
+        .dst_data    (dst_bundle),
+        .dst_valid   (dst_valid),
+        .dst_capture (unused_capture)
     );
 
     assign dst_phase = dst_bundle[2:0];
--- a/rtl/chan_if.sv
+++ b/rtl/chan_if.sv
@@ -17,7 +17,9 @@
     input  logic [3:0]   cfg_acc_shift,
     input  logic [15:0]  cfg_idle_timeout,
     input  logic         cfg_end_req,
+    input  logic         cfg_capture,
     output logic         end_ack,
+    input  logic         status_taken,
 
     // sequencer
     input  phase_t       phase,
@@ -49,6 +51,8 @@
     logic [15:0]  zone_idle_timeout;
     logic [15:0]  idle_cycles;
     logic         end_history;
+    logic         ack_taken;
+    logic         end_armed;
 
     logic         accept;
     logic         head_free;
@@ -176,12 +180,27 @@
         end
     end
 
-    // A core reset sets the history bit, so a command level still held by the
-    // configuration after the reset is never taken for a new command.
+    // A core reset sets the history bit and holds it until the APB side has taken a status
+    // transfer with END_ACK high, and a configuration bundle has been captured after that. An
+    // earlier bundle can carry a command written before the reset, or the level ahead of it.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            end_history <= 1'b1;
+            ack_taken <= 1'b0;
+            end_armed <= 1'b0;
         end else begin
+            if (status_taken) begin
+                ack_taken <= 1'b1;
+            end
+            if (ack_taken && cfg_capture) begin
+                end_armed <= 1'b1;
+            end
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            end_history <= 1'b1;
+        end else if (end_armed) begin
             end_history <= cfg_end_req;
         end
     end
