-- Replay fetch model, one rule firing per clock cycle

const
  ENGINES: 2;
  BANKS: 2;
  VERSIONS: 3;
  PREFETCH_DEPTH: 2;
  RETURN_EDGES: 2;

  -- Longest wait of a port for its grant
  PORT_WAIT: 1;

  -- Bank priority ECO, 0 for the base arbiters
  URGENT_PRIORITY: 0;

  -- Fetch rules, 1 as built; run.sh clears one at a time to see a check fail
  LOAD_NEEDS_FREE_SLOT: 1;
  -- Implied by a free slot at depth 2, so run.sh leaves it set
  LOAD_NEEDS_LANE_PORT: 1;
  ROTATE_POINTER: 1;
  -- Keep the pointer for a pair once at most. No check fails without it at
  -- this size, so run.sh leaves it set.
  PAIR_LIMIT: 1;
  RESET_CLEARS_SLOTS: 1;

type
  engine_t: 0..ENGINES-1;
  bank_t: 0..BANKS-1;
  version_t: 0..VERSIONS-1;
  lane_t: 0..1;
  slot_t: 0..PREFETCH_DEPTH-1;
  count_t: 0..PREFETCH_DEPTH;
  edge_t: 1..RETURN_EDGES;

  -- Fetch port of one lane. The slot is the model's own record of the slot
  -- that the load reserved.
  port_t: record
    valid: boolean;
    version: version_t;
    slot: slot_t;
    wait: 0..PORT_WAIT;
  end;

  return_t: record
    valid: boolean;
    bank: bank_t;
    slot: slot_t;
  end;

  engine_state_t: record
    -- Walk stage head
    staged_valid: boolean;
    staged: version_t;

    port: array [lane_t] of port_t;
    returning: array [lane_t] of array [edge_t] of return_t;

    -- Prefetch buffer
    filled: array [slot_t] of boolean;
    data: array [slot_t] of version_t;
    reserve: slot_t;
    reserved: count_t;
    fill: array [lane_t] of slot_t;

    -- Versions of the reserved tokens from the head on
    tokens: array [slot_t] of version_t;
  end;

var
  engine: array [engine_t] of engine_state_t;

  -- Bank arbiters and read data: macro output, then bank register
  pointer: array [bank_t] of engine_t;
  stayed: array [bank_t] of boolean;
  urgent_pointer: array [bank_t] of engine_t;
  macro_out: array [bank_t] of version_t;
  bank_register: array [bank_t] of version_t;

-- XOR fold of the version's bits, as the block store's bank
function bank_of(v: version_t): bank_t;
begin
  return (v % 2 + v / 2 % 2) % 2;
end;

function lane_of(s: slot_t): lane_t;
begin
  return s % 2;
end;

-- The lane's next slot after s. With an odd depth lane 0 wraps from the
-- last slot to slot 0.
function next_lane_slot(s: slot_t): slot_t;
begin
  if s + 2 < PREFETCH_DEPTH then
    return s + 2;
  end;
  return s % 2;
end;

function read_slot(e: engine_t): slot_t;
begin
  return (engine[e].reserve + PREFETCH_DEPTH - engine[e].reserved) % PREFETCH_DEPTH;
end;

-- The slot sent next holds no block and its fetch is still in a port
function urgent(e: engine_t): boolean;
var
  head: slot_t;
begin
  if URGENT_PRIORITY = 0 | engine[e].reserved = 0 then
    return false;
  end;
  head := read_slot(e);
  return exists l: lane_t do engine[e].port[l].valid & engine[e].port[l].slot = head end;
end;

function engine_idle(e: engine_t): boolean;
begin
  return !engine[e].staged_valid & engine[e].reserved = 0
    & (forall l: lane_t do
         !engine[e].port[l].valid
         & forall k: edge_t do !engine[e].returning[l][k].valid end
       end);
end;

procedure clear_engine(var n: engine_state_t);
begin
  undefine n.staged;
  n.staged_valid := false;
  for l: lane_t do
    undefine n.port[l];
    n.port[l].valid := false;
    for k: edge_t do
      undefine n.returning[l][k];
      n.returning[l][k].valid := false;
    end;
    n.fill[l] := l;
  end;
  if RESET_CLEARS_SLOTS = 1 then
    for s: slot_t do
      n.filled[s] := false;
      undefine n.data[s];
    end;
  end;
  n.reserve := 0;
  n.reserved := 0;
  undefine n.tokens;
end;

procedure clear_arbiters();
begin
  for b: bank_t do
    pointer[b] := 0;
    stayed[b] := false;
    urgent_pointer[b] := 0;
  end;
end;

