// Coherent agent model

module pau_agent
  import pau_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [51:6]  req_addr,
  output logic [3:0]   req_opcode,
  output logic [9:0]   req_tag,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [255:0] wb_data,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [9:0]   rsp_tag,
  input  logic [1:0]   rsp_status,
  input  logic [255:0] rsp_data,
  input  logic         rsp_last,

  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [9:0]   cpl_tag,
  input  logic [1:0]   cpl_status,

  input  logic         snp_valid,
  output logic         snp_ready,
  input  logic [51:6]  snp_addr,
  input  logic [2:0]   snp_opcode,
  input  logic [4:0]   snp_id,

  output logic         snp_rsp_valid,
  input  logic         snp_rsp_ready,
  output logic [4:0]   snp_rsp_id,
  output logic [2:0]   snp_rsp_opcode
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [4:0] context_index;
    logic [2:0] opcode;
    longint     due_cycle;
  } snoop_answer_t;

  typedef enum int {
    SOURCE_QUEUE,
    SOURCE_STREAMS,
    SOURCE_RANDOM
  } source_t;

  // Settings that the test changes while running
  source_t source = SOURCE_QUEUE;
  int  read_percent = 40;
  int  write_back_percent = 30;
  int  barrier_percent = 0;
  int  request_gap_percent = 0;
  int  wb_gap_percent = 0;
  int  rsp_ready_percent = 100;
  int  cpl_ready_percent = 100;
  int  snp_ready_percent = 100;
  int  answer_low = 1;
  int  answer_high = 12;
  int  random_lines = 4096;
  line_t random_base = 46'h0_0040_0000;
  line_t stream_base [4];
  int  stream_position [4];
  int  stream_next = 0;
  bit  hold_requests = 0;
  bit  hold_wb = 0;
  bit  hold_rsp = 0;
  bit  hold_cpl = 0;
  bit  hold_snp = 0;
  bit  hold_answers = 0;
  order_t orders [$];

  pau_random random_source;
  bit tag_busy [1024];
  int next_tag = 0;
  bit presenting = 0;
  int write_back_due [$];
  int wb_beat = 0;
  bit snoop_presented = 0;
  snoop_answer_t answers [$];
  bit answering = 0;
  longint agent_cycle = 0;
  int accepted_count = 0;
  int response_beat_count = 0;
  int completion_count = 0;
  int snoop_count = 0;
  int in_flight = 0;
  bit in_reset = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_source = new(longint'(seed) * 977 + 3);
    for (int tag = 0; tag < 1024; tag++) begin
      tag_busy[tag] = 0;
    end
    for (int stream = 0; stream < 4; stream++) begin
      stream_base[stream] = line_t'((64'h4000_0000 + 64'(stream) * 64'h20_0000) >> 6);
      stream_position[stream] = 0;
    end
    req_valid = 1'b0;
    req_addr = '0;
    req_opcode = '0;
    req_tag = '0;
    wb_valid = 1'b0;
    wb_data = '0;
    rsp_ready = 1'b0;
    cpl_ready = 1'b0;
    snp_ready = 1'b0;
    snp_rsp_valid = 1'b0;
    snp_rsp_id = '0;
    snp_rsp_opcode = '0;
  end

  function automatic logic [3:0] random_opcode();
    int draw;
    draw = random_source.below(100);
    if (draw < barrier_percent) begin
      return 4'hF;
    end
    draw = random_source.below(100);
    if (draw < read_percent) begin
      return 4'(random_source.below(4));
    end
    if (draw < read_percent + write_back_percent) begin
      return 4'(8 + random_source.below(7));
    end
    return 4'(4 + random_source.below(4));
  endfunction

  // Produce the next request of the chosen source
  function automatic bit next_order(output order_t order);
    int stream;
    case (source)
      SOURCE_STREAMS: begin
        stream = stream_next;
        stream_next = (stream_next + 1) % 4;
        order.line = stream_base[stream] + line_t'(stream_position[stream]);
        stream_position[stream]++;
        order.opcode = random_opcode();
        return 1;
      end
      SOURCE_RANDOM: begin
        order.line = random_base + line_t'(random_source.below(random_lines));
        order.opcode = random_opcode();
        return 1;
      end
      default: begin
        if (orders.size() == 0) begin
          return 0;
        end
        order = orders.pop_front();
        return 1;
      end
    endcase
  endfunction

  function automatic int free_tag();
    for (int step = 0; step < 1024; step++) begin
      int tag;
      tag = (next_tag + step) % 1024;
      if (!tag_busy[tag]) begin
        next_tag = (tag + 1) % 1024;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void release_tag(int index);
    if (index >= 0) begin
      tag_busy[pau_tb.u_ref.requests[index].tag] = 0;
      in_flight--;
    end
  endfunction

  always @(posedge clk) begin
    int released [$];
    released.delete();
    agent_cycle <= agent_cycle + 1;

    if (!rst_n) begin
      // Forget everything of before the reset, but keep the current request offered
      if (!in_reset) begin
        in_reset = 1;
        for (int tag = 0; tag < 1024; tag++) begin
          tag_busy[tag] = 0;
        end
        if (presenting) begin
          tag_busy[req_tag] = 1;
        end
        in_flight = 0;
        write_back_due.delete();
        wb_beat = 0;
        answers.delete();
        snoop_presented = 0;
      end

      // offer on every input channel; the extra offers are withdrawn at the release
      if (!presenting) begin
        int tag;
        tag = free_tag();
        tag_busy[tag] = 1;
        presenting = 1;
        req_valid <= 1'b1;
        req_addr <= '0;
        req_opcode <= 4'hF;
        req_tag <= 10'(tag);
      end
      wb_valid <= 1'b1;
      wb_data <= '1;
      snp_rsp_valid <= 1'b1;
      snp_rsp_id <= '0;
      snp_rsp_opcode <= '0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        wb_valid <= 1'b0;
        snp_rsp_valid <= 1'b0;
        answering = 0;
      end

      // Requests
      if (req_valid && req_ready) begin
        int index;
        index = pau_tb.u_ref.on_request(req_addr, req_opcode, req_tag);
        accepted_count++;
        in_flight++;
        presenting = 0;
        req_valid <= 1'b0;
        if (opcode_class(req_opcode) == CLASS_WRITE_BACK) begin
          write_back_due.push_back(index);
        end
      end
      if (!presenting && !hold_requests && !random_source.chance(request_gap_percent)) begin
        order_t order;
        int tag;
        tag = free_tag();
        if (tag >= 0 && next_order(order)) begin
          tag_busy[tag] = 1;
          presenting = 1;
          req_valid <= 1'b1;
          req_addr <= order.line;
          req_opcode <= order.opcode;
          req_tag <= 10'(tag);
        end
      end

      // Write-back data, two beats a line, in request order
      if (wb_valid && wb_ready) begin
        pau_tb.u_ref.on_write_back_beat(write_back_due[0]);
        wb_valid <= 1'b0;
        if (wb_beat == 1) begin
          void'(write_back_due.pop_front());
          wb_beat = 0;
        end else begin
          wb_beat = 1;
        end
      end
      if ((!wb_valid || wb_ready) && write_back_due.size() > 0 && !hold_wb
          && !random_source.chance(wb_gap_percent)) begin
        int index;
        index = write_back_due[0];
        wb_valid <= 1'b1;
        wb_data <= {agent_flit(pau_tb.u_ref.requests[index].line, index, wb_beat * 2 + 1),
                    agent_flit(pau_tb.u_ref.requests[index].line, index, wb_beat * 2)};
      end

      // Responses and completions of this cycle, marked before they are judged
      if (rsp_valid && rsp_ready) begin
        int index;
        response_beat_count++;
        index = pau_tb.u_ref.on_response_beat(rsp_tag, rsp_status, rsp_data, rsp_last);
        if (index >= 0) begin
          pau_tb.u_ref.mark_release(index, rsp_status);
          released.push_back(index);
        end
      end
      if (cpl_valid && cpl_ready) begin
        int index;
        completion_count++;
        index = pau_tb.u_ref.on_completion(cpl_tag);
        if (index >= 0) begin
          pau_tb.u_ref.mark_release(index, cpl_status);
          released.push_back(index);
        end
      end
      foreach (released[position]) begin
        pau_tb.u_ref.check_release(released[position]);
        release_tag(released[position]);
      end

      // Snoops
      if (snp_valid && !snoop_presented) begin
        pau_tb.u_ref.on_snoop_offer(snp_id, snp_addr, snp_opcode);
        snoop_presented = 1;
      end
      if (snp_valid && snp_ready) begin
        snoop_answer_t answer;
        snoop_count++;
        snoop_presented = 0;
        pau_tb.u_ref.on_snoop_take();
        answer.context_index = snp_id;
        answer.opcode = 3'(random_source.below(8));
        answer.due_cycle = agent_cycle + longint'(random_source.range(answer_low, answer_high));
        answers.push_back(answer);
      end
      if (snp_rsp_valid && snp_rsp_ready) begin
        pau_tb.u_ref.on_snoop_answer(snp_rsp_id, snp_rsp_opcode);
        snp_rsp_valid <= 1'b0;
        answering = 0;
      end
      if (!answering && !hold_answers) begin
        foreach (answers[position]) begin
          if (answers[position].due_cycle <= agent_cycle) begin
            snp_rsp_valid <= 1'b1;
            snp_rsp_id <= answers[position].context_index;
            snp_rsp_opcode <= answers[position].opcode;
            answers.delete(position);
            answering = 1;
            break;
          end
        end
      end
    end

    // Drive the ready inputs, all high in reset
    if (!rst_n) begin
      rsp_ready <= 1'b1;
      cpl_ready <= 1'b1;
      snp_ready <= 1'b1;
    end else begin
      rsp_ready <= !hold_rsp && random_source.chance(rsp_ready_percent);
      cpl_ready <= !hold_cpl && random_source.chance(cpl_ready_percent);
      snp_ready <= !hold_snp && random_source.chance(snp_ready_percent);
    end
  end

  function automatic bit idle();
    return !presenting && in_flight == 0 && write_back_due.size() == 0 && answers.size() == 0
        && !answering && orders.size() == 0;
  endfunction

endmodule
