--- a/tb/pau_tb.sv
+++ b/tb/pau_tb.sv
@@ -718,7 +718,7 @@
     if (error) begin
       u_ref.fail("CONTROL write returned pslverr");
     end
-    control_value = value & 32'h0000_0F03;
+    control_value = value & 32'h0000_0F07;
     control_change_cycle = u_ref.cycle;
     u_ref.control_change(u_ref.cycle - 2, u_ref.cycle + u_ref.CONTROL_APPLY_CYCLES, control_value);
   endtask
@@ -1026,7 +1026,7 @@
     expect_read(12'h002, 32'h0, 1'b1, "unaligned 0x002");
     expect_write(12'h010, 32'h1, 1'b1, "unmapped 0x010");
     write_control(32'hFFFF_FFFF);
-    expect_read(12'h004, 32'h0000_0F03, 1'b0, "CONTROL after writing ones");
+    expect_read(12'h004, 32'h0000_0F07, 1'b0, "CONTROL after writing ones");
     write_control(CONTROL_RESET);
     expect_read(12'h004, CONTROL_RESET, 1'b0, "CONTROL restored");
     progress("registers checked");
--- a/tb/pau_tb_pkg.sv
+++ b/tb/pau_tb_pkg.sv
@@ -87,18 +87,27 @@
   endfunction
 
   // Link chosen by a hash, before remapping
-  function automatic int hash_link(line_t line, logic [1:0] hash_sel);
+  // Values 5 to 7 of hash_sel are reserved and steer as 4.
+  function automatic int hash_link(line_t line, logic [2:0] hash_sel);
     logic [51:0] a;
     logic [1:0] fold;
     int low;
     a = '0;
     a[51:6] = line;
-    if (hash_sel == 2'd3) begin
+
+    // Fold the 2 MB page number A[51:21], even page bits into link bit 0
+    if (hash_sel[2]) begin
+      fold[0] = ^(a[51:21] & 31'h5555_5555);
+      fold[1] = ^(a[51:21] & 31'h2AAA_AAAA);
+      return int'(fold);
+    end
+
+    if (hash_sel == 3'd3) begin
       return int'(a[7:6]);
     end
     case (hash_sel)
-      2'd0: low = 6;
-      2'd1: low = 8;
+      3'd0: low = 6;
+      3'd1: low = 8;
       default: low = 12;
     endcase
     fold = 2'b00;
@@ -113,7 +122,7 @@
     int link;
     logic [3:0] enable;
     enable = control[11:8];
-    link = hash_link(line, control[1:0]);
+    link = hash_link(line, control[2:0]);
     for (int step = 0; step < 4; step++) begin
       if (enable[(link + step) % 4]) begin
         return (link + step) % 4;
