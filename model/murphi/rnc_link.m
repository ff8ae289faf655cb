--------------------------------------------------------------------------------
-- rnc_link.m                      Link messages, framing and resets
--------------------------------------------------------------------------------

-- Sizes. run_models.sh runs the constants below as the first size, then each
-- further size with the constants it names replaced.
--   size one_core_reset
--   size two_core_resets: STEPS 0, CORE_RESETS 2, DATA_FLITS 1
--   size walks_before_ack: STEPS 0, CORE_RESETS 2, DATA_FLITS 1, LINK_RESETS 0, WALK_BEFORE_ACK true
const
  ENTRIES      : 1;
  POINTERS     : 2;
  WALKS        : 2;
  DATA_FLITS   : 4;
  GENS         : 8;
  EPOCHS       : 16;
  STEPS        : 1;
  CORE_RESETS  : 1;
  LINK_RESETS  : 1;
  IN_DEPTH     : 2;
  OUT_DEPTH    : 2;
  ROUTER_DEPTH : 2;
  NETWORK      : 2;

  -- The acknowledge echoes a token that the host makes new for every
  -- invalidate it starts. False is the specification as written.
  ACK_TOKEN          : true;

  -- After a core reset the host writes register 0, then register 1, and
  -- runs after the acknowledge. False: it runs once the ports open.
  CONFIRM_CHIP_ID    : true;

  -- After a core reset the walkers present requests at once, and the ports
  -- take them as soon as a register 0 write has taken effect, before the
  -- host runs. False: walks start only when the host runs.
  WALK_BEFORE_ACK    : false;

  -- A register 0 write that changes the epoch makes every waiting entry
  -- send its request again. False: the entries keep waiting for fills of
  -- the old epoch, which are dropped.
  EPOCH_RESEND       : true;

  -- The core reset gates link_in_ready at once instead of through the
  -- close-then-reset sequence, and the router still samples the old value.
  LATE_READY_SAMPLE  : false;

  -- A core reset keeps every entry's generation unless the link reset
  -- reaches the core side while it lasts. False: every core reset restarts
  -- the generations.
  KEEP_GENERATION    : true;

--------------------------------------------------------------------------------
-- Types
--------------------------------------------------------------------------------

type
  entry_t   : 0..ENTRIES - 1;
  ptr_t     : 0..POINTERS - 1;
  walk_t    : 0..WALKS - 1;
  gen_t     : 0..GENS - 1;
  epoch_t   : 0..EPOCHS - 1;
  version_t : 0..STEPS;
  era_t     : 0..CORE_RESETS;
  token_t   : 0..STEPS + CORE_RESETS;
  seq_t     : 0..DATA_FLITS;

  network_slot_t : scalarset (NETWORK);

  kind_t : enum { FILL, DATA, CHIP_ID, INVALIDATE, REQUEST, ACK };

  -- A packet at the router, or one flit of it. Data flits carry the node
  -- version and, as ghost fields, the header of their own packet. The ghost
  -- fields era and stale tell a message of an earlier core reset or of an
  -- earlier generation of its entry.
  flit_t : record
    kind    : kind_t;
    epoch   : epoch_t;
    index   : entry_t;
    gen     : gen_t;
    ptr     : ptr_t;
    version : version_t;
    token   : token_t;
    era     : era_t;
    stale   : boolean;
    seq     : seq_t;
  end;

  marked_t : record
    first : boolean;
    flit  : flit_t;
  end;

  slot_t : record
    valid : boolean;
    flit  : flit_t;
  end;

  entry_state_t : enum { FREE, WAITING };

  miss_entry_t : record
    state    : entry_state_t;
    ptr      : ptr_t;
    gen      : gen_t;
    need     : boolean;
    held     : boolean;
    held_gen : gen_t;
  end;

  line_t : record
    valid   : boolean;
    version : version_t;
  end;

  walk_state_t : record
    parked : boolean;
    ptr    : ptr_t;
  end;

  assembler_t : enum { ASM_IDLE, ASM_DROP, ASM_DATA, ASM_FULL };
  invalidate_t : enum { INV_IDLE, INV_CLOSING, INV_ACK };
  host_t : enum { HOST_RUNNING, HOST_WAIT_ACK, HOST_WAIT_OPEN };

