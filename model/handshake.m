-- ============================================================================
-- handshake.m : ring-to-core handshakes of hoolock_pse with both resets
-- ============================================================================

const
  -- Ring clock cycles that either reset must span before it may end
  RESET_EDGES : 4;

  -- The core clock (1.111 ns) makes at least two edges in every ring
  -- cycle (4 ns). Without this bound no reset length is long enough.
  CORE_PER_RING : 2;

  -- Broken variants for make model-faults, 0 in the checked model:
  -- 1 the core acts on a request while its acknowledge is high,
  -- 2 the core acknowledges a catalog write before it is performed,
  -- 3 the core does not ask for a copy as it leaves reset.
  FAULT       : 0;

type
  Data      : 0 .. 1;
  Edges     : 0 .. RESET_EDGES;
  CoreEdges : 0 .. CORE_PER_RING;
  Transfer  : enum { CONFIG, SNAPSHOT, CATALOG };
  Domain    : enum { RING, CORE };
  Sender    : enum { IDLE, REQUEST, RELEASE };
  RingEvent : enum { NOTHING, CONFIG_WRITE, CATALOG_WRITE, SNAPSHOT_READ };

var
  reset        : array [Domain] of boolean;
  edges        : array [Domain] of Edges;
  core_edges   : CoreEdges;

  -- Ring side
  state        : array [Transfer] of Sender;
  req          : array [Transfer] of boolean;
  ack_meta     : array [Transfer] of boolean;
  ack_sync     : array [Transfer] of boolean;
  need_meta    : boolean;
  need_sync    : boolean;
  config       : Data;
  pending      : boolean;
  counter_copy : Data;

  -- Held data, without reset (the snapshot holding register is in the core)
  hold         : array [Transfer] of Data;

  -- Core side
  ack          : array [Transfer] of boolean;
  req_meta     : array [Transfer] of boolean;
  req_sync     : array [Transfer] of boolean;
  need         : boolean;
  core_config  : Data;
  counter      : Data;
  busy         : boolean;
  entry        : Data;
  catalog      : Data;

  -- Checker state: settled holds data unchanged over one edge of the
  -- sampling clock, served marks a request that the core has taken, owed
  -- an accepted catalog write not yet performed.
  settled      : array [Transfer] of boolean;
  served       : array [Transfer] of boolean;
  owed         : boolean;
  owed_value   : Data;
  snap_value   : Data;

-- ----------------------------------------------------------------------------
-- Power-up
-- ----------------------------------------------------------------------------

startstate "power-up in reset"
begin
  for d : Domain do
    reset[d] := true;
    edges[d] := 0;
  end;
  core_edges := 0;

  for x : Transfer do
    state[x]    := RELEASE;
    req[x]      := false;
    ack_meta[x] := false;
    ack_sync[x] := false;
    hold[x]     := 0;
    ack[x]      := false;
    req_meta[x] := false;
    req_sync[x] := false;
    settled[x]  := true;
    served[x]   := false;
  end;

  need_meta    := false;
  need_sync    := false;
  config       := 0;
  pending      := true;
  counter_copy := 0;
  need         := true;
  core_config  := 0;
  counter      := 0;
  busy         := false;
  undefine entry;
  catalog      := 0;
  owed         := false;
  undefine owed_value;
  undefine snap_value;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

ruleset d : Domain do
  rule "reset asserted"
    !reset[d]
  ==>
    reset[d] := true;
    edges[d] := 0;
  end;

  rule "reset released"
    reset[d] & edges[d] = RESET_EDGES
  ==>
    reset[d] := false;
  end;
end;

procedure CountRingEdge();
begin
  for d : Domain do
    if reset[d] & edges[d] < RESET_EDGES then
      edges[d] := edges[d] + 1;
    end;
  end;
  core_edges := 0;
end;

-- ----------------------------------------------------------------------------
-- Ring clock edge
-- ----------------------------------------------------------------------------

ruleset event : RingEvent; value : Data do
rule "ring edge"
  (event != NOTHING | value = 0)
  & (event != CATALOG_WRITE | (state[CATALOG] = IDLE & !ack_sync[CATALOG]))
  & (event != SNAPSHOT_READ | (state[SNAPSHOT] = IDLE & !ack_sync[SNAPSHOT]))
  & (value = 0 | event = CONFIG_WRITE | event = CATALOG_WRITE)
  & (event = NOTHING | !reset[RING])
  & core_edges = CORE_PER_RING
==>
var
  seen : array [Transfer] of boolean;
  want : boolean;
