diff -ru a/tb/pau_tb.sv b/tb/pau_tb.sv
--- a/tb/pau_tb.sv
+++ b/tb/pau_tb.sv
@@ -2538,6 +2538,8 @@
     drain(20000);
     dropped_request_cases();
     drain(20000);
+    reused_id_case();
+    drain(20000);
   endtask
 
   task automatic test_reset_apb();
@@ -2568,6 +2570,11 @@
       write_control(32'h0000_0700 | 32'(trial % 4));
     end
     drain(20000);
+    register_reset_stream_case();
+    register_reset_after_write_case();
+    drain(20000);
+    control_latency_case();
+    drain(20000);
   endtask
 
   task automatic pulse_apb_reset_then_read(realtime length, realtime phase);
@@ -2589,6 +2596,370 @@
     expect_read(12'h000, ID_VALUE, 1'b0, "ID after register reset");
   endtask
 
+  // Steering across a register reset
+  //
+  // A dataless request is offered in every core cycle, each to a new line,
+  // while CONTROL changes. A header that leaves before the end of a write's
+  // access phase must show the setting before the write, and a request
+  // accepted from the 25th core edge after that end the written setting. A
+  // register reset counts as a write whose access phase ends two pclk cycles
+  // after apb_pready rises.
+  localparam int REGISTER_RESET_OFFSETS_PS [5] = '{100, 2500, 5000, 7500, 9900};
+  localparam realtime NEVER_NS = 1.0e9;
+  localparam realtime STEERING_EDGE_GUARD_NS = 0.05;
+
+  bit steering_stream_on = 0;
+
+  // Return the time after which an accepted request must use a write's setting
+  // At 1.000 ns the core edges fall on the pclk edges. The edge at the end of
+  // the access phase is then not one of the 24, so the guard leaves it out.
+  function automatic realtime steering_settled(realtime end_time);
+    return end_time + real'(u_ref.CONTROL_APPLY_CYCLES) * core_period + STEERING_EDGE_GUARD_NS;
+  endfunction
+
+  // A new line with A[7:6] at one value and the 2-bit groups from A[9:8] up XORing to another
+  function automatic line_t steering_line(line_t base, int number, logic [1:0] low_group, logic [1:0] upper_fold);
+    line_t line;
+    logic [1:0] fold;
+    line = base + (line_t'(number) << 4);
+    line[7:6] = low_group;
+    line[9:8] = 2'b00;
+    fold = 2'b00;
+    for (int bit_index = 8; bit_index < 52; bit_index += 2) begin
+      fold = fold ^ line[bit_index +: 2];
+    end
+    line[9:8] = fold ^ upper_fold;
+    return line;
+  endfunction
+
+  task automatic steering_stream(line_t base, logic [1:0] low_group, logic [1:0] upper_fold);
+    int number;
+    number = 0;
+    while (steering_stream_on) begin
+      if (u_agent.orders.size() < 2) begin
+        send_request(steering_line(base, number, low_group, upper_fold), 4'h5);
+        number++;
+      end
+      @(posedge core_clk);
+    end
+  endtask
+
+  // Count the requests of a range accepted after one moment whose headers left before another
+  function automatic int steering_window_count(int first, int last, realtime accepted_after, realtime headed_before);
+    int count;
+    count = 0;
+    for (int index = first; index < last; index++) begin
+      if (u_ref.requests[index].accept_time > accepted_after && u_ref.requests[index].headed
+          && u_ref.requests[index].header_time < headed_before) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // Fail once for the requests of such a window that left on another link than the one given
+  function automatic void check_steering_window(int first, int last, realtime accepted_after,
+                                                realtime headed_before, int link, string rule);
+    int count;
+    int wrong;
+    int example;
+    count = 0;
+    wrong = 0;
+    example = -1;
+    for (int index = first; index < last; index++) begin
+      if (u_ref.requests[index].accept_time > accepted_after && u_ref.requests[index].headed
+          && u_ref.requests[index].header_time < headed_before) begin
+        count++;
+        if (u_ref.requests[index].link != link) begin
+          wrong++;
+          if (example < 0) begin
+            example = index;
+          end
+        end
+      end
+    end
+    if (wrong > 0) begin
+      u_ref.fail($sformatf("%0d of %0d requests %s left on another link than %0d, the first %s, accepted at %0.3f ns, on link %0d at %0.3f ns",
+                           wrong, count, rule, link, u_ref.request_text(example),
+                           u_ref.requests[example].accept_time, u_ref.requests[example].link,
+                           u_ref.requests[example].header_time));
+    end
+  endfunction
+
+  // Hold apb_rst_n low for its minimum from now, and return the end of its
+  // write-equivalent access phase
+  task automatic hold_register_reset(output realtime assert_time, output realtime equivalent_time);
+    step_off_clock_edges();
+    apb_rst_n = 1'b0;
+    assert_time = $realtime;
+    u_ref.control_change(u_ref.cycle, u_ref.OPEN_WINDOW, CONTROL_RESET, 1);
+    control_value = CONTROL_RESET;
+    #(APB_RESET_MIN_NS);
+    step_off_clock_edges();
+    apb_rst_n = 1'b1;
+    wait_registers_ready();
+    equivalent_time = last_rise[3] + 2.0 * clock_period(3);
+  endtask
+
+  // CONTROL 0x0903 (hash_sel 3, links 0 and 3), then a register reset under
+  // steady traffic. The lines have A[7:6] = 1 and the other groups XOR to 0,
+  // so 0x0903 sends them to link 3 and the reset value 0x0F00 to link 1. In
+  // trial 0 CONTROL is written twice 60 core cycles apart after a register
+  // reset, as after power-up, and in trial 1 once.
+  task automatic register_reset_stream_case();
+    u_agent.source = u_agent.SOURCE_QUEUE;
+    set_snoops(0, 24);
+    set_link_latency(4, 12);
+    for (int trial = 0; trial < 2; trial++) begin
+      int first;
+      int last;
+      int write_cycle;
+      int after_assertion;
+      int settled;
+      realtime assert_time;
+      realtime equivalent_time;
+      realtime settle_time;
+      pulse_apb_reset(APB_RESET_MIN_NS, 2.3);
+      wait_cycles(u_ref.CONTROL_APPLY_CYCLES + CONTROL_RESET_SETTLE_CYCLES + CONTROL_SPACING_CYCLES);
+      write_control(32'h0000_0903);
+      if (trial == 0) begin
+        write_cycle = u_ref.cycle;
+        while (u_ref.cycle < write_cycle + 60) begin
+          @(posedge core_clk);
+        end
+        write_control(32'h0000_0903);
+      end
+      wait_cycles(60);
+
+      // stream the lines and reset the registers in the middle
+      first = u_ref.request_count;
+      steering_stream_on = 1;
+      fork
+        steering_stream(46'h0C00_0000 + (line_t'(trial) << 24), 2'd1, 2'd0);
+        begin
+          wait_cycles(40);
+          @(posedge pclk);
+          #(3.7 + 2.1 * real'(trial));
+          hold_register_reset(assert_time, equivalent_time);
+          settle_time = steering_settled(equivalent_time);
+          while ($realtime < settle_time + 40.0 * core_period) begin
+            @(posedge core_clk);
+          end
+          steering_stream_on = 0;
+        end
+      join
+      wait_sent(200);
+      settle(3000);
+      last = u_ref.request_count;
+
+      // judge the links of the stream
+      after_assertion = steering_window_count(first, last, assert_time, equivalent_time);
+      settled = steering_window_count(first, last, settle_time, NEVER_NS);
+      progress($sformatf("register reset %0.3f ns after 0x0903 written %0d times: apb_pready rose %0.3f ns, write-equivalent %0.3f ns, %0d of %0d requests headed before it, %0d of them accepted after the assertion, %0d accepted from its 25th core edge on",
+                         assert_time, 2 - trial, equivalent_time - 2.0 * clock_period(3), equivalent_time,
+                         steering_window_count(first, last, -1.0, equivalent_time), last - first,
+                         after_assertion, settled));
+      check_steering_window(first, last, -1.0, equivalent_time, 3,
+                            "whose headers left before the write-equivalent end of the register reset");
+      check_steering_window(first, last, settle_time, NEVER_NS, 1,
+                            "accepted from the 25th core edge after the write-equivalent end of the register reset");
+      if (after_assertion > 0 && settled > 0) begin
+        race_note("register_reset_stream");
+      end
+    end
+    report_race("register_reset_stream");
+  endtask
+
+  // CONTROL P = 0x0F03 (hash_sel 3), 80 core cycles later X = 0x0F01
+  // (hash_sel 1), and a register reset asserted 0.1 to 9.9 ns after the pclk
+  // edge that ends the access phase of X. The lines have A[7:6] = 1 and the
+  // groups from A[9:8] up XOR to 2, so P sends them to link 1, X to link 2
+  // and the reset value 0x0F00 to link 3. The reset does not undo X, so
+  // every request accepted from the 25th core edge after X, whose header
+  // leaves before the write-equivalent end of the reset, must go to link 2.
+  task automatic register_reset_after_write_case();
+    u_agent.source = u_agent.SOURCE_QUEUE;
+    set_snoops(0, 24);
+    set_link_latency(4, 12);
+    for (int trial = 0; trial < 5; trial++) begin
+      int first;
+      int last;
+      int write_cycle;
+      int written;
+      realtime offset;
+      realtime first_end;
+      realtime second_end;
+      realtime assert_time;
+      realtime equivalent_time;
+      realtime settle_time;
+      wait_cycles(u_ref.CONTROL_APPLY_CYCLES + CONTROL_RESET_SETTLE_CYCLES + CONTROL_SPACING_CYCLES);
+      write_control(32'h0000_0F03);
+      first_end = last_rise[3];
+      write_cycle = u_ref.cycle;
+
+      // stream the lines across the second write and the reset
+      first = u_ref.request_count;
+      steering_stream_on = 1;
+      fork
+        steering_stream(46'h0D00_0000 + (line_t'(trial) << 24), 2'd1, 2'd2);
+        begin
+          while (u_ref.cycle < write_cycle + 80) begin
+            @(posedge core_clk);
+          end
+          write_control(32'h0000_0F01);
+          second_end = last_rise[3];
+          offset = real'(REGISTER_RESET_OFFSETS_PS[trial]) / 1000.0;
+          if (second_end + offset > $realtime) begin
+            #(second_end + offset - $realtime);
+          end
+          hold_register_reset(assert_time, equivalent_time);
+          settle_time = steering_settled(equivalent_time);
+          while ($realtime < settle_time + 40.0 * core_period) begin
+            @(posedge core_clk);
+          end
+          steering_stream_on = 0;
+        end
+      join
+      wait_sent(200);
+      settle(3000);
+      last = u_ref.request_count;
+
+      // judge the links of the stream
+      written = steering_window_count(first, last, steering_settled(second_end),
+                                      equivalent_time);
+      progress($sformatf("register reset %0.3f ns after the access phase of 0x0F01 ended at %0.3f ns: write-equivalent %0.3f ns, %0d requests accepted from the 25th core edge after the write and headed before it",
+                         assert_time - second_end, second_end, equivalent_time, written));
+      check_steering_window(first, last, steering_settled(first_end), second_end, 1,
+                            "accepted from the 25th core edge after writing 0x0F03, whose headers left before writing 0x0F01,");
+      check_steering_window(first, last, steering_settled(second_end),
+                            equivalent_time, 2,
+                            $sformatf("accepted from the 25th core edge after writing 0x0F01, whose headers left before the write-equivalent end of a register reset asserted %0.3f ns after that write,",
+                                      assert_time - second_end));
+      check_steering_window(first, last, settle_time, NEVER_NS, 3,
+                            "accepted from the 25th core edge after the write-equivalent end of the register reset");
+      if (written > 0 && assert_time > second_end && assert_time < second_end + clock_period(3)) begin
+        race_note("register_reset_after_write");
+      end
+    end
+    report_race("register_reset_after_write");
+  endtask
+
+  // Eight CONTROL writes under a steady stream, alternating 0x0F03 (hash_sel
+  // 3) and 0x0F01 (hash_sel 1), each followed 1.3 ns after the end of its
+  // access phase by a register reset. The lines have A[7:6] = 1 and the
+  // groups from A[9:8] up XOR to 2, so 0x0F03 sends them to link 1, 0x0F01 to
+  // link 2 and the reset value 0x0F00 to link 3. Write N ends 20 + N pclk
+  // cycles after the pclk edge at which apb_pready rose after the previous
+  // reset. The register side starts a transfer at a fixed pclk edge after that
+  // reset, so the eight writes meet every phase of a transfer round trip of
+  // up to 8 pclk cycles. A write that waits behind a transfer still in flight
+  // must not be lost to the reset that follows it.
+  localparam int CONTROL_LATENCY_WRITES = 8;
+  localparam int CONTROL_LATENCY_FIRST_CYCLES = 20;
+  localparam realtime CONTROL_LATENCY_RESET_NS = 1.3;
+
+  function automatic int control_latency_link(logic [31:0] value);
+    return (value[1:0] == 2'd3) ? 1 : 2;
+  endfunction
+
+  // Return the first acceptance of a request headed on a link between two
+  // moments, in core periods after the first moment, or -1 if none
+  function automatic real first_on_link(int first, int last, realtime from_time, realtime to_time, int link);
+    realtime found;
+    found = to_time;
+    for (int index = first; index < last; index++) begin
+      if (u_ref.requests[index].headed && u_ref.requests[index].link == link
+          && u_ref.requests[index].accept_time > from_time && u_ref.requests[index].header_time < to_time
+          && u_ref.requests[index].accept_time < found) begin
+        found = u_ref.requests[index].accept_time;
+      end
+    end
+    return (found < to_time) ? (found - from_time) / core_period : -1.0;
+  endfunction
+
+  task automatic control_latency_case();
+    logic [31:0] values [CONTROL_LATENCY_WRITES];
+    realtime write_ends [CONTROL_LATENCY_WRITES];
+    realtime assert_times [CONTROL_LATENCY_WRITES];
+    realtime equivalent_times [CONTROL_LATENCY_WRITES + 1];
+    realtime assert_time;
+    int first;
+    int last;
+    u_agent.source = u_agent.SOURCE_QUEUE;
+    set_snoops(0, 24);
+    set_link_latency(4, 12);
+    wait_cycles(u_ref.CONTROL_APPLY_CYCLES + CONTROL_RESET_SETTLE_CYCLES + CONTROL_SPACING_CYCLES);
+
+    // stream the lines across the writes and resets
+    first = u_ref.request_count;
+    steering_stream_on = 1;
+    fork
+      steering_stream(46'h0E00_0000, 2'd1, 2'd2);
+      begin
+        @(posedge pclk);
+        #(CONTROL_LATENCY_RESET_NS);
+        hold_register_reset(assert_time, equivalent_times[0]);
+        for (int write = 0; write < CONTROL_LATENCY_WRITES; write++) begin
+          realtime planned_end;
+          realtime start;
+          values[write] = (write % 2 == 0) ? 32'h0000_0F03 : 32'h0000_0F01;
+
+          // start the setup phase two pclk edges ahead of the planned end
+          planned_end = equivalent_times[write] + real'(CONTROL_LATENCY_FIRST_CYCLES - 2 + write) * clock_period(3);
+          start = planned_end - 2.5 * clock_period(3);
+          if (start > $realtime) begin
+            #(start - $realtime);
+          end
+          write_control(values[write]);
+          write_ends[write] = last_rise[3];
+          if (write_ends[write] > planned_end + 0.5 || write_ends[write] < planned_end - 0.5) begin
+            u_ref.fail($sformatf("CONTROL write %0d ended at %0.3f ns, not at %0.3f ns", write,
+                                 write_ends[write], planned_end));
+          end
+
+          // reset the registers just after the access phase
+          #(write_ends[write] + CONTROL_LATENCY_RESET_NS - $realtime);
+          hold_register_reset(assert_times[write], equivalent_times[write + 1]);
+        end
+        while ($realtime < steering_settled(equivalent_times[CONTROL_LATENCY_WRITES]) + 40.0 * core_period) begin
+          @(posedge core_clk);
+        end
+        steering_stream_on = 0;
+      end
+    join
+    wait_sent(200);
+    settle(3000);
+    last = u_ref.request_count;
+
+    // judge each write and each reset
+    for (int write = 0; write < CONTROL_LATENCY_WRITES; write++) begin
+      int link;
+      int checked;
+      real applied;
+      link = control_latency_link(values[write]);
+      checked = steering_window_count(first, last, steering_settled(write_ends[write]), equivalent_times[write + 1]);
+      applied = first_on_link(first, last, write_ends[write], equivalent_times[write + 1], link);
+      progress($sformatf("CONTROL write %0d of %h ended at %0.3f ns, register reset %0.3f ns later with write-equivalent end %0.3f ns: %s, %0d requests from its 25th core edge to that end",
+                         write, values[write], write_ends[write], assert_times[write] - write_ends[write],
+                         equivalent_times[write + 1],
+                         (applied < 0.0) ? $sformatf("no request headed on link %0d", link)
+                                         : $sformatf("first request on link %0d accepted %0.1f core periods after the write", link, applied),
+                         checked));
+      check_steering_window(first, last, steering_settled(equivalent_times[write]), write_ends[write], 3,
+                            $sformatf("accepted from the 25th core edge after a register reset, whose headers left before CONTROL write %0d,",
+                                      write));
+      check_steering_window(first, last, steering_settled(write_ends[write]), equivalent_times[write + 1], link,
+                            $sformatf("accepted from the 25th core edge after CONTROL write %0d of %h, whose headers left before the write-equivalent end of the register reset after it,",
+                                      write, values[write]));
+      if (checked > 0) begin
+        race_note("control_write_latency");
+      end
+    end
+    check_steering_window(first, last, steering_settled(equivalent_times[CONTROL_LATENCY_WRITES]), NEVER_NS, 3,
+                          "accepted from the 25th core edge after the last register reset");
+    report_race("control_write_latency");
+  endtask
+
   // Minimum resets at spread phases of every clock
 
   localparam realtime RESET_EDGE_MARGIN_NS = 0.02;
@@ -4284,8 +4655,15 @@
       end
 
       // reset the origin pair and keep the response waiting well past 12 ns
+      // The unit may keep the pair closed after the acknowledge until the
+      // response has left, so the case waits at most 200 cycles for the pair
+      // to open here and requires it to open only after ready has risen.
       pulse_pair_reset(origin / 2, LINK_RESET_MIN_NS, 0.4);
-      wait_open(4000);
+      waited = 0;
+      while (pair_closed[origin / 2] && waited < 200) begin
+        wait_cycles(1);
+        waited++;
+      end
       wait_cycles(40);
       if (u_ref.snoops[snoop].done) begin
         u_ref.fail($sformatf("response of %s left on link %0d while l%0d_snp_rsp_ready was held at 0",
@@ -4303,6 +4681,7 @@
       end else begin
         race_note("queued_response_reset");
       end
+      wait_open(4000);
       `PAU_TB_ONE_LINK(link, hold_answers, 0)
       settle(3000);
     end
@@ -4331,6 +4710,213 @@
     report_race("queued_response_reset");
   endtask
 
+  // Snoop ids reused after a reset of their origin pair
+  //
+  // A snoop is answered while a read of its line waits on a link of the other
+  // pair, and its response is queued at that link behind lN_snp_rsp_ready at
+  // 0 when the snoop's own pair is reset. The reset closes the snoop, so its
+  // link sends a snoop of another line with the same id as soon as the pair
+  // has been flushed, and the agent holds the answer. The read's link takes
+  // responses again REUSE_READY_NS after the flush acknowledge. The old
+  // response must then leave on that link, and no response with the new
+  // snoop's origin and id may leave on any link before the agent has answered
+  // the new snoop, because the host can only match it to the new snoop.
+  localparam realtime REUSE_READY_NS = 150.0;
+  localparam int REUSE_READ_LINKS [4] = '{3, 2, 0, 1};
+  localparam int REUSE_ORIGINS [4] = '{1, 0, 3, 2};
+
+  bit reuse_watch = 0;
+  int reuse_origin = 0;
+  logic [7:0] reuse_id = '0;
+
+  // Return the snoop that is open at the host under an origin and id, or -1
+  // A snoop closes at its response on any link or at a reset of its pair.
+  // One whose response leaves at the present edge still counts as open.
+  function automatic int host_open_snoop(int origin, logic [7:0] id);
+    for (int index = u_ref.snoop_count - 1; index >= 0 && index >= u_ref.snoop_count - 1024; index--) begin
+      if (u_ref.snoops[index].origin == origin && u_ref.snoops[index].host_id == id
+          && u_ref.snoops[index].arrival_time < $realtime) begin
+        if (u_ref.snoops[index].void_snoop || u_ref.snoops[index].origin_reset_time >= 0.0
+            || (u_ref.snoops[index].done && u_ref.snoops[index].out_time < $realtime)) begin
+          return -1;
+        end
+        return index;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Check every snoop response that carries the watched origin and id
+  for (genvar link = 0; link < 4; link++) begin : g_reuse_watch
+    logic watch_clk;
+    assign watch_clk = (link < 2) ? lnk01_clk : lnk23_clk;
+
+    always @(posedge watch_clk) begin
+      int snoop;
+      if (reuse_watch && snp_rsp_out_valid[link] === 1'b1 && snp_rsp_out_ready[link] === 1'b1
+          && int'(snp_rsp_out_origin[link]) == reuse_origin && snp_rsp_out_id[link] === reuse_id) begin
+        snoop = host_open_snoop(reuse_origin, reuse_id);
+        if (snoop >= 0 && !u_ref.snoops[snoop].answered) begin
+          u_ref.fail($sformatf("l%0d_snp_rsp carries origin %0d id %0d (opcode %0d) while %s, sent at %0.3f ns, is open and not yet answered by the agent",
+                               link, reuse_origin, reuse_id, snp_rsp_out_opcode[link], u_ref.snoop_text(snoop),
+                               u_ref.snoops[snoop].arrival_time));
+        end
+      end
+    end
+  end
+
+  function automatic bit link_flushing(int link);
+    case (link)
+      0: return u_link0.flushing;
+      1: return u_link1.flushing;
+      2: return u_link2.flushing;
+      default: return u_link3.flushing;
+    endcase
+  endfunction
+
+  // Time at which a pair last opened, or -1 while it is closed
+  function automatic realtime pair_open_time(int pair);
+    int last;
+    last = u_ref.pair_closed[pair].size() - 1;
+    return (last >= 0) ? u_ref.pair_closed[pair][last].open_time : -1.0;
+  endfunction
+
+  task automatic reused_id_case();
+    u_agent.source = u_agent.SOURCE_QUEUE;
+    set_snoops(0, 24);
+    set_link_latency(4, 12);
+    u_agent.answer_low = 1;
+    u_agent.answer_high = 3;
+    `PAU_TB_ALL_LINKS(snoop_after_flush, 0)
+    for (int trial = 0; trial < 4; trial++) begin
+      int link;
+      int origin;
+      int pair;
+      int read_index;
+      int old_snoop;
+      int new_snoop;
+      int waited;
+      bit queued;
+      realtime assert_time;
+      realtime acknowledge_time;
+      line_t line;
+      line_t other_line;
+      link = REUSE_READ_LINKS[trial];
+      origin = REUSE_ORIGINS[trial];
+      pair = origin / 2;
+      line = line_on_link(46'h1B00_0000 + line_t'(trial * 64), link, control_value);
+      other_line = 46'h1B40_0000 + line_t'(trial * 64);
+
+      // hold a read of the line and the snoop responses at its link
+      `PAU_TB_ONE_LINK(link, hold_answers, 1)
+      `PAU_TB_ONE_LINK(link, hold_snp_rsp, 1)
+      send_request(line, 4'h1);
+      wait_sent(200);
+      read_index = newest_request(line);
+      wait_headed(read_index, 200);
+
+      // snoop the line from the origin link with id 0 and queue the response at the read's link
+      u_ref.next_host_id[origin] = 0;
+      queue_snoop(origin, line);
+      wait_snoop_answered(line, 200);
+      old_snoop = newest_snoop(line);
+      u_agent.hold_answers = 1;
+      waited = 0;
+      while (!(snp_rsp_out_valid[link] && snp_rsp_out_origin[link] == 2'(origin)
+               && snp_rsp_out_id[link] == u_ref.snoops[old_snoop].host_id) && waited < 100) begin
+        wait_cycles(1);
+        waited++;
+      end
+      if (waited >= 100) begin
+        u_ref.fail($sformatf("response of %s not queued on link %0d within 100 cycles", u_ref.snoop_text(old_snoop), link));
+      end
+      while (u_ref.cycle < u_ref.snoops[old_snoop].answer_cycle + 60) begin
+        wait_cycles(1);
+      end
+
+      // reset the origin pair 60 cycles after the answer
+      queued = snp_rsp_out_valid[link] && snp_rsp_out_origin[link] == 2'(origin)
+               && snp_rsp_out_id[link] == u_ref.snoops[old_snoop].host_id;
+      reuse_origin = origin;
+      reuse_id = u_ref.snoops[old_snoop].host_id;
+      reuse_watch = 1;
+      progress($sformatf("reset of link pair %0d with the response of %s queued on link %0d", pair,
+                         u_ref.snoop_text(old_snoop), link));
+      assert_time = $realtime;
+      pulse_pair_reset(pair, LINK_RESET_MIN_NS, 0.3 + 0.2 * real'(trial));
+
+      // queue the new snoop once the origin link has dropped what it had, so
+      // that it goes out in the first cycle after the flush
+      waited = 0;
+      while (!link_flushing(origin) && waited < 200) begin
+        wait_cycles(1);
+        waited++;
+      end
+      u_ref.next_host_id[origin] = 0;
+      `PAU_TB_ONE_LINK(origin, snoop_after_flush, 1)
+      queue_snoop(origin, other_line);
+      waited = 0;
+      while (flush_ack[pair] !== 1'b1 && waited < 200) begin
+        wait_cycles(1);
+        waited++;
+      end
+      if (waited >= 200) begin
+        u_ref.fail($sformatf("lnk%s_flush_ack did not rise after the reset", (pair == 0) ? "01" : "23"));
+      end
+      acknowledge_time = $realtime;
+
+      // let the read's link take its queued response well after the flush
+      #(REUSE_READY_NS);
+      `PAU_TB_ONE_LINK(link, hold_snp_rsp, 0)
+      waited = 0;
+      while (!u_ref.snoops[old_snoop].done && waited < 200) begin
+        wait_cycles(1);
+        waited++;
+      end
+      wait_snoop_offered(other_line, 400, "after the flush of its pair");
+      new_snoop = newest_snoop(other_line);
+      wait_cycles(40);
+
+      // answer the new snoop and wait for its response
+      u_agent.hold_answers = 0;
+      wait_snoop_answered(other_line, 200);
+      waited = 0;
+      while (new_snoop >= 0 && !u_ref.snoops[new_snoop].done && waited < 200) begin
+        wait_cycles(1);
+        waited++;
+      end
+      reuse_watch = 0;
+      `PAU_TB_ONE_LINK(origin, snoop_after_flush, 0)
+      progress($sformatf("snoop id %0d of link %0d reused: flush acknowledged at %0.3f ns, old response out at %0.3f ns on link %0d, new snoop sent at %0.3f ns",
+                         reuse_id, origin, acknowledge_time, u_ref.snoops[old_snoop].out_time,
+                         u_ref.snoops[old_snoop].out_link,
+                         (new_snoop >= 0) ? u_ref.snoops[new_snoop].arrival_time : -1.0));
+
+      // judge the old response by the egress rule, the new one by its origin
+      if (!queued) begin
+        u_ref.fail($sformatf("response of %s was not queued on link %0d at the reset of its origin pair",
+                             u_ref.snoop_text(old_snoop), link));
+      end
+      if (!u_ref.snoops[old_snoop].done || u_ref.snoops[old_snoop].out_link != link) begin
+        u_ref.fail($sformatf("response of %s, queued on link %0d before the reset of its origin pair, did not leave there once taken",
+                             u_ref.snoop_text(old_snoop), link));
+      end
+      expect_response_on_origin(other_line, "after the agent answered it");
+      if (queued && new_snoop >= 0 && u_ref.snoops[new_snoop].origin == origin
+          && u_ref.snoops[new_snoop].host_id == u_ref.snoops[old_snoop].host_id
+          && pair_open_time(pair) > assert_time && u_ref.snoops[new_snoop].arrival_time > pair_open_time(pair)
+          && u_ref.snoops[old_snoop].done && u_ref.snoops[new_snoop].answered
+          && u_ref.snoops[new_snoop].answer_time_ns > u_ref.snoops[old_snoop].out_time) begin
+        race_note("reused_snoop_id");
+      end
+      `PAU_TB_ONE_LINK(link, hold_answers, 0)
+      settle(3000);
+    end
+    `PAU_TB_ALL_LINKS(snoop_after_flush, 1)
+    report_race("reused_snoop_id");
+    progress("snoop ids reused after a reset of their origin pair done");
+  endtask
+
   // A stream of pairs of lines, each pair in a set of its own. The second line
   // of a pair meets the first in C3, which takes one way and leaves the other
   // free, so no request of the stream may be held and each must be accepted in
