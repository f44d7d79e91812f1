.. ----------------------------------------------------------------------
.. README.rst  Late change: patches, bench and ECO stage
.. ----------------------------------------------------------------------

==========================================
rxpe late change
==========================================

The late change adds the overrun check of the rxpe design specification,
section 9. ``rtl.patch`` holds it as a unified diff against the frozen
RTL. It is applied to a copy of ``rtl/`` with ``patch -p1`` from the
repository root, and the frozen files are never edited.

1. Changed files
================

``rtl/ctx_table.sv``
    The count-update stage compares the packet's last byte with the stored
    length and with the header's length in L2, and registers the overrun
    and the errored state of the context into D3. Both lengths are compared
    so that the idle select stays out of the compare, which keeps the check
    off the one-cycle count loop. An overrun writes the errored word (length
    0 with the new count) and forces the completion, also when its count
    reaches the length. The bypasses pass that word on like any written
    word, so the packets one and two behind an overrun find the context
    errored.

``rtl/hdr_pipe.sv``
    The decision at D3 drops an overrun and a packet of an errored context
    through the discard path, as it drops a duplicate, so neither is placed
    nor counted in ``PACKETS``. An overrun writes its context and pushes a
    completion with status 1, whose bit 10 is ORed into the status field
    that the clear code already drives. A packet of an errored context
    writes nothing and pushes no completion. The sticky flag of
    ``STATUS.OVERRUN`` is set here and cleared by a core reset. The low 12
    bits of the last byte are added in L1 and registered into L2 beside the
    offset, which becomes an output for the check. In the routed layout
    the add in L2 put 21 gates in front of the overrun register and missed
    setup by 400 ps.

``rtl/rxpe.sv``
    Connects the new signals, drives bit 0 of the reserved status field
    from the flag and ties bit 1 to 1. They read as ``STATUS`` bits 16 and
    17 through the registers that already carry the reserved bits across
    the status crossing. Bit 17 tells software which revision it drives;
    the ID register stays as it is, because a new ID constant rebuilt the
    ring's read multiplexer at a cost of about 40 cells.

2. Registers
============

The change adds the registers below. The two D3 flags and the status flag
are plain flip-flops with a synchronous core reset, and the last byte is
held beside the L2 header fields without a reset. No register of the base
revision changes its name or width, and no clock gate, crossing or block
port is added.

==================================  ======  ==============================================
Register                            Stage   Holds
==================================  ======  ==============================================
``contexts.d3_overrun``             D3      The packet in D3 ends past its expected length,
                                            which includes every packet of an errored
                                            context
``contexts.d3_errored``             D3      The context of the packet in D3 is errored
``header_pipeline.overrun_seen``    Status  ``STATUS.OVERRUN``
``header_pipeline.l2_last_byte``    L2      Low 12 bits of offset plus length minus 1
==================================  ======  ==============================================

3. Behaviour where the specification is silent
==============================================

* A packet that misses is held as before, and the check is made at its
  replay, where it would be counted. A miss on an errored context therefore
  still sends its translation request and is dropped at its replay.
* The last byte is computed in 12 bits, because every header that reaches
  the count-update stage lies within one 4 KB block (rxpe interface
  specification, section 3.1).
* A ``CLEAR`` of an errored context returns length 0 and the handle that
  the context held.
* The count of an overrun wraps modulo 2^24 like every count. A count that
  wraps to exactly zero would leave the context idle rather than errored.
* The base testbench cases place packets at offsets beyond their message
  length, so these packets are overruns under the change, and the base
  runs end at their first one.

4. Testbench
============

``bench.patch`` changes the reference model, the case generator, the
testbench and the bench runs of ``design.json`` for the late change. It is
applied after ``rtl.patch`` to the same copy, and ``make eco-src`` (from
``eco/eco.mk``) then writes the cases again with the patched generator and
writes ``build/eco/design.json``, whose files and cases lie in the copy.
``make ci-eco-function`` runs the sign-off command's lock, design, bench,
coverage and mutants checks on it with ``signoff/rxpe_eco.toml``.

