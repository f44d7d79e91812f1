.. ----------------------------------------------------------------------
.. integration.rst  Chip integration of the rxpe block
.. ----------------------------------------------------------------------

==========================================
rxpe integration notes
==========================================

The rxpe block is delivered as a hardened macro with a set of hand-off
views for each revision. Release 1.2 has three revisions: the base, the
late change, which adds an overrun check as an ECO on the base layout,
and the metal revision, which changes only M1 to M4 of the late change
(section 11). Both later revisions keep the base's outline, pins, clock
tree and power grid, so the chip takes any revision in the same place.
Ports, registers and behaviour are specified in the rxpe interface
specification, and the design in the rxpe design specification.

1. Instances
============

The NIC carries two instances of the same build, one per 400 GbE port.
The instances share no signal. Each has separate ingress, host write,
completion and miss interfaces, a node on the register ring and a
pass-through bus, which carries that port's transmit scheduler bus to the
MAC.

2. Hand-off views
=================

2.1 Views
---------

Each revision has the views below, in ``build/rxpe/views/`` for the base
and in ``build/eco/views/`` for the late change. They are built from the
routed layout and are not kept in the repository.

==============================  ===================================================
File                            Content
==============================  ===================================================
``rxpe.gds``                    Merged layout, as ``make finish`` streams it
``rxpe.lef``                    Abstract with the outline, signal and supply pins,
                                and every layer blocked over the die
``rxpe_SS.lib``                 Timing model at SS, 0.63 V, 100 C
``rxpe_TT.lib``                 Timing model at TT, 0.70 V, 25 C
``rxpe_FF.lib``                 Timing model at FF, 0.77 V, 0 C
``rxpe.v``                      Final netlist with the scan chains
``rxpe_SS.spef``, ``_TT``,      Parasitics of the routed block, one file for each
``_FF``                         corner
``rxpe_func.sdc``               Block constraints of the ``func`` mode
``rxpe_shift.sdc``              Block constraints of the ``shift`` mode
==============================  ===================================================

2.2 How the views are made
--------------------------

``make views`` builds the base views from ``build/rxpe/``, and
``make views-eco`` builds the late change's from ``build/eco/``. Both
run ``flow/views.tcl`` in the layout tool, one session for each of the
four jobs below, and then check the result (section 2.3).

==============  ===============================================================
Session         Writes
==============  ===============================================================
SS, ``func``    SPEF and timing model at SS, the abstract and the ``func`` SDC
TT, ``func``    SPEF and timing model at TT
FF, ``func``    SPEF and timing model at FF
SS, ``shift``   The ``shift`` SDC, on the parasitics of the SS session
==============  ===============================================================

Each session loads only its own corner's Liberty. With several corners
loaded, OpenROAD gives every timing model the slow corner's clock to
output, which hides hold misses at the chip level. On the base layout of
section 2.4, a trial model at FF from a session with the slow and fast
corners loaded matched the FF view, so the present layout tool does not
show this, and the sessions keep to one corner each so that the views
stay right under OpenROAD too. Each session extracts the routed layout
with the kit's rules as the route stages do. ASAP7 has one set of rules,
so the three SPEF files carry the same parasitics. The SDC is read after
the extraction, so that the port budgets count from the extracted clock
arrival, and the views' SDC files are written out from the SS sessions
by ``write_sdc``. Their port delays
name as reference the register whose clock arrival lies nearest the mean
at SS. On the base layout at 4 threads the sessions took 3 to 32 seconds
each over three runs.

The views are written without the boundary driving cell, because
OpenROAD's timing model counts the driving cell of the clock port into
every arc. The views' sessions set ``sdc_driving_cell`` to 0, and the SDC
then leaves out ``set_driving_cell``. Sign-off reads the SDC without that
variable and keeps the ``BUFx4_ASAP7_75t_L`` driver on every input. A
session stops when the constraints it has read still set a driving cell.
A trial model at SS written with the driving cell in place differed from
the view by at most 0.12 ps, so the present layout tool does not count
it, and the views leave it out for the same reason as above. The chip
times the block's inputs, ``clk`` and ``ring_clk`` included, with its own
drivers.

