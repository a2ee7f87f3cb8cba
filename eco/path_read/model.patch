--- a/model/hoolock_ref.py
+++ b/model/hoolock_ref.py
@@ -124,6 +124,8 @@
     def __init__(self):
         self.catalog = [None] * CATALOG
         self.registers = {}
+        self.words = [[Word(1, 1, 0, 0) for _ in range(PATHS)] for _ in range(ROWS)]
+        self.stored = [False] * ROWS
         self.ring_reset()
         self.core_reset()
 
@@ -131,10 +133,10 @@
         self.registers = {REG_DEF_WEIGHT: 16, REG_DEF_WINDOW: 8, REG_DEF_SRTT: 0,
                           REG_MAX_WEIGHT: 64, REG_MAX_WINDOW: 32, REG_PROBE_GAP: 256}
 
+    # The state banks have no reset, so a row keeps its words.
     def core_reset(self):
         self.valid = [False] * ROWS
         self.tag = [0] * ROWS
-        self.words = [[Word(1, 1, 0, 0) for _ in range(PATHS)] for _ in range(ROWS)]
         self.plru = [0] * SETS
         self.lfsr = LFSR_RESET
         self.counters = [0] * COUNTERS
@@ -231,6 +233,7 @@
             regs = self.registers
             self.words[row] = [Word(regs[REG_DEF_WEIGHT], regs[REG_DEF_WINDOW], regs[REG_DEF_SRTT],
                                     8 * group + path) for path in range(PATHS)]
+            self.stored[row] = True
             self.count(FILLS)
             filled = True
         row = 4 * set_index + way
