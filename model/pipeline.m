-- Memory pipeline M1 to M5, cycle by cycle

const
  SETS: 2;
  WAYS: 2;
  SLOTS: 4;
  POINTERS: 2 * SLOTS;
  ADDRESSES: 2;
  BUFFER_ENTRIES: 3;
  RELEASE_DELAY: 5;
  LAST_AGE: RELEASE_DELAY + 1;
  DRAIN_STALL_LIMIT: 2;
  LAYOUT: 0;
  READY_LOW: true;
  RUN_OPERATIONS: 3;
  RUN_STORES: 3;
  STORE_PROTECT: 2;
  REUSE_COVERS: false;
  FAULT: 0;
  WATCHED_ADDRESS: 0;
  WATCHED_BYTE: 0;

type
  SetIndex: 0..SETS-1;
  WayIndex: 0..WAYS-1;
  SlotIndex: 0..SLOTS-1;
  Pointer: 0..POINTERS-1;
  Count: 0..SLOTS;
  Address: 0..ADDRESSES-1;
  Tag: 0..ADDRESSES-1;
  Mask: 1..3;
  ByteIndex: 0..1;
  Value: 0..1;
  Region: 0..1;
  Bytes: 0..3;
  Stage: 1..5;
  Age: 1..LAST_AGE;
  BufferCount: 0..BUFFER_ENTRIES;
  QuietCount: 0..5;
  StallCount: 0..DRAIN_STALL_LIMIT+1;
  Kind: enum { LOAD, STORE };
  Cause: enum { NO_TRAP, BUFFER_FULL, SET_FULL, ALIAS_HIT, PARTIAL, FALSE_MATCH };
  Command: enum { NO_COMMAND, COMMIT, ROLLBACK };

  -- valid, committed and kind are flops, the rest is the way macro word
  Entry: record
    valid: boolean;
    committed: boolean;
    kind: Kind;
    region: Region;
    tag: Tag;
    mask: Mask;
    slot: SlotIndex;
  end;

  Word: record
    tag: Tag;
    mask: Mask;
    slot: SlotIndex;
  end;

  -- data and address macro word of one store slot
  SlotWord: record
    address: Address;
    mask: Mask;
    value: Value;
    set: SetIndex;
    way: WayIndex;
    region: Region;
  end;

  Operation: record
    valid: boolean;
    store: boolean;
    protect: boolean;
    region: Region;
    mustAlias: boolean;
    mayAlias: boolean;
    address: Address;
    mask: Mask;
    value: Value;
    set: SetIndex;
    slot: SlotIndex;
    bufferFull: boolean;
    word: array [WayIndex] of Word;
    forward: boolean;
    youngestSlot: SlotIndex;
    youngestMask: Mask;
    partial: boolean;
    covered: boolean;
    aliased: boolean;
    takeover: boolean;
    takeoverWay: WayIndex;
    takeoverSlot: SlotIndex;
    cause: Cause;
    logged: boolean;
    way: WayIndex;
    forwardAddress: Address;
    forwardValue: Value;
    hit: boolean;
    correct: boolean;
    current: boolean;
    expected: Value;
    fromL1: Value;
  end;

  L1Write: record
    valid: boolean;
    address: Address;
    mask: Mask;
    value: Value;
  end;

var
  table: array [SetIndex] of array [WayIndex] of Entry;
  slots: array [SlotIndex] of SlotWord;
  owner: array [SlotIndex] of boolean;
  head: Pointer;
  drainPointer: Pointer;
  commitPointer: Pointer;
  tail: Pointer;
  nextFirst: Pointer;
  nextFirstValid: boolean;
  lateFirst: Pointer;
  lateFirstValid: boolean;
  openParity: Region;
  pipe: array [Stage] of Operation;
  commitPending: boolean;
  rollbackPending: boolean;
  trapOut: boolean;
  trapCause: Cause;
  trapCurrent: boolean;
  trapRegion: Region;
  trapReported: boolean;
  bufferCount: BufferCount;
  readInFlight: boolean;
  released: array [Age] of boolean;
  l1: Value;
  l1Pending: array [1..2] of L1Write;
  frontOpen: Region;
  nextStarted: boolean;
  openQuiet: QuietCount;
  nextQuiet: QuietCount;
  openOperations: 0..RUN_OPERATIONS;
  nextOperations: 0..RUN_OPERATIONS;
  frontTrapped: array [Region] of boolean;
  stall: StallCount;
  speculative: Value;
  openValue: Value;
  committed: Value;
  regionWrong: array [Region] of boolean;
  regionTrapped: array [Region] of boolean;
  protectedBytes: array [Region] of array [Address] of Bytes;
  marked: boolean;
  runOperations: 0..RUN_OPERATIONS;
  runStores: 0..RUN_STORES;

