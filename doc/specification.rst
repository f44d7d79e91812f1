.. ----------------------------------------------------------------------
.. specification.rst  Block design specification
.. ----------------------------------------------------------------------

==========================================
rxpe design specification
==========================================

1. Design
=========

The receive placement engine (rxpe) takes the packets of one 400 GbE port
from the receive MAC path and writes their payload straight into host
memory. Each packet's header names a message, a request, a byte offset and
a buffer. The block drops repeated requests, translates the buffer address
and writes the payload at its offset with one AXI4 burst. Packets of a
message may arrive in any order, and no per-packet bitmap is kept. A
message completes when the bytes counted for it equal its expected length,
and a 128-bit completion is then issued. The ports, registers and the
behaviour seen at them are specified in the rxpe interface specification.

1.1 Normal operation
--------------------

In normal operation all lookups hit and all outputs are ready. The block
then takes one header and one 64-byte beat each cycle. The header is
read with the first beat of its packet and passes a six-stage pipeline, in
which the duplicate filter, the message context and the translation cache
are looked up together. The decision stage accepts the packet, updates its
message's byte count and issues the host write request. The payload beats
are written into the payload buffer as they arrive and stream out through
a byte rotator to the host write channel. A hit packet's write request
leaves within 10 cycles of the handshake of its first beat.

A packet that misses in the translation cache waits in a holding entry
while later packets go on, and is placed when the translation returns on
the miss port. A daisy-chained register ring on its own clock configures
the block and reads its status. The transmit scheduler's 576-bit bus to
the MAC crosses the block from north to south through two register stages.

1.2 Implementation
------------------

The block is one hardened level named ``rxpe``, implemented flat in ASAP7.
It runs at 1.1 GHz (0.909 ns) at the SS corner (0.63 V, 100 C), with hold
also checked at FF. It contains 22 SRAM macros and about 50,000 placed
cells. No partition is planned, because the router handles the block flat
and a boundary across the 512-bit datapath would need budgets on more than
1,000 wires for no gain. The NIC carries two instances, one per port.

The one sizing parameter is ``MISS_DEPTH`` (section 5.1).

The RTL is frozen at commit e8e3d39, which adds the revision tie pairs
and the count hook of release 1.2 (section 13.2) to commit e796955, the
power changes of release 1.1 (section 1.4) on top of commit 01df9d1, the
changes of the second design review. The outline is that of the freeze at 01df9d1: at the
52% starting utilization it gives a core of 225.72 x 140.4 um inside a die
of 230.04 x 144.72 um (33,291 um2), as laid out in run 006, and release
1.1 keeps it.

1.3 Size
--------

The plan counted about 50,000 placed cells: 15,000 scan flip-flops and
35,000 other cells (section 11.1). The table below gives the counts of the
base revision's final build in release 1.1 (run 010g) and in release 1.0
(run 007), fill and tap cells aside, by instance name and master. Release
1.2 (run 013a) has 54,608 cells, of which 675 are spares, counted apart
from the plan (section 13.1), and 2,983 are hold buffers. The base with
the completion queue of 24 entries (run 014a) has 58,865 cells, of which
648 are spares and 3,813 hold buffers, and synthesis gives 45,469.

===================================  ========  ========  ==========================================
Stage and kind                       1.1       1.0       Cause of the difference to the plan
===================================  ========  ========  ==========================================
Synthesis                            43,724    47,676    15,197 flip-flops, 94 clock gates (32 in
                                                         1.0), 22 macros; the gated registers lost
                                                         their hold multiplexers (section 1.4)
Placement, after the first repair    51,399    55,684    Port buffers and setup repair
Final netlist                        56,910    60,726
  Synthesized logic                  27,871    31,614
  Flip-flops and clock gates         15,291    15,229    As planned
  Setup repair (resized and new)     6,656     6,728     The 218 ps SRAM reads and the one-cycle
                                                         count loop; setup aims 30 ps past zero
  Hold buffers                       3,304     3,484     Port inputs against the mean clock
                                                         arrival (1,981 in 1.1), registers (877),
                                                         scan links (330), SRAM write data (102)
  Port buffers                       2,743     2,741     One on every port that switches
  Clock trees                        697       625       Register tree, the SRAM clock tree and
                                                         the ring tree
  Tie cells                          326       245       One per eight pins
===================================  ========  ========  ==========================================

The final count is 14% over the plan (21% in release 1.0). No function
was added or removed to move it: the planned figure left out the port
buffers, the timing repair and the hold buffers of a 1.1 GHz block whose
ports are budgeted from the clock tree's mean arrival.

1.4 Release 1.1 changes
-----------------------

Release 1.0 drew 229.9 mW in the workload at TT, of which 121.5 mW was
the SRAM macros' own Liberty power and 70.0 mW the limits' fixed estimate
for them. The power record of release 1.0 (run 009) traced it to its
causes, and each RTL change of release 1.1 answers one of them. The
function does not change: the bench, its cases and its results are those
of release 1.0.

==================================  ==========================================  ============================
Change                              Cause in the power record (run 009)         Where
==================================  ==========================================  ============================
A clock gate at each of the 40      Each pin draws 2.69 pJ at every edge,       ``sram_2p128x64``,
SRAM clock pins, opened by that     2.96 mW at 1.1 GHz, accessed or not; the    ``sram_1p256x64``
pin's enable                        context banks are written in 15 to 17%
                                    of the cycles and read in under 0.5%
A clock gate for each completion    2,040 registers loaded on a push and        ``cpl_queue``
record slot, opened by the push     clocked at every edge: 100% of their
that writes it                      edges idle, 2.7 mW
A clock gate for each skid          The spare loads only when the output        ``skid_buffer``
buffer's spare register, opened by  stalls: the write engine's 576-bit spare
its load and in reset               never changed in the workload (0.77 mW)
==================================  ==========================================  ============================

In the workload at TT the base of release 1.1 draws 172.4 mW (run 010g),
57.5 mW below release 1.0 and 22.6 mW within the limits' goal of 195 mW:
the macros' own Liberty power fell from 121.5 to 68.7 mW and the
registers' from 20.4 to 17.2 mW. The gates also remove the hold
multiplexer in front of each gated register. A skid buffer's spare gate opens in reset too: the write
engine's response skid has an output that is always ready, so its spare
never loads, and a gate that never opened in function would leave the
spare unclocked and the next scan input untimed. Registers that the record shows clocked while idle but that
were not gated:

* The wide data pipelines that load every cycle (pass-through stages,
  rotator, skid outputs, 512 to 576 bits): their value stays only where a
  random data bit repeats, and no enable exists to gate them on.
* The payload presence and free maps (128 bits each): a beat picks or
  releases a slot in almost every cycle, so a gate for a whole map would
  stay open, and a gate for one bit would serve one register.
* The ring's status words (210 registers on ``ring_clk``, 0.28 mW): the
  ring runs at 200 MHz, where a gate saves a fifth of what it would on
  ``clk``.

2. Units and pipeline
=====================

2.1 Units
---------

Each unit is one module, with its SRAM wrappers beneath it. The units are
listed below.

===============  =====================================================  ======================
Unit             Function                                               Macros
===============  =====================================================  ======================
``ing_port``     Ingress skid register, header and beat split,          none
                 admission credits, length enforcement
``pay_buf``      Payload buffer of 128 beat slots, free list, slot      8 x fakeregfile_128x64
                 links, discard path
``dup_filter``   Last 512 accepted request IDs, set read-modify-write   2 x fakeregfile_128x64
``xlate``        Translation cache of 4 ways and 256 sets, fill         4 x fakeram_256x64
                 write, flush sweep
``miss_hold``    Holding entries, miss request, merge, fill match,      none
                 replay
