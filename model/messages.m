-- Bridge message model

const
  CORE_COUNT: 2;
  LINE_COUNT: 2;
  TAG_COUNT: 1;
  WAY_COUNT: 1;
  SNOOP_ENTRIES: 1;
  RECORD_COUNT: 1;
  PAIR_COUNT: 1;
  LINE_SLOTS: 1;

  -- A core has at most its requests and one SACK per snoop entry or record on the way to the bridge
  QUEUE_LENGTH: TAG_COUNT + SNOOP_ENTRIES + RECORD_COUNT;

  -- Ordering rules
  -- Coherence needs every one of them. Set one to false to get its counterexample.
  SNP_AFTER_FILL: true;
  SRSP_AFTER_WB: true;
  WB_AFTER_WB: true;
  SINV_AFTER_FILL: true;
  SACK_AFTER_REQUEST: true;
  SNOOP_WAITS_FOR_WB: true;
  FILL_WAITS_FOR_CLEAR: true;
  REFUSED_FILL_STALLS_SNOOP: true;
  RECORD_FREES_AT_WB_GRANT: true;

type
  Core: scalarset(CORE_COUNT);
  Line: scalarset(LINE_COUNT);
  Tag: 0..TAG_COUNT-1;
  Way: 0..WAY_COUNT-1;
  SnoopIndex: 0..SNOOP_ENTRIES-1;
  RecordIndex: 0..RECORD_COUNT-1;
  -- Number of a snoop entry or back-invalidation record in a SACK
  ReservedIndex: 0..1;
  SlotCount: 0..LINE_SLOTS;
  PairCount: 0..PAIR_COUNT;
  QueueIndex: 0..QUEUE_LENGTH-1;
  QueueCount: 0..QUEUE_LENGTH;

  CacheState: enum { INVALID, SHARED, EXCLUSIVE, MODIFIED };
  TagState: enum { TAG_FREE, TAG_READ, TAG_WRITEBACK, TAG_EVICT };
  RequestKind: enum { REQUEST_RD, REQUEST_WB, REQUEST_CE, REQUEST_SACK };
  EntryKind: enum { ENTRY_FREE, ENTRY_READ, ENTRY_WRITEBACK, ENTRY_EVICT };
  Directory: enum { HOME_INVALID, HOME_SHARED, HOME_UNIQUE };
  HomeBusy: enum { HOME_IDLE, HOME_SNOOP_REMOTE, HOME_SNOOP_READ };

  -- Data is kept as a freshness bit, true while the copy equals the last value written.
  CacheLine: record
    state: CacheState;
    fresh: boolean;
  end;

  CoreTag: record
    state: TagState;
    line: Line;
  end;

  Request: record
    kind: RequestKind;
    line: Line;
    tag: Tag;
    snoop: boolean;
    index: ReservedIndex;
    dirty: boolean;
  end;

  LineData: record
    valid: boolean;
    fresh: boolean;
  end;

  -- A fill is used only once both halves are in, so its two flits travel as one message
  Fill: record
    valid: boolean;
    unique: boolean;
    fresh: boolean;
  end;

  CoreAgent: record
    lines: array [Line] of CacheLine;
    tags: array [Tag] of CoreTag;
    queue: array [QueueIndex] of Request;
    queued: QueueCount;
    writebackData: array [Tag] of LineData;
    snoopData: array [SnoopIndex] of LineData;
    binvData: array [RecordIndex] of LineData;
    fill: array [Tag] of Fill;
    ack: array [Tag] of boolean;
    sinv: array [SnoopIndex] of boolean;
    binv: array [RecordIndex] of boolean;
  end;

  FilterWay: record
    presence: array [Core] of boolean;
    line: Line;
    unique: boolean;
  end;

  Entry: record
    kind: EntryKind;
    line: Line;
    arrived: boolean;
    refused: boolean;
    fillDone: boolean;
    unique: boolean;
    fresh: boolean;
    requestSent: boolean;
    claimed: boolean;
    cleared: boolean;
    dataSent: boolean;
  end;

  ReservedEntry: record
    active: boolean;
    line: Line;
    pending: array [Core] of boolean;
    unique: boolean;
    claimed: boolean;
    dirty: boolean;
    dataSent: boolean;
    writebackQueued: boolean;
    writebackGranted: boolean;
  end;

  LineMessage: record
    valid: boolean;
    line: Line;
  end;

  SnoopResponse: record
    valid: boolean;
    dirty: boolean;
  end;

  HomeLine: record
    fresh: boolean;
    directory: Directory;
    busy: HomeBusy;
    reader: Core;
    readerTag: Tag;
  end;

var
  cores: array [Core] of CoreAgent;

  ways: array [Way] of FilterWay;
  entries: array [Core] of array [Tag] of Entry;
  snoops: array [SnoopIndex] of ReservedEntry;
  records: array [RecordIndex] of ReservedEntry;
  snoopQueue: array [0..1] of Line;
  snoopQueued: 0..2;
  pairsFree: PairCount;
  slotsBusy: SlotCount;

  -- The two lines have equal address bits 23:8, so that a record of either stalls lookups of both
  linesAlias: boolean;

  readToHome: array [Core] of array [Tag] of LineMessage;
  writebackToHome: array [Core] of array [Tag] of LineMessage;
  writebackDataToHome: array [Core] of array [Tag] of LineData;
  recordWritebackQueued: array [RecordIndex] of LineMessage;
  recordWritebackToHome: array [RecordIndex] of LineMessage;
  recordDataToHome: array [RecordIndex] of LineData;
  responseToHome: array [Line] of SnoopResponse;
  snoopDataToHome: array [Line] of LineData;
  fillToBridge: array [Core] of array [Tag] of Fill;
  snoopToBridge: array [Line] of boolean;

  homeLines: array [Line] of HomeLine;
  draining: boolean;

