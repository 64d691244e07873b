// Snoop redirect

module pau_snoop #(
  parameter int HDR_FIFO_DEPTH = 4
) (
  input  logic             clk_core,
  input  logic             scan_en,
  input  logic             rst_core_n,
  input  logic             rst_core01_n,
  input  logic             rst_core23_n,

  input  logic [3:0]       snpq_rd_valid,
  output logic [3:0]       snpq_rd_ready,
  input  logic [3:0][62:0] snpq_rd_data,

  output logic [3:0]       srspq_wr_valid,
  input  logic [3:0]       srspq_wr_ready,
  output logic [3:0][12:0] srspq_wr_data,
  input  logic [3:0][2:0]  srspq_wr_level,

  output logic             snp_valid,
  input  logic             snp_ready,
  output logic [51:6]      snp_addr,
  output logic [2:0]       snp_opcode,
  output logic [4:0]       snp_id,
  input  logic             snp_rsp_valid,
  output logic             snp_rsp_ready,
  input  logic [4:0]       snp_rsp_id,
  input  logic [2:0]       snp_rsp_opcode,

  input  logic             olt_wr_en,
  input  logic [6:0]       olt_wr_set,
  input  logic             olt_wr_way,
  input  logic [63:0]      olt_wr_data,
  input  logic [255:0]     olt_valid,
  input  logic             c3_valid,
  input  logic [51:6]      c3_line,
  input  logic             c4_valid,
  input  logic [51:6]      c4_line,
  input  logic [1:0]       c4_link,
  input  logic [5:0]       c4_seq,
  input  logic [3:0]       pend_valid,
  input  logic [3:0][51:6] pend_line,
  input  logic [3:0][31:0] slot_done,
  input  logic [3:0]       rel_valid,
  input  logic [3:0][4:0]  rel_slot,
  input  logic [3:0][5:0]  hdr_left_seq,
  input  logic [3:0][5:0]  rsp_count
);

  localparam int CONTEXTS = 32;

  logic [3:0] link_up;

  // context table
  logic [CONTEXTS-1:0]       context_free;
  logic [CONTEXTS-1:0]       context_dispatch_ready;
  logic [CONTEXTS-1:0]       context_answered;
  logic [CONTEXTS-1:0][51:6] context_line;
  logic [CONTEXTS-1:0][2:0]  context_snoop_opcode;
  logic [CONTEXTS-1:0][1:0]  context_origin;
  logic [CONTEXTS-1:0][7:0]  context_origin_id;
  logic [CONTEXTS-1:0][2:0]  context_answer;
  logic [CONTEXTS-1:0]       context_bound;
  logic [CONTEXTS-1:0][1:0]  context_bound_link;
  logic [CONTEXTS-1:0][5:0]  context_bound_seq;
  logic [CONTEXTS-1:0]       context_bound_released;
  logic [CONTEXTS-1:0]       context_binding_change;
  logic [CONTEXTS-1:0]       context_origin_lost;
  logic [CONTEXTS-1:0]       allocate;
  logic [CONTEXTS-1:0]       lookup_write;
  logic [CONTEXTS-1:0]       dispatch_take;
  logic [CONTEXTS-1:0]       answer_take;
  logic [CONTEXTS-1:0]       send_take;
  logic [CONTEXTS-1:0]       queue_free;

  // arbitration
  logic [3:0][5:0]     count_distance;
  logic [3:0]          count_reached;
  logic [3:0]          eligible;
  logic [3:0]          link_grant;
  logic [CONTEXTS-1:0] free_select;
  logic                free_exists;
  logic                snoop_take;
  logic [62:0]         head_data;
  logic [1:0]          head_link;
  logic [4:0]          free_index;
  logic                l0_clk;

  // lookup pipeline
  logic        l0_valid;
  logic [51:6] l0_line;
  logic [2:0]  l0_opcode;
  logic [7:0]  l0_origin_id;
  logic [4:0]  l0_context;
  logic [6:0]  l0_set;
  logic        l1_valid;
  logic [51:6] l1_line;
  logic [2:0]  l1_opcode;
  logic [7:0]  l1_origin_id;
  logic [4:0]  l1_context;
  logic [6:0]  l1_set;
  logic        written_valid;
  logic [6:0]  written_set;
  logic        written_way;
  logic [1:0][63:0] copy_data;
  logic [1:0]  way_valid;
  logic [1:0]  way_masked;
  logic [1:0]  way_hit;
  logic        c4_hit;
  logic        lookup_hit;
  logic [1:0]  hit_link;
  logic [5:0]  hit_seq;
  logic        l2_valid;
  logic [51:6] l2_line;
  logic [2:0]  l2_opcode;
  logic [7:0]  l2_origin_id;
  logic [4:0]  l2_context;
  logic        l2_hit;
  logic [1:0]  l2_link;
  logic [5:0]  l2_seq;
  logic [3:0]      rel_last_valid;
  logic [3:0][4:0] rel_last_slot;
  logic        release_now;
  logic        release_last;
  logic        l2_bound;
  logic        l2_park;
  logic        l1_clk;
  logic        l2_clk;

  // rebind stage
  logic        r1_valid;
  logic [51:6] r1_line;
  logic [1:0]  r1_link;
  logic [5:0]  r1_seq;

  // agent side
  logic                snp_valid_q;
  logic                snp_free;
  logic                skid_valid;
  logic [51:6]         skid_line;
  logic [2:0]          skid_opcode;
  logic [4:0]          skid_index;
  logic                skid_clk;
  logic                dispatch_load;
  logic [CONTEXTS-1:0] dispatch_grant;
  logic [51:6]         dispatch_line;
  logic [2:0]          dispatch_opcode;
  logic [4:0]          dispatch_index;
  logic                snp_rsp_ready_q;
  logic                answer_valid;
  logic [4:0]          answer_id;
  logic [2:0]          answer_opcode;

  // send stage
  logic [CONTEXTS-1:0] send_grant;
  logic [4:0]          pick_index;
  logic [51:6]         pick_line;
  logic [1:0]          pick_origin;
  logic [7:0]          pick_origin_id;
  logic [2:0]          pick_answer;
  logic                pick_bound;
  logic [1:0]          pick_link;
  logic [5:0]          pick_seq;
  logic                pick_released;
  logic                t1_valid;
  logic [CONTEXTS-1:0] t1_select;
  logic [4:0]          t1_index;
  logic                t1_stale;
  logic [51:6]         t1_line;
  logic [1:0]          t1_origin;
  logic [7:0]          t1_origin_id;
  logic [2:0]          t1_answer;
  logic                t1_bound;
  logic [1:0]          t1_link;
  logic [5:0]          t1_seq;
  logic                t1_released;
  logic                t1_answered;
  logic                t1_origin_lost;
  logic [5:0]          header_distance;
  logic                header_left;
  logic                line_busy;
  logic [1:0]          send_target;
  logic                send_ok;
  logic                send_fire;

  // snoop response queues
  logic [3:0][HDR_FIFO_DEPTH-1:0][4:0] queue_entry;
  logic [3:0][2:0] queue_count;
  logic [3:0]      queue_push;
  logic [3:0]      queue_pop;

  assign link_up = {rst_core23_n, rst_core23_n, rst_core01_n, rst_core01_n};

  // Keep the snoop contexts
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    pau_snoop_context u_context (
      .clk              (clk_core),
      .scan_en          (scan_en),
      .rst_n            (rst_core_n),
      .link_up          (link_up),
      .allocate         (allocate[index]),
      .allocate_origin  (head_link),
      .lookup_write     (lookup_write[index]),
      .lookup_line      (l2_line),
      .lookup_opcode    (l2_opcode),
      .lookup_origin_id (l2_origin_id),
      .lookup_bound     (l2_bound),
      .lookup_link      (l2_link),
      .lookup_seq       (l2_seq),
      .lookup_park      (l2_park),
      .dispatch_take    (dispatch_take[index]),
      .answer_take      (answer_take[index]),
      .answer_opcode    (answer_opcode),
      .send_take        (send_take[index]),
      .send_link        (send_target),
      .queue_free       (queue_free[index]),
      .rebind_valid     (r1_valid),
      .rebind_line      (r1_line),
      .rebind_link      (r1_link),
      .rebind_seq       (r1_seq),
      .rel_valid        (rel_valid),
      .rel_slot         (rel_slot),
      .free             (context_free[index]),
      .dispatch_ready   (context_dispatch_ready[index]),
      .answered         (context_answered[index]),
      .line             (context_line[index]),
      .snoop_opcode     (context_snoop_opcode[index]),
      .origin           (context_origin[index]),
      .origin_id        (context_origin_id[index]),
      .answer           (context_answer[index]),
      .bound            (context_bound[index]),
      .bound_link       (context_bound_link[index]),
      .bound_seq        (context_bound_seq[index]),
      .bound_released   (context_bound_released[index]),
      .binding_change   (context_binding_change[index]),
      .origin_lost      (context_origin_lost[index])
    );
  end

  // Pick a snoop queue head
  // A head waits until the responses that arrived on its link before it have
  // been counted, so that a hit on one of them finds the slot done.
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      count_distance[link] = rsp_count[link] - snpq_rd_data[link][5:0];
      count_reached[link] = !count_distance[link][5];
      eligible[link] = snpq_rd_valid[link] && link_up[link] && count_reached[link];
    end
  end

  assign free_select = context_free & (~context_free + 1'b1);
  assign free_exists = context_free != '0;
  assign snoop_take = eligible != '0 && free_exists;
  assign snpq_rd_ready = free_exists ? link_grant : 4'b0000;

  pau_round_robin #(
    .WIDTH (4)
  ) u_link_arbiter (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .requests (eligible),
    .advance  (free_exists),
    .grant    (link_grant)
  );

  always_comb begin
    head_data = '0;
    head_link = '0;
    for (int link = 0; link < 4; link++) begin
      if (link_grant[link]) begin
        head_data = head_data | snpq_rd_data[link];
        head_link = head_link | 2'(link);
      end
    end
  end

  always_comb begin
    free_index = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (free_select[index]) begin
        free_index = free_index | 5'(index);
      end
    end
  end

  assign allocate = snoop_take ? free_select : '0;

  // Register the snoop for its lookup
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      l0_valid <= 1'b0;
    end else begin
      l0_valid <= snoop_take;
    end
  end

  pau_clock_gate u_l0_gate (
    .clk         (clk_core),
    .enable      (snoop_take),
    .test_enable (scan_en),
    .gclk        (l0_clk)
  );

  always_ff @(posedge l0_clk) begin
    l0_line <= head_data[62:17];
    l0_opcode <= head_data[16:14];
    l0_origin_id <= head_data[13:6];
    l0_context <= free_index;
  end

  // Read the table copy
  // Only the set fold of the steering unit is used here.
  /* verilator lint_off PINCONNECTEMPTY */
  pau_steer u_set_fold (
    .line_address (l0_line),
    .hash_sel     (2'd0),
    .link_enable  (4'hF),
    .link         (),
    .set          (l0_set)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pau_ram_128x64 u_snp_copy_way0 (
    .wr_clk  (clk_core),
    .wr_en   (olt_wr_en && !olt_wr_way),
    .wr_addr (olt_wr_set),
    .wr_data (olt_wr_data),
    .rd_clk  (clk_core),
    .rd_en   (l0_valid),
    .rd_addr (l0_set),
    .rd_data (copy_data[0])
  );

  pau_ram_128x64 u_snp_copy_way1 (
    .wr_clk  (clk_core),
    .wr_en   (olt_wr_en && olt_wr_way),
    .wr_addr (olt_wr_set),
    .wr_data (olt_wr_data),
    .rd_clk  (clk_core),
    .rd_en   (l0_valid),
    .rd_addr (l0_set),
    .rd_data (copy_data[1])
  );

  // Remember the row written on the read edge
  // The read of a row written on the same edge gives no usable data, so that
  // way is left out of the compare and the C4 compare stands in for it.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      l1_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      l1_valid <= l0_valid;
      written_valid <= olt_wr_en;
    end
  end

  always_ff @(posedge clk_core) begin
    written_set <= olt_wr_set;
    written_way <= olt_wr_way;
  end

  pau_clock_gate u_l1_gate (
    .clk         (clk_core),
    .enable      (l0_valid),
    .test_enable (scan_en),
    .gclk        (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_line <= l0_line;
    l1_opcode <= l0_opcode;
    l1_origin_id <= l0_origin_id;
    l1_context <= l0_context;
    l1_set <= l0_set;
  end

  // Compare both ways and the request in C4
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_valid[way] = olt_valid[{l1_set, 1'(way)}];
      way_masked[way] = written_valid && written_set == l1_set && written_way == 1'(way);
      way_hit[way] = way_valid[way] && !way_masked[way] && copy_data[way][38:0] == l1_line[51:13];
    end
  end

  assign c4_hit = c4_valid && c4_line == l1_line;
  assign lookup_hit = c4_hit || way_hit != 2'b00;

  always_comb begin
    if (c4_hit) begin
      hit_link = c4_link;
      hit_seq = c4_seq;
    end else if (way_hit[0]) begin
      hit_link = copy_data[0][40:39];
      hit_seq = copy_data[0][46:41];
    end else begin
      hit_link = copy_data[1][40:39];
      hit_seq = copy_data[1][46:41];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      l2_valid <= 1'b0;
      rel_last_valid <= '0;
    end else begin
      l2_valid <= l1_valid;
      rel_last_valid <= rel_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    rel_last_slot <= rel_slot;
  end

  // Gate the lookup result on the registered valid
  // The compare is late, but it reaches only the data pins of this bank.
  pau_clock_gate u_l2_gate (
    .clk         (clk_core),
    .enable      (l1_valid),
    .test_enable (scan_en),
    .gclk        (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_line <= l1_line;
    l2_opcode <= l1_opcode;
    l2_origin_id <= l1_origin_id;
    l2_context <= l1_context;
    l2_hit <= lookup_hit;
    l2_link <= hit_link;
    l2_seq <= hit_seq;
  end

  // Decide binding and parking
  // A hit on a request released in the lookup cycle or in this one is a miss.
  // A hit whose response is already in the tracker parks until its release.
  assign release_now = rel_valid[l2_link] && rel_slot[l2_link] == l2_seq[4:0];
  assign release_last = rel_last_valid[l2_link] && rel_last_slot[l2_link] == l2_seq[4:0];
  assign l2_bound = l2_hit && !release_now && !release_last && link_up[l2_link];
  assign l2_park = l2_bound && slot_done[l2_link][l2_seq[4:0]];

  always_comb begin
    lookup_write = '0;
    lookup_write[l2_context] = l2_valid;
  end

  // Register the request leaving C4 for the rebind compare
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= c4_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    r1_line <= c4_line;
    r1_link <= c4_link;
    r1_seq <= c4_seq;
  end

  // Send snoops to the agent
  // A skid register sits behind the port register, and the arbiter loads it
  // whenever it is empty. So snp_ready moves only the two valid flops and
  // the enable of the port register, and never reaches the arbiter or the
  // contexts.
  assign dispatch_load = !skid_valid && (context_dispatch_ready != '0);
  assign dispatch_take = dispatch_load ? dispatch_grant : '0;

  pau_round_robin #(
    .WIDTH (CONTEXTS)
  ) u_dispatch_arbiter (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .requests (context_dispatch_ready),
    .advance  (dispatch_load),
    .grant    (dispatch_grant)
  );

  always_comb begin
    dispatch_line = '0;
    dispatch_opcode = '0;
    dispatch_index = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (dispatch_grant[index]) begin
        dispatch_line = dispatch_line | context_line[index];
        dispatch_opcode = dispatch_opcode | context_snoop_opcode[index];
        dispatch_index = dispatch_index | 5'(index);
      end
    end
  end

  // Hold a snoop in the skid register while the port register is full
  pau_clock_gate u_skid_gate (
    .clk         (clk_core),
    .enable      (dispatch_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_line <= dispatch_line;
    skid_opcode <= dispatch_opcode;
    skid_index <= dispatch_index;
  end

  // Move the skid entry, else the new one, into the port register
  assign snp_free = !snp_valid_q || snp_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      snp_valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else if (snp_free) begin
      snp_valid_q <= skid_valid || dispatch_load;
      skid_valid <= 1'b0;
    end else if (dispatch_load) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (snp_free) begin
      snp_addr <= skid_valid ? skid_line : dispatch_line;
      snp_opcode <= skid_valid ? skid_opcode : dispatch_opcode;
      snp_id <= skid_valid ? skid_index : dispatch_index;
    end
  end

  assign snp_valid = snp_valid_q && rst_core_n;

  // Take the agent's answers
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      snp_rsp_ready_q <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      snp_rsp_ready_q <= 1'b1;
      answer_valid <= snp_rsp_valid && snp_rsp_ready_q;
    end
  end

  always_ff @(posedge clk_core) begin
    answer_id <= snp_rsp_id;
    answer_opcode <= snp_rsp_opcode;
  end

  assign snp_rsp_ready = snp_rsp_ready_q && rst_core_n;

  always_comb begin
    answer_take = '0;
    answer_take[answer_id] = answer_valid;
  end

  // Pick one answered context a cycle for the send stage
  pau_round_robin #(
    .WIDTH (CONTEXTS)
  ) u_send_arbiter (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .requests (context_answered),
    .advance  (1'b1),
    .grant    (send_grant)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= context_answered != '0;
    end
  end

  // Snapshot the picked context
  // A binding that changes on the snapshot edge marks it stale, and the
  // context is picked again later.
  always_comb begin
    pick_index = '0;
    pick_line = '0;
    pick_origin = '0;
    pick_origin_id = '0;
    pick_answer = '0;
    pick_bound = 1'b0;
    pick_link = '0;
    pick_seq = '0;
    pick_released = 1'b0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (send_grant[index]) begin
        pick_index = pick_index | 5'(index);
        pick_line = pick_line | context_line[index];
        pick_origin = pick_origin | context_origin[index];
        pick_origin_id = pick_origin_id | context_origin_id[index];
        pick_answer = pick_answer | context_answer[index];
        pick_bound = pick_bound | context_bound[index];
        pick_link = pick_link | context_bound_link[index];
        pick_seq = pick_seq | context_bound_seq[index];
        pick_released = pick_released | context_bound_released[index];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    t1_select <= send_grant;
    t1_stale <= (send_grant & context_binding_change) != '0;
    t1_index <= pick_index;
    t1_line <= pick_line;
    t1_origin <= pick_origin;
    t1_origin_id <= pick_origin_id;
    t1_answer <= pick_answer;
    t1_bound <= pick_bound;
    t1_link <= pick_link;
    t1_seq <= pick_seq;
    t1_released <= pick_released;
  end

  assign t1_answered = (t1_select & context_answered) != '0;
  assign t1_origin_lost = (t1_select & context_origin_lost) != '0;

  // Check the order against headers and unadmitted requests
  // A bound response waits until its request's header has left. An unbound one
  // waits while a request of its line is accepted and not yet bound to it:
  // unadmitted, in C3, in C4 or in the rebind stage.
  assign header_distance = hdr_left_seq[t1_link] - t1_seq;
  assign header_left = header_distance != 6'd0 && header_distance <= 6'd32;

  always_comb begin
    line_busy = c3_valid && c3_line == t1_line;
    line_busy = line_busy || (c4_valid && c4_line == t1_line);
    line_busy = line_busy || (r1_valid && r1_line == t1_line);
    for (int entry = 0; entry < 4; entry++) begin
      line_busy = line_busy || (pend_valid[entry] && pend_line[entry] == t1_line);
    end
  end

  assign send_target = t1_bound ? t1_link : t1_origin;
  assign send_ok = t1_valid && !t1_stale && t1_answered && !t1_origin_lost && link_up[send_target]
                && (t1_bound ? (t1_released || header_left) : !line_busy);
  assign send_fire = send_ok && srspq_wr_ready[send_target];
  assign send_take = send_fire ? t1_select : '0;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      srspq_wr_valid[link] = send_ok && send_target == 2'(link);
      srspq_wr_data[link] = {t1_origin_id, t1_answer, t1_origin};
    end
  end

  // Track the contexts queued in each snoop response FIFO
  // An entry is freed once the FIFO's level shows it read by the link side.
  // A reset of the link empties the FIFO, and its contexts are sent again.
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      queue_push[link] = send_fire && send_target == 2'(link);
      queue_pop[link] = link_up[link] && queue_count[link] > srspq_wr_level[link];
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_queue
    always_ff @(posedge clk_core) begin
      if (!link_up[link]) begin
        queue_count[link] <= '0;
      end else begin
        queue_count[link] <= queue_count[link] + 3'(queue_push[link]) - 3'(queue_pop[link]);
      end
    end

    always_ff @(posedge clk_core) begin
      for (int entry = 0; entry < HDR_FIFO_DEPTH; entry++) begin
        if (queue_pop[link] && entry + 1 < HDR_FIFO_DEPTH) begin
          queue_entry[link][entry] <= queue_entry[link][entry + 1];
        end
        if (queue_push[link] && 3'(entry) == queue_count[link] - 3'(queue_pop[link])) begin
          queue_entry[link][entry] <= t1_index;
        end
      end
    end
  end

  always_comb begin
    queue_free = '0;
    for (int link = 0; link < 4; link++) begin
      if (queue_pop[link]) begin
        queue_free[queue_entry[link][0]] = 1'b1;
      end
    end
  end

endmodule