``ctx_table``    Contexts of 1,024 messages, count update,              8 x fakeregfile_128x64
                 completion detect
``hdr_pipe``     Header stage registers, decision, replay               none
                 arbitration
``wr_engine``    Write request generation, payload read,                none
                 ``rotator``, W and B channels
``cpl_queue``    Completions held until their write responses           none
                 return
``pt_pipe``      Pass-through bus, two register stages                  none
``ring_node``    Register ring node, configuration and status           none
                 mirrors, clock domain crossing
===============  =====================================================  ======================

2.2 Header pipeline
-------------------

The three SRAM lookups start together from the ingress register, so their
results meet in one decision stage. Nothing after I0 ever stalls, because
a header is admitted only when everything it may need is reserved
(section 4). Each header passes the stages below. Cycle 0 is the cycle
that follows the handshake of its first beat.

=====  =====  ===================================================================
Cycle  Stage  Work
=====  =====  ===================================================================
0      I0     Ingress port register holds the header and the first beat
1      L1     Addresses presented to the duplicate filter, translation cache and
              context bank
2      L2     SRAM data returns. Four-way compares in the filter and the cache.
              Context count plus packet length, with bypass
3      D3     Accept, drop or hold. Context write, filter insert, completion
              compare
4      A4     Write request built from the physical page and the offset
5      out    ``hw_aw*`` output register
=====  =====  ===================================================================

The SRAM read is made on the clock edge that ends L1. The context and
filter writes are made on the edge that ends D3, because they depend on the
decision. A replay (section 5.3) enters at L1 and passes the same stages.

2.3 Payload path
----------------

Payload beats are written into the payload buffer as they arrive, one slot
a beat, independent of the header stages. A hit packet's write request is
issued from D3, and its W beats stream from the buffer through the byte
rotator as soon as they are present. A beat is read no earlier than the
cycle after it is written, to avoid reading a row on the edge that writes
it. A slot is freed when its beat is read. A packet dropped at D3 hands its
slot chain to the discard path, which frees the slots without a host
write (section 4.3).

2.4 Hit latency
---------------

A hit's write request must reach the ``hw_aw*`` output register within 10
cycles of the handshake of its first beat. The budget is spent as follows.

===================================================  ======
Item                                                 Cycles
===================================================  ======
I0 to the output register, five stage edges          5
Wait in I0 while fills and replays take L1           2
Spare, for registers that placed timing needs        3
Limit                                                10
===================================================  ======

While a new header waits in I0, fill writes and replays take L1 at most
every other cycle, so a hit waits at most two cycles there. The three spare
cycles are kept for registers added where placed timing needs them, for
example between A4 and the output register on the way to the east edge. A
register added before D3 also adds a header that admission must reserve
for (section 4.1) and a holding entry, so spare registers go after D3 where
timing allows. The largest hit latency of each testbench run is reported
as ``hit_latency_cycles``.

2.5 Read-modify-write and bypasses
----------------------------------

The context read-modify-write is a one-cycle loop, so back-to-back packets
of one message run without bubbles. A packet reads its context on the edge
that ends L1 and computes the new count in L2. The write is made on the
edge that ends D3, one cycle later than the read-modify-write alone would
need, because only the decision in D3 says whether the packet is counted.
The packets one and two behind the writer have therefore read their context
before the write or on the same edge as it. The first sees an old word, and
the second sees an undefined word, because the macro returns an undefined
word for a read of the row written on the same edge. Two bypasses cover
them, as the table shows.

=====================  =============================  ================================
Packet behind writer   Its read, against the write    Source of its word in L2
=====================  =============================  ================================
1                      One edge before                D3 register (write in flight)
2                      Same edge                      Bypass register holding the
                                                      word written on that edge
3 or more              After                          SRAM
=====================  =============================  ================================

A bypass matches on the bank and row of the message ID, and only when the
packet ahead actually writes. The nearer packet takes priority. The word
passed on is the word written, so a context that completes passes on as
idle. The loop from the D3 register through the length compare, the idle
select, the bypass multiplexer and the 24-bit add back to the D3 register
fits in one cycle (estimate, section 10.2). The address matches are
compared one stage early and registered, to keep them off the loop.

The duplicate filter's set read-modify-write has the same two bypasses,
matched on the set index. The bypassed word holds both ways of the set and
the 2-bit replacement pointer. A request ID is inserted when its packet is
accepted or held, with a masked write of the replaced way and the pointer.
A replay skips the filter, because its ID is already in it.

The header pipeline model (``model/header_pipeline.m``) checks both
read-modify-writes cycle by cycle, with every table and only the stalls and
bypasses stated here.

3. Memories
===========

3.1 Macros
----------

The 22 macros are used as listed below. Each macro stands behind a
wrapper (``sram_2p128x64`` or ``sram_1p256x64``) that instantiates the kit
macro by name.

==================  ==================  =====  =================================  ================================
Store               Macro               Count  Word                               Ports used
==================  ==================  =====  =================================  ================================
Payload buffer      fakeregfile_128x64  8      64 bits of one 512-bit beat,       Write from ingress, read to the
                                               128 slots                          rotator
Duplicate filter    fakeregfile_128x64  2      Two ways of one set, each a valid  Read at L1, masked write at D3
                                               bit and a 25-bit tag
Context table       fakeregfile_128x64  8      Count 24, length 24, handle 16     Read at L1, write at D3
Translation cache   fakeram_256x64      4      Valid, key 19, physical page 27    Single port, lookup or fill
==================  ==================  =====  =================================  ================================

The context bank is message ID[2:0] and the row is ID[9:3]. The filter set
is request ID[6:0] and the tag is ID[31:7]. The replacement pointer of each
set lives in spare bits of the first filter macro. The cache key is the
handle and offset[23:21], and its set is {handle[4:0], offset[23:21]}.

Each macro clock pin has a clock gate of its own inside the wrapper: the
register file's ``wclk`` opens on its write enable and ``rclk`` on its read
enable, and the RAM's ``clk`` on its chip enable. The macro's own enable
pins stay connected, so a gate changes only which edges reach the macro,
never what a clocked edge does. The gate is the kit's integrated clock
gate, which latches the enable while the clock is low, so the enable has a
setup at the gate as at a register. The enables come from registers or
from short logic after them at L1 and D3, and from the init sweep.

* In ``func``, a macro sees an edge only in the cycles that read or write
  it. In the workload (section 1.4) the context banks are written in 15 to
  17% of the cycles and read in under 0.5%; the payload lanes, the filter
  and the cache are accessed in 86 to 91%.
* At reset every enable is low, so the macros see no edge until the init
  sweep writes the filter, the context table and the cache; the payload
  buffer sees none until the first beat.
* In ``shift`` the gates have no scan enable. The macros are in no scan
  chain, and they are clocked only where the shifting flip-flops happen to
  drive their enables high, so their contents are not kept across a scan
  test; in release 1.0, whose macro clocks ran at every edge, they were
  not kept either.

The saving rests on the macro views: their Liberty is typical only and
charges every clock edge 1.345 pJ whether it reads, writes or does nothing.
An SRAM that gates its own clock on its enable would draw less at an idle
edge, and the outside gate would then gain less than the record shows.

3.2 Macro views
---------------

The kit's macro views give the figures below. The Liberty of both macros
holds one typical corner, with a delay that does not depend on slew or
load. All figures in this document that rest on these macros are
therefore an estimate, and the timing at the SS corner is optimistic for
paths through them.

==================  ============  ==========  ===============  ===========
Macro               Size (um)     Area (um2)  Clock to output  Input setup
==================  ============  ==========  ===============  ===========
fakeregfile_128x64  8.36 x 33.6   280.9       218 ps           50 ps
fakeram_256x64      16.72 x 42.0  702.2       218 ps           50 ps
==================  ============  ==========  ===============  ===========

