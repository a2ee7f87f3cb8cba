.. ============================================================================
.. interface.rst : behaviour at the ports and registers
.. ============================================================================

=====================================
Hoolock-PSE path selector: interface
=====================================

1. Design
=========

Hoolock-PSE is the SRv6 path selector of the 800G NIC. For each transmit
descriptor it looks up the destination in a four-way table, picks one of the
destination's eight paths by weight and returns that path's uSID container.
Feedback events update the state of one path, a scanner sends probe requests
in idle slots, and registers are reached over an 8-bit ring on a clock of its
own. The behaviour at the ports and registers is given here. The
implementation is given in *Hoolock-PSE path selector: specification*, whose
section 6 names the pipeline stages (A, T, R, S, P, Q, U, C and O) that a few
rules below refer to.

Two revisions of the block exist. Revision A is built as the levels
``hoolock_pse`` and ``hoolock_pse_eco``. Revision B, the level
``hoolock_pse_path_read``, adds a path read, by which the ring reads the tag
state of any row and any path word (section 4.5). Its ports are those of
revision A. Rules that belong to revision B alone are marked as such, and
the rest hold for both. In revision A the path read's four addresses are
unknown (BAD_ADDR) and STATUS bit 4 reads as zero.

2. Interfaces
=============

2.1 Ports
---------

The ports are listed below. Every data port is sampled or driven on the rising
edge of its clock.

================  =====  =====  ==========  =================================
Port              Dir    Width  Clock       Function
================  =====  =====  ==========  =================================
core_clk          in     1                  core clock, 900 MHz
core_rst_n        in     1      async       core reset, active low
desc_valid        in     1      core_clk    descriptor valid
desc_ready        out    1      core_clk    descriptor ready
desc_data         in     96     core_clk    descriptor (section 2.2)
fb_valid          in     1      core_clk    feedback valid
fb_ready          out    1      core_clk    feedback ready
fb_data           in     64     core_clk    feedback event (section 2.3)
sel_valid         out    1      core_clk    selected path valid
sel_ready         in     1      core_clk    selected path ready
sel_data          out    160    core_clk    selected path or probe request
ring_clk          in     1                  ring clock, 250 MHz
ring_rst_n        in     1      async       ring reset, active low
ring_in_valid     in     1      ring_clk    ring symbol valid, previous node
ring_in_data      in     8      ring_clk    ring symbol, previous node
ring_out_valid    out    1      ring_clk    ring symbol valid, next node
ring_out_data     out    8      ring_clk    ring symbol, next node
scan_en           in     1      core_clk    scan shift enable
scan_in           in     9      both        chains 0 to 7 core, 8 ring
scan_out          out    9      both        chains 0 to 7 core, 8 ring
================  =====  =====  ==========  =================================

The three core interfaces use valid/ready. A transfer takes place on a rising
edge of core_clk at which valid and ready are both high. desc_ready and fb_ready
are driven from registers and are always equal. sel_data is zero in every cycle
in which sel_valid is low. Once sel_valid is high it stays high, with sel_data
unchanged, until the transfer takes place.

