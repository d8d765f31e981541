const
  NDESC: 3;
  MAXTARGETS: 2;
  LOADQ: 4;                    -- target reads in flight

  -- Adopted rules, and the repair of the index reuse (JOB_INDEX_HELD). With any of
  -- the first four false the model fails. Three rows never reach the reuse here.
  ALIGN_BEHIND: true;          -- cmd_aligned: no lane is on an earlier descriptor
  DIRECT_ALL_PREVIOUS: true;   -- a direct fill needs every lane on the previous tag
  ONE_CAPTURE: true;           -- CAPTURE only after the previous captured fill has ended
  RELEASE_LEVEL: true;         -- a release wait reads the index table, not a release event
  JOB_INDEX_HELD: true;        -- no RESERVE of an index that a waiting pivot job names
  BOUND_HOLDS: true;           -- a HOLD keeps a row of the descriptor before until its CAPTURE

type
  Row: scalarset(3);
  Lane: scalarset(2);
  Buf: scalarset(2);
  Local: 0..1;
  Desc: 0..NDESC-1;
  DescCount: 0..NDESC;
  Tag: -1..NDESC-1;
  Tslot: 0..MAXTARGETS-1;
  Count: 0..MAXTARGETS;
  Version: 0..NDESC;
  Outcome: enum {WRITES, EMPTY, LEAD};
  Kind: enum {K_WRITE, K_EMPTY, K_LEAD, K_PIVOT};
  SbState: enum {WAITING, RESIDENT, EMITTING, WRITING};
  CmdOp: enum {HEADER, TARGET, CAPTURE};
  OutOp: enum {FIRST, TOKEN, ANSWER};
  Phase: enum {P_START, P_BUFFER, P_LOOKUP, T_ANSWER, T_RELEASE, R_LANE, R_INDEX, C_SEND};
  -- pivot job: waiting for its engine, in the capture engine, in the memory engine
  Job: enum {J_NONE, J_CAPTURE_NEXT, J_READ_NEXT, J_WAIT_NEXT,
             J_REQUEST, J_ARMED, J_FALLBACK, J_RELEASE};

  Response: record
    valid: boolean;
    hit: boolean;
    lane: Lane;
    local: Local;
    state: SbState;
  end;

  Cmd: record
    op: CmdOp;
    tag: Desc;
    count: Count;
    slot: Tslot;
    row: Row;
    local: Local;
  end;

  Out: record
    op: OutOp;
    tag: Desc;
    row: Row;
    local: Local;
    forward: boolean;
    kind: Kind;
    version: Version;
    ok: boolean;
  end;

  Slot: record
    row: Row;
    local: Local;
    target: Tslot;             -- position in the descriptor
    loaded: boolean;
    version: Version;
    started: boolean;
    done: boolean;
    marked: boolean;
    held: boolean;
    bound: boolean;
  end;

  Pair: record
    tag: Tag;
    header: boolean;
    count: Count;
    received: Count;
    slot: array [Tslot] of Slot;
    pivot: boolean;
    pivotrow: Row;
    pivotversion: Version;
    pivotempty: boolean;
    recip: boolean;
    perror: boolean;
  end;

  LaneState: record
    read: 0..1;
    pair: array [0..1] of Pair;
    pending: boolean;          -- the last HOLD, which a TARGET of its tag finds
    prow: Row;
    ptag: Tag;
  end;

  Entry: record
    valid: boolean;
    row: Row;
    state: SbState;
  end;

  Load: record
    lane: Lane;
    tag: Desc;
    slot: Tslot;
  end;

  Pending: record
    valid: boolean;
    row: Row;
    version: Version;
  end;

  Staging: record
    count: DescCount;
    filling: boolean;
    broadcasting: boolean;
    direct: boolean;
    has: boolean;
    row: Row;
    version: Version;
    empty: boolean;
    tag: Desc;
  end;

  Descriptor: record
    pivot: Row;
    targets: Count;
    target: array [Tslot] of Row;
    outcome: array [Tslot] of Outcome;
    continued: boolean;
    pversion: Version;         -- sequential reference
    punknown: boolean;
    tversion: array [Tslot] of Version;
    tunknown: array [Tslot] of boolean;
    claimed: boolean;
    buf: Buf;
    lane: array [Tslot] of Lane;
    local: array [Tslot] of Local;
    slot: array [Tslot] of Tslot;
    broadcast: boolean;        -- every lane has the pivot and reciprocal
    finished: Count;
    job: Job;
    released: boolean;         -- release event seen by a waiting engine
    capture: boolean;          -- a captured row will fill the buffer
    caplane: Lane;             -- scoreboard index of the pivot's row
    caplocal: Local;
    capfilling: boolean;
    capdirect: boolean;
    hold: boolean;             -- its HOLD has gone out
    bound: boolean;            -- the HOLD found its pivot an unstarted target of k - 1
  end;

var
  -- descriptor list and sequential reference
  invalid: boolean;
  desc: array [Desc] of Descriptor;
  reference: array [Row] of Version;
  unknown: array [Row] of boolean;
  memory: array [Row] of Version;

  -- top: dispatch, index table, broadcast order, write packer
  current: DescCount;
  phase: Phase;
  iterator: Count;
  waitlane: Lane;
  waitlocal: Local;
  released: boolean;
  sent: array [Lane] of boolean;
  used: array [Lane] of array [Local] of boolean;
  bnext: DescCount;
  ready: array [Buf] of boolean;
  loads: array [0..LOADQ-1] of Load;
  loadn: 0..LOADQ;
  writes: array [Lane] of array [Local] of Pending;

  -- pivot partition
  sb: array [Lane] of array [Local] of Entry;
  staging: array [Buf] of Staging;
  response: Response;

  -- lanes
  lanes: array [Lane] of LaneState;
  refused: boolean;
  halted: boolean;