All signal pins lie on the west side edge in R0 on M4, and the
obstructions cover M1 to M4, so M5 and above pass over the macros.

3.3 Initialization and models
-----------------------------

SRAM contents are not reset. After a core reset, an init sweep writes zeros
into the filter, the context table and the cache in parallel. It takes 256
cycles, set by the cache's 256 rows, and ``ing_tready`` stays low until it
ends. The payload buffer is not cleared, because a slot is always written
before it is read. The cache has one port, so a fill write takes the lookup
slot at L1 for one cycle.

The kit ships no usable simulation model for fakeregfile_128x64. The
project's model follows the LEF's pins and returns an unknown word for
a read of the row written on the same edge.

4. Admission and discards
=========================

4.1 Admission credits
---------------------

A packet is admitted at the handshake of its first beat, and ``ing_tready``
is held low before the handshake while any credit below is missing. A
header therefore never stalls after I0, and back-pressure on any output
reaches ``ing_tready`` instead of a pipeline stage. Each resource is
reserved for the new header and for every header already between I0 and
D3, and is returned at D3 where it is not used.

===========================  ==========================  =========================================
Resource                     Taken at admission          Freed
===========================  ==========================  =========================================
Payload buffer slots         ceil(L / 64)                As each beat is read, or released by the
                                                         discard path
Holding entry                One                         At D3 unless the packet misses, else at
                                                         its replay
Write queue entry            One                         At D3 unless the packet is placed or
                                                         dropped, else when its address is sent
                                                         and its slots are walked
Completion queue entry       One                         At D3 unless the packet completes its
                                                         message, else when the completion is sent
===========================  ==========================  =========================================

A held packet returns its write queue and completion entries at D3. Its
replay enters L1 only when both are free, under the same rule, so held
packets keep only their holding entry and slots. The write queue and the
completion queue keep entries for the headers from I0 to D3, and their
depth beyond that sets how much output back-pressure is absorbed before
``ing_tready`` falls.

No packet is admitted while ``CTRL.ENABLE`` is 0, during the init sweep or
during a cache flush.

4.2 Length enforcement
----------------------

The packet length in the header governs, so that the count update and the
write request need not wait for the last beat. A well-formed packet of
length L takes N = ceil(L / 64) beats. Ingress discards beats after the
N-th, and pads a packet whose ``ing_tlast`` comes early with beats up to N.
A pad beat is marked in its slot link, and its bytes leave with no strobes.
Either case adds one to ``ERRORS_A.LENGTH``, and the packet is counted as
its header states, because its count and write request were committed at D3.

A malformed header (section 3.1 of the rxpe interface specification) is
recognized at ingress from its fields and dropped there. A message length of
zero makes a header malformed, so that a context that is open always has a
non-zero length and the late change can use the encoding of section 9. Its beats are
consumed up to ``ing_tlast`` and not written, because a length of 0 or above
4,096 gives no slot count to reserve. It is counted in
``ERRORS_A.MALFORMED``, never enters the header stages, and its request ID
is not inserted.

4.3 Discard path
----------------

A duplicate dropped at D3 is queued for the write engine like a placed
packet, but without a burst. The write engine walks the slot chains of the
queued packets in decision order, one slot a cycle as each beat is present.
It reads the beats of a placed packet and releases the slots of a dropped
one without a read, which is the discard path. A dropped packet whose later
beats are still arriving is therefore freed as they land. Without this
path, two dropped 4 KB packets would hold all 128 slots and stop the
port.

5. Misses and replay
====================

5.1 Holding entries
-------------------

``MISS_DEPTH`` is the number of misses that can be held while hits still
flow at one a cycle. The holding store has ``MISS_DEPTH`` + 4 entries, one
more for each header stage from I0 to D3, because those four are reserved
at admission. ``MISS_DEPTH`` is planned at 8 and accepted from 4 to 12, and
it is set after the first synthesis to bring the placed count nearest
50,000. It is 4 in this build: the first placements gave 57,864 placed
cells at 8 and 55,856 at 4 (runs 001 and 002). The miss tag is the entry index, and the table shows that 4 bits
cover it at all accepted depths.

==========  ===============  ===========
MISS_DEPTH  Holding entries  Tags used
==========  ===============  ===========
4           8                0 to 7
8           12               0 to 11
12          16               0 to 15
==========  ===============  ===========

An entry holds the key, the physical page, the header fields needed for the
replay and the head of its slot chain, which is about 160 flip-flops
(estimate). Each step of ``MISS_DEPTH`` moves the cell count by that entry
and its key compare.

5.2 Requests and fills
----------------------

A header that misses takes a holding entry at D3, and its payload stays in
the payload buffer. The first entry for a key sends a request on the miss
port with its entry index as the tag. A later miss on a key whose request
is still waiting merges with that request and sends none, unless the
request is marked by a flush. A fill response writes the cache and gives
its physical page to the entries waiting on its own tag only.

A fill takes the L1 slot, writes the cache on the edge that ends L1 and
serves the waiting entries in L2. Two headers ahead of it looked up the
cache before that write. The one in L2 while the fill is in L1 is compared
with the fill's key, and on a match it is decided as a hit with the fill's
page. The one in D3 then misses, merges with the request still waiting and
is served by the fill in the next cycle. No second request is therefore
sent for a key just filled. Only an unmarked fill joins the header being
decided in its cycle. A fill whose tag names no waiting entry is
dropped and counted in ``ERRORS_B.FILL``.

A write of ``FLUSH`` stops admission, lets the admitted headers be decided,
marks every request then outstanding and clears the cache in a 256-cycle
sweep. Fills wait until the sweep ends. A marked fill serves its waiting
packets but is not written into the cache, so a mapping that the flush
removed cannot return.

A response with ``miss_rsp_error`` takes the L1 slot like a fill but writes
no cache and joins no header in L2. It readies the entries waiting on its
tag with an error flag, and each of them replays as a drop. The replay
skips the context update and is queued for the write engine without a
burst, so its slots are released by the discard path of section 4.3. The
replay still reserves a write queue entry and a completion queue entry,
because the drop is decided only at D3. Without the error flag the
responder could only hold back its answer, which keeps the entry and its
slots for good, or send a page that the packet does not belong to.

5.3 Replay
----------

Ready entries replay one a cycle into L1 ahead of new headers, except that
fills and replays take L1 at most every other cycle while a header waits in
I0 (section 2.4). A replay carries its physical page, skips the filter and
then updates the context and issues its write request as a hit does. Packets
held on one request replay in the order of their first beats. A missed packet
is counted only at its replay, so a message cannot complete before its
held packets are written.

5.4 Held payload
----------------

Held payload is limited by the 128-slot buffer, not by ``MISS_DEPTH``. Two
held 4 KB packets take all 128 slots, and a packet is admitted only when
slots for all of its beats are free. Later packets of any size then wait
at ingress until a fill returns and the held packets' beats are read out.

5.5 Drains
----------

Two operations wait for the packets already in the block, and they share
one drain tracker in ``hdr_pipe``. The tracker copies the busy flags of the
holding entries into a mask and keeps adding the entries taken during the
next 8 cycles, which covers every header admitted before the start. It
clears a mask bit when that entry's replay enters L1. The drain has ended
when the mask is empty, so every packet held before the start has been
replayed into L1 ahead of whatever follows the drain.

``STATUS.FLUSHING`` is 1 from the flush request until the sweep has ended,
the drain that starts with the request has ended, and every burst decided
up to 3 cycles after that has its write response. Admission stops at the
request, so the 8-cycle window takes in every header still undecided. The last
step compares the write engine's count of decided bursts, taken when the
drain ends, with the count of write responses, as the completion queue
does. After ``FLUSHING`` falls, no write with a removed mapping remains.

