-- Replay protocol message model

const
  BLOCKS: 2;
  CONTENTS: 3;
  BUCKETS: 2;
  VERSIONS: 3;
  BINS: 2;
  ENGINES: 2;
  PASSES: 2;
  DRAWS: 2;
  WRITES: 3;
  REQUESTS: 2;

  -- Protocol rules, 1 as specified; run.sh clears one at a time to see a check fail
  MARK_DIRTY_AT_HEADER: 1;
  EXCHANGE_CLEAN_SLOTS: 1;
  LIMIT_ALLOCATION: 1;
  COMPARE_CANDIDATE: 1;
  INVALIDATE_SENT: 1;
  COMPARE_SENT_VERSION: 1;
  HEADER_WAITS_COMPLETION: 1;
  HEADER_WAITS_CLOSED: 1;
  HEADER_WAITS_ENGINES: 1;

  -- Driver rule, 1 keeps base_version fixed unless allocation restarts
  DRIVER_KEEPS_BASE: 1;

type
  block_t: 0..BLOCKS-1;
  content_t: 0..CONTENTS-1;
  bucket_t: 0..BUCKETS-1;
  version_t: 0..VERSIONS-1;
  bin_t: scalarset(BINS);
  draw_t: 0..DRAWS-1;
  draw_count_t: 0..DRAWS;
  engine_t: scalarset(ENGINES);
  slot_t: 0..1;

  block_mask_t: array [block_t] of boolean;
  refvec_t: array [block_t] of version_t;
  state_t: array [block_t] of content_t;
  rect_t: array [bin_t] of boolean;

  phase_t: enum {OUT_OF_PASS, HEADER, IN_PASS, COMPACT, MARKER, WAIT_DONE, ENDING};

  engine_state_t: record
    request_valid: boolean;
    request_bin: bin_t;
    sent_valid: block_mask_t;
    sent_version: refvec_t;
  end;

  core_state_t: record
    view: state_t;
    waiting: boolean;
    bin: bin_t;
  end;

var
  -- Capture
  phase: phase_t;
  slot: array [block_t] of array [slot_t] of content_t;
  current: array [block_t] of slot_t;
  dirty: array [block_t] of boolean;
  cursor: block_t;
  draw_rect: rect_t;
  draws_stored: draw_count_t;
  pass_overflow: boolean;
  pass_configured: boolean;
  passes: 0..PASSES;
  base: version_t;
  base_chosen: boolean;
  replay_close: boolean;
  writes: 0..WRITES;
  requests: 0..REQUESTS;

  -- Capture to dictionary
  lookup_valid: boolean;
  lookup_block: block_t;
  lookup_content: content_t;
  marker_valid: boolean;
  marker_draw: draw_t;
  marker_rect: rect_t;

  -- Dictionary to capture
  done_valid: boolean;
  done_dropped: boolean;

  -- Dictionary
  index_valid: array [bucket_t] of boolean;
  index_version: array [bucket_t] of version_t;
  store: array [version_t] of content_t;
  next: version_t;
  refvec: refvec_t;
  held: boolean;
  held_draw: draw_t;
  held_rect: rect_t;
  draw_failed: boolean;

  -- Dictionary to bin writer
  bin_valid: boolean;
  bin_draw: draw_t;
  bin_rect: rect_t;
  bin_refvec: refvec_t;

  -- Bin writer
  reference: array [draw_t] of refvec_t;
  chain: array [bin_t] of array [draw_t] of draw_t;
  chain_length: array [bin_t] of draw_count_t;

  -- Status
  completion_pending: boolean;
  completion_done: boolean;
  replay_open: boolean;

  -- Engines and cores
  engine: array [engine_t] of engine_state_t;
  core: array [engine_t] of core_state_t;

  -- Ghost state of the specification
  latest: state_t;
  draw_state: array [draw_t] of state_t;
  draw_refvec: array [draw_t] of refvec_t;
  draw_bins: array [draw_t] of rect_t;
  restarted_after_exhaustion: boolean;

function bucket_of(content: content_t): bucket_t;
begin
  return content % BUCKETS;
end;

function engine_idle(e: engine_t): boolean;
begin
  return !engine[e].request_valid;
end;

function dictionary_idle(): boolean;
begin
  return !lookup_valid & !marker_valid & !held & !bin_valid;
end;

function finished(): boolean;
begin
  return passes = PASSES & phase = OUT_OF_PASS & !completion_pending & dictionary_idle()
    & forall e: engine_t do engine_idle(e) & !core[e].waiting end;
end;

