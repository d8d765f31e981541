const
  NDESC: 3;
  MAXTARGETS: 2;
  NSCENARIO: 9;
  SBQ: 8;                      -- sb_ commands waiting in the top
  SBQ_OPEN: 2;                 -- lanes and memory move only while the queue holds at most this
  CMDQ: 4;                     -- cmd_ commands waiting per lane
  RDQ: 6;                      -- read stream requests
  WRQ: 4;                      -- write-back rows

  -- Adopted rules, and the repair of the index reuse (JOB_INDEX_HELD). With any of
  -- them false the model fails.
  ALIGN_BEHIND: true;          -- cmd_aligned: no lane is on an earlier descriptor
  DIRECT_ALL_PREVIOUS: true;   -- a direct fill needs every lane on the previous tag
  ONE_CAPTURE: true;           -- CAPTURE only after the previous captured fill has ended
  RELEASE_LEVEL: true;         -- a release wait reads the index table, not a release event
  JOB_INDEX_HELD: true;        -- no RESERVE of an index that a waiting pivot job names
  SELECT_ON_SEND: true;        -- the fill multiplexer selects the lane sent the CAPTURE

type
  Row: 0..3;
  Lane: 0..1;
  Buf: 0..1;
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
  SbOp: enum {LOOKUP, RESERVE, STATE, RELEASE, CLAIM, BROADCAST};
  CmdOp: enum {HEADER, TARGET, CAPTURE};
  Phase: enum {P_START, P_BUFFER, P_LOOKUP, P_ANSWER,
               T_LOOKUP, T_ANSWER, T_RELEASE, R_LANE, R_INDEX, C_SEND};
  -- pivot job: waiting for its engine, in the capture engine, in the memory engine
  Job: enum {J_NONE, J_CAPTURE_NEXT, J_READ_NEXT, J_WAIT_NEXT,
             J_REQUEST, J_ANSWER, J_ARMED, J_FALLBACK, J_FILL, J_RELEASE, J_READ};

  SbCmd: record
    valid: boolean;
    op: SbOp;
    row: Row;
    lane: Lane;
    local: Local;
    state: SbState;
    buf: Buf;
    tag: Desc;
  end;

  Response: record
    valid: boolean;
    hit: boolean;
    lane: Lane;
    local: Local;
    state: SbState;
  end;

  Cmd: record
    valid: boolean;
    op: CmdOp;
    tag: Desc;
    count: Count;
    slot: Tslot;
    row: Row;
    local: Local;
  end;

  -- lane out_ register: a first output, a token, or both idle
  Out: record
    first: boolean;
    token: boolean;
    tag: Desc;
    row: Row;
    local: Local;
    forward: boolean;
    kind: Kind;
    version: Version;
  end;

  Answer: record
    valid: boolean;
    ok: boolean;
  end;

  -- fill port register: a captured row's first entry or end, or a whole row from memory
  Fill: record
    valid: boolean;
    first: boolean;
    last: boolean;
    empty: boolean;            -- fill_empty
    discard: boolean;          -- error token: drop the fill
    direct: boolean;
    buf: Buf;
    tag: Desc;
    row: Row;
    version: Version;
  end;

  -- broadcast register and lane pivot-port register
  Bcast: record
    valid: boolean;
    recip: boolean;            -- false: pivot entries, true: reciprocal
    tag: Desc;
    row: Row;
    version: Version;
    empty: boolean;
    perror: boolean;
  end;

  Read: record
    tobuf: boolean;
    buf: Buf;
    lane: Lane;
    tag: Desc;
    slot: Tslot;
  end;

  Write: record
    row: Row;
    version: Version;
    lane: Lane;
    local: Local;
  end;

  Slot: record
    row: Row;
    local: Local;
    target: Tslot;
    loaded: boolean;
    version: Version;
    started: boolean;
    done: boolean;
    marked: boolean;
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
    cmdin: Cmd;                -- cmd_ input register
    pivotin: Bcast;            -- pivot-port register
    aligned: boolean;          -- cmd_aligned input register
    out: Out;                  -- out_ register
    answer: Answer;            -- out_capture register
  end;

  Entry: record
    valid: boolean;
    row: Row;
    state: SbState;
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
    pversion: Version;
    punknown: boolean;
    tversion: array [Tslot] of Version;
    tunknown: array [Tslot] of boolean;
    claimed: boolean;
    buf: Buf;
    lane: array [Tslot] of Lane;
    local: array [Tslot] of Local;
    slot: array [Tslot] of Tslot;
    broadcast: boolean;
    finished: Count;
    job: Job;
    released: boolean;         -- release event seen by a waiting engine
    capture: boolean;          -- the fill multiplexer selects caplane
    caplane: Lane;             -- scoreboard index of the pivot's row
    caplocal: Local;
    capfilling: boolean;
    capdirect: boolean;
  end;

