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
  // A line is due once its header has left and its second beat was taken.
  // The bound is the one of the interface specification, section Write-back
  // data flits. The count restarts at every offer, so it also covers the
  // flits after the first.
  localparam int DATA_OFFER_CYCLES = 10;

  for (genvar link = 0; link < 4; link++) begin : g_data_offer
    logic link_clk;
    int waited = 0;
    int longest = 0;
    int waits = 0;
    int at_limit = 0;
    assign link_clk = (link < 2) ? lnk01_clk : lnk23_clk;

    always @(posedge link_clk) begin
      if (pair_closed[link / 2] || txd_valid[link] || !u_ref.data_line_due(link)) begin
        if (!pair_closed[link / 2] && txd_valid[link] && waited > 0) begin
          waits <= waits + 1;
        end
        waited <= 0;
      end else begin
        waited <= waited + 1;
        if (waited + 1 > longest) begin
          longest <= waited + 1;
        end
        if (waited + 1 == DATA_OFFER_CYCLES) begin
          at_limit <= at_limit + 1;
        end
        if (waited == DATA_OFFER_CYCLES) begin
          u_ref.fail($sformatf("l%0d_txd_valid is still 0 %0d link cycles after a write-back line was due (l%0d_txd_ready %b): %s",
                               link, DATA_OFFER_CYCLES + 1, link, txd_ready[link],
                               u_ref.request_text(u_ref.write_back_data[link][0])));
        end
      end
    end
  end

  // Check the host's own rules at the link ports
  // After answering a request for a line, the host snoops that line only on
  // the answering link until it sends another request of the line. It keeps at
  // most 32 snoops outstanding at the unit, from the transfer on lN_snp_* to
  // the response on any link or a reset of the snoop's link.
  localparam int HOST_SNOOP_LIMIT = 32;
  line_t host_slot_line [4][32];
  int host_answer_link [line_t];
  bit host_snoop_open [4][256];
  line_t host_snoop_line [4][256];
  int host_line_open [line_t];
  realtime host_line_closed_time [line_t];
  int host_snoops_open = 0;
  int host_snoops_most = 0;

  function automatic void host_close_snoop(int link, int id);
    line_t line;
    host_snoop_open[link][id] = 0;
    host_snoops_open--;
    line = host_snoop_line[link][id];
    host_line_closed_time[line] = $realtime;
    if (host_line_open.exists(line)) begin
      host_line_open[line]--;
      if (host_line_open[line] <= 0) begin
        host_line_open.delete(line);
      end
    end
  endfunction

  // Tell whether a snoop of a line has been sent and was still open before this edge
  function automatic bit host_snoop_sent(line_t line);
    return host_line_open.exists(line)
        || (host_line_closed_time.exists(line) && host_line_closed_time[line] == $realtime);
  endfunction

  for (genvar pair = 0; pair < 2; pair++) begin : g_host_rules
    logic pair_clk;
    assign pair_clk = (pair == 0) ? lnk01_clk : lnk23_clk;

    always @(posedge pair_clk) begin
      if (!pair_reset_n[pair]) begin
        for (int link = pair * 2; link < pair * 2 + 2; link++) begin
          for (int id = 0; id < 256; id++) begin
            if (host_snoop_open[link][id]) begin
              host_close_snoop(link, id);
            end
          end
        end
      end else begin
        // note headers and answers, then judge the snoops of this edge
        for (int link = pair * 2; link < pair * 2 + 2; link++) begin
          if (tx_valid[link] && tx_ready[link]) begin
            host_slot_line[link][tx_slot[link]] = tx_addr[link];
            host_answer_link.delete(tx_addr[link]);
          end
          if (rx_valid[link] && rx_ready[link] && rx_last[link]) begin
            host_answer_link[host_slot_line[link][rx_slot[link]]] = link;
          end
          if (snp_rsp_out_valid[link] && snp_rsp_out_ready[link]
              && host_snoop_open[snp_rsp_out_origin[link]][snp_rsp_out_id[link]]) begin
            host_close_snoop(snp_rsp_out_origin[link], snp_rsp_out_id[link]);
          end
        end
        for (int link = pair * 2; link < pair * 2 + 2; link++) begin
          if (snp_in_valid[link] && snp_in_ready[link]) begin
            if (host_answer_link.exists(snp_in_addr[link]) && host_answer_link[snp_in_addr[link]] != link) begin
              u_ref.fail($sformatf("host rule: l%0d_snp sends line %h, whose last request was answered on link %0d with no request since",
                                   link, snp_in_addr[link], host_answer_link[snp_in_addr[link]]));
            end
            if (!host_snoop_open[link][snp_in_id[link]]) begin
              host_snoop_open[link][snp_in_id[link]] = 1;
              host_snoop_line[link][snp_in_id[link]] = snp_in_addr[link];
              host_snoops_open++;
              if (host_line_open.exists(snp_in_addr[link])) begin
                host_line_open[snp_in_addr[link]]++;
              end else begin
                host_line_open[snp_in_addr[link]] = 1;
              end
            end
            if (host_snoops_open > host_snoops_most) begin
              host_snoops_most = host_snoops_open;
            end
            if (host_snoops_open > HOST_SNOOP_LIMIT) begin
              u_ref.fail($sformatf("host rule: l%0d_snp sends line %h with %0d snoops already outstanding at the unit",
                                   link, snp_in_addr[link], host_snoops_open - 1));
            end
          end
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

  // Pick the link for a host snoop of a line. A line answered on a link is
  // snooped there until its next request. A snoop of a line whose answer is
  // under way or due soon on another link goes to that link too, and so does
  // one that may wait for lN_snp_ready, because the answer could otherwise
  // complete before the snoop is taken.
  function automatic int snoop_link(int origin, line_t line, logic origin_ready);
    int link;
    bit soon;
    if (!u_ref.host_line_link.exists(line)) begin
      return origin;
    end
    link = u_ref.host_line_link[line];
    if (u_ref.host_line_answered[line] || link == origin) begin
      return link;
    end
    case (link)
      0: soon = u_link0.answer_soon(line, !origin_ready);
      1: soon = u_link1.answer_soon(line, !origin_ready);
      2: soon = u_link2.answer_soon(line, !origin_ready);
      default: soon = u_link3.answer_soon(line, !origin_ready);
    endcase
    return soon ? link : origin;
  endfunction

  // Hand a snoop that one link picked to the link that must send it
  function automatic void pass_snoop(int link, line_t line, logic [2:0] opcode);
    case (link)
      0: u_link0.take_passed_snoop(line, opcode);
      1: u_link1.take_passed_snoop(line, opcode);
      2: u_link2.take_passed_snoop(line, opcode);
      default: u_link3.take_passed_snoop(line, opcode);
    endcase
  endfunction

  // Tell whether the host may offer one more snoop, counting those sent and those on offer
  function automatic bit snoop_room();
    int offers;
    offers = int'(u_link0.snooping) + int'(u_link1.snooping) + int'(u_link2.snooping) + int'(u_link3.snooping);
    return u_ref.host_outstanding_count + offers < 32;
  endfunction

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

  function automatic int max_of_four(int first, int second, int third, int fourth);
    int most;
    most = (first > second) ? first : second;
    most = (third > most) ? third : most;
    return (fourth > most) ? fourth : most;
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    u_ref.final_checks();
    progress("end");
    $display("Snoops: %0d answered on another link than their own, %0d held for a header, %0d dropped by a reset",
             u_ref.snoop_moved_count, u_ref.snoop_held_count, u_ref.snoop_dropped_count);
    $display("Snoop turns: %0d snoops overtaken by a later snoop of their link, at most %0d offers before their own",
             u_ref.snoop_overtaken_count, u_ref.snoop_most_passed);
    $display("Pair resets met %0d write-backs with data due, %0d open snoops of the pair, %0d answered snoops of the pair's lines",
             u_ref.reset_data_due_count, u_ref.reset_snoop_open_count, u_ref.reset_snoop_waiting_count);
    $display("Links: headers %0d %0d %0d %0d, answers %0d %0d %0d %0d", u_ref.header_count[0],
             u_ref.header_count[1], u_ref.header_count[2], u_ref.header_count[3],
             u_link0.answered_count, u_link1.answered_count, u_link2.answered_count,
             u_link3.answered_count);
    $display("Write-back data: longest wait for a due line %0d %0d %0d %0d link cycles", g_data_offer[0].longest,
             g_data_offer[1].longest, g_data_offer[2].longest, g_data_offer[3].longest);
    $display("BOUND data_offer worst %0d limit %0d reached %0d waits %0d",
             max_of_four(g_data_offer[0].longest, g_data_offer[1].longest, g_data_offer[2].longest,
                         g_data_offer[3].longest), DATA_OFFER_CYCLES,
             g_data_offer[0].at_limit + g_data_offer[1].at_limit + g_data_offer[2].at_limit + g_data_offer[3].at_limit,
             g_data_offer[0].waits + g_data_offer[1].waits + g_data_offer[2].waits + g_data_offer[3].waits);
    $display("BOUND snoop_wait worst %0d limit %0d measured %0d", u_ref.snoop_wait_worst, u_ref.SNOOP_WAIT_LIMIT,
             u_ref.snoop_wait_measured);
    $display("BOUND host_snoops worst %0d limit %0d", host_snoops_most, HOST_SNOOP_LIMIT);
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
    barriers_naming_snooped_lines();
    rebinds_in_every_context();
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
    pipeline_races();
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

    // snoops bound to requests whose headers cannot leave, with link 3
    // holding its answers so that link 2 may snoop its lines
    `PAU_TB_ONE_LINK(2, hold_tx, 1)
    `PAU_TB_ONE_LINK(3, hold_answers, 1)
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
    `PAU_TB_ONE_LINK(3, hold_answers, 0)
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

    // snoops that find their line's response already in the unit, and
    // snoops from a third link whose line is answered just after they arrive
    for (int trial = 0; trial < 4; trial++) begin
      int taken;
      line = line_on_link(46'h0600_0000 + line_t'(trial * 32), trial, control_value);
      other = line_on_link(46'h0600_1000 + line_t'(trial * 32), (trial + 1) % 4, control_value);
      u_agent.hold_rsp = 1;
      `PAU_TB_ONE_LINK((trial + 1) % 4, hold_answers, 1)
      send_request(line, 4'h2);
      send_request(other, 4'h3);
      wait_sent(200);
      wait_answered(newest_request(line), 400);
      queue_snoop(trial, line);
      wait_cycles(20);
      taken = u_agent.snoop_count;
      queue_snoop((trial + 3) % 4, other);
      wait_snoops_taken(taken + 1, 400);
      `PAU_TB_ONE_LINK((trial + 1) % 4, hold_answers, 0)
      wait_answered(newest_request(other), 400);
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

    // snoops of idle lines from every link, with snp_ready often low so that
    // many contexts wait for their turn at once, and answers spread out so
    // that contexts free in a mixed order
    u_agent.answer_low = 1;
    u_agent.answer_high = 40;
    u_agent.snp_ready_percent = 35;
    `PAU_TB_ALL_LINKS(snoop_open_limit, 32)
    for (int count = 0; count < 160; count++) begin
      for (int link = 0; link < 4; link++) begin
        queue_snoop(link, 46'h1100_0000 + line_t'(count * 32 + link * 8));
      end
    end
    for (int pulse = 0; pulse < 4; pulse++) begin
      u_agent.hold_snp = 1;
      wait_cycles(60);
      u_agent.hold_snp = 0;
      wait_cycles(240);
    end
    settle(8000);
    u_agent.snp_ready_percent = 100;
    `PAU_TB_ALL_LINKS(snoop_open_limit, 0)
    progress("snoops waiting for their turn done");
    snoop_races();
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
    snoop_wait_case();
    drain(20000);
  endtask

  // Hold 32 snoops of modified lines at the unit, the most that the host
  // may keep outstanding. The first waits for the release of a read that the
  // agent holds, so it turns ready only after the port and skid registers
  // have been filled and 29 other contexts are ready ahead of it.
  task automatic snoop_wait_case();
    line_t parked_line;
    line_t lines [$];
    int taken;

    // let the unit empty
    u_agent.source = u_agent.SOURCE_QUEUE;
    set_all_links_free();
    set_agent_readiness(100);
    settle(20000);
    `PAU_TB_ALL_LINKS(hold_for_own_snoop, 1)

    // answer a read on link 0 and hold its response
    parked_line = line_on_link(46'h1300_0000, 0, control_value);
    u_agent.hold_rsp = 1;
    u_agent.hold_answers = 1;
    u_agent.hold_snp = 1;
    send_request(parked_line, 4'h0);
    wait_sent(200);
    wait_answered(newest_request(parked_line), 400);
    wait_cycles(20);
    taken = u_agent.snoop_count;

    // snoop the read's line on its link, then 31 idle lines
    queue_snoop(0, parked_line);
    lines.push_back(parked_line);
    wait_cycles(30);
    queue_snoop(0, 46'h1300_1000);
    lines.push_back(46'h1300_1000);
    wait_cycles(30);
    for (int count = 1; count < 31; count++) begin
      queue_snoop(count % 4, 46'h1300_1000 + line_t'(count));
      lines.push_back(46'h1300_1000 + line_t'(count));
    end
    wait_cycles(200);

    // release the read, then take every snoop
    u_agent.hold_rsp = 0;
    wait_cycles(10);
    u_agent.hold_snp = 0;
    wait_snoops_taken(taken + 32, 2000);

    // write each line back before its answer
    foreach (lines[position]) begin
      send_request(lines[position], 4'h8);
    end
    wait_sent(4000);
    wait_cycles(20);
    u_agent.hold_answers = 0;
    settle(8000);
    `PAU_TB_ALL_LINKS(hold_for_own_snoop, 0)
    set_agent_readiness(60);
    progress("snoops at the host's limit done");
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
    scan_enable_over_full_trackers();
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
    origin_reset_across_responses();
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

  // Minimum resets at spread phases of every clock

  localparam realtime RESET_EDGE_MARGIN_NS = 0.02;
  localparam string RESET_PORT_NAMES [4] = '{"core_rst_n", "lnk01_rst_n", "lnk23_rst_n", "apb_rst_n"};
  localparam string CLOCK_NAMES [4] = '{"core_clk", "lnk01_clk", "lnk23_clk", "pclk"};

  function automatic realtime clock_period(int clock);
    case (clock)
      0: return core_period;
      1: return link01_period;
      2: return link23_period;
      default: return 10.0;
    endcase
  endfunction

  // Distance from a moment to the nearest rising edge of any clock
  function automatic realtime clock_edge_distance(realtime moment);
    realtime nearest;
    nearest = 1.0e9;
    for (int clock = 0; clock < 4; clock++) begin
      realtime period;
      realtime offset;
      period = clock_period(clock);
      offset = moment - last_rise[clock];
      offset = offset - period * $floor(offset / period);
      if (offset < nearest) begin
        nearest = offset;
      end
      if (period - offset < nearest) begin
        nearest = period - offset;
      end
    end
    return nearest;
  endfunction

  task automatic wait_clock_rise(int clock);
    case (clock)
      0: @(posedge core_clk);
      1: @(posedge lnk01_clk);
      2: @(posedge lnk23_clk);
      default: @(posedge pclk);
    endcase
  endtask

  // Assert one reset for exactly its minimum length, in one quarter of a clock's period
  // The assertion starts at the middle of the quarter and moves within it, or to a later cycle, until both of
  // the reset's edges are 20 ps or more from every rising clock edge. The length itself is never adjusted.
  task automatic reset_in_quarter(int reset, int clock, int quarter);
    realtime length;
    realtime period;
    realtime rise;
    realtime start;
    realtime held;
    bit found;
    length = (reset == 3) ? APB_RESET_MIN_NS : ((reset == 0) ? CORE_RESET_MIN_NS : LINK_RESET_MIN_NS);
    period = clock_period(clock);
    found = 0;

    // find a clear instant in the quarter
    for (int cycle = 0; cycle < 200 && !found; cycle++) begin
      wait_clock_rise(clock);
      rise = $realtime;
      for (int step = 0; step < 64 && !found; step++) begin
        realtime nudge;
        nudge = real'((step + 1) / 2) * period / 512.0 * ((step % 2 == 0) ? 1.0 : -1.0);
        start = rise + period * (real'(quarter) + 0.5) / 4.0 + nudge;
        if (clock_edge_distance(start) >= RESET_EDGE_MARGIN_NS &&
            clock_edge_distance(start + length) >= RESET_EDGE_MARGIN_NS) begin
          found = 1;
        end
      end
    end
    if (!found) begin
      u_ref.fail($sformatf("no clear instant for %s in quarter %0d of %s", RESET_PORT_NAMES[reset], quarter,
                           CLOCK_NAMES[clock]));
      return;
    end

    // assert at that instant and release exactly one minimum length later
    #(start - $realtime);
    start = $realtime;
    case (reset)
      0: begin
        core_rst_n = 1'b0;
        u_ref.on_core_reset();
      end
      1: begin
        lnk01_rst_n = 1'b0;
        u_ref.on_pair_reset(0);
      end
      2: begin
        lnk23_rst_n = 1'b0;
        u_ref.on_pair_reset(1);
      end
      default: begin
        apb_rst_n = 1'b0;
        u_ref.control_change(u_ref.cycle, u_ref.OPEN_WINDOW, CONTROL_RESET, 1);
        control_value = CONTROL_RESET;
      end
    endcase
    #(length);
    core_rst_n = 1'b1;
    lnk01_rst_n = 1'b1;
    lnk23_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    held = $realtime - start;
    $display("Reset phase: %s held %0.3f ns from %0.3f ns after a rise of %s (period %0.3f ns, quarter %0d), released %0.3f ns after one",
             RESET_PORT_NAMES[reset], held, start - rise, CLOCK_NAMES[clock], period, quarter,
             (start - rise + held) - period * $floor((start - rise + held) / period));
    if (held < length - 0.0005 || held > length + 0.0005) begin
      u_ref.fail($sformatf("%s was held %0.4f ns instead of %0.3f ns", RESET_PORT_NAMES[reset], held, length));
    end
    if (reset == 3) begin
      wait_registers_ready();
    end
  endtask

  // Each reset at its minimum length in every quarter of every clock's period, with traffic on all four links
  task automatic minimum_resets_at_phases();
    int count;
    count = 0;
    for (int reset = 0; reset < 4; reset++) begin
      for (int clock = 0; clock < 4; clock++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          // requests outstanding on every link when the reset asserts
          for (int link = 0; link < 4; link++) begin
            send_request(line_on_link(46'h0950_0000 + line_t'(count * 256 + link * 16), link, control_value),
                         (link % 2 == 0) ? 4'h1 : 4'h6);
          end
          wait_sent(400);
          reset_in_quarter(reset, clock, quarter);
          wait_open(4000);

          // traffic on every link after the release
          for (int link = 0; link < 4; link++) begin
            send_request(line_on_link(46'h0960_0000 + line_t'(count * 256 + link * 16), link, control_value),
                         (link % 2 == 0) ? 4'h2 : 4'hA);
          end
          wait_sent(1000);
          settle(3000);
          count++;
        end
      end
      progress($sformatf("%s at its minimum in four quarters of every clock done", RESET_PORT_NAMES[reset]));
    end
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
    minimum_resets_at_phases();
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

  // Barriers whose address field names a snooped line, held in the intake
  // behind a barrier that waits for a read whose answer its link holds back.
  // A barrier carries no line, so the snoop's response must leave meanwhile.
  task automatic barriers_naming_snooped_lines();
    line_t held;
    line_t snooped;
    int done_before;
    int waited;
    u_agent.source = u_agent.SOURCE_QUEUE;
    settle(10000);
    for (int trial = 0; trial < 4; trial++) begin
      held = line_on_link(46'h0D00_0000 + line_t'(trial * 64), trial, control_value);
      snooped = 46'h0D10_0000 + line_t'(trial * 64 + 5);

      // hold a read on its link, then three barriers that name the snooped line
      `PAU_TB_ONE_LINK(trial, hold_answers, 1)
      send_request(held, 4'h1);
      wait_sent(200);
      wait_headed(newest_request(held), 400);
      for (int count = 0; count < 3; count++) begin
        send_request(snooped, 4'hF);
      end
      wait_sent(200);

      // snoop the line from another link and wait for its response
      done_before = u_ref.snoop_done_count;
      queue_snoop((trial + 1) % 4, snooped);
      waited = 0;
      while (u_ref.snoop_done_count == done_before && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      if (u_ref.snoop_done_count == done_before) begin
        u_ref.fail($sformatf("response to the snoop of line %h not sent after %0d cycles, with only barriers naming the line waiting",
                             snooped, waited));
      end
      `PAU_TB_ONE_LINK(trial, hold_answers, 0)
      wait_sent(1000);
      settle(3000);
    end
    progress("barriers naming snooped lines done");
  endtask

  // A snoop of an idle line in each of the 32 contexts, with the answers held
  // until a request of each line has been admitted on another link than the
  // snoop's. Those links hold their answers, so every response must follow
  // its rebinding request.
  task automatic rebinds_in_every_context();
    line_t lines [32];
    logic [3:0] kinds [3];
    int taken;
    int waited;
    kinds[0] = 4'h1;
    kinds[1] = 4'h5;
    kinds[2] = 4'h9;
    u_agent.source = u_agent.SOURCE_QUEUE;
    settle(10000);

    // take a snoop into every context, each line in a set of its own and
    // steered away from the snoop's link
    u_agent.hold_answers = 1;
    taken = u_agent.snoop_count;
    for (int count = 0; count < 32; count++) begin
      lines[count] = line_in_set(46'h0D20_0000, count * 4);
      if (steer(lines[count], control_value) == count % 4) begin
        lines[count] = set_line_on_link(46'h0D20_0000, count * 4, (count % 4) ^ 3);
      end
      queue_snoop(count % 4, lines[count]);
    end
    wait_snoops_taken(taken + 32, 2000);

    // admit a request of each line while the links hold their answers
    `PAU_TB_ALL_LINKS(hold_answers, 1)
    for (int count = 0; count < 32; count++) begin
      send_request(lines[count], kinds[count % 3]);
    end
    wait_sent(1000);
    for (int count = 0; count < 32; count++) begin
      wait_headed(newest_request(lines[count]), 400);
    end
    wait_cycles(20);

    // answer every snoop and wait for the responses
    u_agent.hold_answers = 0;
    waited = 0;
    while (u_ref.open_snoops() != 0 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (u_ref.open_snoops() != 0) begin
      u_ref.fail($sformatf("%0d snoop responses not sent %0d cycles after the answers", u_ref.open_snoops(), waited));
    end
    `PAU_TB_ALL_LINKS(hold_answers, 0)
    settle(4000);
    progress("rebinds in every context done");
  endtask

  // Eight answered snoops from one pair, each bound to a read on the other
  // pair whose header is held. The headers are let go together and the
  // snoops' pair is reset a little later in each step, so that the reset
  // meets the responses of different contexts as they are sent. Each
  // response must either leave within 12 ns of the assertion or be dropped.
  task automatic origin_reset_across_responses();
    line_t lines [8];
    int pair;
    int taken;
    u_agent.source = u_agent.SOURCE_QUEUE;
    set_snoops(0, 24);
    settle(10000);
    u_agent.answer_low = 1;
    u_agent.answer_high = 2;
    for (int step = 0; step < 32; step++) begin
      pair = step % 2;

      // bind answered snoops to reads whose headers are held
      `PAU_TB_ONE_LINK(2 - pair * 2, hold_tx, 1)
      `PAU_TB_ONE_LINK(3 - pair * 2, hold_tx, 1)
      for (int count = 0; count < 8; count++) begin
        lines[count] = line_on_link(46'h0D60_0000 + line_t'((step * 8 + count) * 64), 2 - pair * 2 + count % 2,
                                    control_value);
        send_request(lines[count], 4'h1);
      end
      wait_sent(200);
      wait_cycles(10);
      taken = u_agent.snoop_count;
      for (int count = 0; count < 8; count++) begin
        queue_snoop(pair * 2 + count % 2, lines[count]);
      end
      wait_snoops_taken(taken + 8, 500);
      wait_cycles(20);

      // let the headers go, then reset the snoops' pair
      `PAU_TB_ONE_LINK(2 - pair * 2, hold_tx, 0)
      `PAU_TB_ONE_LINK(3 - pair * 2, hold_tx, 0)
      wait_headed(newest_request(lines[0]), 200);
      if (step > 1) begin
        #(real'(step / 2) * 0.9);
      end
      assert_resets_now(0, pair == 0, pair == 1, 0, LINK_RESET_MIN_NS);
      wait_open(4000);
      settle(3000);
    end
    progress("origin pair resets across responses done");
  endtask

  // Pulse scan_en over one core_clk edge while every tracker slot of every
  // link holds a read, then reset every domain before the next edge of any
  // clock. In the laid-out block scan_en also selects the scan input of every
  // register, so the pulse loses the unit's state, and only the reset that
  // follows and the traffic after it are judged.
  task automatic scan_enable_over_full_trackers();
    int headers [4];
    int taken;
    int waited;
    realtime pulse_edge;
    bit clear;
    u_agent.source = u_agent.SOURCE_QUEUE;
    set_snoops(0, 24);
    settle(10000);

    // fill every slot with a read, one line of each set and 32 on each link
    `PAU_TB_ALL_LINKS(hold_answers, 1)
    for (int link = 0; link < 4; link++) begin
      headers[link] = u_ref.header_count[link];
    end
    for (int count = 0; count < 128; count++) begin
      send_request(46'h0D40_0000 | line_t'((count * 45) % 128), 4'h2);
    end
    wait_sent(3000);
    waited = 0;
    taken = 0;
    while (taken < 128 && waited < 2000) begin
      wait_cycles(1);
      waited++;
      taken = 0;
      for (int link = 0; link < 4; link++) begin
        taken += u_ref.header_count[link] - headers[link];
      end
    end
    wait_cycles(20);
    for (int link = 0; link < 4; link++) begin
      if (u_ref.header_count[link] - headers[link] != 32) begin
        u_ref.fail($sformatf("link %0d took %0d headers of the block, expected 32", link,
                             u_ref.header_count[link] - headers[link]));
      end
    end
    if (req_ready !== 1'b1) begin
      u_ref.fail("req_ready is 0 with every slot taken and no request waiting");
    end

    // find a core_clk edge with no edge of another clock within 0.3 ns
    clear = 0;
    for (int attempt = 0; attempt < 200 && !clear; attempt++) begin
      @(posedge core_clk);
      pulse_edge = next_rise[0];
      clear = 1;
      for (int clock = 1; clock < 4; clock++) begin
        if (next_rise[clock] > pulse_edge - 0.3 && next_rise[clock] < pulse_edge + 0.3) begin
          clear = 0;
        end
      end
    end
    if (!clear) begin
      u_ref.fail("no core_clk edge clear of the other clocks for the scan_en pulse");
    end

    // raise scan_en over that edge alone, then reset every domain
    #(pulse_edge - $realtime - 0.15);
    scan_en = 1'b1;
    #(0.3);
    scan_en = 1'b0;
    progress("scan_en pulsed over one core_clk edge with every tracker slot taken");
    assert_resets_now(1, 1, 1, 1, CORE_RESET_MIN_NS);
    `PAU_TB_ALL_LINKS(hold_answers, 0)
    wait_open(4000);

    // normal traffic after the reset
    for (int count = 0; count < 24; count++) begin
      send_request(46'h0D50_0000 + line_t'(count * 7), 4'(count % 15));
    end
    wait_sent(2000);
    settle(3000);
    progress("scan_en over full trackers done");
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

  // Race cycles of the design review, counted from the ports
  //
  // A request accepted while every earlier one has sent its header, with a
  // free way in its set and no older request of its line outstanding, spends
  // one cycle in each of C1 to C4. Its C2 ends 2 edges and its row write 3
  // edges after its acceptance. A snoop whose lookup finds nothing to wait
  // for, offered to an idle snp_* port with no other snoop in the unit, is
  // seen on snp_* 4 edges after the edge that reads its row of the snoop copy
  // (lookup stages L0 to L2, the dispatch register and the port register).
  // A snoop that waits for nothing reads that row 3 edges after the first core
  // edge that follows its write into the snoop FIFO, one link cycle after its
  // transfer (two synchronizer flops and the arbiter).
  localparam int RACE_OFFER_EDGES = 4;
  localparam int RACE_READ_EDGES = 3;
  localparam int RACE_ADMIT_EDGES = 2;
  localparam int RACE_WRITE_EDGES = 3;

  int race_count [string];
  bit race_watch = 0;
  bit race_flows [int];
  bit race_set_empty [int];
  int race_seen_requests = 0;
  bit race_offered = 0;
  bit [1:0] race_snp_history = 2'b00;

  function automatic void race_note(string name);
    if (!race_count.exists(name)) begin
      race_count[name] = 0;
    end
    race_count[name]++;
  endfunction

  // Tell whether the pipeline ahead of a request just accepted was empty and
  // nothing can hold it in C2
  function automatic bit race_request_flows(int index);
    int previous;
    int barrier;
    previous = u_ref.requests[index].previous_same_line;
    barrier = u_ref.requests[index].barrier_before;
    if (u_ref.requests[index].kind == CLASS_BARRIER) begin
      return 0;
    end
    if (u_ref.pending_header.size() != 1 || u_ref.pending_header[0] != index) begin
      return 0;
    end
    if (barrier >= 0 && !u_ref.requests[barrier].released && !u_ref.requests[barrier].void_request) begin
      return 0;
    end
    if (previous >= 0 && !u_ref.requests[previous].released && !u_ref.requests[previous].void_request) begin
      return 0;
    end
    if (u_ref.set_accepted[line_set(u_ref.requests[index].line)] > 2) begin
      return 0;
    end
    for (int link = 0; link < 4; link++) begin
      if (u_ref.link_headed[link].size() > 30) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Count the requests of other lines of a set, accepted ahead of a request
  // and not released before a cycle. Two of them keep it out of the set.
  function automatic int race_set_holders(int index, int until_cycle);
    int count;
    logic [6:0] set;
    count = 0;
    set = line_set(u_ref.requests[index].line);
    for (int other = u_ref.released_prefix; other < index; other++) begin
      if (u_ref.requests[other].kind != CLASS_BARRIER && !u_ref.requests[other].void_request
          && line_set(u_ref.requests[other].line) == set && u_ref.requests[other].line != u_ref.requests[index].line
          && (!u_ref.requests[other].released || u_ref.requests[other].release_cycle >= until_cycle)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Judge a snoop offered to an idle port
  function automatic void race_offer(int snoop, int offer_cycle, realtime offer_time);
    int lookup_cycle;
    int request;
    int fifo_edges;
    realtime write_time;
    line_t line;
    line = u_ref.snoops[snoop].line;
    lookup_cycle = offer_cycle - RACE_OFFER_EDGES;
    write_time = u_ref.snoops[snoop].arrival_time + ((u_ref.snoops[snoop].origin < 2) ? link01_period : link23_period);
    fifo_edges = $rtoi($ceil((offer_time - write_time) / core_period)) - 1;

    // a request of the line released on the edge that reads the snoop copy or
    // on the next, by a snoop that waited for nothing
    request = u_ref.line_newest.exists(line) ? u_ref.line_newest[line] : -1;
    for (int step = 0; step < 4 && request >= 0; step++) begin
      if (u_ref.requests[request].released && fifo_edges == RACE_READ_EDGES + RACE_OFFER_EDGES
          && (u_ref.requests[request].release_cycle == lookup_cycle
              || u_ref.requests[request].release_cycle == lookup_cycle + 1)
          && u_ref.requests[request].headed && u_ref.requests[request].header_time < u_ref.snoops[snoop].arrival_time) begin
        race_note("release_lookup_race");
      end

      // a request of the line admitted at the end of the lookup cycle
      if (race_flows.exists(request) && race_flows[request]
          && u_ref.requests[request].accept_cycle + RACE_ADMIT_EDGES == lookup_cycle + 1) begin
        race_note("admit_lookup_race");
      end
      request = u_ref.requests[request].previous_same_line;
    end

    // the row of another line of the set written on the edge that reads the snoop copy
    for (int index = u_ref.request_count - 1; index >= 0 && index >= u_ref.request_count - 64; index--) begin
      if (u_ref.requests[index].accept_cycle + RACE_WRITE_EDGES < lookup_cycle) begin
        break;
      end
      if (u_ref.requests[index].accept_cycle + RACE_WRITE_EDGES == lookup_cycle && race_flows.exists(index)
          && race_flows[index] && u_ref.requests[index].line != line
          && line_set(u_ref.requests[index].line) == line_set(line)) begin
        race_note("written_row_race");
      end
    end

    // a request of the line accepted before the lookup and held in C2 by a full set past it
    request = u_ref.line_newest.exists(line) ? u_ref.line_newest[line] : -1;
    if (request >= 0 && !u_ref.requests[request].void_request && !u_ref.requests[request].headed
        && u_ref.requests[request].accept_cycle <= lookup_cycle
        && race_set_holders(request, lookup_cycle + 1) >= 2) begin
      int previous;
      previous = u_ref.requests[request].previous_same_line;
      if (previous < 0 || (u_ref.requests[previous].released
                           && u_ref.requests[previous].release_time < u_ref.snoops[snoop].arrival_time)) begin
        race_note("unadmitted_lookup_race");
      end
    end
  endfunction

  // Judge an answer that the agent gave one edge after the release of the
  // request that its snoop was bound to, with a write-back of the line sent
  // after that release and no later than the answer
  function automatic void race_answer(int snoop, int answer_cycle);
    int request;
    int bound;
    bit write_back;
    line_t line;
    line = u_ref.snoops[snoop].line;
    bound = -1;
    write_back = 0;
    request = u_ref.line_newest.exists(line) ? u_ref.line_newest[line] : -1;
    for (int step = 0; step < 4 && request >= 0; step++) begin
      if (u_ref.requests[request].released && u_ref.requests[request].release_cycle + 1 == answer_cycle
          && u_ref.requests[request].headed && u_ref.requests[request].header_time < u_ref.snoops[snoop].arrival_time
          && u_ref.requests[request].release_cycle > u_ref.snoops[snoop].offer_cycle) begin
        bound = request;
      end
      request = u_ref.requests[request].previous_same_line;
    end
    if (bound < 0) begin
      return;
    end
    for (int index = bound + 1; index < u_ref.request_count; index++) begin
      if (u_ref.requests[index].line == line && u_ref.requests[index].kind == CLASS_WRITE_BACK
          && u_ref.requests[index].accept_cycle > u_ref.requests[bound].release_cycle
          && u_ref.requests[index].accept_cycle <= answer_cycle) begin
        write_back = 1;
      end
    end
    if (write_back) begin
      race_note("unbind_answer_race");
    end
  endfunction

  // Watch acceptances, snoop offers and answers, judged just after the edge so
  // that the agent has noted the transfers of the edge first
  always @(posedge core_clk) begin
    bit offer;
    bit idle;
    bit answer;
    logic [4:0] answer_id;
    line_t offer_line;
    int edge_cycle;
    realtime edge_time;
    if (race_watch && core_rst_n) begin
      edge_cycle = u_ref.cycle;
      edge_time = $realtime;
      offer = snp_valid && !race_offered;
      offer_line = snp_addr;
      idle = race_snp_history == 2'b00;
      answer = snp_rsp_valid && snp_rsp_ready;
      answer_id = snp_rsp_id;
      race_offered = snp_valid && !snp_ready;
      race_snp_history = {race_snp_history[0], snp_valid};
      #(0.05);

      // pairs of lines of one empty set accepted on consecutive edges
      for (int index = race_seen_requests; index < u_ref.request_count; index++) begin
        race_flows[index] = race_request_flows(index);
        race_set_empty[index] = u_ref.set_accepted[line_set(u_ref.requests[index].line)] == 1;
        if (index > 0 && u_ref.requests[index].kind != CLASS_BARRIER
            && u_ref.requests[index - 1].accept_cycle + 1 == u_ref.requests[index].accept_cycle
            && race_flows.exists(index - 1) && race_flows[index - 1] && race_set_empty[index - 1]
            && line_set(u_ref.requests[index].line) == line_set(u_ref.requests[index - 1].line)
            && u_ref.requests[index].line != u_ref.requests[index - 1].line) begin
          race_note("c3_way_race");
        end
      end
      race_seen_requests = u_ref.request_count;

      if (offer && idle) begin
        int snoop;
        bit alone;
        snoop = -1;
        alone = 1;
        for (int other = u_ref.snoop_count - 1; other >= 0 && other >= u_ref.snoop_count - 64; other--) begin
          if (u_ref.snoops[other].offered && u_ref.snoops[other].offer_cycle == edge_cycle
              && u_ref.snoops[other].line == offer_line) begin
            snoop = other;
          end else if (!u_ref.snoops[other].offered && !u_ref.snoops[other].done && !u_ref.snoops[other].void_snoop) begin
            alone = 0;
          end
        end
        if (snoop >= 0 && alone) begin
          race_offer(snoop, edge_cycle, edge_time);
        end
      end
      if (answer) begin
        int snoop;
        snoop = u_ref.context_snoop[answer_id];
        if (snoop >= 0 && u_ref.snoops[snoop].answered && u_ref.snoops[snoop].answer_cycle == edge_cycle) begin
          race_answer(snoop, edge_cycle);
        end
      end
    end
  end

  // Print a race count, and fail the run when the race never happened
  task automatic report_race(string name);
    int count;
    count = race_count.exists(name) ? race_count[name] : 0;
    $display("COVER %s %0d", name, count);
    if (count == 0) begin
      u_ref.fail($sformatf("race %s never happened", name));
    end
  endtask

  // Step a number of core edges and move just past the last one
  task automatic race_edges(int count);
    repeat (count) @(posedge core_clk);
    #(0.1);
  endtask

  // Queue a snoop just after a core edge, at a phase where the order of the
  // link and core edges is clear, and return how many core edges from the
  // queueing edge come before the first one that can see it in the unit. The
  // link offers the snoop at its next edge and the unit takes it one link
  // cycle later. It enters the snoop FIFO one more link cycle later, and the
  // first core edge after that write starts the pointer synchronizer.
  task automatic queue_race_snoop(int link, line_t line, int least, output int edges);
    int clock;
    realtime link_period;
    realtime write_time;
    realtime ratio;
    realtime left;
    clock = (link < 2) ? 1 : 2;
    link_period = (link < 2) ? link01_period : link23_period;
    for (int attempt = 0; attempt < 64; attempt++) begin
      @(posedge core_clk);
      #(0.1);
      write_time = next_rise[clock] + 2.0 * link_period;
      ratio = (write_time - last_rise[0]) / core_period;
      edges = $rtoi(ratio) + 1;
      left = (ratio - real'($rtoi(ratio))) * core_period;
      if (edges >= least && left > 0.03 && core_period - left > 0.03) begin
        queue_snoop(link, line);
        return;
      end
    end
    u_ref.fail($sformatf("no clear phase to send a snoop on link %0d", link));
    edges = least;
    queue_snoop(link, line);
  endtask

  // A line that the current CONTROL value steers to a link, outside a set
  function automatic line_t line_off_set(line_t start, int link, int set);
    line_t line;
    line = start;
    for (int step = 0; step < 256; step++) begin
      if (steer(line, control_value) == link && line_set(line) != 7'(set)) begin
        return line;
      end
      line = line + 1;
    end
    u_ref.fail($sformatf("no line near %h goes to link %0d outside set %0d", start, link, set));
    return start;
  endfunction

  // Return the newest snoop of a line, or -1
  function automatic int newest_snoop(line_t line);
    for (int index = u_ref.snoop_count - 1; index >= 0 && index >= u_ref.snoop_count - 256; index--) begin
      if (u_ref.snoops[index].line == line) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic wait_snoop_sent(line_t line, int limit);
    int waited;
    waited = 0;
    while (newest_snoop(line) < 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      u_ref.fail($sformatf("no snoop of line %h left its link within %0d cycles", line, limit));
    end
  endtask

  task automatic wait_snoop_offered(line_t line, int limit, string text);
    int waited;
    waited = 0;
    while ((newest_snoop(line) < 0 || !u_ref.snoops[newest_snoop(line)].offered) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      u_ref.fail($sformatf("snoop of line %h not offered within %0d cycles %s", line, limit, text));
    end
  endtask

  // Two lines of one empty set accepted on consecutive edges, so that the
  // second is in C2 while the first is in C3 and has not yet set its valid
  // flop. Both must be admitted into different ways: after the second line
  // is released, the first must still hold back a new request of its line.
  task automatic c3_way_race_case();
    int sets [4];
    sets = '{3, 58, 96, 121};
    for (int trial = 0; trial < 4; trial++) begin
      line_t base;
      line_t first;
      line_t second;
      int link;
      int first_index;
      int second_index;
      int again_index;
      base = 46'h1800_0000 + (line_t'(trial) << 20);
      link = steer(line_in_set(base, sets[trial]), control_value);
      first = set_line_on_link(base, sets[trial], link);
      second = set_line_on_link(base + (line_t'(1) << 16), sets[trial], link ^ 3);
      `PAU_TB_ONE_LINK(link, hold_answers, 1)
      `PAU_TB_ONE_LINK(link ^ 3, hold_answers, 1)
      send_request(first, 4'h5);
      send_request(second, 4'h1);
      wait_sent(200);
      second_index = newest_request(second);
      first_index = newest_request(first);
      wait_headed(first_index, 200);
      wait_headed(second_index, 200);

      // release the second line, then ask for the first again
      `PAU_TB_ONE_LINK(link ^ 3, hold_answers, 0)
      wait_released(second_index, 400);
      send_request(first, 4'h9);
      wait_sent(200);
      again_index = newest_request(first);
      wait_cycles(80);
      if (u_ref.requests[again_index].headed) begin
        u_ref.fail($sformatf("%s left while %s of its line was outstanding, after %s of the same set was released",
                             u_ref.request_text(again_index), u_ref.request_text(first_index),
                             u_ref.request_text(second_index)));
      end
      `PAU_TB_ONE_LINK(link, hold_answers, 0)
      settle(3000);
    end
    progress("lines of one empty set on consecutive edges done");
  endtask

  // A snoop that hits a request whose response waits in the unit, with the
  // release of that request on edges around the one that reads the snoop
  // copy. A hit on a request released in the lookup cycle or in the next is a
  // miss, so the snoop must be offered soon after the release in every trial,
  // unbound. The agent then sends a write-back of the line before its
  // answer, and the response must follow the write-back's header.
  task automatic release_lookup_case();
    for (int trial = 0; trial < 8; trial++) begin
      int shift;
      int link;
      int edges;
      int index;
      int write_back;
      line_t line;
      shift = trial % 4 - 1;
      link = trial % 4;
      line = line_on_link(46'h1810_0000 + line_t'(trial * 64), link, control_value);
      u_agent.hold_cpl = 1;
      u_agent.hold_answers = 1;
      send_request(line, 4'h5);
      wait_sent(200);
      index = newest_request(line);
      wait_answered(index, 400);
      wait_cycles(30);

      // release on the read edge plus the shift: cpl_ready follows hold_cpl
      // at the next edge, and the completion transfers at the edge after
      queue_race_snoop(link, line, 2, edges);
      race_edges(edges + RACE_READ_EDGES + shift - 2);
      u_agent.hold_cpl = 0;
      wait_released(index, 50);
      wait_snoop_offered(line, 60, $sformatf("after the release of %s", u_ref.request_text(index)));
      `PAU_TB_ONE_LINK(link, hold_tx, 1)
      send_request(line, 4'h9);
      wait_sent(200);
      write_back = newest_request(line);
      u_agent.hold_answers = 0;
      wait_snoop_answered(line, 100);
      wait_cycles(40);
      expect_response_held(line, write_back, $sformatf("while l%0d_tx_ready held the write-back's header", link));
      `PAU_TB_ONE_LINK(link, hold_tx, 0)
      settle(2000);
      expect_response_after(line, write_back);
    end
    progress("releases in the lookup cycle done");
  endtask

  // The snoop copy row of a line is written on the edge that reads it for a
  // snoop of another line of the set. The row still holds the snoop's line
  // from an earlier request, and the slot of that request is held by a read
  // whose response waits in the unit, so a hit on the old row would park the
  // snoop behind an unrelated read.
  task automatic written_row_case();
    for (int trial = 0; trial < 3; trial++) begin
      int shift;
      int link;
      int set;
      int edges;
      int old_index;
      int read_index;
      int fillers;
      line_t base;
      line_t line;
      line_t writer;
      line_t reader;
      shift = trial - 1;
      set = 17 + trial * 40;
      base = 46'h1820_0000 + (line_t'(trial) << 20);
      link = steer(line_in_set(base, set), control_value);
      line = set_line_on_link(base, set, link);
      writer = set_line_on_link(base + (line_t'(1) << 16), set, link ^ 3);

      // leave the snoop's line in way 0 of the set, then bring its slot round again
      send_request(line, 4'h4);
      wait_sent(200);
      old_index = newest_request(line);
      wait_released(old_index, 400);
      fillers = (u_ref.requests[old_index].slot - u_ref.expected_slot[link] + 32) % 32;
      for (int count = 0; count < fillers; count++) begin
        send_request(line_off_set(base + (line_t'(2 + count) << 16), link, set), 4'h6);
      end
      wait_sent(400);
      settle(2000);
      u_agent.hold_rsp = 1;
      reader = line_off_set(base + (line_t'(40) << 16), link, set);
      send_request(reader, 4'h1);
      wait_sent(200);
      read_index = newest_request(reader);
      wait_answered(read_index, 400);
      if (u_ref.requests[read_index].slot != u_ref.requests[old_index].slot) begin
        u_ref.fail($sformatf("written-row case: %s has slot %0d, expected that of %s", u_ref.request_text(read_index),
                             u_ref.requests[read_index].slot, u_ref.request_text(old_index)));
      end
      wait_cycles(30);

      // accept the writer so that its row lands on the read edge plus the
      // shift: the agent offers a queued request at the next edge, and the
      // unit takes it at the edge after
      queue_race_snoop(link, line, 2 - shift, edges);
      race_edges(edges + RACE_READ_EDGES - RACE_WRITE_EDGES + shift - 2);
      send_request(writer, 4'h5);
      wait_snoop_offered(line, 150, $sformatf("while %s of another line held the slot of %s",
                                              u_ref.request_text(read_index), u_ref.request_text(old_index)));
      u_agent.hold_rsp = 0;
      settle(3000);
    end
    progress("rows written on the lookup edge done");
  endtask

  // A request admitted around the lookup of a snoop of its line from another
  // link, with its answer held at its link. The snoop must be bound to it,
  // so that the response leaves on the request's link after its header.
  task automatic admit_lookup_case();
    for (int trial = 0; trial < 8; trial++) begin
      int shift;
      int link;
      int edges;
      line_t line;
      shift = trial % 4 - 2;
      link = trial % 4;
      line = line_on_link(46'h1830_0000 + line_t'(trial * 64), link, control_value);
      `PAU_TB_ONE_LINK(link, hold_answers, 1)

      // admit the request on the edge after the read edge, plus the shift
      queue_race_snoop(link ^ 1, line, -shift, edges);
      race_edges(edges + RACE_READ_EDGES + 1 - RACE_ADMIT_EDGES + shift - 2);
      send_request(line, (trial < 4) ? 4'h1 : 4'h9);
      wait_sent(200);
      wait_snoop_offered(line, 200, "");
      wait_cycles(60);
      `PAU_TB_ONE_LINK(link, hold_answers, 0)
      settle(3000);
    end
    progress("admissions in the lookup cycle done");
  endtask

  // Replays of the pipeline races of the design review
  task automatic pipeline_races();
    u_agent.source = u_agent.SOURCE_QUEUE;
    u_agent.barrier_percent = 0;
    settle(20000);
    set_link_latency(4, 12);
    race_seen_requests = u_ref.request_count;
    race_watch = 1;
    c3_way_race_case();
    release_lookup_case();
    written_row_case();
    admit_lookup_case();
    report_race("c3_way_race");
    report_race("release_lookup_race");
    report_race("written_row_race");
    report_race("admit_lookup_race");
  endtask

  task automatic wait_snoop_answered(line_t line, int limit);
    int waited;
    waited = 0;
    while ((newest_snoop(line) < 0 || !u_ref.snoops[newest_snoop(line)].answered) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      u_ref.fail($sformatf("snoop of line %h not answered within %0d cycles", line, limit));
    end
  endtask

  // Check that a snoop's response has not left yet, and later that it left
  // after the header of a write-back of its line
  task automatic expect_response_held(line_t line, int write_back, string text);
    int snoop;
    snoop = newest_snoop(line);
    if (snoop >= 0 && u_ref.snoops[snoop].done) begin
      u_ref.fail($sformatf("response of %s left %s, before the header of %s", u_ref.snoop_text(snoop), text,
                           u_ref.request_text(write_back)));
    end
  endtask

  task automatic expect_response_after(line_t line, int write_back);
    int snoop;
    snoop = newest_snoop(line);
    if (snoop < 0 || !u_ref.snoops[snoop].done || !u_ref.requests[write_back].headed
        || u_ref.snoops[snoop].out_time <= u_ref.requests[write_back].header_time) begin
      u_ref.fail($sformatf("response of snoop of line %h did not follow the header of %s, which the agent sent before its answer",
                           line, u_ref.request_text(write_back)));
    end
  endtask

  // A snoop looked up while a write-back of its line waits in C2 behind a
  // full set, after the read of the line was released. In trial 0 the agent
  // answers while the write-back still waits. In trial 1 the write-back is
  // admitted after the lookup and before the answer, with its header held at
  // the link.
  task automatic unadmitted_lookup_case();
    for (int trial = 0; trial < 2; trial++) begin
      int set;
      int link;
      int other;
      int read_index;
      int write_back;
      line_t base;
      line_t line;
      line_t holder [2];
      set = 9 + trial * 50;
      base = 46'h1900_0000 + (line_t'(trial) << 20);
      link = steer(line_in_set(base, set), control_value);
      other = link ^ 3;
      line = set_line_on_link(base, set, link);
      holder[0] = set_line_on_link(base + (line_t'(1) << 16), set, other);
      holder[1] = set_line_on_link(base + (line_t'(2) << 16), set, other);

      // read the line, then fill its set and send the write-back
      `PAU_TB_ONE_LINK(other, hold_answers, 1)
      send_request(line, 4'h1);
      send_request(holder[0], 4'h5);
      wait_sent(200);
      read_index = newest_request(line);
      wait_released(read_index, 400);
      wait_headed(newest_request(holder[0]), 200);
      send_request(holder[1], 4'h6);
      send_request(line, 4'h9);
      wait_sent(200);
      write_back = newest_request(line);
      wait_cycles(20);
      if (u_ref.requests[write_back].headed) begin
        u_ref.fail($sformatf("%s left as a third line of set %0d", u_ref.request_text(write_back), set));
      end

      // snoop the line on the link that answered the read
      if (trial == 1) begin
        u_agent.hold_answers = 1;
        `PAU_TB_ONE_LINK(link, hold_tx, 1)
      end
      queue_snoop(link, line);
      wait_snoop_offered(line, 200, "");
      if (trial == 0) begin
        wait_snoop_answered(line, 100);
        wait_cycles(40);
        expect_response_held(line, write_back, "while the write-back waited in C2");
        `PAU_TB_ONE_LINK(other, hold_answers, 0)
      end else begin
        wait_cycles(20);
        `PAU_TB_ONE_LINK(other, hold_answers, 0)
        wait_released(newest_request(holder[0]), 400);
        wait_cycles(40);
        u_agent.hold_answers = 0;
        wait_snoop_answered(line, 100);
        wait_cycles(40);
        expect_response_held(line, write_back, $sformatf("while l%0d_tx_ready held the write-back's header", link));
        `PAU_TB_ONE_LINK(link, hold_tx, 0)
      end
      settle(3000);
      expect_response_after(line, write_back);
    end
    progress("lookups while a write-back waits done");
  endtask

  // A snoop bound to a read of its line that is released before the agent
  // answers. The agent sends a write-back of the line after the release and
  // answers after it or with it, so the response must follow the write-back's
  // header, which the link holds back. Trial 0 is the order of the message
  // model, with the snoop parked behind the read. In trials 1 and 2 the read
  // is released one and two edges before the answer.
  task automatic unbind_answer_case();
    for (int trial = 0; trial < 3; trial++) begin
      int link;
      int read_index;
      int write_back;
      int shift;
      line_t line;
      link = trial + 1;
      shift = trial - 1;
      line = line_on_link(46'h1910_0000 + line_t'(trial * 64), link, control_value);
      if (trial == 0) begin
        u_agent.hold_rsp = 1;
        send_request(line, 4'h1);
        wait_sent(200);
        read_index = newest_request(line);
        wait_answered(read_index, 400);
        wait_cycles(30);
        queue_snoop(link, line);
        wait_snoop_sent(line, 200);
        wait_cycles(40);
        if (u_ref.snoops[newest_snoop(line)].offered) begin
          u_ref.fail($sformatf("snoop of line %h offered before the release of %s, whose response was in the unit",
                               line, u_ref.request_text(read_index)));
        end
        `PAU_TB_ONE_LINK(link, hold_tx, 1)
        u_agent.hold_answers = 1;
        u_agent.hold_rsp = 0;
        wait_released(read_index, 50);
        send_request(line, 4'hA);
        wait_sent(200);
        write_back = newest_request(line);
        wait_snoop_offered(line, 100, "after the release");
        wait_cycles(10);
        u_agent.hold_answers = 0;
      end else begin
        `PAU_TB_ONE_LINK(link, hold_answers, 1)
        u_agent.hold_answers = 1;
        send_request(line, 4'h1);
        wait_sent(200);
        read_index = newest_request(line);
        wait_headed(read_index, 200);
        queue_snoop(link, line);
        wait_snoop_offered(line, 200, "");
        wait_cycles(10);
        u_agent.hold_rsp = 1;
        `PAU_TB_ONE_LINK(link, hold_answers, 0)
        wait_answered(read_index, 400);
        wait_cycles(30);
        `PAU_TB_ONE_LINK(link, hold_tx, 1)

        // release the read two edges after rsp_ready rises, then answer and
        // send the write-back one edge after the release plus the shift
        race_edges(1);
        u_agent.hold_rsp = 0;
        race_edges(2 + shift);
        u_agent.hold_answers = 0;
        send_request(line, 4'hA);
        wait_sent(200);
        write_back = newest_request(line);
      end
      wait_snoop_answered(line, 100);
      wait_cycles(40);
      expect_response_held(line, write_back, $sformatf("while l%0d_tx_ready held the write-back's header", link));
      `PAU_TB_ONE_LINK(link, hold_tx, 0)
      settle(3000);
      expect_response_after(line, write_back);
    end
    progress("releases before the answer done");
  endtask

  // Replays of the snoop races of the design review
  task automatic snoop_races();
    settle(20000);
    set_link_latency(4, 12);
    u_agent.answer_low = 1;
    u_agent.answer_high = 3;
    race_seen_requests = u_ref.request_count;
    race_watch = 1;
    unadmitted_lookup_case();
    unbind_answer_case();
    report_race("unadmitted_lookup_race");
    report_race("unbind_answer_race");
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
