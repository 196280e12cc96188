-- SIZES
const
  SOCKETS: 3;
  LINES: 2;          -- both in one set
  WAYS: 1;           -- cut from 4 so that the two lines collide
  VALUES: 2;
  MEMORY_QUEUE: 3;

-- DECISIONS
  -- A socket that has RdShared or RdExcl outstanding for a line holds a snoop for that line until its grant and data have
  -- arrived. With Upgrade outstanding it answers the first SnpInv or SnpBackInv at once and holds every other snoop.
  -- Without it the grant and a later snoop race.
  HOLD_SNOOPS: true;

  -- WbDirty from a listed sharer of a Shared line removes it, as EvictClean does. Without it the sharer that answered SnpDown
  -- from its writeback buffer stays listed with no copy.
  WBDIRTY_LEAVES_SHARED: true;

type
  Socket: scalarset(SOCKETS);
  Line: scalarset(LINES);
  Value: scalarset(VALUES);
  Entry: scalarset(LINES);     -- at most one entry holds a line
  Way: 0..WAYS-1;
  Count: 0..SOCKETS;

  CacheState: enum { CacheI, CacheS, CacheE, CacheM };
  Opcode: enum { RdShared, RdExcl, Upgrade, WbDirty, EvictClean };
  Response: enum { GntShared, GntExcl, GntUpgrade, WbAck, EvictAck };
  SnoopType: enum { SnpInv, SnpDown, SnpBackInv };
  DirState: enum { DirShared, DirExclusive };
  EntryKind: enum { EntryFree, EntryRequest, EntryEviction };

  CacheLine: record
    state: CacheState;
    data: Value;
  end;

  Outstanding: record
    valid: boolean;
    op: Opcode;
    line: Line;
    data: Value;           -- writeback buffer
    dirty: boolean;        -- writeback buffer not yet written by a snoop
  end;

  SocketState: record
    cache: array[Line] of CacheLine;
    request: Outstanding;
  end;

  DirWay: record
    valid: boolean;
    line: Line;
    state: DirState;
    sharers: array[Socket] of boolean;
  end;

  TsbEntry: record
    kind: EntryKind;
    line: Line;
    count: Count;
    requester: Socket;
    response: Response;
    read: boolean;
  end;

  Snoop: record
    kind: SnoopType;
    line: Line;
    entry: Entry;
  end;

  SnoopQueue: record
    count: 0..LINES;
    slot: array[0..LINES-1] of Snoop;
  end;

  Ack: record
    valid: boolean;
    entry: Entry;
  end;

  ResponseMessage: record
    valid: boolean;
    op: Response;
    line: Line;
    ready: boolean;        -- data from memory has arrived
    data: Value;
  end;

  MemoryCommand: record
    write: boolean;
    line: Line;
    socket: Socket;
    data: Value;
  end;

var
  sockets: array[Socket] of SocketState;
  requests: record count: 0..SOCKETS; slot: array[0..SOCKETS-1] of Socket; end;
  ways: array[Way] of DirWay;
  pointer: Way;
  tsb: array[Entry] of TsbEntry;
  snoops: array[Socket] of SnoopQueue;
  acks: array[Socket] of array[Line] of Ack;
  responses: array[Socket] of ResponseMessage;
  memory: array[Line] of Value;
  commands: record count: 0..MEMORY_QUEUE; slot: array[0..MEMORY_QUEUE-1] of MemoryCommand; end;
  latest: array[Line] of Value;
  drain: boolean;            -- sockets send nothing new

-- DIRECTORY LOOKUP
function WayOf(l: Line): 0..WAYS;
begin
  for w: Way do
    if ways[w].valid & ways[w].line = l then return w; end;
  end;
  return WAYS;
end;

function LineHeld(l: Line): boolean;
begin
  return exists e: Entry do tsb[e].kind != EntryFree & tsb[e].line = l endexists;
end;

function Busy(w: Way): boolean;
begin
  return ways[w].valid & exists e: Entry do tsb[e].kind = EntryRequest & tsb[e].line = ways[w].line endexists;
end;

