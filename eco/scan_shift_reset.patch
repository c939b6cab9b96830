--- a/tb/scan_shift_tb.sv
+++ b/tb/scan_shift_tb.sv
@@ -30,9 +30,13 @@
     rx_clk <= #(rx_delay) scan_clk;
   end
 
-  // Shift mode, resets released. scan_en is high a full period before the first shift edge and stays high,
-  // which the shift constraints take as given when they time it as a static select.
-  logic scan_en = 1'b1;
+  // Shift mode. The block is first reset with scan_en low, so that every channel is disabled and every clock
+  // gate's functional enable is low, then scan_en is high a full period before the first shift edge and stays
+  // high, which the shift constraints take as given when they time it as a static select.
+  localparam int RESET_CYCLES = 8;
+  logic rst_n = 1'b0;
+  logic shifting = 1'b0;
+  logic scan_en = 1'b0;
   realtime scan_en_since = 0.0;
   logic [7:0] scan_in = '0;
   wire  [7:0] scan_out;
@@ -56,9 +60,9 @@
     .clk_core       (clk_core),
     .clk_ctl        (clk_ctl),
     .rx_clk         (rx_clk),
-    .rst_core_n     (1'b1),
-    .rst_ctl_n      (1'b1),
-    .rst_rx_n       (1'b1),
+    .rst_core_n     (rst_n),
+    .rst_ctl_n      (rst_n),
+    .rst_rx_n       (rst_n),
     .test_mode      (1'b1),
     .scan_en        (scan_en),
     .scan_in        (scan_in),
@@ -93,7 +97,8 @@
   );
 
   always @(posedge scan_clk) begin
-    assert (scan_en === 1'b1 && $realtime - scan_en_since >= PERIOD)
+    if (shifting)
+      assert (scan_en === 1'b1 && $realtime - scan_en_since >= PERIOD)
       else $error("SCAN scan_en not held a full period before a shift edge");
   end
 
@@ -124,6 +129,15 @@
       $fatal(1, "SCAN cannot write %s", result_file);
     $fdisplay(result, "# core_delay %0.3f ctl_delay %0.3f rx_delay %0.3f cycles %0d snapshot %0d", core_delay,
               ctl_delay, rx_delay, cycles, snapshot);
+    for (int cycle = 0; cycle < 2 * RESET_CYCLES; cycle++) begin
+      if (cycle == RESET_CYCLES)
+        rst_n = 1'b1;
+      #(PERIOD / 2.0) scan_clk = 1'b1;
+      #(PERIOD / 2.0) scan_clk = 1'b0;
+    end
+    scan_en = 1'b1;
+    scan_en_since = $realtime;
+    shifting = 1'b1;
     #(PERIOD);
     for (int cycle = 0; cycle < cycles; cycle++) begin
       if (cycle == snapshot) begin
