-- ==========================================================================
-- bir_msg.m  Message-level model of the slice ordering protocol
-- ==========================================================================

const
  HOST_COUNT:           2;
  DEVICE_COUNT:         2;
  LD_COUNT:             2;
  LINE_COUNT:           2;
  WAY_COUNT:            2;
  TAG_COUNT:            2;
  REQ_BUDGET:           2;
  SNP_BUDGET:           2;
  LINK_DEPTH:           1;
  SNP_CREDITS:          1;
  PLACEMENTS:           4;

  -- variants, all false in the reference configuration
  ENDLESS:              false;
  HOSTS_SHARE_LINES:    false;
  DEVICE_WAITS:         false;
  ORDER_ACROSS_CLASSES: false;
  NO_CREDIT_RESERVE:    false;
  RESERVE_ANY_SLOT:     false;
  ORDER_BY_LINE:        false;

  -- a nonzero limit reports a lookup to line VICTIM_LINE that was
  -- overtaken this many times by allocations to other lines
  STARVE_LIMIT:         0;
  VICTIM_LINE:          2;

-- ==========================================================================
-- Types
-- ==========================================================================

type
  Host:     0..HOST_COUNT-1;
  Device:   0..DEVICE_COUNT-1;
  Ld:       0..LD_COUNT-1;
  Line:     0..LINE_COUNT-1;
  Way:      0..WAY_COUNT-1;
  Tag:      0..TAG_COUNT-1;
  Slot:     0..2*LINK_DEPTH-1;
  Fill:     0..2*LINK_DEPTH;
  Credit:   0..SNP_CREDITS;
  Buffer:   0..SNP_CREDITS-1;
  Overtake: 0..STARVE_LIMIT;

  Opcode:   enum {OP_REQ, OP_RSP, OP_CMP, OP_SNP};
  Kind:     enum {KIND_NONE, KIND_REQ, KIND_SNP};
  Verdict:  enum {V_ALLOCATE, V_WAIT, V_RETRY, V_RETIRE, V_ERROR};

  -- host and tag name the request for REQ and CMP, device, tag and ld
  -- name the BISnp for SNP and RSP, device also sends a CMP
  Lookup: record
    opcode:   Opcode;
    line:     Line;
    host:     Host;
    device:   Device;
    tag:      Tag;
    ld:       Ld;
    reserved: boolean;
  end;

  Link: record
    count: Fill;
    slot:  array[Slot] of Lookup;
  end;

  -- owner REQ: host, tag, device is the target; owner SNP: device, tag,
  -- host is the route target
  Entry: record
    kind:         Kind;
    line:         Line;
    host:         Host;
    device:       Device;
    tag:          Tag;
    waiter:       Kind;
    waiterHost:   Host;
    waiterDevice: Device;
    waiterTag:    Tag;
    waiterLd:     Ld;
  end;

  RequestState: enum {R_IDLE, R_SENT, R_HELD, R_ADMITTED};
  Request: record
    state: RequestState;
    line:  Line;
  end;

  SnoopState: enum {S_IDLE, S_SENT, S_FORWARDED};
  Snoop: record
    state: SnoopState;
    line:  Line;
    ld:    Ld;
  end;

  Message: record
    line:   Line;
    device: Device;
    tag:    Tag;
    ld:     Ld;
  end;

  HostAgent: record
    budget:     0..REQ_BUDGET;
    request:    array[Tag] of Request;
    orderCount: 0..TAG_COUNT;
    order:      array[Tag] of Tag;
    snoop:      array[Buffer] of Message;
  end;

  DeviceAgent: record
    budget:     0..SNP_BUDGET;
    snoop:      array[Tag] of Snoop;
    orderCount: 0..TAG_COUNT;
    order:      array[Tag] of Tag;
  end;

var
  lineDevice: array[Line] of Device;
  lineLd:     array[Line] of Ld;
  route:      array[Device] of array[Ld] of Host;

  hostLink:   array[Host] of Link;
  deviceLink: array[Device] of Link;
  table:      array[Way] of Entry;
  credit:     array[Host] of Credit;

  host:       array[Host] of HostAgent;
  device:     array[Device] of DeviceAgent;

  overtaken:  Overtake;