-- Utility functions

function Valid(state: CacheState): boolean;
begin
  return state != INVALID;
end;

function Owned(state: CacheState): boolean;
begin
  return state = EXCLUSIVE | state = MODIFIED;
end;

function WayValid(w: Way): boolean;
begin
  return exists c: Core do ways[w].presence[c] end;
end;

function WayHolds(w: Way; a: Line): boolean;
begin
  return WayValid(w) & ways[w].line = a;
end;

function Hit(a: Line): boolean;
begin
  return exists w: Way do WayHolds(w, a) end;
end;

procedure ClearWay(w: Way);
begin
  for c: Core do
    ways[w].presence[c] := false;
  end;
  undefine ways[w].line;
  undefine ways[w].unique;
end;

procedure FreeEntry(c: Core; t: Tag);
begin
  undefine entries[c][t];
  entries[c][t].kind := ENTRY_FREE;
end;

procedure FreeReserved(var r: ReservedEntry);
begin
  undefine r;
  r.active := false;
  for c: Core do
    r.pending[c] := false;
  end;
end;

procedure FreeTag(c: Core; t: Tag);
begin
  undefine cores[c].tags[t];
  cores[c].tags[t].state := TAG_FREE;
end;

procedure ClearData(var d: LineData);
begin
  d.valid := false;
  undefine d.fresh;
end;

procedure SetData(var d: LineData; fresh: boolean);
begin
  assert !d.valid "data sent twice";
  d.valid := true;
  d.fresh := fresh;
end;

procedure ClearFill(var f: Fill);
begin
  f.valid := false;
  undefine f.unique;
  undefine f.fresh;
end;

procedure ClearLineMessage(var m: LineMessage);
begin
  m.valid := false;
  undefine m.line;
end;

procedure SetLineMessage(var m: LineMessage; a: Line);
begin
  assert !m.valid "message sent twice";
  m.valid := true;
  m.line := a;
end;

function SnoopActive(a: Line): boolean;
begin
  return exists i: SnoopIndex do snoops[i].active & snoops[i].line = a end;
end;

function RecordActive(a: Line): boolean;
begin
  return exists i: RecordIndex do records[i].active & records[i].line = a end;
end;

-- The tracker compares records on line bits 23:8 only
function RecordMatch(a: Line): boolean;
begin
  return exists i: RecordIndex do records[i].active & (records[i].line = a | linesAlias) end;
end;

function ReadWithData(a: Line): boolean;
begin
  return exists c: Core do exists t: Tag do
    entries[c][t].kind = ENTRY_READ & entries[c][t].line = a
    & (entries[c][t].arrived | (REFUSED_FILL_STALLS_SNOOP & entries[c][t].refused))
  end end;
end;

function WritebackUnsent(a: Line): boolean;
begin
  return exists c: Core do exists t: Tag do
    entries[c][t].kind = ENTRY_WRITEBACK & entries[c][t].line = a & !entries[c][t].requestSent
  end end;
end;

function ClearPending(a: Line): boolean;
begin
  return exists c: Core do exists t: Tag do
    (entries[c][t].kind = ENTRY_WRITEBACK | entries[c][t].kind = ENTRY_EVICT)
    & entries[c][t].line = a & !entries[c][t].cleared
  end end;
end;

function WayBusy(w: Way): boolean;
begin
  return exists c: Core do exists t: Tag do
    entries[c][t].kind = ENTRY_READ & entries[c][t].fillDone & entries[c][t].line = ways[w].line
  end end;
end;

function FillInFlight(a: Line): boolean;
begin
  return exists c: Core do exists t: Tag do
    fillToBridge[c][t].valid & entries[c][t].kind = ENTRY_READ & entries[c][t].line = a
  end end;
end;

-- A fill that the bridge has not yet seen once; a SNP sent after it cannot arrive first
function FillUnseen(a: Line): boolean;
begin
  return exists c: Core do exists t: Tag do
    fillToBridge[c][t].valid & entries[c][t].kind = ENTRY_READ & entries[c][t].line = a
    & !entries[c][t].refused
  end end;
end;

function WritebackInFlight(a: Line): boolean;
begin
  return (exists c: Core do exists t: Tag do
            writebackToHome[c][t].valid & writebackToHome[c][t].line = a
          end end)
       | (exists i: RecordIndex do
            recordWritebackToHome[i].valid & recordWritebackToHome[i].line = a
          end);
end;

function CoreFillInFlight(c: Core; a: Line): boolean;
begin
  return exists t: Tag do
    cores[c].tags[t].state = TAG_READ & cores[c].tags[t].line = a & cores[c].fill[t].valid
  end;
end;

function WritebackQueued(c: Core; t: Tag): boolean;
begin
  return exists q: QueueIndex do
    q < cores[c].queued & cores[c].queue[q].kind = REQUEST_WB & cores[c].queue[q].tag = t
  end;
end;

function WritebackSlotBusy(c: Core; t: Tag): boolean;
begin
  return writebackToHome[c][t].valid | writebackDataToHome[c][t].valid;
end;

-- The home still holds a WB or flits of an earlier use of the record's number. Every message of one use
-- is granted before the record frees, and the home takes messages in the order of their grants.
function EarlierUseAtHome(i: RecordIndex): boolean;
begin
  return recordDataToHome[i].valid
       | (recordWritebackToHome[i].valid & !(records[i].active & records[i].writebackGranted));
end;

