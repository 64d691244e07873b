-- Quillota-PAU request pipeline C1 to C4

-- One "clock" rule is one core_clk cycle. Its parameters pick the release
-- of that edge, the tracker entry that an admission takes, and what a read
-- of the row written on the same edge returns (the reader's own line, or a
-- tag that matches nothing). Arrivals, response notices and context frees
-- are separate rules that fill the registers sampled at the next edge.
-- Lines 0, 1 and 2 fall into set 0 and line 3 into set 1, so that a third
-- line meets a full set. A snoop takes three cycles to its context (L0 reads
-- the table copy, L1 compares, L2 decides), and a request spends one cycle in
-- the rebind register R1 after C4. The switches are set as the design has
-- them, and each fault run in the Makefile flips one of them. PAIR_RESET lets
-- the reset of a link pair mark the request in C2 or C3, which is then
-- admitted as dropped, and REBIND_DROPPED at 1 lets such a request rebind
-- as the 1.2 sources do.

-- Tracker entries are a scalarset, since an admission may take any free one,
-- so that a run can keep one state of those that differ only in their naming.

const
  NSET : 2;
  NWAY : 2;
  NLINE : 4;
  NID : 3;
  NCTX : 1;

  C3_OCCUPIES        : 1;
  C3_COMPARE         : 1;
  C4_COMPARE         : 1;
  MASK_WRITTEN_WAY   : 1;
  SAME_CYCLE_RELEASE : 1;
  REBIND_AFTER_C4    : 1;
  PAIR_RESET         : 0;
  REBIND_DROPPED     : 0;

type
  Line : 0..NLINE-1;
  Tag  : 0..NLINE;
  SetIndex : 0..NSET-1;
  Way  : 0..NWAY-1;
  Id   : scalarset(NID);
  Ctx  : 0..NCTX-1;
  Watch : enum { NOWATCH, WATCHWAY };
  Where : enum { FREE, IN_C3, IN_C4, IN_R1, OUTSTANDING };

  Request : record
    where : Where;
    line  : Line;
    set   : SetIndex;
    way   : Way;
    done  : boolean;
    drop  : boolean;
  end;

  StageC1 : record
    valid : boolean;
    line  : Line;
  end;

  StageC2 : record
    valid : boolean;
    line  : Line;
    fresh : boolean;
    down  : boolean;
    watch : Watch;
    wway  : Way;
    rd    : array [Way] of Tag;
  end;

  StageC34 : record
    valid : boolean;
    id    : Id;
  end;

  SnoopRead : record
    valid : boolean;
    line  : Line;
  end;

  SnoopCompare : record
    valid : boolean;
    line  : Line;
    rd    : array [Way] of Tag;
  end;

  SnoopDecide : record
    valid : boolean;
    line  : Line;
    hit   : boolean;
    id    : Id;
  end;

  Context : record
    open   : boolean;
    line   : Line;
    bound  : boolean;
    id     : Id;
    parked : boolean;
  end;

var
  c1 : StageC1;
  c2 : StageC2;
  c3 : StageC34;
  c4 : StageC34;
  r1 : StageC34;
  req : array [Id] of Request;
  flop  : array [SetIndex] of array [Way] of boolean;
  table : array [SetIndex] of array [Way] of Tag;
  copy  : array [SetIndex] of array [Way] of Tag;
  owner : array [SetIndex] of array [Way] of Id;
  l0 : SnoopRead;
  l1 : SnoopCompare;
  l2 : SnoopDecide;
  ctx : array [Ctx] of Context;

function set_of(l: Line): SetIndex;
begin
  if l = NLINE - 1 then
    return 1;
  end;
  return 0;
end;

-- a read meets the row written on its edge only when C3 writes its set,
-- so the choice of read data is left out otherwise
function read_meets_write(valid: boolean; l: Line): boolean;
begin
  if !valid | !c3.valid then return false; end;
  return req[c3.id].set = set_of(l);
end;

function free_id_exists(): boolean;
begin
  for i: Id do
    if req[i].where = FREE then return true; end;
  end;
  return false;
end;

-- a way is free when its valid flop is clear and C3 does not hold it
function way_free(s: SetIndex; w: Way): boolean;
begin
  if flop[s][w] then return false; end;
  if C3_OCCUPIES = 1 & c3.valid then
    if req[c3.id].set = s & req[c3.id].way = w then return false; end;
  end;
  return true;
end;