var
  -- router and network
  router       : array [0..ROUTER_DEPTH - 1] of flit_t;
  router_count : 0..ROUTER_DEPTH;
  router_sent  : seq_t;
  network      : array [network_slot_t] of slot_t;

  -- host
  host          : host_t;
  version       : version_t;
  handshake     : token_t;
  host_epoch    : epoch_t;
  send_chip_id  : boolean;
  send_inval    : boolean;
  unconfirmed   : boolean;

  -- link side
  framer_left : seq_t;
  inbound     : array [0..IN_DEPTH - 1] of marked_t;
  in_count    : 0..IN_DEPTH;
  outbound    : array [0..OUT_DEPTH - 1] of flit_t;
  out_count   : 0..OUT_DEPTH;
  late_window : boolean;

  -- core side
  assembler    : assembler_t;
  header       : flit_t;
  data_seen    : seq_t;
  data_version : version_t;
  configured   : boolean;
  epoch        : epoch_t;
  invalidate   : invalidate_t;
  again        : boolean;
  token        : token_t;
  entry        : array [entry_t] of miss_entry_t;
  line         : array [ptr_t] of line_t;
  walk         : array [walk_t] of walk_state_t;

  -- resets: asserted inputs, then the phases seen by the other domain
  core_rst        : boolean;
  core_link_phase : 0..2;
  link_rst        : boolean;
  link_side_reset : boolean;
  link_core_reset : boolean;

  -- budgets and ghost state
  era              : era_t;
  core_resets_left : 0..CORE_RESETS;
  link_resets_left : 0..LINK_RESETS;
  steps_left       : 0..STEPS;

--------------------------------------------------------------------------------
-- Helpers
--------------------------------------------------------------------------------

function core_running() : boolean;
begin
  return !core_rst;
end;

-- core side of the link logic: FIFO read and write sides, assembler, arbiter
function core_link_running() : boolean;
begin
  return !core_rst & !link_core_reset;
end;

-- link side: framer, FIFO link sides, link_in_ready and link_out_valid
function link_running() : boolean;
begin
  if LATE_READY_SAMPLE then
    return !link_side_reset & !core_rst;
  endif;
  return !link_side_reset & core_link_phase = 0;
end;

function ports_open() : boolean;
begin
  return !core_rst & configured & invalidate = INV_IDLE;
end;

function bank_idle() : boolean;
begin
  return assembler != ASM_FULL
         & forall e : entry_t do entry[e].state = FREE endforall;
end;

function packet_flits(kind : kind_t) : seq_t;
begin
  if kind = FILL then
    return DATA_FLITS;
  endif;
  return 0;
end;

-- After a core reset, walks may start before the host runs
function walkers_started() : boolean;
begin
  return host = HOST_RUNNING | (WALK_BEFORE_ACK & unconfirmed);
end;

function next_epoch(e : epoch_t) : epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

-- Every request or fill of the entry becomes stale
procedure mark_stale(e : entry_t);
begin
  for k := 0 to OUT_DEPTH - 1 do
    if k < out_count & outbound[k].kind = REQUEST & outbound[k].index = e then
      outbound[k].stale := true;
    endif;
  endfor;
  for n : network_slot_t do
    if network[n].valid & network[n].flit.kind != ACK & network[n].flit.index = e then
      network[n].flit.stale := true;
    endif;
  endfor;
  for k := 0 to ROUTER_DEPTH - 1 do
    if k < router_count & router[k].kind = FILL & router[k].index = e then
      router[k].stale := true;
    endif;
  endfor;
  for k := 0 to IN_DEPTH - 1 do
    if k < in_count & inbound[k].flit.kind = FILL & inbound[k].flit.index = e then
      inbound[k].flit.stale := true;
    endif;
  endfor;
  if (assembler = ASM_DATA | assembler = ASM_FULL) & header.index = e then
    header.stale := true;
  endif;
end;

procedure next_generation(e : entry_t);
begin
  entry[e].gen := (entry[e].gen + 1) % GENS;
  mark_stale(e);
end;