-- LEVELS

function OutTag(l: Lane): Tag;
begin
  return lanes[l].pair[lanes[l].read].tag;
end;

function AllAt(t: Tag): boolean;
begin
  return forall l: Lane do OutTag(l) = t endforall;
end;

function Broadcasting(): boolean;
begin
  return exists b: Buf do staging[b].broadcasting endexists;
end;

function BufferFree(b: Buf): boolean;
begin
  return staging[b].count = 0 & !staging[b].filling & !staging[b].broadcasting;
end;

function CaptureBusy(): boolean;
begin
  return exists k: Desc do
    desc[k].job = J_REQUEST | desc[k].job = J_ARMED | desc[k].job = J_FALLBACK endexists;
end;

function MemoryBusy(): boolean;
begin
  return exists k: Desc do desc[k].job = J_RELEASE endexists;
end;

-- A pivot job that may still wait for the release of its row's index.
function JobWaits(k: Desc): boolean;
begin
  return desc[k].job = J_CAPTURE_NEXT | desc[k].job = J_WAIT_NEXT | desc[k].job = J_REQUEST
         | desc[k].job = J_FALLBACK | desc[k].job = J_RELEASE;
end;

function Usable(l: Lane; x: Local): boolean;
begin
  return !used[l][x] & !(JOB_INDEX_HELD & exists k: Desc do JobWaits(k)
    & desc[k].caplane = l & desc[k].caplocal = x endexists);
end;

function JobNext(): boolean;
begin
  return exists k: Desc do desc[k].job = J_CAPTURE_NEXT | desc[k].job = J_READ_NEXT
    | desc[k].job = J_WAIT_NEXT endexists;
end;

function PairDone(p: Pair): boolean;
begin
  return forall s: Tslot do s >= p.count | p.slot[s].done endforall;
end;

function PairComplete(p: Pair): boolean;
begin
  return !isundefined(p.tag) & p.header & p.received = p.count & p.pivot & p.recip
         & (forall s: Tslot do s >= p.count | p.slot[s].loaded endforall);
end;


-- STAGING

-- A fill must not overwrite a pivot that a claiming descriptor still needs.
procedure FillCheck(b: Buf; k: Desc);
begin
  for j: Desc do
    if j != k & desc[j].claimed & desc[j].buf = b & !desc[j].broadcast
       & desc[j].pivot != desc[k].pivot then
      error "staging buffer overwritten while a descriptor still needs it";
    endif;
  endfor;
  if staging[b].count = 0 then
    error "fill into an unclaimed staging buffer";
  endif;
  if staging[b].filling then
    error "two fills into one staging buffer";
  endif;
  if staging[b].broadcasting then
    error "fill into a staging buffer that is broadcasting";
  endif;
end;

procedure DeliverPivot(k: Desc; b: Buf);
var f: 0..1;
begin
  for l: Lane do
    f := 1 - lanes[l].read;
    if OutTag(l) != k - 1 | lanes[l].pair[f].pivot
       | (!isundefined(lanes[l].pair[f].tag) & lanes[l].pair[f].tag != k) then
      error "pivot broadcast into a pair in use";
    endif;
    lanes[l].pair[f].tag := k;
    lanes[l].pair[f].pivot := true;
    lanes[l].pair[f].pivotrow := staging[b].row;
    lanes[l].pair[f].pivotempty := staging[b].empty;
    if staging[b].empty then
      undefine lanes[l].pair[f].pivotversion;
    else
      lanes[l].pair[f].pivotversion := staging[b].version;
    endif;
  endfor;
end;

procedure DeliverRecip(k: Desc; b: Buf);
var f: 0..1;
begin
  for l: Lane do
    f := 1 - lanes[l].read;
    if lanes[l].pair[f].tag != k | !lanes[l].pair[f].pivot | lanes[l].pair[f].recip then
      error "reciprocal for a pair without its pivot";
    endif;
    lanes[l].pair[f].recip := true;
    lanes[l].pair[f].perror := staging[b].empty;
  endfor;
  staging[b].count := staging[b].count - 1;
  staging[b].broadcasting := false;
  staging[b].direct := false;
  undefine staging[b].tag;
  desc[k].broadcast := true;
end;

-- Memory read of a pivot; the read follows the release of any entry of its row.
procedure PivotRead(k: Desc);
var b: Buf;
begin
  b := desc[k].buf;
  FillCheck(b, k);
  staging[b].has := true;
  staging[b].row := desc[k].pivot;
  staging[b].version := memory[desc[k].pivot];
  staging[b].empty := false;
  ready[b] := true;
end;


-- SCOREBOARD
-- Commands take effect as the top issues them. A LOOKUP answer waits in
-- response until the dispatch takes it, so it can be stale by then.

procedure SbLookup(row: Row);
var hit: boolean;
begin
  assert !response.valid "LOOKUP while an answer is pending";
  hit := false;
  undefine response;
  for l: Lane do
    for x: Local do
      if sb[l][x].valid then
        if sb[l][x].row = row then
          if hit then
            error "two scoreboard entries for one row";
          endif;
          hit := true;
          response.lane := l;
          response.local := x;
          response.state := sb[l][x].state;
        endif;
      endif;
    endfor;
  endfor;
  response.valid := true;
  response.hit := hit;
end;