-- Draw number of the n-th stored draw that covers a bin
function chain_entry(b: bin_t; n: draw_count_t): draw_count_t;
var
  count: draw_count_t;
begin
  count := 0;
  for d: draw_t do
    if d < draws_stored then
      if draw_bins[d][b] then
        if count = n then
          return d;
        end;
        count := count + 1;
      end;
    end;
  end;
  return DRAWS;
end;

function chain_count(b: bin_t): draw_count_t;
var
  count: draw_count_t;
begin
  count := 0;
  for d: draw_t do
    if d < draws_stored then
      if draw_bins[d][b] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function next_dirty(from: block_t): draw_count_t;
begin
  for b: block_t do
    if b >= from & dirty[b] then
      return b;
    end;
  end;
  return BLOCKS;
end;

startstate "core reset"
begin
  phase := OUT_OF_PASS;
  for b: block_t do
    -- The pending slot of a clean block is dead until written, so the model
    -- forgets it. Reading it shows as a read of an undefined value.
    slot[b][0] := 0;
    undefine slot[b][1];
    current[b] := 0;
    dirty[b] := false;
    latest[b] := 0;
  end;
  undefine cursor;
  undefine draw_rect;
  draws_stored := 0;
  pass_overflow := false;
  pass_configured := false;
  passes := 0;
  base := 0;
  base_chosen := false;
  replay_close := false;
  writes := 0;
  requests := 0;

  lookup_valid := false;
  undefine lookup_block;
  undefine lookup_content;
  marker_valid := false;
  undefine marker_draw;
  undefine marker_rect;
  done_valid := false;
  undefine done_dropped;

  for k: bucket_t do
    index_valid[k] := false;
    undefine index_version[k];
  end;
  undefine store;
  next := 0;
  undefine refvec;
  held := false;
  undefine held_draw;
  undefine held_rect;
  draw_failed := false;

  bin_valid := false;
  undefine bin_draw;
  undefine bin_rect;
  undefine bin_refvec;
  undefine reference;
  undefine chain;
  for b: bin_t do
    chain_length[b] := 0;
  end;

  completion_pending := false;
  completion_done := true;
  replay_open := false;

  for e: engine_t do
    engine[e].request_valid := false;
    undefine engine[e].request_bin;
    for b: block_t do
      engine[e].sent_valid[b] := false;
    end;
    undefine engine[e].sent_version;
    undefine core[e].view;
    core[e].waiting := false;
    undefine core[e].bin;
  end;

  undefine draw_state;
  undefine draw_refvec;
  undefine draw_bins;
  restarted_after_exhaustion := false;
end;

-- Command input: pass header word 0

rule "header word 0"
  phase = OUT_OF_PASS & passes < PASSES
==>
begin
  phase := HEADER;
  replay_close := true;
end;

-- Pass header taken

ruleset configured: boolean; restart: boolean; new_base: version_t do
rule "header taken"
  phase = HEADER
  & (HEADER_WAITS_COMPLETION = 0 | completion_done)
  & (HEADER_WAITS_CLOSED = 0 | !replay_open)
  & (HEADER_WAITS_ENGINES = 0 | forall e: engine_t do engine_idle(e) end)
  & (configured | (!restart & new_base = base))
  & (restart | new_base = base | !base_chosen | DRIVER_KEEPS_BASE = 0)
==>
begin
  passes := passes + 1;
  phase := IN_PASS;
  replay_close := false;
  completion_done := false;
  pass_configured := configured;
  pass_overflow := false;
  draws_stored := 0;
  undefine draw_state;
  undefine draw_refvec;
  undefine draw_bins;

  -- Configuration copy
  if configured then
    if restart & (next + 1) % VERSIONS = base then
      restarted_after_exhaustion := true;
    end;
    base := new_base;
    base_chosen := true;
  end;

  -- Sweep of heads and tails
  undefine chain;
  undefine reference;
  for b: bin_t do
    chain_length[b] := 0;
  end;

  -- Sent vectors
  if INVALIDATE_SENT = 1 then
    for e: engine_t do
      for b: block_t do
        engine[e].sent_valid[b] := false;
      end;
      undefine engine[e].sent_version;
    end;
  end;

  -- The first token of a pass must carry every block, so the model drops
  -- what the cores hold instead of carrying it into the next pass.
  for e: engine_t do
    undefine core[e].view;
  end;

  -- Version restart and index sweep
  if configured & restart then
    next := new_base;
    undefine store;
    for k: bucket_t do
      index_valid[k] := false;
      undefine index_version[k];
    end;
  end;

  -- Mark every block dirty
  if MARK_DIRTY_AT_HEADER = 1 then
    for b: block_t do
      if !dirty[b] then
        if EXCHANGE_CLEAN_SLOTS = 1 then
          current[b] := 1 - current[b];
        end;
        dirty[b] := true;
      end;
    end;
  end;
