-- ============================================================================
-- tag_pipeline.m : tag stage of the slice, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  TAG_ENTRIES     : 3;
  BUFFER_ENTRIES  : 2;
  RESULT_CREDITS  : 2;
  TAPS            : 2;
  KEYS            : 4;
  SEQUENCE        : 4;

  -- Decoder timing in cycles after a block is taken
  WORD0_CYCLE     : 4;
  WORD1_CYCLE     : 6;
  TAKE_PERIOD     : 4;
  DECODER_BLOCKS  : 2;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Slot         : 0..TAG_ENTRIES-1;
  Key          : scalarset(KEYS);
  Tap          : 0..TAPS-1;
  Word         : 0..1;
  Handle       : scalarset(BUFFER_ENTRIES);
  Sequence     : 0..SEQUENCE-1;
  BufferIndex  : 0..BUFFER_ENTRIES-1;
  BufferCount  : 0..BUFFER_ENTRIES;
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

  Decode : record
    slot : Slot;
    key  : Key;
    age  : 1..WORD1_CYCLE;
  end;

  Fetch : record
    used : boolean;
    slot : Slot;
    key  : Key;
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
  -- tag array and cache
  entry          : array [Slot] of Entry;
  sram           : array [Slot] of array [Word] of Key;
  last_allocated     : Slot;

  -- footprints
  f2             : Footprint;
  head           : Footprint;
  read           : Footprint;
  next_seq       : Sequence;
  expected_seq   : Sequence;
  results_out    : 0..RESULT_CREDITS;

  -- return buffer and decoder
  reserved       : BufferCount;
  buffer         : array [BufferIndex] of Block;
  buffer_count   : BufferCount;
  decoder        : array [DecoderIndex] of Decode;
  decoder_count  : DecoderCount;

  -- fetches between allocation and return
  in_flight      : array [Handle] of Fetch;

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

function eligible(s : Slot) : boolean;
begin
  return entry[s].state != PENDING & !used_by_head(s) & !used_by_f2(s);
end;

function has_victim() : boolean;
begin
  return exists s : Slot do eligible(s) end;
end;

-- Invalid entries first, lowest index, then round robin after the last
-- allocated entry.
function victim() : Slot;
var s : Slot;
begin
  for i : Slot do
    if entry[i].state = INVALID & eligible(i) then
      return i;
    endif;
  end;
  s := last_allocated;
  for i : Slot do
    s := (s + 1) % TAG_ENTRIES;
    if eligible(s) then
      return s;
    endif;
  end;
  error "no victim";
end;

function slots_valid(f : Footprint) : boolean;
begin
  return forall t : Tap do entry[f.slot[t]].state = VALID end;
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

-- A new footprint can only be taken when F2 is empty or all its taps hit,
-- which spares the checker the rules that would leave the state unchanged.
function f2_may_leave() : boolean;
begin
  return !f2.present | forall t : Tap do hit(f2.key[t]) end;
end;

function slice_idle() : boolean;
begin
  return !f2.present & !head.present & !read.present
       & pending_count() = 0 & buffer_count = 0 & decoder_count = 0;
end;

procedure clear_footprint(var f : Footprint);
begin
  f.present := false;
  undefine f.seq;
  undefine f.key;
  undefine f.slot;
end;

-- Texels are taken from the SRAM words latched at the end of the lookup
-- cycle. The fill cannot write in that cycle, so the words are checked here.
procedure send_to_read(f : Footprint);
begin
  for t : Tap do
    assert entry[f.slot[t]].state = VALID & entry[f.slot[t]].key = f.key[t]
      "read of a slot that is not valid for its key";
    for w : Word do
      assert !isundefined(sram[f.slot[t]][w]) & sram[f.slot[t]][w] = f.key[t]
        "texels of another block or a partly written block";
    end;
  end;
  assert f.seq = expected_seq "result out of order";

  expected_seq := (expected_seq + 1) % SEQUENCE;
  read := f;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

procedure cycle(enter : boolean; k0 : Key; k1 : Key;
                returning : boolean; h : Handle;
                credit : boolean; invalidate : boolean);
var
  fill_write      : boolean;
  fill_word       : Word;
  fill_slot       : Slot;
  fill_key        : Key;
  head_go         : boolean;
  f2_hit          : boolean;
  f2_slots        : Footprint;
  f2_to_read      : boolean;
  f2_to_head      : boolean;
  allocate        : boolean;
  allocation_key  : Key;
  allocation_slot : Slot;
  take            : boolean;
  spent           : 0..1;
  placed          : boolean;