-- ==========================================================================
-- Link queues
-- ==========================================================================

function ClassOf(opcode: Opcode): 0..1;
begin
  if opcode = OP_REQ | opcode = OP_CMP then
    return 0;
  end;
  return 1;
end;

function ClassCount(link: Link; class: 0..1): Fill;
var count: Fill;
begin
  count := 0;
  for i: Slot do
    if i < link.count then
      if ClassOf(link.slot[i].opcode) = class then
        count := count + 1;
      end;
    end;
  endfor;
  return count;
end;

function HasRoom(link: Link; class: 0..1): boolean;
begin
  return ClassCount(link, class) < LINK_DEPTH;
end;

procedure Push(var link: Link; lookup: Lookup);
begin
  link.slot[link.count] := lookup;
  link.count := link.count + 1;
end;

procedure Remove(var link: Link; index: Slot);
begin
  for i: Slot do
    if i >= index & i + 1 < link.count then
      link.slot[i] := link.slot[i + 1];
    end;
  endfor;
  link.count := link.count - 1;
  undefine link.slot[link.count];
end;

-- A lookup waits for older lookups of its class to the same set, which
-- is every line here, and a lookup of the other class passes them. The
-- interface only asks for order within a line.
function InOrder(link: Link; index: Slot): boolean;
begin
  for i: Slot do
    if i < index then
      if (!ORDER_BY_LINE | link.slot[i].line = link.slot[index].line)
       & (ORDER_ACROSS_CLASSES
          | ClassOf(link.slot[i].opcode) = ClassOf(link.slot[index].opcode)) then
        return false;
      end;
    end;
  endfor;
  return true;
end;

-- ==========================================================================
-- Hazard table
-- ==========================================================================

function MatchWay(line: Line): Way;
begin
  for w: Way do
    if table[w].kind != KIND_NONE & table[w].line = line then
      return w;
    end;
  endfor;
  return 0;
end;

function Matches(line: Line): boolean;
begin
  return exists w: Way do table[w].kind != KIND_NONE & table[w].line = line endexists;
end;

function FreeWay(): Way;
begin
  for w: Way do
    if table[w].kind = KIND_NONE then
      return w;
    end;
  endfor;
  return 0;
end;

function SetFull(): boolean;
begin
  return forall w: Way do table[w].kind != KIND_NONE endforall;
end;

function Decide(lookup: Lookup): Verdict;
var way: Way;
begin
  if lookup.opcode = OP_REQ | lookup.opcode = OP_SNP then
    if !Matches(lookup.line) then
      if SetFull() then
        return V_RETRY;
      end;
      return V_ALLOCATE;
    end;
    if table[MatchWay(lookup.line)].waiter = KIND_NONE then
      return V_WAIT;
    end;
    return V_RETRY;
  end;

  if !Matches(lookup.line) then
    return V_ERROR;
  end;
  way := MatchWay(lookup.line);
  if lookup.opcode = OP_RSP & table[way].kind = KIND_SNP & table[way].tag = lookup.tag then
    return V_RETIRE;
  end;
  if lookup.opcode = OP_CMP & table[way].kind = KIND_REQ & table[way].tag = lookup.tag
   & table[way].device = lookup.device then
    return V_RETIRE;
  end;
  return V_ERROR;
end;

-- Only the variant without reservation makes a lookup wait for a host
-- SNP credit on the RSP and CMP path.
function CanIssue(lookup: Lookup): boolean;
var verdict: Verdict;
var way: Way;
begin
  verdict := Decide(lookup);
  if verdict = V_RETRY then
    return false;
  end;

  if lookup.opcode = OP_SNP then
    if !NO_CREDIT_RESERVE then
      return lookup.reserved;
    end;
    if verdict = V_WAIT then
      return true;
    end;
    return credit[route[lookup.device][lookup.ld]] > 0;
  end;

  if NO_CREDIT_RESERVE & verdict = V_RETIRE then
    way := MatchWay(lookup.line);
    if table[way].waiter = KIND_SNP then
      return credit[route[table[way].waiterDevice][table[way].waiterLd]] > 0;
    end;
  end;
  return true;
