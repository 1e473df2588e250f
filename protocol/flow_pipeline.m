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
  Cycle: 0..3;

  Candidate: record
    tracked: boolean;
    flow: Flow;
    place: Bank;
  end;

  FlowRecord: record
    head: Cell;
    second: Cell;
    second_valid: boolean;
    tail: Cell;
    count: Count;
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

  GhostList: record
    length: Count;
    cell: array [0..CELLS-1] of Cell;
  end;

var
  cycle: Cycle;
  flow: array [Flow] of FlowRecord;
  link_memory: array [Cell] of Cell;
  queue: array [Macro] of LinkQueue;
  candidate: array [Port] of Candidate;
  winner: 0..FLOWS;
  port_index: 0..PORTS;
  read_bank: 0..BANKS;

  -- other flows, reduced to the macros that hold their tails
  foreign_tails: array [Macro] of 0..OTHERS;
  foreign_links: array [Macro] of 0..PORTS;
  placed: array [Macro] of 0..2;

  -- refill registered in c3, read in c0, returned in c1, merged in c2
  refill_valid: boolean;
  refill_flow: Flow;
  refill_entry: Cell;
  read_data: Cell;
  bypass_hit: boolean;
  bypass_data: Cell;
  return_valid: boolean;
  return_data: Cell;

  owner: array [Cell] of 0..FLOWS;
  ghost: array [Flow] of GhostList;

-- address map, tracked cells only in banks 0 to 3

function bank_of(c: Cell): Bank;
begin
  return c;
end;

function macro_of(c: Cell): Macro;
begin
  return c / 2;
end;

function refill_macro(m: Macro): boolean;
begin
  if !refill_valid then
    return false;
  end;
  return macro_of(refill_entry) = m;
end;

-- link-write queues

procedure push_link(m: Macro; foreign: boolean; entry: Cell; next: Cell);
begin
  queue[m].item[queue[m].level].foreign := foreign;
  if !foreign then
    queue[m].item[queue[m].level].entry := entry;
    queue[m].item[queue[m].level].next := next;
  end;
  queue[m].level := queue[m].level + 1;
  cover "link-write queue full" queue[m].level = DEPTH;
end;

procedure write_slot(m: Macro);
begin
  if queue[m].level > 0 then
    if cycle = 0 & refill_macro(m) then
      error "link write and refill read in one cycle of a single-port macro";
    end;
    if !queue[m].item[0].foreign then
      if owner[queue[m].item[0].entry] = FLOWS then
        error "link write lands on a free cell";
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

function pending_written(c: Cell): boolean;
begin
  for i: 0..ROOM-1 do
    if i < queue[macro_of(c)].level & !queue[macro_of(c)].item[i].foreign & queue[macro_of(c)].item[i].entry = c then
      return true;
    end;
  end;
  return !isundefined(link_memory[c]);
end;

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

-- entries from the second cell on, the second itself may still be in refill
function links_match(f: Flow): boolean;
var
  c: Cell;
begin
  if flow[f].count < 3 then
    return true;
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

-- c3 enqueue and dequeue

procedure append_cell(f: Flow; c: Cell);
begin
  switch flow[f].count
  case 0:
    flow[f].head := c;
  case 1:
    flow[f].second := c;
    flow[f].second_valid := true;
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
  if flow[f].count >= 2 & !flow[f].second_valid then
    error "dequeue before the refill is merged";
  end;
  leaving := flow[f].head;
  ghost_pop(f, leaving);
  if queued_for(leaving) then
    error "cell freed with a link write still queued";
  end;
  owner[leaving] := FLOWS;
  undefine link_memory[leaving];

  if flow[f].count = 1 then
    undefine flow[f].head;
    undefine flow[f].tail;
  else
    flow[f].head := flow[f].second;
    undefine flow[f].second;
    flow[f].second_valid := false;
  end;
  if flow[f].count >= 3 then
    refill_valid := true;
    refill_flow := f;
    refill_entry := flow[f].head;
  end;
  flow[f].count := flow[f].count - 1;
end;

-- reset

startstate "reset"
begin
  cycle := 0;
  for f: Flow do
    undefine flow[f].head;
    undefine flow[f].second;
    undefine flow[f].tail;
    flow[f].second_valid := false;
    flow[f].count := 0;
    ghost[f].length := 0;
    undefine ghost[f].cell;
  end;
  undefine link_memory;
  for m: Macro do
    queue[m].level := 0;
    undefine queue[m].item;
    foreign_tails[m] := 0;
    foreign_links[m] := 0;
    placed[m] := 0;
  end;
  foreign_tails[0] := OTHERS;
  for p: Port do
    candidate[p].tracked := false;
    undefine candidate[p].flow;
    undefine candidate[p].place;
  end;
  winner := FLOWS;
  port_index := 0;
  read_bank := BANKS;
  refill_valid := false;
  undefine refill_flow;
  undefine refill_entry;
  undefine read_data;
  bypass_hit := false;
  undefine bypass_data;
  return_valid := false;
  undefine return_data;
  for c: Cell do
    owner[c] := FLOWS;
  end;
end;

-- c0: refill read, link writes in the other macros

rule "c0"
  cycle = 0
==>
var
  m: Macro;
begin
  if refill_valid then
    m := macro_of(refill_entry);
    if isundefined(link_memory[refill_entry]) then
      undefine read_data;
    else
      read_data := link_memory[refill_entry];
    end;
    bypass_hit := false;
    if BYPASS then
      for i: 0..ROOM-1 do
        if i < queue[m].level & !queue[m].item[i].foreign & queue[m].item[i].entry = refill_entry then
          if bypass_hit then
            error "two queued link writes match the refill address";
          end;
          bypass_hit := true;
          bypass_data := queue[m].item[i].next;
        end;
      end;
    end;
  end;

  for k: Macro do
    if !refill_macro(k) then
      write_slot(k);
    end;
  end;
  cycle := 1;