-- the row that C4 wrote on the edge of this read gives no usable data
function masked(s: SetIndex; w: Way): boolean;
begin
  if MASK_WRITTEN_WAY = 1 & c4.valid then
    if req[c4.id].set = s & req[c4.id].way = w then return true; end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  if c1.valid | c2.valid | c3.valid | c4.valid | r1.valid
     | l0.valid | l1.valid | l2.valid then
    return false;
  end;
  for i: Id do
    if req[i].where != FREE then return false; end;
  end;
  for c: Ctx do
    if ctx[c].open then return false; end;
  end;
  return true;
end;

procedure clear_c2();
begin
  c2.valid := false;
  undefine c2.line;
  c2.fresh := false;
  c2.down := false;
  c2.watch := NOWATCH;
  undefine c2.wway;
  undefine c2.rd;
end;

procedure clear_context(c: Ctx);
begin
  ctx[c].open := false;
  undefine ctx[c].line;
  ctx[c].bound := false;
  undefine ctx[c].id;
  ctx[c].parked := false;
end;

procedure clear_l2();
begin
  l2.valid := false;
  undefine l2.line;
  l2.hit := false;
  undefine l2.id;
end;

-- environment

ruleset l: Line do
  rule "request arrives"
    !c1.valid
  ==>
  begin
    c1.valid := true;
    c1.line := l;
  end;

  rule "snoop arrives"
    !l0.valid & !l1.valid & !l2.valid & exists c: Ctx do !ctx[c].open endexists
  ==>
  begin
    l0.valid := true;
    l0.line := l;
  end;
end;

-- The pair's reset is not modelled beyond the mark it leaves, so every
-- other request and every context is taken to belong to other pairs.
rule "pair reset marks C2"
  PAIR_RESET = 1 & c2.valid & !c2.down
==>
begin
  c2.down := true;
end;

rule "pair reset marks C3"
  PAIR_RESET = 1 & c3.valid & !req[c3.id].drop
==>
begin
  req[c3.id].drop := true;
end;

ruleset i: Id do
  rule "response notice"
    req[i].where = OUTSTANDING & !req[i].done
  ==>
  begin
    req[i].done := true;
  end;
end;

ruleset c: Ctx do
  rule "snoop response leaves"
    ctx[c].open & !ctx[c].parked
  ==>
  begin
    clear_context(c);
  end;
end;

-- one core_clk cycle