end;

-- ==========================================================================
-- Deliveries
-- ==========================================================================

procedure Answer(h: Host; tag: Tag; line: Line; held: boolean);
begin
  if held then
    assert host[h].request[tag].state = R_SENT "hold for a request that was not sent";
    host[h].request[tag].state := R_HELD;
    return;
  end;

  assert host[h].request[tag].state = R_SENT | host[h].request[tag].state = R_HELD
    "go or release for a request that was not waiting";
  assert host[h].request[tag].line = line "answer names the wrong line";
end;

procedure Admit(h: Host; tag: Tag; line: Line);
var index: 0..TAG_COUNT;
begin
  Answer(h, tag, line, false);

  index := TAG_COUNT;
  for i: Tag do
    if i < host[h].orderCount & index = TAG_COUNT then
      if host[h].order[i] = tag then
        index := i;
      elsif host[h].request[host[h].order[i]].line = line then
        error "request admitted ahead of an earlier request to its line";
      end;
    end;
  endfor;
  assert index < TAG_COUNT "admitted request missing from the issue order";

  for i: Tag do
    if i >= index & i + 1 < host[h].orderCount then
      host[h].order[i] := host[h].order[i + 1];
    end;
  endfor;
  host[h].orderCount := host[h].orderCount - 1;
  undefine host[h].order[host[h].orderCount];

  host[h].request[tag].state := R_ADMITTED;
end;

procedure Forward(h: Host; message: Message);
var index: 0..TAG_COUNT;
var placed: boolean;
begin
  alias agent: device[message.device] do
    assert agent.snoop[message.tag].state = S_SENT "BISnp forwarded that the device has not sent";
    assert agent.snoop[message.tag].line = message.line "BISnp forwarded with the wrong line";
    assert agent.snoop[message.tag].ld = message.ld "BISnp forwarded with the wrong LD-ID";
    assert route[message.device][message.ld] = h "BISnp forwarded to a host that does not own the LD";

    index := TAG_COUNT;
    for i: Tag do
      if i < agent.orderCount & index = TAG_COUNT then
        if agent.order[i] = message.tag then
          index := i;
        elsif agent.snoop[agent.order[i]].line = message.line then
          error "BISnp forwarded ahead of an earlier BISnp to its line";
        end;
      end;
    endfor;
    for i: Tag do
      if i >= index & i + 1 < agent.orderCount then
        agent.order[i] := agent.order[i + 1];
      end;
    endfor;
    agent.orderCount := agent.orderCount - 1;
    undefine agent.order[agent.orderCount];
    agent.snoop[message.tag].state := S_FORWARDED;
  endalias;

  placed := false;
  for i: Buffer do
    if !placed & isundefined(host[h].snoop[i].line) then
      host[h].snoop[i] := message;
      placed := true;
    end;
  endfor;
  assert placed "BISnp sent to a host without a free buffer entry";
end;

procedure Respond(d: Device; tag: Tag; line: Line; ld: Ld);
begin
  assert device[d].snoop[tag].state = S_FORWARDED "BIRsp for a BISnp that is not at a host";
  assert device[d].snoop[tag].line = line "BIRsp names the wrong line";
  assert device[d].snoop[tag].ld = ld "BIRsp names the wrong LD-ID";
  device[d].snoop[tag].state := S_IDLE;
  undefine device[d].snoop[tag].line;
  undefine device[d].snoop[tag].ld;
end;

-- ==========================================================================
-- Bank verdicts
-- ==========================================================================