The models are written from the ``func`` constraints. They hold the
block's derates in their input checks and leave out clock uncertainty,
which the chip adds. In trial models at SS, setting the derates to 1
changed the setup and hold checks of ``cpl_ready`` but not the clock to
output of ``cpl_valid``, and setting the uncertainty to 0 changed
neither. The models also leave out the exceptions that the SDC gives with
``-through`` or ``-to``, which are the bounds between the two clocks and
on ``scan_en``, so their checks there can be tighter than the block's
own.

2.3 Check of the views
----------------------

``make views`` and ``make views-eco`` end with a check session, which
reads the views' netlist and fails unless all of the following hold.

* Every view file exists and is not empty.
* The abstract has every port of the netlist with its direction, and no
  other signal pin. Each port lies on the edge that the pin order gives,
  within its span, on its layer and after the port before it, and the
  supply pins are one power and one ground pin.
* Each timing model has every port with its direction, ``clk`` and
  ``ring_clk`` as clock pins, and clock-to-output, setup and hold arcs on
  ``clk``.
* For every output with a clock arc, the clock to output at FF is below
  that at SS, at 10 fF and an ideal clock edge.
* Each SPEF holds every net that has a port or two pins, every port, and
  no other net.
* Neither SDC sets a driving cell, and both create ``clk`` and
  ``ring_clk``.

``make views-check-case`` runs the check on a copy of the base views
with two abstract pins swapped and one renamed, a port missing from the
TT model, the SS model standing in for FF, and a net renamed in the SS
parasitics, and passes only when the check fails with each of these
faults.

2.4 Figures of the base views
-----------------------------

The figures in this section come from ``make views`` on the base of run
007 (60,726 cells). The check passed. The netlist has 2,863 ports and
63,488 nets with a port or two pins, and each SPEF holds those 63,488
nets. A further 99 nets reach one cell pin alone, such as unused macro
outputs, and carry no wire.

The clock to output of one port of each interface is listed below, at
10 fF and an ideal clock edge, in ps.

=====================  ============  ======  ======  ======
Output                 Clock         SS      TT      FF
=====================  ============  ======  ======  ======
``ing_tready``         ``clk``       466.0   333.5   259.5
``hw_awvalid``         ``clk``       486.1   338.7   257.1
``cpl_valid``          ``clk``       518.0   359.6   271.9
``miss_req_valid``     ``clk``       436.2   312.1   242.7
``pt_out[0]``          ``clk``       476.3   335.4   256.9
``ring_out_valid``     ``ring_clk``  242.0   163.9   120.6
``scan_out[0]``        ``clk``       463.0   338.0   270.2
=====================  ============  ======  ======  ======

Of the 2,863 ports, 110 have no arc in any model. They are the constant
outputs ``hw_awsize`` and ``hw_awburst`` and the unread inputs
``ing_tkeep`` and ``ing_tuser[159:119]``.

3. Pins
=======

3.1 Outline and edges
---------------------

The outline is a rectangle of 230.04 x 144.72 um, long side east to west,
with a core of 225.72 x 140.4 um (run 007). Pins lie on the edges below,
for an instance placed in R0.

=====  ==========================================  =====  ========
Edge   Interfaces                                  Pins   Layers
=====  ==========================================  =====  ========
West   Ingress                                     739    M4, M6
East   Host write, completions, miss port          835    M4, M6
North  Pass-through in, register ring, ``clk``,    678    M5, M7
       ``rst_n``
South  Pass-through out, scan                      611    M5, M7
=====  ==========================================  =====  ========

The ``pt_in`` and ``pt_out`` pins of one bit stand in the same column, so
the chip's bus runs straight through the block from north to south.
``clk`` enters at the middle of the north edge.

3.2 Pin order
-------------

The floorplan places the pins from the pin order committed in
``flow/rxpe.pins``, and the views' check holds the abstract to it. Each
line spreads its ports evenly over a span of its edge, given as fractions
of the edge, and takes its layers in turn. West and east spans count from
south to north, and north and south spans from west to east. The lines
are listed below.