end;
endruleset;

-- State write into the pending slot

ruleset b: block_t; c: content_t do
rule "state write"
  phase = IN_PASS & writes < WRITES
==>
begin
  writes := writes + 1;
  slot[b][1 - current[b]] := c;
  dirty[b] := true;
  latest[b] := c;
end;
endruleset;

-- Draw: dropped before lookup, or compacted

-- Rectangle: the one bin x (shape 0), every bin (shape 1) or none (shape 2)

ruleset x: bin_t; shape: 0..2 do
rule "draw"
  phase = IN_PASS
==>
begin
  if !pass_configured | pass_overflow | draws_stored = DRAWS then
    if pass_configured then
      pass_overflow := true;
    end;
  else
    for y: bin_t do
      draw_rect[y] := shape = 1 | (shape = 0 & y = x);
    end;
    draw_state[draws_stored] := latest;
    if next_dirty(0) = BLOCKS then
      phase := MARKER;
    else
      cursor := next_dirty(0);
      phase := COMPACT;
    end;
  end;
end;
endruleset;

-- Compaction, one dirty block per lookup

rule "lookup sent"
  phase = COMPACT & !lookup_valid
==>
begin
  current[cursor] := 1 - current[cursor];
  dirty[cursor] := false;
  lookup_valid := true;
  lookup_block := cursor;
  lookup_content := slot[cursor][current[cursor]];
  undefine slot[cursor][1 - current[cursor]];
  if cursor = BLOCKS - 1 then
    phase := MARKER;
    undefine cursor;
  elsif next_dirty(cursor + 1) = BLOCKS then
    phase := MARKER;
    undefine cursor;
  else
    cursor := next_dirty(cursor + 1);
  end;
end;

rule "marker sent"
  phase = MARKER & !marker_valid
==>
begin
  marker_valid := true;
  marker_draw := draws_stored;
  marker_rect := draw_rect;
  phase := WAIT_DONE;
end;

rule "tlast"
  phase = IN_PASS
==>
begin
  phase := ENDING;
end;

-- Pass end after the last draw and the drain

rule "pass end"
  phase = ENDING & dictionary_idle()
==>
begin
  assert !completion_pending "pass end while a completion is pending";
  completion_pending := true;
  phase := OUT_OF_PASS;
end;

-- Dictionary: lookup

rule "lookup"
  lookup_valid
==>
var
  k: bucket_t;
  candidate: version_t;
begin
  assert !held "lookup after the draw marker";
  k := bucket_of(lookup_content);
  lookup_valid := false;
  if index_valid[k] then
    candidate := index_version[k];
    assert !isundefined(store[candidate]) "index names an unwritten version";
  end;
  if index_valid[k] & (COMPARE_CANDIDATE = 0 | store[candidate] = lookup_content) then
    refvec[lookup_block] := candidate;
  elsif LIMIT_ALLOCATION = 0 | (next + 1) % VERSIONS != base then
    store[next] := lookup_content;
    index_valid[k] := true;
    index_version[k] := next;
    refvec[lookup_block] := next;
    next := (next + 1) % VERSIONS;
  else
    draw_failed := true;
  end;
  undefine lookup_block;
  undefine lookup_content;
end;

-- Dictionary: draw marker, taken behind the lookups in flight

rule "marker"
  marker_valid & !held & !lookup_valid
==>
begin
  held := true;
  held_draw := marker_draw;
  held_rect := marker_rect;
  marker_valid := false;
  undefine marker_draw;
  undefine marker_rect;
end;

rule "draw dropped"
  held & draw_failed & !done_valid & !lookup_valid
==>
begin
  done_valid := true;
  done_dropped := true;
  held := false;
  draw_failed := false;
  undefine held_draw;
  undefine held_rect;
end;

rule "draw handed to binning"
  held & !draw_failed & !done_valid & !lookup_valid & !bin_valid
==>
begin
  bin_valid := true;
  bin_draw := held_draw;
  bin_rect := held_rect;
  bin_refvec := refvec;
  done_valid := true;
  done_dropped := false;
  held := false;
  undefine held_draw;
  undefine held_rect;
end;

-- Capture: draw resolved

rule "draw done"
  done_valid
