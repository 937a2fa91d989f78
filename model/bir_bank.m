-- ==========================================================================
-- bir_bank.m  Cycle-level model of one hazard bank pipeline
-- ==========================================================================

const
  SET_COUNT:          2;
  LINE_COUNT:         3;
  WAY_COUNT:          2;
  LINK_COUNT:         2;
  CLASS_DEPTH:        1;
  RESULT_SLOTS:       3;
  EGRESS_STALLS:      true;
  CHECK_PROGRESS:     true;

  -- variants, all false in the reference configuration
  NO_BYPASS:          false;
  NO_FLIGHT_RESERVE:  false;
  ISSUE_PAST_FLIGHT:  false;
  SHORT_WALK:         false;

-- ==========================================================================
-- Types
-- ==========================================================================

type
  Set:      0..SET_COUNT-1;
  Line:     0..LINE_COUNT-1;
  Way:      0..WAY_COUNT-1;
  LinkId:   0..LINK_COUNT-1;
  Slot:     0..2*CLASS_DEPTH-1;
  Fill:     0..2*CLASS_DEPTH;
  Occupied: 0..RESULT_SLOTS;
  Phase:    enum {READ_A, READ_B, WRITE};

  Opcode:   enum {OP_REQ, OP_RSP, OP_CMP, OP_SNP};
  Kind:     enum {KIND_NONE, KIND_REQ, KIND_SNP};
  Verdict:  enum {V_ALLOCATE, V_WAIT, V_RETRY, V_RETIRE, V_ERROR};

  Entry: record
    kind:   Kind;
    line:   Line;
    waiter: Kind;
  end;

  SetData: array[Way] of Entry;

  Lookup: record
    opcode:   Opcode;
    line:     Line;
    inFlight: boolean;
  end;

  Link: record
    count: Fill;
    slot:  array[Slot] of Lookup;
  end;

  Stage: record
    link:  LinkId;
    index: Slot;
    data:  SetData;
  end;

  HeldWrite: record
    way:   Way;
    set:   Set;
    entry: Entry;
  end;

  -- outcome of one compare: what is written where, and whether a
  -- result with messages goes to the result buffer
  Outcome: record
    verdict: Verdict;
    write:   boolean;
    way:     Way;
    entry:   Entry;
    result:  boolean;
  end;

  -- reference view of the protocol state, one record per line
  LineState: record
    kind:   Kind;
    waiter: Kind;
  end;

var
  ram:        array[Way] of array[Set] of Entry;
  phase:      Phase;
  walking:    boolean;
  walkSet:    Set;
  stageA:     Stage;
  stageB:     Stage;
  held:       HeldWrite;
  link:       array[LinkId] of Link;
  occupied:   Occupied;
  reference:  array[Line] of LineState;

-- ==========================================================================
-- Lookups and links
-- ==========================================================================

function SetOf(line: Line): Set;
begin
  return line % SET_COUNT;
end;

function ClassOf(opcode: Opcode): 0..1;
begin
  if opcode = OP_REQ | opcode = OP_CMP then
    return 0;
  end;
  return 1;
end;

-- link 0 is a host link, link 1 a device link
function Carries(id: LinkId; opcode: Opcode): boolean;
begin
  if id = 0 then
    return opcode = OP_REQ | opcode = OP_RSP;
  end;
  return opcode = OP_CMP | opcode = OP_SNP;
end;

function HasRoom(id: LinkId; class: 0..1): boolean;
var count: Fill;
begin
  count := 0;
  for i: Slot do
    if i < link[id].count then
      if ClassOf(link[id].slot[i].opcode) = class then
        count := count + 1;
      end;
    end;
  endfor;
  return count < CLASS_DEPTH;
end;

function Idle(stage: Stage): boolean;
begin
  return isundefined(stage.link);
end;

function InFlight(): 0..2;
var count: 0..2;
begin
  count := 0;
  if !Idle(stageA) then
    count := count + 1;
  end;
  if !Idle(stageB) then
    count := count + 1;
  end;
  return count;
