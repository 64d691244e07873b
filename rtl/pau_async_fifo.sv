// Clock-crossing flop FIFO

module pau_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             wr_clk,
  input  logic             scan_en,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [2:0]       wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_next_valid,
  output logic [WIDTH-1:0] rd_next_data
);

  // Johnson pointers have 2*DEPTH states and change one bit a step.
  // Two pointers that are k steps apart differ in exactly k bits for k up
  // to DEPTH, so the level is a bit count and full is every bit differing.
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [DEPTH-1:0] write_pointer_synced;
  logic [DEPTH-1:0] read_pointer_synced;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] read_pointer_next;
  logic [DEPTH-1:0] next_select;
  logic [DEPTH-1:0] write_distance;
  logic [WIDTH-1:0] entries [DEPTH];
  logic             write_fire;
  logic             read_fire;

  // Cross the pointers
  pau_sync #(
    .WIDTH (DEPTH)
  ) u_write_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_pointer),
    .q     (write_pointer_synced)
  );

  pau_sync #(
    .WIDTH (DEPTH)
  ) u_read_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_pointer),
    .q     (read_pointer_synced)
  );

  // Decode the entry that each pointer names
  always_comb begin
    write_select[0] = write_pointer[0] ~^ write_pointer[DEPTH-1];
    read_select[0] = read_pointer[0] ~^ read_pointer[DEPTH-1];
    for (int index = 1; index < DEPTH; index++) begin
      write_select[index] = write_pointer[index] ^ write_pointer[index-1];
      read_select[index] = read_pointer[index] ^ read_pointer[index-1];
    end
  end

  // Count the entries not yet seen read
  assign write_distance = write_pointer ^ read_pointer_synced;

  always_comb begin
    wr_level = '0;
    for (int index = 0; index < DEPTH; index++) begin
      wr_level = wr_level + {2'b00, write_distance[index]};
    end
  end

  // Accept a write while not full and out of reset
  assign wr_ready = wr_rst_n & ~(&write_distance);
  assign write_fire = wr_valid & wr_ready;

  // Store the entry, on a gated clock per word from 8 bits up
  // A narrower word keeps its load enable, since a gate for so few flops adds a
  // leaf to the clock tree for little saving.
  if (WIDTH >= 8) begin : g_gated
    for (genvar index = 0; index < DEPTH; index++) begin : g_word
      logic word_clock;

      pau_clock_gate u_word_gate (
        .clk         (wr_clk),
        .enable      (write_fire && write_select[index]),
        .test_enable (scan_en),
        .gclk        (word_clock)
      );

      always_ff @(posedge word_clock) begin
        entries[index] <= wr_data;
      end
    end
  end else begin : g_enabled
    always_ff @(posedge wr_clk) begin
      if (write_fire) begin
        for (int index = 0; index < DEPTH; index++) begin
          if (write_select[index]) begin
            entries[index] <= wr_data;
          end
        end
      end
    end
  end

  // Advance the write pointer
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
    end else if (write_fire) begin
      write_pointer <= {write_pointer[DEPTH-2:0], ~write_pointer[DEPTH-1]};
    end
  end

  // Offer the oldest entry while not empty and out of reset
  assign rd_valid = rd_rst_n & (read_pointer != write_pointer_synced);
  assign read_fire = rd_valid & rd_ready;

  always_comb begin
    rd_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      rd_data = rd_data | (entries[index] & {WIDTH{read_select[index]}});
    end
  end

  // Offer the entry after the oldest one, so that a reader can load it on
  // the edge that pops the oldest
  assign read_pointer_next = {read_pointer[DEPTH-2:0], ~read_pointer[DEPTH-1]};
  assign rd_next_valid = rd_valid & (read_pointer_next != write_pointer_synced);

  assign next_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    rd_next_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      rd_next_data = rd_next_data | (entries[index] & {WIDTH{next_select[index]}});
    end
  end

  // Advance the read pointer
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
    end else if (read_fire) begin
      read_pointer <= read_pointer_next;
    end
  end

endmodule