A ``CLEAR`` request starts a drain as it arrives from the ring node.
Admission is not stopped. When the drain ends, a clear operation takes the
next L1 slot that a waiting header leaves, ahead of fills and replays, with
the credits of a replay. A stream of misses brings a fill and a replay for
nearly every header, so a clear that waited for them could wait as long as
the stream lasts. It reads
the context at L1 like a replay and, at D3, writes the idle word and pushes
a completion with status 3 and request ID 0. The completion compare sees
the clear as a completing packet, so the bypasses of section 2.5 carry the
idle word to the packets that follow. One clear is carried out at a time.
A request that arrives before the one in progress has taken L1 replaces it,
and one that arrives later starts a clear of its own. Software waits for
each clear's completion, so a request is replaced only when it was left
over from a core reset (section 8). A start of either kind during a drain
extends the drain in progress. In the ring node, a ``CLEAR`` write that has
not yet been sent to the core is replaced by a later one.

5.6 Protocol models
-------------------

Two Murphi models, run by ``make model`` outside CI, were written before
the RTL of this section. The message model (``model/miss_protocol.m``)
checks the request, merge, fill, flush and replay rules with two keys in
one cache set, three holding entries and three packets. The error response
and the clear drain were added to it later, at the same sizes, alongside
their RTL. A variant of the message model, in which the first packet of a
message can lie past its end, checks the errored context of section 9 at
the same sizes: the drops after an overrun, its single status 1
completion, the clear of an errored context and the sticky flag. It showed
that a packet admitted between a ``CLEAR`` write and an overrun can be
decided after the clear and written into the failed message's buffer,
unless software writes ``CLEAR`` only once no packet of the message can
still arrive, which the rxpe interface specification, section 8.2, now
requires. The pipeline model
(``model/header_pipeline.m``) steps I0 to D3 cycle by cycle with both
read-modify-write bypasses, fill slots and replay interleave, on a context
table of two rows, a filter of two sets of two ways and one cache way. The
rxpe protocol models document lists what each leaves out.

The models found the four faults below in the rules as first written. Each
fix is part of this specification, and each sequence is a testbench case.

====  ==================================================  ==================================================
Case  Failing sequence                                    Rule that fixes it
====  ==================================================  ==================================================
C1    A misses on K and tag 0 is sent. A flush marks       A miss never merges with a marked request and
      tag 0, the responder answers it with the old page,   sends its own.
      and a later miss B on K merges with tag 0 and is
      placed with the old page.
C2    As C1, but B sends tag 1. The marked fill of tag 0   A fill serves only the entries waiting on its
      readies every entry on K, B included, and the fill   own tag.
      of tag 1 later finds no entry.
C3    As C1, but B is decided in the cycle of the marked   Only an unmarked fill joins the header decided
      fill and takes its page through the same-cycle       in its cycle.
      rule.
C4    A on K misses. B on K reads the cache just before    The holding store is matched one cycle after the
      the fill's write, reaches D3 after the fill has      cache write, with the header then in D3.
      readied the entries, and sends a second request
      for a key already cached.
====  ==================================================  ==================================================

The models also fixed the choices below, which the RTL follows. The L1
slot goes first to a header that has already waited one cycle, then to a
fill, then to a replay, then to a new header. The RTL puts a clear whose
drain has ended after the waiting header and ahead of the fill (section
5.5). Neither model has the clear in the L1 slot, so this place is not
checked by them. Ready entries replay oldest first. A holding entry is freed when its replay enters L1. No header is
looked up during the flush sweep.

6. Host write and completions
=============================

6.1 Bursts
----------

The write engine issues one INCR burst for each placed packet, with 64-byte
beats and all bursts on one ID. The byte rotator shifts the payload by
offset[5:0]. It is two register stages of three byte-multiplexer levels
each, and a carry register joins the tail of one beat to the head of the
next. A packet of length L at offset O takes ceil((O[5:0] + L) / 64) write
beats, so an unaligned packet can take one beat more at the host than it
brought in.

The throughput figure is measured on 64-byte-aligned packets. A stream of
N-beat packets that each need the extra beat drains at N / (N + 1) of the
beat rate, for example 1/2 for single-beat packets and 64/65 for 4 KB
packets. The payload buffer absorbs the difference for a while, and
``ing_tready`` then falls.

At most ``CTRL.MAX_BURSTS`` bursts wait for a write response, counted from
the address handshake to the response handshake, and write requests stop at
that bound.

6.2 Completion release
----------------------

The write engine counts the bursts decided at D3 and the write responses
returned. Each completion records the burst count at its decision, its own
burst included, and is released once the response count reaches that
figure. Write responses return in order on one ID, so every earlier write
of the message is then done. A completion without a burst of its own is
released in order by the same rule. The counters wrap, and are one bit
wider than the largest number of bursts that can be decided and not yet
answered, so the comparison is unambiguous. Completions leave in the
order they were produced.

The status field of the completion has two codes in the base revision: 0
for a message that completed and 3 for a context returned to idle by
``CLEAR``. Both status bits therefore come from the count-update stage and
are stored in every completion queue entry and both output skid entries.
The late change uses code 1 and drives bit 10 from its overrun as well
(section 9).

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The block has two clocks, asynchronous to each other. Their periods in
each mode are listed below.

============  ============  ===========  =====================================
Clock         ``func``      ``shift``    Domain
============  ============  ===========  =====================================
``clk``       0.909 ns      10 ns        Everything except the ring node
``ring_clk``  5.0 ns        10 ns        Ring node and register mirrors
============  ============  ===========  =====================================

Both clocks are timed with 27 ps setup and 8 ps hold uncertainty and a 5%
derate.

7.2 Modes and scan
------------------

The modes are ``func``, with ``scan_en`` at 0, and ``shift``, with
``scan_en`` at 1. Every flip-flop is a scan flip-flop without an
asynchronous reset. There are 16 chains on ``clk`` and one on ``ring_clk``,
stitched by location after the first global placement, and no chain mixes
clocks. With about 15,000 flip-flops on ``clk``, a chain holds about 940
(estimate).

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with their
test enable on ``scan_en`` so that gated registers shift. The SRAM clock
gates alone have their test enable tied low, since no register is behind
them (section 3.1). The pass-through registers have no clock gate and no
reset.

7.3 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each
passes a two-flop synchronizer in its own domain and then resets that
domain synchronously. No port accepts a transfer while the logic behind it
is in reset.

A core reset alone clears the core and runs the init sweep. The ring keeps
running, and its mirrors hold their last values until the core refreshes
them. ``rst_n`` is also the reset of the partners on the ingress, host
write, completion and miss interfaces, as AXI requires, so no transfer is
left half done across it. A burst left open by a core reset would otherwise
take the next packet's beats, and a stale write response would upset the
burst count of section 6.2.

A ring reset alone returns the ring registers to their defaults and loses
the frames that arrive during it. The core keeps its configuration, and
packets already admitted complete normally.

8. Clock domain crossings
=========================

Two four-phase request and acknowledge handshakes, the core's reset notice
and the two reset synchronizers are the only crossings. They are listed
below.

=======================  =================  =================================================
Crossing                 Direction          Method
=======================  =================  =================================================
Configuration            ``ring_clk`` to    Four-phase handshake. CTRL fields, a flush
                         ``clk``            request and a clear request with its message
                                            ID, held stable while the request is high
Status and counters      ``clk`` to         Four-phase handshake. STATUS and the six
                         ``ring_clk``       counters, held stable while the request is high
Reset notice             ``clk`` to         Two-flop synchronizer of a level that a core
                         ``ring_clk``       reset raises and the ring half answers
``rst_n``                Input to ``clk``   Two-flop synchronizer
``ring_rst_n``           Input to           Two-flop synchronizer
                         ``ring_clk``
