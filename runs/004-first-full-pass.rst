.. ----------------------------------------------------------------------
.. 004-first-full-pass.rst  First routed layout and full sign-off
.. ----------------------------------------------------------------------

==========================================
Run 004: first full pass to GDS
==========================================

1. Run
======

Run 004a builds commit 2d60d2a from synthesis to GDS and runs the whole
sign-off command on it. The
clock trees are built on M5 with a 25 ps skew bound, each SRAM is clocked
by a buffer of its own fed beside the nearest register leaf, and setup and
hold are repaired with the SS and FF corners loaded. The router works on 8
threads, fill goes into every row, and the GDS is streamed from the final
DEF with the cells' own layouts and the SRAMs as empty black boxes.

Run 004b builds commit 1ec0049, which changes the power grid and lists
the constant and unread ports for the structure check. It also holds
commit edbeb43, in which the two ``scan_en`` exceptions across the clocks
are bounded by one ``ring_clk`` period in place of false paths. Its
sign-off run covers the checks that those changes reach (structure, grid,
routing, drc, lvs, power, ir, slack, clocks and electrical).

The stage times of run 004a are below, on 4 threads and 8 for the
detailed route.

=====================  ==========
Stage                  Seconds
=====================  ==========
Synthesis              17
Floorplan to placed    70
Clock trees, repair    71
Route                  114
Fill and final views   7
GDS merge (004b)       12
Sign-off, all checks   4,173
=====================  ==========

Most of the sign-off time went to the audit of the functional mode's
constraints, which walks every port twice at about 50 ports a minute.

2. Timing
=========

Timing through the flow is read by the layout tool with both corners
loaded. Sign-off timing comes from the command's own extraction, one
session per mode and corner. The SRAM views are typical only, so every
figure on a path through an SRAM is an estimate.

===============================  ==========  ==========  ==========
Point (run 004a)                 Setup SS    Hold SS     Hold FF
===============================  ==========  ==========  ==========
Detailed placement, ideal        +32.9 ps    +25.5 ps    not read
After the tree and repair        +19.4 ps    +26.6 ps    +9.0 ps
Global route, after repair       +21.1 ps    +28.9 ps    +10.2 ps
Detailed route, estimated        +19.3 ps    +24.6 ps    +6.0 ps
Sign-off, func                   +32.0 ps    +24.4 ps    +5.7 ps
Sign-off, shift                  +683.2 ps   +24.4 ps    +5.7 ps
===============================  ==========  ==========  ==========

The tree of ``clk`` has 473 buffers over 14,816 sinks, with a latency of
221 to 241 ps. ``ring_clk`` got 12 buffers for its 289 registers, at
83 ps. Sign-off read a clock skew of 26 ps, 14 ps of skew at the port
registers and a clock slew of 35 ps, and the clocks check passed.

Before the repair the macro clocks were the worst hold ends. Hung straight
on a register leaf, an SRAM was clocked 170 ps after the registers
around it, and a buffer beside the leaf with 70 um of M5 to the pins still
left it 140 ps late. With the buffer at the pins, the worst hold at FF
before repair was -57 ps (``payload.lanes[0]`` write data), and the hold
repair added 4,853 buffers.

The detailed route left shorts, so the layout tool's extraction refused
the layout and its last figures rest on placement estimates.
The sign-off extraction ran.

3. Sign-off of run 004a
=======================

The verdict line of run 004a::

    SIGNOFF FAIL rxpe (not signed off): 22 passed; failed: structure, routing,
    ir, drc, lvs, constrained, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

The failing items are listed below.

=============  ==========================  ===============================================
Check          Item                        Figure
=============  ==========================  ===============================================
structure      constant_output             ``hw_awsize``, ``hw_awburst`` (5 bits)
structure      unread_input                ``ing_tkeep``, ``ing_tuser[159:119]`` (105 bits)
routing        rules (27 items)            3,290 router markers, 2,680 of them on M4
routing        shorts                      340
ir             drop/VDD                    57.2% (400 mV at ``filter.low_ways``)
ir             drop/VSS                    25.4% (177 mV at ``contexts.banks[1]``)
drc            rule/M6.W.2                 80
drc            seven other rules           9 markers, M4 to M6 and V4 to V6
lvs            shorts                      33, one of them VDD to VSS
constrained    crossings/func              ``scan_en`` paths unbounded across the clocks
record         run                         no row for rxpe in ``runs/signoff.csv``
=============  ==========================  ===============================================

Some lines from the report::

    FAIL  ir           0 of 2 items passed, 1324 s
            fail drop/VDD: 57.179 % (at most 3), 400 mV at filter.low_ways.macro (26.7, 125.904)
    FAIL  drc          3 of 10 items passed, 1273 s
            fail rule/M6.W.2: 80 of 'Max. vertical width of M6 : 640nm' at (24.25, 97.16) ...
    FAIL  routing      3 of 30 items passed, 1393 s
            fail rules/Metal_Spacing/M4: 1396 in .../routing/violations.txt: VDD and _015379_ ...
    FAIL  constrained  18 of 19 items passed, 4170 s
            fail crossings/func: clk to ring_clk: no bound on the paths to
            ring.ring_half.config_data[0]$_DFFE_PP_/SE ... and 287 more

