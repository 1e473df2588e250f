
const
  FLOWS: 2;
  OTHERS: 3;
  MACROS: 3;
  BANKS: 6;
  CELLS: 4;
  PORTS: 4;
  DEPTH: (FLOWS + OTHERS) / 2 + 3;
  ROOM: DEPTH + PORTS;
  BYPASS: true;

type
  Flow: 0..FLOWS-1;
  Macro: 0..MACROS-1;
  Bank: 0..BANKS-1;
  Cell: 0..CELLS-1;
  Port: 0..PORTS-1;
  Count: 0..CELLS;
  Level: 0..ROOM;

  Phase: enum { Schedule, Place };
  Kind: enum { Empty, Tracked, Foreign };

  Candidate: record
    kind: Kind;
    flow: Flow;
    source: Macro;
    cell: Cell;
  end;

  FlowRecord: record
    head: Cell;
    second: Cell;
    tail: Cell;
    count: Count;
    awaiting_refill: boolean;
  end;

  LinkWrite: record
    foreign: boolean;
    entry: Cell;
    next: Cell;
  end;

  -- room past the depth lets the depth invariant see an overflow
  LinkQueue: record
    level: Level;
    item: array [0..ROOM-1] of LinkWrite;
  end;

  RefillRequest: record
    valid: boolean;
    flow: Flow;
    entry: Cell;
  end;

  RefillResponse: record
    valid: boolean;
    flow: Flow;
    next: Cell;
  end;

  GhostList: record
    length: Count;
    cell: array [0..CELLS-1] of Cell;
  end;

var
  phase: Phase;
  port_index: 0..PORTS;
  winner: 0..FLOWS;
  read_bank: 0..BANKS;
  candidate: array [Port] of Candidate;
  placed: array [Macro] of 0..2;
  flow: array [Flow] of FlowRecord;
  link_memory: array [Cell] of Cell;
  queue: array [Macro] of LinkQueue;
  refill_request: RefillRequest;
  refill_response: RefillResponse;
  owner: array [Cell] of 0..FLOWS;
  ghost: array [Flow] of GhostList;

  -- other flows, reduced to the macros that hold their tails
  foreign_tails: array [Macro] of 0..OTHERS;

-- address map, tracked cells only in banks 0 to 3

function bank_of(c: Cell): Bank;
begin
  return c;
end;

function macro_of(c: Cell): Macro;
begin
  return c / 2;
end;

function bank_macro(b: Bank): Macro;
begin
  return b / 2;
end;

-- link-write queues

procedure push_link(m: Macro; foreign: boolean; entry: Cell; next: Cell);
begin
  queue[m].item[queue[m].level].foreign := foreign;
  if !foreign then
    if owner[entry] = FLOWS then
      error "link write into a free cell";
    end;
    queue[m].item[queue[m].level].entry := entry;
    queue[m].item[queue[m].level].next := next;
  end;
  queue[m].level := queue[m].level + 1;
  cover "link-write queue full" queue[m].level = DEPTH;
end;

procedure drain_one(m: Macro);
begin
  if queue[m].level > 0 then
    if !queue[m].item[0].foreign then
      if owner[queue[m].item[0].entry] = FLOWS then
        error "queued link write lands on a free cell";
      end;
      link_memory[queue[m].item[0].entry] := queue[m].item[0].next;
    end;
    for i: 0..ROOM-2 do
      if i + 1 < queue[m].level then
        queue[m].item[i] := queue[m].item[i+1];
      else
        undefine queue[m].item[i];
      end;
    end;
    undefine queue[m].item[ROOM-1];
    queue[m].level := queue[m].level - 1;
  end;
end;

function queued_for(c: Cell): boolean;
begin
  for m: Macro do
    for i: 0..ROOM-1 do
      if i < queue[m].level & !queue[m].item[i].foreign & queue[m].item[i].entry = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ghost order

procedure ghost_append(f: Flow; c: Cell);
begin
  ghost[f].cell[ghost[f].length] := c;
  ghost[f].length := ghost[f].length + 1;
end;

procedure ghost_pop(f: Flow; c: Cell);
begin
  if ghost[f].length = 0 | ghost[f].cell[0] != c then
    error "cell leaves out of arrival order";
  end;
  for i: 0..CELLS-2 do
    if i + 1 < ghost[f].length then
      ghost[f].cell[i] := ghost[f].cell[i+1];
    else
      undefine ghost[f].cell[i];
    end;
  end;
  undefine ghost[f].cell[CELLS-1];
  ghost[f].length := ghost[f].length - 1;
end;

-- list walk through flow state, queues and memory

function pending_next(c: Cell): Cell;
var
  found: boolean;
  value: Cell;
