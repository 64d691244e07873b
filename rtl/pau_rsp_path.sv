// Response and completion path

module pau_rsp_path (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst_n,
  input  logic [3:0]           link_rst_n,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [9:0]           rsp_tag,
  output logic [1:0]           rsp_status,
  output logic [255:0]         rsp_data,
  output logic                 rsp_last,

  output logic                 cpl_valid,
  input  logic                 cpl_ready,
  output logic [9:0]           cpl_tag,
  output logic [1:0]           cpl_status,

  input  logic [3:0]           notice_fifo_valid,
  output logic [3:0]           notice_fifo_ready,
  input  logic [3:0][6:0]      notice_fifo_data,
  output logic [3:0]           notice_valid,
  output logic [3:0][4:0]      notice_slot,
  output logic [3:0][1:0]      notice_status,
  output logic [3:0][5:0]      rsp_count,

  output logic [3:0]           rob_rd_en,
  output logic [3:0][6:0]      rob_rd_addr,
  input  logic [3:0][127:0]    rob_rd_data,

  output logic [3:0][4:0]      present_slot,
  input  logic [3:0][5:0]      tail_seq,
  input  logic [3:0]           head_has_data,
  input  logic [3:0]           head_done,
  input  logic [3:0][1:0]      head_status,
  input  logic [3:0][9:0]      head_tag,
  input  logic [3:0][6:0]      head_set,
  input  logic [3:0]           head_way,

  output logic [3:0][4:0]      fetch_slot,
  input  logic [3:0]           fetch_has_data,
  input  logic [3:0]           fetch_done,

  input  logic                 barrier_valid,
  input  logic [9:0]           barrier_tag,
  output logic                 barrier_done,

  output logic [3:0]           release_valid,
  output logic [3:0][4:0]      release_slot,
  output logic                 release_line_valid,
  output logic [6:0]           release_line_set,
  output logic                 release_line_way,
  output logic                 release_completion_valid,
  output logic [6:0]           release_completion_set,
  output logic                 release_completion_way
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_LINK_DOWN = 2'd2;

  // Per-link line registers and fetch state
  logic [3:0][3:0][127:0]   row_data;
  logic [3:0][3:0]          row_clock;
  logic [3:0][3:0]          row_full;
  logic [3:0][3:0]          row_offered;
  logic [3:0][3:0]          row_consume;
  logic [3:0]               read_ready;
  logic [3:0]               read_offered;
  logic [3:0][3:0]          row_land;
  logic [3:0][5:0]          fetch_seq;
  logic [3:0][1:0]          read_row;
  logic [3:0]               fetch_allocated;
  logic [3:0]               fetch_skip;
  logic [3:0][5:0]          scan_seq;
  logic [3:0]               scan_skip;
  logic [3:0]               mid_line;
  logic [3:0]               read_start;
  logic [3:0]               last_row_start;
  logic [3:0]               inflight;
  logic [3:0][1:0]          inflight_row;
  logic [3:0][5:0]          present_seq;
  logic [3:0]               present_allocated;
  logic [3:0]               present_step;
  logic [3:0]               line_pending;
  logic [3:0]               completion_pending;
  logic [3:0]               line_ready;
  logic [3:0]               completion_ready;

  // Response output register
  logic                     rsp_valid_q;
  logic [9:0]               rsp_tag_q;
  logic [1:0]               rsp_status_q;
  logic [255:0]             rsp_data_q;
  logic                     rsp_last_q;
  logic [1:0]               rsp_link_q;
  logic [4:0]               rsp_slot_q;
  logic [6:0]               rsp_set_q;
  logic                     rsp_way_q;
  logic                     rsp_take;
  logic                     rsp_free;
  logic                     line_locked;
  logic                     beat_load;
  logic                     second_beat;
  logic                     first_beat;
  logic [1:0]               line_grant;
  logic                     line_grant_valid;
  logic [1:0]               line_last_grant;
  logic [1:0]               beat_link;
  logic [255:0]             beat_data;
  logic                     line_clock;

  // Completion output register
  logic                     cpl_valid_q;
  logic [9:0]               cpl_tag_q;
  logic [1:0]               cpl_status_q;
  logic [1:0]               cpl_link_q;
  logic [4:0]               cpl_slot_q;
  logic [6:0]               cpl_set_q;
  logic                     cpl_way_q;
  logic                     cpl_barrier_q;
  logic                     cpl_take;
  logic                     cpl_free;
  logic [1:0]               completion_grant;
  logic                     completion_grant_valid;
  logic [1:0]               completion_last_grant;
  logic                     barrier_presented;
  logic                     barrier_pick;
  logic                     barrier_load;
  logic                     completion_load;
  logic                     completion_behind_line;

  // Release registers
  logic [1:0]               release_line_link;
  logic [4:0]               release_line_slot;
  logic [1:0]               release_completion_link;
  logic [4:0]               release_completion_slot;
  logic                     barrier_done_q;
  logic                     line_release;
  logic                     completion_release;
  logic                     line_release_clock;
  logic                     completion_release_clock;

  // Qualify the port handshakes
  // The transfers are taken from the registers: while rst_n is low the ports
  // show no valid, and every register that a transfer would move is cleared.
  assign rsp_valid = rsp_valid_q && rst_n;
  assign cpl_valid = cpl_valid_q && rst_n;
  assign rsp_take = rsp_valid_q && rsp_ready;
  assign cpl_take = cpl_valid_q && cpl_ready;
  assign rsp_free = !rsp_valid_q || rsp_take;
  assign cpl_free = !cpl_valid_q || cpl_take;

  // Take response notices while the link's core side runs
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      notice_fifo_ready[link] = link_rst_n[link];
      notice_valid[link] = notice_fifo_valid[link] && link_rst_n[link];
      notice_slot[link] = notice_fifo_data[link][6:2];
      notice_status[link] = notice_fifo_data[link][1:0];
    end
  end

  // Find which links can start a line or a completion
  // Each link presents its slots in sequence order from its own pointer, so
  // a slot goes out while the one before it is still on the port. A line
  // starts only once the link's completion before it has been taken, and a
  // completion loads no earlier than the edge that takes the last beat of
  // the link's line before it, which keeps releases in order per link.
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      present_allocated[link] = present_seq[link] != tail_seq[link];
      line_pending[link] = rsp_valid_q && (rsp_link_q == 2'(link));
      completion_pending[link] = cpl_valid_q && !cpl_barrier_q && (cpl_link_q == 2'(link));
      line_ready[link] = present_allocated[link]
                      && head_has_data[link]
                      && !completion_pending[link]
                      && row_full[link][0]
                      && row_full[link][1]
                      && row_full[link][2]
                      && (row_full[link][3] || (inflight[link] && (inflight_row[link] == 2'd3)));
      completion_ready[link] = present_allocated[link]
                            && !head_has_data[link]
                            && head_done[link]
                            && !(line_pending[link] && !rsp_last_q);
    end
  end

  // Pick the next line round-robin
  always_comb begin
    line_grant = line_last_grant;
    line_grant_valid = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!line_grant_valid && line_ready[2'(line_last_grant + 2'(offset))]) begin
        line_grant = 2'(line_last_grant + 2'(offset));
        line_grant_valid = 1'b1;
      end
    end
  end

  // Send the second beat right behind the first
  // The beat is chosen from registers alone, so that rsp_ready only enables
  // the load.
  assign line_locked = rsp_valid_q && !rsp_last_q;
  assign beat_load = rsp_free && (line_locked || line_grant_valid);
  assign second_beat = beat_load && line_locked;
  assign first_beat = beat_load && !line_locked;
  assign beat_link = line_locked ? rsp_link_q : line_grant;

  // Mark the rows that the next load would take, then qualify by the port
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      row_offered[link][0] = !line_locked && line_grant_valid && (line_grant == 2'(link));
      row_offered[link][1] = row_offered[link][0];
      row_offered[link][2] = line_locked && (rsp_link_q == 2'(link));
      row_offered[link][3] = row_offered[link][2];
      row_consume[link] = row_offered[link] & {4{rsp_free}};
    end
  end

  // Zero the data of a line whose link went down
  always_comb begin
    if (line_locked) begin
      beat_data = {row_data[beat_link][3], row_data[beat_link][2]};
      if (rsp_status_q == STATUS_LINK_DOWN) begin
        beat_data = '0;
      end
    end else begin
      beat_data = {row_data[beat_link][1], row_data[beat_link][0]};
      if (head_status[beat_link] == STATUS_LINK_DOWN) begin
        beat_data = '0;
      end
    end
  end

  // Load the response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_last_q <= 1'b0;
      line_last_grant <= 2'd3;
    end else begin
      if (second_beat) begin
        rsp_valid_q <= 1'b1;
        rsp_last_q <= 1'b1;
      end else if (first_beat) begin
        rsp_valid_q <= 1'b1;
        rsp_last_q <= 1'b0;
        line_last_grant <= line_grant;
      end else if (rsp_take) begin
        rsp_valid_q <= 1'b0;
      end
    end
  end

  // Keep the hold mux on the data, which loads on nearly every cycle at the line rate
  always_ff @(posedge clk) begin
    if (beat_load) begin
      rsp_data_q <= beat_data;
    end
  end

  // Clock the line fields on the first beat only
  pau_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (first_beat),
    .test_enable (scan_en),
    .gclk        (line_clock)
  );

  always_ff @(posedge line_clock) begin
    rsp_tag_q <= head_tag[line_grant];
    rsp_status_q <= head_status[line_grant];
    rsp_link_q <= line_grant;
    rsp_slot_q <= present_seq[line_grant][4:0];
    rsp_set_q <= head_set[line_grant];
    rsp_way_q <= head_way[line_grant];
  end

  assign rsp_tag = rsp_tag_q;
  assign rsp_status = rsp_status_q;
  assign rsp_data = rsp_data_q;
  assign rsp_last = rsp_last_q;

  // Pick the next completion round-robin
  // A barrier is offered only once every link is empty, so it never
  // competes with a link.
  always_comb begin
    completion_grant = completion_last_grant;
    completion_grant_valid = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!completion_grant_valid && completion_ready[2'(completion_last_grant + 2'(offset))]) begin
        completion_grant = 2'(completion_last_grant + 2'(offset));
        completion_grant_valid = 1'b1;
      end
    end
  end

  // Choose the completion from registers alone, so that cpl_ready only
  // enables the load
  assign barrier_pick = barrier_valid && !barrier_presented;
  assign completion_behind_line = line_pending[completion_grant] && !rsp_ready;
  assign barrier_load = cpl_free && barrier_pick;
  assign completion_load = cpl_free && !barrier_pick && completion_grant_valid && !completion_behind_line;

  // Load the completion register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_q <= 1'b0;
      cpl_barrier_q <= 1'b0;
      completion_last_grant <= 2'd3;
      barrier_presented <= 1'b0;
    end else begin
      if (barrier_load) begin
        cpl_valid_q <= 1'b1;
        cpl_barrier_q <= 1'b1;
        barrier_presented <= 1'b1;
      end else if (completion_load) begin
        cpl_valid_q <= 1'b1;
        cpl_barrier_q <= 1'b0;
        completion_last_grant <= completion_grant;
      end else if (cpl_take) begin
        cpl_valid_q <= 1'b0;
      end
      if (barrier_done_q) begin
        barrier_presented <= 1'b0;
      end
    end
  end

  // Keep the hold mux here, because the load waits for the completion
  // arbiter and for rsp_ready, too late for a gate enable
  always_ff @(posedge clk) begin
    if (barrier_load || completion_load) begin
      cpl_tag_q <= barrier_pick ? barrier_tag : head_tag[completion_grant];
      cpl_status_q <= barrier_pick ? STATUS_OK : head_status[completion_grant];
      cpl_link_q <= completion_grant;
      cpl_slot_q <= present_seq[completion_grant][4:0];
      cpl_set_q <= head_set[completion_grant];
      cpl_way_q <= head_way[completion_grant];
    end
  end

  assign cpl_tag = cpl_tag_q;
  assign cpl_status = cpl_status_q;

  // Register the releases of the transfers that completed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_line_valid <= 1'b0;
      release_completion_valid <= 1'b0;
      barrier_done_q <= 1'b0;
    end else begin
      release_line_valid <= line_release;
      release_completion_valid <= completion_release;
      barrier_done_q <= cpl_take && cpl_barrier_q;
    end
  end

  // Clock the release fields on each release
  assign line_release = rsp_take && rsp_last_q;
  assign completion_release = cpl_take && !cpl_barrier_q;

  pau_clock_gate u_line_release_gate (
    .clk         (clk),
    .enable      (line_release),
    .test_enable (scan_en),
    .gclk        (line_release_clock)
  );

  always_ff @(posedge line_release_clock) begin
    release_line_link <= rsp_link_q;
    release_line_slot <= rsp_slot_q;
    release_line_set <= rsp_set_q;
    release_line_way <= rsp_way_q;
  end

  pau_clock_gate u_completion_release_gate (
    .clk         (clk),
    .enable      (completion_release),
    .test_enable (scan_en),
    .gclk        (completion_release_clock)
  );

  always_ff @(posedge completion_release_clock) begin
    release_completion_link <= cpl_link_q;
    release_completion_slot <= cpl_slot_q;
    release_completion_set <= cpl_set_q;
    release_completion_way <= cpl_way_q;
  end

  assign barrier_done = barrier_done_q;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      release_valid[link] = (release_line_valid && (release_line_link == 2'(link)))
                         || (release_completion_valid && (release_completion_link == 2'(link)));
      release_slot[link] = (release_line_valid && (release_line_link == 2'(link))) ? release_line_slot
                                                                                  : release_completion_slot;
    end
  end

  // Fetch the rows of each link's next data slot
  for (genvar link = 0; link < 4; link++) begin : g_link

    assign present_slot[link] = present_seq[link][4:0];
    assign present_step[link] = (first_beat && (line_grant == 2'(link)))
                             || (completion_load && (completion_grant == 2'(link)));

    // Look past the slots without data while rows 1 to 3 are read
    // The tracker lookup is free then, since the slot being read was found
    // done at row 0. Without it, a dataless slot behind a line would take
    // the cycle in which the next line's row 0 can be read.
    assign mid_line[link] = read_row[link] != 2'd0;
    assign fetch_slot[link] = mid_line[link] ? scan_seq[link][4:0] : fetch_seq[link][4:0];
    assign fetch_allocated[link] = fetch_seq[link] != tail_seq[link];
    assign fetch_skip[link] = !mid_line[link] && fetch_allocated[link] && !fetch_has_data[link];
    assign scan_skip[link] = mid_line[link] && (scan_seq[link] != tail_seq[link]) && !fetch_has_data[link];

    // Read a row once its register is free or empties on this edge
    assign read_ready[link] = mid_line[link] || (fetch_allocated[link] && fetch_has_data[link] && fetch_done[link]);
    assign read_offered[link] = read_ready[link] && row_offered[link][read_row[link]];
    assign read_start[link] = (read_ready[link] && !row_full[link][read_row[link]])
                           || (read_offered[link] && rsp_free);
    assign rob_rd_en[link] = read_start[link];
    assign rob_rd_addr[link] = {fetch_seq[link][4:0], read_row[link]};

    // Decode the last row's read apart, so that the grant of a new line,
    // which offers rows 0 and 1 only, stays off the pointer update
    assign last_row_start[link] = (read_row[link] == 2'd3)
                               && (!row_full[link][3] || (row_offered[link][3] && rsp_free));

    always_comb begin
      for (int row = 0; row < 4; row++) begin
        row_land[link][row] = inflight[link] && (inflight_row[link] == 2'(row));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_seq[link] <= '0;
        scan_seq[link] <= '0;
        read_row[link] <= '0;
        inflight[link] <= 1'b0;
        row_full[link] <= '0;
        present_seq[link] <= '0;
      end else begin
        if (last_row_start[link]) begin
          fetch_seq[link] <= scan_seq[link] + {5'd0, scan_skip[link]};
        end else if (fetch_skip[link]) begin
          fetch_seq[link] <= fetch_seq[link] + 6'd1;
        end
        if (!mid_line[link]) begin
          scan_seq[link] <= fetch_seq[link] + 6'd1;
        end else if (scan_skip[link]) begin
          scan_seq[link] <= scan_seq[link] + 6'd1;
        end
        if (read_start[link]) begin
          read_row[link] <= read_row[link] + 2'd1;
        end
        inflight[link] <= read_start[link];
        inflight_row[link] <= read_row[link];
        row_full[link] <= (row_full[link] & ~row_consume[link]) | row_land[link];
        if (present_step[link]) begin
          present_seq[link] <= present_seq[link] + 6'd1;
        end
      end
    end

    // Clock each row register as its read lands
    for (genvar row = 0; row < 4; row++) begin : g_row
      pau_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_land[link][row]),
        .test_enable (scan_en),
        .gclk        (row_clock[link][row])
      );

      always_ff @(posedge row_clock[link][row]) begin
        row_data[link][row] <= rob_rd_data[link];
      end
    end

    // Count the notices taken
    always_ff @(posedge clk) begin
      if (!link_rst_n[link]) begin
        rsp_count[link] <= '0;
      end else if (notice_valid[link]) begin
        rsp_count[link] <= rsp_count[link] + 6'd1;
      end
    end

  end

endmodule
