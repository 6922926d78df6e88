-- =====================================================================
-- dap_message.m
-- Message model of the dap coherence protocol
-- =====================================================================

-- The Makefile rewrites the lines marked "config" for each run.
const
  DEVICES         : 2;
  LINES           : 2;
  WAYS            : 1;
  DOMAINS         : 3;
  REQ_ENTRIES     : 2;
  GENERAL_ENTRIES : 1;
  BI_ENTRIES      : 2;
  ALLOC_DEPTH     : 1;
  RELEASE_DEPTH   : 1;
  PIPE_DEPTH      : 2;
  HOLD_DEPTH      : 1;
  COUNT_MAX       : 2;
  READ_ONLY       : 2;
  MOVE_DEVICE     : 0;
  MOVE_TARGET     : 2;
  DEVICE1_DOMAIN  : 1;     -- config
  MOVE_ENABLED    : true;  -- config
  EXTERNAL        : true;  -- config
  STICKY          : true;  -- config
  FIX_WB_STALL    : true;  -- config
  FIX_BI_ANSWER   : true;  -- config
  FIX_OLD_DOMAIN  : true;  -- config
  FIX_EVC_ORDER   : true;  -- config

type
  Device      : 0 .. DEVICES - 1;
  Line        : 0 .. LINES - 1;
  Way         : 0 .. WAYS - 1;
  Domain      : 0 .. DOMAINS - 1;
  ReqId       : 0 .. REQ_ENTRIES - 1;
  BiId        : 0 .. BI_ENTRIES - 1;
  Count       : 0 .. COUNT_MAX;
  PipeIndex   : 0 .. PIPE_DEPTH - 1;
  PipeCount   : 0 .. PIPE_DEPTH;
  HoldIndex   : 0 .. HOLD_DEPTH - 1;
  HoldCount   : 0 .. HOLD_DEPTH;
  AllocIndex  : 0 .. ALLOC_DEPTH - 1;
  AllocCount  : 0 .. ALLOC_DEPTH;
  ReleaseIndex: 0 .. RELEASE_DEPTH - 1;
  ReleaseCount: 0 .. RELEASE_DEPTH;

  Opcode      : enum { RDS, RDO, EVC, WB };
  CacheState  : enum { CACHE_I, CACHE_S, CACHE_E };
  EntryStage  : enum { TO_HOME, AT_HOME, TO_BLOCK };
  BiStage     : enum { BI_UNSENT, BI_TO_HOME, BI_INVALIDATING, BI_TO_BLOCK };
  SnoopType   : enum { SHARE, INVALIDATE };
  Result      : enum { MISS, HIT_S, HIT_E };
  HomePhase   : enum { HOME_IDLE, HOME_SNOOP, HOME_RESPONSE, HOME_WAIT };
  HomeKind    : enum { HUB, EXT_RDS, EXT_RDO };
  MovePhase   : enum { MOVE_IDLE, MOVE_DRAIN_PIPE, MOVE_DRAIN_TRACKER,
                       MOVE_WAIT_ALLOC, MOVE_WALK, MOVE_WAIT_BI,
                       MOVE_WAIT_PIPE, MOVE_DONE };

  DeviceLine : record
    state      : CacheState;
    dirty      : boolean;
    domain     : Domain;
    busy       : boolean;
    op         : Opcode;
    sent       : boolean;
    invalidate : boolean;
    downgrade  : boolean;
  end;

  PipeSlot : record
    device : Device;
    line   : Line;
    op     : Opcode;
    retry  : boolean;
  end;

  RequestEntry : record
    busy   : boolean;
    op     : Opcode;
    line   : Line;
    domain : Domain;
    device : Device;
    skip   : boolean;
    stage  : EntryStage;
  end;

  BiEntry : record
    busy   : boolean;
    line   : Line;
    domain : Domain;
    walk   : boolean;
    wait   : boolean;
    stage  : BiStage;
  end;

  Update : record
    op     : Opcode;
    line   : Line;
    domain : Domain;
  end;

  FilterWay : record
    valid     : boolean;
    line      : Line;
    domain    : Domain;
    exclusive : boolean;
    count     : Count;
  end;

  Home : record
    phase    : HomePhase;
    kind     : HomeKind;
    entry    : ReqId;
    snoop    : SnoopType;
    result   : Result;
    domain   : Domain;
    conflict : boolean;
  end;