begin
  -- fill write of this cycle
  fill_write := false;
  for d : DecoderIndex do
    if d < decoder_count
       & (decoder[d].age = WORD0_CYCLE | decoder[d].age = WORD1_CYCLE) then
      assert !fill_write "two fill writes in one cycle";
      fill_write := true;
      fill_slot := decoder[d].slot;
      fill_key := decoder[d].key;
      fill_word := (decoder[d].age = WORD0_CYCLE) ? 0 : 1;
    endif;
  end;
  if fill_write & read.present then
    assert !exists t : Tap do read.slot[t] = fill_slot end
      "SRAM word overwritten before its read";
  endif;

  -- head and F2 decisions
  head_go := head.present & slots_valid(head) & !fill_write;

  f2_hit := f2.present & forall t : Tap do hit(f2.key[t]) end;
  f2_slots := f2;
  if f2_hit then
    for t : Tap do
      f2_slots.slot[t] := slot_of(f2.key[t]);
    end;
  endif;
  f2_to_read := f2_hit & results_out < RESULT_CREDITS & !head.present
              & slots_valid(f2_slots) & !fill_write;
  f2_to_head := f2_hit & results_out < RESULT_CREDITS & !f2_to_read
              & (!head.present | head_go);

  -- Every fill is for a block the window waits on, and fills write on
  -- alternate cycles, so the hold of a read by a fill never takes effect.
  assert !(fill_write & head.present & slots_valid(head)) "head held by a fill write";
  assert !(fill_write & f2_hit & !head.present & slots_valid(f2_slots))
    "F2 held by a fill write";

  -- allocation, first missing tap
  allocate := f2.present & !f2_hit & reserved < BUFFER_ENTRIES & has_victim();
  if allocate then
    if !hit(f2.key[0]) then
      allocation_key := f2.key[0];
    else
      allocation_key := f2.key[1];
    endif;
    allocation_slot := victim();
    assert entry[allocation_slot].state != PENDING "victim is pending";
    assert !used_by_head(allocation_slot) & !used_by_f2(allocation_slot)
      "victim is in the window";
    if entry[allocation_slot].state = VALID then
      cover "valid entry evicted" true;
    endif;
  endif;

  take := buffer_count > 0 & decoder_count < DECODER_BLOCKS
        & (decoder_count = 0 | decoder[decoder_count - 1].age >= TAKE_PERIOD);

  -- SRAM write, entry valid after the second word
  if fill_write then
    sram[fill_slot][fill_word] := fill_key;
  endif;
  if decoder_count > 0 & decoder[0].age = WORD1_CYCLE then
    assert entry[decoder[0].slot].state = PENDING "fill of a slot that is not pending";
    entry[decoder[0].slot].state := VALID;
    entry[decoder[0].slot].arrived := false;
    for d : DecoderIndex do
      if d < DECODER_BLOCKS - 1 then
        decoder[d] := decoder[d + 1];
      endif;
    end;
    undefine decoder[decoder_count - 1];
    decoder_count := decoder_count - 1;
  endif;
  for d : DecoderIndex do
    if d < decoder_count then
      decoder[d].age := decoder[d].age + 1;
    endif;
  end;

  -- allocation and fetch
  if allocate then
    entry[allocation_slot].state := PENDING;
    entry[allocation_slot].key := allocation_key;
    entry[allocation_slot].arrived := false;
    undefine sram[allocation_slot];
    last_allocated := allocation_slot;
    reserved := reserved + 1;

    placed := false;
    for i : Handle do
      if !placed & !in_flight[i].used then
        in_flight[i].used := true;
        in_flight[i].slot := allocation_slot;
        in_flight[i].key := allocation_key;
        placed := true;
      endif;
    end;
    assert placed "more fetches than reservations";

    if pending_count() > BUFFER_ENTRIES then
      cover "more entries pending than buffer entries" true;
    endif;
  endif;

  -- decoder takes the oldest block
  if take then
    decoder[decoder_count].slot := buffer[0].slot;
    decoder[decoder_count].key := buffer[0].key;
    decoder[decoder_count].age := 1;
    decoder_count := decoder_count + 1;
    for i : BufferIndex do
      if i < BUFFER_ENTRIES - 1 then
        buffer[i] := buffer[i + 1];
      endif;
    end;
    undefine buffer[buffer_count - 1];
    buffer_count := buffer_count - 1;
    reserved := reserved - 1;
  endif;

  -- block return
  if returning then
    assert entry[in_flight[h].slot].state = PENDING & !entry[in_flight[h].slot].arrived
      "return for a slot that is not waiting";
    assert buffer_count < BUFFER_ENTRIES "return buffer overflow";
    buffer[buffer_count].slot := in_flight[h].slot;
    buffer[buffer_count].key := in_flight[h].key;
    buffer_count := buffer_count + 1;
    entry[in_flight[h].slot].arrived := true;
    in_flight[h].used := false;
    undefine in_flight[h].slot;
    undefine in_flight[h].key;
  endif;

  -- footprint moves
  clear_footprint(read);
  spent := 0;
  if head_go then
    send_to_read(head);
    clear_footprint(head);
  endif;
  if f2_to_read then
    send_to_read(f2_slots);
    clear_footprint(f2);
    spent := 1;
  elsif f2_to_head then
    if head_go then
      cover "F2 becomes head as the head reads" true;
    endif;
    head := f2_slots;
    clear_footprint(f2);
    spent := 1;
  endif;

  -- result credits
  if credit then
    results_out := results_out - 1;
  endif;
  results_out := results_out + spent;

  -- new footprint from F1, which stalls while F2 stays
  if enter & !f2.present then
    f2.present := true;
    f2.seq := next_seq;
    f2.key[0] := k0;
    f2.key[1] := k1;
    undefine f2.slot;
    next_seq := (next_seq + 1) % SEQUENCE;
  endif;

  if invalidate then
    if exists s : Slot do entry[s].state = VALID end then
      cover "valid entries invalidated" true;
    endif;
    for s : Slot do
      entry[s].state := INVALID;
      undefine entry[s].key;
      undefine sram[s];
    end;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : Slot do
    entry[s].state := INVALID;
    undefine entry[s].key;
    entry[s].arrived := false;
    undefine sram[s];
  end;
  last_allocated := TAG_ENTRIES - 1;
  clear_footprint(f2);
  clear_footprint(head);
  clear_footprint(read);
  next_seq := 0;
  expected_seq := 0;
  results_out := 0;
  reserved := 0;
  undefine buffer;
  buffer_count := 0;
  undefine decoder;
  decoder_count := 0;
  for i : Handle do
    in_flight[i].used := false;
    undefine in_flight[i].slot;
    undefine in_flight[i].key;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cycle rules
