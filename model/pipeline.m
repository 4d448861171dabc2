-- Filter lookup pipeline model

const
  CORE_COUNT: 1;
  READS_PER_CORE: 3;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  SNOOP_ENTRIES: 2;
  RECORD_COUNT: 2;
  LINE_SLOTS: 2;
  WRITE_BUFFER_DEPTH: 4;
  SNOOP_QUEUE_DEPTH: 2;

  -- Victims the bank remembers, in cycles after the compare
  VICTIM_HISTORY: 4;

  -- Ways that a fill wrote in the last cycles count as busy, because the tracker's busy-way mask
  -- misses fills whose result it has not yet recorded. Set to 0 to get the counterexample.
  FILL_HISTORY: 4;

  -- Hazard rules. Set one to false to get its counterexample.
  FILL_WAITS_FOR_CLEAR: true;
  BYPASS_WRITTEN_ROW: true;

type
  Core: scalarset(CORE_COUNT);
  Line: scalarset(LINE_COUNT);
  Way: 0..WAY_COUNT-1;
  ReadSlot: 0..READS_PER_CORE-1;
  SnoopIndex: 0..SNOOP_ENTRIES-1;
  RecordIndex: 0..RECORD_COUNT-1;
  BufferIndex: 0..WRITE_BUFFER_DEPTH-1;
  BufferCount: 0..WRITE_BUFFER_DEPTH;
  QueueIndex: 0..SNOOP_QUEUE_DEPTH-1;
  QueueCount: 0..SNOOP_QUEUE_DEPTH;
  VictimAge: 1..VICTIM_HISTORY;
  -- Slot 0 stays empty so that the history can be switched off
  FillAge: 0..FILL_HISTORY;

  LookupKind: enum { LOOKUP_FILL, LOOKUP_CLEAR, LOOKUP_SNOOP };
  Pick: enum { PICK_NONE, PICK_FILL, PICK_CLEAR, PICK_SNOOP };
  ReadState: enum { READ_NONE, READ_SENT, READ_DATA, READ_LOOKUP, READ_FILLED };
  ClearState: enum { CLEAR_NONE, CLEAR_WANTED, CLEAR_LOOKUP };

  FilterWay: record
    presence: array [Core] of boolean;
    line: Line;
  end;

  Row: array [Way] of FilterWay;

  -- Lookup in cycles 3 to 5
  Stage: record
    valid: boolean;
    kind: LookupKind;
    line: Line;
    core: Core;
    slot: ReadSlot;
    busy: array [Way] of boolean;
    readRow: Row;
    writtenValid: boolean;
    writtenRow: Row;
  end;

  -- Result register, seen by the tracker in cycle 6
  Result: record
    valid: boolean;
    kind: LookupKind;
    line: Line;
    core: Core;
    slot: ReadSlot;
    replay: boolean;
    hit: boolean;
    way: Way;
    presence: array [Core] of boolean;
    victimValid: boolean;
    victimLine: Line;
    victimPresence: array [Core] of boolean;
  end;

  LineSlot: record
    valid: boolean;
    line: Line;
  end;

  ReadEntry: record
    state: ReadState;
    line: Line;
    way: Way;
  end;

  ClearEntry: record
    state: ClearState;
    line: Line;
  end;

  ReservedEntry: record
    active: boolean;
    line: Line;
    presence: array [Core] of boolean;
  end;

  -- A record's line may share bits 23:8 with every other line, and then stalls their lookups too
  RecordEntry: record
    active: boolean;
    line: Line;
    presence: array [Core] of boolean;
    aliased: boolean;
  end;

var
  -- Bank
  sram: Row;
  buffer: array [BufferIndex] of Row;
  buffered: BufferCount;
  stage3: Stage;
  stage4: Stage;
  stage5: Stage;
  result: Result;
  victims: array [VictimAge] of LineSlot;
  fills: array [FillAge] of LineSlot;

  -- Tracker
  reads: array [Core] of array [ReadSlot] of ReadEntry;
  clears: array [Core] of ClearEntry;
  snoopQueue: array [QueueIndex] of Line;
  snoopQueued: QueueCount;
  snoopInFlight: boolean;
  snoops: array [SnoopIndex] of ReservedEntry;
  records: array [RecordIndex] of RecordEntry;

  -- Lines the cores hold
  holds: array [Core] of array [Line] of boolean;

  -- At most one outside event per cycle
  eventTaken: boolean;