The parameter ``NODE_ID`` (default 8'h01) is this block's number on the ring.

2.2 Descriptor
--------------

The descriptor fields are given below. Reserved bits are ignored.

===========  =======  =========================================================
Field        Bits     Meaning
===========  =======  =========================================================
dest_key     49:0     destination key
path_group   54:50    group of catalog entries for a newly filled destination
cookie       74:55    returned unchanged on the selected-path interface
entropy      90:75    XORed into the pick's draw
no_alloc     91       a miss does not allocate an entry
reserved     95:92
===========  =======  =========================================================

The set index is dest_key[4:0] and the stored tag is dest_key[49:5].

2.3 Feedback event
------------------

The feedback fields are given below.

===========  =======  =========================================================
Field        Bits     Meaning
===========  =======  =========================================================
kind         1:0      0 acknowledge, 1 ECN echo, 2 probe return, 3 loss
handle       11:2     row (9:3) and path (2:0) as returned by the selection
key_check    35:12    dest_key[28:5] of the destination
count        43:36    packets that the event accounts for
value        63:44    value[15:0] is an RTT sample, value[19:16] is ignored
===========  =======  =========================================================

2.4 Selected path
-----------------

The selected-path fields are given below.

===========  =======  =========================================================
Field        Bits     Meaning
===========  =======  =========================================================
container    127:0    uSID container: block in 127:96, uSID 0 to 5 below it
cookie       147:128  the descriptor's cookie, or stored tag bits 19:0
handle       157:148  row (9:3) and path (2:0)
kind         159:158  0 path, 1 no path, 2 probe request, 3 no entry
===========  =======  =========================================================

The outcome of each kind is given below.

===========  ================  =======================  ===============
Kind         container         cookie                   handle
===========  ================  =======================  ===============
0 path       catalog entry     descriptor cookie        row, chosen path
1 no path    zero              descriptor cookie        row, path 0
2 probe      catalog entry     stored tag bits 19:0     row, probed path
3 no entry   zero              descriptor cookie        zero
===========  ================  =======================  ===============

2.5 Path word
-------------

Each state bank holds one 64-bit path word for each of the 128 rows. The fields
are given below.

==================  =======  ==================================================
Field               Bits     Meaning
==================  =======  ==================================================
weight              7:0      relative share of the pick, at least 1
inflight            15:8     packets sent and not yet accounted for
window              23:16    in-flight limit
srtt                39:24    smoothed RTT
ecn_frac            47:40    smoothed fraction of ECN-marked packets
catalog_index       55:48    catalog entry of the path's container
probe_outstanding   56       a probe request is waiting for its return
reserved            63:57    written as zero
==================  =======  ==================================================

A path is eligible when inflight < window.

3. Operation
============

3.1 Table and rows
------------------

The table has 32 sets of four ways. A row is one (set, way) pair, numbered
row = 4 x set + way, and holds one tag word and eight path words. The tag word
of a way is {valid, dest_key[49:5]} (46 bits, valid in bit 45). A handle is
{row, path}.

A lookup hits in the valid way whose stored tag equals dest_key[49:5]. On a
miss the victim is the lowest-numbered invalid way of the set, or the tree
pseudo-LRU victim when all four are valid.

3.2 Pseudo-LRU
--------------

Each set has three pLRU bits. Bit 0 selects the pair that holds the victim
(0 ways 0 and 1, 1 ways 2 and 3). Bit 1 selects the victim within ways 0 and 1
(0 way 0, 1 way 1), and bit 2 within ways 2 and 3 (0 way 2, 1 way 3). A touch
of way w points every bit on its path away from it: bit 0 becomes 1 for w < 2
and 0 otherwise, and the pair bit becomes 1 for an even w and 0 for an odd w.
Only descriptors touch the pLRU bits: a hit touches the way that hit and a fill
touches the filled way. Feedback, probes, catalog writes, table clears and a
miss with no_alloc leave them as they are. A core reset clears them.

The tree is read only when all four ways of a set are valid, and a miss fills
the lowest invalid way first. After a core reset the misses of a set
therefore fill ways 0, 1, 2 and 3, which writes every tree bit, so the value
that the reset leaves cannot be seen at the ports. With no hit in between, the
next four victims of that set are ways 0, 2, 1 and 3.

3.3 Order of operations
-----------------------

Accepted descriptors and feedback events enter one input queue and are
processed in the order in which they were accepted. A descriptor and a feedback
event accepted on the same edge enter in the order feedback first. Each
operation sees the effect of every operation that entered before it, and of
none after it, with one exception: a selection that enters the pipeline one,
two or three cycles after an operation on the same row can pick with that
operation's old weights (section 3.6). The reference model processes the
operations one at a time in that order and gives the exact outcome of each.

Probe visits and catalog writes, and in revision B path reads, enter the
pipeline in slots that the input queue leaves idle (sections 3.7, 3.8 and
4.5). Their place in that order is decided by timing. A probe visit changes
only probe_outstanding, which no selection reads, so selections never depend
on it.

3.4 Selection
-------------

A descriptor looks up dest_key. Its draw is the 16-bit LFSR value XOR entropy,
taken as the descriptor leaves the input queue. The LFSR then advances once.
It is a Fibonacci LFSR with the polynomial x^16 + x^14 + x^13 + x^11 + 1,
next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}, and a core
reset loads 16'hACE1. Every descriptor advances it, whatever its outcome.

On a hit the row's eight path words are read, the pick below is made, the
chosen path's inflight is incremented and the descriptor leaves with kind path.
When no path is eligible it leaves with kind no path and no word changes.

The pick. Let E be the set of eligible paths, w_i their weights and
W the sum of w_i over E. The chosen path is the lowest-numbered i in E for which
65536 x (sum of w_j over j in E, j <= i) > draw x W. Because every weight is at
least 1, E not empty implies a choice.

On a miss with no_alloc = 1 the descriptor leaves with kind no entry. No tag,
pLRU bit or path word changes.

