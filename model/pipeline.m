-- ============================================================================
-- pipeline.m : state pipeline of hoolock_pse, cycle by cycle
-- ============================================================================

const
  SETS           : 2;
  WAYS           : 2;
  PATHS          : 2;
  KEYS           : 4;
  COUNT_MAX      : 3;
  DEFAULT_WINDOW : 1;
  -- Operations between core resets
  BUDGET         : 4;

  -- Broken variants for make model-faults, 0 in the checked model:
  -- 1 U ignores the eligibility change of the operation ahead,
  -- 2 a fill picks from the evicted row, 3 S does not merge,
  -- 4 the operation in A does not wait for a tag fill.
  FAULT          : 0;

type
  SetIndex   : 0 .. SETS - 1;
  WayIndex   : 0 .. WAYS - 1;
  PathIndex  : 0 .. PATHS - 1;
  PathOrNone : 0 .. PATHS;
  KeyIndex   : 0 .. KEYS - 1;
  Count      : 0 .. COUNT_MAX;
  Draw       : 0 .. PATHS - 1;
  InputIndex : 0 .. SETS + SETS * WAYS;

  Word : record
    inflight : Count;
    window   : Count;
    probe    : boolean;
  end;

  Row        : array [PathIndex] of Word;
  Mask       : array [PathIndex] of boolean;
  Candidates : array [PathOrNone] of PathOrNone;

  TagEntry : record
    valid : boolean;
    key   : KeyIndex;
  end;

  TagSet : array [WayIndex] of TagEntry;

  -- A handle operation is a feedback event or a probe on the row of its
  -- handle. Its path and kind are chosen in U.
  OpKind     : enum { EMPTY, SELECT, HANDLE };
  HandleKind : enum { DEC, WIN_UP, WIN_DOWN, PROBE };
  Result     : enum { PICKED, NO_PATH, MISSED, DROPPED, APPLIED, PROBED,
                      SKIPPED };

  -- Fields are defined from the stage that first needs them and
  -- undefined once no later stage reads them.
  Op : record
    kind  : OpKind;
    set   : SetIndex;
    way   : WayIndex;
    hit   : array [KeyIndex] of 0 .. WAYS;
    held  : boolean;
    live  : boolean;
    alloc : boolean;
    data  : Row;
    draw  : Draw;
    cand  : Candidates;
  end;

  Write : record
    valid   : boolean;
    set     : SetIndex;
    way     : WayIndex;
    mask    : Mask;
    data    : Row;
    changed : PathOrNone;
  end;

var
  a, t, r, s, p, u : Op;
  stalled          : boolean;
  last             : Write;
  tag              : array [SetIndex] of TagSet;
  plru             : array [SetIndex] of WayIndex;
  bank             : array [SetIndex] of array [WayIndex] of Row;
  issued           : 0 .. BUDGET;
  reference        : array [SetIndex] of array [WayIndex] of Row;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function KeySet(k : KeyIndex) : SetIndex;
begin
  -- Keys 0 to KEYS-2 share set 0 so that it evicts, the last key has set 1.
  if k = KEYS - 1 then
    return 1;
  end;
  return 0;
end;

function Eligible(w : Word) : boolean;
begin
  return w.inflight < w.window;
end;

function DefaultRow() : Row;
var
  row : Row;
begin
  for i : PathIndex do
    row[i].inflight := 0;
    row[i].window   := DEFAULT_WINDOW;
    row[i].probe    := false;
  end;
  return row;
end;

function EmptyOp() : Op;
var
  op : Op;
begin
  undefine op;
  op.kind := EMPTY;
  return op;
end;

-- First eligible path at position draw modulo the number eligible
function PickFrom(eligible : Mask; d : Draw) : PathOrNone;
var
  total : 0 .. PATHS;
  index : 0 .. PATHS;
begin
  total := 0;
  for i : PathIndex do
    if eligible[i] then
      total := total + 1;
    end;
  end;

  if total = 0 then
    return PATHS;
  end;

  index := d % total;
  for i : PathIndex do
    if eligible[i] then
      if index = 0 then
        return i;
      end;
      index := index - 1;
    end;
  end;
  return PATHS;
end;

function Pick(row : Row; d : Draw) : PathOrNone;
var
  eligible : Mask;
begin
  for i : PathIndex do
    eligible[i] := Eligible(row[i]);
  end;
  return PickFrom(eligible, d);
end;

-- Base pick at index PATHS, pick with path k inverted at index k
function CandidatePicks(row : Row; d : Draw) : Candidates;
var
  eligible : Mask;
  cand     : Candidates;
begin
  for k : PathOrNone do
    for i : PathIndex do
      eligible[i] := Eligible(row[i]);
    end;
    if k < PATHS then
      eligible[k] := !eligible[k];
    end;
    cand[k] := PickFrom(eligible, d);
  end;
  return cand;
end;

function Apply(w : Word; kind : HandleKind) : Word;
var
  next : Word;