end;

-- A lookup waits behind every earlier lookup of its link to the same
-- set and class, including one that is in the pipeline, because that
-- one can still come back for replay.
function Issuable(id: LinkId; index: Slot): boolean;
var lookup: Lookup;
var room: boolean;
begin
  if walking | index >= link[id].count then
    return false;
  end;
  lookup := link[id].slot[index];
  if lookup.inFlight then
    return false;
  end;

  for i: Slot do
    if i < index then
      if SetOf(link[id].slot[i].line) = SetOf(lookup.line)
       & ClassOf(link[id].slot[i].opcode) = ClassOf(lookup.opcode)
       & !(ISSUE_PAST_FLIGHT & link[id].slot[i].inFlight) then
        return false;
      end;
    end;
  endfor;

  if NO_FLIGHT_RESERVE then
    room := occupied < RESULT_SLOTS;
  else
    room := occupied + InFlight() < RESULT_SLOTS;
  end;
  return room;
end;

function AnyIssuable(): boolean;
begin
  return exists id: LinkId do exists i: Slot do Issuable(id, i) endexists endexists;
end;

procedure Grant(var stage: Stage; id: LinkId; index: Slot);
begin
  stage.link := id;
  stage.index := index;
  link[id].slot[index].inFlight := true;
end;

procedure Replay(var stage: Stage);
begin
  link[stage.link].slot[stage.index].inFlight := false;
  undefine stage;
end;

-- Removing a lookup shifts the later ones, so a stage that points at
-- one of them follows it.
procedure Complete(var stage: Stage);
var id: LinkId;
var index: Slot;
begin
  id := stage.link;
  index := stage.index;
  undefine stage;

  for i: Slot do
    if i >= index & i + 1 < link[id].count then
      link[id].slot[i] := link[id].slot[i + 1];
    end;
  endfor;
  link[id].count := link[id].count - 1;
  undefine link[id].slot[link[id].count];

  if !Idle(stageA) then
    if stageA.link = id & stageA.index > index then
      stageA.index := stageA.index - 1;
    end;
  end;
  if !Idle(stageB) then
    if stageB.link = id & stageB.index > index then
      stageB.index := stageB.index - 1;
    end;
  end;
end;

-- ==========================================================================
-- Compare and verdict
-- ==========================================================================

function InUse(entry: Entry): boolean;
begin
  return !isundefined(entry.kind) & entry.kind != KIND_NONE;
end;

function Free(): Entry;
var entry: Entry;
begin
  entry.kind := KIND_NONE;
  entry.waiter := KIND_NONE;
  return entry;
end;

function Predicted(line: Line): Way;
begin
  return (line / SET_COUNT) % 2;
end;

