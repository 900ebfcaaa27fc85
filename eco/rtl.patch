diff -ruN a/rtl/skua_apm_bank_arbiter.sv b/rtl/skua_apm_bank_arbiter.sv
--- a/rtl/skua_apm_bank_arbiter.sv
+++ b/rtl/skua_apm_bank_arbiter.sv
@@ -1,12 +1,8 @@
 module skua_apm_bank_arbiter #(
   parameter int LANES = 3
 ) (
-  // clk and reset are unused in the base revision. The aging rule of the ECO
-  // revision keeps its loss counter here, so the grant can change in one place.
-  /* verilator lint_off UNUSEDSIGNAL */
   input logic clk,
   input logic reset,
-  /* verilator lint_on UNUSEDSIGNAL */
   input logic receive_request,
   input logic [LANES-1:0] lane_write_request,
   input logic [LANES-1:0] lane_read_request,
@@ -31,16 +27,28 @@
   logic after_read;
   logic [LANES-1:0] write_blocked;
   logic [LANES-1:0] read_blocked;
+  logic [2:0] lost_count;
+  logic walker_turn;
 
   assign any_lane_write = |lane_write_request;
   assign any_lane_read = |lane_read_request;
   assign walker_request = any_lane_write || any_lane_read || scan_request;
   assign scan_first = scan_request && scan_urgent;
 
-  // receive check first
-  assign receive_grant = receive_request;
-  assign walker_lost = receive_request && walker_request;
-  assign after_receive = !receive_request;
+  // receive check first, until the walker has lost four cycles in a row
+  assign walker_turn = lost_count[2];
+  assign receive_grant = receive_request && !(walker_turn && walker_request);
+  assign walker_lost = receive_grant && walker_request;
+  assign after_receive = !receive_grant;
+
+  // consecutive losses, cleared by a walker grant or a cycle without a walker request
+  always_ff @(posedge clk) begin
+    if (reset || !walker_lost) begin
+      lost_count <= 3'd0;
+    end else begin
+      lost_count <= lost_count + 3'd1;
+    end
+  end
 
   // lane writes, lowest lane first
   for (genvar i = 0; i < LANES; i++) begin : gen_blocked
