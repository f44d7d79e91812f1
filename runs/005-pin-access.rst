.. ----------------------------------------------------------------------
.. 005-pin-access.rst  Register file pins placed off the M5 tracks
.. ----------------------------------------------------------------------

==========================================
Run 005: register file pin access
==========================================

1. Run
======

Run 005 takes the flow of run 004b from synthesis to detailed route, with
the macro pairs moved a few nanometres east so that the register file
pins no longer sit on M5 tracks. The flow was not changed between run
004b (commit 1ec0049) and the start of this run, so run 004b is the
reference. Runs 005a and 005b are trials of the placement rule, and run
005c is the flow of commit 54dae18. Every marker count is the detailed router's
own, at the end of its run, and no sign-off check was run.

2. Cause
========

The register file abstract puts each signal pin, a 24 nm square on M4, at
the macro edge, with the macro's own M4 supply stripes 24 nm inside it and
the M4 obstruction 100 nm inside it. The area between the pin and the
obstruction is open. Where an M5 track crosses a pin, or passes within a
few nanometres of it, the router reaches the pin with a V4 via on that
track. The via's M4 landing is 46 nm long across the edge, so it ends 5 to
13 nm from the stripe beside the pin, against a spacing of 24 nm, and the
router then fails to move it. The fakeram_256x64 abstract has its M4
obstruction over the whole macro, so no via fits at its pins and they are
reached on M4 from the channel.

Nine of the eighteen register files in run 004b carried 3,044 of the
3,121 markers. The table below gives the distance from the pin centres to
the nearest M5 track for each register file, with the markers within
1 um of its pin edge. The edges that face one channel carry the same
traffic, and the distance tells them apart. Only ``contexts.banks[5]``,
in the quietest channel, stayed clean at 8 nm.

=============================  ======  ============  ==========  =======
Register file                  Orient  Pin edge      Distance    Markers
=============================  ======  ============  ==========  =======
``filter.high_ways``           N       14.160 um     0 nm        277
``filter.low_ways``            FN      30.880 um     8 nm        333
``contexts.banks[0]``          N       133.760 um    16 nm       0
``contexts.banks[1]``          FN      150.480 um    24 nm       0
``contexts.banks[2]``          N       162.480 um    0 nm        301
``contexts.banks[3]``          FN      179.200 um    8 nm        349
``payload.lanes[0]``           FS      14.160 um     0 nm        306
``payload.lanes[1]``           S       30.880 um     8 nm        352
``payload.lanes[2]``           FS      42.880 um     16 nm       6
``payload.lanes[3]``           S       59.600 um     8 nm        466
``payload.lanes[4]``           FS      71.600 um     16 nm       0
``payload.lanes[5]``           S       88.320 um     24 nm       0
``payload.lanes[6]``           FS      100.320 um    0 nm        305
``payload.lanes[7]``           S       117.040 um    8 nm        355
``contexts.banks[4]``          FS      129.040 um    16 nm       8
``contexts.banks[5]``          S       145.760 um    8 nm        0
``contexts.banks[6]``          FS      157.760 um    16 nm       4
``contexts.banks[7]``          S       174.480 um    24 nm       6
=============================  ======  ============  ==========  =======

The pairs stood back to back from a 12 um grid of channels, and the
register file is 8.36 um wide, which is not a whole number of M5 pitches
(0.048 um). The distances therefore fell wherever the running sum of
widths put them. In y the pins were already on the M4 tracks, because the
macro placement command snaps each macro's pins onto them.

Lines of the router's report at ``payload.lanes[3]`` in run 004b,
where the stripe ends at x = 59.552 um::

    violation type: Corner Spacing
            srcs: net:_017138_ net:VDD
            bbox = (59.5520, 20.8080) - (59.5570, 20.8320) on Layer M4

3. Fix
======

After each pair is placed, the floorplan script shifts it east by up to
47 nm until the pins of its east macro lie midway between two M5 tracks,
24 nm from each. The pins of its west macro then lie 16 nm from the
nearest track, which left five edges of run 004b with at most 8 markers
each. The pair
stays abutted. The channels grow by at most 47 nm, and the pins stay on
the M4 tracks.

The trials that led to this rule are listed below.

=====  ===================================================  ==========
Run    Placement of the pins                                Markers
=====  ===================================================  ==========
005a   Both macros midway, an 8 nm gap inside each pair     36
005b   Both macros 20 nm from the tracks, pairs abutted     524
005c   East macro midway, west macro 16 nm, pairs abutted   41
=====  ===================================================  ==========

