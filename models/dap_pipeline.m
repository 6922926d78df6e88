-- =====================================================================
-- dap_pipeline.m
-- Cycle model of the snoop-filter pipeline and R2/R3 match
-- =====================================================================

-- The Makefile rewrites the lines marked "config" for each run.
const
  LINES           : 2;
  SNOOP_LINE      : 0;
  WAYS            : 1;
  REQ_ENTRIES     : 2;
  GENERAL_ENTRIES : 1;
  BI_ENTRIES      : 1;
  WQ_DEPTH        : 2;
  ALLOC_DEPTH     : 1;
  RELEASE_DEPTH   : 1;
  COUNT_MAX       : 2;
  SHARERS_MAX     : 2;
  RING_DUE        : 4;
  RING_WAIT_BOUND : 7;
  BYPASS          : true;   -- config
  STICKY          : true;   -- config
  ONE_AHEAD       : true;   -- config
  EVC_ORDER       : true;   -- config
  KEEP_AHEAD      : true;   -- config
  CHECK_OVERLAP   : true;   -- config
  RING            : false;  -- config
  RING_HOLD       : true;   -- config
  RING_CONFLICT   : true;   -- config

type
  Line       : 0 .. LINES - 1;
  Way        : 0 .. WAYS - 1;
  ReqId      : 0 .. REQ_ENTRIES - 1;
  BiId       : 0 .. BI_ENTRIES - 1;
  Count      : 0 .. COUNT_MAX;
  Sharers    : 0 .. SHARERS_MAX;
  WqIndex    : 0 .. WQ_DEPTH - 1;
  WqCount    : 0 .. WQ_DEPTH;
  AllocIndex : 0 .. ALLOC_DEPTH - 1;
  AllocCount : 0 .. ALLOC_DEPTH;
  RelIndex   : 0 .. RELEASE_DEPTH - 1;
  RelCount   : 0 .. RELEASE_DEPTH;

  Opcode     : enum { RDS, RDO, EVC, WB };
  Request    : enum { NO_REQUEST, REQ_RDS, REQ_RDO, REQ_EVC, REQ_WB };
  OpKind     : enum { OP_NONE, OP_SNOOP, OP_ALLOC, OP_RELEASE, OP_RING };
  Queue      : enum { Q_NONE, Q_ALLOC, Q_RELEASE };

  Word : record
    valid     : boolean;
    line      : Line;
    exclusive : boolean;
    count     : Count;
  end;

  Ways : array [Way] of Word;

  WriteEntry : record
    words  : Ways;
    mask   : array [Way] of boolean;
    queue  : Queue;      -- update whose write this is
  end;

  Stage : record
    kind     : OpKind;
    data     : Ways;
    conflict : boolean;
  end;

  Update : record
    op     : Opcode;
    line   : Line;
    issued : boolean;
    applied: boolean;
  end;

  R : record
    valid      : boolean;
    op         : Opcode;
    line       : Line;
    match      : boolean;
    matchAlloc : boolean;
  end;

  Entry : record
    busy : boolean;
    op   : Opcode;
    line : Line;
    skip : boolean;
  end;

  Bi : record
    busy : boolean;
    line : Line;
  end;

var
  sram          : Ways;
  wq            : array [WqIndex] of WriteEntry;
  wqCount       : WqCount;
  s2            : Stage;
  s3            : Stage;
  snoopWaiting  : boolean;
  ringWaiting   : boolean;
  ringWaited    : 0 .. RING_WAIT_BOUND + 1;
  allocQueue    : array [AllocIndex] of Update;
  allocCount    : AllocCount;
  allocReserved : AllocCount;
  releaseQueue  : array [RelIndex] of Update;
  releaseCount  : RelCount;
  releaseReserved : RelCount;
  biReserved    : 0 .. BI_ENTRIES;
  bis           : array [BiId] of Bi;
  newBiValid    : array [BiId] of boolean;
  entries       : array [ReqId] of Entry;
  r2            : R;
  r3            : R;
  aheadValid    : boolean;
  aheadAlloc    : boolean;
  aheadLine     : Line;
  sharers       : array [Line] of Sharers;
  owner         : array [Line] of boolean;


-- =====================================================================
-- Helpers
-- =====================================================================

function held(l : Line) : boolean;
begin
  return sharers[l] > 0 | owner[l];