procedure Promote(way: Way);
var message: Message;
var target: Host;
begin
  alias entry: table[way] do
    switch entry.waiter
    case KIND_NONE:
      undefine entry;
      entry.kind := KIND_NONE;
      entry.waiter := KIND_NONE;

    case KIND_REQ:
      cover "held request released" true;
      entry.kind := KIND_REQ;
      entry.host := entry.waiterHost;
      entry.tag := entry.waiterTag;
      entry.device := lineDevice[entry.line];
      entry.waiter := KIND_NONE;
      undefine entry.waiterHost;
      undefine entry.waiterTag;
      Admit(entry.host, entry.tag, entry.line);

    case KIND_SNP:
      cover "held BISnp forwarded" true;
      target := route[entry.waiterDevice][entry.waiterLd];
      message.line := entry.line;
      message.device := entry.waiterDevice;
      message.tag := entry.waiterTag;
      message.ld := entry.waiterLd;
      entry.kind := KIND_SNP;
      entry.host := target;
      entry.device := entry.waiterDevice;
      entry.tag := entry.waiterTag;
      entry.waiter := KIND_NONE;
      undefine entry.waiterDevice;
      undefine entry.waiterTag;
      undefine entry.waiterLd;
      if NO_CREDIT_RESERVE then
        credit[target] := credit[target] - 1;
      end;
      Forward(target, message);
    endswitch;
  endalias;
end;

procedure Execute(lookup: Lookup);
var verdict: Verdict;
var way: Way;
var target: Host;
var message: Message;
begin
  verdict := Decide(lookup);

  switch lookup.opcode
  case OP_REQ:
    if verdict = V_ALLOCATE then
      way := FreeWay();
      if STARVE_LIMIT > 0 & lookup.line = VICTIM_LINE then
        overtaken := 0;
      end;
      table[way].kind := KIND_REQ;
      table[way].line := lookup.line;
      table[way].host := lookup.host;
      table[way].tag := lookup.tag;
      table[way].device := lineDevice[lookup.line];
      table[way].waiter := KIND_NONE;
      Admit(lookup.host, lookup.tag, lookup.line);
    else
      way := MatchWay(lookup.line);
      cover "request held" true;
      table[way].waiter := KIND_REQ;
      table[way].waiterHost := lookup.host;
      table[way].waiterTag := lookup.tag;
      Answer(lookup.host, lookup.tag, lookup.line, true);
    end;

  case OP_SNP:
    target := route[lookup.device][lookup.ld];
    if NO_CREDIT_RESERVE & verdict = V_ALLOCATE then
      credit[target] := credit[target] - 1;
    end;
    if verdict = V_ALLOCATE then
      way := FreeWay();
      if STARVE_LIMIT > 0 & lookup.line = VICTIM_LINE then
        overtaken := 0;
      end;
      table[way].kind := KIND_SNP;
      table[way].line := lookup.line;
      table[way].host := target;
      table[way].device := lookup.device;
      table[way].tag := lookup.tag;
      table[way].waiter := KIND_NONE;
      message.line := lookup.line;
      message.device := lookup.device;
      message.tag := lookup.tag;
      message.ld := lookup.ld;
      Forward(target, message);
    else
      way := MatchWay(lookup.line);
      if table[way].host != target then
        error "BISnp hits an entry of a host that the route table does not name";
      end;
      cover "BISnp held" true;
      table[way].waiter := KIND_SNP;
      table[way].waiterDevice := lookup.device;
      table[way].waiterTag := lookup.tag;
      table[way].waiterLd := lookup.ld;
    end;

  case OP_RSP:
    if verdict = V_ERROR then
      error "BIRsp matches no BISnp entry";
    end;
    way := MatchWay(lookup.line);
    Respond(table[way].device, lookup.tag, lookup.line, lookup.ld);
    Promote(way);

  case OP_CMP:
    if verdict = V_ERROR then
      error "completion matches no request entry";
    end;
    way := MatchWay(lookup.line);
    assert table[way].host = lookup.host "completion retires another host's request";
    Promote(way);
  endswitch;
end;