-- mask and pointer functions
function HasByte(m: Bytes; b: ByteIndex): boolean;
begin
  if b = 0 then
    return m % 2 = 1;
  else
    return m >= 2;
  endif;
end;

function Overlaps(a: Bytes; b: Bytes): boolean;
begin
  return (HasByte(a, 0) & HasByte(b, 0)) | (HasByte(a, 1) & HasByte(b, 1));
end;

function WithBytes(a: Bytes; b: Mask): Bytes;
begin
  return (HasByte(a, 0) | HasByte(b, 0) ? 1 : 0) + (HasByte(a, 1) | HasByte(b, 1) ? 2 : 0);
end;

function Covers(outer: Mask; inner: Mask): boolean;
begin
  return (HasByte(outer, 0) | !HasByte(inner, 0)) & (HasByte(outer, 1) | !HasByte(inner, 1));
end;

function Distance(low: Pointer; high: Pointer): Count;
begin
  return (high + POINTERS - low) % POINTERS;
end;

function Advance(p: Pointer; n: Count): Pointer;
begin
  return (p + n) % POINTERS;
end;

function SlotOf(p: Pointer): SlotIndex;
begin
  return p % SLOTS;
end;

function SlotAge(s: SlotIndex; base: Pointer): Count;
begin
  return (s + SLOTS - SlotOf(base)) % SLOTS;
end;

function InRange(s: SlotIndex; low: Pointer; high: Pointer): boolean;
begin
  return SlotAge(s, low) < Distance(low, high);
end;

function Watched(a: Address; m: Mask): boolean;
begin
  return a = WATCHED_ADDRESS & HasByte(m, WATCHED_BYTE);
end;

function SetOf(a: Address): SetIndex;
begin
  if LAYOUT = 1 then
    return a;
  else
    return 0;
  endif;
end;

function TagOf(a: Address): Tag;
begin
  if LAYOUT = 2 then
    return 0;
  else
    return a;
  endif;
end;

function ReleasedCount(): Count;
var n: Count;
begin
  n := 0;
  for k: Age do
    if k <= RELEASE_DELAY & released[k] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure ClearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearOperation(var op: Operation);
begin
  undefine op;
  op.valid := false;
end;

-- decide M3 for the operation in stage 3 without writing any table
procedure DecideM3(var op: Operation);
var
  freeFound: boolean;
  freeWay: WayIndex;
  needLog: boolean;
begin
  freeFound := false;
  for w: WayIndex do
    if !freeFound & !table[op.set][w].valid then
      freeFound := true;
      freeWay := w;
    endif;
  endfor;

  op.cause := NO_TRAP;
  op.logged := false;
  if op.store then
    if op.bufferFull then
      if FAULT != 8 then
        op.cause := BUFFER_FULL;
      endif;
    elsif !op.takeover & !freeFound then
      op.cause := SET_FULL;
    elsif op.protect & op.aliased then
      op.cause := ALIAS_HIT;
    else
      op.logged := true;
      if op.takeover then
        op.way := op.takeoverWay;
      else
        op.way := freeWay;
      endif;
    endif;
  else
    needLog := op.protect & !op.covered;
    if needLog & !freeFound then
      op.cause := SET_FULL;
    elsif op.forward & op.partial then
      op.cause := PARTIAL;
    endif;
    if needLog & freeFound then
      op.logged := true;
      op.way := freeWay;
    endif;
  endif;
end;

-- M2 hit vectors for the operation in stage 2
procedure LookupM2(var op: Operation; ahead: Operation; further: Operation);
var
  found: boolean;
  candidateKind: Kind;
  candidateCommitted: boolean;
  candidateTag: Tag;
  candidateMask: Mask;
  candidateSlot: SlotIndex;
  candidateWay: WayIndex;
  candidateRegion: Region;
  storeHits: 0..WAYS+2;
  youngestAge: Count;
  hitAge: Count;
  wrapped: boolean;
  hitSlot: array [0..WAYS+1] of SlotIndex;
  hitMask: array [0..WAYS+1] of Mask;
  masked: boolean;