-- Rows

function WayValid(row: Row; w: Way): boolean;
begin
  return exists c: Core do row[w].presence[c] end;
end;

function WayHolds(row: Row; w: Way; a: Line): boolean;
begin
  return WayValid(row, w) & row[w].line = a;
end;

function RowHit(row: Row; a: Line): boolean;
begin
  return exists w: Way do WayHolds(row, w, a) end;
end;

function RowFull(row: Row): boolean;
begin
  return forall w: Way do WayValid(row, w) end;
end;

function SameRow(x: Row; y: Row): boolean;
begin
  return forall w: Way do
    (forall c: Core do x[w].presence[c] = y[w].presence[c] end)
    & (WayValid(x, w) -> x[w].line = y[w].line)
  end;
end;

procedure ClearWay(var row: Row; w: Way);
begin
  for c: Core do
    row[w].presence[c] := false;
  end;
  undefine row[w].line;
end;

-- Newest row of the set, as the next lookup must see it
function LatestRow(): Row;
begin
  if buffered > 0 then
    return buffer[buffered - 1];
  else
    return sram;
  end;
end;

function Recorded(a: Line; c: Core): boolean;
var row: Row;
begin
  row := LatestRow();
  return exists w: Way do WayHolds(row, w, a) & row[w].presence[c] end;
end;

function Duplicated(): boolean;
var row: Row;
begin
  row := LatestRow();
  return exists v: Way do exists w: Way do
    v != w & WayValid(row, v) & WayValid(row, w) & row[v].line = row[w].line
  end end;
end;

-- Row that the lookup in cycle 5 uses after the bypass
function BypassRow(): Row;
begin
  if buffered > 0 then
    return buffer[buffered - 1];
  elsif BYPASS_WRITTEN_ROW & stage5.writtenValid then
    return stage5.writtenRow;
  else
    return stage5.readRow;
  end;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearResult(var r: Result);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearSlot(var s: LineSlot);
begin
  s.valid := false;
  undefine s.line;
end;

procedure FreeReserved(var r: ReservedEntry);
begin
  r.active := false;
  undefine r.line;
  for c: Core do
    r.presence[c] := false;
  end;
end;

procedure FreeRecord(var r: RecordEntry);
begin
  r.active := false;
  undefine r.line;
  undefine r.aliased;
  for c: Core do
    r.presence[c] := false;
  end;
end;

-- Tracker

function SnoopActive(a: Line): boolean;
begin
  return exists i: SnoopIndex do snoops[i].active & snoops[i].line = a end;
end;

-- The tracker compares records on line bits 23:8 only
function RecordMatch(a: Line): boolean;
begin
  return exists i: RecordIndex do records[i].active & (records[i].line = a | records[i].aliased) end;
end;

-- A read holds a line slot credit from its RD until its last flit has left
function SlotsBusy(): 0..CORE_COUNT*READS_PER_CORE;
var n: 0..CORE_COUNT*READS_PER_CORE;
begin
  n := 0;
  for c: Core do
    for r: ReadSlot do
      if reads[c][r].state != READ_NONE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function ReadWithData(a: Line): boolean;
begin
  return exists c: Core do exists r: ReadSlot do
    reads[c][r].state != READ_NONE & reads[c][r].state != READ_SENT & reads[c][r].line = a
  end end;
end;

function ClearPending(a: Line): boolean;
begin
  return exists c: Core do clears[c].state != CLEAR_NONE & clears[c].line = a end;
end;

function SnoopOutstanding(a: Line): boolean;
begin
  return SnoopActive(a)
       | (exists q: QueueIndex do q < snoopQueued & snoopQueue[q] = a end);
end;

