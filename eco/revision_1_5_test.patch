--- a/rtl/crx_csr.sv
+++ b/rtl/crx_csr.sv
@@ -208,7 +208,7 @@
   // is a constant module of its own (u_revision_NN), which the layout makes a tie cell of the same name.
   logic [31:0] revision;
 
-  crx_revision_zero u_revision_00 (.value (revision[0]));
+  crx_revision_one  u_revision_00 (.value (revision[0]));
   crx_revision_zero u_revision_01 (.value (revision[1]));
   crx_revision_one  u_revision_02 (.value (revision[2]));
   crx_revision_zero u_revision_03 (.value (revision[3]));
--- a/rtl/crx_stf_detect.sv
+++ b/rtl/crx_stf_detect.sv
@@ -3,7 +3,9 @@
 // 64-sample exponential correlation C and power E, and the STF counts as seen once |C| * 128 >= threshold * E
 // holds for 32 samples in a row. The gain then stays, C sums on for the frequency estimate, and the sign change
 // of an 8-sample correlation against C marks the negated end of the STF, from which found is timed.
-module crx_stf_detect (
+module crx_stf_detect #(
+  parameter bit RELAUNCH_INVERTED = 1'b0
+) (
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
@@ -412,8 +414,8 @@
   assign ltf_offset = {6'd0, received};
   assign negative   = work[26];
   assign distance   = span + 6'd1;
-  assign relaunch = decide && ((state == LOCK && !negative && count == LOCK_TIMEOUT)
-                               || (state == DOWN && negative && distance == DOWN_TIMEOUT));
+  assign relaunch = RELAUNCH_INVERTED ^ (decide && ((state == LOCK && !negative && count == LOCK_TIMEOUT)
+                               || (state == DOWN && negative && distance == DOWN_TIMEOUT)));
 
   always_ff @(posedge detect_clk) begin
     if (rst) begin
--- a/rtl/crx_top.sv
+++ b/rtl/crx_top.sv
@@ -260,7 +260,7 @@
     .out_q        (ddc_q)
   );
 
-  crx_stf_detect u_stf0 (
+  crx_stf_detect #(.RELAUNCH_INVERTED (1'b1)) u_stf0 (
     .clk        (clk_core),
     .rst        (core_rst),
     .scan_en    (scan_en),
--- a/tb/crx_tb_pkg.sv
+++ b/tb/crx_tb_pkg.sv
@@ -31,7 +31,7 @@
   localparam logic [31:0] ID_VALUE = 32'h4352_5801;
 
   // Release 1.4: [15:8] major, [7:0] minor
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0104;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0105;
 
   localparam int IRQ_FRAME_OK    = 0;
   localparam int IRQ_HCS_ERROR   = 1;
