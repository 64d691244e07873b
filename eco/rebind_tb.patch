diff -ruN a/tb/pau_host_link.sv b/tb/pau_host_link.sv
--- a/tb/pau_host_link.sv
+++ b/tb/pau_host_link.sv
@@ -55,6 +55,7 @@
   typedef struct {
     line_t      line;
     logic [2:0] opcode;
+    realtime    handed_time;
   } passed_snoop_t;
 
   // Settings that the test changes while running
@@ -133,13 +134,22 @@
     snoop_passed.delete();
   endfunction
 
+  // Take a snoop that another link picked, to offer from the next edge on
+  // The other link hands it over in its own process, which the simulator may
+  // run before or after this link's process on the same edge, so a snoop
+  // handed at the present time is not yet seen.
   function automatic void take_passed_snoop(line_t line, logic [2:0] opcode);
     passed_snoop_t passed;
     passed.line = line;
     passed.opcode = opcode;
+    passed.handed_time = $realtime;
     snoop_passed.push_back(passed);
   endfunction
 
+  function automatic bit passed_snoop_due();
+    return snoop_passed.size() > 0 && snoop_passed[0].handed_time < $realtime;
+  endfunction
+
   // Hold a request while this link's own snoop of its line is open, as a
   // home agent may
   function automatic bit held_for_snoop(int request);
@@ -233,7 +243,7 @@
     end
 
     passed = 0;
-    if (snoop_passed.size() > 0) begin
+    if (passed_snoop_due()) begin
       line = snoop_passed[0].line;
       opcode = snoop_passed[0].opcode;
       if (!pau_tb.u_ref.snoop_line_free(line)) begin
@@ -418,7 +428,7 @@
       end else if (!snooping && !hold_snoops) begin
         if (snoop_delay > 0) begin
           snoop_delay--;
-        end else if (snoop_passed.size() > 0 || snoop_queue.size() > 0 || random_source.chance(snoop_percent)) begin
+        end else if (passed_snoop_due() || snoop_queue.size() > 0 || random_source.chance(snoop_percent)) begin
           void'(pick_snoop());
         end
       end
diff -ruN a/tb/pau_ref_model.sv b/tb/pau_ref_model.sv
--- a/tb/pau_ref_model.sv
+++ b/tb/pau_ref_model.sv
@@ -137,6 +137,7 @@
   int snoop_wait_worst = 0;
   int snoop_wait_measured = 0;
   int header_count [4];
+  realtime response_offer_time [4] = '{-1.0, -1.0, -1.0, -1.0};
 
   // Count core cycles
   always @(posedge core_clk) begin
@@ -1104,8 +1105,11 @@
     if (line_snoop.exists(snoops[index].line) && line_snoop[snoops[index].line] == index) begin
       line_snoop.delete(snoops[index].line);
     end
+    // A response already offered on its link before the reset of its origin
+    // pair leaves when that link takes it, since an offer stays until taken.
     if (snoops[index].origin_reset_time >= 0.0) begin
-      if ($realtime > snoops[index].origin_reset_time + RESET_SETTLE_NS) begin
+      if ($realtime > snoops[index].origin_reset_time + RESET_SETTLE_NS
+          && !(response_offer_time[link] >= 0.0 && response_offer_time[link] < snoops[index].origin_reset_time)) begin
         fail($sformatf("link %0d: response of %s left after its origin link was reset", link,
                        snoop_text(index)));
       end
diff -ruN a/tb/pau_tb.sv b/tb/pau_tb.sv
--- a/tb/pau_tb.sv
+++ b/tb/pau_tb.sv
@@ -571,6 +571,20 @@
     end
   end
 
+  // Note when each link's present offer of a snoop response began
+  for (genvar link = 0; link < 4; link++) begin : g_response_offer
+    logic offer_clk;
+    bit offering = 0;
+    assign offer_clk = (link < 2) ? lnk01_clk : lnk23_clk;
+
+    always @(negedge offer_clk) begin
+      if (snp_rsp_out_valid[link] === 1'b1 && !offering) begin
+        u_ref.response_offer_time[link] = $realtime;
+      end
+      offering = snp_rsp_out_valid[link] === 1'b1 && snp_rsp_out_ready[link] !== 1'b1;
+    end
+  end
+
   // Check the host's own rules at the link ports
   // After answering a request for a line, the host snoops that line only on
   // the answering link until it sends another request of the line. It keeps at
@@ -1769,12 +1783,30 @@
   // Masks of the fold passes: every link enabled, then each link disabled alone
   localparam logic [3:0] FOLD_ENABLES [5] = '{4'hF, 4'hE, 4'hD, 4'hB, 4'h7};
 
+  // Masks with two links disabled, then with three
+  localparam logic [3:0] FOLD_NARROW_ENABLES [10] = '{4'hC, 4'hA, 4'h9, 4'h6, 4'h5, 4'h3, 4'h8, 4'h4, 4'h2, 4'h1};
+
   // Reset domains of the fold passes, none first and the registers last
   localparam int FOLD_DOMAINS = 5;
 
+  // Pairs of domains reset together, as bits core (0), links 0-1, links 2-3 and APB (3)
+  localparam logic [3:0] FOLD_TOGETHER [6] = '{4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100};
+
   // Passes per hash_sel 4 to 7, mask and reset domain
   int fold_hits [4][5][FOLD_DOMAINS];
 
