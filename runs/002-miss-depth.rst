.. ----------------------------------------------------------------------
.. 002-miss-depth.rst  Choice of MISS_DEPTH from the placed cell count
.. ----------------------------------------------------------------------

==========================================
Run 002: miss-holding depth
==========================================

1. Run
======

``MISS_DEPTH`` is the one sizing parameter of the block, accepted from 4 to
12 and set so that the placed cell count comes nearest to 50,000 (rxpe
design specification, section 5.1). Run 002 places the RTL as committed in
6982c46, which sets ``MISS_DEPTH`` to 4 and registers the counter events,
through the same flow as run 001. The trial global route was run later on
its placement for this record.

2. Cell counts
==============

The counts at the two depths are compared below. Synthesis counts are
before scan insertion, and placed counts leave out taps and macros.

==========  ================  ==========  ============  ==========
MISS_DEPTH  Synthesis cells   Registers   Placed cells  Run
==========  ================  ==========  ============  ==========
8           48,429            15,824      57,864        001
4           46,667            15,064      55,856        002
==========  ================  ==========  ============  ==========

Each step of ``MISS_DEPTH`` moves about 440 cells in synthesis (190 of them
registers) and about 500 placed cells. Depth 4 is the smallest accepted
value and so the nearest to 50,000, but the block is still 5,856 cells,
or 12%, over that count. No accepted depth reaches it: at about 500 placed
cells a step, 50,000 would need a depth below zero.

3. Timing
=========

With the counter paths gone, the worst endpoints are the five bits of
``writer.queue_free``, fed from ``ring.core_half.cfg_max_bursts`` through
the burst-limit compare and the count arithmetic behind it::

    writer.queue_free[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  857.10  918.38  -61.28 (VIOLATED)
    writer.queue_free[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  862.71  922.34  -59.63 (VIOLATED)
    writer.queue_free[0]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)   842.95  900.61  -57.65 (VIOLATED)
    writer.queue_free[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)   853.42  908.48  -55.06 (VIOLATED)

That path is 22 cells deep, and the flow still had no setup repair after
global placement. Run 003 takes both up.

The figures of the run are given below.

=======================  ============
Figure                   Run 002
=======================  ============
WNS, placement           -61.3 ps
TNS, placement           -296.0 ps
Hold WNS at SS           +27.0 ps
WNS, trial route         -43.7 ps
Overflow, trial route    0
Placed cells             55,856
Cell area                9,185.9 um2
Utilization              54.9%
SLVT                     9.6%
=======================  ============

The placement and the congestion map of the trial route are shown below.
The map is drawn by the open router, which routes the same DEF again
without the clock net.

.. image:: img/002-placement.png
   :width: 600

.. image:: img/002-congestion.png
   :width: 600

4. Not checked
==============

Only depths 8 and 4 were placed, so the counts between them are not
measured. The cell count was not taken further than placement, and the
clock tree, hold at FF and detailed routing were not run.