==>
begin
  assert phase = WAIT_DONE "draw_done without a draw";
  if done_dropped then
    pass_overflow := true;
  else
    draw_refvec[draws_stored] := refvec;
    draw_bins[draws_stored] := draw_rect;
    draws_stored := draws_stored + 1;
  end;
  undefine draw_rect;
  done_valid := false;
  undefine done_dropped;
  phase := IN_PASS;
end;

-- Bin writer: reference vector, then links

rule "draw binned"
  bin_valid
==>
begin
  reference[bin_draw] := bin_refvec;
  for b: bin_t do
    if bin_rect[b] then
      chain[b][chain_length[b]] := bin_draw;
      chain_length[b] := chain_length[b] + 1;
    end;
  end;
  bin_valid := false;
  undefine bin_draw;
  undefine bin_rect;
  undefine bin_refvec;
end;

-- Status: completion response and replay window

rule "completion transferred"
  completion_pending
==>
begin
  completion_pending := false;
  completion_done := true;
  replay_open := !replay_close;
end;

rule "replay closed"
  replay_open & replay_close
==>
begin
  replay_open := false;
end;

-- Cores: tile requests

ruleset e: engine_t; b: bin_t do
rule "tile request"
  replay_open & !core[e].waiting & requests < REQUESTS
==>
begin
  assert !engine[e].request_valid "request while the port register is full";
  requests := requests + 1;
  engine[e].request_valid := true;
  engine[e].request_bin := b;
  core[e].waiting := true;
  core[e].bin := b;
end;
endruleset;

-- Engines: one tile walked, its tokens formed and delivered in one step.
-- Nothing writes the block store or the chains during replay, and the
-- engines share no state, so interleaving their tokens adds no behaviour.

ruleset e: engine_t do
rule "tile"
  engine[e].request_valid
==>
var
  b: bin_t;
  d: draw_t;
  changed: boolean;
  expected: draw_count_t;
  v: version_t;
begin
  b := engine[e].request_bin;
  assert core[e].waiting "tile without a tile request";
  assert core[e].bin = b "tile for another bin";
  for position: draw_t do
    if position < chain_length[b] then
      d := chain[b][position];
      assert !isundefined(reference[d][0]) "chain names a draw without a reference vector";
      expected := chain_entry(b, position);
      assert expected != DRAWS "token beyond the end of the chain";
      assert d = expected "token out of draw order";
      for k: block_t do
        changed := !engine[e].sent_valid[k];
        if !changed & COMPARE_SENT_VERSION = 1 then
          changed := engine[e].sent_version[k] != reference[d][k];
        end;
        if changed then
          v := reference[d][k];
          engine[e].sent_valid[k] := true;
          engine[e].sent_version[k] := v;
          assert !isundefined(store[v]) "token names an unwritten version";
          assert store[v] = draw_state[d][k] "token carries content that its draw did not see";
          core[e].view[k] := store[v];
        end;
      end;
      for k: block_t do
        assert !isundefined(core[e].view[k]) "core has not received a block of its draw";
        assert core[e].view[k] = draw_state[d][k] "core view differs from the draw's state";
      end;
    end;
  end;
  assert chain_length[b] = chain_count(b) "tile ended before its chain";
  core[e].waiting := false;
  undefine core[e].bin;
  engine[e].request_valid := false;
  undefine engine[e].request_bin;
end;
endruleset;

-- End of the run, a self-loop so that the stuck check passes it

rule "run finished"
  finished()
==>
begin
end;

-- Ownership of stored versions

invariant "a replayable reference keeps its content"
  forall d: draw_t do
    d < draws_stored ->
      forall b: block_t do
        !isundefined(store[draw_refvec[d][b]]) & store[draw_refvec[d][b]] = draw_state[d][b]
      end
  end;

invariant "a valid index entry names a written version"
  forall k: bucket_t do
    index_valid[k] -> !isundefined(store[index_version[k]])
  end;

-- Progress

-- From every state the run can still finish, so a waiting pass header is
-- taken, every draw resolves and every tile request is served.

liveness "every run can finish"
  finished();

-- Reachability

cover "a draw overflows for versions"
  done_valid & done_dropped;

cover "a pass restarts after exhaustion and stores a draw"
  restarted_after_exhaustion & draws_stored > 0;

cover "an engine holds a block that it need not resend"
  exists e: engine_t do
    engine[e].request_valid & forall k: block_t do engine[e].sent_valid[k] end
  end;

cover "a second pass replays"
  passes = PASSES & draws_stored > 0 & replay_open;