-- cfg_resend
procedure resend_waiting();
begin
  for e : entry_t do
    if entry[e].state = WAITING then
      entry[e].need := true;
      next_generation(e);
    endif;
  endfor;
end;

-- Stale message that carries the entry's generation. A kept generation
-- counts on across core resets, so the match then spans them.
function stale_match(f : flit_t) : boolean;
begin
  return f.stale & (KEEP_GENERATION | f.era = era) & entry[f.index].gen = f.gen;
end;

-- A request of the block or a fill for it between link_out and link_in
function block_traffic_outside() : boolean;
begin
  return (exists n : network_slot_t do
            network[n].valid & network[n].flit.kind != ACK endexists)
         | (exists k : 0..ROUTER_DEPTH - 1 do
              k < router_count & router[k].kind = FILL endexists);
end;

-- A reset of both restarts every generation
procedure restart_generations();
begin
  for e : entry_t do
    entry[e].gen := 0;
  endfor;
end;

procedure clear_inbound();
begin
  undefine inbound;
  in_count := 0;
end;

procedure clear_outbound();
begin
  undefine outbound;
  out_count := 0;
end;

procedure clear_assembler(mode : assembler_t);
begin
  assembler := mode;
  undefine header;
  data_seen := 0;
  undefine data_version;
end;

procedure push_outbound(f : flit_t);
begin
  outbound[out_count] := f;
  out_count := out_count + 1;
end;

procedure pop_outbound();
begin
  for k := 0 to OUT_DEPTH - 1 do
    if k + 1 < out_count then
      outbound[k] := outbound[k + 1];
    else
      undefine outbound[k];
    endif;
  endfor;
  out_count := out_count - 1;
end;

procedure pop_inbound();
begin
  for k := 0 to IN_DEPTH - 1 do
    if k + 1 < in_count then
      inbound[k] := inbound[k + 1];
    else
      undefine inbound[k];
    endif;
  endfor;
  in_count := in_count - 1;
end;

procedure pop_router();
begin
  for k := 0 to ROUTER_DEPTH - 1 do
    if k + 1 < router_count then
      router[k] := router[k + 1];
    else
      undefine router[k];
    endif;
  endfor;
  router_count := router_count - 1;
  router_sent := 0;
end;

procedure push_router(f : flit_t);
begin
  router[router_count] := f;
  router_count := router_count + 1;
end;

procedure clear_router();
begin
  undefine router;
  router_count := 0;
  router_sent := 0;
end;

-- Next flit of the packet at the head of the router
function router_flit() : flit_t;
var f : flit_t;
begin
  f := router[0];
  f.seq := router_sent;
  if router_sent > 0 then
    f.kind := DATA;
  endif;
  return f;
end;

-- A register 1 write during an invalidate starts one more after it
procedure finish_invalidate();
begin
  if again then
    invalidate := INV_CLOSING;
    again := false;
  else
    invalidate := INV_IDLE;
  endif;
end;

-- Host repeats what a reset may have lost
procedure host_sees_reset();
begin
  if host = HOST_WAIT_ACK then
    send_inval := true;
  endif;
  if unconfirmed then
    send_chip_id := true;
  endif;
end;

--------------------------------------------------------------------------------
-- Reset state: configured, first tree step running
--------------------------------------------------------------------------------

startstate "configured"
begin
  undefine router;
  router_count := 0;
  router_sent := 0;
  for n : network_slot_t do
    undefine network[n];
    network[n].valid := false;
  endfor;

  host := HOST_RUNNING;
  version := 0;
  handshake := 0;
  host_epoch := 1;
  send_chip_id := false;
  send_inval := false;
  unconfirmed := false;

  framer_left := 0;
  clear_inbound();
  clear_outbound();
  late_window := false;

  clear_assembler(ASM_IDLE);
  configured := true;
  epoch := 1;
  invalidate := INV_IDLE;
  again := false;
  token := 0;
  for e : entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    entry[e].gen := 0;
    entry[e].need := false;
    entry[e].held := false;
  endfor;
  for p : ptr_t do
    undefine line[p];
    line[p].valid := false;
  endfor;
  for w : walk_t do
    undefine walk[w];
    walk[w].parked := false;
  endfor;

  core_rst := false;
  core_link_phase := 0;
  link_rst := false;
  link_side_reset := false;
  link_core_reset := false;

  era := 0;
  core_resets_left := CORE_RESETS;
  link_resets_left := LINK_RESETS;
  steps_left := STEPS;