var
  cache          : array [Device] of array [Line] of DeviceLine;
  devtab         : array [Device] of Domain;
  pipe           : array [PipeIndex] of PipeSlot;
  pipeCount      : PipeCount;
  hold           : array [HoldIndex] of PipeSlot;
  holdCount      : HoldCount;
  entries        : array [ReqId] of RequestEntry;
  bis            : array [BiId] of BiEntry;
  allocQueue     : array [AllocIndex] of Update;
  allocCount     : AllocCount;
  allocReserved  : AllocCount;
  releaseQueue   : array [ReleaseIndex] of Update;
  releaseCount   : ReleaseCount;
  releaseReserved: ReleaseCount;
  filter         : array [Way] of FilterWay;
  victim         : Way;
  home           : array [Line] of Home;
  external       : array [Line] of CacheState;
  memoryFresh    : array [Line] of boolean;
  movePhase      : MovePhase;
  moveHold       : boolean;
  moveOld        : Domain;
  allocWait      : AllocCount;


-- =====================================================================
-- Helpers
-- =====================================================================

function mayWrite(d : Domain) : boolean;
begin
  return d != READ_ONLY;
end;

function coherentMatch(l : Line) : boolean;
begin
  return (exists e : ReqId do entries[e].busy & entries[e].line = l endexists)
       | (exists b : BiId do bis[b].busy & bis[b].line = l endexists)
       | (exists i : AllocIndex do i < allocCount & allocQueue[i].line = l endexists)
       | (exists i : ReleaseIndex do i < releaseCount & releaseQueue[i].line = l endexists);
end;

-- EVC and WB skip their update when they meet an allocation in flight
function skipMatch(l : Line) : boolean;
begin
  return (exists e : ReqId do entries[e].busy & entries[e].line = l
                              & (entries[e].op = RDS | entries[e].op = RDO) endexists)
       | (exists b : BiId do bis[b].busy & bis[b].line = l endexists)
       | (exists i : AllocIndex do i < allocCount & allocQueue[i].line = l endexists);
end;

function filterHas(l : Line; d : Domain) : boolean;
begin
  return exists w : Way do filter[w].valid & filter[w].line = l & filter[w].domain = d endexists;
end;

function biCovers(l : Line; d : Domain) : boolean;
begin
  return exists b : BiId do bis[b].busy & bis[b].line = l & bis[b].domain = d endexists;
end;

function freeBi() : boolean;
begin
  return exists b : BiId do !bis[b].busy endexists;
end;

function biCount() : 0 .. BI_ENTRIES;
var n : 0 .. BI_ENTRIES;
begin
  n := 0;
  for b : BiId do
    if bis[b].busy then n := n + 1; endif;
  endfor;
  return n;
end;

function generalCount() : 0 .. REQ_ENTRIES;
var n : 0 .. REQ_ENTRIES;
begin
  n := 0;
  for e : ReqId do
    if entries[e].busy & (entries[e].op = RDS | entries[e].op = RDO) then n := n + 1; endif;
  endfor;
  return n;
end;

function wbOutstanding(l : Line) : boolean;
begin
  return exists d : Device do cache[d][l].busy & cache[d][l].op = WB endexists;
end;

function invalidatePending(l : Line) : boolean;
begin
  return exists d : Device do cache[d][l].invalidate | cache[d][l].downgrade endexists;
end;

procedure clearSlot(var s : PipeSlot);
begin
  undefine s;
end;

procedure popPipe();
begin
  for i : PipeIndex do
    if i + 1 < pipeCount then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  pipeCount := pipeCount - 1;
  undefine pipe[pipeCount];
end;

procedure pushPipe(d : Device; l : Line; o : Opcode; r : boolean);
begin
  pipe[pipeCount].device := d;
  pipe[pipeCount].line := l;
  pipe[pipeCount].op := o;
  pipe[pipeCount].retry := r;
  pipeCount := pipeCount + 1;
end;

