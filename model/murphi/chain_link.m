-- Message-level model of the chain link of one chip: chain source, two nodes and their FFT sides.

-- The chip is either the head of the chain (voids and configuration packets only) or a chip with an
-- upstream whose subcarriers reach the chain source through the deskew buffer. The start state picks
-- the role. A chain unit (a whole subcarrier, a void, a configuration packet or a slot marker) moves
-- as one message, so the model leaves out everything below the unit: beat timing, the skid buffers,
-- the zero beats that complete a subcarrier cut by a receive reset, and the packet that meets the
-- activation cycle. Node 1 stands for the last node and feeds the chain sink directly. The sink queues
-- node 1's packets SINK_DEPTH deep, and the chain source holds a packet for node 1 while SINK_DEPTH are
-- outstanding. A place freed at the sink reaches the source after a delay of its own.
--
-- Slots have one symbol of SUBCARRIERS subcarriers, the first of which starts the slot. Slot numbers
-- count modulo 16 as on the chain and start at FIRST_NUMBER, so the run crosses the wrap. The model
-- keeps each slot's true index beside its number, and only the checks read the index.
--
-- Timing is free: every enabled step may happen next. The environment keeps these rules:
-- * Configuration words of slot s enter the chain source only after every node's FFT ingress has taken
--   the first beat of slot s - 1. The specification gives no such rule, and with CONFIG_EARLY the words
--   come as soon as the coefficient stream's hold lets them, after every node has finished slot s - 2.
-- * With UPSTREAM_BOUND the upstream slot start of slot s has left the deskew buffer before node 0
--   completes the last local subcarrier of slot s. This stands for the specification's limit of 2,048
--   cycles against a long slot. Without it the upstream may fall any distance behind, as it can when a
--   slot is shorter than 2,048 cycles or the upstream breaks the limit.
-- * At most MAX_LOSSES overflows and receive resets happen in a run. The upstream writes into a full
--   deskew buffer only while a loss is still allowed. Time-outs are not counted.
--
-- The checks are assertions on each step and one liveness property:
-- * an added subcarrier has its chain and local parts from the same slot and subcarrier,
-- * a slot-start subcarrier on the chain directly follows its marker,
-- * the last node never sends its estimate without node 0's part,
-- * a slot whose upstream start was forwarded before node 0 completed its local start, with no void
--   ahead of it, leaves node 0 with the upstream part, unless a loss follows,
-- * a packet is never dropped and a slot never starts with another slot's configuration, at a node or
--   at the sink, and the sink never receives a packet with its queue full,
-- * from every state all subcarriers can still leave (this is the deadlock check, because a lost
--   source sends voids for ever and no state is ever stuck).
--
-- DISCARD_FINISHED_SLOT is the join's rule for chain data of a slot whose local estimates have all
-- left, as specified. With it false the free-timing run finds the join waiting for good on such data
-- while node 0's next slot start waits for the packet behind it. SKIP_FINISHED_SLOT, a fix at the
-- chain source alone, is not enough: voids already in the link can finish the slot after the rejoin.
--
-- SINK_NO_HOLD lets the chain source insert node 1's packets without counting places at the sink. The
-- free-timing run then finds the packet of slot 2 reaching a full queue.

const
  SLOTS: 3;
  SUBCARRIERS: 2;
  NODES: 2;
  LINK_DEPTH: 2;                 -- messages between two ends of the chain
  LOCAL_DEPTH: 2;                -- complete local estimates a node holds
  DESKEW_DEPTH: 2;               -- subcarriers in the deskew buffer
  MAX_LOSSES: 1;
  FIRST_NUMBER: 15;
  CONFIG_EARLY: false;
  UPSTREAM_BOUND: false;
  SKIP_FINISHED_SLOT: false;     -- lost source drops the start of a slot that fft0 has finished
  DISCARD_FINISHED_SLOT: true;   -- join discards chain data of a slot whose local part has all left
  SINK_DEPTH: 2;
  SINK_NO_HOLD: false;           -- the source does not wait for a place at the sink

