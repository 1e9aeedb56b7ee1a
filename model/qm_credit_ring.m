-- ============================================================================
-- qm_credit_ring.m : credit return and register ring message model
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- Flows share no credit state, so one flow is where a cell, a return and a
-- limit write meet. The link holds two returns of 1 to 3 credits.
const
  FLOWS          : 1;
  MAX_LIMIT      : 3;
  MAX_RETURN     : 3;
  RETURN_SLOTS   : 2;
  RESPONSE_SLOTS : 2;

type
  flow_t     : 0..FLOWS-1;
  limit_t    : 0..MAX_LIMIT;
  credit_t   : 1..MAX_RETURN;
  phase_t    : enum { CORE_RUN, CORE_RESET, CORE_SWEEP };
  op_t       : enum { OP_READ, OP_WRITE };
  status_t   : enum { ST_OK, ST_REJECTED, ST_BUSY, ST_ABORTED };

  request_t : record
    op    : op_t;
    flow  : flow_t;
    value : limit_t;
  end;

  response_t : record
    status : status_t;
    op     : op_t;
    flow   : flow_t;
    value  : limit_t;
  end;

  return_t : record
    flow  : flow_t;
    count : credit_t;
    stale_ghost : boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

-- Names ending in _ghost are checker state with no flop behind them.
var
  -- ring master and ring wires
  master_busy           : boolean;
  master_request        : request_t;
  abort_allowed_ghost   : boolean;
  master_executed_ghost : boolean;
  to_node_full          : boolean;
  to_node               : request_t;
  to_master             : array [0..RESPONSE_SLOTS-1] of response_t;
  to_master_count       : 0..RESPONSE_SLOTS;

  -- ring side of the node
  ring_in_reset         : boolean;
  core_reset_sync       : boolean;
  pending               : boolean;
  request               : request_t;
  request_old_ghost     : boolean;
  request_stable_ghost  : boolean;
  ring_request          : boolean;
  ack_sync              : boolean;
  answered              : boolean;
  answer_status         : status_t;
  answer_value          : limit_t;
  answer_tag            : boolean;
  answer_old_ghost      : boolean;

  -- core side of the node
  phase                 : phase_t;
  ring_reset_sync       : boolean;
  request_sync          : boolean;
  core_valid            : boolean;
  core_request          : request_t;
  core_old_ghost        : boolean;
  acknowledge           : boolean;
  held_tag              : boolean;
  held_status           : status_t;
  held_value            : limit_t;
  held_old_ghost        : boolean;
  held_stable_ghost     : boolean;

  -- credits and the downstream hop
  limit                 : array [flow_t] of limit_t;
  in_flight             : array [flow_t] of limit_t;
  allocation            : array [flow_t] of limit_t;
  link_cells            : array [flow_t] of limit_t;
  down_buffer           : array [flow_t] of limit_t;
  down_owed             : array [flow_t] of limit_t;
  returns               : array [0..RETURN_SLOTS-1] of return_t;
  return_count          : 0..RETURN_SLOTS;

  quiet                 : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function fresh_returns(f : flow_t) : 0..RETURN_SLOTS*MAX_RETURN;
var sum : 0..RETURN_SLOTS*MAX_RETURN;
begin
  sum := 0;
  for i : 0..RETURN_SLOTS-1 do
    if i < return_count then
      if returns[i].flow = f & !returns[i].stale_ghost then
        sum := sum + returns[i].count;
      end;
    end;
  end;
  return sum;
end;

function cells_out(f : flow_t) : 0..3*MAX_LIMIT+RETURN_SLOTS*MAX_RETURN;
begin
  return link_cells[f] + down_buffer[f] + down_owed[f] + fresh_returns(f);
end;

function stale_returns() : boolean;
begin
  for i : 0..RETURN_SLOTS-1 do
    if i < return_count then
      if returns[i].stale_ghost then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure send_to_master(status : status_t; op : op_t; f : flow_t; value : limit_t);
begin
  assert to_master_count < RESPONSE_SLOTS "response slots overrun";
  to_master[to_master_count].status := status;
  to_master[to_master_count].op     := op;
  to_master[to_master_count].flow   := f;
  to_master[to_master_count].value  := value;
  to_master_count := to_master_count + 1;
end;

