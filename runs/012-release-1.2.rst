.. ----------------------------------------------------------------------
.. 012-release-1.2.rst  Spares, tie pairs and the metal change, release 1.2
.. ----------------------------------------------------------------------

=================================================
Run 012: spares and the metal change, release 1.2
=================================================

1. Runs
=======

Release 1.2 puts spare cells, metal-programmable revision ties and a
count hook into the base, makes the late change again on that base, and
makes the first metal-only change on the late change's routed layout
(rxpe design specification, section 13). The runs below built all three
levels from the working tree of the commits named, at 8 threads, with
``make finish eco metal``, and ran the sign-off command on each.

=====  ==============  =======================================================
Run    Commit          What ran
=====  ==============  =======================================================
012a   working trees   First builds of the three levels with release 1.1's
       up to a38106d   hold margins and threshold settings
012b   working trees   Trials of the hold and threshold settings (section 3),
       up to 70be635   each checked with ``signoff run --only slack``
012c   d80788e         Final build of the three levels; ``signoff run --record``
                       on the base and its own checks. Commit dde4de5 changes
                       only checks, reports and pictures outside the layout
                       stages
012d   d80788e         ``signoff run --record`` on the late change of the same
                       build, and its own checks
012e   d80788e         ``signoff run --record`` on the metal revision of the
                       same build, and its own checks
=====  ==============  =======================================================

The verdicts of the record runs are below. ``--record`` wrote each
level's figures to ``runs/signoff.csv``, so the record check had nothing to
compare yet (not applicable).

=========================  ===================================================
Level                      Verdict of ``signoff run --record``
=========================  ===================================================
Base (012c)                SIGNOFF PASS, 29 checks passed; not applicable:
                           frozen, antenna, rebuilt, levels, record
Late change (012d)         SIGNOFF PASS, 29 checks passed; not applicable:
                           antenna, rebuilt, levels, faults, record
Metal revision (012e)      SIGNOFF PASS, 29 checks passed; not applicable:
                           antenna, rebuilt, levels, faults, record
=========================  ===================================================

The own checks passed on all three: the scan shift through the 17 chains
(1,187 shift cycles in the base and 1,199 in the later revisions), the
four-state reset check on the RTL and the netlist, and the targets check;
the base's failing cases failed as expected. ``make views-metal`` built the metal revision's views
and their check passed. CI (``.ci/run``, empty HOME) passed on a clean
clone of dde4de5 in 14.6 minutes, with the metal revision's bench,
coverage and mutants and ``make metal-bench-late``.

2. Spares
=========

The spare stage placed 25 islands after the scan stitch: six in the
cluster on a 10 um circle around the count-update stage's 24 count
registers, whose centre the first global placement put at (154.6, 73.1)
um, and 19 on the 30 um grid; 21 grid points over the macros or within
30 um of the cluster were left out. ``scripts/spare_report.py`` gives the
figures below from the stage's report and the typical-corner Liberty.

====================  =======  =======  ========================
Region                Islands  Cells    Farthest from the centre
====================  =======  =======  ========================
Cluster               6        162      10.2 um
Grid                  19       513      139.6 um
Total                 25       675
====================  =======  =======  ========================

The 675 cells are 550 gates, 25 scan flip-flops and 100 tie cells, 73.63
um2 in all (0.8% of the cell area). Their leakage at TT with every input
low is 749 nW, of which the XOR and XNOR gates draw 219 nW and the
flip-flops 65 nW. The cluster holds 132 gates, 24 of them XOR or XNOR,
and six flip-flops within 12 um of the count-update stage's centre, and
the metal change left 138 spares within 30 um of it. The 17 tie pairs
(16 revision bits and the count hook's input) stand side by side, fixed.
The picture shows the spares and tie pairs in black on the base's final
layout.

.. image:: img/012-spares.png
   :width: 900
   :alt: Spare islands and tie pairs of release 1.2's base

3. Base and late change against release 1.1
===========================================

The first build of the three levels with release 1.1's settings (run
012a) signed off the base at +7.3 ps of hold at FF, against release 1.1's
+8.6 ps, and the builds with release 1.1's threshold settings left 4.1 to
4.2% SLVT cells, against 2.9%. The cause of each was found and fixed at
the stage that made it.