4.1 Reference model
-------------------

The model decides an overrun where it counts a packet, at a hit and at a
replay, and a miss is held and requests its translation as before. The
rules are listed below.

==============================  ===============================================================
Event                           Model
==============================  ===============================================================
Overrun                         Offset plus packet length, without a carry limit, exceeds the
                                context's length, or the header's for an idle context. The
                                packet is dropped, not placed and not counted
Overrun completion              Status 1, the length and handle that the check used, and the
                                request ID of the overrun packet. It is released like a
                                completion without a burst of its own
Errored context                 Length 0, count plus the overrun's length, handle kept
Packet or replay of an          Dropped without a completion and without a context write
errored context
Error response replay           No overrun check, because it skips the context update
``CLEAR`` of an errored         Status 3 with length 0 and the kept handle, context idle
context
``STATUS`` bit 16               Set by every overrun, cleared by a core reset only
Counters                        ``COMPLETIONS`` counts status 1. ``PACKETS`` counts neither
                                drop. A dropped hit inserts its request ID in the filter
``STATUS`` bit 17               Always 1, the revision that checks overruns; ``ID`` as the base
==============================  ===============================================================

The table follows the rxpe interface specification, section 8, which
settles the points that section 9 of the design specification leaves open
(the record fields, the filter insert, the place of the check and the
revision bit, review findings 1, 8, 14 and 22). The patched RTL
passes every check of these rules.

4.2 Base runs
-------------

The base generator places the messages of one key at consecutive offsets
of its buffer, and most keys are on pages 1 to 7, so nearly every packet
lies past its message length. On the patched RTL all twelve base runs fail
at their first overrun. The patched generator therefore starts every
message on a page-0 key at offset 0, so messages of one key write the same
host bytes again. Keys are on page 0 while the 32 page-0 cache sets last,
and a message on a key of another page is sent with the largest message
length, so it is placed but never completes. The testbench takes a flag
from the case header that allows host bytes to be written again, checks
such bytes on the W channel only, and tells alike bursts apart by the
payload of their first beat. ``FLUSHING`` reads leave ``STATUS`` bit 16
out. The runs changed as listed below.

=====================  =====================================================================
Run                    Reason and change
=====================  =====================================================================
``workload``           Stream messages after the first lay past their length. Each message
                       of the stream now starts at offset 0 of the page-0 buffer
``directed``           Single-packet messages started inside their buffer. A packet of the
                       bytes below each start goes first, and messages 400 and 516 (pages
                       6 and 7) are sent open
``misses``             Keys on pages 1 to 7 put every offset past the message length. Keys
                       are on page 0
``backpressure``       As ``misses``
``lengths``            As ``misses``, and padded packets that started inside their buffer
                       get a packet of the bytes below. The two 700-byte misses on one key
                       form one 1,400-byte message
``collisions``         As ``misses``
``ordering``           As ``misses``
``resets``             Its three cases (``core_reset``, ``ring_reset`` and ``config``) as
                       ``misses``
``port_rules``         Unchanged by the patch; the ``message_rate`` packets, which the base
                       bench sends at consecutive offsets, lie at offset 0 like every
                       stream message here
``cache``              Its keys on pages 1 to 7 are the subject of the run. Their messages
                       are sent open, so 54 of its 348 completions remain
``review``             As ``misses`` while the page-0 sets last. The side traffic of the
                       ``CLEAR`` sweep and the pieces lost to error responses use keys off
                       page 0, and the messages of that sweep are sent open
=====================  =====================================================================

Every run still checks placement, write order, completions and counters
as before. What the runs lose is the completion of messages on pages 1 to
7 and the check of the host image for bytes written twice.

4.3 Overrun run
---------------

``+test=overrun`` (seed 14) takes 176 packets and 86 completions in 16,836
cycles. It checks every completion record in full, the placement of every
byte (a dropped packet must never reach ``hw_aw``), the release of each
completion after the write responses of the bursts decided before it, the
counters and ``STATUS`` over the ring. Its blocks cover the test plan of
the design specification, section 9, and the review findings and model
case that concern behaviour, as listed below.