end;

-- Filter content as the next read would see it after every queued write
function effectiveHas(l : Line) : boolean;
var w : Ways;
begin
  w := sram;
  for i : WqIndex do
    if i < wqCount then
      for k : Way do
        if wq[i].mask[k] then w[k] := wq[i].words[k]; endif;
      endfor;
    endif;
  endfor;
  return exists k : Way do w[k].valid & w[k].line = l endexists;
end;

function hasLine(w : Ways; l : Line) : boolean;
begin
  return exists k : Way do w[k].valid & w[k].line = l endexists;
end;

function biHas(l : Line) : boolean;
begin
  return exists b : BiId do bis[b].busy & bis[b].line = l endexists;
end;

function allocPending(l : Line) : boolean;
begin
  return exists i : AllocIndex do i < allocCount & allocQueue[i].line = l endexists;
end;

function releasePending(l : Line) : boolean;
begin
  return exists i : RelIndex do i < releaseCount & releaseQueue[i].line = l endexists;
end;

function entryHas(l : Line; allocOnly : boolean) : boolean;
begin
  return exists e : ReqId do entries[e].busy & entries[e].line = l
    & (!allocOnly | entries[e].op = RDS | entries[e].op = RDO) endexists;
end;

-- An EVC or WB of the line sent and not yet completed
function giveUpInFlight(l : Line) : boolean;
begin
  return r2.valid & r2.line = l & (r2.op = EVC | r2.op = WB)
       | r3.valid & r3.line = l & (r3.op = EVC | r3.op = WB)
       | exists e : ReqId do entries[e].busy & entries[e].line = l
                             & (entries[e].op = EVC | entries[e].op = WB) endexists;
end;

function freeBiCount() : 0 .. BI_ENTRIES;
var n : 0 .. BI_ENTRIES;
begin
  n := 0;
  for b : BiId do
    if !bis[b].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function sameWord(a : Word; b : Word) : boolean;
begin
  return a.valid = b.valid
         & (!a.valid | a.line = b.line & a.exclusive = b.exclusive & a.count = b.count);
end;

procedure applyWrite(var w : Ways; x : WriteEntry);
begin
  for k : Way do
    if x.mask[k] then w[k] := x.words[k]; endif;
  endfor;
end;

procedure clearWord(var x : Word);
begin
  undefine x;
  x.valid := false;
end;


-- =====================================================================
-- One clock edge
-- =====================================================================

-- Inputs of the cycle: a request into R2, a completion, a BI completion,
-- a snoop into S0 and a ring access.  Everything else follows the stated
-- priorities.
-- An RDO or a BI invalidates the other holders, who answer only after
-- their own EVC or WB of the line has completed.
ruleset req : Request; rl : Line; cpl : 0 .. REQ_ENTRIES; bicpl : 0 .. BI_ENTRIES;
        snoop : boolean; ring : boolean do
rule "clock edge"
  -- legal stimulus only
  (req != REQ_RDS | !owner[rl] & sharers[rl] < SHARERS_MAX)
  & (req != REQ_RDO | !held(rl))
  & (req != REQ_EVC | sharers[rl] > 0)
  & (req != REQ_WB | owner[rl])
  & (req != NO_REQUEST | rl = 0)
  & (cpl = REQ_ENTRIES | entries[cpl].busy
     & !(EVC_ORDER & entries[cpl].op = RDO & giveUpInFlight(entries[cpl].line)))
  & (bicpl = BI_ENTRIES | bis[bicpl].busy & !newBiValid[bicpl]
     & !(EVC_ORDER & giveUpInFlight(bis[bicpl].line)))
  & (!snoop | !snoopWaiting)
  & (!ring | RING & !ringWaiting & s2.kind != OP_RING & s3.kind != OP_RING)
==>
var
  data       : Ways;
  next2      : Stage;
  newWrite   : WriteEntry;
  hasWrite   : boolean;
  newBis     : array [Way] of boolean;
  newBiLine  : array [Way] of Line;
  hit        : boolean;
  hw         : Way;
  fw         : Way;
  free       : boolean;
  u          : Update;
  conflict   : boolean;
  retry      : boolean;
  stall      : boolean;
  skip       : boolean;
  done       : boolean;
  slot       : OpKind;
  doWrite    : boolean;
  nextAhead  : boolean;
  nextAlloc  : boolean;
  nextLine   : Line;
  r2match    : boolean;
  r2alloc    : boolean;
  newBiHit   : boolean;
  generals   : 0 .. REQ_ENTRIES;
  ringDue    : boolean;
  ringConflict : boolean;
  view       : Ways;