@@ -291,6 +294,17 @@
             word.weight = max(1, word.weight // 2)
             word.window = max(1, word.window // 2)
 
+    # Path read, which takes a slot and writes nothing. The tag bits of an
+    # invalid row are those that the table clear wrote, and a row's words are
+    # unknown until its first fill. Both are returned as None.
+    def path_read(self, handle):
+        row = handle >> 3 & mask(7)
+        word = self.words[row][handle & 7].pack() if self.stored[row] else None
+        self.remember(None)
+        if not self.valid[row]:
+            return 0, None, word
+        return 1, self.tag[row] & mask(24), word
+
     # Probe scanner
     def visit(self):
         pair = self.scan
@@ -323,8 +337,11 @@
 #   V count            scanner visits that take place here
 #   Q                  wait until every output has left
 #   S                  snapshot, followed by its expected counters
+#   R handle           path read through the ring, followed by its result
 #   E sel              expected output, in order
 #   C c0 .. c8         expected counters of the snapshot above
+#   P valid tag word   expected path read: tag valid, tag bits 23:0 and the
+#                      path word, - where the result is not specified
 
 def checked(model, desc, strict=True):
     sel = model.descriptor(desc)
@@ -357,6 +374,10 @@
         return lines
     elif code == "S":
         return ["C " + " ".join("%08x" % value for value in model.counters)]
+    elif code == "R":
+        valid, tag, word = model.path_read(values[0])
+        return ["P %x %s %s" % (valid, "-" if tag is None else "%06x" % tag,
+                                "-" if word is None else "%016x" % word)]
     elif code not in ("Q", "G"):
         raise ValueError("unknown operation " + code)
     return []
@@ -367,7 +388,7 @@
     result = []
     for line in lines:
         text = line.strip()
-        if not text or text.startswith("#") or text[0] in "EC":
+        if not text or text.startswith("#") or text[0] in "ECP":
             continue
         result.append(text)
         result.extend(apply_op(model, text.split()))
@@ -382,7 +403,7 @@
     for index, text in enumerate(lines):
         if upto is not None and index > upto:
             break
-        if text[0] in "EC#":
+        if text[0] in "ECP#":
             continue
         for hook in (hooks or {}).get(index, []):
             hook(model)
--- a/model/handshake.m
+++ b/model/handshake.m
@@ -10,22 +10,45 @@
   -- cycle (4 ns). Without this bound no reset length is long enough.
   CORE_PER_RING : 2;
 
+  -- Core edges from taking a path read into T to loading its word in U
+  READ_LATENCY : 6;
+
+  -- 1 checks the path read beside the configuration copy and the catalog
+  -- write, 0 the counter snapshot in its place. The two share only the
+  -- resets, and together they run past the time limit.
+  PATH_READ    : 1;
+
   -- Broken variants for make model-faults, 0 in the checked model:
   -- 1 the core acts on a request while its acknowledge is high,
   -- 2 the core acknowledges a catalog write before it is performed,
-  -- 3 the core does not ask for a copy as it leaves reset.
+  -- 3 the core does not ask for a copy as it leaves reset,
+  -- 4 the core takes a path read before it is running,
+  -- 5 the core acknowledges a path read as it takes it,
+  -- 6 a ring write to PATH_HANDLE while busy loads the handle,
+  -- 7 the core clears a taken path read only as it acknowledges it,
+  -- 8 the held path result loads while its acknowledge is high,
+  -- 9 the held path result never loads.
   FAULT       : 0;
 
 type
   Data      : 0 .. 1;
   Edges     : 0 .. RESET_EDGES;
   CoreEdges : 0 .. CORE_PER_RING;
-  Transfer  : enum { CONFIG, SNAPSHOT, CATALOG };
+  Flight    : 0 .. READ_LATENCY;
+  Transfer  : enum { CONFIG, SNAPSHOT, CATALOG, PATH };
   Domain    : enum { RING, CORE };
   Sender    : enum { IDLE, REQUEST, RELEASE };
-  RingEvent : enum { NOTHING, CONFIG_WRITE, CATALOG_WRITE, SNAPSHOT_READ };
+  RingEvent : enum { NOTHING, CONFIG_WRITE, CATALOG_WRITE, SNAPSHOT_READ,
+                     PATH_WRITE };
+
+  -- What a path read returns: the read of the open request's handle, its
+  -- tag with an earlier word, a read taken for an earlier request, or a
+  -- read of the wrong row or set
+  Answer    : enum { CURRENT, PARTIAL, EARLIER, MISREAD };
 
 var
+  -- calm stops new resets, so that progress is checked without them
+  calm         : boolean;
   reset        : array [Domain] of boolean;
   edges        : array [Domain] of Edges;
   core_edges   : CoreEdges;
@@ -41,7 +64,9 @@
   pending      : boolean;
   counter_copy : Data;
 
-  -- Held data, without reset (the snapshot holding register is in the core)
+  -- Held data, without reset (the snapshot holding register is in the
+  -- core). The path read's handle and result are followed by what they
+  -- hold, not by value, so hold[PATH] stays 0.
   hold         : array [Transfer] of Data;
 
   -- Core side
@@ -54,6 +79,9 @@
   busy         : boolean;
   entry        : Data;
   catalog      : Data;
+  cleared      : boolean;
+  read_taken   : boolean;
+  flight       : Flight;
 
   -- Checker state: settled holds data unchanged over one edge of the
   -- sampling clock, served marks a request that the core has taken, owed
@@ -64,12 +92,21 @@
   owed_value   : Data;
   snap_value   : Data;
 
+  -- Path read checker: handle_sent marks a held handle that is the open
+  -- request's, read and held what the read in flight and the held result
+  -- answer, held_settled a held result unchanged over one ring edge.
+  handle_sent  : boolean;
+  read         : Answer;
+  held         : Answer;
+  held_settled : boolean;
+
 -- ----------------------------------------------------------------------------
 -- Power-up
 -- ----------------------------------------------------------------------------
 
 startstate "power-up in reset"
 begin
+  calm := false;
   for d : Domain do
     reset[d] := true;
     edges[d] := 0;
@@ -100,9 +137,16 @@
   busy         := false;
   undefine entry;
   catalog      := 0;
+  cleared      := false;
+  read_taken   := false;
+  flight       := 0;
   owed         := false;
   undefine owed_value;
   undefine snap_value;
+  handle_sent  := true;
+  undefine read;
+  held         := EARLIER;
+  held_settled := true;
 end;
 
 -- ----------------------------------------------------------------------------
@@ -111,7 +155,7 @@
 
 ruleset d : Domain do
   rule "reset asserted"
-    !reset[d]
+    !reset[d] & !calm
   ==>
     reset[d] := true;
     edges[d] := 0;
@@ -124,6 +168,12 @@
   end;
 end;
 
+rule "resets stop"
+  !calm
+==>
+  calm := true;
+end;
+
 procedure CountRingEdge();
 begin
   for d : Domain do
@@ -142,17 +192,22 @@
 rule "ring edge"
   (event != NOTHING | value = 0)
   & (event != CATALOG_WRITE | (state[CATALOG] = IDLE & !ack_sync[CATALOG]))
-  & (event != SNAPSHOT_READ | (state[SNAPSHOT] = IDLE & !ack_sync[SNAPSHOT]))
+  & (event != SNAPSHOT_READ
+     | (PATH_READ = 0 & state[SNAPSHOT] = IDLE & !ack_sync[SNAPSHOT]))
+  & (event != PATH_WRITE
+     | (PATH_READ = 1 & ((state[PATH] = IDLE & !ack_sync[PATH]) | FAULT = 6)))
   & (value = 0 | event = CONFIG_WRITE | event = CATALOG_WRITE)
   & (event = NOTHING | !reset[RING])
   & core_edges = CORE_PER_RING
 ==>
 var
-  seen : array [Transfer] of boolean;
-  want : boolean;
+  seen    : array [Transfer] of boolean;
+  want    : boolean;
+  refused : boolean;
 begin
-  seen := ack_sync;
-  want := need_sync;
+  seen    := ack_sync;
+  want    := need_sync;
+  refused := state[PATH] != IDLE | ack_sync[PATH];
 
   -- Synchronisers
   for x : Transfer do
@@ -174,7 +229,13 @@
     -- A ring reset abandons a catalog write that is not acknowledged.
     owed := false;
     undefine owed_value;
+    -- A path read in flight now answers no open request.
+    if flight > 0 & read = CURRENT then
+      read := EARLIER;
+    end;
+    held := EARLIER;
     settled[SNAPSHOT] := true;
+    held_settled      := true;
     CountRingEdge();
     return;
   end;
@@ -186,7 +247,8 @@
         assert !seen[x] "acknowledge without a request";
         if (x = CONFIG & (pending | want))
            | (x = CATALOG & event = CATALOG_WRITE)
-           | (x = SNAPSHOT & event = SNAPSHOT_READ) then
+           | (x = SNAPSHOT & event = SNAPSHOT_READ)
+           | (x = PATH & event = PATH_WRITE) then
           if x = CONFIG then
             hold[x] := config;
             pending := false;
@@ -196,6 +258,13 @@
             owed       := true;
             owed_value := value;
             settled[x] := false;
+          elsif x = PATH then
+            settled[x]  := false;
+            handle_sent := true;
+            if flight > 0 & read = CURRENT then
+              read := EARLIER;
+            end;
+            held := EARLIER;
           end;
           req[x]    := true;
           served[x] := false;
@@ -211,6 +280,12 @@
             counter_copy := hold[x];
           elsif x = CATALOG then
             assert !owed "write reported accepted but not performed";
+          elsif x = PATH then
+            assert held_settled "path result taken while it may change";
+            assert held != EARLIER
+              "path result from a read for an earlier request";
+            assert held = CURRENT "path result is not the read of its handle";
+            held := EARLIER;
           end;
           req[x]   := false;
           state[x] := RELEASE;
@@ -229,7 +304,13 @@
     pending := true;
   end;
 
+  if FAULT = 6 & event = PATH_WRITE & refused then
+    settled[PATH] := false;
+    handle_sent   := false;
+  end;
+
   settled[SNAPSHOT] := true;
+  held_settled      := true;
   CountRingEdge();
 end;
 end;
@@ -238,14 +319,27 @@
 -- Core clock edge
 -- ----------------------------------------------------------------------------
 
-ruleset tick : boolean; slot : boolean do
+-- An idle slot is offered only to a catalog write or a path read that
+-- waits for one. finish ends the table clear that follows a core reset,
+-- taken here as ending after the configuration copy, since the core runs
+-- only once both are done.
+ruleset tick : boolean; slot : boolean; finish : boolean do
 rule "core edge"
-  (!tick | !reset[CORE]) & (!slot | busy)
+  (!tick | !reset[CORE])
+  & (!slot | busy | (req_sync[PATH] & !ack[PATH] & !read_taken))
+  & (!finish | (PATH_READ = 1 & !reset[CORE] & !need & !cleared))
 ==>
 var
-  seen : array [Transfer] of boolean;
+  seen    : array [Transfer] of boolean;
+  queued  : boolean;
+  running : boolean;
+  waiting : boolean;
+  issue   : boolean;
+  done    : boolean;
+  load    : boolean;
 begin
-  seen := req_sync;
+  seen   := req_sync;
+  queued := busy;
 
   -- Synchronisers
   for x : Transfer do
@@ -263,8 +357,13 @@
     counter     := 0;
     busy        := false;
     undefine entry;
+    cleared     := false;
+    read_taken  := false;
+    flight      := 0;
+    undefine read;
     settled[CONFIG]  := true;
     settled[CATALOG] := true;
+    settled[PATH]    := true;
     if core_edges < CORE_PER_RING then
       core_edges := core_edges + 1;
     end;
@@ -323,12 +422,63 @@
     ack[CATALOG] := false;
   end;
 
+  -- Path read, taken once for each request and only while running. The
+  -- held result takes the tag at the end of T and the word at the end of
+  -- U, and acknowledge rises with the word.
+  running := cleared & !need;
+  waiting := seen[PATH] & !ack[PATH];
+  done    := flight = READ_LATENCY;
+  issue   := waiting & !read_taken & (running | FAULT = 4) & slot & !queued;
+  load    := (flight = 1 | done) & FAULT != 9;
+
+  if load & flight = 1 & read = CURRENT then
+    held         := PARTIAL;
+    held_settled := false;
+  elsif load then
+    held         := read;
+    held_settled := false;
+  elsif FAULT = 8 & ack[PATH] then
+    held         := MISREAD;
+    held_settled := false;
+  end;
+  if done then
+    flight := 0;
+    undefine read;
+  elsif flight > 0 then
+    flight := flight + 1;
+  end;
+
+  -- A read that enters during the table clear takes the tag of the set
+  -- that the clear addresses.
+  if issue then
+    assert flight = 0 "path read taken while another is in flight";
+    assert settled[PATH] "path handle taken while it may change";
+    read_taken := true;
+    flight     := 1;
+    if !running | !handle_sent then
+      read := MISREAD;
+    elsif state[PATH] = REQUEST then
+      read := CURRENT;
+    else
+      read := EARLIER;
+    end;
+    served[PATH] := true;
+  elsif !waiting & (FAULT != 7 | ack[PATH]) then
+    read_taken := false;
+  end;
+  ack[PATH] := seen[PATH] & (ack[PATH] | done | (FAULT = 5 & issue));
+
+  if finish then
+    cleared := true;
+  end;
+
   if tick then
     counter := 1 - counter;
   end;
 
   settled[CONFIG]  := true;
   settled[CATALOG] := true;
+  settled[PATH]    := true;
   if core_edges < CORE_PER_RING then
     core_edges := core_edges + 1;
   end;
@@ -345,12 +495,14 @@
   reset[CORE] | need | reset[RING]
   | core_config = config | pending | (req[CONFIG] & hold[CONFIG] = config);
 
+-- Progress is checked once resets stop, since a reset alone would
+-- otherwise reach each of these states.
 liveness "configuration reaches the core"
-  !reset[RING] & !reset[CORE] & !need & core_config = config;
+  calm & !reset[RING] & !reset[CORE] & !need & core_config = config;
 
 liveness "accepted catalog write is performed"
-  !owed;
+  calm & !owed;
 
 liveness "handshakes return to idle"
-  !reset[RING] & !reset[CORE]
+  calm & !reset[RING] & !reset[CORE]
   & forall x : Transfer do state[x] = IDLE & !req[x] & !ack[x] end;
--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -23,7 +23,11 @@
   -- 6 the record of an operation ahead of a fill is not dropped,
   -- 7 P and Q merge only in-flight and window into the addressed word,
   -- 8 a fill picks from the evicted row,
-  -- 9 the operation in A does not wait for a tag fill.
+  -- 9 the operation in A does not wait for a tag fill,
+  -- 10 a path read takes no record in P,
+  -- 11 a path read takes no record in Q,
+  -- 12 a path read takes no record in U,
+  -- 13 a path read in A does not wait for a tag fill.
   FAULT          : 0;
 
 type
@@ -34,7 +38,7 @@
   KeyIndex   : 0 .. KEYS - 1;
   Count      : 0 .. COUNT_MAX;
   Draw       : 0 .. PATHS - 1;
-  InputIndex : 0 .. SETS + SETS * WAYS;
+  InputIndex : 0 .. SETS + SETS * WAYS + WAYS;
   Quiet      : 0 .. DRAIN_CYCLES;
 
   -- probe stands for every field that eligibility does not read
@@ -56,8 +60,8 @@
   TagSet : array [WayIndex] of TagEntry;
 
   -- A handle operation is a feedback event or a probe on the row of its
-  -- handle. Its path and kind are chosen in U.
-  OpKind     : enum { EMPTY, SELECT, HANDLE };
+  -- handle. Its path and kind are chosen in U, as is the path of a read.
+  OpKind     : enum { EMPTY, SELECT, HANDLE, READ };
   HandleKind : enum { DEC, WIN_UP, WIN_DOWN, PROBE };
   Result     : enum { PICKED, NO_PATH, MISSED, DROPPED, APPLIED, PROBED,
                       SKIPPED };
@@ -290,9 +294,16 @@
     return op;
   end;
 
-  op.kind := HANDLE;
-  op.set  := (index - SETS - 1) / WAYS;
-  op.way  := (index - SETS - 1) % WAYS;
+  if index <= SETS + SETS * WAYS then
+    op.kind := HANDLE;
+    op.set  := (index - SETS - 1) / WAYS;
+    op.way  := (index - SETS - 1) % WAYS;
+    return op;
+  end;
+
+  op.kind := READ;
+  op.set  := 0;
+  op.way  := index - SETS - SETS * WAYS - 1;
   return op;
 end;
 
@@ -362,17 +373,21 @@
 -- the draw, and the path and kind of a handle operation are chosen in the
 -- cycle in which a stage first reads them. Only the set is needed in A.
 -- This gives the same behaviours as choosing them at entry, with far fewer
--- states.
+-- states. A path read enters only as the last operation of a run, since
+-- the operations behind it neither change its result nor see it, and only
+-- on set 0, where the fills are.
 ruleset input : InputIndex; key : KeyIndex; flag : boolean; draw : Draw;
         upath : PathIndex; ukind : HandleKind do
 rule "cycle"
   (input = 0 | issued < BUDGET)
+  & (input <= SETS + SETS * WAYS | issued = BUDGET - 1)
   & (t.kind = SELECT
      ? (KeySet(key) = t.set & (!flag | t.hit[key] = WAYS))
      : (key = 0 & (!flag | (t.kind = HANDLE & t.held))))
   & (input = 0 | FAULT = 9 | !(t.kind = SELECT & !flag & t.hit[key] = WAYS))
   & (draw = 0 | (q.kind = SELECT & q.live))
-  & ((upath = 0 & ukind = DEC) | (u.kind = HANDLE & u.live))
+  & ((upath = 0 & ukind = DEC) | (u.kind = HANDLE & u.live)
+     | (upath != 0 & ukind = DEC & u.kind = READ))
 ==>
 var
   na, nt, nr, ns, np, nq, nu : Op;
@@ -447,6 +462,13 @@
       result := NO_PATH;
     end;
 
+  elsif u.kind = READ then
+    if SameRow(u, last) & FAULT != 4 & FAULT != 12 then
+      Take(data, last, true);
+    end;
+    assert data[upath] = reference[u.set][u.way][upath]
+      "path read differs from the last write of its path";
+
   elsif u.kind = HANDLE & !u.live then
     result := DROPPED;
 
@@ -481,7 +503,7 @@
   end;
 
   -- Sequential reference
-  if u.kind != EMPTY then
+  if u.kind = SELECT | u.kind = HANDLE then
     undefine ref_pick;
     if u.kind = SELECT & !u.live then
       ref_result := MISSED;
@@ -563,7 +585,7 @@
       if last.fill then
         np.data := DefaultRow();
       end;
-      Take(np.data, last, s.kind = HANDLE);
+      Take(np.data, last, s.kind != SELECT);
     end;
     Narrow(np);
   end;
@@ -572,8 +594,8 @@
   nq := p;
   if p.kind != EMPTY & p.live then
     if (!p.alloc | FAULT = 8) & SameRow(p, last) & !p.fenced
-       & FAULT != 2 then
-      Take(nq.data, last, p.kind = HANDLE & FAULT != 7);
+       & FAULT != 2 & !(p.kind = READ & FAULT = 10) then
+      Take(nq.data, last, p.kind != SELECT & FAULT != 7);
     end;
     undefine nq.fenced;
     if p.kind = SELECT then
@@ -586,11 +608,12 @@
   -- Q: eligibility change two ahead, nine candidates
   nu := q;
   if q.kind != EMPTY & q.live then
-    if (!q.alloc | FAULT = 8) & SameRow(q, last) then
+    if (!q.alloc | FAULT = 8) & SameRow(q, last)
+       & !(q.kind = READ & FAULT = 11) then
       if q.kind = SELECT & last.changed < PATHS & FAULT != 3 then
         nu.eligible[last.changed] := !nu.eligible[last.changed];
       end;
-      Take(nu.data, last, q.kind = HANDLE & FAULT != 7);
+      Take(nu.data, last, q.kind != SELECT & FAULT != 7);
     end;
     if q.kind = SELECT then
       nu.draw := draw;
@@ -625,6 +648,8 @@
         nr.alloc := true;
         fill     := true;
       end;
+    elsif t.kind = READ then
+      nr.live := true;
     else
       -- flag is a key_check that differs from the stored tag
       nr.live := t.held & !flag;
@@ -640,7 +665,7 @@
   -- A: the tag macros are single-ported, so the operation in A waits
   -- during a fill and reads again
   entered := false;
-  if fill & FAULT != 9 then
+  if fill & FAULT != 9 & !(a.kind = READ & FAULT = 13) then
     assert !(stalled & a.kind != EMPTY) "operation in A waits twice";
     stalled := a.kind != EMPTY;
     na := a;
@@ -654,6 +679,12 @@
       end;
     elsif a.kind = HANDLE then
       nt.held := before[a.set][a.way].valid;
+    elsif a.kind = READ then
+      -- The result takes this tag at the end of T, and only T writes tags.
+      assert before[a.set][a.way].valid = tag[a.set][a.way].valid
+             & (!tag[a.set][a.way].valid
+                | before[a.set][a.way].key = tag[a.set][a.way].key)
+        "path read missed the tag of its row";
     end;
     na := InputOp(input);
     entered := input != 0;
--- a/model/model.mk
+++ b/model/model.mk
@@ -8,19 +8,29 @@
 MODEL_CC      := cc -O2 -mcx16
 MODEL_LIMIT   := 300
 
+# The handshake model runs twice, with the path read and with the counter
+# snapshot in its place.
+MODEL_RUNS    := pipeline handshake handshake_snapshot
+
 .PHONY: model model-faults
 
-model: $(MODEL_BUILD)/pipeline.log $(MODEL_BUILD)/handshake.log
+model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.log)
 
 $(MODEL_BUILD)/pipeline.c $(MODEL_BUILD)/handshake.c: $(MODEL_BUILD)/%.c: model/%.m
 	mkdir -p $(MODEL_BUILD)
 	$(MODEL_RUMUR) --output $@ $<
 
-$(MODEL_BUILD)/pipeline $(MODEL_BUILD)/handshake: %: %.c
+$(MODEL_BUILD)/handshake_snapshot.c: model/handshake.m
+	mkdir -p $(MODEL_BUILD)
+	sed -E 's/^( *PATH_READ *:) *[0-9]+;/\1 0;/' $< > $(@:.c=.m)
+	grep -Eq '^ *PATH_READ *: 0;' $(@:.c=.m)
+	$(MODEL_RUMUR) --output $@ $(@:.c=.m)
+
+$(MODEL_RUNS:%=$(MODEL_BUILD)/%): %: %.c
 	$(MODEL_CC) -o $@ $< -lpthread
 
 # A run past the time limit counts as a failure.
-$(MODEL_BUILD)/pipeline.log $(MODEL_BUILD)/handshake.log: %.log: %
+$(MODEL_RUNS:%=$(MODEL_BUILD)/%.log): %.log: %
 	timeout $(MODEL_LIMIT) $< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
 	grep -q "No error found" $@.run
 	grep -A 2 "State Space Explored" $@.run
@@ -30,28 +40,38 @@
 # Broken variants
 # ----------------------------------------------------------------------------
 
-# Every variant must fail. The last one shortens both resets to three ring
-# cycles, one fewer than the minimum.
-MODEL_FAULTS := pipeline:FAULT:1 pipeline:FAULT:2 pipeline:FAULT:3 \
-                pipeline:FAULT:4 pipeline:FAULT:5 pipeline:FAULT:6 \
-                pipeline:FAULT:7 pipeline:FAULT:8 pipeline:FAULT:9 \
-                handshake:FAULT:1 handshake:FAULT:2 handshake:FAULT:3 \
-                handshake:RESET_EDGES:3
+# Every variant must fail. Each sets one or more constants of its model.
+# RESET_EDGES=3 shortens both resets to three ring cycles, one fewer than the
+# minimum, and READ_LATENCY=11 lets a path read outlast a ring reset.
+MODEL_FAULTS := pipeline:FAULT=1 pipeline:FAULT=2 pipeline:FAULT=3 \
+                pipeline:FAULT=4 pipeline:FAULT=5 pipeline:FAULT=6 \
+                pipeline:FAULT=7 pipeline:FAULT=8 pipeline:FAULT=9 \
+                pipeline:FAULT=10 pipeline:FAULT=11 pipeline:FAULT=12 \
+                pipeline:FAULT=13 \
+                handshake:FAULT=1,PATH_READ=0 handshake:FAULT=2 \
+                handshake:FAULT=3 handshake:FAULT=4 handshake:FAULT=5 \
+                handshake:FAULT=6 handshake:FAULT=7 handshake:FAULT=8 \
+                handshake:FAULT=9 \
+                handshake:RESET_EDGES=3 handshake:RESET_EDGES=3,PATH_READ=0 \
+                handshake:READ_LATENCY=11
 
 model-faults:
 	mkdir -p $(MODEL_BUILD)/faults
 	set -e; for variant in $(MODEL_FAULTS); do \
-	  name=$${variant%%:*}; rest=$${variant#*:}; \
-	  constant=$${rest%%:*}; value=$${rest#*:}; \
-	  base=$(MODEL_BUILD)/faults/$$name-$$constant-$$value; \
-	  sed -E "s/^( *$$constant *:) *[0-9]+;/\1 $$value;/" model/$$name.m > $$base.m; \
-	  grep -Eq "^ *$$constant *: $$value;" $$base.m; \
+	  name=$${variant%%:*}; settings=$${variant#*:}; \
+	  base=$(MODEL_BUILD)/faults/$$(echo $$variant | tr ':,=' '---'); \
+	  cp model/$$name.m $$base.m; \
+	  for setting in $$(echo $$settings | tr ',' ' '); do \
+	    constant=$${setting%%=*}; value=$${setting#*=}; \
+	    sed -i -E "s/^( *$$constant *:) *[0-9]+;/\1 $$value;/" $$base.m; \
+	    grep -Eq "^ *$$constant *: $$value;" $$base.m; \
+	  done; \
 	  $(MODEL_RUMUR) --output $$base.c $$base.m; \
 	  $(MODEL_CC) -o $$base $$base.c -lpthread; \
 	  if timeout $(MODEL_LIMIT) $$base > $$base.log 2>&1; then \
 	    echo "$$variant passed but must fail"; exit 1; \
 	  fi; \
-	  grep -Eq "failed|liveness|deadlock" $$base.log \
+	  grep -Eq "failed|violated|deadlock" $$base.log \
 	    || { echo "$$variant stopped without a counterexample"; exit 1; }; \
-	  echo "$$variant: $$(grep -m 1 -E 'failed|liveness|deadlock' $$base.log)"; \
+	  echo "$$variant: $$(grep -m 1 -E 'failed|violated|deadlock' $$base.log)"; \
 	done