procedure SbReserve(row: Row; l: Lane; x: Local);
begin
  if sb[l][x].valid then
    error "RESERVE of an index in use";
  endif;
  for m: Lane do
    for y: Local do
      if sb[m][y].valid then
        if sb[m][y].row = row then
          error "RESERVE of a row that has an entry";
        endif;
      endif;
    endfor;
  endfor;
  sb[l][x].valid := true;
  sb[l][x].row := row;
  sb[l][x].state := WAITING;
end;

procedure SbSetState(l: Lane; x: Local; state: SbState);
begin
  if !sb[l][x].valid then
    error "STATE of a free index";
  endif;
  if !((state = RESIDENT & sb[l][x].state = WAITING)
       | (state = EMITTING & sb[l][x].state = RESIDENT)
       | (state = WRITING & sb[l][x].state = EMITTING)) then
    error "STATE out of order";
  endif;
  sb[l][x].state := state;
end;

procedure SbRelease(l: Lane; x: Local);
begin
  if !sb[l][x].valid then
    error "RELEASE of a free index";
  endif;
  undefine sb[l][x];
  sb[l][x].valid := false;
  used[l][x] := false;
  if phase = T_RELEASE & waitlane = l & waitlocal = x then
    released := true;
  endif;
  if !RELEASE_LEVEL then
    for k: Desc do
      if desc[k].job = J_FALLBACK | desc[k].job = J_RELEASE then
        if desc[k].caplane = l & desc[k].caplocal = x then
          desc[k].released := true;
        endif;
      endif;
    endfor;
  endif;
end;

procedure SbClaim(b: Buf);
begin
  if staging[b].count = NDESC then
    error "claim count overflow";
  endif;
  staging[b].count := staging[b].count + 1;
end;

-- Stored broadcast: entries, then the reciprocal, to every lane.
procedure SbBroadcast(b: Buf; k: Desc);
begin
  if staging[b].count = 0 | !staging[b].has | staging[b].filling | Broadcasting() then
    error "BROADCAST of a buffer that is not ready";
  endif;
  if staging[b].row != desc[k].pivot then
    error "staging buffer holds another row";
  endif;
  DeliverPivot(k, b);
  DeliverRecip(k, b);
end;

function ReleaseSeen(): boolean;
begin
  if RELEASE_LEVEL then
    return !used[waitlane][waitlocal];
  else
    return released;
  endif;
end;

function JobReleaseSeen(k: Desc): boolean;
begin
  if RELEASE_LEVEL then
    return !used[desc[k].caplane][desc[k].caplocal];
  else
    return desc[k].released;
  endif;
end;


-- TOP: LANE OUTPUT, WRITE PACKER AND FILL MULTIPLEXER

procedure TopOutput(l: Lane; o: Out);
var c: DescCount; b: Buf;
begin
  -- the descriptor whose pivot a forwarded row fills
  c := NDESC;
  if o.op != ANSWER then
    if o.forward then
      for k: Desc do
        if desc[k].capture then
          if desc[k].caplane = l & desc[k].caplocal = o.local then
            c := k;
          endif;
        endif;
      endfor;
      if c = NDESC then
        error "forwarded output of a row that no descriptor captured";
      endif;
      b := desc[c].buf;
    endif;
  endif;

  switch o.op
  case ANSWER:
    if desc[o.tag].job != J_REQUEST | desc[o.tag].caplane != l then
      error "unexpected capture answer";
    endif;
    if o.ok then
      desc[o.tag].capture := true;
      desc[o.tag].job := J_ARMED;
    else
      desc[o.tag].released := false;
      desc[o.tag].job := J_FALLBACK;
      refused := true;
    endif;

  case FIRST:
    SbSetState(l, o.local, EMITTING);
    if o.forward then
      if exists k: Desc do k != c & desc[k].capfilling endexists then
        error "fill port carries two captured rows";
      endif;
      FillCheck(b, c);
      desc[c].capfilling := true;
      staging[b].filling := true;
      staging[b].row := o.row;
      staging[b].version := o.version;
      staging[b].empty := false;
      if bnext = c & (AllAt(c - 1) | !DIRECT_ALL_PREVIOUS) & !Broadcasting() then
        -- direct fill: the row goes to the lanes as it fills the buffer
        desc[c].capdirect := true;
        staging[b].broadcasting := true;
        staging[b].direct := true;
        staging[b].tag := c;
        DeliverPivot(c, b);
        bnext := bnext + 1;
      endif;
    endif;

  case TOKEN:
    desc[o.tag].finished := desc[o.tag].finished + 1;
    if o.kind = K_WRITE then
      SbSetState(l, o.local, WRITING);
      writes[l][o.local].valid := true;
      writes[l][o.local].row := o.row;
      writes[l][o.local].version := o.version;
    else
      SbRelease(l, o.local);
    endif;
    if o.forward then
      switch o.kind
      case K_WRITE:
        if !desc[c].capfilling then
          error "captured row forwarded without its first entries";
        endif;
        desc[c].job := J_NONE;
        staging[b].filling := false;
        staging[b].has := true;
        ready[b] := true;
        if desc[c].capdirect then
          DeliverRecip(c, b);
        endif;
      case K_EMPTY:
        -- empty pivot: the buffer keeps an empty row, so its broadcast is a pivot error
        FillCheck(b, c);
        staging[b].has := true;
        staging[b].row := o.row;
        staging[b].empty := true;
        undefine staging[b].version;
        ready[b] := true;
        desc[c].job := J_NONE;
      else
        -- error token: the row is released above, so read the pivot now
        PivotRead(c);
        desc[c].job := J_NONE;
      endswitch;
      desc[c].capture := false;
      desc[c].capfilling := false;
      desc[c].capdirect := false;
      undefine desc[c].caplane;
      undefine desc[c].caplocal;
    endif;
  endswitch;
