-- ============================================================================
-- qm_pipeline.m : enqueue, dequeue and scheduler pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Two flows, three cells, packets of one or two cells, the two-entry front
-- buffer and egress holds. The ring writes the limit of one flow per run, and
-- the other flow starts enabled at the largest limit. A list of two flows
-- never leaves the front buffer, so the SCHED list is checked in a second
-- instance with three flows, four cells, a one-entry front buffer, single-cell
-- packets and no holds, where flow 1 alone counts credit and is written by
-- the ring, and flows 0 and 2 send without limit.
const
  FLOWS       : 2;
  CELLS       : 3;
  MAX_LIMIT   : 2;
  MAX_PACKET  : 2;
  FRONT       : 2;
  HOLDS       : true;
  RING_FIRST  : 0;
  RING_LAST   : 1;
  CREDIT_ALL  : true;
  CREDIT_FLOW : 1;
  READY_WAIT  : 4;
  SERVE_WAIT  : FLOWS + 2;
  NONE        : FLOWS;

type
  flow_t   : 0..FLOWS-1;
  input_t  : 0..FLOWS;
  cell_t   : scalarset (CELLS);
  limit_t  : 0..MAX_LIMIT;
  list_t   : 0..FLOWS;
  depth_t  : 0..CELLS;
  wait_t   : 0..SERVE_WAIT;

  phase_t  : enum { CYCLE_A, CYCLE_B };
  kind_t   : enum { OP_LIST, OP_PENDING, OP_CONTINUE, OP_FRESH, OP_RING };
  owner_t  : enum { CELL_FREE, CELL_ALLOCATED, CELL_QUEUED, CELL_SENT };

  -- SCHED word: next listed flow, own limit, head of the next flow (own head
  -- while parked)
  word_t : record
    next  : flow_t;
    limit : limit_t;
    head  : cell_t;
  end;

  entry_t : record
    flow  : flow_t;
    head  : cell_t;
    limit : limit_t;
    known : boolean;
  end;

  state_t : record
    phase               : phase_t;

    -- macros and their read outputs, valid in the cycle A after a read
    link                : array [cell_t] of cell_t;
    tail_word           : array [flow_t] of cell_t;
    head_word           : array [flow_t] of cell_t;
    sched               : array [flow_t] of word_t;
    sched_read          : word_t;
    head_read           : cell_t;
    tail_read           : cell_t;
    link_read           : cell_t;

    -- cell state
    free                : array [cell_t] of boolean;
    cooling             : array [cell_t] of boolean;
    linked              : array [cell_t] of boolean;

    -- flow flags and credit counters
    nonempty            : array [flow_t] of boolean;
    enabled             : array [flow_t] of boolean;
    exhausted           : array [flow_t] of boolean;
    active              : array [flow_t] of boolean;
    parked              : array [flow_t] of boolean;
    served              : array [flow_t] of boolean;
    count               : array [flow_t] of limit_t;

    -- ingress: assembly, write, link stage, W stage
    assembly            : boolean;
    assembly_flow       : flow_t;
    assembly_first      : boolean;
    assembly_last       : boolean;
    packet_open         : boolean;
    packet_drop         : boolean;
    packet_flow         : flow_t;
    packet_cells        : 1..MAX_PACKET;
    packet_tail         : cell_t;
    write               : boolean;
    write_flow          : flow_t;
    write_cell          : cell_t;
    write_first         : boolean;
    stage               : boolean;
    stage_flow          : flow_t;
    stage_cell          : cell_t;
    stage_tail          : cell_t;
    stage_taken         : boolean;
    link_write          : boolean;
    link_write_flow     : flow_t;
    link_write_cell     : cell_t;
    link_write_tail     : cell_t;
    head_write          : boolean;
    head_write_flow     : flow_t;
    head_write_cell     : cell_t;
    tail_write          : boolean;
    tail_write_flow     : flow_t;
    tail_write_cell     : cell_t;

    -- list
    front               : array [0..FRONT-1] of entry_t;
    front_count         : 0..FRONT;
    spill               : list_t;
    tail_flow           : flow_t;
    tail_limit          : limit_t;
    round_left          : list_t;

    -- pending search
    group_valid         : boolean;
    group_new           : boolean;
    candidate_valid     : boolean;
    candidate_new       : boolean;
    candidate           : flow_t;

    -- ring request
    ring_target         : flow_t;
    ring_request        : boolean;
    ring_busy           : boolean;
    ring_flow           : flow_t;
    ring_value          : limit_t;
    override_count      : 0..3;
    override_flow       : flow_t;
    override_limit      : limit_t;

    -- op in R
    r_valid             : boolean;
    r_kind              : kind_t;
    r_flow              : flow_t;
    r_head              : cell_t;
    r_limit             : limit_t;
    r_known             : boolean;
    r_read              : boolean;
    r_parked            : boolean;
    r_fresh             : boolean;
    sched_address_valid : boolean;
    sched_address       : flow_t;
    head_address_valid  : boolean;
    head_address        : flow_t;

    -- op held at P for egress room
    h_valid             : boolean;
    h_flow              : flow_t;
    h_head              : cell_t;
    h_limit             : limit_t;

    -- op in S
    s_serve             : boolean;
    s_park              : boolean;
    s_ring              : boolean;
    s_flow              : flow_t;
    s_head              : cell_t;
    s_limit             : limit_t;
    s_next              : flow_t;
    s_enabled           : boolean;

    -- op in D
    d_serve             : boolean;
    d_park              : boolean;
    d_ring              : boolean;
    d_exhausted         : boolean;
    d_enabled           : boolean;
    d_linked            : boolean;
    d_flow              : flow_t;
    d_head              : cell_t;
    d_limit             : limit_t;
    d_next              : flow_t;
    d_ring_limit        : limit_t;

    -- SCHED write in E and W
    e_valid             : boolean;
    e_address           : flow_t;
    e_word              : word_t;
    w_valid             : boolean;
    w_address           : flow_t;
    w_word              : word_t;

    -- checker state
    owner               : array [cell_t] of owner_t;
    queue               : array [flow_t] of array [0..CELLS-1] of cell_t;
    queue_length        : array [flow_t] of depth_t;
    limit               : array [flow_t] of limit_t;
    was_ready           : array [flow_t] of boolean;
    watch               : input_t;
    watch_served        : boolean;
    watch_age           : wait_t;
  end;

