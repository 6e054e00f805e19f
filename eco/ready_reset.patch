diff --git a/doc/interface.rst b/doc/interface.rst
index 119c3d2..f4f99d7 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -36,7 +36,8 @@ Clocks and resets
      - Register reset, active low, synchronous to ``axil_clk``.
 
 Each reset is captured by one port register. A reset level sampled at edge t
-acts from edge t+1 and releases one edge after it is sampled high. Every flop
+acts from edge t+1 and releases one edge after it is sampled high. Only
+``s_bin_tready`` falls at edge t itself (section Resets). Every flop
 of the scan library lacks a reset pin, so both resets need their clocks
 running.
 
@@ -561,8 +562,11 @@ Resets
 ------
 
 Core reset alone
-   From the edge after ``rst_n`` is sampled low, ``s_bin_tready``,
-   ``m_out_tvalid`` and ``m_out_tlast`` are low. Bins in the pipeline are lost,
+   ``s_bin_tready`` is low from the edge at which ``rst_n`` is sampled low, so
+   that no bin is accepted at the edge at which the reset acts, and
+   ``m_out_tvalid`` and ``m_out_tlast`` are low from the edge after. A bin
+   offered while the port is closed stays with the source, and the first bin
+   accepted after the clear is bin 0 of a symbol. Bins in the pipeline are lost,
    and the accumulators, delay lines, weight registers, sequencer and symbol
    count are cleared. A sweep in progress stops. An indirect access that is
    pending while the core is in reset ends with ``ERROR`` and no SRAM access.
diff --git a/doc/plan.rst b/doc/plan.rst
index cc0a410..895ea85 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -113,7 +113,10 @@ between the two clocks, in both directions (30 + 20 ps for setup and
 8 + 20 ps for hold).
 
 Each reset is captured by one port register, and every internal reset and
-every READY gating is driven from it. The scan flops have no reset pin, so
+every READY gating is driven from it, except that ``s_bin_tready`` also falls
+straight from the ``rst_n`` pin at the edge at which the reset is sampled. The
+core's registers take their reset values at the next edge, and a bin accepted
+there would be lost. The scan flops have no reset pin, so
 every reset is synchronous and the enable of every clock gate in front of
 registers contains its domain's reset.
 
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
diff --git a/tb/rutland_jdc_tb.sv b/tb/rutland_jdc_tb.sv
index f9e2d10..428ba1c 100644
--- a/tb/rutland_jdc_tb.sv
+++ b/tb/rutland_jdc_tb.sv
@@ -13,6 +13,7 @@ module rutland_jdc_tb;
   localparam logic [7:0] ADDR_INTERVAL = 8'h0C;
   localparam logic [7:0] ADDR_STEP = 8'h10;
   localparam logic [7:0] ADDR_STATUS = 8'h14;
+  localparam logic [7:0] ADDR_SYMBOLS = 8'h18;
   localparam logic [7:0] ADDR_IND_ADDR = 8'h20;
   localparam logic [7:0] ADDR_IND_CTRL = 8'h24;
   localparam logic [7:0] ADDR_IND_DATA = 8'h30;
@@ -123,20 +124,22 @@ module rutland_jdc_tb;
   longint core_low_last = -100000;
   bit core_low_ring [64] = '{default: 1'b0};
   bit axil_low_ring [64] = '{default: 1'b0};