begin
  found := false;
  for i: 0..ROOM-1 do
    if i < queue[macro_of(c)].level & !queue[macro_of(c)].item[i].foreign & queue[macro_of(c)].item[i].entry = c then
      found := true;
      value := queue[macro_of(c)].item[i].next;
    end;
  end;
  if found then
    return value;
  end;
  return link_memory[c];
end;

function pending_written(c: Cell): boolean;
begin
  for i: 0..ROOM-1 do
    if i < queue[macro_of(c)].level & !queue[macro_of(c)].item[i].foreign & queue[macro_of(c)].item[i].entry = c then
      return true;
    end;
  end;
  return !isundefined(link_memory[c]);
end;

function list_matches(f: Flow): boolean;
var
  c: Cell;
begin
  if flow[f].count != ghost[f].length then
    return false;
  end;
  if flow[f].count = 0 then
    return true;
  end;
  if flow[f].head != ghost[f].cell[0] | flow[f].tail != ghost[f].cell[flow[f].count-1] then
    return false;
  end;
  if flow[f].count = 1 then
    return true;
  end;
  if !flow[f].awaiting_refill & flow[f].second != ghost[f].cell[1] then
    return false;
  end;
  c := ghost[f].cell[1];
  for i: 2..CELLS-1 do
    if i < flow[f].count then
      if !pending_written(c) then
        return false;
      end;
      if pending_next(c) != ghost[f].cell[i] then
        return false;
      end;
      c := ghost[f].cell[i];
    end;
  end;
  return true;
end;

-- enqueue of one cell behind the current tail

procedure append_cell(f: Flow; c: Cell);
begin
  switch flow[f].count
  case 0:
    flow[f].head := c;
  case 1:
    flow[f].second := c;
  else
    push_link(macro_of(flow[f].tail), false, flow[f].tail, c);
  end;
  flow[f].tail := c;
  flow[f].count := flow[f].count + 1;
  owner[c] := f;
  ghost_append(f, c);
end;

procedure dequeue_flow(f: Flow);
var
  leaving: Cell;
begin
  if flow[f].count = 0 then
    error "dequeue of an empty flow";
  end;
  if flow[f].awaiting_refill then
    error "dequeue while the refill is outstanding";
  end;
  leaving := flow[f].head;
  ghost_pop(f, leaving);
  if queued_for(leaving) then
    error "cell freed with a link write still queued";
  end;
  owner[leaving] := FLOWS;
  undefine link_memory[leaving];

  switch flow[f].count
  case 1:
    undefine flow[f].head;
    undefine flow[f].tail;
  case 2:
    flow[f].head := flow[f].second;
    undefine flow[f].second;
  else
    if refill_request.valid then
      error "second refill request in one cell time";
    end;
    flow[f].head := flow[f].second;
    undefine flow[f].second;
    flow[f].awaiting_refill := true;
    refill_request.valid := true;
    refill_request.flow := f;
    refill_request.entry := flow[f].head;
  end;
  flow[f].count := flow[f].count - 1;
end;

-- refill read, the four link-write slots of the cell time, merge

procedure descriptor_slots();
var
  slots: array [Macro] of 0..4;
  hit: boolean;
  data: Cell;
  m: Macro;
  f: Flow;
begin
  for k: Macro do
    slots[k] := 4;
  end;

  if refill_request.valid then
    m := macro_of(refill_request.entry);
    slots[m] := 3;
    hit := false;
    if BYPASS then
      for i: 0..ROOM-1 do
        if i < queue[m].level & !queue[m].item[i].foreign & queue[m].item[i].entry = refill_request.entry then
          if hit then
            error "two queued link writes match the refill address";
          end;
          hit := true;
          data := queue[m].item[i].next;
          cover "refill data from the queue" true;
        end;
      end;
    end;
    if !hit then
      if isundefined(link_memory[refill_request.entry]) then
        error "refill read returns an unwritten entry";
      end;
      data := link_memory[refill_request.entry];
    end;
    undefine link_memory[refill_request.entry];
    refill_response.valid := true;
    refill_response.flow := refill_request.flow;
    refill_response.next := data;
    refill_request.valid := false;
    undefine refill_request.flow;
    undefine refill_request.entry;
  end;

  for k: Macro do
    for s: 1..4 do
      if s <= slots[k] then
        drain_one(k);
      end;
    end;
  end;

  if refill_response.valid then
    f := refill_response.flow;
    if !flow[f].awaiting_refill | flow[f].count < 2 then
      error "refill data that the flow does not expect";
    end;
    if refill_response.next != ghost[f].cell[1] then
      error "refill returns the wrong next pointer";
    end;
    flow[f].second := refill_response.next;
    flow[f].awaiting_refill := false;
    refill_response.valid := false;
    undefine refill_response.flow;
    undefine refill_response.next;
  end;
end;

-- c3: dequeue, then enqueue in port order

procedure commit();
var
  before: Count;
