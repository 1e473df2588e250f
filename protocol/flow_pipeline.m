const
  FLOWS: 2;
  MACROS: 2;
  BANKS: 4;
  SLOTS: 1;
  CELLS: 4;
  PORTS: 4;
  DEPTH: 4;
  BYPASS: true;

type
  Flow: 0..FLOWS-1;
  Macro: 0..MACROS-1;
  Bank: 0..BANKS-1;
  Cell: 0..CELLS-1;
  Port: 0..PORTS-1;
  Count: 0..CELLS;
  Level: 0..DEPTH;
  Cycle: 0..3;


  Kind: enum { Empty, Tracked, Foreign };

  Candidate: record
    kind: Kind;
    flow: Flow;
    target: Macro;
    held: boolean;
    accepted: boolean;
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

  LinkQueue: record
    level: Level;
    item: array [0..DEPTH-1] of LinkWrite;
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
  stall: boolean;
  read_bank: 0..BANKS;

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

-- address map

function bank_of(c: Cell): Bank;
begin
  return c / SLOTS;
end;

function macro_of(c: Cell): Macro;
begin
  return (c / SLOTS) / 2;
end;

function refill_macro(m: Macro): boolean;
begin
  if !refill_valid then
    return false;
  end;
  return macro_of(refill_entry) = m;
end;

function slots(m: Macro): 0..4;
begin
  if refill_macro(m) then
    return 3;
  end;
  return 4;
end;

-- link-write queues

procedure push_link(m: Macro; foreign: boolean; entry: Cell; next: Cell);
begin
  if queue[m].level = DEPTH then
    error "link-write queue overflow";
  end;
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
    for i: 0..DEPTH-2 do
      if i + 1 < queue[m].level then
        queue[m].item[i] := queue[m].item[i+1];
      else
        undefine queue[m].item[i];
      end;
    end;
    undefine queue[m].item[DEPTH-1];
    queue[m].level := queue[m].level - 1;
  end;
end;

function queued_for(c: Cell): boolean;
begin
  for m: Macro do
    for i: 0..DEPTH-1 do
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
  for i: 0..DEPTH-1 do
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
  for i: 0..DEPTH-1 do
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
  end;
  for p: Port do
    candidate[p].kind := Empty;
    candidate[p].held := false;
    candidate[p].accepted := false;
    undefine candidate[p].flow;
    undefine candidate[p].target;
    undefine candidate[p].place;
  end;
  winner := FLOWS;
  port_index := 0;
  stall := false;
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

-- c0: cells complete in staging, refill read, link writes in the other macros

-- ports fill in a fixed order, because only the order within a flow matters
-- foreign cells take the low ports so that tracked link writes queue behind them
ruleset to0: 0..PORTS; to1: 0..PORTS; first: 0..PORTS; second: 0..PORTS do
  rule "c0"
    cycle = 0
    & (candidate[0].kind = Empty | first + second + to0 + to1 = 0)
    & first + second + to0 + to1 <= PORTS
  ==>
  var
    m: Macro;
    p: 0..PORTS;
  begin
    p := 0;
    for i: 1..PORTS do
      if i <= to0 then
        candidate[p].kind := Foreign;
        candidate[p].target := 0;
        p := p + 1;
      end;
    end;
    for i: 1..PORTS do
      if i <= to1 then
        candidate[p].kind := Foreign;
        candidate[p].target := 1;
        p := p + 1;
      end;
    end;
    for i: 1..PORTS do
      if i <= first then
        candidate[p].kind := Tracked;
        candidate[p].flow := 0;
        p := p + 1;
      end;
    end;
    for i: 1..PORTS do
      if i <= second then
        candidate[p].kind := Tracked;
        candidate[p].flow := 1;
        p := p + 1;
      end;
    end;

    if refill_valid then
      m := macro_of(refill_entry);
      if isundefined(link_memory[refill_entry]) then
        undefine read_data;
      else
        read_data := link_memory[refill_entry];
      end;
      bypass_hit := false;
      if BYPASS then
        for i: 0..DEPTH-1 do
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

-- stall test on every candidate as if accepted, levels after the c3 slot

function after_slot(m: Macro): Level;
begin
  if queue[m].level = 0 then
    return 0;
  end;
  return queue[m].level - 1;
end;

function stall_needed(): boolean;
var
  links: array [Macro] of 0..PORTS;
  first: boolean;
begin
  for k: Macro do
    links[k] := 0;
  end;
  for p: Port do
    if candidate[p].kind = Foreign then
      links[candidate[p].target] := links[candidate[p].target] + 1;
    elsif candidate[p].kind = Tracked then
      first := true;
      for q: Port do
        if q < p & candidate[q].kind = Tracked & candidate[q].flow = candidate[p].flow then
          first := false;
        end;
      end;
      if first & flow[candidate[p].flow].count >= 2 then
        links[macro_of(flow[candidate[p].flow].tail)] := links[macro_of(flow[candidate[p].flow].tail)] + 1;
      end;
    end;
  end;
  return exists k: Macro do after_slot(k) + links[k] > DEPTH end;
end;

function bank_usable(b: Bank): boolean;
begin
  if b = read_bank | after_slot(b / 2) > 0 | owner[b * SLOTS] != FLOWS then
    return false;
  end;
  for q: Port do
    if q < port_index & candidate[q].accepted & candidate[q].kind = Tracked then
      if candidate[q].place = b then
        return false;
      end;
    end;
  end;
  return true;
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
    stall := stall_needed();
    cycle := 3;
  end;
end;

-- c3: placement of each candidate in port order, none on a stall

ruleset b: Bank do
  rule "place"
    cycle = 3 & !stall & port_index < PORTS & candidate[port_index].kind = Tracked & bank_usable(b)
  ==>
  begin
    candidate[port_index].accepted := true;
    candidate[port_index].place := b;
    port_index := port_index + 1;
  end;
end;

rule "accept foreign"
  cycle = 3 & !stall & port_index < PORTS & candidate[port_index].kind = Foreign
==>
begin
  candidate[port_index].accepted := true;
  port_index := port_index + 1;
end;

rule "drop or skip"
  cycle = 3 & !stall & port_index < PORTS
==>
begin
  port_index := port_index + 1;
end;

-- c3: last link-write slot, dequeue, enqueue

rule "c3"
  cycle = 3 & (stall | port_index = PORTS)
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
    if !stall & exists p: Port do candidate[p].accepted & candidate[p].kind = Tracked & candidate[p].flow = winner end then
      cover "dequeue and enqueue from one" before = 1;
      cover "dequeue and enqueue from two" before = 2;
      cover "dequeue and enqueue from three or more" before >= 3;
    end;
  end;

  if stall then
    cover "enqueue stall" true;
    if exists p: Port do candidate[p].kind = Empty end then
      error "stall with a free port";
    end;
    for p: Port do
      if candidate[p].held then
        error "enqueue stalled in two cell times in a row";
      end;
      candidate[p].held := true;
    end;
  else
    for p: Port do
      if candidate[p].accepted then
        if candidate[p].kind = Tracked then
          append_cell(candidate[p].flow, candidate[p].place * SLOTS);
        else
          push_link(candidate[p].target, true, 0, 0);
        end;
      end;
      candidate[p].kind := Empty;
      candidate[p].held := false;
      candidate[p].accepted := false;
      undefine candidate[p].flow;
      undefine candidate[p].target;
      undefine candidate[p].place;
    end;
  end;

  winner := FLOWS;
  port_index := 0;
  stall := false;
  read_bank := BANKS;
  cycle := 0;
end;

-- properties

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