type
  SlotIndex: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  SlotNumber: 0..15;
  SubIndex: 0..SUBCARRIERS-1;
  NodeIndex: 0..NODES-1;
  UnitCount: 0..SLOTS*SUBCARRIERS;

  MessageKind: enum { DATA, VOID, CONFIG, MARKER };

  -- slot is the true index of a data unit, a packet or a marker. upstream tells whether a data unit
  -- carries the upstream chip's part.
  Message: record
    kind: MessageKind;
    slot: SlotIndex;
    sub: SubIndex;
    upstream: boolean;
    node: NodeIndex;
  end;

  Link: record
    count: 0..LINK_DEPTH;
    entry: array [0..LINK_DEPTH-1] of Message;
  end;

  Estimate: record
    slot: SlotIndex;
    sub: SubIndex;
  end;

  DeskewEntry: record
    slot: SlotIndex;
    sub: SubIndex;
    resync: boolean;             -- first slot start written after a loss
  end;

  Node: record
    pending_valid: boolean;
    pending_slot: SlotIndex;
    fft_slot: SlotCount;         -- SLOTS once the FFT side is through
    fft_sub: SubIndex;
    fft_open: boolean;           -- the slot in progress has its configuration
    local_count: 0..LOCAL_DEPTH;
    local: array [0..LOCAL_DEPTH-1] of Estimate;
    chain_known: boolean;
    chain_drop: boolean;
    chain_slot: SlotIndex;
    after_marker: boolean;       -- the last chain message consumed was a marker
    finished_known: boolean;
    finished_slot: SlotIndex;    -- slot of the last estimate sent that ends its slot
  end;

var
  head: boolean;
  link: array [NodeIndex] of Link;     -- link[n] enters node n
  node: array [NodeIndex] of Node;

  -- chain source
  lost: boolean;
  await_resync: boolean;
  marker_sent: boolean;
  node0_known: boolean;
  node0_slot: SlotIndex;

  -- deskew buffer and its write side
  deskew_count: 0..DESKEW_DEPTH;
  deskew: array [0..DESKEW_DEPTH-1] of DeskewEntry;
  upstream_next: UnitCount;            -- next subcarrier the upstream chip sends
  discarding: boolean;
  resync_next: boolean;

  -- configuration words on the coefficient stream
  config_slot: SlotCount;
  config_left: 0..NODES;

  -- chain sink queue, the places the source counts free, and releases on their way to the source
  sink_count: 0..SINK_DEPTH;
  sink_queue: array [0..SINK_DEPTH-1] of SlotIndex;
  sink_room: 0..SINK_DEPTH;
  releases: 0..SINK_DEPTH;

  losses: 0..MAX_LOSSES;
  leaving: UnitCount;                  -- subcarriers out of the last node

  -- check state: marker of slot s forwarded since the last loss, and slot s met in time at node 0
  marked: array [SlotIndex] of boolean;
  in_time: array [SlotIndex] of boolean;

-- SLOT NUMBERS
function number(s: SlotIndex): SlotNumber;
begin
  return (FIRST_NUMBER + s) % 16;
end;

-- Slot a is later than slot b when (a - b) mod 16 lies in 1..7.
function later(a: SlotIndex; b: SlotIndex): boolean;
var difference: SlotNumber;
begin
  difference := (number(a) + 16 - number(b)) % 16;
  return difference >= 1 & difference <= 7;
end;

function not_earlier(a: SlotIndex; b: SlotIndex): boolean;
begin
  return a = b | later(a, b);
end;

-- LINKS
function link_space(l: Link): 0..LINK_DEPTH;
begin
  return LINK_DEPTH - l.count;
end;

procedure push(var l: Link; m: Message);
begin
  assert l.count < LINK_DEPTH "push on a full link";
  l.entry[l.count] := m;
  l.count := l.count + 1;
end;

procedure pop(var l: Link);
begin
  for i: 0..LINK_DEPTH-2 do
    l.entry[i] := l.entry[i+1];
  end;
  undefine l.entry[LINK_DEPTH-1];
  l.count := l.count - 1;
end;

function void_message(): Message;
var m: Message;
begin
  undefine m;
  m.kind := VOID;
  return m;
end;

function marker_message(s: SlotIndex): Message;
var m: Message;
begin
  undefine m;
  m.kind := MARKER;
  m.slot := s;
  return m;
end;