On a miss with no_alloc = 0 the victim way is filled. Its tag word becomes
{1, dest_key[49:5]}, the pLRU bits are touched for it, and all eight path words
of the row are written with the defaults below, after which the pick is made on
the default row and the chosen path's inflight is 1. The old destination's
state, and every operation to it still in the pipeline, has no effect on the
new row.

=============  ===================================
Field          Default after a fill
=============  ===================================
weight         DEF_WEIGHT
inflight       0 (1 for the chosen path)
window         DEF_WINDOW
srtt           DEF_SRTT
ecn_frac       0
catalog_index  8 x path_group + path
probe          0
=============  ===================================

3.5 Feedback
------------

A feedback event addresses the row and path of its handle. It is applied when
the row's tag word is valid and key_check matches the stored tag bits 23:0
(dest_key[28:5]). For kind 2 (probe return) only key_check[19:0] is compared
with tag bits 19:0, because a probe request carries only 20 tag bits in its
cookie. Otherwise the event is dropped and counted. Feedback never allocates
and never touches the pLRU bits.

An applied event changes the path word as given below. The RTT sample s is
value[15:0]. Every in-flight decrement saturates at zero, and the excess
(count - inflight, where count is larger) is added to the in-flight excess
counter. A stale event whose destination left and was filled again into the
same way still matches and is applied, and can leave inflight low.

==========  ===========================  ======================================
Kind        inflight                     other fields
==========  ===========================  ======================================
0 ack       inflight - count, sat. at 0  srtt: srtt - srtt/8 + s/8;
                                         ecn_frac: ecn_frac - ecn_frac/16;
                                         weight: +1 while below MAX_WEIGHT;
                                         window: +1 while below MAX_WINDOW
1 ECN       inflight - count, sat. at 0  ecn_frac: ecn_frac - ecn_frac/16 + 16,
                                         saturated at 255;
                                         weight: weight - weight/4;
                                         window: window - window/4
2 probe     unchanged                    srtt: srtt - srtt/8 + s/8;
                                         probe_outstanding: 0
3 loss      inflight - count, sat. at 0  weight: weight/2, at least 1;
                                         window: window/2, at least 1
==========  ===========================  ======================================

Divisions truncate, and each term is formed from the old value before the sum.
weight - weight/4 and window - window/4 stay at least 1 for any value of at
least 1, so no field that must be nonzero can reach zero. A probe return is
applied whether or not a probe is outstanding.

3.6 In-flight bypass
--------------------

A selection sees the in-flight and window change of every operation ahead of
it, in both directions, including the operation immediately ahead. Weight is
the exception. A selection makes its pick with the weights that the row had
before the changes of the operations that entered the pipeline in the one to
three cycles before it, unless such an operation filled the row, whose default
weights are always seen. The chosen path's word is still written with every
change in place, and a selection that enters four or more cycles later sees
the new weight. Whether operations enter in consecutive cycles depends on the
fill holds, output credits and idle slots between them.

At the ports a pick therefore takes one of the outcomes below. Let X1, X2 and
X3 be the three operations that entered directly before the selection, X1 the
nearest, and take the changes of those on the same row only.

=======  ==================================================================
Outcome  Weights of the pick
=======  ==================================================================
0        every change seen
1        the change of X1 undone
2        the changes of X1 and X2 undone
3        the changes of X1, X2 and X3 undone
=======  ==================================================================

Undoing stops at a fill of the row. A fill and every operation ahead of it are
never undone, so an outcome that would reach past a fill is the outcome just
before it. A pick never skips an earlier change while it uses a later one.
The reference model gives each outcome, and the testbench accepts a pick only
if it equals one of them. The pipeline stages that provide the bypass are given
in the specification, section 6.

3.7 Catalog
-----------

The catalog holds 256 containers. Its content is undefined after power-up and
is not changed by any reset, so software must write every entry that a path can
reach before traffic starts. A catalog write is assembled in the ring registers
(section 4) and carried into the core, where it takes the next idle slot, or
stops the input queue for one cycle after it has waited 64 cycles. The order
in which operations enter is a forced catalog write, then the input queue, then
a catalog write in an idle slot, then the scanner. In revision B a path read
follows each kind of catalog write: a forced catalog write, a forced path
read while no catalog write is pending, the input queue, a catalog write in
an idle slot, a path read in an idle slot, then the scanner (section 4.5). A catalog write is taken whenever the
core is out of reset, including during the table clear. A selection that
reads the same entry sees the old or the new container, and which one is free,
until the STATUS register shows the write complete. Every selection accepted
after that sees the new container. Probe requests follow the same rule, and
once an output has shown the new container, no later output shows the old one.