procedure clear_answer();
begin
  answered := false;
  undefine answer_status;
  undefine answer_value;
  undefine answer_tag;
  undefine answer_old_ghost;
end;

procedure master_sends();
begin
  master_busy := true;
  abort_allowed_ghost := phase = CORE_RESET & !core_reset_sync;
  master_executed_ghost := false;
  to_node := master_request;
  to_node_full := true;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  master_busy           := false;
  undefine master_request;
  abort_allowed_ghost   := false;
  master_executed_ghost := false;
  to_node_full          := false;
  undefine to_node;
  for i : 0..RESPONSE_SLOTS-1 do
    undefine to_master[i];
  end;
  to_master_count       := 0;

  ring_in_reset         := false;
  core_reset_sync       := false;
  pending               := false;
  undefine request;
  request_old_ghost     := false;
  request_stable_ghost  := false;
  ring_request          := false;
  ack_sync              := false;
  clear_answer();

  phase                 := CORE_RUN;
  ring_reset_sync       := false;
  request_sync          := false;
  core_valid            := false;
  undefine core_request;
  core_old_ghost        := false;
  acknowledge           := false;
  held_tag              := false;
  undefine held_status;
  undefine held_value;
  held_old_ghost        := false;
  held_stable_ghost     := false;

  for f : flow_t do
    limit[f]       := 0;
    in_flight[f]   := 0;
    allocation[f]  := 0;
    link_cells[f]  := 0;
    down_buffer[f] := 0;
    down_owed[f]   := 0;
  end;
  for i : 0..RETURN_SLOTS-1 do
    undefine returns[i];
  end;
  return_count := 0;

  quiet := false;
end;

-- ============================================================================
-- Ring master
-- ============================================================================

ruleset f : flow_t; v : limit_t do
  rule "master writes LIMIT"
    !master_busy & !ring_in_reset & !to_node_full
  ==>
  begin
    master_request.op    := OP_WRITE;
    master_request.flow  := f;
    master_request.value := v;
    master_sends();
  end;
end;

ruleset f : flow_t do
  rule "master reads LIMIT"
    !master_busy & !ring_in_reset & !to_node_full
  ==>
  begin
    master_request.op    := OP_READ;
    master_request.flow  := f;
    master_request.value := 0;
    master_sends();
  end;
end;

rule "master takes response"
  to_master_count > 0 & !ring_in_reset
==>
var message : response_t;
begin
  message := to_master[0];
  for i : 0..RESPONSE_SLOTS-2 do
    to_master[i] := to_master[i+1];
  end;
  undefine to_master[RESPONSE_SLOTS-1];
  to_master_count := to_master_count - 1;

  assert master_busy "response with no request pending";
  assert message.status != ST_BUSY "BUSY with one request pending";
  assert message.op = master_request.op & message.flow = master_request.flow "response to another request";
  cover "ABORTED" message.status = ST_ABORTED;
  cover "REJECTED" message.status = ST_REJECTED;
  if message.status = ST_ABORTED then
    assert abort_allowed_ghost "ABORTED without a core reset";
  elsif master_request.op = OP_WRITE then
    if message.status = ST_OK then
      assert message.value = master_request.value "write response value";
    else
      assert message.status = ST_REJECTED & master_request.value != 0 "write status";
    end;
  else
    assert message.status = ST_OK "read status";
  end;

  master_busy := false;
  abort_allowed_ghost := false;
  master_executed_ghost := false;
  undefine master_request;
end;

-- ============================================================================
-- Ring side of the node
-- ============================================================================

rule "node takes request"
  to_node_full & !ring_in_reset
==>
begin
  if pending then
    send_to_master(ST_BUSY, to_node.op, to_node.flow, 0);
  else
    pending := true;
    request := to_node;
    request_old_ghost := false;
    request_stable_ghost := false;
  end;
  to_node_full := false;
  undefine to_node;
end;

-- The core side's copy of the ring reset falls two core cycles after the ring
-- side leaves reset, and the ring side needs two ring cycles to raise a line.
rule "node raises request"
  pending & !answered & !ack_sync & !ring_request & !core_reset_sync &
  !ring_in_reset & !ring_reset_sync
==>
begin
  ring_request := true;
  request_stable_ghost := true;
end;

rule "node takes answer"
  ring_request & ack_sync & !core_reset_sync & !ring_in_reset