procedure allocateBi(l : Line; d : Domain; w : boolean);
var done : boolean;
begin
  done := false;
  for b : BiId do
    if !done & !bis[b].busy then
      bis[b].busy := true;
      bis[b].line := l;
      bis[b].domain := d;
      bis[b].walk := w;
      bis[b].wait := false;
      bis[b].stage := BI_UNSENT;
      done := true;
    endif;
  endfor;
  assert done "BI entry reserved but none free";
end;

procedure freeWay(w : Way);
begin
  undefine filter[w];
  filter[w].valid := false;
end;

procedure setWay(w : Way; l : Line; d : Domain; x : boolean; n : Count);
begin
  filter[w].valid := true;
  filter[w].line := l;
  filter[w].domain := d;
  filter[w].exclusive := x;
  filter[w].count := n;
end;

procedure retire(var c : DeviceLine);
begin
  c.busy := false;
  undefine c.op;
  undefine c.sent;
end;

procedure markHolders(l : Line; d : Domain; skipDevice : boolean; requester : Device; share : boolean);
begin
  for x : Device do
    if FIX_EVC_ORDER & !share & cache[x][l].state = CACHE_I & cache[x][l].busy
       & (cache[x][l].op = EVC | cache[x][l].op = WB) & devtab[x] = d then
      -- a give-up still in the link answers once it has completed
      cache[x][l].invalidate := true;
    elsif cache[x][l].state != CACHE_I & cache[x][l].domain = d
       & !(skipDevice & x = requester) then
      if share then
        if cache[x][l].state = CACHE_E then
          cache[x][l].downgrade := true;
        endif;
      else
        cache[x][l].invalidate := true;
      endif;
    endif;
  endfor;
end;


-- =====================================================================
-- Devices
-- =====================================================================

ruleset d : Device; l : Line do

  rule "device RDS"
    cache[d][l].state = CACHE_I & !cache[d][l].busy & !cache[d][l].invalidate
  ==>
  begin
    cache[d][l].busy := true;
    cache[d][l].op := RDS;
    cache[d][l].sent := false;
  end;

  rule "device RDO"
    cache[d][l].state != CACHE_E & !cache[d][l].busy
    & !cache[d][l].invalidate & !cache[d][l].downgrade
  ==>
  begin
    cache[d][l].busy := true;
    cache[d][l].op := RDO;
    cache[d][l].sent := false;
  end;

  rule "device EVC"
    cache[d][l].state != CACHE_I & !cache[d][l].dirty & !cache[d][l].busy
    & !cache[d][l].invalidate & !cache[d][l].downgrade
  ==>
  begin
    cache[d][l].state := CACHE_I;
    undefine cache[d][l].domain;
    cache[d][l].busy := true;
    cache[d][l].op := EVC;
    cache[d][l].sent := false;
  end;

  rule "device WB"
    cache[d][l].state = CACHE_E & cache[d][l].dirty & !cache[d][l].busy
    & !cache[d][l].invalidate & !cache[d][l].downgrade
  ==>
  begin
    cache[d][l].state := CACHE_I;
    cache[d][l].dirty := false;
    undefine cache[d][l].domain;
    cache[d][l].busy := true;
    cache[d][l].op := WB;
    cache[d][l].sent := false;
  end;

  rule "device write"
    cache[d][l].state = CACHE_E & !cache[d][l].dirty
  ==>
  begin
    assert forall x : Device do x = d | cache[x][l].state = CACHE_I endforall
      "write while another device holds the line";
    assert external[l] = CACHE_I "write while the external agent holds the line";
    assert !wbOutstanding(l) "write overtakes a write-back";
    cache[d][l].dirty := true;
    memoryFresh[l] := false;
  end;

  -- Give up the line, writing back first.  The acknowledge waits until
  -- the write-back is accepted at the root port (rule F3).
  rule "device invalidate"
    cache[d][l].invalidate & cache[d][l].state != CACHE_I
  ==>
  begin
    if cache[d][l].dirty then
      assert !cache[d][l].busy "dirty line with a request outstanding";
      cache[d][l].busy := true;
      cache[d][l].op := WB;
      cache[d][l].sent := false;
    endif;
    cache[d][l].state := CACHE_I;
    cache[d][l].dirty := false;
    undefine cache[d][l].domain;
  end;

  rule "device downgrade"
    cache[d][l].downgrade & cache[d][l].state = CACHE_E
  ==>
  begin
    if cache[d][l].dirty then
      cache[d][l].busy := true;
      cache[d][l].op := WB;
      cache[d][l].sent := false;
      cache[d][l].state := CACHE_I;
      cache[d][l].dirty := false;
      undefine cache[d][l].domain;
    else
      cache[d][l].state := CACHE_S;
    endif;
  end;

  rule "device acknowledges invalidate"
    cache[d][l].invalidate & cache[d][l].state = CACHE_I
    & !(cache[d][l].busy & cache[d][l].op = WB & !cache[d][l].sent)
    & !(FIX_EVC_ORDER & cache[d][l].busy & (cache[d][l].op = WB | cache[d][l].op = EVC))
  ==>
  begin
    cache[d][l].invalidate := false;
    cache[d][l].downgrade := false;
  end;

  rule "device acknowledges downgrade"
    cache[d][l].downgrade & !cache[d][l].invalidate & cache[d][l].state != CACHE_E
    & !(cache[d][l].busy & cache[d][l].op = WB & !cache[d][l].sent)
  ==>
  begin
    cache[d][l].downgrade := false;
  end;

  -- Root-port handshake, with the move's hold at R0
  rule "root port accepts"
    cache[d][l].busy & !cache[d][l].sent & holdCount = 0 | cache[d][l].busy & !cache[d][l].sent & moveHold
  ==>
  begin
    if moveHold & d = MOVE_DEVICE & cache[d][l].op != WB & cache[d][l].op != EVC then
      if holdCount < HOLD_DEPTH then
        hold[holdCount].device := d;
        hold[holdCount].line := l;
        hold[holdCount].op := cache[d][l].op;
        hold[holdCount].retry := false;
        holdCount := holdCount + 1;
        cache[d][l].sent := true;
      elsif pipeCount < PIPE_DEPTH then
        pushPipe(d, l, cache[d][l].op, true);
        cache[d][l].sent := true;
      endif;
    elsif pipeCount < PIPE_DEPTH then
      pushPipe(d, l, cache[d][l].op, false);
      cache[d][l].sent := true;
    endif;
  end;

