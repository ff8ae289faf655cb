--------------------------------------------------------------------------------
-- rnc_bank.m                       Bank pipeline and top scheduling, per cycle
--------------------------------------------------------------------------------

-- Sizes. run_models.sh runs the constants below as the first size, then each
-- further size with the constants it names replaced.
--   size two_banks
--   size one_bank: BANKS 1, WAYS 2, ENTRIES 3
const
  BANKS             : 2;
  POINTERS          : 3;
  WAYS              : 1;
  ENTRIES           : 2;
  POOL              : 2;
  TAGS_PORT0        : 2;
  TAGS_PORT1        : 1;
  OWN_DEPTH         : 4;
  INPUT_DEPTH       : 2;
  RSP_CREDITS       : 1;
  RETRY_CREDITS     : 1;

  -- True also asks a free retry credit of a candidate from the retry queue.
  -- That deadlocks a port whose retry queue holds every retry credit.
  RETRY_NEEDS_CREDIT : false;

  -- Port 1 stops taking responses, and liveness is asked of port 0 only
  PORT1_STALLS : false;

  PORTS        : 2;
  TAGS         : (TAGS_PORT0 > TAGS_PORT1 ? TAGS_PORT0 : TAGS_PORT1);

--------------------------------------------------------------------------------
-- Types
--------------------------------------------------------------------------------

type
  port_t  : 0..PORTS - 1;
  bank_t  : 0..BANKS - 1;
  tag_t   : 0..TAGS - 1;
  ptr_t   : 0..POINTERS - 1;
  way_t   : 0..WAYS - 1;
  entry_t : 0..ENTRIES - 1;
  pool_t  : 0..POOL - 1;

  entry_state_t : enum { E_FREE, E_WAITING, E_FILLING, E_REPLAYING };
  slot_kind_t   : enum { K_WALK, K_REPLAY, K_FILL };
  grant_kind_t  : enum { G_NONE, G_NEW, G_RETRY, G_REPLAY };
  action_t      : enum { A_NONE, A_HIT, A_APPEND, A_ALLOCATE, A_RETRY,
                         A_REPLAY, A_FILL };

  -- Walker port at the top
  walk_t : record
    busy : boolean;
    ptr  : ptr_t;
  end;

  response_t : record
    tag  : tag_t;
    node : ptr_t;
  end;

  reserve_t : record
    kind : grant_kind_t;
    bank : bank_t;
  end;

  port_state_t : record
    walk          : array [tag_t] of walk_t;
    input_queue   : array [0..INPUT_DEPTH - 1] of tag_t;
    input_count   : 0..INPUT_DEPTH;
    retry_queue   : array [0..RETRY_CREDITS - 1] of tag_t;
    retry_count   : 0..RETRY_CREDITS;
    rsp_queue     : array [0..RSP_CREDITS - 1] of response_t;
    rsp_count     : 0..RSP_CREDITS;
    rsp_credits   : 0..RSP_CREDITS;
    retry_credits : 0..RETRY_CREDITS;
    reserve       : array [1..4] of reserve_t;
  end;

  -- Bank
  slot_t : record
    valid   : boolean;
    kind    : slot_kind_t;
    port    : port_t;
    tag     : tag_t;
    ptr     : ptr_t;
    entry   : entry_t;
    matched : boolean;
    hit     : boolean;
    way     : way_t;
  end;

  output_t : record
    valid : boolean;
    port  : port_t;
    retry : boolean;
    node  : ptr_t;
    tag   : tag_t;
  end;

  line_t : record
    valid : boolean;
    ptr   : ptr_t;
  end;

  miss_entry_t : record
    state     : entry_state_t;
    ptr       : ptr_t;
    way       : way_t;
    head      : pool_t;
    tail      : pool_t;
    next_push : pool_t;
  end;

  pending_t : record
    used : boolean;
    port : port_t;
    tag  : tag_t;
    next : pool_t;
  end;

  own_t : record
    kind  : slot_kind_t;
    port  : port_t;
    entry : entry_t;
  end;

  bank_state_t : record
    stage_i      : slot_t;
    stage_t      : slot_t;
    stage_d      : output_t;
    stage_o      : output_t;
    tags         : array [way_t] of line_t;
    data         : array [way_t] of ptr_t;
    entry        : array [entry_t] of miss_entry_t;
    pool         : array [pool_t] of pending_t;
    replay_queue : array [0..ENTRIES - 1] of entry_t;
    replay_count : 0..ENTRIES;
    fill_valid   : boolean;
    fill_entry   : entry_t;
    fill_pushed  : boolean;
    credits      : 0..OWN_DEPTH;
    own_push     : boolean;
    own_req      : own_t;
    own_queue    : array [0..OWN_DEPTH - 1] of own_t;
    own_count    : 0..OWN_DEPTH;
    round_robin  : port_t;
  end;

  port_array_t : array [port_t] of port_state_t;
  bank_array_t : array [bank_t] of bank_state_t;

  -- Inputs still open at the last edge, from the state before it
  edge_t : record
    may_issue : array [port_t] of boolean;
    may_take  : array [port_t] of boolean;
    may_fill  : array [bank_t] of boolean;
  end;