end;

--------------------------------------------------------------------------------
-- Walkers and the bank, one walk at a time
--------------------------------------------------------------------------------

ruleset w : walk_t; p : ptr_t do
  rule "walker request"
    walkers_started() & ports_open() & !walk[w].parked
    & (line[p].valid
       | exists e : entry_t do entry[e].state = WAITING & entry[e].ptr = p endexists
       | exists e : entry_t do entry[e].state = FREE endexists)
  ==>
  var found : boolean;
  begin
    assert host != HOST_RUNNING | epoch = host_epoch
           "walk issued before the host's register 0 write took effect";
    if line[p].valid then
      assert line[p].version = version "hit returns a node of an earlier tree version";
    else
      walk[w].parked := true;
      walk[w].ptr := p;
      found := false;
      for e : entry_t do
        if entry[e].state = WAITING & entry[e].ptr = p then
          found := true;
        endif;
      endfor;
      for e : entry_t do
        if !found & entry[e].state = FREE then
          found := true;
          entry[e].state := WAITING;
          entry[e].ptr := p;
          entry[e].need := true;
          next_generation(e);
        endif;
      endfor;
    endif;
  end;
end;

-- miss_valid with the entry's generation, held unchanged until taken
ruleset e : entry_t do
  rule "bank raises a miss request"
    core_running() & entry[e].state = WAITING & entry[e].need & !entry[e].held
  ==>
  begin
    entry[e].held := true;
    entry[e].held_gen := entry[e].gen;
    entry[e].need := false;
  end;
end;

ruleset e : entry_t do
  rule "miss-flit arbiter takes a request"
    core_link_running() & entry[e].held & out_count < OUT_DEPTH
  ==>
  var f : flit_t;
  begin
    undefine f;
    f.kind := REQUEST;
    f.epoch := epoch;
    f.index := e;
    f.gen := entry[e].held_gen;
    f.ptr := entry[e].ptr;
    f.era := era;
    f.stale := entry[e].held_gen != entry[e].gen;
    f.seq := 0;
    push_outbound(f);
    entry[e].held := false;
    undefine entry[e].held_gen;
  end;
end;

-- The assembled fill is offered to the bank
rule "bank takes the fill"
  core_link_running() & assembler = ASM_FULL
==>
var e : entry_t;
begin
  e := header.index;
  if header.epoch = epoch & entry[e].state = WAITING
     & entry[e].ptr = header.ptr & entry[e].gen = header.gen then
    assert header.era = era "fill of an earlier core reset accepted";
    assert !header.stale "fill of an earlier generation accepted";
    assert data_version = version "fill of an earlier tree version accepted";
    line[header.ptr].valid := true;
    line[header.ptr].version := data_version;
    for w : walk_t do
      if walk[w].parked & walk[w].ptr = header.ptr then
        walk[w].parked := false;
        undefine walk[w].ptr;
      endif;
    endfor;
    entry[e].state := FREE;
    undefine entry[e].ptr;
    entry[e].need := false;
    assert !entry[e].held "entry freed with a request still held";
  endif;
  clear_assembler(ASM_IDLE);
end;

--------------------------------------------------------------------------------
-- Invalidate
--------------------------------------------------------------------------------

rule "invalidate sweeps the tags"
  core_running() & invalidate = INV_CLOSING & bank_idle()
==>
begin
  for p : ptr_t do
    undefine line[p];
    line[p].valid := false;
  endfor;
  invalidate := INV_ACK;
end;

rule "acknowledge"
  core_link_running() & invalidate = INV_ACK & out_count < OUT_DEPTH
==>
var f : flit_t;
begin
  undefine f;
  f.kind := ACK;
  f.token := token;
  f.seq := 0;
  push_outbound(f);
  finish_invalidate();
end;

--------------------------------------------------------------------------------
-- Outbound link, remote chips, network
--------------------------------------------------------------------------------

