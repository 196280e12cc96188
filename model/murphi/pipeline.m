-- SIZES
const
  WAYS: 2;           -- cut from 4, set 0 holds three lines
  SETS: 2;           -- one bank, set 1 holds one line
  LINES: 4;
  ENTRIES: 4;
  HISTORY: 6;        -- same-set history depth
  BUSY_MASK: true;   -- the bank skips busy ways when it picks a victim
  DEPTH: 8;          -- edge of the directory write

type
  Line: 0..LINES-1;
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  Edge: 1..DEPTH;
  Entry: scalarset(ENTRIES);

  Opcode: enum { Read, Release };   -- Read covers RdShared, RdExcl and Upgrade, Release covers WbDirty and EvictClean
  Kind: enum { KindRead, KindSnoop, KindRelease };
  EntryState: enum { EntryFree, EntryPipeline, EntryWaiting, EntryVictim };

  DirWay: record
    valid: boolean;
    line: Line;
  end;

  Request: record
    valid: boolean;
    line: Line;
    op: Opcode;
    entry: Entry;
    busy: array[Way] of boolean;    -- mask sent with the issue bus
    ways: array[Way] of DirWay;     -- set as read at edge 3
    hit: boolean;
    have: boolean;                  -- hit or a way to allocate
    way: Way;
    evict: boolean;
    victim: Line;
    snoop: boolean;                 -- on a hit, waits for acknowledgments after edge 7
  end;

  TsbEntry: record
    state: EntryState;
    line: Line;
    way: Way;                       -- recorded at edge 7
    age: 0..1;                      -- acknowledgments can complete from the cycle after edge 7
  end;

var
  input: Request;                   -- request input register
  pipe: array[Edge] of Request;     -- pipe[e] holds the request whose edge e was the last clock
  directory: array[Set] of array[Way] of DirWay;
  pointer: Way;
  tsb: array[Entry] of TsbEntry;
  drain: boolean;                   -- no new requests

function SetOf(l: Line): Set;
begin
  if l < LINES - 1 then return 0; end;
  return 1;
end;

function Busy(s: Set; w: Way): boolean;
begin
  return exists e: Entry do
    tsb[e].state = EntryWaiting & SetOf(tsb[e].line) = s & tsb[e].way = w
  endexists;
end;

-- ISSUE RULES
function SameLine(l: Line): boolean;
begin
  return exists e: Entry do tsb[e].state != EntryFree & tsb[e].line = l endexists;
end;

function SameSet(l: Line): boolean;
begin
  return exists k: Edge do k <= HISTORY & pipe[k].valid & SetOf(pipe[k].line) = SetOf(l) endexists;
end;

function BankPort(): boolean;
begin
  return pipe[1].valid | pipe[5].valid;
end;

function TsbShort(): boolean;
var free: 0..ENTRIES; reserved: 0..DEPTH;
begin
  free := 0;
  for e: Entry do
    if tsb[e].state = EntryFree then free := free + 1; end;
  end;
  reserved := 0;
  for k: Edge do
    if k <= 6 & pipe[k].valid then reserved := reserved + 1; end;
  end;
  return free < reserved + 2;
end;

function SetBusy(l: Line): boolean;
begin
  return forall w: Way do Busy(SetOf(l), w) endforall;
end;

function CanIssue(): boolean;
begin
  return input.valid & !SameLine(input.line) & !SameSet(input.line) & !BankPort() & !TsbShort() & !SetBusy(input.line);
end;

function Quiet(): boolean;
begin
  return !input.valid & (forall k: Edge do !pipe[k].valid endforall) &
    (forall e: Entry do tsb[e].state = EntryFree endforall);
end;