function FreeWay(): 0..WAYS;
begin
  for w: Way do
    if !ways[w].valid then return w; end;
  end;
  return WAYS;
end;

function Victim(): 0..WAYS;
var w: Way;
begin
  w := pointer;
  for i: 0..WAYS-1 do
    if !Busy(w) then return w; end;
    w := (w + 1) % WAYS;
  end;
  return WAYS;
end;

function Others(w: Way; r: Socket): Count;
var n: Count;
begin
  n := 0;
  for s: Socket do
    if ways[w].sharers[s] & s != r then n := n + 1; end;
  end;
  return n;
end;

function Holders(w: Way): Count;
var n: Count;
begin
  n := 0;
  for s: Socket do
    if ways[w].sharers[s] then n := n + 1; end;
  end;
  return n;
end;

-- QUEUES
procedure SendSnoop(s: Socket; k: SnoopType; l: Line; e: Entry);
begin
  assert snoops[s].count < LINES "snoop queue overflow";
  snoops[s].slot[snoops[s].count].kind := k;
  snoops[s].slot[snoops[s].count].line := l;
  snoops[s].slot[snoops[s].count].entry := e;
  snoops[s].count := snoops[s].count + 1;
end;

procedure PopSnoop(s: Socket);
begin
  for i: 0..LINES-2 do
    if i + 1 < snoops[s].count then snoops[s].slot[i] := snoops[s].slot[i + 1]; else undefine snoops[s].slot[i]; end;
  end;
  undefine snoops[s].slot[LINES-1];
  snoops[s].count := snoops[s].count - 1;
end;

procedure SendCommand(write: boolean; l: Line; s: Socket; v: Value);
begin
  assert commands.count < MEMORY_QUEUE "memory command queue overflow";
  commands.slot[commands.count].write := write;
  commands.slot[commands.count].line := l;
  commands.slot[commands.count].socket := s;
  if write then
    commands.slot[commands.count].data := v;
  end;
  commands.count := commands.count + 1;
end;

procedure Respond(s: Socket; op: Response; l: Line; read: boolean);
begin
  assert !responses[s].valid "second response in flight";
  responses[s].valid := true;
  responses[s].op := op;
  responses[s].line := l;
  responses[s].ready := !read;
  if read then
    SendCommand(false, l, s, latest[l]);
  end;
end;

procedure SendAck(s: Socket; l: Line; e: Entry);
begin
  assert !acks[s][l].valid "second acknowledgment in flight";
  acks[s][l].valid := true;
  acks[s][l].entry := e;
end;

-- REQUEST SERVICE
function Allocates(op: Opcode): boolean;
begin
  return op = RdShared | op = RdExcl | op = Upgrade;
end;

function CanServe(): boolean;
var s: Socket; l: Line; w: 0..WAYS;
begin
  if requests.count = 0 then return false; end;
  s := requests.slot[0];
  l := sockets[s].request.line;
  if LineHeld(l) then return false; end;
  if commands.count = MEMORY_QUEUE then return false; end;
  w := WayOf(l);
  if w = WAYS & Allocates(sockets[s].request.op) & FreeWay() = WAYS then
    return Victim() != WAYS;
  end;
  return true;
end;

procedure Evict(w: Way);
var found: boolean;
begin
  found := false;
  for e: Entry do
    if !found & tsb[e].kind = EntryFree then
      found := true;
      tsb[e].kind := EntryEviction;
      tsb[e].line := ways[w].line;
      tsb[e].count := Holders(w);
      for s: Socket do
        if ways[w].sharers[s] then SendSnoop(s, SnpBackInv, ways[w].line, e); end;
      end;
    end;
  end;
  assert found "no TSB entry for the victim";
  assert Holders(w) > 0 "victim without sharers";
  pointer := (w + 1) % WAYS;
end;

procedure Install(w: Way; l: Line; st: DirState; r: Socket);
begin
  ways[w].valid := true;
  ways[w].line := l;
  ways[w].state := st;
  for s: Socket do ways[w].sharers[s] := (s = r); end;
end;

procedure Release(w: Way);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