begin
  op.forward := false;
  op.partial := false;
  op.covered := false;
  op.aliased := false;
  op.takeover := false;
  storeHits := 0;

  for source: 0..WAYS+1 do
    found := false;

    -- ways of the macros, masked where an operation in M3 or M4 writes them
    if source < WAYS then
      masked := (ahead.valid & ahead.logged & ahead.set = op.set & ahead.way = source)
              | (further.valid & further.logged & further.set = op.set & further.way = source);
      if table[op.set][source].valid & !masked then
        assert !isundefined(op.word[source].tag) "macro word read before its write is used for a hit";
        found := true;
        candidateKind := table[op.set][source].kind;
        candidateCommitted := table[op.set][source].committed;
        candidateTag := op.word[source].tag;
        candidateMask := op.word[source].mask;
        candidateRegion := table[op.set][source].region;
        if candidateKind = STORE then
          candidateSlot := op.word[source].slot;
        endif;
        candidateWay := source;
      endif;

    -- the two in-flight ways
    elsif source = WAYS then
      if ahead.valid & ahead.logged & ahead.set = op.set then
        found := true;
        candidateCommitted := false;
        candidateTag := TagOf(ahead.address);
        candidateMask := ahead.mask;
        candidateWay := ahead.way;
        candidateRegion := ahead.region;
        if ahead.store then
          assert ahead.slot = SlotOf(tail) "the store in M3 does not write the tail slot";
          candidateKind := STORE;
          candidateSlot := ahead.slot;
        else
          candidateKind := LOAD;
        endif;
      endif;
    -- the M4 way is dropped when the M3 operation writes the same way
    else
      if further.valid & further.logged & further.set = op.set
         & !(ahead.valid & ahead.logged & ahead.set = further.set & ahead.way = further.way) then
        found := true;
        candidateCommitted := false;
        candidateTag := TagOf(further.address);
        candidateMask := further.mask;
        candidateWay := further.way;
        candidateRegion := further.region;
        if further.store then
          candidateKind := STORE;
          candidateSlot := further.slot;
        else
          candidateKind := LOAD;
        endif;
      endif;
    endif;

    if found & candidateTag = TagOf(op.address) then
      if candidateKind = STORE then
        -- the store in M3 takes the sampled tail as its slot in this cycle
        if !op.store & Overlaps(candidateMask, op.mask)
           & (InRange(candidateSlot, head, tail) | (source = WAYS & FAULT != 6)) then
          hitSlot[storeHits] := candidateSlot;
          hitMask[storeHits] := candidateMask;
          storeHits := storeHits + 1;
        endif;
        if op.store & !candidateCommitted & Covers(op.mask, candidateMask) & !op.takeover
           & (candidateRegion = op.region | FAULT = 3) then
          op.takeover := true;
          op.takeoverWay := candidateWay;
          op.takeoverSlot := candidateSlot;
        endif;
      -- load entries of the other region are older in program order and go at its commit
      elsif candidateRegion = op.region | FAULT = 2 then
        if Overlaps(candidateMask, op.mask) then
          op.aliased := true;
        endif;
        if Covers(candidateMask, op.mask) then
          op.covered := true;
        endif;
      endif;
    endif;
  endfor;

  -- youngest store by age from the sampled head, then the partial check
  if storeHits > 0 then
    op.forward := true;
    youngestAge := 0;
    for i: 0..WAYS+1 do
      if i < storeHits then
        if FAULT = 7 then
          hitAge := hitSlot[i];
        else
          hitAge := SlotAge(hitSlot[i], head);
        endif;
        if hitAge >= youngestAge then
          youngestAge := hitAge;
          op.youngestSlot := hitSlot[i];
          op.youngestMask := hitMask[i];
        endif;
      endif;
    endfor;

    -- The covers hold trivially unless REUSE_COVERS is set, because only the
    -- two-slot run fills the buffer and wraps its slots.
    wrapped := false;
    for i: 0..WAYS+1 do
      if i < storeHits then
        if hitSlot[i] > op.youngestSlot then
          wrapped := true;
        endif;
      endif;
    endfor;
    cover "a load picks the youngest store across the slot wrap" !REUSE_COVERS | wrapped;

    for i: 0..WAYS+1 do
      if i < storeHits then
        if hitSlot[i] != op.youngestSlot then
          for b: ByteIndex do
            if HasByte(hitMask[i], b) & HasByte(op.mask, b) & !HasByte(op.youngestMask, b) then
              op.partial := true;
            endif;
          endfor;
        else
          assert hitMask[i] = op.youngestMask "two hits name one slot";
        endif;
      endif;
    endfor;
  endif;
end;

-- one clk_core cycle with the inputs presented in it
procedure Cycle(present: boolean; isStore: boolean; protect: boolean; r: Region; a: Address; m: Mask;
                v: Value; command: Command; ready: boolean);
