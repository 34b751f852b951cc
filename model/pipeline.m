const
  REVISION: 0;                          -- bank arbiter, 0 for revision A, 1 for revision B
  DEPTH: 2;                             -- store queue entries
  WORDS: 2;                             -- words of the line, one bank each
  STORES: 2;                            -- stores retired in a run
  PORTS: 2;
  SKID: 1;                              -- loads waiting per port
  ACQUIRES: 2;                          -- acquire table entries
  DRAIN: 16;                            -- cycles to go quiet once inputs stop

type
  Word: 0..WORDS-1;
  WordInput: 0..WORDS;                  -- WORDS means no request
  Slot: 0..DEPTH-1;
  Count: 0..DEPTH;
  Port: 0..PORTS-1;
  SkidSlot: 0..SKID-1;
  SkidCount: 0..SKID;
  AcqSlot: 0..ACQUIRES-1;
  Version: 0..STORES;

  Stage: enum { Waiting, Picked, Read, Written, Committed };
  Permission: enum { Invalid, Shared, Modified };
  SnoopKind: enum { SnoopInv, SnoopRead, SnoopEvict };
  SnoopStage: enum { Idle, Captured, Compared, Data };

  Entry: record
    word: Word;
    fence: boolean;
    version: Version;
    stage: Stage;
    readLine: boolean;                  -- line tag of the word read for the merge
    lost: 0..3;                         -- reads lost to loads since the way's last won commit read
  end;

  Load: record
    word: Word;
    acquire: boolean;
    line: boolean;                      -- line the tag pipeline looked up
    older: Version;                     -- newest store to the word accepted by then
    waited: boolean;
    discarded: boolean;                 -- read discarded, holds off until the stores it found commit
  end;

  Bank: record
    version: Version;                   -- byte lane written by stores
    line: boolean;                      -- byte lane written by fills only
  end;

var
  timeoutOn: boolean;
  drain: 0..DRAIN;                      -- cycles since inputs stopped, 0 while running

  queue: array[Slot] of Entry;
  count: Count;
  retired: 0..STORES;
  accepted: array[Word] of Version;     -- newest store accepted per word
  noEarly: boolean;

  skid: array[Port] of array[SkidSlot] of Load;
  waiting: array[Port] of SkidCount;

  acqValid: array[AcqSlot] of boolean;
  acqPoint: array[AcqSlot] of Slot;     -- release point, a queue slot

  snoopStage: SnoopStage;
  snoopKind: SnoopKind;
  snoopHeld: boolean;                   -- decision made and held at least once
  evictRead: array[Word] of boolean;    -- eviction or snoop data read outstanding
  creditStop: boolean;                  -- no eviction-data credit from the L2

  bank: array[Word] of Bank;
  commitLost: 0..2;                     -- revision B counter of the way
  line: boolean;                        -- line now in the (set, way)
  permission: Permission;
  tagValid: boolean;
  storeWrite: boolean;                  -- LSU may retire stores to the line
  l2Data: array[Word] of Version;       -- data last sent to the L2

  filling: boolean;
  fillModified: boolean;
  fillArrived: array[Word] of boolean;
  fillBuffer: array[Word] of boolean;

-- QUEUE PREDICATES

function olderEpoch(j: Slot; i: Slot): boolean;
begin
  for k: Slot do
    if k > j & k <= i & queue[k].fence then
      return true;
    end;
  end;
  return false;
end;

function oldestEpoch(i: Slot): boolean;
begin
  for j: Slot do
    if j < i & queue[j].stage != Committed & olderEpoch(j, i) then
      return false;
    end;
  end;
  return true;
end;

function snoopHolds(): boolean;
begin
  for i: Slot do
    if i < count then
      if queue[i].stage != Committed | !oldestEpoch(i) then
        return true;
      end;
    end;
  end;
  for p: Port do
    if waiting[p] > 0 then
      return true;
    end;
  end;
  return false;
end;

function bankBusy(w: Word): boolean;
begin
  for i: Slot do
    if i < count then
      if queue[i].word = w & (queue[i].stage = Picked | queue[i].stage = Read) then
        return true;
      end;
    end;
  end;
  return false;
end;

function pickable(i: Slot): boolean;
begin
  if i >= count then
    return false;
  end;
  if queue[i].stage != Waiting | bankBusy(queue[i].word) then
    return false;
  end;
  for j: Slot do
    if j < i & queue[j].word = queue[i].word & queue[j].stage != Committed then
      return false;
    end;
  end;
  return oldestEpoch(i) | !noEarly;
