-- Dictionary pipeline model, one rule firing per clock cycle

const
  CONTENTS: 3;
  BUCKETS: 2;
  INDEX_MACROS: 1;
  VERSIONS: 3;
  BANKS: 2;
  INDEX_QUEUE: 2;
  STORE_QUEUE: 2;
  WINDOW: 3;
  DRAIN_CYCLES: 3;

  -- Stalls and bypasses, 1 as built; run.sh clears one at a time to see a check fail
  FORWARD_INDEX_QUEUE: 1;
  FORWARD_STORE_QUEUE: 1;
  FORWARD_RECENT_BUCKET: 1;
  FORWARD_RECENT_VERSION: 1;
  READ_WINS_WRITE_BANK: 1;
  WRITE_OTHER_BANK: 1;
  OFFER_ALLOCATION: 1;

type
  content_t: 0..CONTENTS-1;
  bucket_t: 0..BUCKETS-1;
  macro_t: 0..INDEX_MACROS-1;
  version_t: 0..VERSIONS-1;
  bank_t: 0..BANKS-1;
  age_t: 1..WINDOW;
  index_slot_t: 0..INDEX_QUEUE-1;
  store_slot_t: 0..STORE_QUEUE-1;
  offer_t: 0..1;

  -- Sequential result that a lookup must reach
  outcome_t: enum {HIT, ALLOCATE, FAIL};

  stage_t: record
    valid: boolean;
    data: content_t;
    expected: outcome_t;
    expected_version: version_t;
    same_bucket: array [age_t] of boolean;
    same_data: array [age_t] of boolean;
    index_valid: boolean;
    index_version: version_t;
    forward_valid: boolean;
    forward_version: version_t;
    candidate_valid: boolean;
    candidate: version_t;
    forwarded: boolean;
    forward_equal: boolean;
    read_content: content_t;
    equal: boolean;
    version_match: array [age_t] of boolean;
  end;

  decision_t: record
    allocated: boolean;
    version: version_t;
  end;

  index_entry_t: record
    valid: boolean;
    bucket: bucket_t;
    version: version_t;
  end;

  store_entry_t: record
    valid: boolean;
    version: version_t;
    data: content_t;
  end;

  -- Copy of a queued block store write, with its slot
  offer_entry_t: record
    valid: boolean;
    slot: store_slot_t;
    version: version_t;
    data: content_t;
  end;

var
  -- Pipeline registers S1 to S5, S5 decides
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  s5: stage_t;
  recent: array [age_t] of decision_t;
  next: version_t;
  base: version_t;

  -- Macros
  index_macro_valid: array [bucket_t] of boolean;
  index_macro_version: array [bucket_t] of version_t;
  store_macro: array [version_t] of content_t;

  -- Write queues
  index_queue: array [index_slot_t] of index_entry_t;
  index_push: index_entry_t;
  index_write_valid: boolean;
  index_write_slot: index_slot_t;
  store_queue: array [store_slot_t] of store_entry_t;
  -- Write registers: 0 the first entry, 1 the first entry of another bank
  store_offer: array [offer_t] of offer_entry_t;
  -- The read of this cycle takes the first write register's bank
  store_use_other: boolean;

  -- Sequential reference
  reference_index_valid: array [bucket_t] of boolean;
  reference_index_version: array [bucket_t] of version_t;
  reference_store: array [version_t] of content_t;
  reference_next: version_t;
  quiet: 0..DRAIN_CYCLES;

function bucket_of(c: content_t): bucket_t;
begin
  return c % BUCKETS;
end;

function macro_of(k: bucket_t): macro_t;
begin
  return k % INDEX_MACROS;
end;

-- XOR fold of the version's bits, as the block store's bank
function bank_of(v: version_t): bank_t;
begin
  return (v % 2 + v / 2 % 2) % 2;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function pipeline_empty(): boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid;
end;

