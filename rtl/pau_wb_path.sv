// Write-back data path

module pau_wb_path (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst_n,
  input  logic [3:0]           link_rst_n,

  input  logic                 wb_valid,
  output logic                 wb_ready,
  input  logic [255:0]         wb_data,

  input  logic                 push_valid,
  input  logic [1:0]           push_link,
  input  logic                 push_down,
  output logic                 queue_room,

  output logic [3:0]           buffer_wr_en,
  output logic [3:0][5:0]      buffer_wr_addr,
  output logic [3:0][127:0]    buffer_wr_data,
  output logic [3:0][4:0]      buffer_wr_pointer,
  input  logic [3:0][4:0]      buffer_rd_pointer
);

  localparam int QUEUE_DEPTH = 16;

  // Pending write-backs, oldest at the read index
  logic [QUEUE_DEPTH-1:0][1:0] queue_link;
  logic [QUEUE_DEPTH-1:0]      queue_drop;
  logic [3:0]                  queue_write_index;
  logic [3:0]                  queue_read_index;
  logic [3:0]                  queue_next_index;
  logic [4:0]                  queue_count;
  logic [4:0]                  queue_count_next;
  logic [4:0]                  queue_count_up;
  logic [4:0]                  queue_count_down;

  // Port side
  logic                        ready_q;
  logic                        accept;
  logic                        beat;
  logic                        beat_next;
  logic                        pop;
  logic [1:0]                  head_link;
  logic                        head_drop;
  logic [1:0]                  follow_link;
  logic                        follow_drop;
  logic [1:0]                  next_link;
  logic                        next_drop;
  logic                        ready_next;

  // Input register
  logic                        input_valid;
  logic [255:0]                input_data;
  logic [1:0]                  input_link;
  logic                        input_beat;
  logic                        input_drop;
  logic                        input_clock;

  // Per-link staging and buffer write side
  logic [3:0][1:0][255:0]      stage_data;
  logic [3:0][1:0]             stage_load;
  logic [3:0][1:0]             stage_clock;
  logic [3:0][1:0]             stage_full;
  logic [3:0][1:0]             stage_claimed;
  logic [3:0][1:0]             stage_claimed_next;
  logic [3:0][1:0]             stage_freed;
  logic [3:0][1:0]             row;
  logic [3:0]                  row_write;
  logic [3:0][4:0]             write_pointer;
  logic [3:0][4:0]             reserve_pointer;
  logic [3:0][4:0]             reserve_pointer_next;
  logic [3:0][4:0]             write_gray;
  logic [3:0][4:0]             read_gray;
  logic [3:0][4:0]             read_pointer;
  logic [3:0][4:0]             reserve_pointer_step;
  logic [3:0]                  line_room_step;
  logic [3:0]                  line_room_hold;
  logic [3:0]                  line_room_next;
  logic [3:0]                  line_room;
  logic [3:0]                  claim_first;
  logic [3:0]                  claim_second;

  // Qualify the port handshake
  assign wb_ready = ready_q && rst_n;
  assign accept = wb_valid && ready_q;
  assign pop = accept && beat;

  // Read the queue head and the entry behind it
  // Data for a link whose core side is in reset is taken and dropped.
  assign queue_next_index = queue_read_index + 4'd1;
  assign head_link = queue_link[queue_read_index];
  assign head_drop = queue_drop[queue_read_index] || !link_rst_n[head_link];
  assign follow_link = queue_link[queue_next_index];
  assign follow_drop = queue_drop[queue_next_index] || !link_rst_n[follow_link];

  // Count the queue
  assign queue_count_up = queue_count + 5'd1;
  assign queue_count_down = queue_count - 5'd1;

  always_comb begin
    if (push_valid && !pop) begin
      queue_count_next = queue_count_up;
    end else if (pop && !push_valid) begin
      queue_count_next = queue_count_down;
    end else begin
      queue_count_next = queue_count;
    end
  end

  // Leave room for the write-backs in the intake, the one entering the
  // table stage and the one that the intake can still accept
  assign queue_room = queue_count <= 5'(QUEUE_DEPTH - 4);

  // Keep the link of every write-back whose data is due
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_drop <= '0;
      queue_write_index <= '0;
      queue_read_index <= '0;
      queue_count <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (!link_rst_n[queue_link[entry]]) begin
          queue_drop[entry] <= 1'b1;
        end
      end
      if (push_valid) begin
        queue_drop[queue_write_index] <= push_down || !link_rst_n[push_link];
        queue_write_index <= queue_write_index + 4'd1;
      end
      if (pop) begin
        queue_read_index <= queue_next_index;
      end
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_link[queue_write_index] <= push_link;
    end
  end

  // Find the room with and without a claim ahead of the late accept
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      reserve_pointer_step[link] = reserve_pointer[link] + 5'd1;
      line_room_step[link] = (reserve_pointer_step[link] - read_pointer[link]) < 5'd16;
      line_room_hold[link] = (reserve_pointer[link] - read_pointer[link]) < 5'd16;
    end
  end

  // Claim a staging beat when it is accepted
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      claim_first[link] = accept && !beat && !head_drop && (head_link == 2'(link));
      claim_second[link] = accept && beat && !head_drop && (head_link == 2'(link));
      stage_freed[link][0] = row_write[link] && (row[link] == 2'd1);
      stage_freed[link][1] = row_write[link] && (row[link] == 2'd3);
      stage_claimed_next[link][0] = (stage_claimed[link][0] && !stage_freed[link][0]) || claim_first[link];
      stage_claimed_next[link][1] = (stage_claimed[link][1] && !stage_freed[link][1]) || claim_second[link];
      reserve_pointer_next[link] = claim_first[link] ? reserve_pointer_step[link] : reserve_pointer[link];
      line_room_next[link] = claim_first[link] ? line_room_step[link] : line_room_hold[link];
    end
  end

  // Decide the ready for the beat after this edge
  assign beat_next = beat ^ accept;
  assign next_link = pop ? follow_link : head_link;
  assign next_drop = pop ? follow_drop : head_drop;

  always_comb begin
    if ((queue_count - {4'd0, pop}) == 5'd0) begin
      ready_next = 1'b0;
    end else if (next_drop) begin
      ready_next = 1'b1;
    end else if (!beat_next) begin
      ready_next = !stage_claimed_next[next_link][0] && line_room[next_link];
    end else begin
      ready_next = !stage_claimed_next[next_link][1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat <= 1'b0;
    end else begin
      ready_q <= ready_next;
      beat <= beat_next;
    end
  end

  // Register the accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Clock the beat register on accepted beats only
  pau_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= wb_data;
    input_link <= head_link;
    input_beat <= beat;
    input_drop <= head_drop;
  end

  // Stage each link's line and write it row by row
  for (genvar link = 0; link < 4; link++) begin : g_link

    pau_sync #(
      .WIDTH (5)
    ) u_read_pointer_sync (
      .clk   (clk),
      .rst_n (link_rst_n[link]),
      .d     (buffer_rd_pointer[link]),
      .q     (read_gray[link])
    );

    // Convert the read pointer to binary
    always_comb begin
      read_pointer[link][4] = read_gray[link][4];
      for (int bit_index = 3; bit_index >= 0; bit_index--) begin
        read_pointer[link][bit_index] = read_pointer[link][bit_index + 1] ^ read_gray[link][bit_index];
      end
    end

    // Write the current row once its beat is in
    assign row_write[link] = stage_full[link][row[link][1]];
    assign buffer_wr_en[link] = row_write[link];
    assign buffer_wr_addr[link] = {write_pointer[link][3:0], row[link]};
    assign buffer_wr_data[link] = row[link][0] ? stage_data[link][row[link][1]][255:128]
                                               : stage_data[link][row[link][1]][127:0];

    // Clock each staging row through its own gate
    for (genvar beat_index = 0; beat_index < 2; beat_index++) begin : g_stage
      assign stage_load[link][beat_index] = input_valid && !input_drop && (input_link == 2'(link))
                                         && (input_beat == 1'(beat_index));

      pau_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_load[link][beat_index]),
        .test_enable (scan_en),
        .gclk        (stage_clock[link][beat_index])
      );

      always_ff @(posedge stage_clock[link][beat_index]) begin
        stage_data[link][beat_index] <= input_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!link_rst_n[link]) begin
        stage_full[link] <= '0;
        stage_claimed[link] <= '0;
        row[link] <= '0;
        write_pointer[link] <= '0;
        reserve_pointer[link] <= '0;
        line_room[link] <= 1'b0;
        write_gray[link] <= '0;
      end else begin
        stage_claimed[link] <= stage_claimed_next[link];
        reserve_pointer[link] <= reserve_pointer_next[link];
        line_room[link] <= line_room_next[link];
        if (input_valid && !input_drop && (input_link == 2'(link))) begin
          stage_full[link][input_beat] <= 1'b1;
        end
        if (stage_freed[link][0]) begin
          stage_full[link][0] <= 1'b0;
        end
        if (stage_freed[link][1]) begin
          stage_full[link][1] <= 1'b0;
          write_pointer[link] <= write_pointer[link] + 5'd1;
        end
        if (row_write[link]) begin
          row[link] <= row[link] + 2'd1;
        end

        // Publish the pointer one edge after the last row is written
        write_gray[link] <= write_pointer[link] ^ (write_pointer[link] >> 1);
      end
    end

    assign buffer_wr_pointer[link] = write_gray[link];

  end

endmodule