=============================================  ======================================
Block                                          Covers
=============================================  ======================================
Overrun alone on an idle context, with a beat  Plan, findings 1 and 19
too many, then all counters and ``STATUS``
Slots of two dropped 4 KB overruns, then two   Finding 1
held 4 KB packets admitted
Overrun that would also complete, follower     Findings 2 and 6
Offset plus length equal to the length, then   Finding 3
one byte more
Offset 0xFFF000 with 4,096 bytes against       Finding 4
lengths 0xFFFFFF and 0xFFF000
Zero message and packet lengths against an     Finding 5
idle and an errored context
``CLEAR`` of the errored context, flag still   Plan, findings 13 and 17
set, new message with the same ID
Held packet replayed after the overrun         Plan, finding 7
completion: with a page, an error response,
and a page while ``cpl_ready`` is low
Overrun behind a burst waiting 300 cycles for  Plan (review row R7), finding 10
its response, of another and of the same
message, ``MAX_BURSTS`` 1, followers between
Overrun and follower 1 to 3 headers behind     Finding 9
the packet ahead, whose header length only
the stored context overrules
Held packet's replay swept over 8 cycles       Finding 9, plan
around an overrun hit, and a held overrun's
replay swept around a follower
Overrun packet that misses while its message   Finding 8
completes
Late packet after a completed message, new     Findings 11 and 13
message before and after it
Retransmission of an overrun packet while      Finding 14
errored and after ``CLEAR`` and a new message
Overlapping packets past the length, then      Finding 20
``CLEAR``
Flush with an errored context's packet held,   Finding 15
and with a held overrun on a marked request
Ring reset, then ``STATUS`` bit 16 read as 1   Plan, finding 17
``CLEAR`` written before a held overrun, with  Model case 1
a packet of the message admitted after it
Core reset amid overruns, a packet of          Findings 16 and 25
message 5 first after it, ``STATUS`` read
``CLEAR`` of an idle and an open context with  Findings 12 and 18
another message held, flag still clear
Error response to a held packet past its       Finding 21
message, flag still clear
``CLEAR`` of an errored context with another   Finding 12
message held
Core reset while idle clears the flag          Plan, finding 25
=============================================  ======================================

Three outcomes are free and are accepted either way. In the swept replays
the held packet or the follower is placed or dropped by its timing. In
the model case the packet admitted after the ``CLEAR`` write may be placed
before the overrun, dropped, or placed after the clear as a new message
with its own completion. The section 9 rules allow the last outcome, which
is the hazard that the model case shows, and the bench does not check the
drain extension that the model proposes.

4.4 Runs and results
--------------------

``design.json`` of the copy has twelve runs: the eleven runs of the base
and ``overrun``. The results below are from the
sign-off command's lock, design, bench, coverage and mutants checks, as
``make ci-eco-function`` runs them, on ``rtl.patch`` as it stands in the
repository and on the bench files of the repository with ``bench.patch``.

=========================  ==================================  ==================================
Check                      Release 1.1 (RTL of e796955)        Release 1.0
=========================  ==================================  ==================================
lock, design, bench        Pass, twelve runs,                  Pass, twelve runs,
                           ``hit_latency_cycles`` 5 (7 at      ``hit_latency_cycles`` 5 (7 at
                           most), ``hit_beats_per_cycle`` 1.0  most), ``hit_beats_per_cycle`` 1.0
Coverage                   923 of 923 lines, 380 of 380        922 of 922 lines, 383 of 383
                           branches                            branches
Mutants, all               26 of 30 caught, one proved         27 of 30 caught, one proved
                           equivalent                          equivalent
Mutants, control           19 of 20 caught                     20 of 20 caught, one proved
                                                               equivalent
=========================  ==================================  ==================================

In release 1.1 the survivors are those of the base revision (the rxpe
README, section 5): the filter's read enable and the flush count bit
below, two that come with the SRAM clock gates (a gate's clock inverted,
and a read enable stuck at 1 behind its own gate), and, among the control
mutants, the clearing of the sweep index at a flush start. The release
1.0 survivors were these, each equivalent at every port:

