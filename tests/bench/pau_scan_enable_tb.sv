// Scan enable testbench

module pau_scan_enable_tb;
  import pau_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINES = 128;
  localparam int SLOTS = 32;
  localparam logic [3:0] READ_OPCODE = 4'h1;
  localparam realtime CORE_RESET_NS = 20.0;
  localparam realtime DRIVE_DELAY_NS = 0.2;
  localparam realtime TIME_LIMIT_NS = 40000.0;

  // Clocks and resets
  realtime core_period = 1.111;
  logic core_clk = 1'b0;
  logic lnk01_clk = 1'b0;
  logic lnk23_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic lnk01_rst_n = 1'b0;
  logic lnk23_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Agent side
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [51:6]  req_addr = '0;
  logic [3:0]   req_opcode = '0;
  logic [9:0]   req_tag = '0;
  logic         wb_ready;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [9:0]   rsp_tag;
  logic [1:0]   rsp_status;
  logic [255:0] rsp_data;
  logic         rsp_last;
  logic         cpl_valid;
  logic [9:0]   cpl_tag;
  logic [1:0]   cpl_status;
  logic         snp_valid;
  logic [51:6]  snp_addr;
  logic [2:0]   snp_opcode;
  logic [4:0]   snp_id;
  logic         snp_rsp_ready;

  // Link side
  logic         flush_req [2];
  logic         flush_ack [2] = '{1'b0, 1'b0};
  logic         tx_valid [4];
  logic         tx_ready [4];
  logic [51:6]  tx_addr [4];
  logic [3:0]   tx_opcode [4];
  logic [4:0]   tx_slot [4];
  logic         snp_rsp_out_valid [4];
  logic [7:0]   snp_rsp_out_id [4];
  logic [2:0]   snp_rsp_out_opcode [4];
  logic [1:0]   snp_rsp_out_origin [4];
  logic         txd_valid [4];
  logic [127:0] txd_data [4];
  logic         txd_last [4];
  logic         rx_valid [4];
  logic         rx_ready [4];
  logic [4:0]   rx_slot [4];
  logic [127:0] rx_data [4];
  logic         rx_last [4];
  logic         snp_in_ready [4];

  // APB and test
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_out;

  pau dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_clk          (scan_clk),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_addr          (req_addr),
    .req_opcode        (req_opcode),
    .req_tag           (req_tag),
    .wb_valid          (1'b0),
    .wb_ready          (wb_ready),
    .wb_data           (256'd0),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_tag           (rsp_tag),
    .rsp_status        (rsp_status),
    .rsp_data          (rsp_data),
    .rsp_last          (rsp_last),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (1'b1),
    .cpl_tag           (cpl_tag),
    .cpl_status        (cpl_status),
    .snp_valid         (snp_valid),
    .snp_ready         (1'b1),
    .snp_addr          (snp_addr),
    .snp_opcode        (snp_opcode),
    .snp_id            (snp_id),
    .snp_rsp_valid     (1'b0),
    .snp_rsp_ready     (snp_rsp_ready),
    .snp_rsp_id        (5'd0),
    .snp_rsp_opcode    (3'd0),
    .lnk01_clk         (lnk01_clk),
    .lnk01_rst_n       (lnk01_rst_n),
    .lnk01_flush_req   (flush_req[0]),
    .lnk01_flush_ack   (flush_ack[0]),
    .l0_tx_valid       (tx_valid[0]),
    .l0_tx_ready       (tx_ready[0]),
    .l0_tx_addr        (tx_addr[0]),
    .l0_tx_opcode      (tx_opcode[0]),
    .l0_tx_slot        (tx_slot[0]),
    .l0_snp_rsp_valid  (snp_rsp_out_valid[0]),
    .l0_snp_rsp_ready  (1'b1),
    .l0_snp_rsp_id     (snp_rsp_out_id[0]),
    .l0_snp_rsp_opcode (snp_rsp_out_opcode[0]),
    .l0_snp_rsp_origin (snp_rsp_out_origin[0]),
    .l0_txd_valid      (txd_valid[0]),
    .l0_txd_ready      (1'b1),
    .l0_txd_data       (txd_data[0]),
    .l0_txd_last       (txd_last[0]),
    .l0_rx_valid       (rx_valid[0]),
    .l0_rx_ready       (rx_ready[0]),
    .l0_rx_slot        (rx_slot[0]),
    .l0_rx_status      (2'd0),
    .l0_rx_data        (rx_data[0]),
    .l0_rx_last        (rx_last[0]),
    .l0_snp_valid      (1'b0),
    .l0_snp_ready      (snp_in_ready[0]),
    .l0_snp_addr       (46'd0),
    .l0_snp_opcode     (3'd0),
    .l0_snp_id         (8'd0),
    .l1_tx_valid       (tx_valid[1]),
    .l1_tx_ready       (tx_ready[1]),
    .l1_tx_addr        (tx_addr[1]),
    .l1_tx_opcode      (tx_opcode[1]),
    .l1_tx_slot        (tx_slot[1]),
    .l1_snp_rsp_valid  (snp_rsp_out_valid[1]),
    .l1_snp_rsp_ready  (1'b1),
    .l1_snp_rsp_id     (snp_rsp_out_id[1]),
    .l1_snp_rsp_opcode (snp_rsp_out_opcode[1]),
    .l1_snp_rsp_origin (snp_rsp_out_origin[1]),
    .l1_txd_valid      (txd_valid[1]),
    .l1_txd_ready      (1'b1),
    .l1_txd_data       (txd_data[1]),
    .l1_txd_last       (txd_last[1]),
    .l1_rx_valid       (rx_valid[1]),
    .l1_rx_ready       (rx_ready[1]),
    .l1_rx_slot        (rx_slot[1]),
    .l1_rx_status      (2'd0),
    .l1_rx_data        (rx_data[1]),
    .l1_rx_last        (rx_last[1]),
    .l1_snp_valid      (1'b0),
    .l1_snp_ready      (snp_in_ready[1]),
    .l1_snp_addr       (46'd0),
    .l1_snp_opcode     (3'd0),
    .l1_snp_id         (8'd0),
    .lnk23_clk         (lnk23_clk),
    .lnk23_rst_n       (lnk23_rst_n),
    .lnk23_flush_req   (flush_req[1]),
    .lnk23_flush_ack   (flush_ack[1]),
    .l2_tx_valid       (tx_valid[2]),
    .l2_tx_ready       (tx_ready[2]),
    .l2_tx_addr        (tx_addr[2]),
    .l2_tx_opcode      (tx_opcode[2]),
    .l2_tx_slot        (tx_slot[2]),
    .l2_snp_rsp_valid  (snp_rsp_out_valid[2]),
    .l2_snp_rsp_ready  (1'b1),
    .l2_snp_rsp_id     (snp_rsp_out_id[2]),
    .l2_snp_rsp_opcode (snp_rsp_out_opcode[2]),
    .l2_snp_rsp_origin (snp_rsp_out_origin[2]),
    .l2_txd_valid      (txd_valid[2]),
    .l2_txd_ready      (1'b1),
    .l2_txd_data       (txd_data[2]),
    .l2_txd_last       (txd_last[2]),
    .l2_rx_valid       (rx_valid[2]),
    .l2_rx_ready       (rx_ready[2]),
    .l2_rx_slot        (rx_slot[2]),
    .l2_rx_status      (2'd0),
    .l2_rx_data        (rx_data[2]),
    .l2_rx_last        (rx_last[2]),
    .l2_snp_valid      (1'b0),
    .l2_snp_ready      (snp_in_ready[2]),
    .l2_snp_addr       (46'd0),
    .l2_snp_opcode     (3'd0),
    .l2_snp_id         (8'd0),
    .l3_tx_valid       (tx_valid[3]),
    .l3_tx_ready       (tx_ready[3]),
    .l3_tx_addr        (tx_addr[3]),
    .l3_tx_opcode      (tx_opcode[3]),
    .l3_tx_slot        (tx_slot[3]),
    .l3_snp_rsp_valid  (snp_rsp_out_valid[3]),
    .l3_snp_rsp_ready  (1'b1),
    .l3_snp_rsp_id     (snp_rsp_out_id[3]),
    .l3_snp_rsp_opcode (snp_rsp_out_opcode[3]),
    .l3_snp_rsp_origin (snp_rsp_out_origin[3]),
    .l3_txd_valid      (txd_valid[3]),
    .l3_txd_ready      (1'b1),
    .l3_txd_data       (txd_data[3]),
    .l3_txd_last       (txd_last[3]),
    .l3_rx_valid       (rx_valid[3]),
    .l3_rx_ready       (rx_ready[3]),
    .l3_rx_slot        (rx_slot[3]),
    .l3_rx_status      (2'd0),
    .l3_rx_data        (rx_data[3]),
    .l3_rx_last        (rx_last[3]),
    .l3_snp_valid      (1'b0),
    .l3_snp_ready      (snp_in_ready[3]),
    .l3_snp_addr       (46'd0),
    .l3_snp_opcode     (3'd0),
    .l3_snp_id         (8'd0),
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'd0),
    .apb_pwdata        (32'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_mode         (1'b0),
    .scan_en           (scan_en),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  // Run state
  int seed = 1;
  pau_random random_source;
  int error_count = 0;
  bit finished = 0;
  int core_cycle = 0;

  // Requests that the agent sends, and what each read must return
  line_t send_lines [$];
  logic [9:0] send_tags [$];
  logic [9:0] line_tag [line_t];
  bit line_answered [line_t];
  string line_place [line_t];
  int accepted_count = 0;
  int line_count = 0;
  int beat_count = 0;

  // Tag that every read must carry back, or -1 for the read's own tag
  int expected_tag = -1;

  // Host links hold back their responses while this is 1
  bit hold_answers = 0;
  int header_count [4] = '{0, 0, 0, 0};
  int answer_count [4] = '{0, 0, 0, 0};

  function automatic void fail(string text);
    error_count++;
    $display("ERROR [%0.3f ns] %s", $realtime, text);
  endfunction

  // Drive the clocks
  task automatic run_clock(ref logic clock, input realtime period, input realtime offset);
    realtime high;
    high = real'($rtoi(period * 500.0 + 0.5)) / 1000.0;
    #(offset);
    forever begin
      clock = 1'b1;
      #(high);
      clock = 1'b0;
      #(period - high);
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period < 0.1) begin
      core_period = 1.111;
    end
    random_source = new(longint'(seed) * 13 + 3);
    fork
      run_clock(core_clk, core_period, 0.3);
      run_clock(lnk01_clk, 1.0, 0.05 + 0.01 * real'(random_source.below(90)));
      run_clock(lnk23_clk, 1.0, 0.07 + 0.01 * real'(random_source.below(90)));
      run_clock(pclk, 10.0, 1.3);
    join_none
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Agent request port
  // The payload stays on the port after the last transfer, because the
  // admission stage follows the idle port and the scan_en pulse stores it.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_valid <= 1'b0;
    end else if (req_valid && req_ready) begin
      accepted_count++;
      req_valid <= 1'b0;
      if (send_lines.size() > 0) begin
        req_valid <= 1'b1;
        req_addr <= send_lines.pop_front();
        req_tag <= send_tags.pop_front();
        req_opcode <= READ_OPCODE;
      end
    end else if (!req_valid && send_lines.size() > 0) begin
      req_valid <= 1'b1;
      req_addr <= send_lines.pop_front();
      req_tag <= send_tags.pop_front();
      req_opcode <= READ_OPCODE;
    end
  end

  // Agent response port
  logic [255:0] first_beat_data;
  logic [9:0] first_beat_tag;
  bit second_beat_due = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_ready <= 1'b0;
      second_beat_due = 0;
    end else begin
      if (rsp_valid && rsp_ready) begin
        check_beat();
      end
      rsp_ready <= random_source.chance(85);
    end
    if (cpl_valid && core_rst_n) begin
      fail($sformatf("cpl: completion of tag %0h, but only reads were sent", cpl_tag));
    end
    if (snp_valid && core_rst_n) begin
      fail("snp: snoop offered, but no link sent one");
    end
  end

  // Check a response beat against the line that its data name
  task automatic check_beat();
    line_t line;
    logic [9:0] want_tag;
    beat_count++;
    if (rsp_status != STATUS_OK) begin
      fail($sformatf("rsp: status %0d for tag %0h", rsp_status, rsp_tag));
    end
    if (!second_beat_due) begin
      if (rsp_last) begin
        fail($sformatf("rsp: first beat of tag %0h has rsp_last at 1", rsp_tag));
      end
      first_beat_data = rsp_data;
      first_beat_tag = rsp_tag;
      second_beat_due = 1;
      return;
    end
    second_beat_due = 0;
    if (!rsp_last) begin
      fail($sformatf("rsp: second beat of tag %0h has rsp_last at 0", rsp_tag));
    end
    if (rsp_tag != first_beat_tag) begin
      fail($sformatf("rsp: beats of one line carry tags %0h and %0h", first_beat_tag, rsp_tag));
    end

    // the link data start with the inverted line address
    line = line_t'(~first_beat_data[45:0]);
    if (!line_tag.exists(line)) begin
      fail($sformatf("rsp: tag %0h returned data of no outstanding read (%h)", rsp_tag, first_beat_data[63:0]));
      return;
    end
    if ({rsp_data, first_beat_data} != {host_flit(line, 0, 3), host_flit(line, 0, 2), host_flit(line, 0, 1),
                                        host_flit(line, 0, 0)}) begin
      fail($sformatf("rsp: data of line %h are not the four flits that its link returned", line));
    end
    if (line_answered[line]) begin
      fail($sformatf("rsp: line %h returned twice", line));
    end
    line_answered[line] = 1;
    line_count++;
    want_tag = (expected_tag >= 0) ? 10'(expected_tag) : line_tag[line];
    if (rsp_tag != want_tag) begin
      fail($sformatf("rsp: line %h (%s) returned with tag %0h, expected %0h (its own tag %0h)", line,
                     line_place[line], rsp_tag, want_tag, line_tag[line]));
    end
  endtask

  // Host link models, one per link
  // Each takes every header at once and answers it with four flits, in a
  // random order among the headers it holds, once the answers are let go.
  for (genvar link = 0; link < 4; link++) begin : g_host
    logic link_clk;
    logic pair_rst_n;
    line_t waiting_lines [$];
    logic [4:0] waiting_slots [$];
    line_t current_line;
    int current_flit = 0;
    bit sending = 0;
    pau_random host_random;

    assign link_clk = (link < 2) ? lnk01_clk : lnk23_clk;
    assign pair_rst_n = core_rst_n && ((link < 2) ? lnk01_rst_n : lnk23_rst_n);

    initial begin
      host_random = new(longint'(seed) * 131 + longint'(link) * 7919 + 17);
      tx_ready[link] = 1'b0;
      rx_valid[link] = 1'b0;
      rx_slot[link] = '0;
      rx_data[link] = '0;
      rx_last[link] = 1'b0;
    end

    task automatic drive_flit();
      rx_valid[link] <= 1'b1;
      rx_data[link] <= host_flit(current_line, 0, current_flit);
      rx_last[link] <= (current_flit == 3);
    endtask

    always @(posedge link_clk) begin
      if (!pair_rst_n) begin
        waiting_lines.delete();
        waiting_slots.delete();
        sending = 0;
        rx_valid[link] <= 1'b0;
        tx_ready[link] <= 1'b0;
      end else begin
        tx_ready[link] <= 1'b1;

        // take a header
        if (tx_valid[link] && tx_ready[link]) begin
          if (tx_opcode[link] != READ_OPCODE || steer(tx_addr[link], CONTROL_RESET) != link) begin
            fail($sformatf("l%0d_tx: header of line %h, opcode %h does not belong here", link, tx_addr[link],
                           tx_opcode[link]));
          end
          line_place[tx_addr[link]] = $sformatf("link %0d slot %0d", link, tx_slot[link]);
          waiting_lines.push_back(tx_addr[link]);
          waiting_slots.push_back(tx_slot[link]);
          header_count[link]++;
        end

        // send the flits of one answer back to back
        if (rx_valid[link] && rx_ready[link]) begin
          if (current_flit == 3) begin
            sending = 0;
            answer_count[link]++;
            rx_valid[link] <= 1'b0;
          end else begin
            current_flit++;
            drive_flit();
          end
        end
        if (!sending && !hold_answers && waiting_lines.size() > 0 && !(rx_valid[link] && !rx_ready[link])) begin
          int choice;
          choice = host_random.below(waiting_lines.size());
          current_line = waiting_lines[choice];
          rx_slot[link] <= waiting_slots[choice];
          waiting_lines.delete(choice);
          waiting_slots.delete(choice);
          current_flit = 0;
          sending = 1;
          drive_flit();
        end
      end
    end
  end

  // Acknowledge each pair's flush request
  always @(posedge lnk01_clk) begin
    flush_ack[0] <= flush_req[0];
  end

  always @(posedge lnk23_clk) begin
    flush_ack[1] <= flush_req[1];
  end

  // Watchdog
  always @(posedge core_clk) begin
    if ($realtime > TIME_LIMIT_NS && !finished) begin
      fail($sformatf("watchdog: still running at %0.1f ns", $realtime));
      finish_run();
    end
  end

  task automatic progress(string text);
    $display("[%0.3f ns, cycle %0d] %s: %0d accepted, %0d lines returned, headers %0d %0d %0d %0d, %0d errors",
             $realtime, core_cycle, text, accepted_count, line_count, header_count[0], header_count[1],
             header_count[2], header_count[3], error_count);
  endtask

  task automatic finish_run();
    finished = 1;
    progress("end");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait for a condition of the run state, or fail after a number of cycles
  task automatic wait_for_lines(int count, int limit, string text);
    int waited;
    waited = 0;
    while (line_count < count && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (line_count < count) begin
      fail($sformatf("%s: %0d of %0d lines returned after %0d cycles", text, line_count, count, limit));
    end
  endtask

  task automatic wait_open(int limit);
    int waited;
    waited = 0;
    while (req_ready !== 1'b1 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (req_ready !== 1'b1) begin
      fail($sformatf("req_ready is still 0 %0d cycles after reset", limit));
    end
  endtask

  // Queue reads of a block of lines, one per set and 32 per link
  // A block of 128 lines aligned on bit 13 fills every set once, and the
  // hash 0 fold gives each link 32 of them.
  task automatic queue_block(logic [9:0] first_tag);
    line_t base;
    line_t lines [LINES];
    base = line_t'({random_source.next(), 7'd0});
    for (int index = 0; index < LINES; index++) begin
      lines[index] = base | line_t'(index);
    end
    for (int index = LINES - 1; index > 0; index--) begin
      int other;
      line_t swap;
      other = random_source.below(index + 1);
      swap = lines[index];
      lines[index] = lines[other];
      lines[other] = swap;
    end
    line_tag.delete();
    line_answered.delete();
    for (int index = 0; index < LINES; index++) begin
      send_lines.push_back(lines[index]);
      send_tags.push_back(first_tag + 10'(index));
      line_tag[lines[index]] = first_tag + 10'(index);
      line_answered[lines[index]] = 0;
    end
  endtask

  task automatic reset_unit();
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    core_rst_n = 1'b0;
    lnk01_rst_n = 1'b0;
    lnk23_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    lnk01_rst_n = 1'b1;
    #(0.37);
    lnk23_rst_n = 1'b1;
    wait_open(3000);
    wait_cycles(10);
  endtask

  // Steps of the run
  initial begin
    logic [9:0] last_tag;
    int fill_limit;

    #(0.01);
    $display("Run seed %0d, core_clk %0.3f ns", seed, core_period);
    fork
      begin
        #(CORE_RESET_NS);
        core_rst_n = 1'b1;
      end
      begin
        #(CORE_RESET_NS + 0.13);
        lnk01_rst_n = 1'b1;
      end
      begin
        #(CORE_RESET_NS + 0.37);
        lnk23_rst_n = 1'b1;
      end
      begin
        #(45.0);
        apb_rst_n = 1'b1;
      end
    join
    wait_open(3000);
    wait_cycles(10);
    progress("reset done");

    // Fill all 32 slots of every link while the links hold their answers
    hold_answers = 1;
    queue_block(10'(random_source.below(1024)));
    last_tag = send_tags[LINES - 1];
    fill_limit = 0;
    while ((header_count[0] + header_count[1] + header_count[2] + header_count[3] < LINES || req_valid)
           && fill_limit < 3000) begin
      wait_cycles(1);
      fill_limit++;
    end
    wait_cycles(20);
    progress("slots filled");
    for (int link = 0; link < 4; link++) begin
      if (header_count[link] != SLOTS) begin
        fail($sformatf("link %0d took %0d headers, expected %0d", link, header_count[link], SLOTS));
      end
    end
    if (req_valid || line_count != 0) begin
      fail("the unit is not idle with every slot taken");
    end

    // Raise scan_en over exactly one core_clk edge while nothing is admitted
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    scan_en = 1'b1;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    scan_en = 1'b0;
    progress($sformatf("scan_en pulsed, last tag %0h on the request port", last_tag));

    // Every slot was loaded from the request port, so every read returns the last tag
    wait_cycles(20);
    expected_tag = int'(last_tag);
    hold_answers = 0;
    wait_for_lines(LINES, 4000, "after the pulse");
    wait_cycles(20);
    progress("slots answered");
    if (beat_count != 2 * LINES) begin
      fail($sformatf("rsp: %0d beats after the pulse, expected %0d", beat_count, 2 * LINES));
    end

    // Reset, then check normal traffic with scan_en at 0
    reset_unit();
    progress("reset after the pulse");
    expected_tag = -1;
    line_count = 0;
    beat_count = 0;
    for (int block = 0; block < 2; block++) begin
      queue_block(10'(random_source.below(1024)));
      wait_for_lines(LINES, 4000, "normal traffic");
      progress($sformatf("normal block %0d answered", block));
      line_count = 0;
    end

    wait_cycles(20);
    finish_run();
  end

endmodule