endruleset;

rule "hold buffer replays"
  !moveHold & holdCount > 0 & pipeCount < PIPE_DEPTH
==>
begin
  pushPipe(hold[0].device, hold[0].line, hold[0].op, false);
  for i : HoldIndex do
    if i + 1 < holdCount then hold[i] := hold[i + 1]; endif;
  endfor;
  holdCount := holdCount - 1;
  undefine hold[holdCount];
end;


-- =====================================================================
-- Request pipeline, R3 decision
-- =====================================================================

rule "R3 decides"
  pipeCount > 0
==>
var
  d : Device;
  l : Line;
  o : Opcode;
  dom : Domain;
  reject : boolean;
  stall : boolean;
  found : boolean;
  skip : boolean;
begin
  d := pipe[0].device;
  l := pipe[0].line;
  o := pipe[0].op;
  dom := devtab[d];
  -- Every domain may read, so only a WB can fail in the new domain
  if FIX_OLD_DOMAIN & movePhase = MOVE_DONE & d = MOVE_DEVICE
     & o = WB & !mayWrite(dom) & mayWrite(moveOld) then
    dom := moveOld;
  endif;
  reject := false;
  stall := false;

  -- permission
  if (o = RDO | o = WB) & !mayWrite(dom) then
    if o = WB then
      error "WB rejected for write permission, dirty data lost";
    endif;
    retire(cache[d][l]);
    popPipe();
  else
    -- retry causes
    if pipe[0].retry then
      reject := true;
    elsif (o = RDS | o = RDO) & coherentMatch(l) then
      reject := true;
    elsif (o = RDS | o = RDO) & allocCount + allocReserved >= ALLOC_DEPTH then
      reject := true;
    elsif (o = EVC | o = WB) & releaseCount + releaseReserved >= RELEASE_DEPTH then
      if FIX_WB_STALL then stall := true; else reject := true; endif;
    elsif (o = RDS | o = RDO) & generalCount() >= GENERAL_ENTRIES then
      reject := true;
    elsif !(exists e : ReqId do !entries[e].busy endexists) then
      if FIX_WB_STALL & (o = EVC | o = WB) then stall := true; else reject := true; endif;
    endif;

    if reject then
      cache[d][l].sent := false;
      popPipe();
    elsif !stall then
      skip := (o = EVC | o = WB) & skipMatch(l);
      found := false;
      for e : ReqId do
        if !found & !entries[e].busy then
          found := true;
          entries[e].busy := true;
          entries[e].op := o;
          entries[e].line := l;
          entries[e].domain := dom;
          entries[e].device := d;
          entries[e].skip := skip;
          entries[e].stage := TO_HOME;
        endif;
      endfor;
      if o = RDS | o = RDO then
        allocReserved := allocReserved + 1;
      else
        releaseReserved := releaseReserved + 1;
      endif;
      popPipe();
    endif;
  endif;