ruleset request_read_hits: boolean; snoop_read_hits: boolean;
        releasing: boolean; release: Id; fresh: Id do
  rule "clock"
    (releasing -> (req[release].where = OUTSTANDING & req[release].done))
    & (!releasing -> release = fresh)
    & (req[fresh].where = FREE | !free_id_exists())
    & (request_read_hits -> read_meets_write(c1.valid, c1.line))
    & (snoop_read_hits -> read_meets_write(l0.valid, l0.line))
  ==>
  var
    s : SetIndex;
    admit : boolean;
    away : Way;
    aid : Id;
    found : boolean;
    hold_way : boolean;
    hway : Way;
    hit : boolean;
    hid : Id;
    ss : SetIndex;
    bind : boolean;
    park : boolean;
    newc : Ctx;
    next_rd : array [Way] of Tag;
    next_srd : array [Way] of Tag;
    written : boolean;
    wset : SetIndex;
    wway : Way;
    wline : Line;
    wid : Id;
    opened : array [Ctx] of boolean;
    rel_valid : boolean;
    rel_id : Id;
  begin
    rel_valid := releasing;
    if rel_valid then
      rel_id := release;
    end;

    -- decide C2
    admit := false;
    if c2.valid then
      s := set_of(c2.line);
      hold_way := false;
      if c2.fresh then
        for w: Way do
          if flop[s][w] & !masked(s, w) & c2.rd[w] = c2.line then
            hold_way := true;
            hway := w;
          end;
        end;
        if C3_COMPARE = 1 & c3.valid then
          if req[c3.id].line = c2.line then
            hold_way := true;
            hway := req[c3.id].way;
          end;
        end;
        if C4_COMPARE = 1 & c4.valid then
          if req[c4.id].line = c2.line then
            hold_way := true;
            hway := req[c4.id].way;
          end;
        end;
      else
        if c2.watch = WATCHWAY then
          if flop[s][c2.wway] then
            hold_way := true;
            hway := c2.wway;
          end;
        end;
      end;

      if !hold_way & free_id_exists() then
        found := false;
        for w: Way do
          if !found & way_free(s, w) then
            found := true;
            away := w;
          end;
        end;
        if found then
          admit := true;
          aid := fresh;
        end;
      end;
    end;

    -- compare the snoop in L1
    hit := false;
    if l1.valid then
      ss := set_of(l1.line);
      for w: Way do
        if flop[ss][w] & !masked(ss, w) & l1.rd[w] = l1.line then
          hit := true;
          hid := owner[ss][w];
        end;
      end;
      if C4_COMPARE = 1 & c4.valid then
        if req[c4.id].line = l1.line then
          hit := true;
          hid := c4.id;
        end;
      end;

      -- a release in this cycle makes the hit a miss in L2
      if SAME_CYCLE_RELEASE = 1 & hit & rel_valid then
        if rel_id = hid then
          hit := false;
        end;
      end;
    end;

    -- decide binding and parking in L2
    bind := false;
    park := false;
    if l2.valid then
      bind := l2.hit;
      if SAME_CYCLE_RELEASE = 1 & bind & rel_valid then
        if rel_id = l2.id then
          bind := false;
        end;
      end;
      if bind then
        park := req[l2.id].done;
      end;
    end;

    for c: Ctx do
      opened[c] := ctx[c].open;
    end;

    -- edge: release
    if rel_valid then
      assert req[rel_id].where = OUTSTANDING & req[rel_id].done "release of a request not done";
      flop[req[rel_id].set][req[rel_id].way] := false;

      -- a released row keeps an old tag, which is never compared while its
      -- flop is clear, so the model forgets it
      undefine table[req[rel_id].set][req[rel_id].way];
      undefine copy[req[rel_id].set][req[rel_id].way];
      undefine owner[req[rel_id].set][req[rel_id].way];
      for c: Ctx do
        if ctx[c].open & ctx[c].bound then
          if ctx[c].id = rel_id then
            ctx[c].bound := false;
            undefine ctx[c].id;
            ctx[c].parked := false;
          end;
        end;
      end;
      req[rel_id].where := FREE;
      undefine req[rel_id].line;
      undefine req[rel_id].set;
      undefine req[rel_id].way;
      req[rel_id].done := false;
      req[rel_id].drop := false;
    end;

    -- edge: C3 writes the table, its copy and the valid flop
    written := false;
    if c3.valid then
      written := true;
      wid := c3.id;
      wset := req[wid].set;
      wway := req[wid].way;
      wline := req[wid].line;
      assert !flop[wset][wway] "way taken twice";
      flop[wset][wway] := true;
      table[wset][wway] := wline;
      copy[wset][wway] := wline;
      owner[wset][wway] := wid;

      -- a dropped request takes its tracker slot already done
      req[wid].done := req[wid].drop;
    end;

    -- edge: R1 rebinds the contexts of its line
    if REBIND_AFTER_C4 = 1 & r1.valid then
      if REBIND_DROPPED = 1 | !req[r1.id].drop then
        for c: Ctx do
          if opened[c] then
            if ctx[c].line = req[r1.id].line then
              assert !ctx[c].parked "request admitted past a parked snoop";
              ctx[c].bound := true;
              ctx[c].id := r1.id;
            end;
          end;
        end;
      end;
    end;

    -- edge: R1 leaves, C4 and C3 move on
    if r1.valid then
      req[r1.id].where := OUTSTANDING;
    end;
    r1 := c4;
    if r1.valid then
      req[r1.id].where := IN_R1;
    end;
    c4 := c3;
    if c4.valid then
      req[c4.id].where := IN_C4;
    end;
    c3.valid := false;
    undefine c3.id;

    -- edge: C2 admits into C3
    if admit then
      req[aid].where := IN_C3;
      req[aid].line := c2.line;
      req[aid].set := set_of(c2.line);
      req[aid].way := away;
      req[aid].done := false;
      req[aid].drop := c2.down;
      c3.valid := true;
      c3.id := aid;
      if REBIND_AFTER_C4 = 0 then
        for c: Ctx do
          if opened[c] then
            if ctx[c].line = c2.line then
              ctx[c].bound := true;
              ctx[c].id := aid;
            end;
          end;
        end;
      end;
      clear_c2();
    elsif c2.valid then
      c2.fresh := false;
      if hold_way then
        c2.watch := WATCHWAY;
        c2.wway := hway;
      else
        c2.watch := NOWATCH;
        undefine c2.wway;
      end;
      undefine c2.rd;
    end;

    -- edge: C1 reads the table into C2
    if !c2.valid & c1.valid then
      for w: Way do
        if isundefined(table[set_of(c1.line)][w]) then
          next_rd[w] := NLINE;
        else
          next_rd[w] := table[set_of(c1.line)][w];
        end;
        if written then
          if wset = set_of(c1.line) & wway = w then
            if request_read_hits then
              next_rd[w] := c1.line;
            else
              next_rd[w] := NLINE;
            end;
          end;
        end;
      end;
      c2.valid := true;
      c2.line := c1.line;
      c2.fresh := true;
      c2.down := false;
      c2.watch := NOWATCH;
      c2.rd := next_rd;
      c1.valid := false;
      undefine c1.line;
    end;


    -- edge: L2 opens a context
    if l2.valid then
      found := false;
      for c: Ctx do
        if !found & !ctx[c].open then
          found := true;
          newc := c;
        end;
      end;
      assert found "no free snoop context";
      ctx[newc].open := true;
      ctx[newc].line := l2.line;
      if bind then
        ctx[newc].bound := true;
        ctx[newc].id := l2.id;
        ctx[newc].parked := park;
      end;
    end;

    -- edge: L1 moves to L2
    if l1.valid then
      l2.valid := true;
      l2.line := l1.line;
      l2.hit := hit;
      if hit then
        l2.id := hid;
      else
        undefine l2.id;
      end;
    else
      clear_l2();
    end;

    -- edge: L0 reads the copy into L1
    if l0.valid then
      for w: Way do
        if isundefined(copy[set_of(l0.line)][w]) then
          next_srd[w] := NLINE;
        else
          next_srd[w] := copy[set_of(l0.line)][w];
        end;
        if written then
          if wset = set_of(l0.line) & wway = w then
            if snoop_read_hits then
              next_srd[w] := l0.line;
            else
              next_srd[w] := NLINE;
            end;
          end;
        end;
      end;
      l1.valid := true;
      l1.line := l0.line;
      l1.rd := next_srd;
      l0.valid := false;
      undefine l0.line;
    else
      l1.valid := false;
      undefine l1.line;
      undefine l1.rd;
    end;
  end;