begin
  -- R2 match, combinational in this cycle
  if r2.valid then
    r2match := entryHas(r2.line, false) | biHas(r2.line)
               | allocPending(r2.line) | releasePending(r2.line);
    r2alloc := entryHas(r2.line, true) | biHas(r2.line) | allocPending(r2.line);
  endif;

  -- R3 compares with the edge before, and its resource checks
  if r3.valid then
    newBiHit := exists b : BiId do newBiValid[b] & bis[b].line = r3.line endexists;
    generals := 0;
    for e : ReqId do
      if entries[e].busy & (entries[e].op = RDS | entries[e].op = RDO) then
        generals := generals + 1;
      endif;
    endfor;
  endif;

  -- S2 snoop match, combinational in this cycle
  if s2.kind = OP_SNOOP then
    s2.conflict := entryHas(SNOOP_LINE, false) | biHas(SNOOP_LINE)
                   | allocPending(SNOOP_LINE) | releasePending(SNOOP_LINE);
  endif;

  -- S3 decision
  hasWrite := false;
  undefine newWrite;
  for k : Way do
    newBis[k] := false;
    newWrite.mask[k] := false;
  endfor;
  data := s3.data;
  if BYPASS then
    for i : WqIndex do
      if i < wqCount then applyWrite(data, wq[i]); endif;
    endfor;
  endif;

  if s3.kind = OP_SNOOP then
    hit := hasLine(data, SNOOP_LINE);
    conflict := s3.conflict
                | exists b : BiId do newBiValid[b] & bis[b].line = SNOOP_LINE endexists;
    assert hit | conflict | !held(SNOOP_LINE)
      "snoop answers MISS without conflict while a device holds the line";

  elsif s3.kind = OP_RING then
    view := sram;
    for i : WqIndex do
      if i < wqCount then applyWrite(view, wq[i]); endif;
    endfor;
    assert forall k : Way do sameWord(view[k], s3.data[k]) endforall
      "ring read in slot order";

  elsif s3.kind = OP_ALLOC | s3.kind = OP_RELEASE then
    if s3.kind = OP_ALLOC then
      done := false;
      for i : AllocIndex do
        if !done & i < allocCount & allocQueue[i].issued & !allocQueue[i].applied then
          u := allocQueue[i];
          allocQueue[i].applied := true;
          done := true;
        endif;
      endfor;
    else
      done := false;
      for i : RelIndex do
        if !done & i < releaseCount & releaseQueue[i].issued & !releaseQueue[i].applied then
          u := releaseQueue[i];
          releaseQueue[i].applied := true;
          done := true;
        endif;
      endfor;
    endif;
    assert done "update in S3 has no queue entry";

    hit := false;
    free := false;
    for k : Way do
      if data[k].valid & data[k].line = u.line then
        hit := true;
        hw := k;
      elsif !data[k].valid & !free then
        free := true;
        fw := k;
      endif;
    endfor;
    newWrite.words := data;
    if s3.kind = OP_ALLOC then
      newWrite.queue := Q_ALLOC;
    else
      newWrite.queue := Q_RELEASE;
    endif;

    if u.op = RDS | u.op = RDO then
      if hit then
        if u.op = RDO then
          newWrite.words[hw].exclusive := true;
          newWrite.words[hw].count := 1;
        else
          newWrite.words[hw].exclusive := false;
          if data[hw].count < COUNT_MAX then
            newWrite.words[hw].count := data[hw].count + 1;
          endif;
        endif;
        newWrite.mask[hw] := true;
      else
        if !free then
          fw := 0;
          newBis[0] := true;
          newBiLine[0] := data[0].line;
        endif;
        newWrite.words[fw].valid := true;
        newWrite.words[fw].line := u.line;
        newWrite.words[fw].exclusive := u.op = RDO;
        newWrite.words[fw].count := 1;
        newWrite.mask[fw] := true;
      endif;
      hasWrite := true;
    elsif hit then
      if u.op = WB | data[hw].exclusive | data[hw].count <= 1 then
        clearWord(newWrite.words[hw]);
        newWrite.mask[hw] := true;
        hasWrite := true;
      elsif !(STICKY & data[hw].count = COUNT_MAX) then
        newWrite.words[hw].count := data[hw].count - 1;
        newWrite.mask[hw] := true;
        hasWrite := true;
      endif;
    endif;
  endif;

  -- Slot choice.  Snoops go first and arrive in any cycle, so the earned
  -- slot adds no order of snoop and update reads that is not reached.
  -- Every operation of the model is on its one set, which is also the set
  -- of the ring access, so a due ring access holds them all.
  ringConflict := RING_CONFLICT
                  & (s2.kind != OP_NONE | s3.kind != OP_NONE | wqCount > 0);
  ringDue := RING_HOLD & ringWaiting & ringWaited >= RING_DUE;
  if wqCount = WQ_DEPTH then
    slot := OP_NONE;
    doWrite := true;
  elsif ringDue then
    doWrite := wqCount > 0;
    slot := OP_NONE;
    if !doWrite & !ringConflict then
      slot := OP_RING;
    endif;
  elsif snoopWaiting then
    doWrite := false;
    slot := OP_SNOOP;
  elsif wqCount > 0 then
    doWrite := true;
    slot := OP_NONE;
  elsif ringWaiting & !ringConflict then
    doWrite := false;
    slot := OP_RING;
  else
    doWrite := false;
    slot := OP_NONE;
  endif;
  if !doWrite & slot = OP_NONE & !ringDue then
    if exists i : RelIndex do i < releaseCount & !releaseQueue[i].issued endexists then
      slot := OP_RELEASE;
    elsif (exists i : AllocIndex do i < allocCount & !allocQueue[i].issued endexists)
          & freeBiCount() > biReserved then
      slot := OP_ALLOC;
    endif;
  endif;

  -- the edge: read of the new slot
  undefine next2;
  next2.kind := slot;
  if slot != OP_NONE then
    next2.data := sram;
    next2.conflict := false;
  endif;
  if ringWaiting & slot != OP_RING & ringWaited <= RING_WAIT_BOUND then
    ringWaited := ringWaited + 1;
  endif;
  if slot = OP_SNOOP then
    snoopWaiting := false;
  elsif slot = OP_RING then
    ringWaiting := false;
    ringWaited := 0;
  elsif slot = OP_RELEASE then
    done := false;
    for i : RelIndex do
      if !done & i < releaseCount & !releaseQueue[i].issued then
        releaseQueue[i].issued := true;
        done := true;
      endif;
    endfor;
  elsif slot = OP_ALLOC then
    done := false;
    for i : AllocIndex do
      if !done & i < allocCount & !allocQueue[i].issued then
        allocQueue[i].issued := true;
        done := true;
      endif;
    endfor;
    biReserved := biReserved + 1;
  endif;

  -- the edge: write performed, its update retires
  if doWrite then
    applyWrite(sram, wq[0]);
    -- a ring read is raw and takes no bypass
    if BYPASS then
      if s2.kind != OP_NONE & s2.kind != OP_RING then applyWrite(s2.data, wq[0]); endif;
      if s3.kind != OP_NONE & s3.kind != OP_RING then applyWrite(s3.data, wq[0]); endif;
    endif;
    if wq[0].queue = Q_ALLOC then
      assert allocQueue[0].applied "allocation written before it was decided";
      for i : AllocIndex do
        if i + 1 < allocCount then allocQueue[i] := allocQueue[i + 1]; endif;
      endfor;
      allocCount := allocCount - 1;
      undefine allocQueue[allocCount];
    elsif wq[0].queue = Q_RELEASE then
      assert releaseQueue[0].applied "release written before it was decided";
      for i : RelIndex do
        if i + 1 < releaseCount then releaseQueue[i] := releaseQueue[i + 1]; endif;
      endfor;
      releaseCount := releaseCount - 1;
      undefine releaseQueue[releaseCount];
    endif;
    for i : WqIndex do
      if i + 1 < wqCount then wq[i] := wq[i + 1]; endif;
    endfor;
    wqCount := wqCount - 1;
    undefine wq[wqCount];
  endif;

  -- the edge: S3 results, the write queued together with its BIs
  for b : BiId do newBiValid[b] := false; endfor;
  if s3.kind = OP_ALLOC then
    biReserved := biReserved - 1;
  endif;
  if hasWrite then
    assert wqCount < WQ_DEPTH "write queue overflow";
    wq[wqCount] := newWrite;
    wqCount := wqCount + 1;
  elsif s3.kind = OP_RELEASE then
    -- nothing to write, the update retires now
    assert releaseQueue[0].applied "release retired out of order";
    for i : RelIndex do
      if i + 1 < releaseCount then releaseQueue[i] := releaseQueue[i + 1]; endif;
    endfor;
    releaseCount := releaseCount - 1;
    undefine releaseQueue[releaseCount];
  endif;
  for k : Way do
    if newBis[k] then
      done := false;
      for b : BiId do
        if !done & !bis[b].busy then
          bis[b].busy := true;
          bis[b].line := newBiLine[k];
          newBiValid[b] := true;
          done := true;
        endif;
      endfor;
      assert done "no BI entry although one was reserved";
    endif;
  endfor;

  s3 := s2;
  s2 := next2;
  if s2.kind = OP_NONE then undefine s2; s2.kind := OP_NONE; endif;

  -- BI completion: the fabric invalidated every holder
  if bicpl != BI_ENTRIES then
    sharers[bis[bicpl].line] := 0;
    owner[bis[bicpl].line] := false;
    undefine bis[bicpl];
    bis[bicpl].busy := false;
  endif;

  -- R3 decision.  WB and EVC stall rather than retry, and the compare with
  -- the edge before sees only what was forwarded or allocated at that edge.
  nextAhead := false;
  stall := false;
  if r3.valid then
    if r3.op = RDS | r3.op = RDO then
      retry := r3.match | newBiHit
               | ONE_AHEAD & aheadValid & aheadLine = r3.line
               | allocCount + allocReserved >= ALLOC_DEPTH
               | generals >= GENERAL_ENTRIES
               | !(exists e : ReqId do !entries[e].busy & e != cpl endexists);
    else
      retry := false;
      stall := releaseCount + releaseReserved >= RELEASE_DEPTH
               | !(exists e : ReqId do !entries[e].busy & e != cpl endexists);
    endif;
    if !retry & !stall then
      skip := (r3.op = EVC | r3.op = WB)
              & (r3.matchAlloc | newBiHit
                 | ONE_AHEAD & aheadValid & aheadAlloc & aheadLine = r3.line);
      done := false;
      for e : ReqId do
        if !done & !entries[e].busy & e != cpl then
          done := true;
          entries[e].busy := true;
          entries[e].op := r3.op;
          entries[e].line := r3.line;
          entries[e].skip := skip;
        endif;
      endfor;
      if r3.op = RDS | r3.op = RDO then
        allocReserved := allocReserved + 1;
      else
        releaseReserved := releaseReserved + 1;
      endif;
      nextAhead := true;
      nextAlloc := r3.op = RDS | r3.op = RDO;
      nextLine := r3.line;
    elsif stall & KEEP_AHEAD then
      -- The stalled request keeps what the compares with the edge before
      -- found, because the ahead register moves on at the stalled edge.
      r3.matchAlloc := r3.matchAlloc | newBiHit
                       | ONE_AHEAD & aheadValid & aheadAlloc & aheadLine = r3.line;
    endif;
  endif;

  -- completion at the C1 edge: busy clears, update queued
  if cpl != REQ_ENTRIES then
    if entries[cpl].op = RDS then
      if owner[entries[cpl].line] then
        owner[entries[cpl].line] := false;
        sharers[entries[cpl].line] := 2;
      elsif sharers[entries[cpl].line] < SHARERS_MAX then
        sharers[entries[cpl].line] := sharers[entries[cpl].line] + 1;
      endif;
    elsif entries[cpl].op = RDO then
      sharers[entries[cpl].line] := 0;
      owner[entries[cpl].line] := true;
    endif;
    if entries[cpl].op = RDS | entries[cpl].op = RDO then
      allocReserved := allocReserved - 1;
      if !entries[cpl].skip then
        allocQueue[allocCount].op := entries[cpl].op;
        allocQueue[allocCount].line := entries[cpl].line;
        allocQueue[allocCount].issued := false;
        allocQueue[allocCount].applied := false;
        allocCount := allocCount + 1;
      endif;
    else
      releaseReserved := releaseReserved - 1;
      if !entries[cpl].skip then
        releaseQueue[releaseCount].op := entries[cpl].op;
        releaseQueue[releaseCount].line := entries[cpl].line;
        releaseQueue[releaseCount].issued := false;
        releaseQueue[releaseCount].applied := false;
        releaseCount := releaseCount + 1;
      endif;
    endif;
    undefine entries[cpl];
    entries[cpl].busy := false;
  endif;

  aheadValid := nextAhead;
  if nextAhead then
    aheadAlloc := nextAlloc;
    aheadLine := nextLine;
  else
    undefine aheadAlloc;
    undefine aheadLine;
  endif;

  -- A stall holds R3 and R2, and no request enters
  if !stall then
    if r2.valid then
      r3 := r2;
      r3.match := r2match;
      r3.matchAlloc := r2alloc;
    else
      undefine r3;
      r3.valid := false;
    endif;

    undefine r2;
    r2.valid := req != NO_REQUEST;
    if req = REQ_RDS then
      r2.op := RDS;
    elsif req = REQ_RDO then
      r2.op := RDO;
    elsif req = REQ_EVC then
      r2.op := EVC;
      -- a BI or an RDO completing at this edge may have taken the line
      if sharers[rl] > 0 then
        sharers[rl] := sharers[rl] - 1;
      else
        r2.valid := false;
      endif;
    elsif req = REQ_WB then
      r2.op := WB;
      if owner[rl] then
        owner[rl] := false;
      else
        r2.valid := false;
      endif;
    endif;
    if r2.valid then r2.line := rl; else undefine r2; r2.valid := false; endif;
  endif;

  -- snoop into S0
  if snoop then
    snoopWaiting := true;
  endif;

  -- ring access from the ring node
  if ring then
    ringWaiting := true;
    ringWaited := 0;
  endif;
