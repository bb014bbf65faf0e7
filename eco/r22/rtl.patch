--- a/rtl/bfw.sv
+++ b/rtl/bfw.sv
@@ -130,6 +130,7 @@
     logic [15:0] cfg_idle_timeout;
     logic        cfg_end_req;
     logic        cfg_capture;
+    logic        cfg_current;
 
     cdc_cfg u_cdc_cfg (
         .src_clk          (pclk_int),
@@ -202,6 +203,7 @@
         .cfg_idle_timeout (cfg_idle_timeout),
         .cfg_end_req      (cfg_end_req),
         .cfg_capture      (cfg_capture),
+        .cfg_current      (cfg_current),
         .end_ack          (end_ack),
         .status_taken     (status_taken),
         .phase            (phase),
@@ -387,7 +389,7 @@
         .src_rst_n     (core_rst_n),
         .src_phase     (phase),
         .src_wgt_avail (wgt_avail),
-        .src_cfg_valid (cfg_valid),
+        .src_cfg_valid (cfg_current),
         .src_end_cause (end_cause),
         .src_bist_busy (bist_pending | bist_start | bist_busy),
         .src_bist_done (mbist_done),
--- a/rtl/chan_if.sv
+++ b/rtl/chan_if.sv
@@ -18,6 +18,7 @@
     input  logic [15:0]  cfg_idle_timeout,
     input  logic         cfg_end_req,
     input  logic         cfg_capture,
+    output logic         cfg_current,
     output logic         end_ack,
     input  logic         status_taken,
 
@@ -70,15 +71,18 @@
     // next vector open another zone while the phase still reads IDLE.
     assign new_zone_allowed = (phase == PHASE_IDLE) & ~bist_pending & ~zone_start & ~zone_end;
 
-    // Keep a reset copy of cfg_valid, so ch_ready is low in reset whatever drives cfg_valid.
+    // Take the configuration as current from the second capture after a core reset. The first
+    // can carry a bundle that the APB side loaded before or during the reset, older than CFG.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             cfg_seen <= 1'b0;
-        end else begin
+        end else if (cfg_capture) begin
             cfg_seen <= cfg_valid;
         end
     end
 
+    assign cfg_current = cfg_seen;
+
     // accept only into the spare entry's room
     assign ch_ready = cfg_seen & ~spare_valid & (zone_open | new_zone_allowed);
     assign accept = ch_valid & ch_ready;