=======================  =================  =================================================

The request and acknowledge bits pass the ``synchronizer`` wrapper. The
data words are not synchronized, because they are stable while sampled.
Every path between the clocks is limited to one core period (0.909 ns),
which is shorter than the request's delay through two flops, and has no
hold check.

Both ends of each handshake are idle after either reset, and both
handshakes run continuously. Each configuration transfer carries the whole
configuration, with the number of ``FLUSH`` writes not yet sent, and the
next transfer starts as soon as one ends. After either domain leaves
reset, the next transfer therefore brings the core's copy back to the
ring's registers, whatever the number of earlier writes. A toggle handshake
was rejected because a reset of one side alone left the outcome depending
on the parity of earlier transfers.

Two reset hazards are covered. A core reset can drop the status request
before the ring end has seen it fall, so the core holds off its first
status load for 24 core cycles, which outlast three ring cycles. The ring
half holds ``FLUSH`` and ``CLEAR`` writes until a transfer carries them,
through a core reset too, so that a write executed before the reset could
be carried out after it. The reset notice separates them. A core reset
sets it, and the ring half, on seeing it rise, drops the writes that it
holds and marks every transfer that it loads from the next cycle on. After
the reset, the core takes the CTRL fields of every transfer but carries
out the flush count and clear request of a marked transfer only. The first
marked transfer clears the notice, and the ring half stops marking once it
sees the notice fall.

The notice is set up to three core cycles after ``rst_n`` falls and rises
at the ring half two or three ``ring_clk`` cycles later, so a write executed
in the ``ring_clk`` cycle in which ``rst_n`` falls or in the next three can
fall on either side of it (rxpe interface specification, section 6.3). A
write executed later is held for a marked transfer. The ring half sees the
notice fall about 10 ``ring_clk`` cycles after the reset ends, and a second
core reset before that raises no new edge there, so the writes it holds
then are carried out after the second reset.

The ring reads only its mirrors, so a ring read never waits on the core.
The reserved bits of the status word pass through this handshake in kept
registers, for the late change.

9. Late change
==============

The late revision adds an overrun check in the count-update stage. Its
behaviour at the ports is stated in the rxpe interface specification,
section 8. It is made as a functional ECO on the routed base layout, with
macros, pins, outline, clock tree and grid frozen, and with at most 250
cells added or resized and 400 moved.

9.1 Function
------------

The low 12 bits of the packet's last byte, offset plus length minus 1,
are formed by a 12-bit add in L1 and registered into L2. The add is exact
because a packet lies within one 4 KB block, and the high bits are those of
the offset. In L2 the last byte is compared with both the stored length
and the header's length, and the idle flag of the count update picks one
of the two results, so the compare stays off the one-cycle count loop of
section 2.5. Synthesis holds the path into the overrun register short,
because the stored length comes through the bypasses late in L2. Two
registers carry the outcome into D3: the overrun, and whether the context
read was errored (length 0 with a count that is not zero).

At D3 an overrun forces the completion compare and writes the errored word,
which is the stored word with its length field cleared. The completion
record's bit 10 is the clear flag ORed with the overrun, so the record
carries status 1. A packet of an errored context writes no context and
pushes no completion. Both leave through the discard path of section 4.3
and are not counted. The flag ``overrun_seen`` drives the lowest reserved
bit of the status word, which reaches the ring as ``STATUS`` bit 16 through
the registers that section 8 keeps for it. A clear, a duplicate and a
replay served by an error response are never checked, so a clear always
returns an errored context to idle. The bypasses of section 2.5 pass the
errored word on like any written word, so the packets one and two cycles
behind an overrun find their context errored.

The change adds 15 registers: ``header_pipeline.l2_last_byte`` (12 bits),
``contexts.d3_overrun``, ``contexts.d3_errored`` and
``header_pipeline.overrun_seen``. It adds no
clock gate, crossing, macro access or port. The next reserved status bit
is tied to 1 and reads as ``STATUS`` bit 17, which marks the revision;
changing the ID register's constant instead would have rebuilt the ring's
read multiplexer.

9.2 Base provisions
-------------------

The base revision was built for this change as follows.

* The completion carries a 2-bit status, and both bits already carry the
  clear code 3 from the count-update stage (section 6.2), so the overrun
  only adds an OR into bit 10.
* A header with a message length of zero is malformed at ingress, so the
  errored encoding never occurs in the base revision.
* ``CLEAR`` returns any context to idle after its held packets have
  drained, so an errored context can be reused.
* An overrun leaves through the discard path that duplicates use, and its
  completion, which has no burst of its own, is released in order by the
  rule of section 6.2.
* The reserved bits of the status word pass the status handshake in
  registers kept through synthesis, so the change adds no crossing.
* Synthesis keeps six nets of the count-update stage by name in both
  revisions: the count compare, the completion, the 64 bits of the
  written word, and the count, drop and count-write decisions. The layout
  holds those with few loads as they are, so that repair neither copies
  nor merges their drivers.
* About 10% of the placement sites around the count-update logic stay
  free.

9.3 ECO method
--------------

The patched RTL is synthesized with the base script. Both netlists are
simulated from the same random register, macro and port values, so that
nets of equal function have equal values, whatever their structure. Four
kinds of pattern are used, independent bits, bits equal across words of
the same index, mostly zeros and mostly ones, so that equality compares and
zero tests come out true often enough to be told apart.

The kept nets whose value changed are driven anew, from the inputs
forward: each one takes its new function from the old net gated by a new
register, where one gate gives it, or from a copy of the patched logic
otherwise, and all its loads, buffer trees included, move to the new
driver. The registers and macro pins whose value still differs are then
followed back through both netlists together, and each is mended where the
two part. New registers take their inputs from the patched logic, which
reuses any layout net of equal value that lies no deeper in logic and
arrives in time for the new gates behind it, each taken at 20 ps at SS.
They are built after the
kept nets, and a kept net driven anew serves them only through its new
driver. The
gates that then drive nothing are swept, hold buffers behind them
included.

Each new register is a scan flip-flop on the clock leaf of the nearest
register with the same clock source, and is stitched into that register's
chain right after it. The new cells are placed at the mean place of the
pins they connect, and legalized with every base cell held, fill giving way
beside them. The changed nets are routed again, globally and in detail.
Slew, setup and hold are then repaired on the extracted routes, each only
where the change left a miss, the repaired nets are routed again, and the
gaps are filled.

9.4 Size
--------

The change was planned at about 100 gates and three flip-flops. The table
below sets that estimate beside the ECO run of the final commit (run 007),
as ``scripts/eco_patch.py`` and the ECO stage count the cells.

=========================================  ========  ========
Part                                       Estimate  ECO run
=========================================  ========  ========
Last byte: add in L1 and its 12 registers  (in the   60
                                           compare)
Two compares and the select into the       60        85
overrun register
Errored detect and its register            10        12
Written length, count, drop and            34        31
completion hooks
Other mended endpoints: completion status  (none)    22
bit 10, the status bits to the ring
Status flag and its register               3         12
Repair on the extracted routes (added      20        13
and resized)
Total added or resized                     127       235
=========================================  ========  ========

The last byte's registers were not planned: with the add in L2, the path
into the overrun register missed setup by 400 ps in the routed layout.
Within the 250-cell budget, 15 cells remain.

On release 1.1's base the same patch added 216 cells and the repair on
the extracted routes resized 28 base cells, 244 of the 250 (run 010g).
The base has less setup slack to give on the paths into the new add
(+39 ps against +78 ps at the flow), and the repair now changes only the
cells of the failing paths first: on an earlier layout of this release,
sized all together, it resized 32 base cells, most of them threshold swaps
on paths that met, and the change took 254 cells. On the base of run 014,
whose completion queue has 24 entries, the patch added 213 cells and the
repair resized 21, 234 of the 250, and moved none, with each new gate
taken at 20 ps in the arrival test of the reuse (run 014's record,
section 5).