end;


-- =====================================================================
-- Fabric and home agent
-- =====================================================================

-- Rule F2: no snoop while a completion for the line is on its way
function completionPending(l : Line) : boolean;
begin
  return (exists e : ReqId do entries[e].busy & entries[e].line = l
                              & entries[e].stage = TO_BLOCK endexists)
       | (exists b : BiId do bis[b].busy & bis[b].line = l
                             & bis[b].stage = BI_TO_BLOCK endexists);
end;

ruleset e : ReqId do

  rule "home takes EVC or WB"
    entries[e].busy & entries[e].stage = TO_HOME
    & (entries[e].op = EVC | entries[e].op = WB)
  ==>
  begin
    if entries[e].op = WB then
      memoryFresh[entries[e].line] := true;
    endif;
    entries[e].stage := TO_BLOCK;
  end;

  rule "home takes RDS or RDO"
    entries[e].busy & entries[e].stage = TO_HOME
    & (entries[e].op = RDS | entries[e].op = RDO)
    & home[entries[e].line].phase = HOME_IDLE
    & !completionPending(entries[e].line)
  ==>
  var l : Line;
  begin
    l := entries[e].line;
    entries[e].stage := AT_HOME;
    home[l].phase := HOME_SNOOP;
    home[l].kind := HUB;
    home[l].entry := e;
    if entries[e].op = RDS then
      home[l].snoop := SHARE;
    else
      home[l].snoop := INVALIDATE;
    endif;
  end;

  -- Completion sampled by the block; the device takes its data here
  rule "block samples completion"
    entries[e].busy & entries[e].stage = TO_BLOCK
  ==>
  var l : Line; d : Device; o : Opcode;
  begin
    l := entries[e].line;
    d := entries[e].device;
    o := entries[e].op;
    if o = RDS | o = RDO then
      assert cache[d][l].state != CACHE_E "completion for a line already owned";
      if o = RDS then
        if cache[d][l].state = CACHE_I then cache[d][l].state := CACHE_S; endif;
      else
        cache[d][l].state := CACHE_E;
      endif;
      cache[d][l].domain := entries[e].domain;
      allocReserved := allocReserved - 1;
      if !entries[e].skip then
        allocQueue[allocCount].op := o;
        allocQueue[allocCount].line := l;
        allocQueue[allocCount].domain := entries[e].domain;
        allocCount := allocCount + 1;
      endif;
    else
      releaseReserved := releaseReserved - 1;
      if !entries[e].skip then
        releaseQueue[releaseCount].op := o;
        releaseQueue[releaseCount].line := l;
        releaseQueue[releaseCount].domain := entries[e].domain;
        releaseCount := releaseCount + 1;
      endif;
    endif;
    retire(cache[d][l]);
    undefine entries[e];
    entries[e].busy := false;
  end;

endruleset;

ruleset l : Line; o : Opcode do
  rule "external agent requests"
    EXTERNAL & (o = RDS | o = RDO) & home[l].phase = HOME_IDLE
    & !completionPending(l) & external[l] != CACHE_E
  ==>
  begin
    home[l].phase := HOME_SNOOP;
    if o = RDS then
      home[l].kind := EXT_RDS;
      home[l].snoop := SHARE;
    else
      home[l].kind := EXT_RDO;
      home[l].snoop := INVALIDATE;
    endif;
  end;