-- Counts allocations that take the last free way while a lookup to the
-- victim line is waiting for one.
procedure CountOvertake(lookup: Lookup);
var waiting: boolean;
begin
  if STARVE_LIMIT = 0 | lookup.line = VICTIM_LINE | Matches(VICTIM_LINE) then
    return;
  end;
  if lookup.opcode != OP_REQ & lookup.opcode != OP_SNP then
    return;
  end;
  if Decide(lookup) != V_ALLOCATE then
    return;
  end;
  if exists v: Way do exists w: Way do
       v != w & table[v].kind = KIND_NONE & table[w].kind = KIND_NONE
     endexists endexists then
    return;
  end;

  waiting := false;
  for h: Host do
    for i: Slot do
      if i < hostLink[h].count then
        if hostLink[h].slot[i].line = VICTIM_LINE & hostLink[h].slot[i].opcode = OP_REQ then
          waiting := true;
        end;
      end;
    endfor;
  endfor;
  for d: Device do
    for i: Slot do
      if i < deviceLink[d].count then
        if deviceLink[d].slot[i].line = VICTIM_LINE & deviceLink[d].slot[i].opcode = OP_SNP then
          waiting := true;
        end;
      end;
    endfor;
  endfor;

  if waiting & overtaken < STARVE_LIMIT then
    overtaken := overtaken + 1;
  end;
end;

-- ==========================================================================
-- Start states
-- ==========================================================================

-- Line 0 is on device 0 LD 0, owned by host 0. Line 1 takes each
-- device and owner in turn, so one run covers a shared device, a shared
-- host and a disjoint pair. The first placement shares both. Line 2 is
-- on device 1 LD 1.
ruleset second: 0..PLACEMENTS-1 do
startstate
  undefine lineDevice;
  undefine lineLd;
  undefine route;
  undefine hostLink;
  undefine deviceLink;
  undefine table;
  undefine host;
  undefine device;

  for d: Device do
    for l: Ld do
      route[d][l] := l;
    endfor;
  endfor;

  lineDevice[0] := 0;
  lineLd[0] := 0;
  if LINE_COUNT > 1 then
    lineDevice[1] := second % 2;
    lineLd[1] := 1 - second % 2;
    route[second % 2][1 - second % 2] := second / 2;
  end;
  if LINE_COUNT > 2 then
    lineDevice[2] := 1;
    lineLd[2] := 1;
  end;

  for h: Host do
    hostLink[h].count := 0;
    host[h].budget := 0;
    for l: Line do
      if route[lineDevice[l]][lineLd[l]] = h | HOSTS_SHARE_LINES then
        host[h].budget := REQ_BUDGET;
      end;
    endfor;
    host[h].orderCount := 0;
    for t: Tag do
      host[h].request[t].state := R_IDLE;
    endfor;
    credit[h] := SNP_CREDITS;
  endfor;
  for d: Device do
    deviceLink[d].count := 0;
    device[d].budget := 0;
    for l: Line do
      if lineDevice[l] = d then
        device[d].budget := SNP_BUDGET;
      end;
    endfor;
    device[d].orderCount := 0;
    for t: Tag do
      device[d].snoop[t].state := S_IDLE;
    endfor;
  endfor;
  for w: Way do
    table[w].kind := KIND_NONE;
    table[w].waiter := KIND_NONE;
  endfor;
  overtaken := 0;
endstartstate;
endruleset;

-- ==========================================================================
-- Hosts
-- ==========================================================================

function HostOwns(h: Host; line: Line): boolean;
begin
  return HOSTS_SHARE_LINES | route[lineDevice[line]][lineLd[line]] = h;
end;

ruleset h: Host; tag: Tag; line: Line do
rule "host sends request"
  (ENDLESS | host[h].budget > 0)
  & host[h].request[tag].state = R_IDLE
  & HostOwns(h, line)
  & HasRoom(hostLink[h], 0)
==>
var lookup: Lookup;
begin
  lookup.opcode := OP_REQ;
  lookup.line := line;
  lookup.host := h;
  lookup.tag := tag;
  Push(hostLink[h], lookup);

  if !ENDLESS then
    host[h].budget := host[h].budget - 1;
  end;
  host[h].request[tag].state := R_SENT;
  host[h].request[tag].line := line;
  host[h].order[host[h].orderCount] := tag;
  host[h].orderCount := host[h].orderCount + 1;