+  bit bin_taken_ring [64] = '{default: 1'b0};
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
     core_low_ring[(cycle + 1) % 64] <= rst_n !== 1'b1;
     if (rst_n !== 1'b1)
       core_low_last <= cycle + 1;
+    bin_taken_ring[(cycle + 1) % 64] <= s_bin_tvalid === 1'b1 && s_bin_tready === 1'b1;
   end
 
   always @(posedge axil_clk)
     axil_low_ring[(cycle + 1) % 64] <= axil_rst_n !== 1'b1;
 
-  // a bin accepted at edge a is lost when the core saw its reset at any edge from a-1 to a+10
+  // a bin accepted at edge a is lost when the core saw its reset at any edge from a to a+10
   function automatic bit lost_to_reset(longint accept);
-    for (longint edge_number = accept - 1; edge_number <= accept + LATENCY - 2; edge_number++)
+    for (longint edge_number = accept; edge_number <= accept + LATENCY - 2; edge_number++)
       if (edge_number >= 0 && core_low_ring[edge_number % 64])
         return 1'b1;
     return 1'b0;
@@ -233,6 +236,12 @@ module rutland_jdc_tb;
     expect_t head;
     int latency;
 
+    // The port must close at the edge that samples rst_n low, a cycle ahead of the reset itself. This holds
+    // whatever the registers hold, so it is judged at the power-up reset too.
+    if (core_low_ring[cycle % 64] && !core_low_ring[(cycle - 1) % 64] && s_bin_tready !== 1'b0)
+      fail($sformatf("s_bin_tready high after rst_n was sampled low at edge %0d, so a bin can be taken as the core reset acts",
+                     cycle));
+
     if (!core_armed) begin
       if (!core_low_ring[(cycle - 1) % 64])
         return;
@@ -240,6 +249,8 @@ module rutland_jdc_tb;
     end
 
     if (core_low_ring[(cycle - 1) % 64]) begin
+      if (bin_taken_ring[cycle % 64])
+        fail($sformatf("bin accepted while the core is in reset (rst_n sampled low at edge %0d)", cycle - 1));
       if (s_bin_tready !== 1'b0)
         fail("s_bin_tready high while the core is in reset");
       if (m_out_tvalid !== 1'b0 || m_out_tlast !== 1'b0)
@@ -1354,6 +1365,103 @@ module rutland_jdc_tb;
                      test_name, step, length, HELD_SWEEP_CYCLES));
   endtask
 
+  // A core reset of the minimum length whose sampling edge t takes the last of the given bins of a symbol
+  // (none: the port is open for bin 0), with the next bin offered from edge t+1 on. That bin must wait
+  // through the reset and the clear, and then open a whole symbol that closes without FRAMING.
+  task automatic reset_at_offered_bin(int taken, int length);
+    logic [31:0] symbols_before;
+    logic [31:0] value;
+    logic [159:0] data;
+    longint accept;
+    longint reset_edge;
+    longint release_edge;
+    int waited = 0;
+    expect_t entry;
+
+    step++;
+    reg_write(ADDR_STATUS, 32'h4, step);
+    reg_expect(ADDR_STATUS, 32'h0, 32'h4, step);
+    reg_read(ADDR_SYMBOLS, symbols_before, step);
+
+    // port open, nothing offered
+    stream_idle();
+    while (s_bin_tready !== 1'b1) begin
+      @(negedge clk);
+      waited++;
+      if (waited > BIN_TIMEOUT)
+        fail($sformatf("%s step %0d: port not open within %0d cycles", test_name, step, BIN_TIMEOUT));
+    end
+
+    // bins before the reset, the last one at the sampling edge
+    for (int k = 0; k < taken - 1; k++)
+      send_plain_bin(plain_bin(), 1'b0);
+    if (taken > 0) begin
+      data = plain_bin();
+      offer_bin(data, 1'b0, accept, step);
+      rst_n = 1'b0;
+      reset_edge = accept;
+      entry.word = plain_output(data, taken == 1);
+      entry.last = 1'b0;
+      entry.accept = accept;
+      entry.line = step;
+      expected.push_back(entry);
+      previous_accept = accept;
+      previous_last = 1'b0;
+    end else begin
+      rst_n = 1'b0;
+      reset_edge = cycle + 1;
+    end
+    @(negedge clk);
+
+    // Each pass looks at s_bin_tready just before edge cycle+1 with the bin offered, so a high value there
+    // is a bin taken at that edge.
+    data = plain_bin();
+    s_bin_tdata = data;
+    s_bin_tlast = 1'b0;
+    s_bin_tvalid = 1'b1;
+    release_edge = reset_edge + 4;
+    while (s_bin_tready !== 1'b1 || cycle < release_edge + CLEAR_CYCLES) begin
+      if (s_bin_tready !== 1'b0)
+        fail($sformatf("%s step %0d: s_bin_tready %b at clk edge %0d with a bin offered, but rst_n was sampled low at edge %0d and released at edge %0d, so the bin is taken while the core is in reset or clearing",
+                       test_name, step, s_bin_tready, cycle + 1, reset_edge, release_edge));
+      if (cycle + 1 == release_edge)
+        rst_n = 1'b1;
+      if (cycle - release_edge > 4 * CLEAR_CYCLES)
+        fail($sformatf("%s step %0d: port still closed %0d cycles after a core reset", test_name, step,
+                       4 * CLEAR_CYCLES));
+      @(negedge clk);
+    end
+
+    // the held bin opens the next symbol
+    accept = cycle + 1;
+    entry.word = plain_output(data, 1'b1);
+    entry.last = 1'b0;
+    entry.accept = accept;
+    entry.line = step;
+    expected.push_back(entry);
+    previous_accept = accept;
+    previous_last = 1'b0;
+    @(negedge clk);
+    check_ready_after(accept, 1'b0, 1'b1, step);
+    $display("info: step %0d: rst_n sampled low at edge %0d with %0d bins of the symbol taken, the bin offered from edge %0d taken at edge %0d",
+             step, reset_edge, taken, reset_edge + 1, accept);
+
+    for (int k = 1; k < length; k++)
+      send_plain_bin(plain_bin(), k == length - 1);
+    stream_idle();
+    drain(step);
+
+    // closed once and cleanly
+    reg_read(ADDR_STATUS, value, step);
+    if ((value & 32'h4) != 0)
+      fail($sformatf("%s step %0d: FRAMING set after the symbol that followed the core reset (STATUS %h)", test_name,
+                     step, value));
+    reg_read(ADDR_SYMBOLS, value, step);
+    if (value !== symbols_before + 1)
+      fail($sformatf("%s step %0d: SYMBOLS reads %0d after the symbol that followed the core reset, expected %0d",
+                     test_name, step, value, symbols_before + 1));
+  endtask
+
   task automatic run_reset_timing();
     logic [31:0] value;
     logic [191:0] word;
@@ -1428,6 +1536,16 @@ module rutland_jdc_tb;
     // a sweep held up by a short symbol
     held_sweep(held_length);
 
+    // core reset against an offered bin, within a symbol and with the port open for bin 0
+    step++;
+    reg_write(ADDR_CHANNELS, 32'h6, step);
+    reg_write(ADDR_INTERVAL, 32'h0, step);
+    reg_write(ADDR_STEP, 32'h0808, step);
+    reg_write(ADDR_CTRL, 32'h3, step);
+    reset_at_offered_bin(37, 2048 * 6);
+    reset_at_offered_bin(0, 2048 * 6);
+    reset_at_offered_bin(1, 2048 * 6);
+
     end_run(step);
   endtask
 
