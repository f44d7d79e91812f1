.. ----------------------------------------------------------------------
.. 014-port-faults.rst  Three port faults mended, all levels again
.. ----------------------------------------------------------------------

==========================================================
Run 014: three port faults mended and the levels rebuilt
==========================================================

1. Faults and mends
===================

Three faults were seen at the ports of the metal revision, at
``MISS_DEPTH`` 4 and 12. Their causes lie in the base RTL, so all three
levels carried them. Each is mended at its cause, each has a bench case
that fails on the RTL before the mend and passes after it, and the three
mends went through the layout together: a new run of the base, the late
change made again as an ECO on it, and the metal revision made again on
that.

=================================  ======================================  ======================================
Fault                              Cause                                   Mend
=================================  ======================================  ======================================
One-packet messages taken at 16    Each packet holds a completion queue    Completion queue of 24 entries, which
in 17 cycles (0.9416 a cycle)      entry from its first beat until its     covers the loop with 7 cycles of write
with the earliest write responses  completion's handshake, 17 cycles,      response delay to spare (rxpe interface
                                   and the queue had 16                    specification, sections 3.3 and 3.4)
A FLUSH or CLEAR executed up to    The ring node held unsent writes        A reset notice from the core; the ring
12 core cycles before a core       through the core reset and sent them    half drops what it holds when the
reset carried out after it; a      after it, and the stale clear then      notice arrives and marks later
CLEAR in the init sweep then       made the core drop the next request     transfers; a later CLEAR replaces one
lost                                                                       not yet started (sections 4.7 and 6.3)
A CLEAR starved for as long as a   The clear took L1 only when no fill,    The clear goes after a header that has
stream of misses lasts             replay or waiting header wanted it      waited a cycle and ahead of fills and
                                                                           replays (rxpe design specification,
                                                                           sections 5.5 and 5.6)
=================================  ======================================  ======================================

The reset notice is a new crossing, a level into a two-flop synchronizer
on ``ring_clk``. It is listed in the three sign-off configurations and
bounded with the other crossings in the constraints. The crossing cannot
tell whether a write executed in the ``ring_clk`` cycle in which ``rst_n``
falls, or in the next three, came before the reset or after it, so the
interface specification states that window; a CLEAR inside it is either
carried out or lost, and a later CLEAR replaces it if it has not started.

2. Bench cases
==============

Three cases were added to the bench, written from the interface
specification by its generator, each against its fault. The sign-off
command takes at most twelve bench runs, and the base had twelve, so the
three share one run (``port_rules``, seed 15), and ``core_reset``,
``ring_reset`` and ``config`` now share another (``resets``, seed 8), each
case after a core reset and a ring reset, as the late change had joined
two of them before. Every single case's file is still written, and each
joined run checks each of its cases in full. Every case file is
byte-identical to the one before except ``review.hex``, whose queue-credit
block fills the completion queue to the reference model's depth, now 24. The late change adds ``overrun`` as the twelfth run.

=================  ==============================================  ==================================  ==================================
Case               What it checks                                  RTL before the mend                 Mended RTL
=================  ==============================================  ==================================  ==================================
``message_rate``   6,000 one-packet 64-byte messages on one        ``BENCH FAIL 6000 one-packet        6,000 packets in 6,000 cycles
                   cached key, IDs 1 to 1,000 in turn, each write  messages took 6374 cycles, 0.9413   (1.0000) at every delay from 0 to 7
                   response 0 to 7 cycles after the earliest;      a cycle, at least 0.999 needed``
                   at least 0.999 first beats a cycle