-- ----------------------------------------------------------------------------

ruleset credit : boolean; invalidate : boolean do
  rule "cycle"
    (credit -> results_out > 0) & (invalidate -> slice_idle())
  ==>
  var no_key : Key;
  var no_handle : Handle;
  begin
    undefine no_key;
    undefine no_handle;
    cycle(false, no_key, no_key, false, no_handle, credit, invalidate);
  end;

  ruleset h : Handle do
    rule "cycle with return"
      in_flight[h].used & (credit -> results_out > 0) & (invalidate -> slice_idle())
    ==>
    var no_key : Key;
    begin
      undefine no_key;
      cycle(false, no_key, no_key, true, h, credit, invalidate);
    end;
  end;

  ruleset k0 : Key; k1 : Key do
    rule "cycle with new footprint"
      f2_may_leave() & (credit -> results_out > 0) & (invalidate -> slice_idle())
    ==>
    var no_handle : Handle;
    begin
      undefine no_handle;
      cycle(true, k0, k1, false, no_handle, credit, invalidate);
    end;

    ruleset h : Handle do
      rule "cycle with new footprint and return"
        in_flight[h].used & f2_may_leave() & (credit -> results_out > 0)
        & (invalidate -> slice_idle())
      ==>
      begin
        cycle(true, k0, k1, true, h, credit, invalidate);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "keys unique in the tag array"
  forall a : Slot do forall b : Slot do
    (a != b & entry[a].state != INVALID & entry[b].state != INVALID)
      -> entry[a].key != entry[b].key
  end end;

invariant "head slots owned"
  head.present ->
    forall t : Tap do
      entry[head.slot[t]].state != INVALID & entry[head.slot[t]].key = head.key[t]
    end;

invariant "return matches its slot"
  (forall i : BufferIndex do
     i < buffer_count -> (entry[buffer[i].slot].state = PENDING
                          & entry[buffer[i].slot].key = buffer[i].key)
   end)
  & (forall d : DecoderIndex do
       d < decoder_count -> (entry[decoder[d].slot].state = PENDING
                             & entry[decoder[d].slot].key = decoder[d].key)
     end);

invariant "pending within buffer and decoder"
  pending_count() = reserved + decoder_count;

invariant "pending entries used by the window"
  forall s : Slot do
    entry[s].state = PENDING -> (used_by_head(s) | used_by_f2(s))
  end;

-- Reads are in order, so a read that can always be reached means that every
-- footprint completes. This form is proved much faster than an empty window.
liveness "footprints complete"
  read.present | (!f2.present & !head.present);