* SLVT. The setup repair after the clock tree swapped 13,101 cells to
  another threshold on the new placement, against 7,932 in release 1.1,
  and the layout kept 2,406 SLVT cells to the end. With that repair held
  to L and R cells, the final layout has 463 (0.8%), fewer cells, and
  about 10 ps more setup slack; the repair on the global routes may still
  use SLVT.
* Hold at FF. Raising the hold margins took the hold buffers to 4,472
  (12 and 11 ps), and repairing with 3 ps more uncertainty at the SRAM
  clock pins took them to 3,974 to 4,281, because the repair on the
  extracted routes pads every end under its floor and also those just
  above it. The repair on the extracted routes now takes only the ends
  under its floor (9.5 ps): on the trial layout it routed 2 nets again,
  where padding every end had added about 1,200 buffers (2,958 hold
  buffers against 4,181). The worst remaining end at sign-off was then an
  SRAM write path: the sign-off command derates the macros' typical-only
  views by 10%, 5 ps on their 50 ps hold time, which the flow does not.
  Each SRAM input under 16 ps at FF in the flow now gets one buffer (24
  in run 012c).
* The late change signed off at +24.3 ps of setup with its repair aimed
  at 10 ps, 0.2 ps short of release 1.1; it now aims at 13 ps.

The table below sets the sign-off figures of runs 012c and 012d beside
release 1.1's (run 010g's record, as run 011 confirmed them). Hold
buffers are counted by ``make hold-report`` on the base, by the class of
their worst endpoint.

===============================  ==============  ==============  ==============  ==============
Figure                           1.1 base        1.2 base        1.1 late        1.2 late
===============================  ==============  ==============  ==============  ==============
Setup at SS                      +41.3 ps        +48.5 ps        +24.5 ps        +27.4 ps
Hold at SS                       +25.0 ps        +29.4 ps        +25.0 ps        +30.0 ps
Hold at FF                       +8.6 ps         +8.54 ps        +8.7 ps         +9.2 ps
Port registers from the mean     40.0 ps         30.6 ps         40.2 ps         30.7 ps
(limit 45.45 ps)
IR drop, VDD and VSS             2.66%, 2.54%    2.66%, 2.40%    2.66%, 2.54%    2.66%, 2.40%
SLVT share                       2.9%            0.8%            3.1%            1.0%
Power, workload at TT            172.4 mW        172.2 mW        172.4 mW        172.3 mW
Placed cells                     56,910          54,570          57,112          54,768
Of them spares and tie pairs     none            675 and 34      none            675 and 34
Cell area                        9,438.7 um2     9,395.2 um2     9,466 um2       9,422.1 um2
Hold buffers                     3,304           2,967           n/a             n/a
  pass-through inputs            627             859
  ingress inputs                 1,330           660
  between registers              877             660
  scan links                     330             334
  SRAM write data                102             369
  others                         38              85
ECO cells added and resized      n/a             n/a             216 and 28      206 and 15
Cells moved (at most 400)        n/a             n/a             2               0
===============================  ==============  ==============  ==============  ==============

Every figure met release 1.1's but the base's hold at FF, 0.06 ps short
on pass-through inputs, which section 6 lists with its fix. The hold
buffers fell by 10%, though those on SRAM write data rose by 267, with
the 24 SRAM inputs' own buffers of section 3 among the SRAM classes.

4. Metal change
===============

The metal change took the late change's final layout of run 012d. Its
patch, found at the count hook, is one rewire: the hook's second input
leaves its tie for the net of an inverter of the overrun register that
the late change already holds, wired on M1 to M4 alone, so no spare gate
was needed. Revision bits 0 and 1 moved to their other ties. The stage
left the hook's tie with no load. ``make metal-report`` gives the
figures below.

