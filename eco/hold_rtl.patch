diff -ruN a/rtl/jdc_core.v d/rtl/jdc_core.v
--- a/rtl/jdc_core.v	2026-12-26 12:48:48.641420752 +0000
+++ d/rtl/jdc_core.v	2026-12-26 17:45:38.251783107 +0000
@@ -17,6 +17,7 @@
     input  wire [3:0]           cfg_interval,
     input  wire [3:0]           cfg_step_r1,
     input  wire [3:0]           cfg_step_r3,
+    input  wire [2:0]           cfg_hold,
     input  wire                 axil_rst,
     input  wire                 ind_req,
     input  wire                 ind_write,
@@ -57,6 +58,7 @@
     wire [3:0]       snap_interval;
     wire [3:0]       snap_step_r1;
     wire [3:0]       snap_step_r3;
+    wire [2:0]       snap_hold;
     wire             start_allowed;
     wire             closing_done;
 
@@ -90,6 +92,7 @@
     wire             update_hold;
     wire             first_write;
     wire             sweep_done;
+    wire [2:0]       sweep_hold;
 
     // host access
     wire             host_request;
@@ -132,6 +135,7 @@
         .cfg_interval   (cfg_interval),
         .cfg_step_r1    (cfg_step_r1),
         .cfg_step_r3    (cfg_step_r3),
+        .cfg_hold       (cfg_hold),
         .start_allowed  (start_allowed),
         .closing_done   (closing_done),
         .load_current   (load_current),
@@ -154,7 +158,8 @@
         .snap_adapt_en  (snap_adapt_en),
         .snap_interval  (snap_interval),
         .snap_step_r1   (snap_step_r1),
-        .snap_step_r3   (snap_step_r3)
+        .snap_step_r3   (snap_step_r3),
+        .snap_hold      (snap_hold)
     );
 
     jdc_weight_regs #(
@@ -175,6 +180,7 @@
         .first_write   (first_write),
         .host_write    (host_write_issue),
         .bypass_hit    (read_hit[2:0]),
+        .sweep_hold    (sweep_hold),
         .sweep_data    (sweep_data),
         .read_data0    (read_data[WIDTH-1:0]),
         .read_data1    (read_data[2*WIDTH-1:WIDTH]),
@@ -248,6 +254,7 @@
         .snap_interval          (snap_interval),
         .snap_step_r1           (snap_step_r1),
         .snap_step_r3           (snap_step_r3),
+        .snap_hold              (snap_hold),
         .closing_wait           (closing_wait),
         .weight_read_blocked    (sweep_read_blocked[2:0]),
         .weight_write_blocked   (sweep_write_blocked[2:0]),
@@ -268,7 +275,8 @@
         .update_hold            (update_hold),
         .first_write            (first_write),
         .sweep_active           (sweep_active),
-        .sweep_done             (sweep_done)
+        .sweep_done             (sweep_done),
+        .sweep_hold             (sweep_hold)
     );
 
     jdc_host_access #(
@@ -321,6 +329,7 @@
                 .sweep_write         (sweep_write),
                 .sweep_address       (sweep_address),
                 .sweep_data          (sweep_data),
+                .write_hold          (sweep_hold[b]),
                 .host_enable         (host_enable[b]),
                 .host_write          (host_write),
                 .host_address        (host_address),
