-- ----------------------------------------------------------------------
-- messages.m
-- Replay protocol messages between serializer and deserializer
-- ----------------------------------------------------------------------

-- Reduced sizes. The real link has 8-bit sequence numbers, 72 slots and a
-- window limit of at most 71; here the window limit may reach SLOTS - 1 as
-- it does there, and SLOTS divides SEQUENCE_COUNT so that the slot of a
-- sequence number is its low bits.
const
  SEQUENCE_COUNT : 8;
  SLOTS          : 4;
  WINDOW_MAX     : 3;
  FORWARD_DEPTH  : 2;
  BACK_DEPTH     : 2;

type
  sequence_t : 0..SEQUENCE_COUNT-1;
  slot_t     : 0..SLOTS-1;
  window_t   : 1..WINDOW_MAX;

  frame_kind_t  : enum { DATA_FRAME, RESTART_FRAME };
  packet_kind_t : enum { ACK, NAK, ACK_NAK };
  mode_t        : enum { QUIET, RESTART_PENDING, RUNNING };

  frame_t : record
    kind : frame_kind_t;
    seq  : sequence_t;
    old  : boolean;
  end;

  packet_t : record
    kind : packet_kind_t;
    ack  : sequence_t;
    nak  : sequence_t;
    old  : boolean;
  end;

  slot_entry_t : record
    owned : boolean;
    kind  : frame_kind_t;
    seq   : sequence_t;
  end;

var
  -- serializer
  mode         : mode_t;
  base         : sequence_t;
  next_send    : sequence_t;
  sent_end     : sequence_t;
  next_build   : sequence_t;
  window_limit : window_t;
  store        : array [slot_t] of slot_entry_t;

  -- line and back channel
  forward       : array [0..FORWARD_DEPTH-1] of frame_t;
  forward_count : 0..FORWARD_DEPTH;
  back          : array [0..BACK_DEPTH-1] of packet_t;
  back_count    : 0..BACK_DEPTH;

  -- deserializer
  rx_expect      : sequence_t;
  rx_synced      : boolean;
  rx_ack_pending : boolean;
  rx_ack_old     : boolean;

  -- checking
  reliable  : boolean;
  delivered : boolean;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function distance(a : sequence_t; b : sequence_t) : sequence_t;
begin
  return (a + SEQUENCE_COUNT - b) % SEQUENCE_COUNT;
end;

function increment(a : sequence_t) : sequence_t;
begin
  return (a + 1) % SEQUENCE_COUNT;
end;

function in_window(n : sequence_t) : boolean;
begin
  return distance(n, base) < distance(sent_end, base);
end;

function effective_limit() : window_t;
begin
  if mode = RESTART_PENDING then
    return 1;
  endif;
  return window_limit;
end;

procedure free_slot(s : slot_t);
begin
  store[s].owned := false;
  undefine store[s].kind;
  undefine store[s].seq;
end;

procedure advance_base(new_base : sequence_t);
begin
  while base != new_base do
    assert store[base % SLOTS].owned "freed slot not owned";
    free_slot(base % SLOTS);
    base := increment(base);
  endwhile;
end;

procedure push_packet(kind : packet_kind_t; ack : sequence_t; nak : sequence_t; old : boolean);
begin
  back[back_count].kind := kind;
  if kind = NAK then
    undefine back[back_count].ack;
  else
    back[back_count].ack := ack;
  endif;
  if kind = ACK then
    undefine back[back_count].nak;
  else
    back[back_count].nak := nak;
  endif;
  back[back_count].old := old;
  back_count := back_count + 1;
end;

procedure pop_packet();
begin
  for i : 0..BACK_DEPTH-1 do
    if i < BACK_DEPTH-1 then
      back[i] := back[i+1];
    endif;
  endfor;
  undefine back[BACK_DEPTH-1];
  back_count := back_count - 1;
end;