-- Mark every other copy of a line stale after a write
procedure MakeStale(a: Line);
begin
  homeLines[a].fresh := false;
  for c: Core do
    if Valid(cores[c].lines[a].state) then
      cores[c].lines[a].fresh := false;
    end;
    for t: Tag do
      if cores[c].tags[t].state = TAG_READ & cores[c].tags[t].line = a & cores[c].fill[t].valid then
        cores[c].fill[t].fresh := false;
      end;
      if cores[c].tags[t].state = TAG_WRITEBACK & cores[c].tags[t].line = a
         & cores[c].writebackData[t].valid then
        cores[c].writebackData[t].fresh := false;
      end;
      if entries[c][t].kind = ENTRY_READ & entries[c][t].line = a then
        if entries[c][t].arrived then
          entries[c][t].fresh := false;
        end;
        if fillToBridge[c][t].valid then
          fillToBridge[c][t].fresh := false;
        end;
      end;
      if writebackToHome[c][t].valid & writebackToHome[c][t].line = a
         & writebackDataToHome[c][t].valid then
        writebackDataToHome[c][t].fresh := false;
      end;
    end;
    for i: SnoopIndex do
      if snoops[i].active & snoops[i].line = a & cores[c].snoopData[i].valid then
        cores[c].snoopData[i].fresh := false;
      end;
    end;
    for i: RecordIndex do
      if records[i].active & records[i].line = a & cores[c].binvData[i].valid then
        cores[c].binvData[i].fresh := false;
      end;
    end;
  end;
  for i: RecordIndex do
    if recordWritebackToHome[i].valid & recordWritebackToHome[i].line = a & recordDataToHome[i].valid then
      recordDataToHome[i].fresh := false;
    end;
  end;
  if snoopDataToHome[a].valid then
    snoopDataToHome[a].fresh := false;
  end;
end;

procedure Enqueue(c: Core; r: Request);
begin
  assert cores[c].queued < QUEUE_LENGTH "core queue overflow";
  cores[c].queue[cores[c].queued] := r;
  cores[c].queued := cores[c].queued + 1;
end;

procedure Dequeue(c: Core; q: QueueIndex);
begin
  for k: QueueIndex do
    if k >= q & k + 1 < cores[c].queued then
      cores[c].queue[k] := cores[c].queue[k + 1];
    end;
  end;
  cores[c].queued := cores[c].queued - 1;
  undefine cores[c].queue[cores[c].queued];
end;

procedure SendRequest(c: Core; kind: RequestKind; a: Line; t: Tag);
var r: Request;
begin
  undefine r;
  r.kind := kind;
  r.line := a;
  r.tag := t;
  Enqueue(c, r);
end;

procedure SendSack(c: Core; snoop: boolean; i: ReservedIndex; dirty: boolean);
var r: Request;
begin
  undefine r;
  r.kind := REQUEST_SACK;
  r.snoop := snoop;
  r.index := i;
  r.dirty := dirty;
  Enqueue(c, r);
end;

-- End a writeback or clean evict once its lookup and data are done
procedure EndEviction(c: Core; t: Tag);
begin
  if entries[c][t].cleared
     & (entries[c][t].kind = ENTRY_EVICT | entries[c][t].dataSent) then
    if entries[c][t].kind = ENTRY_WRITEBACK then
      pairsFree := pairsFree + 1;
    end;
    assert !cores[c].ack[t] "WBACK or CEACK sent twice";
    cores[c].ack[t] := true;
    FreeEntry(c, t);
  end;
end;

-- End a back-invalidation once every core has answered and any data is sent
procedure FinishRecord(i: RecordIndex);
begin
  if !(exists c: Core do records[i].pending[c] end)
     & (!records[i].dirty
        | (records[i].dataSent & (records[i].writebackGranted | !RECORD_FREES_AT_WB_GRANT))) then
    if records[i].claimed then
      pairsFree := pairsFree + 1;
    end;
    FreeReserved(records[i]);
  end;
end;

-- Answer SINV or BINV at a core
procedure Invalidate(c: Core; a: Line; snoop: boolean; i: ReservedIndex);
var dirty: boolean;
begin
  dirty := cores[c].lines[a].state = MODIFIED;
  if dirty then
    if snoop then
      SetData(cores[c].snoopData[i], cores[c].lines[a].fresh);
    else
      SetData(cores[c].binvData[i], cores[c].lines[a].fresh);
    end;
  end;
  cores[c].lines[a].state := INVALID;
  undefine cores[c].lines[a].fresh;
  SendSack(c, snoop, i, dirty);
end;

-- Answer a read at the home
procedure HomeFill(c: Core; t: Tag; a: Line; unique: boolean);
begin
  assert homeLines[a].fresh "home serves stale data";
  assert !fillToBridge[c][t].valid "fill sent twice";
  fillToBridge[c][t].valid := true;
  fillToBridge[c][t].unique := unique;
  fillToBridge[c][t].fresh := homeLines[a].fresh;
  if unique then
    homeLines[a].directory := HOME_UNIQUE;
  else
    homeLines[a].directory := HOME_SHARED;
  end;
  ClearLineMessage(readToHome[c][t]);
end;

procedure HomeIdle(a: Line);
begin
  homeLines[a].busy := HOME_IDLE;
  undefine homeLines[a].reader;
  undefine homeLines[a].readerTag;
end;

procedure HomeSnoop(a: Line; busy: HomeBusy);
begin
  assert !snoopToBridge[a] "second snoop for one line";
  homeLines[a].busy := busy;
  snoopToBridge[a] := true;
end;

procedure RemoteWrite(a: Line);
begin
  assert homeLines[a].fresh "remote agent reads stale data";
  MakeStale(a);
  homeLines[a].fresh := true;
end;

-- Core requests