function config_message(s: SlotIndex; n: NodeIndex): Message;
var m: Message;
begin
  undefine m;
  m.kind := CONFIG;
  m.slot := s;
  m.node := n;
  return m;
end;

function data_message(s: SlotIndex; k: SubIndex; upstream: boolean): Message;
var m: Message;
begin
  undefine m;
  m.kind := DATA;
  m.slot := s;
  m.sub := k;
  m.upstream := upstream;
  return m;
end;

function links_hold_void(l: Link): boolean;
begin
  return exists i: 0..LINK_DEPTH-1 do i < l.count & l.entry[i].kind = VOID end;
end;

-- LOSS EVENTS
-- Every loss clears the in-time record, so the realignment check only speaks of slots met after the last one.
-- The time-out is not counted against the budget, because the chip depends on it to finish once the
-- upstream has stopped. A source must rejoin before it can time out again, so its time-outs are bounded.
procedure lose(counted: boolean);
begin
  if counted then
    assert losses < MAX_LOSSES "loss beyond the budget";
    losses := losses + 1;
  end;
  lost := true;
  marker_sent := false;
  for s: SlotIndex do
    marked[s] := false;
    in_time[s] := false;
  end;
end;

procedure deskew_pop();
begin
  for i: 0..DESKEW_DEPTH-2 do
    deskew[i] := deskew[i+1];
  end;
  undefine deskew[DESKEW_DEPTH-1];
  deskew_count := deskew_count - 1;
end;

-- CHAIN SINK
procedure sink_packet(s: SlotIndex);
begin
  assert sink_count < SINK_DEPTH "packet for the last node reaches a full queue at the sink";
  sink_queue[sink_count] := s;
  sink_count := sink_count + 1;
end;

procedure sink_start(s: SlotIndex);
begin
  assert sink_count > 0 & sink_queue[0] = s "slot starts at the sink with another slot's configuration";
  for i: 0..SINK_DEPTH-2 do
    if i + 1 < sink_count then
      sink_queue[i] := sink_queue[i+1];
    else
      undefine sink_queue[i];
    end;
  end;
  undefine sink_queue[SINK_DEPTH-1];
  sink_count := sink_count - 1;
  if !SINK_NO_HOLD then
    releases := releases + 1;
  end;
end;

-- NODE OUTPUT
-- Node 0 feeds link[1]. Node 1 feeds the chain sink, which must see node 0's part in every subcarrier,
-- because nothing between the two nodes loses a unit. A slot-start unit goes out behind its marker.
function output_space(n: NodeIndex; sos: boolean): boolean;
begin
  if n = NODES-1 then
    return true;
  end;
  if sos then
    return link_space(link[n+1]) >= 2;
  end;
  return link_space(link[n+1]) >= 1;
end;

procedure emit(n: NodeIndex; added: boolean; chain: Message);
var e: Estimate;
var upstream: boolean;
begin
  e := node[n].local[0];
  upstream := added & chain.upstream;

  if added then
    assert chain.slot = e.slot & chain.sub = e.sub "sum of parts from different subcarriers";
  end;

  if e.sub = SUBCARRIERS-1 then
    node[n].finished_known := true;
    node[n].finished_slot := e.slot;
  end;

  if n = 0 then
    assert !in_time[e.slot] | added "slot met in time at node 0 leaves without the upstream part";
  end;

  if n = NODES-1 then
    assert added "the last node sends its estimate without the rest of the chip";
    leaving := leaving + 1;
    if e.sub = 0 then
      sink_start(e.slot);
    end;
  else
    if e.sub = 0 then
      push(link[n+1], marker_message(e.slot));
    end;
    push(link[n+1], data_message(e.slot, e.sub, upstream));
  end;

  for i: 0..LOCAL_DEPTH-2 do
    node[n].local[i] := node[n].local[i+1];
  end;
  undefine node[n].local[LOCAL_DEPTH-1];
  node[n].local_count := node[n].local_count - 1;
end;

procedure consume_chain(n: NodeIndex);
begin
  pop(link[n]);
  node[n].after_marker := false;
end;

-- A slot-start data unit must follow its marker directly.
procedure check_marker(n: NodeIndex; m: Message);
begin
  if m.sub = 0 then
    assert node[n].after_marker "slot-start subcarrier without its marker";
  end;