end;


-- LANE COMMANDS

procedure LaneCommand(l: Lane; c: Cmd);
var f: 0..1; found: boolean; o: Out;
begin
  f := 1 - lanes[l].read;
  alias p: lanes[l].pair[f] do
  switch c.op
  case HEADER:
    if OutTag(l) != c.tag - 1 | p.header
       | (!isundefined(p.tag) & p.tag != c.tag) then
      error "HEADER into a pair in use";
    endif;
    p.tag := c.tag;
    p.header := true;
    p.count := c.count;
    p.received := 0;
  case TARGET:
    if isundefined(p.tag) | p.tag != c.tag | !p.header | p.received >= p.count
       | p.received != c.slot then
      error "unexpected TARGET";
    endif;
    alias s: p.slot[c.slot] do
      s.row := c.row;
      s.local := c.local;
      s.loaded := false;
      s.started := false;
      s.done := false;
      s.marked := false;
      s.held := lanes[l].pending & lanes[l].prow = c.row & lanes[l].ptag = c.tag;
      s.bound := s.held;
      for i: Tslot do
        if i < desc[c.tag].targets then
          if desc[c.tag].target[i] = c.row then
            s.target := i;
          endif;
        endif;
      endfor;
    endalias;
    p.received := p.received + 1;
  case CAPTURE:
    found := false;
    for q: 0..1 do
      for s: Tslot do
        if lanes[l].pair[q].header & s < lanes[l].pair[q].received then
          if lanes[l].pair[q].slot[s].row = c.row & !lanes[l].pair[q].slot[s].started then
            lanes[l].pair[q].slot[s].marked := true;
            lanes[l].pair[q].slot[s].held := false;
            lanes[l].pair[q].slot[s].bound := false;
            found := true;
          endif;
        endif;
      endfor;
    endfor;
    if !found & desc[c.tag].bound then
      error "bound pivot capture refused";
    endif;
    undefine o;
    o.op := ANSWER;
    o.tag := c.tag;
    o.ok := found;
    TopOutput(l, o);
  endswitch;
  endalias;
end;


-- PIVOT ENGINES
-- Captures and memory reads have an engine each, and a job waits for its
-- engine in the job slot. The engines test their conditions in every cycle,
-- so here they act in the step that makes a condition true.

procedure PivotEngines();
var c: Cmd;
begin
  for pass: 0..NDESC-1 do
    for k: Desc do
      alias d: desc[k] do
      if d.job = J_CAPTURE_NEXT & (!ONE_CAPTURE | !CaptureBusy()) then
        d.job := J_REQUEST;
      elsif d.job = J_WAIT_NEXT & !MemoryBusy() then
        d.released := false;
        d.job := J_RELEASE;
      elsif d.job = J_READ_NEXT & !MemoryBusy() then
        PivotRead(k);
        d.job := J_NONE;
      endif;

      -- A row released since its lookup is read without a CAPTURE. The answer
      -- comes back in the same step.
      if d.job = J_REQUEST then
        if !used[d.caplane][d.caplocal] then
          PivotRead(k);
          d.job := J_NONE;
          undefine d.caplane;
          undefine d.caplocal;
        else
          undefine c;
          c.op := CAPTURE;
          c.tag := k;
          c.row := d.pivot;
          LaneCommand(d.caplane, c);
        endif;
      elsif (d.job = J_FALLBACK | d.job = J_RELEASE) & JobReleaseSeen(k) then
        if d.job = J_FALLBACK then
          refused := false;
        endif;
        PivotRead(k);
        d.job := J_NONE;
        d.released := false;
        undefine d.caplane;
        undefine d.caplocal;
      endif;
      endalias;
    endfor;
  endfor;
end;


-- COMPLETION

function AllDone(): boolean;
begin
  return current = NDESC & loadn = 0 & bnext = NDESC & !response.valid
         & (forall k: Desc do desc[k].job = J_NONE endforall)
         & (forall l: Lane do PairDone(lanes[l].pair[lanes[l].read]) endforall)
         & (forall k: Desc do desc[k].finished = desc[k].targets endforall)
         & (forall b: Buf do !staging[b].filling & !staging[b].broadcasting endforall)
         & (forall l: Lane do forall x: Local do !sb[l][x].valid & !writes[l][x].valid
            endforall endforall);
end;


procedure Init();
begin
  undefine desc;
  undefine sb;
  undefine staging;
  undefine lanes;
  refused := false;
  halted := false;
  undefine response;
  undefine writes;
  undefine waitlane;
  undefine waitlocal;
  loadn := 0;
  undefine loads;
  current := 0;
  phase := P_START;
  iterator := 0;
  released := false;
  bnext := 0;
  response.valid := false;
  for r: Row do
    reference[r] := 0;
    unknown[r] := false;
    memory[r] := 0;
  endfor;
  for b: Buf do
    ready[b] := false;
    staging[b].count := 0;
    staging[b].filling := false;
    staging[b].broadcasting := false;
    staging[b].direct := false;
    staging[b].has := false;
    staging[b].empty := false;
  endfor;
  for l: Lane do
    sent[l] := false;
    for x: Local do
      used[l][x] := false;
      sb[l][x].valid := false;
      writes[l][x].valid := false;
    endfor;
    -- after reset the read pair shows tag -1 and holds no target
    lanes[l].read := 0;
    lanes[l].pending := false;
    lanes[l].pair[0].tag := -1;
    lanes[l].pair[0].header := true;
    lanes[l].pair[0].count := 0;
    lanes[l].pair[0].received := 0;
    lanes[l].pair[0].pivot := true;
    lanes[l].pair[0].recip := true;
    lanes[l].pair[1].header := false;
    lanes[l].pair[1].pivot := false;
    lanes[l].pair[1].recip := false;
  endfor;