var
  scenario: 0..NSCENARIO-1;
  desc: array [Desc] of Descriptor;
  reference: array [Row] of Version;
  unknown: array [Row] of boolean;
  memory: array [Row] of Version;

  -- top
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
  sbq: array [0..SBQ-1] of SbCmd;
  sbn: 0..SBQ;
  sbout: SbCmd;                -- sb_ output register
  cmdq: array [Lane] of array [0..CMDQ-1] of Cmd;
  cmdn: array [Lane] of 0..CMDQ;
  cmdout: array [Lane] of Cmd; -- cmd_ output registers
  alignedout: array [Lane] of boolean;  -- cmd_aligned output registers
  rdq: array [0..RDQ-1] of Read;
  rdn: 0..RDQ;
  wrq: array [0..WRQ-1] of Write;
  wrn: 0..WRQ;
  fillout: Fill;               -- pivot fill port register

  -- pivot partition
  sbin: SbCmd;                 -- sb_ input register
  sb: array [Lane] of array [Local] of Entry;
  staging: array [Buf] of Staging;
  response: Response;          -- LOOKUP answer register
  free: array [Buf] of boolean;  -- sb_buffer_free register
  busy: boolean;               -- sb_bcast_busy register
  bcast: Bcast;                -- broadcast register
  recipnext: boolean;          -- a stored broadcast sends its reciprocal next cycle
  recipbuf: Buf;

  lanes: array [Lane] of LaneState;
  halted: boolean;


-- QUEUES

procedure SbPush(op: SbOp; row: Row; lane: Lane; local: Local; state: SbState; buf: Buf; tag: Desc);
begin
  if sbn = SBQ then
    error "sb_ command queue overflow";
  endif;
  undefine sbq[sbn];
  sbq[sbn].valid := true;
  sbq[sbn].op := op;
  switch op
  case LOOKUP:
    sbq[sbn].row := row;
  case RESERVE:
    sbq[sbn].row := row;
    sbq[sbn].lane := lane;
    sbq[sbn].local := local;
  case STATE:
    sbq[sbn].lane := lane;
    sbq[sbn].local := local;
    sbq[sbn].state := state;
  case RELEASE:
    sbq[sbn].lane := lane;
    sbq[sbn].local := local;
  case CLAIM:
    sbq[sbn].buf := buf;
  case BROADCAST:
    sbq[sbn].buf := buf;
    sbq[sbn].tag := tag;
  endswitch;
  sbn := sbn + 1;
end;

procedure CmdPush(l: Lane; c: Cmd);
begin
  if cmdn[l] = CMDQ then
    error "cmd_ queue overflow";
  endif;
  cmdq[l][cmdn[l]] := c;
  cmdn[l] := cmdn[l] + 1;
end;

procedure ReadPush(r: Read);
begin
  if rdn = RDQ then
    error "read queue overflow";
  endif;
  rdq[rdn] := r;
  rdn := rdn + 1;
end;

procedure PivotRead(k: Desc);
var r: Read;
begin
  undefine r;
  r.tobuf := true;
  r.buf := desc[k].buf;
  r.tag := k;
  ReadPush(r);
end;

-- Release as the top issues it: index table, event for a waiting dispatch, sb_ command.
procedure Release(l: Lane; x: Local);
begin
  SbPush(RELEASE, 0, l, x, WAITING, 0, 0);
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


-- LEVELS

function OutTag(l: Lane): Tag;
begin
  return lanes[l].pair[lanes[l].read].tag;
end;

function AllAt(t: Tag): boolean;
begin
  return forall l: Lane do OutTag(l) = t endforall;
end;

function InCapture(k: Desc): boolean;
begin
  return desc[k].job = J_REQUEST | desc[k].job = J_ANSWER | desc[k].job = J_ARMED
         | desc[k].job = J_FALLBACK | desc[k].job = J_FILL;
end;

function CaptureBusy(): boolean;
begin
  return exists k: Desc do InCapture(k) endexists;
end;

function MemoryBusy(): boolean;
begin
  return exists k: Desc do desc[k].job = J_RELEASE | desc[k].job = J_READ endexists;
end;

-- A pivot job that may still wait for the release of its row's index.
function JobWaits(k: Desc): boolean;
begin
  return desc[k].job = J_CAPTURE_NEXT | desc[k].job = J_WAIT_NEXT | desc[k].job = J_REQUEST
         | desc[k].job = J_ANSWER | desc[k].job = J_FALLBACK | desc[k].job = J_RELEASE;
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

function MergePick(l: Lane): Count;
var pick: Count; marked: Count;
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
      if marked < MAXTARGETS & lanes[l].aligned then
        pick := marked;
      else
        for s: Tslot do
          if s < p.count & pick = MAXTARGETS then
            if !p.slot[s].started & !p.slot[s].marked then
              pick := s;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endalias;
  return pick;
end;


-- PIVOT PARTITION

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
  if staging[b].broadcasting then
    error "fill into a staging buffer that is broadcasting";
  endif;
end;

