.. ----------------------------------------------------------------------
.. 007-hold-and-late-change.rst  Hold at its causes, and the late change
.. ----------------------------------------------------------------------

==========================================
Run 007: hold at its causes, late change
==========================================

1. Run
======

Run 007 closes the base revision against the revised limits, with hold
repaired at its causes, and makes the late change as an ECO on the routed
base. Its parts are listed below. The experiments ran on copies of the
flow; 007f and 007g are clean clones.

=====  ==========  ===========================================================
Run    Commit      What ran
=====  ==========  ===========================================================
007a   working     Attempt 1: SRAM clock buffers fed three tree levels above
       tree        the nearest leaf, scan chains ordered again by clock leaf
                   after the tree, write mask ties shared. Flow to GDS
007b   working     Attempt 2: hold margin on the global routes 10 to 7 ps, on
       tree        the extracted routes 5 to 4 ps, setup margin 20 to 30 ps
007c   working     Attempt 3: no hold repair on the placement estimate after
       tree        the tree. Flow to GDS
007d   working     Hook nets kept by name, exceptions named by their launching
       tree        registers, outline frozen; ECO iterations on this base
007e   937bf6b     Clean clone: base and ECO to GDS at 8 threads, identical to
                   007d byte for byte
007f   937bf6b     Whole sign-off of both revisions with ``--record``, on 007e
                   (the late change's second run, after the first was killed
                   for memory)
007g   bffa27e     Own checks of both revisions and the hand-off views, on 007e
                   (a make file change only)
=====  ==========  ===========================================================

2. Hold by class
================

The hold report (``make hold-report``) classes every hold buffer of the
final netlist by the endpoint that its chain feeds. The table gives the
buffers of each class in run 006d and in run 007, and the slack at FF
that the worst endpoint would have without its buffers.

==================  =======  ==========  =======  ==========  =====================================
Class               006d     worst w/o   007      worst w/o   Cause and fix
==================  =======  ==========  =======  ==========  =====================================
SRAM write data     2,975    -34.4       154      6.3         The SRAM clock came 31 to 49 ps after
                                                              its write registers (a buffer fed from
                                                              the leaf's input and 29 to 48 um of
                                                              wire). Fed three levels higher
SRAM address,       113      -21.1       37       -16.5       As above
enables
Scan links          2,220    -8.8        234      -31.6       2,219 sat on links between leaves,
                                                              of up to 25 ps skew; chains ordered
                                                              by leaf after the tree
Register to         70       10.2        751      -9.0        Hold is now repaired on the global
register                                                      routes only
Ingress inputs      1,066    -18.9       1,863    -29.2       The port launches at the reference
                                                              register's early clock, without a
                                                              pessimism credit, and the capturing
                                                              registers sit under gated branches;
                                                              the limits allow no positive minimum
                                                              input delay. Kept
Other inputs        413      -15.2       445      -38.6       As for ingress (pass-through 393)
Total               6,857                3,484
==================  =======  ==========  =======  ==========  =====================================

Hold on the placement estimate read an SRAM clock wire at twice its
extracted delay, and padded about 1,500 endpoints that met hold by 10 ps or
more once routed (007b). Without that repair (007c) the global routes carry
all of it, at 7 ps, and the extracted routes read at most 2 ps worse. The
three attempts took the buffers from 6,857 to 4,804 (007a), about 4,700
(007b) and 3,350 (007c). The base of 007d to 007g has 3,484, because its
synthesis keeps the late change's hook nets.

The register files' 1,152 write mask pins held one tie cell each. They now
share one per eight pins, placed at the pin edge and kept whole under
``dont_touch``; eight 5 fF pins stay within the 46 fF that an INVx1 may
drive, since the kit gives tie cells no limit. Tie cells fell from 1,253 to
245. The other ties hold SRAM data pins and a few register pins and are
left to the repair.

3. Late change
==============

The first ECO copied each changed endpoint's logic where the two netlists'
structures parted, and added 7,577 cells: synthesis had rebuilt unrelated
logic differently. Matching nets by simulated value instead brought it to
about 600, and keeping six hook nets by name in both syntheses to about
240. Three further faults were found on the way, each by a check that then
stayed in the flow:

* The add of the last byte in L2 put 21 gates before the overrun register,
  which missed setup by 400 ps. The add moved to L1 behind 12 registers.
* A mended net and the net it read closed a loop of gates; the loop walk
  now refuses such edits.
* A reused layout net agreed with the patched logic in 32,768 random
  patterns and failed the equivalence proof. Reuse now needs a second
  draw to agree, and no layout gate is reused within six gates of the
  overrun register.

