.. ----------------------------------------------------------------------
.. 001-first-placement.rst  First placement of the RTL, MISS_DEPTH 8
.. ----------------------------------------------------------------------

==========================================
Run 001: first placement
==========================================

1. Run
======

Run 001 is the first placement of the full RTL at ``MISS_DEPTH`` 8, from
synthesis through scan insertion, global placement, chain stitching and
detailed placement. Timing is read at SS with ideal clocks, the 5% OCV
derates, the 10% derate on the typical-only SRAM views and the 27 ps setup
uncertainty, so every figure here is an estimate. The first run gave a
WNS of -56.4 ps, of which no log was kept. The ``ci-flow`` run at commit
a4e4e16 gave -61.4 ps. That commit was run again through the same flow
for this record and gave the same figures to the last digit, and the trial
global route was added on that placement.

2. Failing paths
================

Two groups of endpoints fail in the ``clk`` group. The worst endpoints of
each are listed below.

=============================================  ========  ==============================
Endpoint                                       Slack     Start
=============================================  ========  ==============================
``counters.length_count[7]`` D                 -61.4 ps  ``counters.length_count[1]``
``counters.length_count[14]`` D                -59.2 ps  ``counters.length_count[1]``
``writer.data_skid.spare_data[122]`` SE        -21.6 ps  ``scan_en``
``writer.data_skid.out_data[144]`` SE          -21.1 ps  ``scan_en``
=============================================  ========  ==============================

The counter path, from the placement report::

     2    1.8   44.1   85.2   85.2 v counters.length_count[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     3    1.9   22.2   45.3  170.4 ^ _077769_/Y (AND2x2_ASAP7_75t_R)
     ...
    20   11.0   95.4   82.5  763.9 ^ _077785_/Y (AO32x2_ASAP7_75t_R)
     1    0.7   13.7   34.0  912.7 v _077806_/Y (AND2x2_ASAP7_75t_R)
                             -61.4   slack (VIOLATED)

The scan enable path, with its last stage::

                      454.5  454.5 v input external delay
     1   18.7   50.8   23.7  478.2 v scan_en (in)
     1    2.5   21.3   98.8  705.7 v rebuffer3694/Y (BUFx3_ASAP7_75t_SL)
    64   79.0   40.9   24.3  730.0 v rebuffer8047/Y (BUFx16f_ASAP7_75t_SL)
                     -107.1  774.9   library setup time
                             -21.6   slack (VIOLATED)

3. Diagnosis
============

The saturating 16-bit error counters took their events straight from the
logic that decodes them. Synthesis built the increment and saturation of
``length_count`` as a ripple of eight AND2 and five OR2 gates, followed by
the enable gate, which fans out to 20 bits. The path is 21 cells deep with
short wires, so it is logic, not placement.

``scan_en`` has a budget of half the period outside the block in ``func``
mode, which leaves 427 ps inside. Its tree was built by the placer's timing
pass and by a repair for slew and load, not for this budget. Near the data
skid one ``BUFx16f`` drove 64 SE pins over 79 fF after a long wire (99 ps
on one ``BUFx3`` stage), and the SE setup time rose to 107 ps at the slew
of that net, against 65 ps behind a sharp edge in run 003.

4. Fix
======

The RTL now registers the counter events ahead of the counters (commit
6982c46). In run 002 ``length_count`` has 123 ps of slack. The scan
enable tree is timed by the setup repair after global placement from run
003 on.

5. Results
==========

The figures of the rerun at a4e4e16 are given below, with the trial global
route added on the same placement.

=======================  ============
Figure                   Run 001
=======================  ============
WNS, placement           -61.4 ps
TNS, placement           -1,324.9 ps
Hold WNS at SS           +26.1 ps
WNS, trial route         -72.1 ps
Overflow, trial route    0
Placed cells             57,864
Cell area                9,621.4 um2
Utilization              55.0%
SLVT                     10.0%
=======================  ============

The placement and the congestion map of the trial route are shown below.
The map is drawn by the open router, which routes the same DEF again
without the clock net.

.. image:: img/001-placement.png
   :width: 600

.. image:: img/001-congestion.png
   :width: 600

6. Not checked
==============

No clock tree was built, so skew and insertion delay are not in these
figures. Hold was read at SS only, and FF was not run. No detailed route
was run, so there is no DRC count.