function InPipe(): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage3.valid then n := n + 1; end;
  if stage4.valid then n := n + 1; end;
  if stage5.valid then n := n + 1; end;
  return n;
end;

function BankReady(): boolean;
begin
  return buffered + InPipe() + 1 <= WRITE_BUFFER_DEPTH;
end;

function FreeRecords(): 0..RECORD_COUNT;
var n: 0..RECORD_COUNT;
begin
  n := 0;
  for i: RecordIndex do
    if !records[i].active then n := n + 1; end;
  end;
  return n;
end;

function FreeSnoops(): 0..SNOOP_ENTRIES;
var n: 0..SNOOP_ENTRIES;
begin
  n := 0;
  for i: SnoopIndex do
    if !snoops[i].active then n := n + 1; end;
  end;
  return n;
end;

-- Availability seen at cycle 5, less the entry that the result in cycle 6 takes this cycle
function BackinvAvailable(): boolean;
begin
  if result.valid & result.victimValid then
    return FreeRecords() > 1;
  else
    return FreeRecords() > 0;
  end;
end;

function SnoopAvailable(): boolean;
begin
  if result.valid & result.kind = LOOKUP_SNOOP & result.hit & !result.replay then
    return FreeSnoops() > 1;
  else
    return FreeSnoops() > 0;
  end;
end;

-- Cycle 2 candidates after the address match and stall
function FillCandidate(c: Core; r: ReadSlot): boolean;
begin
  return reads[c][r].state = READ_DATA
       & !RecordMatch(reads[c][r].line) & !SnoopActive(reads[c][r].line)
       & (!FILL_WAITS_FOR_CLEAR | !ClearPending(reads[c][r].line));
end;

function FilledRead(a: Line): boolean;
begin
  return exists d: Core do exists r: ReadSlot do
    reads[d][r].state = READ_FILLED & reads[d][r].line = a
  end end;
end;

function ClearCandidate(c: Core): boolean;
begin
  return clears[c].state = CLEAR_WANTED;
end;

function SnoopCandidate(): boolean;
begin
  return snoopQueued > 0 & !snoopInFlight
       & !ReadWithData(snoopQueue[0]) & !RecordMatch(snoopQueue[0]) & !SnoopActive(snoopQueue[0]);
end;

-- Victim choice at cycle 5
function RecentFill(a: Line): boolean;
begin
  return exists h: FillAge do h > 0 & fills[h].valid & fills[h].line = a end;
end;

function Evictable(row: Row; w: Way): boolean;
begin
  return WayValid(row, w) & !stage5.busy[w] & !RecentFill(row[w].line);
end;

function PendingVictim(a: Line): boolean;
begin
  return exists h: VictimAge do victims[h].valid & victims[h].line = a end;
end;

function NeedsVictim(): boolean;
var row: Row;
begin
  if !stage5.valid | stage5.kind != LOOKUP_FILL | PendingVictim(stage5.line) then
    return false;
  end;
  row := BypassRow();
  return !RowHit(row, stage5.line) & RowFull(row) & BackinvAvailable()
       & (exists w: Way do Evictable(row, w) end);
end;

-- Environment

ruleset c: Core; r: ReadSlot; a: Line do
  rule "RD leaves with a line slot credit"
    !eventTaken & reads[c][r].state = READ_NONE & !holds[c][a] & SlotsBusy() < LINE_SLOTS
    & !(exists u: ReadSlot do reads[c][u].state != READ_NONE & reads[c][u].line = a end)
  ==>
  begin
    eventTaken := true;
    reads[c][r].state := READ_SENT;
    reads[c][r].line := a;
  end;
end;

-- The first flit always has its slot. A flit refused for a full ejection queue stalls snoops of its line
-- as an accepted one does, and its lookup comes later, which the free choice of the arbiter already
-- covers, so the model takes every first flit.
ruleset c: Core; r: ReadSlot do
  rule "fill data arrives for a read"
    !eventTaken & reads[c][r].state = READ_SENT & !SnoopOutstanding(reads[c][r].line)
  ==>
  begin
    eventTaken := true;
    reads[c][r].state := READ_DATA;
  end;