@@ -353,6 +362,7 @@
                 .sweep_write         (sweep_write),
                 .sweep_address       (sweep_address),
                 .sweep_data          ({WIDTH{1'b0}}),
+                .write_hold          (1'b0),
                 .host_enable         (host_enable[b+3]),
                 .host_write          (host_write),
                 .host_address        (host_address),
diff -ruN a/rtl/jdc_regfile.v d/rtl/jdc_regfile.v
--- a/rtl/jdc_regfile.v	2026-12-26 12:48:48.642105381 +0000
+++ d/rtl/jdc_regfile.v	2026-12-26 17:45:38.252225535 +0000
@@ -36,6 +36,7 @@
     output wire [3:0]           cfg_interval,
     output wire [3:0]           cfg_step_r1,
     output wire [3:0]           cfg_step_r3,
+    output wire [2:0]           cfg_hold,
 
     output wire                 ind_req,
     output wire                 ind_write,
@@ -48,7 +49,8 @@
 );
 
     localparam LANES = 2 * TAPS;
-    localparam [31:0] ID_VALUE = 32'h4A444300 + TAPS;
+    localparam [3:0]  METAL_REVISION = 4'd1;
+    localparam [31:0] ID_VALUE = 32'h4A444300 + {METAL_REVISION, 4'd0} + TAPS;
 
     localparam [7:0] ADDR_ID        = 8'h00;
     localparam [7:0] ADDR_CTRL      = 8'h04;
@@ -74,6 +76,7 @@
     reg  [3:0]          interval;
     reg  [3:0]          step_r1;
     reg  [3:0]          step_r3;
+    reg  [2:0]          hold;
     reg                 framing;
     reg  [31:0]         symbol_count;
     reg  [31:0]         sweep_count;
@@ -165,10 +168,12 @@
             interval <= 4'd0;
             step_r1 <= 4'd8;
             step_r3 <= 4'd8;
+            hold <= 3'd0;
         end else begin
             if (write_ctrl & s_axil_wstrb[0]) begin
                 cancel_enable <= s_axil_wdata[0];
                 adapt_enable <= s_axil_wdata[1];
+                hold <= s_axil_wdata[4:2];
             end
 
             if (write_channels & s_axil_wstrb[0])
@@ -314,7 +319,7 @@
         read_value = 32'd0;
         case (s_axil_araddr)
             ADDR_ID: read_value = ID_VALUE;
-            ADDR_CTRL: read_value[1:0] = {adapt_enable, cancel_enable};
+            ADDR_CTRL: read_value[4:0] = {hold, adapt_enable, cancel_enable};
             ADDR_CHANNELS: read_value[2:0] = channels;
             ADDR_INTERVAL: read_value[3:0] = interval;
             ADDR_STEP: read_value[11:0] = {step_r3, 4'd0, step_r1};
@@ -363,6 +368,7 @@
     assign cfg_interval = interval;
     assign cfg_step_r1 = step_r1;
     assign cfg_step_r3 = step_r3;
+    assign cfg_hold = hold;
 
     assign ind_req = access_request;
     assign ind_write = access_write;
diff -ruN a/rtl/jdc_sequencer.v d/rtl/jdc_sequencer.v
--- a/rtl/jdc_sequencer.v	2026-12-26 12:48:48.642324874 +0000
+++ d/rtl/jdc_sequencer.v	2026-12-26 17:45:38.483664400 +0000
@@ -9,6 +9,7 @@
     input  wire [3:0]           snap_interval,
     input  wire [3:0]           snap_step_r1,
     input  wire [3:0]           snap_step_r3,
+    input  wire [2:0]           snap_hold,
     input  wire                 closing_wait,
     input  wire [2:0]           weight_read_blocked,
     input  wire [2:0]           weight_write_blocked,
@@ -29,7 +30,8 @@
     output wire                 update_hold,
     output wire                 first_write,
     output reg                  sweep_active,
-    output wire                 sweep_done
+    output wire                 sweep_done,
+    output reg  [2:0]           sweep_hold
 );
 
     localparam WIDTH = 64 * TAPS;
@@ -201,6 +203,15 @@
         end
     endgenerate
 
+    // held sub-bands, for the whole sweep
+    always @(posedge gated_clk) begin
+        if (rst) begin
+            sweep_hold <= 3'd0;
+        end else if (start) begin
+            sweep_hold <= snap_hold;
+        end
+    end
+
     // words of the sweep: the weight word, and the gradient word shifted by
     // its step with its rounding bit
     always @(posedge gated_clk) begin
diff -ruN a/rtl/jdc_store_port.v d/rtl/jdc_store_port.v
--- a/rtl/jdc_store_port.v	2026-12-26 12:48:48.642534816 +0000
+++ d/rtl/jdc_store_port.v	2026-12-26 17:45:38.252717906 +0000
@@ -14,6 +14,7 @@
     input  wire             sweep_write,
     input  wire [7:0]       sweep_address,
     input  wire [WIDTH-1:0] sweep_data,
+    input  wire             write_hold,
     input  wire             host_enable,
     input  wire             host_write,
     input  wire [7:0]       host_address,
@@ -73,13 +74,15 @@
         end
     end
 
+    // A held sub-band's weight store takes no write while a sweep runs, so its
+    // sweep writes and same-word reads reach the array as plain reads.
     jdc_sram #(
         .WIDTH (WIDTH)
     ) u_sram (
         .clk        (clk),
         .scan_en    (scan_en),
         .enable     (enable),
-        .write      (write),
+        .write      (write & ~(sweep_selected & write_hold)),
         .address    (address),
         .write_data (write_data),
         .read_data  (read_data)
diff -ruN a/rtl/jdc_stream.v d/rtl/jdc_stream.v
--- a/rtl/jdc_stream.v	2026-12-26 12:48:48.642608638 +0000
+++ d/rtl/jdc_stream.v	2026-12-26 17:45:46.848728997 +0000
@@ -14,6 +14,7 @@
     input  wire [3:0]   cfg_interval,
     input  wire [3:0]   cfg_step_r1,
     input  wire [3:0]   cfg_step_r3,
+    input  wire [2:0]   cfg_hold,
     input  wire         start_allowed,
     input  wire         closing_done,
     output wire         load_current,
@@ -36,7 +37,8 @@
     output reg          snap_adapt_en,
     output reg  [3:0]   snap_interval,
     output reg  [3:0]   snap_step_r1,
-    output reg  [3:0]   snap_step_r3
+    output reg  [3:0]   snap_step_r3,
+    output reg  [2:0]   snap_hold
 );
 
     reg  [13:0] bin_index;
@@ -89,6 +91,17 @@
         end
     end
 
+    // The sampled HOLD is cleared by the core reset, unlike the fields above,
+    // so that the spare flops that carry it start from a known state. No
+    // sweep reads it before the next first bin.
+    always @(posedge clk) begin
+        if (rst) begin
+            snap_hold <= 3'd0;
+        end else if (first_accept) begin
+            snap_hold <= cfg_hold;
+        end
+    end
+
     // framing and port control
     always @(posedge clk) begin
         if (rst) begin
diff -ruN a/rtl/jdc_weight_regs.v d/rtl/jdc_weight_regs.v
--- a/rtl/jdc_weight_regs.v	2026-12-26 12:48:48.642684361 +0000
+++ d/rtl/jdc_weight_regs.v	2026-12-26 17:45:38.253158354 +0000
@@ -16,6 +16,7 @@
     input  wire                 first_write,
     input  wire                 host_write,
     input  wire [2:0]           bypass_hit,
+    input  wire [2:0]           sweep_hold,
     input  wire [64*TAPS-1:0]   sweep_data,
     input  wire [64*TAPS-1:0]   read_data0,
     input  wire [64*TAPS-1:0]   read_data1,
@@ -56,14 +57,15 @@
 
     // sub-band 0, group 0 for the next symbol
     assign reload = ~first_ready & ~in_symbol & ~r1_valid & ~read_pending & ~clearing & ~update_hold & ~rst;
-    assign first_capture = ~first_ready & ~in_symbol & update_hold & first_write;
+    assign first_capture = ~first_ready & ~in_symbol & update_hold & first_write & ~sweep_hold[0];
 
     assign read_enable[0] = (prefetch & (next_subband == 2'd0)) | reload;
     assign read_enable[1] = prefetch & (next_subband == 2'd1);
     assign read_enable[2] = prefetch & (next_subband == 2'd2);
     assign read_address = reload ? 8'd0 : next_index[7:0];
 
-    assign hit = |bypass_hit;
+    // a held sub-band's word comes from the array, never from the bypass
+    assign hit = |(bypass_hit & ~sweep_hold);
     assign bypass = hit | first_capture;
 
     always @(*) begin
diff -ruN a/rtl/rutland_jdc.v d/rtl/rutland_jdc.v
--- a/rtl/rutland_jdc.v	2026-12-26 12:48:48.642761942 +0000
+++ d/rtl/rutland_jdc.v	2026-12-26 17:45:38.253374594 +0000
@@ -63,6 +63,7 @@
     wire [3:0]           cfg_interval;
     wire [3:0]           cfg_step_r1;
     wire [3:0]           cfg_step_r3;
+    wire [2:0]           cfg_hold;
     wire                 ind_req;
     wire                 ind_write;
     wire                 ind_store;
@@ -96,6 +97,7 @@
         .cfg_interval  (cfg_interval),
         .cfg_step_r1   (cfg_step_r1),
         .cfg_step_r3   (cfg_step_r3),
+        .cfg_hold      (cfg_hold),
         .axil_rst      (axil_reset),
         .ind_req       (ind_req),
         .ind_write     (ind_write),
@@ -148,6 +150,7 @@
         .cfg_interval   (cfg_interval),
         .cfg_step_r1    (cfg_step_r1),
         .cfg_step_r3    (cfg_step_r3),
+        .cfg_hold       (cfg_hold),
         .ind_req        (ind_req),
         .ind_write      (ind_write),
         .ind_store      (ind_store),
