.. ----------------------------------------------------------------------
.. 013-release-1.2-runs.rst  Record and release runs of release 1.2
.. ----------------------------------------------------------------------

==============================================
Run 013: record and release runs, release 1.2
==============================================

1. Runs
=======

Run 012 signed off the three levels of release 1.2 on the working build
of d80788e, whose base held +8.54 ps at FF, 0.06 ps short of release
1.1. Commit 6ddfdb6 buffers each register that captures an input port
under 12 ps at FF. The runs below made the records again on a clean
build with that change, and then the release runs.

=====  ==============  =======================================================
Run    Commit          What ran
=====  ==============  =======================================================
013a   7d05be5         A clean clone built the three levels to GDS at 8
                       threads with ``make``. The late change moved one cell
                       that the frozen exceptions did not list (section 3);
                       commit 7f0cbee lists it, and changes nothing that
                       the build reads
013b   7d05be5 build,  ``signoff run signoff/rxpe.toml --record`` on the base
       7f0cbee config
013c   same            ``signoff run signoff/rxpe_eco.toml --record`` on the
                       late change
013d   same            ``signoff run signoff/rxpe_metal.toml --record`` on the
                       metal revision
013e   653e1b6         A clean clone of the commit that holds the records ran
                       ``make signoff THREADS=8 SIGNOFF_ARGS=--release``: it
                       built the three levels from its committed files, ran
                       the whole sign-off of each with ``--release`` one
                       after the other (013e the base, 013f the late change,
                       013g the metal revision), and then the own checks of
                       each
013f   same            The late change's release sign-off in that run
013g   same            The metal revision's release sign-off in that run
=====  ==============  =======================================================

Commits 7d05be5 to 653e1b6 change only records, documents and
the late change's frozen exception list, none of which a build stage
reads. Two release runs came before runs 013e to 013g and are not the
release's:

* On a clean clone of 2af7d20 the run was cut off by a machine stop
  during the base's sign-off and left no report.
* On a clean clone of 3e985c3 the base's sign-off with ``--release``
  gave SIGNOFF PASS with 29 checks, its figures equal to run 013b's, but
  the clone's folder had no locked limits beside it, so the lock check
  was not applicable and compared nothing. The run was stopped during
  the late change's sign-off, and run 013e ran on a clone whose folder
  has them. The three final DEFs of the 3e985c3 build and of run 013e's
  build are byte-equal (md5sum).

2. Verdicts
===========

Runs 013b to 013d gave SIGNOFF PASS with ``--record`` (sections 4 and
5). The release run (013e to 013g) on the clean clone of 653e1b6 built the
three levels in about 8 minutes; their final DEFs are byte-equal to
those of the 3e985c3 build (section 1). The whole sign-off of each level
with ``--release`` gave SIGNOFF PASS with 30 checks, every figure equal
to the record of runs 013b to 013d (the record check passed 17, 18 and
17 items), in 42, 43 and 37 minutes one after the other. The own checks
then passed on each level: scan shift through the 17 chains (1,187
shifts in the base, 1,199 in the later revisions), the four-state reset
check of the RTL and the netlist (382 and 373 clk cycles), and the
targets check; the base's failing cases (a cut chain, a missing reset,
an SLVT-heavy layout) failed as expected. No step of the run failed.