end;

function start_gone(s: SlotIndex): boolean;
begin
  return upstream_next > s * SUBCARRIERS
    & !exists i: 0..DESKEW_DEPTH-1 do i < deskew_count & deskew[i].slot = s & deskew[i].sub = 0 end;
end;

-- CONFIGURATION WORDS
function started(n: NodeIndex; s: SlotIndex): boolean;
begin
  return node[n].fft_slot > s | (node[n].fft_slot = s & node[n].fft_open);
end;

function config_allowed(s: SlotIndex): boolean;
begin
  if CONFIG_EARLY then
    return s < 2 | forall n: NodeIndex do node[n].fft_slot > s - 2 end;
  end;
  return s = 0 | forall n: NodeIndex do started(n, s - 1) end;
end;

rule "a place freed at the sink reaches the chain source"
  releases > 0
==>
begin
  releases := releases - 1;
  sink_room := sink_room + 1;
end;

rule "configuration words of the next slot reach the chain source"
  config_slot < SLOTS & config_left = 0 & config_allowed(config_slot)
==>
begin
  config_left := NODES;
end;

-- Packets go node 1 first and node 0 last, between units, ahead of anything else the source has, except
-- that a packet for node 1 waits while the sink may have no place for it.
function config_go(): boolean;
begin
  return config_left > 0 & (config_left - 1 != NODES-1 | SINK_NO_HOLD | sink_room > 0);
end;

rule "chain source inserts a configuration packet"
  config_go() & !marker_sent & link_space(link[0]) >= 1
==>
var target: NodeIndex;
begin
  target := config_left - 1;
  push(link[0], config_message(config_slot, target));
  if target = NODES-1 & !SINK_NO_HOLD then
    sink_room := sink_room - 1;
  end;
  if target = 0 then
    node0_known := true;
    node0_slot := config_slot;
  end;
  config_left := config_left - 1;
  if config_left = 0 then
    config_slot := config_slot + 1;
  end;
end;

-- UPSTREAM AND DESKEW WRITE SIDE
rule "upstream subcarrier dropped while the write side discards"
  !head & upstream_next < SLOTS*SUBCARRIERS & discarding & upstream_next % SUBCARRIERS != 0
==>
begin
  upstream_next := upstream_next + 1;
end;

rule "upstream subcarrier written"
  !head & upstream_next < SLOTS*SUBCARRIERS & deskew_count < DESKEW_DEPTH
  & (!discarding | upstream_next % SUBCARRIERS = 0)
==>
var k: SubIndex;
begin
  k := upstream_next % SUBCARRIERS;
  deskew[deskew_count].slot := upstream_next / SUBCARRIERS;
  deskew[deskew_count].sub := k;
  deskew[deskew_count].resync := resync_next & k = 0;
  deskew_count := deskew_count + 1;
  if k = 0 then
    resync_next := false;
  end;
  discarding := false;
  upstream_next := upstream_next + 1;
end;

rule "deskew overflow"
  !head & upstream_next < SLOTS*SUBCARRIERS & deskew_count = DESKEW_DEPTH & losses < MAX_LOSSES
  & (!discarding | upstream_next % SUBCARRIERS = 0)
==>
begin
  lose(true);
  await_resync := true;
  discarding := true;
  resync_next := true;
  upstream_next := upstream_next + 1;
end;

rule "receive-side reset"
  !head & losses < MAX_LOSSES
==>
begin
  lose(true);
  await_resync := true;
  discarding := true;
  resync_next := true;
  deskew_count := 0;
  undefine deskew;
end;

-- CHAIN SOURCE
function fresh_start(): boolean;
begin
  return deskew[0].sub = 0 & (!await_resync | deskew[0].resync)
    & !(SKIP_FINISHED_SLOT & node[0].fft_slot > deskew[0].slot);
end;

rule "head chip or lost source sends a void"
  (head | lost) & !config_go() & link_space(link[0]) >= 1
==>
begin
  push(link[0], void_message());
end;

rule "lost source drops a deskew entry"
  !head & lost & deskew_count > 0 & !fresh_start()
==>
begin
  deskew_pop();
end;