var
  next: array [Stage] of Operation;
  incoming: Operation;
  transfer: boolean;
  forwardRead: boolean;
  issueRead: boolean;
  releaseNow: boolean;
  s: SlotIndex;
  x: Pointer;
  y: Pointer;
  pending: boolean;
  nextTrap: boolean;
  nextCause: Cause;
  nextCurrent: boolean;
  nextRegion: Region;
  result: Value;
  oldTail: Pointer;
  lateBefore: boolean;
  m3: Operation;
  age: Age;
begin
  oldTail := tail;
  lateBefore := lateFirstValid;

  -- check the outputs of this cycle
  if trapOut then
    assert trapCurrent "a trap of an old region reaches the new one";
    frontTrapped[trapRegion] := true;
  endif;
  if pipe[5].valid then
    assert pipe[5].current "fwd_valid for a cancelled load";
    if !pipe[5].correct then
      regionWrong[pipe[5].region] := true;
    endif;
  endif;

  -- drain port and release
  transfer := bufferCount > 0 & ready;
  x := Advance(head, ReleasedCount());
  if transfer then
    s := SlotOf(x);
    assert !isundefined(slots[s].address) "drain of a slot that holds no store";
  endif;
  if RELEASE_DELAY = 0 then
    releaseNow := transfer;
  else
    releaseNow := released[RELEASE_DELAY];
  endif;

  -- forwarding read in M3 takes the buffer read port
  forwardRead := pipe[3].valid & !rollbackPending & !pipe[3].store & pipe[3].forward;
  pending := bufferCount > 0 | readInFlight | drainPointer != commitPointer;
  issueRead := drainPointer != commitPointer & bufferCount + (readInFlight ? 1 : 0) < BUFFER_ENTRIES & !forwardRead;

  -- stage 5 from stage 4: false match, forwarding result
  ClearOperation(next[5]);
  if pipe[4].valid & !pipe[4].store & !rollbackPending & command != ROLLBACK then
    next[5].valid := true;
    next[5].store := false;
    next[5].current := pipe[4].current;
    next[5].region := pipe[4].region;
    next[5].cause := pipe[4].cause;
    next[5].hit := pipe[4].forward;
    if pipe[4].forward then
      if pipe[4].forwardAddress != pipe[4].address then
        next[5].hit := false;
        if pipe[4].cause = NO_TRAP then
          next[5].cause := FALSE_MATCH;
        endif;
      else
        next[5].youngestMask := pipe[4].youngestMask;
        if !isundefined(pipe[4].forwardValue) then
          next[5].forwardValue := pipe[4].forwardValue;
        endif;
      endif;
    endif;
    next[5].correct := true;
    if Watched(pipe[4].address, pipe[4].mask) then
      if next[5].hit & HasByte(pipe[4].youngestMask, WATCHED_BYTE) then
        result := pipe[4].forwardValue;
      else
        result := pipe[4].fromL1;
      endif;
      next[5].correct := result = pipe[4].expected;
    endif;
  endif;

  -- stage 4 from stage 3: decisions and the forwarding slot read
  ClearOperation(m3);
  if pipe[3].valid & !rollbackPending then
    m3 := pipe[3];
    m3.bufferFull := m3.store & Distance(head, tail) >= SLOTS;
    DecideM3(m3);
    if m3.store & m3.logged then
      m3.slot := SlotOf(tail);
    endif;

    -- cover a full buffer
    cover "a store traps BUFFER_FULL" !REUSE_COVERS | m3.cause = BUFFER_FULL;

    -- protected store against the protected loads of its own region
    if m3.store & m3.protect then
      if m3.cause = ALIAS_HIT then
        assert m3.mayAlias "ALIAS against a load of another region";
      endif;
      if m3.mustAlias & !regionTrapped[m3.region] then
        assert m3.cause != NO_TRAP "a protected store passes a protected load of its region";
      endif;
    endif;
    if m3.cause != NO_TRAP then
      regionTrapped[m3.region] := true;
    endif;
    if !m3.store & m3.forward then
      assert !isundefined(slots[m3.youngestSlot].address) "forwarding read of a freed slot";
      m3.forwardAddress := slots[m3.youngestSlot].address;
      if isundefined(slots[m3.youngestSlot].value) then
        undefine m3.forwardValue;
      else
        m3.forwardValue := slots[m3.youngestSlot].value;
      endif;
      assert slots[m3.youngestSlot].mask = m3.youngestMask "forwarding slot holds another store";
    endif;
    next[4] := m3;
    undefine next[4].protect;
    undefine next[4].mustAlias;
    undefine next[4].mayAlias;
    undefine next[4].value;
    undefine next[4].bufferFull;
    undefine next[4].youngestSlot;
    undefine next[4].partial;
    undefine next[4].covered;
    undefine next[4].aliased;
    undefine next[4].takeover;
    undefine next[4].takeoverWay;
    undefine next[4].takeoverSlot;
  else
    ClearOperation(next[4]);
  endif;

  -- trap flop, older operation first
  nextTrap := false;
  if pipe[4].valid & !rollbackPending & command != ROLLBACK & !pipe[4].store then
    if next[5].cause = FALSE_MATCH & pipe[4].cause = NO_TRAP then
      nextTrap := true;
      nextCause := FALSE_MATCH;
      nextCurrent := pipe[4].current;
      nextRegion := pipe[4].region;
    endif;
  endif;
  if !nextTrap & m3.valid & command != ROLLBACK then
    if m3.cause != NO_TRAP then
      nextTrap := true;
      nextCause := m3.cause;
      nextCurrent := m3.current;
      nextRegion := m3.region;
    endif;
  endif;
  -- a commit or rollback on the pins arms the report for the next cycle
  if command != NO_COMMAND then
    trapReported := false;
  endif;
  if nextTrap & trapReported then
    nextTrap := false;
  endif;

  -- stage 3 from stage 2: hit vectors against the macros and the two in-flight ways
  if pipe[2].valid & !rollbackPending then
    next[3] := pipe[2];
    LookupM2(next[3], m3, pipe[4]);
    for w: WayIndex do
      undefine next[3].word[w];
    endfor;
  else
    ClearOperation(next[3]);
  endif;

  -- stage 2 from stage 1: set and macro read
  if pipe[1].valid & !rollbackPending then
    next[2] := pipe[1];
    next[2].set := SetOf(next[2].address);
    for w: WayIndex do
      if isundefined(table[next[2].set][w].tag) then
        undefine next[2].word[w];
      else
        next[2].word[w].tag := table[next[2].set][w].tag;
        next[2].word[w].mask := table[next[2].set][w].mask;
        if isundefined(table[next[2].set][w].slot) then
          undefine next[2].word[w].slot;
        else
          next[2].word[w].slot := table[next[2].set][w].slot;
        endif;
      endif;
    endfor;
  else
    ClearOperation(next[2]);
  endif;

  -- stage 1 from the pins, with the expected bytes of the load
  ClearOperation(incoming);
  if present then
    incoming.valid := true;
    incoming.store := isStore;
    incoming.protect := protect;
    incoming.region := r;
    incoming.address := a;
    incoming.mask := m;
    incoming.current := true;
    if isStore & protect then
      incoming.mustAlias := Overlaps(protectedBytes[r][a], m);
      incoming.mayAlias := exists b: Address do
        SetOf(b) = SetOf(a) & TagOf(b) = TagOf(a) & Overlaps(protectedBytes[r][b], m) end;
    endif;
    if !isStore & protect then
      protectedBytes[r][a] := WithBytes(protectedBytes[r][a], m);
    endif;
    if Watched(a, m) then
      if isStore then
        incoming.value := v;
        speculative := v;
        if r = frontOpen then
          openValue := v;
        endif;
        if v = 1 then
          marked := true;
        endif;
      else
        incoming.expected := speculative;
        incoming.fromL1 := l1;
      endif;
    endif;
  endif;
  next[1] := incoming;

  -- a commit closes the open region, the next one keeps running
  if command = COMMIT then
    assert !regionWrong[frontOpen] "a committed region holds a load with wrong bytes";
    committed := openValue;
    openValue := speculative;
    for k: Stage do
      if next[k].valid & next[k].region = frontOpen then
        next[k].current := false;
      endif;
    endfor;
    if nextTrap & nextRegion = frontOpen then
      nextCurrent := false;
    endif;
    regionTrapped[frontOpen] := false;
    for b: Address do
      protectedBytes[frontOpen][b] := 0;
    endfor;
  endif;

  -- a rollback discards both regions
  if command = ROLLBACK then
    for k: Stage do
      if next[k].valid then
        next[k].current := false;
      endif;
    endfor;
    speculative := committed;
    openValue := committed;
    for i: Region do
      regionWrong[i] := false;
      regionTrapped[i] := false;
      for b: Address do
        protectedBytes[i][b] := 0;
      endfor;
    endfor;
    nextTrap := false;
  endif;

  -- forget the slot released in the previous cycle, before a store in M3 can take it again
  if released[LAST_AGE] then
    s := SlotOf((head + POINTERS - 1) % POINTERS);
    if !InRange(s, head, tail) then
      undefine slots[s];
    endif;
  endif;

  -- M3 writes the entry, and a store takes the tail slot and writes it
  if m3.valid & m3.cause != BUFFER_FULL & m3.cause != SET_FULL & m3.cause != ALIAS_HIT then
    if m3.store & m3.logged then
      assert m3.slot = SlotOf(tail) & Distance(head, tail) < SLOTS "a store writes a slot other than the tail";
      assert !owner[m3.slot] "a reused slot still owns an entry";
      undefine slots[m3.slot];
      slots[m3.slot].region := m3.region;
      slots[m3.slot].address := m3.address;
      slots[m3.slot].mask := m3.mask;
      if Watched(m3.address, m3.mask) then
        slots[m3.slot].value := m3.value;
      endif;
      slots[m3.slot].set := m3.set;
      slots[m3.slot].way := m3.way;
      owner[m3.slot] := true;

      -- A run holds fewer stores than there are pointers, so a tail at SLOTS or
      -- beyond names a slot whose earlier store has been released.
      cover "a store takes a released slot" !REUSE_COVERS | tail >= SLOTS;
      cover "a store takes the slot released in the cycle before" !REUSE_COVERS
        | (released[LAST_AGE] & SlotOf((head + POINTERS - 1) % POINTERS) = m3.slot);

      if m3.region != openParity & !nextFirstValid & !lateFirstValid then
        if FAULT = 5 then
          lateFirst := tail;
          lateFirstValid := true;
        else
          nextFirst := tail;
          nextFirstValid := true;
        endif;
      endif;
      tail := Advance(tail, 1);
      if m3.takeover then
        assert table[m3.set][m3.way].valid & !table[m3.set][m3.way].committed
               & table[m3.set][m3.way].kind = STORE & table[m3.set][m3.way].slot = m3.takeoverSlot
               "takeover of an entry that changed since M2";
        owner[m3.takeoverSlot] := false;
      else
        assert !table[m3.set][m3.way].valid "a logged operation overwrites a valid way";
      endif;
    endif;
    if m3.logged then
      assert !commitPending | m3.region != openParity "an open-region entry is written in the cycle its commit applies";
      table[m3.set][m3.way].valid := true;
      table[m3.set][m3.way].committed := false;
      table[m3.set][m3.way].region := m3.region;
      table[m3.set][m3.way].tag := TagOf(m3.address);
      table[m3.set][m3.way].mask := m3.mask;
      if m3.store then
        table[m3.set][m3.way].kind := STORE;
        table[m3.set][m3.way].slot := m3.slot;
      else
        table[m3.set][m3.way].kind := LOAD;
        undefine table[m3.set][m3.way].slot;
      endif;
    endif;
  endif;

  -- release clears the entry its slot owns
  if releaseNow then
    s := SlotOf(head);
    if owner[s] then
      assert table[slots[s].set][slots[s].way].valid
             & table[slots[s].set][slots[s].way].kind = STORE
             & table[slots[s].set][slots[s].way].slot = s
             & table[slots[s].set][slots[s].way].committed
             "release clears an entry that its slot does not own";
      ClearEntry(table[slots[s].set][slots[s].way]);
      owner[s] := false;
    endif;
    head := Advance(head, 1);
  endif;

  -- L1 becomes visible to loads presented three cycles after the handshake
  if l1Pending[2].valid then
    if Watched(l1Pending[2].address, l1Pending[2].mask) then
      l1 := l1Pending[2].value;
    endif;
  endif;
  l1Pending[2] := l1Pending[1];
  if transfer then
    s := SlotOf(x);
    undefine l1Pending[1];
    l1Pending[1].valid := true;
    l1Pending[1].address := slots[s].address;
    l1Pending[1].mask := slots[s].mask;
    if Watched(slots[s].address, slots[s].mask) then
      l1Pending[1].value := slots[s].value;
    endif;
  else
    undefine l1Pending[1];
    l1Pending[1].valid := false;
  endif;
  if !l1Pending[2].valid then
    undefine l1Pending[2];
    l1Pending[2].valid := false;
  endif;

  age := LAST_AGE;
  while age > 1 do
    released[age] := released[age - 1];
    age := age - 1;
  endwhile;
  released[1] := transfer;

  -- drain buffer read lands one cycle after it is issued
  if issueRead then
    assert InRange(SlotOf(drainPointer), head, commitPointer) "drain reads an uncommitted slot";
    drainPointer := Advance(drainPointer, 1);
  endif;
  bufferCount := bufferCount - (transfer ? 1 : 0) + (readInFlight ? 1 : 0);
  readInFlight := issueRead;

  if ready & pending & !transfer & !forwardRead then
    if stall <= DRAIN_STALL_LIMIT then
      stall := stall + 1;
    endif;
  else
    stall := 0;
  endif;

  -- registered commit acts on the open region only
  if commitPending then
    if nextFirstValid & FAULT != 1 & FAULT != 4 then
      x := nextFirst;
    else
      x := oldTail;
    endif;
    y := commitPointer;
    while y != tail do
      if Distance(commitPointer, y) < Distance(commitPointer, x) then
        assert slots[SlotOf(y)].region = openParity "a commit commits a next-region store";
      else
        assert slots[SlotOf(y)].region != openParity "a commit leaves an open-region store uncommitted";
      endif;
      y := Advance(y, 1);
    endwhile;
    commitPointer := x;
    for i: SetIndex do
      for w: WayIndex do
        if table[i][w].valid & (table[i][w].region = openParity | FAULT = 1) then
          if table[i][w].kind = LOAD then
            ClearEntry(table[i][w]);
          else
            table[i][w].committed := true;
          endif;
        endif;
      endfor;
    endfor;
    openParity := 1 - openParity;
    undefine nextFirst;
    nextFirstValid := false;
    undefine lateFirst;
    lateFirstValid := false;
  endif;

  -- registered rollback
  if rollbackPending then
    x := commitPointer;
    while x != tail do
      owner[SlotOf(x)] := false;
      undefine slots[SlotOf(x)];
      x := Advance(x, 1);
    endwhile;
    tail := commitPointer;
    undefine nextFirst;
    nextFirstValid := false;
    undefine lateFirst;
    lateFirstValid := false;
    for i: SetIndex do
      for w: WayIndex do
        if table[i][w].valid & !table[i][w].committed then
          ClearEntry(table[i][w]);
        endif;
      endfor;
    endfor;
  endif;

  -- the late record of FAULT 5 lands one cycle after the write
  if lateBefore & !commitPending & !rollbackPending then
    nextFirst := lateFirst;
    nextFirstValid := true;
    undefine lateFirst;
    lateFirstValid := false;
  endif;

  -- trap flop
  trapOut := nextTrap;
  if nextTrap then
    trapCause := nextCause;
    trapCurrent := nextCurrent;
    trapRegion := nextRegion;
    trapReported := true;
  else
    undefine trapCause;
    undefine trapCurrent;
    undefine trapRegion;
  endif;

  pipe := next;
  commitPending := command = COMMIT;
  rollbackPending := command = ROLLBACK;

  -- front end bookkeeping
  if present then
    runOperations := runOperations + 1;
    if isStore then
      runStores := runStores + 1;
    endif;
  endif;
  if present & r = frontOpen then
    openQuiet := 0;
    openOperations := openOperations + 1;
  elsif openQuiet < 5 then
    openQuiet := openQuiet + 1;
  endif;
  if present & r != frontOpen then
    nextQuiet := 0;
    nextOperations := nextOperations + 1;
    nextStarted := true;
  elsif nextQuiet < 5 then
    nextQuiet := nextQuiet + 1;
  endif;
  if command = COMMIT then
    frontOpen := 1 - frontOpen;
    openQuiet := nextQuiet;
    openOperations := nextOperations;
    nextQuiet := 5;
    nextOperations := 0;
    nextStarted := false;
  elsif command = ROLLBACK then
    openQuiet := 5;
    nextQuiet := 5;
    openOperations := 0;
    nextOperations := 0;
    nextStarted := false;
    for i: Region do
      frontTrapped[i] := false;
    endfor;
  endif;