procedure PivotCycle();
var hit: boolean; next: Bcast;
begin
  undefine next;
  next.valid := false;
  undefine response;
  response.valid := false;

  -- reciprocal of a stored broadcast
  if recipnext then
    alias s: staging[recipbuf] do
      next.valid := true;
      next.recip := true;
      next.tag := s.tag;
      next.perror := s.empty;
      s.count := s.count - 1;
      s.broadcasting := false;
      undefine s.tag;
    endalias;
    recipnext := false;
    undefine recipbuf;
  endif;

  -- fill port
  if fillout.valid then
    alias f: fillout; s: staging[fillout.buf] do
    if f.first then
      FillCheck(f.buf, f.tag);
      if s.filling then
        error "two fills into one staging buffer";
      endif;
      s.filling := !f.last;
      s.has := f.last;
      s.row := f.row;
      s.version := f.version;
      s.empty := false;
      if f.direct then
        if next.valid then
          error "broadcast register carries two pivots";
        endif;
        s.broadcasting := true;
        s.direct := true;
        s.tag := f.tag;
        next.valid := true;
        next.recip := false;
        next.tag := f.tag;
        next.row := f.row;
        next.version := f.version;
        next.empty := false;
      endif;
    elsif f.last then
      if !s.filling then
        error "end of a fill that did not start";
      endif;
      s.filling := false;
      s.has := true;
      if s.direct then
        if next.valid then
          error "broadcast register carries two pivots";
        endif;
        next.valid := true;
        next.recip := true;
        next.tag := s.tag;
        next.perror := false;
        s.count := s.count - 1;
        s.broadcasting := false;
        s.direct := false;
        undefine s.tag;
      endif;
    elsif f.empty then
      FillCheck(f.buf, f.tag);
      s.has := true;
      s.row := f.row;
      s.empty := true;
      undefine s.version;
    else
      -- discard: the pivot comes from memory later
      s.has := false;
    endif;
    endalias;
  endif;

  -- command input register
  if sbin.valid then
    alias c: sbin do
    switch c.op
    case LOOKUP:
      hit := false;
      for l: Lane do
        for x: Local do
          if sb[l][x].valid then
            if sb[l][x].row = c.row then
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
    case RESERVE:
      if sb[c.lane][c.local].valid then
        error "RESERVE of an index in use";
      endif;
      for l: Lane do
        for x: Local do
          if sb[l][x].valid then
            if sb[l][x].row = c.row then
              error "RESERVE of a row that has an entry";
            endif;
          endif;
        endfor;
      endfor;
      sb[c.lane][c.local].valid := true;
      sb[c.lane][c.local].row := c.row;
      sb[c.lane][c.local].state := WAITING;
    case STATE:
      alias e: sb[c.lane][c.local] do
        if !e.valid then
          error "STATE of a free index";
        endif;
        if !((c.state = RESIDENT & e.state = WAITING)
             | (c.state = EMITTING & e.state = RESIDENT)
             | (c.state = WRITING & e.state = EMITTING)) then
          error "STATE out of order";
        endif;
        e.state := c.state;
      endalias;
    case RELEASE:
      if !sb[c.lane][c.local].valid then
        error "RELEASE of a free index";
      endif;
      undefine sb[c.lane][c.local];
      sb[c.lane][c.local].valid := false;
    case CLAIM:
      if staging[c.buf].count = NDESC then
        error "claim count overflow";
      endif;
      staging[c.buf].count := staging[c.buf].count + 1;
    case BROADCAST:
      alias s: staging[c.buf] do
        if s.count = 0 | !s.has | s.filling
           | exists b: Buf do staging[b].broadcasting endexists then
          error "BROADCAST of a buffer that is not ready";
        endif;
        if s.row != desc[c.tag].pivot then
          error "staging buffer holds another row";
        endif;
        if next.valid then
          error "broadcast register carries two pivots";
        endif;
        s.broadcasting := true;
        s.direct := false;
        s.tag := c.tag;
        next.valid := true;
        next.recip := false;
        next.tag := c.tag;
        next.row := s.row;
        next.empty := s.empty;
        if !s.empty then
          next.version := s.version;
        endif;
        recipnext := true;
        recipbuf := c.buf;
      endalias;
    endswitch;
    endalias;
  endif;

  bcast := next;
  for b: Buf do
    free[b] := staging[b].count = 0 & !staging[b].filling & !staging[b].broadcasting;
  endfor;
  busy := exists b: Buf do staging[b].broadcasting endexists;
end;


-- LANES

procedure LanePivotPort(l: Lane);
var f: 0..1;
begin
  f := 1 - lanes[l].read;
  alias v: lanes[l].pivotin; p: lanes[l].pair[f] do
  if v.valid then
    if !v.recip then
      if OutTag(l) != v.tag - 1 | p.pivot | (!isundefined(p.tag) & p.tag != v.tag) then
        error "pivot broadcast into a pair in use";
      endif;
      p.tag := v.tag;
      p.pivot := true;
      p.pivotrow := v.row;
      p.pivotempty := v.empty;
      if !v.empty then
        p.pivotversion := v.version;
      endif;
    else
      if isundefined(p.tag) | p.tag != v.tag | !p.pivot | p.recip then
        error "reciprocal for a pair without its pivot";
      endif;
      p.recip := true;
      p.perror := v.perror | p.pivotempty;
      desc[v.tag].broadcast := true;
    endif;
  endif;
  endalias;
end;

procedure LaneCommand(l: Lane);
var f: 0..1; found: boolean;
begin
  f := 1 - lanes[l].read;
  undefine lanes[l].answer;
  lanes[l].answer.valid := false;
  alias c: lanes[l].cmdin; p: lanes[l].pair[f] do
  if c.valid then
    switch c.op
    case HEADER:
      if OutTag(l) != c.tag - 1 | p.header | (!isundefined(p.tag) & p.tag != c.tag) then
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
              found := true;
            endif;
          endif;
        endfor;
      endfor;
      lanes[l].answer.valid := true;
      lanes[l].answer.ok := found;
    endswitch;
  endif;
  endalias;