ruleset c: Core; a: Line; t: Tag do

  rule "core reads"
    !draining & cores[c].lines[a].state = INVALID & cores[c].tags[t].state = TAG_FREE
    & !(exists u: Tag do cores[c].tags[u].state = TAG_READ & cores[c].tags[u].line = a end)
  ==>
  begin
    cores[c].tags[t].state := TAG_READ;
    cores[c].tags[t].line := a;
    SendRequest(c, REQUEST_RD, a, t);
  end;

  rule "core evicts a clean line"
    !draining & (cores[c].lines[a].state = SHARED | cores[c].lines[a].state = EXCLUSIVE)
    & cores[c].tags[t].state = TAG_FREE
  ==>
  begin
    cores[c].lines[a].state := INVALID;
    undefine cores[c].lines[a].fresh;
    cores[c].tags[t].state := TAG_EVICT;
    cores[c].tags[t].line := a;
    SendRequest(c, REQUEST_CE, a, t);
  end;

  rule "core writes back a dirty line"
    !draining & cores[c].lines[a].state = MODIFIED & cores[c].tags[t].state = TAG_FREE
  ==>
  begin
    SetData(cores[c].writebackData[t], cores[c].lines[a].fresh);
    cores[c].lines[a].state := INVALID;
    undefine cores[c].lines[a].fresh;
    cores[c].tags[t].state := TAG_WRITEBACK;
    cores[c].tags[t].line := a;
    SendRequest(c, REQUEST_WB, a, t);
  end;

end;

ruleset c: Core; a: Line do
  rule "core writes"
    !draining & Owned(cores[c].lines[a].state)
  ==>
  begin
    MakeStale(a);
    cores[c].lines[a].state := MODIFIED;
    cores[c].lines[a].fresh := true;
  end;
end;

-- Core receives

ruleset c: Core; t: Tag do

  rule "core takes a fill"
    cores[c].fill[t].valid
  ==>
  var a: Line;
  begin
    if cores[c].tags[t].state != TAG_READ then
      error "FILL for a tag with no open read";
    end;
    a := cores[c].tags[t].line;
    assert cores[c].lines[a].state = INVALID "fill for a line the core holds";
    if cores[c].fill[t].unique then
      cores[c].lines[a].state := EXCLUSIVE;
    else
      cores[c].lines[a].state := SHARED;
    end;
    cores[c].lines[a].fresh := cores[c].fill[t].fresh;
    ClearFill(cores[c].fill[t]);
    FreeTag(c, t);
  end;

  rule "core takes an acknowledge"
    cores[c].ack[t]
  ==>
  begin
    if cores[c].tags[t].state != TAG_WRITEBACK & cores[c].tags[t].state != TAG_EVICT then
      error "WBACK or CEACK for a tag with no open eviction";
    end;
    cores[c].ack[t] := false;
    FreeTag(c, t);
  end;

end;

ruleset c: Core; i: SnoopIndex do
  rule "core takes SINV"
    cores[c].sinv[i] & (!SINV_AFTER_FILL | !CoreFillInFlight(c, snoops[i].line))
  ==>
  begin
    if !snoops[i].active | !snoops[i].pending[c] then
      error "SINV with no snoop entry waiting for it";
    end;
    cores[c].sinv[i] := false;
    Invalidate(c, snoops[i].line, true, i);
  end;
end;

ruleset c: Core; i: RecordIndex do
  rule "core takes BINV"
    cores[c].binv[i] & (!SINV_AFTER_FILL | !CoreFillInFlight(c, records[i].line))
  ==>
  begin
    if !records[i].active | !records[i].pending[c] then
      error "BINV with no back-invalidation record waiting for it";
    end;
    cores[c].binv[i] := false;
    Invalidate(c, records[i].line, false, i);
  end;
end;

-- Bridge takes cluster requests and acknowledges

ruleset c: Core; q: QueueIndex do
  rule "bridge takes a cluster message"
    q < cores[c].queued
    & (q = 0
       | (!SACK_AFTER_REQUEST & cores[c].queue[q].kind = REQUEST_SACK)
       | (!SACK_AFTER_REQUEST & forall k: QueueIndex do k < q -> cores[c].queue[k].kind = REQUEST_SACK end))
  ==>
  var r: Request;
  begin
    r := cores[c].queue[q];
    Dequeue(c, q);

    -- Allocate the core's entry for a request
    if r.kind != REQUEST_SACK then
      if entries[c][r.tag].kind != ENTRY_FREE then
        error "request for a tag whose entry is open";
      end;
      entries[c][r.tag].line := r.line;
      if r.kind = REQUEST_RD then
        entries[c][r.tag].kind := ENTRY_READ;
        entries[c][r.tag].arrived := false;
        entries[c][r.tag].refused := false;
        entries[c][r.tag].fillDone := false;
        entries[c][r.tag].requestSent := false;
      elsif r.kind = REQUEST_WB then
        entries[c][r.tag].kind := ENTRY_WRITEBACK;
        entries[c][r.tag].requestSent := false;
        entries[c][r.tag].claimed := false;
        entries[c][r.tag].cleared := false;
        entries[c][r.tag].dataSent := false;
      else
        entries[c][r.tag].kind := ENTRY_EVICT;
        entries[c][r.tag].cleared := false;
      end;

    -- Collect a SACK
    elsif r.snoop then
      if !snoops[r.index].active | !snoops[r.index].pending[c] then
        error "SACK with no snoop entry waiting for it";
      end;
      snoops[r.index].pending[c] := false;
      if r.dirty then
        if !snoops[r.index].unique then
          error "SACK dirty for a line that no core held unique";
        end;
        snoops[r.index].dirty := true;
      end;
    else
      if !records[r.index].active | !records[r.index].pending[c] then
        error "SACK with no back-invalidation record waiting for it";
      end;
      records[r.index].pending[c] := false;
      if r.dirty then
        if !records[r.index].unique then
          error "SACK dirty for a line that no core held unique";
        end;
        records[r.index].dirty := true;
      end;
      FinishRecord(r.index);
    end;
  end;
