-- Quillota-PAU message model

-- Two links, two lines, one agent, one host. The request pipeline is
-- collapsed into one admission step here, and pipeline.m covers its cycles.
-- The switches below are set as the design has them. Each fault run in the
-- Makefile flips one of them, or shrinks the context table, and must fail.

const
  NLINK : 2;
  NLINE : 2;
  NSLOT : 2;
  NPEND : 2;
  HDRQ  : 1;
  NCTX  : 2;
  HOST_SNOOPS : 2;
  MAXOUT : 2;

  RSP_COUNT_ORDER   : 1;
  PARK_ON_DONE      : 1;
  REBIND_ON_ADMIT   : 1;
  HOLD_WHILE_UNBOUND: 1;
  UNBIND_ON_RELEASE : 1;
  HOLD_FOR_HEADER   : 1;
  HOST_SNOOP_LINK   : 1;
  HOST_GRANT_ORDER  : 1;
  SAME_LINE_HOLD    : 1;
  HOLD_PEND_BOUND   : 0;
  SHARED_EGRESS     : 0;
  KEEP_AFTER_ANSWER : 1;

  -- At 1 the host picks for each snoop whether it holds requests of the line
  -- until the snoop response or answers them while the snoop is open.
  HOST_ANSWERS_IN_SNOOP : 0;

type
  -- Links, lines and contexts are scalarsets because no rule or check tells
  -- one from another, so a run may reduce by symmetry over them.
  Link : scalarset(NLINK);
  Line : scalarset(NLINE);
  Slot : 0..NSLOT-1;
  Seq  : 0..2*NSLOT-1;
  Ctx  : scalarset(NCTX);
  SnoopIndex : 0..NLINE-1;
  PendIndex : 0..NPEND-1;
  PendCount : 0..NPEND;
  Kind : enum { RD, DL, WB, BAR };
  Cache : enum { INV, SHR, MOD };
  CtxState : enum { CFREE, CPARK, CAGENT, CHELD };
  Grant : enum { GNONE, GLINKED, GBLIND };

  PendEntry : record
    kind : Kind;
    line : Line;
    data : boolean;
  end;

  Tracker : record
    valid : boolean;
    line  : Line;
    kind  : Kind;
    data  : boolean;
    left  : boolean;
    done  : boolean;
    grant : Cache;
  end;

  HostSlot : record
    valid   : boolean;
    arrived : boolean;
    snooped : boolean;
    seq     : Seq;
    line    : Line;
    kind    : Kind;
    data    : boolean;
  end;

  Context : record
    state  : CtxState;
    line   : Line;
    origin : Link;
    bound  : boolean;
    blink  : Link;
    bseq   : Seq;
    released : boolean;
    need   : 0..2;
  end;

  SnoopEntry : record
    line : Line;
    wait : 0..NSLOT;
  end;

  SnoopWire : record
    valid : boolean;
    link  : Link;
    after : boolean;
    need  : 0..2;
  end;

var
  -- agent
  cache    : array [Line] of Cache;
  cdata    : array [Line] of boolean;
  rdpend   : array [Line] of boolean;
  wbpend   : array [Line] of boolean;
  outcount : 0..MAXOUT;
  barpend  : boolean;
  prebar_rd : array [Line] of boolean;
  prebar_wb : array [Line] of boolean;
  agent_snoop : array [Ctx] of boolean;

  -- unit
  pend     : array [PendIndex] of PendEntry;
  pcount   : PendCount;
  olt_valid : array [Line] of boolean;
  olt_link  : array [Line] of Link;
  olt_seq   : array [Line] of Seq;
  trk      : array [Link] of array [Slot] of Tracker;
  head     : array [Link] of Seq;
  tail     : array [Link] of Seq;
  hleft    : array [Link] of Seq;
  rspq     : array [Link] of array [Slot] of Seq;
  rspq_count : array [Link] of 0..NSLOT;
  snpq     : array [Link] of array [SnoopIndex] of SnoopEntry;
  snpq_count : array [Link] of 0..NLINE;
  ctx      : array [Ctx] of Context;

  -- host
  mem      : array [Line] of boolean;
  dir      : array [Line] of Cache;
  host_owns : array [Line] of boolean;
  snoop_open : array [Line] of boolean;
  snoop_hold : array [Line] of boolean;
  snoop_grant : array [Line] of Grant;
  last_rsp_valid : array [Line] of boolean;
  last_rsp_link  : array [Line] of Link;
  hq       : array [Link] of HostSlot;
  swire    : array [Line] of SnoopWire;

  -- ghost state for the checks
  wb_unseen : array [Line] of 0..2;

