// Request intake buffer

module pau_intake (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst_n,

  input  logic              ctl_valid,
  input  logic [3:0]        link_enable,
  input  logic              pair_open01,
  input  logic              pair_open23,
  input  logic              pair_rst01_n,
  input  logic              pair_rst23_n,
  input  logic              writeback_room,
  output logic              intake_open,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic [51:6]       req_addr,
  input  logic [3:0]        req_opcode,
  input  logic [9:0]        req_tag,

  output logic              head_valid,
  output logic [51:6]       head_address,
  output logic [3:0]        head_opcode,
  output logic [9:0]        head_tag,
  input  logic              head_take,

  output logic [1:0]        entry_valid,
  output logic [1:0][51:6]  entry_address
);

  logic [1:0][51:6] entry_address_q;
  logic [1:0][3:0]  entry_opcode_q;
  logic [1:0][9:0]  entry_tag_q;
  logic [1:0]       entry_valid_q;
  logic [1:0]       entry_load;
  logic [1:0]       entry_clock;
  logic             write_pointer;
  logic             read_pointer;
  logic             ready_q;
  logic             accept;
  logic             release_head;
  logic [1:0]       count;
  logic [1:0]       count_next;

  // Open the intake only with settings present and both link pairs up
  assign intake_open = ctl_valid
                     && (link_enable != 4'b0000)
                     && pair_open01
                     && pair_open23
                     && pair_rst01_n
                     && pair_rst23_n
                     && writeback_room;

  // Qualify the handshakes
  assign req_ready = ready_q && rst_n;
  assign accept = req_valid && ready_q;
  assign release_head = head_valid && head_take;

  // Count the entries after this edge
  assign count = {1'b0, entry_valid_q[0]} + {1'b0, entry_valid_q[1]};
  assign count_next = count + {1'b0, accept} - {1'b0, release_head};

  // Store the port into the free entry while ready
  // The entry is loaded whether or not a request comes, so req_valid does
  // not reach the enables of the entry gates.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign entry_load[entry] = ready_q && (write_pointer == 1'(entry));

    pau_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gclk        (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      entry_address_q[entry] <= req_addr;
      entry_opcode_q[entry] <= req_opcode;
      entry_tag_q[entry] <= req_tag;
    end
  end

  // Move the pointers and the ready register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (accept) begin
        entry_valid_q[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (release_head) begin
        entry_valid_q[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      ready_q <= intake_open && (count_next != 2'd2);
    end
  end

  // Present the oldest entry
  assign head_valid = entry_valid_q[read_pointer];
  assign head_address = entry_address_q[read_pointer];
  assign head_opcode = entry_opcode_q[read_pointer];
  assign head_tag = entry_tag_q[read_pointer];

  // Export the buffered lines
  // A barrier carries no line, so it is left out.
  assign entry_valid[0] = entry_valid_q[0] && (entry_opcode_q[0] != 4'hF);
  assign entry_valid[1] = entry_valid_q[1] && (entry_opcode_q[1] != 4'hF);
  assign entry_address = entry_address_q;

endmodule