3.8 Probe scanner
-----------------

The scanner visits the 1,024 (row, path) pairs in order, path fastest,
row = pair / 8, path = pair mod 8, starting from pair 0 after a core reset.
A visit becomes due PROBE_GAP core cycles after the previous visit, or after
the core starts running (section 4.3). A new PROBE_GAP acts from the cycle
after the core's copy of the configuration loads, and is compared with the
cycles already passed since the previous visit. A due visit enters in the
first cycle in which no operation from the input queue, catalog write or (in
revision B) path read enters and the output queue has a free credit.
PROBE_GAP = 0 stops the scanner.

A visit to a row whose tag word is not valid does nothing. A visit to a valid
row whose path has no probe outstanding emits a probe request (kind 2) and sets
probe_outstanding. A visit to a path whose probe is still outstanding, one full
walk later, clears it as lost and counts it, and emits nothing. That path is
probed again on its next visit.

3.9 Counters
------------

The core keeps nine 32-bit counters, which wrap and are cleared by a core reset.
They are copied to the ring registers by a snapshot (section 4.4). An operation
is counted as it passes stage T (counters 2 to 5) or stage U (the others),
before its output leaves.

=======  =================  =====================================================
Number   Name               Counts
=======  =================  =====================================================
0        SELECTIONS         descriptors that left with kind path
1        NO_PATH            descriptors that left with kind no path
2        MISSES             descriptors that missed, with or without a fill
3        FILLS              misses that filled a way
4        FB_APPLIED         feedback events applied
5        FB_DROPPED         feedback events dropped
6        INFLIGHT_EXCESS    packets of in-flight decrements beyond zero
7        PROBES_SENT        probe requests emitted
8        PROBES_LOST        probes cleared as lost
=======  =================  =====================================================

3.10 Latency and throughput
---------------------------

With the output ready and both queues empty, a descriptor taken on a rising
edge of core_clk is taken on the selected-path interface on the tenth rising
edge after it, hit or miss, and never later than the eleventh. The block accepts one
operation per cycle on average while both inputs are valid, the output is ready
and the table hits. A fill costs one slot. Nothing enters stage A while a fill
is in stage T, so that cycle is no idle slot. The output queue holds 16 entries,
and a descriptor or probe visit enters the pipeline only while an entry is free
for it and for every operation ahead of it, so the pipeline never stalls.
A credit is held from entry into stage A until the word leaves on an edge of
core_clk. It is free again for the operation in stage A in the cycle that this
edge starts. A probe visit that emits nothing holds its credit until it leaves
stage U. A credit is held about twelve cycles with the output ready, so sixteen
entries sustain one operation per cycle (bench run test=workload, 1,000 operations in 1,000 cycles). In
revision B that figure holds while no path read is in progress, because a read
takes a slot of its own (section 4.5).
desc_ready and fb_ready are high in a cycle when the core is running and the
input queue will hold at most two operations after the edge that starts the
cycle. The input queue includes the operation in stage A, which waits one edge
behind every fill in T.

4. Register ring
================

4.1 Frames
----------

The ring is a chain of nodes. Each node forwards every symbol (ring_in_valid
and ring_in_data) to ring_out two ring_clk cycles after it arrives, so a symbol
sampled on a ring_clk edge is sampled by the next node two edges later. A frame is
nine bytes, sent with ring_in_valid high for exactly those nine cycles, and
frames are separated by at least one cycle with ring_in_valid low.

=======  ===================================================================
Byte     Content
=======  ===================================================================
0        node number
1        operation: 8'h01 read, 8'h02 write, any other is forwarded untouched
2, 3     register address, high byte first
4 to 7   data, most significant byte first
8        status, written by the addressed node
=======  ===================================================================

A node starts a frame only in a cycle where ring_in_valid rises. A node leaving
reset treats ring_in_valid as having been high, so it starts no frame until it
has seen ring_in_valid low. A frame whose node number equals NODE_ID and whose
operation is read or write is executed. A write takes effect in the cycle in
which ring_in_valid is seen low after the ninth byte, so a run of valid bytes of
any other length never writes. The status byte is replaced only for a run of
exactly nine bytes. The data bytes of a read are replaced as they pass, before
the length of the run is known, so a malformed read run can leave with read
data in place of bytes 4 to 7. A read has no side effect.

