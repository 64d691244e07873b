--- a/rtl/pau.sv
+++ b/rtl/pau.sv
@@ -206,7 +206,7 @@
   logic                pair_open23;
   logic                intake_open;
   logic                ctl_valid;
-  logic [1:0]          hash_sel;
+  logic [2:0]          hash_sel;
   logic [3:0]          link_enable;
 
   logic [3:0]          reqq_wr_valid;
--- a/rtl/pau_conflict.sv
+++ b/rtl/pau_conflict.sv
@@ -6,7 +6,7 @@
   input  logic [3:0]    link_rst_n,
   input  logic          scan_en,
 
-  input  logic [1:0]    hash_sel,
+  input  logic [2:0]    hash_sel,
   input  logic [3:0]    link_enable,
 
   input  logic          head_valid,
@@ -62,9 +62,9 @@
 );
 
   // Head of the intake, steered
-  logic [1:0]   kept_hash;
+  logic [2:0]   kept_hash;
   logic [3:0]   kept_enable;
-  logic [1:0]   steer_hash;
+  logic [2:0]   steer_hash;
   logic [3:0]   steer_enable;
   logic [1:0]   head_link;
   logic [6:0]   head_set;
@@ -113,7 +113,7 @@
   // since the intake closes only for later requests.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      kept_hash <= 2'd0;
+      kept_hash <= 3'd0;
       kept_enable <= 4'hF;
     end else if (link_enable != 4'b0000) begin
       kept_hash <= hash_sel;
--- a/rtl/pau_regs.sv
+++ b/rtl/pau_regs.sv
@@ -18,7 +18,7 @@
   input  logic        pair_open01,
   input  logic        pair_open23,
   output logic        ctl_valid,
-  output logic [1:0]  hash_sel,
+  output logic [2:0]  hash_sel,
   output logic [3:0]  link_enable
 );
 
@@ -26,7 +26,7 @@
   localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
   localparam logic [11:0] ADDRESS_STATUS = 12'h008;
   localparam logic [31:0] ID_VALUE = 32'h5041_5501;
-  localparam logic [1:0] HASH_RESET = 2'd0;
+  localparam logic [2:0] HASH_RESET = 3'd0;
   localparam logic [3:0] ENABLE_RESET = 4'hF;
 
   // Both sides wait this many edges after their reset, so that the
@@ -45,9 +45,9 @@
   logic [3:0]  status_read;
   logic        write_control;
 
-  logic [1:0]  control_hash;
+  logic [2:0]  control_hash;
   logic [3:0]  control_enable;
-  logic [1:0]  send_hash;
+  logic [2:0]  send_hash;
   logic [3:0]  send_enable;
   logic        send_pending;
   logic        request_toggle;
@@ -105,7 +105,7 @@
       apb_prdata = ID_VALUE;
     end
     if (read_control) begin
-      apb_prdata[1:0] = control_hash;
+      apb_prdata[2:0] = control_hash;
       apb_prdata[11:8] = control_enable;
     end
     if (read_status) begin
@@ -124,7 +124,7 @@
       control_hash <= HASH_RESET;
       control_enable <= ENABLE_RESET;
     end else if (write_control) begin
-      control_hash <= apb_pwdata[1:0];
+      control_hash <= apb_pwdata[2:0];
       control_enable <= apb_pwdata[11:8];
     end
   end
--- a/rtl/pau_snoop.sv
+++ b/rtl/pau_snoop.sv
@@ -314,7 +314,7 @@
   /* verilator lint_off PINCONNECTEMPTY */
   pau_steer u_set_fold (
     .line_address (l0_line),
-    .hash_sel     (2'd0),
+    .hash_sel     (3'd0),
     .link_enable  (4'hF),
     .link         (),
     .set          (l0_set)
--- a/rtl/pau_steer.sv
+++ b/rtl/pau_steer.sv
@@ -2,7 +2,7 @@
 
 module pau_steer (
   input  logic [51:6] line_address,
-  input  logic [1:0]  hash_sel,
+  input  logic [2:0]  hash_sel,
   input  logic [3:0]  link_enable,
   output logic [1:0]  link,
   output logic [6:0]  set
@@ -11,6 +11,8 @@
   logic [1:0] fold_page;
   logic [1:0] fold_granule;
   logic [1:0] fold_line;
+  logic [1:0] fold_2m_page;
+  logic [1:0] fold_short;
   logic [1:0] hashed_link;
   logic [1:0] next_link;
   logic [1:0] second_link;
@@ -28,16 +30,27 @@
   assign fold_granule = fold_page ^ line_address[9:8] ^ line_address[11:10];
   assign fold_line = fold_granule ^ line_address[7:6];
 
+  // Fold the 2 MB page number, even bits into link bit 0
+  always_comb begin
+    fold_2m_page = '0;
+    for (int bit_index = 21; bit_index < 52; bit_index++) begin
+      fold_2m_page[(bit_index - 21) % 2] = fold_2m_page[(bit_index - 21) % 2] ^ line_address[bit_index];
+    end
+  end
+
   // Select the fold
+  // Values 5 to 7 are reserved and take the 2 MB page fold.
   always_comb begin
-    case (hash_sel)
-      2'd0: hashed_link = fold_line;
-      2'd1: hashed_link = fold_granule;
-      2'd2: hashed_link = fold_page;
-      default: hashed_link = line_address[7:6];
+    case (hash_sel[1:0])
+      2'd0: fold_short = fold_line;
+      2'd1: fold_short = fold_granule;
+      2'd2: fold_short = fold_page;
+      default: fold_short = line_address[7:6];
     endcase
   end
 
+  assign hashed_link = hash_sel[2] ? fold_2m_page : fold_short;
+
   // Move up to the next enabled link
   assign next_link = hashed_link + 2'd1;
   assign second_link = hashed_link + 2'd2;