begin
  seen := ack_sync;
  want := need_sync;

  -- Synchronisers
  for x : Transfer do
    ack_sync[x] := reset[RING] ? false : ack_meta[x];
    ack_meta[x] := ack[x];
  end;
  need_sync := reset[RING] ? false : need_meta;
  need_meta := need;

  -- Ring reset
  if reset[RING] then
    for x : Transfer do
      req[x]   := false;
      state[x] := RELEASE;
    end;
    config       := 0;
    pending      := true;
    counter_copy := 0;
    -- A ring reset abandons a catalog write that is not acknowledged.
    owed := false;
    undefine owed_value;
    settled[SNAPSHOT] := true;
    CountRingEdge();
    return;
  end;

  -- Senders
  for x : Transfer do
    switch state[x]
      case IDLE:
        assert !seen[x] "acknowledge without a request";
        if (x = CONFIG & (pending | want))
           | (x = CATALOG & event = CATALOG_WRITE)
           | (x = SNAPSHOT & event = SNAPSHOT_READ) then
          if x = CONFIG then
            hold[x] := config;
            pending := false;
            settled[x] := false;
          elsif x = CATALOG then
            hold[x]    := value;
            owed       := true;
            owed_value := value;
            settled[x] := false;
          end;
          req[x]    := true;
          served[x] := false;
          state[x]  := REQUEST;
        end;

      case REQUEST:
        if seen[x] then
          assert served[x] "acknowledge for a request never taken";
          if x = SNAPSHOT then
            assert settled[x] "snapshot taken while it may change";
            assert hold[x] = snap_value "snapshot differs from the counter";
            counter_copy := hold[x];
          elsif x = CATALOG then
            assert !owed "write reported accepted but not performed";
          end;
          req[x]   := false;
          state[x] := RELEASE;
        end;

      case RELEASE:
        if !seen[x] then
          state[x] := IDLE;
        end;
    end;
  end;

  -- Configuration write from a ring frame
  if event = CONFIG_WRITE then
    config  := value;
    pending := true;
  end;

  settled[SNAPSHOT] := true;
  CountRingEdge();
end;
end;

-- ----------------------------------------------------------------------------
-- Core clock edge
-- ----------------------------------------------------------------------------

ruleset tick : boolean; slot : boolean do
rule "core edge"
  (!tick | !reset[CORE]) & (!slot | busy)
==>
var
  seen : array [Transfer] of boolean;
begin
  seen := req_sync;

  -- Synchronisers
  for x : Transfer do
    req_sync[x] := reset[CORE] ? false : req_meta[x];
    req_meta[x] := req[x];
  end;

  -- Core reset
  if reset[CORE] then
    for x : Transfer do
      ack[x] := false;
    end;
    need        := FAULT != 3;
    core_config := 0;
    counter     := 0;
    busy        := false;
    undefine entry;
    settled[CONFIG]  := true;
    settled[CATALOG] := true;
    if core_edges < CORE_PER_RING then
      core_edges := core_edges + 1;
    end;
    return;
  end;

  -- Configuration copy
  if seen[CONFIG] & (!ack[CONFIG] | FAULT = 1) then
    assert settled[CONFIG] "configuration taken while it may change";
    core_config     := hold[CONFIG];
    need            := false;
    ack[CONFIG]     := true;
    served[CONFIG]  := true;
  elsif !seen[CONFIG] & ack[CONFIG] then
    ack[CONFIG] := false;
  end;

  -- Counter snapshot
  if seen[SNAPSHOT] & (!ack[SNAPSHOT] | FAULT = 1) then
    hold[SNAPSHOT]    := counter;
    snap_value        := counter;
    settled[SNAPSHOT] := false;
    ack[SNAPSHOT]     := true;
    served[SNAPSHOT]  := true;
  elsif !seen[SNAPSHOT] & ack[SNAPSHOT] then
    ack[SNAPSHOT] := false;
  end;

  -- Catalog write, acknowledged once it is performed
  if seen[CATALOG] & (!ack[CATALOG] | FAULT = 1) & !busy then
    assert settled[CATALOG] "catalog entry taken while it may change";
    entry := hold[CATALOG];
    busy  := true;
    if FAULT = 2 then
      ack[CATALOG]    := true;
      served[CATALOG] := true;
    end;
  elsif busy & !seen[CATALOG] & FAULT != 2 then
    -- The request fell while the write waited for a slot, which only a ring
    -- reset does. The write is cancelled at once and not acknowledged.
    assert !owed "accepted catalog write dropped";
    busy := false;
    undefine entry;
  elsif busy & slot then
    catalog := entry;
    if owed then
      assert entry = owed_value "catalog write differs from the held entry";
      owed := false;
      undefine owed_value;
    end;
    busy := false;
    undefine entry;
    ack[CATALOG]    := true;
    served[CATALOG] := true;
  elsif !seen[CATALOG] & ack[CATALOG] & !busy then
    ack[CATALOG] := false;
  end;

  if tick then
    counter := 1 - counter;
  end;

  settled[CONFIG]  := true;
  settled[CATALOG] := true;
  if core_edges < CORE_PER_RING then
    core_edges := core_edges + 1;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- The core runs only after its first copy, and then never on a
-- configuration that the ring does not hold
invariant "core configuration is current"
  reset[CORE] | need | reset[RING]
  | core_config = config | pending | (req[CONFIG] & hold[CONFIG] = config);

liveness "configuration reaches the core"
  !reset[RING] & !reset[CORE] & !need & core_config = config;

liveness "accepted catalog write is performed"
  !owed;

liveness "handshakes return to idle"
  !reset[RING] & !reset[CORE]
  & forall x : Transfer do state[x] = IDLE & !req[x] & !ack[x] end;
