-- Messages between front end, address generation, block and L1

const
  SLOTS: 4;
  ADDRESSES: 2;
  LATENCY: 5;
  TRAP_LATENCY: 4;
  RELEASE_DELAY: 5;
  VISIBLE_DELAY: 3;
  CONFIG_DELAY: 2;
  RESETS: 1;
  RUN_OPERATIONS: 3;
  RUN_TRAPS: 1;
  FAULT: 0;

type
  Address: 0..ADDRESSES-1;
  Value: 0..1;
  Region: 0..1;
  Position: 0..SLOTS-1;
  Count: 0..SLOTS;
  Step: 1..LATENCY;
  Age: 0..RELEASE_DELAY;
  QuietCount: 0..LATENCY;
  BlockState: enum { IN_RESET, WAIT_CONFIG, READY };
  Command: enum { NO_COMMAND, COMMIT, ROLLBACK };

  -- one buffered store, oldest first
  Store: record
    address: Address;
    value: Value;
    region: Region;
    committed: boolean;
    accepted: boolean;
    age: Age;
  end;

  -- one operation between presentation and its result
  Operation: record
    valid: boolean;
    load: boolean;
    trap: boolean;
    current: boolean;
    region: Region;
    expected: Value;
    result: Value;
  end;

  -- the drain offer as the L1 sees it
  Offer: record
    valid: boolean;
    address: Address;
    value: Value;
  end;

var
  block: BlockState;
  configWait: 0..CONFIG_DELAY;
  feReady: boolean;
  buffer: array [Position] of Store;
  stores: Count;
  pipe: array [Step] of Operation;
  trapOut: boolean;
  trapCurrent: boolean;
  trapRegion: Region;
  trapReported: boolean;
  offer: Offer;
  l1: array [Address] of Value;
  l1Pending: array [1..VISIBLE_DELAY] of Offer;
  held: Offer;
  openParity: Region;
  doomed: array [Region] of boolean;
  frontTrapped: array [Region] of boolean;
  frontOpen: Region;
  nextStarted: boolean;
  openQuiet: QuietCount;
  nextQuiet: QuietCount;
  openOperations: 0..RUN_OPERATIONS;
  nextOperations: 0..RUN_OPERATIONS;
  speculative: array [Address] of Value;
  openValue: array [Address] of Value;
  committed: array [Address] of Value;
  resets: 0..RESETS;
  operations: 0..RUN_OPERATIONS;
  trapCount: 0..RUN_TRAPS;

function Drained(): boolean;
begin
  return forall p: Position do p >= stores | !buffer[p].committed end
         & !offer.valid & forall k: 1..VISIBLE_DELAY do !l1Pending[k].valid end;
end;

procedure ClearPipe();
begin
  for k: Step do
    undefine pipe[k];
    pipe[k].valid := false;
  endfor;
end;

procedure ResetRegions();
begin
  for i: Region do
    doomed[i] := false;
    frontTrapped[i] := false;
  endfor;
  nextStarted := false;
  openQuiet := LATENCY;
  nextQuiet := LATENCY;
  openOperations := 0;
  nextOperations := 0;
end;

procedure RemoveOldest();
begin
  for p: Position do
    if p + 1 < stores then
      buffer[p] := buffer[p + 1];
    endif;
  endfor;
  stores := stores - 1;
  undefine buffer[stores];
end;

-- bytes a load presented now receives: youngest buffered store still visible, else the L1
function LoadResult(a: Address): Value;
var
  found: boolean;
  v: Value;
begin
  found := false;
  for p: Position do
    if p < stores then
      if buffer[p].address = a & (!buffer[p].accepted | buffer[p].age < RELEASE_DELAY) then
        found := true;
        v := buffer[p].value;
      endif;
    endif;
  endfor;
  if found then
    return v;
  else
    return l1[a];
  endif;
end;

function FirstWaiting(): Count;
var n: Count;
begin
  n := stores;
  for p: Position do
    if p < stores & n = stores then
      if !buffer[p].accepted then
        n := p;
      endif;
    endif;
  endfor;
  return n;
end;

-- one clk_core cycle
procedure Cycle(present: boolean; isStore: boolean; r: Region; a: Address; v: Value; traps: boolean;
                command: Command; ready: boolean; reset: boolean);
var
  incoming: Operation;
  first: Count;
  release: boolean;
