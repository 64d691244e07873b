diff -ru a/rtl/pau.sv b/rtl/pau.sv
--- a/rtl/pau.sv	2026-12-26 09:39:09.457188285 +0000
+++ b/rtl/pau.sv	2026-12-26 09:39:33.646564071 +0000
@@ -193,6 +193,10 @@
   logic                rst_core_n;
   logic                rst_core01_n;
   logic                rst_core23_n;
+  logic                rst_send_n;
+  logic [1:0]          flush_hold;
+  logic                flush_hold01;
+  logic                flush_hold23;
   logic                rst_lnk01_n;
   logic                rst_lnk23_n;
   logic                rst_apb_n;
@@ -369,6 +373,8 @@
   // Synchronize the resets
   // A link pair and the core halves of its FIFOs are reset by either the
   // core reset or the pair's own, so both halves of a crossing empty together.
+  // The core side reads each pair's reset as data, so that reset asserts at
+  // a core_clk edge too, two edges after the port.
   assign pair_rst01_n = core_rst_n & lnk01_rst_n;
   assign pair_rst23_n = core_rst_n & lnk23_rst_n;
 
@@ -379,15 +385,17 @@
     .rst_out_n (rst_core_n)
   );
 
-  pau_reset_sync u_reset_sync_core01 (
+  pau_reset_sync_pair u_reset_sync_core01 (
     .clk       (clk_core),
+    .clear_n   (core_rst_n),
     .rst_in_n  (pair_rst01_n),
     .scan_mode (scan_mode),
     .rst_out_n (rst_core01_n)
   );
 
-  pau_reset_sync u_reset_sync_core23 (
+  pau_reset_sync_pair u_reset_sync_core23 (
     .clk       (clk_core),
+    .clear_n   (core_rst_n),
     .rst_in_n  (pair_rst23_n),
     .scan_mode (scan_mode),
     .rst_out_n (rst_core23_n)
@@ -433,6 +441,33 @@
     .rst_out_n (rst_apb_n)
   );
 
+  // Clear the register side of the CONTROL handshake with the core side
+  pau_reset_sync u_reset_sync_apb_core (
+    .clk       (clk_apb),
+    .rst_in_n  (core_rst_n),
+    .scan_mode (scan_mode),
+    .rst_out_n (rst_send_n)
+  );
+
+  // Bring the snoop side's flush holds to the link clocks
+  pau_sync #(
+    .WIDTH (1)
+  ) u_flush_hold01_sync (
+    .clk   (clk_lnk01),
+    .rst_n (rst_lnk01_n),
+    .d     (flush_hold[0]),
+    .q     (flush_hold01)
+  );
+
+  pau_sync #(
+    .WIDTH (1)
+  ) u_flush_hold23_sync (
+    .clk   (clk_lnk23),
+    .rst_n (rst_lnk23_n),
+    .d     (flush_hold[1]),
+    .q     (flush_hold23)
+  );
+
   // Flush each link pair after its reset
   pau_link_flush u_flush_lnk01 (
     .clk        (clk_lnk01),
@@ -440,6 +475,7 @@
     .port_rst_n (port_rst_lnk01_n),
     .flush_req  (lnk01_flush_req),
     .flush_ack  (lnk01_flush_ack),
+    .flush_hold (flush_hold01),
     .link_open  (link_open01)
   );
 
@@ -449,6 +485,7 @@
     .port_rst_n (port_rst_lnk23_n),
     .flush_req  (lnk23_flush_req),
     .flush_ack  (lnk23_flush_ack),
+    .flush_hold (flush_hold23),
     .link_open  (link_open23)
   );
 
@@ -1504,13 +1541,15 @@
     .rel_valid      (release_valid),
     .rel_slot       (release_slot),
     .hdr_left_seq   (hdr_left_seq),