rule "link_out transfer"
  link_running() & out_count > 0
  & exists n : network_slot_t do !network[n].valid endexists
==>
var
  done : boolean;
begin
  assert outbound[0].kind = REQUEST | outbound[0].kind = ACK "unexpected flit on link_out";
  done := false;
  for n : network_slot_t do
    if !done & !network[n].valid then
      network[n].valid := true;
      network[n].flit := outbound[0];
      done := true;
    endif;
  endfor;
  pop_outbound();
end;

ruleset n : network_slot_t do
  rule "network delivers an acknowledge to the host"
    network[n].valid & network[n].flit.kind = ACK
  ==>
  begin
    if host = HOST_WAIT_ACK & (!ACK_TOKEN | network[n].flit.token = handshake) then
      assert forall p : ptr_t do line[p].valid -> line[p].version = version endforall
             "a line of an earlier tree step survives the acknowledge";
      host := HOST_RUNNING;
      unconfirmed := false;
    endif;
    undefine network[n];
    network[n].valid := false;
  end;
end;

-- The home chip reads the node when it serves the request
ruleset n : network_slot_t do
  rule "remote chip returns the node"
    network[n].valid & network[n].flit.kind = REQUEST
  ==>
  begin
    network[n].flit.kind := FILL;
    network[n].flit.version := version;
  end;
end;

ruleset n : network_slot_t do
  rule "network delivers a fill to the router"
    network[n].valid & network[n].flit.kind = FILL & router_count < ROUTER_DEPTH
  ==>
  begin
    push_router(network[n].flit);
    undefine network[n];
    network[n].valid := false;
  end;
end;

--------------------------------------------------------------------------------
-- Host
--------------------------------------------------------------------------------

rule "host starts a tree step"
  host = HOST_RUNNING & steps_left > 0 & !send_chip_id
  & forall w : walk_t do !walk[w].parked endforall
==>
begin
  version := version + 1;
  handshake := handshake + 1;
  steps_left := steps_left - 1;
  host := HOST_WAIT_ACK;
  send_inval := true;
end;

rule "host sends register 0"
  send_chip_id & router_count < ROUTER_DEPTH & !core_rst
==>
var f : flit_t;
begin
  undefine f;
  f.kind := CHIP_ID;
  f.epoch := host_epoch;
  f.seq := 0;
  push_router(f);
  send_chip_id := false;
end;

rule "host sees the ports open"
  host = HOST_WAIT_OPEN & !send_chip_id & ports_open()
==>
begin
  host := HOST_RUNNING;
  unconfirmed := false;
end;

rule "host sends register 1"
  send_inval & !send_chip_id & router_count < ROUTER_DEPTH & !core_rst
==>
var f : flit_t;
begin
  undefine f;
  f.kind := INVALIDATE;
  f.token := handshake;
  f.seq := 0;
  push_router(f);
  send_inval := false;
end;

--------------------------------------------------------------------------------
-- Inbound link: router, framer, FIFO, fill assembler
--------------------------------------------------------------------------------

rule "link_in transfer"
  link_running() & router_count > 0 & in_count < IN_DEPTH
==>
var f : flit_t;
begin
  f := router_flit();
  assert (framer_left = 0) = (f.seq = 0) "framer marks a flit that does not start a packet";
  inbound[in_count].first := framer_left = 0;
  inbound[in_count].flit := f;
  in_count := in_count + 1;
  if framer_left = 0 then
    framer_left := packet_flits(f.kind);
  else
    framer_left := framer_left - 1;
  endif;
  if router_sent = packet_flits(router[0].kind) then
    pop_router();
  else
    router_sent := router_sent + 1;
  endif;
  late_window := false;
end;

-- The router samples link_in_ready from before a reset gated it, and the
-- framer does not count the flit.
rule "router sends while ready falls"
  LATE_READY_SAMPLE & late_window & router_count > 0
==>
begin
  if router_sent = packet_flits(router[0].kind) then
    pop_router();
  else
    router_sent := router_sent + 1;
  endif;
  late_window := false;
end;

rule "fill assembler takes a flit"
  core_link_running() & in_count > 0 & assembler != ASM_FULL
==>
var
  m : marked_t;