* ``filter.high_ways.read_enable`` stuck at 1 reads rows whose data no
  compare uses.
* ``contexts.banks[5].context_bank.read_enable`` stuck at 1 also reads a
  row written on the same edge, and the bypass then supplies the word, so
  the unknown read data is never used.
* Bit 4 of ``ring.core_half.flush_count`` stuck at 0 needs 16 ``FLUSH``
  writes not yet sent, which the ring cannot hold.

Before the queue-credit runs of the base bench were added, a fourth
survivor (``replay_valid | clear_waiting`` stuck at 1 in
``header_pipeline.queue_claimed``) reserved one queue entry more. It is now
caught. A second draw (``--seed 2``) caught 29 of 30 and 19 of 20. Its two
survivors are in the status crossing's sending end, which the change does
not touch: the load no longer waits for the request to fall, and the guard
after a core reset is inverted. As read in the RTL, both only change which
status snapshot the ring captures in a window where either is allowed. No
run was written for them, and neither was proved equivalent.

4.5 Checks seen to fail
-----------------------

Each new check was seen to fail on a wrong design. The first line is the
base RTL, and the others are faults planted one at a time in a copy of an
RTL change written only to develop the bench, which is not kept. Each was
run with ``+test=overrun``, before the revision bit in ``STATUS`` was
added to both patches.

==========================================  ====================================================
Fault                                       First failure
==========================================  ====================================================
Base RTL, no overrun check                  burst at ecc3f8200c00 with awlen 15 matches no
                                            placed packet
Overrun completion with status 0            completion 4 of this reset: ...bb8005, expected
                                            ...bb8405
No errored state                            completion 10 of this reset: unexpected record of
                                            message 10
Flag cleared by ``CLEAR``                   ring read of register 03 returned 00000001,
                                            expected 00010001
Flag kept through a core reset              ring read of register 03 returned 00010001,
                                            expected 00000001
Offset plus length in 24 bits               burst at 6bf7e9fff000 with awlen 63 matches no
                                            placed packet
Overrun completion released at once         completion of msg 10 released with 0 of its 1
                                            bursts answered
Overrun counted in ``PACKETS``              ring read of register 04 returned 00000005,
                                            expected 00000004
Dropped hit not inserted in the filter      burst at f2d7d4200800 with awlen 31 matches no
                                            placed packet
Overrun at offset plus length equal         unexpected completion ... msg 1000 status 1
Check on the stored word, without bypass    burst at ecc3f8200080 with awlen 1 matches no
                                            placed packet
Check against the header's length only      burst at ecc3f8200080 with awlen 1 matches no
                                            placed packet
``CLEAR`` of an errored context keeps it    hang at record 88, 1 completions missing
Error response replay checked for overrun   completion 9 of this reset: status 1 for message 82
==========================================  ====================================================

4.6 Open points
---------------

* The wrap of an errored count to zero (finding 6) is not run by the late
  change's bench, and the late change leaves such a context idle. The
  metal revision sets the errored count's bit 0 and its bench runs the
  wrap in 271,507 cycles (section 5).
* A ``CLEAR`` written just before a ring reset (finding 17) is not run,
  because whether it is lost is free.
* The STATUS reads right after a ring reset or a core reset, which may
  return either value of bit 16 (findings 16 to 18), are not made. Only
  the reads after the refresh are checked.
* Packets of a message that arrive while its ``CLEAR`` is carried out have
  no defined outcome, so the model case accepts every outcome for them.

5. ECO stage
============

``make eco`` makes the change on the routed base database as the rxpe
design specification, section 9.3, describes, in the steps below. Each
writes into ``build/eco/``.

=====================================  ===============================================================
Step                                   What it does
=====================================  ===============================================================
``eco-src`` (``eco.mk``)               Copy of the frozen sources with both patches applied
``eco-synth``                          Synthesis of the patched RTL with the base script; this is
                                       ``files.synth`` of the late change's sign-off