end;

-- Bridge writebacks and clean evicts

ruleset c: Core; t: Tag do

  rule "bridge sends WB"
    entries[c][t].kind = ENTRY_WRITEBACK & !entries[c][t].requestSent
    & (!WB_AFTER_WB | !WritebackSlotBusy(c, t))
  ==>
  begin
    if WritebackSlotBusy(c, t) then
      error "WB reuses an entry number before the home has its previous writeback";
    end;
    entries[c][t].requestSent := true;
    SetLineMessage(writebackToHome[c][t], entries[c][t].line);
  end;

  rule "bridge claims a pair for writeback data"
    entries[c][t].kind = ENTRY_WRITEBACK & !entries[c][t].claimed & pairsFree > 0
  ==>
  begin
    pairsFree := pairsFree - 1;
    entries[c][t].claimed := true;
  end;

  rule "bridge takes writeback data"
    cores[c].writebackData[t].valid & !WritebackQueued(c, t)
    & (entries[c][t].kind != ENTRY_WRITEBACK | (entries[c][t].claimed & entries[c][t].requestSent))
  ==>
  begin
    if entries[c][t].kind != ENTRY_WRITEBACK then
      error "WBDAT for an entry that expects no data";
    end;
    SetData(writebackDataToHome[c][t], cores[c].writebackData[t].fresh);
    ClearData(cores[c].writebackData[t]);
    entries[c][t].dataSent := true;
    EndEviction(c, t);
  end;

  rule "bridge does a CLEAR lookup"
    (entries[c][t].kind = ENTRY_WRITEBACK | entries[c][t].kind = ENTRY_EVICT)
    & !entries[c][t].cleared
  ==>
  var a: Line;
  begin
    a := entries[c][t].line;
    for w: Way do
      if WayHolds(w, a) then
        ways[w].presence[c] := false;
        if !WayValid(w) then
          ClearWay(w);
        end;
      end;
    end;
    entries[c][t].cleared := true;
    EndEviction(c, t);
  end;

end;

-- Bridge reads

ruleset c: Core; t: Tag do

  -- A read takes a line slot credit when its RD is sent and waits in its entry while none is free
  rule "bridge sends RD with a line slot credit"
    entries[c][t].kind = ENTRY_READ & !entries[c][t].requestSent & slotsBusy < LINE_SLOTS
  ==>
  begin
    slotsBusy := slotsBusy + 1;
    entries[c][t].requestSent := true;
    SetLineMessage(readToHome[c][t], entries[c][t].line);
  end;

  rule "bridge takes a fill into its line slot"
    fillToBridge[c][t].valid
  ==>
  begin
    if entries[c][t].kind != ENTRY_READ | entries[c][t].arrived | !entries[c][t].requestSent then
      error "FILL for an entry with no open read";
    end;
    entries[c][t].arrived := true;
    entries[c][t].unique := fillToBridge[c][t].unique;
    entries[c][t].fresh := fillToBridge[c][t].fresh;
    ClearFill(fillToBridge[c][t]);
  end;

  -- A first flit is refused only for a full ejection queue, since its read holds a slot credit. It
  -- circulates and comes back, and the read stays marked as refused.
  rule "bridge refuses a fill"
    fillToBridge[c][t].valid & !entries[c][t].refused
  ==>
  begin
    if entries[c][t].kind != ENTRY_READ | entries[c][t].arrived then
      error "FILL for an entry with no open read";
    end;
    entries[c][t].refused := true;
  end;

  rule "bridge sends the fill to the core"
    entries[c][t].kind = ENTRY_READ & entries[c][t].fillDone
  ==>
  begin
    assert !cores[c].fill[t].valid "fill sent twice";
    slotsBusy := slotsBusy - 1;
    cores[c].fill[t].valid := true;
    cores[c].fill[t].unique := entries[c][t].unique;
    cores[c].fill[t].fresh := entries[c][t].fresh;
    FreeEntry(c, t);
  end;

end;

function FillReady(c: Core; t: Tag): boolean;
begin
  return entries[c][t].kind = ENTRY_READ & entries[c][t].arrived & !entries[c][t].fillDone
       & !SnoopActive(entries[c][t].line) & !RecordMatch(entries[c][t].line)
       & (!FILL_WAITS_FOR_CLEAR | !ClearPending(entries[c][t].line));
end;

-- FILL lookup that hits or finds a free way
ruleset c: Core; t: Tag do
  rule "bridge does a FILL lookup without a victim"
    FillReady(c, t) & (Hit(entries[c][t].line) | exists w: Way do !WayValid(w) end)
  ==>
  var a: Line;
      others: boolean;
      done: boolean;
  begin
    a := entries[c][t].line;
    done := false;
    for w: Way do
      if !done & WayHolds(w, a) then
        others := exists d: Core do d != c & ways[w].presence[d] end;
        ways[w].presence[c] := true;
        ways[w].unique := entries[c][t].unique & !others;
        done := true;
      end;
    end;
    for w: Way do
      if !done & !WayValid(w) then
        ways[w].presence[c] := true;
        ways[w].line := a;
        ways[w].unique := entries[c][t].unique;
        done := true;
      end;
    end;
    entries[c][t].fillDone := true;
  end;
end;

