.. ----------------------------------------------------------------------
.. 006-review-closure.rst  Review RTL, pin strips and repair on routes
.. ----------------------------------------------------------------------

==========================================
Run 006: review RTL and routing closure
==========================================

1. Run
======

Run 006 takes the RTL of the second design review (commit 01df9d1: the
miss response error bit, ``CLEAR``, the ``FLUSHING`` drain and the live
completion status) through the flow and the sign-off command. It has four
parts.

=====  ========  ===========================================================
Run    Commit    What ran
=====  ========  ===========================================================
006a   01df9d1   Flow of run 005c, whole sign-off on a clean clone
006b   d88c943   Netlist of run 005c with V4 kept out of the pin strips, the
                 port budgets taken again on the global routes and a hold
                 margin of 20 ps there. Routing, lvs, drc, parasitics and
                 slack only
006c   eaa38a1   Flow of 006b with the margin back at 10 ps and the new
                 ``route_repair`` stage. Slack and electrical only
006d   9fe37f9   Clean clone of 006c's flow, whole sign-off with
                 ``--record``
=====  ========  ===========================================================

2. Causes
=========

Pin edge shorts. One M5 track runs over the open M4 strip between each
register file's edge pins and its M4 obstruction, 24 nm inside the pin
centre on an east macro and 16 nm on a west one. In run 005c the router
put 10 V4 vias on that track, all at the four edges that carried the
markers. Each via's 46 nm M4 landing, with its minimum-area patch, lay
across the end of one of the macro's own VDD or VSS stripes. That gave the
10 M4 shorts, the spacing and end-of-line markers there and the supply
shorts in LVS. The 3 M2 shorts and the V6 cut spacing marker near
(158, 39) um sat in a packed cluster of read multiplexers above the corner
of ``contexts.banks[6]``. They were left because the router stopped early
on the pin edges, and with the edges clean it closed them too. The V6
marker was between two cuts of one signal net at a one-track M7 jog, not in
a grid via array.

Hold at FF. The flow's figures after detailed route were taken on the
global-route estimate, because the extracted parasitics never reached the
timer. The estimate overstates the clock wires' load by about 18%, so hold
at FF fell by 7 to 15 ps between the flow's last repair and sign-off. The
port budgets also counted from a register picked when the checkpoint was
read, before any wire was known, and it arrived 5.3 ps late at FF on the
routes. In run 006a sign-off found +0.7 ps at FF, on ``pt_in`` into the
pass-through's first stage, where the flow had reported +10.2 ps.

Slew. In run 006a two pins of one net, driven by a ``BUFx3`` across a long
route, reached 325.5 ps at SS against the 320 ps limit. The repair saw the
net only on the global-route estimate.

3. Fix
======

The route script finds each register file's edge pins and its M4
obstruction by query, and closes V4 over the strip between them for the
detailed route only (``close_pin_strips`` in ``flow/settings.tcl``). It
reads the SDC again on the global routes, and the extracted parasitics now
reach the timer. The new ``route_repair`` stage extracts the routed layout,
reads the SDC again, runs the design-rule repair and, where hold at FF is
below 5 ps, the hold repair. It then places the new cells, removes the
wires of every net that is new, changed or has a moved or resized cell,
and routes those nets again with the strips closed.

Run 006b kept a hold margin of 20 ps on the global routes. That gave
+11.6 ps at FF on the netlist of run 005c, but 4,559 hold buffers in the
route stage against 1,467, and +5.5 ps on the review RTL. Run 006c keeps
the tree's 10 ps. A first version of ``route_repair`` ran the hold repair
unconditionally. It found no end below the margin but still added 1,306
buffers at ends that met it narrowly, for 2.6 ps, so the repair now runs
only when hold falls short.

4. Results
==========

The figures of each part are listed below. Router markers are the
detailed router's own count, and the other rows come from the sign-off
command.

=================================  ===========  ==========  ==========  ==========  ==========
Figure                             005c         006a        006b        006c        006d
=================================  ===========  ==========  ==========  ==========  ==========
Router markers, detailed route     41           0           0           0           0
Routing markers, sign-off          32           0           0           n/r         0
Routing shorts                     13           0           0           n/r         0
LVS shorts                         6            0           0           n/r         0
DRC markers beyond stock           1            0           0           n/r         0
Setup SS                           +46.3 ps     +36.0 ps    +30.7 ps    +55.1 ps    +55.1 ps
Hold, worst corner                 +0.2 ps      +0.7 ps     +11.6 ps    +4.8 ps     +4.8 ps
Max slew                           n/r          2 pins      n/r         pass        pass
Cells, final netlist               63,119       64,190      n/r         64,269      64,269
=================================  ===========  ==========  ==========  ==========  ==========

n/r: not run in that part. Run 006a's whole sign-off ended::

    SIGNOFF FAIL rxpe (not signed off): 24 passed; failed: routing, drc, lvs,
    electrical, record; not applicable: frozen, antenna, rebuilt, levels,
    faults

Routing, drc and lvs failed only on their pending rows, which had nothing
under them, and the rows were removed. Record failed on the count of
excepted endpoints (46,639 against 46,328 recorded), because the RTL had
changed. Bench, coverage, mutants, gate simulation, equivalence, rtl,
structure, crossings, slack, clocks, power, ir, sdc, constrained and
exceptions passed. The hit throughput was 1.000 beats per cycle, the
largest hit latency 5 cycles, and power 229.7 mW.

Run 006d rebuilt commit 9fe37f9 from a clean clone, synthesis to GDS, at
the Makefile's thread count. Its ``final.def`` is byte for byte that of
run 006c, which had run at 8 threads. The whole sign-off command then ran
with ``--record`` and ended::

    SIGNOFF PASS rxpe: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The project's own checks ran on the same build and passed: the scan shift
through all 17 chains (1,187 shifts), the four-state reset check on the RTL
and the final netlist, and the targets check (starting utilization 52.00%,
aspect 1.608, SLVT 5.8%). Each of their failing cases failed as expected.
The main figures are listed below.

=================================  ===============
Figure (run 006d)                  Value
=================================  ===============
Setup SS, func                     +55.1 ps
Hold SS, TT and FF, func           +19.1, +12.0 and +4.8 ps
Port register skew, clk at SS      17.8 ps
Power (SRAMs from their views)     229.9 mW
Static drop VDD and VSS            2.93% and 2.65%
Routing markers, opens, shorts     0, 0 and 0
DRC markers beyond stock           0
Final netlist cells                64,269
Coverage, lines and branches       100% and 100%
Mutants, all and control           26 of 30, 19 of 20
=================================  ===============

The worst hold path at FF runs from ``pt_in[182]`` into the first
pass-through stage, as in run 006a, now with +4.8 ps. A second draw of
DRC windows (``--only drc --seed 2``) on the same layout also passed.

5. Not checked
==============

The drc check runs the deck on 72 of the die's 360 windows of 10 um, as
the command draws them, and a second draw of 72 ran in run 006d. The two
draws may overlap, and the other windows were not checked. Run 006b's
flow with a margin of 20 ps was not taken through the whole sign-off.
Timing through the SRAMs rests on their typical-only views and is an
estimate.
