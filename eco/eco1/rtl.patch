--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -30,7 +30,8 @@
     input  logic [15:0] stat_vectors,
     input  logic [8:0]  stat_sat_slots,
     input  logic [13:0] stat_bist_map,
-    input  logic        stat_end_ack
+    input  logic        stat_end_ack,
+    input  logic [15:0] stat_wgt_count
 );
 
     localparam logic [9:0] OFFSET_ID = 10'h000;
@@ -39,6 +40,7 @@
     localparam logic [9:0] OFFSET_STATUS = 10'h003;
     localparam logic [9:0] OFFSET_ZONE = 10'h004;
     localparam logic [9:0] OFFSET_BIST_MAP = 10'h005;
+    localparam logic [9:0] OFFSET_WGT_COUNT = 10'h006;
 
     logic [9:0]  word;
     logic        write;
@@ -47,6 +49,7 @@
     logic [31:0] status;
     logic [31:0] zone;
     logic [31:0] bist_map;
+    logic [31:0] wgt_count;
     logic [31:0] read_data;
     logic        mapped;
     logic        read_only;
@@ -69,6 +72,7 @@
                                   stat_cfg_valid, stat_wgt_avail, stat_phase} : 32'd0;
     assign zone = stat_valid ? {7'd0, stat_sat_slots, stat_vectors} : 32'd0;
     assign bist_map = stat_valid ? {18'd0, stat_bist_map} : 32'd0;
+    assign wgt_count = stat_valid ? {16'd0, stat_wgt_count} : 32'd0;
 
     // Decode
     always_comb begin
@@ -96,6 +100,9 @@
             OFFSET_BIST_MAP: begin
                 read_data = bist_map;
             end
+            OFFSET_WGT_COUNT: begin
+                read_data = wgt_count;
+            end
             default: begin
                 mapped = 1'b0;
             end
--- a/rtl/bfw.sv
+++ b/rtl/bfw.sv
@@ -94,6 +94,7 @@
     logic [8:0]  stat_sat_slots;
     logic [13:0] stat_bist_map;
     logic        stat_end_ack;
+    logic [15:0] stat_wgt_count;
 
     apb_regs u_apb_regs (
         .clk              (pclk_int),
@@ -120,7 +121,8 @@
         .stat_vectors     (stat_vectors),
         .stat_sat_slots   (stat_sat_slots),
         .stat_bist_map    (stat_bist_map),
-        .stat_end_ack     (stat_end_ack)
+        .stat_end_ack     (stat_end_ack),
+        .stat_wgt_count   (stat_wgt_count)
     );
 
     logic        cfg_valid;
@@ -155,6 +157,7 @@
     logic   bist_start;
     logic   bist_finished;
     logic   bist_busy;
+    logic [15:0] wgt_count;
 
     seq u_seq (
         .clk           (clk_core),
@@ -169,7 +172,8 @@
         .bist_start    (bist_start),
         .bist_finished (bist_finished),
         .phase         (phase),
-        .wgt_avail     (wgt_avail)
+        .wgt_avail     (wgt_avail),
+        .wgt_count     (wgt_count)
     );
 
     // channel link
@@ -386,6 +390,7 @@
         .src_sat_slots (sat_slots),
         .src_bist_map  (bist_fail_map),
         .src_end_ack   (end_ack),
+        .src_wgt_count (wgt_count),
         .dst_clk       (pclk_int),
         .dst_rst_n     (apb_rst_n),
         .dst_phase     (stat_phase),
@@ -399,6 +404,7 @@
         .dst_sat_slots (stat_sat_slots),
         .dst_bist_map  (stat_bist_map),
         .dst_end_ack   (stat_end_ack),
+        .dst_wgt_count (stat_wgt_count),
         .dst_valid     (stat_valid)
     );
 
--- a/rtl/bfw_pkg.sv
+++ b/rtl/bfw_pkg.sv
@@ -44,6 +44,6 @@
     } bist_op_t;
 
     // block identifier
-    parameter logic [31:0] BLOCK_ID = 32'h4246_5701;
+    parameter logic [31:0] BLOCK_ID = 32'h4246_5702;
 
 endpackage
--- a/rtl/cdc_stat.sv
+++ b/rtl/cdc_stat.sv
@@ -14,6 +14,7 @@
     input  logic [8:0]  src_sat_slots,
     input  logic [13:0] src_bist_map,
     input  logic        src_end_ack,
+    input  logic [15:0] src_wgt_count,
 
     // APB side
     input  logic        dst_clk,
@@ -29,15 +30,17 @@
     output logic [8:0]  dst_sat_slots,
     output logic [13:0] dst_bist_map,
     output logic        dst_end_ack,
+    output logic [15:0] dst_wgt_count,
     output logic        dst_valid
 );
 
-    localparam int WIDTH = 50;
+    localparam int WIDTH = 66;
 
     logic [WIDTH-1:0] src_bundle;
     logic [WIDTH-1:0] dst_bundle;
 
     assign src_bundle = {
+        src_wgt_count,
         src_end_ack,
         src_bist_map,
         src_sat_slots,
@@ -74,5 +77,6 @@
     assign dst_sat_slots = dst_bundle[34:26];
     assign dst_bist_map = dst_bundle[48:35];
     assign dst_end_ack = dst_bundle[49];
+    assign dst_wgt_count = dst_bundle[65:50];
 
 endmodule
--- a/rtl/seq.sv
+++ b/rtl/seq.sv
@@ -21,13 +21,15 @@
     input  logic   bist_finished,
 
     output phase_t phase,
-    output logic   wgt_avail
+    output logic   wgt_avail,
+    output logic [15:0] wgt_count
 );
 
     logic pending_q;
     logic drain_done;
     logic iter_done;
     logic bist_begin;
+    logic avail_q;
 
     // A request counts as pending in its own cycle, so that ch_ready is already low at the
     // edge where it arrives and a vector offered at that edge is refused.
@@ -116,4 +118,17 @@
         end
     end
 
+    // Count weight sets, one for each rise of wgt_avail. The count wraps at 16 bits.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            avail_q <= 1'b0;
+            wgt_count <= 16'd0;
+        end else begin
+            avail_q <= wgt_avail;
+            if (wgt_avail && !avail_q) begin
+                wgt_count <= wgt_count + 16'd1;
+            end
+        end
+    end
+
 endmodule
