--- a/tb/pau_tb.sv
+++ b/tb/pau_tb.sv
@@ -13,6 +13,8 @@
   localparam int SNOOP_READY_CYCLES = 8;
   localparam int CONTROL_SPACING_CYCLES = 50;
   localparam int CONTROL_RESET_SETTLE_CYCLES = 19;
+  localparam logic [31:0] PAGE_FOLD_CONTROLS [5] = '{32'h0000_0F04, 32'h0000_0D04, 32'h0000_0E05,
+                                                     32'h0000_0B06, 32'h0000_0707};
 
   // Clocks
   realtime core_period = 1.111;
@@ -718,7 +720,7 @@
     if (error) begin
       u_ref.fail("CONTROL write returned pslverr");
     end
-    control_value = value & 32'h0000_0F03;
+    control_value = value & 32'h0000_0F07;
     control_change_cycle = u_ref.cycle;
     u_ref.control_change(u_ref.cycle - 2, u_ref.cycle + u_ref.CONTROL_APPLY_CYCLES, control_value);
   endtask
@@ -1026,7 +1028,7 @@
     expect_read(12'h002, 32'h0, 1'b1, "unaligned 0x002");
     expect_write(12'h010, 32'h1, 1'b1, "unmapped 0x010");
     write_control(32'hFFFF_FFFF);
-    expect_read(12'h004, 32'h0000_0F03, 1'b0, "CONTROL after writing ones");
+    expect_read(12'h004, 32'h0000_0F07, 1'b0, "CONTROL after writing ones");
     write_control(CONTROL_RESET);
     expect_read(12'h004, CONTROL_RESET, 1'b0, "CONTROL restored");
     progress("registers checked");
@@ -1426,9 +1428,173 @@
       wait_cycles(40);
     end
     progress("same line across a hash change done");
+
+    // 2 MB page fold, with every link enabled and with each link disabled in turn
+    foreach (PAGE_FOLD_CONTROLS[position]) begin
+      page_fold_lines(PAGE_FOLD_CONTROLS[position]);
+    end
+    page_fold_hash_change();
     drain(20000);
   endtask
 
+  // Next enabled link at or above a link, modulo 4
+  function automatic int enabled_link(int link, logic [3:0] enable);
+    for (int step = 0; step < 4; step++) begin
+      if (enable[(link + step) % 4]) begin
+        return (link + step) % 4;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic logic [3:0] page_fold_opcode(int count);
+    case (count % 3)
+      0: return 4'h1;
+      1: return 4'hA;
+      default: return 4'h5;
+    endcase
+  endfunction
+
+  function automatic line_t random_page_line();
+    return {31'(random_source.next()), 15'(random_source.next())};
+  endfunction
+
+  // Check the links that lines were sent to against the links given
+  task automatic check_lines_sent(line_t lines [$], int links [$], string name);
+    int index;
+    int wrong;
+    wrong = 0;
+    foreach (lines[position]) begin
+      index = newest_request(lines[position]);
+      if (index < 0 || !u_ref.requests[index].headed) begin
+        u_ref.fail($sformatf("%s: line %h was not sent to a link", name, lines[position]));
+      end else if (u_ref.requests[index].link != links[position]) begin
+        wrong++;
+        if (wrong <= 2) begin
+          u_ref.fail($sformatf("%s: line %h went to link %0d, expected link %0d", name, lines[position],
+                               u_ref.requests[index].link, links[position]));
+        end
+      end
+    end
+    if (wrong > 2) begin
+      u_ref.fail($sformatf("%s: %0d lines went to another link than expected", name, wrong));
+    end
+  endtask
+
+  // Lines of the 2 MB page fold under one CONTROL value
+  // The scoreboard checks every header against the reference fold. The links
+  // of single-bit pages, of pages 0 to 3 and of each page's other lines are
+  // also checked here from the headers alone, so that a reference fold that
+  // split a page or moved a page-number bit would not pass unseen.
+  task automatic page_fold_lines(logic [31:0] value);
+    logic [3:0] enable;
+    logic [30:0] page;
+    line_t line;
+    line_t lines [$];
+    int links [$];
+    line_t page_lines [$];
+    line_t group [$];
+    int count;
+    enable = value[11:8];
+    count = 0;
+    write_control(value);
+    expect_read(12'h004, value, 1'b0, "CONTROL with the 2 MB page fold");
+    wait_cycles(30);
+
+    // page numbers with one bit set
+    for (int bit_index = 21; bit_index < 52; bit_index++) begin
+      line = (line_t'(1) << (bit_index - 6)) | line_t'(random_source.below(1 << 15));
+      lines.push_back(line);
+      links.push_back(enabled_link(((bit_index - 21) % 2 == 0) ? 1 : 2, enable));
+      send_request(line, page_fold_opcode(count));
+      count++;
+    end
+
+    // random page numbers
+    for (int draw = 0; draw < 48; draw++) begin
+      send_request(random_page_line(), page_fold_opcode(count));
+      count++;
+    end
+
+    // lines across pages 0 to 3 and two random pages
+    for (int page_index = 0; page_index < 6; page_index++) begin
+      page = (page_index < 4) ? 31'(page_index) : 31'(random_source.next());
+      group = {};
+      group.push_back({page, 15'h0000});
+      group.push_back({page, 15'h7FFF});
+      group.push_back({page, 15'(random_source.next())});
+      for (int offset_bit = 0; offset_bit < 15; offset_bit++) begin
+        group.push_back({page, 15'(1) << offset_bit});
+      end
+      foreach (group[position]) begin
+        send_request(group[position], page_fold_opcode(count));
+        count++;
+        page_lines.push_back(group[position]);
+        if (page_index < 4) begin
+          lines.push_back(group[position]);
+          links.push_back(enabled_link(page_index, enable));
+        end
+      end
+    end
+    wait_sent(4000);
+    settle(10000);
+
+    // pages 0 to 3 and single-bit pages, then each page's lines on the link of its first line
+    check_lines_sent(lines, links, $sformatf("CONTROL %h", value));
+    links = {};
+    foreach (page_lines[position]) begin
+      links.push_back(u_ref.requests[newest_request({page_lines[position][51:21], 15'h0000})].link);
+    end
+    check_lines_sent(page_lines, links, $sformatf("CONTROL %h, one page", value));
+    progress($sformatf("2 MB page fold with CONTROL %h done", value));
+  endtask
+
+  // Hash change from the page fold to 0 and back under steady traffic
+  // The lines come from a small pool, so that some line is still outstanding
+  // on its old link when it is requested under the new hash.
+  task automatic page_fold_hash_change();
+    line_t pool [$];
+    int first_request;
+    int moved;
+    int previous;
+    write_control(32'h0000_0F04);
+    wait_cycles(30);
+    for (int draw = 0; draw < 256; draw++) begin
+      pool.push_back(random_page_line());
+    end
+    first_request = u_ref.request_count;
+    set_snoops(1, 32);
+    fork
+      for (int count = 0; count < 300; count++) begin
+        send_request(pool[random_source.below(256)], page_fold_opcode(count));
+        wait_cycles(2);
+      end
+      begin
+        wait_cycles(150);
+        write_control(32'h0000_0F00);
+        progress("hash 4 to 0 written");
+        wait_cycles(200);
+        write_control(32'h0000_0F04);
+        progress("hash 0 to 4 written");
+      end
+    join
+    set_snoops(0, 32);
+    wait_sent(4000);
+    settle(10000);
+
+    // count lines that moved to another link with the hash
+    moved = 0;
+    for (int index = first_request; index < u_ref.request_count; index++) begin
+      previous = u_ref.requests[index].previous_same_line;
+      if (previous >= first_request && u_ref.requests[previous].link != u_ref.requests[index].link) begin
+        moved++;
+      end
+    end
+    $display("Hash changes under the 2 MB page fold: %0d requests went to another link than the line's previous one",
+             moved);
+    progress("2 MB page fold across hash changes done");
+  endtask
+
   task automatic test_backpressure();
     set_link_latency(4, 80);
     set_link_statuses(3, 1);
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