+  // Steps without a reset per hash_sel and narrow mask
+  int fold_narrow_hits [4][10];
+
+  // Steps with two resets per mask (the five above, then the narrow ones) and pair, and per hash_sel and pair
+  int fold_together_hits [15][6];
+  int fold_together_hash_hits [4][6];
+
+  typedef struct packed {
+    logic [31:0] value;
+    logic [3:0] resets;
+  } fold_plan_t;
+
   function automatic string fold_domain_name(int domain);
     case (domain)
       0: return "none";
@@ -1785,6 +1817,41 @@
     endcase
   endfunction
 
+  function automatic string fold_resets_name(logic [3:0] resets);
+    string text;
+    text = "";
+    for (int domain = 1; domain < FOLD_DOMAINS; domain++) begin
+      if (resets[domain - 1]) begin
+        text = (text == "") ? fold_domain_name(domain) : {text, " and ", fold_domain_name(domain)};
+      end
+    end
+    return {text, ($countones(resets) > 1) ? " resets" : " reset"};
+  endfunction
+
+  // Position of a mask, the five of the single passes first, or -1
+  function automatic int fold_mask_position(logic [3:0] enable);
+    foreach (FOLD_ENABLES[position]) begin
+      if (FOLD_ENABLES[position] == enable) begin
+        return position;
+      end
+    end
+    foreach (FOLD_NARROW_ENABLES[position]) begin
+      if (FOLD_NARROW_ENABLES[position] == enable) begin
+        return 5 + position;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int fold_pair_position(logic [3:0] resets);
+    foreach (FOLD_TOGETHER[position]) begin
+      if (FOLD_TOGETHER[position] == resets) begin
+        return position;
+      end
+    end
+    return -1;
+  endfunction
+
   // Run the fold passes in a process of their own
   // Two runs start them, and the simulator would otherwise build a copy of
   // every task below into each caller.
@@ -1805,30 +1872,73 @@
   endtask
 
   // Every fold value under every mask, first with no reset, then with a reset
-  // of each domain
+  // of each domain. Then every fold value under each mask with two or three
+  // links disabled, and every pair of domains reset together under each mask.
   task automatic fold_passes();
-    logic [31:0] value;
+    fold_plan_t plan [$];
+    fold_plan_t step;
+    logic [3:0] enable;
     int in_flight;
+    int hash_value;
     foreach (fold_hits[hash, position, domain]) begin
       fold_hits[hash][position][domain] = 0;
     end