=======  ==========  ==========================================================
Status   Name        Meaning
=======  ==========  ==========================================================
8'h01    DONE        read or write done, or catalog write, snapshot or path
                     read started
8'h02    NOT_READY   the core is not running or the transfer is busy; nothing
                     was done, and the write must be repeated
8'h03    BAD_ADDR    no such register, or a write to a read-only one
=======  ==========  ==========================================================

4.2 Register map
----------------

The registers are 32 bits wide and live in the ring clock domain. Unused bits
read as zero. A write of 0 to DEF_WEIGHT, DEF_WINDOW, MAX_WEIGHT or MAX_WINDOW
stores 1.

=========  ===============  ======  ============  ==============================
Address    Name             Access  Reset         Function
=========  ===============  ======  ============  ==============================
16'h0000   ID               RO      32'h484F4C4B  block identifier
16'h0001   STATUS           RO      0             bit 0 core running, bit 1
                                                  catalog write busy, bit 2
                                                  snapshot busy, bit 3
                                                  configuration copy busy,
                                                  bit 4 path read busy
                                                  (revision B)
16'h0010   DEF_WEIGHT       RW      16            [7:0] weight after a fill
16'h0011   DEF_WINDOW       RW      8             [7:0] window after a fill
16'h0012   DEF_SRTT         RW      0             [15:0] srtt after a fill
16'h0013   MAX_WEIGHT       RW      64            [7:0] ceiling of weight growth
16'h0014   MAX_WINDOW       RW      32            [7:0] ceiling of window growth
16'h0015   PROBE_GAP        RW      256           [15:0] core cycles per visit
16'h0020   SNAPSHOT         WO                    any write copies the counters
16'h0030   CAT_DATA0        RW      0             container[31:0]
16'h0031   CAT_DATA1        RW      0             container[63:32]
16'h0032   CAT_DATA2        RW      0             container[95:64]
16'h0033   CAT_DATA3        RW      0             container[127:96]
16'h0034   CAT_INDEX        RW      0             [7:0] a write starts the
                                                  catalog write of CAT_DATA