9.5 Test plan
-------------

The late revision's testbench runs section 8 of the interface
specification: an overrun alone; an overrun behind a burst still waiting
for its write response (review row R7); a packet held before an overrun
and replayed after its completion; a hit after the error completion; a
``CLEAR`` of the errored context followed by a new message with the same ID;
and the sticky flag read on the ring and cleared only by a core reset. The
review rows of the late change add their own cases (rxpe design review,
section 3).

10. Timing budgets
==================

The figures in this section are estimates from the arithmetic shown. The
5% derate is taken on the path inside the block.

10.1 Ports
----------

Each interface's port budget is the delay allowed outside the block. It
leaves the inside time below for the path between the pin and its
register, including the register's setup or clock-to-output time. The
inside time is the period less the outside delay and the 27 ps setup
uncertainty, and the derated figure divides it by 1.05. For the ingress
input this gives (909 - 410 - 27) / 1.05 = 450 ps.

=====================  ======  =======  ============  ============
Interface              Period  Outside  Inside (ps)   Inside (ps),
                       (ps)    (ps)                   derated
=====================  ======  =======  ============  ============
Ingress ``ing_``       909     410      472           450
Host write ``hw_``     909     455      427           407
Completions ``cpl_``   909     365      517           492
Miss port ``miss_``    909     500      382           364
Pass-through ``pt_``   909     365      517           492
Ring ``ring_``         5,000   2,000    2,973         2,831
Scan, ``func``         909     455      427           407
Scan, ``shift``        10,000  4,000    5,973         5,689
=====================  ======  =======  ============  ============

The scan ports take 50% of the period in ``func`` and 40% in ``shift``. The
miss port is the tightest at 364 ps. On an output, the clock's insertion
delay to the port register is spent out of the inside time, and on an input
it is added to it. The port registers are therefore balanced to the mean
arrival of the tree, so that the ports of an interface see the same
figure.

10.2 Inside the block
---------------------

A register-to-register path on ``clk`` has (909 - 27) / 1.05 = 840 ps. An
SRAM read leaves 840 - 218 = 622 ps for the logic after the macro, such as
the four-way compares and the count add in L2. A path into a macro has
840 - 50 = 790 ps for the launching register and the logic before it. The
pass-through's middle path, from stage one below the north row to stage two
above the south row, crosses about 65 um in 840 ps. A register-to-register
path on ``ring_clk`` has (5,000 - 27) / 1.05 = 4,736 ps.

10.3 Timing exceptions
----------------------

Every path that starts and ends on ``clk``, or on ``ring_clk``, keeps its
normal setup and hold check in both modes. The only exception inside one
clock is the path from each reset input to the first stage of its
synchronizer. All other exceptions cover paths between the two clocks,
which are the two handshakes with their held words (section 8) and the
copy of ``scan_en`` that ``func`` times on the other clock's budget. Each
crossing is bounded to one core period without a hold check. The copy of
``scan_en`` is static in ``func``, so it is bounded to one ``ring_clk``
period instead. In ``shift`` the case analysis holds ``scan_en`` at 1, so
every scan enable pin is constant and is not timed.

The crossing bounds name the registers that launch the handshakes'
requests, acknowledges and data words, so that no other path between the
clocks falls under them. The exceptions are listed below with the number
of endpoints whose setup or hold paths each one matches at SS, as the
exception report (``make report-exceptions``) counts them on the base
layout.

=============================================  =====  =========  ============================================
Exception                                      Mode   Endpoints  Endpoints and reason
=============================================  =====  =========  ============================================
``set_case_analysis 1`` on ``scan_en``         shift  15,229     Scan enable pins of 15,197 flip-flops and
                                                                 32 clock gates, held so that every flip-flop
                                                                 shifts and every clock gate stays open
``set_max_delay 5000``, ``clk`` through        func   311        Scan enable pins of the ring node's
``scan_en`` to ``ring_clk``                                      flip-flops, reached by the static enable
``set_max_delay 5000``, ``ring_clk`` through   func   14,918     Scan enable pins of 14,886 flip-flops and
``scan_en`` to ``clk``                                           32 clock gates, reached by the static enable
``set_false_path -hold``, the same two paths   func   311 and    As above, asynchronous clocks
                                                      14,918
``set_max_delay 909`` from ``rst_n`` and       both   2          First stages of the two reset synchronizers,
``ring_rst_n``                                                   asynchronous inputs
``set_false_path -hold``, the same paths       both   2          As above
``set_max_delay 909``, ``clk`` crossing        both   212        210 status mirror registers and 2
registers to ``ring_clk``                                        synchronizer first stages, handshake
``set_max_delay 909``, ``ring_clk`` crossing   both   24         22 configuration registers and 2
registers to ``clk``                                             synchronizer first stages, handshake
``set_false_path -hold``, the same two         both   212 and    As above, asynchronous clocks
crossings                                             24
=============================================  =====  =========  ============================================

The sign-off figure of excepted endpoints adds these counts over the
exceptions and the two modes, so an endpoint counts once for each
exception and mode whose paths reach it. Of its 31,410, 30,458 are the
scan enable pins, each counted by a ``set_max_delay`` and a
``set_false_path -hold`` in ``func``. Before the crossing bounds named
their launching registers, they were written between the two clocks and
also matched the 15,229 scan enable pins from the other clock, whose hold
check they removed without saying so; the figure was then 46,639.

With every exception in place, each endpoint that a clock captures, the
six synchronizer first stages aside, has a normal setup and hold check from
that same clock. The exception report counts them all and fails when an
exception reaches any other path inside one clock. The counts are listed
below.

===================================  ========  =========  ============  ============
Endpoints                            ``clk``   ``clk``    ``ring_clk``  ``ring_clk``
                                     in        in         in ``func``   in ``shift``
                                     ``func``  ``shift``
===================================  ========  =========  ============  ============
Register data inputs                 14,874    14,874     308           308
Macro inputs                         1,646     1,646      0             0
Clock gate enables                   32        32         0             0
Output ports                         1,383     1,383      50            50
Scan inputs                          14,886    14,886     311           311
Scan enables                         14,918    0          311           0
Total, each with a normal check      47,739    32,821     980           669
===================================  ========  =========  ============  ============

11. Floorplan
=============

The floorplan follows the data flow. Headers and payload enter at the west
and leave at the east, and the pass-through bus crosses from north to
south. The figures in this section are estimates from the arithmetic
shown, and the first synthesis sets the final outline.

11.1 Outline
------------

The core area follows from the cell and macro areas at 52% starting
utilization, as derived below.

=========================================  ==========
Item                                       Area (um2)
=========================================  ==========
15,000 scan flip-flops at 0.36 um2         5,400
35,000 other cells                         3,200
18 x fakeregfile_128x64 at 280.9 um2       5,056
4 x fakeram_256x64 at 702.2 um2            2,809
Total                                      16,465
Core at 52% (16,465 / 0.52)                31,660
=========================================  ==========

At 1.6:1 with the long side east to west, the core is about 225 x 141 um
(31,725 um2). The macros take 25% of it, and the cells fill about 36% of
the rest.

11.2 Macro rows
---------------

The macros stand in two rows, flush with the north and south core edges.
Each row begins with a channel at the west edge. All macro pins lie on one
side edge, so the macros stand in back-to-back pairs, the west macro of each
pair in R0 and the east one in MY. Each pin edge then faces a channel that
opens onto the logic band. A row of p pairs has p + 1 channels, one between
each two pairs and one at each end, and channels start at 12 um. The rows
are listed below, west to east.