begin
  m := inbound[0];
  pop_inbound();

  -- a first flit while data flits are due drops the partial fill
  if m.first then
    assert m.flit.kind != DATA "data flit taken as the start of a packet";
    switch m.flit.kind
    case FILL:
      clear_assembler(ASM_DATA);
      header := m.flit;
    case CHIP_ID:
      if EPOCH_RESEND & m.flit.epoch != epoch then
        resend_waiting();
      endif;
      epoch := m.flit.epoch;
      configured := true;
      clear_assembler(ASM_IDLE);
    case INVALIDATE:
      token := m.flit.token;
      if invalidate = INV_IDLE then
        invalidate := INV_CLOSING;
      else
        again := true;
      endif;
      clear_assembler(ASM_IDLE);
    else
      error "unexpected packet type on link_in";
    endswitch;
  elsif assembler = ASM_DROP then
  else
    assert assembler = ASM_DATA "data flit outside a fill";
    assert m.flit.kind = DATA & m.flit.seq = data_seen + 1
           & m.flit.index = header.index & m.flit.gen = header.gen
           & m.flit.ptr = header.ptr & m.flit.era = header.era
           "data flit of another packet";
    if data_seen > 0 then
      assert m.flit.version = data_version "data flits of one fill disagree";
    endif;
    data_version := m.flit.version;
    data_seen := data_seen + 1;
    if data_seen = DATA_FLITS then
      assembler := ASM_FULL;
    endif;
  endif;
end;

--------------------------------------------------------------------------------
-- Core reset: cleared at once; the link side closes, then resets its FIFO
-- halves two edges later
--------------------------------------------------------------------------------

rule "core reset asserts"
  !core_rst & core_resets_left > 0
==>
var kept : array [entry_t] of gen_t;
begin
  late_window := LATE_READY_SAMPLE & link_running();
  core_rst := true;
  core_resets_left := core_resets_left - 1;
  era := era + 1;

  clear_assembler(ASM_DROP);
  configured := false;
  epoch := 0;
  invalidate := INV_IDLE;
  again := false;
  token := 0;
  for e : entry_t do
    kept[e] := entry[e].gen;
    undefine entry[e];
    entry[e].state := FREE;
    entry[e].gen := kept[e];
    entry[e].need := false;
    entry[e].held := false;
  endfor;
  if !KEEP_GENERATION | link_core_reset then
    restart_generations();
  endif;
  for p : ptr_t do
    undefine line[p];
    line[p].valid := false;
  endfor;
  for w : walk_t do
    undefine walk[w];
    walk[w].parked := false;
  endfor;

  -- Walkers are reset with the block. The host writes register 0 again,
  -- then register 1, and waits for the acknowledge.
  host_epoch := next_epoch(host_epoch);
  send_chip_id := true;
  unconfirmed := true;
  if CONFIRM_CHIP_ID then
    host := HOST_WAIT_ACK;
    handshake := handshake + 1;
    send_inval := true;
  elsif host = HOST_RUNNING then
    host := HOST_WAIT_OPEN;
  endif;
end;

rule "core reset closes the link side"
  core_rst & core_link_phase = 0
==>
begin
  core_link_phase := 1;
  late_window := false;
end;

rule "core reset clears the link side"
  core_rst & core_link_phase = 1
==>
begin
  core_link_phase := 2;
  clear_inbound();
  clear_outbound();
end;

rule "core reset releases"
  core_rst & core_link_phase = 2
==>
begin
  core_rst := false;
  core_link_phase := 0;
end;

--------------------------------------------------------------------------------
-- Link reset: link side and router end at once, core side two edges later
--------------------------------------------------------------------------------

rule "link reset asserts"
  !link_rst & link_resets_left > 0
==>
begin
  link_rst := true;
  link_side_reset := true;
  link_resets_left := link_resets_left - 1;
  framer_left := 0;
  clear_inbound();
  clear_outbound();
  clear_router();
  late_window := false;
  host_sees_reset();
end;

-- A pending acknowledge is cancelled
rule "link reset reaches the core side"
  link_rst & !link_core_reset
