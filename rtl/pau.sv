// Quillota-PAU top level

module pau #(
  parameter int HDR_FIFO_DEPTH = 3
) (
  // South: clocks and core reset
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_clk,

  // South: requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [51:6]  req_addr,
  input  logic [3:0]   req_opcode,
  input  logic [9:0]   req_tag,

  // South: write-back data
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [255:0] wb_data,

  // South: responses
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [9:0]   rsp_tag,
  output logic [1:0]   rsp_status,
  output logic [255:0] rsp_data,
  output logic         rsp_last,

  // South: completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [9:0]   cpl_tag,
  output logic [1:0]   cpl_status,

  // South: snoops to the agent and its responses
  output logic         snp_valid,
  input  logic         snp_ready,
  output logic [51:6]  snp_addr,
  output logic [2:0]   snp_opcode,
  output logic [4:0]   snp_id,
  input  logic         snp_rsp_valid,
  output logic         snp_rsp_ready,
  input  logic [4:0]   snp_rsp_id,
  input  logic [2:0]   snp_rsp_opcode,

  // West: links 0 and 1
  input  logic         lnk01_clk,
  input  logic         lnk01_rst_n,
  output logic         lnk01_flush_req,
  input  logic         lnk01_flush_ack,

  // Link 0
  output logic         l0_tx_valid,
  input  logic         l0_tx_ready,
  output logic [51:6]  l0_tx_addr,
  output logic [3:0]   l0_tx_opcode,
  output logic [4:0]   l0_tx_slot,
  output logic         l0_snp_rsp_valid,
  input  logic         l0_snp_rsp_ready,
  output logic [7:0]   l0_snp_rsp_id,
  output logic [2:0]   l0_snp_rsp_opcode,
  output logic [1:0]   l0_snp_rsp_origin,
  output logic         l0_txd_valid,
  input  logic         l0_txd_ready,
  output logic [127:0] l0_txd_data,
  output logic         l0_txd_last,
  input  logic         l0_rx_valid,
  output logic         l0_rx_ready,
  input  logic [4:0]   l0_rx_slot,
  input  logic [1:0]   l0_rx_status,
  input  logic [127:0] l0_rx_data,
  input  logic         l0_rx_last,
  input  logic         l0_snp_valid,
  output logic         l0_snp_ready,
  input  logic [51:6]  l0_snp_addr,
  input  logic [2:0]   l0_snp_opcode,
  input  logic [7:0]   l0_snp_id,


  // Link 1
  output logic         l1_tx_valid,
  input  logic         l1_tx_ready,
  output logic [51:6]  l1_tx_addr,
  output logic [3:0]   l1_tx_opcode,
  output logic [4:0]   l1_tx_slot,
  output logic         l1_snp_rsp_valid,
  input  logic         l1_snp_rsp_ready,
  output logic [7:0]   l1_snp_rsp_id,
  output logic [2:0]   l1_snp_rsp_opcode,
  output logic [1:0]   l1_snp_rsp_origin,
  output logic         l1_txd_valid,
  input  logic         l1_txd_ready,
  output logic [127:0] l1_txd_data,
  output logic         l1_txd_last,
  input  logic         l1_rx_valid,
  output logic         l1_rx_ready,
  input  logic [4:0]   l1_rx_slot,
  input  logic [1:0]   l1_rx_status,
  input  logic [127:0] l1_rx_data,
  input  logic         l1_rx_last,
  input  logic         l1_snp_valid,
  output logic         l1_snp_ready,
  input  logic [51:6]  l1_snp_addr,
  input  logic [2:0]   l1_snp_opcode,
  input  logic [7:0]   l1_snp_id,


  // East: links 2 and 3
  input  logic         lnk23_clk,
  input  logic         lnk23_rst_n,
  output logic         lnk23_flush_req,
  input  logic         lnk23_flush_ack,

  // Link 2
  output logic         l2_tx_valid,
  input  logic         l2_tx_ready,
  output logic [51:6]  l2_tx_addr,
  output logic [3:0]   l2_tx_opcode,
  output logic [4:0]   l2_tx_slot,
  output logic         l2_snp_rsp_valid,
  input  logic         l2_snp_rsp_ready,
  output logic [7:0]   l2_snp_rsp_id,
  output logic [2:0]   l2_snp_rsp_opcode,
  output logic [1:0]   l2_snp_rsp_origin,
  output logic         l2_txd_valid,
  input  logic         l2_txd_ready,
  output logic [127:0] l2_txd_data,
  output logic         l2_txd_last,
  input  logic         l2_rx_valid,
  output logic         l2_rx_ready,
  input  logic [4:0]   l2_rx_slot,
  input  logic [1:0]   l2_rx_status,
  input  logic [127:0] l2_rx_data,
  input  logic         l2_rx_last,
  input  logic         l2_snp_valid,
  output logic         l2_snp_ready,
  input  logic [51:6]  l2_snp_addr,
  input  logic [2:0]   l2_snp_opcode,
  input  logic [7:0]   l2_snp_id,


  // Link 3
  output logic         l3_tx_valid,
  input  logic         l3_tx_ready,
  output logic [51:6]  l3_tx_addr,
  output logic [3:0]   l3_tx_opcode,
  output logic [4:0]   l3_tx_slot,
  output logic         l3_snp_rsp_valid,
  input  logic         l3_snp_rsp_ready,
  output logic [7:0]   l3_snp_rsp_id,
  output logic [2:0]   l3_snp_rsp_opcode,
  output logic [1:0]   l3_snp_rsp_origin,
  output logic         l3_txd_valid,
  input  logic         l3_txd_ready,
  output logic [127:0] l3_txd_data,
  output logic         l3_txd_last,
  input  logic         l3_rx_valid,
  output logic         l3_rx_ready,
  input  logic [4:0]   l3_rx_slot,
  input  logic [1:0]   l3_rx_status,
  input  logic [127:0] l3_rx_data,
  input  logic         l3_rx_last,
  input  logic         l3_snp_valid,
  output logic         l3_snp_ready,
  input  logic [51:6]  l3_snp_addr,
  input  logic [2:0]   l3_snp_opcode,
  input  logic [7:0]   l3_snp_id,
  // North: APB
  input  logic         pclk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // North: test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                clk_core;
  logic                clk_lnk01;
  logic                clk_lnk23;
  logic                clk_apb;
  logic                rst_core_n;
  logic                rst_core01_n;
  logic                rst_core23_n;
  logic                rst_lnk01_n;
  logic                rst_lnk23_n;
  logic                rst_apb_n;
  logic                port_rst_lnk01_n;
  logic                port_rst_lnk23_n;
  logic                pair_rst01_n;
  logic                pair_rst23_n;
  logic                link_open01;
  logic                link_open23;
  logic                pair_open01;
  logic                pair_open23;
  logic                intake_open;
  logic                ctl_valid;
  logic [1:0]          hash_sel;
  logic [3:0]          link_enable;

  logic [3:0]          reqq_wr_valid;
  logic [3:0]          reqq_wr_ready;
  logic [3:0][54:0]    reqq_wr_data;
  logic [3:0][2:0]     reqq_wr_level;
  logic [3:0]          reqq_rd_valid;
  logic [3:0]          reqq_rd_ready;
  logic [3:0][54:0]    reqq_rd_data;
  logic [3:0]          reqq_rd_next_valid;
  logic [3:0][54:0]    reqq_rd_next_data;
  logic [3:0]          srspq_wr_valid;
  logic [3:0]          srspq_wr_ready;
  logic [3:0][12:0]    srspq_wr_data;
  logic [3:0][2:0]     srspq_wr_level;
  logic [3:0]          srspq_rd_valid;
  logic [3:0]          srspq_rd_ready;
  logic [3:0][12:0]    srspq_rd_data;
  logic [3:0]          srspq_rd_next_valid;
  logic [3:0][12:0]    srspq_rd_next_data;
  logic [3:0]          rspq_wr_valid;
  logic [3:0]          rspq_wr_ready;
  logic [3:0][6:0]     rspq_wr_data;
  logic [3:0][2:0]     rspq_wr_level;
  logic [3:0]          rspq_rd_valid;
  logic [3:0]          rspq_rd_ready;
  logic [3:0][6:0]     rspq_rd_data;
  // The core reads the response and snoop queues at their head only, so their
  // next-entry outputs have no reader and synthesis removes the logic behind them.
  logic [3:0]          rspq_rd_next_valid;
  logic [3:0][6:0]     rspq_rd_next_data;
  logic [3:0]          snpq_wr_valid;
  logic [3:0]          snpq_wr_ready;
  logic [3:0][62:0]    snpq_wr_data;
  logic [3:0][2:0]     snpq_wr_level;
  logic [3:0]          snpq_rd_valid;
  logic [3:0]          snpq_rd_ready;
  logic [3:0][62:0]    snpq_rd_data;
  logic [3:0]          snpq_rd_next_valid;
  logic [3:0][62:0]    snpq_rd_next_data;

  logic [3:0]          rob_wr_en;
  logic [3:0][6:0]     rob_wr_row;
  logic [3:0][127:0]   rob_wr_data;
  logic [3:0]          rob_rd_en;
  logic [3:0][6:0]     rob_rd_row;
  logic [3:0][127:0]   rob_rd_data;
  logic [3:0]          wbb_wr_en;
  logic [3:0][5:0]     wbb_wr_row;
  logic [3:0][127:0]   wbb_wr_data;
  logic [3:0][4:0]     wbb_wr_gray;
  logic [3:0]          wbb_rd_en;
  logic [3:0][5:0]     wbb_rd_row;
  logic [3:0][127:0]   wbb_rd_data;
  logic [3:0][4:0]     wbb_rd_gray;

  logic [3:0]          link_rst_n;
  logic                intake_head_valid;
  logic [51:6]         intake_head_address;
  logic [3:0]          intake_head_opcode;
  logic [9:0]          intake_head_tag;
  logic                intake_head_take;
  logic [1:0]          intake_entry_valid;
  logic [1:0][51:6]    intake_entry_address;
  logic                writeback_room;
  logic                wb_push_valid;
  logic [1:0]          wb_push_link;
  logic                wb_push_down;

  logic [3:0]          notice_valid;
  logic [3:0][4:0]     notice_slot;
  logic [3:0][1:0]     notice_status;
  logic [3:0][5:0]     rsp_count;
  logic [3:0][4:0]     present_slot;
  logic [3:0][5:0]     order_tail_seq;
  logic [3:0]          order_head_has_data;
  logic [3:0]          order_head_done;
  logic [3:0][1:0]     order_head_status;
  logic [3:0][9:0]     order_head_tag;
  logic [3:0][6:0]     order_head_set;
  logic [3:0]          order_head_way;
  logic [3:0][4:0]     fetch_slot;
  logic [3:0]          fetch_has_data;
  logic [3:0]          fetch_done;
  logic                barrier_valid;
  logic [9:0]          barrier_tag;
  logic                barrier_done;
  logic [3:0]          release_valid;
  logic [3:0][4:0]     release_slot;
  logic                release_line_valid;
  logic [6:0]          release_line_set;
  logic                release_line_way;
  logic                release_completion_valid;
  logic [6:0]          release_completion_set;
  logic                release_completion_way;

  logic                olt_wr_en;
  logic [6:0]          olt_wr_set;
  logic                olt_wr_way;
  logic [63:0]         olt_wr_data;
  logic [255:0]        olt_valid;
  logic                c2_valid;
  logic [51:6]         c2_line;
  logic                c3_valid;
  logic [51:6]         c3_line;
  logic [6:0]          c3_set;
  logic                c3_way;
  logic                c4_valid;
  logic [51:6]         c4_line;
  logic [1:0]          c4_link;
  logic [5:0]          c4_seq;
  logic [6:0]          c4_set;
  logic                c4_way;
  logic                admit_valid;
  logic [51:6]         admit_line;
  logic [9:0]          admit_tag;
  logic [3:0]          admit_opcode;
  logic [1:0]          admit_link;
  logic [6:0]          admit_set;
  logic                admit_way;
  logic                admit_down;
  logic [3:0]          slot_free;
  logic [3:0]          header_room;
  logic                drained;
  logic [3:0]          pend_valid;
  logic [3:0][51:6]    pend_line;
  logic [3:0][31:0]    slot_done;
  logic [3:0][5:0]     hdr_left_seq;

  // Select the scan clock on every root in scan mode
  pau_clock_mux u_clock_mux_core (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
  );

  pau_clock_mux u_clock_mux_lnk01 (
    .clk_func  (lnk01_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_lnk01)
  );

  pau_clock_mux u_clock_mux_lnk23 (
    .clk_func  (lnk23_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_lnk23)
  );

  pau_clock_mux u_clock_mux_apb (
    .clk_func  (pclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_apb)
  );

  // Synchronize the resets
  // A link pair and the core halves of its FIFOs are reset by either the
  // core reset or the pair's own, so both halves of a crossing empty together.
  assign pair_rst01_n = core_rst_n & lnk01_rst_n;
  assign pair_rst23_n = core_rst_n & lnk23_rst_n;

  pau_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  pau_reset_sync u_reset_sync_core01 (
    .clk       (clk_core),
    .rst_in_n  (pair_rst01_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core01_n)
  );

  pau_reset_sync u_reset_sync_core23 (
    .clk       (clk_core),
    .rst_in_n  (pair_rst23_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core23_n)
  );

  pau_reset_sync u_reset_sync_lnk01 (
    .clk       (clk_lnk01),
    .rst_in_n  (pair_rst01_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_lnk01_n)
  );

  pau_reset_sync u_reset_sync_lnk23 (
    .clk       (clk_lnk23),
    .rst_in_n  (pair_rst23_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_lnk23_n)
  );

  // Gate the link ports from reset copies of their own, so that the AND at
  // each port does not wait behind the buffer tree of the domain reset.
  // Both copies assert together. The port copy may release one edge apart
  // from the other, while every valid and ready register behind it is still
  // clear.
  pau_reset_sync u_reset_sync_lnk01_port (
    .clk       (clk_lnk01),
    .rst_in_n  (pair_rst01_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_rst_lnk01_n)
  );

  pau_reset_sync u_reset_sync_lnk23_port (
    .clk       (clk_lnk23),
    .rst_in_n  (pair_rst23_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_rst_lnk23_n)
  );

  pau_reset_sync u_reset_sync_apb (
    .clk       (clk_apb),
    .rst_in_n  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_apb_n)
  );

  // Flush each link pair after its reset
  pau_link_flush u_flush_lnk01 (
    .clk        (clk_lnk01),
    .rst_n      (rst_lnk01_n),
    .port_rst_n (port_rst_lnk01_n),
    .flush_req  (lnk01_flush_req),
    .flush_ack  (lnk01_flush_ack),
    .link_open  (link_open01)
  );

  pau_link_flush u_flush_lnk23 (
    .clk        (clk_lnk23),
    .rst_n      (rst_lnk23_n),
    .port_rst_n (port_rst_lnk23_n),
    .flush_req  (lnk23_flush_req),
    .flush_ack  (lnk23_flush_ack),
    .link_open  (link_open23)
  );

  pau_sync #(
    .WIDTH (1)
  ) u_pair_open01_sync (
    .clk   (clk_core),
    .rst_n (rst_core01_n),
    .d     (link_open01),
    .q     (pair_open01)
  );

  pau_sync #(
    .WIDTH (1)
  ) u_pair_open23_sync (
    .clk   (clk_core),
    .rst_n (rst_core23_n),
    .d     (link_open23),
    .q     (pair_open23)
  );

  // Cross the link 0 headers
  pau_async_fifo #(
    .WIDTH (55),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_reqq_l0 (
    .wr_clk        (clk_core),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_core01_n),
    .wr_valid      (reqq_wr_valid[0]),
    .wr_ready      (reqq_wr_ready[0]),
    .wr_data       (reqq_wr_data[0]),
    .wr_level      (reqq_wr_level[0]),
    .rd_clk        (clk_lnk01),
    .rd_rst_n      (rst_lnk01_n),
    .rd_valid      (reqq_rd_valid[0]),
    .rd_ready      (reqq_rd_ready[0]),
    .rd_data       (reqq_rd_data[0]),
    .rd_next_valid (reqq_rd_next_valid[0]),
    .rd_next_data  (reqq_rd_next_data[0])
  );

  pau_async_fifo #(
    .WIDTH (13),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_srspq_l0 (
    .wr_clk        (clk_core),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_core01_n),
    .wr_valid      (srspq_wr_valid[0]),
    .wr_ready      (srspq_wr_ready[0]),
    .wr_data       (srspq_wr_data[0]),
    .wr_level      (srspq_wr_level[0]),
    .rd_clk        (clk_lnk01),
    .rd_rst_n      (rst_lnk01_n),
    .rd_valid      (srspq_rd_valid[0]),
    .rd_ready      (srspq_rd_ready[0]),
    .rd_data       (srspq_rd_data[0]),
    .rd_next_valid (srspq_rd_next_valid[0]),
    .rd_next_data  (srspq_rd_next_data[0])
  );

  pau_async_fifo #(
    .WIDTH (7),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_rspq_l0 (
    .wr_clk        (clk_lnk01),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_lnk01_n),
    .wr_valid      (rspq_wr_valid[0]),
    .wr_ready      (rspq_wr_ready[0]),
    .wr_data       (rspq_wr_data[0]),
    .wr_level      (rspq_wr_level[0]),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core01_n),
    .rd_valid      (rspq_rd_valid[0]),
    .rd_ready      (rspq_rd_ready[0]),
    .rd_data       (rspq_rd_data[0]),
    .rd_next_valid (rspq_rd_next_valid[0]),
    .rd_next_data  (rspq_rd_next_data[0])
  );

  pau_async_fifo #(
    .WIDTH (63),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_snpq_l0 (
    .wr_clk        (clk_lnk01),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_lnk01_n),
    .wr_valid      (snpq_wr_valid[0]),
    .wr_ready      (snpq_wr_ready[0]),
    .wr_data       (snpq_wr_data[0]),
    .wr_level      (snpq_wr_level[0]),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core01_n),
    .rd_valid      (snpq_rd_valid[0]),
    .rd_ready      (snpq_rd_ready[0]),
    .rd_data       (snpq_rd_data[0]),
    .rd_next_valid (snpq_rd_next_valid[0]),
    .rd_next_data  (snpq_rd_next_data[0])
  );

  // Cross the link 1 headers
  pau_async_fifo #(
    .WIDTH (55),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_reqq_l1 (
    .wr_clk        (clk_core),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_core01_n),
    .wr_valid      (reqq_wr_valid[1]),
    .wr_ready      (reqq_wr_ready[1]),
    .wr_data       (reqq_wr_data[1]),
    .wr_level      (reqq_wr_level[1]),
    .rd_clk        (clk_lnk01),
    .rd_rst_n      (rst_lnk01_n),
    .rd_valid      (reqq_rd_valid[1]),
    .rd_ready      (reqq_rd_ready[1]),
    .rd_data       (reqq_rd_data[1]),
    .rd_next_valid (reqq_rd_next_valid[1]),
    .rd_next_data  (reqq_rd_next_data[1])
  );

  pau_async_fifo #(
    .WIDTH (13),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_srspq_l1 (
    .wr_clk        (clk_core),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_core01_n),
    .wr_valid      (srspq_wr_valid[1]),
    .wr_ready      (srspq_wr_ready[1]),
    .wr_data       (srspq_wr_data[1]),
    .wr_level      (srspq_wr_level[1]),
    .rd_clk        (clk_lnk01),
    .rd_rst_n      (rst_lnk01_n),
    .rd_valid      (srspq_rd_valid[1]),
    .rd_ready      (srspq_rd_ready[1]),
    .rd_data       (srspq_rd_data[1]),
    .rd_next_valid (srspq_rd_next_valid[1]),
    .rd_next_data  (srspq_rd_next_data[1])
  );

  pau_async_fifo #(
    .WIDTH (7),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_rspq_l1 (
    .wr_clk        (clk_lnk01),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_lnk01_n),
    .wr_valid      (rspq_wr_valid[1]),
    .wr_ready      (rspq_wr_ready[1]),
    .wr_data       (rspq_wr_data[1]),
    .wr_level      (rspq_wr_level[1]),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core01_n),
    .rd_valid      (rspq_rd_valid[1]),
    .rd_ready      (rspq_rd_ready[1]),
    .rd_data       (rspq_rd_data[1]),
    .rd_next_valid (rspq_rd_next_valid[1]),
    .rd_next_data  (rspq_rd_next_data[1])
  );

  pau_async_fifo #(
    .WIDTH (63),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_snpq_l1 (
    .wr_clk        (clk_lnk01),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_lnk01_n),
    .wr_valid      (snpq_wr_valid[1]),
    .wr_ready      (snpq_wr_ready[1]),
    .wr_data       (snpq_wr_data[1]),
    .wr_level      (snpq_wr_level[1]),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core01_n),
    .rd_valid      (snpq_rd_valid[1]),
    .rd_ready      (snpq_rd_ready[1]),
    .rd_data       (snpq_rd_data[1]),
    .rd_next_valid (snpq_rd_next_valid[1]),
    .rd_next_data  (snpq_rd_next_data[1])
  );

  // Cross the link 2 headers
  pau_async_fifo #(
    .WIDTH (55),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_reqq_l2 (
    .wr_clk        (clk_core),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_core23_n),
    .wr_valid      (reqq_wr_valid[2]),
    .wr_ready      (reqq_wr_ready[2]),
    .wr_data       (reqq_wr_data[2]),
    .wr_level      (reqq_wr_level[2]),
    .rd_clk        (clk_lnk23),
    .rd_rst_n      (rst_lnk23_n),
    .rd_valid      (reqq_rd_valid[2]),
    .rd_ready      (reqq_rd_ready[2]),
    .rd_data       (reqq_rd_data[2]),
    .rd_next_valid (reqq_rd_next_valid[2]),
    .rd_next_data  (reqq_rd_next_data[2])
  );

  pau_async_fifo #(
    .WIDTH (13),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_srspq_l2 (
    .wr_clk        (clk_core),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_core23_n),
    .wr_valid      (srspq_wr_valid[2]),
    .wr_ready      (srspq_wr_ready[2]),
    .wr_data       (srspq_wr_data[2]),
    .wr_level      (srspq_wr_level[2]),
    .rd_clk        (clk_lnk23),
    .rd_rst_n      (rst_lnk23_n),
    .rd_valid      (srspq_rd_valid[2]),
    .rd_ready      (srspq_rd_ready[2]),
    .rd_data       (srspq_rd_data[2]),
    .rd_next_valid (srspq_rd_next_valid[2]),
    .rd_next_data  (srspq_rd_next_data[2])
  );

  pau_async_fifo #(
    .WIDTH (7),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_rspq_l2 (
    .wr_clk        (clk_lnk23),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_lnk23_n),
    .wr_valid      (rspq_wr_valid[2]),
    .wr_ready      (rspq_wr_ready[2]),
    .wr_data       (rspq_wr_data[2]),
    .wr_level      (rspq_wr_level[2]),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core23_n),
    .rd_valid      (rspq_rd_valid[2]),
    .rd_ready      (rspq_rd_ready[2]),
    .rd_data       (rspq_rd_data[2]),
    .rd_next_valid (rspq_rd_next_valid[2]),
    .rd_next_data  (rspq_rd_next_data[2])
  );

  pau_async_fifo #(
    .WIDTH (63),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_snpq_l2 (
    .wr_clk        (clk_lnk23),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_lnk23_n),
    .wr_valid      (snpq_wr_valid[2]),
    .wr_ready      (snpq_wr_ready[2]),
    .wr_data       (snpq_wr_data[2]),
    .wr_level      (snpq_wr_level[2]),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core23_n),
    .rd_valid      (snpq_rd_valid[2]),
    .rd_ready      (snpq_rd_ready[2]),
    .rd_data       (snpq_rd_data[2]),
    .rd_next_valid (snpq_rd_next_valid[2]),
    .rd_next_data  (snpq_rd_next_data[2])
  );

  // Cross the link 3 headers
  pau_async_fifo #(
    .WIDTH (55),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_reqq_l3 (
    .wr_clk        (clk_core),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_core23_n),
    .wr_valid      (reqq_wr_valid[3]),
    .wr_ready      (reqq_wr_ready[3]),
    .wr_data       (reqq_wr_data[3]),
    .wr_level      (reqq_wr_level[3]),
    .rd_clk        (clk_lnk23),
    .rd_rst_n      (rst_lnk23_n),
    .rd_valid      (reqq_rd_valid[3]),
    .rd_ready      (reqq_rd_ready[3]),
    .rd_data       (reqq_rd_data[3]),
    .rd_next_valid (reqq_rd_next_valid[3]),
    .rd_next_data  (reqq_rd_next_data[3])
  );

  pau_async_fifo #(
    .WIDTH (13),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_srspq_l3 (
    .wr_clk        (clk_core),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_core23_n),
    .wr_valid      (srspq_wr_valid[3]),
    .wr_ready      (srspq_wr_ready[3]),
    .wr_data       (srspq_wr_data[3]),
    .wr_level      (srspq_wr_level[3]),
    .rd_clk        (clk_lnk23),
    .rd_rst_n      (rst_lnk23_n),
    .rd_valid      (srspq_rd_valid[3]),
    .rd_ready      (srspq_rd_ready[3]),
    .rd_data       (srspq_rd_data[3]),
    .rd_next_valid (srspq_rd_next_valid[3]),
    .rd_next_data  (srspq_rd_next_data[3])
  );

  pau_async_fifo #(
    .WIDTH (7),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_rspq_l3 (
    .wr_clk        (clk_lnk23),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_lnk23_n),
    .wr_valid      (rspq_wr_valid[3]),
    .wr_ready      (rspq_wr_ready[3]),
    .wr_data       (rspq_wr_data[3]),
    .wr_level      (rspq_wr_level[3]),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core23_n),
    .rd_valid      (rspq_rd_valid[3]),
    .rd_ready      (rspq_rd_ready[3]),
    .rd_data       (rspq_rd_data[3]),
    .rd_next_valid (rspq_rd_next_valid[3]),
    .rd_next_data  (rspq_rd_next_data[3])
  );

  pau_async_fifo #(
    .WIDTH (63),
    .DEPTH (HDR_FIFO_DEPTH)
  ) u_snpq_l3 (
    .wr_clk        (clk_lnk23),
    .scan_en       (scan_en),
    .wr_rst_n      (rst_lnk23_n),
    .wr_valid      (snpq_wr_valid[3]),
    .wr_ready      (snpq_wr_ready[3]),
    .wr_data       (snpq_wr_data[3]),
    .wr_level      (snpq_wr_level[3]),
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core23_n),
    .rd_valid      (snpq_rd_valid[3]),
    .rd_ready      (snpq_rd_ready[3]),
    .rd_data       (snpq_rd_data[3]),
    .rd_next_valid (snpq_rd_next_valid[3]),
    .rd_next_data  (snpq_rd_next_data[3])
  );

  // Store response lines and write-back lines
  pau_ram_128x64 u_rob_l0_lo (
    .wr_clk  (clk_lnk01),
    .wr_en   (rob_wr_en[0]),
    .wr_addr (rob_wr_row[0]),
    .wr_data (rob_wr_data[0][63:0]),
    .rd_clk  (clk_core),
    .rd_en   (rob_rd_en[0]),
    .rd_addr (rob_rd_row[0]),
    .rd_data (rob_rd_data[0][63:0])
  );

  pau_ram_128x64 u_rob_l0_hi (
    .wr_clk  (clk_lnk01),
    .wr_en   (rob_wr_en[0]),
    .wr_addr (rob_wr_row[0]),
    .wr_data (rob_wr_data[0][127:64]),
    .rd_clk  (clk_core),
    .rd_en   (rob_rd_en[0]),
    .rd_addr (rob_rd_row[0]),
    .rd_data (rob_rd_data[0][127:64])
  );

  pau_ram_64x64 u_wbb_l0_lo (
    .wr_clk  (clk_core),
    .wr_en   (wbb_wr_en[0]),
    .wr_addr (wbb_wr_row[0]),
    .wr_data (wbb_wr_data[0][63:0]),
    .rd_clk  (clk_lnk01),
    .rd_en   (wbb_rd_en[0]),
    .rd_addr (wbb_rd_row[0]),
    .rd_data (wbb_rd_data[0][63:0])
  );

  pau_ram_64x64 u_wbb_l0_hi (
    .wr_clk  (clk_core),
    .wr_en   (wbb_wr_en[0]),
    .wr_addr (wbb_wr_row[0]),
    .wr_data (wbb_wr_data[0][127:64]),
    .rd_clk  (clk_lnk01),
    .rd_en   (wbb_rd_en[0]),
    .rd_addr (wbb_rd_row[0]),
    .rd_data (wbb_rd_data[0][127:64])
  );

  pau_ram_128x64 u_rob_l1_lo (
    .wr_clk  (clk_lnk01),
    .wr_en   (rob_wr_en[1]),
    .wr_addr (rob_wr_row[1]),
    .wr_data (rob_wr_data[1][63:0]),
    .rd_clk  (clk_core),
    .rd_en   (rob_rd_en[1]),
    .rd_addr (rob_rd_row[1]),
    .rd_data (rob_rd_data[1][63:0])
  );

  pau_ram_128x64 u_rob_l1_hi (
    .wr_clk  (clk_lnk01),
    .wr_en   (rob_wr_en[1]),
    .wr_addr (rob_wr_row[1]),
    .wr_data (rob_wr_data[1][127:64]),
    .rd_clk  (clk_core),
    .rd_en   (rob_rd_en[1]),
    .rd_addr (rob_rd_row[1]),
    .rd_data (rob_rd_data[1][127:64])
  );

  pau_ram_64x64 u_wbb_l1_lo (
    .wr_clk  (clk_core),
    .wr_en   (wbb_wr_en[1]),
    .wr_addr (wbb_wr_row[1]),
    .wr_data (wbb_wr_data[1][63:0]),
    .rd_clk  (clk_lnk01),
    .rd_en   (wbb_rd_en[1]),
    .rd_addr (wbb_rd_row[1]),
    .rd_data (wbb_rd_data[1][63:0])
  );

  pau_ram_64x64 u_wbb_l1_hi (
    .wr_clk  (clk_core),
    .wr_en   (wbb_wr_en[1]),
    .wr_addr (wbb_wr_row[1]),
    .wr_data (wbb_wr_data[1][127:64]),
    .rd_clk  (clk_lnk01),
    .rd_en   (wbb_rd_en[1]),
    .rd_addr (wbb_rd_row[1]),
    .rd_data (wbb_rd_data[1][127:64])
  );

  pau_ram_128x64 u_rob_l2_lo (
    .wr_clk  (clk_lnk23),
    .wr_en   (rob_wr_en[2]),
    .wr_addr (rob_wr_row[2]),
    .wr_data (rob_wr_data[2][63:0]),
    .rd_clk  (clk_core),
    .rd_en   (rob_rd_en[2]),
    .rd_addr (rob_rd_row[2]),
    .rd_data (rob_rd_data[2][63:0])
  );

  pau_ram_128x64 u_rob_l2_hi (
    .wr_clk  (clk_lnk23),
    .wr_en   (rob_wr_en[2]),
    .wr_addr (rob_wr_row[2]),
    .wr_data (rob_wr_data[2][127:64]),
    .rd_clk  (clk_core),
    .rd_en   (rob_rd_en[2]),
    .rd_addr (rob_rd_row[2]),
    .rd_data (rob_rd_data[2][127:64])
  );

  pau_ram_64x64 u_wbb_l2_lo (
    .wr_clk  (clk_core),
    .wr_en   (wbb_wr_en[2]),
    .wr_addr (wbb_wr_row[2]),
    .wr_data (wbb_wr_data[2][63:0]),
    .rd_clk  (clk_lnk23),
    .rd_en   (wbb_rd_en[2]),
    .rd_addr (wbb_rd_row[2]),
    .rd_data (wbb_rd_data[2][63:0])
  );

  pau_ram_64x64 u_wbb_l2_hi (
    .wr_clk  (clk_core),
    .wr_en   (wbb_wr_en[2]),
    .wr_addr (wbb_wr_row[2]),
    .wr_data (wbb_wr_data[2][127:64]),
    .rd_clk  (clk_lnk23),
    .rd_en   (wbb_rd_en[2]),
    .rd_addr (wbb_rd_row[2]),
    .rd_data (wbb_rd_data[2][127:64])
  );

  pau_ram_128x64 u_rob_l3_lo (
    .wr_clk  (clk_lnk23),
    .wr_en   (rob_wr_en[3]),
    .wr_addr (rob_wr_row[3]),
    .wr_data (rob_wr_data[3][63:0]),
    .rd_clk  (clk_core),
    .rd_en   (rob_rd_en[3]),
    .rd_addr (rob_rd_row[3]),
    .rd_data (rob_rd_data[3][63:0])
  );

  pau_ram_128x64 u_rob_l3_hi (
    .wr_clk  (clk_lnk23),
    .wr_en   (rob_wr_en[3]),
    .wr_addr (rob_wr_row[3]),
    .wr_data (rob_wr_data[3][127:64]),
    .rd_clk  (clk_core),
    .rd_en   (rob_rd_en[3]),
    .rd_addr (rob_rd_row[3]),
    .rd_data (rob_rd_data[3][127:64])
  );

  pau_ram_64x64 u_wbb_l3_lo (
    .wr_clk  (clk_core),
    .wr_en   (wbb_wr_en[3]),
    .wr_addr (wbb_wr_row[3]),
    .wr_data (wbb_wr_data[3][63:0]),
    .rd_clk  (clk_lnk23),
    .rd_en   (wbb_rd_en[3]),
    .rd_addr (wbb_rd_row[3]),
    .rd_data (wbb_rd_data[3][63:0])
  );

  pau_ram_64x64 u_wbb_l3_hi (
    .wr_clk  (clk_core),
    .wr_en   (wbb_wr_en[3]),
    .wr_addr (wbb_wr_row[3]),
    .wr_data (wbb_wr_data[3][127:64]),
    .rd_clk  (clk_lnk23),
    .rd_en   (wbb_rd_en[3]),
    .rd_addr (wbb_rd_row[3]),
    .rd_data (wbb_rd_data[3][127:64])
  );

  // Run link 0
  pau_link_egress u_egress_l0 (
    .clk                       (clk_lnk01),
    .rst_n                     (rst_lnk01_n),
    .port_rst_n                (port_rst_lnk01_n),
    .scan_en                   (scan_en),
    .link_open                 (link_open01),
    .request_valid             (reqq_rd_valid[0]),
    .request_ready             (reqq_rd_ready[0]),
    .request_data              (reqq_rd_data[0]),
    .request_next_valid        (reqq_rd_next_valid[0]),
    .request_next_data         (reqq_rd_next_data[0]),
    .snoop_response_valid      (srspq_rd_valid[0]),
    .snoop_response_ready      (srspq_rd_ready[0]),
    .snoop_response_data       (srspq_rd_data[0]),
    .snoop_response_next_valid (srspq_rd_next_valid[0]),
    .snoop_response_next_data  (srspq_rd_next_data[0]),
    .wb_read_enable            (wbb_rd_en[0]),
    .wb_read_row               (wbb_rd_row[0]),
    .wb_read_data              (wbb_rd_data[0]),
    .wb_write_gray             (wbb_wr_gray[0]),
    .wb_read_gray              (wbb_rd_gray[0]),
    .tx_valid                  (l0_tx_valid),
    .tx_ready                  (l0_tx_ready),
    .tx_addr                   (l0_tx_addr),
    .tx_opcode                 (l0_tx_opcode),
    .tx_slot                   (l0_tx_slot),
    .snp_rsp_valid             (l0_snp_rsp_valid),
    .snp_rsp_ready             (l0_snp_rsp_ready),
    .snp_rsp_id                (l0_snp_rsp_id),
    .snp_rsp_opcode            (l0_snp_rsp_opcode),
    .snp_rsp_origin            (l0_snp_rsp_origin),
    .txd_valid                 (l0_txd_valid),
    .txd_ready                 (l0_txd_ready),
    .txd_data                  (l0_txd_data),
    .txd_last                  (l0_txd_last)
  );

  pau_link_ingress #(
    .FIFO_DEPTH (HDR_FIFO_DEPTH)
  ) u_ingress_l0 (
    .clk              (clk_lnk01),
    .rst_n            (rst_lnk01_n),
    .port_rst_n       (port_rst_lnk01_n),
    .link_open        (link_open01),
    .rx_valid         (l0_rx_valid),
    .rx_ready         (l0_rx_ready),
    .rx_slot          (l0_rx_slot),
    .rx_status        (l0_rx_status),
    .rx_data          (l0_rx_data),
    .rx_last          (l0_rx_last),
    .snp_valid        (l0_snp_valid),
    .snp_ready        (l0_snp_ready),
    .snp_addr         (l0_snp_addr),
    .snp_opcode       (l0_snp_opcode),
    .snp_id           (l0_snp_id),
    .rob_write_enable (rob_wr_en[0]),
    .rob_write_row    (rob_wr_row[0]),
    .rob_write_data   (rob_wr_data[0]),
    .notice_valid     (rspq_wr_valid[0]),
    .notice_ready     (rspq_wr_ready[0]),
    .notice_data      (rspq_wr_data[0]),
    .notice_level     (rspq_wr_level[0]),
    .snoop_valid      (snpq_wr_valid[0]),
    .snoop_ready      (snpq_wr_ready[0]),
    .snoop_data       (snpq_wr_data[0]),
    .snoop_level      (snpq_wr_level[0])
  );

  // Run link 1
  pau_link_egress u_egress_l1 (
    .clk                       (clk_lnk01),
    .rst_n                     (rst_lnk01_n),
    .port_rst_n                (port_rst_lnk01_n),
    .scan_en                   (scan_en),
    .link_open                 (link_open01),
    .request_valid             (reqq_rd_valid[1]),
    .request_ready             (reqq_rd_ready[1]),
    .request_data              (reqq_rd_data[1]),
    .request_next_valid        (reqq_rd_next_valid[1]),
    .request_next_data         (reqq_rd_next_data[1]),
    .snoop_response_valid      (srspq_rd_valid[1]),
    .snoop_response_ready      (srspq_rd_ready[1]),
    .snoop_response_data       (srspq_rd_data[1]),
    .snoop_response_next_valid (srspq_rd_next_valid[1]),
    .snoop_response_next_data  (srspq_rd_next_data[1]),
    .wb_read_enable            (wbb_rd_en[1]),
    .wb_read_row               (wbb_rd_row[1]),
    .wb_read_data              (wbb_rd_data[1]),
    .wb_write_gray             (wbb_wr_gray[1]),
    .wb_read_gray              (wbb_rd_gray[1]),
    .tx_valid                  (l1_tx_valid),
    .tx_ready                  (l1_tx_ready),
    .tx_addr                   (l1_tx_addr),
    .tx_opcode                 (l1_tx_opcode),
    .tx_slot                   (l1_tx_slot),
    .snp_rsp_valid             (l1_snp_rsp_valid),
    .snp_rsp_ready             (l1_snp_rsp_ready),
    .snp_rsp_id                (l1_snp_rsp_id),
    .snp_rsp_opcode            (l1_snp_rsp_opcode),
    .snp_rsp_origin            (l1_snp_rsp_origin),
    .txd_valid                 (l1_txd_valid),
    .txd_ready                 (l1_txd_ready),
    .txd_data                  (l1_txd_data),
    .txd_last                  (l1_txd_last)
  );

  pau_link_ingress #(
    .FIFO_DEPTH (HDR_FIFO_DEPTH)
  ) u_ingress_l1 (
    .clk              (clk_lnk01),
    .rst_n            (rst_lnk01_n),
    .port_rst_n       (port_rst_lnk01_n),
    .link_open        (link_open01),
    .rx_valid         (l1_rx_valid),
    .rx_ready         (l1_rx_ready),
    .rx_slot          (l1_rx_slot),
    .rx_status        (l1_rx_status),
    .rx_data          (l1_rx_data),
    .rx_last          (l1_rx_last),
    .snp_valid        (l1_snp_valid),
    .snp_ready        (l1_snp_ready),
    .snp_addr         (l1_snp_addr),
    .snp_opcode       (l1_snp_opcode),
    .snp_id           (l1_snp_id),
    .rob_write_enable (rob_wr_en[1]),
    .rob_write_row    (rob_wr_row[1]),
    .rob_write_data   (rob_wr_data[1]),
    .notice_valid     (rspq_wr_valid[1]),
    .notice_ready     (rspq_wr_ready[1]),
    .notice_data      (rspq_wr_data[1]),
    .notice_level     (rspq_wr_level[1]),
    .snoop_valid      (snpq_wr_valid[1]),
    .snoop_ready      (snpq_wr_ready[1]),
    .snoop_data       (snpq_wr_data[1]),
    .snoop_level      (snpq_wr_level[1])
  );

  // Run link 2
  pau_link_egress u_egress_l2 (
    .clk                       (clk_lnk23),
    .rst_n                     (rst_lnk23_n),
    .port_rst_n                (port_rst_lnk23_n),
    .scan_en                   (scan_en),
    .link_open                 (link_open23),
    .request_valid             (reqq_rd_valid[2]),
    .request_ready             (reqq_rd_ready[2]),
    .request_data              (reqq_rd_data[2]),
    .request_next_valid        (reqq_rd_next_valid[2]),
    .request_next_data         (reqq_rd_next_data[2]),
    .snoop_response_valid      (srspq_rd_valid[2]),
    .snoop_response_ready      (srspq_rd_ready[2]),
    .snoop_response_data       (srspq_rd_data[2]),
    .snoop_response_next_valid (srspq_rd_next_valid[2]),
    .snoop_response_next_data  (srspq_rd_next_data[2]),
    .wb_read_enable            (wbb_rd_en[2]),
    .wb_read_row               (wbb_rd_row[2]),
    .wb_read_data              (wbb_rd_data[2]),
    .wb_write_gray             (wbb_wr_gray[2]),
    .wb_read_gray              (wbb_rd_gray[2]),
    .tx_valid                  (l2_tx_valid),
    .tx_ready                  (l2_tx_ready),
    .tx_addr                   (l2_tx_addr),
    .tx_opcode                 (l2_tx_opcode),
    .tx_slot                   (l2_tx_slot),
    .snp_rsp_valid             (l2_snp_rsp_valid),
    .snp_rsp_ready             (l2_snp_rsp_ready),
    .snp_rsp_id                (l2_snp_rsp_id),
    .snp_rsp_opcode            (l2_snp_rsp_opcode),
    .snp_rsp_origin            (l2_snp_rsp_origin),
    .txd_valid                 (l2_txd_valid),
    .txd_ready                 (l2_txd_ready),
    .txd_data                  (l2_txd_data),
    .txd_last                  (l2_txd_last)
  );

  pau_link_ingress #(
    .FIFO_DEPTH (HDR_FIFO_DEPTH)
  ) u_ingress_l2 (
    .clk              (clk_lnk23),
    .rst_n            (rst_lnk23_n),
    .port_rst_n       (port_rst_lnk23_n),
    .link_open        (link_open23),
    .rx_valid         (l2_rx_valid),
    .rx_ready         (l2_rx_ready),
    .rx_slot          (l2_rx_slot),
    .rx_status        (l2_rx_status),
    .rx_data          (l2_rx_data),
    .rx_last          (l2_rx_last),
    .snp_valid        (l2_snp_valid),
    .snp_ready        (l2_snp_ready),
    .snp_addr         (l2_snp_addr),
    .snp_opcode       (l2_snp_opcode),
    .snp_id           (l2_snp_id),
    .rob_write_enable (rob_wr_en[2]),
    .rob_write_row    (rob_wr_row[2]),
    .rob_write_data   (rob_wr_data[2]),
    .notice_valid     (rspq_wr_valid[2]),
    .notice_ready     (rspq_wr_ready[2]),
    .notice_data      (rspq_wr_data[2]),
    .notice_level     (rspq_wr_level[2]),
    .snoop_valid      (snpq_wr_valid[2]),
    .snoop_ready      (snpq_wr_ready[2]),
    .snoop_data       (snpq_wr_data[2]),
    .snoop_level      (snpq_wr_level[2])
  );

  // Run link 3
  pau_link_egress u_egress_l3 (
    .clk                       (clk_lnk23),
    .rst_n                     (rst_lnk23_n),
    .port_rst_n                (port_rst_lnk23_n),
    .scan_en                   (scan_en),
    .link_open                 (link_open23),
    .request_valid             (reqq_rd_valid[3]),
    .request_ready             (reqq_rd_ready[3]),
    .request_data              (reqq_rd_data[3]),
    .request_next_valid        (reqq_rd_next_valid[3]),
    .request_next_data         (reqq_rd_next_data[3]),
    .snoop_response_valid      (srspq_rd_valid[3]),
    .snoop_response_ready      (srspq_rd_ready[3]),
    .snoop_response_data       (srspq_rd_data[3]),
    .snoop_response_next_valid (srspq_rd_next_valid[3]),
    .snoop_response_next_data  (srspq_rd_next_data[3]),
    .wb_read_enable            (wbb_rd_en[3]),
    .wb_read_row               (wbb_rd_row[3]),
    .wb_read_data              (wbb_rd_data[3]),
    .wb_write_gray             (wbb_wr_gray[3]),
    .wb_read_gray              (wbb_rd_gray[3]),
    .tx_valid                  (l3_tx_valid),
    .tx_ready                  (l3_tx_ready),
    .tx_addr                   (l3_tx_addr),
    .tx_opcode                 (l3_tx_opcode),
    .tx_slot                   (l3_tx_slot),
    .snp_rsp_valid             (l3_snp_rsp_valid),
    .snp_rsp_ready             (l3_snp_rsp_ready),
    .snp_rsp_id                (l3_snp_rsp_id),
    .snp_rsp_opcode            (l3_snp_rsp_opcode),
    .snp_rsp_origin            (l3_snp_rsp_origin),
    .txd_valid                 (l3_txd_valid),
    .txd_ready                 (l3_txd_ready),
    .txd_data                  (l3_txd_data),
    .txd_last                  (l3_txd_last)
  );

  pau_link_ingress #(
    .FIFO_DEPTH (HDR_FIFO_DEPTH)
  ) u_ingress_l3 (
    .clk              (clk_lnk23),
    .rst_n            (rst_lnk23_n),
    .port_rst_n       (port_rst_lnk23_n),
    .link_open        (link_open23),
    .rx_valid         (l3_rx_valid),
    .rx_ready         (l3_rx_ready),
    .rx_slot          (l3_rx_slot),
    .rx_status        (l3_rx_status),
    .rx_data          (l3_rx_data),
    .rx_last          (l3_rx_last),
    .snp_valid        (l3_snp_valid),
    .snp_ready        (l3_snp_ready),
    .snp_addr         (l3_snp_addr),
    .snp_opcode       (l3_snp_opcode),
    .snp_id           (l3_snp_id),
    .rob_write_enable (rob_wr_en[3]),
    .rob_write_row    (rob_wr_row[3]),
    .rob_write_data   (rob_wr_data[3]),
    .notice_valid     (rspq_wr_valid[3]),
    .notice_ready     (rspq_wr_ready[3]),
    .notice_data      (rspq_wr_data[3]),
    .notice_level     (rspq_wr_level[3]),
    .snoop_valid      (snpq_wr_valid[3]),
    .snoop_ready      (snpq_wr_ready[3]),
    .snoop_data       (snpq_wr_data[3]),
    .snoop_level      (snpq_wr_level[3])
  );

  // Take requests from the agent
  assign link_rst_n = {rst_core23_n, rst_core23_n, rst_core01_n, rst_core01_n};

  pau_intake u_intake (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .rst_n          (rst_core_n),
    .ctl_valid      (ctl_valid),
    .link_enable    (link_enable),
    .pair_open01    (pair_open01),
    .pair_open23    (pair_open23),
    .pair_rst01_n   (rst_core01_n),
    .pair_rst23_n   (rst_core23_n),
    .writeback_room (writeback_room),
    .intake_open    (intake_open),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_opcode     (req_opcode),
    .req_tag        (req_tag),
    .head_valid     (intake_head_valid),
    .head_address   (intake_head_address),
    .head_opcode    (intake_head_opcode),
    .head_tag       (intake_head_tag),
    .head_take      (intake_head_take),
    .entry_valid    (intake_entry_valid),
    .entry_address  (intake_entry_address)
  );

  // Check requests against the outstanding-line table
  pau_conflict u_conflict (
    .clk                      (clk_core),
    .rst_n                    (rst_core_n),
    .link_rst_n               (link_rst_n),
    .scan_en                  (scan_en),
    .hash_sel                 (hash_sel),
    .link_enable              (link_enable),
    .head_valid               (intake_head_valid),
    .head_address             (intake_head_address),
    .head_opcode              (intake_head_opcode),
    .head_tag                 (intake_head_tag),
    .head_take                (intake_head_take),
    .wb_push_valid            (wb_push_valid),
    .wb_push_link             (wb_push_link),
    .wb_push_down             (wb_push_down),
    .pending_valid            (c2_valid),
    .pending_line             (c2_line),
    .admit_valid              (admit_valid),
    .admit_line               (admit_line),
    .admit_tag                (admit_tag),
    .admit_opcode             (admit_opcode),
    .admit_link               (admit_link),
    .admit_set                (admit_set),
    .admit_way                (admit_way),
    .admit_down               (admit_down),
    .slot_free                (slot_free),
    .header_room              (header_room),
    .drained                  (drained),
    .c3_valid                 (c3_valid),
    .c3_line                  (c3_line),
    .c3_set                   (c3_set),
    .c3_way                   (c3_way),
    .c4_valid                 (c4_valid),
    .c4_line                  (c4_line),
    .c4_set                   (c4_set),
    .c4_way                   (c4_way),
    .olt_wr_en                (olt_wr_en),
    .olt_wr_set               (olt_wr_set),
    .olt_wr_way               (olt_wr_way),
    .olt_wr_data              (olt_wr_data),
    .release_line_valid       (release_line_valid),
    .release_line_set         (release_line_set),
    .release_line_way         (release_line_way),
    .release_completion_valid (release_completion_valid),
    .release_completion_set   (release_completion_set),
    .release_completion_way   (release_completion_way),
    .olt_valid                (olt_valid),
    .barrier_valid            (barrier_valid),
    .barrier_tag              (barrier_tag),
    .barrier_done             (barrier_done)
  );

  // Number requests per link and write their headers
  pau_order #(
    .HDR_FIFO_DEPTH (HDR_FIFO_DEPTH)
  ) u_order (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .rst_n          (rst_core_n),
    .link_rst_n     (link_rst_n),
    .admit_valid    (admit_valid),
    .admit_line     (admit_line),
    .admit_tag      (admit_tag),
    .admit_opcode   (admit_opcode),
    .admit_link     (admit_link),
    .admit_set      (admit_set),
    .admit_way      (admit_way),
    .admit_down     (admit_down),
    .slot_free      (slot_free),
    .header_room    (header_room),
    .drained        (drained),
    .c3_valid       (c3_valid),
    .c3_line        (c3_line),
    .c3_set         (c3_set),
    .c3_way         (c3_way),
    .c4_valid       (c4_valid),
    .c4_line        (c4_line),
    .c4_link        (c4_link),
    .c4_seq         (c4_seq),
    .c4_set         (c4_set),
    .c4_way         (c4_way),
    .olt_wr_en      (olt_wr_en),
    .olt_wr_set     (olt_wr_set),
    .olt_wr_way     (olt_wr_way),
    .olt_wr_data    (olt_wr_data),
    .reqq_wr_valid  (reqq_wr_valid),
    .reqq_wr_data   (reqq_wr_data),
    .reqq_wr_level  (reqq_wr_level),
    .hdr_left_seq   (hdr_left_seq),
    .slot_done      (slot_done),
    .present_slot   (present_slot),
    .tail_seq       (order_tail_seq),
    .head_has_data  (order_head_has_data),
    .head_done      (order_head_done),
    .head_status    (order_head_status),
    .head_tag       (order_head_tag),
    .head_set       (order_head_set),
    .head_way       (order_head_way),
    .fetch_slot     (fetch_slot),
    .fetch_has_data (fetch_has_data),
    .fetch_done     (fetch_done),
    .notice_valid   (notice_valid),
    .notice_slot    (notice_slot),
    .notice_status  (notice_status),
    .release_valid  (release_valid),
    .release_slot   (release_slot)
  );

  // Store write-back data in the link buffers
  pau_wb_path u_wb_path (
    .clk               (clk_core),
    .scan_en           (scan_en),
    .rst_n             (rst_core_n),
    .link_rst_n        (link_rst_n),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_data           (wb_data),
    .push_valid        (wb_push_valid),
    .push_link         (wb_push_link),
    .push_down         (wb_push_down),
    .queue_room        (writeback_room),
    .buffer_wr_en      (wbb_wr_en),
    .buffer_wr_addr    (wbb_wr_row),
    .buffer_wr_data    (wbb_wr_data),
    .buffer_wr_pointer (wbb_wr_gray),
    .buffer_rd_pointer (wbb_rd_gray)
  );

  // Return responses and completions to the agent
  pau_rsp_path u_rsp_path (
    .clk                      (clk_core),
    .scan_en                  (scan_en),
    .rst_n                    (rst_core_n),
    .link_rst_n               (link_rst_n),
    .rsp_valid                (rsp_valid),
    .rsp_ready                (rsp_ready),
    .rsp_tag                  (rsp_tag),
    .rsp_status               (rsp_status),
    .rsp_data                 (rsp_data),
    .rsp_last                 (rsp_last),
    .cpl_valid                (cpl_valid),
    .cpl_ready                (cpl_ready),
    .cpl_tag                  (cpl_tag),
    .cpl_status               (cpl_status),
    .notice_fifo_valid        (rspq_rd_valid),
    .notice_fifo_ready        (rspq_rd_ready),
    .notice_fifo_data         (rspq_rd_data),
    .notice_valid             (notice_valid),
    .notice_slot              (notice_slot),
    .notice_status            (notice_status),
    .rsp_count                (rsp_count),
    .rob_rd_en                (rob_rd_en),
    .rob_rd_addr              (rob_rd_row),
    .rob_rd_data              (rob_rd_data),
    .present_slot             (present_slot),
    .tail_seq                 (order_tail_seq),
    .head_has_data            (order_head_has_data),
    .head_done                (order_head_done),
    .head_status              (order_head_status),
    .head_tag                 (order_head_tag),
    .head_set                 (order_head_set),
    .head_way                 (order_head_way),
    .fetch_slot               (fetch_slot),
    .fetch_has_data           (fetch_has_data),
    .fetch_done               (fetch_done),
    .barrier_valid            (barrier_valid),
    .barrier_tag              (barrier_tag),
    .barrier_done             (barrier_done),
    .release_valid            (release_valid),
    .release_slot             (release_slot),
    .release_line_valid       (release_line_valid),
    .release_line_set         (release_line_set),
    .release_line_way         (release_line_way),
    .release_completion_valid (release_completion_valid),
    .release_completion_set   (release_completion_set),
    .release_completion_way   (release_completion_way)
  );

  // Redirect snoops from the links to the agent
  // The pipeline holds a request in three places before admission: two
  // intake entries and C2.
  assign pend_valid = {1'b0, c2_valid, intake_entry_valid};
  assign pend_line = {46'd0, c2_line, intake_entry_address};

  pau_snoop #(
    .HDR_FIFO_DEPTH (HDR_FIFO_DEPTH)
  ) u_snoop (
    .clk_core       (clk_core),
    .scan_en        (scan_en),
    .rst_core_n     (rst_core_n),
    .rst_core01_n   (rst_core01_n),
    .rst_core23_n   (rst_core23_n),
    .snpq_rd_valid  (snpq_rd_valid),
    .snpq_rd_ready  (snpq_rd_ready),
    .snpq_rd_data   (snpq_rd_data),
    .srspq_wr_valid (srspq_wr_valid),
    .srspq_wr_ready (srspq_wr_ready),
    .srspq_wr_data  (srspq_wr_data),
    .srspq_wr_level (srspq_wr_level),
    .snp_valid      (snp_valid),
    .snp_ready      (snp_ready),
    .snp_addr       (snp_addr),
    .snp_opcode     (snp_opcode),
    .snp_id         (snp_id),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_ready  (snp_rsp_ready),
    .snp_rsp_id     (snp_rsp_id),
    .snp_rsp_opcode (snp_rsp_opcode),
    .olt_wr_en      (olt_wr_en),
    .olt_wr_set     (olt_wr_set),
    .olt_wr_way     (olt_wr_way),
    .olt_wr_data    (olt_wr_data),
    .olt_valid      (olt_valid),
    .c3_valid       (c3_valid),
    .c3_line        (c3_line),
    .c4_valid       (c4_valid),
    .c4_line        (c4_line),
    .c4_link        (c4_link),
    .c4_seq         (c4_seq),
    .pend_valid     (pend_valid),
    .pend_line      (pend_line),
    .slot_done      (slot_done),
    .rel_valid      (release_valid),
    .rel_slot       (release_slot),
    .hdr_left_seq   (hdr_left_seq),
    .rsp_count      (rsp_count)
  );

  // Serve the registers
  pau_regs u_regs (
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .intake_open (intake_open),
    .pair_open01 (pair_open01),
    .pair_open23 (pair_open23),
    .ctl_valid   (ctl_valid),
    .hash_sel    (hash_sel),
    .link_enable (link_enable)
  );

  // Tie the scan outputs low, because the chains are stitched after placement
  assign scan_out = '0;

endmodule