function queues_empty(): boolean;
begin
  return !index_push.valid
    & (forall i: index_slot_t do !index_queue[i].valid end)
    & (forall i: store_slot_t do !store_queue[i].valid end);
end;

startstate "core reset"
begin
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  for a: age_t do
    recent[a].allocated := false;
    undefine recent[a].version;
  end;
  next := 0;
  base := 0;
  for k: bucket_t do
    index_macro_valid[k] := false;
    undefine index_macro_version[k];
    reference_index_valid[k] := false;
    undefine reference_index_version[k];
  end;
  undefine store_macro;
  undefine reference_store;
  for i: index_slot_t do
    undefine index_queue[i];
    index_queue[i].valid := false;
  end;
  for i: store_slot_t do
    undefine store_queue[i];
    store_queue[i].valid := false;
  end;
  for o: offer_t do
    undefine store_offer[o];
    store_offer[o].valid := false;
  end;
  store_use_other := false;
  index_write_valid := false;
  undefine index_write_slot;
  undefine index_push;
  index_push.valid := false;
  reference_next := 0;
  quiet := 0;
end;

-- Pass start between draws: base_version may move, allocation may restart

ruleset restart: boolean; new_base: version_t do
rule "pass start"
  pipeline_empty() & queues_empty()
  & (restart | new_base != base)
==>
begin
  base := new_base;
  if restart then
    next := new_base;
    reference_next := new_base;
    for k: bucket_t do
      index_macro_valid[k] := false;
      undefine index_macro_version[k];
      reference_index_valid[k] := false;
      undefine reference_index_version[k];
    end;
  end;
end;
endruleset;

-- One clock cycle. Input: a lookup of content c, or none (c = CONTENTS).
-- A burst of lookups starts only into an empty pipeline, so the lookups in
-- flight are consecutive.

ruleset c: 0..CONTENTS do
rule "cycle"
  c = CONTENTS | s1.valid | pipeline_empty()
==>
var
  k: bucket_t;
  read_macro: macro_t;
  read_bank: bank_t;
  store_read: boolean;
  candidate_valid: boolean;
  candidate: version_t;
  equal: boolean;
  hit: boolean;
  allocate: boolean;
  chosen: boolean;
  index_write: index_entry_t;
  store_write: store_entry_t;
  index_drained: array [index_slot_t] of boolean;
  store_drained: array [store_slot_t] of boolean;
  store_stays: array [store_slot_t] of boolean;
  offer: offer_t;
  offer_next: array [offer_t] of offer_entry_t;
  allocated_slot: store_slot_t;
  merged: boolean;
  placed: boolean;
  n1: stage_t;
  n2: stage_t;
  n3: stage_t;
  n4: stage_t;
  n5: stage_t;