procedure Empty(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure Free(e: Entry);
begin
  undefine tsb[e];
  tsb[e].state := EntryFree;
end;

function Open(e: Entry): boolean;
begin
  return tsb[e].state = EntryPipeline | tsb[e].state = EntryWaiting;
end;

function Granted(l: Line): boolean;
begin
  return exists e: Entry do tsb[e].state = EntryVictim & tsb[e].line = l endexists;
end;

-- STAGES
-- Lookup at edge 3. Any same-set request still ahead of its write would make the read stale.
procedure Lookup(var r: Request);
begin
  for k: Edge do
    if k >= 4 & pipe[k].valid & SetOf(pipe[k].line) = SetOf(r.line) then
      error "lookup reads a set with a directory write pending";
    end;
  end;
  r.ways := directory[SetOf(r.line)];
end;

-- Tag compare and victim choice at edge 5.
procedure Compare(var r: Request);
var w: Way;
begin
  r.hit := false;
  r.have := false;
  r.evict := false;
  for v: Way do
    if !r.have & r.ways[v].valid & r.ways[v].line = r.line then
      r.hit := true; r.have := true; r.way := v;
    end;
  end;
  if !r.hit & r.op = Read then
    for v: Way do
      if !r.have & !r.ways[v].valid then r.have := true; r.way := v; end;
    end;
    w := pointer;
    for i: 0..WAYS-1 do
      if !r.have & !(BUSY_MASK & r.busy[w]) then
        r.have := true; r.way := w; r.evict := true; r.victim := r.ways[w].line;
        if Busy(SetOf(r.line), w) then error "busy way chosen as victim"; end;
        pointer := (w + 1) % WAYS;
      end;
      w := (w + 1) % WAYS;
    end;
  end;
  undefine r.ways;
end;

-- Protocol output at edge 7: response, victim entry, way recording.
procedure Output(var r: Request);
var found: boolean;
begin
  if r.op = Read & r.have then
    if Granted(r.line) then error "line granted while its back-invalidation is outstanding"; end;
    if r.snoop & r.hit then
      tsb[r.entry].state := EntryWaiting;
      tsb[r.entry].way := r.way;
      tsb[r.entry].age := 0;
    end;
  end;
  if r.evict then
    found := false;
    for e: Entry do
      if !found & tsb[e].state = EntryFree then
        found := true;
        tsb[e].state := EntryVictim;
        tsb[e].line := r.victim;
        tsb[e].age := 0;
      end;
    end;
    if !found then error "no TSB entry for the victim"; end;
  end;
end;

-- Directory write at edge 8. An entry that waits for nothing is freed here.
procedure Write(var r: Request);
begin
  if r.have then
    if Busy(SetOf(r.line), r.way) & !r.hit then error "busy way overwritten"; end;
    if r.op = Read then
      directory[SetOf(r.line)][r.way].valid := true;
      directory[SetOf(r.line)][r.way].line := r.line;
    elsif r.hit then
      undefine directory[SetOf(r.line)][r.way];
      directory[SetOf(r.line)][r.way].valid := false;
    end;
  end;
  if tsb[r.entry].state = EntryPipeline then Free(r.entry); end;
end;

-- ONE CLOCK
procedure Clock(arrive: boolean; l: Line; k: Kind);
var issue: boolean; found: boolean; old: array[Edge] of Request;
begin
  issue := CanIssue();

  -- acknowledgments count from the next cycle
  for e: Entry do
    if tsb[e].state = EntryWaiting | tsb[e].state = EntryVictim then tsb[e].age := 1; end;
  end;

  -- shift
  old := pipe;
  for k: Edge do
    if k = 1 then Empty(pipe[1]); else pipe[k] := old[k - 1]; end;
  end;

  -- issue
  if issue then
    pipe[1] := input;
    found := false;
    for e: Entry do
      if !found & tsb[e].state = EntryFree then
        found := true;
        pipe[1].entry := e;
        tsb[e].state := EntryPipeline;
        tsb[e].line := input.line;
      end;
    end;
    assert found "issue without a TSB entry";
    for w: Way do pipe[1].busy[w] := Busy(SetOf(input.line), w); end;
    Empty(input);
  end;

  -- stages
  if pipe[3].valid then Lookup(pipe[3]); end;
  if pipe[5].valid then Compare(pipe[5]); end;
  if pipe[7].valid then Output(pipe[7]); end;
  if pipe[DEPTH].valid then Write(pipe[DEPTH]); end;

  -- request input register
  if arrive & !input.valid then
    input.valid := true;
    input.line := l;
    input.op := (k = KindRelease ? Release : Read);
    input.snoop := (k = KindSnoop);
  end;
end;

startstate "reset"
  Empty(input);
  for k: Edge do Empty(pipe[k]); end;
  for s: Set do
    for w: Way do
      undefine directory[s][w];
      directory[s][w].valid := false;
    end;
  end;
  pointer := 0;
  for e: Entry do Free(e); end;
  drain := false;
end;

-- A clock takes any new request into an empty request input register. The last acknowledgment of an entry arrives
-- between clocks, from the cycle after the entry was opened.
ruleset l: Line; k: Kind do
  rule "clock, request arrives"
    !drain & (!input.valid | CanIssue())
  ==>
    Clock(true, l, k);
  end;
end;

rule "clock"
  true
==>
  Clock(false, 0, KindRead);
end;

ruleset e: Entry do
  rule "last acknowledgment"
    (tsb[e].state = EntryWaiting | tsb[e].state = EntryVictim) & tsb[e].age = 1
  ==>
    Free(e);
  end;
end;

rule "stop requests"
  !drain
==>
  drain := true;
end;

rule "quiet"
  drain & Quiet()
==>
  drain := false;
end;

-- CHECKS
invariant "one bank port access a cycle"
  !(pipe[3].valid & pipe[DEPTH].valid);

invariant "a line is in one way at most"
  forall s: Set do forall v: Way do forall w: Way do
    v = w | !directory[s][v].valid | !directory[s][w].valid | directory[s][v].line != directory[s][w].line
  endforall endforall endforall;

-- A request entry and a victim entry of one line are reported at the grant instead.
invariant "a line is held by one request entry at most"
  forall d: Entry do forall e: Entry do
    d = e | !Open(d) | !Open(e) | tsb[d].line != tsb[e].line
  endforall endforall;

-- The victim entry opens at edge 7 and the way is rewritten at edge 8.
invariant "a victim line is not in the directory"
  forall e: Entry do
    tsb[e].state != EntryVictim | (pipe[7].valid & pipe[7].evict & pipe[7].victim = tsb[e].line) |
    forall w: Way do !directory[SetOf(tsb[e].line)][w].valid | directory[SetOf(tsb[e].line)][w].line != tsb[e].line endforall
  endforall;