=====  ==============  ======  ===================================================
Edge   Span            Layers  Ports, in order
=====  ==============  ======  ===================================================
West   0.020 to 0.640  M4 M6   ``ing_tdata[0:511]``
West   0.645 to 0.735  M4 M6   ``ing_tkeep[0:63]``
West   0.740 to 0.760  M4      ``ing_tlast``, ``ing_tvalid``, ``ing_tready``
West   0.765 to 0.980  M4 M6   ``ing_tuser[0:159]``
East   0.020 to 0.580  M4 M6   ``hw_wdata[0:511]``
East   0.585 to 0.660  M4 M6   ``hw_wstrb[0:63]``
East   0.662 to 0.672  M4      ``hw_wlast``, ``hw_wvalid``, ``hw_wready``
East   0.675 to 0.685  M4      ``hw_bvalid``, ``hw_bready``, ``hw_bresp[0:1]``
East   0.690 to 0.760  M4 M6   ``hw_awvalid``, ``hw_awready``, ``hw_awaddr[0:47]``,
                               ``hw_awlen[0:7]``, ``hw_awsize[0:2]``,
                               ``hw_awburst[0:1]``
East   0.765 to 0.890  M4 M6   ``cpl_valid``, ``cpl_ready``, ``cpl_data[0:127]``
East   0.895 to 0.980  M4 M6   ``miss_req_valid``, ``miss_req_ready``,
                               ``miss_req_handle[0:15]``, ``miss_req_page[0:2]``,
                               ``miss_req_tag[0:3]``, ``miss_rsp_valid``,
                               ``miss_rsp_ready``, ``miss_rsp_tag[0:3]``,
                               ``miss_rsp_page[0:26]``, ``miss_rsp_error``
North  0.030 to 0.460  M5 M7   ``pt_in[0:287]``
North  0.490 to 0.510  M5      ``clk``, ``rst_n``
North  0.540 to 0.880  M5 M7   ``pt_in[288:575]``
North  0.900 to 0.980  M5 M7   ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
                               ``ring_in_data[0:47]``, ``ring_out_valid``,
                               ``ring_out_data[0:47]``
South  0.030 to 0.460  M5 M7   ``pt_out[0:287]``
South  0.470 to 0.530  M5      ``scan_en``, ``scan_in[0:16]``, ``scan_out[0:16]``
South  0.540 to 0.880  M5 M7   ``pt_out[288:575]``
=====  ==============  ======  ===================================================

3.3 Layers
----------

The block uses M1 to M7 for signals, and M8 and M9 carry only its supply
mesh. The abstract blocks every layer from M1 to M9 over the whole die,
so no chip signal may cross the block. The pass-through bus is the path
for the transmit scheduler's bus across it.

4. Clocks and budgets
=====================

4.1 Clocks
----------

The chip provides the clocks below to each instance. They are
asynchronous to each other.

============  ============  ===========  =================================
Clock         ``func``      ``shift``    Domain
============  ============  ===========  =================================
``clk``       0.909 ns      10 ns        Every port except the ring ports
``ring_clk``  5.0 ns        10 ns        Ring node
============  ============  ===========  =================================

The timing models give each clock's insertion delay from its pin to the
registers, as the earliest and the latest arrival at an ideal edge, and
the shortest period that the block's own paths allow. The figures of the
base views are listed below.

============  ======  ==================  ==================
Clock         Corner  Insertion (ps)      Minimum period (ps)
============  ======  ==================  ==================
``clk``       SS      189 to 247          861
``clk``       TT      140 to 187          660
``clk``       FF      113 to 154          581
``ring_clk``  SS      67 to 75            936
``ring_clk``  TT      50 to 56            642
``ring_clk``  FF      40 to 45            484
============  ======  ==================  ==================

4.2 Port budgets
----------------

Each interface is budgeted as below. Inputs go straight into a register
and outputs come straight from one. The delay is the time allowed outside
the block, for inputs and outputs alike, counted from the mean clock
arrival at the block's registers.

==================  ================  =========  ===================================
Interface           Ports             Outside    Note
==================  ================  =========  ===================================
Ingress             ``ing_*``         410 ps
Host write          ``hw_*``          455 ps
Completions         ``cpl_*``         365 ps
Miss port           ``miss_*``        500 ps
Pass-through        ``pt_in``,        365 ps     On each side. ``pt_out`` is
                    ``pt_out``                   ``pt_in`` delayed by exactly two
                                                 ``clk`` cycles
Register ring       ``ring_*``        2.0 ns     On the 5.0 ns ``ring_clk`` period
Scan, ``func``      ``scan_*``        50%        Of the ``clk`` period
Scan, ``shift``     every port        40%        Of the 10 ns shift period
==================  ================  =========  ===================================

