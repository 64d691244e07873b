// Quillota-PAU top-level testbench

module pau_tb;
  import pau_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_RESET_MIN_NS = 17.8;
  localparam realtime LINK_RESET_MIN_NS = 17.8;
  localparam realtime APB_RESET_MIN_NS = 40.0;
  localparam int PAIR_CLOSE_CYCLES = 6;
  localparam int SNOOP_READY_CYCLES = 8;
  localparam int CONTROL_SPACING_CYCLES = 50;
  localparam int CONTROL_RESET_SETTLE_CYCLES = 19;

  // Clocks
  realtime core_period = 1.111;
  realtime link01_period = 1.0;
  realtime link23_period = 1.0;
  logic core_clk = 1'b0;
  logic lnk01_clk = 1'b0;
  logic lnk23_clk = 1'b0;
  logic pclk = 1'b0;

  // The models run on the clocks above and the unit on the port copies below.
  // They differ only in scan mode, where the models follow scan_clk while the
  // functional clock ports are held high.
  logic core_clk_port = 1'b0;
  logic lnk01_clk_port = 1'b0;
  logic lnk23_clk_port = 1'b0;
  logic pclk_port = 1'b0;
  bit functional_clocks_stopped = 0;

  // scan_clk toggles only in the scan-mode phase, because scan shift is tested by its own simulation
  logic scan_clk = 1'b0;

  // Resets
  logic core_rst_n = 1'b0;
  logic lnk01_rst_n = 1'b0;
  logic lnk23_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Agent side
  logic         req_valid;
  logic         req_ready;
  logic [51:6]  req_addr;
  logic [3:0]   req_opcode;
  logic [9:0]   req_tag;
  logic         wb_valid;
  logic         wb_ready;
  logic [255:0] wb_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [9:0]   rsp_tag;
  logic [1:0]   rsp_status;
  logic [255:0] rsp_data;
  logic         rsp_last;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [9:0]   cpl_tag;
  logic [1:0]   cpl_status;
  logic         snp_valid;
  logic         snp_ready;
  logic [51:6]  snp_addr;
  logic [2:0]   snp_opcode;
  logic [4:0]   snp_id;
  logic         snp_rsp_valid;
  logic         snp_rsp_ready;
  logic [4:0]   snp_rsp_id;
  logic [2:0]   snp_rsp_opcode;

  // Link side, indexed by link
  logic         flush_req [2];
  logic         flush_ack [2];
  // Both link models of a pair answer the flush; the even one drives the port
  logic         flush_ack_unused [2];
  logic         tx_valid [4];
  logic         tx_ready [4];
  logic [51:6]  tx_addr [4];
  logic [3:0]   tx_opcode [4];
  logic [4:0]   tx_slot [4];
  logic         snp_rsp_out_valid [4];
  logic         snp_rsp_out_ready [4];
  logic [7:0]   snp_rsp_out_id [4];
  logic [2:0]   snp_rsp_out_opcode [4];
  logic [1:0]   snp_rsp_out_origin [4];
  logic         txd_valid [4];
  logic         txd_ready [4];
  logic [127:0] txd_data [4];
  logic         txd_last [4];
  logic         rx_valid [4];
  logic         rx_ready [4];
  logic [4:0]   rx_slot [4];
  logic [1:0]   rx_status [4];
  logic [127:0] rx_data [4];
  logic         rx_last [4];
  logic         snp_in_valid [4];
  logic         snp_in_ready [4];
  logic [51:6]  snp_in_addr [4];
  logic [2:0]   snp_in_opcode [4];
  logic [7:0]   snp_in_id [4];

  // APB and test
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Run state
  string test_name = "workload";
  int seed = 1;
  logic [31:0] control_value = CONTROL_RESET;
  int control_change_cycle = 0;
  pau_random random_source;
  bit finished = 0;

  pau dut (
    .core_clk          (core_clk_port),
    .core_rst_n        (core_rst_n),
    .scan_clk          (scan_clk),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_addr          (req_addr),
    .req_opcode        (req_opcode),
    .req_tag           (req_tag),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_data           (wb_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_tag           (rsp_tag),
    .rsp_status        (rsp_status),
    .rsp_data          (rsp_data),
    .rsp_last          (rsp_last),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_tag           (cpl_tag),
    .cpl_status        (cpl_status),
    .snp_valid         (snp_valid),
    .snp_ready         (snp_ready),
    .snp_addr          (snp_addr),
    .snp_opcode        (snp_opcode),
    .snp_id            (snp_id),
    .snp_rsp_valid     (snp_rsp_valid),
    .snp_rsp_ready     (snp_rsp_ready),
    .snp_rsp_id        (snp_rsp_id),
    .snp_rsp_opcode    (snp_rsp_opcode),
    .lnk01_clk         (lnk01_clk_port),
    .lnk01_rst_n       (lnk01_rst_n),
    .lnk01_flush_req   (flush_req[0]),
    .lnk01_flush_ack   (flush_ack[0]),
    .l0_tx_valid       (tx_valid[0]),
    .l0_tx_ready       (tx_ready[0]),
    .l0_tx_addr        (tx_addr[0]),
    .l0_tx_opcode      (tx_opcode[0]),
    .l0_tx_slot        (tx_slot[0]),
    .l0_snp_rsp_valid  (snp_rsp_out_valid[0]),
    .l0_snp_rsp_ready  (snp_rsp_out_ready[0]),
    .l0_snp_rsp_id     (snp_rsp_out_id[0]),
    .l0_snp_rsp_opcode (snp_rsp_out_opcode[0]),
    .l0_snp_rsp_origin (snp_rsp_out_origin[0]),
    .l0_txd_valid      (txd_valid[0]),
    .l0_txd_ready      (txd_ready[0]),
    .l0_txd_data       (txd_data[0]),
    .l0_txd_last       (txd_last[0]),
    .l0_rx_valid       (rx_valid[0]),
    .l0_rx_ready       (rx_ready[0]),
    .l0_rx_slot        (rx_slot[0]),
    .l0_rx_status      (rx_status[0]),
    .l0_rx_data        (rx_data[0]),
    .l0_rx_last        (rx_last[0]),
    .l0_snp_valid      (snp_in_valid[0]),
    .l0_snp_ready      (snp_in_ready[0]),
    .l0_snp_addr       (snp_in_addr[0]),
    .l0_snp_opcode     (snp_in_opcode[0]),
    .l0_snp_id         (snp_in_id[0]),
    .l1_tx_valid       (tx_valid[1]),
    .l1_tx_ready       (tx_ready[1]),
    .l1_tx_addr        (tx_addr[1]),
    .l1_tx_opcode      (tx_opcode[1]),
    .l1_tx_slot        (tx_slot[1]),
    .l1_snp_rsp_valid  (snp_rsp_out_valid[1]),
    .l1_snp_rsp_ready  (snp_rsp_out_ready[1]),
    .l1_snp_rsp_id     (snp_rsp_out_id[1]),
    .l1_snp_rsp_opcode (snp_rsp_out_opcode[1]),
    .l1_snp_rsp_origin (snp_rsp_out_origin[1]),
    .l1_txd_valid      (txd_valid[1]),
    .l1_txd_ready      (txd_ready[1]),
    .l1_txd_data       (txd_data[1]),
    .l1_txd_last       (txd_last[1]),
    .l1_rx_valid       (rx_valid[1]),
    .l1_rx_ready       (rx_ready[1]),
    .l1_rx_slot        (rx_slot[1]),
    .l1_rx_status      (rx_status[1]),
    .l1_rx_data        (rx_data[1]),
    .l1_rx_last        (rx_last[1]),
    .l1_snp_valid      (snp_in_valid[1]),
    .l1_snp_ready      (snp_in_ready[1]),
    .l1_snp_addr       (snp_in_addr[1]),
    .l1_snp_opcode     (snp_in_opcode[1]),
    .l1_snp_id         (snp_in_id[1]),
    .lnk23_clk         (lnk23_clk_port),
    .lnk23_rst_n       (lnk23_rst_n),
    .lnk23_flush_req   (flush_req[1]),
    .lnk23_flush_ack   (flush_ack[1]),
    .l2_tx_valid       (tx_valid[2]),
    .l2_tx_ready       (tx_ready[2]),
    .l2_tx_addr        (tx_addr[2]),
    .l2_tx_opcode      (tx_opcode[2]),
    .l2_tx_slot        (tx_slot[2]),
    .l2_snp_rsp_valid  (snp_rsp_out_valid[2]),
    .l2_snp_rsp_ready  (snp_rsp_out_ready[2]),
    .l2_snp_rsp_id     (snp_rsp_out_id[2]),
    .l2_snp_rsp_opcode (snp_rsp_out_opcode[2]),
    .l2_snp_rsp_origin (snp_rsp_out_origin[2]),
    .l2_txd_valid      (txd_valid[2]),
    .l2_txd_ready      (txd_ready[2]),
    .l2_txd_data       (txd_data[2]),
    .l2_txd_last       (txd_last[2]),
    .l2_rx_valid       (rx_valid[2]),
    .l2_rx_ready       (rx_ready[2]),
    .l2_rx_slot        (rx_slot[2]),
    .l2_rx_status      (rx_status[2]),
    .l2_rx_data        (rx_data[2]),
    .l2_rx_last        (rx_last[2]),
    .l2_snp_valid      (snp_in_valid[2]),
    .l2_snp_ready      (snp_in_ready[2]),
    .l2_snp_addr       (snp_in_addr[2]),
    .l2_snp_opcode     (snp_in_opcode[2]),
    .l2_snp_id         (snp_in_id[2]),
    .l3_tx_valid       (tx_valid[3]),
    .l3_tx_ready       (tx_ready[3]),
    .l3_tx_addr        (tx_addr[3]),
    .l3_tx_opcode      (tx_opcode[3]),
    .l3_tx_slot        (tx_slot[3]),
    .l3_snp_rsp_valid  (snp_rsp_out_valid[3]),
    .l3_snp_rsp_ready  (snp_rsp_out_ready[3]),
    .l3_snp_rsp_id     (snp_rsp_out_id[3]),
    .l3_snp_rsp_opcode (snp_rsp_out_opcode[3]),
    .l3_snp_rsp_origin (snp_rsp_out_origin[3]),
    .l3_txd_valid      (txd_valid[3]),
    .l3_txd_ready      (txd_ready[3]),
    .l3_txd_data       (txd_data[3]),
    .l3_txd_last       (txd_last[3]),
    .l3_rx_valid       (rx_valid[3]),
    .l3_rx_ready       (rx_ready[3]),
    .l3_rx_slot        (rx_slot[3]),
    .l3_rx_status      (rx_status[3]),
    .l3_rx_data        (rx_data[3]),
    .l3_rx_last        (rx_last[3]),
    .l3_snp_valid      (snp_in_valid[3]),
    .l3_snp_ready      (snp_in_ready[3]),
    .l3_snp_addr       (snp_in_addr[3]),
    .l3_snp_opcode     (snp_in_opcode[3]),
    .l3_snp_id         (snp_in_id[3]),
    .pclk              (pclk_port),
    .apb_rst_n         (apb_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Models

  pau_ref_model u_ref (
    .core_clk (core_clk)
  );

  pau_agent u_agent (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_opcode     (req_opcode),
    .req_tag        (req_tag),
    .wb_valid       (wb_valid),
    .wb_ready       (wb_ready),
    .wb_data        (wb_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_tag        (rsp_tag),
    .rsp_status     (rsp_status),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_tag        (cpl_tag),
    .cpl_status     (cpl_status),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_addr       (snp_addr),
    .snp_opcode     (snp_opcode),
    .snp_id         (snp_id),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_ready  (snp_rsp_ready),
    .snp_rsp_id     (snp_rsp_id),
    .snp_rsp_opcode (snp_rsp_opcode)
  );

  pau_apb_driver u_apb (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  `define PAU_TB_LINK(N, CLOCK, PAIR_RESET, FLUSH_ACK) \
  pau_host_link #(.LINK(N)) u_link``N ( \
    .clk            (CLOCK), \
    .pair_rst_n     (PAIR_RESET), \
    .core_rst_n     (core_rst_n), \
    .flush_req      (flush_req[N / 2]), \
    .flush_ack      (FLUSH_ACK), \
    .tx_valid       (tx_valid[N]), \
    .tx_ready       (tx_ready[N]), \
    .tx_addr        (tx_addr[N]), \
    .tx_opcode      (tx_opcode[N]), \
    .tx_slot        (tx_slot[N]), \
    .snp_rsp_valid  (snp_rsp_out_valid[N]), \
    .snp_rsp_ready  (snp_rsp_out_ready[N]), \
    .snp_rsp_id     (snp_rsp_out_id[N]), \
    .snp_rsp_opcode (snp_rsp_out_opcode[N]), \
    .snp_rsp_origin (snp_rsp_out_origin[N]), \
    .txd_valid      (txd_valid[N]), \
    .txd_ready      (txd_ready[N]), \
    .txd_data       (txd_data[N]), \
    .txd_last       (txd_last[N]), \
    .rx_valid       (rx_valid[N]), \
    .rx_ready       (rx_ready[N]), \
    .rx_slot        (rx_slot[N]), \
    .rx_status      (rx_status[N]), \
    .rx_data        (rx_data[N]), \
    .rx_last        (rx_last[N]), \
    .snp_valid      (snp_in_valid[N]), \
    .snp_ready      (snp_in_ready[N]), \
    .snp_addr       (snp_in_addr[N]), \
    .snp_opcode     (snp_in_opcode[N]), \
    .snp_id         (snp_in_id[N]) \
  );

  `PAU_TB_LINK(0, lnk01_clk, lnk01_rst_n, flush_ack[0])
  `PAU_TB_LINK(1, lnk01_clk, lnk01_rst_n, flush_ack_unused[0])
  `PAU_TB_LINK(2, lnk23_clk, lnk23_rst_n, flush_ack[1])
  `PAU_TB_LINK(3, lnk23_clk, lnk23_rst_n, flush_ack_unused[1])

  `undef PAU_TB_LINK

  // Port rules

  logic core_closed;
  logic pair_closed [2];
  logic flush_seen [2];
  logic pair_reported_open [2];
  logic pair_reset_n [2];

  assign core_closed = !core_rst_n;
  assign pair_reset_n[0] = core_rst_n && lnk01_rst_n;
  assign pair_reset_n[1] = core_rst_n && lnk23_rst_n;

  // Follow the flush handshake of each pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic pair_clk;
    logic seen = 1'b0;
    logic acknowledged = 1'b0;
    logic reported = 1'b0;
    assign pair_clk = (pair == 0) ? lnk01_clk : lnk23_clk;
    assign flush_seen[pair] = seen;
    assign pair_reported_open[pair] = reported;
    assign pair_closed[pair] = !pair_reset_n[pair] || !(seen && !flush_req[pair]);

    always @(posedge pair_clk or negedge pair_reset_n[pair]) begin
      if (!pair_reset_n[pair]) begin
        seen <= 1'b0;
        acknowledged <= 1'b0;
        reported <= 1'b0;
      end else begin
        if (flush_req[pair]) begin
          seen <= 1'b1;
        end
        if (flush_req[pair] && flush_ack[pair]) begin
          acknowledged <= 1'b1;
        end

        // check that the pair opens only after the link controllers acknowledged
        if (seen && !flush_req[pair] && !reported) begin
          reported <= 1'b1;
          u_ref.on_pair_open(pair);
          if (!acknowledged) begin
            u_ref.fail($sformatf("lnk%s_flush_req fell before lnk%s_flush_ack rose", (pair == 0) ? "01" : "23",
                                 (pair == 0) ? "01" : "23"));
          end
        end
      end
    end

    // check that the flush request is low in reset, from the assertion on
    always @(posedge pair_clk) begin
      if (!pair_reset_n[pair] && flush_req[pair] !== 1'b0) begin
        u_ref.fail($sformatf("lnk%s_flush_req is %b while the pair is in reset", (pair == 0) ? "01" : "23",
                             flush_req[pair]));
      end
    end

    always @(negedge pair_reset_n[pair]) begin
      #(0.01);
      if (flush_req[pair] !== 1'b0) begin
        u_ref.fail($sformatf("lnk%s_flush_req is %b just after the pair's reset asserted",
                             (pair == 0) ? "01" : "23", flush_req[pair]));
      end
    end
  end

  pau_channel_rules #(.WIDTH(1), .NAME("req"), .UNIT_DRIVES_VALID(0)) u_rule_req (
    .clk (core_clk), .closed (core_closed), .valid (req_valid), .ready (req_ready), .payload (1'b0));
  pau_channel_rules #(.WIDTH(1), .NAME("wb"), .UNIT_DRIVES_VALID(0)) u_rule_wb (
    .clk (core_clk), .closed (core_closed), .valid (wb_valid), .ready (wb_ready), .payload (1'b0));
  pau_channel_rules #(.WIDTH(269), .NAME("rsp"), .UNIT_DRIVES_VALID(1)) u_rule_rsp (
    .clk (core_clk), .closed (core_closed), .valid (rsp_valid), .ready (rsp_ready),
    .payload ({rsp_tag, rsp_status, rsp_data, rsp_last}));
  pau_channel_rules #(.WIDTH(12), .NAME("cpl"), .UNIT_DRIVES_VALID(1)) u_rule_cpl (
    .clk (core_clk), .closed (core_closed), .valid (cpl_valid), .ready (cpl_ready),
    .payload ({cpl_tag, cpl_status}));
  pau_channel_rules #(.WIDTH(54), .NAME("snp"), .UNIT_DRIVES_VALID(1)) u_rule_snp (
    .clk (core_clk), .closed (core_closed), .valid (snp_valid), .ready (snp_ready),
    .payload ({snp_addr, snp_opcode, snp_id}));
  pau_channel_rules #(.WIDTH(1), .NAME("snp_rsp"), .UNIT_DRIVES_VALID(0)) u_rule_snp_rsp (
    .clk (core_clk), .closed (core_closed), .valid (snp_rsp_valid), .ready (snp_rsp_ready),
    .payload (1'b0));

  for (genvar link = 0; link < 4; link++) begin : g_link_rules
    logic link_clk;
    logic closed;
    assign link_clk = (link < 2) ? lnk01_clk : lnk23_clk;
    assign closed = pair_closed[link / 2];
    pau_channel_rules #(.WIDTH(55), .NAME($sformatf("l%0d_tx", link)), .UNIT_DRIVES_VALID(1)) u_tx (
      .clk (link_clk), .closed (closed), .valid (tx_valid[link]), .ready (tx_ready[link]),
      .payload ({tx_addr[link], tx_opcode[link], tx_slot[link]}));
    pau_channel_rules #(.WIDTH(13), .NAME($sformatf("l%0d_snp_rsp", link)), .UNIT_DRIVES_VALID(1)) u_snp_rsp (
      .clk (link_clk), .closed (closed), .valid (snp_rsp_out_valid[link]), .ready (snp_rsp_out_ready[link]),
      .payload ({snp_rsp_out_id[link], snp_rsp_out_opcode[link], snp_rsp_out_origin[link]}));
    pau_channel_rules #(.WIDTH(129), .NAME($sformatf("l%0d_txd", link)), .UNIT_DRIVES_VALID(1)) u_txd (
      .clk (link_clk), .closed (closed), .valid (txd_valid[link]), .ready (txd_ready[link]),
      .payload ({txd_data[link], txd_last[link]}));
    pau_channel_rules #(.WIDTH(1), .NAME($sformatf("l%0d_rx", link)), .UNIT_DRIVES_VALID(0)) u_rx (
      .clk (link_clk), .closed (closed), .valid (rx_valid[link]), .ready (rx_ready[link]), .payload (1'b0));
    pau_channel_rules #(.WIDTH(1), .NAME($sformatf("l%0d_snp", link)), .UNIT_DRIVES_VALID(0)) u_snp (
      .clk (link_clk), .closed (closed), .valid (snp_in_valid[link]), .ready (snp_in_ready[link]),
      .payload (1'b0));
  end

  // Check that rsp_* stays busy while two links have lines ready, in the
  // windows where the throughput is measured
  bit check_response_rate = 0;
  localparam realtime LINE_SETTLE_NS = 20.0;
  localparam int LINE_HEAD_CYCLES = 1;

  always @(posedge core_clk) begin
    int complete;
    complete = check_response_rate ? u_ref.complete_heads(LINE_SETTLE_NS, LINE_HEAD_CYCLES) : 0;
    if (check_response_rate && rsp_ready && !rsp_valid && complete >= 2) begin
      u_ref.fail($sformatf("rsp_valid is 0 while two links have a complete line at their heads%s",
                           u_ref.heads_text()));
    end
  end

  // Check the core-side rules that span channels
  int pair_closed_cycles [2] = '{0, 0};
  int core_open_cycles = 0;
  logic second_beat_due = 1'b0;
  logic [11:0] first_beat_label = '0;

  always @(posedge core_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (pair_closed[pair] && core_rst_n) begin
        pair_closed_cycles[pair] <= pair_closed_cycles[pair] + 1;
        if (pair_closed_cycles[pair] > PAIR_CLOSE_CYCLES && req_ready) begin
          u_ref.fail($sformatf("req_ready is 1 while link pair %0d is reset or not yet flushed", pair));
        end
      end else begin
        pair_closed_cycles[pair] <= 0;
      end
    end

    if (!core_rst_n) begin
      core_open_cycles <= 0;
      second_beat_due <= 1'b0;
    end else begin
      core_open_cycles <= core_open_cycles + 1;
      if (core_open_cycles > SNOOP_READY_CYCLES && !snp_rsp_ready) begin
        u_ref.fail("snp_rsp_ready is 0 with the core side out of reset");
      end

      // the second beat of a line follows the first at once
      if (second_beat_due) begin
        if (!rsp_valid || {rsp_tag, rsp_status} != first_beat_label || !rsp_last) begin
          u_ref.fail($sformatf("rsp: second beat of tag %0h is not offered right after the first",
                               first_beat_label[11:2]));
        end
      end
      if (rsp_valid && rsp_ready) begin
        second_beat_due <= !rsp_last;
        first_beat_label <= {rsp_tag, rsp_status};
      end else if (!second_beat_due) begin
        second_beat_due <= 1'b0;
      end
    end
  end

  // Check that write-back data are offered without waiting for lN_txd_ready.
  // A line is due once its header has left and its second beat was taken. It
  // then passes the data register, the buffer write and a two-flop Gray pointer
  // synchronizer, about 3 core and 5 link cycles, and the bound is twice that.
  // The count restarts at every offer, so it also covers the flits after the first.
  localparam int DATA_OFFER_CYCLES = 16;

  for (genvar link = 0; link < 4; link++) begin : g_data_offer
    logic link_clk;
    int waited = 0;
    int longest = 0;
    assign link_clk = (link < 2) ? lnk01_clk : lnk23_clk;

    always @(posedge link_clk) begin
      if (pair_closed[link / 2] || txd_valid[link] || !u_ref.data_line_due(link)) begin
        waited <= 0;
      end else begin
        waited <= waited + 1;
        if (waited + 1 > longest) begin
          longest <= waited + 1;
        end
        if (waited == DATA_OFFER_CYCLES) begin
          u_ref.fail($sformatf("l%0d_txd_valid is still 0 %0d link cycles after a write-back line was due (l%0d_txd_ready %b): %s",
                               link, DATA_OFFER_CYCLES + 1, link, txd_ready[link],
                               u_ref.request_text(u_ref.write_back_data[link][0])));
        end
      end
    end
  end

  // Clock generators

  realtime last_rise [4] = '{0.0, 0.0, 0.0, 0.0};
  realtime next_rise [4] = '{0.0, 0.0, 0.0, 0.0};

  task automatic run_clock(ref logic clock, ref logic port_clock, input int number, input realtime period,
                           input realtime offset);
    realtime high;
    realtime low;
    high = real'($rtoi(period * 500.0 + 0.5)) / 1000.0;
    low = period - high;
    #(offset);
    forever begin
      // park low while the scan-mode phase drives the clocks
      if (functional_clocks_stopped) begin
        wait (!functional_clocks_stopped);
        #(offset);
      end
      clock = 1'b1;
      port_clock = 1'b1;
      last_rise[number] = $realtime;
      next_rise[number] = $realtime + period;
      #(high);
      clock = 1'b0;
      port_clock = 1'b0;
      #(low);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period < 0.1) begin
      core_period = 1.111;
    end
    random_source = new(longint'(seed) * 7 + 5);
    fork
      run_clock(core_clk, core_clk_port, 0, core_period, 0.3);
      run_clock(lnk01_clk, lnk01_clk_port, 1, link01_period, 0.05 + 0.01 * real'(random_source.below(90)));
      run_clock(lnk23_clk, lnk23_clk_port, 2, link23_period, 0.07 + 0.01 * real'(random_source.below(90)));
      run_clock(pclk, pclk_port, 3, 10.0, 1.3);
    join_none
  end

  // Watchdog and stop on too many errors

  realtime time_limit_ns = 150000.0;

  always @(posedge core_clk) begin
    if (u_ref.stop_request && !finished) begin
      $display("Stopping after %0d errors", u_ref.error_count);
      finish_run();
    end
    if ($realtime > time_limit_ns && !finished) begin
      u_ref.fail($sformatf("watchdog: run %s still going at %0.1f ns", test_name, $realtime));
      finish_run();
    end
  end

  // Run steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic progress(string text);
    $display("[%0.3f ns, cycle %0d] %s: %0d accepted, %0d released, %0d link-down, %0d snoops done, %0d errors",
             $realtime, u_ref.cycle, text, u_agent.accepted_count, u_ref.released_count,
             u_ref.link_down_count, u_ref.snoop_done_count, u_ref.error_count);
  endtask

  function automatic bit links_idle();
    return u_link0.idle() && u_link1.idle() && u_link2.idle() && u_link3.idle();
  endfunction

  `define PAU_TB_ALL_LINKS(FIELD, VALUE) \
    u_link0.FIELD = VALUE; \
    u_link1.FIELD = VALUE; \
    u_link2.FIELD = VALUE; \
    u_link3.FIELD = VALUE;

  `define PAU_TB_ONE_LINK(LINK, FIELD, VALUE) \
    case (LINK) \
      0: u_link0.FIELD = VALUE; \
      1: u_link1.FIELD = VALUE; \
      2: u_link2.FIELD = VALUE; \
      default: u_link3.FIELD = VALUE; \
    endcase

  // Let every link take and answer at full speed
  task automatic set_all_links_free();
    `PAU_TB_ALL_LINKS(tx_ready_percent, 100)
    `PAU_TB_ALL_LINKS(txd_ready_percent, 100)
    `PAU_TB_ALL_LINKS(snp_rsp_ready_percent, 100)
    `PAU_TB_ALL_LINKS(rx_gap_percent, 0)
    `PAU_TB_ALL_LINKS(hold_tx, 0)
    `PAU_TB_ALL_LINKS(hold_txd, 0)
    `PAU_TB_ALL_LINKS(hold_snp_rsp, 0)
    `PAU_TB_ALL_LINKS(hold_answers, 0)
    `PAU_TB_ALL_LINKS(snoop_percent, 0)
  endtask

  task automatic set_link_latency(int low, int high);
    `PAU_TB_ALL_LINKS(latency_low, low)
    `PAU_TB_ALL_LINKS(latency_high, high)
  endtask

  task automatic set_link_readiness(int percent);
    `PAU_TB_ALL_LINKS(tx_ready_percent, percent)
    `PAU_TB_ALL_LINKS(txd_ready_percent, percent)
    `PAU_TB_ALL_LINKS(snp_rsp_ready_percent, percent)
  endtask

  task automatic set_link_statuses(int error_percent, int reserved_percent);
    `PAU_TB_ALL_LINKS(error_percent, error_percent)
    `PAU_TB_ALL_LINKS(reserved_percent, reserved_percent)
  endtask

  task automatic set_snoops(int percent, int window);
    `PAU_TB_ALL_LINKS(snoop_percent, percent)
    `PAU_TB_ALL_LINKS(snoop_recent_window, window)
  endtask

  task automatic queue_snoop(int link, line_t line);
    case (link)
      0: u_link0.snoop_queue.push_back(line);
      1: u_link1.snoop_queue.push_back(line);
      2: u_link2.snoop_queue.push_back(line);
      default: u_link3.snoop_queue.push_back(line);
    endcase
  endtask

  task automatic set_agent_readiness(int percent);
    u_agent.rsp_ready_percent = percent;
    u_agent.cpl_ready_percent = percent;
    u_agent.snp_ready_percent = percent;
  endtask

  task automatic send_request(line_t line, logic [3:0] opcode);
    order_t order;
    order.line = line;
    order.opcode = opcode;
    u_agent.orders.push_back(order);
  endtask

  // Write CONTROL at least 50 core cycles after the previous write or register
  // reset, because only then does the new value reach the core side in 24 cycles
  task automatic write_control(logic [31:0] value);
    logic error;
    while (u_ref.cycle < control_change_cycle + CONTROL_SPACING_CYCLES) begin
      @(posedge core_clk);
    end
    u_apb.write(12'h004, value, error);
    if (error) begin
      u_ref.fail("CONTROL write returned pslverr");
    end
    control_value = value & 32'h0000_0F03;
    control_change_cycle = u_ref.cycle;
    u_ref.control_change(u_ref.cycle - 2, u_ref.cycle + u_ref.CONTROL_APPLY_CYCLES, control_value);
  endtask

  // Wait for apb_pready to rise after a register reset and close its steering window
  // The register side sends its reset values two pclk edges after apb_pready rises.
  task automatic wait_registers_ready();
    wait (apb_pready === 1'b1);
    control_change_cycle = u_ref.cycle;
    u_ref.control_change_end(u_ref.cycle + u_ref.CONTROL_APPLY_CYCLES + CONTROL_RESET_SETTLE_CYCLES);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic expected_error, string name);
    logic [31:0] data;
    logic error;
    u_apb.read(address, data, error);
    if (data !== expected || error !== expected_error) begin
      u_ref.fail($sformatf("APB read of %s (%h) gave %h, pslverr %0d; expected %h, pslverr %0d", name,
                           address, data, error, expected, expected_error));
    end
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic expected_error, string name);
    logic error;
    u_apb.write(address, data, error);
    if (error !== expected_error) begin
      u_ref.fail($sformatf("APB write of %s (%h) gave pslverr %0d, expected %0d", name, address, error,
                           expected_error));
    end
  endtask

  // Move a reset edge off every rising clock edge, because an edge at the same
  // instant as a clock leaves the order of the two to the simulator
  task automatic step_off_clock_edges();
    for (int attempt = 0; attempt < 20; attempt++) begin
      bit near;
      near = 0;
      for (int clock = 0; clock < 4; clock++) begin
        if ($realtime - last_rise[clock] < 0.015 || next_rise[clock] - $realtime < 0.015) begin
          near = 1;
        end
      end
      if (!near) begin
        return;
      end
      #(0.02);
    end
  endtask

  // Apply a reset at a phase after an edge of a clock
  task automatic pulse_core_reset(realtime length, realtime phase);
    @(posedge core_clk);
    #(phase);
    step_off_clock_edges();
    core_rst_n = 1'b0;
    u_ref.on_core_reset();
    #(length);
    step_off_clock_edges();
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_pair_reset(int pair, realtime length, realtime phase);
    if (pair == 0) begin
      @(posedge lnk01_clk);
      #(phase);
      step_off_clock_edges();
      lnk01_rst_n = 1'b0;
    end else begin
      @(posedge lnk23_clk);
      #(phase);
      step_off_clock_edges();
      lnk23_rst_n = 1'b0;
    end
    u_ref.on_pair_reset(pair);
    #(length);
    step_off_clock_edges();
    if (pair == 0) begin
      lnk01_rst_n = 1'b1;
    end else begin
      lnk23_rst_n = 1'b1;
    end
  endtask

  task automatic pulse_apb_reset(realtime length, realtime phase);
    int rise_cycle;
    @(posedge pclk);
    #(phase);
    step_off_clock_edges();
    apb_rst_n = 1'b0;
    u_ref.control_change(u_ref.cycle, u_ref.OPEN_WINDOW, CONTROL_RESET, 1);
    control_value = CONTROL_RESET;
    #(length);
    step_off_clock_edges();
    apb_rst_n = 1'b1;
    wait_registers_ready();
  endtask

  // Wait for every pair to be open and the intake to take requests again
  task automatic wait_open(int limit);
    int waited;
    waited = 0;
    while ((pair_closed[0] || pair_closed[1] || !core_rst_n) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      u_ref.fail("link pairs did not open after reset");
    end
  endtask

  // Stop new traffic and wait until everything has been answered
  task automatic drain(int limit);
    int waited;
    u_agent.source = u_agent.SOURCE_QUEUE;
    u_agent.hold_requests = 0;
    u_agent.hold_wb = 0;
    u_agent.hold_rsp = 0;
    u_agent.hold_cpl = 0;
    u_agent.hold_snp = 0;
    u_agent.hold_answers = 0;
    set_all_links_free();
    `PAU_TB_ALL_LINKS(snoop_after_answer_percent, 0)
    waited = 0;
    while (!(u_agent.idle() && links_idle() && u_ref.outstanding_requests() == 0 && u_ref.open_snoops() == 0)
           && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    if (waited >= limit) begin
      u_ref.fail($sformatf("drain: %0d requests and %0d snoops still open after %0d cycles",
                           u_ref.outstanding_requests(), u_ref.open_snoops(), limit));
    end
    wait_cycles(50);
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    u_ref.final_checks();
    progress("end");
    $display("Snoops: %0d answered on another link than their own, %0d held for a header, %0d dropped by a reset",
             u_ref.snoop_moved_count, u_ref.snoop_held_count, u_ref.snoop_dropped_count);
    $display("Pair resets met %0d write-backs with data due, %0d open snoops of the pair, %0d answered snoops of the pair's lines",
             u_ref.reset_data_due_count, u_ref.reset_snoop_open_count, u_ref.reset_snoop_waiting_count);
    $display("Links: headers %0d %0d %0d %0d, answers %0d %0d %0d %0d", u_ref.header_count[0],
             u_ref.header_count[1], u_ref.header_count[2], u_ref.header_count[3],
             u_link0.answered_count, u_link1.answered_count, u_link2.answered_count,
             u_link3.answered_count);
    $display("Write-back data: longest wait for a due line %0d %0d %0d %0d link cycles", g_data_offer[0].longest,
             g_data_offer[1].longest, g_data_offer[2].longest, g_data_offer[3].longest);
    if (u_ref.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Wait until the agent and the links have nothing left, without stopping the sources
  task automatic settle(int limit);
    int waited;
    waited = 0;
    while (!(u_agent.idle() && links_idle() && u_ref.outstanding_requests() == 0 && u_ref.open_snoops() == 0)
           && waited < limit) begin
      wait_cycles(8);
      waited += 8;
    end
    if (waited >= limit) begin
      u_ref.fail($sformatf("settle: %0d requests and %0d snoops still open after %0d cycles",
                           u_ref.outstanding_requests(), u_ref.open_snoops(), limit));
    end
  endtask

  // Wait until the agent has sent every queued request
  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while ((u_agent.orders.size() != 0 || u_agent.presenting) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      u_ref.fail($sformatf("%0d queued requests not accepted after %0d cycles", u_agent.orders.size(), limit));
    end
  endtask

  // Return the newest request for a line, or -1
  function automatic int newest_request(line_t line);
    if (u_ref.line_newest.exists(line)) begin
      return u_ref.line_newest[line];
    end
    return -1;
  endfunction

  task automatic wait_answered(int index, int limit);
    int waited;
    waited = 0;
    while ((index < 0 || !u_ref.requests[index].answered) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic wait_snoops_taken(int count, int limit);
    int waited;
    waited = 0;
    while (u_agent.snoop_count < count && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      u_ref.fail($sformatf("the agent took %0d snoops, expected %0d within %0d cycles", u_agent.snoop_count,
                           count, limit));
    end
  endtask

  task automatic wait_flush_request(int pair, int limit);
    int waited;
    waited = 0;
    while (flush_req[pair] !== 1'b1 && waited < limit) begin
      if (pair == 0) begin
        @(posedge lnk01_clk);
      end else begin
        @(posedge lnk23_clk);
      end
      waited++;
    end
    if (waited >= limit) begin
      u_ref.fail($sformatf("lnk%s_flush_req did not rise after the reset", (pair == 0) ? "01" : "23"));
    end
  endtask

  task automatic assert_resets_now(bit core, bit pair0, bit pair1, bit registers, realtime length);
    step_off_clock_edges();
    if (core) begin
      core_rst_n = 1'b0;
      u_ref.on_core_reset();
    end
    if (pair0) begin
      lnk01_rst_n = 1'b0;
      u_ref.on_pair_reset(0);
    end
    if (pair1) begin
      lnk23_rst_n = 1'b0;
      u_ref.on_pair_reset(1);
    end
    if (registers) begin
      apb_rst_n = 1'b0;
      u_ref.control_change(u_ref.cycle, u_ref.OPEN_WINDOW, CONTROL_RESET, 1);
      control_value = CONTROL_RESET;
    end
    #(length);
    step_off_clock_edges();
    core_rst_n = 1'b1;
    lnk01_rst_n = 1'b1;
    lnk23_rst_n = 1'b1;
    if (registers) begin
      #(APB_RESET_MIN_NS - length);
      step_off_clock_edges();
      apb_rst_n = 1'b1;
      wait_registers_ready();
    end
  endtask

  // Release every reset after the first, from whatever state the flops start in
  task automatic start_up(realtime core_length, realtime link_length, realtime register_length);
    $display("Run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
    fork
      begin
        #(core_length);
        core_rst_n = 1'b1;
      end
      begin
        #(link_length);
        lnk01_rst_n = 1'b1;
      end
      begin
        #(link_length + 0.37);
        lnk23_rst_n = 1'b1;
      end
      begin
        #(register_length);
        apb_rst_n = 1'b1;
        wait_registers_ready();
      end
    join
    wait_open(3000);
    wait_cycles(20);
    progress("reset done");
  endtask

  task automatic check_registers();
    expect_read(12'h000, ID_VALUE, 1'b0, "ID");
    expect_read(12'h004, CONTROL_RESET, 1'b0, "CONTROL");
    expect_read(12'h008, 32'h0000_000F, 1'b0, "STATUS");
    expect_write(12'h000, 32'h1234_5678, 1'b0, "ID");
    expect_read(12'h000, ID_VALUE, 1'b0, "ID after write");
    expect_write(12'h008, 32'hFFFF_FFFF, 1'b0, "STATUS");
    expect_read(12'h00C, 32'h0, 1'b1, "unmapped 0x00C");
    expect_read(12'hFFC, 32'h0, 1'b1, "unmapped 0xFFC");
    expect_read(12'h002, 32'h0, 1'b1, "unaligned 0x002");
    expect_write(12'h010, 32'h1, 1'b1, "unmapped 0x010");
    write_control(32'hFFFF_FFFF);
    expect_read(12'h004, 32'h0000_0F03, 1'b0, "CONTROL after writing ones");
    write_control(CONTROL_RESET);
    expect_read(12'h004, CONTROL_RESET, 1'b0, "CONTROL restored");
    progress("registers checked");
  endtask

  // Sustained workload, two phases
  task automatic test_workload();
    int oldest_first;
    int start_set_full;
    int start_accepted;
    int start_beats;
    real rate;
    set_link_latency(8, 40);
    set_link_statuses(1, 0);
    u_agent.read_percent = 40;
    u_agent.write_back_percent = 30;
    u_agent.source = u_agent.SOURCE_STREAMS;
    wait_cycles(600);
    progress("phase A window opens");
    start_accepted = u_agent.accepted_count;
    start_set_full = u_ref.set_full_count;
    wait_cycles(4096);
    rate = real'(u_agent.accepted_count - start_accepted) / 4096.0;
    progress("phase A window closes");
    $display("Phase A: %0d requests found their set holding two other lines", u_ref.set_full_count - start_set_full);
    $display("FIGURE request_rate %0.4f", rate);

    u_agent.read_percent = 90;
    u_agent.write_back_percent = 5;
    set_link_latency(4, 24);
    oldest_first = 100;
    void'($value$plusargs("oldest_first=%d", oldest_first));
    `PAU_TB_ALL_LINKS(oldest_first_percent, oldest_first)
    wait_cycles(1000);
    progress("phase B window opens");
    start_beats = u_agent.response_beat_count;
    check_response_rate = 1;
    wait_cycles(4096);
    check_response_rate = 0;
    rate = real'(u_agent.response_beat_count - start_beats) / 2.0 / 4096.0;
    progress("phase B window closes");
    $display("FIGURE response_line_rate %0.4f", rate);
    drain(20000);
  endtask

  task automatic test_random_lines();
    int start_accepted;
    real rate;
    set_link_latency(8, 40);
    u_agent.source = u_agent.SOURCE_RANDOM;
    u_agent.random_lines = 1 << 20;
    wait_cycles(600);
    start_accepted = u_agent.accepted_count;
    wait_cycles(4096);
    rate = real'(u_agent.accepted_count - start_accepted) / 4096.0;
    progress("uniform window closes");
    $display("FIGURE random_request_rate %0.4f", rate);

    // then a small region with collisions, barriers and errors
    u_agent.random_lines = 384;
    u_agent.barrier_percent = 3;
    set_link_statuses(5, 2);
    set_link_latency(4, 90);
    set_link_readiness(80);
    set_agent_readiness(80);
    `PAU_TB_ALL_LINKS(rx_gap_percent, 20)
    wait_cycles(3000);
    progress("collision phase done");
    drain(20000);
  endtask

  task automatic test_conflicts();
    line_t line;
    logic [3:0] kinds [3];
    kinds[0] = 4'h1;
    kinds[1] = 4'h5;
    kinds[2] = 4'h9;
    set_link_latency(20, 60);

    // one line, back to back, every pair of classes
    line = 46'h0012_3450;
    foreach (kinds[first]) begin
      foreach (kinds[second]) begin
        send_request(line, kinds[first]);
        send_request(line, kinds[second]);
        line = line + 46'h101;
      end
    end
    for (int count = 0; count < 5; count++) begin
      send_request(line, kinds[count % 3]);
    end
    wait_sent(4000);
    settle(6000);
    progress("same-line pairs done");

    // two, three and four lines of one set, back to back
    line = 46'h0034_5670;
    for (int trial = 0; trial < 6; trial++) begin
      send_request(line, kinds[trial % 3]);
      send_request(same_set_line(line, 1), kinds[(trial + 1) % 3]);
      send_request(line + 46'h1000, 4'h2);
      send_request(same_set_line(line + 46'h1000, 3), 4'h6);
      send_request(same_set_line(line + 46'h1000, 5), 4'hA);
      send_request(line + 46'h2000, 4'h0);
      send_request(same_set_line(line + 46'h2000, 2), 4'h4);
      send_request(same_set_line(line + 46'h2000, 6), 4'h8);
      send_request(same_set_line(line + 46'h2000, 7), 4'h3);
      line = line + 46'h11;
    end
    wait_sent(6000);
    settle(8000);
    progress("same-set groups done");

    // many requests on one link, so that its slots wrap while the link answers slowly
    write_control(32'h0000_0F03);
    wait_cycles(40);
    set_link_latency(60, 160);
    line = 46'h0056_0001;
    for (int count = 0; count < 100; count++) begin
      send_request(line + line_t'(count * 4), kinds[count % 3]);
    end
    wait_sent(8000);
    settle(10000);
    write_control(CONTROL_RESET);
    wait_cycles(40);
    progress("slot wrap done");

    // barriers alone, back to back, and behind a held link
    set_link_latency(10, 50);
    send_request('0, 4'hF);
    send_request('0, 4'hF);
    wait_sent(200);
    settle(1000);
    `PAU_TB_ONE_LINK(2, hold_answers, 1)
    line = 46'h0078_0000;
    for (int count = 0; count < 8; count++) begin
      send_request(line + line_t'(count), kinds[count % 3]);
    end
    send_request('0, 4'hF);
    for (int count = 8; count < 16; count++) begin
      send_request(line + line_t'(count), kinds[count % 3]);
    end
    send_request(line, 4'h1);
    send_request('0, 4'hF);
    send_request(line, 4'h9);
    wait_cycles(300);
    `PAU_TB_ONE_LINK(2, hold_answers, 0)
    wait_sent(2000);
    settle(4000);
    progress("directed barriers done");

    // both ways of every set taken, sixteen sets at a time with the answers held
    set_link_latency(4, 20);
    for (int batch = 0; batch < 8; batch++) begin
      int first;
      int third;
      line_t base;
      base = 46'h00A0_0000 + (line_t'(batch) << 16);
      `PAU_TB_ALL_LINKS(hold_answers, 1)
      first = u_ref.request_count;
      for (int set = batch * 16; set < batch * 16 + 16; set++) begin
        send_request(line_in_set(base, set), kinds[set % 3]);
        send_request(same_set_line(line_in_set(base, set), 1), kinds[(set + 1) % 3]);
      end
      wait_sent(1000);
      wait_cycles(100);
      for (int index = first; index < u_ref.request_count; index++) begin
        if (!u_ref.requests[index].headed) begin
          u_ref.fail($sformatf("%s was not admitted, with one other line in its set %0d",
                               u_ref.request_text(index), line_set(u_ref.requests[index].line)));
        end
      end

      // a third line of a full set waits for a release
      send_request(same_set_line(line_in_set(base, batch * 17), 2), 4'h1);
      wait_sent(200);
      third = u_ref.request_count - 1;
      wait_cycles(100);
      if (u_ref.requests[third].headed) begin
        u_ref.fail($sformatf("%s was admitted as a third line of its set", u_ref.request_text(third)));
      end
      `PAU_TB_ALL_LINKS(hold_answers, 0)
      settle(4000);
    end
    progress("full sets done");

    u_agent.source = u_agent.SOURCE_RANDOM;
    u_agent.random_lines = 256;
    u_agent.barrier_percent = 8;
    wait_cycles(1500);
    progress("random barriers done");
    drain(20000);
  endtask

  task automatic test_snoops();
    line_t line;
    line_t other;

    // snoops of recent lines from every link, during traffic
    set_link_latency(8, 60);
    u_agent.answer_low = 1;
    u_agent.answer_high = 24;
    u_agent.source = u_agent.SOURCE_RANDOM;
    u_agent.random_lines = 1024;
    set_snoops(6, 24);
    `PAU_TB_ALL_LINKS(snoop_after_answer_percent, 30)
    wait_cycles(1200);

    // links that hold a request while their own snoop of its line is open
    `PAU_TB_ALL_LINKS(hold_for_own_snoop, 1)
    wait_cycles(1300);
    set_snoops(0, 24);
    `PAU_TB_ALL_LINKS(snoop_after_answer_percent, 0)
    u_agent.source = u_agent.SOURCE_QUEUE;
    settle(10000);
    `PAU_TB_ALL_LINKS(hold_for_own_snoop, 0)
    progress("random snoops done");

    // snoops against write-backs that wait behind a barrier
    u_agent.answer_low = 1;
    u_agent.answer_high = 3;
    for (int trial = 0; trial < 4; trial++) begin
      line = line_on_link(46'h0100_0000 + line_t'(trial * 64), trial, control_value);
      other = 46'h0200_0000 + line_t'(trial * 64 + 7);
      `PAU_TB_ONE_LINK(trial, hold_answers, 1)
      send_request(line, 4'h0);
      wait_cycles(30);
      send_request('0, 4'hF);
      send_request(other, 4'h9);
      wait_cycles(10);
      queue_snoop((trial + 1) % 4, other);
      queue_snoop(steer(other, control_value), other + 46'h400);
      wait_cycles(120);
      `PAU_TB_ONE_LINK(trial, hold_answers, 0)
      wait_sent(1000);
      settle(3000);
    end
    progress("snoops against unadmitted write-backs done");

    // snoops bound to requests whose headers cannot leave
    `PAU_TB_ONE_LINK(2, hold_tx, 1)
    for (int count = 0; count < 6; count++) begin
      send_request(line_on_link(46'h0300_0000 + line_t'(count * 16), 2, control_value), kinds_read_or_wb(count));
      send_request(line_on_link(46'h0300_0800 + line_t'(count * 16), 3, control_value), 4'h5);
    end
    wait_cycles(60);
    for (int count = 0; count < 6; count++) begin
      queue_snoop(count % 2, line_on_link(46'h0300_0000 + line_t'(count * 16), 2, control_value));
      queue_snoop(2, line_on_link(46'h0300_0800 + line_t'(count * 16), 3, control_value));
    end
    wait_cycles(300);
    `PAU_TB_ONE_LINK(2, hold_tx, 0)
    wait_sent(2000);
    settle(4000);
    progress("snoops with l2_tx_ready low done");

    // a full reorder buffer on link 2, after its slots have wrapped
    write_control(32'h0000_0F03);
    wait_cycles(40);
    for (int count = 0; count < 40; count++) begin
      send_request(46'h0400_0002 + line_t'(count * 4), 4'h4);
    end
    wait_sent(2000);
    settle(4000);
    `PAU_TB_ONE_LINK(2, hold_tx, 1)
    for (int count = 0; count < 40; count++) begin
      send_request(46'h0500_0002 + line_t'(count * 4), kinds_read_or_wb(count));
    end
    wait_cycles(200);
    queue_snoop(0, 46'h0500_0002);
    queue_snoop(3, 46'h0500_0006);
    wait_cycles(200);
    `PAU_TB_ONE_LINK(2, hold_tx, 0)
    wait_sent(2000);
    settle(4000);
    write_control(CONTROL_RESET);
    wait_cycles(40);
    progress("snoops against a full reorder buffer done");

    // snoops that find their line's response already in the unit
    for (int trial = 0; trial < 4; trial++) begin
      line = line_on_link(46'h0600_0000 + line_t'(trial * 32), trial, control_value);
      other = line_on_link(46'h0600_1000 + line_t'(trial * 32), (trial + 1) % 4, control_value);
      u_agent.hold_rsp = 1;
      send_request(line, 4'h2);
      send_request(other, 4'h3);
      wait_sent(200);
      wait_answered(newest_request(line), 400);
      queue_snoop(trial, line);
      wait_answered(newest_request(other), 400);
      queue_snoop((trial + 3) % 4, other);
      wait_cycles(100);
      u_agent.hold_rsp = 0;
      settle(3000);
    end
    progress("snoops after responses done");

    // a request that binds a snoop whose answer waits, with 29 other contexts taken
    for (int trial = 0; trial < 4; trial++) begin
      int taken;
      u_agent.hold_answers = 1;
      taken = u_agent.snoop_count;
      for (int count = 0; count < 29; count++) begin
        queue_snoop(count % 4, 46'h0A00_0000 + line_t'(trial * 1024 + count * 8));
      end
      wait_snoops_taken(taken + 29, 2000);
      line = line_on_link(46'h0A10_0000 + line_t'(trial * 64), 2, control_value);
      queue_snoop(trial % 2, line);
      wait_snoops_taken(taken + 30, 500);

      // one more header on the link before each binding request moves its slot on by two
      send_request(line_on_link(46'h0A20_0000 + line_t'(trial * 64), 2, control_value), 4'h5);
      send_request(line, 4'h1);
      wait_sent(500);
      wait_cycles(150);
      u_agent.hold_answers = 0;
      settle(4000);
      wait_cycles(20);
    end
    progress("late bindings with every context taken done");
    drain(20000);
  endtask

  function automatic logic [3:0] kinds_read_or_wb(int count);
    return (count % 2 == 0) ? 4'h1 : 4'hA;
  endfunction

  task automatic test_steering();
    line_t line;
    logic [31:0] value;
    check_registers();
    set_link_latency(8, 60);
    set_snoops(1, 32);
    u_agent.source = u_agent.SOURCE_RANDOM;
    u_agent.random_lines = 2048;
    for (int step = 0; step < 10; step++) begin
      value = {20'h0, 4'(random_source.range(1, 15)), 6'h0, 2'(random_source.below(4))};
      write_control(value);
      wait_cycles(250);
    end
    progress("hash and enable changes done");

    // every link disabled
    write_control(32'h0000_0001);
    wait_cycles(40);
    for (int count = 0; count < 200; count++) begin
      if (req_ready) begin
        u_ref.fail("req_ready is 1 with every link disabled");
      end
      wait_cycles(1);
    end
    expect_read(12'h008, 32'h0000_000E, 1'b0, "STATUS with every link disabled");
    write_control(CONTROL_RESET);
    wait_cycles(200);
    u_agent.source = u_agent.SOURCE_QUEUE;
    set_snoops(0, 32);
    settle(10000);
    progress("all links disabled done");

    // one line on two links, across a hash change
    for (int trial = 0; trial < 4; trial++) begin
      line = 46'h0700_0000 + line_t'(trial * 8 + 1);
      `PAU_TB_ALL_LINKS(hold_answers, 1)
      send_request(line, 4'h1);
      wait_cycles(40);
      write_control(32'h0000_0F03);
      send_request(line, 4'h9);
      send_request(line + 46'h10, 4'h5);
      wait_cycles(100);
      `PAU_TB_ALL_LINKS(hold_answers, 0)
      wait_sent(1000);
      settle(3000);
      write_control(CONTROL_RESET);
      wait_cycles(40);
    end
    progress("same line across a hash change done");
    drain(20000);
  endtask

  task automatic test_backpressure();
    set_link_latency(4, 80);
    set_link_statuses(3, 1);
    set_link_readiness(60);
    set_agent_readiness(60);
    `PAU_TB_ALL_LINKS(rx_gap_percent, 30)
    u_agent.wb_gap_percent = 30;
    u_agent.request_gap_percent = 20;
    u_agent.barrier_percent = 2;
    u_agent.answer_low = 1;
    u_agent.answer_high = 30;
    u_agent.source = u_agent.SOURCE_RANDOM;
    u_agent.random_lines = 1024;
    set_snoops(3, 32);
    for (int channel = 0; channel < 10; channel++) begin
      case (channel)
        0: u_agent.hold_rsp = 1;
        1: u_agent.hold_cpl = 1;
        2: u_agent.hold_snp = 1;
        3: begin `PAU_TB_ALL_LINKS(hold_tx, 1) end
        4: begin `PAU_TB_ALL_LINKS(hold_txd, 1) end
        5: begin `PAU_TB_ALL_LINKS(hold_snp_rsp, 1) end
        6: u_agent.hold_wb = 1;
        7: begin `PAU_TB_ALL_LINKS(hold_answers, 1) end
        8: u_agent.hold_answers = 1;
        default: begin `PAU_TB_ALL_LINKS(hold_snoops, 1) end
      endcase
      wait_cycles(400);
      u_agent.hold_rsp = 0;
      u_agent.hold_cpl = 0;
      u_agent.hold_snp = 0;
      u_agent.hold_wb = 0;
      u_agent.hold_answers = 0;
      `PAU_TB_ALL_LINKS(hold_tx, 0)
      `PAU_TB_ALL_LINKS(hold_txd, 0)
      `PAU_TB_ALL_LINKS(hold_snp_rsp, 0)
      `PAU_TB_ALL_LINKS(hold_answers, 0)
      `PAU_TB_ALL_LINKS(hold_snoops, 0)
      wait_cycles(200);
      progress($sformatf("hold %0d released", channel));
    end
    drain(20000);
  endtask

  // Traffic for the reset runs, with offers standing on every channel
  task automatic reset_traffic();
    set_link_latency(10, 80);
    set_link_statuses(2, 0);
    u_agent.answer_low = 4;
    u_agent.answer_high = 40;
    u_agent.wb_gap_percent = 50;
    u_agent.source = u_agent.SOURCE_RANDOM;
    u_agent.random_lines = 1024;
    set_snoops(4, 24);
  endtask

  // Drive the models' clocks together with scan_clk, at its 100 MHz
  localparam realtime SCAN_PERIOD_NS = 10.0;
  bit scan_clock_running = 0;

  task automatic run_scan_clock();
    while (scan_clock_running) begin
      scan_clk = 1'b1;
      core_clk = 1'b1;
      lnk01_clk = 1'b1;
      lnk23_clk = 1'b1;
      pclk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      core_clk = 1'b0;
      lnk01_clk = 1'b0;
      lnk23_clk = 1'b0;
      pclk = 1'b0;
      #(SCAN_PERIOD_NS / 2.0);
    end
  endtask

  // Run traffic in scan mode, where every domain runs on scan_clk and the
  // functional clock ports are held high, then return to functional mode
  task automatic scan_mode_traffic();
    // stop the functional clocks low and enter scan mode
    functional_clocks_stopped = 1;
    #(2.0 * SCAN_PERIOD_NS);
    scan_mode = 1'b1;
    #(1.0);
    core_clk_port = 1'b1;
    lnk01_clk_port = 1'b1;
    lnk23_clk_port = 1'b1;
    pclk_port = 1'b1;
    #(1.0);
    scan_clock_running = 1;
    fork
      run_scan_clock();
    join_none
    wait_cycles(10);
    progress("scan mode entered");

    // registers, requests of every class on every link, and a snoop
    expect_read(12'h000, ID_VALUE, 1'b0, "ID in scan mode");
    expect_read(12'h008, 32'h0000_000F, 1'b0, "STATUS in scan mode");
    for (int link = 0; link < 4; link++) begin
      send_request(line_on_link(46'h0C00_0000 + line_t'(link * 64), link, control_value), 4'h2);
      send_request(line_on_link(46'h0C00_1000 + line_t'(link * 64), link, control_value), 4'hA);
      send_request(line_on_link(46'h0C00_2000 + line_t'(link * 64), link, control_value), 4'h7);
    end
    queue_snoop(3, 46'h0C00_3000);
    wait_sent(500);
    settle(2000);
    progress("scan mode traffic done");

    // leave scan mode with every clock low, then reset everything
    scan_clock_running = 0;
    #(SCAN_PERIOD_NS);
    core_clk_port = 1'b0;
    lnk01_clk_port = 1'b0;
    lnk23_clk_port = 1'b0;
    pclk_port = 1'b0;
    #(1.0);
    scan_mode = 1'b0;
    #(1.0);
    functional_clocks_stopped = 0;
    wait_cycles(4);
    assert_resets_now(1, 1, 1, 1, CORE_RESET_MIN_NS);
    wait_open(4000);
    for (int count = 0; count < 12; count++) begin
      send_request(46'h0C10_0000 + line_t'(count * 7), 4'(count % 12));
    end
    wait_sent(1000);
    settle(3000);
    progress("functional mode after scan mode done");
  endtask

  task automatic test_reset_core();
    reset_traffic();
    for (int trial = 0; trial < 6; trial++) begin
      wait_cycles(250 + random_source.below(100));
      progress($sformatf("core reset %0d", trial));
      pulse_core_reset((trial == 0) ? CORE_RESET_MIN_NS : 20.0 + real'(random_source.below(20)),
                       core_period * real'(trial) / 6.0);
      wait_open(4000);
    end

    // CONTROL written, then a core reset alone
    u_agent.source = u_agent.SOURCE_QUEUE;
    set_snoops(0, 24);
    settle(10000);
    write_control(32'h0000_0602);
    wait_cycles(100);
    pulse_core_reset(CORE_RESET_MIN_NS, 0.4);
    wait_open(4000);
    for (int count = 0; count < 24; count++) begin
      send_request(46'h0800_0000 + line_t'(count * 5), 4'h1);
    end
    wait_sent(2000);
    settle(3000);

    // CONTROL written during a core reset
    fork
      pulse_core_reset(60.0, 0.2);
      begin
        wait_cycles(3);
        write_control(32'h0000_0903);
      end
    join
    wait_open(4000);
    for (int count = 0; count < 24; count++) begin
      send_request(46'h0810_0000 + line_t'(count * 3), 4'h6);
    end
    wait_sent(2000);
    settle(3000);
    write_control(CONTROL_RESET);
    wait_cycles(40);
    progress("core reset after CONTROL done");
    drain(20000);
    scan_mode_traffic();
    drain(20000);
  endtask

  task automatic test_reset_link();
    int pair;
    reset_traffic();
    for (int trial = 0; trial < 8; trial++) begin
      pair = trial % 2;
      wait_cycles(250 + random_source.below(100));

      // queue snoop responses on the pair and hold back write-back data before its reset
      `PAU_TB_ONE_LINK(pair * 2, hold_snp_rsp, 1)
      `PAU_TB_ONE_LINK(pair * 2 + 1, hold_snp_rsp, 1)
      u_agent.hold_wb = 1;
      wait_cycles(80);
      progress($sformatf("reset of link pair %0d, trial %0d", pair, trial));
      pulse_pair_reset(pair, (trial < 2) ? LINK_RESET_MIN_NS : 20.0 + real'(random_source.below(30)),
                       real'(trial) * 0.13);
      `PAU_TB_ONE_LINK(pair * 2, hold_snp_rsp, 0)
      `PAU_TB_ONE_LINK(pair * 2 + 1, hold_snp_rsp, 0)
      u_agent.hold_wb = 0;
      wait_open(4000);
    end
    drain(20000);

    // answers held across a reset of their snoops' pair, with every context taken
    for (int trial = 0; trial < 2; trial++) begin
      int taken;
      u_agent.hold_answers = 1;
      taken = u_agent.snoop_count;
      for (int count = 0; count < 32; count++) begin
        queue_snoop(trial * 2 + count % 2, 46'h0B00_0000 + line_t'(trial * 1024 + count * 8));
      end
      wait_snoops_taken(taken + 32, 2000);
      progress($sformatf("reset of link pair %0d with 32 snoops unanswered", trial));
      pulse_pair_reset(trial, LINK_RESET_MIN_NS, 0.3);
      wait_open(4000);
      wait_cycles(30);
      u_agent.hold_answers = 0;
      settle(4000);
    end
    drain(20000);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic error;
    write_control(32'h0000_0B01);
    reset_traffic();
    for (int trial = 0; trial < 4; trial++) begin
      wait_cycles(300);
      progress($sformatf("register reset %0d", trial));
      if (trial % 2 == 0) begin
        // an access in the first cycle after the reset ends
        pulse_apb_reset_then_read((trial == 0) ? APB_RESET_MIN_NS : 70.0, real'(trial) * 2.7);
      end else begin
        // an access standing through the reset
        fork
          pulse_apb_reset(APB_RESET_MIN_NS + 20.0, 3.3);
          begin
            #(15.0);
            u_apb.read(12'h004, data, error);
            if (data !== CONTROL_RESET || error) begin
              u_ref.fail($sformatf("CONTROL read across a register reset gave %h, pslverr %0d", data, error));
            end
          end
        join
      end
      wait_cycles(100);
      write_control(32'h0000_0700 | 32'(trial % 4));
    end
    drain(20000);
  endtask

  task automatic pulse_apb_reset_then_read(realtime length, realtime phase);
    @(posedge pclk);
    #(phase);
    step_off_clock_edges();
    apb_rst_n = 1'b0;
    u_ref.control_change(u_ref.cycle, u_ref.OPEN_WINDOW, CONTROL_RESET, 1);
    control_value = CONTROL_RESET;
    #(length);
    @(posedge pclk);
    #(0.5);
    step_off_clock_edges();
    apb_rst_n = 1'b1;
    fork
      expect_read(12'h004, CONTROL_RESET, 1'b0, "CONTROL right after register reset");
      wait_registers_ready();
    join
    expect_read(12'h000, ID_VALUE, 1'b0, "ID after register reset");
  endtask

  task automatic test_reset_minimum();
    line_t line;
    int index;
    reset_traffic();

    // each reset alone and all together, at the minimum length
    for (int trial = 0; trial < 6; trial++) begin
      wait_cycles(200 + random_source.below(100));
      progress($sformatf("minimum resets, step %0d", trial));
      case (trial)
        0: assert_resets_now(1, 0, 0, 0, CORE_RESET_MIN_NS);
        1: assert_resets_now(0, 1, 0, 0, LINK_RESET_MIN_NS);
        2: assert_resets_now(0, 0, 1, 0, LINK_RESET_MIN_NS);
        3: assert_resets_now(0, 0, 0, 1, CORE_RESET_MIN_NS);
        4: assert_resets_now(1, 1, 1, 1, CORE_RESET_MIN_NS);
        default: assert_resets_now(0, 1, 1, 0, LINK_RESET_MIN_NS);
      endcase
      wait_open(4000);
    end
    u_agent.source = u_agent.SOURCE_QUEUE;
    set_snoops(0, 24);
    settle(10000);

    // a pair reset in each cycle of a header crossing to the link
    for (int step = 0; step < 10; step++) begin
      line = line_on_link(46'h0900_0000 + line_t'(step * 16), 1, control_value);
      send_request(line, (step % 2 == 0) ? 4'h1 : 4'h9);
      wait_sent(200);
      // Skip a zero delay, because the simulator resumes the process after one
      // without settling the reset's fan-out until the next clock edge
      if (step > 0) begin
        #(real'(step) * 0.61);
      end
      assert_resets_now(0, 1, 0, 0, LINK_RESET_MIN_NS);
      wait_open(4000);
      settle(3000);
    end
    progress("resets across header crossings done");

    // a pair or core reset in each cycle of a response crossing to the core
    for (int step = 0; step < 10; step++) begin
      line = line_on_link(46'h0910_0000 + line_t'(step * 16), 2, control_value);
      send_request(line, (step % 2 == 0) ? 4'h2 : 4'h6);
      wait_sent(200);
      index = newest_request(line);
      wait_answered(index, 400);
      if (step > 0) begin
        #(real'(step) * 0.53);
      end
      assert_resets_now(step % 3 == 0, step % 3 != 0, 0, 0, CORE_RESET_MIN_NS);
      wait_open(4000);
      settle(3000);
    end
    progress("resets across response crossings done");

    // a core or register reset in each cycle of a CONTROL crossing
    for (int step = 0; step < 8; step++) begin
      write_control((step % 2 == 0) ? 32'h0000_0C02 : 32'h0000_0301);
      if (step > 0) begin
        #(real'(step) * 1.3);
      end
      assert_resets_now(step % 2 == 0, 0, 0, step % 2 == 1, CORE_RESET_MIN_NS);
      wait_open(4000);
      for (int count = 0; count < 8; count++) begin
        send_request(46'h0920_0000 + line_t'(step * 64 + count * 3), 4'h5);
      end
      wait_sent(1000);
      settle(3000);
    end
    write_control(CONTROL_RESET);
    wait_cycles(40);
    progress("resets across CONTROL crossings done");

    // a pair reset in each cycle of a snoop crossing and of write-back data
    for (int step = 0; step < 8; step++) begin
      line = line_on_link(46'h0930_0000 + line_t'(step * 16), 0, control_value);
      send_request(line, 4'hB);
      queue_snoop(3, line + 46'h2);
      wait_sent(200);
      wait_cycles(2);
      if (step > 0) begin
        #(real'(step) * 0.57);
      end
      assert_resets_now(0, step % 2 == 0, step % 2 == 1, 0, LINK_RESET_MIN_NS);
      wait_open(4000);
      settle(3000);
    end
    progress("resets across snoop and data crossings done");

    // a pair or core reset while the pair asks for its flush
    for (int step = 0; step < 6; step++) begin
      int pair;
      pair = step % 2;
      assert_resets_now(0, pair == 0, pair == 1, 0, LINK_RESET_MIN_NS);
      wait_flush_request(pair, 200);
      repeat (step / 2) begin
        if (pair == 0) begin
          @(posedge lnk01_clk);
        end else begin
          @(posedge lnk23_clk);
        end
      end
      #(0.3);
      assert_resets_now(step >= 4, step < 4 && pair == 0, step < 4 && pair == 1, 0, LINK_RESET_MIN_NS);
      wait_open(4000);
      send_request(line_on_link(46'h0940_0000 + line_t'(step * 16), pair * 2 + 1, control_value), 4'h1);
      wait_sent(200);
      settle(3000);
    end
    progress("resets during the flush handshake done");
    drain(20000);
  endtask

  task automatic test_mixed();
    set_link_latency(4, 100);
    set_link_statuses(3, 1);
    set_link_readiness(85);
    set_agent_readiness(85);
    `PAU_TB_ALL_LINKS(rx_gap_percent, 10)
    u_agent.wb_gap_percent = 20;
    u_agent.barrier_percent = 2;
    u_agent.answer_low = 1;
    u_agent.answer_high = 40;
    u_agent.source = u_agent.SOURCE_RANDOM;
    u_agent.random_lines = 2048;
    set_snoops(4, 48);
    `PAU_TB_ALL_LINKS(snoop_after_answer_percent, 10)
    for (int step = 0; step < 8; step++) begin
      wait_cycles(800);
      write_control({20'h0, 4'(random_source.range(1, 15)), 6'h0, 2'(random_source.below(4))});
      progress($sformatf("mixed step %0d", step));
    end
    drain(20000);
  endtask

  // Write-back data behind lN_txd_ready held at 0
  task automatic test_txd_held();
    logic [3:0] held_links [6];
    logic [3:0] held;
    line_t line;
    int count;
    held_links[0] = 4'b0001;
    held_links[1] = 4'b0100;
    held_links[2] = 4'b1001;
    held_links[3] = 4'b0110;
    held_links[4] = 4'b1111;
    held_links[5] = 4'b1010;
    set_link_latency(8, 40);
    for (int trial = 0; trial < 6; trial++) begin
      held = held_links[trial];

      // hold the data, and in some trials the headers or the agent's beats too
      for (int link = 0; link < 4; link++) begin
        `PAU_TB_ONE_LINK(link, hold_txd, held[link])
        `PAU_TB_ONE_LINK(link, hold_tx, held[link] && trial % 3 == 1)
      end
      u_agent.hold_wb = (trial % 3 == 2);

      // write-backs for the held links and other classes for the rest, with
      // more lines than the write-back buffer holds in the first trial
      count = (trial == 0) ? 20 : 3 + random_source.below(6);
      for (int request = 0; request < count; request++) begin
        for (int link = 0; link < 4; link++) begin
          line = line_on_link(46'h0E00_0000 + line_t'(trial * 8192 + request * 64 + link * 16), link, control_value);
          send_request(line, held[link] ? 4'(8 + random_source.below(7)) : ((request % 2 == 0) ? 4'h1 : 4'h6));
        end
      end
      wait_cycles(100);
      `PAU_TB_ALL_LINKS(hold_tx, 0)
      u_agent.hold_wb = 0;
      wait_sent(2000);
      wait_cycles(300);

      // check that every held link offers its first flit with ready still low
      for (int link = 0; link < 4; link++) begin
        if (held[link]) begin
          if (!u_ref.data_line_due(link)) begin
            u_ref.fail($sformatf("txd_held trial %0d: link %0d has no write-back line due", trial, link));
          end else if (txd_valid[link] !== 1'b1 || txd_ready[link] !== 1'b0) begin
            u_ref.fail($sformatf("l%0d_txd_valid is %b with l%0d_txd_ready %b and %s due", link, txd_valid[link],
                                 link, txd_ready[link], u_ref.request_text(u_ref.write_back_data[link][0])));
          end
        end
      end
      progress($sformatf("l*_txd_ready held low on links %b", held));

      `PAU_TB_ALL_LINKS(hold_txd, 0)
      settle(6000);
      wait_data_sent(2000);
    end

    // a ready that is seldom 1, so that each flit waits after the one before
    `PAU_TB_ALL_LINKS(txd_ready_percent, 5)
    for (int request = 0; request < 12; request++) begin
      for (int link = 0; link < 4; link++) begin
        send_request(line_on_link(46'h0E10_0000 + line_t'(request * 64 + link * 16), link, control_value),
                     4'(8 + (request + link) % 7));
      end
    end
    wait_sent(2000);
    settle(20000);
    wait_data_sent(8000);
    progress("seldom ready done");
    drain(20000);
  endtask

  // Wait until every write-back line whose header has left has sent its data
  task automatic wait_data_sent(int limit);
    int waited;
    waited = 0;
    while (u_ref.write_back_data[0].size() + u_ref.write_back_data[1].size() + u_ref.write_back_data[2].size()
           + u_ref.write_back_data[3].size() != 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      u_ref.fail($sformatf("write-back data still due on the links after %0d cycles", limit));
    end
  endtask

  // A line of a set that the current CONTROL value steers to a link
  function automatic line_t set_line_on_link(line_t base, int set, int link);
    line_t line;
    for (int step = 0; step < 256; step++) begin
      line = line_in_set(base + (line_t'(step) << 7), set);
      if (steer(line, control_value) == link) begin
        return line;
      end
    end
    u_ref.fail($sformatf("no line of set %0d near %h goes to link %0d", set, base, link));
    return line_in_set(base, set);
  endfunction

  task automatic wait_headed(int index, int limit);
    int waited;
    waited = 0;
    while ((index < 0 || !u_ref.requests[index].headed) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      u_ref.fail($sformatf("request %0d did not leave within %0d cycles", index, limit));
    end
  endtask

  task automatic wait_released(int index, int limit);
    int waited;
    waited = 0;
    while ((index < 0 || !u_ref.requests[index].released) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      u_ref.fail($sformatf("request %0d was not released within %0d cycles", index, limit));
    end
  endtask

  // Two lines of one set back to back, then the first line again while its
  // response is held. State 0 starts with the set empty, state 1 with way 0
  // taken by an older line and state 2 with way 1 taken and way 0 free.
  // With hash_sel 0 the lines of one set go to only two links, a link and its
  // number XOR 3, because flipping any address bit together with the bit of
  // 12:6 that restores the set changes the link by 0 or by 3.
  task automatic test_set_ways();
    int sets [8];
    logic [3:0] kinds [3];
    int set;
    int state;
    int gap;
    int link_first;
    int link_other;
    int link_second;
    line_t base;
    line_t first;
    line_t second;
    line_t older;
    line_t holder;
    int first_index;
    int second_index;
    int again_index;
    sets = '{0, 1, 37, 63, 64, 90, 126, 127};
    kinds[0] = 4'h1;
    kinds[1] = 4'h5;
    kinds[2] = 4'h9;
    set_link_latency(4, 20);
    for (int trial = 0; trial < 24; trial++) begin
      set = sets[trial / 3];
      state = trial % 3;
      base = 46'h0D00_0000 + (line_t'(trial) << 20);
      link_first = steer(line_in_set(base, set), control_value) ^ ((trial % 2 == 0) ? 0 : 3);
      link_other = link_first ^ 3;
      link_second = ((trial / 3) % 2 == 0) ? link_first : link_other;
      gap = ((trial / 3) % 4 < 2) ? 10 : 0;
      first = set_line_on_link(base, set, link_first);
      second = set_line_on_link(base + (line_t'(1) << 16), set, link_second);

      // take way 0 with an older line, or way 1 with way 0 left free
      if (state == 1) begin
        older = set_line_on_link(base + (line_t'(2) << 16), set, link_first);
        `PAU_TB_ONE_LINK(link_first, hold_answers, 1)
        send_request(older, 4'h5);
        wait_sent(200);
        wait_headed(newest_request(older), 200);
      end else if (state == 2) begin
        older = set_line_on_link(base + (line_t'(2) << 16), set, link_first);
        holder = set_line_on_link(base + (line_t'(3) << 16), set, link_other);
        `PAU_TB_ONE_LINK(link_other, hold_answers, 1)
        send_request(older, 4'h1);
        send_request(holder, 4'h9);
        wait_sent(200);
        wait_released(newest_request(older), 500);
        wait_headed(newest_request(holder), 200);
      end

      // send both lines back to back, then the first again
      `PAU_TB_ONE_LINK(link_first, hold_answers, 1)
      send_request(first, kinds[trial % 3]);
      send_request(second, kinds[(trial + 1) % 3]);
      if (gap > 0) begin
        wait_sent(200);
        wait_cycles(gap);
      end
      send_request(first, kinds[(trial + 2) % 3]);
      wait_sent(200);
      again_index = newest_request(first);
      first_index = u_ref.requests[again_index].previous_same_line;
      second_index = newest_request(second);
      if (u_ref.requests[second_index].accept_cycle != u_ref.requests[first_index].accept_cycle + 1) begin
        u_ref.fail($sformatf("set_ways trial %0d: %s and %s were not accepted back to back", trial,
                             u_ref.request_text(first_index), u_ref.request_text(second_index)));
      end
      wait_cycles(100);

      // check the admissions while the first line is held
      if (u_ref.requests[first_index].released) begin
        u_ref.fail($sformatf("set_ways trial %0d: %s was released while link %0d held the answer (it went to link %0d)",
                             trial, u_ref.request_text(first_index), link_first, u_ref.requests[first_index].link));
      end
      if (!u_ref.requests[first_index].headed) begin
        u_ref.fail($sformatf("%s was not admitted into set %0d with one way free", u_ref.request_text(first_index),
                             set));
      end
      if (state == 0 && !u_ref.requests[second_index].headed) begin
        u_ref.fail($sformatf("%s was not admitted as the second line of set %0d", u_ref.request_text(second_index),
                             set));
      end
      if (state != 0 && u_ref.requests[second_index].headed) begin
        u_ref.fail($sformatf("%s was admitted as a third line of set %0d", u_ref.request_text(second_index), set));
      end
      if (u_ref.requests[again_index].headed) begin
        u_ref.fail($sformatf("%s left while %s of the same line was outstanding", u_ref.request_text(again_index),
                             u_ref.request_text(first_index)));
      end

      // free the way of the holder first, so that the second line goes in while the first is still held
      if (state == 2) begin
        `PAU_TB_ONE_LINK(link_other, hold_answers, 0)
        wait_headed(second_index, 300);
        wait_cycles(60);
        if (u_ref.requests[again_index].headed && !u_ref.requests[first_index].released) begin
          u_ref.fail($sformatf("%s left while %s of the same line was outstanding",
                               u_ref.request_text(again_index), u_ref.request_text(first_index)));
        end
      end
      `PAU_TB_ALL_LINKS(hold_answers, 0)
      settle(3000);
      progress($sformatf("set %0d, state %0d, gap %0d done", set, state, gap));
    end
    same_set_stream();
    drain(20000);
  endtask

  // A stream of pairs of lines, each pair in a set of its own. The second line
  // of a pair meets the first in C3, which takes one way and leaves the other
  // free, so no request of the stream may be held and each must be accepted in
  // the cycle after the one before. The pairs alternate between the links 0
  // and 3 and the links 1 and 2, so that each link gets one header in four cycles.
  task automatic same_set_stream();
    int sets [$];
    int spare [$];
    int first_index;
    int link;
    int set;
    line_t base;
    line_t line;

    // order the sets so that the link pairs alternate
    for (int step = 0; step < 128; step++) begin
      set = (step * 37 + 5) % 128;
      link = steer(line_in_set(46'h0F00_0000, set), control_value);
      if ((link == 0 || link == 3) == (sets.size() % 2 == 0)) begin
        sets.push_back(set);
      end else begin
        spare.push_back(set);
      end
      while (spare.size() > 0) begin
        link = steer(line_in_set(46'h0F00_0000, spare[0]), control_value);
        if ((link == 0 || link == 3) != (sets.size() % 2 == 0)) begin
          break;
        end
        sets.push_back(spare.pop_front());
      end
    end
    if (sets.size() < 64) begin
      u_ref.fail($sformatf("same-set stream: only %0d sets alternate between the link pairs", sets.size()));
      return;
    end

    for (int round = 0; round < 2; round++) begin
      first_index = u_ref.request_count;
      for (int pair = 0; pair < 64; pair++) begin
        set = sets[pair];
        base = 46'h0F00_0000 + (line_t'(round * 64 + pair) << 17);
        link = steer(line_in_set(base, set), control_value);
        line = set_line_on_link(base, set, link);
        send_request(line, 4'(4 + pair % 4));
        line = set_line_on_link(base + (line_t'(1) << 16), set, link ^ 3);
        send_request(line, (pair % 2 == 0) ? 4'h0 : 4'h6);
      end
      wait_sent(1000);

      // check that the stream went in at one request a cycle
      for (int index = first_index + 1; index < first_index + 128; index++) begin
        if (u_ref.requests[index].accept_cycle != u_ref.requests[index - 1].accept_cycle + 1) begin
          u_ref.fail($sformatf("%s was accepted %0d cycles after %s, in a stream that no rule holds",
                               u_ref.request_text(index),
                               u_ref.requests[index].accept_cycle - u_ref.requests[index - 1].accept_cycle,
                               u_ref.request_text(index - 1)));
          break;
        end
      end
      settle(4000);
      progress($sformatf("same-set stream %0d done", round));
    end
  endtask

  // Run the chosen test
  // The sign-off bench allows twelve runs, so the same-set and held-data tests
  // follow the conflict and back-pressure tests in their runs.
  initial begin
    #(0.01);
    case (test_name)
      "reset_minimum": start_up(CORE_RESET_MIN_NS, LINK_RESET_MIN_NS, APB_RESET_MIN_NS);
      default: start_up(30.0, 30.0, 60.0);
    endcase
    case (test_name)
      "workload": test_workload();
      "random_lines": test_random_lines();
      "conflicts": begin
        test_conflicts();
        test_set_ways();
      end
      "snoops": test_snoops();
      "steering": test_steering();
      "backpressure": begin
        test_backpressure();
        test_txd_held();
      end
      "reset_core": test_reset_core();
      "reset_link": test_reset_link();
      "reset_apb": test_reset_apb();
      "reset_minimum": test_reset_minimum();
      "mixed": test_mixed();
      "txd_held": test_txd_held();
      "set_ways": test_set_ways();
      default: u_ref.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
