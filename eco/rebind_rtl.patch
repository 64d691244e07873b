diff -ru a/rtl/pau.sv b/rtl/pau.sv
--- a/rtl/pau.sv
+++ b/rtl/pau.sv
@@ -320,6 +320,7 @@
   logic [5:0]          c4_seq;
   logic [6:0]          c4_set;
   logic                c4_way;
+  logic                c4_drop;
   logic                admit_valid;
   logic [51:6]         admit_line;
   logic [9:0]          admit_tag;
@@ -1357,6 +1358,7 @@
     .c4_seq         (c4_seq),
     .c4_set         (c4_set),
     .c4_way         (c4_way),
+    .c4_drop        (c4_drop),
     .olt_wr_en      (olt_wr_en),
     .olt_wr_set     (olt_wr_set),
     .olt_wr_way     (olt_wr_way),
@@ -1495,6 +1497,7 @@
     .c4_line        (c4_line),
     .c4_link        (c4_link),
     .c4_seq         (c4_seq),
+    .c4_drop        (c4_drop),
     .pend_valid     (pend_valid),
     .pend_line      (pend_line),
     .slot_done      (slot_done),
diff -ru a/rtl/pau_order.sv b/rtl/pau_order.sv
--- a/rtl/pau_order.sv
+++ b/rtl/pau_order.sv
@@ -30,6 +30,7 @@
   output logic [5:0]           c4_seq,
   output logic [6:0]           c4_set,
   output logic                 c4_way,
+  output logic                 c4_drop,
 
   output logic                 olt_wr_en,
   output logic [6:0]           olt_wr_set,
@@ -71,7 +72,6 @@
 
   // C4 register
   logic [3:0]        c4_opcode;
-  logic              c4_drop;
 
   // Per-link pointers
   logic [3:0][5:0]   tail_q;
diff -ru a/rtl/pau_snoop.sv b/rtl/pau_snoop.sv
--- a/rtl/pau_snoop.sv
+++ b/rtl/pau_snoop.sv
@@ -39,6 +39,7 @@
   input  logic [51:6]      c4_line,
   input  logic [1:0]       c4_link,
   input  logic [5:0]       c4_seq,
+  input  logic             c4_drop,
   input  logic [3:0]       pend_valid,
   input  logic [3:0][51:6] pend_line,
   input  logic [3:0][31:0] slot_done,
@@ -448,11 +449,14 @@
   end
 
   // Register the request leaving C4 for the rebind compare
+  // A request admitted as dropped (c4_drop) takes no rebind: it never writes a
+  // header, and its LINK_DOWN release unbinds any context that the lookup or
+  // the C4 compare bound to it, so an open context keeps its earlier request.
   always_ff @(posedge clk_core) begin
     if (!rst_core_n) begin
       r1_valid <= 1'b0;
     end else begin
-      r1_valid <= c4_valid;
+      r1_valid <= c4_valid && !c4_drop;
     end
   end
 