startstate "core reset"
begin
  for e: engine_t do
    for s: slot_t do
      engine[e].filled[s] := false;
      undefine engine[e].data[s];
    end;
    clear_engine(engine[e]);
  end;
  clear_arbiters();
  undefine macro_out;
  undefine bank_register;
end;

-- Core reset at any cycle. The bank data registers have no reset.

rule "core reset"
  true
==>
begin
  for e: engine_t do
    clear_engine(engine[e]);
  end;
  clear_arbiters();
end;

-- One clock cycle. Inputs of each engine: the core's ready, and a version
-- that the walk stages (VERSIONS for none).

ruleset ready0: boolean; ready1: boolean; push0: 0..VERSIONS; push1: 0..VERSIONS do
rule "cycle"
  true
==>
var
  ready: array [engine_t] of boolean;
  push: array [engine_t] of 0..VERSIONS;
  requesting: array [engine_t] of boolean;
  waiting: array [lane_t] of boolean;
  older: lane_t;
  pick: array [engine_t] of lane_t;
  again: array [engine_t] of boolean;
  urgent_now: array [engine_t] of boolean;
  winner_found: boolean;
  winner: engine_t;
  candidate: engine_t;
  grant_valid: array [bank_t] of boolean;
  grant_version: array [bank_t] of version_t;
  granted: array [engine_t] of array [lane_t] of boolean;
  grants: 0..BANKS;
  n: engine_state_t;
  head: slot_t;
  slot: slot_t;
  block: version_t;
  take: boolean;
  load: boolean;
  lane: lane_t;
