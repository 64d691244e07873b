// Snoop context entry

module pau_snoop_context (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            rst_n,
  input  logic [3:0]      link_up,

  input  logic            allocate,
  input  logic [1:0]      allocate_origin,

  input  logic            lookup_write,
  input  logic [51:6]     lookup_line,
  input  logic [2:0]      lookup_opcode,
  input  logic [7:0]      lookup_origin_id,
  input  logic            lookup_bound,
  input  logic [1:0]      lookup_link,
  input  logic [5:0]      lookup_seq,
  input  logic            lookup_park,

  input  logic            dispatch_take,
  input  logic            answer_take,
  input  logic [2:0]      answer_opcode,
  input  logic            send_take,
  input  logic [1:0]      send_link,
  input  logic            queue_free,

  input  logic            rebind_valid,
  input  logic [51:6]     rebind_line,
  input  logic [1:0]      rebind_link,
  input  logic [5:0]      rebind_seq,
  input  logic [3:0]      rel_valid,
  input  logic [3:0][4:0] rel_slot,

  output logic            free,
  output logic            dispatch_ready,
  output logic            answered,
  output logic [51:6]     line,
  output logic [2:0]      snoop_opcode,
  output logic [1:0]      origin,
  output logic [7:0]      origin_id,
  output logic [2:0]      answer,
  output logic            bound,
  output logic [1:0]      bound_link,
  output logic [5:0]      bound_seq,
  output logic            bound_released,
  output logic            binding_change,
  output logic            origin_lost
);

  typedef enum logic [2:0] {
    STATE_FREE,
    STATE_LOOKUP,
    STATE_PARKED,
    STATE_DISPATCH,
    STATE_AGENT,
    STATE_ANSWERED,
    STATE_QUEUED
  } state_t;

  state_t     state;
  logic [1:0] queue_link;
  logic       origin_reset_seen;
  logic       open;
  logic       rebind_hit;
  logic       release_hit;
  logic       answer_first;
  logic       bound_link_down;
  logic       queue_link_down;
  logic       binding_load;
  logic       binding_clk;
  logic       lookup_clk;

  assign free = state == STATE_FREE;
  assign dispatch_ready = state == STATE_DISPATCH;
  assign answered = state == STATE_ANSWERED;

  // Find the events that touch this context
  // A context takes rebinds from the cycle after its lookup result is written;
  // the lookup itself covers every request whose table write landed earlier.
  assign open = state == STATE_PARKED || state == STATE_DISPATCH || state == STATE_AGENT || state == STATE_ANSWERED;
  assign rebind_hit = open && rebind_valid && rebind_line == line;
  assign release_hit = bound && !bound_released && rel_valid[bound_link] && rel_slot[bound_link] == bound_seq[4:0];
  assign answer_first = state == STATE_ANSWERED || state == STATE_QUEUED || (state == STATE_AGENT && answer_take);
  assign bound_link_down = bound && !link_up[bound_link];
  assign queue_link_down = !link_up[queue_link];
  assign origin_lost = origin_reset_seen || !link_up[origin];
  assign binding_change = lookup_write || rebind_hit || release_hit || bound_link_down;

  // Step the context state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_FREE;
    end else begin
      case (state)
        STATE_FREE: begin
          if (allocate) begin
            state <= STATE_LOOKUP;
          end
        end
        STATE_LOOKUP: begin
          if (lookup_write) begin
            state <= lookup_park ? STATE_PARKED : STATE_DISPATCH;
          end
        end
        STATE_PARKED: begin
          if (release_hit || bound_link_down) begin
            state <= STATE_DISPATCH;
          end
        end
        STATE_DISPATCH: begin
          if (dispatch_take) begin
            state <= STATE_AGENT;
          end
        end
        STATE_AGENT: begin
          if (answer_take) begin
            state <= origin_lost ? STATE_FREE : STATE_ANSWERED;
          end
        end
        STATE_ANSWERED: begin
          if (send_take) begin
            state <= STATE_QUEUED;
          end else if (origin_lost) begin
            state <= STATE_FREE;
          end
        end
        STATE_QUEUED: begin
          if (queue_link_down) begin
            state <= origin_lost ? STATE_FREE : STATE_ANSWERED;
          end else if (queue_free) begin
            state <= STATE_FREE;
          end
        end
        default: begin
          state <= STATE_FREE;
        end
      endcase
    end
  end

  // Track the binding
  // A release before the answer ends the binding, so the response then waits
  // for unadmitted requests of its line like any unbound one. A release at or
  // after the answer keeps it, because the agent answered behind that request,
  // and marks its header as gone. A rebind onto a link that is in reset leaves
  // the context unbound.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound <= 1'b0;
    end else if (lookup_write) begin
      bound <= lookup_bound;
    end else if (rebind_hit) begin
      bound <= link_up[rebind_link];
    end else if ((release_hit && !answer_first) || bound_link_down) begin
      bound <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_released <= 1'b0;
    end else if (lookup_write || rebind_hit) begin
      bound_released <= 1'b0;
    end else if (release_hit && answer_first) begin
      bound_released <= 1'b1;
    end
  end

  // Gate the bound request
  assign binding_load = lookup_write || rebind_hit;

  pau_clock_gate u_binding_gate (
    .clk         (clk),
    .enable      (binding_load),
    .test_enable (scan_en),
    .gclk        (binding_clk)
  );

  always_ff @(posedge binding_clk) begin
    if (lookup_write) begin
      bound_link <= lookup_link;
      bound_seq <= lookup_seq;
    end else begin
      bound_link <= rebind_link;
      bound_seq <= rebind_seq;
    end
  end

  // Note a reset of the origin link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_reset_seen <= 1'b0;
    end else if (allocate) begin
      origin_reset_seen <= 1'b0;
    end else if (!free && !link_up[origin]) begin
      origin_reset_seen <= 1'b1;
    end
  end

  // Gate the snoop fields
  pau_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_write),
    .test_enable (scan_en),
    .gclk        (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    line <= lookup_line;
    snoop_opcode <= lookup_opcode;
    origin_id <= lookup_origin_id;
  end

  // Hold the origin and the answer
  always_ff @(posedge clk) begin
    if (allocate) begin
      origin <= allocate_origin;
    end
    if (answer_take && state == STATE_AGENT) begin
      answer <= answer_opcode;
    end
    if (send_take) begin
      queue_link <= send_link;
    end
  end

endmodule