==>
begin
  link_core_reset := true;
  if core_rst then
    restart_generations();
  endif;
  clear_inbound();
  clear_outbound();
  clear_assembler(ASM_DROP);
  if invalidate = INV_ACK then
    finish_invalidate();
  endif;
end;

rule "link reset releases"
  link_rst & link_core_reset
==>
begin
  link_rst := false;
end;

rule "link side leaves reset"
  !link_rst & link_side_reset
==>
begin
  link_side_reset := false;
end;

rule "core side leaves link reset"
  !link_rst & link_core_reset
==>
begin
  link_core_reset := false;
  resend_waiting();
end;

--------------------------------------------------------------------------------
-- Properties
--------------------------------------------------------------------------------

-- Conditions of use. No request or fill outlives eight generations of its
-- entry, and a reset of both finds none outside the block.
assume "no message outlives eight generations of its entry"
  (forall k : 0..OUT_DEPTH - 1 do
     (k < out_count & outbound[k].kind = REQUEST) -> !stale_match(outbound[k]) endforall)
  & (forall n : network_slot_t do
     (network[n].valid & network[n].flit.kind != ACK) -> !stale_match(network[n].flit)
   endforall)
  & (forall k : 0..ROUTER_DEPTH - 1 do
     (k < router_count & router[k].kind = FILL) -> !stale_match(router[k]) endforall)
  & (forall k : 0..IN_DEPTH - 1 do
     (k < in_count & inbound[k].flit.kind = FILL) -> !stale_match(inbound[k].flit) endforall)
  & ((assembler = ASM_DATA | assembler = ASM_FULL) -> !stale_match(header));

assume "no request or fill outside the block at a reset of both"
  (KEEP_GENERATION & core_rst & link_core_reset) -> !block_traffic_outside();

invariant "a parked walk has a waiting entry"
  forall w : walk_t do walk[w].parked ->
    exists e : entry_t do entry[e].state = WAITING & entry[e].ptr = walk[w].ptr endexists
  endforall;

invariant "no two entries hold one pointer"
  forall e : entry_t do forall f : entry_t do
    (e != f & entry[e].state = WAITING & entry[f].state = WAITING)
    -> entry[e].ptr != entry[f].ptr
  endforall endforall;

invariant "walks are parked only once the walkers have started"
  forall w : walk_t do walk[w].parked -> walkers_started() endforall;

liveness "every walk returns and the host runs"
  host = HOST_RUNNING & forall w : walk_t do !walk[w].parked endforall;

cover "core reset inside a fill"
  core_rst & core_link_phase = 0 & router_count > 0 & router[0].kind = FILL
  & router_sent > 0;

cover "stale fill dropped after a link reset"
  LINK_RESETS = 0 | (!link_rst & link_resets_left = 0 & assembler = ASM_FULL
                     & entry[header.index].state = WAITING
                     & entry[header.index].gen != header.gen);

cover "entry reallocated while a fill of its earlier generation is in flight"
  STEPS = 0 | exists e : entry_t do exists n : network_slot_t do
    network[n].valid & network[n].flit.kind = FILL
    & network[n].flit.index = e & network[n].flit.era = era
    & entry[e].state = WAITING & entry[e].gen != network[n].flit.gen
    & steps_left < STEPS
  endexists endexists;

cover "invalidate lost at a link reset"
  LINK_RESETS = 0 | (link_rst & host = HOST_WAIT_ACK & send_inval & invalidate = INV_IDLE);

cover "second acknowledge for one step"
  host = HOST_RUNNING & exists n : network_slot_t do
    network[n].valid & network[n].flit.kind = ACK endexists;

cover "core reset keeps a generation"
  !KEEP_GENERATION | (core_rst & !link_core_reset
                      & exists e : entry_t do entry[e].gen != 0 endexists);

cover "reset of both restarts the generations"
  !KEEP_GENERATION | LINK_RESETS = 0 | (core_rst & link_core_reset);

cover "register 0 changes the epoch while a miss is outstanding"
  !WALK_BEFORE_ACK | (in_count > 0 & inbound[0].first & inbound[0].flit.kind = CHIP_ID
                      & inbound[0].flit.epoch != epoch & assembler != ASM_FULL
                      & exists e : entry_t do entry[e].state = WAITING endexists);