var
  ports           : port_array_t;
  banks           : bank_array_t;
  edge            : edge_t;

--------------------------------------------------------------------------------
-- Helpers
--------------------------------------------------------------------------------

function bank_of(p : ptr_t) : bank_t;
begin
  return p % BANKS;
end;

-- Tables
function pool_available(b : bank_t) : boolean;
begin
  return exists k : pool_t do !banks[b].pool[k].used endexists;
end;

function first_free_pool(b : bank_t) : pool_t;
begin
  for k : pool_t do
    if !banks[b].pool[k].used then
      return k;
    endif;
  endfor;
  error "pending pool is full";
  return 0;
end;

function entry_available(b : bank_t) : boolean;
begin
  return exists e : entry_t do banks[b].entry[e].state = E_FREE endexists;
end;

function first_free_entry(b : bank_t) : entry_t;
begin
  for e : entry_t do
    if banks[b].entry[e].state = E_FREE then
      return e;
    endif;
  endfor;
  error "miss table is full";
  return 0;
end;

function way_reserved(b : bank_t; w : way_t) : boolean;
begin
  return exists e : entry_t do
    banks[b].entry[e].state != E_FREE & banks[b].entry[e].way = w
  endexists;
end;

function way_held_by_other(b : bank_t; w : way_t; e : entry_t) : boolean;
begin
  return exists x : entry_t do
    x != e & banks[b].entry[x].state != E_FREE & banks[b].entry[x].way = w
  endexists;
end;

function way_available(b : bank_t) : boolean;
begin
  return exists w : way_t do !way_reserved(b, w) endexists;
end;

-- Walker port candidate
function candidate_valid(p : port_t) : boolean;
begin
  return ports[p].retry_count > 0 | ports[p].input_count > 0;
end;

function candidate_tag(p : port_t) : tag_t;
begin
  if ports[p].retry_count > 0 then
    return ports[p].retry_queue[0];
  endif;
  return ports[p].input_queue[0];
end;

function eligible(p : port_t) : boolean;
begin
  if ports[p].rsp_credits = 0 then
    return false;
  endif;
  if ports[p].retry_count > 0 then
    return !RETRY_NEEDS_CREDIT | ports[p].retry_credits > 0;
  endif;
  return ports[p].retry_credits > 0;
end;

function tag_limit(p : port_t) : 1..TAGS;
begin
  if p = 0 then
    return TAGS_PORT0;
  endif;
  return TAGS_PORT1;
end;

function idle_tag_exists(p : port_t) : boolean;
begin
  return exists t : tag_t do t < tag_limit(p) & !ports[p].walk[t].busy endexists;
end;

function first_idle_tag(p : port_t) : tag_t;
begin
  for t : tag_t do
    if t < tag_limit(p) & !ports[p].walk[t].busy then
      return t;
    endif;
  endfor;
  error "no idle walk tag";
  return 0;
end;

-- Stage T decision, from the registers at the start of the cycle
function t_action(b : bank_t) : action_t;
var
  slot   : slot_t;
  result : action_t;