Slack, clocks, electrical, crossings, equivalence with the RTL and the
synthesized netlist, gate simulation, power (229.9 mW, of which 191.5 mW
in the SRAMs' views and estimates), placement, grid, macros and sdc
passed.

4. Diagnosis
============

Routing. The router ends with about 3,200 markers, and 98% of them lie
within a micron of the pin edges of the register files, in seven of the
channels. The register file abstract puts each pin, a 24 nm square, at
the macro edge, and the macro's own M4 supply stripes start 24 nm inside
it, while its M4 obstruction starts 100 nm inside. Router metal that
lands on a pin from above or beside it breaks spacing, end-of-line and
corner rules to those stripes, and some of it shorts to them (the VDD to
VSS short of lvs is among these). The edges that carry most of the
channel's traffic break most: the west channel at x = 14 um has 616
markers, the one at x = 43 um has 17.

IR drop. The M8 mesh reached the logic only through via stacks on the M5
straps, and the core's M5 straps stop at the SRAMs. The north row, whose
register files draw the most, was fed from M8 at three stacks in the
region of the duplicate filter. The 1.5 um landing pads of those stacks on
M6 also broke the M6 width rule (M6.W.2, 80 markers).

Constraints. The ``scan_en`` exceptions of commit 62b25ce are false
paths, so the enable's paths into the other clock's registers keep no
bound, which the constrained check requires for a crossing. Commit
edbeb43 bounds them instead, and the constrained check has not been run
on it.

Structure. The constant outputs and unread inputs are those of the
interface (64-byte INCR bursts, ``ing_tkeep`` not used, reserved header
bits), and were not yet listed.

5. Fix and run 004b
===================

The grid gains M7 straps, 0.544 um wide on a 10.8 um pitch, and the mesh
now reaches M6 over M6-to-M7 and M7-to-M8 vias at a 0.078 um cut pitch.
The stack from M5 to M8 is gone. The structure check gets two ``[[allow]]``
entries with the interface's reasons.

An M4 blockage between the register files' pins and their obstruction
was also tried, so that the router would enter the pins from outside.
It made the route worse (12,271 markers, with shorts at every pin edge),
and was dropped.

The two runs are compared below.

===============================  ===============  ===============
Figure                           004a             004b
===============================  ===============  ===============
Setup SS, sign-off               +32.0 ps         +41.1 ps
Hold SS, sign-off                +24.4 ps         +24.7 ps
Hold FF, sign-off                +5.7 ps          +7.8 ps
Overflow, global route           0                0
Router markers, layout tool      3,237            3,121
Router markers, sign-off         3,290            3,141
DRC markers beyond stock         89               6
LVS shorts and opens             33 and 0         13 and 2
Static drop VDD                  57.2%            2.93%
Static drop VSS                  25.4%            2.63%
Structure                        fail             pass
Cells, taps and fill aside       63,958 (check)   62,230 (DEF)
Cell area                        9,954 um2        9,841 um2 (DEF)
SLVT share                       not counted      2.4%
===============================  ===============  ===============

The 004b cell figures are counted from the final DEF, since its run left
out the placement check. The verdict of run 004b is partial: structure,
grid, electrical, slack, power and ir passed, and routing, drc and lvs
failed. Its clocks check waits on the constraint audit, which takes an
hour, and was stopped.

.. image:: img/004-layout.png
   :width: 600
   :alt: Routed layout of run 004b, M5 to M7 only

The picture shows the routed layout of run 004b on M5 to M7, without the
supply nets.

6. Run 004c: whole sign-off of the rebuilt commit
==================================================

Run 004c rebuilds commit 3d84117 (the flow of 004b with the bounded
``scan_en`` crossings of edbeb43) from a clean clone, synthesis to GDS, and
runs the whole sign-off command with ``--record``. Its layout equals that of
run 004b: the same 3,141 router markers, 13 shorts and 2 opens. The verdict
line::

    SIGNOFF FAIL rxpe (not signed off): 23 passed; failed: routing, parasitics,
    constrained, record; open: drc, lvs; not applicable: frozen, antenna,
    rebuilt, levels, faults

Constrained and record failed only on their pending rows, which no longer
had anything under them (the crossings are now bounded, and the record was
written by this run), and the rows were removed. Parasitics failed on the
two open nets of routing. Every other check passed, among them bench,
coverage, mutants, gate simulation, equivalence, rtl, structure,
crossings, slack, clocks, electrical, power, ir, sdc and exceptions.

=================================  ===============
Figure (run 004c)                  Value
=================================  ===============
Setup SS, func                     +41.1 ps
Hold SS, func                      +24.7 ps
Hold FF, func                      +7.8 ps
Clock skew, port register skew     25.6 ps, 12.9 ps
Power (SRAMs from their views)     230.0 mW
Static drop VDD                    2.93%
Placed cells                       62,230
Utilization                        56.6%
=================================  ===============

The project's own checks ran on the same build and all passed: the scan
shift through all 17 chains, the four-state reset check on the RTL and on
the final netlist, and the targets check (starting utilization 52.00%,
aspect 1.602, pin edges, SLVT 2.4%). Each of their failing cases failed as
expected.

7. Not checked
==============

Run 004b did not run the function, logic (other than structure), sdc,
constrained, exceptions and clocks checks, and run 004c covers them. The
detailed router's markers at the register file pins are not cured in this
run. Run 005 takes them from 3,141 to 32 at sign-off.