-- Snoops leave at once and the response waits in the entry until the last acknowledgment.
procedure SnoopOthers(w: Way; r: Socket; k: SnoopType; op: Response; read: boolean);
var found: boolean;
begin
  found := false;
  for e: Entry do
    if !found & tsb[e].kind = EntryFree then
      found := true;
      tsb[e].kind := EntryRequest;
      tsb[e].line := ways[w].line;
      tsb[e].count := Others(w, r);
      tsb[e].requester := r;
      tsb[e].response := op;
      tsb[e].read := read;
      for s: Socket do
        if ways[w].sharers[s] & s != r then SendSnoop(s, k, ways[w].line, e); end;
      end;
    end;
  end;
  assert found "no TSB entry for the request";
end;

procedure Serve();
var s: Socket; l: Line; op: Opcode; w: 0..WAYS; n: Count;
begin
  s := requests.slot[0];
  l := sockets[s].request.line;
  op := sockets[s].request.op;
  w := WayOf(l);

  -- order: no earlier request to this line is still unanswered
  assert !LineHeld(l) "request served while its line is held";

  -- miss
  if w = WAYS then
    if Allocates(op) then
      w := FreeWay();
      if w = WAYS then
        w := Victim();
        Evict(w);
      end;
      if op = RdShared then
        Install(w, l, DirShared, s);
        Respond(s, GntShared, l, true);
      else
        Install(w, l, DirExclusive, s);
        Respond(s, GntExcl, l, true);
      end;
    elsif op = WbDirty then
      Respond(s, WbAck, l, false);
    else
      Respond(s, EvictAck, l, false);
    end;

  -- hit
  else
    n := Others(w, s);
    switch op
    case RdShared:
      assert !ways[w].sharers[s] "RdShared from a listed socket";
      if ways[w].state = DirExclusive & n > 0 then
        SnoopOthers(w, s, SnpDown, GntShared, true);
      else
        Respond(s, GntShared, l, true);
      end;
      ways[w].state := DirShared;
      ways[w].sharers[s] := true;
    case RdExcl, Upgrade:
      if op = Upgrade & ways[w].sharers[s] & ways[w].state = DirExclusive then
        Respond(s, GntUpgrade, l, false);
      else
        if op = Upgrade & ways[w].sharers[s] then
          if n > 0 then
            SnoopOthers(w, s, SnpInv, GntUpgrade, false);
          else
            Respond(s, GntUpgrade, l, false);
          end;
        else
          assert !ways[w].sharers[s] "RdExcl from a listed socket";
          SnoopOthers(w, s, SnpInv, GntExcl, true);
        end;
        Install(w, l, DirExclusive, s);
      end;
    case WbDirty:
      if ways[w].state = DirExclusive & ways[w].sharers[s] then
        assert sockets[s].request.dirty "WbDirty from the owner after its data was written";
        SendCommand(true, l, s, sockets[s].request.data);
        Release(w);
      elsif WBDIRTY_LEAVES_SHARED & ways[w].sharers[s] then
        ways[w].sharers[s] := false;
        if Holders(w) = 0 then Release(w); end;
      end;
      Respond(s, WbAck, l, false);
    case EvictClean:
      if ways[w].sharers[s] then
        ways[w].sharers[s] := false;
        if Holders(w) = 0 then Release(w); end;
      end;
      Respond(s, EvictAck, l, false);
    end;
  end;

  -- pop the request queue
  for i: 0..SOCKETS-2 do
    if i + 1 < requests.count then requests.slot[i] := requests.slot[i + 1]; else undefine requests.slot[i]; end;
  end;
  undefine requests.slot[SOCKETS-1];
  requests.count := requests.count - 1;
end;

-- ACKNOWLEDGMENTS
function Waiting(e: Entry; l: Line): boolean;
begin
  return tsb[e].kind != EntryFree & tsb[e].line = l & tsb[e].count > 0;
end;