end;


-- DESCRIPTOR LIST

procedure Accept(k: Desc; p: Row; a: Row; b: Row; oa: Outcome; ob: Outcome);
begin
  if a = p | b = p then
    invalid := true;
  endif;
  undefine desc[k];
  desc[k].pivot := p;
  desc[k].targets := (a = b) ? 1 : 2;
  desc[k].target[0] := a;
  desc[k].outcome[0] := oa;
  if a != b then
    desc[k].target[1] := b;
    desc[k].outcome[1] := ob;
  elsif ob != WRITES then
    invalid := true;
  endif;
  desc[k].continued := k > 0 & desc[k - 1].pivot = p;
  desc[k].claimed := false;
  desc[k].broadcast := false;
  desc[k].finished := 0;
  desc[k].job := J_NONE;
  desc[k].released := false;
  desc[k].capture := false;
  desc[k].capfilling := false;
  desc[k].capdirect := false;
  desc[k].hold := false;
  desc[k].bound := false;

  -- sequential reference
  desc[k].pversion := reference[p];
  desc[k].punknown := unknown[p];
  for i: Tslot do
    if i < desc[k].targets then
      desc[k].tversion[i] := reference[desc[k].target[i]];
      desc[k].tunknown[i] := unknown[desc[k].target[i]];
    endif;
  endfor;
  for i: Tslot do
    if i < desc[k].targets then
      alias t: desc[k].target[i] do
        if desc[k].punknown then
          unknown[t] := true;
        elsif desc[k].outcome[i] != LEAD & !unknown[t] then
          reference[t] := reference[t] + 1;
          -- a row with an empty result keeps its old data in memory
          if desc[k].outcome[i] = EMPTY then
            unknown[t] := true;
          endif;
        endif;
      endalias;
    endif;
  endfor;
end;

-- Every list of three descriptors over three rows (a = b for one target).
-- The list is fixed at the start, since intake only queues descriptors for the
-- dispatch. At most one target ends without a write (err selects descriptor,
-- target and kind), and only a target that a later descriptor names as its
-- pivot, because that is where the error changes the protocol.
ruleset p0: Row; a0: Row; b0: Row; p1: Row; a1: Row; b1: Row; p2: Row; a2: Row; b2: Row;
        err: 0..8 do
startstate "descriptor list"
var oa: array [Desc] of Outcome; ob: array [Desc] of Outcome; j: Desc; later: boolean;
begin
  Init();
  invalid := false;
  for k: Desc do
    oa[k] := WRITES;
    ob[k] := WRITES;
  endfor;
  if err > 0 then
    j := (err - 1) / 4;
    if (err - 1) % 2 = 0 then
      oa[j] := ((err - 1) / 2) % 2 = 0 ? EMPTY : LEAD;
    else
      ob[j] := ((err - 1) / 2) % 2 = 0 ? EMPTY : LEAD;
    endif;
  endif;
  Accept(0, p0, a0, b0, oa[0], ob[0]);
  Accept(1, p1, a1, b1, oa[1], ob[1]);
  Accept(2, p2, a2, b2, oa[2], ob[2]);
  if err > 0 then
    j := (err - 1) / 4;
    later := false;
    for k: Desc do
      if k > j then
        if (oa[j] != WRITES & desc[k].pivot = desc[j].target[0])
           | (ob[j] != WRITES & desc[j].targets = 2 & desc[k].pivot = desc[j].target[1]) then
          later := true;
        endif;
      endif;
    endfor;
    if !later then
      invalid := true;
    endif;
  endif;
end;
endruleset;

assume "valid descriptor list" !invalid;


rule "dispatch: next descriptor"
  phase = P_START & current < NDESC
==>
var k: Desc;
begin
  k := current;
  if desc[k].continued then
    -- a continuation claims its predecessor's buffer and reads nothing
    SbClaim(desc[k - 1].buf);
    desc[k].buf := desc[k - 1].buf;
    desc[k].claimed := true;
    iterator := 0;
    SbLookup(desc[k].target[0]);
    phase := T_ANSWER;
  else
    phase := P_BUFFER;
  endif;
end;


-- DISPATCH

ruleset b: Buf do
rule "dispatch: claim buffer and look up pivot"
  phase = P_BUFFER & BufferFree(b) & !JobNext() & (current = 0 | desc[current].hold)
==>
begin
  SbClaim(b);
  desc[current].buf := b;
  desc[current].claimed := true;
  ready[b] := false;
  SbLookup(desc[current].pivot);
  phase := P_LOOKUP;
end;
endruleset;

-- The pivot job goes to the job slot, and the dispatch goes on with the targets.
rule "dispatch: pivot lookup answer"
  phase = P_LOOKUP
==>
var k: Desc;
begin
  k := current;
  if desc[k].bound & !(response.hit & (response.state = WAITING | response.state = RESIDENT)) then
    error "bound pivot capture refused";
  endif;
  if response.hit then
    desc[k].caplane := response.lane;
    desc[k].caplocal := response.local;
    if response.state = WAITING | response.state = RESIDENT then
      desc[k].job := J_CAPTURE_NEXT;
    else
      desc[k].job := J_WAIT_NEXT;
    endif;
  else
    desc[k].job := J_READ_NEXT;
  endif;
  undefine response;
  response.valid := false;
  iterator := 0;
  SbLookup(desc[k].target[0]);
  phase := T_ANSWER;
  PivotEngines();