end;

procedure LaneMerge(l: Lane; go: boolean);
var pick: Count; k: Desc; kind: Kind; old: 0..1;
begin
  undefine lanes[l].out;
  lanes[l].out.first := false;
  lanes[l].out.token := false;
  if go & OutTag(l) >= 0 then
    pick := MergePick(l);
    if pick < MAXTARGETS then
      alias p: lanes[l].pair[lanes[l].read]; s: lanes[l].pair[lanes[l].read].slot[pick];
            o: lanes[l].out do
      k := p.tag;
      o.tag := k;
      o.row := s.row;
      o.local := s.local;
      o.forward := s.marked;
      if s.started then
        o.token := true;
        o.kind := K_WRITE;
        o.version := s.version + 1;
        s.done := true;
      else
        if p.pivotrow != desc[k].pivot then
          error "lane merges with another pivot row";
        endif;
        if !desc[k].punknown then
          if p.pivotempty | p.perror then
            error "pivot error where sequential execution has a row";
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
        s.started := true;
        if kind = K_WRITE then
          o.first := true;
          o.version := s.version + 1;
        else
          o.token := true;
          o.kind := kind;
          s.done := true;
        endif;
      endif;
      endalias;
    endif;
  endif;

  -- swap when the read pair is done and the fill pair complete
  if PairDone(lanes[l].pair[lanes[l].read]) & PairComplete(lanes[l].pair[1 - lanes[l].read]) then
    old := lanes[l].read;
    lanes[l].read := 1 - old;
    undefine lanes[l].pair[old];
    lanes[l].pair[old].header := false;
    lanes[l].pair[old].pivot := false;
    lanes[l].pair[old].recip := false;
  endif;
end;


-- TOP

-- Lane out_ registers as the top sees them this cycle; the fill multiplexer is combinational.
procedure TopOutputs(var fill: Fill; var fillbusy: boolean);
var c: DescCount; w: Write;
begin
  for l: Lane do
    alias o: lanes[l].out do
    if o.first | o.token then
      c := NDESC;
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
        if fillbusy then
          error "fill port carries two captured rows";
        endif;
        fillbusy := true;
        fill.valid := true;
        fill.buf := desc[c].buf;
        fill.tag := c;
        fill.row := o.row;
        fill.first := false;
        fill.last := false;
        fill.empty := false;
        fill.discard := false;
        fill.direct := false;
      endif;

      if o.first then
        SbPush(STATE, 0, l, o.local, EMITTING, 0, 0);
        if o.forward then
          if exists k: Desc do k != c & desc[k].capfilling endexists then
            error "fill port carries two captured rows";
          endif;
          desc[c].capfilling := true;
          fill.first := true;
          fill.version := o.version;
          -- direct when c broadcasts next and every lane shows tag(c - 1)
          if bnext = c & (AllAt(c - 1) | !DIRECT_ALL_PREVIOUS) & !busy then
            fill.direct := true;
            desc[c].capdirect := true;
            bnext := bnext + 1;
          endif;
        endif;
      else
        desc[o.tag].finished := desc[o.tag].finished + 1;
        if o.kind = K_WRITE then
          SbPush(STATE, 0, l, o.local, WRITING, 0, 0);
          if wrn = WRQ then
            error "write queue overflow";
          endif;
          undefine w;
          w.row := o.row;
          w.version := o.version;
          w.lane := l;
          w.local := o.local;
          wrq[wrn] := w;
          wrn := wrn + 1;
        else
          Release(l, o.local);
        endif;
        if o.forward then
          switch o.kind
          case K_WRITE:
            if !desc[c].capfilling then
              error "captured row forwarded without its first entries";
            endif;
            fill.last := true;
            ready[desc[c].buf] := true;
            desc[c].job := J_NONE;
          case K_EMPTY:
            fill.empty := true;
            ready[desc[c].buf] := true;
            desc[c].job := J_NONE;
          else
            fill.discard := true;
            PivotRead(c);
            desc[c].job := J_FILL;
          endswitch;
          desc[c].capture := false;
          desc[c].capfilling := false;
          desc[c].capdirect := false;
          undefine desc[c].caplane;
          undefine desc[c].caplocal;
        endif;
      endif;
    endif;
    endalias;
  endfor;
end;

