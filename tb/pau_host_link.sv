// Link controller model

module pau_host_link
  import pau_tb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         pair_rst_n,
  input  logic         core_rst_n,
  input  logic         flush_req,
  output logic         flush_ack,

  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [51:6]  tx_addr,
  input  logic [3:0]   tx_opcode,
  input  logic [4:0]   tx_slot,

  input  logic         snp_rsp_valid,
  output logic         snp_rsp_ready,
  input  logic [7:0]   snp_rsp_id,
  input  logic [2:0]   snp_rsp_opcode,
  input  logic [1:0]   snp_rsp_origin,

  input  logic         txd_valid,
  output logic         txd_ready,
  input  logic [127:0] txd_data,
  input  logic         txd_last,

  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [4:0]   rx_slot,
  output logic [1:0]   rx_status,
  output logic [127:0] rx_data,
  output logic         rx_last,

  output logic         snp_valid,
  input  logic         snp_ready,
  output logic [51:6]  snp_addr,
  output logic [2:0]   snp_opcode,
  output logic [7:0]   snp_id
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    int         request;
    logic [4:0] slot;
    int         flits;
    longint     due_cycle;
  } answer_t;

  typedef struct {
    line_t      line;
    logic [2:0] opcode;
  } passed_snoop_t;

  // Settings that the test changes while running
  int  tx_ready_percent = 100;
  int  txd_ready_percent = 100;
  int  snp_rsp_ready_percent = 100;
  int  rx_gap_percent = 0;
  int  latency_low = 8;
  int  latency_high = 40;
  int  oldest_first_percent = 0;
  bit  hold_for_own_snoop = 0;
  int  snoop_after_answer_percent = 0;
  int  error_percent = 0;
  int  reserved_percent = 0;
  int  snoop_percent = 0;
  int  snoop_recent_window = 64;
  int  snoop_hold_cycles = 0;
  int  snoop_open_limit = 0;
  bit  hold_tx = 0;
  bit  hold_txd = 0;
  bit  hold_snp_rsp = 0;
  bit  hold_answers = 0;
  bit  hold_snoops = 0;
  bit  keep_offers_in_reset = 1;
  bit  snoop_after_flush = 1;
  line_t snoop_queue [$];
  passed_snoop_t snoop_passed [$];

  pau_random random_source;
  answer_t waiting [$];
  longint link_cycle = 0;
  bit sending = 0;
  answer_t current;
  int current_flit = 0;
  logic [1:0] current_status = 2'd0;
  bit snooping = 0;
  line_t snoop_line = '0;
  int snoop_host_id = 0;
  int snoop_delay = 0;
  bit in_reset = 0;
  bit flushing = 0;
  int flush_delay = 0;
  int answered_count = 0;
  int snoop_sent_count = 0;
  int hold_reported = -1;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_source = new(longint'(seed) * 131 + longint'(LINK) * 7919 + 17);
    flush_ack = 1'b0;
    tx_ready = 1'b0;
    txd_ready = 1'b0;
    snp_rsp_ready = 1'b0;
    rx_valid = 1'b0;
    rx_slot = '0;
    rx_status = '0;
    rx_data = '0;
    rx_last = 1'b0;
    snp_valid = 1'b0;
    snp_addr = '0;
    snp_opcode = '0;
    snp_id = '0;
  end

  function automatic void drop_everything();
    waiting.delete();
    sending = 0;
    current_flit = 0;
    if (snooping) begin
      pau_tb.u_ref.snoop_unreserve(LINK, snoop_line, snoop_host_id);
    end
    snooping = 0;
    snoop_queue.delete();
    snoop_passed.delete();
  endfunction

  function automatic void take_passed_snoop(line_t line, logic [2:0] opcode);
    passed_snoop_t passed;
    passed.line = line;
    passed.opcode = opcode;
    snoop_passed.push_back(passed);
  endfunction

  // Hold a request while this link's own snoop of its line is open, as a
  // home agent may
  function automatic bit held_for_snoop(int request);
    line_t line;
    bit held;
    if (!hold_for_own_snoop) begin
      return 0;
    end
    line = pau_tb.u_ref.requests[request].line;
    held = (snooping && snoop_line == line) || pau_tb.u_ref.own_snoop_open(LINK, line);

    // check that a held request waits only for a snoop already sent
    if (held && !pau_tb.host_snoop_sent(line) && !(snooping && snoop_line == line && snp_valid && snp_ready)
        && request != hold_reported) begin
      hold_reported = request;
      pau_tb.u_ref.fail($sformatf("host rule: link %0d holds the answer of %s for a snoop of its line not yet sent",
                                  LINK, pau_tb.u_ref.request_text(request)));
    end
    return held;
  endfunction

  // Tell whether this link may finish an answer of a line within a few
  // cycles, or at any time unless it holds its answers
  function automatic bit answer_soon(line_t line, bit any_time);
    if (sending && pau_tb.u_ref.requests[current.request].line == line) begin
      return 1;
    end
    if (hold_answers) begin
      return 0;
    end
    foreach (waiting[position]) begin
      if (pau_tb.u_ref.requests[waiting[position].request].line == line
          && (any_time || waiting[position].due_cycle <= link_cycle + 8)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Choose the next response, out of order among those that are due
  function automatic bit pick_answer();
    int due [$];
    int choice;
    foreach (waiting[position]) begin
      if (waiting[position].due_cycle <= link_cycle && !held_for_snoop(waiting[position].request)) begin
        due.push_back(position);
      end
    end
    if (due.size() == 0) begin
      return 0;
    end
    if (random_source.chance(oldest_first_percent)) begin
      choice = due[0];
    end else begin
      choice = due[random_source.below(due.size())];
    end
    current = waiting[choice];
    waiting.delete(choice);
    current_flit = 0;
    current_status = STATUS_OK;
    if (random_source.chance(error_percent)) begin
      current_status = STATUS_ERROR;
    end else if (random_source.chance(reserved_percent)) begin
      current_status = STATUS_RESERVED;
    end
    return 1;
  endfunction

  function automatic void drive_flit();
    rx_valid <= 1'b1;
    rx_slot <= current.slot;
    rx_status <= current_status;
    rx_data <= host_flit(pau_tb.u_ref.requests[current.request].line, current.request, current_flit);
    rx_last <= (current_flit == current.flits - 1);
  endfunction

  // Choose a line to snoop, passed and queued lines first, then recent lines
  function automatic bit pick_snoop();
    line_t line;
    logic [2:0] opcode;
    bit passed;
    int link;
    int id;
    if (snoop_open_limit > 0 && pau_tb.u_ref.snoop_lines_open() >= snoop_open_limit) begin
      return 0;
    end

    // keep at most 32 snoops outstanding at the unit
    if (!pau_tb.snoop_room()) begin
      return 0;
    end

    passed = 0;
    if (snoop_passed.size() > 0) begin
      line = snoop_passed[0].line;
      opcode = snoop_passed[0].opcode;
      if (!pau_tb.u_ref.snoop_line_free(line)) begin
        return 0;
      end
      void'(snoop_passed.pop_front());
      passed = 1;
    end else if (snoop_queue.size() > 0) begin
      line = snoop_queue[0];
      if (!pau_tb.u_ref.snoop_line_free(line)) begin
        return 0;
      end
      void'(snoop_queue.pop_front());
    end else begin
      if (pau_tb.u_ref.request_count == 0) begin
        return 0;
      end
      line = pau_tb.u_ref.recent_line(random_source.below(snoop_recent_window));
      if (random_source.chance(10)) begin
        line = line ^ 46'(random_source.range(1, 3));
      end

      // skip a line already snooped, as its reservation would fail
      if (!pau_tb.u_ref.snoop_line_free(line)) begin
        return 0;
      end
    end

    // send the snoop on the link that the line's answer binds it to, with
    // the opcode drawn here, so that no other draw moves
    link = pau_tb.snoop_link(LINK, line, snp_ready);
    if (link != LINK) begin
      if (!passed) begin
        opcode = 3'(random_source.below(8));
      end
      pau_tb.pass_snoop(link, line, opcode);
      return 0;
    end

    id = pau_tb.u_ref.snoop_reserve(LINK, line);
    if (id < 0) begin
      return 0;
    end
    if (!passed) begin
      opcode = 3'(random_source.below(8));
    end
    snoop_line = line;
    snoop_host_id = id;
    snooping = 1;
    snp_valid <= 1'b1;
    snp_addr <= line;
    snp_opcode <= opcode;
    snp_id <= 8'(id);
    return 1;
  endfunction

  always @(posedge clk) begin
    link_cycle <= link_cycle + 1;

    if (!pair_rst_n || !core_rst_n) begin
      // Keep offers standing through the reset; nothing may transfer now
      if (!in_reset) begin
        in_reset = 1;
        waiting.delete();
        pau_tb.u_ref.host_link_reset(LINK);
        if (!keep_offers_in_reset) begin
          rx_valid <= 1'b0;
          if (snooping) begin
            pau_tb.u_ref.snoop_unreserve(LINK, snoop_line, snoop_host_id);
            snooping = 0;
          end
          snp_valid <= 1'b0;
        end
      end
      flush_ack <= 1'b0;
      flushing = 0;

      // offer on every input channel, so that a transfer in reset would show
      if (keep_offers_in_reset) begin
        if (!rx_valid) begin
          rx_valid <= 1'b1;
          rx_slot <= '0;
          rx_status <= STATUS_OK;
          rx_data <= '0;
          rx_last <= 1'b1;
        end
        if (!snp_valid) begin
          snp_valid <= 1'b1;
          snp_addr <= '1;
          snp_opcode <= '0;
          snp_id <= 8'hFF;
        end
      end
    end else if (in_reset) begin
      // Drop what was before the reset, then acknowledge the flush
      if (flush_req && !flushing) begin
        flushing = 1;
        flush_delay = random_source.range(0, 3);
        drop_everything();
        rx_valid <= 1'b0;
        snp_valid <= 1'b0;
      end else if (flushing && flush_delay > 0) begin
        flush_delay--;
      end else if (flushing && flush_req) begin
        flush_ack <= 1'b1;
      end else if (flushing && !flush_req) begin
        flush_ack <= 1'b0;
        flushing = 0;
        in_reset = 0;

        // offer a snoop in the first cycle after the flush
        if (snoop_after_flush && !hold_snoops) begin
          void'(pick_snoop());
        end
      end
    end else begin
      // Take request headers
      if (tx_valid && tx_ready) begin
        int request;
        answer_t answer;
        request = pau_tb.u_ref.on_header(LINK, tx_addr, tx_opcode, tx_slot);
        pau_tb.u_ref.host_line_request(LINK, tx_addr);
        if (request >= 0) begin
          answer.request = request;
          answer.slot = tx_slot;
          answer.flits = (opcode_class(tx_opcode) == CLASS_READ) ? 4 : 1;
          answer.due_cycle = link_cycle + longint'(random_source.range(latency_low, latency_high));
          waiting.push_back(answer);
        end
      end

      // Take write-back data
      if (txd_valid && txd_ready) begin
        pau_tb.u_ref.on_data_flit(LINK, txd_data, txd_last);
      end

      // Take snoop responses
      if (snp_rsp_valid && snp_rsp_ready) begin
        pau_tb.u_ref.on_snoop_response(LINK, snp_rsp_id, snp_rsp_opcode, snp_rsp_origin);
        pau_tb.u_ref.host_snoop_back(int'(snp_rsp_origin), snp_rsp_id);
      end

      // Send responses
      if (rx_valid && rx_ready) begin
        current_flit++;
        if (current_flit == current.flits) begin
          pau_tb.u_ref.on_host_answer(current.request, current_status);
          pau_tb.u_ref.host_line_answer(LINK, pau_tb.u_ref.requests[current.request].line);

          // snoop the line at once, so that the snoop follows its response closely
          if (random_source.chance(snoop_after_answer_percent)) begin
            snoop_queue.push_front(pau_tb.u_ref.requests[current.request].line);
          end
          answered_count++;
          sending = 0;
          rx_valid <= 1'b0;
        end else if (random_source.chance(rx_gap_percent)) begin
          rx_valid <= 1'b0;
        end else begin
          drive_flit();
        end
      end else if (sending && !rx_valid && !random_source.chance(rx_gap_percent)) begin
        drive_flit();
      end
      if (!sending && !hold_answers && !(rx_valid && !rx_ready)) begin
        if (pick_answer()) begin
          sending = 1;
          if (!random_source.chance(rx_gap_percent)) begin
            drive_flit();
          end
        end
      end

      // Send snoops
      if (snp_valid && snp_ready) begin
        pau_tb.u_ref.on_host_snoop(LINK, snp_id, snp_addr, snp_opcode);
        pau_tb.u_ref.host_snoop_out(LINK, snp_id);
        snoop_sent_count++;
        snooping = 0;
        snp_valid <= 1'b0;
        snoop_delay = snoop_hold_cycles;
      end else if (!snooping && !hold_snoops) begin
        if (snoop_delay > 0) begin
          snoop_delay--;
        end else if (snoop_passed.size() > 0 || snoop_queue.size() > 0 || random_source.chance(snoop_percent)) begin
          void'(pick_snoop());
        end
      end
    end

    // Drive the ready inputs, all high in reset
    if (in_reset && keep_offers_in_reset) begin
      tx_ready <= 1'b1;
      txd_ready <= 1'b1;
      snp_rsp_ready <= 1'b1;
    end else begin
      tx_ready <= !hold_tx && random_source.chance(tx_ready_percent);
      txd_ready <= !hold_txd && random_source.chance(txd_ready_percent);
      snp_rsp_ready <= !hold_snp_rsp && random_source.chance(snp_rsp_ready_percent);
    end
  end

  function automatic bit idle();
    return waiting.size() == 0 && !sending && !snooping && snoop_queue.size() == 0 && snoop_passed.size() == 0;
  endfunction

endmodule
