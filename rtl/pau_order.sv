// Slot allocation and header ordering

module pau_order #(
  parameter int HDR_FIFO_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst_n,
  input  logic [3:0]           link_rst_n,

  input  logic                 admit_valid,
  input  logic [51:6]          admit_line,
  input  logic [9:0]           admit_tag,
  input  logic [3:0]           admit_opcode,
  input  logic [1:0]           admit_link,
  input  logic [6:0]           admit_set,
  input  logic                 admit_way,
  input  logic                 admit_down,
  output logic [3:0]           slot_free,
  output logic [3:0]           header_room,
  output logic                 drained,

  output logic                 c3_valid,
  output logic [51:6]          c3_line,
  output logic [6:0]           c3_set,
  output logic                 c3_way,
  output logic                 c4_valid,
  output logic [51:6]          c4_line,
  output logic [1:0]           c4_link,
  output logic [5:0]           c4_seq,
  output logic [6:0]           c4_set,
  output logic                 c4_way,

  output logic                 olt_wr_en,
  output logic [6:0]           olt_wr_set,
  output logic                 olt_wr_way,
  output logic [63:0]          olt_wr_data,

  output logic [3:0]           reqq_wr_valid,
  output logic [3:0][54:0]     reqq_wr_data,
  input  logic [3:0][2:0]      reqq_wr_level,
  output logic [3:0][5:0]      hdr_left_seq,
  output logic [3:0][31:0]     slot_done,

  input  logic [3:0][4:0]      present_slot,
  output logic [3:0][5:0]      tail_seq,
  output logic [3:0]           head_has_data,
  output logic [3:0]           head_done,
  output logic [3:0][1:0]      head_status,
  output logic [3:0][9:0]      head_tag,
  output logic [3:0][6:0]      head_set,
  output logic [3:0]           head_way,
  input  logic [3:0][4:0]      fetch_slot,
  output logic [3:0]           fetch_has_data,
  output logic [3:0]           fetch_done,

  input  logic [3:0]           notice_valid,
  input  logic [3:0][4:0]      notice_slot,
  input  logic [3:0][1:0]      notice_status,
  input  logic [3:0]           release_valid,
  input  logic [3:0][4:0]      release_slot
);

  // C3 register
  logic [9:0]        c3_tag;
  logic [3:0]        c3_opcode;
  logic [1:0]        c3_link;
  logic              c3_down;
  logic              c3_drop;
  logic [5:0]        c3_seq;

  // C4 register
  logic [3:0]        c4_opcode;
  logic              c4_drop;

  // Per-link pointers
  logic [3:0][5:0]   tail_q;
  logic [3:0][5:0]   head_q;
  logic [3:0][5:0]   written_seq;
  logic [3:0]        allocate;
  logic [3:0]        c4_same;
  logic [3:0][5:0]   occupancy;
  logic [3:0]        link_empty;

  // Take every admitted request into C3
  // C3 and C4 never stall, because C2 admits only with a free slot and
  // room for the header, so their registers load on every edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c4_valid <= 1'b0;
      allocate <= '0;
    end else begin
      c3_valid <= admit_valid;
      c4_valid <= c3_valid;
      for (int link = 0; link < 4; link++) begin
        allocate[link] <= admit_valid && (admit_link == 2'(link));
      end
    end
  end

  always_ff @(posedge clk) begin
    c3_line <= admit_line;
    c3_tag <= admit_tag;
    c3_opcode <= admit_opcode;
    c3_link <= admit_link;
    c3_set <= admit_set;
    c3_way <= admit_way;
    c3_down <= admit_down;
  end

  // Allocate the slot of the link's tail
  // The slot is taken from the tail as the request enters C3, counting the
  // allocation that C3 makes on that edge, and the link select is kept one
  // hot. This keeps the link mux off the tracker write enables.
  always_ff @(posedge clk) begin
    c3_seq <= tail_q[admit_link] + {5'd0, allocate[admit_link]};
  end

  // A request that met its link in reset is completed with LINK_DOWN and
  // its header is dropped.
  assign c3_drop = c3_down || !link_rst_n[c3_link];

  // Write the table row and its valid flop
  assign olt_wr_en = c3_valid;
  assign olt_wr_set = c3_set;
  assign olt_wr_way = c3_way;
  assign olt_wr_data = {17'd0, c3_seq, c3_link, c3_line[51:13]};

  // Pass the request to C4
  always_ff @(posedge clk) begin
    c4_line <= c3_line;
    c4_opcode <= c3_opcode;
    c4_link <= c3_link;
    c4_seq <= c3_seq;
    c4_set <= c3_set;
    c4_way <= c3_way;
    c4_drop <= c3_drop;
  end

  // Write the header into the link's FIFO
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      reqq_wr_valid[link] = c4_valid && (c4_link == 2'(link)) && !c4_drop && link_rst_n[link];
      reqq_wr_data[link] = {c4_line, c4_opcode, c4_seq[4:0]};
    end
  end

  // Tell C2 which links can take a request two edges later
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      c4_same[link] = c4_valid && (c4_link == 2'(link));
      occupancy[link] = tail_q[link] - head_q[link];
      slot_free[link] = (occupancy[link] + {5'd0, allocate[link]}) < 6'd32;
      header_room[link] = ({1'b0, reqq_wr_level[link]} + {3'd0, allocate[link]} + {3'd0, c4_same[link]})
                        < 4'(HDR_FIFO_DEPTH);
      link_empty[link] = occupancy[link] == 6'd0;
    end
  end

  assign drained = !c3_valid && (link_empty == 4'hF);

  // Move the pointers
  // The sequence of the next header to leave snaps to the tail while the
  // link's core side is in reset, because its FIFO and headers are gone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
      head_q <= '0;
      written_seq <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        if (allocate[link]) begin
          tail_q[link] <= tail_q[link] + 6'd1;
        end
        if (release_valid[link]) begin
          head_q[link] <= head_q[link] + 6'd1;
        end
        if (!link_rst_n[link]) begin
          written_seq[link] <= tail_q[link] + {5'd0, allocate[link]};
        end else if (c4_same[link]) begin
          written_seq[link] <= c4_seq + 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      hdr_left_seq[link] = written_seq[link] - {3'd0, reqq_wr_level[link]};
    end
  end

  assign tail_seq = tail_q;

  // Keep each link's requests
  // The head fields are read at the slot that the response path presents
  // next, which runs ahead of the released head.
  for (genvar link = 0; link < 4; link++) begin : g_link
    pau_tracker u_tracker (
      .clk            (clk),
      .scan_en        (scan_en),
      .rst_n          (rst_n),
      .link_rst_n     (link_rst_n[link]),
      .alloc_valid    (allocate[link]),
      .alloc_slot     (c3_seq[4:0]),
      .alloc_tag      (c3_tag),
      .alloc_has_data (c3_opcode[3:2] == 2'b00),
      .alloc_set      (c3_set),
      .alloc_way      (c3_way),
      .alloc_down     (c3_drop),
      .notice_valid   (notice_valid[link]),
      .notice_slot    (notice_slot[link]),
      .notice_status  (notice_status[link]),
      .release_valid  (release_valid[link]),
      .release_slot   (release_slot[link]),
      .head_slot      (present_slot[link]),
      .head_has_data  (head_has_data[link]),
      .head_done      (head_done[link]),
      .head_status    (head_status[link]),
      .head_tag       (head_tag[link]),
      .head_set       (head_set[link]),
      .head_way       (head_way[link]),
      .fetch_slot     (fetch_slot[link]),
      .fetch_has_data (fetch_has_data[link]),
      .fetch_done     (fetch_done[link]),
      .slot_done      (slot_done[link])
    );
  end

endmodule