endrule;
endruleset;

-- The host frees its BISnp buffer entry, and so returns the SNP credit,
-- only when the slice takes its BIRsp.
ruleset h: Host; index: Buffer do
rule "host answers BISnp"
  !isundefined(host[h].snoop[index].line)
  & HasRoom(hostLink[h], 1)
==>
var lookup: Lookup;
begin
  lookup.opcode := OP_RSP;
  lookup.line := host[h].snoop[index].line;
  lookup.tag := host[h].snoop[index].tag;
  lookup.ld := host[h].snoop[index].ld;
  Push(hostLink[h], lookup);
  undefine host[h].snoop[index];
  credit[h] := credit[h] + 1;
endrule;
endruleset;

-- ==========================================================================
-- Devices
-- ==========================================================================

function SnoopPending(d: Device; line: Line): boolean;
begin
  return exists t: Tag do
    device[d].snoop[t].state != S_IDLE & device[d].snoop[t].line = line
  endexists;
end;

ruleset d: Device; tag: Tag; line: Line do
rule "device sends BISnp"
  (ENDLESS | device[d].budget > 0)
  & device[d].snoop[tag].state = S_IDLE
  & lineDevice[line] = d
  & HasRoom(deviceLink[d], 1)
==>
var lookup: Lookup;
begin
  lookup.opcode := OP_SNP;
  lookup.line := line;
  lookup.device := d;
  lookup.tag := tag;
  lookup.ld := lineLd[line];
  lookup.reserved := false;
  Push(deviceLink[d], lookup);

  if !ENDLESS then
    device[d].budget := device[d].budget - 1;
  end;
  device[d].snoop[tag].state := S_SENT;
  device[d].snoop[tag].line := line;
  device[d].snoop[tag].ld := lineLd[line];
  device[d].order[device[d].orderCount] := tag;
  device[d].orderCount := device[d].orderCount + 1;
endrule;
endruleset;

-- The request reaches the device over the switch data path once the
-- host has go or release.
ruleset d: Device; h: Host; tag: Tag do
rule "device completes request"
  host[h].request[tag].state = R_ADMITTED
  & lineDevice[host[h].request[tag].line] = d
  & !(DEVICE_WAITS & SnoopPending(d, host[h].request[tag].line))
  & HasRoom(deviceLink[d], 0)
==>
var lookup: Lookup;
begin
  lookup.opcode := OP_CMP;
  lookup.line := host[h].request[tag].line;
  lookup.host := h;
  lookup.device := d;
  lookup.tag := tag;
  Push(deviceLink[d], lookup);

  host[h].request[tag].state := R_IDLE;
  undefine host[h].request[tag].line;
endrule;
endruleset;

-- ==========================================================================
-- Slice
-- ==========================================================================

ruleset h: Host; index: Slot do
rule "bank takes host lookup"
  index < hostLink[h].count
  & InOrder(hostLink[h], index)
  & CanIssue(hostLink[h].slot[index])
==>
var lookup: Lookup;
begin
  lookup := hostLink[h].slot[index];
  Remove(hostLink[h], index);
  CountOvertake(lookup);
  Execute(lookup);
endrule;
endruleset;

-- The reserved credit stays with the lookup through its retries and
-- while it waits in the table. Only a lookup with no older lookup to
-- wait for may reserve, because a younger one could hold the last credit
-- of a host that the older one needs.
ruleset d: Device; index: Slot do
rule "device link reserves SNP credit"
  !NO_CREDIT_RESERVE
  & index < deviceLink[d].count
  & deviceLink[d].slot[index].opcode = OP_SNP
  & !deviceLink[d].slot[index].reserved
  & (RESERVE_ANY_SLOT | InOrder(deviceLink[d], index))
  & credit[route[deviceLink[d].slot[index].device][deviceLink[d].slot[index].ld]] > 0