Run 005a cleared every pin edge but two, with 7 markers there. The 8 nm
gaps between the macros of a pair gave the other 29, since the M1 to M3
obstructions of the two register files (and the M4 obstructions of the
fakeram pairs) then stand closer than their spacing. In run 005b the four
east macros with the busiest channels kept 454 markers at their pins, with
an M5 track 20 nm inside the pin centre, so that placement was dropped.

The router's pin access settings, the halos, the channel widths and the
supply straps were left as they were. The core and macro M5 straps pass
at least 0.48 um from every pin centre of run 004b, and with the pins off
the tracks the router reaches them without a change of its settings.

4. Results
==========

The marker counts by rule are given below, with run 004b as the
reference. A marker is counted at a pin edge when its centre lies within
1 um of a macro's pin edge.

===============================  ==========  ==========
Rule                             004b        005c
===============================  ==========  ==========
Metal spacing                    1,383       10
End-of-line spacing              538         10
End-of-line keep-out             528         3
Short                            315         14
Corner spacing                   263         0
Cut spacing                      60          3
Dead end                         25          0
Cut short                        4           0
Minimum area                     3           1
Open                             2           0
Total                            3,121       41
At a pin edge                    3,068       33
===============================  ==========  ==========

The 33 markers left at pin edges lie at four register files
(``contexts.banks[3]`` 16, ``payload.lanes[3]`` 7, ``contexts.banks[5]`` 6
and ``contexts.banks[0]`` 4). In each, signal metal runs from the pin
through the end of a supply stripe into the open strip in front of the
obstruction, as in these lines of the report::

    violation type: Short
            srcs: net:_016173_ net:VDD
            bbox = (179.2440, 114.7680) - (179.2800, 114.7920) on Layer M4

Timing at detailed route rests on placement estimates, because the
extraction still refuses a layout with shorts. The figures are given
below.

===============================  ==========  ==========
Point                            004b        005c
===============================  ==========  ==========
Global route, setup SS           +23.9 ps    +35.1 ps
Global route, hold SS            +25.2 ps    +22.5 ps
Global route, hold FF            +10.8 ps    +10.9 ps
Detailed route, setup SS         +23.8 ps    +34.4 ps
Detailed route, hold SS          +20.3 ps    +13.1 ps
Detailed route, hold FF          +6.8 ps     +3.5 ps
Detailed route, wall time        75 s        64 s
===============================  ==========  ==========

.. image:: img/005-pin-edge.png
   :width: 500
   :alt: East pin edge of payload.lanes[3], run 004b left and run 005c right

The picture shows the east pin edge of ``payload.lanes[3]`` on M4 and M5
over a window of 0.8 by 1.0 um, from the routed DEF of run 004b on the
left and of run 005c on the right. In run 004b the V4 vias stand on the
pins, and their M4 landings reach toward the stripe ends. In run 005c the
pins are reached on M4, from vias on the first M5 track outside the macro
edge or further into the channel, so the landings end 37 nm or more from
the stripes.

5. Sign-off of the layout
=========================

Commit d88c943 was then rebuilt from a clean clone to GDS and the sign-off
command ran its routing, lvs, drc, parasitics and slack checks on it. The
verdict line::

    SIGNOFF FAIL rxpe (not signed off): 2 passed; failed: lvs; open: routing,
    drc

lvs failed only on the pending row for opens, which had nothing under it
any more, and the row was removed. The figures are given below, against
the whole sign-off of run 004c.

=================================  ===============  ===============
Figure                             004c             005c
=================================  ===============  ===============
Router markers, sign-off           3,141            32
Shorts, routing check              340 (004a)       13
LVS shorts and opens               13 and 2         6 and 0
DRC markers beyond stock           6                1
Parasitics                         2 nets missing   pass
Setup SS, func                     +41.1 ps         +46.3 ps
Hold SS, func                      +24.7 ps         +15.8 ps
Hold FF, func                      +7.8 ps          +0.2 ps
=================================  ===============  ===============

The one DRC marker (V6.S.1-2-3 at 158.45 38.16 um) lies in a via array of
the grid. Hold at FF is met by 0.2 ps, so the next repair needs more hold
margin.

6. Not checked
==============

On run 005c the sign-off command ran only the checks named above, so its
function, logic, power, ir, clocks and constraint checks are those of run
004c. The 32 markers, 13 shorts and 6 LVS shorts remain open. The placed
checks, the floorplan checks, the early sign-off run and the equivalence
of the placed netlist passed on run 005c.
