-- ----------------------------------------------------------------------
-- pipeline.m
-- link_ctrl and tx_scheduler pointers, cycle by cycle
-- ----------------------------------------------------------------------

-- Reduced sizes. SLOTS does not divide SEQUENCE_COUNT, as 72 does not
-- divide 256, so every slot comes from the slot counters. With a window
-- limit of 2 the buffer still fills, because the framer runs ahead of the
-- line. An entry names a number from one before base to one past the
-- window, where every window case lies. Frame boundaries are at least
-- BOUNDARY_GAP cycles apart instead of 60.
const
  SEQUENCE_COUNT : 8;
  SLOTS          : 5;
  WINDOW_LIMIT   : 2;
  BOUNDARY_GAP   : 2;

type
  sequence_t : 0..SEQUENCE_COUNT-1;
  slot_t     : 0..SLOTS-1;
  offset_t   : 0..SEQUENCE_COUNT-1;

  entry_kind_t : enum { NO_ENTRY, ACK, NAK, ACK_NAK };
  mode_t       : enum { RESTART_PENDING, RUNNING };

  slot_entry_t : record
    owned : boolean;
    seq   : sequence_t;
  end;

var
  -- link_ctrl pointers and their slots
  mode            : mode_t;
  base            : sequence_t;
  base_slot       : slot_t;
  next_send       : sequence_t;
  next_send_slot  : slot_t;
  sent_end        : sequence_t;
  sent_end_slot   : slot_t;
  next_build      : sequence_t;
  next_build_slot : slot_t;

  -- window check result (stage 2 input)
  check_valid      : boolean;
  check_ack_ok     : boolean;
  check_nak_ok     : boolean;
  check_ack        : sequence_t;
  check_nak        : sequence_t;
  check_ack_offset : offset_t;
  check_nak_offset : offset_t;

  -- registered outputs of link_ctrl
  offer_valid     : boolean;
  offer_slot      : slot_t;
  offer_seq       : sequence_t;
  slot_free       : boolean;
  build_slot      : slot_t;

  -- tx_scheduler
  boundary_wait : 0..BOUNDARY_GAP-1;
  reading       : boolean;
  reading_slot  : slot_t;

  -- framer
  writing      : boolean;
  writing_slot : slot_t;

  -- checking
  store     : array [slot_t] of slot_entry_t;
  new_taken : boolean;

-- ----------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------

function distance(a : sequence_t; b : sequence_t) : offset_t;
begin
  return (a + SEQUENCE_COUNT - b) % SEQUENCE_COUNT;
end;

function add(a : sequence_t; n : offset_t) : sequence_t;
begin
  return (a + n) % SEQUENCE_COUNT;
end;

function slot_add(s : slot_t; n : offset_t) : slot_t;
begin
  return (s + n) % SLOTS;
end;

function effective_limit() : offset_t;
begin
  if mode = RESTART_PENDING then
    return 1;
  endif;
  return WINDOW_LIMIT;
end;

function slot_of(n : sequence_t) : slot_t;
begin
  return slot_add(base_slot, distance(n, base));
end;

-- ----------------------------------------------------------------------
-- Start: the restart frame is built in slot 0 after the quiet period
-- ----------------------------------------------------------------------

startstate "restart frame built"
begin
  mode := RESTART_PENDING;
  base := 0;
  base_slot := 0;
  next_send := 0;
  next_send_slot := 0;
  sent_end := 0;
  sent_end_slot := 0;
  next_build := 1;
  next_build_slot := 1;

  check_valid := false;
  undefine check_ack_ok;
  undefine check_nak_ok;
  undefine check_ack;
  undefine check_nak;
  undefine check_ack_offset;
  undefine check_nak_offset;

  offer_valid := false;
  undefine offer_slot;
  undefine offer_seq;
  slot_free := false;
  build_slot := 1;

  boundary_wait := 0;
  reading := false;
  undefine reading_slot;
  writing := false;
  undefine writing_slot;

  for s : slot_t do
    store[s].owned := false;
    undefine store[s].seq;
  endfor;
  store[0].owned := true;
  store[0].seq := 0;
  new_taken := false;
end;

-- ----------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------

-- Inputs of a cycle: the decoded bc_fifo entry (if any) with its number
-- given as an offset from base, a replay timeout, a frame boundary, and the
-- framer starting or finishing a frame. The fifo read and decode register
-- only delays entries, so entries enter the window check directly.
ruleset kind : entry_kind_t; position : 0..WINDOW_LIMIT+1;
        timeout : boolean; boundary : boolean;
        frame_start : boolean; frame_finish : boolean do