begin
  if winner < FLOWS then
    before := flow[winner].count;
    dequeue_flow(winner);
    for p: Port do
      if candidate[p].kind = Tracked & candidate[p].flow = winner then
        cover "dequeue and enqueue from one" before = 1;
        cover "dequeue and enqueue from two" before = 2;
        cover "dequeue and enqueue from three or more" before >= 3;
      end;
    end;
  end;

  for p: Port do
    if candidate[p].kind = Tracked then
      append_cell(candidate[p].flow, candidate[p].cell);
    elsif candidate[p].kind = Foreign then
      push_link(candidate[p].source, true, 0, 0);
    end;
    candidate[p].kind := Empty;
    undefine candidate[p].flow;
    undefine candidate[p].source;
    undefine candidate[p].cell;
  end;

  for k: Macro do
    placed[k] := 0;
  end;
  winner := FLOWS;
  read_bank := BANKS;
  port_index := 0;
  phase := Schedule;
end;

-- reset

startstate "reset"
begin
  phase := Schedule;
  port_index := 0;
  winner := FLOWS;
  read_bank := BANKS;
  for p: Port do
    candidate[p].kind := Empty;
    undefine candidate[p].flow;
    undefine candidate[p].source;
    undefine candidate[p].cell;
  end;
  for f: Flow do
    undefine flow[f].head;
    undefine flow[f].second;
    undefine flow[f].tail;
    flow[f].count := 0;
    flow[f].awaiting_refill := false;
    ghost[f].length := 0;
    undefine ghost[f].cell;
  end;
  undefine link_memory;
  for m: Macro do
    queue[m].level := 0;
    undefine queue[m].item;
    placed[m] := 0;
    foreign_tails[m] := 0;
  end;
  foreign_tails[0] := OTHERS;
  refill_request.valid := false;
  undefine refill_request.flow;
  undefine refill_request.entry;
  refill_response.valid := false;
  undefine refill_response.flow;
  undefine refill_response.next;
  for c: Cell do
    owner[c] := FLOWS;
  end;
end;

-- slots of the cell time, then the min-find result, any non-empty flow

ruleset f: Flow do
  rule "winner"
    phase = Schedule & flow[f].count > 0
  ==>
  begin
    descriptor_slots();
    winner := f;
    read_bank := bank_of(flow[f].head);
    phase := Place;
  end;
end;

rule "no winner"
  phase = Schedule & forall f: Flow do flow[f].count = 0 end
==>
begin
  descriptor_slots();
  phase := Place;
end;

-- placed cells in port order
-- any set of distinct banks without the read bank may be taken

function room_in(m: Macro): boolean;
begin
  if read_bank < BANKS then
    if bank_macro(read_bank) = m then
      return placed[m] < 1;
    end;
  end;
  return placed[m] < 2;
end;

function bank_free(b: Bank): boolean;
begin
  if b >= CELLS | b = read_bank | !room_in(bank_macro(b)) then
    return false;
  end;
  if owner[b] != FLOWS then
    return false;
  end;
  for q: Port do
    if q < port_index & candidate[q].kind = Tracked & candidate[q].cell = b then
      return false;
    end;
  end;
  return true;
end;

ruleset f: Flow; b: Bank do
  rule "place tracked"
    phase = Place & port_index < PORTS & bank_free(b)
  ==>
  begin
    candidate[port_index].kind := Tracked;
    candidate[port_index].flow := f;
    candidate[port_index].cell := b;
    placed[bank_macro(b)] := placed[bank_macro(b)] + 1;
    port_index := port_index + 1;
  end;
end;

-- a foreign cell links behind a foreign tail and becomes that flow's tail
ruleset source: Macro; target: Macro do
  rule "place foreign"
    phase = Place & port_index < PORTS & foreign_tails[source] > 0 & room_in(target)
  ==>
  begin
    candidate[port_index].kind := Foreign;
    candidate[port_index].source := source;
    foreign_tails[source] := foreign_tails[source] - 1;
    foreign_tails[target] := foreign_tails[target] + 1;
    placed[target] := placed[target] + 1;
    port_index := port_index + 1;
  end;
end;

-- the remaining ports are idle or their cells dropped
rule "commit"
  phase = Place
==>
begin
  commit();
end;

-- properties

invariant "link-write queue within its depth"
  forall m: Macro do queue[m].level <= DEPTH end;

invariant "lists match arrival order"
  forall f: Flow do list_matches(f) end;

invariant "every cell owned once"
  forall c: Cell do
    owner[c] = FLOWS |
    exists i: 0..CELLS-1 do i < ghost[owner[c]].length & ghost[owner[c]].cell[i] = c end
  end;

invariant "no cell in two lists"
  forall f: Flow do forall i: 0..CELLS-1 do
    i >= ghost[f].length | owner[ghost[f].cell[i]] = f
  end end;

liveness "buffer drains"
  forall f: Flow do flow[f].count = 0 end;