=====  =========================================  =================  ============  ======  ======
Row    Macros, west to east                       Macro width (um)   Channels      Length  Height
                                                                     (um)          (um)    (um)
=====  =========================================  =================  ============  ======  ======
North  Filter pair, cache ways 0 to 3, context    6 x 8.36 +         6 x 12 = 72   189.0   42.0
       banks 0 to 3 (5 pairs)                     4 x 16.72 = 117.0
South  Payload buffer 0 to 7, context banks 4     12 x 8.36 = 100.3  7 x 12 = 84   184.3   33.6
       to 7 (6 pairs)
=====  =========================================  =================  ============  ======  ======

The filter and the cache sit at the west end of the north row, where the
header enters, and the payload buffer sits at the west end of the south
row, near the ingress. With all eight context banks in the north row, it
would hold 14 macros in 7 pairs and be 150.5 + 8 x 12 = 246.5 um long in a
225 um core, so context banks 4 to 7 stand in the south row. The north row
leaves about 36 um free at its east end. The rotator and the W channel
logic take the south-east corner beyond the south row, about 41 x 34 um,
and the east end of the band.

11.3 Logic band and channels
----------------------------

The logic band between the rows is 141 - 42.0 - 33.6 = 65.4 um high. It
holds the header stages, the holding entries and the datapath registers.
The count-update logic sits in its east part, between context banks 0 to 3
(x from about 132 to 177 um) and banks 4 to 7 (x from about 127 to
172 um), so that each bank is within about 60 um of the one-cycle loop.
About 10% of the sites there stay free for the late change.

A channel between two pairs of regfiles faces two pin edges with about 420
signal pins. A 12 um channel offers about 770 vertical tracks on M3, M5 and
M7 before straps, so it starts about 55% full. Channel widths are set from
track counts at the trial placement.

11.4 Pins
---------

The pins are placed by interface on the edges below. The east and west
edges use M4 and M6, and the north and south edges use M5 and M7, which
together give about 36 tracks per um on each edge.

=====  =========================================  =====  ===========
Edge   Interfaces                                 Pins   Pins per um
=====  =========================================  =====  ===========
West   Ingress                                    739    5.2
East   Host write, completions, miss port         834    5.9
North  Pass-through in, ring, ``clk``, ``rst_n``  678    3.0
South  Pass-through out, scan                     611    2.7
=====  =========================================  =====  ===========

``clk`` enters at the middle of the north edge.

11.5 Pass-through and layers
----------------------------

The ``pt_in`` and ``pt_out`` pins of one bit stand in the same column, so
each bit runs straight down on M5 or M7 over the macros. Stage-one
registers sit below the north row and stage-two registers above the south
row. Spread over about 180 um of the edge and split between the two
layers, the 576 bits take about 8% of the M5 tracks and 10% of the M7
tracks in their span.

The placer does not keep the stages apart, since nothing pins them: in
the layout of run 007 the two registers of a bit stood about 5 um apart
near the middle of the logic band, stage one at a median height of 70 um
and stage two at 59 um. Since release 1.1 the flow moves each stage to
its planned row after global placement, in its pins' column, and the
later placement steps make them legal. Run 010 measured both on the same
flow: placed as planned, the global routes are 1.7% shorter (727,493 um
against 739,763 um), 178 fewer hold buffers are needed (2,052 against
2,230), and setup at SS keeps 34.9 ps against 40.1 ps. The placer's own
places left the two stages on the same leaves of the clock tree, so the
first stage could not be clocked ahead for its input's hold without the
copy to the second stage needing the padding instead.

The east-west buses use M4 and M6, at right angles to the pass-through.
Signals stay on M1 to M7, and M8 and M9 carry only supply.

11.6 Power grid
---------------

The grid has M1 rails with M2 followpins, M5 and M6 straps, and an M8 and
M9 mesh whose M9 straps are the block's supply pins. The macros' supply
pins on M4 are strapped on M5. Static IR drop is held to 3% for each rail,
which is 19 mV at 0.63 V. It is computed with 3 mW for each two-port macro
and 4 mW for each 256x64 macro, which gives 18 x 3 + 4 x 4 = 70 mW, about
111 mA, for the macros (estimates). The cells' power comes from the
activity of the workload run.

11.7 Clock tree
---------------

``clk`` enters at the middle of the north edge and drives about 15,000
registers. Registers on port paths are balanced to the mean arrival
(section 10.1). ``ring_clk`` has a separate small tree for the ring node.

The macros' 40 clock pins, two on each two-port macro and one on each
RAM, each have a clock gate of their own (section 3.1). The gates are
taken off the tree while the register tree is built, then placed at their
pins and given a balanced tree of their own, rooted at a buffer on the
clock port's net beside the register tree's root. An SRAM clocked after
its write registers turns the views' 50 ps hold into hold buffers on its
write pins; clocked ahead of them, a write path meets hold from its
launching register alone, and the 218 ps read paths gain the same time.
Release 1.0 fed a buffer at each macro from the register tree three
levels above the nearest leaf; a clock gate there came 15 to 20 ps later
at FF, since the kit's gates are slower than its buffers, and taps higher
up reached nets far from the macros. The two trees' depths follow the
placement, so where the latest SRAM pin is not 5 ps ahead of the
registers' mean, the register tree gets up to two buffers more at its
root, which delays every register alike. In the layout of run 010 one
buffer was added, and the SRAM pins come 13 to 37 ps ahead of the mean
at SS on the placement's estimate.

The port budgets count from the mean arrival with a minimum input delay
of 0, so a register that captures an input port and is clocked after the
mean needs hold padding on the port's path. Release 1.0 padded 2,256
such paths, mostly the ingress registers, which hang under gated branches
12 to 27 ps after the mean. After the tree is built, each clock gate
whose registers mostly capture input ports, and each leaf buffer whose
registers nearly all do (with the pass-through's second stage, which
follows its first), is fed one buffer level higher, unless its registers
already come ahead. A level is about 22 to 45 ps at SS; a move that
takes any register more than 30 ps ahead of the mean on the placement's
estimate is taken back, to stay within the sign-off clock check's 45 ps
(5% of the period) around it, since the routes read such registers up
to 11 ps earlier. So is any other clock gate whose registers come more
than 8 ps after the mean at FF.

11.8 Threshold voltage mix
--------------------------

Cells are LVT by default. Timing repair may use SLVT cells up to 25% of the
cell count, about 12,500 of 50,000 (estimate).

12. Sign-off names
==================

The sign-off configuration is ``signoff/rxpe.toml``. The late change has
``signoff/rxpe_eco.toml`` (level ``rxpe_eco``) and its metal-only change
``signoff/rxpe_metal.toml`` (level ``rxpe_metal``), both with the same
limits. The modes are ``func`` and ``shift``, and the clocks are named
``clk`` and ``ring_clk`` in all three.
The workload run prints ``FIGURE hit_beats_per_cycle`` over at least 4,000
cycles of all-hit traffic with every output ready, and every run with hits
prints ``FIGURE hit_latency_cycles`` as its largest hit latency. The goals
hold the first at 0.999 or more and the largest of the second, over all
runs, at 10 or fewer.

13. Spare cells and metal changes
=================================

From release 1.2 the base carries spare cells, a revision number that the
metal layers alone can change, and one hook on the count loop. Once the
base layers are made, a change of function is made from spares and wires:
spare inputs leave their ties for the nets of the change, spare outputs
take over the loads that the change moves, and only the wiring on M1 to
M4 is made again. The late change itself stays a functional ECO with new
cells (section 9), and the first metal-only change is made on its routed
layout (section 13.4).

13.1 Spare cells
----------------