rule "core cycle"
  (kind != NO_ENTRY | position = 0)
  & (!timeout | base != sent_end)
  & (!boundary | boundary_wait = 0)
  & (!frame_start | (!writing & slot_free))
  & (!frame_finish | writing)
==>
var
  entry_seq      : sequence_t;
  decode_ack     : sequence_t;
  decode_nak     : sequence_t;
  ack_apply      : boolean;
  nak_apply      : boolean;
  ack_slot       : slot_t;
  nak_slot       : slot_t;
  taken          : boolean;
  new_base       : sequence_t;
  new_base_slot  : slot_t;
  new_send       : sequence_t;
  new_send_slot  : slot_t;
  span           : offset_t;
  old_sent_end   : sequence_t;
  ack_offset     : offset_t;
  ack_ok         : boolean;
  nak_ok         : boolean;
begin
  new_taken := false;

  -- stage 2: slot and apply
  ack_apply := check_valid & check_ack_ok;
  nak_apply := check_valid & check_nak_ok;
  new_base := base;
  new_base_slot := base_slot;
  if ack_apply then
    ack_slot := slot_add(base_slot, check_ack_offset);
    new_base := add(check_ack, 1);
    new_base_slot := slot_add(ack_slot, 1);
  endif;
  if nak_apply then
    nak_slot := slot_add(base_slot, check_nak_offset);
    assert store[nak_slot].owned & store[nak_slot].seq = check_nak
      "slot computed for the NAK does not hold the named frame";
    new_base := check_nak;
    new_base_slot := nak_slot;
  endif;

  -- frame boundary
  taken := boundary & offer_valid;
  cover "NAK applied in the cycle of frame_taken" taken & nak_apply;
  cover "ACK applied with a replay timeout" timeout & ack_apply;
  cover "ACK+NAK applied" ack_apply & nak_apply;
  cover "replay timeout in the cycle of frame_taken" taken & timeout;
  if taken then
    assert store[offer_slot].owned & store[offer_slot].seq = offer_seq
      "scheduler reads a slot that does not hold the offered frame";
    assert !(writing & writing_slot = offer_slot)
      "scheduler reads a slot that the framer is writing";
    assert distance(offer_seq, base) <= distance(sent_end, base)
      "offered frame lies outside [base, sent_end]";
    if offer_seq = sent_end then
      assert distance(offer_seq, base) < effective_limit()
        "new frame sent beyond the window limit";
      new_taken := true;
    endif;
  endif;

  -- next_send
  new_send := next_send;
  new_send_slot := next_send_slot;
  if nak_apply then
    new_send := check_nak;
    new_send_slot := nak_slot;
  elsif timeout & !ack_apply then
    -- an ACK clears the replay timer, so a timeout in its cycle is dropped
    new_send := base;
    new_send_slot := base_slot;
  elsif ack_apply & distance(next_send, base) <= distance(check_ack, base) then
    new_send := new_base;
    new_send_slot := new_base_slot;
  elsif taken then
    new_send := add(next_send, 1);
    new_send_slot := slot_add(next_send_slot, 1);
  endif;

  -- sent_end; stage 1 below sees the value before this update
  old_sent_end := sent_end;
  if taken & next_send = sent_end then
    sent_end := add(sent_end, 1);
    sent_end_slot := slot_add(sent_end_slot, 1);
  endif;

  -- stage 1: window check of the decoded entry, with base bypassed from stage 2
  if kind != NO_ENTRY then
    entry_seq := (new_base + SEQUENCE_COUNT - 1 + position) % SEQUENCE_COUNT;
    if kind = NAK then
      undefine decode_ack;
      decode_nak := entry_seq;
    elsif kind = ACK then
      decode_ack := entry_seq;
      undefine decode_nak;
    else
      decode_ack := entry_seq;
      decode_nak := add(entry_seq, 1);
    endif;
    span := distance(old_sent_end, new_base);
    ack_ok := false;
    nak_ok := false;
    if kind != NAK then
      ack_offset := distance(decode_ack, new_base);
      ack_ok := ack_offset < span;
    endif;
    if kind = NAK then
      nak_ok := distance(decode_nak, new_base) < span;
    elsif kind = ACK_NAK then
      if ack_ok then
        nak_ok := distance(decode_nak, add(decode_ack, 1))
                < distance(old_sent_end, add(decode_ack, 1));
      else
        nak_ok := distance(decode_nak, new_base) < span;
      endif;
    endif;
    check_valid := true;
    check_ack_ok := ack_ok;
    check_nak_ok := nak_ok;
    if kind != NAK then
      check_ack := decode_ack;
      check_ack_offset := ack_offset;
    else
      undefine check_ack;
      undefine check_ack_offset;
    endif;
    if kind != ACK then
      check_nak := decode_nak;
      check_nak_offset := distance(decode_nak, new_base);
    else
      undefine check_nak;
      undefine check_nak_offset;
    endif;
  else
    check_valid := false;
    undefine check_ack_ok;
    undefine check_nak_ok;
    undefine check_ack;
    undefine check_nak;
    undefine check_ack_offset;
    undefine check_nak_offset;
  endif;

  -- scheduler
  if boundary then
    boundary_wait := BOUNDARY_GAP - 1;
    if taken then
      reading := true;
      reading_slot := offer_slot;
    else
      reading := false;
      undefine reading_slot;
    endif;
  elsif boundary_wait > 0 then
    boundary_wait := boundary_wait - 1;
  endif;

  -- framer
  if frame_finish then
    store[writing_slot].seq := next_build;
    next_build := add(next_build, 1);
    next_build_slot := slot_add(next_build_slot, 1);
    writing := false;
    undefine writing_slot;
  endif;
  if frame_start then
    assert !store[build_slot].owned "framer writes a slot that holds a stored frame";
    assert !(reading & reading_slot = build_slot) "framer writes the slot being read";
    store[build_slot].owned := true;
    undefine store[build_slot].seq;
    writing := true;
    writing_slot := build_slot;
  endif;

  -- base and the slots it frees
  if ack_apply & mode = RESTART_PENDING then
    mode := RUNNING;
  endif;
  assert distance(new_base, base) <= distance(next_build, base)
    "base moves backwards or past next_build";
  for s : slot_t do
    if store[s].owned & !isundefined(store[s].seq) then
      if distance(store[s].seq, base) < distance(new_base, base) then
        store[s].owned := false;
        undefine store[s].seq;
      endif;
    endif;
  endfor;
  base := new_base;
  base_slot := new_base_slot;
  next_send := new_send;
  next_send_slot := new_send_slot;

  -- registered outputs, from the next values of the pointers
  offer_valid := next_send != sent_end
               | (next_send != next_build & distance(next_send, base) < effective_limit());
  if offer_valid then
    offer_slot := next_send_slot;
    offer_seq := next_send;
  else
    undefine offer_slot;
    undefine offer_seq;
  endif;
  -- an acknowledged frame keeps its slot while the scheduler reads it
  slot_free := distance(next_build, base) < SLOTS
             & !(reading & reading_slot = next_build_slot);
  build_slot := next_build_slot;