endruleset;

ruleset l : Line do

  rule "external agent drops"
    external[l] != CACHE_I & home[l].phase = HOME_IDLE
  ==>
  begin
    external[l] := CACHE_I;
  end;

  -- Conflict with another transaction's entry means the answer may be
  -- stale, so an external transaction snoops again after acting on it.
  rule "home acts on response"
    home[l].phase = HOME_RESPONSE
  ==>
  var own : boolean; requester : Device;
  begin
    own := home[l].kind = HUB;
    if own then
      requester := entries[home[l].entry].device;
    else
      requester := 0;
    endif;
    if home[l].result != MISS then
      markHolders(l, home[l].domain, own, requester,
                  home[l].snoop = SHARE);
    endif;
    home[l].phase := HOME_WAIT;
  end;

  rule "home completes"
    home[l].phase = HOME_WAIT & !invalidatePending(l) & !wbOutstanding(l)
  ==>
  var e : ReqId;
  begin
    if home[l].conflict & home[l].kind != HUB then
      home[l].phase := HOME_SNOOP;
      undefine home[l].result;
      undefine home[l].domain;
      home[l].conflict := false;
    else
      assert memoryFresh[l] "grant from stale memory, dirty data lost";
      if home[l].kind = HUB then
        e := home[l].entry;
        if entries[e].op = RDO then
          external[l] := CACHE_I;
        elsif external[l] = CACHE_E then
          external[l] := CACHE_S;
        endif;
        entries[e].stage := TO_BLOCK;
      elsif home[l].kind = EXT_RDS then
        external[l] := CACHE_S;
      else
        external[l] := CACHE_E;
      endif;
      undefine home[l];
      home[l].phase := HOME_IDLE;
      home[l].conflict := false;
    endif;
  end;

  -- Snoop through the filter pipeline, atomic here
  rule "filter answers snoop"
    home[l].phase = HOME_SNOOP
  ==>
  var hit : boolean; hw : Way; conflict : boolean; found : boolean;
  begin
    hit := false;
    for w : Way do
      if filter[w].valid & filter[w].line = l then
        hit := true;
        hw := w;
      endif;
    endfor;
    conflict := coherentMatch(l);
    home[l].conflict := conflict;
    if hit then
      home[l].domain := filter[hw].domain;
      if filter[hw].exclusive then
        home[l].result := HIT_E;
      else
        home[l].result := HIT_S;
      endif;
      if home[l].snoop = INVALIDATE then
        freeWay(hw);
      elsif filter[hw].exclusive then
        filter[hw].exclusive := false;
        filter[hw].count := 1;
      endif;
    elsif FIX_BI_ANSWER & (exists b : BiId do bis[b].busy & bis[b].line = l endexists) then
      -- A line whose BI is still open answers as held in the BI's domain
      home[l].result := HIT_E;
      found := false;
      for b : BiId do
        if !found & bis[b].busy & bis[b].line = l then
          home[l].domain := bis[b].domain;
          found := true;
        endif;
      endfor;
    else
      home[l].result := MISS;
      assert conflict | forall d : Device do
          cache[d][l].state = CACHE_I
          | home[l].kind = HUB & d = entries[home[l].entry].device
        endforall
        "snoop answers MISS without conflict while a device holds the line";
    endif;
    home[l].phase := HOME_RESPONSE;
  end;

endruleset;

ruleset b : BiId do

  rule "egress sends BI"
    bis[b].busy & bis[b].stage = BI_UNSENT
  ==>
  begin
    bis[b].stage := BI_TO_HOME;
  end;

  rule "fabric starts BI"
    bis[b].busy & bis[b].stage = BI_TO_HOME
  ==>
  begin
    markHolders(bis[b].line, bis[b].domain, false, 0, false);
    bis[b].stage := BI_INVALIDATING;
  end;

  -- Rule F3: complete once the holders gave up the line
  rule "fabric completes BI"
    bis[b].busy & bis[b].stage = BI_INVALIDATING
    & !(exists d : Device do cache[d][bis[b].line].invalidate endexists)
  ==>
  begin
    bis[b].stage := BI_TO_BLOCK;
  end;

  rule "block samples BI completion"
    bis[b].busy & bis[b].stage = BI_TO_BLOCK
  ==>
  begin
    undefine bis[b];
    bis[b].busy := false;
  end;