-- FILL lookup that evicts a victim
ruleset c: Core; t: Tag; w: Way; i: RecordIndex do
  rule "bridge does a FILL lookup with a victim"
    FillReady(c, t) & !Hit(entries[c][t].line) & (forall v: Way do WayValid(v) end)
    & !WayBusy(w) & !records[i].active
    & (forall k: RecordIndex do k < i -> records[k].active end)
  ==>
  begin
    records[i].active := true;
    records[i].line := ways[w].line;
    records[i].pending := ways[w].presence;
    records[i].unique := ways[w].unique;
    records[i].claimed := false;
    records[i].dirty := false;
    records[i].dataSent := false;
    records[i].writebackQueued := false;
    records[i].writebackGranted := false;
    for d: Core do
      if ways[w].presence[d] then
        assert !cores[d].binv[i] "BINV sent twice";
        cores[d].binv[i] := true;
      end;
    end;

    -- Replace the victim with the new line
    ClearWay(w);
    ways[w].presence[c] := true;
    ways[w].line := entries[c][t].line;
    ways[w].unique := entries[c][t].unique;
    entries[c][t].fillDone := true;
  end;
end;

-- Bridge snoops

procedure PopSnoop();
begin
  if snoopQueued = 2 then
    snoopQueue[0] := snoopQueue[1];
  end;
  snoopQueued := snoopQueued - 1;
  undefine snoopQueue[snoopQueued];
end;

function SnoopReady(): boolean;
begin
  return snoopQueued > 0
       & !ReadWithData(snoopQueue[0]) & !RecordMatch(snoopQueue[0]) & !SnoopActive(snoopQueue[0])
       & (!SNOOP_WAITS_FOR_WB | !WritebackUnsent(snoopQueue[0]));
end;

ruleset a: Line do
  rule "bridge takes SNP"
    snoopToBridge[a] & snoopQueued < 2 & (!SNP_AFTER_FILL | !FillUnseen(a))
  ==>
  begin
    snoopToBridge[a] := false;
    snoopQueue[snoopQueued] := a;
    snoopQueued := snoopQueued + 1;
  end;
end;

ruleset i: SnoopIndex do
  rule "bridge does a SNOOP lookup that hits"
    SnoopReady() & Hit(snoopQueue[0]) & !snoops[i].active
  ==>
  var a: Line;
  begin
    a := snoopQueue[0];
    PopSnoop();
    for w: Way do
      if WayHolds(w, a) then
        snoops[i].active := true;
        snoops[i].line := a;
        snoops[i].pending := ways[w].presence;
        snoops[i].unique := ways[w].unique;
        snoops[i].claimed := false;
        snoops[i].dirty := false;
        snoops[i].dataSent := false;
        for d: Core do
          if ways[w].presence[d] then
            assert !cores[d].sinv[i] "SINV sent twice";
            cores[d].sinv[i] := true;
          end;
        end;
        ClearWay(w);
      end;
    end;
  end;
end;

rule "bridge does a SNOOP lookup that misses"
  SnoopReady() & !Hit(snoopQueue[0])
==>
var a: Line;
begin
  a := snoopQueue[0];
  PopSnoop();
  assert !responseToHome[a].valid "SRSP sent twice";
  responseToHome[a].valid := true;
  responseToHome[a].dirty := false;
end;

ruleset i: SnoopIndex do

  rule "snoop entry claims a pair"
    snoops[i].active & snoops[i].unique & !snoops[i].claimed & pairsFree > 0
  ==>
  begin
    pairsFree := pairsFree - 1;
    snoops[i].claimed := true;
  end;

  rule "snoop entry sends SRSP"
    snoops[i].active & !(exists c: Core do snoops[i].pending[c] end)
    & (!snoops[i].dirty | snoops[i].dataSent)
    & (!SNOOP_WAITS_FOR_WB | !WritebackUnsent(snoops[i].line))
  ==>
  var a: Line;
  begin
    a := snoops[i].line;
    assert !responseToHome[a].valid "SRSP sent twice";
    responseToHome[a].valid := true;
    responseToHome[a].dirty := snoops[i].dirty;
    if snoops[i].claimed then
      pairsFree := pairsFree + 1;
    end;
    FreeReserved(snoops[i]);
  end;

end;

ruleset c: Core; i: SnoopIndex do
  rule "snoop entry takes data"
    cores[c].snoopData[i].valid & (!snoops[i].active | snoops[i].claimed)
  ==>
  begin
    if !snoops[i].active | !snoops[i].unique then
      error "WBDAT for a snoop entry that expects no data";
    end;
    SetData(snoopDataToHome[snoops[i].line], cores[c].snoopData[i].fresh);
    ClearData(cores[c].snoopData[i]);
    snoops[i].dataSent := true;
  end;
end;

-- Bridge back-invalidations

ruleset i: RecordIndex do

  rule "back-invalidation record claims a pair"
    records[i].active & records[i].unique & !records[i].claimed & pairsFree > 0
  ==>
  begin
    pairsFree := pairsFree - 1;
    records[i].claimed := true;
  end;

  rule "back-invalidation record queues WB"
    records[i].active & records[i].dirty & !records[i].writebackQueued
  ==>
  begin
    records[i].writebackQueued := true;
    SetLineMessage(recordWritebackQueued[i], records[i].line);
  end;

  -- The request lane may stay full for any time, so the grant is a step of its own
  rule "request lane grants a record's WB"
    recordWritebackQueued[i].valid & (!WB_AFTER_WB | !recordWritebackToHome[i].valid)
  ==>
  begin
    if recordWritebackToHome[i].valid then
      error "WB reuses an entry number before the home has its previous writeback";
    end;
    SetLineMessage(recordWritebackToHome[i], recordWritebackQueued[i].line);
    ClearLineMessage(recordWritebackQueued[i]);
    if records[i].active & records[i].writebackQueued then
      records[i].writebackGranted := true;
      FinishRecord(i);
    end;
  end;