end;


rule "dispatch: target lookup answer"
  phase = T_ANSWER
==>
begin
  if response.hit then
    waitlane := response.lane;
    waitlocal := response.local;
    released := false;
    undefine response;
    response.valid := false;
    phase := T_RELEASE;
  else
    undefine response;
    response.valid := false;
    if iterator + 1 < desc[current].targets then
      iterator := iterator + 1;
      SbLookup(desc[current].target[iterator]);
    else
      iterator := 0;
      phase := R_LANE;
    endif;
  endif;
end;

rule "dispatch: target released, look up again"
  phase = T_RELEASE & ReleaseSeen()
==>
begin
  undefine waitlane;
  undefine waitlocal;
  released := false;
  SbLookup(desc[current].target[iterator]);
  phase := T_ANSWER;
end;

-- Lane choice is free here: the entry counts that decide it are not modelled.
ruleset l: Lane do
rule "dispatch: choose lane"
  phase = R_LANE
==>
begin
  desc[current].lane[iterator] := l;
  phase := R_INDEX;
end;
endruleset;

-- The lowest usable index is taken, since which one carries no other behaviour.
rule "dispatch: reserve index"
  phase = R_INDEX & exists x: Local do Usable(desc[current].lane[iterator], x) endexists
==>
var l: Lane; x: Local;
begin
  l := desc[current].lane[iterator];
  x := Usable(l, 0) ? 0 : 1;
  SbReserve(desc[current].target[iterator], l, x);
  used[l][x] := true;
  desc[current].local[iterator] := x;
  if iterator + 1 < desc[current].targets then
    iterator := iterator + 1;
    phase := R_LANE;
  else
    iterator := 0;
    phase := C_SEND;
  endif;
end;

ruleset l: Lane do
rule "dispatch: commands to a lane"
  phase = C_SEND & !sent[l] & OutTag(l) = current - 1
==>
var c: Cmd; n: Count; k: Desc;
begin
  k := current;
  n := 0;
  for i: Tslot do
    if i < desc[k].targets then
      if desc[k].lane[i] = l then
        desc[k].slot[i] := n;
        n := n + 1;
      endif;
    endif;
  endfor;
  undefine c;
  c.op := HEADER;
  c.tag := k;
  c.count := n;
  LaneCommand(l, c);
  for i: Tslot do
    if i < desc[k].targets then
      if desc[k].lane[i] = l then
        undefine c;
        c.op := TARGET;
        c.tag := k;
        c.slot := desc[k].slot[i];
        c.row := desc[k].target[i];
        c.local := desc[k].local[i];
        LaneCommand(l, c);
        assert loadn < LOADQ "read queue overflow";
        loads[loadn].lane := l;
        loads[loadn].tag := k;
        loads[loadn].slot := desc[k].slot[i];
        loadn := loadn + 1;
      endif;
    endif;
  endfor;
  sent[l] := true;
  if forall m: Lane do sent[m] endforall then
    for m: Lane do
      sent[m] := false;
    endfor;
    current := current + 1;
    iterator := 0;
    phase := P_START;
  endif;
end;
endruleset;


-- HOLDS
-- A descriptor's HOLD goes out as intake takes its header, which is once the
-- descriptor before has reserved its targets and before its own lookup. A
-- continuation's pivot is no target of the descriptor before, and its HOLD
-- holds nothing, so it is left out.

-- The HOLD finds the pivot as a target of k - 1 that has not started, or whose
-- TARGET command is still to go out, and that will write entries. A row that
-- ends with an error or empty has nothing to forward.
function BoundUnstarted(k: Desc): boolean;
var r: boolean;
begin
  r := false;
  if desc[k - 1].punknown then
    return false;
  endif;
  for i: Tslot do
    if i < desc[k - 1].targets then
      if desc[k - 1].target[i] = desc[k].pivot & desc[k - 1].outcome[i] = WRITES then
        if current = k - 1 & phase = C_SEND & !sent[desc[k - 1].lane[i]] then
          r := true;
        endif;
        for l: Lane do
          for q: 0..1 do
            if lanes[l].pair[q].header then
              if lanes[l].pair[q].tag = k - 1 then
                for s: Tslot do
                  if s < lanes[l].pair[q].received then
                    if lanes[l].pair[q].slot[s].row = desc[k].pivot
                       & !lanes[l].pair[q].slot[s].started then
                      r := true;
                    endif;
                  endif;
                endfor;
              endif;
            endif;
          endfor;
        endfor;
      endif;
    endif;
  endfor;
  return r;
end;

-- A row whose lead or pivot error is known is not held.
function KnownError(p: Pair; s: Tslot): boolean;
begin
  if !p.slot[s].loaded | !p.recip then
    return false;
  endif;
  return p.perror | desc[p.tag].outcome[p.slot[s].target] != WRITES;
end;

ruleset k: Desc do
rule "top: HOLD as the header is taken"
  k > 0 & !desc[k].hold & !desc[k].continued
  & ((current = k - 1 & phase = C_SEND) | (current = k & (phase = P_START | phase = P_BUFFER)))
==>
begin
  desc[k].hold := true;
  desc[k].bound := BoundUnstarted(k);
  for l: Lane do
    lanes[l].pending := BOUND_HOLDS;
    lanes[l].prow := desc[k].pivot;
    lanes[l].ptag := k - 1;
    for q: 0..1 do
      alias p: lanes[l].pair[q] do
        if p.header then
          for s: Tslot do
            if s < p.received then
              if p.slot[s].row = desc[k].pivot & !p.slot[s].started & !p.slot[s].marked
                 & !KnownError(p, s) then
                p.slot[s].held := true;
                p.slot[s].bound := BOUND_HOLDS & p.tag = k - 1;
              endif;
            endif;
          endfor;
        endif;
      endalias;
    endfor;
  endfor;