end;

-- A load waits while an older store to its word is not yet committed.
function loadBlocked(p: Port): boolean;
begin
  for i: Slot do
    if i < count then
      if queue[i].word = skid[p][0].word & queue[i].stage != Committed
         & queue[i].version <= skid[p][0].older then
        return true;
      end;
    end;
  end;
  return false;
end;

function acqFree(): 0..ACQUIRES;
var n: 0..ACQUIRES;
begin
  n := 0;
  for a: AcqSlot do
    if !acqValid[a] then
      n := n + 1;
    end;
  end;
  return n;
end;

function removing(): boolean;
begin
  return snoopStage != Idle & snoopStage != Data & snoopKind != SnoopRead;
end;

function quiet(): boolean;
begin
  return count = 0 & waiting[0] = 0 & waiting[1] = 0 & snoopStage = Idle & !filling;
end;

-- STEPS

procedure popLoad(p: Port);
begin
  for k: SkidSlot do
    if k + 1 < waiting[p] then
      skid[p][k] := skid[p][k + 1];
    end;
  end;
  undefine skid[p][waiting[p] - 1];
  waiting[p] := waiting[p] - 1;
end;

procedure writeAcquire();
var placed: boolean;
begin
  placed := false;
  for a: AcqSlot do
    if !placed & !acqValid[a] then
      acqValid[a] := true;
      acqPoint[a] := count - 1;
      placed := true;
    end;
  end;
  assert placed "acquire table overflow";
end;

procedure freeAcquire(a: AcqSlot);
begin
  acqValid[a] := false;
  undefine acqPoint[a];
end;

procedure release();
begin
  for i: Slot do
    if i + 1 < count then
      queue[i] := queue[i + 1];
    end;
  end;
  count := count - 1;
  undefine queue[count];
  if count > 0 then
    queue[0].fence := false;
  else
    noEarly := false;
  end;
  for a: AcqSlot do
    if acqValid[a] then
      if acqPoint[a] = 0 then
        freeAcquire(a);
      else
        acqPoint[a] := acqPoint[a] - 1;
      end;
    end;
  end;
end;

-- INITIAL STATE

ruleset t: boolean do
  startstate "reset"
    timeoutOn := t;
    drain := 0;
    undefine queue;
    count := 0;
    retired := 0;
    noEarly := false;
    undefine skid;
    for p: Port do
      waiting[p] := 0;
    end;
    for a: AcqSlot do
      acqValid[a] := false;
      undefine acqPoint[a];
    end;
    snoopStage := Idle;
    undefine snoopKind;
    snoopHeld := false;
    creditStop := false;
    for w: Word do
      accepted[w] := 0;
      evictRead[w] := false;
      bank[w].version := 0;
      bank[w].line := false;
      l2Data[w] := 0;
      fillArrived[w] := false;
      fillBuffer[w] := false;
    end;
    commitLost := 0;
    line := false;
    permission := Modified;
    tagValid := true;
    storeWrite := true;
    filling := false;
    undefine fillModified;
  endstartstate;
end;

-- ONE CLOCK CYCLE

