diff --git a/rtl/jdc_core.v b/rtl/jdc_core.v
index fe680ad..81bc717 100644
--- a/rtl/jdc_core.v
+++ b/rtl/jdc_core.v
@@ -3,6 +3,7 @@ module jdc_core #(
 ) (
     input  wire                 clk,
     input  wire                 rst,
+    input  wire                 rst_request,
     input  wire                 scan_en,
     input  wire [159:0]         s_bin_tdata,
     input  wire                 s_bin_tvalid,
@@ -125,6 +126,7 @@ module jdc_core #(
     jdc_stream u_stream (
         .clk            (clk),
         .rst            (rst),
+        .rst_request    (rst_request),
         .s_bin_tdata    (s_bin_tdata),
         .s_bin_tvalid   (s_bin_tvalid),
         .s_bin_tlast    (s_bin_tlast),
diff --git a/rtl/jdc_stream.v b/rtl/jdc_stream.v
index abcc03e..43b47c3 100644
--- a/rtl/jdc_stream.v
+++ b/rtl/jdc_stream.v
@@ -1,6 +1,9 @@
 module jdc_stream (
     input  wire         clk,
     input  wire         rst,
+    // rst_n low at the pin: closes the port at the edge at which the core
+    // reset is sampled, one edge before it acts on the registers behind it
+    input  wire         rst_request,
     // bits 159:149 are reserved and never read
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire [159:0] s_bin_tdata,
@@ -105,7 +108,6 @@ module jdc_stream (
     // framing and port control
     always @(posedge clk) begin
         if (rst) begin
-            s_bin_tready <= 1'b0;
             in_symbol <= 1'b0;
             dropping <= 1'b0;
             closing_wait <= 1'b0;
@@ -130,15 +132,21 @@ module jdc_stream (
             end else if (closing_done) begin
                 closing_wait <= 1'b0;
             end
+        end
+    end
 
-            // the port stays open through a symbol and its dropped bins
-            if (accept & s_bin_tlast) begin
-                s_bin_tready <= 1'b0;
-            end else if (take | in_symbol | dropping) begin
-                s_bin_tready <= 1'b1;
-            end else begin
-                s_bin_tready <= start_allowed;
-            end
+    // The port stays open through a symbol and its dropped bins. It closes
+    // at the edge at which rst_n is sampled low, so that no bin is accepted
+    // at the edge at which the reset acts, and stays closed through the reset.
+    always @(posedge clk) begin
+        if (rst | rst_request) begin
+            s_bin_tready <= 1'b0;
+        end else if (accept & s_bin_tlast) begin
+            s_bin_tready <= 1'b0;
+        end else if (take | in_symbol | dropping) begin
+            s_bin_tready <= 1'b1;
+        end else begin
+            s_bin_tready <= start_allowed;
         end
     end
 
diff --git a/rtl/rutland_jdc.v b/rtl/rutland_jdc.v
index 068db2d..9c42fd1 100644
--- a/rtl/rutland_jdc.v
+++ b/rtl/rutland_jdc.v
@@ -83,6 +83,7 @@ module rutland_jdc #(
     ) u_core (
         .clk           (clk),
         .rst           (core_reset),
+        .rst_request   (~rst_n),
         .scan_en       (scan_en),
         .s_bin_tdata   (s_bin_tdata),
         .s_bin_tvalid  (s_bin_tvalid),