=====================================  ==========================================
Figure                                 Run 012e
=====================================  ==========================================
Cells added, removed, resized, moved   0, 0, 0, 0
Nets routed again                      4: the hook's old tie net, the tapped
                                       inverter's net, which now also reaches the
                                       hook, and the two revision bits' nets
Layers changed                         M1, M2, M3 and M4; V1, V2 and V3
                                       (M4 and V3 on one net)
Spares used                            none
Spares left within 30 um of the        138: 132 gates (24 XOR or XNOR) and 6
count-update stage                     flip-flops
Worst setup at SS, 241 endpoints       +16.34 ps before, +16.33 ps after
behind the touched nets (flow)
Worst hold at FF, same endpoints       +23.79 ps before and after
=====================================  ==========================================

The whole sign-off of the metal revision (run 012e) passed. Its frozen
check found the base layers (every cell, fill cell and tap in place),
ports, pins, pin order, outline and clock tree unchanged, and no change
on V4 to M9. Its figures: cells added, removed, resized and moved 0
(goals at most 0), 6 nets rerouted by the check's count against the 4
that the stage routed (the check's list of them was not read), setup
+26.9 ps at SS, hold +29.5 ps at SS and +9.1 ps at FF, 0 routing
markers, DRC and LVS clean, IR drop 2.66% and 2.40%, 172.3 mW, coverage
100% of lines and branches, and mutants 26 of 30 and 19 of 20.

On a trial layout of the same commit range (run 012b) the late change
held no inverter of the overrun wired below M5, and the patch took a
spare inverter on the overrun register's own output, whose net was routed
again: the late change's worst path, which runs through it, fell from
+11.0 to -7.3 ps in the flow's timing, and the metal revision still
signed off at +6.4 ps of setup. ``make metal-spare-case`` maps a
three-gate patch onto the nearest island (4.4 to 5.0 um away) and routes
it, and stops on a full adder, which no island holds.

.. image:: img/012-metal-area.png
   :width: 700
   :alt: The metal change's area in the metal revision

The picture shows the area of the change (130 to 180 um by 55 to 100 um):
the six cluster islands in black, and beside them the count hook, its tie
pair and the inverter whose net the change taps.

5. Checks seen to fail
======================

* The metal stage stops when a net it changes is wired above M4 in the
  late change: with the tapped inverter's net added to that list by
  hand, it stopped with ``metal: eco_164_Y is wired above M4 in the late
  change, and the change would route it again``.
* The spare mapping stops on a gate that no island holds (``make
  metal-spare-case``: ``no free spare FA for case_2``).
* The metal bench's wrap case fails on the late revision's RTL (``make
  metal-bench-late``).
* The routing stage's splice check failed on a held wire moved by 36 nm,
  on a removed via and on a wire lifted to M5, each made by hand on a
  copy of release 1.1's layout.

6. Not run or open
==================

* The release runs (``--release``) of the three levels were not run.
* The clean-clone rebuild of the three levels from the release commit
  was not run; the runs used the working tree's build of the commits
  named.
* The base's hold at FF was +8.54 ps, 0.06 ps short of release 1.1's
  +8.6 ps, on pass-through inputs that the flow read at 10.2 ps or more:
  the sign-off reads a port's hold against its own mean clock arrival.
  Commit 6ddfdb6 gives each register that captures an input port under
  12 ps at FF a buffer of its own. A trial build with it (run 012b6)
  signed off at +9.5 ps and +48.8 ps of setup, slack only; a clean clone
  of 7d05be5 built the three levels with it, its late change adding 206
  and resizing 15 cells and moving 1, whose frozen exceptions are still
  to be read. The records must be made again on that build.
* The late change's frozen exceptions name gates of this build; a new
  base needs them read again.

Run 013 (record "Run 013: record and release runs, release 1.2") made
the records again on a clean build of 7d05be5, with the late change's
frozen exceptions read again, and made the release runs.