==>
begin
  assert held_stable_ghost "answer fields sampled while changing";
  answered         := true;
  answer_status    := held_status;
  answer_value     := held_value;
  answer_tag       := held_tag;
  answer_old_ghost := held_old_ghost;
  ring_request     := false;
end;

rule "node sends answer"
  answered & !ring_in_reset
==>
begin
  if answer_tag then
    if answer_status != ST_ABORTED then
      assert !answer_old_ghost "stale answer delivered";
    end;
    send_to_master(answer_status, request.op, request.flow, answer_value);
    pending := false;
  else
    cover "orphaned answer dropped" true;
  end;
  clear_answer();
end;

rule "ack synchronizer"
  ack_sync != acknowledge
==>
begin
  ack_sync := acknowledge;
end;

-- ============================================================================
-- Core side of the node
-- ============================================================================

rule "request synchronizer"
  request_sync != ring_request
==>
begin
  request_sync := ring_request;
end;

rule "core takes request"
  request_sync & !core_valid & !acknowledge & phase != CORE_RESET
==>
begin
  assert request_stable_ghost "request fields sampled while changing";
  core_valid     := true;
  core_request   := request;
  core_old_ghost := request_old_ghost;
  held_tag       := !ring_reset_sync;
  held_stable_ghost := false;
end;

rule "core answers"
  core_valid & phase = CORE_RUN
==>
var f : flow_t;
begin
  f := core_request.flow;
  held_status := ST_OK;
  if core_request.op = OP_READ then
    held_value := limit[f];
  elsif core_request.value = 0 then
    limit[f] := 0;
    held_value := 0;
  elsif limit[f] = 0 & in_flight[f] = 0 then
    limit[f] := core_request.value;
    allocation[f] := core_request.value;
    held_value := limit[f];
  else
    held_status := ST_REJECTED;
    held_value := limit[f];
  end;

  if !core_old_ghost & pending & master_busy then
    assert !master_executed_ghost "request carried out twice";
    master_executed_ghost := true;
  end;

  held_old_ghost := core_old_ghost;
  held_stable_ghost := true;
  acknowledge := request_sync;
  core_valid := false;
  undefine core_request;
  core_old_ghost := false;
end;

rule "core lowers acknowledge"
  acknowledge & !request_sync
==>
begin
  acknowledge := false;
end;

-- ============================================================================
-- Ring reset
-- ============================================================================

-- The master learns of the reset and sends its request again later.
rule "ring reset asserted"
  !ring_in_reset & !quiet
==>
begin
  ring_in_reset         := true;
  master_busy           := false;
  abort_allowed_ghost   := false;
  master_executed_ghost := false;
  undefine master_request;
  to_node_full          := false;
  undefine to_node;
  for i : 0..RESPONSE_SLOTS-1 do
    undefine to_master[i];
  end;
  to_master_count       := 0;
  pending               := false;
  ring_request          := false;
  request_old_ghost     := true;
  clear_answer();
end;

rule "core side sees ring reset"
  ring_in_reset & !ring_reset_sync
==>
begin
  ring_reset_sync := true;
  held_tag        := false;
  held_stable_ghost := false;
  held_old_ghost  := true;
  core_old_ghost  := true;
end;

-- A ring reset held low for five ring cycles or more keeps the ring side in
-- reset until the core side has seen the reset and the dropped line, and the
-- acknowledge of an answer that the reset orphaned has fallen on the ring
-- side. A shorter reset lets that acknowledge answer the next request.
rule "ring side leaves ring reset"
  ring_in_reset & ring_reset_sync & !request_sync & !acknowledge & !ack_sync
==>
begin
  ring_in_reset := false;
end;

rule "core side leaves ring reset"
  ring_reset_sync & !ring_in_reset
==>
begin
  ring_reset_sync := false;
end;

-- ============================================================================
-- Core reset (also a reset of the link)
-- ============================================================================

rule "core reset asserted"
  phase != CORE_RESET & !quiet