-- Captures and memory reads have an engine each. A job waits for its engine
-- in the job slot, and the dispatch claims no buffer while it does.
procedure PivotControl();
var c: Cmd;
begin
  for k: Desc do
    alias d: desc[k] do
    switch d.job
    case J_CAPTURE_NEXT:
      if !ONE_CAPTURE | !CaptureBusy() then
        d.job := J_REQUEST;
      endif;
    case J_READ_NEXT:
      if !MemoryBusy() then
        PivotRead(k);
        d.job := J_READ;
      endif;
    case J_WAIT_NEXT:
      if !MemoryBusy() then
        d.released := false;
        d.job := J_RELEASE;
      endif;

    -- A row released since its lookup is read without a CAPTURE. Otherwise it
    -- may have started meanwhile, and the lane then refuses.
    case J_REQUEST:
      if !used[d.caplane][d.caplocal] then
        PivotRead(k);
        d.job := J_FILL;
      else
        undefine c;
        c.valid := true;
        c.op := CAPTURE;
        c.row := d.pivot;
        CmdPush(d.caplane, c);
        d.capture := SELECT_ON_SEND;
        d.job := J_ANSWER;
      endif;
    case J_ANSWER:
      if lanes[d.caplane].answer.valid then
        if lanes[d.caplane].answer.ok then
          d.capture := true;
          d.job := J_ARMED;
        else
          d.capture := false;
          d.released := false;
          d.job := J_FALLBACK;
        endif;
      endif;
    case J_FALLBACK:
      if JobReleaseSeen(k) then
        PivotRead(k);
        d.job := J_FILL;
      endif;
    case J_RELEASE:
      if JobReleaseSeen(k) then
        PivotRead(k);
        d.job := J_READ;
      endif;
    else
    endswitch;
    endalias;
  endfor;
end;

procedure Dispatch(pick: Lane);
var c: Cmd; r: Read; n: Count; k: Desc; done: boolean;
begin
  switch phase
  case P_START:
    if current < NDESC then
      k := current;
      if desc[k].continued then
        SbPush(CLAIM, 0, 0, 0, WAITING, desc[k - 1].buf, 0);
        desc[k].buf := desc[k - 1].buf;
        desc[k].claimed := true;
        iterator := 0;
        phase := T_LOOKUP;
      else
        phase := P_BUFFER;
      endif;
    endif;

  case P_BUFFER:
    -- lowest buffer whose sb_buffer_free shows free
    if !JobNext() & exists b: Buf do free[b] endexists then
      k := current;
      desc[k].buf := free[0] ? 0 : 1;
      desc[k].claimed := true;
      ready[desc[k].buf] := false;
      SbPush(CLAIM, 0, 0, 0, WAITING, desc[k].buf, 0);
      phase := P_LOOKUP;
    endif;

  case P_LOOKUP:
    SbPush(LOOKUP, desc[current].pivot, 0, 0, WAITING, 0, 0);
    phase := P_ANSWER;

  -- the pivot job goes to the job slot, and the dispatch goes on with the targets
  case P_ANSWER:
    if response.valid then
      k := current;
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
      iterator := 0;
      phase := T_LOOKUP;
    endif;

  case T_LOOKUP:
    SbPush(LOOKUP, desc[current].target[iterator], 0, 0, WAITING, 0, 0);
    phase := T_ANSWER;

  case T_ANSWER:
    if response.valid then
      if response.hit then
        waitlane := response.lane;
        waitlocal := response.local;
        released := false;
        phase := T_RELEASE;
      elsif iterator + 1 < desc[current].targets then
        iterator := iterator + 1;
        phase := T_LOOKUP;
      else
        iterator := 0;
        phase := R_LANE;
      endif;
    endif;

  case T_RELEASE:
    if ReleaseSeen() then
      undefine waitlane;
      undefine waitlocal;
      released := false;
      phase := T_LOOKUP;
    endif;

  case R_LANE:
    desc[current].lane[iterator] := pick;
    phase := R_INDEX;

  case R_INDEX:
    alias l: desc[current].lane[iterator] do
    if Usable(l, 0) | Usable(l, 1) then
      desc[current].local[iterator] := Usable(l, 0) ? 0 : 1;
      used[l][desc[current].local[iterator]] := true;
      SbPush(RESERVE, desc[current].target[iterator], l, desc[current].local[iterator],
             WAITING, 0, 0);
      if iterator + 1 < desc[current].targets then
        iterator := iterator + 1;
        phase := R_LANE;
      else
        iterator := 0;
        phase := C_SEND;
      endif;
    endif;
    endalias;

  case C_SEND:
    k := current;
    for l: Lane do
      if !sent[l] & OutTag(l) = k - 1 then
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
        c.valid := true;
        c.op := HEADER;
        c.tag := k;
        c.count := n;
        CmdPush(l, c);
        for i: Tslot do
          if i < desc[k].targets then
            if desc[k].lane[i] = l then
              undefine c;
              c.valid := true;
              c.op := TARGET;
              c.tag := k;
              c.slot := desc[k].slot[i];
              c.row := desc[k].target[i];
              c.local := desc[k].local[i];
              CmdPush(l, c);
              undefine r;
              r.tobuf := false;
              r.lane := l;
              r.tag := k;
              r.slot := desc[k].slot[i];
              ReadPush(r);
            endif;
          endif;
        endfor;
        sent[l] := true;
      endif;
    endfor;
    done := forall l: Lane do sent[l] endforall;
    if done then
      for l: Lane do
        sent[l] := false;
      endfor;
      current := current + 1;
      iterator := 0;
      phase := P_START;
    endif;
  endswitch;
end;


-- MEMORY AND READ ROUTER