end;
endruleset;

-- Any other hold runs out after HOLD_CYCLES, at any step here.
ruleset l: Lane; q: 0..1; s: Tslot do
rule "lane: hold runs out"
  lanes[l].pair[q].header & s < lanes[l].pair[q].received
  & lanes[l].pair[q].slot[s].held & !lanes[l].pair[q].slot[s].bound
==>
begin
  lanes[l].pair[q].slot[s].held := false;
end;
endruleset;


-- BROADCAST ORDER

rule "top: broadcast stored pivot"
  bnext < current & ready[desc[bnext].buf] & AllAt(bnext - 1) & !Broadcasting()
==>
begin
  SbBroadcast(desc[bnext].buf, bnext);
  bnext := bnext + 1;
end;


-- MEMORY

-- Target reads, requested with the TARGET commands, return in request order.
rule "memory: load target"
  loadn > 0
==>
var f: 0..1;
begin
  alias d: loads[0]; q: lanes[loads[0].lane] do
    f := 1 - q.read;
    if q.pair[f].tag != d.tag | q.pair[f].slot[d.slot].loaded then
      error "load into a pair in use";
    endif;
    alias t: q.pair[f].slot[d.slot] do
      t.loaded := true;
      t.version := memory[t.row];
      SbSetState(d.lane, t.local, RESIDENT);
    endalias;
  endalias;
  for i: 0..LOADQ-2 do
    if i + 1 < loadn then
      loads[i] := loads[i + 1];
    endif;
  endfor;
  loadn := loadn - 1;
  undefine loads[loadn];
end;

ruleset l: Lane; x: Local do
rule "memory: accept write"
  writes[l][x].valid
==>
begin
  alias w: writes[l][x] do
    if w.version != memory[w.row] + 1 then
      error "row written out of order";
    endif;
    memory[w.row] := w.version;
    undefine w;
    w.valid := false;
  endalias;
  SbRelease(l, x);
  PivotEngines();
end;
endruleset;


-- Slot the merge works on next, MAXTARGETS for none. A pass in progress
-- finishes first, and a marked row goes first once the lane is aligned.
function MergePick(l: Lane): Count;
var pick: Count; marked: Count; aligned: boolean;
begin
  pick := MAXTARGETS;
  marked := MAXTARGETS;
  alias p: lanes[l].pair[lanes[l].read] do
    for s: Tslot do
      if s < p.count then
        if p.slot[s].started & !p.slot[s].done then
          pick := s;
        endif;
        if !p.slot[s].started & p.slot[s].marked then
          marked := s;
        endif;
      endif;
    endfor;
    if pick = MAXTARGETS then
      aligned := forall m: Lane do
        OutTag(m) = p.tag | (ALIGN_BEHIND & OutTag(m) = p.tag + 1) endforall;
      if marked < MAXTARGETS & aligned then
        pick := marked;
      else
        for s: Tslot do
          if s < p.count & pick = MAXTARGETS then
            if !p.slot[s].started & !p.slot[s].marked & !p.slot[s].held then
              pick := s;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endalias;
  return pick;
end;


-- LANES

ruleset l: Lane do

rule "lane: swap pairs"
  PairDone(lanes[l].pair[lanes[l].read]) & PairComplete(lanes[l].pair[1 - lanes[l].read])
==>
var old: 0..1;
begin
  old := lanes[l].read;
  lanes[l].read := 1 - old;
  undefine lanes[l].pair[old];
  lanes[l].pair[old].header := false;
  lanes[l].pair[old].pivot := false;
  lanes[l].pair[old].recip := false;
end;

rule "lane: merge"
  OutTag(l) >= 0 & MergePick(l) < MAXTARGETS
==>
var pick: Count; o: Out; k: Desc; kind: Kind;
begin
  pick := MergePick(l);
  alias p: lanes[l].pair[lanes[l].read] do
  k := p.tag;

  if p.slot[pick].started then
    -- finish the pass in progress
    alias s: p.slot[pick] do
      undefine o;
      o.op := TOKEN;
      o.tag := k;
      o.row := s.row;
      o.local := s.local;
      o.forward := s.marked;
      o.kind := K_WRITE;
      o.version := s.version + 1;
      s.done := true;
      TopOutput(l, o);
    endalias;
  else
    alias s: p.slot[pick] do
      -- data: the pivot and target versions of sequential execution
      if p.pivotrow != desc[k].pivot then
        error "lane merges with another pivot row";
      endif;
      if !desc[k].punknown then
        if p.pivotempty then
          error "empty pivot where sequential execution has a row";
        endif;
        if p.pivotversion != desc[k].pversion then
          error "pivot version differs from sequential execution";
        endif;
      endif;
      if !desc[k].tunknown[s.target] then
        if s.version != desc[k].tversion[s.target] then
          error "target version differs from sequential execution";
        endif;
      endif;

      if p.perror then
        kind := K_PIVOT;
      elsif desc[k].outcome[s.target] = LEAD then
        kind := K_LEAD;
      elsif desc[k].outcome[s.target] = EMPTY then
        kind := K_EMPTY;
      else
        kind := K_WRITE;
      endif;
      undefine o;
      o.tag := k;
      o.row := s.row;
      o.local := s.local;
      o.forward := s.marked;
      if kind = K_WRITE then
        o.op := FIRST;
        o.version := s.version + 1;
        s.started := true;
      else
        o.op := TOKEN;
        o.kind := kind;
        s.started := true;
        s.done := true;
      endif;
      TopOutput(l, o);
    endalias;
  endif;
  endalias;
  PivotEngines();
