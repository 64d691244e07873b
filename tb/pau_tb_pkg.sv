// Testbench types and functions

package pau_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [51:6] line_t;

  typedef enum int {
    CLASS_READ,
    CLASS_DATALESS,
    CLASS_WRITE_BACK,
    CLASS_BARRIER
  } request_class_t;

  typedef struct {
    line_t      line;
    logic [3:0] opcode;
  } order_t;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_LINK_DOWN = 2'd2;
  localparam logic [1:0] STATUS_RESERVED = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h5041_5501;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0F00;

  // Pseudo-random source, xorshift64*, so that runs repeat under any simulator
  class pau_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Return a number from 0 to limit - 1
    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'((next() >> 16) % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic request_class_t opcode_class(logic [3:0] opcode);
    if (opcode == 4'hF) begin
      return CLASS_BARRIER;
    end
    if (opcode[3]) begin
      return CLASS_WRITE_BACK;
    end
    if (opcode[2]) begin
      return CLASS_DATALESS;
    end
    return CLASS_READ;
  endfunction

  // Set index of a line
  function automatic logic [6:0] line_set(line_t line);
    logic [51:0] a;
    logic [6:0] reversed;
    a = '0;
    a[51:6] = line;
    reversed = {a[21], a[22], a[23], a[24], a[25], a[26], a[27]};
    return a[12:6] ^ a[19:13] ^ reversed ^ a[34:28] ^ a[41:35] ^ a[48:42]
         ^ {4'b0, a[51:49]} ^ {6'b0, a[20]};
  endfunction

  // Link chosen by a hash, before remapping
  function automatic int hash_link(line_t line, logic [1:0] hash_sel);
    logic [51:0] a;
    logic [1:0] fold;
    int low;
    a = '0;
    a[51:6] = line;
    if (hash_sel == 2'd3) begin
      return int'(a[7:6]);
    end
    case (hash_sel)
      2'd0: low = 6;
      2'd1: low = 8;
      default: low = 12;
    endcase
    fold = 2'b00;
    for (int bit_index = low; bit_index < 52; bit_index += 2) begin
      fold = fold ^ a[bit_index +: 2];
    end
    return int'(fold);
  endfunction

  // Link chosen by a CONTROL value, or -1 with every link disabled
  function automatic int steer(line_t line, logic [31:0] control);
    int link;
    logic [3:0] enable;
    enable = control[11:8];
    link = hash_link(line, control[1:0]);
    for (int step = 0; step < 4; step++) begin
      if (enable[(link + step) % 4]) begin
        return (link + step) % 4;
      end
    end
    return -1;
  endfunction

  // Another line of the same set, chosen by a step number above zero
  function automatic line_t same_set_line(line_t line, int step);
    line_t moved;
    moved = line ^ (line_t'(step) << 7);
    return moved ^ {39'b0, line_set(moved) ^ line_set(line)};
  endfunction

  // The line of a set that differs from a base line only in its low seven bits
  function automatic line_t line_in_set(line_t base, int set);
    return base ^ {39'b0, line_set(base) ^ 7'(set)};
  endfunction

  // A line near a start line that a CONTROL value steers to a link
  function automatic line_t line_on_link(line_t start, int link, logic [31:0] control);
    line_t line;
    line = start;
    for (int step = 0; step < 64; step++) begin
      if (steer(line, control) == link) begin
        return line;
      end
      line = line + 1;
    end
    return start;
  endfunction

  // Data that a link returns for a read, from its address and request number
  function automatic logic [127:0] host_flit(line_t line, int request, int flit);
    logic [63:0] word;
    word = {18'h2A5C3, line} ^ (64'(request) * 64'h9E37_79B9_7F4A_7C15);
    return {word ^ 64'h0F0F_0000_0000_0000 ^ 64'(flit), ~word ^ (64'(flit) << 56)};
  endfunction

  // Write-back data that the agent sends, from its address and request number
  function automatic logic [127:0] agent_flit(line_t line, int request, int flit);
    logic [63:0] word;
    word = {18'h1B3E7, line} ^ (64'(request) * 64'hC2B2_AE3D_27D4_EB4F);
    return {~word ^ 64'(flit), word ^ (64'(flit) << 60) ^ 64'h00FF_0000_0000_0000};
  endfunction

endpackage