end;

ruleset c: Core; a: Line do

  rule "core evicts a line"
    !eventTaken & holds[c][a] & clears[c].state = CLEAR_NONE
  ==>
  begin
    eventTaken := true;
    holds[c][a] := false;
    clears[c].state := CLEAR_WANTED;
    clears[c].line := a;
  end;

end;

ruleset a: Line do
  rule "SNP arrives"
    !eventTaken & snoopQueued < SNOOP_QUEUE_DEPTH & !SnoopOutstanding(a)
  ==>
  begin
    eventTaken := true;
    snoopQueue[snoopQueued] := a;
    snoopQueued := snoopQueued + 1;
  end;
end;

ruleset c: Core; r: ReadSlot do
  rule "read sends its last flit"
    !eventTaken & reads[c][r].state = READ_FILLED
  ==>
  begin
    eventTaken := true;
    holds[c][reads[c][r].line] := true;
    undefine reads[c][r];
    reads[c][r].state := READ_NONE;
  end;
end;

ruleset i: SnoopIndex do
  rule "snoop entry ends"
    !eventTaken & snoops[i].active
  ==>
  begin
    eventTaken := true;
    for c: Core do
      if snoops[i].presence[c] then
        holds[c][snoops[i].line] := false;
      end;
    end;
    FreeReserved(snoops[i]);
  end;
end;

ruleset i: RecordIndex do
  rule "back-invalidation record ends"
    !eventTaken & records[i].active
  ==>
  begin
    eventTaken := true;
    for c: Core do
      if records[i].presence[c] then
        holds[c][records[i].line] := false;
      end;
    end;
    FreeRecord(records[i]);
  end;
end;

-- Clock