``reset_window``   180 rounds: FLUSH or CLEAR executed 0 to 15     ``BENCH FAIL CLEAR of msg 101,      100 writes that must be lost were
                   core cycles before ``rst_n`` falls (each at     executed 47 cycles after rst_n      lost, 6 that must be carried out
                   five points of the ring node's transfer), 0 to  rose in the init sweep, has no      were, and of the 72 in the window
                   5 after it, and from the first ring edge after  completion 1500 cycles after the    the CLEARs were lost and the
                   a 10-cycle reset; a CLEAR in the init sweep     reset``                             FLUSHes executed 12.7 and 15.4 ns
                   and the reopened message must complete                                              after the fall carried out
``clear_traffic``  One-beat misses back to back, responses after   ``BENCH FAIL CLEAR of msg 1000 has  Status 3 after 80, 70, 63 and 74
                   1 to 7 cycles, then 11, 21 and 31; the CLEAR's  no status 3 completion 300 cycles   cycles, the misses going on for
                   status 3 within 300 cycles of its execution     after it was executed``             3,781 to 5,976 cycles after it
=================  ==============================================  ==================================  ==================================

The figures of the last column are from the three cases run one by one
on the mended RTL of 79a581f in the bench's own Verilator build; the
joined run ``port_rules`` then passed in every level's sign-off (runs
014b to 014e). The base bench refuses host bytes written twice, so in the
base the ``message_rate`` packets lie at consecutive offsets; in the late change
and the metal revision, whose overrun check refuses them there, they lie
at offset 0 as the fault's report has them. ``reset_window`` classes each
write by the ring edge that executed it against the time ``rst_n`` fell,
and widens the window by a ring cycle so that the class holds on either
side of an edge. ``make depth12`` runs the three cases on a copy of the
sources with ``MISS_DEPTH`` 12: all three failed on the RTL before the
mend and passed on the mended RTL. At ``MISS_DEPTH`` 4 the fixed delays
of 11, 21 and 31 cycles did not starve the clear on the RTL before the
mend (status 3 after 49 to 95 cycles); only the 1-to-7 round failed there.

With the new cases, coverage stayed at 100% of lines and branches and
the mutants at 26 of 30 and 19 of 20 in each revision. The control
survivor is now the ring half's ``config_data`` loaded in every cycle
rather than on a transfer's load. As read in the RTL, it changes nothing
at the ports, and no proof was run: the core captures a transfer two ``clk`` cycles after its request rises,
inside the ``ring_clk`` cycle of the load, and a request still up when
the core leaves reset is answered without a capture. A trial case of
three CLEARs on a quiet block, not kept, passed on it as on the design.

3. Runs
=======

The runs below built the three levels at 8 threads from the working tree
of the commits named and ran the whole sign-off of each.

=====  ==========  ==========================================================
Run    Commit      What ran
=====  ==========  ==========================================================
014a   3274d64 to  ``make finish eco metal``: the base from synthesis to GDS,
       79a581f     the late change as an ECO on it (three attempts, section
                   5), the metal revision on the late change
014b   79df38c     ``make signoff SIGNOFF_ARGS=--record``, base, and its own
                   checks
014c   79df38c     The same, late change
014d   79df38c     The same, metal revision
014e   0b0ca30     ``signoff run signoff/rxpe_eco.toml -j 4``, the late
                   change's whole sign-off again with its frozen exceptions
                   corrected, on the same build, beside run 014d
=====  ==========  ==========================================================

Commit 79df38c differs from 79a581f in the bench, its cases and the
late change's and metal revision's bench patches, which the layout does
not read, and in documents. The layout stages were marked up to date by
``make -t`` after the bench changes rewrote the design description, and
the three final DEFs kept their checksums.

4. Base
=======

The base ran from synthesis to GDS with the flow of release 1.2 and no
setting changed. The table sets its sign-off figures (run 014b) beside
release 1.2's (run 013b).

=================================  ====================  ====================
Figure                             Release 1.2 (013b)    Run 014b
=================================  ====================  ====================
Setup slack at SS                  +48.8 ps              +48.4 ps
Hold slack at SS and FF            +29.7 and +9.5 ps     +28.5 and +9.9 ps
Synthesized cells                  43,762                45,469
Placed cells (spares)              54,586 (675)          58,865 (648)
Cell area                          9,396.4 um2           10,113.8 um2
Hold buffers                       2,983                 3,813
Port registers from the mean, SS   30.6 ps               38.9 ps
IR drop, VDD and VSS               2.66% and 2.40%       2.66% and 2.42%
Power, workload at TT              172.2 mW              172.5 mW
SLVT cells                         0.8%                  0.8%
=================================  ====================  ====================

The eight more slots of the completion queue account for the 1,707 more
synthesized cells. The hold buffers rose mostly on the ingress inputs
(1,472 against 663), where the port registers stand further from the
tree's mean arrival; 24 spare islands found room on the grid against 25,
so 648 spares stand against 675. No layout was tried to bring the hold
buffers back, since every target was met and a new layout would have
needed the whole sign-off again.

5. Late change
==============