endruleset;


-- =====================================================================
-- Filter updates
-- =====================================================================

rule "release update written"
  releaseCount > 0
==>
var u : Update;
begin
  u := releaseQueue[0];
  for w : Way do
    if filter[w].valid & filter[w].line = u.line & filter[w].domain = u.domain then
      if u.op = WB then
        freeWay(w);
      elsif STICKY & filter[w].count = COUNT_MAX then
      elsif filter[w].exclusive | filter[w].count <= 1 then
        freeWay(w);
      else
        filter[w].count := filter[w].count - 1;
      endif;
    endif;
  endfor;
  for i : ReleaseIndex do
    if i + 1 < releaseCount then releaseQueue[i] := releaseQueue[i + 1]; endif;
  endfor;
  releaseCount := releaseCount - 1;
  undefine releaseQueue[releaseCount];
end;

rule "allocation update written"
  allocCount > 0 & freeBi()
==>
var u : Update; present : boolean; pw : Way; free : boolean; fw : Way; x : boolean; n : Count;
begin
  u := allocQueue[0];
  x := u.op = RDO;
  present := false;
  free := false;
  for w : Way do
    if filter[w].valid & filter[w].line = u.line then
      present := true;
      pw := w;
    elsif !filter[w].valid & !free then
      free := true;
      fw := w;
    endif;
  endfor;

  if present then
    if filter[pw].domain = u.domain then
      if x then
        setWay(pw, u.line, u.domain, true, 1);
      else
        n := filter[pw].count;
        if n < COUNT_MAX then n := n + 1; endif;
        setWay(pw, u.line, u.domain, false, n);
      endif;
    else
      allocateBi(u.line, filter[pw].domain, false);
      setWay(pw, u.line, u.domain, x, 1);
    endif;
  elsif free then
    setWay(fw, u.line, u.domain, x, 1);
  else
    allocateBi(filter[victim].line, filter[victim].domain, false);
    setWay(victim, u.line, u.domain, x, 1);
    if WAYS > 1 then
      victim := (victim + 1) % WAYS;
    endif;
  endif;

  for i : AllocIndex do
    if i + 1 < allocCount then allocQueue[i] := allocQueue[i + 1]; endif;
  endfor;
  allocCount := allocCount - 1;
  undefine allocQueue[allocCount];
  if movePhase = MOVE_WAIT_ALLOC & allocWait > 0 then allocWait := allocWait - 1; endif;
end;


-- =====================================================================
-- Move engine
-- =====================================================================

rule "move starts"
  MOVE_ENABLED & movePhase = MOVE_IDLE
==>
begin
  moveOld := devtab[MOVE_DEVICE];
  if moveOld = MOVE_TARGET then
    movePhase := MOVE_DONE;
  else
    moveHold := true;
    movePhase := MOVE_DRAIN_PIPE;
  endif;
end;

rule "move pipeline drained"
  movePhase = MOVE_DRAIN_PIPE
  & !(exists i : PipeIndex do i < pipeCount & pipe[i].device = MOVE_DEVICE
      & (pipe[i].op = RDS | pipe[i].op = RDO) endexists)
==>
begin
  movePhase := MOVE_DRAIN_TRACKER;
end;

rule "move tracker drained"
  movePhase = MOVE_DRAIN_TRACKER
  & !(exists e : ReqId do entries[e].busy & entries[e].device = MOVE_DEVICE
      & (entries[e].op = RDS | entries[e].op = RDO) endexists)
==>
begin
  allocWait := allocCount;
  movePhase := MOVE_WAIT_ALLOC;
end;

rule "move allocations written"
  movePhase = MOVE_WAIT_ALLOC & allocWait = 0
==>
begin
  undefine allocWait;
  movePhase := MOVE_WALK;
end;

-- One set, so the walk is one read with a BI entry reserved per way
rule "walk reads the set"
  movePhase = MOVE_WALK & BI_ENTRIES - biCount() >= WAYS