procedure Memory(rd: boolean; wa: boolean; var fill: Fill; fillbusy: boolean);
var f: 0..1;
begin
  -- Read stream head. A pivot waits while a captured row holds the fill port,
  -- and while the capture of an earlier descriptor is pending or armed.
  if rd & rdn > 0 then
    alias r: rdq[0] do
    if r.tobuf then
      if !fillbusy & !exists k: Desc do k < r.tag
           & (desc[k].job = J_ANSWER | desc[k].job = J_ARMED) endexists then
        fill.valid := true;
        fill.first := true;
        fill.last := true;
        fill.empty := false;
        fill.discard := false;
        fill.direct := false;
        fill.buf := r.buf;
        fill.tag := r.tag;
        fill.row := desc[r.tag].pivot;
        fill.version := memory[desc[r.tag].pivot];
        ready[r.buf] := true;
        desc[r.tag].job := J_NONE;
        undefine desc[r.tag].caplane;
        undefine desc[r.tag].caplocal;
        for i: 0..RDQ-2 do
          if i + 1 < rdn then
            rdq[i] := rdq[i + 1];
          endif;
        endfor;
        rdn := rdn - 1;
        undefine rdq[rdn];
      endif;
    else
      -- the router sends a target's beats after its TARGET command
      f := 1 - lanes[r.lane].read;
      alias p: lanes[r.lane].pair[f] do
      if !isundefined(p.tag) & p.header then
        if p.tag = r.tag & r.slot < p.received then
          alias t: p.slot[r.slot] do
            if t.loaded then
              error "load into a loaded slot";
            endif;
            t.loaded := true;
            t.version := memory[t.row];
            SbPush(STATE, 0, r.lane, t.local, RESIDENT, 0, 0);
          endalias;
          for i: 0..RDQ-2 do
            if i + 1 < rdn then
              rdq[i] := rdq[i + 1];
            endif;
          endfor;
          rdn := rdn - 1;
          undefine rdq[rdn];
        endif;
      endif;
      endalias;
    endif;
    endalias;
  endif;

  -- write acceptance, release once the last beat is accepted
  if wa & wrn > 0 then
    alias w: wrq[0] do
      if w.version != memory[w.row] + 1 then
        error "row written out of order";
      endif;
      memory[w.row] := w.version;
      Release(w.lane, w.local);
    endalias;
    for i: 0..WRQ-2 do
      if i + 1 < wrn then
        wrq[i] := wrq[i + 1];
      endif;
    endfor;
    wrn := wrn - 1;
    undefine wrq[wrn];
  endif;
end;


-- SCENARIOS

procedure Accept(k: Desc; p: Row; n: Count; a: Row; b: Row; oa: Outcome);
begin
  undefine desc[k];
  desc[k].pivot := p;
  desc[k].targets := n;
  desc[k].target[0] := a;
  desc[k].outcome[0] := oa;
  if n = 2 then
    desc[k].target[1] := b;
    desc[k].outcome[1] := WRITES;
  endif;
  desc[k].continued := k > 0 & desc[k - 1].pivot = p;
  desc[k].claimed := false;
  desc[k].broadcast := false;
  desc[k].finished := 0;
  desc[k].capture := false;
  desc[k].capfilling := false;
  desc[k].capdirect := false;
  desc[k].job := J_NONE;
  desc[k].released := false;
  desc[k].pversion := reference[p];
  desc[k].punknown := unknown[p];
  for i: Tslot do
    if i < n then
      desc[k].tversion[i] := reference[desc[k].target[i]];
      desc[k].tunknown[i] := unknown[desc[k].target[i]];
    endif;
  endfor;
  for i: Tslot do
    if i < n then
      alias t: desc[k].target[i] do
        if desc[k].punknown then
          unknown[t] := true;
        elsif desc[k].outcome[i] != LEAD & !unknown[t] then
          reference[t] := reference[t] + 1;
          if desc[k].outcome[i] = EMPTY then
            unknown[t] := true;
          endif;
        endif;
      endalias;
    endif;
  endfor;
end;