function seq_inc(s: Seq): Seq;
begin
  return (s + 1) % (2 * NSLOT);
end;

function seq_dist(a: Seq; b: Seq): Seq;
begin
  return (a + 2 * NSLOT - b) % (2 * NSLOT);
end;

function pending_for(l: Line): boolean;
begin
  for i: PendIndex do
    if i < pcount & pend[i].kind != BAR & pend[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function header_left(k: Link; s: Seq): boolean;
var d: Seq;
begin
  -- the bound request is outstanding, so it lies in the window [head, tail)
  d := seq_dist(hleft[k], s);
  return d >= 1 & d <= NSLOT;
end;

function response_free(c: Ctx): boolean;
var k: Link;
begin
  if ctx[c].bound then
    k := ctx[c].blink;
  else
    k := ctx[c].origin;
  end;
  if SHARED_EGRESS = 1 & hleft[k] != tail[k] then
    return false;
  end;
  if ctx[c].bound then
    if HOLD_PEND_BOUND = 1 & pending_for(ctx[c].line) then
      return false;
    end;
    if ctx[c].released then
      return true;
    end;
    return HOLD_FOR_HEADER = 0 | header_left(ctx[c].blink, ctx[c].bseq);
  end;
  return HOLD_WHILE_UNBOUND = 0 | !pending_for(ctx[c].line);
end;

function admitted_count(l: Line): 0..NLINK*NSLOT;
var n: 0..NLINK*NSLOT;
begin
  n := 0;
  for k: Link do
    for s: Slot do
      if trk[k][s].valid then
        if trk[k][s].line = l then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function open_snoops(): 0..NLINE;
var n: 0..NLINE;
begin
  n := 0;
  for l: Line do
    if snoop_open[l] then n := n + 1; end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  if pcount != 0 then return false; end;
  for l: Line do
    if snoop_open[l] | rdpend[l] | wbpend[l] | swire[l].valid then return false; end;
  end;
  for c: Ctx do
    if ctx[c].state != CFREE then return false; end;
  end;
  for k: Link do
    if head[k] != tail[k] | hq[k].valid | snpq_count[k] != 0 | rspq_count[k] != 0 then
      return false;
    end;
  end;
  return !barpend;
end;

procedure clear_context(c: Ctx);
begin
  ctx[c].state := CFREE;
  undefine ctx[c].line;
  undefine ctx[c].origin;
  ctx[c].bound := false;
  undefine ctx[c].blink;
  undefine ctx[c].bseq;
  ctx[c].released := false;
  ctx[c].need := 0;
end;

procedure clear_tracker(k: Link; s: Slot);
begin
  trk[k][s].valid := false;
  undefine trk[k][s].line;
  undefine trk[k][s].kind;
  undefine trk[k][s].data;
  trk[k][s].left := false;
  trk[k][s].done := false;
  undefine trk[k][s].grant;
end;

procedure clear_host_slot(k: Link);
begin
  hq[k].valid := false;
  hq[k].arrived := false;
  hq[k].snooped := false;
  undefine hq[k].seq;
  undefine hq[k].line;
  undefine hq[k].kind;
  undefine hq[k].data;
end;

procedure pend_push(kd: Kind; l: Line; v: boolean);
begin
  pend[pcount].kind := kd;
  pend[pcount].line := l;
  pend[pcount].data := v;
  pcount := pcount + 1;
end;

function other_copies_current(l: Line): boolean;
begin
  if mem[l] then return true; end;
  for k: Link do
    if hq[k].valid then
      if hq[k].kind = WB & hq[k].line = l then
        if hq[k].data then return true; end;
      end;
    end;
    for s: Slot do
      if trk[k][s].valid then
        if trk[k][s].kind != DL & trk[k][s].line = l & !isundefined(trk[k][s].data) then
          if trk[k][s].data then return true; end;
        end;
      end;
    end;
  end;
  for i: PendIndex do
    if i < pcount then
      if pend[i].kind = WB then
        if pend[i].line = l & pend[i].data then return true; end;
      end;
    end;
  end;
  return false;
end;

procedure make_stale(l: Line);
begin
  mem[l] := false;
  if cache[l] != INV then
    cdata[l] := false;
  end;
  for k: Link do
    if hq[k].valid then
      if hq[k].kind = WB & hq[k].line = l then
        hq[k].data := false;
      end;
    end;
    for s: Slot do
      if trk[k][s].valid then
        if trk[k][s].kind != DL & trk[k][s].line = l & !isundefined(trk[k][s].data) then
          trk[k][s].data := false;
        end;
      end;
    end;
  end;
  for i: PendIndex do
    if i < pcount then
      if pend[i].kind = WB then
        if pend[i].line = l then pend[i].data := false; end;
      end;
    end;
  end;
end;

-- restart the numbering of an idle link that no context refers to
procedure renumber(k: Link);
begin
  if head[k] = tail[k] & hleft[k] = tail[k] then
    for c: Ctx do
      if ctx[c].state != CFREE then
        if ctx[c].bound & !ctx[c].released then
          if ctx[c].blink = k then return; end;
        end;
      end;
    end;
    head[k] := 0;
    tail[k] := 0;
    hleft[k] := 0;
  end;
end;

procedure pend_pop();
begin
  for i: PendIndex do
    if i + 1 < pcount then
      pend[i] := pend[i + 1];
    end;
  end;
  pcount := pcount - 1;
  undefine pend[pcount];
end;

-- agent requests

ruleset l: Line do
  rule "agent read"
    cache[l] = INV & !rdpend[l] & outcount < MAXOUT & pcount < NPEND
  ==>
  begin
    rdpend[l] := true;
    outcount := outcount + 1;
    pend_push(RD, l, false);
    undefine pend[pcount - 1].data;
  end;

  rule "agent upgrade without data"
    cache[l] = SHR & !rdpend[l] & outcount < MAXOUT & pcount < NPEND
  ==>
  begin
    rdpend[l] := true;
    outcount := outcount + 1;
    pend_push(DL, l, false);
    undefine pend[pcount - 1].data;
  end;

  rule "agent write-back"
    cache[l] = MOD & outcount < MAXOUT & pcount < NPEND
  ==>
  begin
    assert !wbpend[l] "second write-back of a line";
    wbpend[l] := true;
    outcount := outcount + 1;
    pend_push(WB, l, cdata[l]);
    cache[l] := INV;
    undefine cdata[l];
    if wb_unseen[l] < 2 then
      wb_unseen[l] := wb_unseen[l] + 1;
    end;
  end;

  rule "agent drops shared line"
    cache[l] = SHR & !rdpend[l]
  ==>
  begin
    cache[l] := INV;
    undefine cdata[l];
  end;

  rule "agent writes owned line"
    cache[l] = MOD & other_copies_current(l)
  ==>
  begin
    make_stale(l);
    cdata[l] := true;
  end;
end;

rule "agent barrier"
  !barpend & pcount < NPEND
==>
begin
  barpend := true;
  pend[pcount].kind := BAR;
  undefine pend[pcount].line;
  undefine pend[pcount].data;
  pcount := pcount + 1;
  for l: Line do
    prebar_rd[l] := rdpend[l];
    prebar_wb[l] := wbpend[l];
  end;
end;

-- admission (C2 to C4 in one step)

ruleset k: Link do
  rule "admit request"
    pcount > 0 & pend[0].kind != BAR
    & (SAME_LINE_HOLD = 0 | !olt_valid[pend[0].line])
    & seq_dist(tail[k], head[k]) < NSLOT
    & seq_dist(tail[k], hleft[k]) < HDRQ
  ==>
  var l: Line; s: Seq;
  begin
    l := pend[0].line;
    s := tail[k];
    assert !trk[k][s % NSLOT].valid "slot in use";
    olt_valid[l] := true;
    olt_link[l] := k;
    olt_seq[l] := s;
    trk[k][s % NSLOT].valid := true;
    trk[k][s % NSLOT].line := l;
    trk[k][s % NSLOT].kind := pend[0].kind;
    if pend[0].kind = WB then
      trk[k][s % NSLOT].data := pend[0].data;
    end;
    tail[k] := seq_inc(s);
    pend_pop();

    -- rebind open contexts of this line to the newest request
    if REBIND_ON_ADMIT = 1 then
      for c: Ctx do
        if ctx[c].state != CFREE then
          if ctx[c].line = l then
            assert ctx[c].state != CPARK "request admitted past a parked snoop";
            ctx[c].bound := true;
            ctx[c].blink := k;
            ctx[c].bseq := s;
            ctx[c].released := false;
          end;
        end;
      end;
    end;
  end;
end;

rule "barrier completes"
  pcount > 0 & pend[0].kind = BAR
  & forall k: Link do head[k] = tail[k] endforall
==>
begin
  assert barpend "barrier completion not expected";
  for l: Line do
    assert !prebar_rd[l] & !prebar_wb[l] "barrier completed before an earlier request";
    prebar_rd[l] := false;
    prebar_wb[l] := false;
  end;
  barpend := false;
  pend_pop();
end;

-- egress: the header leaves when the host has a credit

ruleset k: Link do
  rule "header leaves"
    hleft[k] != tail[k] & !hq[k].valid
  ==>
  var s: Slot;
  begin
    s := hleft[k] % NSLOT;
    assert trk[k][s].valid "header of an empty slot";
    trk[k][s].left := true;
    hq[k].valid := true;
    hq[k].arrived := false;
    hq[k].snooped := false;
    hq[k].seq := hleft[k];
    hq[k].line := trk[k][s].line;
    hq[k].kind := trk[k][s].kind;
    if trk[k][s].kind = WB then
      hq[k].data := trk[k][s].data;
    end;
    hleft[k] := seq_inc(hleft[k]);
  end;

  rule "header reaches host"
    hq[k].valid & !hq[k].arrived
  ==>
  var l: Line;
  begin
    l := hq[k].line;
    for j: Link do
      if j != k & hq[j].valid then
        assert hq[j].line != l "two requests of one line at the host";
      end;
    end;
    hq[k].arrived := true;
    last_rsp_valid[l] := false;
    undefine last_rsp_link[l];
    if hq[k].kind = WB then
      assert dir[l] = MOD "write-back from a non-owner";
      mem[l] := hq[k].data;
      dir[l] := INV;
      if wb_unseen[l] > 0 then
        wb_unseen[l] := wb_unseen[l] - 1;
      end;
      for c: Ctx do
        if ctx[c].state = CHELD then
          if ctx[c].line = l & ctx[c].need > 0 then
            ctx[c].need := ctx[c].need - 1;
          end;
        end;
      end;
      if swire[l].valid & swire[l].need > 0 then
        swire[l].need := swire[l].need - 1;
      end;
    end;
    for m: Line do
      if swire[m].valid & swire[m].link = k then
        swire[m].after := false;
      end;
    end;
  end;
end;

-- host answers (independent channels, credit back on retirement)

ruleset k: Link do
  ruleset g: Cache do
    rule "host answers"
      hq[k].valid & hq[k].arrived
      & !(snoop_open[hq[k].line] & snoop_hold[hq[k].line])
      & (hq[k].kind = WB | !host_owns[hq[k].line])
      & (g = INV) = (hq[k].kind = WB)
      & (g != SHR | hq[k].kind = RD)
    ==>
    var l: Line; s: Slot;
    begin
      l := hq[k].line;
      s := hq[k].seq % NSLOT;
      assert trk[k][s].valid & trk[k][s].line = l "response for an unknown slot";
      if hq[k].kind = RD then
        assert mem[l] "host answers with stale memory";
        trk[k][s].data := mem[l];
      end;
      trk[k][s].grant := g;
      if hq[k].kind != WB then
        dir[l] := g;

        -- note a grant made while the host's own snoop of the line is open
        if snoop_open[l] then
          if HOST_GRANT_ORDER = 1 & !hq[k].snooped then
            snoop_grant[l] := GBLIND;
          elsif snoop_grant[l] = GNONE then
            snoop_grant[l] := GLINKED;
          end;
        end;
      end;
      last_rsp_valid[l] := true;
      last_rsp_link[l] := k;

      -- the notice and the snoops of a link arrive in the order sent
      rspq[k][rspq_count[k]] := hq[k].seq;
      rspq_count[k] := rspq_count[k] + 1;
      clear_host_slot(k);
    end;
  end;
end;

-- host side of coherence

ruleset l: Line do
  ruleset j: Link; hold: boolean do
    rule "host snoops"
      !snoop_open[l] & !host_owns[l] & open_snoops() < HOST_SNOOPS
      & (HOST_SNOOP_LINK = 0 | !last_rsp_valid[l] | last_rsp_link[l] = j)
      & snpq_count[j] < NLINE
      & (hold | HOST_ANSWERS_IN_SNOOP = 1)
    ==>
    begin
      snoop_open[l] := true;
      snoop_hold[l] := hold;
      if !hold then
        for k: Link do
          if hq[k].valid & hq[k].arrived then
            if hq[k].line = l then
              hq[k].snooped := true;
            end;
          end;
        end;
      end;
      snpq[j][snpq_count[j]].line := l;
      snpq[j][snpq_count[j]].wait := rspq_count[j];
      snpq_count[j] := snpq_count[j] + 1;
    end;
  end;

  rule "host side takes line"
    !snoop_open[l] & !host_owns[l] & dir[l] = INV
  ==>
  begin
    assert mem[l] "host side takes a stale line";
    host_owns[l] := true;
    make_stale(l);
    mem[l] := true;
  end;

  rule "host side releases line"
    host_owns[l]
  ==>
  begin
    host_owns[l] := false;
  end;

  rule "snoop response reaches host"
    swire[l].valid & !swire[l].after
  ==>
  begin
    assert snoop_open[l] "snoop response without a snoop";
    assert swire[l].need = 0 "snoop response overtook a write-back";

    -- Clear the directory unless a grant was made while the snoop was open.
    -- Such a grant counts as covered by the response only when its request
    -- reached the host before the snoop was sent and the response comes on
    -- another link than the grant, with no request of the line in between.
    if snoop_grant[l] = GNONE then
      dir[l] := INV;
    elsif snoop_grant[l] = GLINKED & last_rsp_valid[l] then
      if last_rsp_link[l] != swire[l].link then
        dir[l] := INV;
      end;
    end;
    snoop_open[l] := false;
    snoop_hold[l] := false;
    snoop_grant[l] := GNONE;
    for k: Link do
      if hq[k].valid & hq[k].arrived then
        if hq[k].line = l then
          hq[k].snooped := false;
        end;
      end;
    end;
    swire[l].valid := false;
    undefine swire[l].link;
    swire[l].after := false;
    swire[l].need := 0;
  end;
end;

-- ingress: response notices

ruleset k: Link do
  rule "core takes response notice"
    rspq_count[k] > 0
  ==>
  var s: Slot;
  begin
    s := rspq[k][0] % NSLOT;
    assert trk[k][s].valid & trk[k][s].left & !trk[k][s].done "notice for a slot not sent";
    trk[k][s].done := true;
    for i: Slot do
      if i + 1 < rspq_count[k] then
        rspq[k][i] := rspq[k][i + 1];
      end;
    end;
    rspq_count[k] := rspq_count[k] - 1;
    undefine rspq[k][rspq_count[k]];
    for i: SnoopIndex do
      if i < snpq_count[k] then
        if snpq[k][i].wait > 0 then
          snpq[k][i].wait := snpq[k][i].wait - 1;
        end;
      end;
    end;
  end;
end;

-- release in sequence order

ruleset k: Link do
  rule "release to agent"
      head[k] != tail[k] & trk[k][head[k] % NSLOT].done
    ==>
    var s: Slot; l: Line; sq: Seq;
    begin
      sq := head[k];
      s := sq % NSLOT;
      l := trk[k][s].line;
      assert olt_valid[l] & olt_link[l] = k & olt_seq[l] = sq "table entry lost";
      olt_valid[l] := false;
      undefine olt_link[l];
      undefine olt_seq[l];

      -- the agent sees the response
      switch trk[k][s].kind
      case RD:
        assert rdpend[l] & cache[l] = INV "read response not expected";
        rdpend[l] := false;
        prebar_rd[l] := false;
        cache[l] := trk[k][s].grant;
        cdata[l] := trk[k][s].data;
      case DL:
        assert rdpend[l] & cache[l] != MOD "ownership grant not expected";
        rdpend[l] := false;
        prebar_rd[l] := false;
        cache[l] := MOD;
        make_stale(l);
        cdata[l] := true;
      case WB:
        assert wbpend[l] "write-back completion not expected";
        wbpend[l] := false;
        prebar_wb[l] := false;
      end;
      outcount := outcount - 1;

      clear_tracker(k, s);
      head[k] := seq_inc(sq);

      -- parked snoops follow the response, and a release before the
      -- agent's answer ends the binding
      for c: Ctx do
        if ctx[c].state != CFREE then
          if ctx[c].bound & !ctx[c].released then
            if ctx[c].blink = k & ctx[c].bseq = sq then
              if ctx[c].state = CPARK then
                ctx[c].state := CAGENT;
                assert !agent_snoop[c] "snoop index in use";
                agent_snoop[c] := true;
              end;
              if KEEP_AFTER_ANSWER = 1 & ctx[c].state = CHELD then
                ctx[c].released := true;
                undefine ctx[c].bseq;
              elsif UNBIND_ON_RELEASE = 1 then
                ctx[c].bound := false;
                undefine ctx[c].blink;
                undefine ctx[c].bseq;
              end;
            end;
          end;
        end;
      end;
      renumber(k);
    end;
end;

-- snoop lookup

ruleset j: Link do
  ruleset c: Ctx do
    rule "snoop lookup"
      snpq_count[j] > 0 & ctx[c].state = CFREE
      & (RSP_COUNT_ORDER = 0 | snpq[j][0].wait = 0)
    ==>
    var l: Line; k: Link; s: Seq;
    begin
      l := snpq[j][0].line;
      for i: SnoopIndex do
        if i + 1 < snpq_count[j] then
          snpq[j][i] := snpq[j][i + 1];
        end;
      end;
      snpq_count[j] := snpq_count[j] - 1;
      undefine snpq[j][snpq_count[j]];

      ctx[c].line := l;
      ctx[c].origin := j;
      ctx[c].need := 0;
      ctx[c].state := CAGENT;
      if olt_valid[l] then
        k := olt_link[l];
        s := olt_seq[l];
        ctx[c].bound := true;
        ctx[c].blink := k;
        ctx[c].bseq := s;
        ctx[c].released := false;
        if PARK_ON_DONE = 1 & trk[k][s % NSLOT].done then
          ctx[c].state := CPARK;
        end;
      end;
      if ctx[c].state = CAGENT then
        assert !agent_snoop[c] "snoop index in use";
        agent_snoop[c] := true;
      end;
    end;
  end;
end;

-- agent answers snoops (a dirty line is written back first)

ruleset c: Ctx do
  rule "agent answers snoop"
    ctx[c].state = CAGENT & cache[ctx[c].line] != MOD
  ==>
  var l: Line;
  begin
    assert agent_snoop[c] "snoop response without a snoop";
    agent_snoop[c] := false;
    l := ctx[c].line;
    cache[l] := INV;
    undefine cdata[l];
    ctx[c].state := CHELD;
    ctx[c].need := wb_unseen[l];
  end;

  rule "snoop response leaves"
    ctx[c].state = CHELD & response_free(c)
  ==>
  var l: Line; k: Link;
  begin
    l := ctx[c].line;
    if ctx[c].bound then
      k := ctx[c].blink;
    else
      k := ctx[c].origin;
    end;
    assert !swire[l].valid "two snoop responses of one line";
    swire[l].valid := true;
    swire[l].link := k;
    swire[l].after := hq[k].valid & !hq[k].arrived;
    swire[l].need := ctx[c].need;
    clear_context(c);
  end;
end;

-- checks

invariant "never two owners"
  forall l: Line do
    host_owns[l] -> cache[l] = INV
  endforall;

invariant "directory covers the agent's copy"
  forall l: Line do
    (cache[l] = MOD -> dir[l] = MOD) & (cache[l] = SHR -> dir[l] != INV)
  endforall;

invariant "agent data is current"
  forall l: Line do
    cache[l] != INV -> cdata[l]
  endforall;

invariant "one outstanding request a line"
  forall l: Line do
    admitted_count(l) = (olt_valid[l] ? 1 : 0)
  endforall;

liveness "everything drains" quiet();

startstate
begin
  for l: Line do
    cache[l] := INV;
    undefine cdata[l];
    rdpend[l] := false;
    wbpend[l] := false;
    prebar_rd[l] := false;
    prebar_wb[l] := false;
    olt_valid[l] := false;
    undefine olt_link[l];
    undefine olt_seq[l];
    mem[l] := true;
    dir[l] := INV;
    host_owns[l] := false;
    snoop_open[l] := false;
    snoop_hold[l] := false;
    snoop_grant[l] := GNONE;
    last_rsp_valid[l] := false;
    undefine last_rsp_link[l];
    swire[l].valid := false;
    undefine swire[l].link;
    swire[l].after := false;
    swire[l].need := 0;
    wb_unseen[l] := 0;
  end;
  outcount := 0;
  barpend := false;
  pcount := 0;
  for i: PendIndex do
    undefine pend[i];
  end;
  for k: Link do
    for s: Slot do
      clear_tracker(k, s);
      undefine rspq[k][s];
    end;
    head[k] := 0;
    tail[k] := 0;
    hleft[k] := 0;
    rspq_count[k] := 0;
    for i: SnoopIndex do
      undefine snpq[k][i];
    end;
    snpq_count[k] := 0;
    clear_host_slot(k);
  end;
  for c: Ctx do
    clear_context(c);
    agent_snoop[c] := false;
  end;
end;
