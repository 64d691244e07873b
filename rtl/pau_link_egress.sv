// Link egress: request headers, snoop responses, write-back flits

module pau_link_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         link_open,

  // Request header FIFO, read side
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [54:0]  request_data,
  input  logic         request_next_valid,
  input  logic [54:0]  request_next_data,

  // Snoop response FIFO, read side
  input  logic         snoop_response_valid,
  output logic         snoop_response_ready,
  input  logic [12:0]  snoop_response_data,
  input  logic         snoop_response_next_valid,
  input  logic [12:0]  snoop_response_next_data,

  // Write-back buffer, read side and pointers
  output logic         wb_read_enable,
  output logic [5:0]   wb_read_row,
  input  logic [127:0] wb_read_data,
  input  logic [4:0]   wb_write_gray,
  output logic [4:0]   wb_read_gray,

  // Link request port
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [51:6]  tx_addr,
  output logic [3:0]   tx_opcode,
  output logic [4:0]   tx_slot,

  // Link snoop response port
  output logic         snp_rsp_valid,
  input  logic         snp_rsp_ready,
  output logic [7:0]   snp_rsp_id,
  output logic [2:0]   snp_rsp_opcode,
  output logic [1:0]   snp_rsp_origin,

  // Link data port
  output logic         txd_valid,
  input  logic         txd_ready,
  output logic [127:0] txd_data,
  output logic         txd_last
);

  logic         tx_valid_reg;
  logic         tx_valid_out;
  logic         tx_fire;
  logic         tx_load;
  logic         tx_data_load;
  logic         tx_valid_next;
  logic [54:0]  tx_data_next;
  logic         tx_clk;
  logic         tx_write_back;
  logic         snp_rsp_valid_reg;
  logic         snp_rsp_valid_out;
  logic         snp_rsp_fire;
  logic         snp_rsp_load;
  logic         snp_rsp_valid_next;
  logic [12:0]  snp_rsp_data_next;
  logic         snp_rsp_data_load;
  logic         snp_rsp_clk;
  logic         txd_valid_reg;
  logic         txd_clk;
  logic [4:0]   wb_write_gray_synced;
  logic [4:0]   read_line;
  logic [4:0]   read_line_next;
  logic [5:0]   headers_waiting;
  logic         line_present;
  logic         line_ready;
  logic         fetch_valid;
  logic [1:0]   fetch_beat;
  logic [1:0]   capture_beat;
  logic         fetch_matches;
  logic         capture;
  logic         capture_last;
  logic         fetch_next;
  logic [1:0]   fetch_next_beat;

  // Show a copy of the head of each FIFO in its port register, and pop the
  // entry only when the port takes it. The core side reads the FIFO level as
  // the headers and snoop responses that have left the link, so an entry
  // still waiting in a port register must stay in the FIFO. On the edge that
  // pops the head, the register loads the entry after it.
  assign tx_fire = tx_valid_reg & tx_ready;
  assign request_ready = tx_fire;
  assign tx_load = ~tx_valid_reg | tx_ready;

  always_comb begin
    if (tx_valid_reg) begin
      tx_valid_next = link_open & request_next_valid;
      tx_data_next = request_next_data;
    end else begin
      tx_valid_next = link_open & request_valid;
      tx_data_next = request_data;
    end
  end

  // Keep a second copy of each valid register that drives only its port,
  // because the first one also selects the data of the next entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_reg <= 1'b0;
      tx_valid_out <= 1'b0;
    end else if (tx_load) begin
      tx_valid_reg <= tx_valid_next;
      tx_valid_out <= tx_valid_next;
    end
  end

  // Clock the header register through a gate, because tx_ready arrives late
  // and would otherwise have to reach 55 load enables. Load only an entry
  // that the synchronized pointers show written, so that no word of the FIFO
  // is sampled while the core side writes it.
  assign tx_data_load = tx_load & tx_valid_next;

  pau_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (tx_data_load),
    .test_enable (scan_en),
    .gclk        (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_addr <= tx_data_next[54:9];
    tx_opcode <= tx_data_next[8:5];
    tx_slot <= tx_data_next[4:0];
  end

  assign tx_valid = tx_valid_out & port_rst_n;

  assign snp_rsp_fire = snp_rsp_valid_reg & snp_rsp_ready;
  assign snoop_response_ready = snp_rsp_fire;
  assign snp_rsp_load = ~snp_rsp_valid_reg | snp_rsp_ready;

  always_comb begin
    if (snp_rsp_valid_reg) begin
      snp_rsp_valid_next = link_open & snoop_response_next_valid;
      snp_rsp_data_next = snoop_response_next_data;
    end else begin
      snp_rsp_valid_next = link_open & snoop_response_valid;
      snp_rsp_data_next = snoop_response_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_rsp_valid_reg <= 1'b0;
      snp_rsp_valid_out <= 1'b0;
    end else if (snp_rsp_load) begin
      snp_rsp_valid_reg <= snp_rsp_valid_next;
      snp_rsp_valid_out <= snp_rsp_valid_next;
    end
  end

  // Clock the snoop response register through a gate, as the header register
  assign snp_rsp_data_load = snp_rsp_load & snp_rsp_valid_next;

  pau_clock_gate u_snp_rsp_gate (
    .clk         (clk),
    .enable      (snp_rsp_data_load),
    .test_enable (scan_en),
    .gclk        (snp_rsp_clk)
  );

  always_ff @(posedge snp_rsp_clk) begin
    snp_rsp_id <= snp_rsp_data_next[12:5];
    snp_rsp_opcode <= snp_rsp_data_next[4:2];
    snp_rsp_origin <= snp_rsp_data_next[1:0];
  end

  assign snp_rsp_valid = snp_rsp_valid_out & port_rst_n;

  // Count write-back headers that have left ahead of their data
  assign tx_write_back = tx_opcode[3] & (tx_opcode != 4'hF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headers_waiting <= '0;
    end else if (tx_fire && tx_write_back && !capture_last) begin
      headers_waiting <= headers_waiting + 6'd1;
    end else if (capture_last && !(tx_fire && tx_write_back)) begin
      headers_waiting <= headers_waiting - 6'd1;
    end
  end

  // Cross the write pointer of the buffer
  pau_sync #(
    .WIDTH (5)
  ) u_wb_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wb_write_gray),
    .q     (wb_write_gray_synced)
  );

  // Send the oldest line once its header has left and the line is written
  assign line_present = wb_read_gray != wb_write_gray_synced;
  assign line_ready = line_present & (headers_waiting != 6'd0);

  // Read each beat one cycle ahead of the data register and assume it will
  // be taken. A beat that was not taken is read again, because the macro
  // output is not kept across a stall.
  assign fetch_matches = fetch_valid & (fetch_beat == capture_beat);
  assign capture = fetch_matches & (~txd_valid_reg | txd_ready);
  assign capture_last = capture & (fetch_beat == 2'd3);

  always_comb begin
    if (fetch_matches) begin
      fetch_next = line_ready & (fetch_beat != 2'd3);
      fetch_next_beat = fetch_beat + 2'd1;
    end else begin
      fetch_next = line_ready;
      fetch_next_beat = capture_beat;
    end
  end

  assign wb_read_enable = fetch_next;
  assign wb_read_row = {read_line[3:0], fetch_next_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_beat <= '0;
    end else begin
      fetch_valid <= fetch_next;
      fetch_beat <= fetch_next_beat;
    end
  end

  // Advance the beat and free the line after its last beat is taken
  assign read_line_next = read_line + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_beat <= '0;
      read_line <= '0;
      wb_read_gray <= '0;
    end else if (capture) begin
      capture_beat <= capture_beat + 2'd1;
      if (capture_last) begin
        read_line <= read_line_next;
        wb_read_gray <= read_line_next ^ {1'b0, read_line_next[4:1]};
      end
    end
  end

  // Drive the data port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txd_valid_reg <= 1'b0;
    end else if (capture) begin
      txd_valid_reg <= 1'b1;
    end else if (txd_ready) begin
      txd_valid_reg <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txd_last <= 1'b0;
    end else if (capture) begin
      txd_last <= capture_last;
    end
  end

  // Clock the data register through a gate, because txd_ready arrives
  // late and would otherwise have to reach 128 load enables
  pau_clock_gate u_txd_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (txd_clk)
  );

  always_ff @(posedge txd_clk) begin
    txd_data <= wb_read_data;
  end

  assign txd_valid = txd_valid_reg & port_rst_n;

endmodule