==>
begin
  alias lookup: deviceLink[d].slot[index] do
    credit[route[lookup.device][lookup.ld]] := credit[route[lookup.device][lookup.ld]] - 1;
    lookup.reserved := true;
  endalias;
endrule;
endruleset;

ruleset d: Device; index: Slot do
rule "bank takes device lookup"
  index < deviceLink[d].count
  & InOrder(deviceLink[d], index)
  & CanIssue(deviceLink[d].slot[index])
==>
var lookup: Lookup;
begin
  lookup := deviceLink[d].slot[index];
  Remove(deviceLink[d], index);
  CountOvertake(lookup);
  Execute(lookup);
endrule;
endruleset;

-- ==========================================================================
-- Properties
-- ==========================================================================

function Quiet(): boolean;
begin
  return (forall h: Host do
            hostLink[h].count = 0
            & (ENDLESS | host[h].budget = 0)
            & (forall t: Tag do host[h].request[t].state = R_IDLE endforall)
            & (forall i: Buffer do isundefined(host[h].snoop[i].line) endforall)
          endforall)
       & (forall d: Device do
            deviceLink[d].count = 0
            & (ENDLESS | device[d].budget = 0)
            & (forall t: Tag do device[d].snoop[t].state = S_IDLE endforall)
          endforall)
       & (forall w: Way do table[w].kind = KIND_NONE endforall);
end;

-- Ownership seen from the agents: an admitted request or its
-- completion in flight, and a BISnp at a host or its BIRsp in flight.
function Owners(line: Line): 0..8;
var count: 0..8;
begin
  count := 0;
  for h: Host do
    for t: Tag do
      if host[h].request[t].state = R_ADMITTED then
        if host[h].request[t].line = line then
          count := count + 1;
        end;
      end;
    endfor;
    for i: Buffer do
      if !isundefined(host[h].snoop[i].line) then
        if host[h].snoop[i].line = line then
          count := count + 1;
        end;
      end;
    endfor;
    for i: Slot do
      if i < hostLink[h].count then
        if hostLink[h].slot[i].opcode = OP_RSP & hostLink[h].slot[i].line = line then
          count := count + 1;
        end;
      end;
    endfor;
  endfor;
  for d: Device do
    for i: Slot do
      if i < deviceLink[d].count then
        if deviceLink[d].slot[i].opcode = OP_CMP & deviceLink[d].slot[i].line = line then
          count := count + 1;
        end;
      end;
    endfor;
  endfor;
  return count;
end;

invariant "one owner per line"
  forall l: Line do Owners(l) <= 1 endforall;

invariant "one entry per line"
  forall v: Way do forall w: Way do
    v = w | table[v].kind = KIND_NONE | table[w].kind = KIND_NONE
    | table[v].line != table[w].line
  endforall endforall;

invariant "SNP credits return"
  !Quiet() | forall h: Host do credit[h] = SNP_CREDITS endforall;

invariant "victim overtaken"
  STARVE_LIMIT = 0 | overtaken < STARVE_LIMIT;

function WaitsOnFullSet(): boolean;
begin
  if !SetFull() then
    return false;
  end;
  for h: Host do
    for i: Slot do
      if i < hostLink[h].count then
        if hostLink[h].slot[i].opcode = OP_REQ & !Matches(hostLink[h].slot[i].line) then
          return true;
        end;
      end;
    endfor;
  endfor;
  for d: Device do
    for i: Slot do
      if i < deviceLink[d].count then
        if deviceLink[d].slot[i].opcode = OP_SNP & !Matches(deviceLink[d].slot[i].line) then
          return true;
        end;
      end;
    endfor;
  endfor;
  return false;
end;

-- A full set needs more lines than ways, so smaller runs pass this.
cover "lookup waits on a full set"
  LINE_COUNT <= WAY_COUNT | WaitsOnFullSet();

rule "quiet"
  Quiet()
==>
begin
endrule;

liveness "every transaction can finish"
  Quiet();