begin
  ready[0] := ready0;
  ready[1] := ready1;
  push[0] := push0;
  push[1] := push1;
  for e: engine_t do
    urgent_now[e] := urgent(e);
    for l: lane_t do
      granted[e][l] := false;
    end;
  end;

  -- Arbitrate each bank, one grant serving every port of its version
  for b: bank_t do

    -- Pick a lane of each engine
    for e: engine_t do
      for l: lane_t do
        waiting[l] := engine[e].port[l].valid & bank_of(engine[e].port[l].version) = b;
      end;
      requesting[e] := waiting[0] | waiting[1];

      -- The older of two fetches holds the slot two before the reserve pointer.
      -- At an odd depth slot 0 and the last slot share lane 0, so with the
      -- pointer at slot 1 the older fetch is lane 1's.
      older := lane_of((engine[e].reserve + PREFETCH_DEPTH - 2) % PREFETCH_DEPTH);
      if PREFETCH_DEPTH % 2 = 1 & PREFETCH_DEPTH > 1 & engine[e].reserve = 1 then
        older := 1;
      end;
      if waiting[0] & !(waiting[1] & older = 1) then
        pick[e] := 0;
      else
        pick[e] := 1;
      end;
      again[e] := waiting[0] & waiting[1] & (PAIR_LIMIT = 0 | !stayed[b]);
    end;

    winner_found := false;
    if URGENT_PRIORITY = 1 then
      for k: engine_t do
        candidate := (urgent_pointer[b] + k) % ENGINES;
        if !winner_found & requesting[candidate] & urgent_now[candidate] then
          winner_found := true;
          winner := candidate;
        end;
      end;
      if winner_found & ROTATE_POINTER = 1 then
        urgent_pointer[b] := (winner + 1) % ENGINES;
      end;
    end;
    if !winner_found then
      for k: engine_t do
        candidate := (pointer[b] + k) % ENGINES;
        if !winner_found & requesting[candidate] then
          winner_found := true;
          winner := candidate;
        end;
      end;
      if winner_found & ROTATE_POINTER = 1 & !again[winner] then
        pointer[b] := (winner + 1) % ENGINES;
      end;
      if winner_found then
        stayed[b] := again[winner];
      end;
    end;

    grant_valid[b] := winner_found;
    undefine grant_version[b];
    if winner_found then
      grant_version[b] := engine[winner].port[pick[winner]].version;
      for e: engine_t do
        for l: lane_t do
          if engine[e].port[l].valid & engine[e].port[l].version = grant_version[b] then
            granted[e][l] := true;
          end;
        end;
      end;
    end;
  end;

  -- Check that no lane takes two grants
  for e: engine_t do
    for l: lane_t do
      grants := 0;
      for b: bank_t do
        if grant_valid[b] then
          if engine[e].port[l].valid & engine[e].port[l].version = grant_version[b] then
            grants := grants + 1;
          end;
        end;
      end;
      assert grants <= 1 "one lane granted twice in a cycle";
    end;
  end;

  for e: engine_t do
    n := engine[e];
    head := read_slot(e);

    -- Write the returns two edges after the grant into the lanes' next slots
    for l: lane_t do
      if engine[e].returning[l][RETURN_EDGES].valid then
        slot := engine[e].fill[l];
        assert engine[e].returning[l][RETURN_EDGES].slot = slot
          "return written into another slot than its fetch reserved";
        assert !isundefined(bank_register[engine[e].returning[l][RETURN_EDGES].bank])
          "lane selects a bank register that holds no read";
        block := bank_register[engine[e].returning[l][RETURN_EDGES].bank];
        assert !engine[e].filled[slot] "slot overwritten while it holds a block";
        assert engine[e].reserved > 0
          & (slot + PREFETCH_DEPTH - head) % PREFETCH_DEPTH < engine[e].reserved
          "return into a slot that is not reserved";
        assert block = engine[e].tokens[(slot + PREFETCH_DEPTH - head) % PREFETCH_DEPTH]
          "block differs from the version that its token asked for";
        n.filled[slot] := true;
        n.data[slot] := block;
        n.fill[l] := next_lane_slot(slot);
      end;
    end;

    -- Send the head block when it is filled and the core is ready
    take := ready[e] & engine[e].reserved > 0 & engine[e].filled[head];
    if take then
      assert engine[e].data[head] = engine[e].tokens[0] "block sent out of token order";
      n.filled[head] := false;
      undefine n.data[head];
      n.reserved := n.reserved - 1;
      undefine n.tokens;
      for k: slot_t do
        if k + 1 < engine[e].reserved then
          n.tokens[k] := engine[e].tokens[k + 1];
        end;
      end;
    end;

    -- Shift the return registers and start the granted fetches
    for l: lane_t do
      for k: edge_t do
        if k > 1 then
          n.returning[l][k] := engine[e].returning[l][k - 1];
        end;
      end;
      undefine n.returning[l][1];
      n.returning[l][1].valid := false;
      if granted[e][l] then
        n.returning[l][1].valid := true;
        n.returning[l][1].bank := bank_of(engine[e].port[l].version);
        n.returning[l][1].slot := engine[e].port[l].slot;
        undefine n.port[l];
        n.port[l].valid := false;
      elsif engine[e].port[l].valid then
        if URGENT_PRIORITY = 0 | urgent_now[e] then
          assert engine[e].port[l].wait < PORT_WAIT "fetch waits longer than PORT_WAIT cycles";
          n.port[l].wait := engine[e].port[l].wait + 1;
        else
          n.port[l].wait := 0;
        end;
      end;
    end;

    -- Load the staged version into the port of the next slot's lane
    lane := lane_of(engine[e].reserve);
    load := engine[e].staged_valid;
    if LOAD_NEEDS_FREE_SLOT = 1 & !(engine[e].reserved < PREFETCH_DEPTH | take) then
      load := false;
    end;
    if LOAD_NEEDS_LANE_PORT = 1 & engine[e].port[lane].valid & !granted[e][lane] then
      load := false;
    end;
    assert load | engine[e].reserved > 0 | !engine[e].staged_valid
      "staged version waits with the buffer empty";
    if load then
      slot := engine[e].reserve;
      assert n.reserved < PREFETCH_DEPTH & !n.filled[slot] "slot reserved while it holds a block";
      n.port[lane].valid := true;
      n.port[lane].version := engine[e].staged;
      n.port[lane].slot := slot;
      n.port[lane].wait := 0;
      n.tokens[n.reserved] := engine[e].staged;
      n.reserved := n.reserved + 1;
      n.reserve := (slot + 1) % PREFETCH_DEPTH;
    end;

    -- Stage the walk's next version
    if load | !engine[e].staged_valid then
      n.staged_valid := push[e] < VERSIONS;
      undefine n.staged;
      if push[e] < VERSIONS then
        n.staged := push[e];
      end;
    end;

    engine[e] := n;
  end;

  -- Read the granted versions
  bank_register := macro_out;
  for b: bank_t do
    undefine macro_out[b];
    if grant_valid[b] then
      macro_out[b] := grant_version[b];
    end;
  end;
end;
endruleset;

-- Reachability

cover "one read serves both engines"
  exists l: lane_t do exists m: lane_t do
    engine[0].returning[l][1].valid & engine[1].returning[m][1].valid
    & engine[0].returning[l][1].bank = engine[1].returning[m][1].bank
  end end;

cover "both lanes of an engine return in one cycle"
  exists e: engine_t do
    engine[e].returning[0][RETURN_EDGES].valid & engine[e].returning[1][RETURN_EDGES].valid
  end;

cover "two fetches of one engine wait on one bank"
  exists e: engine_t do
    engine[e].port[0].valid & engine[e].port[1].valid
    & engine[e].port[0].version != engine[e].port[1].version
    & bank_of(engine[e].port[0].version) = bank_of(engine[e].port[1].version)
  end;
