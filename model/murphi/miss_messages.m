-- ============================================================================
-- miss_messages.m : miss protocol between tag stage, top and L1
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  TAG_ENTRIES     : 3;
  BUFFER_ENTRIES  : 2;
  L1_CREDITS      : 2;
  TAPS            : 2;
  KEYS            : 4;
  RESETS          : 2;
  IN_FLIGHT       : 6;
  SEQUENCE        : 3;
  DECODER_BLOCKS  : 2;

  -- Either flag set false gives the counterexamples of the reset rules. The
  -- first lets the L1 grant credits while returns from before a core reset
  -- are in flight. The second lets the top accept returns before its first
  -- credit after a reset.
  CREDIT_CONTRACT    : true;
  DROP_BEFORE_CREDIT : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Slot         : 0..TAG_ENTRIES-1;
  Key          : scalarset(KEYS);
  Tap          : 0..TAPS-1;
  Handle       : scalarset(IN_FLIGHT);
  Sequence     : 0..SEQUENCE-1;
  BufferIndex  : 0..BUFFER_ENTRIES-1;
  BufferCount  : 0..BUFFER_ENTRIES;
  CreditCount  : 0..L1_CREDITS;
  DecoderIndex : 0..DECODER_BLOCKS-1;
  DecoderCount : 0..DECODER_BLOCKS;

  EntryState   : enum { INVALID, PENDING, VALID };

  Entry : record
    state   : EntryState;
    key     : Key;
    arrived : boolean;
  end;

  Block : record
    slot : Slot;
    key  : Key;
  end;

  Request : record
    used  : boolean;
    stale : boolean;
    slot  : Slot;
    key   : Key;
  end;

  Footprint : record
    present : boolean;
    seq     : Sequence;
    key     : array [Tap] of Key;
    slot    : array [Tap] of Slot;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- slice
  entry          : array [Slot] of Entry;
  sram           : array [Slot] of Key;
  f2             : Footprint;
  head           : Footprint;
  reserved       : BufferCount;
  buffer         : array [BufferIndex] of Block;
  buffer_count   : BufferCount;
  decoder        : array [DecoderIndex] of Block;
  decoder_count  : DecoderCount;
  next_seq       : Sequence;
  expected_seq   : Sequence;

  -- top
  queue          : array [BufferIndex] of Block;
  queue_count    : BufferCount;
  credits        : CreditCount;
  credited       : boolean;

  -- L1
  grantable      : CreditCount;
  in_flight      : array [Handle] of Request;

  resets_left    : 0..RESETS;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function hit(k : Key) : boolean;
begin
  return exists s : Slot do entry[s].state != INVALID & entry[s].key = k end;
end;

function slot_of(k : Key) : Slot;
begin
  for s : Slot do
    if entry[s].state != INVALID & entry[s].key = k then
      return s;
    endif;
  end;
  error "lookup of a key that misses";
end;

function used_by_head(s : Slot) : boolean;
begin
  return head.present & exists t : Tap do head.slot[t] = s end;
end;

function used_by_f2(s : Slot) : boolean;
begin
  return f2.present
       & entry[s].state != INVALID
       & exists t : Tap do f2.key[t] = entry[s].key end;
end;

function victim_ok(s : Slot) : boolean;
begin
  return entry[s].state != PENDING & !used_by_head(s) & !used_by_f2(s);
end;

function stale_in_flight() : boolean;
begin
  return exists h : Handle do in_flight[h].used & in_flight[h].stale end;
end;

function pending_count() : 0..TAG_ENTRIES;
var n : 0..TAG_ENTRIES;
begin
  n := 0;
  for s : Slot do
    if entry[s].state = PENDING then
      n := n + 1;
    endif;
  end;
  return n;
end;

procedure clear_footprint(var f : Footprint);
begin
  f.present := false;
  undefine f.seq;
  undefine f.key;
  undefine f.slot;
end;

procedure clear_slice();
begin
  for s : Slot do
    entry[s].state := INVALID;
    undefine entry[s].key;
    entry[s].arrived := false;
    undefine sram[s];
  end;
  clear_footprint(f2);
  clear_footprint(head);
  reserved := 0;
  undefine buffer;
  buffer_count := 0;
  undefine decoder;
  decoder_count := 0;
  next_seq := 0;
  expected_seq := 0;
  undefine queue;
  queue_count := 0;
  credits := 0;
  credited := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "power up"
begin
  clear_slice();
  grantable := L1_CREDITS;
  for h : Handle do
    in_flight[h].used := false;
    in_flight[h].stale := false;
    undefine in_flight[h].slot;
    undefine in_flight[h].key;
  end;
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Tag stage
-- ----------------------------------------------------------------------------

ruleset k0 : Key; k1 : Key do
  rule "footprint enters F2"
    !f2.present
  ==>
  begin
    f2.present := true;
    f2.seq := next_seq;
    f2.key[0] := k0;
    f2.key[1] := k1;
    next_seq := (next_seq + 1) % SEQUENCE;
  end;
end;

-- Any eligible entry is taken as the victim, a superset of the invalid-first
-- and round-robin order of the RTL.
ruleset t : Tap; v : Slot do
  rule "allocate miss"
    f2.present & !hit(f2.key[t]) & reserved < BUFFER_ENTRIES & victim_ok(v)
  ==>
  begin
    assert queue_count < BUFFER_ENTRIES "fetch queue overflow";

    entry[v].state := PENDING;
    entry[v].key := f2.key[t];
    entry[v].arrived := false;
    undefine sram[v];
    reserved := reserved + 1;

    queue[queue_count].slot := v;
    queue[queue_count].key := f2.key[t];
    queue_count := queue_count + 1;

    if pending_count() > BUFFER_ENTRIES then
      cover "more entries pending than buffer entries" true;
    endif;
  end;