end;

-- an open-region operation never follows a next-region one, and none is presented with the commit
function OperationAllowed(r: Region; command: Command): boolean;
begin
  if runOperations >= RUN_OPERATIONS then
    return false;
  elsif command = ROLLBACK then
    return r = frontOpen;
  elsif r = frontOpen then
    return !nextStarted & command != COMMIT;
  else
    return openOperations > 0;
  endif;
end;

function ProtectAllowed(protect: boolean): boolean;
begin
  return STORE_PROTECT = 2 | (STORE_PROTECT = 1) = protect;
end;

function CommandAllowed(command: Command; ready: boolean): boolean;
begin
  if !ready & !READY_LOW then
    return false;
  elsif command = COMMIT then
    return openOperations > 0 & openQuiet = 5 & !frontTrapped[frontOpen]
           & !(trapOut & trapCurrent & trapRegion = frontOpen);
  elsif command = ROLLBACK then
    return openOperations + nextOperations > 0;
  else
    return true;
  endif;
end;

startstate "reset"
  begin
    for i: SetIndex do
      for w: WayIndex do
        ClearEntry(table[i][w]);
      endfor;
    endfor;
    undefine slots;
    for s: SlotIndex do
      owner[s] := false;
    endfor;
    head := 0;
    drainPointer := 0;
    commitPointer := 0;
    tail := 0;
    for k: Stage do
      ClearOperation(pipe[k]);
    endfor;
    commitPending := false;
    rollbackPending := false;
    trapOut := false;
    undefine trapCause;
    undefine trapCurrent;
    undefine trapRegion;
    trapReported := false;
    undefine nextFirst;
    nextFirstValid := false;
    undefine lateFirst;
    lateFirstValid := false;
    openParity := 0;
    bufferCount := 0;
    readInFlight := false;
    for k: Age do
      released[k] := false;
    endfor;
    l1 := 0;
    speculative := 0;
    openValue := 0;
    committed := 0;
    for k: 1..2 do
      undefine l1Pending[k];
      l1Pending[k].valid := false;
    endfor;
    frontOpen := 0;
    nextStarted := false;
    openQuiet := 5;
    nextQuiet := 5;
    openOperations := 0;
    nextOperations := 0;
    for i: Region do
      frontTrapped[i] := false;
      regionWrong[i] := false;
      regionTrapped[i] := false;
      for b: Address do
        protectedBytes[i][b] := 0;
      endfor;
    endfor;
    marked := false;
    runOperations := 0;
    runStores := 0;
    stall := 0;
  end;