end;

ruleset c: Core; i: RecordIndex do
  rule "back-invalidation record takes data"
    cores[c].binvData[i].valid & !EarlierUseAtHome(i)
    & (!records[i].active | (records[i].claimed & records[i].writebackQueued))
  ==>
  begin
    if !records[i].active | !records[i].unique then
      error "WBDAT for a back-invalidation record that expects no data";
    end;
    SetData(recordDataToHome[i], cores[c].binvData[i].fresh);
    ClearData(cores[c].binvData[i]);
    records[i].dataSent := true;
    FinishRecord(i);
  end;
end;

-- Home writebacks

ruleset c: Core; t: Tag do
  rule "home completes a writeback"
    writebackToHome[c][t].valid & writebackDataToHome[c][t].valid
  ==>
  var a: Line;
  begin
    a := writebackToHome[c][t].line;
    assert writebackDataToHome[c][t].fresh "writeback data is not the latest";
    homeLines[a].fresh := true;
    homeLines[a].directory := HOME_INVALID;
    ClearLineMessage(writebackToHome[c][t]);
    ClearData(writebackDataToHome[c][t]);
  end;
end;

ruleset i: RecordIndex do
  rule "home completes a back-invalidation writeback"
    recordWritebackToHome[i].valid & recordDataToHome[i].valid
  ==>
  var a: Line;
  begin
    a := recordWritebackToHome[i].line;
    assert recordDataToHome[i].fresh "writeback data is not the latest";
    homeLines[a].fresh := true;
    homeLines[a].directory := HOME_INVALID;
    ClearLineMessage(recordWritebackToHome[i]);
    ClearData(recordDataToHome[i]);
  end;
end;

-- Home reads

ruleset c: Core; t: Tag; unique: boolean do
  rule "home answers a read with a fill"
    readToHome[c][t].valid & homeLines[readToHome[c][t].line].busy = HOME_IDLE
    & homeLines[readToHome[c][t].line].directory != HOME_UNIQUE
    & (!unique | homeLines[readToHome[c][t].line].directory = HOME_INVALID)
  ==>
  begin
    HomeFill(c, t, readToHome[c][t].line, unique);
  end;
end;

ruleset c: Core; t: Tag do
  rule "home snoops the cluster for its own read"
    readToHome[c][t].valid & homeLines[readToHome[c][t].line].busy = HOME_IDLE
    & homeLines[readToHome[c][t].line].directory = HOME_UNIQUE
  ==>
  var a: Line;
  begin
    a := readToHome[c][t].line;
    homeLines[a].reader := c;
    homeLines[a].readerTag := t;
    HomeSnoop(a, HOME_SNOOP_READ);
  end;
end;

-- Home snoops for a remote agent

ruleset a: Line do

  rule "remote agent writes a line the cluster does not hold"
    !draining & homeLines[a].busy = HOME_IDLE & homeLines[a].directory = HOME_INVALID
  ==>
  begin
    RemoteWrite(a);
  end;

  rule "remote agent snoops the cluster"
    !draining & homeLines[a].busy = HOME_IDLE & homeLines[a].directory != HOME_INVALID
  ==>
  begin
    HomeSnoop(a, HOME_SNOOP_REMOTE);
  end;

end;

-- Home takes SRSP and any snoop data, and ends the snoop
ruleset a: Line; unique: boolean do
  rule "home completes a snoop"
    homeLines[a].busy != HOME_IDLE & responseToHome[a].valid
    & (!responseToHome[a].dirty | snoopDataToHome[a].valid)
    & (!SRSP_AFTER_WB | !WritebackInFlight(a))
    & (!unique | homeLines[a].busy = HOME_SNOOP_READ)
  ==>
  begin
    if responseToHome[a].dirty then
      assert snoopDataToHome[a].fresh "snooped data is not the latest";
      homeLines[a].fresh := true;
      ClearData(snoopDataToHome[a]);
    end;
    responseToHome[a].valid := false;
    undefine responseToHome[a].dirty;
    homeLines[a].directory := HOME_INVALID;
    if homeLines[a].busy = HOME_SNOOP_READ then
      HomeFill(homeLines[a].reader, homeLines[a].readerTag, a, unique);
    else
      RemoteWrite(a);
    end;
    HomeIdle(a);
  end;
end;

ruleset a: Line do
  rule "home takes an unexpected SRSP"
    homeLines[a].busy = HOME_IDLE & responseToHome[a].valid
  ==>
  begin
    error "SRSP for no open snoop";
  end;
end;

-- Start, once with lines that differ in bits 23:8 and once with lines that share them

ruleset shared: boolean do
startstate
begin
  linesAlias := shared;
  slotsBusy := 0;
  for c: Core do
    undefine cores[c];
    for a: Line do
      cores[c].lines[a].state := INVALID;
    end;
    for t: Tag do
      FreeTag(c, t);
      ClearData(cores[c].writebackData[t]);
      ClearFill(cores[c].fill[t]);
      cores[c].ack[t] := false;
      FreeEntry(c, t);
      ClearLineMessage(readToHome[c][t]);
      ClearLineMessage(writebackToHome[c][t]);
      ClearData(writebackDataToHome[c][t]);
      ClearFill(fillToBridge[c][t]);
    end;
    cores[c].queued := 0;
    for i: SnoopIndex do
      ClearData(cores[c].snoopData[i]);
      cores[c].sinv[i] := false;
    end;
    for i: RecordIndex do
      ClearData(cores[c].binvData[i]);
      cores[c].binv[i] := false;
    end;
  end;

  for w: Way do
    ClearWay(w);
  end;
  for i: SnoopIndex do
    FreeReserved(snoops[i]);
  end;
  for i: RecordIndex do
    FreeReserved(records[i]);
    ClearLineMessage(recordWritebackQueued[i]);
    ClearLineMessage(recordWritebackToHome[i]);
    ClearData(recordDataToHome[i]);
  end;
  undefine snoopQueue;
  snoopQueued := 0;
  pairsFree := PAIR_COUNT;
  draining := false;

  for a: Line do
    responseToHome[a].valid := false;
    undefine responseToHome[a].dirty;
    ClearData(snoopDataToHome[a]);
    snoopToBridge[a] := false;
    homeLines[a].fresh := true;
    homeLines[a].directory := HOME_INVALID;
    HomeIdle(a);
  end;