Spares stand in islands of 23 cells and four tie cells. The island holds
the gates that synthesis uses most in the count-update stage and in the
late change, in the low threshold flavour that synthesis picks first, so
that a change mapped onto spares runs at the speed of the logic it joins.
The kit has no 2-to-1 multiplexer cell, so a multiplexer is made as
``AO22`` with an inverter, as synthesis makes it.

==========================  =====  ==========================================
Cell                        Count  Use
==========================  =====  ==========================================
``INVx2``                   2      Inversion, multiplexer select
``BUFx2``                   1      Repeating a moved load
``NAND2x1``, ``NOR2x1``     2, 2   Gates of two inputs
``AND2x2``, ``OR2x2``       2, 2   Gates of two inputs
``NAND3x1``, ``NOR3x1``     1, 1   Gates of three inputs, wider decodes
``AO21x1``, ``OA21x2``      1, 1   Set and clear terms
``AOI21x1``, ``OAI21x1``    1, 1   Set and clear terms, inverted
``AO22x1``                  1      Multiplexer
``XOR2x2``, ``XNOR2x2``     2, 2   Compares, parity, add bits
``SDFHx1``                  1      Scan flip-flop
``TIELOx1``                 4      One for each row, tying its inputs low
==========================  =====  ==========================================

An island is four abutted rows, 2.95 um2 in all. Every input, the
flip-flop's clock, data, scan input and scan enable included, is tied low
by its row's tie cell (13 pins at most), and every output is left open, so
a spare never switches. The spare flip-flops are not clocked. Clocked, each
would be a sink of the tree, draw clock power at every edge and be a leaf
that hold and skew must allow for. A change that needs a flip-flop
connects its clock pin to the nearest leaf net of the register tree that
is not gated and is on its clock, and is timed there. That change moves a
sink of the tree, so its frozen set leaves the clock tree out and lists
the flip-flop. Spares join no scan chain, and a spare flip-flop that a
change uses keeps its scan input and enable tied.

The islands are placed by data flow. The count-update stage (section 2.5),
whose 24 count registers are found by name after the first global
placement, gets a cluster of six islands on a 10 um circle around their
centre: 132 gates, 24 of them XOR or XNOR, and six flip-flops, each within
about 12 um of that centre. This holds a change of the size planned for
the late change, about 100 gates and three flip-flops (section 9.4). The
late change as made (section 9.4) is twice that, with 15 registers, and
such a change would also take the nearest grid islands, 45 um and more
from the centre. Beyond the cluster, islands stand on a uniform 30 um grid
over the core, leaving out the points over the macros and their halos and
those within 30 um of the cluster. A change elsewhere finds an island
within about 21 um of most points of the logic band.

Spares are placed by the layout stage ``flow/spares.tcl``, after the scan
chains are stitched and before the repair and the legal placement, which
then place every other cell around them. Each spare and each tie net is
fixed and under dont_touch, so the repair, the clock tree, the hold fix
and the late change's ECO neither take, move, resize nor remove one. The
late change's ECO also leaves them outside its sweep of dead logic.
``make check-spares`` reads the three levels' final layouts and fails if
a spare or island tie stands elsewhere than in the base, or if a spare
that the metal change's mapping did not use has an input off its
island's tie or an output on a net. The
spares are counted apart from the planned 50,000 cells (section 1.3), and
the records list them on their own line. Their count, area and leakage at
TT with every input low are given in run 012's record
(``scripts/spare_report.py``).

13.2 Revision number and count hook
-----------------------------------

The ID register reads ``{16'h5250, revision}``. Each of the 16 revision
bits comes from a ``metal_tie`` wrapper, which holds a high and a low tie
cell and takes the bit from the one of its value, as the SRAM and clock
gate wrappers hold their cells. The count hook is a ``metal_or`` wrapper,
an OR gate on count bit 0 of the written word whose second input comes
from a ``metal_tie`` of its own, tied low. Synthesis keeps the 34 tie
cells, the hook gate and the tie nets in use under dont_touch, and stops
if it does not find them. The spare stage places each pair's two ties side
by side, the one in use where the first placement put it and the other
beside it driving a net with no load, fixes them, and puts the hook gate
under dont_touch. The late change's ECO reuses no net of these ties.

The base and the late change read ``0x5250_0001``. The metal revision
reads ``0x5250_0002``, so it moves bits 0 and 1 to their other ties.

13.3 Metal revision
-------------------

The late change leaves a count that wraps to exactly 0 at an overrun as
count 0 with length 0, which reads as an idle context (interface
specification, section 8.2). In the metal revision the count written at
an overrun has bit 0 set. An errored context then always holds a count
that is not zero, and its exact value is the count plus the overrun's
packet length, modulo 2^24, ORed with 1. An overrun keeps the count
compare's select off the written word (section 9.1), so only bit 0 of the
count changes.

Bit 0 of the written word is on the one-cycle count loop: through the
bypass it is the carry input of the next packet's count add (section 2.5).
A spare gate on that bit would add a gate and the wire to the nearest
island to the loop, whose worst path through the bit had 37 ps of setup
slack at SS in release 1.1's late change. The count hook puts that gate
in the base instead, where the base's timing closure absorbs it: the OR
sits on the data input of the written word's select, ahead of the clear
mask, and its second input is the hook's tie. The metal revision moves
that input from the tie to the overrun in true polarity, so the loop
keeps the gates and wires it was closed with. The overrun register has
only an inverted output, so the input takes an inverter of it that the
late change already holds and whose net is wired on M1 to M4 alone, or
else a spare inverter on the register's output. That output's net is then
routed again, and on one trial layout this took 18 ps from the late
change's worst path, which runs through it; the metal revision still met
setup by 6.4 ps at sign-off there. The term reaches the context only through a write: the
init sweep writes zeros through its own select, and the overrun register
is reset.

13.4 Metal change method
------------------------

The change starts from the late change's final routed layout. Its RTL and
bench patches apply on top of the late change's (``eco/metal``), and the
patched RTL is synthesized with the base script, so that the sign-off's
equivalence and RTL checks prove the layout against it.

``scripts/metal_map.py`` first compares the tie in use of each revision
bit in the layout and in the patched netlist, and writes the moves and a
copy of the layout's netlist with the bits moved. ``scripts/eco_patch.py``
then finds the rest of the change against that copy, as for the late
change (section 9.3), and ``scripts/metal_map.py`` maps each new gate onto
the nearest free spare of the same function, any drive strength, and
writes the mapping. A gate with no spare of its function, a new register
or a constant stops the stage. The stage ``flow/metal.tcl`` makes the
edits: each revision net and the other tie's loadless net swap ties, the
spare's inputs leave their tie nets for the change's nets, and a net whose
loads all moved keeps its driver and no wire, so that every cell keeps a
connection. It then checks that no cell was added, removed, moved, flipped
or resized, and stops if a net it changes has wiring above M4, since the
change routes a net again whole. The patch search reuses no such net and
no net behind the hook. No repair runs.

Only the touched nets are routed again, on M1 to M4. The router would also
move neighbouring wires, the clock trunks among them, so the touched nets
are routed in a scratch session in which every other net is held as fixed
wiring, and their new wiring is spliced into the layout. M5 to M7, which
hold the grid straps, the clock trunks and the pass-through routes, stay as
made. The frozen check holds the base layers, ports, pins, pin order,
outline and clock tree against the late change's layout, and allows
changes on M1 to M4 and the vias V1 to V3 alone.

13.5 Test plan
--------------

The metal revision's bench adds the case that the late change's bench
does not run: an overrun whose count wraps to exactly 0, then a packet of
the same message (dropped, with no completion), a ``CLEAR`` of it (status
3), a new message on that ID, and a read of the ID register. The same case
on the late revision's RTL fails at the packet after the wrap, which shows
that the test sees the fix. The late revision's runs all pass on the metal
revision's RTL, with the ID that each revision reads.