begin
  slot := banks[b].stage_t;
  if !slot.valid then
    return A_NONE;
  endif;
  if slot.kind = K_FILL then
    return A_FILL;
  endif;
  if slot.kind = K_REPLAY then
    return A_REPLAY;
  endif;
  if slot.hit then
    return A_HIT;
  endif;

  result := A_RETRY;
  if slot.matched then
    switch banks[b].entry[slot.entry].state
    case E_WAITING, E_FILLING:
      if pool_available(b) then
        result := A_APPEND;
      endif;
    case E_REPLAYING:
      result := A_RETRY;
    else
      error "stage T matched a free miss-table entry";
    endswitch;
  elsif entry_available(b) & pool_available(b) & way_available(b) then
    result := A_ALLOCATE;
  endif;
  return result;
end;

--------------------------------------------------------------------------------
-- Queue operations on the next state
--------------------------------------------------------------------------------

procedure pop_input(var port : port_state_t);
begin
  for k := 0 to INPUT_DEPTH - 1 do
    if k + 1 < port.input_count then
      port.input_queue[k] := port.input_queue[k + 1];
    else
      undefine port.input_queue[k];
    endif;
  endfor;
  port.input_count := port.input_count - 1;
end;

procedure pop_retry(var port : port_state_t);
begin
  for k := 0 to RETRY_CREDITS - 1 do
    if k + 1 < port.retry_count then
      port.retry_queue[k] := port.retry_queue[k + 1];
    else
      undefine port.retry_queue[k];
    endif;
  endfor;
  port.retry_count := port.retry_count - 1;
end;

procedure pop_response(var port : port_state_t);
begin
  for k := 0 to RSP_CREDITS - 1 do
    if k + 1 < port.rsp_count then
      port.rsp_queue[k] := port.rsp_queue[k + 1];
    else
      undefine port.rsp_queue[k];
    endif;
  endfor;
  port.rsp_count := port.rsp_count - 1;
end;

procedure pop_own(var bank : bank_state_t);
begin
  for k := 0 to OWN_DEPTH - 1 do
    if k + 1 < bank.own_count then
      bank.own_queue[k] := bank.own_queue[k + 1];
    else
      undefine bank.own_queue[k];
    endif;
  endfor;
  bank.own_count := bank.own_count - 1;
end;

procedure pop_replay(var bank : bank_state_t);
begin
  for k := 0 to ENTRIES - 1 do
    if k + 1 < bank.replay_count then
      bank.replay_queue[k] := bank.replay_queue[k + 1];
    else
      undefine bank.replay_queue[k];
    endif;
  endfor;
  bank.replay_count := bank.replay_count - 1;
end;