-- Rows A, B, C, D are 0 to 3. Each list is a case of the design reviews; the
-- message model covers every other list of three rows.
ruleset z: 0..NSCENARIO-1 do
startstate "scenario"
begin
  undefine desc;
  undefine sb;
  undefine staging;
  undefine lanes;
  undefine sbq;
  undefine cmdq;
  undefine cmdout;
  undefine rdq;
  undefine wrq;
  undefine waitlane;
  undefine waitlocal;
  undefine recipbuf;
  scenario := z;
  halted := false;
  for r: Row do
    reference[r] := 0;
    unknown[r] := false;
    memory[r] := 0;
  endfor;
  switch z
  case 0:
    -- chain: every pivot was a target of the descriptor before (R2, second review 3)
    Accept(0, 0, 1, 1, 1, WRITES);
    Accept(1, 1, 1, 2, 2, WRITES);
    Accept(2, 2, 1, 0, 0, WRITES);
  case 1:
    -- continued pivot, then a new one forwarded across it (R5, second review 1)
    Accept(0, 0, 1, 1, 1, WRITES);
    Accept(1, 0, 1, 2, 2, WRITES);
    Accept(2, 1, 1, 2, 2, WRITES);
  case 2:
    -- one row targeted by three descriptors (second review 2)
    Accept(0, 0, 1, 2, 2, WRITES);
    Accept(1, 1, 1, 2, 2, WRITES);
    Accept(2, 0, 1, 2, 2, WRITES);
  case 3:
    -- uneven lanes, next pivot captured behind a continuation (R4)
    Accept(0, 0, 1, 1, 1, WRITES);
    Accept(1, 0, 1, 2, 2, WRITES);
    Accept(2, 1, 1, 0, 0, WRITES);
  case 4:
    -- two later pivots both targets of the first descriptor
    Accept(0, 0, 2, 1, 2, WRITES);
    Accept(1, 1, 1, 0, 0, WRITES);
    Accept(2, 2, 1, 0, 0, WRITES);
  case 5:
    -- captured row ends with a lead error (second review 4)
    Accept(0, 0, 2, 1, 2, LEAD);
    Accept(1, 1, 1, 2, 2, WRITES);
    Accept(2, 0, 1, 1, 1, WRITES);
  case 6:
    -- captured row ends empty, so the next pivot is empty (second review 4)
    Accept(0, 0, 1, 1, 1, EMPTY);
    Accept(1, 1, 1, 2, 2, WRITES);
    Accept(2, 2, 1, 0, 0, WRITES);
  case 7:
    -- forwarded pivot whose descriptor waits for a target in flight (R2)
    Accept(0, 0, 2, 1, 2, WRITES);
    Accept(1, 1, 1, 2, 2, WRITES);
    Accept(2, 2, 1, 1, 1, WRITES);
  case 8:
    -- a capture job waits for the engine while its row is released and its
    -- index taken by a new target (row D, the only list with a fourth row)
    Accept(0, 0, 2, 1, 2, WRITES);
    Accept(1, 1, 1, 3, 3, WRITES);
    Accept(2, 2, 1, 0, 0, WRITES);
  endswitch;

  current := 0;
  phase := P_START;
  iterator := 0;
  released := false;
  bnext := 0;
  sbn := 0;
  rdn := 0;
  wrn := 0;
  sbout.valid := false;
  sbin.valid := false;
  response.valid := false;
  fillout.valid := false;
  bcast.valid := false;
  busy := false;
  recipnext := false;
  for b: Buf do
    ready[b] := false;
    free[b] := true;
    staging[b].count := 0;
    staging[b].filling := false;
    staging[b].broadcasting := false;
    staging[b].direct := false;
    staging[b].has := false;
    staging[b].empty := false;
  endfor;
  for l: Lane do
    sent[l] := false;
    cmdn[l] := 0;
    cmdout[l].valid := false;
    for x: Local do
      used[l][x] := false;
      sb[l][x].valid := false;
    endfor;
    lanes[l].read := 0;
    lanes[l].pair[0].tag := -1;
    lanes[l].pair[0].header := true;
    lanes[l].pair[0].count := 0;
    lanes[l].pair[0].received := 0;
    lanes[l].pair[0].pivot := true;
    lanes[l].pair[0].recip := true;
    lanes[l].pair[1].header := false;
    lanes[l].pair[1].pivot := false;
    lanes[l].pair[1].recip := false;
    lanes[l].cmdin.valid := false;
    lanes[l].pivotin.valid := false;
    lanes[l].aligned := false;
    alignedout[l] := false;
    lanes[l].out.first := false;
    lanes[l].out.token := false;
    lanes[l].answer.valid := false;
  endfor;
end;
endruleset;


-- CLOCK

function AllDone(): boolean;
begin
  return current = NDESC & bnext = NDESC & sbn = 0 & rdn = 0 & wrn = 0
         & (forall k: Desc do desc[k].job = J_NONE endforall)
         & !sbout.valid & !sbin.valid & !fillout.valid & !bcast.valid & !recipnext
         & (forall l: Lane do cmdn[l] = 0 & !cmdout[l].valid & !lanes[l].cmdin.valid
              & !lanes[l].pivotin.valid & !lanes[l].out.first & !lanes[l].out.token
              & PairDone(lanes[l].pair[lanes[l].read]) endforall)
         & (forall k: Desc do desc[k].finished = desc[k].targets endforall)
         & (forall l: Lane do forall x: Local do !sb[l][x].valid endforall endforall);
end;

-- Each cycle every register moves. The free choices are whether each lane's
-- merge advances, whether the read stream returns its head and whether the
-- memory accepts a row write; pick is the lane for the target being placed.
-- Real rows take 16 or more cycles each, so the sb_ events of a row are far
-- apart. The model's rows take one or two cycles, so lanes and memory hold
-- while the sb_ queue is backed up, which keeps the queue bounded.
ruleset go0: boolean; go1: boolean; rd: boolean; wa: boolean; pick: Lane do
rule "clock"
  !AllDone() & (sbn > SBQ_OPEN -> !go0 & !go1 & !rd & !wa)