begin
  -- address generation expects a result exactly five cycles after each load
  if pipe[LATENCY].valid & pipe[LATENCY].load then
    assert pipe[LATENCY].current "fwd_valid for a cancelled load";
    assert pipe[LATENCY].trap | pipe[LATENCY].result = pipe[LATENCY].expected "a load receives stale bytes";
  endif;

  -- the front end expects traps only of its own region
  if trapOut then
    assert trapCurrent "a trap of an old region reaches the new one";
    assert feReady "fe_trap while fe_ready is low";
    frontTrapped[trapRegion] := true;
  endif;

  -- the L1 expects an offer to stay until it is taken
  if offer.valid then
    assert feReady "drain_valid while fe_ready is low";
    first := FirstWaiting();
    assert first < stores "drain offer without a waiting store";
    assert buffer[first].committed & buffer[first].address = offer.address
           & buffer[first].value = offer.value "drain offer differs from the oldest waiting store";
  endif;
  if held.valid then
    assert offer.valid & offer.address = held.address & offer.value = held.value
           "drain_valid dropped or changed before drain_ready";
  endif;

  -- L1 shows a write to loads presented three cycles after the handshake
  if l1Pending[VISIBLE_DELAY].valid then
    l1[l1Pending[VISIBLE_DELAY].address] := l1Pending[VISIBLE_DELAY].value;
  endif;
  for k := VISIBLE_DELAY to 2 by -1 do
    l1Pending[k] := l1Pending[k-1];
  endfor;
  undefine l1Pending[1];
  l1Pending[1].valid := false;
  undefine held;
  held.valid := false;
  if offer.valid & ready then
    first := FirstWaiting();
    l1Pending[1] := offer;
    buffer[first].accepted := true;
    buffer[first].age := 0;
  elsif offer.valid then
    held := offer;
  endif;

  -- release a fixed delay after the handshake
  release := false;
  for p: Position do
    if p < stores then
      if buffer[p].accepted then
        if buffer[p].age = RELEASE_DELAY then
          assert p = 0 "release out of slot order";
          release := true;
        else
          buffer[p].age := buffer[p].age + 1;
        endif;
      endif;
    endif;
  endfor;
  if release then
    RemoveOldest();
  endif;

  -- clk_core reset alone: empty buffer, cancel operations, drop fe_ready
  if reset then
    block := IN_RESET;
    feReady := false;
    ClearPipe();
    undefine buffer;
    stores := 0;
    undefine offer;
    offer.valid := false;
    undefine held;
    held.valid := false;
    trapOut := false;
    undefine trapCurrent;
    undefine trapRegion;
    trapReported := false;
    ResetRegions();
    openParity := 0;
    frontOpen := 0;
    resets := resets + 1;
    committed := l1;
    for k := VISIBLE_DELAY to 1 by -1 do
      if l1Pending[k].valid then
        committed[l1Pending[k].address] := l1Pending[k].value;
      endif;
    endfor;
    speculative := committed;
    openValue := committed;
  elsif block = IN_RESET then
    block := WAIT_CONFIG;
    configWait := 0;
  elsif block = WAIT_CONFIG then
    if configWait < CONFIG_DELAY then
      configWait := configWait + 1;
    else
      block := READY;
      feReady := true;
    endif;
  else

    -- trap flop: decided four cycles after the address, cancelled by the rollback pin
    if command != NO_COMMAND then
      trapReported := false;
    endif;
    trapOut := false;
    undefine trapCurrent;
    undefine trapRegion;
    if pipe[TRAP_LATENCY-1].valid & pipe[TRAP_LATENCY-1].trap & !trapReported & command != ROLLBACK then
      trapOut := true;
      trapCurrent := pipe[TRAP_LATENCY-1].current;
      trapRegion := pipe[TRAP_LATENCY-1].region;
      trapReported := true;
    endif;

    -- operations move one stage
    for k := LATENCY to 2 by -1 do
      pipe[k] := pipe[k-1];
    endfor;

    -- commit applies to the stores of the open region, the next region keeps running
    if command = COMMIT then
      for p: Position do
        if p < stores then
          if buffer[p].region = openParity | FAULT = 1 then
            buffer[p].committed := true;
          endif;
        endif;
      endfor;
      for k: Step do
        if pipe[k].valid & pipe[k].region = openParity then
          pipe[k].current := false;
        endif;
      endfor;
      if trapOut & trapRegion = openParity then
        trapCurrent := false;
      endif;
      committed := openValue;
      openValue := speculative;
      doomed[openParity] := false;
      openParity := 1 - openParity;
      frontOpen := 1 - frontOpen;
      openQuiet := nextQuiet;
      openOperations := nextOperations;
      nextQuiet := LATENCY;
      nextOperations := 0;
      nextStarted := false;
    endif;

    undefine incoming;
    incoming.valid := false;
    if present then
      incoming.valid := true;
      incoming.load := !isStore;
      incoming.trap := traps | doomed[r] | doomed[frontOpen];
      incoming.current := true;
      incoming.region := r;
      operations := operations + 1;
      if traps then
        trapCount := trapCount + 1;
        doomed[r] := true;
        if r = frontOpen then
          doomed[1 - r] := true;
        endif;
      endif;
      if isStore then
        speculative[a] := v;
        if r = frontOpen then
          openValue[a] := v;
        endif;
        if !traps then
          assert stores < SLOTS "store accepted with no free slot";
          buffer[stores].address := a;
          buffer[stores].value := v;
          buffer[stores].region := r;
          buffer[stores].committed := false;
          buffer[stores].accepted := false;
          undefine buffer[stores].age;
          stores := stores + 1;
        endif;
      else
        incoming.expected := speculative[a];
        incoming.result := LoadResult(a);
      endif;
    endif;
    pipe[1] := incoming;

    -- rollback cancels every operation of the region still in flight
    if command = ROLLBACK then
      ClearPipe();
      while stores > 0 & !buffer[stores-1].committed do
        stores := stores - 1;
        undefine buffer[stores];
      endwhile;
      speculative := committed;
      openValue := committed;
      ResetRegions();
    endif;

    -- front end counts the quiet cycles of each region
    if present & r = frontOpen & command != ROLLBACK then
      openQuiet := 0;
      openOperations := openOperations + 1;
    elsif openQuiet < LATENCY then
      openQuiet := openQuiet + 1;
    endif;
    if present & r != frontOpen & command != ROLLBACK then
      nextQuiet := 0;
      nextOperations := nextOperations + 1;
      nextStarted := true;
    elsif nextQuiet < LATENCY then
      nextQuiet := nextQuiet + 1;
    endif;
  endif;

  -- next drain offer, registered
  if !held.valid then
    undefine offer;
    offer.valid := false;
    first := FirstWaiting();
    if feReady & first < stores then
      if buffer[first].committed then
        offer.valid := true;
        offer.address := buffer[first].address;
        offer.value := buffer[first].value;
      endif;
    endif;
  endif;