16'h0040   COUNTER0 to 8    RO      0             counters of section 3.9,
           (to 16'h0048)                          as of the last snapshot
16'h0050   PATH_HANDLE      RW      0             revision B: [9:0] handle, row
                                                  in 9:3 and path in 2:0, a
                                                  write starts a path read
16'h0051   PATH_WORD0       RO      0             revision B: path word [31:0]
16'h0052   PATH_WORD1       RO      0             revision B: path word [63:32]
16'h0053   PATH_TAG         RO      0             revision B: [31] tag valid,
                                                  [23:0] stored tag bits 23:0
                                                  (dest_key[28:5])
=========  ===============  ======  ============  ==============================

SNAPSHOT reads as zero. A read takes the 32-bit value as byte 4 passes, never
returns NOT_READY, and returns zero with BAD_ADDR for an unknown address. Only
the low bits of each field are stored, and unused bits of a write are ignored,
so a write of 16'h0100 to DEF_WEIGHT stores 1. CAT_INDEX reads back the last
index whose write was started, and PATH_HANDLE the last handle whose read was
started. A write to SNAPSHOT, CAT_INDEX or (in revision B) PATH_HANDLE returns
NOT_READY, and has no effect, while the core is not running or while its own
transfer is busy. STATUS bits 1 and 2, and bit 4 in revision B, are set from
the accepted write until the ring has seen the acknowledge fall, and for one
ring cycle after a ring reset.
Bit 3 is set while a copy is pending or in its handshake.
A write to DEF_* , MAX_* or PROBE_GAP is always done and starts a configuration
copy (section 4.4).

4.3 Core running
----------------

The core is running once it has left reset, cleared its table and received a
configuration copy. STATUS bit 0 shows it, through a synchroniser, and
desc_ready and fb_ready stay low until it is set.

4.4 Transfers between the clocks
--------------------------------

Three transfers cross between the clocks, and revision B adds a fourth, the
path read. Each uses a four-phase handshake of level signals with two-stage
synchronisers. The sender holds its data and raises request. The receiver acts
once on a rising request while its acknowledge is low, then raises
acknowledge. The sender lowers request only after it sees acknowledge, and the
receiver lowers acknowledge after it sees request low. Held data registers
have no reset and are loaded only while the handshake is idle. A receiver
that is reset drops acknowledge and acts again on a request that is still
high, so each transfer is idempotent. A sender that is reset waits for
acknowledge to fall before it raises a new request.

==============  ==========  =========================  =========================
Transfer        Request     Data                       Action of the receiver
==============  ==========  =========================  =========================
configuration   ring        DEF_*, MAX_*, PROBE_GAP     core loads its copy
catalog write   ring        CAT_INDEX, CAT_DATA0 to 3   core writes the entry,
                                                        then acknowledges
snapshot        ring        counters, core to ring      core loads the held
                                                        counters, then
                                                        acknowledges; the ring
                                                        copies them on acknowledge
path read       ring        handle, ring to core;       revision B: core enters
                            result, core to ring        one path read and loads
                                                        the held result, then
                                                        acknowledges; the ring
                                                        copies it on acknowledge
==============  ==========  =========================  =========================

The ring starts a configuration copy after every configuration write and once
after its own reset ends. A write during a copy, or on the edge where a copy
starts, is carried by one more copy after it. The core requests a copy as it
leaves reset by a level (out of reset and no copy loaded) that crosses to the
ring through its own synchroniser, so it never runs on a configuration that
the ring does not hold. One extra copy can follow, which changes nothing. The
core's configuration registers reset to the defaults of section 4.2 but are not
used before the first copy arrives. A sender leaving reset waits one cycle
before it requests, because its acknowledge synchroniser reads zero in that
cycle.

The core loads the held counters in one core cycle between the synchronised
snapshot request and its acknowledge. Which cycle that is, is left free,
because the request's two-stage synchroniser already moves it by one core
cycle. A snapshot taken while operations are counted can therefore differ by
one cycle's counts from any fixed capture cycle.

The core reads the held catalog entry when the write reaches stage C, up to
about 71 core cycles after it took the request. A ring reset withdraws the
request, and an acknowledge for a withdrawn request is not raised. The held
entry can be loaded again only after the reset (at least 64 ns) and a further
CAT_INDEX frame (36 ns), which together outlast that window, so the entry the
core writes is always the one it took.

In revision B the ring holds the handle of the accepted PATH_HANDLE write and
raises request. The core takes a rising request only while it is running
(section 4.3), enters one path-read operation (section 4.5), and raises
acknowledge once the whole held result is loaded. The held handle is read as
the operation enters stage A. The held result has no reset and is loaded only
between taking a request and raising its acknowledge, the tag part in stage T
and the word in stage U. The ring copies the held result into PATH_WORD0,
PATH_WORD1 and PATH_TAG on one ring edge, on the synchronised acknowledge, so
the three registers always hold one read. The held result is 89 bits wide, as
given below.

=======  ======================================================================
Bits     Held result
=======  ======================================================================
63:0     path word (section 2.5)
87:64    stored tag bits 23:0 of the row's tag word (dest_key[28:5])
88       valid bit of the row's tag word
=======  ======================================================================

4.5 Path read (revision B)
--------------------------

A write to PATH_HANDLE names a row and one of its paths, with the row
numbered as in section 3.1 (set = row / 4, way = row mod 4). The read returns
the valid bit and stored tag bits 23:0 of that row's tag word in PATH_TAG, and
the path word in PATH_WORD0 and PATH_WORD1. Software writes PATH_HANDLE,
waits until STATUS bit 4 reads zero, and then reads the three result
registers.

The read is an operation of the pipeline. It returns the tag word and the path
word as they stand after every operation that entered the pipeline before it
and none that entered after it (section 3.3). Unlike a pick it sees all
that the operations ahead of it wrote, weights included, so the
exception of section 3.6 does not apply to it. A fill of its row ahead of it
gives the filled tag and the word that the fill wrote (section 3.4). A read of
a row whose tag word is not valid gives tag valid 0, undefined tag bits 23:0
and the word stored in the bank, which is the last word written to that path of the row, or undefined if
it has not been written since power-up. The read changes nothing: no tag, pLRU
bit, path word, counter, LFSR value or output. It takes no output credit and
does not read the catalog.

A read that the core has taken (section 4.4) enters the pipeline in a slot
that the input queue leaves idle, or, once it has waited 64 cycles, it is
forced and stops the input queue for one cycle, as a catalog write does
(section 3.7). A catalog write that is pending enters first, and the read
waits behind it. A read goes ahead of the scanner and takes one slot. Its
place in the order of operations is decided by timing, as a probe visit's is.
When no descriptor or feedback event is accepted from the PATH_HANDLE write
until STATUS bit 4 clears, the read follows every descriptor and feedback
event accepted before the write, and a probe visit can enter before or after
it.

Each read needs at least one ring frame and its idle cycle, 40 ns or 36 core
cycles, so reads back to back take at most one slot in 36, or 2.8%. At the
line rate's load of 0.938 operations per cycle (specification, section 1),
6.2% of the slots are left idle, so the block accepts every operation offered
with reads back to back (bench run test=path_read_load). With both inputs
valid in every cycle no slot is idle, and each read is forced and takes
the slot of one descriptor or feedback event, so the figure of section 3.10
is measured with no read in progress.

A reset in mid-read has the outcomes below. The minimum reset lengths of
section 5.1 cover the path read's handshake as they cover the other three.

* A core reset drops the read with the rest of the pipeline. The ring's
  request stays high, and the core takes it again once it is running after
  the reset and repeats the read, which has no side effect. The result is
  that of the read before the reset if its acknowledge reached the ring, and
  otherwise that of the repeated read, in which each row stays invalid until
  it is filled (section 5.2).
* A ring reset withdraws the request and returns PATH_HANDLE and the three
  result registers to zero. No acknowledge is raised for the withdrawn
  request. A read already in the pipeline runs to its end there with no
  effect, well before a new request can follow the reset (at least 64 ns)
  and a further PATH_HANDLE frame (36 ns).
* When both resets overlap, the outcome is that of a ring reset, and a write
  to PATH_HANDLE returns NOT_READY until the core is running.

5. Resets
=========

5.1 Assertion
-------------

Each raw reset is synchronised in its own domain by two stages. Both clocks
must run while a reset is asserted. The minimum low time of each reset is
given below.

===========  ==============================================
Reset        Minimum low time
===========  ==============================================
core_rst_n   16 core_clk cycles, and 4 ring_clk cycles
ring_rst_n   16 ring_clk cycles
===========  ==============================================

5.2 Core reset
--------------

A core reset alone clears the pipeline, the input and output queues, the pLRU
bits, the counters, the LFSR, the scanner and the core side of every
handshake, and drops every operation in flight. After it ends, the core clears
the 32 tag sets over 32 cycles and requests a configuration copy.

5.3 Ring reset
--------------

A ring reset alone returns the ring registers to their defaults, forces
ring_out_valid low and drops ring symbols until it ends. The node acts on the
reset after its two synchroniser stages, so for two ring_clk edges after
ring_rst_n falls it still forwards symbols and executes frames. The symbol
sampled on the first of those edges is the last that leaves on ring_out. For two
edges after ring_rst_n rises it still drops symbols. A frame that starts as the
node leaves reset can pass through unexecuted (section 4.1). The core keeps its
table and traffic, and takes the default configuration from the copy that
follows the ring reset.

5.4 Ports during and after a reset
----------------------------------

The table gives what each port does while each reset is asserted and after it
ends. In the last column the two resets overlap, in either order.

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - Core reset
     - Ring reset
     - Both resets
   * - core_clk, ring_clk
     - must run (section 5.1)
     - must run (section 5.1)
     - must run (section 5.1)
   * - desc_ready, fb_ready
     - low until the core is running (section 4.3), so no descriptor or
       feedback is accepted
     - unchanged, because the core keeps its traffic
     - low until the core is running, which needs the configuration copy
       that follows the end of both resets (section 4.4)
   * - sel_valid, sel_data
     - sel_valid is low until the core is running, and an output that was
       presented is dropped with the output queue
     - unchanged
     - as for a core reset
   * - ring_in_valid, ring_in_data, ring_out_valid, ring_out_data
     - the ring keeps forwarding and executing frames. Writes to SNAPSHOT
       and CAT_INDEX, and to PATH_HANDLE in revision B, return NOT_READY
       until the core is running (section 4.2), and STATUS bit 0 clears
       (section 4.3)
     - ring_out_valid is low and symbols are dropped (section 5.3). After
       the reset the first frame waits for ring_in_valid low (section 4.1),
       the registers hold their defaults, STATUS bits 1 and 2 (and bit 4 in
       revision B) are set for one ring cycle (section 4.2) and a
       configuration copy follows (section 4.4)
     - as for a ring reset, and writes to SNAPSHOT and CAT_INDEX (and
       PATH_HANDLE in revision B) return NOT_READY until the core is
       running
   * - scan_en, scan_in, scan_out
     - scan_en is held low in operation (specification, section 9.1), and
       scan_out then shows the last register of its chain, whose value is
       not specified
     - as for a core reset
     - as for a core reset

6. Collisions and order
=======================

Requests meet on one address or resource in the cases below. Each row gives
the outcome, or states that the order is free. "Ahead" means accepted earlier in
the order of section 3.3.

.. list-table:: Outcome where requests meet
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two selections to one destination, back to back
     - The second sees the first's in-flight increment. If the first filled
       the row, the second hits the filled row.
   * - Feedback, then a selection, on one row
     - The selection sees the feedback's change of inflight and window,
       including a path that the feedback makes eligible again. It sees the
       feedback's change of weight only if it enters the pipeline four or
       more cycles after the feedback (section 3.6). When one,
       two or three operations on the row directly precede the selection in
       the order of operations, the pick can use or skip their weight
       changes, and the chosen path's word carries every change.
   * - A selection, then feedback, on one path
     - The feedback applies to the word that the selection wrote. A decrement
       below zero saturates and counts the excess.
   * - A fill, then operations to the evicted destination
     - Feedback whose key_check belongs to the evicted destination is dropped
       unless its 24 bits equal the new tag's (20 bits for a probe return).
       Descriptors for the evicted destination miss.
   * - Operations to the evicted destination, then the fill
     - Operations ahead of the fill act on the old row. The fill then writes
       the default row, so none of their changes survives.
   * - Two descriptors that miss in one set, back to back
     - The first fills its victim. The second sees that fill, so it hits if it
       has the same destination, or fills the next victim.
   * - A descriptor with no_alloc that misses
     - It leaves with kind no entry. A later allocating descriptor to the
       same destination fills normally.
   * - A probe visit and a selection on one row
     - Their order is free. Neither changes what the other reads, because the
       selection does not read probe_outstanding and the probe visit does not
       read inflight, window or weight.
   * - A probe return and a probe visit on one path
     - Their order is free. A return clears probe_outstanding whenever it is
       applied. A visit that finds the probe still outstanding clears it as
       lost.
   * - A catalog write and a selection reading that entry
     - The order is free until STATUS bit 1 reads zero after the write
       started. Every selection accepted after that reads the new container.
   * - Two catalog writes
     - The second CAT_INDEX write returns NOT_READY while the first is busy,
       and has no effect.
   * - A configuration write during a copy
     - A second copy follows, so the core ends with the last value written.
       A fill uses the defaults of the last copy that reached the core before
       the fill's T stage.
   * - A snapshot during a snapshot
     - The second SNAPSHOT write returns NOT_READY and has no effect.
   * - A core reset during any transfer
     - Operations in flight are dropped. The configuration copy and a
       catalog write still requested by the ring are carried out again after
       the reset, and a snapshot still requested is answered with the cleared
       counters.
   * - A ring reset during any transfer
     - The ring side drops its request. The core keeps the data of any
       transfer it has already acted on, and a new configuration copy follows
       the reset.
   * - A descriptor and feedback accepted on the same edge
     - The feedback enters first.
   * - Revision B: feedback, a probe visit or a selection on the read's
       path, one, two or three operations ahead of a path read
     - The read returns the word with the changes of all of them merged,
       weight included, as a feedback event in the read's place would find
       it. The write of an operation four or more ahead is in the bank, and
       the read sees it too.
   * - Revision B: a fill of the read's row ahead of it
     - The read returns the filled tag and the word that the fill wrote.
       Operations to the evicted destination that entered ahead of the
       fill leave no trace in it.
   * - Revision B: any operation on the read's row behind it
     - The read does not see it. The read writes nothing, so the operation
       sees nothing of the read either.
   * - Revision B: a catalog write and a path read waiting together
     - The catalog write enters first. The read takes catalog_index from the
       path word and does not read the catalog, so neither changes what the
       other returns.
   * - Revision B: a snapshot and a path read
     - Both can be in progress at once, each with its own handshake and
       busy bit. The read changes no counter, so the snapshot is the same
       with or without it.
   * - Revision B: a path read during a path read
     - The second PATH_HANDLE write returns NOT_READY and has no effect.
       PATH_HANDLE keeps the first handle, and the result registers take
       the first read's result.
   * - Revision B: a core reset during a path read
     - The read is dropped and repeated with no side effect on the request
       still high, once the core is running. The ring shows the result of
       the read before the reset if its acknowledge reached the ring, or
       else that of the repeated read (section 4.5).
   * - Revision B: a ring reset during a path read
     - The request is withdrawn, PATH_HANDLE and the result registers read
       zero, and no result of the withdrawn read reaches them.
   * - Revision B: both resets during a path read
     - As for a ring reset. A write to PATH_HANDLE returns NOT_READY until
       the core is running.