rule "lost source rejoins at a slot start"
  !head & lost & deskew_count > 0 & fresh_start()
==>
begin
  lost := false;
  await_resync := false;
end;

rule "source forwards a subcarrier inside a slot"
  !head & !lost & !config_go() & deskew_count > 0 & deskew[0].sub != 0 & link_space(link[0]) >= 1
==>
begin
  push(link[0], data_message(deskew[0].slot, deskew[0].sub, true));
  deskew_pop();
end;

rule "source sends the marker of an upstream slot start"
  !head & !lost & !config_go() & !marker_sent & deskew_count > 0 & deskew[0].sub = 0
  & node0_known & not_earlier(node0_slot, deskew[0].slot) & link_space(link[0]) >= 1
==>
begin
  push(link[0], marker_message(deskew[0].slot));
  marker_sent := true;
  marked[deskew[0].slot] := true;
end;

rule "source forwards an upstream slot start"
  !head & !lost & marker_sent & link_space(link[0]) >= 1
==>
begin
  push(link[0], data_message(deskew[0].slot, 0, true));
  deskew_pop();
  marker_sent := false;
end;

-- The local subcarriers ahead of an upstream slot start that still waits for node 0's packet have no
-- upstream partner left, so the source lets them go with voids.
rule "source sends a void before a slot start without its packet"
  !head & !lost & !config_go() & !marker_sent & deskew_count > 0 & deskew[0].sub = 0
  & !(node0_known & not_earlier(node0_slot, deskew[0].slot)) & link_space(link[0]) >= 1
==>
begin
  push(link[0], void_message());
end;

-- The time-out stands for 2,048 starved cycles counted from a local beat, so it is allowed only while
-- node 0 holds a local estimate and the deskew buffer is empty.
rule "starvation time-out"
  !head & !lost & deskew_count = 0 & node[0].local_count > 0
==>
begin
  lose(false);
end;