begin
  next := w;
  switch kind
    case DEC:
      if w.inflight > 0 then
        next.inflight := w.inflight - 1;
      end;
    case WIN_UP:
      if w.window < COUNT_MAX then
        next.window := w.window + 1;
      end;
    case WIN_DOWN:
      if w.window > 0 then
        next.window := w.window - 1;
      end;
    case PROBE:
      next.probe := true;
  end;
  return next;
end;

function HitWay(tags : TagSet; k : KeyIndex) : 0 .. WAYS;
begin
  for w : WayIndex do
    if tags[w].valid & tags[w].key = k then
      return w;
    end;
  end;
  return WAYS;
end;

function SameRow(op : Op; wr : Write) : boolean;
begin
  return wr.valid & wr.set = op.set & wr.way = op.way;
end;

function InputOp(index : InputIndex) : Op;
var
  op : Op;
begin
  op := EmptyOp();
  if index = 0 then
    return op;
  end;

  if index <= SETS then
    op.kind := SELECT;
    op.set  := index - 1;
    return op;
  end;

  op.kind := HANDLE;
  op.set  := (index - SETS - 1) / WAYS;
  op.way  := (index - SETS - 1) % WAYS;
  return op;
end;

function Drained() : boolean;
begin
  return a.kind = EMPTY & t.kind = EMPTY & r.kind = EMPTY
       & s.kind = EMPTY & p.kind = EMPTY & u.kind = EMPTY;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

procedure Reset();
begin
  issued  := 0;
  stalled := false;
  a := EmptyOp();
  t := EmptyOp();
  r := EmptyOp();
  s := EmptyOp();
  p := EmptyOp();
  u := EmptyOp();
  undefine last;
  last.valid := false;

  for i : SetIndex do
    plru[i] := 0;
    for w : WayIndex do
      undefine tag[i][w];
      tag[i][w].valid := false;
      bank[i][w]      := DefaultRow();
      reference[i][w] := DefaultRow();
    end;
  end;
end;

startstate "reset"
begin
  Reset();
end;

-- The run is cut at BUDGET operations. A core reset then clears the
-- tags, and a fill rewrites every row before it is used again.
rule "core reset"
  Drained() & issued = BUDGET
==>
  Reset();
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- The key and no_alloc of a selection, the outcome of a feedback key check,
-- the draw, and the path and kind of a handle operation are chosen in the
-- cycle in which a stage first reads them. Only the set is needed in A.
-- This gives the same behaviours as choosing them at entry, with far fewer
-- states.
ruleset input : InputIndex; key : KeyIndex; flag : boolean; draw : Draw;
        upath : PathIndex; ukind : HandleKind do
rule "cycle"
  (input = 0 | issued < BUDGET)
  & (t.kind = SELECT
     ? (KeySet(key) = t.set & (!flag | t.hit[key] = WAYS))
     : (key = 0 & (!flag | (t.kind = HANDLE & t.held))))
  & (input = 0 | FAULT = 4 | !(t.kind = SELECT & !flag & t.hit[key] = WAYS))
  & (draw = 0 | (p.kind = SELECT & p.live))
  & ((upath = 0 & ukind = DEC) | (u.kind = HANDLE & u.live))
==>
var
  na, nt, nr, ns, np, nu : Op;
  next       : Write;
  fill       : boolean;
  way        : 0 .. WAYS;
  victim     : WayIndex;
  merged     : Row;
  word       : Word;
  old        : Word;
  pick       : PathOrNone;
  result     : Result;
  ref_pick   : PathOrNone;
  ref_result : Result;
  before     : array [SetIndex] of TagSet;