-- Counts one acknowledgment and frees an eviction entry at zero. An acknowledgment that the entry is not waiting for is
-- dropped (protocol error log) and changes nothing.
function TakeAck(e: Entry; l: Line): boolean;
begin
  if !Waiting(e, l) then return false; end;
  tsb[e].count := tsb[e].count - 1;
  if tsb[e].count = 0 & tsb[e].kind = EntryEviction then
    undefine tsb[e];
    tsb[e].kind := EntryFree;
  end;
  return true;
end;

-- SOCKET SIDE
function Pending(s: Socket; l: Line): boolean;
begin
  return sockets[s].request.valid & sockets[s].request.line = l;
end;

function Held(s: Socket): boolean;
var k: Snoop; op: Opcode;
begin
  if !HOLD_SNOOPS then return false; end;
  k := snoops[s].slot[0];
  if !Pending(s, k.line) then return false; end;
  op := sockets[s].request.op;
  return op = RdShared | op = RdExcl | (op = Upgrade & (k.kind = SnpDown | sockets[s].cache[k.line].state = CacheI));
end;

procedure Drop(s: Socket; l: Line);
begin
  sockets[s].cache[l].state := CacheI;
  undefine sockets[s].cache[l].data;
end;

procedure Send(s: Socket; op: Opcode; l: Line);
begin
  sockets[s].request.valid := true;
  sockets[s].request.op := op;
  sockets[s].request.line := l;
  requests.slot[requests.count] := s;
  requests.count := requests.count + 1;
end;

function Quiet(): boolean;
begin
  return requests.count = 0 & commands.count = 0 &
    forall s: Socket do !sockets[s].request.valid & !responses[s].valid & snoops[s].count = 0 &
      forall l: Line do !acks[s][l].valid endforall endforall &
    forall e: Entry do tsb[e].kind = EntryFree endforall;
end;

function InFlight(e: Entry): 0..2 * SOCKETS * LINES;
var n: 0..2 * SOCKETS * LINES;
begin
  n := 0;
  for s: Socket do
    for i: 0..LINES-1 do
      if i < snoops[s].count & snoops[s].slot[i].entry = e then n := n + 1; end;
    end;
    for l: Line do
      if acks[s][l].valid & acks[s][l].entry = e then n := n + 1; end;
    end;
  end;
  return n;
end;

-- INITIAL STATE
ruleset v: Value do
startstate "reset"
  undefine sockets;
  undefine requests;
  undefine ways;
  undefine tsb;
  undefine snoops;
  undefine acks;
  undefine responses;
  undefine commands;
  for s: Socket do
    for l: Line do
      sockets[s].cache[l].state := CacheI;
      acks[s][l].valid := false;
    end;
    sockets[s].request.valid := false;
    snoops[s].count := 0;
    responses[s].valid := false;
  end;
  requests.count := 0;
  for w: Way do ways[w].valid := false; end;
  pointer := 0;
  for e: Entry do tsb[e].kind := EntryFree; end;
  for l: Line do
    memory[l] := v;
    latest[l] := v;
  end;
  commands.count := 0;
  drain := false;
end;
end;

-- SOCKET REQUESTS
ruleset s: Socket; l: Line do

  rule "send RdShared"
    !drain & !sockets[s].request.valid & sockets[s].cache[l].state = CacheI
  ==>
    Send(s, RdShared, l);
  end;

  rule "send RdExcl"
    !drain & !sockets[s].request.valid & sockets[s].cache[l].state = CacheI
  ==>
    Send(s, RdExcl, l);
  end;

  rule "send Upgrade"
    !drain & !sockets[s].request.valid & sockets[s].cache[l].state = CacheS
  ==>
    Send(s, Upgrade, l);
  end;

  rule "send WbDirty"
    !drain & !sockets[s].request.valid & sockets[s].cache[l].state = CacheM
  ==>
    sockets[s].request.data := sockets[s].cache[l].data;
    sockets[s].request.dirty := true;
    Drop(s, l);
    Send(s, WbDirty, l);
  end;

  rule "send EvictClean"
    !drain & !sockets[s].request.valid & (sockets[s].cache[l].state = CacheS | sockets[s].cache[l].state = CacheE)
  ==>
    Drop(s, l);
    Send(s, EvictClean, l);
  end;

  ruleset v: Value do
    rule "store"
      !drain & (sockets[s].cache[l].state = CacheE | sockets[s].cache[l].state = CacheM)
    ==>
      sockets[s].cache[l].state := CacheM;
      sockets[s].cache[l].data := v;
      latest[l] := v;
    end;
  end;