end;

endruleset;


-- The finished state toggles a flag, so the stuttering deadlock check does not
-- take it for a deadlock; a state whose every move leaves it unchanged still fails.
rule "finished"
  AllDone()
==>
begin
  halted := !halted;
end;


-- PROPERTIES

invariant "final memory equals sequential execution"
  AllDone() -> forall r: Row do unknown[r] | memory[r] = reference[r] endforall;


-- design review and second review cases
cover "R2: pivot lookup finds the row waiting"
  phase = P_LOOKUP & response.hit & response.state = WAITING;
cover "R2: pivot lookup finds the row resident"
  phase = P_LOOKUP & response.hit & response.state = RESIDENT;
cover "R2: pivot lookup finds the row emitting"
  phase = P_LOOKUP & response.hit & response.state = EMITTING;
cover "R2: pivot lookup finds the row writing"
  phase = P_LOOKUP & response.hit & response.state = WRITING;
cover "R2: capture refused because the row started"
  refused;
cover "R4: captured row forwarded while the lanes are on different descriptors"
  exists k: Desc do desc[k].capfilling endexists
  & exists l: Lane do !AllAt(OutTag(l)) endexists;
cover "R4: direct fill"
  exists b: Buf do staging[b].direct endexists;
cover "R5: continuation waits while a new pivot fills the other buffer"
  exists b: Buf do exists d: Buf do b != d & staging[b].count > 0 & !staging[b].broadcasting
    & staging[d].filling endexists endexists;
cover "second review 1: captured row stored while a continuation is still to broadcast"
  exists k: Desc do desc[k].capfilling & !desc[k].capdirect & bnext < k endexists;
cover "second review 2: three descriptors target one row"
  exists r: Row do forall k: Desc do
    desc[k].target[0] = r | (desc[k].targets = 2 & desc[k].target[1] = r) endforall endexists;
cover "second review 2: a target waits at intake for a release"
  phase = T_RELEASE;
cover "second review 3: captured row still loading"
  exists l: Lane do exists q: 0..1 do exists s: Tslot do
    lanes[l].pair[q].header & s < lanes[l].pair[q].received
    & lanes[l].pair[q].slot[s].marked & !lanes[l].pair[q].slot[s].loaded
  endexists endexists endexists;
cover "second review 4: captured row about to end with an error"
  exists l: Lane do
    OutTag(l) >= 0 & exists s: Tslot do
      s < lanes[l].pair[lanes[l].read].count
      & lanes[l].pair[lanes[l].read].slot[s].marked
      & !lanes[l].pair[lanes[l].read].slot[s].started
      & lanes[l].pair[lanes[l].read].recip
      & (lanes[l].pair[lanes[l].read].perror
         | desc[OutTag(l)].outcome[lanes[l].pair[lanes[l].read].slot[s].target] = LEAD)
    endexists endexists;
cover "second review 4: captured row about to end empty"
  exists l: Lane do
    OutTag(l) >= 0 & exists s: Tslot do
      s < lanes[l].pair[lanes[l].read].count
      & lanes[l].pair[lanes[l].read].slot[s].marked
      & !lanes[l].pair[lanes[l].read].slot[s].started
      & !lanes[l].pair[lanes[l].read].perror
      & desc[OutTag(l)].outcome[lanes[l].pair[lanes[l].read].slot[s].target] = EMPTY
    endexists endexists;

-- adopted rules of F1 and F2
cover "F1: captured row starts on a lane that is behind another"
  exists k: Desc do desc[k].capfilling
    & exists m: Lane do OutTag(m) = OutTag(desc[k].caplane) + 1 endexists endexists;
cover "F1: lane that is ahead holds its captured row for a lane behind"
  exists l: Lane do exists m: Lane do OutTag(m) + 1 = OutTag(l)
    & exists s: Tslot do s < lanes[l].pair[lanes[l].read].count
      & lanes[l].pair[lanes[l].read].slot[s].marked
      & !lanes[l].pair[lanes[l].read].slot[s].started
    endexists endexists endexists;
cover "F2: CAPTURE held until the previous captured fill has ended"
  exists k: Desc do desc[k].job = J_CAPTURE_NEXT endexists;
cover "F2: pivot read from memory while an earlier capture is open"
  exists k: Desc do exists j: Desc do k < j & desc[k].capture & desc[j].claimed
    & !desc[j].continued & ready[desc[j].buf] endexists endexists;

-- A held row in some lane, bound or not.
function Held(bound: boolean): boolean;
var r: boolean;
begin
  r := false;
  for l: Lane do
    for q: 0..1 do
      if lanes[l].pair[q].header then
        for s: Tslot do
          if s < lanes[l].pair[q].received then
            if lanes[l].pair[q].slot[s].held & lanes[l].pair[q].slot[s].bound = bound then
              r := true;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
  return r;
end;

cover "bound hold while the descriptor waits for a staging buffer"
  Held(true) & phase = P_BUFFER;
cover "bound hold while its TARGET commands still go out"
  Held(true) & phase = C_SEND;
cover "bound hold while a CAPTURE waits for the previous captured fill"
  Held(true) & exists k: Desc do desc[k].job = J_CAPTURE_NEXT endexists;
cover "hold of a row of an older descriptor"
  Held(false);