end;

-- c1: refill data returns

rule "c1"
  cycle = 1
==>
begin
  if refill_valid then
    if bypass_hit then
      cover "refill data from the queue" true;
      return_data := bypass_data;
    else
      if isundefined(read_data) then
        error "refill read returns an unwritten entry";
      end;
      return_data := read_data;
    end;
    return_valid := true;
    undefine read_data;
    bypass_hit := false;
    undefine bypass_data;
    undefine link_memory[refill_entry];
  end;

  for k: Macro do
    write_slot(k);
  end;
  cycle := 2;
end;

-- c2: merge, min-find gives the winner

ruleset w: 0..FLOWS do
  rule "c2"
    cycle = 2
    & (w < FLOWS -> flow[w].count > 0)
    & (w = FLOWS -> forall f: Flow do flow[f].count = 0 end)
  ==>
  begin
    if return_valid then
      if flow[refill_flow].count < 2 | flow[refill_flow].second_valid then
        error "refill data that the flow does not expect";
      end;
      if return_data != ghost[refill_flow].cell[1] then
        error "refill returns the wrong next pointer";
      end;
      flow[refill_flow].second := return_data;
      flow[refill_flow].second_valid := true;
      return_valid := false;
      undefine return_data;
    end;

    for k: Macro do
      write_slot(k);
    end;
    winner := w;
    if w < FLOWS then
      read_bank := bank_of(flow[w].head);
    end;
    cycle := 3;
  end;
end;

-- c3: placement in port order, cells of other flows on the low ports
-- any set of distinct banks without the read bank may be taken

function room_in(m: Macro): boolean;
begin
  if read_bank < BANKS then
    if read_bank / 2 = m then
      return placed[m] < 1;
    end;
  end;
  return placed[m] < 2;
end;

function bank_usable(b: Bank): boolean;
begin
  if b >= CELLS | b = read_bank | !room_in(b / 2) then
    return false;
  end;
  if owner[b] != FLOWS then
    return false;
  end;
  for q: Port do
    if q < port_index & candidate[q].tracked & candidate[q].place = b then
      return false;
    end;
  end;
  return true;
end;

-- a foreign cell links behind a foreign tail and becomes that flow's tail
ruleset source: Macro; target: Macro do
  rule "place foreign"
    cycle = 3 & port_index < PORTS
    & forall q: Port do !candidate[q].tracked end
    & foreign_tails[source] > 0 & room_in(target)
  ==>
  begin
    foreign_tails[source] := foreign_tails[source] - 1;
    foreign_tails[target] := foreign_tails[target] + 1;
    foreign_links[source] := foreign_links[source] + 1;
    placed[target] := placed[target] + 1;
    port_index := port_index + 1;
  end;
end;

-- only the order within a flow matters, so flow 0 takes the lower ports
ruleset f: Flow; b: Bank do
  rule "place"
    cycle = 3 & port_index < PORTS & bank_usable(b)
    & (f = 1 | forall q: Port do !candidate[q].tracked | candidate[q].flow = 0 end)
  ==>
  begin
    candidate[port_index].tracked := true;
    candidate[port_index].flow := f;
    candidate[port_index].place := b;
    placed[b / 2] := placed[b / 2] + 1;
    port_index := port_index + 1;
  end;
end;

-- c3: last link-write slot, dequeue, enqueue
-- the remaining ports are idle or their cells dropped

rule "c3"
  cycle = 3
==>
var
  before: Count;
begin
  for k: Macro do
    write_slot(k);
  end;
  refill_valid := false;
  undefine refill_flow;
  undefine refill_entry;

  if winner < FLOWS then
    before := flow[winner].count;
    dequeue_flow(winner);
    if exists p: Port do candidate[p].tracked & candidate[p].flow = winner end then
      cover "dequeue and enqueue from one" before = 1;
      cover "dequeue and enqueue from two" before = 2;
      cover "dequeue and enqueue from three or more" before >= 3;
    end;
  end;

  for k: Macro do
    for i: 1..PORTS do
      if i <= foreign_links[k] then
        push_link(k, true, 0, 0);
      end;
    end;
    foreign_links[k] := 0;
    placed[k] := 0;
  end;
  for p: Port do
    if candidate[p].tracked then
      append_cell(candidate[p].flow, candidate[p].place);
    end;
    candidate[p].tracked := false;
    undefine candidate[p].flow;
    undefine candidate[p].place;
  end;

  winner := FLOWS;
  port_index := 0;
  read_bank := BANKS;
  cycle := 0;
end;

-- properties

invariant "link-write queue within its depth"
  forall m: Macro do queue[m].level <= DEPTH end;

invariant "every cell owned once"
  forall c: Cell do
    owner[c] = FLOWS |
    exists i: 0..CELLS-1 do i < ghost[owner[c]].length & ghost[owner[c]].cell[i] = c end
  end;

invariant "no cell in two lists"
  forall f: Flow do forall i: 0..CELLS-1 do
    i >= ghost[f].length | owner[ghost[f].cell[i]] = f
  end end;

invariant "entries match arrival order"
  cycle != 0 | forall f: Flow do links_match(f) end;

invariant "record matches its list"
  forall f: Flow do
    flow[f].count = ghost[f].length
    & (flow[f].count = 0 | (flow[f].head = ghost[f].cell[0] & flow[f].tail = ghost[f].cell[flow[f].count-1]))
    & (!flow[f].second_valid | (flow[f].count >= 2 & flow[f].second = ghost[f].cell[1]))
  end;

liveness "buffer drains"
  forall f: Flow do flow[f].count = 0 end;