ruleset command: Command; ready: boolean do
  rule "idle"
    CommandAllowed(command, ready)
  ==>
    Cycle(false, false, false, 0, 0, 1, 0, command, ready);
  endrule;

  ruleset r: Region; a: Address; m: Mask; protect: boolean do
    rule "load"
      CommandAllowed(command, ready) & OperationAllowed(r, command) & protect & m != 2
    ==>
      Cycle(true, false, protect, r, a, m, 0, command, ready);
    endrule;

    ruleset v: Value do
      rule "store"
        CommandAllowed(command, ready) & OperationAllowed(r, command) & runStores < RUN_STORES
        & m != 2 & (Watched(a, m) | v = 0) & (v = 0 | !marked) & ProtectAllowed(protect)
      ==>
        Cycle(true, true, protect, r, a, m, v, command, ready);
      endrule;
    endruleset;
  endruleset;
endruleset;

-- ownership
invariant "a valid store entry is owned by its slot"
  forall i: SetIndex do forall w: WayIndex do
    (table[i][w].valid & table[i][w].kind = STORE)
    -> (owner[table[i][w].slot] & slots[table[i][w].slot].set = i & slots[table[i][w].slot].way = w
        & InRange(table[i][w].slot, head, tail))
  end end;

invariant "an owning slot has its entry"
  forall s: SlotIndex do
    owner[s] -> (table[slots[s].set][slots[s].way].valid & table[slots[s].set][slots[s].way].slot = s)
  end;