-- With both ways free, an allocation takes the way other than avoid,
-- or the way that its tag predicts when avoid is -1.
function Compare(lookup: Lookup; data: SetData; avoid: -1..WAY_COUNT-1): Outcome;
var outcome: Outcome;
var match: -1..WAY_COUNT-1;
var free: -1..WAY_COUNT-1;
var freeCount: 0..WAY_COUNT;
begin
  match := -1;
  free := -1;
  freeCount := 0;
  for w: Way do
    if InUse(data[w]) then
      if data[w].line = lookup.line then
        match := w;
      end;
    else
      freeCount := freeCount + 1;
      if free = -1 then
        free := w;
      end;
    end;
  endfor;

  if freeCount = WAY_COUNT then
    free := (avoid = -1 ? Predicted(lookup.line) : 1 - avoid);
  end;

  outcome.write := false;
  outcome.result := false;

  if lookup.opcode = OP_REQ | lookup.opcode = OP_SNP then
    if match = -1 & free = -1 then
      outcome.verdict := V_RETRY;
    elsif match = -1 then
      outcome.verdict := V_ALLOCATE;
      outcome.write := true;
      outcome.way := free;
      outcome.entry.line := lookup.line;
      outcome.entry.waiter := KIND_NONE;
      outcome.entry.kind := (lookup.opcode = OP_REQ ? KIND_REQ : KIND_SNP);
      outcome.result := true;
    elsif data[match].waiter = KIND_NONE then
      outcome.verdict := V_WAIT;
      outcome.write := true;
      outcome.way := match;
      outcome.entry := data[match];
      outcome.entry.waiter := (lookup.opcode = OP_REQ ? KIND_REQ : KIND_SNP);
      outcome.result := lookup.opcode = OP_REQ;
    else
      outcome.verdict := V_RETRY;
    end;
    return outcome;
  end;

  if match = -1 then
    outcome.verdict := V_ERROR;
    return outcome;
  end;
  if (lookup.opcode = OP_RSP & data[match].kind != KIND_SNP)
   | (lookup.opcode = OP_CMP & data[match].kind != KIND_REQ) then
    outcome.verdict := V_ERROR;
    return outcome;
  end;

  outcome.verdict := V_RETIRE;
  outcome.write := true;
  outcome.way := match;
  outcome.result := lookup.opcode = OP_RSP | data[match].waiter != KIND_NONE;
  if data[match].waiter = KIND_NONE then
    outcome.entry := Free();
  else
    outcome.entry.kind := data[match].waiter;
    outcome.entry.line := lookup.line;
    outcome.entry.waiter := KIND_NONE;
  end;
  return outcome;
end;

-- ==========================================================================
-- Reference
-- ==========================================================================

-- The reference keeps one record per line and a count per set, as the
-- message-level model sees the table, and decides without pipeline data.
function ExpectedVerdict(lookup: Lookup): Verdict;
var count: 0..LINE_COUNT;
begin
  alias state: reference[lookup.line] do
    if lookup.opcode = OP_REQ | lookup.opcode = OP_SNP then
      if state.kind = KIND_NONE then
        count := 0;
        for l: Line do
          if SetOf(l) = SetOf(lookup.line) & reference[l].kind != KIND_NONE then
            count := count + 1;
          end;
        endfor;
        return (count = WAY_COUNT ? V_RETRY : V_ALLOCATE);
      end;
      return (state.waiter = KIND_NONE ? V_WAIT : V_RETRY);
    end;
    if (lookup.opcode = OP_RSP & state.kind = KIND_SNP)
     | (lookup.opcode = OP_CMP & state.kind = KIND_REQ) then
      return V_RETIRE;
    end;
    return V_ERROR;
  endalias;
end;

function SameAsReference(set: Set; data: SetData): boolean;
begin
  for l: Line do
    if SetOf(l) = set then
      if reference[l].kind = KIND_NONE then
        if exists w: Way do InUse(data[w]) & data[w].line = l endexists then
          return false;
        end;
      else
        if !exists w: Way do
             InUse(data[w]) & data[w].line = l
             & data[w].kind = reference[l].kind & data[w].waiter = reference[l].waiter
           endexists then
          return false;
        end;
      end;
    end;
  endfor;
  for w: Way do
    if InUse(data[w]) then
      if SetOf(data[w].line) != set then
        return false;
      end;
    end;
  endfor;
  return true;
end;

-- Every committed verdict is checked against the reference, which is
-- then brought up to date.
procedure Commit(stage: Stage; outcome: Outcome);
var lookup: Lookup;
begin
  lookup := link[stage.link].slot[stage.index];
  assert SameAsReference(SetOf(lookup.line), stage.data)
    "lookup compared against data that misses an earlier change";
  assert outcome.verdict = ExpectedVerdict(lookup)
    "pipeline verdict differs from the message-level verdict";

  for i: Slot do
    if i < stage.index & outcome.verdict != V_RETRY then
      if link[stage.link].slot[i].line = lookup.line
       & ClassOf(link[stage.link].slot[i].opcode) = ClassOf(lookup.opcode) then
        error "lookup took effect ahead of an earlier lookup of its link, line and class";
      end;
    end;
  endfor;

  if outcome.result then
    assert occupied < RESULT_SLOTS "result buffer overflow";
    if EGRESS_STALLS then
      occupied := occupied + 1;
    end;
  end;

  alias state: reference[lookup.line] do
    switch outcome.verdict
    case V_ALLOCATE:
      state.kind := (lookup.opcode = OP_REQ ? KIND_REQ : KIND_SNP);
      state.waiter := KIND_NONE;
    case V_WAIT:
      state.waiter := (lookup.opcode = OP_REQ ? KIND_REQ : KIND_SNP);
    case V_RETIRE:
      state.kind := state.waiter;
      state.waiter := KIND_NONE;
    else
    endswitch;
  endalias;