procedure clear_slot(var slot : slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_output(var output : output_t);
begin
  undefine output;
  output.valid := false;
end;

--------------------------------------------------------------------------------
-- Walker side: take a response, issue a request
--------------------------------------------------------------------------------

procedure walker_take(p : port_t);
var head : response_t;
begin
  head := ports[p].rsp_queue[0];
  assert ports[p].walk[head.tag].busy "response for an idle walk";
  assert head.node = ports[p].walk[head.tag].ptr "walker receives the wrong node";
  ports[p].walk[head.tag].busy := false;
  undefine ports[p].walk[head.tag].ptr;
  pop_response(ports[p]);
  ports[p].rsp_credits := ports[p].rsp_credits + 1;
end;

procedure walker_issue(p : port_t; ptr : ptr_t);
var t : tag_t;
begin
  t := first_idle_tag(p);
  ports[p].walk[t].busy := true;
  ports[p].walk[t].ptr := ptr;
  ports[p].input_queue[ports[p].input_count] := t;
  ports[p].input_count := ports[p].input_count + 1;
end;

--------------------------------------------------------------------------------
-- Stage X: own-slot grants, then walker grants
--------------------------------------------------------------------------------

procedure schedule(var next_ports : port_array_t; var next_banks : bank_array_t;
                   first : bank_t);
var
  taken   : array [port_t] of boolean;
  own     : array [bank_t] of boolean;
  done    : boolean;
  b       : bank_t;
  p       : port_t;
  t       : tag_t;
  head    : own_t;
begin
  for q : port_t do
    taken[q] := false;
  endfor;

  -- oldest own-slot request; among replays for one port, bank first wins
  for k := 0 to BANKS - 1 do
    b := (first + k) % BANKS;
    own[b] := false;
    if banks[b].own_count > 0 then
      head := banks[b].own_queue[0];
      if head.kind = K_FILL then
        own[b] := true;
      elsif !taken[head.port] & ports[head.port].rsp_credits > 0 then
        own[b] := true;
        taken[head.port] := true;
      endif;
    endif;
  endfor;

  for c : bank_t do
    clear_slot(next_banks[c].stage_i);
    if own[c] then
      head := banks[c].own_queue[0];
      next_banks[c].stage_i.valid := true;
      next_banks[c].stage_i.kind := head.kind;
      next_banks[c].stage_i.entry := head.entry;
      if head.kind = K_REPLAY then
        next_banks[c].stage_i.port := head.port;
        next_ports[head.port].rsp_credits := next_ports[head.port].rsp_credits - 1;
        next_ports[head.port].reserve[1].kind := G_REPLAY;
        next_ports[head.port].reserve[1].bank := c;
      endif;
      pop_own(next_banks[c]);
      next_banks[c].credits := next_banks[c].credits + 1;
    endif;
  endfor;

  -- walker candidates, round-robin per bank
  for c : bank_t do
    done := own[c];
    for k := 0 to PORTS - 1 do
      p := (banks[c].round_robin + k) % PORTS;
      if !done & candidate_valid(p) & !taken[p] & eligible(p) then
        t := candidate_tag(p);
        if bank_of(ports[p].walk[t].ptr) = c then
          done := true;
          next_banks[c].stage_i.valid := true;
          next_banks[c].stage_i.kind := K_WALK;
          next_banks[c].stage_i.port := p;
          next_banks[c].stage_i.tag := t;
          next_banks[c].stage_i.ptr := ports[p].walk[t].ptr;
          next_banks[c].round_robin := (p + 1) % PORTS;
          next_ports[p].rsp_credits := next_ports[p].rsp_credits - 1;
          next_ports[p].reserve[1].bank := c;
          if ports[p].retry_count > 0 then
            pop_retry(next_ports[p]);
            next_ports[p].reserve[1].kind := G_RETRY;
          else
            pop_input(next_ports[p]);
            next_ports[p].retry_credits := next_ports[p].retry_credits - 1;
            next_ports[p].reserve[1].kind := G_NEW;
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

--------------------------------------------------------------------------------
-- Stage R: response lanes into the port queues at E5
--------------------------------------------------------------------------------

procedure retire(var next : port_array_t; p : port_t);
var
  drivers : 0..BANKS;
  driver  : bank_t;
  out     : output_t;
  reserve : reserve_t;
begin
  drivers := 0;
  driver := 0;
  for b : bank_t do
    if banks[b].stage_o.valid & banks[b].stage_o.port = p then
      drivers := drivers + 1;
      driver := b;
    endif;
  endfor;
  assert drivers <= 1 "two banks drive one response lane";

  reserve := ports[p].reserve[4];
  if reserve.kind = G_NONE then
    assert drivers = 0 "a bank drives a lane that no grant reserved";
    return;
  endif;
  if drivers = 0 then
    assert reserve.kind != G_REPLAY "a granted replay returns nothing";
    next[p].rsp_credits := next[p].rsp_credits + 1;
    next[p].retry_credits := next[p].retry_credits + 1;
    return;
  endif;

  assert driver = reserve.bank "a lane is driven by a bank other than the granted one";
  out := banks[driver].stage_o;
  assert ports[p].walk[out.tag].busy "response for an idle walk";
  assert !exists k : 0..RSP_CREDITS - 1 do
    k < ports[p].rsp_count & ports[p].rsp_queue[k].tag = out.tag
  endexists "second response for one walk";
  if out.retry then
    assert reserve.kind != G_REPLAY "a replay returns a retry";
    assert out.node = ports[p].walk[out.tag].ptr "retry carries the wrong pointer";
    next[p].retry_queue[next[p].retry_count] := out.tag;
    next[p].retry_count := next[p].retry_count + 1;
    next[p].rsp_credits := next[p].rsp_credits + 1;
  else
    assert out.node = ports[p].walk[out.tag].ptr "response lane carries the wrong node";
    next[p].rsp_queue[next[p].rsp_count].tag := out.tag;
    next[p].rsp_queue[next[p].rsp_count].node := out.node;
    next[p].rsp_count := next[p].rsp_count + 1;
    if reserve.kind != G_REPLAY then
      next[p].retry_credits := next[p].retry_credits + 1;
    endif;
  endif;
end;

--------------------------------------------------------------------------------
-- Bank: own-slot push, stages T and I, fill acceptance
--------------------------------------------------------------------------------

procedure advance_bank(var nb : bank_state_t; b : bank_t; victim : way_t);
var
  cur  : bank_state_t;
  act  : action_t;
  slot : slot_t;
  e    : entry_t;
  k    : pool_t;
  h    : pool_t;
  w    : way_t;
begin
  cur := banks[b];
  act := t_action(b);
  slot := cur.stage_t;

  -- top takes the previous push
  if cur.own_push then
    nb.own_queue[nb.own_count] := cur.own_req;
    nb.own_count := nb.own_count + 1;
  endif;

  -- own-slot push: fill write first, then replays in fill order
  nb.own_push := false;
  undefine nb.own_req;
  if cur.credits > 0 then
    if cur.fill_valid & !cur.fill_pushed then
      nb.own_push := true;
      nb.own_req.kind := K_FILL;
      nb.own_req.entry := cur.fill_entry;
      nb.fill_pushed := true;
      nb.credits := nb.credits - 1;
    elsif cur.replay_count > 0 then
      e := cur.replay_queue[0];
      h := cur.entry[e].next_push;
      nb.own_push := true;
      nb.own_req.kind := K_REPLAY;
      nb.own_req.port := cur.pool[h].port;
      nb.own_req.entry := e;
      nb.credits := nb.credits - 1;
      if h = cur.entry[e].tail then
        undefine nb.entry[e].next_push;
        pop_replay(nb);
      else
        nb.entry[e].next_push := cur.pool[h].next;
      endif;
    endif;
  endif;

  -- stage D to the output register (E4)
  nb.stage_o := cur.stage_d;

  -- stage T: miss table update, data read or write (E3)
  clear_output(nb.stage_d);
  switch act
  case A_HIT:
    nb.stage_d.valid := true;
    nb.stage_d.port := slot.port;
    nb.stage_d.retry := false;
    nb.stage_d.node := cur.data[slot.way];
    nb.stage_d.tag := slot.tag;

  case A_RETRY:
    nb.stage_d.valid := true;
    nb.stage_d.port := slot.port;
    nb.stage_d.retry := true;
    nb.stage_d.node := slot.ptr;
    nb.stage_d.tag := slot.tag;

  case A_APPEND:
    e := slot.entry;
    k := first_free_pool(b);
    nb.pool[k].used := true;
    nb.pool[k].port := slot.port;
    nb.pool[k].tag := slot.tag;
    undefine nb.pool[k].next;
    nb.pool[cur.entry[e].tail].next := k;
    nb.entry[e].tail := k;

  case A_ALLOCATE:
    e := first_free_entry(b);
    k := first_free_pool(b);
    nb.pool[k].used := true;
    nb.pool[k].port := slot.port;
    nb.pool[k].tag := slot.tag;
    undefine nb.pool[k].next;
    nb.entry[e].state := E_WAITING;
    nb.entry[e].ptr := slot.ptr;
    nb.entry[e].way := victim;
    nb.entry[e].head := k;
    nb.entry[e].tail := k;
    undefine nb.entry[e].next_push;

  case A_REPLAY:
    e := slot.entry;
    h := cur.entry[e].head;
    w := cur.entry[e].way;
    assert cur.entry[e].state = E_REPLAYING "replay of an entry that is not replaying";
    assert cur.pool[h].port = slot.port "replay executes on a port the top did not reserve";
    assert cur.tags[w].valid & cur.tags[w].ptr = cur.entry[e].ptr "replay line was overwritten";
    nb.stage_d.valid := true;
    nb.stage_d.port := cur.pool[h].port;
    nb.stage_d.retry := false;
    nb.stage_d.node := cur.data[w];
    nb.stage_d.tag := cur.pool[h].tag;
    undefine nb.pool[h];
    nb.pool[h].used := false;
    if h = cur.entry[e].tail then
      undefine nb.entry[e];
      nb.entry[e].state := E_FREE;
    else
      nb.entry[e].head := cur.pool[h].next;
    endif;

  case A_FILL:
    e := slot.entry;
    w := cur.entry[e].way;
    assert cur.entry[e].state = E_FILLING "fill write of an entry that is not filling";
    assert !way_held_by_other(b, w, e) "fill overwrites a line that another entry holds";
    nb.data[w] := cur.entry[e].ptr;
    nb.entry[e].state := E_REPLAYING;
    nb.entry[e].next_push := cur.entry[e].head;
    nb.replay_queue[nb.replay_count] := e;
    nb.replay_count := nb.replay_count + 1;
    nb.fill_valid := false;
    undefine nb.fill_entry;
    nb.fill_pushed := false;

  else
  endswitch;

  -- stage I: tag read or write (E2), miss-table match with the stage-T bypass
  clear_slot(nb.stage_t);
  if cur.stage_i.valid then
    nb.stage_t := cur.stage_i;
    if cur.stage_i.kind = K_WALK then
      nb.stage_t.hit := false;
      for v : way_t do
        if cur.tags[v].valid & cur.tags[v].ptr = cur.stage_i.ptr then
          nb.stage_t.hit := true;
          nb.stage_t.way := v;
        endif;
      endfor;

      nb.stage_t.matched := false;
      if act = A_ALLOCATE & slot.ptr = cur.stage_i.ptr then
        nb.stage_t.matched := true;
        nb.stage_t.entry := first_free_entry(b);
      else
        for x : entry_t do
          if cur.entry[x].state != E_FREE & cur.entry[x].ptr = cur.stage_i.ptr
             & !(act = A_REPLAY & x = slot.entry & cur.entry[x].head = cur.entry[x].tail) then
            nb.stage_t.matched := true;
            nb.stage_t.entry := x;
          endif;
        endfor;
      endif;
    elsif cur.stage_i.kind = K_FILL then
      e := cur.stage_i.entry;
      w := cur.entry[e].way;
      assert cur.entry[e].state = E_FILLING "tag write of an entry that is not filling";
      assert !way_held_by_other(b, w, e) "fill overwrites a line that another entry holds";
      nb.tags[w].valid := true;
      nb.tags[w].ptr := cur.entry[e].ptr;
    endif;
  endif;
end;

--------------------------------------------------------------------------------
-- Reset state
--------------------------------------------------------------------------------

startstate "reset"
begin
  for p : port_t do
    undefine ports[p];
    for t : tag_t do
      ports[p].walk[t].busy := false;
    endfor;
    ports[p].input_count := 0;
    ports[p].retry_count := 0;
    ports[p].rsp_count := 0;
    ports[p].rsp_credits := RSP_CREDITS;
    ports[p].retry_credits := RETRY_CREDITS;
    for s := 1 to 4 do
      ports[p].reserve[s].kind := G_NONE;
    endfor;
  endfor;

  for b : bank_t do
    undefine banks[b];
    banks[b].stage_i.valid := false;
    banks[b].stage_t.valid := false;
    banks[b].stage_d.valid := false;
    banks[b].stage_o.valid := false;
    for w : way_t do
      banks[b].tags[w].valid := false;
    endfor;
    for e : entry_t do
      banks[b].entry[e].state := E_FREE;
    endfor;
    for k : pool_t do
      banks[b].pool[k].used := false;
    endfor;
    banks[b].replay_count := 0;
    banks[b].fill_valid := false;
    banks[b].fill_pushed := false;
    banks[b].credits := OWN_DEPTH;
    banks[b].own_push := false;
    banks[b].own_count := 0;
    banks[b].round_robin := 0;
  endfor;

  for p : port_t do
    edge.may_issue[p] := false;
    edge.may_take[p] := false;
  endfor;
  for b : bank_t do
    edge.may_fill[b] := false;
  endfor;
end;

--------------------------------------------------------------------------------
-- One core cycle
--------------------------------------------------------------------------------

-- The clock rule computes the registers after an edge with every input low.
-- The rules after it add the inputs sampled high at that same edge, each at
-- most once and only where the state before the edge allowed it.

function victim_ok(b : bank_t; victim : way_t) : boolean;
begin
  if t_action(b) = A_ALLOCATE then
    return !way_reserved(b, victim);
  endif;
  return victim = 0;
end;

-- The top's rotating counter is left free: either bank may win a port that
-- both banks' oldest replays want.
function replay_conflict() : boolean;
begin
  return BANKS = 2
         & forall b : bank_t do
             banks[b].own_count > 0 & banks[b].own_queue[0].kind = K_REPLAY
           endforall
         & banks[0].own_queue[0].port = banks[BANKS - 1].own_queue[0].port;
end;

ruleset victim_0 : way_t; victim_1 : 0..(BANKS = 2 ? WAYS - 1 : 0); first : bank_t do
  rule "core_clk"
    victim_ok(0, victim_0) & (BANKS = 1 | victim_ok(BANKS - 1, victim_1))
    & (first = 0 | replay_conflict())
  ==>
  var
    next_ports : port_array_t;
    next_banks : bank_array_t;
    victim     : array [bank_t] of way_t;
  begin
    victim[0] := victim_0;
    if BANKS = 2 then
      victim[BANKS - 1] := victim_1;
    endif;

    for p : port_t do
      edge.may_issue[p] := ports[p].input_count < INPUT_DEPTH;
      edge.may_take[p] := ports[p].rsp_count > 0;
    endfor;
    for b : bank_t do
      edge.may_fill[b] := !banks[b].fill_valid;
    endfor;

    next_ports := ports;
    next_banks := banks;

    for p : port_t do
      for s := 2 to 4 do
        next_ports[p].reserve[s] := ports[p].reserve[s - 1];
      endfor;
      undefine next_ports[p].reserve[1];
      next_ports[p].reserve[1].kind := G_NONE;
    endfor;

    schedule(next_ports, next_banks, first);

    for p : port_t do
      retire(next_ports, p);
    endfor;

    for b : bank_t do
      advance_bank(next_banks[b], b, victim[b]);
    endfor;

    ports := next_ports;
    banks := next_banks;
  end;
end;

-- walker_req_valid with a new walk
ruleset p : port_t; ptr : ptr_t do
  rule "walker request"
    edge.may_issue[p] & idle_tag_exists(p)
  ==>
  begin
    walker_issue(p, ptr);
    edge.may_issue[p] := false;
  end;
end;

-- walker_rsp_ready
ruleset p : port_t do
  rule "walker takes a response"
    edge.may_take[p] & !(PORT1_STALLS & p = 1)
  ==>
  begin
    walker_take(p);
    edge.may_take[p] := false;
  end;
end;

-- fill_valid from the fill assembler
ruleset b : bank_t; e : entry_t do
  rule "fill"
    edge.may_fill[b] & banks[b].entry[e].state = E_WAITING
  ==>
  begin
    banks[b].fill_valid := true;
    banks[b].fill_entry := e;
    banks[b].fill_pushed := false;
    banks[b].entry[e].state := E_FILLING;
    edge.may_fill[b] := false;
  end;
end;

--------------------------------------------------------------------------------
-- Invariants
--------------------------------------------------------------------------------

invariant "no two entries reserve one way of a set"
  forall b : bank_t do forall e : entry_t do forall f : entry_t do
    (e != f & banks[b].entry[e].state != E_FREE & banks[b].entry[f].state != E_FREE)
    -> banks[b].entry[e].way != banks[b].entry[f].way
  endforall endforall endforall;

invariant "no two entries hold one pointer"
  forall b : bank_t do forall e : entry_t do forall f : entry_t do
    (e != f & banks[b].entry[e].state != E_FREE & banks[b].entry[f].state != E_FREE)
    -> banks[b].entry[e].ptr != banks[b].entry[f].ptr
  endforall endforall endforall;

invariant "no two ways of a set hold one pointer"
  forall b : bank_t do forall v : way_t do forall w : way_t do
    (v != w & banks[b].tags[v].valid & banks[b].tags[w].valid)
    -> banks[b].tags[v].ptr != banks[b].tags[w].ptr
  endforall endforall endforall;

invariant "a valid line holds the node of its tag"
  forall b : bank_t do forall w : way_t do
    (banks[b].tags[w].valid & !(banks[b].stage_t.valid & banks[b].stage_t.kind = K_FILL))
    -> banks[b].data[w] = banks[b].tags[w].ptr
  endforall endforall;

invariant "own-slot credits are conserved"
  forall b : bank_t do
    banks[b].credits + banks[b].own_count + (banks[b].own_push ? 1 : 0) = OWN_DEPTH
  endforall;

invariant "response credits are conserved"
  forall p : port_t do
    ports[p].rsp_credits + ports[p].rsp_count
    + (ports[p].reserve[1].kind != G_NONE ? 1 : 0)
    + (ports[p].reserve[2].kind != G_NONE ? 1 : 0)
    + (ports[p].reserve[3].kind != G_NONE ? 1 : 0)
    + (ports[p].reserve[4].kind != G_NONE ? 1 : 0) = RSP_CREDITS
  endforall;

invariant "retry credits are conserved"
  forall p : port_t do
    ports[p].retry_credits + ports[p].retry_count
    + (ports[p].reserve[1].kind = G_NEW | ports[p].reserve[1].kind = G_RETRY ? 1 : 0)
    + (ports[p].reserve[2].kind = G_NEW | ports[p].reserve[2].kind = G_RETRY ? 1 : 0)
    + (ports[p].reserve[3].kind = G_NEW | ports[p].reserve[3].kind = G_RETRY ? 1 : 0)
    + (ports[p].reserve[4].kind = G_NEW | ports[p].reserve[4].kind = G_RETRY ? 1 : 0)
    = RETRY_CREDITS
  endforall;

--------------------------------------------------------------------------------
-- Liveness: every walk returns, given that every port takes its responses
--------------------------------------------------------------------------------

liveness "every walk returns"
  forall p : port_t do forall t : tag_t do
    (PORT1_STALLS & p = 1) | !ports[p].walk[t].busy
  endforall endforall;

--------------------------------------------------------------------------------
-- Scenarios that must be reached
--------------------------------------------------------------------------------

cover "request one slot ahead of a fill write merges"
  exists b : bank_t do
    banks[b].stage_i.valid & banks[b].stage_i.kind = K_FILL
    & banks[b].stage_t.valid & banks[b].stage_t.kind = K_WALK
    & !banks[b].stage_t.hit & banks[b].stage_t.matched
    & banks[b].stage_t.entry = banks[b].stage_i.entry
  endexists;

cover "request one slot behind a fill write hits"
  exists b : bank_t do
    banks[b].stage_t.valid & banks[b].stage_t.kind = K_FILL
    & banks[b].stage_i.valid & banks[b].stage_i.kind = K_WALK
    & banks[b].stage_i.ptr = banks[b].entry[banks[b].stage_t.entry].ptr
  endexists;

cover "stage-I match through the bypass"
  exists b : bank_t do
    banks[b].stage_i.valid & banks[b].stage_i.kind = K_WALK
    & t_action(b) = A_ALLOCATE & banks[b].stage_t.ptr = banks[b].stage_i.ptr
  endexists;

cover "miss retries because every way of the set is reserved"
  exists b : bank_t do
    banks[b].stage_t.valid & banks[b].stage_t.kind = K_WALK & !banks[b].stage_t.hit
    & !banks[b].stage_t.matched & !way_available(b) & entry_available(b)
  endexists;

cover "merge retries because the pool is full"
  exists b : bank_t do
    banks[b].stage_t.valid & banks[b].stage_t.kind = K_WALK & !banks[b].stage_t.hit
    & banks[b].stage_t.matched & !pool_available(b)
  endexists;

cover "replay waits for a response credit"
  exists b : bank_t do
    banks[b].own_count > 0 & banks[b].own_queue[0].kind = K_REPLAY
    & ports[banks[b].own_queue[0].port].rsp_credits = 0
  endexists;

cover "two banks hold replays for one port"
  BANKS = 1 | exists p : port_t do forall b : bank_t do
    banks[b].own_count > 0 & banks[b].own_queue[0].kind = K_REPLAY
    & banks[b].own_queue[0].port = p
  endforall endexists;

cover "replays of one line go to both ports"
  exists b : bank_t do exists e : entry_t do
    banks[b].entry[e].state = E_REPLAYING & banks[b].entry[e].head != banks[b].entry[e].tail
    & banks[b].pool[banks[b].entry[e].head].port != banks[b].pool[banks[b].entry[e].tail].port
  endexists endexists;
