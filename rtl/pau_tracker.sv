// Link request tracker

module pau_tracker (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        link_rst_n,

  input  logic        alloc_valid,
  input  logic [4:0]  alloc_slot,
  input  logic [9:0]  alloc_tag,
  input  logic        alloc_has_data,
  input  logic [6:0]  alloc_set,
  input  logic        alloc_way,
  input  logic        alloc_down,

  input  logic        notice_valid,
  input  logic [4:0]  notice_slot,
  input  logic [1:0]  notice_status,

  input  logic        release_valid,
  input  logic [4:0]  release_slot,

  input  logic [4:0]  head_slot,
  output logic        head_has_data,
  output logic        head_done,
  output logic [1:0]  head_status,
  output logic [9:0]  head_tag,
  output logic [6:0]  head_set,
  output logic        head_way,

  input  logic [4:0]  fetch_slot,
  output logic        fetch_has_data,
  output logic        fetch_done,

  output logic [31:0] slot_done
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_LINK_DOWN = 2'd2;

  logic [31:0]       entry_valid;
  logic [31:0]       entry_done;
  logic [31:0][1:0]  entry_status;
  logic [31:0]       entry_has_data;
  logic [31:0][9:0]  entry_tag;
  logic [31:0][6:0]  entry_set;
  logic [31:0]       entry_way;
  logic [31:0]       entry_load;
  logic [31:0]       entry_clock;

  // Keep the fixed fields of each allocated request, one gated clock per slot
  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    assign entry_load[slot] = alloc_valid && (alloc_slot == 5'(slot));

    pau_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[slot]),
      .test_enable (scan_en),
      .gclk        (entry_clock[slot])
    );

    always_ff @(posedge entry_clock[slot]) begin
      entry_has_data[slot] <= alloc_has_data;
      entry_tag[slot] <= alloc_tag;
      entry_set[slot] <= alloc_set;
      entry_way[slot] <= alloc_way;
    end
  end

  // Track allocation, response and release
  // While the link's core side is in reset every allocated entry is
  // completed with LINK_DOWN. Notices are taken only outside that reset, and
  // the flushed link sends none for a request of before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_done <= '0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (alloc_valid && (alloc_slot == 5'(slot))) begin
          entry_valid[slot] <= 1'b1;
          entry_done[slot] <= alloc_down;
          entry_status[slot] <= alloc_down ? STATUS_LINK_DOWN : STATUS_OK;
        end else if (release_valid && (release_slot == 5'(slot))) begin
          entry_valid[slot] <= 1'b0;
          entry_done[slot] <= 1'b0;
        end else if (!link_rst_n && entry_valid[slot]) begin
          entry_done[slot] <= 1'b1;
          entry_status[slot] <= STATUS_LINK_DOWN;
        end else if (notice_valid && (notice_slot == 5'(slot))) begin
          entry_done[slot] <= 1'b1;
          entry_status[slot] <= notice_status;
        end
      end
    end
  end

  // Read the head entry
  assign head_has_data = entry_has_data[head_slot];
  assign head_done = entry_done[head_slot];
  assign head_status = entry_status[head_slot];
  assign head_tag = entry_tag[head_slot];
  assign head_set = entry_set[head_slot];
  assign head_way = entry_way[head_slot];

  // Read the entry whose rows are fetched next
  assign fetch_has_data = entry_has_data[fetch_slot];
  assign fetch_done = entry_done[fetch_slot];

  assign slot_done = entry_valid & entry_done;

endmodule