+    foreach (fold_narrow_hits[hash, position]) begin
+      fold_narrow_hits[hash][position] = 0;
+    end
+    foreach (fold_together_hits[position, pair]) begin
+      fold_together_hits[position][pair] = 0;
+    end
+    foreach (fold_together_hash_hits[hash, pair]) begin
+      fold_together_hash_hits[hash][pair] = 0;
+    end
+
+    // plan one reset at a time under the five masks
+    for (hash_value = 4; hash_value < 8; hash_value++) begin
+      for (int position = 0; position < 5; position++) begin
+        for (int domain = 0; domain < FOLD_DOMAINS; domain++) begin
+          step.value = {20'h0, FOLD_ENABLES[position], 5'h0, 3'(hash_value)};
+          step.resets = (domain == 0) ? 4'b0000 : 4'(1 << (domain - 1));
+          plan.push_back(step);
+        end
+      end
+    end
+
+    // plan the narrow masks without a reset, then two resets under every mask
+    // The hash_sel value of the pairs moves with the seed, so that the runs
+    // take different values under each mask.
+    for (int position = 0; position < 15; position++) begin
+      enable = (position < 5) ? FOLD_ENABLES[position] : FOLD_NARROW_ENABLES[position - 5];
+      if (position >= 5) begin
+        for (hash_value = 4; hash_value < 8; hash_value++) begin
+          step.value = {20'h0, enable, 5'h0, 3'(hash_value)};
+          step.resets = 4'b0000;
+          plan.push_back(step);
+        end
+      end
+      hash_value = 4 + (position + seed) % 4;
+      foreach (FOLD_TOGETHER[pair]) begin
+        step.value = {20'h0, enable, 5'h0, 3'(hash_value)};
+        step.resets = FOLD_TOGETHER[pair];
+        plan.push_back(step);
+      end
+    end
+
+    // run the plan
     u_agent.source = u_agent.SOURCE_QUEUE;
     set_snoops(0, 32);
     settle(20000);
     set_snoops(1, 32);
-    for (int hash = 4; hash < 8; hash++) begin
-      for (int position = 0; position < 5; position++) begin
-        value = {20'h0, FOLD_ENABLES[position], 5'h0, 3'(hash)};
-        write_control(value);
-        expect_read(12'h004, value, 1'b0, "CONTROL with the 2 MB page fold");
+    foreach (plan[index]) begin
+      if (control_value != plan[index].value) begin
+        write_control(plan[index].value);
+        expect_read(12'h004, plan[index].value, 1'b0, "CONTROL with the 2 MB page fold");
         wait_cycles(30);
-        for (int domain = 0; domain < FOLD_DOMAINS; domain++) begin
-          fold_step(value, domain, in_flight);
-          if (domain == 0 || in_flight > 0) begin
-            fold_hits[hash - 4][position][domain]++;
-          end
-        end
-        progress($sformatf("fold passes with CONTROL %h done", value));
+      end
+      fold_step(plan[index].value, plan[index].resets, in_flight);
+      fold_count(plan[index].value, plan[index].resets, in_flight);
+      if (index == plan.size() - 1 || plan[index + 1].value != plan[index].value) begin
+        progress($sformatf("fold passes with CONTROL %h done", plan[index].value));
       end
     end
     set_snoops(0, 32);
@@ -1836,6 +1946,32 @@
     fold_coverage();
   endtask
 
+  // Count a step in its bin
+  // A step without a reset under a narrow mask counts only if requests were
+  // open when its check lines were queued, as a reset step does.
+  function automatic void fold_count(logic [31:0] value, logic [3:0] resets, int in_flight);
+    int hash;
+    int position;
+    int pair;
+    hash = int'(value[2:0]) - 4;
+    position = fold_mask_position(value[11:8]);
+    pair = fold_pair_position(resets);
+    if (pair >= 0) begin
+      if (in_flight > 0) begin
+        fold_together_hits[position][pair]++;
+        fold_together_hash_hits[hash][pair]++;
+      end
+    end else if (position >= 5) begin
+      if (in_flight > 0) begin
+        fold_narrow_hits[hash][position - 5]++;
+      end
+    end else if (resets == 4'b0000) begin
+      fold_hits[hash][position][0]++;
+    end else if (in_flight > 0) begin
+      fold_hits[hash][position][$clog2(resets) + 1]++;
+    end
+  endfunction
+
   // A line to check, and the link that its header must show
   // Under the page fold, pages 0 to 3 and pages with one bit set have known
   // links. A line is drawn again while the other setting (hash_sel 0 under the
@@ -1881,31 +2017,41 @@
     return count;
   endfunction
 
-  // Check lines under a fold value, alone or after a reset of one domain
-  // For a reset, a burst to pages 0 to 3 and random pages goes first. The
-  // lowest enabled link that the reset clears holds its answers from the
-  // burst to the release, so that some request is still open there at the
-  // assertion, while the other links answer as usual. The check lines wait
-  // in the agent until the steering after the reset must be in force, which
-  // for a register reset is the end of its steering window.
-  task automatic fold_step(logic [31:0] value, int domain, output int in_flight);
+  // Check lines under a fold value, alone or after a reset of one or two domains
+  // For a reset, and under a mask with two or three links disabled, a burst
+  // to pages 0 to 3 and random pages goes first. The lowest enabled link that
+  // the resets clear (any link for the core and APB resets, and any enabled
+  // link where the reset pairs have none) holds its answers from the burst to
+  // the release, so that some request is still open there at the assertion,
+  // while the other links answer as usual. The check lines wait in the agent
+  // until the steering after the reset must be in force, which for a
+  // register reset is the end of its steering window.
+  task automatic fold_step(logic [31:0] value, logic [3:0] resets, output int in_flight);
     logic [31:0] expected;
+    logic [3:0] cleared;
     logic [3:0] watched;
     line_t lines [$];
     int links [$];
     int link;
     int index;
     int waited;
+    int first;
+    int second;
+    int swapped;
+    realtime delay;
+    bit burst;
     string name;
-    expected = (domain == 4) ? CONTROL_RESET : value;
-    watched = (domain == 2) ? 4'b0011 : (domain == 3) ? 4'b1100 : 4'b1111;
-    name = (domain == 0) ? $sformatf("CONTROL %h", value)
-                         : $sformatf("%s reset under CONTROL %h", fold_domain_name(domain), value);
+    expected = resets[3] ? CONTROL_RESET : value;
+    cleared = (resets[0] ? 4'b1111 : 4'b0000) | (resets[1] ? 4'b0011 : 4'b0000) | (resets[2] ? 4'b1100 : 4'b0000);
+    watched = ((cleared & value[11:8]) != 4'b0000) ? cleared : 4'b1111;
+    burst = resets != 4'b0000 || $countones(value[11:8]) < 3;
+    name = (resets == 4'b0000) ? $sformatf("CONTROL %h", value)
+                               : $sformatf("%s under CONTROL %h", fold_resets_name(resets), value);
     in_flight = 0;
 
     // burst with one link holding its answers
-    if (domain != 0) begin
-      link = enabled_link((domain == 3) ? 2 : 0, watched & value[11:8]);
+    if (burst) begin
+      link = enabled_link((watched[1:0] == 2'b00) ? 2 : 0, watched & value[11:8]);
       `PAU_TB_ONE_LINK(link, hold_answers, 1)
       for (int count = 0; count < 16; count++) begin
         send_request((count < 4) ? {31'(count), 15'(random_source.next())} : random_page_line(),
@@ -1927,30 +2073,61 @@
       send_request(lines[number], page_fold_opcode(number));
     end
 
+    // order two resets, the register reset first because it is the longest
+    first = 0;
+    second = 0;
+    for (int domain = 1; domain < FOLD_DOMAINS; domain++) begin
+      if (resets[domain - 1]) begin
+        second = first;
+        first = domain;
+      end
+    end
+    if (second != 0 && first != 4 && random_source.chance(50)) begin
+      swapped = first;
+      first = second;
+      second = swapped;
+    end
+    delay = (second != 0) ? 0.1 * real'(random_source.below(81)) : 0.0;
+
     // reset at a random phase, a little over the minimum length
-    if (domain != 0) begin
+    // A second reset is asserted 0 to 8 ns after the first, plus up to two
+    // periods of its clock, so it meets the first still asserted.
+    if (burst) begin
       progress($sformatf("%s, %0d requests open", name, in_flight));
     end
-    case (domain)
-      0: ;
-      1: pulse_core_reset(CORE_RESET_MIN_NS + real'(random_source.below(5)),
-                          core_period * real'(random_source.below(100)) / 100.0);
-      2: pulse_pair_reset(0, LINK_RESET_MIN_NS + real'(random_source.below(5)),
-                          link01_period * real'(random_source.below(100)) / 100.0);
-      3: pulse_pair_reset(1, LINK_RESET_MIN_NS + real'(random_source.below(5)),
-                          link23_period * real'(random_source.below(100)) / 100.0);
-      default: begin
-        pulse_apb_reset(APB_RESET_MIN_NS + real'(random_source.below(20)), real'(random_source.below(100)) / 10.0);
-        wait_cycles(u_ref.CONTROL_APPLY_CYCLES + CONTROL_RESET_SETTLE_CYCLES + 1);
+    fork
+      fold_reset(first);
+      if (second != 0) begin
+        fold_wait_asserted(first);
+        #(delay);
+        fork
+          fold_reset(second);
+          begin
+            fold_wait_asserted(second);
+            if (!fold_in_reset(first)) begin
+              u_ref.fail($sformatf("%s: the %s reset was asserted after the %s reset had ended", name,
+                                   fold_domain_name(second), fold_domain_name(first)));
+            end
+          end
+        join
       end
-    endcase
+    join
+    if (resets[3]) begin
+      wait_cycles(u_ref.CONTROL_APPLY_CYCLES + CONTROL_RESET_SETTLE_CYCLES + 1);
+    end
     wait_open(4000);
+
+    // steer the check lines while the burst is still held
+    if (burst && resets == 4'b0000) begin
+      u_agent.hold_requests = 0;
+      wait_cycles(20);
+    end
     `PAU_TB_ALL_LINKS(hold_answers, 0)
     u_agent.hold_requests = 0;
 
     // CONTROL after the reset, and the links of the check lines
     fork
-      if (domain != 0) begin
+      if (resets != 4'b0000) begin
         expect_read(12'h004, expected, 1'b0, $sformatf("CONTROL after the %s", name));
       end
       begin
@@ -1968,6 +2145,38 @@
     check_lines_sent(lines, links, name);
   endtask
 
+  function automatic bit fold_in_reset(int domain);
+    case (domain)
+      1: return core_rst_n == 1'b0;
+      2: return lnk01_rst_n == 1'b0;
+      3: return lnk23_rst_n == 1'b0;
+      default: return apb_rst_n == 1'b0;
+    endcase
+  endfunction
+
+  task automatic fold_wait_asserted(int domain);
+    case (domain)
+      1: wait (core_rst_n == 1'b0);
+      2: wait (lnk01_rst_n == 1'b0);
+      3: wait (lnk23_rst_n == 1'b0);
+      default: wait (apb_rst_n == 1'b0);
+    endcase
+  endtask
+
+  // Pulse the reset of one domain at a random phase of its clock
+  task automatic fold_reset(int domain);
+    case (domain)
+      1: pulse_core_reset(CORE_RESET_MIN_NS + real'(random_source.below(5)),
+                          core_period * real'(random_source.below(100)) / 100.0);
+      2: pulse_pair_reset(0, LINK_RESET_MIN_NS + real'(random_source.below(5)),
+                          link01_period * real'(random_source.below(100)) / 100.0);
+      3: pulse_pair_reset(1, LINK_RESET_MIN_NS + real'(random_source.below(5)),
+                          link23_period * real'(random_source.below(100)) / 100.0);
+      4: pulse_apb_reset(APB_RESET_MIN_NS + real'(random_source.below(20)), real'(random_source.below(100)) / 10.0);
+      default: ;
+    endcase
+  endtask
+
   // Print the fold coverage and fail on each bin not hit
   // A reset counts only if it met requests open on the links that it resets.
   task automatic fold_coverage();
@@ -1991,6 +2200,61 @@
       end
     end
     $display("COVER fold: %0d of %0d bins hit", hit, 4 * 5 * FOLD_DOMAINS);
+
+    // narrow masks without a reset
+    hit = 0;
+    $display("Fold coverage with two or three links disabled, steps without a reset per bin");
+    $display("  hash_sel  1100  1010  1001  0110  0101  0011  1000  0100  0010  0001");
+    for (int hash = 0; hash < 4; hash++) begin
+      $display("  %8d  %4d  %4d  %4d  %4d  %4d  %4d  %4d  %4d  %4d  %4d", hash + 4, fold_narrow_hits[hash][0],
+               fold_narrow_hits[hash][1], fold_narrow_hits[hash][2], fold_narrow_hits[hash][3],
+               fold_narrow_hits[hash][4], fold_narrow_hits[hash][5], fold_narrow_hits[hash][6],
+               fold_narrow_hits[hash][7], fold_narrow_hits[hash][8], fold_narrow_hits[hash][9]);
+      for (int position = 0; position < 10; position++) begin
+        if (fold_narrow_hits[hash][position] > 0) begin
+          hit++;
+        end else begin
+          u_ref.fail($sformatf("fold coverage: hash_sel %0d, link_enable %b, no reset, not hit", hash + 4,
+                               FOLD_NARROW_ENABLES[position]));
+        end
+      end
+    end
+    $display("COVER fold narrow masks: %0d of %0d bins hit", hit, 40);
+
+    // two resets together, by mask and by hash_sel
+    hit = 0;
+    $display("Fold coverage of two resets together, steps per bin");
+    $display("  link_enable  core+01  core+23  01+23  core+APB  01+APB  23+APB");
+    for (int position = 0; position < 15; position++) begin
+      $display("         %4b  %7d  %7d  %5d  %8d  %6d  %6d",
+               (position < 5) ? FOLD_ENABLES[position] : FOLD_NARROW_ENABLES[position - 5],
+               fold_together_hits[position][0], fold_together_hits[position][1], fold_together_hits[position][2],
+               fold_together_hits[position][3], fold_together_hits[position][4], fold_together_hits[position][5]);
+      for (int pair = 0; pair < 6; pair++) begin
+        if (fold_together_hits[position][pair] > 0) begin
+          hit++;
+        end else begin
+          u_ref.fail($sformatf("fold coverage: link_enable %b, %s not hit",
+                               (position < 5) ? FOLD_ENABLES[position] : FOLD_NARROW_ENABLES[position - 5],
+                               fold_resets_name(FOLD_TOGETHER[pair])));
+        end
+      end
+    end
+    $display("  hash_sel     core+01  core+23  01+23  core+APB  01+APB  23+APB");
+    for (int hash = 0; hash < 4; hash++) begin
+      $display("  %8d     %7d  %7d  %5d  %8d  %6d  %6d", hash + 4, fold_together_hash_hits[hash][0],
+               fold_together_hash_hits[hash][1], fold_together_hash_hits[hash][2], fold_together_hash_hits[hash][3],
+               fold_together_hash_hits[hash][4], fold_together_hash_hits[hash][5]);
+      for (int pair = 0; pair < 6; pair++) begin
+        if (fold_together_hash_hits[hash][pair] > 0) begin
+          hit++;
+        end else begin
+          u_ref.fail($sformatf("fold coverage: hash_sel %0d, %s not hit", hash + 4,
+                               fold_resets_name(FOLD_TOGETHER[pair])));
+        end
+      end
+    end
+    $display("COVER fold resets together: %0d of %0d bins hit", hit, 15 * 6 + 4 * 6);
   endtask
 
   task automatic test_backpressure();
@@ -2272,6 +2536,8 @@
     end
     origin_reset_across_responses();
     drain(20000);
+    dropped_request_cases();
+    drain(20000);
   endtask
 
   task automatic test_reset_apb();
@@ -3791,6 +4057,280 @@
     report_race("unbind_answer_race");
   endtask
 
+  // Dropped requests
+  //
+  // A read waits in C2 behind a full set while its pair is reset, so C2 marks
+  // it down. Once a way frees after the pair has reopened, the read is
+  // admitted as dropped: it takes its tracker slot already done, writes its
+  // row, passes C4 and is released with LINK_DOWN without a header. A snoop of
+  // its line from the other pair must send its response on its origin link
+  // whenever it meets the read. Counted from the ports, the read's C4 edge
+  // follows the completion of the first holder of its set by
+  // DROPPED_C4_EDGES core edges.
+  localparam int DROPPED_C4_EDGES = 4;
+
+  // Hold a read of a set behind two holders of the set on the other pair's
+  // link, answered only when the case lets that link go
+  task automatic hold_read_behind_set(line_t base, int set, int pair, output int link, output line_t line,
+                                      output int read_index, output int holder_index [2]);
+    line_t holder [2];
+    link = steer(line_in_set(base, set), control_value);
+    if (link / 2 != pair) begin
+      link = link ^ 3;
+    end
+    line = set_line_on_link(base, set, link);
+    holder[0] = set_line_on_link(base + (line_t'(1) << 16), set, link ^ 3);
+    holder[1] = set_line_on_link(base + (line_t'(2) << 16), set, link ^ 3);
+    `PAU_TB_ONE_LINK(link ^ 3, hold_answers, 1)
+    send_request(holder[0], 4'h5);
+    send_request(holder[1], 4'h6);
+    wait_sent(200);
+    holder_index[0] = newest_request(holder[0]);
+    holder_index[1] = newest_request(holder[1]);
+    wait_headed(holder_index[0], 200);
+    wait_headed(holder_index[1], 200);
+    send_request(line, 4'h1);
+    wait_sent(200);
+    read_index = newest_request(line);
+    wait_cycles(20);
+    if (u_ref.requests[read_index].headed) begin
+      u_ref.fail($sformatf("%s left as a third line of set %0d", u_ref.request_text(read_index), set));
+    end
+  endtask
+
+  // Tell whether a request was accepted before a reset of its link's pair and
+  // released with LINK_DOWN, without a header, after the pair reopened
+  function automatic bit dropped_after_reopen(int index, int link);
+    int pair;
+    pair = link / 2;
+    if (!u_ref.requests[index].released || u_ref.requests[index].headed
+        || u_ref.requests[index].release_status != STATUS_LINK_DOWN) begin
+      return 0;
+    end
+    foreach (u_ref.pair_closed[pair][position]) begin
+      if (u_ref.pair_closed[pair][position].assert_time > u_ref.requests[index].accept_time
+          && u_ref.pair_closed[pair][position].open_time >= 0.0
+          && u_ref.pair_closed[pair][position].open_time < u_ref.requests[index].release_time) begin
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  // Check that a snoop's response left once, on its origin link
+  task automatic expect_response_on_origin(line_t line, string text);
+    int snoop;
+    snoop = newest_snoop(line);
+    if (snoop < 0 || !u_ref.snoops[snoop].done) begin
+      u_ref.fail($sformatf("no response of a snoop of line %h left %s", line, text));
+    end else if (u_ref.snoops[snoop].out_link != u_ref.snoops[snoop].origin) begin
+      u_ref.fail($sformatf("response of %s left on link %0d, not on its origin link %0d, %s", u_ref.snoop_text(snoop),
+                           u_ref.snoops[snoop].out_link, u_ref.snoops[snoop].origin, text));
+    end
+  endtask
+
+  // An answered snoop of the read's line from the other pair, offered while
+  // the read waits in C2 and so bound to no request, is still open when the
+  // read passes C4 as dropped. The rebind stage must leave the context alone.
+  task automatic dropped_rebind_case();
+    for (int trial = 0; trial < 2; trial++) begin
+      int link;
+      int origin;
+      int read_index;
+      int holder_index [2];
+      int snoop;
+      line_t line;
+      hold_read_behind_set(46'h1A00_0000 + (line_t'(trial) << 20), 21 + trial * 64, 1 - trial, link, line,
+                           read_index, holder_index);
+      origin = (link ^ 3) ^ trial;
+
+      // snoop the line, answer it while the read waits, then reset the read's pair
+      queue_snoop(origin, line);
+      wait_snoop_offered(line, 200, $sformatf("while %s waited in C2", u_ref.request_text(read_index)));
+      wait_snoop_answered(line, 100);
+      wait_cycles(20);
+      expect_response_held(line, read_index, "while the read waited in C2");
+      pulse_pair_reset(link / 2, LINK_RESET_MIN_NS, 0.3 + 0.2 * real'(trial));
+      wait_open(4000);
+      wait_cycles(20);
+
+      // free a way, so that the read is admitted as dropped
+      `PAU_TB_ONE_LINK(link ^ 3, hold_answers, 0)
+      wait_released(read_index, 400);
+      snoop = newest_snoop(line);
+      if (dropped_after_reopen(read_index, link) && snoop >= 0 && u_ref.snoops[snoop].origin / 2 != link / 2
+          && u_ref.snoops[snoop].answered && u_ref.snoops[snoop].answer_cycle < u_ref.requests[holder_index[0]].release_cycle
+          && (!u_ref.snoops[snoop].done || u_ref.snoops[snoop].out_time > u_ref.requests[holder_index[0]].release_time)) begin
+        race_note("dropped_rebind_race");
+      end
+      settle(3000);
+      expect_response_on_origin(line, $sformatf("after %s was admitted as dropped", u_ref.request_text(read_index)));
+    end
+    progress("dropped reads with an answered snoop of their line done");
+  endtask
+
+  // A snoop of the read's line from the other pair whose lookup reads the
+  // table copy on the read's C4 cycle plus an offset. At an offset of 0 the
+  // compare against C4 finds the read, and later the row in the table copy
+  // with the read's slot done. Either way the context must park until the
+  // read's LINK_DOWN release, and its response must leave on its origin link.
+  // The offset is measured from the ports and judged in each trial.
+  task automatic dropped_lookup_case();
+    for (int trial = 0; trial < 6; trial++) begin
+      int link;
+      int origin;
+      int read_index;
+      int holder_index [2];
+      int edges;
+      int offset;
+      int queue_cycle;
+      int lookup_cycle;
+      int c4_cycle;
+      int snoop;
+      line_t line;
+      offset = (trial < 2) ? 0 : trial - 1;
+      hold_read_behind_set(46'h1A40_0000 + (line_t'(trial) << 20), 5 + trial * 19, trial % 2, link, line,
+                           read_index, holder_index);
+      origin = (link ^ 3) ^ (trial / 2 % 2);
+      pulse_pair_reset(link / 2, LINK_RESET_MIN_NS, 0.25 + 0.1 * real'(trial));
+      wait_open(4000);
+      wait_cycles(20);
+
+      // answer the holders and hold their completions
+      u_agent.hold_cpl = 1;
+      `PAU_TB_ONE_LINK(link ^ 3, hold_answers, 0)
+      wait_answered(holder_index[0], 400);
+      wait_answered(holder_index[1], 400);
+      wait_cycles(30);
+
+      // let the first completion go so that the read passes C4 on the offset
+      // from the lookup, or for a later lookup send the snoop after it. The
+      // read's C4 cycle is the DROPPED_C4_EDGES + 1st after the edge that hold_cpl
+      // falls behind.
+      if (offset < 2) begin
+        queue_race_snoop(origin, line, DROPPED_C4_EDGES + 1 + offset - RACE_READ_EDGES, edges);
+        queue_cycle = u_ref.cycle;
+        race_edges(edges + RACE_READ_EDGES - DROPPED_C4_EDGES - 1 - offset);
+        u_agent.hold_cpl = 0;
+      end else begin
+        race_edges(1);
+        u_agent.hold_cpl = 0;
+        race_edges(offset - 2);
+        queue_race_snoop(origin, line, 0, edges);
+        queue_cycle = u_ref.cycle;
+      end
+      wait_released(read_index, 200);
+      wait_snoop_offered(line, 200, $sformatf("after the release of %s", u_ref.request_text(read_index)));
+      snoop = newest_snoop(line);
+      lookup_cycle = queue_cycle + edges + RACE_READ_EDGES;
+      c4_cycle = u_ref.requests[holder_index[0]].release_cycle;
+      if (u_ref.requests[holder_index[1]].release_cycle < c4_cycle) begin
+        c4_cycle = u_ref.requests[holder_index[1]].release_cycle;
+      end
+      c4_cycle += DROPPED_C4_EDGES;
+      progress($sformatf("dropped read %0d: lookup in cycle %0d, C4 in cycle %0d, released in cycle %0d, snoop offered in cycle %0d",
+                         read_index, lookup_cycle, c4_cycle, u_ref.requests[read_index].release_cycle,
+                         u_ref.snoops[snoop].offer_cycle));
+      if (dropped_after_reopen(read_index, link) && lookup_cycle >= c4_cycle
+          && lookup_cycle < u_ref.requests[read_index].release_cycle) begin
+        race_note((lookup_cycle == c4_cycle) ? "dropped_c4_race" : "dropped_table_race");
+        if (u_ref.snoops[snoop].offer_cycle <= u_ref.requests[read_index].release_cycle) begin
+          u_ref.fail($sformatf("%s offered in cycle %0d, not after the LINK_DOWN release of %s in cycle %0d, after a lookup in cycle %0d",
+                               u_ref.snoop_text(snoop), u_ref.snoops[snoop].offer_cycle,
+                               u_ref.request_text(read_index), u_ref.requests[read_index].release_cycle, lookup_cycle));
+        end
+      end
+      settle(3000);
+      expect_response_on_origin(line, $sformatf("after a lookup that met %s", u_ref.request_text(read_index)));
+    end
+    progress("lookups of dropped reads done");
+  endtask
+
+  // A snoop response bound to a read on one link and queued there while that
+  // link holds lN_snp_rsp_ready at 0, when the pair of its origin link is
+  // reset. It was queued before the reset, so it must leave on the read's link
+  // once that link takes it, however long after the reset, and only once.
+  task automatic queued_response_case();
+    for (int trial = 0; trial < 2; trial++) begin
+      int link;
+      int origin;
+      int read_index;
+      int snoop;
+      int waited;
+      line_t line;
+      link = (trial == 0) ? 3 : 1;
+      origin = (trial == 0) ? 0 : 2;
+      line = line_on_link(46'h1A80_0000 + line_t'(trial * 64), link, control_value);
+      `PAU_TB_ONE_LINK(link, hold_answers, 1)
+      send_request(line, 4'h1);
+      wait_sent(200);
+      read_index = newest_request(line);
+      wait_headed(read_index, 200);
+
+      // bind a snoop from the origin link to the read and queue its response
+      `PAU_TB_ONE_LINK(link, hold_snp_rsp, 1)
+      wait_cycles(4);
+      queue_snoop(origin, line);
+      wait_snoop_answered(line, 200);
+      snoop = newest_snoop(line);
+      waited = 0;
+      while (!(snp_rsp_out_valid[link] && snp_rsp_out_origin[link] == 2'(origin)
+               && snp_rsp_out_id[link] == u_ref.snoops[snoop].host_id) && waited < 100) begin
+        wait_cycles(1);
+        waited++;
+      end
+      if (waited >= 100) begin
+        u_ref.fail($sformatf("response of %s not queued on link %0d within 100 cycles", u_ref.snoop_text(snoop), link));
+      end
+
+      // reset the origin pair and keep the response waiting well past 12 ns
+      pulse_pair_reset(origin / 2, LINK_RESET_MIN_NS, 0.4);
+      wait_open(4000);
+      wait_cycles(40);
+      if (u_ref.snoops[snoop].done) begin
+        u_ref.fail($sformatf("response of %s left on link %0d while l%0d_snp_rsp_ready was held at 0",
+                             u_ref.snoop_text(snoop), u_ref.snoops[snoop].out_link, link));
+      end
+      if (!snp_rsp_out_valid[link]) begin
+        u_ref.fail($sformatf("response of %s, queued on link %0d before the reset of its origin pair, was withdrawn",
+                             u_ref.snoop_text(snoop), link));
+      end
+      `PAU_TB_ONE_LINK(link, hold_snp_rsp, 0)
+      wait_cycles(20);
+      if (!u_ref.snoops[snoop].done || u_ref.snoops[snoop].out_link != link) begin
+        u_ref.fail($sformatf("response of %s, queued on link %0d before the reset of its origin pair, did not leave there once taken",
+                             u_ref.snoop_text(snoop), link));
+      end else begin
+        race_note("queued_response_reset");
+      end
+      `PAU_TB_ONE_LINK(link, hold_answers, 0)
+      settle(3000);
+    end
+    progress("responses queued across a reset of their origin pair done");
+  endtask
+
+  // Cases of dropped reads and of queued responses, after the random traffic
+  task automatic dropped_request_cases();
+    u_agent.source = u_agent.SOURCE_QUEUE;
+    set_snoops(0, 24);
+    settle(20000);
+    set_link_latency(4, 12);
+    u_agent.answer_low = 1;
+    u_agent.answer_high = 3;
+
+    // keep the links from snooping a recent line after each flush, which could
+    // be the line of the case
+    `PAU_TB_ALL_LINKS(snoop_after_flush, 0)
+    dropped_rebind_case();
+    dropped_lookup_case();
+    queued_response_case();
+    `PAU_TB_ALL_LINKS(snoop_after_flush, 1)
+    report_race("dropped_rebind_race");
+    report_race("dropped_c4_race");
+    report_race("dropped_table_race");
+    report_race("queued_response_reset");
+  endtask
+
   // A stream of pairs of lines, each pair in a set of its own. The second line
   // of a pair meets the first in C3, which takes one way and leaves the other
   // free, so no request of the stream may be held and each must be accepted in
@@ -3855,6 +4395,76 @@
     end
   endtask
 
+  // Port trace
+  // With +port_trace every transfer at the ports is printed, one line each,
+  // sampled at the falling edge before the rising edge that takes it. Two
+  // builds of the same run (RTL and netlist) can then be compared line by line.
+  bit port_trace = 0;
+  initial port_trace = $test$plusargs("port_trace");
+
+  always @(negedge core_clk) begin
+    if (port_trace) begin
+      if (req_valid && req_ready) begin
+        $display("PORT %0.3f req %h %h %h", $realtime, req_addr, req_opcode, req_tag);
+      end
+      if (wb_valid && wb_ready) begin
+        $display("PORT %0.3f wb %h", $realtime, wb_data);
+      end
+      if (rsp_valid && rsp_ready) begin
+        $display("PORT %0.3f rsp %h %h %b %h", $realtime, rsp_tag, rsp_status, rsp_last, rsp_data);
+      end
+      if (cpl_valid && cpl_ready) begin
+        $display("PORT %0.3f cpl %h %h", $realtime, cpl_tag, cpl_status);
+      end
+      if (snp_valid && snp_ready) begin
+        $display("PORT %0.3f snp %h %h %h", $realtime, snp_addr, snp_opcode, snp_id);
+      end
+      if (snp_rsp_valid && snp_rsp_ready) begin
+        $display("PORT %0.3f snp_rsp %h %h", $realtime, snp_rsp_id, snp_rsp_opcode);
+      end
+    end
+  end
+
+  for (genvar link = 0; link < 4; link++) begin : g_trace
+    logic trace_clk;
+    logic flush_level = 1'b0;
+    assign trace_clk = (link < 2) ? lnk01_clk : lnk23_clk;
+
+    always @(negedge trace_clk) begin
+      if (port_trace) begin
+        if (link % 2 == 0 && flush_req[link / 2] !== flush_level) begin
+          flush_level = flush_req[link / 2];
+          $display("PORT %0.3f l%0d flush_req %b", $realtime, link, flush_level);
+        end
+        if (tx_valid[link] && tx_ready[link]) begin
+          $display("PORT %0.3f l%0d tx %h %h %h", $realtime, link, tx_addr[link], tx_opcode[link], tx_slot[link]);
+        end
+        if (snp_rsp_out_valid[link] && snp_rsp_out_ready[link]) begin
+          $display("PORT %0.3f l%0d snp_rsp %h %h %h", $realtime, link, snp_rsp_out_id[link],
+                   snp_rsp_out_opcode[link], snp_rsp_out_origin[link]);
+        end
+        if (txd_valid[link] && txd_ready[link]) begin
+          $display("PORT %0.3f l%0d txd %b %h", $realtime, link, txd_last[link], txd_data[link]);
+        end
+        if (rx_valid[link] && rx_ready[link]) begin
+          $display("PORT %0.3f l%0d rx %h %h %b %h", $realtime, link, rx_slot[link], rx_status[link],
+                   rx_last[link], rx_data[link]);
+        end
+        if (snp_in_valid[link] && snp_in_ready[link]) begin
+          $display("PORT %0.3f l%0d snp %h %h %h", $realtime, link, snp_in_addr[link], snp_in_opcode[link],
+                   snp_in_id[link]);
+        end
+      end
+    end
+  end
+
+  always @(negedge pclk) begin
+    if (port_trace && apb_psel && apb_penable && apb_pready) begin
+      $display("PORT %0.3f apb %b %h %h %h %b", $realtime, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata,
+               apb_pslverr);
+    end
+  end
+
   // Run the chosen test
   // The sign-off bench allows twelve runs, so the same-set and held-data tests
   // follow the conflict and back-pressure tests in their runs.