end;

-- SOCKET RECEIVES A RESPONSE
ruleset s: Socket do

  rule "receive response"
    responses[s].valid & responses[s].ready
  ==>
  var l: Line; op: Opcode;
  begin
    l := responses[s].line;
    if !Pending(s, l) then error "response without a request"; end;
    op := sockets[s].request.op;
    switch responses[s].op
    case GntShared:
      if op != RdShared | sockets[s].cache[l].state != CacheI then error "unexpected GntShared"; end;
      sockets[s].cache[l].state := CacheS;
      sockets[s].cache[l].data := responses[s].data;
    case GntExcl:
      if !(op = RdExcl | op = Upgrade) | sockets[s].cache[l].state != CacheI then error "unexpected GntExcl"; end;
      sockets[s].cache[l].state := CacheE;
      sockets[s].cache[l].data := responses[s].data;
    case GntUpgrade:
      if op != Upgrade then error "unexpected GntUpgrade"; end;
      -- A grant for a copy that a crossing snoop has already invalidated carries no data and is not taken.
      if sockets[s].cache[l].state = CacheS then
        sockets[s].cache[l].state := CacheE;
      end;
    case WbAck:
      if op != WbDirty then error "unexpected WbAck"; end;
    case EvictAck:
      if op != EvictClean then error "unexpected EvictAck"; end;
    end;
    undefine sockets[s].request;
    sockets[s].request.valid := false;
    undefine responses[s];
    responses[s].valid := false;
  end;

  rule "answer snoop"
    snoops[s].count > 0 & !Held(s)
  ==>
  var k: Snoop; c: CacheState;
  begin
    k := snoops[s].slot[0];
    c := sockets[s].cache[k.line].state;
    if c = CacheM then
      memory[k.line] := sockets[s].cache[k.line].data;
    end;
    if c = CacheI & Pending(s, k.line) & sockets[s].request.op = WbDirty & sockets[s].request.dirty then
      memory[k.line] := sockets[s].request.data;
      sockets[s].request.dirty := false;
    end;
    if k.kind = SnpDown then
      if c = CacheS then error "SnpDown to a sharer"; end;
      if c != CacheI then
        sockets[s].cache[k.line].state := CacheS;
      end;
    else
      Drop(s, k.line);
    end;
    PopSnoop(s);
    SendAck(s, k.line, k.entry);
  end;

end;

-- DIRECTORY
rule "serve request"
  CanServe()
==>
  Serve();
end;

ruleset s: Socket; l: Line do
  rule "count acknowledgment"
    acks[s][l].valid
  ==>
    if !TakeAck(acks[s][l].entry, l) then error "acknowledgment for an entry that is not waiting"; end;
    undefine acks[s][l];
    acks[s][l].valid := false;
  end;
end;

ruleset e: Entry do
  rule "complete"
    tsb[e].kind = EntryRequest & tsb[e].count = 0 & commands.count < MEMORY_QUEUE
  ==>
    Respond(tsb[e].requester, tsb[e].response, tsb[e].line, tsb[e].read);
    undefine tsb[e];
    tsb[e].kind := EntryFree;
  end;
end;

-- FAULTY ACKNOWLEDGMENTS
-- A stray acknowledgment is dropped and leaves the state as it was, so these rules add no states. They check the drop in
-- every reachable state.
ruleset e: Entry; l: Line do
  rule "stray acknowledgment"
    !drain & !Waiting(e, l)
  ==>
  var before: array[Entry] of TsbEntry;
  begin
    before := tsb;
    if TakeAck(e, l) then error "stray acknowledgment counted"; end;
    assert tsb = before "stray acknowledgment changed the TSB";
  end;
end;