end;

-- checks

function admitted_count(l: Line): 0..NID;
var n: 0..NID;
begin
  n := 0;
  for i: Id do
    if req[i].where != FREE then
      if req[i].line = l then n := n + 1; end;
    end;
  end;
  return n;
end;

function way_holders(s: SetIndex; w: Way): 0..NID;
var n: 0..NID;
begin
  n := 0;
  for i: Id do
    if req[i].where != FREE then
      if req[i].set = s & req[i].way = w then n := n + 1; end;
    end;
  end;
  return n;
end;

function way_written(s: SetIndex; w: Way): boolean;
begin
  for i: Id do
    if req[i].where = IN_C4 | req[i].where = IN_R1 | req[i].where = OUTSTANDING then
      if req[i].set = s & req[i].way = w then return true; end;
    end;
  end;
  return false;
end;

invariant "no line admitted twice"
  forall l: Line do admitted_count(l) <= 1 endforall;

invariant "no way lost or shared"
  forall s: SetIndex do forall w: Way do
    way_holders(s, w) <= 1 & flop[s][w] = way_written(s, w)
  endforall endforall;

invariant "table rows match their requests"
  forall i: Id do
    (req[i].where = IN_C4 | req[i].where = IN_R1 | req[i].where = OUTSTANDING)
    -> (table[req[i].set][req[i].way] = req[i].line
        & copy[req[i].set][req[i].way] = req[i].line
        & owner[req[i].set][req[i].way] = i)
  endforall;

-- A request still in C4 or R1 is not checked, because the send stage holds
-- an unbound response while a request of its line is in those stages. A
-- lookup binds to a dropped request and parks, and its release unbinds.
invariant "snoop contexts bound to the newest request that was not dropped"
  forall c: Ctx do
    ctx[c].open ->
      ((ctx[c].bound -> (req[ctx[c].id].where != FREE & req[ctx[c].id].line = ctx[c].line))
       & ((ctx[c].bound & !ctx[c].parked) -> !req[ctx[c].id].drop)
       & (forall i: Id do
            (req[i].where = OUTSTANDING & req[i].line = ctx[c].line & !req[i].drop)
            -> (ctx[c].bound & ctx[c].id = i)
          endforall)
       & (ctx[c].parked -> (ctx[c].bound & req[ctx[c].id].done)))
  endforall;

liveness "pipeline drains" quiet();

startstate
begin
  c1.valid := false;
  undefine c1.line;
  clear_c2();
  c3.valid := false;
  undefine c3.id;
  c4.valid := false;
  undefine c4.id;
  r1.valid := false;
  undefine r1.id;
  for i: Id do
    req[i].where := FREE;
    undefine req[i].line;
    undefine req[i].set;
    undefine req[i].way;
    req[i].done := false;
    req[i].drop := false;
  end;
  for s: SetIndex do
    for w: Way do
      flop[s][w] := false;
      undefine table[s][w];
      undefine copy[s][w];
      undefine owner[s][w];
    end;
  end;
  l0.valid := false;
  undefine l0.line;
  l1.valid := false;
  undefine l1.line;
  undefine l1.rd;
  clear_l2();
  for c: Ctx do
    clear_context(c);
  end;
end;