The ECO of the final commit is listed below (``build/eco/eco.json``,
``reports/eco_patch.txt``).

=====================================  ==================================
Item                                   Run 007e
=====================================  ==================================
Cells added                            223 (15 registers)
Cells resized                          12
Cells moved                            3
Base gates swept                       28
Nets routed again                      549
Router markers                         0
Setup at SS, flow                      +77.9 ps before, +7.9 ps after
Hold at FF, flow                       +7.2 ps before, +7.1 ps after
=====================================  ==================================

4. Sign-off
===========

The whole sign-off command ran with ``--record`` on the clean rebuild of
commit 937bf6b (007f), one revision after the other. Its verdicts are
listed below.

=========================  ======================================  ======================================
Item                       Base (``signoff/rxpe.toml``)            Late change (``signoff/rxpe_eco.toml``)
=========================  ======================================  ======================================
Verdict                    SIGNOFF PASS, 29 checks passed; not     SIGNOFF PASS, 29 checks passed; not
                           applicable: frozen, antenna, rebuilt,   applicable: antenna, rebuilt, levels,
                           levels, record                          faults, record
Setup at SS                +80.9 ps                                +28.3 ps
Hold at FF (SS)            +7.0 ps (+17.1 ps)                      +6.6 ps (+16.9 ps)
Excepted endpoints         31,410 of 82,221, 11 exceptions         31,440 of 82,296, 11 exceptions
Power, workload at TT      229.9 mW                                229.9 mW
Static IR drop             2.93% VDD, 2.94% VSS                    2.93% VDD, 2.94% VSS
Routing, DRC, LVS          0 opens, shorts and markers; deck       As the base
                           clean on 72 windows; LVS clean
Equivalence                With the synthesized netlist            All 15,212 registers and 2,928 macro
                                                                   inputs proved equal to the patched
                                                                   synthesis
Frozen                     -                                       Ports, pins, pin order, outline, clock
                                                                   tree and placement kept, the listed
                                                                   exceptions aside
Mutants                    27 of 30 (1 equivalent), 19 of 20       27 of 30 (1 equivalent), 20 of 20
Coverage                   910 of 910 lines, 377 of 377 branches   923 of 923 lines, 383 of 383 branches
Faults                     4 of 4 caught                           None listed
Goals                      Die 33,291 um2, latency 5, 1.000 beats  As the base; 235 added or resized
                                                                   (at most 250), 3 moved (at most 400)
=========================  ======================================  ======================================

Lines from the base's report::

    PASS  slack        36 of 36 items passed, 521 s
    PASS  faults       4 of 4 items passed, 91 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=33291 ... power_mw=229.89 period_ns=0.909
      setup_slack_ns=0.080894 hold_slack_ns=0.006987 timed_endpoints=82221
      exceptions=11 excepted_endpoints=31410
    SIGNOFF PASS rxpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Lines from the late change's report::

    PASS  frozen       7 of 7 items passed, 336 s
    PASS  equiv        6 of 6 items passed
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=229.94 period_ns=0.909 setup_slack_ns=0.028254
      hold_slack_ns=0.006606 timed_endpoints=82296 exceptions=11
      excepted_endpoints=31440 max_delays_ns=5.909 eco_cells=235
    SIGNOFF PASS rxpe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's changed area is drawn below: the late change's cells in black
among the base's cells, between the context banks of the north row and
the pass-through registers (``make floorplan-image`` with ``--changed``).

.. image:: img/007-eco-area.png
   :width: 700
   :alt: The late change's cells, run 007e

The own checks passed on the same build (007g): scan shift through all 17
chains (930 to 931 flip-flops a chain in the base, up to 943 in the late
change), the four-state reset check of RTL and netlist of each revision,
and the targets check (SLVT 7.4% and 7.6%); each failing case of the base
failed as expected. ``make views`` and ``make views-eco`` built and
passed their checks.

The first late-change run of 007f was stopped by the machine's memory
limit when a release run started beside it, and was run again alone.

5. Not done or not checked
==========================

* The ingress and pass-through inputs keep 2,256 hold buffers.
* The pass-through registers are placed together in the middle of the
  logic band, not below and above the macro rows as the design
  specification's floorplan sections plan; timing is met with them there.
* ``signoff run --release`` was not run to completion in run 007. The
  base's release run passed its first 17 checks, none failing, and was
  stopped when three sign-off runs at once ran the machine out of memory.
  Run 008 made the release runs of both revisions.
* The base's hold at SS fell from +19.1 ps (run 006d) to +17.1 ps; setup
  and hold at FF improved.