==>
var fill: Fill; fillbusy: boolean; aligned: array [Lane] of boolean;
begin
  -- partition outputs as registered at the end of the last cycle
  undefine fill;
  fill.valid := false;
  fillbusy := false;

  -- top: lane outputs, fill multiplexer, pivot engines, dispatch, broadcast order
  TopOutputs(fill, fillbusy);
  PivotControl();
  Dispatch(pick);
  if bnext < current then
    if desc[bnext].claimed & ready[desc[bnext].buf] & AllAt(bnext - 1) & !busy then
      SbPush(BROADCAST, 0, 0, 0, WAITING, desc[bnext].buf, bnext);
      bnext := bnext + 1;
    endif;
  endif;
  for l: Lane do
    aligned[l] := forall m: Lane do
      OutTag(m) = OutTag(l) | (ALIGN_BEHIND & OutTag(m) = OutTag(l) + 1) endforall;
  endfor;
  Memory(rd, wa, fill, fillbusy);

  -- pivot partition: fill port, command input, broadcast register
  PivotCycle();

  -- Lanes: pivot port, command input, merge and swap. A CAPTURE marks the row
  -- before the merge decides, so the answer and the row's first output can
  -- leave in the same cycle.
  for l: Lane do
    LanePivotPort(l);
    LaneCommand(l);
  endfor;
  LaneMerge(0, go0);
  LaneMerge(1, go1);

  -- boundary registers
  fillout := fill;
  sbin := sbout;
  if sbn > 0 then
    sbout := sbq[0];
    for i: 0..SBQ-2 do
      if i + 1 < sbn then
        sbq[i] := sbq[i + 1];
      endif;
    endfor;
    sbn := sbn - 1;
    undefine sbq[sbn];
  else
    undefine sbout;
    sbout.valid := false;
  endif;
  for l: Lane do
    lanes[l].pivotin := bcast;
    lanes[l].aligned := alignedout[l];
    lanes[l].cmdin := cmdout[l];
    if cmdn[l] > 0 then
      cmdout[l] := cmdq[l][0];
      for i: 0..CMDQ-2 do
        if i + 1 < cmdn[l] then
          cmdq[l][i] := cmdq[l][i + 1];
        endif;
      endfor;
      cmdn[l] := cmdn[l] - 1;
      undefine cmdq[l][cmdn[l]];
    else
      undefine cmdout[l];
      cmdout[l].valid := false;
    endif;
  endfor;
  alignedout := aligned;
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

cover "pivot lookup finds the row waiting"
  phase = P_ANSWER & response.valid & response.hit & response.state = WAITING;
cover "pivot lookup finds the row resident"
  phase = P_ANSWER & response.valid & response.hit & response.state = RESIDENT;
cover "pivot lookup finds the row emitting"
  phase = P_ANSWER & response.valid & response.hit & response.state = EMITTING;
cover "pivot lookup finds the row writing"
  phase = P_ANSWER & response.valid & response.hit & response.state = WRITING;
cover "capture refused"
  exists k: Desc do desc[k].job = J_ANSWER & lanes[desc[k].caplane].answer.valid
    & !lanes[desc[k].caplane].answer.ok endexists;
cover "direct fill"
  fillout.valid & fillout.direct;
cover "stored capture"
  fillout.valid & fillout.first & !fillout.last & !fillout.direct;
cover "release seen while the lookup answer was in flight"
  (phase = T_ANSWER | phase = P_ANSWER) & sbin.valid & sbin.op = RELEASE;
cover "buffer claim in flight while the level shows free"
  exists b: Buf do free[b] & ((sbout.valid & sbout.op = CLAIM & sbout.buf = b)
    | (sbin.valid & sbin.op = CLAIM & sbin.buf = b)) endexists;
cover "lanes on different descriptors"
  OutTag(0) != OutTag(1);
cover "captured row ends with an error"
  fillout.valid & fillout.discard;
cover "captured row ends empty"
  fillout.valid & fillout.empty;

-- adopted rules of F1, F2 and F4
cover "F1: captured row starts on a lane that is behind another"
  exists l: Lane do lanes[l].out.first & lanes[l].out.forward
    & exists m: Lane do OutTag(m) = lanes[l].out.tag + 1 endexists endexists;
cover "F1: lane that is ahead holds its captured row for a lane behind"
  exists l: Lane do exists m: Lane do OutTag(m) + 1 = OutTag(l)
    & exists s: Tslot do s < lanes[l].pair[lanes[l].read].count
      & lanes[l].pair[lanes[l].read].slot[s].marked
      & !lanes[l].pair[lanes[l].read].slot[s].started
    endexists endexists endexists;
cover "F2: CAPTURE held until the previous captured fill has ended"
  exists k: Desc do desc[k].job = J_CAPTURE_NEXT endexists & CaptureBusy();
cover "F2: buffer claimed while an earlier capture is open"
  exists k: Desc do exists j: Desc do k < j & InCapture(k) & desc[j].claimed
    & !desc[j].continued endexists endexists;
cover "F2: capture falls back to memory while another descriptor's read is pending"
  exists k: Desc do exists j: Desc do desc[k].job = J_FALLBACK
    & (desc[j].job = J_READ | desc[j].job = J_RELEASE) endexists endexists;
cover "F2: memory pivot entry waits while a captured lane sends"
  rdn > 0 & rdq[0].tobuf
  & exists l: Lane do (lanes[l].out.first | lanes[l].out.token) & lanes[l].out.forward endexists;
cover "F5: RESERVE passes over an index that a waiting pivot job names"
  phase = R_INDEX & exists k: Desc do JobWaits(k)
    & desc[k].caplane = desc[current].lane[iterator]
    & !used[desc[k].caplane][desc[k].caplocal] endexists;
cover "F4: capture answer and first forwarded output in the same cycle"
  exists l: Lane do lanes[l].answer.valid & lanes[l].answer.ok
    & lanes[l].out.first & lanes[l].out.forward endexists;