var
  st : state_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function fix(var o : state_t; f : flow_t; value : limit_t) : limit_t;
begin
  if o.override_count != 0 & o.override_flow = f then
    return o.override_limit;
  end;
  return value;
end;

function free_cells(var o : state_t) : depth_t;
var n : depth_t;
begin
  n := 0;
  for c : cell_t do
    if o.free[c] & !o.cooling[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Whether the ingress takes a cell in this cycle B. Outside an admission the
-- cell parameter of cycle B is unused and fixed to one value.
function admitting(var o : state_t) : boolean;
begin
  if !o.assembly then
    return false;
  elsif o.assembly_first then
    return o.enabled[o.assembly_flow] & free_cells(o) >= MAX_PACKET;
  else
    return !o.packet_drop;
  end;
end;

function first_cell() : cell_t;
begin
  for c : cell_t do
    return c;
  end;
end;

-- Ready by the checker's own account: cells queued, enabled, credit left
function ready(var o : state_t; f : flow_t) : boolean;
begin
  return o.queue_length[f] != 0 & o.limit[f] != 0 & o.count[f] < o.limit[f];
end;

procedure clear_r(var o : state_t);
begin
  o.r_valid := false;
  undefine o.r_kind;
  undefine o.r_flow;
  undefine o.r_head;
  undefine o.r_limit;
  undefine o.r_known;
  undefine o.r_read;
  undefine o.r_parked;
  undefine o.r_fresh;
end;

procedure clear_h(var o : state_t);
begin
  o.h_valid := false;
  undefine o.h_flow;
  undefine o.h_head;
  undefine o.h_limit;
end;

procedure clear_s(var o : state_t);
begin
  o.s_serve := false;
  o.s_park  := false;
  o.s_ring  := false;
  undefine o.s_flow;
  undefine o.s_head;
  undefine o.s_limit;
  undefine o.s_next;
  undefine o.s_enabled;
end;

procedure clear_d(var o : state_t);
begin
  o.d_serve := false;
  o.d_park  := false;
  o.d_ring  := false;
  undefine o.d_exhausted;
  undefine o.d_enabled;
  undefine o.d_linked;
  undefine o.d_flow;
  undefine o.d_head;
  undefine o.d_limit;
  undefine o.d_next;
  undefine o.d_ring_limit;
  undefine o.link_read;
end;

procedure copy_word(var destination : word_t; var source : word_t);
begin
  if isundefined(source.next) then
    undefine destination.next;
  else
    destination.next := source.next;
  end;
  destination.limit := source.limit;
  if isundefined(source.head) then
    undefine destination.head;
  else
    destination.head := source.head;
  end;
end;

procedure copy_cell(var destination : cell_t; var source : cell_t);
begin
  if isundefined(source) then
    undefine destination;
  else
    destination := source;
  end;
end;

procedure copy_flow(var destination : flow_t; var source : flow_t);
begin
  if isundefined(source) then
    undefine destination;
  else
    destination := source;
  end;
end;

procedure push_queue(var o : state_t; f : flow_t; c : cell_t);
begin
  assert o.owner[c] = CELL_ALLOCATED "written cell not allocated";
  o.owner[c] := CELL_QUEUED;
  o.queue[f][o.queue_length[f]] := c;
  o.queue_length[f] := o.queue_length[f] + 1;
end;

procedure pop_queue(var o : state_t; f : flow_t; c : cell_t);
begin
  assert o.queue_length[f] != 0 "cell served from an empty flow";
  assert o.queue[f][0] = c "cell served out of order or from another flow";
  o.owner[c] := CELL_SENT;
  for i : 0..CELLS-2 do
    copy_cell(o.queue[f][i], o.queue[f][i+1]);
  end;
  undefine o.queue[f][CELLS-1];
  o.queue_length[f] := o.queue_length[f] - 1;
end;

-- The next and head fields of a flow that is neither active nor parked are
-- never read again, so they are dropped to keep the state space small.
procedure undefine_dead_words(var o : state_t);
begin
  for f : flow_t do
    if !o.active[f] & !o.parked[f] then
      undefine o.sched[f].next;
      undefine o.sched[f].head;
    end;
  end;
end;

-- ============================================================================
-- Start (after the initialization sweep)
-- ============================================================================

-- Flows that the ring does not write start enabled at the largest limit, as
-- if the ring had written it right after the sweep.
ruleset target : RING_FIRST..RING_LAST do
startstate
begin
  undefine st;
  st.ring_target := target;
  st.phase       := CYCLE_A;
  for c : cell_t do
    st.free[c]    := true;
    st.cooling[c] := false;
    st.linked[c]  := false;
    st.owner[c]   := CELL_FREE;
  end;
  for f : flow_t do
    st.sched[f].limit  := 0;
    st.nonempty[f]     := false;
    st.enabled[f]      := false;
    st.exhausted[f]    := false;
    st.active[f]       := false;
    st.parked[f]       := false;
    st.served[f]       := false;
    st.count[f]        := 0;
    st.queue_length[f] := 0;
    st.limit[f]        := 0;
    if f != target then
      st.limit[f]       := MAX_LIMIT;
      st.sched[f].limit := MAX_LIMIT;
      st.enabled[f]     := true;
    end;
    st.was_ready[f] := false;
  end;
  st.assembly            := false;
  st.packet_open         := false;
  st.packet_drop         := false;
  st.write               := false;
  st.stage               := false;
  st.link_write          := false;
  st.head_write          := false;
  st.tail_write          := false;
  st.front_count         := 0;
  st.spill               := 0;
  st.round_left          := 0;
  st.group_valid         := false;
  st.group_new           := false;
  st.candidate_valid     := false;
  st.candidate_new       := false;
  st.ring_request        := false;
  st.ring_busy           := false;
  st.override_count      := 0;
  st.sched_address_valid := false;
  st.head_address_valid  := false;
  clear_r(st);
  clear_h(st);
  clear_s(st);
  clear_d(st);
  st.e_valid := false;
  st.w_valid := false;
  st.watch   := NONE;
  undefine st.watch_served;
  undefine st.watch_age;
end;
end;

-- ============================================================================
-- Cycle A: SCHED and LINK writes, buffer write, choice C, check P, outcome D
-- ============================================================================

-- Inputs: a cell is 0 for none, else flow and last flag. A ring write is 0
-- for none, else flow and value.
ruleset cell_input : 0..2*FLOWS; ring_input : 0..FLOWS*(MAX_LIMIT+1); room : boolean do
rule "cycle A"
  st.phase = CYCLE_A &
  (cell_input = 0 | !st.packet_open | (cell_input - 1) / 2 = st.packet_flow) &
  (cell_input = 0 | !st.packet_open | st.packet_cells != MAX_PACKET-1 | (cell_input - 1) % 2 = 1) &
  (cell_input = 0 | MAX_PACKET > 1 | (cell_input - 1) % 2 = 1) &
  (ring_input = 0 | (!st.ring_request & (ring_input - 1) / (MAX_LIMIT+1) = st.ring_target &
     ((ring_input - 1) % (MAX_LIMIT+1) = 0) = (st.limit[(ring_input - 1) / (MAX_LIMIT+1)] != 0))) &
  (room | HOLDS & (st.h_valid | st.r_valid))
==>
var
  o : state_t;
  arrival : input_t;
  arrival_last : boolean;
  ring_flow : input_t;
  ring_value : limit_t;
  written : boolean;
  has_next, from_link, from_linking, from_cell : boolean;
  next_head : cell_t;
  still_ready, p_is_continue, d_continue, d_append, d_to_park, d_empty : boolean;
  park_head : cell_t;
  from_r, fresh_ok, r_ok, p_valid, p_enabled, p_serve, p_park, p_hold : boolean;
  p_take, p_refill, p_ring : boolean;
  p_flow : flow_t;
  p_head : cell_t;
  p_limit : limit_t;
  choose, front_valid, front_from_buffer, front_from_refill, front_from_append, front_last, front_known : boolean;
  front_flow : flow_t;
  front_head : cell_t;
  front_limit : limit_t;
  list_length : 0..2*FLOWS+2;
  take_ring, take_list, take_new, take_round, take_old, take_continue, take_fresh : boolean;
  take_front, take_pending, new_round, list_read, choice_read : boolean;
  choice_flow : flow_t;
  pop_front, push_refill, append_live, append_front, append_word : boolean;
  kept, refilled : 0..FRONT;
  entries : array [0..FRONT-1] of entry_t;
  entry_count : 0..FRONT;
  append_owner : flow_t;
  append_owner_limit : limit_t;
  any_all, any_new : boolean;
begin
  if cell_input = 0 then
    arrival := NONE;
    arrival_last := false;
  else
    arrival := (cell_input - 1) / 2;
    arrival_last := (cell_input - 1) % 2 = 1;
  end;
  if ring_input = 0 then
    ring_flow := NONE;
    ring_value := 0;
  else
    ring_flow := (ring_input - 1) / (MAX_LIMIT+1);
    ring_value := (ring_input - 1) % (MAX_LIMIT+1);
  end;

  -- State at the clock edge
  o := st;
  st.phase := CYCLE_B;

  -- SCHED write of the op in W
  written := o.w_valid;
  if o.w_valid then
    st.sched[o.w_address] := o.w_word;
  end;
  st.w_valid := false;
  undefine st.w_address;
  undefine st.w_word;

  -- W stage of the cell linked in the last cycle B
  if o.link_write then
    st.link[o.link_write_tail] := o.link_write_cell;
    st.linked[o.link_write_tail] := true;
  end;
  if o.head_write then
    st.head_word[o.head_write_flow] := o.head_write_cell;
  end;
  if o.tail_write then
    st.tail_word[o.tail_write_flow] := o.tail_write_cell;
  end;

  -- ==========================================================================
  -- D: successor and outcome
  -- ==========================================================================

  from_link := false;
  from_linking := false;
  from_cell := false;
  if o.d_serve then
    from_link := o.d_linked;
    from_linking := !from_link & o.link_write & o.link_write_flow = o.d_flow;
    from_cell := !from_link & !from_linking & o.write & o.write_flow = o.d_flow;
    cover "successor forwarded from the LINK write" from_linking;
    cover "successor forwarded from the cell being written" from_cell;
  end;
  has_next := from_link | from_linking | from_cell;
  undefine next_head;
  if from_link then
    next_head := o.link_read;
  elsif from_linking then
    next_head := o.link_write_cell;
  elsif from_cell then
    next_head := o.write_cell;
  end;

  still_ready := o.d_serve & has_next & o.d_enabled & !o.d_exhausted;
  p_is_continue := !o.h_valid & o.r_valid & o.r_kind = OP_CONTINUE;
  d_continue := still_ready & p_is_continue;
  d_append := still_ready & !p_is_continue;
  d_to_park := (o.d_serve & has_next & !still_ready) | o.d_park;
  d_empty := o.d_serve & !has_next;
  undefine park_head;
  if o.d_park then
    park_head := o.d_head;
  elsif d_to_park then
    park_head := next_head;
  end;

  -- ==========================================================================
  -- P: head, limit, enable check, egress room
  -- ==========================================================================

  from_r := !o.h_valid & o.r_valid;
  fresh_ok := false;
  if from_r & o.r_kind = OP_FRESH then
    fresh_ok := o.r_fresh & o.write & o.write_first & o.write_flow = o.r_flow;
  end;
  r_ok := true;
  if from_r & o.r_kind = OP_CONTINUE then
    r_ok := d_continue;
  elsif from_r & o.r_kind = OP_FRESH then
    r_ok := fresh_ok;
  end;
  p_valid := o.h_valid | (from_r & o.r_kind != OP_RING & r_ok);

  undefine p_flow;
  undefine p_head;
  undefine p_limit;
  if o.h_valid then
    p_flow := o.h_flow;
    p_head := o.h_head;
    p_limit := o.h_limit;
  elsif p_valid then
    p_flow := o.r_flow;
    if o.r_kind = OP_LIST then
      p_head := o.r_head;
      if o.r_known then
        p_limit := o.r_limit;
      else
        p_limit := o.sched_read.limit;
      end;
    elsif o.r_kind = OP_PENDING then
      if o.r_parked then
        p_head := o.sched_read.head;
      else
        p_head := o.head_read;
      end;
      p_limit := o.sched_read.limit;
    elsif o.r_kind = OP_CONTINUE then
      p_head := next_head;
      p_limit := o.r_limit;
    else
      p_head := o.write_cell;
      p_limit := o.sched_read.limit;
    end;
  end;

  p_enabled := false;
  if p_valid then
    p_enabled := o.enabled[p_flow];
  end;
  p_serve := p_valid & p_enabled & room;
  p_park := p_valid & !p_enabled;
  p_hold := p_valid & p_enabled & !room;
  cover "op held for egress room" p_hold | !HOLDS;
  cover "parked flow served behind a listed flow"
    p_serve & from_r & o.r_kind = OP_PENDING & o.r_parked & (o.front_count != 0 | o.spill != 0);
  cover "fresh op serves a first cell" p_serve & from_r & o.r_kind = OP_FRESH;
  p_take := fresh_ok;
  p_refill := from_r & o.r_kind = OP_LIST & o.r_read;
  p_ring := from_r & o.r_kind = OP_RING;

  -- ==========================================================================
  -- C: choice of the next op
  -- ==========================================================================

  choose := !p_hold;

  front_from_buffer := o.front_count != 0;
  front_from_refill := !front_from_buffer & p_refill;
  front_from_append := !front_from_buffer & !p_refill & d_append & o.spill = 0;
  front_valid := front_from_buffer | front_from_refill | front_from_append;
  front_last := true;
  front_known := true;
  undefine front_flow;
  undefine front_head;
  undefine front_limit;
  if front_from_buffer then
    front_flow  := o.front[0].flow;
    front_head  := o.front[0].head;
    if o.front[0].known then
      front_limit := o.front[0].limit;
    end;
    front_known := o.front[0].known;
    front_last  := o.front_count = 1;
  elsif front_from_refill then
    front_flow  := o.sched_read.next;
    front_head  := o.sched_read.head;
    front_known := o.spill = 0;
    if front_known then
      front_limit := o.tail_limit;
    end;
  elsif front_from_append then
    front_flow  := o.d_flow;
    front_head  := next_head;
    front_limit := o.d_limit;
  end;
  list_length := o.front_count + o.spill;
  if p_refill then
    list_length := list_length + 1;
  end;
  if d_append then
    list_length := list_length + 1;
  end;

  take_ring := choose & o.ring_request & !o.ring_busy;
  take_list := choose & !take_ring & o.round_left != 0 & front_valid;
  take_new := choose & !take_ring & !take_list & o.candidate_valid & o.candidate_new;
  take_round := choose & !take_ring & !take_list & !take_new & front_valid;
  take_old := choose & !take_ring & !take_list & !take_new & !take_round & o.candidate_valid;
  take_continue := choose & !take_ring & !take_list & !take_new & !take_round & !take_old & p_serve;
  take_fresh := choose & !take_ring & !take_list & !take_new & !take_round & !take_old &
                !take_continue & arrival != NONE & !o.packet_open;
  take_front := take_list | take_round;
  take_pending := take_new | take_old;
  new_round := take_round | take_old;
  list_read := take_front & front_last & o.spill != 0;
  choice_read := list_read | take_pending | take_fresh | take_ring;

  undefine choice_flow;
  if take_ring then
    choice_flow := o.ring_flow;
  elsif take_pending then
    choice_flow := o.candidate;
  elsif take_fresh then
    choice_flow := arrival;
  elsif take_continue then
    choice_flow := p_flow;
  elsif take_front then
    choice_flow := front_flow;
  end;

  -- Front buffer, spill and tail
  pop_front := take_front & front_from_buffer;
  push_refill := p_refill & !(take_front & front_from_refill);
  append_live := d_append & !(take_front & front_from_append);
  kept := o.front_count;
  if pop_front then
    kept := kept - 1;
  end;
  refilled := kept;
  if push_refill then
    assert kept = 0 "refill into an occupied front buffer";
    refilled := kept + 1;
  end;
  append_front := append_live & o.spill = 0 & refilled != FRONT;
  append_word := append_live & !append_front;
  cover "append into a SCHED word" append_word | FLOWS <= FRONT;
  cover "list front refilled from SCHED" p_refill | FLOWS <= FRONT;

  for i : 0..FRONT-1 do
    undefine entries[i];
  end;
  entry_count := kept;
  for i : 0..FRONT-1 do
    if i < kept then
      if pop_front then
        entries[i] := o.front[i+1];
      else
        entries[i] := o.front[i];
      end;
    end;
  end;
  if push_refill then
    entries[0].flow := o.sched_read.next;
    entries[0].head := o.sched_read.head;
    entries[0].known := o.spill = 0;
    if o.spill = 0 then
      entries[0].limit := o.tail_limit;
    else
      undefine entries[0].limit;
    end;
    entry_count := 1;
  end;

  undefine append_owner;
  undefine append_owner_limit;
  if append_word then
    if o.spill != 0 then
      append_owner := o.tail_flow;
      append_owner_limit := o.tail_limit;
    else
      append_owner := entries[entry_count-1].flow;
      assert entries[entry_count-1].known "append behind a front entry of unknown limit";
      append_owner_limit := entries[entry_count-1].limit;
    end;
  end;
  if append_front then
    entries[entry_count].flow := o.d_flow;
    entries[entry_count].head := next_head;
    entries[entry_count].limit := o.d_limit;
    entries[entry_count].known := true;
    entry_count := entry_count + 1;
  end;

  for i : 0..FRONT-1 do
    undefine st.front[i];
    if i < entry_count then
      st.front[i].flow := entries[i].flow;
      st.front[i].head := entries[i].head;
      if o.override_count != 0 & entries[i].flow = o.override_flow then
        st.front[i].limit := o.override_limit;
        st.front[i].known := true;
      else
        if entries[i].known then
          st.front[i].limit := entries[i].limit;
        end;
        st.front[i].known := entries[i].known;
      end;
    end;
  end;
  st.front_count := entry_count;
  st.spill := o.spill;
  if list_read then
    st.spill := st.spill - 1;
  end;
  if append_word then
    st.spill := st.spill + 1;
    st.tail_flow := o.d_flow;
    st.tail_limit := fix(o, o.d_flow, o.d_limit);
  elsif !isundefined(o.tail_limit) then
    st.tail_limit := fix(o, o.tail_flow, o.tail_limit);
  end;
  if take_list then
    st.round_left := o.round_left - 1;
  elsif take_round then
    st.round_left := list_length - 1;
  elsif take_old then
    st.round_left := list_length;
  end;

  -- Flow flags
  for f : flow_t do
    if take_pending & o.candidate = f then
      st.active[f] := true;
      st.parked[f] := false;
      st.served[f] := true;
    end;
    if new_round & !(take_pending & o.candidate = f) then
      st.served[f] := false;
    end;
    -- A fresh op counts as service only once it is valid at P, so a void one
    -- keeps its flow's place among the pending flows.
    if p_take & o.r_flow = f then
      st.active[f] := true;
      st.served[f] := true;
    end;
    if (d_to_park | d_empty) & o.d_flow = f then
      st.active[f] := false;
    end;
    if d_to_park & o.d_flow = f then
      st.parked[f] := true;
    end;
    if (o.d_serve | o.d_park) & o.d_flow = f then
      st.nonempty[f] := o.d_park | has_next;
    end;
    if (p_take | (o.d_serve & from_cell)) & o.write_flow = f then
      st.nonempty[f] := true;
    end;
  end;

  -- ==========================================================================
  -- Stage registers
  -- ==========================================================================

  -- R: loaded from C
  clear_r(st);
  st.sched_address_valid := false;
  undefine st.sched_address;
  st.head_address_valid := false;
  undefine st.head_address;
  if take_ring | take_front | take_pending | take_continue | take_fresh then
    st.r_valid := true;
    if take_ring then
      st.r_kind := OP_RING;
    elsif take_pending then
      st.r_kind := OP_PENDING;
    elsif take_continue then
      st.r_kind := OP_CONTINUE;
    elsif take_fresh then
      st.r_kind := OP_FRESH;
    else
      st.r_kind := OP_LIST;
    end;
    st.r_flow := choice_flow;
    if take_front then
      st.r_head := front_head;
    end;
    if take_continue then
      st.r_limit := fix(o, choice_flow, p_limit);
      st.r_known := true;
    elsif take_front then
      if o.override_count != 0 & choice_flow = o.override_flow then
        st.r_limit := o.override_limit;
        st.r_known := true;
      else
        if front_known then
          st.r_limit := front_limit;
        end;
        st.r_known := front_known;
      end;
    else
      st.r_known := false;
    end;
    st.r_read := choice_read;
    if take_pending then
      st.r_parked := o.parked[o.candidate];
    end;
    if choice_read then
      st.sched_address_valid := true;
      st.sched_address := choice_flow;
    end;
    if take_pending & !o.parked[o.candidate] then
      st.head_address_valid := true;
      st.head_address := o.candidate;
    end;
  end;
  if take_ring then
    st.ring_busy := true;
  end;

  -- Held op and S
  clear_h(st);
  if p_hold then
    st.h_valid := true;
    st.h_flow := p_flow;
    st.h_head := p_head;
    st.h_limit := fix(o, p_flow, p_limit);
  end;
  clear_s(st);
  if p_serve | p_park | p_ring then
    st.s_serve := p_serve;
    st.s_park := p_park;
    st.s_ring := p_ring;
    if p_ring then
      st.s_flow := o.r_flow;
      st.s_enabled := o.enabled[o.r_flow];
      st.s_limit := fix(o, o.r_flow, o.sched_read.limit);
      if written & o.w_address = o.r_flow then
        copy_cell(st.s_head, o.w_word.head);
        copy_flow(st.s_next, o.w_word.next);
      else
        copy_cell(st.s_head, o.sched_read.head);
        copy_flow(st.s_next, o.sched_read.next);
      end;
    else
      st.s_flow := p_flow;
      st.s_enabled := p_enabled;
      st.s_head := p_head;
      st.s_limit := fix(o, p_flow, p_limit);
    end;
  end;
  if p_serve | p_park then
    assert o.owner[p_head] = CELL_QUEUED | (o.write & o.write_cell = p_head) "op head is not a queued cell";
  end;

  -- D consumed, E loaded from D
  st.e_valid := false;
  undefine st.e_address;
  undefine st.e_word;
  if o.d_ring then
    st.e_valid := true;
    st.e_address := o.d_flow;
    if written & o.w_address = o.d_flow then
      copy_flow(st.e_word.next, o.w_word.next);
      copy_cell(st.e_word.head, o.w_word.head);
    else
      copy_flow(st.e_word.next, o.d_next);
      copy_cell(st.e_word.head, o.d_head);
    end;
    st.e_word.limit := o.d_ring_limit;
  elsif d_to_park then
    st.e_valid := true;
    st.e_address := o.d_flow;
    undefine st.e_word.next;
    st.e_word.limit := fix(o, o.d_flow, o.d_limit);
    st.e_word.head := park_head;
  elsif append_word then
    st.e_valid := true;
    st.e_address := append_owner;
    st.e_word.next := o.d_flow;
    st.e_word.limit := fix(o, append_owner, append_owner_limit);
    st.e_word.head := next_head;
  end;

  -- Served cell freed, the free wins over the successor bit set in this edge
  if o.d_serve then
    assert o.owner[o.d_head] = CELL_SENT "freed cell was not sent";
    st.owner[o.d_head] := CELL_FREE;
    st.free[o.d_head] := true;
    st.cooling[o.d_head] := true;
    st.linked[o.d_head] := false;
    undefine st.link[o.d_head];
    for f : flow_t do
      if !isundefined(st.tail_word[f]) then
        if st.tail_word[f] = o.d_head then
          undefine st.tail_word[f];
        end;
      end;
      if !isundefined(st.head_word[f]) then
        if st.head_word[f] = o.d_head then
          undefine st.head_word[f];
        end;
      end;
    end;
  end;
  clear_d(st);

  -- ==========================================================================
  -- Ingress: buffer write, link stage capture, beat 0 of the next cell
  -- ==========================================================================

  st.stage := o.write;
  undefine st.stage_flow;
  undefine st.stage_cell;
  undefine st.stage_tail;
  undefine st.stage_taken;
  if o.write then
    push_queue(st, o.write_flow, o.write_cell);
    st.stage_flow := o.write_flow;
    st.stage_cell := o.write_cell;
    st.stage_taken := p_take | (o.d_serve & from_cell);
    if o.write_first then
      if o.tail_write & o.tail_write_flow = o.write_flow then
        st.stage_tail := o.tail_write_cell;
      else
        copy_cell(st.stage_tail, o.tail_read);
      end;
    else
      st.stage_tail := o.packet_tail;
    end;
    if st.packet_open then
      st.packet_tail := o.write_cell;
    else
      undefine st.packet_tail;
    end;
  end;
  st.write := false;
  undefine st.write_flow;
  undefine st.write_cell;
  undefine st.write_first;
  undefine st.tail_read;

  st.link_write := false;
  undefine st.link_write_flow;
  undefine st.link_write_cell;
  undefine st.link_write_tail;
  st.head_write := false;
  undefine st.head_write_flow;
  undefine st.head_write_cell;
  st.tail_write := false;
  undefine st.tail_write_flow;
  undefine st.tail_write_cell;

  st.assembly := arrival != NONE;
  undefine st.assembly_flow;
  undefine st.assembly_first;
  undefine st.assembly_last;
  if arrival != NONE then
    st.assembly_flow := arrival;
    st.assembly_first := !o.packet_open;
    st.assembly_last := arrival_last;
  end;

  -- The tail register is kept while the list reaches past the front buffer
  if st.spill = 0 & !(st.r_valid & st.r_kind = OP_LIST & st.r_read) then
    undefine st.tail_flow;
    undefine st.tail_limit;
  end;

  -- Ring request raised by the crossing
  if ring_flow != NONE then
    st.ring_request := true;
    st.ring_flow := ring_flow;
    st.ring_value := ring_value;
  end;

  -- ==========================================================================
  -- Every cycle: read outputs expire, cooling ends, search, override
  -- ==========================================================================

  undefine st.sched_read;
  undefine st.head_read;
  for c : cell_t do
    if !(o.d_serve & o.d_head = c) then
      st.cooling[c] := false;
    end;
  end;

  -- The group stage sees the flow picked in this cycle as taken, with the
  -- served flags after the pick. Otherwise a pick that leaves its group or
  -- mode empty gives no candidate for the next cell time.
  any_all := false;
  any_new := false;
  for f : flow_t do
    if o.nonempty[f] & o.enabled[f] & !o.exhausted[f] & !o.active[f] &
       !(take_pending & o.candidate = f) then
      any_all := true;
      if !st.served[f] then
        any_new := true;
      end;
    end;
  end;
  st.candidate_valid := false;
  st.candidate_new := false;
  undefine st.candidate;
  if o.group_valid then
    for f : flow_t do
      if !st.candidate_valid & o.nonempty[f] & o.enabled[f] & !o.exhausted[f] &
         !o.active[f] & (!o.group_new | !o.served[f]) then
        st.candidate_valid := true;
        st.candidate_new := o.group_new;
        st.candidate := f;
      end;
    end;
  end;
  st.group_valid := any_all;
  st.group_new := any_new;

  if o.override_count != 0 then
    st.override_count := o.override_count - 1;
  end;
  if st.override_count = 0 then
    undefine st.override_flow;
    undefine st.override_limit;
  end;

  undefine_dead_words(st);
end;
end;

-- ============================================================================
-- Cycle B: SCHED and FLOW_H reads R, service S, admission, link stage L
-- ============================================================================

-- Inputs: a credit return is 0 for none, else flow and count.
ruleset return_input : 0..FLOWS*MAX_LIMIT; allocation : cell_t; watch : input_t do
rule "cycle B"
  st.phase = CYCLE_B &
  (return_input = 0 | (return_input - 1) % MAX_LIMIT < st.count[(return_input - 1) / MAX_LIMIT]) &
  (watch = NONE | st.watch = NONE & (!st.was_ready[watch] | (st.s_serve & st.s_flow = watch))) &
  (admitting(st) ? st.free[allocation] & !st.cooling[allocation] : allocation = first_cell())
==>
var
  o : state_t;
  return_flow : input_t;
  return_count : 1..MAX_LIMIT;
  f : flow_t;
  ring_taken, consumed, idle, admit : boolean;
  cell : cell_t;
  any_all, any_new : boolean;
begin
  if return_input = 0 then
    return_flow := NONE;
    return_count := 1;
  else
    return_flow := (return_input - 1) / MAX_LIMIT;
    return_count := (return_input - 1) % MAX_LIMIT + 1;
  end;

  -- State at the clock edge
  o := st;
  st.phase := CYCLE_A;

  -- ==========================================================================
  -- R: SCHED and FLOW_H reads, fresh conditions
  -- ==========================================================================

  undefine st.sched_read;
  if o.sched_address_valid then
    copy_word(st.sched_read, o.sched[o.sched_address]);
    if o.r_kind = OP_LIST | o.r_kind = OP_PENDING then
      undefine st.sched[o.sched_address].next;
      undefine st.sched[o.sched_address].head;
    end;
  end;
  undefine st.head_read;
  if o.head_address_valid then
    copy_cell(st.head_read, o.head_word[o.head_address]);
    undefine st.head_word[o.head_address];
  end;
  st.sched_address_valid := false;
  undefine st.sched_address;
  st.head_address_valid := false;
  undefine st.head_address;
  if o.r_valid then
    if o.r_kind = OP_FRESH then
      f := o.r_flow;
      st.r_fresh := !o.nonempty[f] & !o.active[f] & o.enabled[f] & !o.exhausted[f] &
                    !(o.stage & o.stage_flow = f);
    end;
    if !isundefined(o.r_limit) then
      st.r_limit := fix(o, o.r_flow, o.r_limit);
    end;
  end;
  if o.h_valid then
    st.h_limit := fix(o, o.h_flow, o.h_limit);
  end;
  for i : 0..FRONT-1 do
    if i < o.front_count & o.override_count != 0 then
      if o.front[i].flow = o.override_flow then
        st.front[i].limit := o.override_limit;
        st.front[i].known := true;
      end;
    end;
  end;
  if !isundefined(o.tail_limit) then
    st.tail_limit := fix(o, o.tail_flow, o.tail_limit);
  end;

  -- ==========================================================================
  -- S: buffer and LINK read, count, ring decision
  -- ==========================================================================

  clear_d(st);
  if o.s_serve then
    f := o.s_flow;
    assert o.limit[f] != 0 & o.count[f] < o.limit[f] "cell sent without credit";
    assert o.s_limit = o.limit[f] "service used a stale limit";
    pop_queue(st, f, o.s_head);
    st.d_linked := o.linked[o.s_head];
    if o.linked[o.s_head] then
      st.link_read := o.link[o.s_head];
    end;
    cover "return to the flow being served" return_flow = f;
    if !CREDIT_ALL & f != CREDIT_FLOW then
      st.exhausted[f] := false;
    elsif return_flow = f then
      st.count[f] := o.count[f] + 1 - return_count;
      st.exhausted[f] := false;
    else
      st.count[f] := o.count[f] + 1;
      st.exhausted[f] := o.count[f] + 1 = o.s_limit;
    end;
    st.d_exhausted := st.exhausted[f];
  end;

  ring_taken := false;
  if o.s_ring then
    f := o.s_flow;
    assert o.s_limit = o.limit[f] "ring op read a stale limit";
    ring_taken := o.ring_value = 0 | (!o.s_enabled & o.count[f] = 0);
    cover "limit write to a flow in the front buffer"
      ring_taken & exists i : 0..FRONT-1 do i < o.front_count & o.front[i].flow = f end;
    cover "limit write rejected" !ring_taken;
    if ring_taken then
      st.enabled[f] := o.ring_value != 0;
      st.exhausted[f] := false;
      st.limit[f] := o.ring_value;
      st.override_count := 3;
      st.override_flow := f;
      st.override_limit := o.ring_value;
    end;
    st.ring_request := false;
    st.ring_busy := false;
    undefine st.ring_flow;
    undefine st.ring_value;
  end;

  if o.s_serve | o.s_park | ring_taken then
    st.d_serve := o.s_serve;
    st.d_park := o.s_park;
    st.d_ring := ring_taken;
    st.d_enabled := o.s_enabled;
    st.d_flow := o.s_flow;
    copy_cell(st.d_head, o.s_head);
    st.d_limit := o.s_limit;
    if ring_taken then
      copy_flow(st.d_next, o.s_next);
      st.d_ring_limit := o.ring_value;
    end;
  end;
  clear_s(st);

  -- E: SCHED write flops loaded
  st.w_valid := o.e_valid;
  undefine st.w_address;
  undefine st.w_word;
  if o.e_valid then
    st.w_address := o.e_address;
    st.w_word := o.e_word;
    st.w_word.limit := fix(o, o.e_address, o.e_word.limit);
  end;
  st.e_valid := false;
  undefine st.e_address;
  undefine st.e_word;

  -- ==========================================================================
  -- Ingress: admission and allocation Q, link stage L
  -- ==========================================================================

  if o.assembly then
    if o.assembly_first then
      admit := admitting(o);
      st.packet_open := !o.assembly_last;
      st.packet_drop := !admit;
      st.packet_flow := o.assembly_flow;
      st.packet_cells := 1;
    else
      admit := admitting(o);
      st.packet_open := !o.assembly_last;
      if st.packet_open then
        st.packet_cells := o.packet_cells + 1;
      end;
    end;
    if !st.packet_open then
      st.packet_drop := false;
      undefine st.packet_flow;
      undefine st.packet_cells;
    end;
    if admit then
      assert free_cells(o) != 0 "admitted cell finds no free cell";
      cell := allocation;
      st.free[cell] := false;
      st.owner[cell] := CELL_ALLOCATED;
      st.write := true;
      st.write_flow := o.assembly_flow;
      st.write_cell := cell;
      st.write_first := o.assembly_first;
      if o.assembly_first then
        copy_cell(st.tail_read, o.tail_word[o.assembly_flow]);
      end;
    end;
  end;
  st.assembly := false;
  undefine st.assembly_flow;
  undefine st.assembly_first;
  undefine st.assembly_last;

  if o.stage then
    f := o.stage_flow;
    st.tail_write := true;
    st.tail_write_flow := f;
    st.tail_write_cell := o.stage_cell;
    if !o.stage_taken then
      if !o.nonempty[f] then
        st.head_write := true;
        st.head_write_flow := f;
        st.head_write_cell := o.stage_cell;
        st.nonempty[f] := true;
      else
        st.link_write := true;
        st.link_write_flow := f;
        st.link_write_cell := o.stage_cell;
        st.link_write_tail := o.stage_tail;
      end;
    end;
  end;
  st.stage := false;
  undefine st.stage_flow;
  undefine st.stage_cell;
  undefine st.stage_tail;
  undefine st.stage_taken;

  -- ==========================================================================
  -- Every cycle: search, returns, override
  -- ==========================================================================

  any_all := false;
  any_new := false;
  for g : flow_t do
    if o.nonempty[g] & o.enabled[g] & !o.exhausted[g] & !o.active[g] then
      any_all := true;
      if !o.served[g] then
        any_new := true;
      end;
    end;
  end;
  st.candidate_valid := false;
  st.candidate_new := false;
  undefine st.candidate;
  if o.group_valid then
    for g : flow_t do
      if !st.candidate_valid & o.nonempty[g] & o.enabled[g] & !o.exhausted[g] &
         !o.active[g] & (!o.group_new | !o.served[g]) then
        st.candidate_valid := true;
        st.candidate_new := o.group_new;
        st.candidate := g;
      end;
    end;
  end;
  st.group_valid := any_all;
  st.group_new := any_new;

  if return_flow != NONE & !(o.s_serve & o.s_flow = return_flow) then
    st.count[return_flow] := o.count[return_flow] - return_count;
    st.exhausted[return_flow] := false;
  end;

  if o.override_count != 0 & !ring_taken then
    st.override_count := o.override_count - 1;
  end;
  if st.override_count = 0 then
    undefine st.override_flow;
    undefine st.override_limit;
  end;

  -- ==========================================================================
  -- Watch on one ready flow: idle cell times and time to service
  -- ==========================================================================

  -- One flow at a time is watched, from the cell time in which it becomes ready
  -- or has just been served until it stops being ready. The watch counts
  -- service opportunities. It flags an idle cell time once READY_WAIT have
  -- passed, and SERVE_WAIT without a service of the flow. Ring ops, park ops
  -- and egress holds take their cell time by design, so they neither count as
  -- idle nor age the watch.
  consumed := o.s_ring | o.s_park | o.h_valid;
  idle := !o.s_serve & !consumed;
  if o.watch != NONE then
    assert o.watch_served | o.watch_age < SERVE_WAIT "ready flow not served in time";
    if idle & o.watch_age >= READY_WAIT then
      error "cell time idle while a ready flow holds a cell";
    end;
    if !ready(st, o.watch) then
      st.watch := NONE;
      undefine st.watch_served;
      undefine st.watch_age;
    else
      if o.s_serve & o.s_flow = o.watch then
        st.watch_served := true;
      end;
      if !consumed & o.watch_age < SERVE_WAIT & !(st.watch_served & o.watch_age >= READY_WAIT) then
        st.watch_age := o.watch_age + 1;
      end;
    end;
  elsif watch != NONE & ready(st, watch) then
    st.watch := watch;
    st.watch_served := false;
    st.watch_age := 0;
  end;
  for g : flow_t do
    st.was_ready[g] := ready(st, g);
  end;

  undefine_dead_words(st);
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every cell free or owned once"
  forall c : cell_t do
    (st.owner[c] = CELL_FREE) = st.free[c] &
    (st.owner[c] = CELL_QUEUED ->
       exists f : flow_t do
         exists i : 0..CELLS-1 do i < st.queue_length[f] & st.queue[f][i] = c end
       end)
  end;

invariant "credit count within the limit"
  forall f : flow_t do
    st.limit[f] = 0 | st.count[f] <= st.limit[f]
  end;

invariant "SCHED limits agree outside a ring write"
  (st.ring_busy | st.override_count != 0) |
  forall f : flow_t do st.sched[f].limit = st.limit[f] end;