==>
begin
  for w : Way do
    if filter[w].valid & filter[w].domain = moveOld then
      allocateBi(filter[w].line, filter[w].domain, true);
      freeWay(w);
    endif;
  endfor;
  for b : BiId do
    if bis[b].busy then bis[b].wait := bis[b].domain = moveOld; endif;
  endfor;
  movePhase := MOVE_WAIT_BI;
end;

rule "move BIs done"
  movePhase = MOVE_WAIT_BI
  & !(exists b : BiId do bis[b].busy & bis[b].wait endexists)
==>
begin
  movePhase := MOVE_WAIT_PIPE;
end;

rule "move rewrites device table"
  movePhase = MOVE_WAIT_PIPE
  & !(exists i : PipeIndex do i < pipeCount & pipe[i].device = MOVE_DEVICE endexists)
==>
begin
  devtab[MOVE_DEVICE] := MOVE_TARGET;
  moveHold := false;
  movePhase := MOVE_DONE;
end;


-- =====================================================================
-- Start state
-- =====================================================================

startstate "reset"
begin
  for d : Device do
    for l : Line do
      undefine cache[d][l];
      cache[d][l].state := CACHE_I;
      cache[d][l].dirty := false;
      cache[d][l].busy := false;
      cache[d][l].invalidate := false;
      cache[d][l].downgrade := false;
    endfor;
  endfor;
  devtab[0] := 0;
  for d : Device do
    if d > 0 then devtab[d] := DEVICE1_DOMAIN; endif;
  endfor;
  undefine pipe;
  pipeCount := 0;
  undefine hold;
  holdCount := 0;
  for e : ReqId do
    undefine entries[e];
    entries[e].busy := false;
  endfor;
  for b : BiId do
    undefine bis[b];
    bis[b].busy := false;
  endfor;
  undefine allocQueue;
  allocCount := 0;
  allocReserved := 0;
  undefine releaseQueue;
  releaseCount := 0;
  releaseReserved := 0;
  for w : Way do
    undefine filter[w];
    filter[w].valid := false;
  endfor;
  victim := 0;
  for l : Line do
    undefine home[l];
    home[l].phase := HOME_IDLE;
    home[l].conflict := false;
    external[l] := CACHE_I;
    memoryFresh[l] := true;
  endfor;
  movePhase := MOVE_IDLE;
  moveHold := false;
  undefine moveOld;
  undefine allocWait;
end;


-- =====================================================================
-- Properties
-- =====================================================================

invariant "single owner"
  forall l : Line do
    forall d : Device do
      cache[d][l].state = CACHE_E ->
        external[l] = CACHE_I
        & forall x : Device do x = d | cache[x][l].state = CACHE_I endforall
    endforall
  endforall;

invariant "external owner alone"
  forall l : Line do
    external[l] = CACHE_E ->
      forall d : Device do cache[d][l].state = CACHE_I endforall
  endforall;

-- A device that is not being invalidated must be visible to a snoop
invariant "filter covers every holder"
  forall l : Line do
    forall d : Device do
      cache[d][l].state != CACHE_I & !cache[d][l].invalidate ->
        filterHas(l, cache[d][l].domain) | coherentMatch(l)
        | home[l].phase = HOME_RESPONSE & home[l].result != MISS
          & home[l].domain = cache[d][l].domain
    endforall
  endforall;

invariant "dirty data never lost"
  forall l : Line do
    memoryFresh[l] | wbOutstanding(l)
    | exists d : Device do cache[d][l].state = CACHE_E & cache[d][l].dirty endexists
  endforall;

invariant "no allocation and release of one line pending together"
  forall l : Line do
    !((exists i : AllocIndex do i < allocCount & allocQueue[i].line = l endexists)
      & (exists i : ReleaseIndex do i < releaseCount & releaseQueue[i].line = l endexists))
  endforall;

invariant "queue places balance"
  allocCount + allocReserved <= ALLOC_DEPTH
  & releaseCount + releaseReserved <= RELEASE_DEPTH;

liveness "every request and the move complete"
  (forall d : Device do forall l : Line do !cache[d][l].busy endforall endforall)
  & (movePhase = MOVE_IDLE | movePhase = MOVE_DONE);