begin
  -- A tag read returns the contents from before a write in the same cycle.
  before := tag;

  -- U: pick, update one word, write the bank
  undefine next;
  next.valid := false;
  undefine pick;

  if u.kind = SELECT & !u.live then
    result := MISSED;

  elsif u.kind = SELECT & u.alloc then
    pick   := u.cand[PATHS];
    merged := u.data;
    if pick < PATHS then
      merged[pick].inflight := merged[pick].inflight + 1;
      result := PICKED;
    else
      result := NO_PATH;
    end;
    next.valid   := true;
    next.set     := u.set;
    next.way     := u.way;
    next.data    := merged;
    next.changed := PATHS;
    for i : PathIndex do
      next.mask[i] := true;
    end;

  elsif u.kind = SELECT then
    if SameRow(u, last) & last.changed < PATHS & FAULT != 1 then
      pick := u.cand[last.changed];
    else
      pick := u.cand[PATHS];
    end;
    if pick < PATHS then
      if SameRow(u, last) & last.mask[pick] then
        old := last.data[pick];
      else
        old := u.data[pick];
      end;
      word := old;
      word.inflight := old.inflight + 1;
      result := PICKED;
    else
      result := NO_PATH;
    end;

  elsif u.kind = HANDLE & !u.live then
    result := DROPPED;

  elsif u.kind = HANDLE then
    pick := upath;
    if SameRow(u, last) & last.mask[upath] then
      old := last.data[upath];
    else
      old := u.data[upath];
    end;
    word := Apply(old, ukind);
    if ukind = PROBE then
      result := old.probe ? SKIPPED : PROBED;
    else
      result := APPLIED;
    end;
  end;

  if (u.kind = SELECT & u.live & !u.alloc & pick < PATHS)
     | (u.kind = HANDLE & u.live & result != SKIPPED) then
    next.valid := true;
    next.set   := u.set;
    next.way   := u.way;
    for i : PathIndex do
      next.mask[i] := (i = pick);
    end;
    next.data[pick] := word;
    if Eligible(old) != Eligible(word) then
      next.changed := pick;
    else
      next.changed := PATHS;
    end;
  end;

  -- Sequential reference
  if u.kind != EMPTY then
    undefine ref_pick;
    if u.kind = SELECT & !u.live then
      ref_result := MISSED;
    elsif u.kind = SELECT then
      if u.alloc then
        reference[u.set][u.way] := DefaultRow();
      end;
      ref_pick := Pick(reference[u.set][u.way], u.draw);
      if ref_pick < PATHS then
        reference[u.set][u.way][ref_pick].inflight :=
          reference[u.set][u.way][ref_pick].inflight + 1;
        ref_result := PICKED;
      else
        ref_result := NO_PATH;
      end;
    elsif !u.live then
      ref_result := DROPPED;
    elsif ukind = PROBE & reference[u.set][u.way][upath].probe then
      ref_result := SKIPPED;
    else
      reference[u.set][u.way][upath] :=
        Apply(reference[u.set][u.way][upath], ukind);
      ref_result := (ukind = PROBE) ? PROBED : APPLIED;
    end;

    assert result = ref_result "outcome differs from the reference";
    if result = PICKED then
      assert pick = ref_pick "pick differs from the reference";
    end;
  end;

  -- R: the read misses the write made in the same cycle
  nr := t;
  ns := r;
  if r.kind != EMPTY & r.live then
    ns.data := bank[r.set][r.way];
  end;

  -- Bank write
  if next.valid then
    for i : PathIndex do
      if next.mask[i] then
        bank[next.set][next.way][i] := next.data[i];
      end;
    end;
  end;

  if u.kind != EMPTY then
    assert bank = reference "state table differs from the reference";
  end;

  -- S: default row for a fill, else merge the write that the read missed
  np := s;
  if s.kind != EMPTY & s.live then
    if s.alloc & FAULT != 2 then
      np.data := DefaultRow();
    elsif SameRow(s, last) & FAULT != 3 then
      for i : PathIndex do
        if last.mask[i] then
          np.data[i] := last.data[i];
        end;
      end;
    end;
  end;

  -- P: merge the write of one cycle before, form the candidates
  nu := p;
  if p.kind != EMPTY & p.live then
    if (!p.alloc | FAULT = 2) & SameRow(p, last) then
      for i : PathIndex do
        if last.mask[i] then
          nu.data[i] := last.data[i];
        end;
      end;
    end;
    if p.kind = SELECT then
      nu.draw := draw;
      nu.cand := CandidatePicks(nu.data, draw);
    end;
  end;

  -- T: compare tags, choose the victim, start the fill
  fill := false;
  if t.kind != EMPTY then
    undefine nr.hit;
    undefine nr.held;
    nr.alloc := false;
    if t.kind = SELECT then
      way := t.hit[key];
      assert way = HitWay(tag[t.set], key) "tag read missed a fill";
      if way < WAYS then
        nr.way  := way;
        nr.live := true;
        plru[t.set] := (way + 1) % WAYS;
      elsif flag then
        undefine nr.set;
        nr.live := false;
      else
        victim := plru[t.set];
        tag[t.set][victim].valid := true;
        tag[t.set][victim].key   := key;
        plru[t.set] := (victim + 1) % WAYS;
        nr.way   := victim;
        nr.live  := true;
        nr.alloc := true;
        fill     := true;
      end;
    else
      -- flag is a key_check that differs from the stored tag
      nr.live := t.held & !flag;
      assert t.held = tag[t.set][t.way].valid
        "tag read missed a fill";
      if !nr.live then
        undefine nr.set;
        undefine nr.way;
      end;
    end;
  end;

  -- A: the tag macros are single-ported, so the operation in A waits
  -- during a fill and reads again
  if fill & FAULT != 4 then
    assert !(stalled & a.kind != EMPTY) "operation in A waits twice";
    stalled := a.kind != EMPTY;
    na := a;
    nt := EmptyOp();
  else
    stalled := false;
    nt := a;
    if a.kind = SELECT then
      for k : KeyIndex do
        nt.hit[k] := HitWay(before[a.set], k);
      end;
    elsif a.kind = HANDLE then
      nt.held := before[a.set][a.way].valid;
    end;
    na := InputOp(input);
    if input != 0 then
      issued := issued + 1;
    end;
  end;

  a := na;
  t := nt;
  r := nr;
  s := ns;
  p := np;
  u := nu;
  last := next;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

liveness "pipeline drains" Drained();