-    .rsp_count      (rsp_count)
+    .rsp_count      (rsp_count),
+    .flush_hold     (flush_hold)
   );
 
   // Serve the registers
   pau_regs u_regs (
     .clk_apb     (clk_apb),
     .rst_apb_n   (rst_apb_n),
+    .rst_send_n  (rst_send_n),
     .apb_psel    (apb_psel),
     .apb_penable (apb_penable),
     .apb_pwrite  (apb_pwrite),
diff -ru a/rtl/pau_link_flush.sv b/rtl/pau_link_flush.sv
--- a/rtl/pau_link_flush.sv	2026-12-26 09:39:09.456385510 +0000
+++ b/rtl/pau_link_flush.sv	2026-12-26 09:39:27.886604342 +0000
@@ -6,6 +6,7 @@
   input  logic port_rst_n,
   output logic flush_req,
   input  logic flush_ack,
+  input  logic flush_hold,
   output logic link_open
 );
 
@@ -23,14 +24,15 @@
   end
 
   // Raise the request once the acknowledge of an earlier handshake is low,
-  // and open the pair when the controller acknowledges it
+  // and open the pair when the controller acknowledges it and no response of
+  // a snoop that the reset closed is left at the other pair
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       request_pending <= 1'b0;
       open_state <= 1'b0;
     end else if (!open_state && !request_pending && !ack_sampled) begin
       request_pending <= 1'b1;
-    end else if (request_pending && ack_sampled) begin
+    end else if (request_pending && ack_sampled && !flush_hold) begin
       request_pending <= 1'b0;
       open_state <= 1'b1;
     end
diff -ru a/rtl/pau_regs.sv b/rtl/pau_regs.sv
--- a/rtl/pau_regs.sv	2026-12-26 09:39:09.456252941 +0000
+++ b/rtl/pau_regs.sv	2026-12-26 09:39:21.720877934 +0000
@@ -3,6 +3,7 @@
 module pau_regs (
   input  logic        clk_apb,
   input  logic        rst_apb_n,
+  input  logic        rst_send_n,
   input  logic        apb_psel,
   input  logic        apb_penable,
   input  logic        apb_pwrite,
@@ -130,30 +131,38 @@
   end
 
   // Send CONTROL to the core side
-  // A transfer starts after a write, after an APB reset (to carry the reset
-  // value) and when the core side asks for a copy after its own reset. The
-  // send register holds still until the core side has acknowledged.
+  // A transfer starts at a write, with the written value, after an APB reset
+  // (to carry the reset value) and when the core side asks for a copy after
+  // its own reset. The send register holds still until the core side has
+  // acknowledged.
   assign apb_settled = apb_settle_count == SETTLE_EDGES;
   assign transfer_busy = request_toggle != acknowledge_apb;
-  assign transfer_start = apb_settled && !transfer_busy && (send_pending || resend_apb);
+  assign transfer_start = apb_settled && !transfer_busy && (write_control || send_pending || resend_apb);
 
   always_ff @(posedge clk_apb) begin
     if (!rst_apb_n) begin
       apb_settle_count <= '0;
-      request_toggle <= 1'b0;
       send_pending <= 1'b1;
-      send_hash <= HASH_RESET;
-      send_enable <= ENABLE_RESET;
     end else begin
       if (!apb_settled) begin
         apb_settle_count <= apb_settle_count + 2'd1;
       end
-      if (transfer_start) begin
-        request_toggle <= !request_toggle;
-        send_hash <= control_hash;
-        send_enable <= control_enable;
-      end
-      send_pending <= write_control || (send_pending && !transfer_start);
+      send_pending <= (write_control || send_pending) && !transfer_start;
+    end
+  end
+
+  // Keep the toggle and the send register through an APB reset
+  // Clearing them there would make or cancel a transfer edge that the core
+  // side acts on. They are cleared with the core side of the handshake.
+  always_ff @(posedge clk_apb) begin
+    if (!rst_send_n) begin
+      request_toggle <= 1'b0;
+      send_hash <= HASH_RESET;
+      send_enable <= ENABLE_RESET;
+    end else if (transfer_start) begin
+      request_toggle <= !request_toggle;
+      send_hash <= write_control ? apb_pwdata[2:0] : control_hash;
+      send_enable <= write_control ? apb_pwdata[11:8] : control_enable;
     end
   end
 
diff -ru a/rtl/pau_reset_sync.sv b/rtl/pau_reset_sync.sv
--- a/rtl/pau_reset_sync.sv	2026-12-26 09:39:09.456583190 +0000
+++ b/rtl/pau_reset_sync.sv	2026-12-26 09:39:13.915646144 +0000
@@ -34,3 +34,40 @@
   assign rst_out_n = second_stage_n | scan_mode;
 
 endmodule
+
+// Pair reset synchronizer for the core side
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
+  // Sample the pair reset on both edges of its assertion and release
+  // The core side reads this reset as data, so it must change only at a
+  // clock edge. Only the core reset clears the stages at once.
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
diff -ru a/rtl/pau_snoop.sv b/rtl/pau_snoop.sv
--- a/rtl/pau_snoop.sv	2026-12-26 09:39:09.456448327 +0000
+++ b/rtl/pau_snoop.sv	2026-12-26 09:39:27.886453369 +0000
@@ -46,7 +46,8 @@
   input  logic [3:0]       rel_valid,
   input  logic [3:0][4:0]  rel_slot,
   input  logic [3:0][5:0]  hdr_left_seq,
-  input  logic [3:0][5:0]  rsp_count
+  input  logic [3:0][5:0]  rsp_count,
+  output logic [1:0]       flush_hold
 );
 
   localparam int CONTEXTS = 32;