The late change was made again as an ECO on run 014a's routed base.
Three attempts were needed.

#. The patch search stopped at its own check: the edits left the errored
   and overrun registers' inputs unlike the patched netlist. Their logic
   reused the old driver of a hook (``contexts.written_word``) that the
   edits drive anew, whose net keeps the old value. The search now mends
   the hooks before it builds the new registers' logic, and takes a
   hook's value only from the hook's own edit. The ECO stage then stopped
   on ``ODB-0373``: the edits loaded the metal revision's count hook
   ``contexts.written_count_low``, which is under dont_touch, so the
   metal hooks are now never reused.
#. The change then took 239 cells and the repair resized 27 (266 against
   the budget of 250). After the edits setup stood at -247 ps and the
   repair brought it to +12.4 ps. The errored flag's logic was copied in
   50 gates, because the arrival filter, which takes every new gate at 30
   ps, refused the layout nets that already carry it.
#. With each new gate taken at 20 ps, the errored flag's logic took 14
   gates: 213 cells added and 21 resized (234), 19 removed, none moved;
   setup -243 ps after the edits and +14.6 ps after the repair in the
   flow's own timing, hold +10.1 ps at FF.

The sign-off command counts the same: ``eco_cells`` 234 of 250 and
``cells_moved`` 0 of 400. Its setup slack is +27.9 ps at SS (release 1.2:
+25.3 ps) and its hold slack +9.9 ps at FF (+9.0 ps).

6. Metal revision
=================

The metal change was made again on the late change of run 014a. This
time the patch took a spare: the inverter that the count hook needs is
the spare ``spare_02_INVx2_0``, 2.86 um from the place the patch gives
it, and the revision bits moved to their other ties. No cell was added,
removed, resized or moved. Six nets were routed again, on M1 to M4 and
V1 to V3 alone (``make metal-report``)::

    cells added 0, removed 0, resized 0, moved 0
    nets routed again 6: contexts.count_low_tie.low contexts.d3_overrun$_DFF_P__QN
      metal_spare_02_INVx2_0_Y ring.ring_half.revision_bits\[0\].tie.low
      ring.ring_half.revision_bits\[1\].tie.high spare_02_tie_low_0
    layers changed M1 (8 nets), M2 (8 nets), M3 (8 nets), M4 (3 nets), V1 (8 nets), V2 (8 nets), V3 (3 nets)
    spares used INV 1
    worst setup at SS: before 14.565185 ps, after 14.345214 ps
    worst hold at FF: before 22.829269 ps, after 22.829269 ps

7. Sign-off
===========

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran the whole sign-off
of the three levels one after the other, then the own checks of each.

===============  ==========================================================
Run              Verdict
===============  ==========================================================
014b, base       SIGNOFF PASS, 29 passed; not applicable: frozen, antenna,
                 rebuilt, levels, record
014c, late       SIGNOFF FAIL, 28 passed; failed: frozen. Every other check
change           passed, the goals among them (``eco_cells`` 234)
014e, late       SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt,
                 levels, faults. Record 18 of 18 equal to 014c
change again
014d, metal      SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt,
                 levels, faults, record
revision
===============  ==========================================================

Run 014c failed its frozen check on the configuration, not on the
layout: the exception list still named the gates that the change swept
on release 1.2's base and the packet-length registers that its repair had
resized there, none of which exist or change on the new base, and did not
name the 19 cells swept on it::

    FAIL  frozen       5 of 7 items passed, 362 s
            fail placement: 19 changes: _048324_ (removed), _066797_ (removed), ...
            fail listed: 9 frozen.except names that match no change: header_pipeline.l1_packet_length*, _046726_, ...

The list now names the 19 cells, read from the two layouts, and run 014e
is the whole sign-off of the late change again on the same build, with
the corrected configuration and without ``--record``, so that its record
check compares every figure with run 014c's. It ran beside run 014d at
four cores.