-- The last real acknowledgment and a stray one for the same entry arrive in one cycle. Whichever is on ack0 is counted, and
-- the other would take the counter below zero, so it is dropped.
ruleset s: Socket; l: Line do
  rule "acknowledgment below zero"
    !drain & acks[s][l].valid & Waiting(acks[s][l].entry, l) & tsb[acks[s][l].entry].count = 1
  ==>
  var e: Entry;
  begin
    e := acks[s][l].entry;
    if !TakeAck(e, l) then error "last acknowledgment dropped"; end;
    if TakeAck(e, l) then error "counter went below zero"; end;
    undefine acks[s][l];
    acks[s][l].valid := false;
  end;
end;

-- MEMORY
ruleset i: 0..MEMORY_QUEUE-1 do
  rule "memory"
    i < commands.count & forall j: 0..MEMORY_QUEUE-1 do j >= i | commands.slot[j].line != commands.slot[i].line endforall
  ==>
  var c: MemoryCommand;
  begin
    c := commands.slot[i];
    if c.write then
      memory[c.line] := c.data;
    else
      assert memory[c.line] = latest[c.line] "read returns a stale value";
      if !responses[c.socket].valid | responses[c.socket].line != c.line | responses[c.socket].ready then
        error "read data without its grant";
      end;
      responses[c.socket].data := memory[c.line];
      responses[c.socket].ready := true;
    end;
    for j: 0..MEMORY_QUEUE-2 do
      if j >= i then
        if j + 1 < commands.count then commands.slot[j] := commands.slot[j + 1]; else undefine commands.slot[j]; end;
      end;
    end;
    undefine commands.slot[MEMORY_QUEUE-1];
    commands.count := commands.count - 1;
  end;
end;

-- COHERENCE
function Coherent(l: Line): boolean;
var owners: Count; copies: Count;
begin
  owners := 0;
  copies := 0;
  for s: Socket do
    switch sockets[s].cache[l].state
    case CacheI:
    case CacheS:
      copies := copies + 1;
    else
      owners := owners + 1;
      copies := copies + 1;
    end;
  end;
  return owners = 0 | copies = 1;
end;

function Current(l: Line): boolean;
begin
  return forall s: Socket do sockets[s].cache[l].state = CacheI | sockets[s].cache[l].data = latest[l] endforall;
end;

invariant "single owner"
  forall l: Line do Coherent(l) endforall;

invariant "every copy holds the latest value"
  forall l: Line do Current(l) endforall;

invariant "memory holds the latest value when no dirty copy exists"
  forall l: Line do
    memory[l] = latest[l] |
    exists s: Socket do
      sockets[s].cache[l].state = CacheM |
      (Pending(s, l) & sockets[s].request.op = WbDirty & sockets[s].request.dirty)
    endexists |
    exists i: 0..MEMORY_QUEUE-1 do i < commands.count & commands.slot[i].write & commands.slot[i].line = l endexists
  endforall;

-- DIRECTORY AND TSB
invariant "valid way has a sharer, Exclusive exactly one"
  forall w: Way do
    !ways[w].valid | (Holders(w) > 0 & (ways[w].state = DirShared | Holders(w) = 1))
  endforall;

invariant "a line is in one way at most"
  forall v: Way do forall w: Way do
    v = w | !ways[v].valid | !ways[w].valid | ways[v].line != ways[w].line
  endforall endforall;

invariant "a line is held by one entry at most"
  forall d: Entry do forall e: Entry do
    d = e | tsb[d].kind = EntryFree | tsb[e].kind = EntryFree | tsb[d].line != tsb[e].line
  endforall endforall;

invariant "counter equals snoops and acknowledgments in flight"
  forall e: Entry do tsb[e].kind = EntryFree | tsb[e].count = InFlight(e) endforall;

-- DEADLOCK
-- Once the sockets stop sending, every rule but the stray acknowledgments consumes a message, so each path ends. A state
-- where every enabled rule leaves the state as it was and work is left is reported as a deadlock.
rule "stop sending"
  !drain
==>
  drain := true;
end;

rule "quiet"
  drain & Quiet()
==>
  drain := false;
end;