end;
endruleset;


-- =====================================================================
-- Start state, after the initialization walk
-- =====================================================================

startstate "initialized"
begin
  for k : Way do clearWord(sram[k]); endfor;
  undefine wq;
  wqCount := 0;
  undefine s2;
  s2.kind := OP_NONE;
  undefine s3;
  s3.kind := OP_NONE;
  snoopWaiting := false;
  ringWaiting := false;
  ringWaited := 0;
  undefine allocQueue;
  allocCount := 0;
  allocReserved := 0;
  undefine releaseQueue;
  releaseCount := 0;
  releaseReserved := 0;
  biReserved := 0;
  for b : BiId do
    undefine bis[b];
    bis[b].busy := false;
    newBiValid[b] := false;
  endfor;
  for e : ReqId do
    undefine entries[e];
    entries[e].busy := false;
  endfor;
  undefine r2;
  r2.valid := false;
  undefine r3;
  r3.valid := false;
  aheadValid := false;
  undefine aheadAlloc;
  undefine aheadLine;
  for l : Line do
    sharers[l] := 0;
    owner[l] := false;
  endfor;
end;


-- =====================================================================
-- Properties
-- =====================================================================

-- A removed line is in the filter, the write queue or a BI entry, or
-- its update is still pending.
invariant "every held line is covered"
  forall l : Line do
    held(l) -> effectiveHas(l) | biHas(l) | allocPending(l)
               | entryHas(l, true)
  endforall;

invariant "at most one allocating request a line"
  forall e : ReqId do forall f : ReqId do
    e != f & entries[e].busy & entries[f].busy & entries[e].line = entries[f].line
    -> !(entries[e].op = RDS | entries[e].op = RDO)
       | !(entries[f].op = RDS | entries[f].op = RDO)
  endforall endforall;

invariant "places balance"
  allocCount + allocReserved <= ALLOC_DEPTH
  & releaseCount + releaseReserved <= RELEASE_DEPTH;

invariant "no allocation and release of one line pending together"
  !CHECK_OVERLAP
  | forall l : Line do !(allocPending(l) & releasePending(l)) endforall;

-- The count saturates one above the bound, so a starved ring access
-- fails here rather than running on.
invariant "ring access granted within its bound"
  ringWaited <= RING_WAIT_BOUND;

liveness "pipeline drains"
  wqCount = 0 & allocCount = 0 & releaseCount = 0 & !ringWaiting
  & forall e : ReqId do !entries[e].busy endforall
  & forall b : BiId do !bis[b].busy endforall;