@@ -68,6 +69,8 @@
   logic [CONTEXTS-1:0]       context_bound_released;
   logic [CONTEXTS-1:0]       context_binding_change;
   logic [CONTEXTS-1:0]       context_origin_lost;
+  logic [CONTEXTS-1:0]       context_queued_closed;
+  logic [1:0]                closed_queued;
   logic [CONTEXTS-1:0]       allocate;
   logic [CONTEXTS-1:0]       lookup_write;
   logic [CONTEXTS-1:0]       dispatch_take;
@@ -235,7 +238,8 @@
       .bound_seq        (context_bound_seq[index]),
       .bound_released   (context_bound_released[index]),
       .binding_change   (context_binding_change[index]),
-      .origin_lost      (context_origin_lost[index])
+      .origin_lost      (context_origin_lost[index]),
+      .queued_closed    (context_queued_closed[index])
     );
   end
 
@@ -692,4 +696,24 @@
     end
   end
 
+  // Hold each pair's flush while a response of a snoop that its reset closed
+  // is still queued at the other pair
+  // Once the pair reopens, its links may use that snoop's id again.
+  always_comb begin
+    closed_queued = '0;
+    for (int index = 0; index < CONTEXTS; index++) begin
+      if (context_queued_closed[index]) begin
+        closed_queued[context_origin[index][1]] = 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (!rst_core_n) begin
+      flush_hold <= '0;
+    end else begin
+      flush_hold <= closed_queued;
+    end
+  end
+
 endmodule
diff -ru a/rtl/pau_snoop_context.sv b/rtl/pau_snoop_context.sv
--- a/rtl/pau_snoop_context.sv	2026-12-26 09:39:09.456907158 +0000
+++ b/rtl/pau_snoop_context.sv	2026-12-26 09:39:27.886074779 +0000
@@ -45,7 +45,8 @@
   output logic [5:0]      bound_seq,
   output logic            bound_released,
   output logic            binding_change,
-  output logic            origin_lost
+  output logic            origin_lost,
+  output logic            queued_closed
 );
 
   typedef enum logic [2:0] {
@@ -86,6 +87,7 @@
   assign queue_link_down = !link_up[queue_link];
   assign origin_lost = origin_reset_seen || !link_up[origin];
   assign binding_change = lookup_write || rebind_hit || release_hit || bound_link_down;
+  assign queued_closed = state == STATE_QUEUED && origin_reset_seen;
 
   // Step the context state
   always_ff @(posedge clk) begin