end;
end;

-- Ownership

invariant "one writer in the cluster"
  forall a: Line do forall c: Core do forall d: Core do
    (c != d & Owned(cores[c].lines[a].state)) -> cores[d].lines[a].state = INVALID
  end end end;

invariant "home knows every cluster copy"
  forall a: Line do forall c: Core do
    (Valid(cores[c].lines[a].state) -> homeLines[a].directory != HOME_INVALID)
    & (Owned(cores[c].lines[a].state) -> homeLines[a].directory = HOME_UNIQUE)
  end end;

-- Data

invariant "every copy holds the latest data"
  forall a: Line do forall c: Core do
    Valid(cores[c].lines[a].state) -> cores[c].lines[a].fresh
  end end;

-- Inclusion

invariant "filter includes every copy"
  forall a: Line do forall c: Core do
    Valid(cores[c].lines[a].state)
    -> ((exists w: Way do WayHolds(w, a) & ways[w].presence[c] end)
        | (exists i: SnoopIndex do snoops[i].active & snoops[i].line = a & snoops[i].pending[c] end)
        | (exists i: RecordIndex do records[i].active & records[i].line = a & records[i].pending[c] end))
  end end;

invariant "filter marks every unique copy"
  forall a: Line do forall c: Core do
    Owned(cores[c].lines[a].state)
    -> ((exists w: Way do WayHolds(w, a) & ways[w].presence[c] & ways[w].unique end)
        | (exists i: SnoopIndex do
             snoops[i].active & snoops[i].line = a & snoops[i].pending[c] & snoops[i].unique
           end)
        | (exists i: RecordIndex do
             records[i].active & records[i].line = a & records[i].pending[c] & records[i].unique
           end))
  end end;

function CreditsHeld(): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for c: Core do
    for t: Tag do
      if entries[c][t].kind = ENTRY_READ & entries[c][t].requestSent then
        assert n < LINE_SLOTS "more reads hold a line slot credit than there are slots";
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "line slot credits are held by reads whose RD is sent"
  slotsBusy = CreditsHeld();

invariant "filter holds each line once"
  forall v: Way do forall w: Way do
    (v != w & WayValid(v) & WayValid(w)) -> ways[v].line != ways[w].line
  end end;

-- Deadlock

function Quiet(): boolean;
begin
  return (forall c: Core do
            cores[c].queued = 0
            & (forall t: Tag do
                 cores[c].tags[t].state = TAG_FREE & entries[c][t].kind = ENTRY_FREE
                 & !readToHome[c][t].valid & !writebackToHome[c][t].valid
               end)
          end)
       & (forall i: SnoopIndex do !snoops[i].active end)
       & (forall i: RecordIndex do
            !records[i].active & !recordWritebackQueued[i].valid & !recordWritebackToHome[i].valid
          end)
       & (forall a: Line do homeLines[a].busy = HOME_IDLE end)
       & snoopQueued = 0;
end;

-- Once the cores and the remote agent stop starting work, every open transaction must end.
-- A state in which nothing can fire before that is reported as a deadlock.
rule "cores and remote agent stop"
  !draining
==>
begin
  draining := true;
end;

rule "everything has ended"
  draining & Quiet()
==>
begin
end;

-- Collisions reached

cover "snoop hits a dirty line"
  exists i: SnoopIndex do snoops[i].active & snoops[i].dirty end;

cover "back-invalidation of a dirty line"
  exists i: RecordIndex do records[i].active & records[i].dirty end;

cover "snoop waits behind a fill"
  snoopQueued > 0 & ReadWithData(snoopQueue[0]);

cover "fill lookup waits behind a back-invalidation"
  exists c: Core do exists t: Tag do
    entries[c][t].kind = ENTRY_READ & entries[c][t].arrived & !entries[c][t].fillDone
    & RecordActive(entries[c][t].line)
  end end;

cover "RD waits for a line slot credit"
  slotsBusy = LINE_SLOTS
  & exists c: Core do exists t: Tag do entries[c][t].kind = ENTRY_READ & !entries[c][t].requestSent end end;

cover "snoop waits behind a refused fill"
  snoopQueued > 0
  & exists c: Core do exists t: Tag do
      entries[c][t].kind = ENTRY_READ & entries[c][t].line = snoopQueue[0] & entries[c][t].refused
      & !entries[c][t].arrived
    end end;

cover "lookup waits behind a record of the other line"
  linesAlias & exists i: RecordIndex do records[i].active end
  & ((snoopQueued > 0 & !RecordActive(snoopQueue[0]))
     | exists c: Core do exists t: Tag do
         entries[c][t].kind = ENTRY_READ & entries[c][t].arrived & !entries[c][t].fillDone
         & !RecordActive(entries[c][t].line)
       end end);

cover "snoop crosses a writeback"
  exists a: Line do homeLines[a].busy != HOME_IDLE & WritebackInFlight(a) end;