ruleset n: NodeIndex do

  -- FFT SIDE
  rule "ingress activates the pending configuration at a slot start"
    node[n].fft_slot < SLOTS & node[n].fft_sub = 0 & !node[n].fft_open & node[n].pending_valid
  ==>
  begin
    assert node[n].pending_slot = node[n].fft_slot "slot starts with another slot's configuration";
    node[n].fft_open := true;
    node[n].pending_valid := false;
    undefine node[n].pending_slot;
  end;

  rule "local estimate complete"
    node[n].fft_slot < SLOTS & node[n].fft_open & node[n].local_count < LOCAL_DEPTH
    & (head | !UPSTREAM_BOUND | n != 0 | node[n].fft_sub != SUBCARRIERS-1 | start_gone(node[n].fft_slot))
  ==>
  var s: SlotIndex;
  var k: SubIndex;
  begin
    s := node[n].fft_slot;
    k := node[n].fft_sub;
    node[n].local[node[n].local_count].slot := s;
    node[n].local[node[n].local_count].sub := k;
    node[n].local_count := node[n].local_count + 1;

    -- The upstream start is in time when its marker has left the source and no void is ahead of it.
    if n = 0 & k = 0 then
      in_time[s] := marked[s] & !links_hold_void(link[0]);
    end;

    if k = SUBCARRIERS-1 then
      node[n].fft_slot := node[n].fft_slot + 1;
      node[n].fft_sub := 0;
      node[n].fft_open := false;
    else
      node[n].fft_sub := k + 1;
    end;
  end;

  -- JOIN
  rule "join consumes a marker"
    link[n].count > 0 & link[n].entry[0].kind = MARKER
  ==>
  begin
    node[n].chain_slot := link[n].entry[0].slot;
    node[n].chain_known := true;
    node[n].chain_drop := false;
    pop(link[n]);
    node[n].after_marker := true;
  end;

  -- A packet for this node while the pending configuration is full is dropped and flagged. The slot
  -- it belongs to can then never start, so the model treats the drop as an error.
  rule "join forwards a configuration packet"
    link[n].count > 0 & link[n].entry[0].kind = CONFIG & output_space(n, false)
  ==>
  var m: Message;
  begin
    m := link[n].entry[0];
    if m.node = n then
      assert !node[n].pending_valid "configuration packet dropped";
      node[n].pending_valid := true;
      node[n].pending_slot := m.slot;
    end;
    if n < NODES-1 then
      push(link[n+1], m);
    elsif m.node = NODES-1 then
      sink_packet(m.slot);
    end;
    consume_chain(n);
  end;

  rule "join discards a void"
    link[n].count > 0 & link[n].entry[0].kind = VOID & node[n].local_count = 0
  ==>
  begin
    consume_chain(n);
  end;

  rule "void takes a local estimate out alone"
    link[n].count > 0 & link[n].entry[0].kind = VOID & node[n].local_count > 0
    & output_space(n, node[n].local[0].sub = 0)
  ==>
  var m: Message;
  begin
    m := link[n].entry[0];
    emit(n, false, m);
    consume_chain(n);
  end;

  -- Rule 3a. A discarded unit counts as a void for a local estimate that does not start a slot.
  rule "join discards data while the chain is unknown or dropped"
    link[n].count > 0 & link[n].entry[0].kind = DATA
    & (!node[n].chain_known | node[n].chain_drop)
    & (node[n].local_count = 0 | node[n].local[0].sub = 0 | output_space(n, false))
  ==>
  var m: Message;
  begin
    m := link[n].entry[0];
    check_marker(n, m);
    if node[n].local_count > 0 & node[n].local[0].sub != 0 then
      emit(n, false, m);
    end;
    consume_chain(n);
  end;

  -- With no local estimate waiting, chain data of the slot of the last estimate sent with its end flag,
  -- or of an earlier slot, can never be added, so the join discards it and sets drop.
  rule "join discards data of a slot the node has finished"
    DISCARD_FINISHED_SLOT & link[n].count > 0 & link[n].entry[0].kind = DATA
    & node[n].chain_known & !node[n].chain_drop & node[n].local_count = 0
    & node[n].finished_known & !later(node[n].chain_slot, node[n].finished_slot)
  ==>
  begin
    check_marker(n, link[n].entry[0]);
    node[n].chain_drop := true;
    consume_chain(n);
  end;

  -- Rule 3c.
  rule "join compares chain and local slots"
    link[n].count > 0 & link[n].entry[0].kind = DATA
    & node[n].chain_known & !node[n].chain_drop & node[n].local_count > 0
    & output_space(n, node[n].local[0].sub = 0)
  ==>
  var m: Message;
  var e: Estimate;
  var chain_sos: boolean;
  var local_sos: boolean;
  begin
    m := link[n].entry[0];
    e := node[n].local[0];
    check_marker(n, m);
    chain_sos := m.sub = 0;
    local_sos := e.sub = 0;

    if later(node[n].chain_slot, e.slot) then
      emit(n, false, m);
    elsif node[n].chain_slot = e.slot & chain_sos = local_sos then
      emit(n, true, m);
      consume_chain(n);
    else
      node[n].chain_drop := true;
      if !local_sos then
        emit(n, false, m);
      end;
      consume_chain(n);
    end;
  end;

end;

-- START
ruleset role: boolean do
  startstate "reset"
  begin
    undefine link;
    undefine node;
    undefine deskew;
    undefine node0_slot;
    undefine sink_queue;

    head := role;
    for n: NodeIndex do
      link[n].count := 0;
      node[n].pending_valid := false;
      node[n].fft_slot := 0;
      node[n].fft_sub := 0;
      node[n].fft_open := false;
      node[n].local_count := 0;
      node[n].chain_known := false;
      node[n].chain_drop := false;
      node[n].after_marker := false;
      node[n].finished_known := false;
    end;

    lost := !role;
    await_resync := false;
    marker_sent := false;
    node0_known := false;
    deskew_count := 0;
    upstream_next := 0;
    discarding := true;
    resync_next := false;
    config_slot := 0;
    config_left := 0;
    sink_count := 0;
    sink_room := SINK_DEPTH;
    releases := 0;
    losses := 0;
    leaving := 0;
    for s: SlotIndex do
      marked[s] := false;
      in_time[s] := false;
    end;
  end;
end;

-- PROPERTIES
-- From every reachable state the last node can still send every subcarrier of every slot.
liveness "every subcarrier leaves the chip"
  leaving = SLOTS*SUBCARRIERS;
