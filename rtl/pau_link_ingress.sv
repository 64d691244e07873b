// Link ingress: response flits into the reorder buffer, snoops

module pau_link_ingress #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         link_open,

  // Link response port
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [4:0]   rx_slot,
  input  logic [1:0]   rx_status,
  input  logic [127:0] rx_data,
  input  logic         rx_last,

  // Link snoop port
  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [51:6]  snp_addr,
  input  logic [2:0]   snp_opcode,
  input  logic [7:0]   snp_id,

  // Reorder buffer, write side
  output logic         rob_write_enable,
  output logic [6:0]   rob_write_row,
  output logic [127:0] rob_write_data,

  // Response notice FIFO, write side
  output logic         notice_valid,
  input  logic         notice_ready,
  output logic [6:0]   notice_data,
  input  logic [2:0]   notice_level,

  // Snoop FIFO, write side
  output logic         snoop_valid,
  input  logic         snoop_ready,
  output logic [62:0]  snoop_data,
  input  logic [2:0]   snoop_level
);

  logic         rx_ready_reg;
  logic         rx_fire;
  logic         flit_valid;
  logic [4:0]   flit_slot;
  logic [1:0]   flit_status;
  logic         flit_last;
  logic [1:0]   flit_beat;
  logic         flit_hold;
  logic         flit_last_waiting;
  logic [5:0]   responses_arrived;
  logic [5:0]   responses_arrived_next;
  logic         snp_ready_reg;
  logic         snp_fire;
  logic         snoop_held;
  logic [51:6]  snoop_addr;
  logic [2:0]   snoop_opcode;
  logic [7:0]   snoop_id;
  logic [5:0]   snoop_response_count;
  logic [3:0]   notice_demand;
  logic [3:0]   snoop_demand;

  // Capture a response flit at the port
  assign rx_fire = rx_valid & rx_ready_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else if (!flit_hold) begin
      flit_valid <= rx_fire;
    end
  end

  // Take the port fields in every cycle that no flit is held, so that
  // the late rx_valid reaches only the valid flop and the response count
  always_ff @(posedge clk) begin
    if (!flit_hold) begin
      flit_slot <= rx_slot;
      flit_status <= rx_status;
      flit_last <= rx_last;
      rob_write_data <= rx_data;
    end
  end

  // Hold a last flit while the notice FIFO is full
  assign flit_last_waiting = flit_valid & flit_last;
  assign flit_hold = flit_last_waiting & ~notice_ready;

  // Write the flit into row slot*4 + beat
  assign rob_write_enable = flit_valid;
  assign rob_write_row = {flit_slot, flit_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_beat <= '0;
    end else if (flit_valid && !flit_hold) begin
      if (flit_last) begin
        flit_beat <= '0;
      end else begin
        flit_beat <= flit_beat + 2'd1;
      end
    end
  end

  // Push the notice on the edge that writes the last flit
  assign notice_valid = flit_last_waiting;
  assign notice_data = {flit_slot, flit_status};

  // Keep the response port open only while the notice FIFO can take the
  // flit now held and one more, so that a held flit is never overrun
  assign notice_demand = {1'b0, notice_level} + {3'b000, flit_last_waiting};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready_reg <= 1'b0;
    end else begin
      rx_ready_reg <= link_open & (notice_demand < 4'(FIFO_DEPTH));
    end
  end

  assign rx_ready = rx_ready_reg & port_rst_n;

  // Count responses by the edge that accepts their last flit
  assign responses_arrived_next = responses_arrived + {5'd0, rx_fire & rx_last};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      responses_arrived <= '0;
    end else begin
      responses_arrived <= responses_arrived_next;
    end
  end

  // Capture a snoop with the count of responses that arrived before it
  assign snp_fire = snp_valid & snp_ready_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_held <= 1'b0;
    end else if (snp_fire) begin
      snoop_held <= 1'b1;
    end else if (snoop_ready) begin
      snoop_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!snoop_held || snoop_ready) begin
      snoop_addr <= snp_addr;
      snoop_opcode <= snp_opcode;
      snoop_id <= snp_id;
      snoop_response_count <= responses_arrived_next;
    end
  end

  assign snoop_valid = snoop_held;
  assign snoop_data = {snoop_addr, snoop_opcode, snoop_id, snoop_response_count};

  // Keep the snoop port open only while the snoop FIFO has room for the
  // snoop now held and one more
  assign snoop_demand = {1'b0, snoop_level} + {3'b000, snoop_held};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_ready_reg <= 1'b0;
    end else begin
      snp_ready_reg <= link_open & (snoop_demand < 4'(FIFO_DEPTH));
    end
  end

  assign snp_ready = snp_ready_reg & port_rst_n;

endmodule