The budgets assume that the partners' registers are clocked at the same
time as the block's port registers. The timing models count their arcs
from the clock pin and include the insertion delay of section 4.1, so
the chip's clock tree must deliver ``clk`` to the block's pin that much
ahead of the partners' registers, or the partners lose the difference.
Sign-off assumed a ``BUFx4_ASAP7_75t_L`` driver on each input and a load
of 10 fF on each port, in both modes. A longer wire or a weaker driver at
the chip level must be buffered to match. The chip's transmit scheduler
and MAC must count the pass-through's two cycles in their pipeline
timing.

5. Resets and power-on
======================

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each
passes a two-flop synchronizer in its own domain, so a reset takes effect
within three cycles of its clock and ends three cycles after the input
rises. Each clock must therefore run while its reset is asserted. The
timing models give each reset a setup arc only, since the block bounds
the reset path to one ``clk`` period and has no hold check on it.

At power-on both resets must be held low together for at least three
``ring_clk`` cycles, so that neither domain leaves reset while the other
still holds its power-on state. ``rst_n`` must also reset the partners on
the ingress, host write, completion and miss interfaces, because AXI
allows no transfer to be left half done across a reset. What a reset of
one domain alone does is stated in the rxpe interface specification,
sections 1.1 and 1.2, and what it does to ``FLUSH`` and ``CLEAR`` writes in
section 6.3. The pass-through bus has no reset.

6. Register ring
================

The ring is a daisy chain on ``ring_clk``. Each node's ``ring_out_valid``
and ``ring_out_data`` drive the next node's ``ring_in_valid`` and
``ring_in_data``, and the last node returns to the ring master. Every node
forwards a frame one ``ring_clk`` cycle after it arrives.

A frame reaches its target when its hop count is zero, and every node it
passes takes one off. The hop count of a node is therefore the number of
nodes between it and the ring master. If the two instances are nodes k and
k + 1 of the chain, counted from 0 at the master's output, frames for them
carry hop counts k and k + 1. The frame and the registers are specified in
the rxpe interface specification, section 6. The wire from one node's
``ring_out_*`` to the next node's ``ring_in_*`` is timed at the chip level
against both nodes' timing models.

7. Scan
=======

The block has 17 scan chains, each with its input and output on the south
edge. In shift mode ``scan_en`` is 1 and both clocks run at 10 ns, and
``scan_en`` must be 0 in functional operation. Every flip-flop is on a
chain, and no chain mixes clocks. The chains of the base layout are
listed below, as the layout's chain file gives them. A chain marked as
inverting shifts its data out inverted, because each scan flip-flop
shifts out on its inverted output and the chain also passes inverters.

=======  ============  ==========  =========
Chain    Clock         Flip-flops  Inverting
=======  ============  ==========  =========
0        ``clk``       930         no
1        ``clk``       931         yes
2        ``clk``       930         no
3        ``clk``       931         yes
4        ``clk``       930         no
5        ``clk``       930         no
6        ``clk``       931         yes
7        ``clk``       930         no
8        ``clk``       930         no
9        ``clk``       931         yes
10       ``clk``       930         no
11       ``clk``       931         yes
12       ``clk``       930         no
13       ``clk``       930         no
14       ``clk``       931         yes
15       ``clk``       930         no
16       ``ring_clk``  311         yes
=======  ============  ==========  =========

The chains hold 15,197 flip-flops in all. A full load therefore takes 931
shift cycles. In shift mode every port has 40% of the 10 ns period
outside the block, as ``rxpe_shift.sdc`` gives.

8. Supply
=========

The block's supply pins are its VDD and VSS straps on M9, 1.6 um wide
and 20 um apart for each net, with the two nets alternating 10 um apart.
The chip's grid connects to them from above, because the abstract blocks
M9 over the die. The block's own static IR drop, from its M9 pins to the
cells, was 2.66% on VDD and 2.54% on VSS in release 1.1 (run 010g), and
2.93% and 2.94% in release 1.0 (run 007), against a limit of 3% for each
rail (19 mV at 0.63 V). It was computed with the sign-off command's
sources on every M9 strap and with 3 mW for each two-port macro and 4 mW
for each 256x64 macro (estimates). The chip's own drop to those pins adds
to it and is budgeted at the chip level. The block drew 172.4 mW in
the workload run at TT of run 010g (229.9 mW in release 1.0), with the
SRAMs' power taken from their views: the SRAMs' own Liberty power fell
from 121.5 mW to 68.7 mW with their clocks gated by access, and the
limits' fixed 70.0 mW for them stands.