ruleset pick: Pick; c: Core; r: ReadSlot; v: Way; aliased: boolean do
  rule "clock"
    (pick = PICK_NONE
     | (pick = PICK_FILL & FillCandidate(c, r) & BankReady())
     | (pick = PICK_CLEAR & ClearCandidate(c) & BankReady())
     | (pick = PICK_SNOOP & SnoopCandidate() & BankReady()))
    & (NeedsVictim() -> Evictable(BypassRow(), v))
    & (!NeedsVictim() -> v = 0)
    & ((result.valid & result.victimValid) | !aliased)
  ==>
  var row: Row;
      next: Result;
      changed: boolean;
      newVictim: LineSlot;
      newFill: LineSlot;
      drained: boolean;
      drainedRow: Row;
      issue: Stage;
      done: boolean;
  begin
    eventTaken := false;
    ClearResult(next);
    ClearSlot(newVictim);
    ClearSlot(newFill);
    changed := false;

    -- Compare at cycle 5
    if stage5.valid then
      row := BypassRow();
      assert SameRow(row, LatestRow()) "lookup acts on a stale row";
      next.valid := true;
      next.kind := stage5.kind;
      next.line := stage5.line;
      if stage5.kind != LOOKUP_SNOOP then
        next.core := stage5.core;
      end;
      if stage5.kind = LOOKUP_FILL then
        next.slot := stage5.slot;
      end;
      next.replay := false;
      next.hit := RowHit(row, stage5.line);
      next.victimValid := false;

      if PendingVictim(stage5.line) then
        next.replay := true;

      elsif stage5.kind = LOOKUP_FILL then
        done := false;
        for w: Way do
          if !done & WayHolds(row, w, stage5.line) then
            row[w].presence[stage5.core] := true;
            next.way := w;
            done := true;
          end;
        end;
        for w: Way do
          if !done & !WayValid(row, w) then
            row[w].presence[stage5.core] := true;
            row[w].line := stage5.line;
            next.way := w;
            done := true;
          end;
        end;
        if !done & NeedsVictim() then
          assert !FilledRead(row[v].line)
                 & !(result.valid & result.kind = LOOKUP_FILL & !result.replay & result.line = row[v].line)
                 "victim is a way with an open read";
          next.victimValid := true;
          next.victimLine := row[v].line;
          next.victimPresence := row[v].presence;
          newVictim.valid := true;
          newVictim.line := row[v].line;
          ClearWay(row, v);
          row[v].presence[stage5.core] := true;
          row[v].line := stage5.line;
          next.way := v;
          done := true;
        end;
        if done then
          changed := true;
          newFill.valid := true;
          newFill.line := stage5.line;
        else
          next.replay := true;
        end;

      elsif stage5.kind = LOOKUP_CLEAR then
        for w: Way do
          if WayHolds(row, w, stage5.line) & row[w].presence[stage5.core] then
            row[w].presence[stage5.core] := false;
            if !WayValid(row, w) then
              ClearWay(row, w);
            end;
            changed := true;
          end;
        end;

      else
        if next.hit then
          if !SnoopAvailable() then
            next.replay := true;
          else
            for w: Way do
              if WayHolds(row, w, stage5.line) then
                next.presence := row[w].presence;
                ClearWay(row, w);
                changed := true;
              end;
            end;
          end;
        else
          assert !(exists d: Core do holds[d][stage5.line] end) "snoop misses a line a core still holds";
        end;
      end;
    end;

    -- Issue at cycle 2
    ClearStage(issue);
    if pick != PICK_NONE then
      issue.valid := true;
      issue.writtenValid := false;
      if pick = PICK_FILL then
        issue.kind := LOOKUP_FILL;
        issue.line := reads[c][r].line;
        issue.core := c;
        issue.slot := r;
        for w: Way do
          issue.busy[w] := exists d: Core do exists u: ReadSlot do
            reads[d][u].state = READ_FILLED & reads[d][u].way = w
          end end;
        end;
        reads[c][r].state := READ_LOOKUP;
      elsif pick = PICK_CLEAR then
        issue.kind := LOOKUP_CLEAR;
        issue.line := clears[c].line;
        issue.core := c;
        clears[c].state := CLEAR_LOOKUP;
      else
        issue.kind := LOOKUP_SNOOP;
        issue.line := snoopQueue[0];
        snoopInFlight := true;
      end;
    end;

    -- Apply the result in cycle 6
    if result.valid then
      if result.kind = LOOKUP_FILL then
        if result.replay then
          reads[result.core][result.slot].state := READ_DATA;
        else
          reads[result.core][result.slot].state := READ_FILLED;
          reads[result.core][result.slot].way := result.way;
        end;
        if result.victimValid then
          done := false;
          for i: RecordIndex do
            if !done & !records[i].active then
              records[i].active := true;
              records[i].line := result.victimLine;
              records[i].presence := result.victimPresence;
              records[i].aliased := aliased;
              done := true;
            end;
          end;
          assert done "no back-invalidation record for a victim";
        end;
      elsif result.kind = LOOKUP_CLEAR then
        if result.replay then
          clears[result.core].state := CLEAR_WANTED;
        else
          undefine clears[result.core];
          clears[result.core].state := CLEAR_NONE;
        end;
      else
        snoopInFlight := false;
        if !result.replay then
          if result.hit then
            done := false;
            for i: SnoopIndex do
              if !done & !snoops[i].active then
                snoops[i].active := true;
                snoops[i].line := result.line;
                snoops[i].presence := result.presence;
                done := true;
              end;
            end;
            assert done "no snoop entry for a snoop hit";
          end;
          for q: QueueIndex do
            if q + 1 < snoopQueued then
              snoopQueue[q] := snoopQueue[q + 1];
            end;
          end;
          snoopQueued := snoopQueued - 1;
          undefine snoopQueue[snoopQueued];
        end;
      end;
    end;

    -- Read for the lookup leaving cycle 3, or else drain the write buffer
    drained := false;
    if !stage3.valid & buffered > 0 then
      drained := true;
      drainedRow := buffer[0];
      sram := buffer[0];
      for k: BufferIndex do
        if k + 1 < buffered then
          buffer[k] := buffer[k + 1];
        end;
      end;
      buffered := buffered - 1;
      undefine buffer[buffered];
    end;
    if changed then
      assert buffered < WRITE_BUFFER_DEPTH "write buffer overflow";
      buffer[buffered] := row;
      buffered := buffered + 1;
    end;

    -- Advance the pipeline
    result := next;
    stage5 := stage4;
    if stage5.valid & drained then
      stage5.writtenValid := true;
      stage5.writtenRow := drainedRow;
    end;
    stage4 := stage3;
    if stage4.valid then
      stage4.readRow := sram;
    end;
    stage3 := issue;

    -- Age the pending victims and recent fills
    for h: VictimAge do
      if VICTIM_HISTORY + 1 - h >= 2 then
        victims[VICTIM_HISTORY + 1 - h] := victims[VICTIM_HISTORY - h];
      end;
    end;
    victims[1] := newVictim;
    for h: FillAge do
      if FILL_HISTORY - h >= 2 then
        fills[FILL_HISTORY - h] := fills[FILL_HISTORY - h - 1];
      end;
    end;
    for h: FillAge do
      if h = 1 then
        fills[h] := newFill;
      end;
    end;
  end;