-- Inputs of the cycle: a store (0 none, 1 + word, 3 + word with fence), a
-- load on each port (0 none, 1 + word, 3 + word as acquire, port 1 without
-- acquires), and one more event (0 none, 1 INV, 2 READ, 3 EVICT, 4 fill beat,
-- 5 write grant, 6 fill to Shared, 7 fill to Modified, 8 timeout reached,
-- 9 + bank for an eviction read or fill beat of another set in the same way,
-- 11 the L2 stops or resumes eviction-data credits, 12 + bank for a load of
-- another set in the same way).
ruleset st: 0..4; ld0: 0..4; ld1: 0..2; ev: 0..13 do
  rule "cycle"
    (drain = 0 | (st = 0 & ld0 = 0 & ld1 = 0 & (ev = 0 | ev = 4) & !quiet()))
    & (drain > 0 & filling & exists w: Word do !fillArrived[w] endexists -> ev = 4)
    & (st > 0 -> (storeWrite & count < DEPTH & retired < STORES))
    & (ld0 > 0 -> (tagValid & waiting[0] < SKID))
    & (ld1 > 0 -> (tagValid & waiting[1] < SKID))
    & (ev = 1 -> (snoopStage = Idle & permission = Shared & !filling))
    & ((ev = 2 | ev = 3) -> (snoopStage = Idle & permission = Modified & !filling))
    & (ev = 4 -> (filling & exists w: Word do !fillArrived[w] endexists))
    & (ev = 5 -> (snoopStage = Idle & permission != Invalid & !storeWrite & !filling))
    & (ev >= 6 & ev <= 7 -> (permission = Invalid & !filling & snoopStage != Captured & snoopStage != Compared))
    & (ev = 8 -> (timeoutOn & snoopStage = Compared & snoopHeld))
    & (ev >= 12 -> REVISION = 1)
  ==>
  var
    winner: array[Word] of 0..8;        -- 0 none, 1 commit write, 2 eviction read, 3 fill, 4 commit read, 5 load 0, 6 load 1, 7 other set, 8 other set's load
    wants: array[Port] of boolean;
    served: array[Port] of boolean;
    entry: array[Port] of boolean;
    written: array[Slot] of boolean;
    held: boolean;
    ackNow: boolean;
    nackNow: boolean;
    compareNow: boolean;
    stageBefore: SnoopStage;
    heldBefore: boolean;
    removingBefore: boolean;
    picked: 0..DEPTH;
    releaseNow: boolean;
    evicting: boolean;
    commitHere: boolean;
    loadHere: boolean;
    commitWon: boolean;
    commitRefused: boolean;
    w: Word;
    p: Port;
    sw: WordInput;
    sf: boolean;
    lw0: WordInput;
    la0: boolean;
    lw1: WordInput;
    la1: boolean;
    sn: 0..3;
    tick: boolean;
    beat: boolean;
    l2: 0..3;
    other: 0..2;
    otherLoad: 0..2;
  begin
    -- decode the inputs
    sw := (st = 0 ? WORDS : (st - 1) % WORDS);
    sf := st >= 3;
    lw0 := (ld0 = 0 ? WORDS : (ld0 - 1) % WORDS);
    la0 := ld0 >= 3;
    lw1 := (ld1 = 0 ? WORDS : (ld1 - 1) % WORDS);
    la1 := ld1 >= 3;
    sn := (ev <= 3 ? ev : 0);
    beat := ev = 4;
    l2 := (ev >= 5 & ev <= 7 ? ev - 4 : 0);
    tick := ev = 8;
    other := (ev >= 9 & ev <= 10 ? ev - 8 : 0);
    otherLoad := (ev >= 12 ? ev - 11 : 0);
    if drain > 0 then
      assert drain < DRAIN "block does not drain";
      drain := drain + 1;
    end;

    -- snoop decision on the hit flags, the waiting loads and the requests presented
    held := snoopHolds() | sw < WORDS | lw0 < WORDS | lw1 < WORDS;
    ackNow := snoopStage = Compared & !held;
    nackNow := snoopStage = Compared & held & tick;
    compareNow := snoopStage = Captured;
    stageBefore := snoopStage;
    heldBefore := snoopHeld;
    removingBefore := removing();

    -- bank arbitration from the registered state
    evicting := false;
    for b: Word do
      if evictRead[b] then
        evicting := true;
      end;
    end;
    for p2: Port do
      wants[p2] := false;
      served[p2] := false;
      if waiting[p2] > 0 then
        wants[p2] := (!skid[p2][0].acquire | acqFree() >= 2) & !(skid[p2][0].discarded & loadBlocked(p2));
      end;
    end;
    for b: Word do
      winner[b] := 0;
      for i: Slot do
        if i < count & queue[i].word = b & queue[i].stage = Read then
          winner[b] := 1;
        end;
      end;
      if winner[b] = 0 & other = b + 1 then
        winner[b] := 7;
      end;
      if winner[b] = 0 & evictRead[b] & !creditStop then
        winner[b] := 2;
      end;
      if winner[b] = 0 & fillBuffer[b] & !evicting then
        winner[b] := 3;
      end;
      commitHere := exists i: Slot do i < count & queue[i].word = b & queue[i].stage = Picked endexists;
      loadHere := (wants[0] & skid[0][0].word = b) | (wants[1] & skid[1][0].word = b) | otherLoad = b + 1;
      assert !(winner[b] = 1 & commitHere) "commit read meets a commit write in one bank";
      if winner[b] = 0 & commitHere & (REVISION = 0 | commitLost = 2 | !loadHere) then
        winner[b] := 4;
      end;

      -- revision B covers, always hit in revision A
      cover REVISION = 0 | (winner[b] = 4 & loadHere) "commit read beats a load at counter 2";
      cover REVISION = 0 | (winner[b] = 1 & loadHere) "load refused by the write of a won commit read";

      if winner[b] = 0 then
        if wants[0] & skid[0][0].word = b then
          winner[b] := 5;
        end;
        if wants[1] & skid[1][0].word = b then
          if winner[b] = 0 | (skid[1][0].waited & !skid[0][0].waited) then
            winner[b] := 6;
          end;
        end;
      end;
      if winner[b] = 0 & otherLoad = b + 1 then
        winner[b] := 8;
      end;
    end;

    -- commit pick, oldest eligible entry, from the registered state
    picked := DEPTH;
    for i: Slot do
      if picked = DEPTH & pickable(i) then
        picked := i;
      end;
    end;
    releaseNow := count > 0 & queue[0].stage = Committed;
    for i: Slot do
      written[i] := i < count & queue[i].stage = Written;
    end;

    -- bank accesses
    for b: Word do
      switch winner[b]
      case 1:
        for i: Slot do
          if i < count & queue[i].word = b & queue[i].stage = Read then
            assert queue[i].readLine = bank[b].line "merge with a word that was not read";
            bank[b].version := queue[i].version;
            queue[i].stage := Written;
            undefine queue[i].readLine;
          end;
        end;
      case 2:
        assert bank[b].line = line "eviction reads another line";
        assert bank[b].version = accepted[b] "eviction data misses a store";
        l2Data[b] := bank[b].version;
        evictRead[b] := false;
      case 3:
        bank[b].version := l2Data[b];
        bank[b].line := !line;
        fillBuffer[b] := false;
      case 4:
        for i: Slot do
          if i < count & queue[i].word = b & queue[i].stage = Picked then
            queue[i].stage := Read;
            queue[i].readLine := bank[b].line;
          end;
        end;
      case 5, 6:
        p := winner[b] - 5;
        -- Revision B holds a discarded load off the bank, as the block does. The revision A model lets it
        -- arbitrate on, which only takes the bank from the other port, and is kept as it was checked.
        if loadBlocked(p) & REVISION = 1 then
          skid[p][0].discarded := true;
        end;
        if !loadBlocked(p) then
          assert bank[b].line = skid[p][0].line "load reads another line";
          assert bank[b].version >= skid[p][0].older "load misses an older store";
          served[p] := true;
        end;
      end;
      for p2: Port do
        if wants[p2] & skid[p2][0].word = b & !served[p2] then
          skid[p2][0].waited := true;
        end;
      end;
    end;

    -- way counter and the wait of each commit behind loads
    commitWon := false;
    commitRefused := false;
    for b: Word do
      for i: Slot do
        if i < count & queue[i].word = b & queue[i].stage = Picked then
          if winner[b] >= 5 & winner[b] != 7 then
            commitRefused := true;
            queue[i].lost := queue[i].lost + 1;
          end;
        end;
        if i < count & queue[i].word = b & queue[i].stage = Read & winner[b] = 4 then
          commitWon := true;
          cover REVISION = 0 | queue[i].lost = 2 "commit wins after two reads lost to loads";
          for j: Slot do
            if j < count then
              queue[j].lost := 0;
            end;
          end;
        end;
      end;
    end;
    if commitWon then
      commitLost := 0;
    elsif commitRefused & commitLost < 2 then
      commitLost := commitLost + 1;
    end;

    -- a picked commit whose read lost its bank returns to the pick
    for i: Slot do
      if i < count & queue[i].stage = Picked then
        queue[i].stage := Waiting;
      end;
    end;

    -- written entries are marked committed one edge later
    for i: Slot do
      if written[i] then
        queue[i].stage := Committed;
      end;
    end;

    if picked < DEPTH then
      queue[picked].stage := Picked;
    end;

    -- fill completion
    if filling & forall b: Word do fillArrived[b] & !fillBuffer[b] endforall then
      filling := false;
      tagValid := true;
      line := !line;
      if fillModified then
        permission := Modified;
        storeWrite := true;
      else
        permission := Shared;
      end;
      undefine fillModified;
      for b: Word do
        fillArrived[b] := false;
      end;
    end;

    -- snoop compare: st_inv to the LSU, replay of acquires on the line
    if compareNow then
      storeWrite := false;
      if snoopKind != SnoopRead then
        for a: AcqSlot do
          if acqValid[a] then
            freeAcquire(a);
          end;
        end;
      end;
      snoopStage := Compared;
    end;

    -- snoop answer
    if ackNow then
      if snoopKind != SnoopRead then
        for a: AcqSlot do
          assert !acqValid[a] "line leaves with an acquire not replayed";
        end;
      end;
      switch snoopKind
      case SnoopInv:
        permission := Invalid;
        tagValid := false;
        snoopStage := Idle;
        undefine snoopKind;
      case SnoopRead:
        permission := Shared;
        for b: Word do
          evictRead[b] := true;
        end;
        snoopStage := Data;
      case SnoopEvict:
        permission := Invalid;
        tagValid := false;
        for b: Word do
          evictRead[b] := true;
        end;
        snoopStage := Data;
      end;
      snoopHeld := false;
    elsif nackNow then
      noEarly := true;
      snoopStage := Idle;
      undefine snoopKind;
      snoopHeld := false;
    elsif snoopStage = Compared & !compareNow then
      snoopHeld := true;
    end;
    if snoopStage = Data & forall b: Word do !evictRead[b] endforall then
      snoopStage := Idle;
      undefine snoopKind;
    end;

    -- acquires served this cycle; one written while a removing snoop is in the slot is replayed at once
    for p2: Port do
      entry[p2] := served[p2] & skid[p2][0].acquire & !removing();
    end;

    -- acquire against a removing snoop at each cycle offset
    if served[0] & skid[0][0].acquire then
      cover stageBefore = Idle & (sn = 1 | sn = 3) "acquire served in the snoop capture cycle";
      cover compareNow & removingBefore "acquire served in the compare cycle";
      cover stageBefore = Compared & !heldBefore & removingBefore "acquire served in the decision cycle";
      cover stageBefore = Compared & heldBefore & removingBefore "acquire served during a hold";
    end;
    cover (sn = 1 | sn = 3) & exists a: AcqSlot do acqValid[a] endexists "acquire entry live at snoop capture";

    -- in-order release
    if releaseNow then
      release();
    end;

    -- store accept
    if sw < WORDS then
      queue[count].word := sw;
      queue[count].fence := sf & count > 0;
      retired := retired + 1;
      queue[count].version := retired;
      queue[count].stage := Waiting;
      undefine queue[count].readLine;
      queue[count].lost := 0;
      count := count + 1;
      accepted[sw] := retired;
    end;

    -- acquire entries take the tail after this cycle's release and accept as release point
    for p2: Port do
      if entry[p2] & count > 0 then
        writeAcquire();
      end;
      if served[p2] then
        popLoad(p2);
      end;
    end;

    -- load accept, seeing the store accepted in the same cycle
    if lw0 < WORDS then
      w := lw0;
      skid[0][waiting[0]].word := w;
      skid[0][waiting[0]].acquire := la0;
      skid[0][waiting[0]].line := line;
      skid[0][waiting[0]].older := accepted[w];
      skid[0][waiting[0]].waited := false;
      skid[0][waiting[0]].discarded := false;
      waiting[0] := waiting[0] + 1;
    end;
    if lw1 < WORDS then
      w := lw1;
      skid[1][waiting[1]].word := w;
      skid[1][waiting[1]].acquire := la1;
      skid[1][waiting[1]].line := line;
      skid[1][waiting[1]].older := accepted[w];
      skid[1][waiting[1]].waited := false;
      skid[1][waiting[1]].discarded := false;
      waiting[1] := waiting[1] + 1;
    end;

    -- snoop capture
    if sn > 0 then
      snoopStage := Captured;
      switch sn
      case 1: snoopKind := SnoopInv;
      case 2: snoopKind := SnoopRead;
      case 3: snoopKind := SnoopEvict;
      end;
    end;

    -- fill beats and L2 actions
    if beat then
      if !fillArrived[0] then
        fillArrived[0] := true;
        fillBuffer[0] := true;
      else
        fillArrived[1] := true;
        fillBuffer[1] := true;
      end;
    end;
    switch l2
    case 1:
      permission := Modified;
      storeWrite := true;
    case 2, 3:
      filling := true;
      fillModified := l2 = 3;
    end;
    if ev = 11 then
      creditStop := !creditStop;
    end;
  endrule;
end;

-- Inputs stop and the L2 delivers the beats of a fill already started. The
-- block must then go quiet within DRAIN cycles.
rule "stop inputs"
  drain = 0 & !quiet()
==>
begin
  drain := 1;
  creditStop := false;
endrule;

-- PROPERTIES

invariant "stores only to a held line"
  forall i: Slot do
    (i < count & queue[i].stage != Committed) -> permission = Modified
  endforall;

invariant "commit loses at most two reads running to loads"
  forall i: Slot do
    i < count -> queue[i].lost <= 2
  endforall;

invariant "fill waits for eviction reads"
  forall b: Word do
    fillBuffer[b] -> (filling & permission = Invalid)
  endforall;