``report_arrivals.tcl``                Latest arrival at every cell output of the base, at SS
``scripts/eco_patch.py``               Both netlists simulated from the same random register, macro
                                       and port values; the edits as Tcl (``edits.tcl``) and a report
                                       (``reports/eco_patch.txt``)
``flow/eco.tcl``                       The edits on the routed base, dead gates swept, new registers
                                       on a clock leaf and in a scan chain, legal places with every
                                       base cell held, routing of the changed nets, repair on the
                                       extracted routes, fill; ``eco.json`` holds the counts and the
                                       timing before and after
GDS merge                              As for the base
=====================================  ===============================================================

``eco_patch.py`` refuses its own edits in two cases, each seen to fail
once. It simulates the netlist as the edits leave it, and stops when an
endpoint then differs from the patched netlist: a mended hook that took
its old value from before the hooks below it had changed left 1,104
endpoints wrong. It walks the edited netlist for loops of gates, and
stops on one: with the rule that keeps a mending net from lying behind
the net it replaces taken out, it reported the loop through ``eco_146``.
Both checks rest on random patterns, and the proof is the sign-off
command's equivalence check of the final netlist against the patched
synthesis.

The hooks are mended before the new registers' logic is built. A hook
that is driven anew keeps its old driver on the net of its name, so logic
that needs the hook's new value takes it from the hook's edit and never
from that net. The metal revision's count hook is under dont_touch and is
never reused. A layout net serves the new logic only if it arrives in time
for the new gates behind it, each taken at 20 ps at SS.

On the first base layout of release 1.1 the first check stopped the ECO:
57 endpoints of the context table's L2 to D3 stage differed from the
patched netlist. The base's timing repair had written the context word's
select anew from ``header_pipeline.counted`` and the clear flag, the
inputs of the ``count_write`` hook, so the select no longer read the hook
and driving the hook anew could not reach it. The base flow now keeps the
gates that drive the hooks (floorplan stage), and the late change's patch
follows from the hooks again; ``flow/eco.tcl`` lifts that hold with the
hooks' own.

6. Metal revision
=================

``metal/rtl.patch`` and ``metal/bench.patch`` apply on top of the late
change's patches (``metal.mk``). The RTL patch drives the count hook's
second input from the overrun register, so an overrun sets bit 0 of the
errored count, and gives the ID register revision 2 (rxpe interface
specification, section 9).

The bench patch adds the wrap case. Message 700, of expected length
0xFFFFFF, takes 4,095 packets of 4 KB at offsets 0 to 0xFFE000, which bring
its count to 0xFFF000, and then an overrun of 4 KB at 0xFFF000, whose count
plus length wraps to exactly 0. A packet right behind the overrun (on the
bypass) and one after a pause (from the table) must both be dropped with
no burst and no completion; a ``CLEAR`` must complete with status 3,
length 0 and the handle; a new message on ID 700 must complete; and the
register read at the end expects ID 0x5250_0002. The case runs on real
traffic, because the sign-off's design check bars a bench that reaches
inside the design. Each filler packet sends one beat and is padded to 64,
so the host still writes 64 beats a packet, at a twentieth of the
generator's time and the model's memory, and only the first beat of each
filler carries data that the bench checks.

The sign-off command takes at most twelve runs, and the late change has
twelve. The overrun run therefore becomes ``+test=overruns`` (seed 14),
which runs the wrap case, then a core and ring reset, then the late
change's overrun case (4,743 records, 288,683 cycles). The model reads ID
0x5250_0002 and sets bit 0 of an errored count; the case files of the
other runs differ from the late change's only in the ID value. The bench's
wait for the completions walks them only once the rest has settled, which
took the Verilator runs from 18.9 s to 8.9 s with every cycle count
unchanged.

``make metal-bench-late`` builds the late change's RTL with the metal
bench and runs the wrap case alone; it passes only if the case fails with
the line of ``tests/faults/metal_wrap.expected``, which names the burst of
the packet behind the overrun, placed as the first of a new message. The
same target fails when the metal RTL patch is added to its list.