end;

-- front end and address generation obey the region rules
function Allowed(present: boolean; isStore: boolean; r: Region; traps: boolean; command: Command;
                 reset: boolean): boolean;
begin
  if reset then
    return resets < RESETS & !present & command = NO_COMMAND;
  endif;
  if !feReady then
    return !present & command = NO_COMMAND;
  endif;
  if present & operations >= RUN_OPERATIONS then
    return false;
  endif;
  if present & traps & trapCount >= RUN_TRAPS then
    return false;
  endif;
  if present & isStore & !traps & stores >= SLOTS then
    return false;
  endif;

  -- an open-region operation never follows a next-region one, and none comes with the commit
  if present & command != ROLLBACK then
    if r = frontOpen & (nextStarted | command = COMMIT) then
      return false;
    endif;
    if r != frontOpen & openOperations = 0 then
      return false;
    endif;
  endif;
  if present & command = ROLLBACK & r != frontOpen then
    return false;
  endif;
  if command = COMMIT then
    return openQuiet = LATENCY & !frontTrapped[frontOpen] & !(trapOut & trapRegion = frontOpen);
  endif;
  return true;
end;

ruleset command: Command; ready: boolean; reset: boolean do
  rule "idle"
    Allowed(false, false, 0, false, command, reset)
  ==>
    Cycle(false, false, 0, 0, 0, false, command, ready, reset);
  endrule;

  ruleset r: Region; a: Address; traps: boolean do
    rule "load"
      Allowed(true, false, r, traps, command, reset)
    ==>
      Cycle(true, false, r, a, 0, traps, command, ready, reset);
    endrule;

    ruleset v: Value do
      rule "store"
        Allowed(true, true, r, traps, command, reset)
      ==>
        Cycle(true, true, r, a, v, traps, command, ready, reset);
      endrule;
    endruleset;
  endruleset;
endruleset;

startstate "reset"
begin
  block := IN_RESET;
  configWait := 0;
  feReady := false;
  undefine buffer;
  stores := 0;
  ClearPipe();
  undefine held;
  held.valid := false;
  ResetRegions();
  openParity := 0;
  frontOpen := 0;
  trapOut := false;
  undefine trapCurrent;
  undefine trapRegion;
  trapReported := false;
  undefine offer;
  offer.valid := false;
  for i: Address do
    l1[i] := 0;
    speculative[i] := 0;
    openValue[i] := 0;
    committed[i] := 0;
  endfor;
  for k: 1..VISIBLE_DELAY do
    undefine l1Pending[k];
    l1Pending[k].valid := false;
  endfor;
  resets := 0;
  operations := 0;
  trapCount := 0;
end;

invariant "committed stores are neither lost nor duplicated"
  (feReady & Drained()) -> (l1 = committed);

invariant "uncommitted next-region stores follow the open region's, while the next region runs"
  forall p: Position do
    (p < stores & !buffer[p].committed & buffer[p].region != openParity)
    -> (nextStarted & (p + 1 < stores -> buffer[p + 1].region != openParity))
  end;

invariant "stores stay in slot order"
  forall p: Position do
    (p + 1 < stores) -> ((buffer[p + 1].committed -> buffer[p].committed)
                         & (buffer[p + 1].accepted -> buffer[p].accepted))
  end;

liveness "every committed store drains"
  Drained();

liveness "fe_ready rises"
  feReady;