end;

-- Start

startstate
begin
  for w: Way do
    ClearWay(sram, w);
  end;
  undefine buffer;
  buffered := 0;
  ClearStage(stage3);
  ClearStage(stage4);
  ClearStage(stage5);
  ClearResult(result);
  for h: VictimAge do
    ClearSlot(victims[h]);
  end;
  for h: FillAge do
    ClearSlot(fills[h]);
  end;
  for c: Core do
    for r: ReadSlot do
      undefine reads[c][r];
      reads[c][r].state := READ_NONE;
    end;
    undefine clears[c];
    clears[c].state := CLEAR_NONE;
    for a: Line do
      holds[c][a] := false;
    end;
  end;
  undefine snoopQueue;
  snoopQueued := 0;
  snoopInFlight := false;
  eventTaken := false;
  for i: SnoopIndex do
    FreeReserved(snoops[i]);
  end;
  for i: RecordIndex do
    FreeRecord(records[i]);
  end;
end;

-- Inclusion

invariant "filter includes every line a core holds"
  forall c: Core do forall a: Line do
    holds[c][a]
    -> (Recorded(a, c)
        | (exists i: SnoopIndex do snoops[i].active & snoops[i].line = a & snoops[i].presence[c] end)
        | (exists i: RecordIndex do records[i].active & records[i].line = a & records[i].presence[c] end)
        | (result.valid & result.kind = LOOKUP_SNOOP & !result.replay & result.hit
           & result.line = a & result.presence[c])
        | (result.valid & result.victimValid & result.victimLine = a & result.victimPresence[c]))
  end end;

invariant "filter holds each line once"
  !Duplicated();

-- Collisions reached

cover "lookup bypasses a row written after its read"
  stage5.valid & stage5.writtenValid & buffered = 0;

cover "lookup replays on a pending victim"
  stage5.valid & PendingVictim(stage5.line) & stage5.kind = LOOKUP_SNOOP;

cover "fill takes a victim"
  result.valid & result.victimValid;

cover "every line slot credit taken while a read waits for data"
  SlotsBusy() = LINE_SLOTS & exists c: Core do exists r: ReadSlot do reads[c][r].state = READ_SENT end end;

cover "lookup waits behind a record of another line"
  exists i: RecordIndex do records[i].active & records[i].aliased end
  & exists c: Core do exists r: ReadSlot do
      reads[c][r].state = READ_DATA & !(exists k: RecordIndex do records[k].active & records[k].line = reads[c][r].line end)
      & RecordMatch(reads[c][r].line)
    end end;

cover "two lookups of one set back to back"
  stage4.valid & stage5.valid & stage3.valid;

-- Deadlock

liveness "every lookup ends"
  (forall c: Core do
     clears[c].state = CLEAR_NONE & (forall r: ReadSlot do reads[c][r].state = READ_NONE end)
   end)
  & snoopQueued = 0 & !stage3.valid & !stage4.valid & !stage5.valid & !result.valid
  & (forall i: SnoopIndex do !snoops[i].active end)
  & (forall i: RecordIndex do !records[i].active end);