begin
  read_macro := 0;
  read_bank := 0;

  -- S1: hash, index read, compare with the three lookups ahead, queued
  -- index write of the bucket, the newest first
  clear_stage(n2);
  if s1.valid then
    n2 := s1;
    k := bucket_of(s1.data);
    read_macro := macro_of(k);
    n2.index_valid := index_macro_valid[k];
    if index_macro_valid[k] then
      n2.index_version := index_macro_version[k];
    end;
    n2.forward_valid := false;
    if FORWARD_INDEX_QUEUE = 1 then
      for i: index_slot_t do
        if index_queue[i].valid & index_queue[i].bucket = k then
          n2.forward_valid := true;
          n2.forward_version := index_queue[i].version;
        end;
      end;
      if index_push.valid & index_push.bucket = k then
        n2.forward_valid := true;
        n2.forward_version := index_push.version;
      end;
    end;
    n2.same_bucket[1] := s2.valid & bucket_of(s2.data) = k;
    n2.same_data[1] := s2.valid & s2.data = s1.data;
    n2.same_bucket[2] := s3.valid & bucket_of(s3.data) = k;
    n2.same_data[2] := s3.valid & s3.data = s1.data;
    n2.same_bucket[3] := s4.valid & bucket_of(s4.data) = k;
    n2.same_data[3] := s4.valid & s4.data = s1.data;
  end;

  -- S2: candidate from the index word, the queued index write found in S1
  -- or the allocation registered now, the newest first
  clear_stage(n3);
  if s2.valid then
    n3 := s2;
    n3.candidate_valid := s2.index_valid;
    if s2.index_valid then
      n3.candidate := s2.index_version;
    end;
    if s2.forward_valid then
      n3.candidate_valid := true;
      n3.candidate := s2.forward_version;
    end;
    undefine n3.index_valid;
    undefine n3.index_version;
    undefine n3.forward_valid;
    undefine n3.forward_version;
    if FORWARD_INDEX_QUEUE = 1 then
      if index_push.valid & index_push.bucket = bucket_of(s2.data) then
        n3.candidate_valid := true;
        n3.candidate := index_push.version;
      end;
    end;
  end;

  -- S3: block store read of the candidate, or its queued content
  clear_stage(n4);
  store_read := false;
  if s3.valid then
    n4 := s3;
    n4.forwarded := false;
    if s3.candidate_valid then
      if FORWARD_STORE_QUEUE = 1 then
        for i: store_slot_t do
          if store_queue[i].valid & store_queue[i].version = s3.candidate then
            n4.forwarded := true;
            n4.forward_equal := store_queue[i].data = s3.data;
          end;
        end;
      end;
      -- The candidate is read even when forwarded, and its bank is busy
      store_read := true;
      read_bank := bank_of(s3.candidate);
      if !n4.forwarded then
        assert !isundefined(store_macro[s3.candidate]) "read of a version never written";
        n4.read_content := store_macro[s3.candidate];
      end;
    end;
    n4.version_match[2] := s3.candidate_valid & s3.candidate = next;
  end;

  -- S4: 256-bit compare, registered
  clear_stage(n5);
  if s4.valid then
    n5 := s4;
    if !s4.candidate_valid then
      n5.equal := false;
    elsif s4.forwarded then
      n5.equal := s4.forward_equal;
    else
      n5.equal := s4.data = s4.read_content;
    end;
    n5.version_match[1] := s4.candidate_valid & s4.candidate = next;
    undefine n5.forwarded;
    undefine n5.forward_equal;
    undefine n5.read_content;
  end;

  -- S5: hit decision, newest result first
  hit := false;
  allocate := false;
  if s5.valid then
    candidate_valid := s5.candidate_valid;
    if s5.candidate_valid then
      candidate := s5.candidate;
    end;
    equal := s5.equal;
    chosen := false;
    if FORWARD_RECENT_VERSION = 1 then
      for a := 1 to WINDOW - 1 do
        if !chosen & recent[a].allocated & s5.version_match[a] then
          equal := s5.same_data[a];
          chosen := true;
        end;
      end;
    end;
    chosen := false;
    if FORWARD_RECENT_BUCKET = 1 then
      for a: age_t do
        if !chosen & recent[a].allocated & s5.same_bucket[a] then
          candidate_valid := true;
          candidate := recent[a].version;
          equal := s5.same_data[a];
          chosen := true;
        end;
      end;
    end;
    hit := candidate_valid & equal;
    allocate := !hit & (next + 1) % VERSIONS != base;

    -- Same outcome as one lookup at a time
    if hit then
      assert s5.expected = HIT & s5.expected_version = candidate "hit differs from sequential lookup";
    elsif allocate then
      assert s5.expected = ALLOCATE & s5.expected_version = next "allocation differs from sequential lookup";
    else
      assert s5.expected = FAIL "failed allocation differs from sequential lookup";
    end;
  end;

  -- Index write from the slot chosen in the cycle before, unless its
  -- macro is read. A waiting slot keeps the write port.
  index_write.valid := false;
  for i: index_slot_t do
    index_drained[i] := false;
    if index_write_valid & index_write_slot = i then
      assert index_queue[i].valid "index write slot is empty";
      if READ_WINS_WRITE_BANK = 0 | !s1.valid | macro_of(index_queue[i].bucket) != read_macro then
        index_write := index_queue[i];
        index_drained[i] := true;
      end;
    end;
  end;
  if index_write.valid then
    index_write_valid := false;
    undefine index_write_slot;
  end;
  if !index_write_valid then
    for i: index_slot_t do
      if !index_write_valid & index_queue[i].valid & !index_drained[i] then
        index_write_valid := true;
        index_write_slot := i;
      end;
    end;
  end;
  if index_write.valid then
    assert !s1.valid | macro_of(index_write.bucket) != read_macro "index macro read and written in one cycle";
    index_macro_valid[index_write.bucket] := true;
    index_macro_version[index_write.bucket] := index_write.version;
  end;

  -- Block store write from the write registers loaded in the cycle before:
  -- the first entry, or the other one when the read takes the first's bank
  store_write.valid := false;
  for i: store_slot_t do
    store_drained[i] := false;
  end;
  offer := 0;
  if READ_WINS_WRITE_BANK = 1 & store_use_other then
    offer := 1;
  end;
  if store_offer[offer].valid & (offer = 0 | WRITE_OTHER_BANK = 1) then
    assert store_queue[store_offer[offer].slot].valid
      & store_queue[store_offer[offer].slot].version = store_offer[offer].version
      & store_queue[store_offer[offer].slot].data = store_offer[offer].data
      "write register differs from its slot";
    store_write.valid := true;
    store_write.version := store_offer[offer].version;
    store_write.data := store_offer[offer].data;
    store_drained[store_offer[offer].slot] := true;
  end;
  -- The queue depths assume that a write leaves whenever a queued entry's
  -- bank is not read
  for i: store_slot_t do
    if store_queue[i].valid & (!store_read | bank_of(store_queue[i].version) != read_bank) then
      assert store_write.valid "block store write held back with its bank free";
    end;
  end;
  if store_write.valid then
    assert !store_read | bank_of(store_write.version) != read_bank "block store bank read and written in one cycle";
    store_macro[store_write.version] := store_write.data;
  end;
  for i: index_slot_t do
    if index_drained[i] then
      undefine index_queue[i];
      index_queue[i].valid := false;
    end;
  end;
  for i: store_slot_t do
    if store_drained[i] then
      undefine store_queue[i];
      store_queue[i].valid := false;
    end;
    store_stays[i] := store_queue[i].valid;
  end;

  -- Queue the index write of the allocation one cycle after the decision,
  -- from a register that S2 also forwards. An index write to a bucket that
  -- is still queued replaces it, so every bucket is queued at most once. An
  -- index slot written to its macro in this cycle takes a new entry at the
  -- same edge, a block store slot only in the next cycle.
  if index_push.valid then
    merged := false;
    for i: index_slot_t do
      if !index_drained[i] & index_queue[i].valid & index_queue[i].bucket = index_push.bucket then
        index_queue[i].version := index_push.version;
        merged := true;
      end;
    end;
    placed := merged;
    for i: index_slot_t do
      if !placed & !index_queue[i].valid then
        index_queue[i] := index_push;
        placed := true;
      end;
    end;
    assert placed "index write queue overflows";
  end;
  undefine index_push;
  index_push.valid := allocate;
  if allocate then
    index_push.bucket := bucket_of(s5.data);
    index_push.version := next;
  end;

  if allocate then
    placed := false;
    for i: store_slot_t do
      if !placed & !store_drained[i] & !store_queue[i].valid then
        store_queue[i].valid := true;
        store_queue[i].version := next;
        store_queue[i].data := s5.data;
        allocated_slot := i;
        placed := true;
      end;
    end;
    assert placed "block store write queue overflows";
  end;

  -- Write registers of the next cycle: the lowest slot that stays, else the
  -- allocation of this cycle, and then the lowest entry of another bank
  for o: offer_t do
    undefine offer_next[o];
    offer_next[o].valid := false;
  end;
  for i: store_slot_t do
    if !offer_next[0].valid & store_stays[i] then
      offer_next[0].valid := true;
      offer_next[0].slot := i;
      offer_next[0].version := store_queue[i].version;
      offer_next[0].data := store_queue[i].data;
    end;
  end;
  if offer_next[0].valid then
    for i: store_slot_t do
      if !offer_next[1].valid & store_stays[i]
         & bank_of(store_queue[i].version) != bank_of(offer_next[0].version) then
        offer_next[1].valid := true;
        offer_next[1].slot := i;
        offer_next[1].version := store_queue[i].version;
        offer_next[1].data := store_queue[i].data;
      end;
    end;
  end;
  if allocate & OFFER_ALLOCATION = 1 then
    if !offer_next[0].valid then
      offer_next[0].valid := true;
      offer_next[0].slot := allocated_slot;
      offer_next[0].version := next;
      offer_next[0].data := s5.data;
    elsif !offer_next[1].valid & bank_of(next) != bank_of(offer_next[0].version) then
      offer_next[1].valid := true;
      offer_next[1].slot := allocated_slot;
      offer_next[1].version := next;
      offer_next[1].data := s5.data;
    end;
  end;
  store_offer := offer_next;

  -- Whether the read of the next cycle takes the first write register's bank
  store_use_other := n3.valid & n3.candidate_valid & offer_next[0].valid
    & bank_of(n3.candidate) = bank_of(offer_next[0].version);

  -- Decision history
  for a: age_t do
    if a < WINDOW then
      recent[WINDOW + 1 - a] := recent[WINDOW - a];
    end;
  end;
  recent[1].allocated := allocate;
  if allocate then
    recent[1].version := next;
    next := (next + 1) % VERSIONS;
  else
    undefine recent[1].version;
  end;

  -- Input: a lookup, with its sequential outcome
  clear_stage(n1);
  if c < CONTENTS then
    n1.valid := true;
    n1.data := c;
    k := bucket_of(c);
    if reference_index_valid[k] & reference_store[reference_index_version[k]] = c then
      n1.expected := HIT;
      n1.expected_version := reference_index_version[k];
    elsif (reference_next + 1) % VERSIONS != base then
      n1.expected := ALLOCATE;
      n1.expected_version := reference_next;
      reference_store[reference_next] := c;
      reference_index_valid[k] := true;
      reference_index_version[k] := reference_next;
      reference_next := (reference_next + 1) % VERSIONS;
    else
      n1.expected := FAIL;
    end;
  end;

  -- Cycles without a lookup in the pipeline
  if c = CONTENTS & pipeline_empty() then
    if quiet < DRAIN_CYCLES then
      quiet := quiet + 1;
    end;
  else
    quiet := 0;
  end;

  s1 := n1;
  s2 := n2;
  s3 := n3;
  s4 := n4;
  s5 := n5;
end;
endruleset;

-- Versions in the block store queue are distinct, so forwarding by version
-- finds at most one entry.
invariant "queued versions are distinct"
  forall i: store_slot_t do forall j: store_slot_t do
    (i != j & store_queue[i].valid & store_queue[j].valid)
      -> store_queue[i].version != store_queue[j].version
  end end;

-- Without lookups the queues drain one entry per cycle and per queue
invariant "the write queues drain"
  quiet = DRAIN_CYCLES -> queues_empty();

cover "equal blocks four lookups apart"
  s5.valid & s1.valid & s5.data = s1.data & s2.valid & s3.valid & s4.valid;

cover "the block store queue fills"
  forall i: store_slot_t do store_queue[i].valid end;

cover "a candidate comes from the store queue"
  s4.valid & s4.forwarded;
