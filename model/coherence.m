const
  CORES: 2;
  LINES: 2;
  DEPTH: 2;                             -- store queue entries per core
  STORES: 2;                            -- stores core 0 retires in a run, core 1 retires one
  REQUESTS: 2;                          -- requests each core sends to the L2
  EVICTIONS: 1;                         -- evictions the L2 starts on its own

type
  Core: 0..CORES-1;
  Line: scalarset(LINES);
  Slot: 0..DEPTH-1;
  Count: 0..DEPTH;
  Value: 0..STORES+1;                   -- 0 is the value before any store

  Permission: enum { Invalid, Shared, Modified };
  SnoopKind: enum { SnoopInv, SnoopRead, SnoopEvict };
  TxnKind: enum { GetShared, GetModified, Evict };

  Entry: record
    line: Line;
    value: Value;
    fence: boolean;                     -- starts a new epoch
    committed: boolean;
  end;

  CoreState: record
    state: array[Line] of Permission;
    data: array[Line] of Value;
    write: array[Line] of boolean;      -- LSU write permission
    queue: array[Slot] of Entry;
    count: Count;
    retired: 0..STORES;
    requests: 0..REQUESTS;
    noEarly: array[Line] of boolean;
    snoopBusy: boolean;
    snoopLine: Line;
    snoopKind: SnoopKind;
    acqValid: boolean;
    acqLine: Line;
    acqPoint: Slot;                     -- release point, a queue slot
    waiting: boolean;                   -- request to the L2 outstanding
  end;

  DirLine: record
    holder: array[Core] of Permission;
    memory: Value;
    busy: boolean;
    kind: TxnKind;
    requester: Core;
    need: array[Core] of boolean;
    needKind: array[Core] of SnoopKind;
    pending: array[Core] of boolean;
    fillSent: boolean;
  end;

  FillMsg: record valid: boolean; line: Line; modified: boolean; value: Value; end;
  RequestMsg: record valid: boolean; line: Line; modified: boolean; end;

var
  timeoutOn: boolean;
  core: array[Core] of CoreState;
  dir: array[Line] of DirLine;
  credit: array[Core] of boolean;       -- one snoop slot per core
  evictions: 0..EVICTIONS;
  fill: array[Core] of FillMsg;
  request: array[Core] of RequestMsg;
  latest: array[Line] of Value;         -- last value committed anywhere

-- QUEUE PREDICATES

-- Entry j is of an older epoch than entry i (j < i).
function olderEpoch(c: Core; j: Slot; i: Slot): boolean;
begin
  for k: Slot do
    if k > j & k <= i & core[c].queue[k].fence then
      return true;
    end;
  end;
  return false;
end;

function oldestEpoch(c: Core; i: Slot): boolean;
begin
  for j: Slot do
    if j < i & !core[c].queue[j].committed & olderEpoch(c, j, i) then
      return false;
    end;
  end;
  return true;
end;

function unordered(c: Core; i: Slot): boolean;
begin
  return core[c].queue[i].committed & !oldestEpoch(c, i);
end;

function canCommit(c: Core; i: Slot): boolean;
begin
  if i >= core[c].count | core[c].queue[i].committed then
    return false;
  end;
  for j: Slot do
    if j < i & !core[c].queue[j].committed & core[c].queue[j].line = core[c].queue[i].line then
      return false;
    end;
  end;
  return oldestEpoch(c, i) | !core[c].noEarly[core[c].queue[i].line];
end;

function uncommittedOn(c: Core; l: Line): boolean;
begin
  for i: Slot do
    if i < core[c].count & core[c].queue[i].line = l & !core[c].queue[i].committed then
      return true;
    end;
  end;
  return false;
end;