Lines from the base's report (014b)::

    signoff 1.6d: rxpe (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  crossings    6 of 6 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 1209 s
    PASS  exceptions   3 of 3 items passed, 3363 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 186 s
    figures: bench_hit_beats_per_cycle=1 bench_hit_latency_cycles=5 synth_cells=45469
      die_area_um2=33291 core_area_um2=31691 cell_area_um2=10114 wire_length_um=6.5058e+05
      power_mw=172.5 period_ns=0.909 setup_slack_ns=0.048351 hold_slack_ns=0.00995
      timed_endpoints=85829 exceptions=11 excepted_endpoints=33670 max_delays_ns=5.909
    SIGNOFF PASS rxpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Lines from the metal revision's report (014d)::

    signoff 1.6d: rxpe_metal (block, asap7)
    PASS  frozen       16 of 16 items passed, 590 s
    PASS  equiv        6 of 6 items passed, 426 s
    PASS  mutants      2 of 2 items passed, 1504 s
    PASS  exceptions   3 of 3 items passed, 4370 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: bench_hit_beats_per_cycle=1 bench_hit_latency_cycles=5 synth_cells=44538
      die_area_um2=33291 core_area_um2=31691 cell_area_um2=10140 wire_length_um=6.5577e+05
      power_mw=172.55 period_ns=0.909 setup_slack_ns=0.025996 hold_slack_ns=0.00995
      timed_endpoints=85904 exceptions=11 excepted_endpoints=33700 max_delays_ns=5.909
    SIGNOFF PASS rxpe_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lines from the late change's second report (014e)::

    signoff 1.6d: rxpe_eco (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 550 s
    PASS  equiv        6 of 6 items passed, 1558 s
    PASS  exceptions   3 of 3 items passed, 4928 s
    PASS  mutants      2 of 2 items passed, 5232 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_hit_beats_per_cycle=1 bench_hit_latency_cycles=5 synth_cells=44682
      die_area_um2=33291 core_area_um2=31691 cell_area_um2=10140 wire_length_um=6.5576e+05
      power_mw=172.55 period_ns=0.909 setup_slack_ns=0.02785 hold_slack_ns=0.00995
      timed_endpoints=85904 exceptions=11 excepted_endpoints=33700 max_delays_ns=5.909
      eco_cells=234
    SIGNOFF PASS rxpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks ran after the three sign-off runs. On the late change and
the metal revision, scan shift, the four-state reset check and the
targets passed. On the base, the scan shift, the reset check and the
targets passed and their failing cases failed as expected, but the spare
check stopped on the metal change's mapping report, whose summary line
``used INV 1`` it did not parse (the first change to use a spare), and
the spare check's failing case missed its expected line, which named
release 1.2's coordinates of the moved spare. With the parser reading
that line and the expected line free of coordinates, ``make check-spares``
and ``make check-spares-case`` passed on the same build::

    SCAN PASS 17 chains, 1255 shifts at 10 ns             (base)
    SCAN FAIL 1 of 17 chains / cut scan chain fails as expected
    XCHECK PASS 382 clk and 69 ring_clk cycles            (base, RTL and netlist)
    XCHECK FAIL 2 outputs unknown after reset / missing reset fails as expected
    check_targets: PASS (0 faults) / slvt_heavy fails as expected
    spares: build/metal/final.def: 552 spares and 96 island ties; 551 spares on their ties,
      1 used by a metal change
    check_spares: PASS (0 faults) / damaged spares fail as expected
    SCAN PASS 17 chains, 1265 shifts at 10 ns             (late change, metal revision)
    XCHECK PASS 373 clk and 67 ring_clk cycles            (late change, metal revision)
    check_targets: PASS (0 faults)                        (late change, metal revision)

CI (``.ci/run`` with an empty HOME) passed on clean clones of 79df38c
(27 minutes, the levels' function checks one after the other), 454537b
(8.7 minutes, three make targets at a time) and babe2eb (11.0 minutes),
each beside a whole sign-off.

8. Not run or open
==================

* No release run (``--release`` on a clean clone) was made of this
  revision.
* The base's hold buffers rose from 2,983 to 3,813 and its port registers
  stand 38.9 ps from the clock tree's mean at SS (limit 45.45 ps); no
  layout was tried to bring them back.
* The window of the reset notice and the case of two core resets less
  than 12 ``ring_clk`` cycles apart are stated in the interface
  specification, section 6.3; ``reset_window`` runs no such pair of
  resets.
* The new cases run in the sign-off's bench at ``MISS_DEPTH`` 4 only;
  ``make depth12`` ran them at 12 in the four-state simulator, outside
  the sign-off and CI.
* The late change's whole sign-off passed only on its second run (014e),
  after its frozen exception list was corrected; run 014c is kept as the
  record run of its figures.
