.. ----------------------------------------------------------------------
.. 003-placement-repair.rst  Timing repair after global placement
.. ----------------------------------------------------------------------

==========================================
Run 003: repair after global placement
==========================================

1. Run
======

Run 003 closes setup at placement. Its decisive pair places the RTL of
commit 4fabffd twice: run 003g with the flow of c795ebd, which has no
setup repair, and run 003h with the flow of 4fabffd, which repairs design
and timing after global placement. Timing is read at SS with ideal clocks,
the 5% OCV derates, the 10% derate on the typical-only SRAM views and the
27 ps setup uncertainty, and every figure here is an estimate. The port
budgets and the uncertainty are those of the specification, and the
constraints were not changed. Runs 003a to 003f in the table of runs chose
the margin on earlier commits.

2. Failing paths
================

Run 003g misses by 77.5 ps, and 1,639 endpoints fail at global placement.
They fall into the three groups below.

================================================  =======================================  ========
Endpoint                                          Start                                    Slack
================================================  =======================================  ========
``writer.data_skid.out_data[93]`` D               ``hw_wready``                            -77.5 ps
``writer.queue_free[2]`` D                        ``writer.outstanding[2]``                -71.1 ps
``writer.data_skid.spare_data[68]`` SE            ``scan_en``                              -60.3 ps
================================================  =======================================  ========

The worst path, from the placement report of run 003g::

                      455.0  455.0 v input external delay
     1   11.0   33.7   16.1  471.1 v hw_wready (in)
     5   11.8  126.6   67.3  670.4 ^ rebuffer5063/Y (INVx1_ASAP7_75t_SL)
    45   26.3   95.0   34.2  705.0 v rebuffer5067/Y (INVx4_ASAP7_75t_SL)
    44   39.3   84.8   82.5  811.3 v rebuffer5068/Y (BUFx5_ASAP7_75t_L)
     2    1.0   22.6   73.8  899.1 v _054807_/Y (AO32x1_ASAP7_75t_R)
     1    0.6   17.0   30.4  929.5 v _054808_/Y (AO32x1_ASAP7_75t_SL)
                             -77.5   slack (VIOLATED)

3. Diagnosis
============

``hw_wready`` has 427 ps inside the block after its 455 ps budget, and it
selects the load of every bit of the write data skid buffer. The placer
buffered that net for slew only, so an ``INVx1`` stage at 127 ps of slew
feeds stages of 45 and 44 loads. The path has four logic gates and six
buffers or inverters, so the fault is in sizing, not in the logic.

``writer.queue_free`` is the deepest logic in the block, 22 cells from
``writer.outstanding``. In one cycle it compares ``outstanding`` with
``max_bursts``, steps ``address_pointer``, subtracts the pointers for
``address_used``, takes the larger of ``address_used`` and ``data_used``,
and subtracts that from the queue depth. It meets with repair, but it is
the first path to cut in the RTL if the clock tree or routing takes its
margin.

The scan enable paths fail as in run 001. The tree was built for slew and
load, and long wires to groups of SE pins raise the SE setup time.

4. Fix
======

A new stage after chain stitching, ``place_repair``, runs ``repair_design``
and then ``repair_timing -setup`` on all three Vt flavours. It comes after
the chains are stitched, so that the scan enable tree and the scan outputs
are repaired against their ``func`` budgets. SLVT stays well under the
specification's 25%, and ``check-placed`` now fails above it.

The repair aims at 30 ps of slack. With 10 ps (run 003d) placement met by
33.4 ps, but the trial route read 0.8 ps on ``scan_out[12]``. Chain 12 ends
in the rotator (x = 198 um in run 003f), and the scan pins stand at the
middle of the south edge (x = 119 um), so that wire runs above the south
macro row and the placement estimate reads it 48 ps short. With 30 ps (run 003e) the
trial route kept 44.6 ps. Slew and load margins of 20% on top (run 003f)
gave 16.2 ps and were not kept.

The scan enable stays free in ``func`` mode with its budget of half the
period, and is held at 1 by case analysis in ``shift`` mode only, so it
keeps no constant value across the modes.

A trial global route, ``make groute``, follows detailed placement outside
CI. It writes the overflow, the layer usage and the timing on the routes,
and a congestion picture.

5. Results
==========

The repair table of run 003h, before legalization::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |    TNS     |  Viol
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -73.735 |   -31595.4 |   1639
        final |    2228 |   14056 |     2898 |      0 |     3 |    -0.0% |   53.102 |        0.0 |      0

Legalization then took 11.7 ps, to 41.4 ps. The trial route of run 003h
has no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    Total          5608153       1084673           19.34%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (54.7, 26.2) (57.0, 28.5) um: 119% of what detailed routing can fill; 3.1% of the die is above 100%.

The two runs at commit 4fabffd are compared below.

==============================  ===============  ===============
Figure                          003g (before)    003h (after)
==============================  ===============  ===============
WNS, placement                  -77.5 ps         +41.4 ps
TNS, placement                  -6,228.5 ps      0.0 ps
Hold WNS at SS                  +26.6 ps         +25.5 ps
``hw_wready`` to data skid      -77.5 ps         +67.1 ps
``writer.queue_free``           -71.1 ps         +53.0 ps
``scan_en``, worst SE pin       -60.3 ps         +47.1 ps
WNS, trial route                not run          +39.8 ps
Overflow, trial route           not run          0
Placed cells                    55,687           56,361
Cell area                       9,201.9 um2      9,199.5 um2
Utilization                     54.8%            54.8%
LVT, RVT, SLVT cells            4,120, 46,165,   4,377, 48,646,
                                5,402            3,338
SLVT share                      9.7%             5.9%
==============================  ===============  ===============

The placement and the congestion map of run 003h are shown below. The
map is drawn by the open router, which routes the same DEF again without
the clock net. Its hot band lies along the top of the south macro row,
where the tightest gcells of the layout tool's route also lie.

.. image:: img/003-placement.png
   :width: 600

.. image:: img/003-congestion.png
   :width: 600

In run 003h ``make ci-flow`` passed from an empty build folder in 5 min
41 s: the placed checks, the floorplan checks, the early sign-off run and
the equivalence of the placed netlist with the RTL, which holds after the
206 cones of logic that the repair rebuilt.

6. Not checked
==============

No clock tree was built, so skew, insertion delay and the port budgets
against the mean clock arrival are not in these figures. Hold was read at
SS only, and FF was not run. The congestion picture comes from the open
router, which puts more of the demand on M2 and M3 than the layout tool
does, so it shows where demand gathers, not the overflow. No detailed
route was run, so there is no DRC count, and the band above the south
macro row is unproven until then.
