// Outstanding-line check

module pau_conflict (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [3:0]    link_rst_n,
  input  logic          scan_en,

  input  logic [1:0]    hash_sel,
  input  logic [3:0]    link_enable,

  input  logic          head_valid,
  input  logic [51:6]   head_address,
  input  logic [3:0]    head_opcode,
  input  logic [9:0]    head_tag,
  output logic          head_take,

  output logic          wb_push_valid,
  output logic [1:0]    wb_push_link,
  output logic          wb_push_down,

  output logic          pending_valid,
  output logic [51:6]   pending_line,

  output logic          admit_valid,
  output logic [51:6]   admit_line,
  output logic [9:0]    admit_tag,
  output logic [3:0]    admit_opcode,
  output logic [1:0]    admit_link,
  output logic [6:0]    admit_set,
  output logic          admit_way,
  output logic          admit_down,
  input  logic [3:0]    slot_free,
  input  logic [3:0]    header_room,
  input  logic          drained,

  input  logic          c3_valid,
  input  logic [51:6]   c3_line,
  input  logic [6:0]    c3_set,
  input  logic          c3_way,
  input  logic          c4_valid,
  input  logic [51:6]   c4_line,
  input  logic [6:0]    c4_set,
  input  logic          c4_way,

  input  logic          olt_wr_en,
  input  logic [6:0]    olt_wr_set,
  input  logic          olt_wr_way,
  input  logic [63:0]   olt_wr_data,

  input  logic          release_line_valid,
  input  logic [6:0]    release_line_set,
  input  logic          release_line_way,
  input  logic          release_completion_valid,
  input  logic [6:0]    release_completion_set,
  input  logic          release_completion_way,
  output logic [255:0]  olt_valid,

  output logic          barrier_valid,
  output logic [9:0]    barrier_tag,
  input  logic          barrier_done
);

  // Head of the intake, steered
  logic [1:0]   kept_hash;
  logic [3:0]   kept_enable;
  logic [1:0]   steer_hash;
  logic [3:0]   steer_enable;
  logic [1:0]   head_link;
  logic [6:0]   head_set;
  logic         head_write_back;

  // C2 register
  logic         c2_valid;
  logic [51:6]  c2_line;
  logic [3:0]   c2_opcode;
  logic [9:0]   c2_tag;
  logic [1:0]   c2_link;
  logic [6:0]   c2_set;
  logic         c2_down;
  logic         c2_fresh;
  logic         c2_watch;
  logic         c2_watch_way;
  logic         c2_barrier;
  logic         c2_free;
  logic         c2_clock;

  // Table read and compare
  logic [1:0][63:0] table_row;
  logic [1:0]   table_valid;
  logic [1:0]   table_masked;
  logic [1:0]   table_hit;
  logic         c3_hit;
  logic         c4_hit;
  logic         fresh_hold;
  logic         fresh_way;
  logic         hold;
  logic         hold_way;
  logic [1:0]   way_free;
  logic         drop;
  logic         link_ok;
  logic         admit;
  logic         barrier_leave;

  // Valid flops and the copy of those of the C2 set
  logic [255:0] valid_q;
  logic [1:0]   head_valid_next;
  logic [1:0]   c2_valid_next;
  logic [1:0]   c2_valid_bits;

  // Keep the last setting that enables a link
  // A request accepted before the enables were all cleared is steered by it,
  // since the intake closes only for later requests.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_hash <= 2'd0;
      kept_enable <= 4'hF;
    end else if (link_enable != 4'b0000) begin
      kept_hash <= hash_sel;
      kept_enable <= link_enable;
    end
  end

  assign steer_hash = (link_enable != 4'b0000) ? hash_sel : kept_hash;
  assign steer_enable = (link_enable != 4'b0000) ? link_enable : kept_enable;

  // Steer the intake head and find its set
  pau_steer u_steer (
    .line_address (head_address),
    .hash_sel     (steer_hash),
    .link_enable  (steer_enable),
    .link         (head_link),
    .set          (head_set)
  );

  assign head_write_back = head_opcode[3] && (head_opcode != 4'hF);

  // Read both ways of the head's set on the edge that loads C2
  pau_ram_128x64 u_olt_way0 (
    .wr_clk  (clk),
    .wr_en   (olt_wr_en && !olt_wr_way),
    .wr_addr (olt_wr_set),
    .wr_data (olt_wr_data),
    .rd_clk  (clk),
    .rd_en   (head_valid),
    .rd_addr (head_set),
    .rd_data (table_row[0])
  );

  pau_ram_128x64 u_olt_way1 (
    .wr_clk  (clk),
    .wr_en   (olt_wr_en && olt_wr_way),
    .wr_addr (olt_wr_set),
    .wr_data (olt_wr_data),
    .rd_clk  (clk),
    .rd_en   (head_valid),
    .rd_addr (head_set),
    .rd_data (table_row[1])
  );

  // Copy the valid flops of the set that C2 holds after this edge
  // The copy keeps the 128-way selection out of the cycle that compares the
  // table read, because the stall decision follows that compare.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      head_valid_next[way] = valid_q[{head_set, 1'(way)}];
      if (release_line_valid && ({release_line_set, release_line_way} == {head_set, 1'(way)})) begin
        head_valid_next[way] = 1'b0;
      end
      if (release_completion_valid && ({release_completion_set, release_completion_way} == {head_set, 1'(way)})) begin
        head_valid_next[way] = 1'b0;
      end
      if (olt_wr_en && ({olt_wr_set, olt_wr_way} == {head_set, 1'(way)})) begin
        head_valid_next[way] = 1'b1;
      end
      c2_valid_next[way] = c2_valid_bits[way];
      if (release_line_valid && ({release_line_set, release_line_way} == {c2_set, 1'(way)})) begin
        c2_valid_next[way] = 1'b0;
      end
      if (release_completion_valid && ({release_completion_set, release_completion_way} == {c2_set, 1'(way)})) begin
        c2_valid_next[way] = 1'b0;
      end
      if (olt_wr_en && ({olt_wr_set, olt_wr_way} == {c2_set, 1'(way)})) begin
        c2_valid_next[way] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    c2_valid_bits <= c2_free ? head_valid_next : c2_valid_next;
  end

  // Compare the fresh read with both ways and the requests in flight
  // The row that C4 wrote on the edge of this read holds no usable data,
  // so its way is masked and C4 is compared by its line instead.
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      table_valid[way] = c2_valid_bits[way];
      table_masked[way] = c4_valid && (c4_set == c2_set) && (c4_way == 1'(way));
      table_hit[way] = table_valid[way] && !table_masked[way] && (table_row[way][38:0] == c2_line[51:13]);
    end
  end

  assign c3_hit = c3_valid && (c3_line == c2_line);
  assign c4_hit = c4_valid && (c4_line == c2_line);
  assign fresh_hold = table_hit[0] || table_hit[1] || c3_hit || c4_hit;

  always_comb begin
    if (table_hit[0]) begin
      fresh_way = 1'b0;
    end else if (table_hit[1]) begin
      fresh_way = 1'b1;
    end else if (c3_hit) begin
      fresh_way = c3_way;
    end else begin
      fresh_way = c4_way;
    end
  end

  // Watch the valid flop of the way that was hit, after the first cycle
  assign hold = c2_fresh ? fresh_hold : (c2_watch && table_valid[c2_watch_way]);
  assign hold_way = c2_fresh ? fresh_way : c2_watch_way;

  // Take the lowest free way, counting C3's way as taken
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_free[way] = !table_valid[way] && !(c3_valid && (c3_set == c2_set) && (c3_way == 1'(way)));
    end
  end

  // Admit with a free slot and room for the header on the link
  assign drop = c2_down || !link_rst_n[c2_link];
  assign link_ok = slot_free[c2_link] && (header_room[c2_link] || drop);
  assign admit = c2_valid && !c2_barrier && !hold && (way_free[0] || way_free[1]) && link_ok;

  // Complete a barrier once every link has released all before it
  assign barrier_valid = c2_valid && c2_barrier && drained;
  assign barrier_tag = c2_tag;
  assign barrier_leave = barrier_done;

  // Load C2 whenever it empties
  assign c2_free = !c2_valid || admit || barrier_leave;
  assign head_take = c2_free;

  pau_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (c2_free),
    .test_enable (scan_en),
    .gclk        (c2_clock)
  );

  always_ff @(posedge c2_clock) begin
    c2_line <= head_address;
    c2_opcode <= head_opcode;
    c2_tag <= head_tag;
    c2_link <= head_link;
    c2_set <= head_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_down <= 1'b0;
      c2_fresh <= 1'b0;
      c2_watch <= 1'b0;
      c2_watch_way <= 1'b0;
    end else if (c2_free) begin
      c2_valid <= head_valid;
      c2_down <= !link_rst_n[head_link];
      c2_fresh <= 1'b1;
      c2_watch <= 1'b0;
    end else begin
      c2_down <= drop;
      c2_fresh <= 1'b0;
      c2_watch <= hold;
      c2_watch_way <= hold_way;
    end
  end

  assign c2_barrier = c2_opcode == 4'hF;

  // Queue the link of a write-back once it is steered
  // The link reset seen on entry to C2 goes along, so that the data are
  // dropped exactly when the header is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_push_valid <= 1'b0;
    end else begin
      wb_push_valid <= c2_free && head_valid && head_write_back;
    end
  end

  always_ff @(posedge clk) begin
    wb_push_link <= head_link;
    wb_push_down <= !link_rst_n[head_link];
  end

  // Set a valid flop with its table row and clear it on release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      if (release_line_valid) begin
        valid_q[{release_line_set, release_line_way}] <= 1'b0;
      end
      if (release_completion_valid) begin
        valid_q[{release_completion_set, release_completion_way}] <= 1'b0;
      end
      if (olt_wr_en) begin
        valid_q[{olt_wr_set, olt_wr_way}] <= 1'b1;
      end
    end
  end

  assign olt_valid = valid_q;

  // Hand the admitted request to C3
  assign admit_valid = admit;
  assign admit_line = c2_line;
  assign admit_tag = c2_tag;
  assign admit_opcode = c2_opcode;
  assign admit_link = c2_link;
  assign admit_set = c2_set;
  assign admit_way = !way_free[0];
  assign admit_down = drop;

  // Export the request that waits here
  assign pending_valid = c2_valid && !c2_barrier;
  assign pending_line = c2_line;

endmodule