invariant "committed entries lie between head and the commit pointer"
  forall i: SetIndex do forall w: WayIndex do
    table[i][w].valid ->
      (table[i][w].kind = STORE
         -> (table[i][w].committed = InRange(table[i][w].slot, head, commitPointer)))
      & (table[i][w].kind = LOAD -> !table[i][w].committed)
  end end;

invariant "a store entry has the region of its slot"
  forall i: SetIndex do forall w: WayIndex do
    (table[i][w].valid & table[i][w].kind = STORE & !table[i][w].committed)
    -> table[i][w].region = slots[table[i][w].slot].region
  end end;

-- region
invariant "next-region slots follow the open region's, from the recorded slot"
  ((nextFirstValid -> Distance(commitPointer, nextFirst) < Distance(commitPointer, tail))
   & forall s: SlotIndex do
       InRange(s, commitPointer, tail)
       -> ((slots[s].region != openParity)
           = (nextFirstValid & SlotAge(s, commitPointer) >= Distance(commitPointer, nextFirst)))
     end);

invariant "uncommitted next-region entries exist only while the next region runs"
  forall i: SetIndex do forall w: WayIndex do
    (table[i][w].valid & !table[i][w].committed & table[i][w].region != openParity)
    -> (nextStarted | commitPending | rollbackPending)
  end end;

-- order
invariant "pointers keep their order"
  Distance(head, drainPointer) <= Distance(head, commitPointer)
  & Distance(head, commitPointer) <= Distance(head, tail)
  & Distance(head, tail) <= SLOTS
  & Distance(head, drainPointer) = ReleasedCount() + bufferCount + (readInFlight ? 1 : 0);

invariant "committed stores reach the L1"
  (head = commitPointer & !commitPending & !l1Pending[1].valid & !l1Pending[2].valid) -> (l1 = committed);

-- deadlock
invariant "the drain never stalls with drain_ready high"
  stall <= DRAIN_STALL_LIMIT;
