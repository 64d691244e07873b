// Reset X testbench

`timescale 1ns/1ps

module pau_reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.111;
  localparam real LINK01_PERIOD_NS = 1.0;
  localparam real LINK23_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LINK_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 4;
  localparam int JUDGE_APB_CYCLES = 6;
  localparam int CONTROL_COUNT = 51;
  localparam real RESET_MIN_NS = 17.8;
  localparam real APB_RESET_MIN_NS = 40.0;
  localparam real RESET_EDGE_MARGIN_NS = 0.025;

  // Clocks and resets
  logic core_clk;
  logic core_rst_n;
  logic scan_clk;
  logic lnk01_clk;
  logic lnk01_rst_n;
  logic lnk23_clk;
  logic lnk23_rst_n;
  logic pclk;
  logic apb_rst_n;

  // Inputs held idle
  logic req_valid;
  logic [51:6] req_addr;
  logic [3:0] req_opcode;
  logic [9:0] req_tag;
  logic wb_valid;
  logic [255:0] wb_data;
  logic rsp_ready;
  logic cpl_ready;
  logic snp_ready;
  logic snp_rsp_valid;
  logic [4:0] snp_rsp_id;
  logic [2:0] snp_rsp_opcode;
  logic l0_tx_ready;
  logic l0_snp_rsp_ready;
  logic l0_txd_ready;
  logic l0_rx_valid;
  logic [4:0] l0_rx_slot;
  logic [1:0] l0_rx_status;
  logic [127:0] l0_rx_data;
  logic l0_rx_last;
  logic l0_snp_valid;
  logic [51:6] l0_snp_addr;
  logic [2:0] l0_snp_opcode;
  logic [7:0] l0_snp_id;
  logic l1_tx_ready;
  logic l1_snp_rsp_ready;
  logic l1_txd_ready;
  logic l1_rx_valid;
  logic [4:0] l1_rx_slot;
  logic [1:0] l1_rx_status;
  logic [127:0] l1_rx_data;
  logic l1_rx_last;
  logic l1_snp_valid;
  logic [51:6] l1_snp_addr;
  logic [2:0] l1_snp_opcode;
  logic [7:0] l1_snp_id;
  logic l2_tx_ready;
  logic l2_snp_rsp_ready;
  logic l2_txd_ready;
  logic l2_rx_valid;
  logic [4:0] l2_rx_slot;
  logic [1:0] l2_rx_status;
  logic [127:0] l2_rx_data;
  logic l2_rx_last;
  logic l2_snp_valid;
  logic [51:6] l2_snp_addr;
  logic [2:0] l2_snp_opcode;
  logic [7:0] l2_snp_id;
  logic l3_tx_ready;
  logic l3_snp_rsp_ready;
  logic l3_txd_ready;
  logic l3_rx_valid;
  logic [4:0] l3_rx_slot;
  logic [1:0] l3_rx_status;
  logic [127:0] l3_rx_data;
  logic l3_rx_last;
  logic l3_snp_valid;
  logic [51:6] l3_snp_addr;
  logic [2:0] l3_snp_opcode;
  logic [7:0] l3_snp_id;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;

  // Flush acknowledges
  logic lnk01_flush_ack;
  logic lnk23_flush_ack;

  // Outputs
  wire req_ready;
  wire wb_ready;
  wire rsp_valid;
  wire [9:0] rsp_tag;
  wire [1:0] rsp_status;
  wire [255:0] rsp_data;
  wire rsp_last;
  wire cpl_valid;
  wire [9:0] cpl_tag;
  wire [1:0] cpl_status;
  wire snp_valid;
  wire [51:6] snp_addr;
  wire [2:0] snp_opcode;
  wire [4:0] snp_id;
  wire snp_rsp_ready;
  wire lnk01_flush_req;
  wire l0_tx_valid;
  wire [51:6] l0_tx_addr;
  wire [3:0] l0_tx_opcode;
  wire [4:0] l0_tx_slot;
  wire l0_snp_rsp_valid;
  wire [7:0] l0_snp_rsp_id;
  wire [2:0] l0_snp_rsp_opcode;
  wire [1:0] l0_snp_rsp_origin;
  wire l0_txd_valid;
  wire [127:0] l0_txd_data;
  wire l0_txd_last;
  wire l0_rx_ready;
  wire l0_snp_ready;
  wire l1_tx_valid;
  wire [51:6] l1_tx_addr;
  wire [3:0] l1_tx_opcode;
  wire [4:0] l1_tx_slot;
  wire l1_snp_rsp_valid;
  wire [7:0] l1_snp_rsp_id;
  wire [2:0] l1_snp_rsp_opcode;
  wire [1:0] l1_snp_rsp_origin;
  wire l1_txd_valid;
  wire [127:0] l1_txd_data;
  wire l1_txd_last;
  wire l1_rx_ready;
  wire l1_snp_ready;
  wire lnk23_flush_req;
  wire l2_tx_valid;
  wire [51:6] l2_tx_addr;
  wire [3:0] l2_tx_opcode;
  wire [4:0] l2_tx_slot;
  wire l2_snp_rsp_valid;
  wire [7:0] l2_snp_rsp_id;
  wire [2:0] l2_snp_rsp_opcode;
  wire [1:0] l2_snp_rsp_origin;
  wire l2_txd_valid;
  wire [127:0] l2_txd_data;
  wire l2_txd_last;
  wire l2_rx_ready;
  wire l2_snp_ready;
  wire l3_tx_valid;
  wire [51:6] l3_tx_addr;
  wire [3:0] l3_tx_opcode;
  wire [4:0] l3_tx_slot;
  wire l3_snp_rsp_valid;
  wire [7:0] l3_snp_rsp_id;
  wire [2:0] l3_snp_rsp_opcode;
  wire [1:0] l3_snp_rsp_origin;
  wire l3_txd_valid;
  wire [127:0] l3_txd_data;
  wire l3_txd_last;
  wire l3_rx_ready;
  wire l3_snp_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  pau dut (.*);

  // Clocks at unrelated phases
  // The high phase is rounded to the 1 ps precision and the low phase takes the rest, so that each period is exact.
  function automatic real high_phase(real period);
    return real'($rtoi(period * 500.0 + 0.5)) / 1000.0;
  endfunction

  initial begin
    core_clk = 1'b0;
    #0.13;
    forever begin
      #(CORE_PERIOD_NS - high_phase(CORE_PERIOD_NS)) core_clk = 1'b1;
      #(high_phase(CORE_PERIOD_NS)) core_clk = 1'b0;
    end
  end
  initial begin
    lnk01_clk = 1'b0;
    #0.31;
    forever begin
      #(LINK01_PERIOD_NS - high_phase(LINK01_PERIOD_NS)) lnk01_clk = 1'b1;
      #(high_phase(LINK01_PERIOD_NS)) lnk01_clk = 1'b0;
    end
  end
  initial begin
    lnk23_clk = 1'b0;
    #0.47;
    forever begin
      #(LINK23_PERIOD_NS - high_phase(LINK23_PERIOD_NS)) lnk23_clk = 1'b1;
      #(high_phase(LINK23_PERIOD_NS)) lnk23_clk = 1'b0;
    end
  end
  initial begin
    pclk = 1'b0;
    #2.9;
    forever begin
      #(APB_PERIOD_NS - high_phase(APB_PERIOD_NS)) pclk = 1'b1;
      #(high_phase(APB_PERIOD_NS)) pclk = 1'b0;
    end
  end

  // Link controllers acknowledge each flush request
  always @(posedge lnk01_clk) begin
    lnk01_flush_ack <= lnk01_flush_req === 1'b1;
  end
  always @(posedge lnk23_clk) begin
    lnk23_flush_ack <= lnk23_flush_req === 1'b1;
  end

  // Control outputs under judgement
  wire [CONTROL_COUNT-1:0] control = {
    req_ready,
    wb_ready,
    rsp_valid,
    rsp_last,
    cpl_valid,
    snp_valid,
    snp_rsp_ready,
    lnk01_flush_req,
    l0_tx_valid,
    l0_snp_rsp_valid,
    l0_txd_valid,
    l0_txd_last,
    l0_rx_ready,
    l0_snp_ready,
    l1_tx_valid,
    l1_snp_rsp_valid,
    l1_txd_valid,
    l1_txd_last,
    l1_rx_ready,
    l1_snp_ready,
    lnk23_flush_req,
    l2_tx_valid,
    l2_snp_rsp_valid,
    l2_txd_valid,
    l2_txd_last,
    l2_rx_ready,
    l2_snp_ready,
    l3_tx_valid,
    l3_snp_rsp_valid,
    l3_txd_valid,
    l3_txd_last,
    l3_rx_ready,
    l3_snp_ready,
    apb_pready,
    apb_pslverr,
    scan_out
  };
  string control_names [CONTROL_COUNT] = '{
    "req_ready",
    "wb_ready",
    "rsp_valid",
    "rsp_last",
    "cpl_valid",
    "snp_valid",
    "snp_rsp_ready",
    "lnk01_flush_req",
    "l0_tx_valid",
    "l0_snp_rsp_valid",
    "l0_txd_valid",
    "l0_txd_last",
    "l0_rx_ready",
    "l0_snp_ready",
    "l1_tx_valid",
    "l1_snp_rsp_valid",
    "l1_txd_valid",
    "l1_txd_last",
    "l1_rx_ready",
    "l1_snp_ready",
    "lnk23_flush_req",
    "l2_tx_valid",
    "l2_snp_rsp_valid",
    "l2_txd_valid",
    "l2_txd_last",
    "l2_rx_ready",
    "l2_snp_ready",
    "l3_tx_valid",
    "l3_snp_rsp_valid",
    "l3_txd_valid",
    "l3_txd_last",
    "l3_rx_ready",
    "l3_snp_ready",
    "apb_pready",
    "apb_pslverr",
    "scan_out[15]",
    "scan_out[14]",
    "scan_out[13]",
    "scan_out[12]",
    "scan_out[11]",
    "scan_out[10]",
    "scan_out[9]",
    "scan_out[8]",
    "scan_out[7]",
    "scan_out[6]",
    "scan_out[5]",
    "scan_out[4]",
    "scan_out[3]",
    "scan_out[2]",
    "scan_out[1]",
    "scan_out[0]"
  };

  bit judging;
  int unknowns;
  int case_unknowns;
  int judged_edges;
  int failed_cases;
  int length_errors;
  string phase;

  // Report every control output that is X or Z on a falling edge of any clock
  task automatic judge();
    if (!judging) begin
      return;
    end
    judged_edges++;
    for (int bit_index = 0; bit_index < CONTROL_COUNT; bit_index++) begin
      if ($isunknown(control[bit_index])) begin
        unknowns++;
        case_unknowns++;
        if (unknowns <= 20) begin
          $display("reset-x: %0.2f ns FAIL %s is %b after %s", $realtime, control_names[CONTROL_COUNT - 1 - bit_index],
                   control[bit_index], phase);
        end
      end
    end
  endtask

  always @(negedge core_clk) judge();
  always @(negedge lnk01_clk) judge();
  always @(negedge lnk23_clk) judge();
  always @(negedge pclk) judge();

  // Wait for a number of rising edges of one clock
  task automatic core_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask
  task automatic lnk01_edges(int count);
    repeat (count) @(posedge lnk01_clk);
  endtask
  task automatic lnk23_edges(int count);
    repeat (count) @(posedge lnk23_clk);
  endtask
  task automatic apb_edges(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Wait until every clock has run the settling cycles, then judge for a while
  task automatic settle_and_judge(string name);
    fork
      core_edges(SETTLE_CYCLES);
      lnk01_edges(SETTLE_CYCLES);
      lnk23_edges(SETTLE_CYCLES);
      apb_edges(SETTLE_CYCLES);
    join
    phase = name;
    case_unknowns = 0;
    judging = 1'b1;
    $display("reset-x: %0.2f ns judging after %s", $realtime, name);
    apb_edges(JUDGE_APB_CYCLES);
    judging = 1'b0;
    $display("reset-x: %0.2f ns req_ready %b, flush_req %b%b, apb_pready %b, link ready %b%b%b%b", $realtime,
             req_ready, lnk01_flush_req, lnk23_flush_req, apb_pready, l0_rx_ready, l1_rx_ready, l2_rx_ready, l3_rx_ready);
    if (case_unknowns != 0) begin
      failed_cases++;
      $display("reset-x: %0.2f ns FAIL %0d unknown control outputs after %s", $realtime, case_unknowns, name);
    end
  endtask

  // Hold a core or link pair reset for 16 core and 16 link cycles
  task automatic core_side_reset_length();
    fork
      core_edges(CORE_RESET_CYCLES);
      lnk01_edges(LINK_RESET_CYCLES);
      lnk23_edges(LINK_RESET_CYCLES);
    join
    #0.05;
  endtask

  // Rising edges of every clock, in the order core_clk, lnk01_clk, lnk23_clk, pclk
  realtime last_rise [4] = '{0.0, 0.0, 0.0, 0.0};
  realtime clock_period [4] = '{CORE_PERIOD_NS, LINK01_PERIOD_NS, LINK23_PERIOD_NS, APB_PERIOD_NS};
  string reset_names [4] = '{"core_rst_n", "lnk01_rst_n", "lnk23_rst_n", "apb_rst_n"};
  string clock_names [4] = '{"core_clk", "lnk01_clk", "lnk23_clk", "pclk"};

  // Measure each period from its edges
  task automatic note_rise(int clock);
    if (last_rise[clock] > 0.0) begin
      clock_period[clock] = $realtime - last_rise[clock];
    end
    last_rise[clock] = $realtime;
  endtask

  always @(posedge core_clk) note_rise(0);
  always @(posedge lnk01_clk) note_rise(1);
  always @(posedge lnk23_clk) note_rise(2);
  always @(posedge pclk) note_rise(3);

  // Distance from a moment to the nearest rising edge of any clock
  function automatic real clock_edge_distance(real moment);
    real nearest;
    nearest = 1.0e9;
    for (int clock = 0; clock < 4; clock++) begin
      real offset;
      offset = moment - last_rise[clock];
      offset = offset - clock_period[clock] * $floor(offset / clock_period[clock]);
      if (offset < nearest) begin
        nearest = offset;
      end
      if (clock_period[clock] - offset < nearest) begin
        nearest = clock_period[clock] - offset;
      end
    end
    return nearest;
  endfunction

  task automatic clock_rise(int clock);
    case (clock)
      0: @(posedge core_clk);
      1: @(posedge lnk01_clk);
      2: @(posedge lnk23_clk);
      default: @(posedge pclk);
    endcase
  endtask

  // Assert one reset for exactly its minimum length in one quarter of a clock's period
  // The assertion starts at the middle of the quarter and moves within it, or to a later cycle, until both of
  // the reset's edges are 25 ps or more from every rising clock edge. The length itself is never adjusted.
  task automatic reset_in_quarter(int reset, int clock, int quarter);
    real length;
    real period;
    real rise;
    real start;
    real held;
    bit found;
    length = (reset == 3) ? APB_RESET_MIN_NS : RESET_MIN_NS;
    found = 1'b0;

    // find a clear instant in the quarter
    for (int cycle = 0; cycle < 200 && !found; cycle++) begin
      clock_rise(clock);
      rise = $realtime;
      period = clock_period[clock];
      for (int step = 0; step < 64 && !found; step++) begin
        real nudge;
        nudge = real'((step + 1) / 2) * period / 512.0 * ((step % 2 == 0) ? 1.0 : -1.0);
        start = rise + period * (real'(quarter) + 0.5) / 4.0 + nudge;
        if (clock_edge_distance(start) >= RESET_EDGE_MARGIN_NS &&
            clock_edge_distance(start + length) >= RESET_EDGE_MARGIN_NS) begin
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      length_errors++;
      $display("reset-x: FAIL no clear instant for %s in quarter %0d of %s", reset_names[reset], quarter,
               clock_names[clock]);
      return;
    end

    // assert at that instant and release exactly one minimum length later
    #(start - $realtime);
    start = $realtime;
    case (reset)
      0: core_rst_n = 1'b0;
      1: lnk01_rst_n = 1'b0;
      2: lnk23_rst_n = 1'b0;
      default: apb_rst_n = 1'b0;
    endcase
    #(length);
    core_rst_n = 1'b1;
    lnk01_rst_n = 1'b1;
    lnk23_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    held = $realtime - start;
    $display("reset-x: %s held %0.3f ns from %0.3f ns after a rise of %s (period %0.3f ns, quarter %0d), released %0.3f ns after one",
             reset_names[reset], held, start - rise, clock_names[clock], period, quarter,
             (start - rise + held) - period * $floor((start - rise + held) / period));
    if (held < length - 0.0005 || held > length + 0.0005) begin
      length_errors++;
      $display("reset-x: FAIL %s was held %0.4f ns instead of %0.3f ns", reset_names[reset], held, length);
    end
  endtask

  initial begin
    judging = 1'b0;
    unknowns = 0;
    case_unknowns = 0;
    judged_edges = 0;
    failed_cases = 0;
    length_errors = 0;
    phase = "";

    // Hold the test controls off and every input idle
    scan_clk = 1'b0;
    req_valid = '0;
    req_addr = '0;
    req_opcode = '0;
    req_tag = '0;
    wb_valid = '0;
    wb_data = '0;
    rsp_ready = 1'b1;
    cpl_ready = 1'b1;
    snp_ready = 1'b1;
    snp_rsp_valid = '0;
    snp_rsp_id = '0;
    snp_rsp_opcode = '0;
    l0_tx_ready = 1'b1;
    l0_snp_rsp_ready = 1'b1;
    l0_txd_ready = 1'b1;
    l0_rx_valid = '0;
    l0_rx_slot = '0;
    l0_rx_status = '0;
    l0_rx_data = '0;
    l0_rx_last = '0;
    l0_snp_valid = '0;
    l0_snp_addr = '0;
    l0_snp_opcode = '0;
    l0_snp_id = '0;
    l1_tx_ready = 1'b1;
    l1_snp_rsp_ready = 1'b1;
    l1_txd_ready = 1'b1;
    l1_rx_valid = '0;
    l1_rx_slot = '0;
    l1_rx_status = '0;
    l1_rx_data = '0;
    l1_rx_last = '0;
    l1_snp_valid = '0;
    l1_snp_addr = '0;
    l1_snp_opcode = '0;
    l1_snp_id = '0;
    l2_tx_ready = 1'b1;
    l2_snp_rsp_ready = 1'b1;
    l2_txd_ready = 1'b1;
    l2_rx_valid = '0;
    l2_rx_slot = '0;
    l2_rx_status = '0;
    l2_rx_data = '0;
    l2_rx_last = '0;
    l2_snp_valid = '0;
    l2_snp_addr = '0;
    l2_snp_opcode = '0;
    l2_snp_id = '0;
    l3_tx_ready = 1'b1;
    l3_snp_rsp_ready = 1'b1;
    l3_txd_ready = 1'b1;
    l3_rx_valid = '0;
    l3_rx_slot = '0;
    l3_rx_status = '0;
    l3_rx_data = '0;
    l3_rx_last = '0;
    l3_snp_valid = '0;
    l3_snp_addr = '0;
    l3_snp_opcode = '0;
    l3_snp_id = '0;
    apb_psel = '0;
    apb_penable = '0;
    apb_pwrite = '0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_mode = '0;
    scan_en = '0;
    scan_in = '0;
    lnk01_flush_ack = 1'b0;
    lnk23_flush_ack = 1'b0;

    // Power up from X with all four resets asserted, each released at its minimum length
    $display("reset-x: all four resets from power-up");
    core_rst_n = 1'b0;
    lnk01_rst_n = 1'b0;
    lnk23_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        core_side_reset_length();
        core_rst_n = 1'b1;
        lnk01_rst_n = 1'b1;
        lnk23_rst_n = 1'b1;
      end
      begin
        apb_edges(APB_RESET_CYCLES);
        #0.05;
        apb_rst_n = 1'b1;
      end
    join
    settle_and_judge("the power-up resets");

    // Apply each reset alone at its minimum length
    $display("reset-x: core_rst_n alone");
    #0.37 core_rst_n = 1'b0;
    core_side_reset_length();
    core_rst_n = 1'b1;
    settle_and_judge("core_rst_n alone");

    $display("reset-x: lnk01_rst_n alone");
    #0.29 lnk01_rst_n = 1'b0;
    core_side_reset_length();
    lnk01_rst_n = 1'b1;
    settle_and_judge("lnk01_rst_n alone");

    $display("reset-x: lnk23_rst_n alone");
    #0.41 lnk23_rst_n = 1'b0;
    core_side_reset_length();
    lnk23_rst_n = 1'b1;
    settle_and_judge("lnk23_rst_n alone");

    $display("reset-x: apb_rst_n alone");
    #0.23 apb_rst_n = 1'b0;
    apb_edges(APB_RESET_CYCLES);
    #0.05 apb_rst_n = 1'b1;
    settle_and_judge("apb_rst_n alone");

    // Apply each reset for exactly its minimum length in every quarter of every clock's period
    for (int reset = 0; reset < 4; reset++) begin
      for (int clock = 0; clock < 4; clock++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          reset_in_quarter(reset, clock, quarter);
          settle_and_judge($sformatf("%s for %0.1f ns in quarter %0d of %s", reset_names[reset],
                                     (reset == 3) ? APB_RESET_MIN_NS : RESET_MIN_NS, quarter, clock_names[clock]));
        end
      end
    end

    // Give the verdict
    if (judged_edges == 0) begin
      $display("RESET X FAIL: nothing was judged");
      $fatal(1);
    end
    if (length_errors != 0) begin
      $display("RESET X FAIL: %0d resets not applied at their minimum length", length_errors);
      $fatal(1);
    end
    if (unknowns != 0) begin
      $display("RESET X FAIL: %0d unknown control outputs over %0d judged edges, in %0d cases", unknowns,
               judged_edges, failed_cases);
      $fatal(1);
    end
    $display("RESET X PASS: %0d control outputs known on %0d judged edges", CONTROL_COUNT, judged_edges);
    $finish;
  end

endmodule