procedure pop_frame();
begin
  for i : 0..FORWARD_DEPTH-1 do
    if i < FORWARD_DEPTH-1 then
      forward[i] := forward[i+1];
    endif;
  endfor;
  undefine forward[FORWARD_DEPTH-1];
  forward_count := forward_count - 1;
end;

procedure clear_ack_pending();
begin
  rx_ack_pending := false;
  undefine rx_ack_old;
end;

function previous(a : sequence_t) : sequence_t;
begin
  return (a + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
end;

-- ----------------------------------------------------------------------
-- Serializer: acknowledgment handling
-- ----------------------------------------------------------------------

-- A NAK n says that the deserializer has every frame before n and expects n.
procedure check_truthful_ack(n : sequence_t; old : boolean);
begin
  assert !old "stale acknowledgment accepted";
  assert rx_synced "acknowledgment accepted from an unsynchronized deserializer";
  assert distance(n, base) < distance(rx_expect, base) "acknowledged frame not delivered";
end;

procedure apply_ack(n : sequence_t; old : boolean);
begin
  if in_window(n) then
    cover "ACK accepted during a replay" next_send != sent_end;
    check_truthful_ack(n, old);
    -- a replay in progress skips the frames that this ACK acknowledges
    if distance(next_send, base) <= distance(n, base) then
      cover "ACK moves next_send" next_send != sent_end;
      next_send := increment(n);
    endif;
    advance_base(increment(n));
    if mode = RESTART_PENDING then
      mode := RUNNING;
    endif;
  else
    cover "ACK out of window ignored" base != sent_end;
  endif;
end;

procedure apply_nak(n : sequence_t; old : boolean);
begin
  if in_window(n) then
    cover "NAK accepted during a replay" next_send != sent_end;
    cover "NAK accepted before the restart is acknowledged" mode = RESTART_PENDING;
    if n != base then
      check_truthful_ack(previous(n), old);
    endif;
    advance_base(n);
    next_send := n;
  else
    cover "NAK out of window ignored" base != sent_end;
  endif;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

-- Power-up is a core reset while the deserializer holds any expected number.
ruleset e : sequence_t do
  startstate "power-up"
  begin
    mode := QUIET;
    base := 0;
    next_send := 0;
    sent_end := 0;
    next_build := 0;
    window_limit := WINDOW_MAX;
    for s : slot_t do
      free_slot(s);
    endfor;
    undefine forward;
    forward_count := 0;
    undefine back;
    back_count := 0;
    rx_expect := e;
    rx_synced := false;
    clear_ack_pending();
    reliable := false;
    delivered := false;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Serializer rules
-- ----------------------------------------------------------------------

rule "core reset"
  !reliable
==>
begin
  delivered := false;
  cover "core reset with frames and packets in flight" forward_count > 0 & back_count > 0 & mode = RUNNING;
  mode := QUIET;
  base := 0;
  next_send := 0;
  sent_end := 0;
  next_build := 0;
  window_limit := WINDOW_MAX;
  for s : slot_t do
    free_slot(s);
  endfor;
  for i : 0..FORWARD_DEPTH-1 do
    if i < forward_count then
      forward[i].old := true;
    endif;
  endfor;
  for i : 0..BACK_DEPTH-1 do
    if i < back_count then
      back[i].old := true;
    endif;
  endfor;
  if rx_ack_pending then
    rx_ack_old := true;
  endif;
  rx_synced := false;
end;

-- The quiet period outlasts every message from before the reset.
rule "quiet period ends, restart frame built"
  mode = QUIET
  & forall i : 0..FORWARD_DEPTH-1 do i >= forward_count | !forward[i].old endforall
  & forall i : 0..BACK_DEPTH-1 do i >= back_count | !back[i].old endforall
  & !(rx_ack_pending & rx_ack_old)
==>
begin
  delivered := false;
  mode := RESTART_PENDING;
  store[0].owned := true;
  store[0].kind := RESTART_FRAME;
  store[0].seq := 0;
  next_build := 1;
end;

rule "framer builds frame"
  mode != QUIET
  & distance(next_build, base) < SLOTS
==>
begin
  delivered := false;
  assert !store[next_build % SLOTS].owned "framer overwrites a stored frame";
  store[next_build % SLOTS].owned := true;
  store[next_build % SLOTS].kind := DATA_FRAME;
  store[next_build % SLOTS].seq := next_build;
  next_build := increment(next_build);
end;

-- A frame that finds no free slot is dropped before it gets a number, so it
-- changes no protocol state.
rule "framer drops frame, no free slot"
  mode != QUIET
  & distance(next_build, base) = SLOTS
==>
begin
  delivered := false;
end;

-- Frame boundary. Fill frames carry no number and are not modelled.
rule "scheduler sends frame"
  mode != QUIET
  & forward_count < FORWARD_DEPTH
  & (next_send != sent_end
     | (next_send != next_build & distance(next_send, base) < effective_limit()))
==>
var s : slot_t;
begin
  delivered := false;
  s := next_send % SLOTS;
  assert store[s].owned "scheduler reads a free slot";
  assert store[s].seq = next_send "scheduler reads a slot holding another frame";
  forward[forward_count].kind := store[s].kind;
  forward[forward_count].seq := store[s].seq;
  forward[forward_count].old := false;
  forward_count := forward_count + 1;
  if next_send = sent_end then
    sent_end := increment(sent_end);
  endif;
  next_send := increment(next_send);
end;

rule "replay timer expires"
  mode != QUIET
  & base != sent_end
==>
begin
  delivered := false;
  next_send := base;
end;

ruleset w : window_t do
  rule "window limit written"
    window_limit != w
  ==>
  begin
    delivered := false;
    window_limit := w;
  end;
endruleset;

rule "serializer takes packet"
  back_count > 0
==>
var p : packet_t;
begin
  delivered := false;
  p := back[0];
  pop_packet();
  if mode != QUIET then
    if p.kind = ACK then
      apply_ack(p.ack, p.old);
    elsif p.kind = NAK then
      apply_nak(p.nak, p.old);
    else
      apply_ack(p.ack, p.old);
      cover "ACK+NAK with both parts in window" in_window(p.nak) & base = p.nak & next_send != p.nak;
      apply_nak(p.nak, p.old);
    endif;
  else
    cover "packet from before the reset discarded" p.old;
  endif;
end;

-- ----------------------------------------------------------------------
-- Channel faults
-- ----------------------------------------------------------------------

rule "back channel loses packet"
  !reliable & back_count > 0
==>
begin
  delivered := false;
  pop_packet();
end;

rule "line stops losing"
  !reliable
==>
begin
  delivered := false;
  reliable := true;
end;

-- ----------------------------------------------------------------------
-- Deserializer (go-back-N)
-- ----------------------------------------------------------------------

rule "deserializer takes frame"
  forward_count > 0
==>
var f : frame_t;
begin
  delivered := false;
  f := forward[0];
  pop_frame();
  if f.kind = RESTART_FRAME then
    assert f.seq = 0 "restart frame not numbered 0";
    if rx_synced & !f.old then
      assert rx_expect = 1 "restart frame after new data";
    endif;
    rx_expect := 1;
    rx_synced := !f.old;
    rx_ack_pending := true;
    rx_ack_old := f.old;
  elsif f.seq = rx_expect then
    if f.old then
      assert !rx_synced "frame from before the reset delivered after the restart";
    else
      assert rx_synced "new frame delivered before the restart frame";
      delivered := true;
    endif;
    rx_expect := increment(rx_expect);
    rx_ack_pending := true;
    rx_ack_old := f.old;
  else
    if rx_synced & !f.old then
      assert distance(f.seq, rx_expect) <= WINDOW_MAX
           | distance(rx_expect, f.seq) <= WINDOW_MAX + 1 "frame number ambiguous";
    endif;
    -- a duplicate is acknowledged again, since its ACK was lost
    if distance(rx_expect, f.seq) <= SEQUENCE_COUNT / 2 then
      rx_ack_pending := true;
      rx_ack_old := f.old;
    endif;
  endif;
end;

rule "deserializer sends ACK"
  rx_ack_pending & back_count < BACK_DEPTH
==>
begin
  delivered := false;
  push_packet(ACK, previous(rx_expect), 0, rx_ack_old);
  clear_ack_pending();
end;

rule "deserializer sends NAK for a frame after a gap"
  back_count < BACK_DEPTH
  & forward_count > 0
  & forward[0].kind = DATA_FRAME
  & forward[0].seq != rx_expect
  & distance(forward[0].seq, rx_expect) <= SEQUENCE_COUNT / 2
==>
var f : frame_t;
begin
  delivered := false;
  f := forward[0];
  pop_frame();
  push_packet(NAK, 0, rx_expect, f.old);
end;

-- A corrupted frame is lost, and the deserializer may answer with a NAK or,
-- with an ACK pending, an ACK+NAK packet.
ruleset answer : 0..2 do
  rule "line corrupts frame"
    !reliable
    & forward_count > 0
    & (answer = 0 | back_count < BACK_DEPTH)
    & (answer != 2 | rx_ack_pending)
  ==>
  var f : frame_t;
  begin
    delivered := false;
    f := forward[0];
    pop_frame();
    if answer = 1 then
      push_packet(NAK, 0, rx_expect, f.old);
    elsif answer = 2 then
      push_packet(ACK_NAK, previous(rx_expect), rx_expect, f.old | rx_ack_old);
      clear_ack_pending();
    endif;
  end;
endruleset;

-- A corrupted fill frame looks like a lost numbered frame.
ruleset answer : 1..2 do
  rule "line corrupts fill frame"
    !reliable
    & back_count < BACK_DEPTH
    & (answer != 2 | rx_ack_pending)
  ==>
  begin
    delivered := false;
    if answer = 1 then
      push_packet(NAK, 0, rx_expect, false);
    else
      push_packet(ACK_NAK, previous(rx_expect), rx_expect, rx_ack_old);
      clear_ack_pending();
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "next_send lies in [base, sent_end]"
  distance(next_send, base) <= distance(sent_end, base);

invariant "sent_end lies in [base, next_build]"
  distance(sent_end, base) <= distance(next_build, base);

invariant "at most SLOTS frames stored"
  distance(next_build, base) <= SLOTS;

invariant "window limit never exceeded"
  distance(sent_end, base) <= WINDOW_MAX
  & (mode != RESTART_PENDING | distance(sent_end, base) <= 1);

invariant "slot owned exactly while its frame is stored"
  forall s : slot_t do
    store[s].owned
    = exists k : 0..SLOTS-1 do
        k < distance(next_build, base) & (base + k) % SLOTS = s
      endexists
  endforall;

invariant "stored frame carries its own number"
  forall k : 0..SLOTS-1 do
    k >= distance(next_build, base)
    | store[(base + k) % SLOTS].seq = (base + k) % SEQUENCE_COUNT
  endforall;

invariant "deserializer lies inside the window"
  mode != RUNNING | !rx_synced
  | distance(rx_expect, base) <= distance(sent_end, base);

cover "every slot holds a frame while running"
  mode = RUNNING & distance(next_build, base) = SLOTS;

cover "window full"
  mode = RUNNING & distance(sent_end, base) = WINDOW_MAX;

invariant "numbers on the line are unambiguous"
  !rx_synced
  | forall i : 0..FORWARD_DEPTH-1 do
      i >= forward_count | forward[i].old
      | distance(forward[i].seq, rx_expect) < WINDOW_MAX
      | distance(rx_expect, forward[i].seq) <= WINDOW_MAX
    endforall;

liveness "new data delivered" delivered;