end;

-- ==========================================================================
-- Start state: SRAM contents left over from before the reset
-- ==========================================================================

ruleset pattern: 0..(1 << (WAY_COUNT * SET_COUNT)) - 1 do
startstate
  for w: Way do
    for s: Set do
      undefine ram[w][s];
      if (pattern / (1 << (w * SET_COUNT + s))) % 2 = 1 then
        ram[w][s].kind := KIND_REQ;
        ram[w][s].line := (s + w * SET_COUNT) % LINE_COUNT;
        ram[w][s].waiter := KIND_SNP;
      end;
    endfor;
  endfor;

  phase := WRITE;
  walking := true;
  walkSet := 0;
  undefine stageA;
  undefine stageB;
  undefine held;
  undefine link;
  for id: LinkId do
    link[id].count := 0;
  endfor;
  occupied := 0;
  for l: Line do
    reference[l].kind := KIND_NONE;
    reference[l].waiter := KIND_NONE;
  endfor;
endstartstate;
endruleset;

-- ==========================================================================
-- Clock
-- ==========================================================================

function SetRead(set: Set): SetData;
var data: SetData;
begin
  for w: Way do
    data[w] := ram[w][set];
  endfor;
  return data;
end;

function RamMatches(set: Set): boolean;
var data: SetData;
begin
  data := SetRead(set);
  return SameAsReference(set, data);
end;

procedure Walk();
begin
  for w: Way do
    ram[w][walkSet] := Free();
  endfor;
  if walkSet = SET_COUNT - 1 - (SHORT_WALK ? 1 : 0) then
    walking := false;
  else
    walkSet := walkSet + 1;
  end;
end;

procedure ReadA(grant: boolean; id: LinkId; index: Slot);
begin
  if !Idle(stageA) then
    stageA.data := SetRead(SetOf(link[stageA.link].slot[stageA.index].line));
  end;
  if grant then
    Grant(stageB, id, index);
  end;
end;

-- A's verdict goes to the held write while B is read from the SRAM,
-- which still holds the data from before A.
procedure ReadB();
var outcome: Outcome;
var lookup: Lookup;
var other: Lookup;
var avoid: -1..WAY_COUNT-1;
begin
  if !Idle(stageA) then
    lookup := link[stageA.link].slot[stageA.index];
    avoid := -1;
    if !Idle(stageB) then
      other := link[stageB.link].slot[stageB.index];
      if (other.opcode = OP_CMP | other.opcode = OP_RSP) & SetOf(other.line) != SetOf(lookup.line) then
        avoid := Predicted(other.line);
      end;
    end;
    outcome := Compare(lookup, stageA.data, avoid);
    Commit(stageA, outcome);
    if outcome.write then
      held.way := outcome.way;
      held.set := SetOf(lookup.line);
      held.entry := outcome.entry;
      cover "held write" true;
    end;
    if outcome.verdict = V_RETRY then
      Replay(stageA);
    else
      Complete(stageA);
    end;
  end;

  if !Idle(stageB) then
    stageB.data := SetRead(SetOf(link[stageB.link].slot[stageB.index].line));
  end;
end;