end;

rule "F2 becomes head"
  f2.present & !head.present & forall t : Tap do hit(f2.key[t]) end
==>
begin
  head.present := true;
  head.seq := f2.seq;
  for t : Tap do
    head.key[t] := f2.key[t];
    head.slot[t] := slot_of(f2.key[t]);
  end;
  clear_footprint(f2);
end;

rule "head reads SRAM"
  head.present & forall t : Tap do entry[head.slot[t]].state = VALID end
==>
begin
  for t : Tap do
    assert entry[head.slot[t]].key = head.key[t] "head slot taken by another key";
    assert sram[head.slot[t]] = head.key[t] "texels of another block";
  end;
  assert head.seq = expected_seq "result out of order";

  expected_seq := (expected_seq + 1) % SEQUENCE;
  clear_footprint(head);
end;

-- ----------------------------------------------------------------------------
-- Return buffer and decoder
-- ----------------------------------------------------------------------------

rule "decoder takes block"
  buffer_count > 0 & decoder_count < DECODER_BLOCKS
==>
begin
  decoder[decoder_count] := buffer[0];
  decoder_count := decoder_count + 1;
  for i : BufferIndex do
    if i < BUFFER_ENTRIES - 1 then
      buffer[i] := buffer[i + 1];
    endif;
  end;
  undefine buffer[buffer_count - 1];
  buffer_count := buffer_count - 1;
  reserved := reserved - 1;
end;

rule "fill completes"
  decoder_count > 0
==>
begin
  assert entry[decoder[0].slot].state = PENDING "fill of a slot that is not pending";

  sram[decoder[0].slot] := decoder[0].key;
  entry[decoder[0].slot].state := VALID;
  entry[decoder[0].slot].arrived := false;
  for d : DecoderIndex do
    if d < DECODER_BLOCKS - 1 then
      decoder[d] := decoder[d + 1];
    endif;
  end;
  undefine decoder[decoder_count - 1];
  decoder_count := decoder_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Top fetch path and L1
-- ----------------------------------------------------------------------------

rule "fetch sent to L1"
  queue_count > 0 & credits > 0
==>
var placed : boolean;
begin
  placed := false;
  for h : Handle do
    if !placed & !in_flight[h].used then
      in_flight[h].used := true;
      in_flight[h].stale := false;
      in_flight[h].slot := queue[0].slot;
      in_flight[h].key := queue[0].key;
      placed := true;
    endif;
  end;
  assert placed "L1 model full";

  for i : BufferIndex do
    if i < BUFFER_ENTRIES - 1 then
      queue[i] := queue[i + 1];
    endif;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
  credits := credits - 1;
  grantable := grantable + 1;
end;

rule "L1 grants credit"
  grantable > 0 & (!CREDIT_CONTRACT | !stale_in_flight())
==>
begin
  assert credits < L1_CREDITS "credit beyond the limit";

  credits := credits + 1;
  credited := true;
  grantable := grantable - 1;
end;

ruleset h : Handle do
  rule "L1 returns block"
    in_flight[h].used
  ==>
  var s : Slot;
  begin
    s := in_flight[h].slot;

    if DROP_BEFORE_CREDIT & !credited then
      assert in_flight[h].stale "return before any fetch";
      cover "stale return dropped before the first credit" true;
    elsif entry[s].state = PENDING then
      assert !entry[s].arrived "second return for a pending slot";
      assert buffer_count < BUFFER_ENTRIES "return buffer overflow";
      buffer[buffer_count].slot := s;
      buffer[buffer_count].key := in_flight[h].key;
      buffer_count := buffer_count + 1;
      entry[s].arrived := true;
    elsif !in_flight[h].stale then
      error "return for a slot that is not pending";
    endif;

    in_flight[h].used := false;
    in_flight[h].stale := false;
    undefine in_flight[h].slot;
    undefine in_flight[h].key;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- The L1 sees the reset too. It counts every credit as returned and keeps
-- the requests it has taken, which it still answers.
rule "core reset"
  resets_left > 0
==>
begin
  if exists h : Handle do in_flight[h].used end then
    cover "reset with fetches outstanding" true;
  endif;

  clear_slice();
  for h : Handle do
    if in_flight[h].used then
      in_flight[h].stale := true;
    endif;
  end;
  grantable := L1_CREDITS;
  resets_left := resets_left - 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "keys unique in the tag array"
  forall a : Slot do forall b : Slot do
    (a != b & entry[a].state != INVALID & entry[b].state != INVALID)
      -> entry[a].key != entry[b].key
  end end;

invariant "return matches its slot"
  (forall i : BufferIndex do
     i < buffer_count -> (entry[buffer[i].slot].state = PENDING
                          & entry[buffer[i].slot].key = buffer[i].key)
   end)
  & (forall d : DecoderIndex do
       d < decoder_count -> (entry[decoder[d].slot].state = PENDING
                             & entry[decoder[d].slot].key = decoder[d].key)
     end);

invariant "head slots owned"
  head.present ->
    forall t : Tap do
      entry[head.slot[t]].state != INVALID & entry[head.slot[t]].key = head.key[t]
    end;

invariant "pending entries used by the window"
  forall s : Slot do
    entry[s].state = PENDING -> (used_by_head(s) | used_by_f2(s))
  end;

invariant "buffer within reservations"
  buffer_count + queue_count <= reserved;

invariant "pending within buffer and decoder"
  pending_count() = reserved + decoder_count;

invariant "credits conserved"
  credits + grantable = L1_CREDITS;

liveness "window drains"
  !f2.present & !head.present;

liveness "fetches settle"
  reserved = 0 & credits = L1_CREDITS
  & forall h : Handle do !in_flight[h].used end;