function queuedOn(c: Core; l: Line): boolean;
begin
  for i: Slot do
    if i < core[c].count & core[c].queue[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function held(c: Core; l: Line): boolean;
begin
  for i: Slot do
    if i < core[c].count & core[c].queue[i].line = l then
      if !core[c].queue[i].committed | unordered(c, i) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A value may be seen outside its core only once every store of an older
-- epoch than its own store has committed.
function orderOk(v: Value; observer: Core): boolean;
var w: Core;
begin
  if v = 0 then
    return true;
  end;
  w := (v > STORES ? 1 : 0);
  if w = observer then
    return true;
  end;
  for i: Slot do
    if i < core[w].count & core[w].queue[i].value = v then
      for j: Slot do
        if j < i & !core[w].queue[j].committed & olderEpoch(w, j, i) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function storeLimit(c: Core): 0..STORES;
begin
  return (c = 0 ? STORES : 1);
end;

function quiet(): boolean;
begin
  for c: Core do
    if core[c].count > 0 | core[c].snoopBusy | core[c].waiting
       | fill[c].valid | request[c].valid then
      return false;
    end;
  end;
  for l: Line do
    if dir[l].busy then
      return false;
    end;
  end;
  return true;
end;

-- INITIAL STATE

ruleset t: boolean do
  startstate "reset"
    timeoutOn := t;
    for c: Core do
      for l: Line do
        core[c].state[l] := Invalid;
        undefine core[c].data[l];
        core[c].write[l] := false;
        core[c].noEarly[l] := false;
      end;
      undefine core[c].queue;
      core[c].count := 0;
      core[c].retired := 0;
      core[c].requests := 0;
      core[c].snoopBusy := false;
      undefine core[c].snoopLine;
      undefine core[c].snoopKind;
      core[c].acqValid := false;
      undefine core[c].acqLine;
      undefine core[c].acqPoint;
      core[c].waiting := false;
      credit[c] := true;
      fill[c].valid := false;
      undefine fill[c].line;
      undefine fill[c].modified;
      undefine fill[c].value;
      request[c].valid := false;
      undefine request[c].line;
      undefine request[c].modified;
    end;
    for l: Line do
      for c: Core do
        dir[l].holder[c] := Invalid;
        dir[l].need[c] := false;
        undefine dir[l].needKind[c];
        dir[l].pending[c] := false;
      end;
      dir[l].memory := 0;
      dir[l].busy := false;
      undefine dir[l].kind;
      undefine dir[l].requester;
      dir[l].fillSent := false;
      latest[l] := 0;
    end;
    evictions := 0;
  endstartstate;
end;

-- CORE: LSU

ruleset c: Core; l: Line; f: boolean do
  rule "retire store"
    core[c].retired < storeLimit(c) & core[c].count < DEPTH
    & core[c].state[l] = Modified & core[c].write[l]
  ==>
  var n: Count;
  begin
    n := core[c].count;
    core[c].queue[n].line := l;
    core[c].queue[n].value := c * STORES + core[c].retired + 1;
    core[c].queue[n].fence := f & n > 0;
    core[c].queue[n].committed := false;
    core[c].count := n + 1;
    core[c].retired := core[c].retired + 1;
  endrule;
end;

ruleset c: Core; l: Line do
  rule "load"
    core[c].state[l] != Invalid & !uncommittedOn(c, l)
  ==>
  begin
    assert core[c].data[l] = latest[l] "load returns a stale value";
    assert orderOk(core[c].data[l], c) "load sees a store before an older epoch";
  endrule;

  rule "load acquire"
    core[c].state[l] != Invalid & !uncommittedOn(c, l) & !core[c].acqValid
  ==>
  begin
    assert core[c].data[l] = latest[l] "acquire returns a stale value";
    assert orderOk(core[c].data[l], c) "acquire sees a store before an older epoch";
    if core[c].count > 0 then
      if core[c].snoopBusy & core[c].snoopLine = l & core[c].snoopKind != SnoopRead then
        -- written while a removing snoop is held: replayed at once
      else
        core[c].acqValid := true;
        core[c].acqLine := l;
        core[c].acqPoint := core[c].count - 1;
      end;
    end;
  endrule;

  rule "request shared"
    !core[c].waiting & core[c].state[l] = Invalid & core[c].requests < REQUESTS
  ==>
  begin
    core[c].requests := core[c].requests + 1;
    core[c].waiting := true;
    request[c].valid := true;
    request[c].line := l;
    request[c].modified := false;
  endrule;

  rule "request modified"
    !core[c].waiting & !core[c].write[l] & core[c].requests < REQUESTS
    & core[c].retired < storeLimit(c)
  ==>
  begin
    core[c].requests := core[c].requests + 1;
    core[c].waiting := true;
    request[c].valid := true;
    request[c].line := l;
    request[c].modified := true;
  endrule;
end;

-- CORE: COMMIT AND RELEASE

ruleset c: Core; i: Slot do
  rule "commit"
    canCommit(c, i)
  ==>
  var l: Line;
  begin
    l := core[c].queue[i].line;
    assert core[c].state[l] = Modified "commit without ownership";
    core[c].data[l] := core[c].queue[i].value;
    core[c].queue[i].committed := true;
    latest[l] := core[c].queue[i].value;
    for d: Core do
      if d != c & core[d].acqValid then
        assert core[d].acqLine != l "acquire passed by a remote store without replay";
      end;
    end;
  endrule;
end;

ruleset c: Core do
  rule "release"
    core[c].count > 0 & core[c].queue[0].committed
  ==>
  var l: Line;
  begin
    l := core[c].queue[0].line;
    for i: Slot do
      if i + 1 < core[c].count then
        core[c].queue[i] := core[c].queue[i + 1];
      end;
    end;
    core[c].count := core[c].count - 1;
    undefine core[c].queue[core[c].count];
    if core[c].count > 0 then
      core[c].queue[0].fence := false;
    end;
    if core[c].acqValid then
      if core[c].acqPoint = 0 then
        core[c].acqValid := false;
        undefine core[c].acqLine;
        undefine core[c].acqPoint;
      else
        core[c].acqPoint := core[c].acqPoint - 1;
      end;
    end;
    if !queuedOn(c, l) then
      core[c].noEarly[l] := false;
    end;
  endrule;
end;

-- CORE: SNOOP SLOT

-- The snoop is compared in the cycle it arrives, so the L2 send and the
-- compare are one step.
procedure snoopArrives(c: Core; l: Line; kind: SnoopKind);
begin
  switch kind
  case SnoopInv:
    assert core[c].state[l] = Shared "INV snoop to a line not shared";
  case SnoopRead, SnoopEvict:
    assert core[c].state[l] = Modified "READ or EVICT snoop to a line not modified";
  end;
  assert !core[c].snoopBusy "snoop without a credit";
  core[c].snoopBusy := true;
  core[c].snoopLine := l;
  core[c].snoopKind := kind;
  core[c].write[l] := false;
  if kind != SnoopRead & core[c].acqValid then
    if core[c].acqLine = l then
      core[c].acqValid := false;
      undefine core[c].acqLine;
      undefine core[c].acqPoint;
    end;
  end;
end;

procedure snoopAnswered(c: Core);
begin
  core[c].snoopBusy := false;
  undefine core[c].snoopLine;
  undefine core[c].snoopKind;
  credit[c] := true;
end;

ruleset c: Core do
  rule "snoop ack"
    core[c].snoopBusy & !held(c, core[c].snoopLine)
  ==>
  var l: Line;
  begin
    l := core[c].snoopLine;
    assert dir[l].busy & dir[l].pending[c] "response without a snoop";
    dir[l].pending[c] := false;
    switch core[c].snoopKind
    case SnoopInv:
      dir[l].holder[c] := Invalid;
      core[c].state[l] := Invalid;
      undefine core[c].data[l];
    case SnoopRead:
      assert orderOk(core[c].data[l], (c + 1) % CORES) "snoop data carries a store before an older epoch";
      dir[l].memory := core[c].data[l];
      dir[l].holder[c] := Shared;
      core[c].state[l] := Shared;
    case SnoopEvict:
      assert orderOk(core[c].data[l], (c + 1) % CORES) "snoop data carries a store before an older epoch";
      dir[l].memory := core[c].data[l];
      dir[l].holder[c] := Invalid;
      core[c].state[l] := Invalid;
      undefine core[c].data[l];
    end;
    undefine dir[l].needKind[c];
    snoopAnswered(c);
  endrule;

  rule "snoop timeout nack"
    timeoutOn & core[c].snoopBusy & held(c, core[c].snoopLine)
  ==>
  var l: Line;
  begin
    l := core[c].snoopLine;
    assert dir[l].busy & dir[l].pending[c] "response without a snoop";
    dir[l].pending[c] := false;
    dir[l].need[c] := true;
    core[c].noEarly[l] := true;
    snoopAnswered(c);
  endrule;
end;

-- CORE: FILL

-- The fill credit returns with the bank write, and the L2 keeps the line busy
-- until then, so no snoop to the line can pass the fill.
ruleset c: Core do
  rule "fill"
    fill[c].valid
  ==>
  var l: Line;
  begin
    l := fill[c].line;
    assert core[c].state[l] = Invalid "fill to a valid line";
    assert core[c].waiting "fill without a request";
    assert fill[c].value = latest[l] "fill carries a stale value";
    assert dir[l].busy & dir[l].fillSent & dir[l].requester = c "fill credit without a fill";
    core[c].data[l] := fill[c].value;
    if fill[c].modified then
      core[c].state[l] := Modified;
      core[c].write[l] := true;
    else
      core[c].state[l] := Shared;
    end;
    core[c].waiting := false;
    fill[c].valid := false;
    undefine fill[c].line;
    undefine fill[c].modified;
    undefine fill[c].value;
    dir[l].busy := false;
    dir[l].fillSent := false;
    undefine dir[l].kind;
    undefine dir[l].requester;
  endrule;
end;

-- L2

ruleset c: Core do
  rule "L2 takes request"
    request[c].valid & !dir[request[c].line].busy
  ==>
  var l: Line;
  begin
    l := request[c].line;
    dir[l].busy := true;
    dir[l].requester := c;
    dir[l].fillSent := false;
    if request[c].modified then
      dir[l].kind := GetModified;
      for d: Core do
        if d != c & dir[l].holder[d] = Modified then
          dir[l].need[d] := true;
          dir[l].needKind[d] := SnoopEvict;
        elsif d != c & dir[l].holder[d] = Shared then
          dir[l].need[d] := true;
          dir[l].needKind[d] := SnoopInv;
        end;
      end;
    else
      assert dir[l].holder[c] = Invalid "shared request from a holder";
      dir[l].kind := GetShared;
      for d: Core do
        if d != c & dir[l].holder[d] = Modified then
          dir[l].need[d] := true;
          dir[l].needKind[d] := SnoopRead;
        end;
      end;
    end;
    request[c].valid := false;
    undefine request[c].line;
    undefine request[c].modified;
  endrule;
end;

ruleset l: Line do
  rule "L2 evicts"
    !dir[l].busy & evictions < EVICTIONS
    & exists d: Core do dir[l].holder[d] != Invalid endexists
  ==>
  begin
    evictions := evictions + 1;
    dir[l].busy := true;
    dir[l].kind := Evict;
    dir[l].fillSent := false;
    for d: Core do
      if dir[l].holder[d] = Modified then
        dir[l].need[d] := true;
        dir[l].needKind[d] := SnoopEvict;
      elsif dir[l].holder[d] = Shared then
        dir[l].need[d] := true;
        dir[l].needKind[d] := SnoopInv;
      end;
    end;
  endrule;
end;

-- A NACKed snoop is sent again by this rule.
ruleset l: Line; d: Core do
  rule "L2 sends snoop"
    dir[l].need[d] & credit[d]
  ==>
  begin
    credit[d] := false;
    dir[l].need[d] := false;
    dir[l].pending[d] := true;
    snoopArrives(d, l, dir[l].needKind[d]);
  endrule;
end;

ruleset l: Line do
  rule "L2 completes"
    dir[l].busy & !dir[l].fillSent
    & forall d: Core do !dir[l].need[d] & !dir[l].pending[d] endforall
  ==>
  var c: Core;
  begin
    if dir[l].kind = Evict then
      dir[l].busy := false;
      undefine dir[l].kind;
      undefine dir[l].requester;
    else
      c := dir[l].requester;
      if dir[l].kind = GetModified & dir[l].holder[c] != Invalid then
        -- upgrade or regrant of a held line: permission only, no data
        assert core[c].state[l] != Invalid "upgrade of a line not held";
        core[c].state[l] := Modified;
        core[c].write[l] := true;
        core[c].waiting := false;
        dir[l].holder[c] := Modified;
        dir[l].busy := false;
        undefine dir[l].kind;
        undefine dir[l].requester;
      elsif !fill[c].valid then
        fill[c].valid := true;
        fill[c].line := l;
        fill[c].modified := dir[l].kind = GetModified;
        fill[c].value := dir[l].memory;
        if dir[l].kind = GetModified then
          dir[l].holder[c] := Modified;
        else
          dir[l].holder[c] := Shared;
        end;
        dir[l].fillSent := true;
      end;
    end;
  endrule;
end;


-- PROPERTIES

invariant "single writer"
  forall l: Line do
    forall c: Core do
      core[c].state[l] = Modified ->
        forall d: Core do d = c | core[d].state[l] = Invalid endforall
    endforall
  endforall;

invariant "copies agree"
  forall l: Line do
    forall c: Core do
      core[c].state[l] != Invalid -> core[c].data[l] = latest[l]
    endforall
  endforall;

invariant "uncommitted store owns its line"
  forall c: Core do
    forall i: Slot do
      (i < core[c].count & !core[c].queue[i].committed)
        -> core[c].state[core[c].queue[i].line] = Modified
    endforall
  endforall;

liveness "drains"
  quiet();