procedure WriteCycle(grant: boolean; id: LinkId; index: Slot);
var outcome: Outcome;
var lookup: Lookup;
var avoid: -1..WAY_COUNT-1;
var writeHeld: boolean;
var writeB: boolean;
begin
  if grant then
    Grant(stageA, id, index);
  end;

  writeHeld := !isundefined(held.way);
  writeB := false;

  if !Idle(stageB) then
    lookup := link[stageB.link].slot[stageB.index];
    avoid := -1;
    if writeHeld then
      avoid := held.way;
      if held.set = SetOf(lookup.line) & !NO_BYPASS then
        stageB.data[held.way] := held.entry;
        cover "B compares through the bypass" true;
      end;
    end;
    outcome := Compare(lookup, stageB.data, avoid);

    -- B's write data must not depend on A's freed way, so an allocation
    -- into the held way is replayed like a write to another set.
    if outcome.write & writeHeld & outcome.way = held.way
     & (held.set != SetOf(lookup.line) | outcome.verdict = V_ALLOCATE) then
      cover "B replayed in the write slot" true;
      Replay(stageB);
    else
      Commit(stageB, outcome);
      writeB := outcome.write;
      if writeB & writeHeld & outcome.way = held.way then
        cover "B written alone over the held write" true;
        writeHeld := false;
      end;
      if writeB & writeHeld then
        cover "held write and B written together" true;
      end;
      if outcome.verdict = V_RETRY then
        Replay(stageB);
      else
        Complete(stageB);
      end;
    end;
  end;

  if writeHeld then
    ram[held.way][held.set] := held.entry;
  end;
  if writeB then
    ram[outcome.way][SetOf(lookup.line)] := outcome.entry;
  end;
  undefine held;
end;

procedure Tick(grant: boolean; id: LinkId; index: Slot);
begin
  if walking then
    Walk();
    return;
  end;

  switch phase
  case READ_A:
    ReadA(grant, id, index);
    phase := READ_B;
  case READ_B:
    ReadB();
    phase := WRITE;
  case WRITE:
    WriteCycle(grant, id, index);
    phase := READ_A;
  endswitch;
end;

-- The bank grants in the WRITE cycle for the next READ A and in the
-- READ A cycle for READ B.
ruleset id: LinkId; index: Slot do
rule "clock, grant"
  !walking & phase != READ_B & Issuable(id, index)
==>
begin
  Tick(true, id, index);
endrule;
endruleset;

rule "clock"
  walking | phase = READ_B | !AnyIssuable()
==>
begin
  Tick(false, 0, 0);
endrule;

-- ==========================================================================
-- Environment
-- ==========================================================================

-- Links return no credit until the walk ends. A completion or BIRsp is
-- sent only for a line that holds the entry it closes, so the
-- environment stays near the protocol.
ruleset id: LinkId; opcode: Opcode; line: Line do
rule "link takes lookup"
  !walking & Carries(id, opcode) & HasRoom(id, ClassOf(opcode))
  & (opcode != OP_CMP | reference[line].kind = KIND_REQ)
  & (opcode != OP_RSP | reference[line].kind = KIND_SNP)
==>
begin
  link[id].slot[link[id].count].opcode := opcode;
  link[id].slot[link[id].count].line := line;
  link[id].slot[link[id].count].inFlight := false;
  link[id].count := link[id].count + 1;
endrule;
endruleset;

-- Egress takes messages whenever its receivers return credit.
rule "egress drains result buffer"
  occupied > 0
==>
begin
  occupied := occupied - 1;
endrule;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "SRAM equals the reference after every write cycle"
  walking | phase != READ_A
  | forall s: Set do
      RamMatches(s)
    endforall;

invariant "no lookup during the reset walk"
  !walking | (Idle(stageA) & Idle(stageB) & forall id: LinkId do link[id].count = 0 endforall);

liveness "every lookup can complete"
  !CHECK_PROGRESS
  | !walking & Idle(stageA) & Idle(stageB)
  & forall id: LinkId do link[id].count = 0 endforall;
