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
@@ -859,7 +861,7 @@
     if (error) begin
       u_ref.fail("CONTROL write returned pslverr");
     end
-    control_value = value & 32'h0000_0F03;
+    control_value = value & 32'h0000_0F07;
     control_change_cycle = u_ref.cycle;
     u_ref.control_change(u_ref.cycle - 2, u_ref.cycle + u_ref.CONTROL_APPLY_CYCLES, control_value);
   endtask
@@ -1182,7 +1184,7 @@
     expect_read(12'h002, 32'h0, 1'b1, "unaligned 0x002");
     expect_write(12'h010, 32'h1, 1'b1, "unmapped 0x010");
     write_control(32'hFFFF_FFFF);
-    expect_read(12'h004, 32'h0000_0F03, 1'b0, "CONTROL after writing ones");
+    expect_read(12'h004, 32'h0000_0F07, 1'b0, "CONTROL after writing ones");
     write_control(CONTROL_RESET);
     expect_read(12'h004, CONTROL_RESET, 1'b0, "CONTROL restored");
     progress("registers checked");
@@ -1596,9 +1598,401 @@
       wait_cycles(40);
     end
     progress("same line across a hash change done");
+
+    // 2 MB page fold, with every link enabled and with each link disabled in turn
+    foreach (PAGE_FOLD_CONTROLS[position]) begin
+      page_fold_lines(PAGE_FOLD_CONTROLS[position]);
+    end
+    run_fold_passes();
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
+  // Masks of the fold passes: every link enabled, then each link disabled alone
+  localparam logic [3:0] FOLD_ENABLES [5] = '{4'hF, 4'hE, 4'hD, 4'hB, 4'h7};
+
+  // Reset domains of the fold passes, none first and the registers last
+  localparam int FOLD_DOMAINS = 5;
+
+  // Passes per hash_sel 4 to 7, mask and reset domain
+  int fold_hits [4][5][FOLD_DOMAINS];
+
+  function automatic string fold_domain_name(int domain);
+    case (domain)
+      0: return "none";
+      1: return "core";
+      2: return "links 0-1";
+      3: return "links 2-3";
+      default: return "APB";
+    endcase
+  endfunction
+
+  // Run the fold passes in a process of their own
+  // Two runs start them, and the simulator would otherwise build a copy of
+  // every task below into each caller.
+  event fold_start;
+  event fold_end;
+
+  initial begin
+    forever begin
+      @(fold_start);
+      fold_passes();
+      -> fold_end;
+    end
+  end
+
+  task automatic run_fold_passes();
+    -> fold_start;
+    @(fold_end);
+  endtask
+
+  // Every fold value under every mask, first with no reset, then with a reset
+  // of each domain
+  task automatic fold_passes();
+    logic [31:0] value;
+    int in_flight;
+    foreach (fold_hits[hash, position, domain]) begin
+      fold_hits[hash][position][domain] = 0;
+    end
+    u_agent.source = u_agent.SOURCE_QUEUE;
+    set_snoops(0, 32);
+    settle(20000);
+    set_snoops(1, 32);
+    for (int hash = 4; hash < 8; hash++) begin
+      for (int position = 0; position < 5; position++) begin
+        value = {20'h0, FOLD_ENABLES[position], 5'h0, 3'(hash)};
+        write_control(value);
+        expect_read(12'h004, value, 1'b0, "CONTROL with the 2 MB page fold");
+        wait_cycles(30);
+        for (int domain = 0; domain < FOLD_DOMAINS; domain++) begin
+          fold_step(value, domain, in_flight);
+          if (domain == 0 || in_flight > 0) begin
+            fold_hits[hash - 4][position][domain]++;
+          end
+        end
+        progress($sformatf("fold passes with CONTROL %h done", value));
+      end
+    end
+    set_snoops(0, 32);
+    settle(10000);
+    fold_coverage();
+  endtask
+
+  // A line to check, and the link that its header must show
+  // Under the page fold, pages 0 to 3 and pages with one bit set have known
+  // links. A line is drawn again while the other setting (hash_sel 0 under the
+  // page fold, the held value after a register reset) would send it to the
+  // same link, so that a fault towards that setting shows.
+  function automatic line_t fold_check_line(int number, logic [31:0] held, logic [31:0] expected,
+                                            output int link);
+    line_t line;
+    logic [31:0] other;
+    int page_bit;
+    other = expected[2] ? {20'h0, expected[11:8], 8'h00} : held;
+    line = '0;
+    link = -1;
+    for (int draw = 0; draw < 32; draw++) begin
+      if (!expected[2]) begin
+        line = random_page_line();
+        link = steer(line, expected);
+      end else if (number < 4) begin
+        line = {31'(number), 15'(random_source.next())};
+        link = enabled_link(number, expected[11:8]);
+      end else begin
+        page_bit = 2 * random_source.below(15) + number % 2;
+        line = {31'(1) << page_bit, 15'(random_source.next())};
+        link = enabled_link((page_bit % 2 == 0) ? 1 : 2, expected[11:8]);
+      end
+      if (steer(line, other) != link) begin
+        return line;
+      end
+    end
+    return line;
+  endfunction
+
+  // Requests headed on a set of links and not yet answered
+  function automatic int fold_open_on(logic [3:0] links);
+    int count;
+    count = 0;
+    for (int index = u_ref.released_prefix; index < u_ref.request_count; index++) begin
+      if (u_ref.requests[index].headed && !u_ref.requests[index].answered && !u_ref.requests[index].released
+          && !u_ref.requests[index].void_request && links[u_ref.requests[index].link]) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Check lines under a fold value, alone or after a reset of one domain
+  // For a reset, a burst to pages 0 to 3 and random pages goes first. The
+  // lowest enabled link that the reset clears holds its answers from the
+  // burst to the release, so that some request is still open there at the
+  // assertion, while the other links answer as usual. The check lines wait
+  // in the agent until the steering after the reset must be in force, which
+  // for a register reset is the end of its steering window.
+  task automatic fold_step(logic [31:0] value, int domain, output int in_flight);
+    logic [31:0] expected;
+    logic [3:0] watched;
+    line_t lines [$];
+    int links [$];
+    int link;
+    int index;
+    int waited;
+    string name;
+    expected = (domain == 4) ? CONTROL_RESET : value;
+    watched = (domain == 2) ? 4'b0011 : (domain == 3) ? 4'b1100 : 4'b1111;
+    name = (domain == 0) ? $sformatf("CONTROL %h", value)
+                         : $sformatf("%s reset under CONTROL %h", fold_domain_name(domain), value);
+    in_flight = 0;
+
+    // burst with one link holding its answers
+    if (domain != 0) begin
+      link = enabled_link((domain == 3) ? 2 : 0, watched & value[11:8]);
+      `PAU_TB_ONE_LINK(link, hold_answers, 1)
+      for (int count = 0; count < 16; count++) begin
+        send_request((count < 4) ? {31'(count), 15'(random_source.next())} : random_page_line(),
+                     page_fold_opcode(count));
+      end
+      waited = 0;
+      while ((u_agent.orders.size() != 0 || fold_open_on(watched) < 2) && waited < 150) begin
+        wait_cycles(1);
+        waited++;
+      end
+      u_agent.hold_requests = 1;
+      in_flight = fold_open_on(watched);
+    end
+
+    // queue the check lines
+    for (int number = 0; number < 8; number++) begin
+      lines.push_back(fold_check_line(number, value, expected, link));
+      links.push_back(link);
+      send_request(lines[number], page_fold_opcode(number));
+    end
+
+    // reset at a random phase, a little over the minimum length
+    if (domain != 0) begin
+      progress($sformatf("%s, %0d requests open", name, in_flight));
+    end
+    case (domain)
+      0: ;
+      1: pulse_core_reset(CORE_RESET_MIN_NS + real'(random_source.below(5)),
+                          core_period * real'(random_source.below(100)) / 100.0);
+      2: pulse_pair_reset(0, LINK_RESET_MIN_NS + real'(random_source.below(5)),
+                          link01_period * real'(random_source.below(100)) / 100.0);
+      3: pulse_pair_reset(1, LINK_RESET_MIN_NS + real'(random_source.below(5)),
+                          link23_period * real'(random_source.below(100)) / 100.0);
+      default: begin
+        pulse_apb_reset(APB_RESET_MIN_NS + real'(random_source.below(20)), real'(random_source.below(100)) / 10.0);
+        wait_cycles(u_ref.CONTROL_APPLY_CYCLES + CONTROL_RESET_SETTLE_CYCLES + 1);
+      end
+    endcase
+    wait_open(4000);
+    `PAU_TB_ALL_LINKS(hold_answers, 0)
+    u_agent.hold_requests = 0;
+
+    // CONTROL after the reset, and the links of the check lines
+    fork
+      if (domain != 0) begin
+        expect_read(12'h004, expected, 1'b0, $sformatf("CONTROL after the %s", name));
+      end
+      begin
+        waited = 0;
+        foreach (lines[position]) begin
+          index = newest_request(lines[position]);
+          while ((index < 0 || !u_ref.requests[index].headed) && waited < 3000) begin
+            wait_cycles(1);
+            waited++;
+            index = newest_request(lines[position]);
+          end
+        end
+      end
+    join
+    check_lines_sent(lines, links, name);
+  endtask
+
+  // Print the fold coverage and fail on each bin not hit
+  // A reset counts only if it met requests open on the links that it resets.
+  task automatic fold_coverage();
+    int hit;
+    hit = 0;
+    $display("Fold coverage, passes per bin");
+    $display("  hash_sel  link_enable  none  core  links 0-1  links 2-3   APB");
+    for (int hash = 0; hash < 4; hash++) begin
+      for (int position = 0; position < 5; position++) begin
+        $display("  %8d         %4b  %4d  %4d  %9d  %9d  %4d", hash + 4, FOLD_ENABLES[position],
+                 fold_hits[hash][position][0], fold_hits[hash][position][1], fold_hits[hash][position][2],
+                 fold_hits[hash][position][3], fold_hits[hash][position][4]);
+        for (int domain = 0; domain < FOLD_DOMAINS; domain++) begin
+          if (fold_hits[hash][position][domain] > 0) begin
+            hit++;
+          end else begin
+            u_ref.fail($sformatf("fold coverage: hash_sel %0d, link_enable %b, reset %s not hit", hash + 4,
+                                 FOLD_ENABLES[position], fold_domain_name(domain)));
+          end
+        end
+      end
+    end
+    $display("COVER fold: %0d of %0d bins hit", hit, 4 * 5 * FOLD_DOMAINS);
+  endtask
+
   task automatic test_backpressure();
     set_link_latency(4, 80);
     set_link_statuses(3, 1);
@@ -2209,6 +2603,7 @@
       write_control({20'h0, 4'(random_source.range(1, 15)), 6'h0, 2'(random_source.below(4))});
       progress($sformatf("mixed step %0d", step));
     end
+    run_fold_passes();
     drain(20000);
   endtask
 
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