Lines from the base's release report::

    signoff 1.6d: rxpe (block, asap7)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 674 s
    PASS  exceptions   3 of 3 items passed, 2376 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 130 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_hit_beats_per_cycle=1 bench_hit_latency_cycles=5
      synth_cells=43762 die_area_um2=33291 core_area_um2=31691
      cell_area_um2=9396.4 wire_length_um=6.1311e+05 power_mw=172.23
      period_ns=0.909 setup_slack_ns=0.048792 hold_slack_ns=0.009495
      timed_endpoints=81029 exceptions=11 excepted_endpoints=31454
      max_delays_ns=5.909
    SIGNOFF PASS rxpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lines from the late change's release report::

    signoff 1.6d: rxpe_eco (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  frozen       7 of 7 items passed, 415 s
    PASS  exceptions   3 of 3 items passed, 2588 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_hit_beats_per_cycle=1 bench_hit_latency_cycles=5
      synth_cells=43643 die_area_um2=33291 core_area_um2=31691
      cell_area_um2=9423.2 wire_length_um=6.182e+05 power_mw=172.28
      period_ns=0.909 setup_slack_ns=0.025302 hold_slack_ns=0.009024
      timed_endpoints=81104 exceptions=11 excepted_endpoints=31484
      max_delays_ns=5.909 eco_cells=221
    SIGNOFF PASS rxpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lines from the metal revision's release report::

    signoff 1.6d: rxpe_metal (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  frozen       16 of 16 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 318 s
    PASS  exceptions   3 of 3 items passed, 2212 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_hit_beats_per_cycle=1 bench_hit_latency_cycles=5
      synth_cells=43045 die_area_um2=33291 core_area_um2=31691
      cell_area_um2=9423.2 wire_length_um=6.1821e+05 power_mw=172.28
      period_ns=0.909 setup_slack_ns=0.024852 hold_slack_ns=0.009189
      timed_endpoints=81104 exceptions=11 excepted_endpoints=31484
      max_delays_ns=5.909
    SIGNOFF PASS rxpe_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lines from the own checks::

    SCAN PASS 17 chains, 1187 shifts at 10 ns          (base)
    SCAN FAIL 1 of 17 chains / cut scan chain fails as expected
    XCHECK PASS 382 clk and 69 ring_clk cycles         (base, RTL and netlist)
    XCHECK FAIL 2 outputs unknown after reset / missing reset fails as expected
    check_targets: PASS (0 faults) / slvt_heavy fails as expected
    SCAN PASS 17 chains, 1199 shifts at 10 ns          (late change, metal revision)
    XCHECK PASS 373 clk and 67 ring_clk cycles         (late change, metal revision)
    check_targets: PASS (0 faults)                     (late change, metal revision)

CI (``.ci/run`` with an empty HOME) passed on a clean clone of e175a69
(exit 0, 20.5 minutes, beside the late change's sign-off): the three
levels' benches, coverage and mutants at the limits' bars, the metal
bench's wrap case failing on the late RTL as expected, the placed and
floorplan checks and their failing case, the early sign-off and the
equivalence of the placed netlist. CI passed again on clean clones of
d83b25c (17.3 minutes) and bad0670 (16.6 minutes), with exit status 0.

3. Late change's frozen set
===========================

On the clean build of 7d05be5 the late change's frozen check failed on
one cell: the register ``header_pipeline.l1_packet_length[2]``, which feeds
the overrun check's add, moved from (124.74, 61.56) to (127.116, 65.88)
um. The change's setup repair upsized it (one of the 15 resized cells),
and the legalization lets new and resized cells move. The exceptions now
name the packet-length registers with that reason, and the check passed
(7 of 7 items) in run 013c. The ECO stage's count (``cells_moved`` 1 of
at most 400) had counted it already.

4. Base and late change against release 1.1
===========================================

Figures of the whole sign-off runs 013b and 013c beside release 1.1's
(run 010g, confirmed by run 011) and run 012's record runs on d80788e.
Placed cells and the SLVT share are from ``make check-targets``, hold
buffers from ``make hold-report`` on the base, each on run 013a's build.

===============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                           1.1 base    012c base   013b base   1.1 late    012d late   013c late
===============================  ==========  ==========  ==========  ==========  ==========  ==========
Setup at SS                      +41.3 ps    +48.5 ps    +48.8 ps    +24.5 ps    +27.4 ps    +25.3 ps
Hold at SS                       +25.0 ps    +29.4 ps    +29.7 ps    +25.0 ps    +30.0 ps    +28.9 ps
Hold at FF                       +8.6 ps     +8.54 ps    +9.5 ps     +8.7 ps     +9.2 ps     +9.0 ps
Port registers from the mean     40.0 ps     30.6 ps     30.6 ps     40.2 ps     30.7 ps     30.7 ps
at SS (limit 45.45 ps)
IR drop, VDD/VSS                 2.66/2.54%  2.66/2.40%  2.66/2.40%  2.66/2.54%  2.66/2.40%  2.66/2.40%
SLVT share                       2.9%        0.8%        0.8%        3.1%        1.0%        1.0%
Power, workload at TT            172.4 mW    172.2 mW    172.2 mW    172.4 mW    172.3 mW    172.3 mW
Placed cells                     56,910      54,570      54,586      57,112      54,768      54,784
Cell area (um2)                  9,438.7     9,395.2     9,396.4     9,466       9,422.1     9,423.2
Hold buffers                     3,304       2,967       2,983       n/a         n/a         n/a
ECO cells added and resized      n/a         n/a         n/a         216 and 28  206 and 15  206 and 15
Cells moved (at most 400)        n/a         n/a         n/a         2           0           1
===============================  ==========  ==========  ==========  ==========  ==========  ==========

Every figure of both revisions meets or betters release 1.1's. The base's
hold at FF is +9.5 ps (release 1.1: +8.6 ps), set by the pass-through
input ``pt_in[177]``, and the late change's +9.0 ps (+8.7 ps) by the same
input. The late change's worst setup path runs from the overrun register
to the writer's queue count, +25.3 ps against +24.5 ps.

Hold buffers by the class of their worst endpoint (``make hold-report``):

====================  ========  ==========  ==========
Class                 1.1 base  012c base   013a base
====================  ========  ==========  ==========
Pass-through inputs   627       859         870
Ingress inputs        1,330     660         663
Between registers     877       660         660
Scan links            330       334         334
SRAM write data       102       369         369
Others                38        85          87
Total                 3,304     2,967       2,983
====================  ========  ==========  ==========

The 16 port buffers of commit 6ddfdb6 are the whole difference between
runs 012c and 013a: 11 on pass-through inputs, 3 on ingress inputs and 2
among the others. The total is 9.7% under release 1.1's.

5. Metal change
===============

The metal change of run 013a took the late change's final layout of the
same build, and found the same patch as run 012: the count hook's second
input leaves its tie for the net of the inverter ``eco_164`` of the
overrun register, which the late change holds wired on M1 to M4, and
revision bits 0 and 1 move to their other ties. ``make metal-report``
gave the figures below on run 013a's build.

=====================================  ==========================================
Figure                                 Run 013a
=====================================  ==========================================
Cells added, removed, resized, moved   0, 0, 0, 0
Nets routed again                      4: the hook's old tie net, the tapped
                                       inverter's net, and the two revision
                                       bits' nets
Nets whose wiring changed              6
Layers changed                         M1 (6 nets), M2 (6), M3 (4), M4 (1);
                                       V1 (6), V2 (4), V3 (1)
Spares used                            none
Spares left within 30 um of the        138: AND2 12, AO21 6, AO22 6, AOI21 6,
count-update stage                     BUF 6, INV 12, NAND2 12, NAND3 6, NOR2 12,
                                       NOR3 6, OA21 6, OAI21 6, OR2 12, SDFH 6,
                                       XNOR2 12, XOR2 12
Worst setup at SS, 241 endpoints       +16.84 ps before, +16.83 ps after
behind the touched nets (flow)
Worst hold at FF, same endpoints       +23.78 ps before and after
=====================================  ==========================================

The whole sign-off of the metal revision (run 013d) passed: frozen found
base layers, ports, pins, pin order, outline and clock tree unchanged and
no change on V4 to M9; cells added, removed, resized and moved 0 (goals
at most 0); 6 nets rerouted by the check's count; setup +24.9 ps at SS
(+25.3 ps in the late change, on the same path from the overrun
register), hold +28.9 ps at SS and +9.2 ps at FF; IR drop 2.66% and
2.40%; 172.3 mW; coverage 100% of 925 lines and 382 branches; mutants 26
of 30 and 19 of 20.

6. Not run or open
==================

* The first metal change used no spare gate: its patch reused an
  inverter of the overrun register that the late change holds. The spare
  mapping and the routing of spare connections ran on a three-gate test
  patch (``make metal-spare-case``) in run 012, and were not run again
  here. Mapping a patch onto the islands' functions alone is not built,
  and a patch that taps a net wired above M4 stops the stage.
* Holding every other net as fixed wiring drops the clock nets' wider
  spacing rule; obstructions restore it only near the changed nets' pins.
* Unchanged from release 1.1: four mutant survivors in each revision (26
  of 30, each equivalent at every port), the late change's patch proved
  only by the sign-off equivalence check, the drc check's sampled windows
  (72 of 360), ``scan_out`` outside the four-state reset check, both
  resets held together at power-on, and the late-change and metal benches'
  limits (README, section 5).
* The spare check (``make check-spares``, ``scripts/check_spares.py``)
  was written after the release run and ran on run 013e's build: in each
  of the three final layouts the 575 spares and 100 island ties stand as
  the base placed them (master, place, orientation, FIXED), and all 575
  spares have every input on their island's tie and every output on no
  net; the metal change's mapping used none. Its failing case (``make
  check-spares-case``: the late change's layout with a spare moved one
  site, a spare input on a signal net and a spare output on a tie net)
  failed with those three faults. ``make own-checks`` now runs both, so
  a later ``make signoff`` does; the release run of 653e1b6 did not.
* ``make views-metal THREADS=4`` ran on run 013e's build while its
  sign-off ran, and its check passed: netlist 2,863
  ports and 56,973 nets, LEF 230.04 x 144.72 um with 2,863 pins in the
  pin order, Liberty SS, TT and FF with arcs on 2,753 ports (110 without: the
  five constant outputs and the 105 unread inputs that the structure check
  lists), SPEF of 56,973 nets at each corner, clock to output
  at FF below SS on 1,433 outputs.