9. SRAM views
=============

The 22 SRAM macros (18 of fakeregfile_128x64 and 4 of fakeram_256x64)
come with a Liberty view of one typical corner only, whose delays do not
depend on slew or load, and with no layout. The following therefore
rests on those views and is an estimate.

* Timing inside the block through the macros, at every corner. The SDC
  takes 10% either way on their delays and 10% more on their setup
  times, and sign-off's setup and hold slack on those paths rests on
  that.
* The block's power, whose SRAM share comes from their views, and the
  static IR drop of section 8, which takes 3 and 4 mW a macro
  (estimates).
* The merged GDS, in which each macro is an empty cell with its master's
  name. The chip must bring the memories' own layout when it streams out.

The port arcs of the timing models do not pass through a macro, because
every port is registered.

Since release 1.1 each of the 40 SRAM clock pins is driven by a clock gate
of its own inside the block, which opens only in the cycles that read or
write that pin's port (rxpe design specification, section 3.1). The chip
sees no difference at the block's pins: the gates hang on the block's own
``clk`` tree. The power saving rests on the views above, whose Liberty
charges every clock edge alike; memories that gate their own clocks on
their enables would draw less when idle, and the gates would then save
less than the figures of section 8 show. In ``shift`` the gates follow
the macros' enables as the shifting flip-flops drive them, so the
memories' contents are not kept across a scan test, as in release 1.0.

10. Late change
===============

The late change adds an overrun check. It reports an overrun with
completion status 1 and sets a sticky flag in ``STATUS`` bit 16, as the
rxpe design specification states in section 9. Software then returns the
message's context to idle with ``CLEAR`` before it uses the message ID
again. It is made as an ECO on the base layout, and its macros, pins,
clock tree and power grid are those of the base revision, so the
outline, the pin order and the supply connections do not change. Its
views are built by ``make views-eco`` and checked as in section 2.3. Its
15 new flip-flops join the scan chain of the nearest register on the same
clock. ``STATUS`` bit 17 reads 1 in the late revision, which tells
software the revisions apart.

In release 1.1 (run 010g), ``make views`` and ``make views-eco`` passed
their checks with 2,863 ports, and 59,671 and 59,873 nets. The clock to
output of ``cpl_valid`` at 10 fF was 501.5 ps at SS and 257.5 ps at FF in
the late revision, against 501.3 ps and 257.4 ps in the base (518.2 ps
and 272.0 ps in release 1.0). The longest scan chain of the late revision
holds 942 flip-flops. The static IR drop
at the supply pins was 2.66% on VDD and 2.54% on VSS, as in the base.

11. Metal revision
==================

The metal revision is the late change with one more fix, made in the
metal layers alone: an overrun whose count plus length wraps to exactly 0
now leaves its context errored, as every overrun does (rxpe interface
specification, section 9). Its ID register reads ``0x5250_0002``, where the
base and the late change read ``0x5250_0001``. Everything else, ``STATUS``
bit 17 included, is as in the late change.

The change keeps every cell of the late change where it is, with the
same master, and changes wires and vias on M1 to M4 alone: the count
hook's second input leaves its tie for the overrun through a spare
inverter, and revision bits 0 and 1 move to their other ties. The outline, pins, clock tree, power grid
and M5 to M7 are those of the late change, so the chip takes the metal
revision in the same place, and only the masks of M1 to M4 and V1 to V3
differ. Its views are built by ``make views-metal`` and checked as in
section 2.3.

11.1 Spares for the next metal change
-------------------------------------

The base holds 24 islands of spare cells (rxpe design specification,
section 13.1). Six stand within about 12 um of the count-update stage,
beside the context banks, and hold 132 gates and six flip-flops, and the
rest stand on a 30 um grid over the logic band. Each island holds two
inverters, a buffer, two each of NAND2, NOR2, AND2, OR2, XOR2 and XNOR2,
one each of NAND3, NOR3, AO21, OA21, AOI21, OAI21 and AO22, and a scan
flip-flop, all tied low and unclocked. The metal revision uses one
inverter of island 02, beside the count-update stage. A further change is made as section 13.4 of the design
specification describes; a change that needs a function that no island
holds, or a constant 1, must be written in the island's functions, and a
change that clocks a spare flip-flop takes it from an ungated leaf of the
register tree and leaves the clock tree out of its frozen set.