end;
endruleset;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "pointers in order: base <= next_send <= sent_end <= next_build"
  distance(next_send, base) <= distance(sent_end, base)
  & distance(sent_end, base) <= distance(next_build, base)
  & distance(next_build, base) <= SLOTS;

invariant "window limit never exceeded"
  distance(sent_end, base) <= effective_limit();

invariant "slot counters agree with base_slot"
  next_send_slot = slot_of(next_send)
  & sent_end_slot = slot_of(sent_end)
  & next_build_slot = slot_of(next_build);

invariant "every stored frame is in its slot"
  forall k : 0..SLOTS-1 do
    k >= distance(next_build, base)
    | (store[slot_add(base_slot, k)].owned
       & store[slot_add(base_slot, k)].seq = add(base, k))
  endforall;

invariant "a slot is owned only by a stored frame or the frame being written"
  forall s : slot_t do
    !store[s].owned
    | (writing & writing_slot = s)
    | exists k : 0..SLOTS-1 do
        k < distance(next_build, base) & slot_add(base_slot, k) = s
      endexists
  endforall;

invariant "framer writes the slot after the last stored frame"
  !writing | writing_slot = next_build_slot;

cover "every slot holds a frame"
  distance(next_build, base) = SLOTS;

cover "acknowledged slot kept for the scheduler"
  reading & distance(next_build, base) < SLOTS & reading_slot = next_build_slot;

liveness "new frame sent" new_taken;