==>
begin
  phase := CORE_RESET;
  if master_busy then
    abort_allowed_ghost := true;
  end;
  core_valid := false;
  undefine core_request;
  core_old_ghost := false;

  -- The acknowledge is reset with the rest of the core side. Kept through the
  -- reset, it can answer the next request with this answer's data.
  acknowledge := false;

  for f : flow_t do
    limit[f]       := 0;
    in_flight[f]   := 0;
    allocation[f]  := 0;
    link_cells[f]  := 0;
    down_buffer[f] := 0;
    down_owed[f]   := 0;
  end;
  for i : 0..RETURN_SLOTS-1 do
    if i < return_count then
      returns[i].stale_ghost := true;
    end;
  end;
end;

-- The ring side drops its line at the edge after it sees the reset, and a
-- line that was high gets an ABORTED answer with a set tag.
rule "ring side sees core reset"
  phase = CORE_RESET & !core_reset_sync
==>
begin
  core_reset_sync := true;
  if ring_request & !ring_in_reset then
    answered         := true;
    answer_status    := ST_ABORTED;
    answer_value     := 0;
    answer_tag       := true;
    answer_old_ghost := false;
  end;
  ring_request := false;
end;

-- A core reset lasts at least five ring cycles, so the ring side has dropped
-- its line and the core side has seen it fall before the core leaves reset.
rule "core leaves reset"
  phase = CORE_RESET & core_reset_sync & !request_sync
==>
begin
  phase := CORE_SWEEP;
end;

rule "ring side leaves core reset"
  core_reset_sync & phase != CORE_RESET
==>
begin
  core_reset_sync := false;
end;

-- The sweep lasts 258 core cycles. The downstream hop must deliver every
-- return still on the link by then, because a stale return after the sweep
-- lowers the count of a flow that the ring may already have enabled again.
rule "sweep ends"
  phase = CORE_SWEEP & !core_reset_sync & !stale_returns()
==>
begin
  phase := CORE_RUN;
end;

-- ============================================================================
-- Cells and credits
-- ============================================================================

ruleset f : flow_t do
  rule "cell sent"
    phase = CORE_RUN & limit[f] != 0 & in_flight[f] < limit[f]
  ==>
  begin
    in_flight[f]  := in_flight[f] + 1;
    link_cells[f] := link_cells[f] + 1;
  end;

  rule "downstream takes cell"
    link_cells[f] > 0
  ==>
  begin
    link_cells[f] := link_cells[f] - 1;
    assert down_buffer[f] < allocation[f] "downstream buffer overrun";
    down_buffer[f] := down_buffer[f] + 1;
  end;

  rule "downstream forwards cell"
    down_buffer[f] > 0
  ==>
  begin
    down_buffer[f] := down_buffer[f] - 1;
    down_owed[f]   := down_owed[f] + 1;
  end;
end;

ruleset f : flow_t; k : credit_t do
  rule "downstream returns credits"
    down_owed[f] >= k & return_count < RETURN_SLOTS
  ==>
  begin
    returns[return_count].flow  := f;
    returns[return_count].count := k;
    returns[return_count].stale_ghost := false;
    return_count := return_count + 1;
    down_owed[f] := down_owed[f] - k;
  end;
end;

rule "credit return arrives"
  return_count > 0
==>
var entry : return_t;
begin
  entry := returns[0];
  for i : 0..RETURN_SLOTS-2 do
    returns[i] := returns[i+1];
  end;
  undefine returns[RETURN_SLOTS-1];
  return_count := return_count - 1;

  cover "return during reset or sweep" phase != CORE_RUN;
  cover "return to a disabled flow" phase = CORE_RUN & limit[entry.flow] = 0 & in_flight[entry.flow] > 0;
  if phase = CORE_RUN then
    if entry.count > in_flight[entry.flow] then
      in_flight[entry.flow] := 0;
    else
      in_flight[entry.flow] := in_flight[entry.flow] - entry.count;
    end;
  end;
end;

-- Once resets stop, every request must still be answered and every credit
-- come back.
rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credit conservation"
  forall f : flow_t do
    (phase = CORE_RUN -> in_flight[f] = cells_out(f)) &
    (phase != CORE_RUN -> in_flight[f] = 0)
  end;

invariant "cells in flight within the limit"
  forall f : flow_t do
    cells_out(f) <= allocation[f] &
    (limit[f] = 0 | in_flight[f] <= limit[f])
  end;

liveness "every request answered and credits drained"
  quiet & !master_busy & phase = CORE_RUN & to_master_count = 0 &
  forall f : flow_t do in_flight[f] = 0 end;
