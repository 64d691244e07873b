diff -ruN a/rtl/pau.sv b/rtl/pau.sv
--- a/rtl/pau.sv	2026-12-26 19:13:17.679632814 +0000
+++ b/rtl/pau.sv	2026-12-26 19:13:17.686915507 +0000
@@ -200,6 +200,7 @@
   logic                rst_lnk01_n;
   logic                rst_lnk23_n;
   logic                rst_apb_n;
+  logic                rst_regs_n;
   logic                port_rst_lnk01_n;
   logic                port_rst_lnk23_n;
   logic                pair_rst01_n;
@@ -441,6 +442,18 @@
     .rst_out_n (rst_apb_n)
   );
 
+  // Give the register side a copy of the register reset that asserts at a pclk edge
+  // The CONTROL handshake outlives the register reset, so every register that
+  // its decision reads must take the reset at one edge. The asynchronous copy
+  // above only drops apb_pready.
+  pau_reset_sync_pair u_reset_sync_apb_regs (
+    .clk       (clk_apb),
+    .clear_n   (1'b1),
+    .rst_in_n  (apb_rst_n),
+    .scan_mode (scan_mode),
+    .rst_out_n (rst_regs_n)
+  );
+
   // Clear the register side of the CONTROL handshake with the core side
   pau_reset_sync u_reset_sync_apb_core (
     .clk       (clk_apb),
@@ -1549,6 +1562,7 @@
   pau_regs u_regs (
     .clk_apb     (clk_apb),
     .rst_apb_n   (rst_apb_n),
+    .rst_regs_n  (rst_regs_n),
     .rst_send_n  (rst_send_n),
     .apb_psel    (apb_psel),
     .apb_penable (apb_penable),
diff -ruN a/rtl/pau_regs.sv b/rtl/pau_regs.sv
--- a/rtl/pau_regs.sv	2026-12-26 19:13:17.683456750 +0000
+++ b/rtl/pau_regs.sv	2026-12-26 19:13:17.687041393 +0000
@@ -3,6 +3,7 @@
 module pau_regs (
   input  logic        clk_apb,
   input  logic        rst_apb_n,
+  input  logic        rst_regs_n,
   input  logic        rst_send_n,
   input  logic        apb_psel,
   input  logic        apb_penable,
@@ -80,7 +81,7 @@
   // pready waits one edge after reset, so that a transfer held across the
   // reset end completes with a fresh decode.
   always_ff @(posedge clk_apb) begin
-    if (!rst_apb_n) begin
+    if (!rst_regs_n) begin
       apb_ready_q <= 1'b0;
       read_id <= 1'b0;
       read_control <= 1'b0;
@@ -114,6 +115,9 @@
     end
   end
 
+  // Drop pready at once in a register reset
+  // The register side itself takes the reset from a copy that asserts at a
+  // pclk edge, at the third or fourth edge after the assertion.
   assign apb_pslverr = apb_pslverr_q;
   assign apb_pready = apb_ready_q && rst_apb_n;
 
@@ -121,7 +125,7 @@
   assign write_control = apb_psel && apb_penable && apb_pwrite && apb_ready_q && select_control;
 
   always_ff @(posedge clk_apb) begin
-    if (!rst_apb_n) begin
+    if (!rst_regs_n) begin
       control_hash <= HASH_RESET;
       control_enable <= ENABLE_RESET;
     end else if (write_control) begin
@@ -134,20 +138,22 @@
   // A transfer starts at a write, with the written value, after an APB reset
   // (to carry the reset value) and when the core side asks for a copy after
   // its own reset. The send register holds still until the core side has
-  // acknowledged.
+  // acknowledged. A core reset, which clears the toggle, sets the pending
+  // send with it, so that no register of this side reads the toggle across
+  // a core reset that clears it at another edge.
   assign apb_settled = apb_settle_count == SETTLE_EDGES;
   assign transfer_busy = request_toggle != acknowledge_apb;
   assign transfer_start = apb_settled && !transfer_busy && (write_control || send_pending || resend_apb);
 
   always_ff @(posedge clk_apb) begin
-    if (!rst_apb_n) begin
+    if (!rst_regs_n) begin
       apb_settle_count <= '0;
       send_pending <= 1'b1;
     end else begin
       if (!apb_settled) begin
         apb_settle_count <= apb_settle_count + 2'd1;
       end
-      send_pending <= (write_control || send_pending) && !transfer_start;
+      send_pending <= !rst_send_n || ((write_control || send_pending) && !transfer_start);
     end
   end
 
@@ -169,14 +175,14 @@
   // Synchronize acknowledge, resend request and status into pclk
   pau_sync #(.WIDTH(2)) u_sync_acknowledge (
     .clk   (clk_apb),
-    .rst_n (rst_apb_n),
+    .rst_n (rst_regs_n),
     .d     ({resend_request, acknowledge_toggle}),
     .q     ({resend_apb, acknowledge_apb})
   );
 
   pau_sync #(.WIDTH(4)) u_sync_status (
     .clk   (clk_apb),
-    .rst_n (rst_apb_n),
+    .rst_n (rst_regs_n),
     .d     (status_core),
     .q     (status_apb)
   );
diff -ruN a/rtl/pau_reset_sync.sv b/rtl/pau_reset_sync.sv
--- a/rtl/pau_reset_sync.sv	2026-12-26 19:13:17.683533032 +0000
+++ b/rtl/pau_reset_sync.sv	2026-12-26 19:13:17.687106825 +0000
@@ -34,40 +34,3 @@
   assign rst_out_n = second_stage_n | scan_mode;
 
 endmodule
-
-// Pair reset synchronizer for the core side
-
-module pau_reset_sync_pair (
-  input  logic clk,
-  input  logic clear_n,
-  input  logic rst_in_n,
-  input  logic scan_mode,
-  output logic rst_out_n
-);
-
-  logic first_stage_n;
-  logic second_stage_n;
-
-  // Sample the pair reset on both edges of its assertion and release
-  // The core side reads this reset as data, so it must change only at a
-  // clock edge. Only the core reset clears the stages at once.
-  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
-    .CLK    (clk),
-    .D      (rst_in_n),
-    .RESETN (clear_n),
-    .SETN   (1'b1),
-    .QN     (first_stage_n)
-  );
-
-  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
-    .CLK    (clk),
-    .D      (first_stage_n),
-    .RESETN (1'b1),
-    .SETN   (clear_n),
-    .QN     (second_stage_n)
-  );
-
-  // Hold the reset released in scan mode
-  assign rst_out_n = second_stage_n | scan_mode;
-
-endmodule
diff -ruN a/rtl/pau_reset_sync_pair.sv b/rtl/pau_reset_sync_pair.sv
--- a/rtl/pau_reset_sync_pair.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/pau_reset_sync_pair.sv	2026-12-26 19:13:17.687162079 +0000
@@ -0,0 +1,36 @@
+// Sampling reset synchronizer
+
+module pau_reset_sync_pair (
+  input  logic clk,
+  input  logic clear_n,
+  input  logic rst_in_n,
+  input  logic scan_mode,
+  output logic rst_out_n
+);
+
+  logic first_stage_n;
+  logic second_stage_n;
+
+  // Sample the reset on both edges of its assertion and release
+  // Its loads read this reset as data, so it must change only at a clock
+  // edge. Only clear_n clears the stages at once.
+  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
+    .CLK    (clk),
+    .D      (rst_in_n),
+    .RESETN (clear_n),
+    .SETN   (1'b1),
+    .QN     (first_stage_n)
+  );
+
+  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
+    .CLK    (clk),
+    .D      (first_stage_n),
+    .RESETN (1'b1),
+    .SETN   (clear_n),
+    .QN     (second_stage_n)
+  );
+
+  // Hold the reset released in scan mode
+  assign rst_out_n = second_stage_n | scan_mode;
+
+endmodule
