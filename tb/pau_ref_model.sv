// Reference model and scoreboard

module pau_ref_model
  import pau_tb_pkg::*;
(
  input logic core_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_REQUESTS = 131072;
  localparam int MAX_SNOOPS = 32768;
  localparam int MAX_ERRORS = 12;
  localparam int SNOOP_WAIT_LIMIT = 33;
  localparam int CONTROL_APPLY_CYCLES = 24;
  localparam realtime RESET_SETTLE_NS = 12.0;
  localparam int OPEN_WINDOW = 32'h7FFF_FFFF;

  typedef struct {
    line_t          line;
    logic [3:0]     opcode;
    logic [9:0]     tag;
    request_class_t kind;
    int             accept_cycle;
    realtime        accept_time;
    int             core_epoch;
    int             previous_same_line;
    int             barrier_before;
    bit             void_request;
    bit             headed;
    int             link;
    int             slot;
    int             link_epoch;
    realtime        header_time;
    bit             answered;
    logic [1:0]     host_status;
    realtime        answer_time;
    bit             released;
    int             release_cycle;
    realtime        release_time;
    logic [1:0]     release_status;
    int             beats;
    int             wb_beats;
    int             data_flits;
  } request_t;

  typedef struct {
    int         origin;
    logic [7:0] host_id;
    line_t      line;
    logic [2:0] opcode;
    realtime    arrival_time;
    bit         offered;
    int         context_index;
    int         offer_cycle;
    bit         answered;
    int         answer_cycle;
    realtime    answer_time_ns;
    logic [2:0] answer_opcode;
    bit         done;
    bit         void_snoop;
    realtime    origin_reset_time;
    bit         reset_seen;
    int         out_link;
    realtime    out_time;
    bit         resent;
    bit         may_wait_release;
    bit         overtaken;
    int         overtaker;
    bit [31:0]  passed_contexts;
    int         passed_count;
    bit         looked_up;
    int         lookup_cycle;
    int         ready_cycle;
    int         wait_count;
  } snoop_t;

  typedef struct {
    int          from_cycle;
    int          to_cycle;
    logic [31:0] value;
  } control_event_t;

  typedef struct {
    realtime assert_time;
    realtime open_time;
  } closed_interval_t;

  request_t requests [MAX_REQUESTS];
  int request_count = 0;
  int released_prefix = 0;
  int tag_owner [1024];
  int line_newest [line_t];
  int set_busy [128];
  int set_accepted [128];
  int set_full_count = 0;
  int pending_header [$];
  int link_headed [4][$];
  int write_back_data [4][$];
  int slot_owner [4][32];
  int expected_slot [4];
  int pair_epoch [2];
  int core_epoch = 0;
  bit core_reset_running = 0;
  control_event_t control_events [$];
  closed_interval_t pair_closed [2][$];

  snoop_t snoops [MAX_SNOOPS];
  int snoop_count = 0;
  int context_snoop [32];
  int line_snoop [line_t];
  bit host_id_busy [4][256];
  int next_host_id [4];

  // Host side of each line and of the snoops outstanding at the unit
  int host_line_link [line_t];
  bit host_line_answered [line_t];
  bit host_outstanding [4][256];
  int host_outstanding_count = 0;

  int cycle = 0;
  int error_count = 0;
  bit stop_request = 0;
  int released_count = 0;
  int link_down_count = 0;
  int snoop_done_count = 0;
  int snoop_dropped_count = 0;
  int snoop_moved_count = 0;
  int reset_data_due_count = 0;
  int reset_snoop_open_count = 0;
  int reset_snoop_waiting_count = 0;
  int snoop_held_count = 0;
  int snoop_overtaken_count = 0;
  int snoop_most_passed = 0;
  int snoop_waiting [$];
  int snoop_wait_worst = 0;
  int snoop_wait_measured = 0;
  int header_count [4];

  // Count core cycles
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    for (int index = 0; index < 1024; index++) begin
      tag_owner[index] = -1;
    end
    for (int index = 0; index < 32; index++) begin
      context_snoop[index] = -1;
    end
    for (int link = 0; link < 4; link++) begin
      expected_slot[link] = 0;
      next_host_id[link] = 0;
      header_count[link] = 0;
      for (int slot = 0; slot < 32; slot++) begin
        slot_owner[link][slot] = -1;
      end
      for (int id = 0; id < 256; id++) begin
        host_id_busy[link][id] = 0;
        host_outstanding[link][id] = 0;
      end
    end
    for (int set = 0; set < 128; set++) begin
      set_busy[set] = 0;
      set_accepted[set] = 0;
    end
    pair_epoch[0] = 0;
    pair_epoch[1] = 0;
  end

  // Report a mismatch
  function automatic void fail(string message);
    error_count++;
    $display("ERROR [%0.3f ns, core cycle %0d] %s", $realtime, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      stop_request = 1;
    end
  endfunction

  function automatic string request_text(int index);
    return $sformatf("request %0d (tag %0h, opcode %0h, line %h)", index,
                     requests[index].tag, requests[index].opcode, requests[index].line);
  endfunction

  // Steering windows

  function automatic void control_change(int from_cycle, int to_cycle, logic [31:0] value,
                                         bit register_reset = 0);
    control_event_t change;

    // a register reset may overtake a write still crossing to the core side
    if (register_reset) begin
      foreach (control_events[position]) begin
        if (control_events[position].to_cycle >= from_cycle) begin
          control_events[position].to_cycle = OPEN_WINDOW;
        end
      end
    end

    // requests not yet steered may still take the new value
    if (pending_header.size() > 0 && requests[pending_header[0]].accept_cycle < from_cycle) begin
      from_cycle = requests[pending_header[0]].accept_cycle;
    end
    change.from_cycle = from_cycle;
    change.to_cycle = to_cycle;
    change.value = value;
    control_events.push_back(change);
  endfunction

  // Close the window of the newest change, once its end is known
  function automatic void control_change_end(int to_cycle);
    foreach (control_events[position]) begin
      if (control_events[position].to_cycle == OPEN_WINDOW) begin
        control_events[position].to_cycle = to_cycle;
      end
    end
  endfunction

  // Return the links that a request accepted in a cycle may use
  function automatic logic [3:0] allowed_links(int index);
    logic [3:0] allowed;
    logic [31:0] settled;
    int accepted;
    int link;
    allowed = '0;
    settled = CONTROL_RESET;
    accepted = requests[index].accept_cycle;
    foreach (control_events[position]) begin
      if (control_events[position].to_cycle < accepted) begin
        settled = control_events[position].value;
      end else if (control_events[position].from_cycle <= accepted) begin
        link = steer(requests[index].line, control_events[position].value);
        if (link >= 0) begin
          allowed[link] = 1'b1;
        end
      end
    end
    link = steer(requests[index].line, settled);
    if (link >= 0) begin
      allowed[link] = 1'b1;
    end
    return allowed;
  endfunction

  // Tell whether a reset of the link's pair overlapped a request's life
  function automatic bit pair_reset_during(int link, realtime from_time, realtime to_time);
    int pair;
    pair = link / 2;
    foreach (pair_closed[pair][position]) begin
      if (pair_closed[pair][position].assert_time < to_time
          && (pair_closed[pair][position].open_time < 0.0
              || pair_closed[pair][position].open_time >= from_time)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit request_reset_eligible(int index, realtime at_time);
    logic [3:0] links;
    if (requests[index].headed) begin
      links = 4'b0001 << requests[index].link;
    end else begin
      links = allowed_links(index);
    end
    for (int link = 0; link < 4; link++) begin
      if (links[link] && pair_reset_during(link, requests[index].accept_time, at_time)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Requests from the agent

  function automatic int on_request(line_t line, logic [3:0] opcode, logic [9:0] tag);
    int index;
    index = request_count;
    if (index >= MAX_REQUESTS) begin
      fail("request table full");
      return 0;
    end
    request_count++;
    requests[index] = '{default: '0, kind: CLASS_READ};
    requests[index].line = line;
    requests[index].opcode = opcode;
    requests[index].tag = tag;
    requests[index].kind = opcode_class(opcode);
    requests[index].accept_cycle = cycle;
    requests[index].accept_time = $realtime;
    requests[index].core_epoch = core_epoch;
    requests[index].link = -1;
    requests[index].previous_same_line = -1;
    requests[index].barrier_before = -1;
    if (tag_owner[tag] >= 0) begin
      fail($sformatf("agent reused tag %0h", tag));
    end
    tag_owner[tag] = index;
    for (int back = index - 1; back >= 0 && back >= index - 4096; back--) begin
      if (requests[back].kind == CLASS_BARRIER && !requests[back].void_request) begin
        requests[index].barrier_before = back;
        break;
      end
    end
    if (requests[index].kind != CLASS_BARRIER) begin
      // count requests that find their set full, which the unit must hold
      if (set_accepted[line_set(line)] >= 2) begin
        set_full_count++;
      end
      set_accepted[line_set(line)]++;
      if (line_newest.exists(line)) begin
        requests[index].previous_same_line = line_newest[line];
      end
      line_newest[line] = index;
      pending_header.push_back(index);

      // a snoop of this line may now find its response in the unit and wait for the release
      if (line_snoop.exists(line) && line_snoop[line] >= 0) begin
        snoops[line_snoop[line]].may_wait_release = 1;
      end
    end
    return index;
  endfunction

  // Headers seen by a link

  function automatic int on_header(int link, line_t line, logic [3:0] opcode, logic [4:0] slot);
    int match;
    int position_found;
    int previous;
    int barrier;
    int owner;
    logic [6:0] set;
    logic [3:0] allowed;
    match = -1;
    position_found = -1;
    foreach (pending_header[position]) begin
      int index;
      index = pending_header[position];
      allowed = allowed_links(index);
      if (requests[index].line == line && requests[index].opcode == opcode && allowed[link]) begin
        match = index;
        position_found = position;
        break;
      end
    end
    if (match < 0) begin
      string known;
      known = "";
      foreach (pending_header[position]) begin
        if (requests[pending_header[position]].line == line) begin
          known = $sformatf("%s; pending %s accepted in cycle %0d may use links %b", known,
                            request_text(pending_header[position]), requests[pending_header[position]].accept_cycle,
                            allowed_links(pending_header[position]));
        end
      end
      foreach (control_events[position]) begin
        known = $sformatf("%s; CONTROL %h from cycle %0d to %0d", known, control_events[position].value,
                          control_events[position].from_cycle, control_events[position].to_cycle);
      end
      fail($sformatf("link %0d: header for line %h opcode %0h matches no request%s", link, line, opcode, known));
      return -1;
    end

    // check the order of headers on this link
    for (int position = 0; position < position_found; position++) begin
      int index;
      index = pending_header[position];
      allowed = allowed_links(index);
      if (allowed == (4'b0001 << link) && !request_reset_eligible(index, $realtime)) begin
        fail($sformatf("link %0d: header of %s overtook %s", link, request_text(match), request_text(index)));
        break;
      end
    end
    pending_header.delete(position_found);

    // check the same-line rule
    previous = requests[match].previous_same_line;
    if (previous >= 0 && !requests[previous].released && !requests[previous].void_request) begin
      fail($sformatf("link %0d: header of %s left before %s was released", link,
                     request_text(match), request_text(previous)));
    end

    // check the barrier rule
    barrier = requests[match].barrier_before;
    if (barrier >= 0 && released_prefix < barrier) begin
      fail($sformatf("link %0d: header of %s left before %s was released, ahead of barrier %0d",
                     link, request_text(match), request_text(released_prefix), barrier));
    end

    // check the set capacity
    set = line_set(line);
    if (set_busy[set] >= 2) begin
      fail($sformatf("link %0d: header of %s is a third line outstanding in set %0d", link,
                     request_text(match), set));
    end
    set_busy[set]++;

    // check the slot sequence and its reuse
    if (expected_slot[link] >= 0 && slot != 5'(expected_slot[link])) begin
      fail($sformatf("link %0d: header of %s has slot %0d, expected %0d", link, request_text(match),
                     slot, expected_slot[link]));
    end
    expected_slot[link] = (int'(slot) + 1) % 32;
    owner = slot_owner[link][slot];
    if (owner >= 0 && !requests[owner].released && !requests[owner].void_request) begin
      fail($sformatf("link %0d: slot %0d given to %s while %s still holds it", link, slot,
                     request_text(match), request_text(owner)));
    end
    slot_owner[link][slot] = match;

    requests[match].headed = 1;
    requests[match].link = link;
    requests[match].slot = int'(slot);
    requests[match].link_epoch = pair_epoch[link / 2];
    requests[match].header_time = $realtime;
    link_headed[link].push_back(match);
    if (requests[match].kind == CLASS_WRITE_BACK) begin
      write_back_data[link].push_back(match);
    end
    header_count[link]++;
    return match;
  endfunction

  // Write-back data flits seen by a link
  function automatic void on_data_flit(int link, logic [127:0] data, logic last);
    int index;
    int flit;
    if (write_back_data[link].size() == 0) begin
      fail($sformatf("link %0d: data flit with no write-back header before it", link));
      return;
    end
    index = write_back_data[link][0];
    flit = requests[index].data_flits;
    if (flit >= requests[index].wb_beats * 2) begin
      fail($sformatf("link %0d: flit %0d of %s left before the agent sent it", link, flit, request_text(index)));
    end
    if (data !== agent_flit(requests[index].line, index, flit)) begin
      fail($sformatf("link %0d: flit %0d of %s is %h, expected %h", link, flit, request_text(index),
                     data, agent_flit(requests[index].line, index, flit)));
    end
    if (last !== (flit == 3)) begin
      fail($sformatf("link %0d: flit %0d of %s has last = %0d", link, flit, request_text(index), last));
    end
    requests[index].data_flits++;
    if (flit == 3) begin
      void'(write_back_data[link].pop_front());
    end
  endfunction

  function automatic void on_write_back_beat(int index);
    requests[index].wb_beats++;
  endfunction

  // Tell whether the oldest line still to leave on a link has its header out and both beats in
  function automatic bit data_line_due(int link);
    int index;
    if (write_back_data[link].size() == 0) begin
      return 0;
    end
    index = write_back_data[link][0];
    return requests[index].wb_beats >= 2;
  endfunction

  function automatic void on_host_answer(int index, logic [1:0] status);
    requests[index].answered = 1;
    requests[index].host_status = status;
    requests[index].answer_time = $realtime;
  endfunction

  // Releases to the agent, marked first and checked afterwards so that two
  // releases of one cycle are judged together

  function automatic int request_of_tag(logic [9:0] tag, string channel);
    int index;
    index = tag_owner[tag];
    if (index < 0) begin
      fail($sformatf("%s with tag %0h, which no request holds", channel, tag));
    end
    return index;
  endfunction

  function automatic void mark_release(int index, logic [1:0] status);
    requests[index].released = 1;
    requests[index].release_cycle = cycle;
    requests[index].release_time = $realtime;
    requests[index].release_status = status;
    tag_owner[requests[index].tag] = -1;
    released_count++;
    if (status == STATUS_LINK_DOWN) begin
      link_down_count++;
    end
    if (requests[index].kind != CLASS_BARRIER) begin
      set_accepted[line_set(requests[index].line)]--;
    end
    if (requests[index].headed) begin
      set_busy[line_set(requests[index].line)]--;
    end else begin
      foreach (pending_header[position]) begin
        if (pending_header[position] == index) begin
          pending_header.delete(position);
          break;
        end
      end
    end
    while (released_prefix < request_count
           && (requests[released_prefix].released || requests[released_prefix].void_request)) begin
      released_prefix++;
    end
  endfunction

  function automatic void check_release(int index);
    int link;
    int previous;
    string text;
    text = request_text(index);

    // barrier completion
    if (requests[index].kind == CLASS_BARRIER) begin
      if (released_prefix < index) begin
        fail($sformatf("barrier %s completed before %s", text, request_text(released_prefix)));
      end
      if (requests[index].release_status != STATUS_OK) begin
        fail($sformatf("barrier %s completed with status %0d", text, requests[index].release_status));
      end
      return;
    end

    // status and origin of the answer
    if (requests[index].release_status == STATUS_LINK_DOWN) begin
      if (!request_reset_eligible(index, $realtime)) begin
        fail($sformatf("%s released with LINK_DOWN, but its link pair was not reset", text));
      end
    end else if (!requests[index].answered) begin
      fail($sformatf("%s released before its link answered it", text));
    end else if (requests[index].release_status != requests[index].host_status) begin
      fail($sformatf("%s released with status %0d, link answered %0d", text,
                     requests[index].release_status, requests[index].host_status));
    end

    // same line order
    previous = requests[index].previous_same_line;
    if (previous >= 0 && !requests[previous].released && !requests[previous].void_request) begin
      fail($sformatf("%s released before %s of the same line", text, request_text(previous)));
    end

    // order within a link
    if (requests[index].headed) begin
      link = requests[index].link;
      foreach (link_headed[link][position]) begin
        int other;
        other = link_headed[link][position];
        if (other == index) begin
          link_headed[link].delete(position);
          break;
        end
        if (!requests[other].released && !requests[other].void_request
            && requests[other].link_epoch == requests[index].link_epoch) begin
          fail($sformatf("link %0d: %s released before the older %s", link, text, request_text(other)));
        end
      end
    end
  endfunction

  // Response beats and completions

  function automatic int on_response_beat(logic [9:0] tag, logic [1:0] status, logic [255:0] data, logic last);
    int index;
    int beat;
    logic [255:0] expected;
    index = request_of_tag(tag, "response beat");
    if (index < 0) begin
      return -1;
    end
    if (requests[index].kind != CLASS_READ) begin
      fail($sformatf("response line for %s, which is not a read", request_text(index)));
    end
    beat = requests[index].beats;
    if (last !== (beat == 1)) begin
      fail($sformatf("beat %0d of %s has last = %0d", beat, request_text(index), last));
    end
    if (status == STATUS_LINK_DOWN) begin
      expected = '0;
    end else begin
      expected = {host_flit(requests[index].line, index, beat * 2 + 1),
                  host_flit(requests[index].line, index, beat * 2)};
    end
    if (data !== expected) begin
      fail($sformatf("beat %0d of %s with status %0d has data %h, expected %h", beat,
                     request_text(index), status, data, expected));
    end
    if (beat == 1 && status != requests[index].release_status) begin
      fail($sformatf("beats of %s carry statuses %0d and %0d", request_text(index),
                     requests[index].release_status, status));
    end
    requests[index].release_status = status;
    requests[index].beats++;
    return (beat == 1) ? index : -1;
  endfunction

  function automatic int on_completion(logic [9:0] tag);
    int index;
    index = request_of_tag(tag, "completion");
    if (index >= 0 && requests[index].kind == CLASS_READ) begin
      fail($sformatf("completion for %s, which is a read", request_text(index)));
    end
    return index;
  endfunction

  // Resets

  function automatic void on_pair_reset(int pair);
    closed_interval_t interval;
    int last;

    // a reset of a pair that has not opened since the last one extends its interval
    last = pair_closed[pair].size() - 1;
    if (last < 0 || pair_closed[pair][last].open_time >= 0.0) begin
      interval.assert_time = $realtime;
      interval.open_time = -1.0;
      pair_closed[pair].push_back(interval);
    end
    pair_epoch[pair]++;

    // count what the reset meets: write-back data still due, open snoops of the
    // pair, and answers not yet sent that the pair's requests hold back
    for (int index = released_prefix; index < request_count; index++) begin
      if (!requests[index].released && !requests[index].void_request && requests[index].kind == CLASS_WRITE_BACK
          && requests[index].wb_beats < 2 && requests[index].headed && requests[index].link / 2 == pair) begin
        reset_data_due_count++;
      end
    end
    for (int index = 0; index < snoop_count; index++) begin
      if (!snoops[index].done && !snoops[index].void_snoop) begin
        if (snoops[index].origin / 2 == pair) begin
          reset_snoop_open_count++;
        end
        if (snoops[index].answered && line_newest.exists(snoops[index].line)) begin
          int newest;
          newest = line_newest[snoops[index].line];
          if (!requests[newest].released && requests[newest].headed && requests[newest].link / 2 == pair) begin
            reset_snoop_waiting_count++;
          end
        end
      end
    end
    for (int link = pair * 2; link < pair * 2 + 2; link++) begin
      expected_slot[link] = core_reset_running ? 0 : -1;
      write_back_data[link].delete();
    end

    // snoops from the pair are closed for its links
    for (int index = 0; index < snoop_count; index++) begin
      if (!snoops[index].done && !snoops[index].void_snoop) begin
        snoops[index].reset_seen = 1;
        // keep the line reserved, so that the unit can still offer the old snoop
        // without meeting a new one of the same line
        if (snoops[index].origin / 2 == pair && snoops[index].origin_reset_time < 0.0) begin
          snoops[index].origin_reset_time = $realtime;
          host_id_busy[snoops[index].origin][snoops[index].host_id] = 0;
        end
      end
    end
  endfunction

  function automatic void on_pair_open(int pair);
    int last;
    last = pair_closed[pair].size() - 1;
    if (last >= 0 && pair_closed[pair][last].open_time < 0.0) begin
      pair_closed[pair][last].open_time = $realtime;
    end
  endfunction

  // Drop everything of before a core reset
  function automatic void on_core_reset();
    core_epoch++;
    core_reset_running = 1;
    on_pair_reset(0);
    on_pair_reset(1);
    core_reset_running = 0;
    for (int index = released_prefix; index < request_count; index++) begin
      if (!requests[index].released) begin
        requests[index].void_request = 1;
        if (requests[index].kind != CLASS_BARRIER) begin
          set_accepted[line_set(requests[index].line)]--;
        end
        if (requests[index].headed) begin
          set_busy[line_set(requests[index].line)]--;
        end
      end
    end
    released_prefix = request_count;
    pending_header.delete();
    for (int link = 0; link < 4; link++) begin
      link_headed[link].delete();
      for (int slot = 0; slot < 32; slot++) begin
        slot_owner[link][slot] = -1;
      end
    end
    for (int tag = 0; tag < 1024; tag++) begin
      tag_owner[tag] = -1;
    end
    for (int index = 0; index < snoop_count; index++) begin
      if (!snoops[index].done) begin
        snoops[index].void_snoop = 1;
      end
    end
    for (int index = 0; index < 32; index++) begin
      context_snoop[index] = -1;
    end
    line_snoop.delete();
    for (int link = 0; link < 4; link++) begin
      for (int id = 0; id < 256; id++) begin
        host_id_busy[link][id] = 0;
      end
    end
  endfunction

  // Snoops

  function automatic bit own_snoop_open(int link, line_t line);
    int index;
    if (!line_snoop.exists(line) || line_snoop[line] < 0) begin
      return 0;
    end
    index = line_snoop[line];
    return snoops[index].origin == link && !snoops[index].done && !snoops[index].void_snoop
        && snoops[index].origin_reset_time < 0.0;
  endfunction

  // Reserve a line and an id for a snoop that a link is about to send
  function automatic bit snoop_line_free(line_t line);
    return !line_snoop.exists(line);
  endfunction

  function automatic int snoop_reserve(int link, line_t line);
    int id;
    if (line_snoop.exists(line)) begin
      return -1;
    end
    for (int step = 0; step < 256; step++) begin
      id = (next_host_id[link] + step) % 256;
      if (!host_id_busy[link][id]) begin
        host_id_busy[link][id] = 1;
        next_host_id[link] = (id + 1) % 256;
        line_snoop[line] = -2;
        return id;
      end
    end
    return -1;
  endfunction

  // Give back a reservation whose snoop was never taken
  function automatic void snoop_unreserve(int link, line_t line, int id);
    host_id_busy[link][id] = 0;
    if (line_snoop.exists(line) && line_snoop[line] == -2) begin
      line_snoop.delete(line);
    end
  endfunction

  // Note the link of a line's last request at the host, and its answer
  function automatic void host_line_request(int link, line_t line);
    host_line_link[line] = link;
    host_line_answered[line] = 0;
  endfunction

  function automatic void host_line_answer(int link, line_t line);
    if (host_line_link.exists(line) && host_line_link[line] == link) begin
      host_line_answered[line] = 1;
    end
  endfunction

  // Count a host snoop from its transfer to its response on any link or the
  // first reset edge of its own link
  function automatic void host_snoop_out(int link, logic [7:0] id);
    if (!host_outstanding[link][id]) begin
      host_outstanding[link][id] = 1;
      host_outstanding_count++;
    end
  endfunction

  function automatic void host_snoop_back(int origin, logic [7:0] id);
    if (host_outstanding[origin][id]) begin
      host_outstanding[origin][id] = 0;
      host_outstanding_count--;
    end
  endfunction

  function automatic void host_link_reset(int link);
    for (int id = 0; id < 256; id++) begin
      host_snoop_back(link, 8'(id));
    end
  endfunction

  function automatic void on_host_snoop(int link, logic [7:0] id, line_t line, logic [2:0] opcode);
    int index;
    int request;
    index = snoop_count;
    if (index >= MAX_SNOOPS) begin
      fail("snoop table full");
      return;
    end
    snoop_count++;
    snoops[index] = '{default: '0};
    snoops[index].origin = link;
    snoops[index].host_id = id;
    snoops[index].line = line;
    snoops[index].opcode = opcode;
    snoops[index].arrival_time = $realtime;
    snoops[index].context_index = -1;
    snoops[index].origin_reset_time = -1.0;
    line_snoop[line] = index;

    // note a request of the line still outstanding, whose response the snoop may have to wait for
    request = line_newest.exists(line) ? line_newest[line] : -1;
    for (int step = 0; step < 64 && request >= 0; step++) begin
      if (!requests[request].released && !requests[request].void_request) begin
        snoops[index].may_wait_release = 1;
      end
      request = requests[request].previous_same_line;
    end
  endfunction

  // Count the lines that have a snoop reserved or open
  function automatic int snoop_lines_open();
    return line_snoop.num();
  endfunction

  function automatic string snoop_text(int index);
    return $sformatf("snoop %0d (link %0d id %0d, line %h)", index, snoops[index].origin,
                     snoops[index].host_id, snoops[index].line);
  endfunction

  function automatic void on_snoop_offer(logic [4:0] context_index, line_t line, logic [2:0] opcode);
    int index;
    int request;
    // take the oldest snoop of the line not yet offered, also one whose link was reset since
    index = -1;
    for (int other = snoop_count - 1; other >= 0 && other >= snoop_count - 1024; other--) begin
      if (snoops[other].line == line && !snoops[other].offered && !snoops[other].done
          && !snoops[other].void_snoop) begin
        index = other;
      end
    end
    if (index < 0) begin
      string known;
      known = "";
      for (int other = snoop_count - 1; other >= 0 && other >= snoop_count - 512; other--) begin
        if (snoops[other].line == line) begin
          known = $sformatf("%s; %s arrived %0.3f ns, offered %0d, done %0d, origin reset at %0.3f ns", known,
                            snoop_text(other), snoops[other].arrival_time, snoops[other].offered,
                            snoops[other].done, snoops[other].origin_reset_time);
        end
      end
      fail($sformatf("snoop offered for line %h, context %0d, which no open snoop of a link has%s", line,
                     context_index, known));
      return;
    end
    if (snoops[index].opcode != opcode) begin
      fail($sformatf("%s offered with opcode %0d, link sent %0d", snoop_text(index), opcode,
                     snoops[index].opcode));
    end
    if (context_snoop[context_index] >= 0) begin
      int holder;
      holder = context_snoop[context_index];
      if (!(snoops[holder].origin_reset_time >= 0.0 && snoops[holder].answered)) begin
        fail($sformatf("%s offered on context %0d, still open for %s", snoop_text(index),
                       context_index, snoop_text(holder)));
      end else begin
        snoops[holder].done = 1;
      end
    end

    // responses of the snoop's own link that arrived before it come first
    request = line_newest.exists(line) ? line_newest[line] : -1;
    for (int step = 0; step < 64 && request >= 0; step++) begin
      if (!requests[request].void_request && requests[request].headed
          && requests[request].link == snoops[index].origin && requests[request].answered
          && requests[request].answer_time < snoops[index].arrival_time
          && !pair_reset_during(snoops[index].origin, requests[request].answer_time, $realtime)
          && !(requests[request].released && requests[request].release_cycle < cycle)) begin
        fail($sformatf("%s offered before %s, whose response reached the same link first (answer %0.3f ns, snoop %0.3f ns)%s",
                       snoop_text(index), request_text(request), requests[request].answer_time,
                       snoops[index].arrival_time, line_history(line)));
      end
      request = requests[request].previous_same_line;
    end

    snoops[index].offered = 1;
    snoops[index].context_index = int'(context_index);
    snoops[index].offer_cycle = cycle;
    context_snoop[context_index] = index;
    check_snoop_turn(index);
    note_snoop_wait(index);
  endfunction

  // Count the snoops taken on snp_* while an earlier snoop is ready and waits
  // A snoop is known to be looked up once a later snoop of its link is
  // offered, since the unit looks up the snoops of one link in order. It is
  // ready from then on, or from the cycle after the release of every request
  // of its line accepted up to then, whose response it may have found in the
  // unit. Both points are no earlier than the true one, so the count never
  // exceeds the true wait.
  function automatic void note_snoop_wait(int index);
    foreach (snoop_waiting[position]) begin
      if (snoop_waiting[position] == index) begin
        snoop_waiting.delete(position);
        if (snoops[index].ready_cycle < 0) begin
          snoops[index].ready_cycle = snoop_ready_cycle(index);
        end
        if (snoops[index].ready_cycle >= 0 && snoops[index].ready_cycle <= cycle) begin
          snoop_wait_measured++;
          if (snoops[index].wait_count > snoop_wait_worst) begin
            snoop_wait_worst = snoops[index].wait_count;
          end
        end
        break;
      end
    end

    // mark the older snoops of the offered snoop's link as looked up
    for (int other = snoop_count - 1; other >= 0 && other >= snoop_count - 1024; other--) begin
      if (snoops[other].origin == snoops[index].origin && snoops[other].arrival_time < snoops[index].arrival_time
          && !snoops[other].offered && !snoops[other].done && !snoops[other].void_snoop
          && snoops[other].origin_reset_time < 0.0 && !snoops[other].looked_up) begin
        snoops[other].looked_up = 1;
        snoops[other].lookup_cycle = cycle;
        snoops[other].ready_cycle = -1;
        snoops[other].wait_count = 0;
        snoop_waiting.push_back(other);
      end
    end
  endfunction

  function automatic int snoop_ready_cycle(int index);
    int request;
    int ready;
    ready = snoops[index].lookup_cycle;
    request = line_newest.exists(snoops[index].line) ? line_newest[snoops[index].line] : -1;
    for (int step = 0; step < 64 && request >= 0; step++) begin
      if (!requests[request].void_request && requests[request].accept_cycle <= snoops[index].lookup_cycle) begin
        if (!requests[request].released) begin
          return -1;
        end
        if (requests[request].release_cycle + 1 > ready) begin
          ready = requests[request].release_cycle + 1;
        end
      end
      request = requests[request].previous_same_line;
    end
    return ready;
  endfunction

  // Called for every snoop that the agent takes, after its offer was noted
  function automatic void on_snoop_take();
    for (int position = snoop_waiting.size() - 1; position >= 0; position--) begin
      int index;
      index = snoop_waiting[position];
      if (snoops[index].offered || snoops[index].done || snoops[index].void_snoop
          || snoops[index].origin_reset_time >= 0.0) begin
        snoop_waiting.delete(position);
        continue;
      end
      if (snoops[index].ready_cycle < 0) begin
        snoops[index].ready_cycle = snoop_ready_cycle(index);
      end
      if (snoops[index].ready_cycle >= 0 && snoops[index].ready_cycle <= cycle) begin
        snoops[index].wait_count++;
        if (snoops[index].wait_count == SNOOP_WAIT_LIMIT + 1) begin
          fail($sformatf("%s has waited while %0d other snoops were taken on snp_*, since core cycle %0d",
                         snoop_text(index), snoops[index].wait_count, snoops[index].ready_cycle));
        end
      end
    end
  endfunction

  // Check the wait of snoops that a later snoop of their own link has overtaken
  // A snoop that cannot be waiting for a release is ready by the time a later
  // snoop of its link is offered. From that offer on, no snp_id may be offered
  // twice before it.
  function automatic void check_snoop_turn(int index);
    int context_index;
    int passed_twice;
    int passed_twice_count;
    context_index = snoops[index].context_index;
    passed_twice = -1;
    passed_twice_count = 0;
    for (int other = snoop_count - 1; other >= 0 && other >= snoop_count - 1024; other--) begin
      if (snoops[other].overtaken && !snoops[other].offered && !snoops[other].void_snoop
          && snoops[other].origin_reset_time < 0.0) begin
        if (snoops[other].passed_contexts[context_index]) begin
          passed_twice = other;
          passed_twice_count++;
        end
        snoops[other].passed_contexts[context_index] = 1'b1;
        snoops[other].passed_count++;
        if (snoops[other].passed_count > snoop_most_passed) begin
          snoop_most_passed = snoops[other].passed_count;
        end
      end
    end
    if (passed_twice >= 0) begin
      fail($sformatf("snp_id %0d offered again while %0d overtaken snoops wait, among them %s, which %s overtook %0d offers ago",
                     context_index, passed_twice_count, snoop_text(passed_twice),
                     snoop_text(snoops[passed_twice].overtaker), snoops[passed_twice].passed_count - 1));
    end

    // start the count for the older snoops of the same link
    for (int other = snoop_count - 1; other >= 0 && other >= snoop_count - 1024; other--) begin
      if (snoops[other].origin == snoops[index].origin && snoops[other].arrival_time < snoops[index].arrival_time
          && !snoops[other].offered && !snoops[other].done && !snoops[other].void_snoop
          && snoops[other].origin_reset_time < 0.0 && !snoops[other].may_wait_release
          && !snoops[other].overtaken) begin
        snoops[other].overtaken = 1;
        snoops[other].overtaker = index;
        snoops[other].passed_contexts = '0;
        snoops[other].passed_contexts[context_index] = 1'b1;
        snoops[other].passed_count = 1;
        snoop_overtaken_count++;
        if (snoop_most_passed < 1) begin
          snoop_most_passed = 1;
        end
      end
    end
  endfunction

  function automatic void on_snoop_answer(logic [4:0] context_index, logic [2:0] opcode);
    int index;
    index = context_snoop[context_index];
    if (index < 0 || snoops[index].answered) begin
      fail($sformatf("agent answered context %0d, which has no snoop waiting", context_index));
      return;
    end
    snoops[index].answered = 1;
    snoops[index].answer_cycle = cycle;
    snoops[index].answer_time_ns = $realtime;
    snoops[index].answer_opcode = opcode;
    if (snoops[index].origin_reset_time >= 0.0) begin
      context_snoop[context_index] = -1;
      snoops[index].done = 1;
      snoop_dropped_count++;
      if (line_snoop.exists(snoops[index].line) && line_snoop[snoops[index].line] == index) begin
        line_snoop.delete(snoops[index].line);
      end
    end
  endfunction

  // Describe the recent requests of a line
  function automatic string line_history(line_t line);
    string text;
    int request;
    text = "";
    request = line_newest.exists(line) ? line_newest[line] : -1;
    for (int step = 0; step < 4 && request >= 0; step++) begin
      text = $sformatf("%s; %s accepted in cycle %0d, link %0d, header %0.3f ns, answered %0.3f ns, released %0d in cycle %0d",
                       text, request_text(request), requests[request].accept_cycle, requests[request].link,
                       requests[request].header_time, requests[request].answer_time, requests[request].released,
                       requests[request].release_cycle);
      request = requests[request].previous_same_line;
    end
    return text;
  endfunction

  // Judge the link on which a snoop response left
  function automatic void on_snoop_response(int link, logic [7:0] id, logic [2:0] opcode, logic [1:0] origin);
    int index;
    int request;
    int oldest;
    bit candidates;
    bit link_allowed;
    bit all_released;
    bit reset_relief;
    index = -1;
    for (int other = snoop_count - 1; other >= 0 && other >= snoop_count - 4096; other--) begin
      if (snoops[other].origin == int'(origin) && snoops[other].host_id == id && snoops[other].answered
          && !snoops[other].done && !snoops[other].void_snoop) begin
        index = other;
        break;
      end
    end
    if (index < 0) begin
      // a response that left on a link reset soon after is sent again on its origin link
      for (int other = snoop_count - 1; other >= 0 && other >= snoop_count - 4096; other--) begin
        if (snoops[other].origin == int'(origin) && snoops[other].host_id == id && snoops[other].done
            && !snoops[other].resent && link == snoops[other].origin && snoops[other].out_link != link
            && pair_reset_during(snoops[other].out_link, snoops[other].out_time,
                                 snoops[other].out_time + RESET_SETTLE_NS)) begin
          snoops[other].resent = 1;
          return;
        end
      end
      fail($sformatf("link %0d: snoop response id %0d origin %0d matches no answered snoop", link, id, origin));
      return;
    end
    snoops[index].done = 1;
    snoops[index].out_link = link;
    snoops[index].out_time = $realtime;
    snoop_done_count++;
    if (context_snoop[snoops[index].context_index] == index) begin
      context_snoop[snoops[index].context_index] = -1;
    end
    if (line_snoop.exists(snoops[index].line) && line_snoop[snoops[index].line] == index) begin
      line_snoop.delete(snoops[index].line);
    end
    if (snoops[index].origin_reset_time >= 0.0) begin
      if ($realtime > snoops[index].origin_reset_time + RESET_SETTLE_NS) begin
        fail($sformatf("link %0d: response of %s left after its origin link was reset", link,
                       snoop_text(index)));
      end
      return;
    end
    host_id_busy[snoops[index].origin][id] = 0;
    if (opcode != snoops[index].answer_opcode) begin
      fail($sformatf("link %0d: response of %s has opcode %0d, agent answered %0d", link,
                     snoop_text(index), opcode, snoops[index].answer_opcode));
    end

    // requests that the response must follow
    candidates = 0;
    oldest = -1;
    link_allowed = 0;
    all_released = 1;
    reset_relief = snoops[index].reset_seen;
    request = line_newest.exists(snoops[index].line) ? line_newest[snoops[index].line] : -1;
    for (int step = 0; step < 256 && request >= 0; step++) begin
      if (requests[request].void_request) begin
        break;
      end
      if (requests[request].released && requests[request].release_time < snoops[index].arrival_time) begin
        break;
      end
      if (requests[request].accept_cycle <= snoops[index].answer_cycle) begin
        candidates = 1;
        oldest = request;
        if (!(requests[request].released && requests[request].release_cycle <= snoops[index].answer_cycle)) begin
          all_released = 0;
        end
          if (request_reset_eligible(request, $realtime)) begin
          reset_relief = 1;
        end
      end
      if (requests[request].headed && requests[request].link == link
          && requests[request].header_time < $realtime) begin
        link_allowed = 1;
      end
      request = requests[request].previous_same_line;
    end

    if (!candidates) begin
      if (link != snoops[index].origin && !link_allowed) begin
        fail($sformatf("link %0d: response of %s left on a link that holds no request for its line",
                       link, snoop_text(index)));
      end
      return;
    end
    if (!(requests[oldest].released && requests[oldest].release_status == STATUS_LINK_DOWN)
        && !request_reset_eligible(oldest, $realtime)) begin
      if (!requests[oldest].headed || requests[oldest].header_time >= $realtime) begin
        fail($sformatf("link %0d: response of %s left before the header of %s", link,
                       snoop_text(index), request_text(oldest)));
      end
    end
    if (link != snoops[index].origin) begin
      snoop_moved_count++;
    end
    if (requests[oldest].headed && requests[oldest].header_time > snoops[index].answer_time_ns) begin
      snoop_held_count++;
    end
    if (!link_allowed && !(link == snoops[index].origin && (all_released || reset_relief))) begin
      fail($sformatf("link %0d: response of %s left on a link other than those of the requests it follows (snoop arrived %0.3f ns, offered in cycle %0d, answered in cycle %0d)%s",
                     link, snoop_text(index), snoops[index].arrival_time, snoops[index].offer_cycle,
                     snoops[index].answer_cycle, line_history(snoops[index].line)));
    end
  endfunction

  // Count the links whose oldest request is a read that its link answered in
  // full long enough ago for the line to be in the unit
  int head_request [4] = '{-1, -1, -1, -1};
  int head_since [4] = '{0, 0, 0, 0};

  function automatic int complete_heads(realtime settle_ns, int head_cycles);
    int count;
    count = 0;
    for (int link = 0; link < 4; link++) begin
      if (link_headed[link].size() > 0) begin
        int head;
        head = link_headed[link][0];
        // date a new head by the release of the one before it, which another
        // process may have noted earlier in this time step or the one before
        if (head != head_request[link]) begin
          if (head_request[link] >= 0 && requests[head_request[link]].released) begin
            head_since[link] = requests[head_request[link]].release_cycle;
          end else begin
            head_since[link] = cycle;
          end
          head_request[link] = head;
        end
        if (requests[head].kind == CLASS_READ && requests[head].answered
            && $realtime - requests[head].answer_time > settle_ns && cycle - head_since[link] >= head_cycles) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic string heads_text();
    string text;
    text = "";
    for (int link = 0; link < 4; link++) begin
      if (link_headed[link].size() > 0) begin
        int head;
        head = link_headed[link][0];
        text = $sformatf("%s; link %0d head %s answered %0.3f ns", text, link, request_text(head),
                         requests[head].answer_time);
      end
    end
    return text;
  endfunction

  // Tell a link which recent lines are worth snooping
  function automatic line_t recent_line(int back);
    int index;
    index = request_count - 1 - back;
    if (index < 0) begin
      return '0;
    end
    return requests[index].line;
  endfunction

  // End of a run

  function automatic int outstanding_requests();
    int count;
    count = 0;
    for (int index = released_prefix; index < request_count; index++) begin
      if (!requests[index].released && !requests[index].void_request) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int open_snoops();
    int count;
    count = 0;
    for (int index = 0; index < snoop_count; index++) begin
      if (!snoops[index].done && !snoops[index].void_snoop && snoops[index].origin_reset_time < 0.0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void final_checks();
    for (int index = released_prefix; index < request_count; index++) begin
      if (!requests[index].released && !requests[index].void_request) begin
        fail($sformatf("%s never released (headed %0d on link %0d at %0.3f ns, answered %0d at %0.3f ns, links %b)",
                       request_text(index), requests[index].headed, requests[index].link,
                       requests[index].header_time, requests[index].answered, requests[index].answer_time,
                       allowed_links(index)));
        break;
      end
    end
    for (int index = 0; index < snoop_count; index++) begin
      if (!snoops[index].done && !snoops[index].void_snoop && snoops[index].origin_reset_time < 0.0) begin
        fail($sformatf("%s never completed (offered %0d, answered %0d)", snoop_text(index),
                       snoops[index].offered, snoops[index].answered));
        break;
      end
    end
    for (int link = 0; link < 4; link++) begin
      if (write_back_data[link].size() != 0) begin
        fail($sformatf("link %0d: data of %s never left", link, request_text(write_back_data[link][0])));
      end
    end
  endfunction

endmodule
