--- a/rtl/crx_stf_detect.sv
+++ b/rtl/crx_stf_detect.sv
@@ -85,9 +85,15 @@
     .gclk        (held_clk)
   );
 
+  // The gain register takes the start gain only at the arming edge, so the sample of the arming cycle takes it
+  // here. The register loads only while arm is high, and the arming cycle is then the one with arm_seen low.
+  logic [3:0] held_gain;
+
+  assign held_gain = arm_seen ? gain : GAIN_START;
+
   always_ff @(posedge held_clk) begin
-    held_i <= scale(in_i, gain);
-    held_q <= scale(in_q, gain);
+    held_i <= scale(in_i, held_gain);
+    held_q <= scale(in_q, held_gain);
   end
 
   // Newest sample and the 16 before it, shifted as each sample starts
