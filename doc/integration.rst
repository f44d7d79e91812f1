.. ----------------------------------------------------------------------
.. integration.rst  Chip integration of the rxpe block
.. ----------------------------------------------------------------------

==========================================
rxpe integration notes
==========================================

The rxpe block is delivered as a hardened macro with its hand-off views.
These notes give what the chip must provide around it. Ports, registers
and behaviour are specified in the rxpe interface specification, and the
design in the rxpe design specification.

1. Instances
============

The NIC carries two instances of the same build, one per 400 GbE port.
The instances share no signal. Each has separate ingress, host write,
completion and miss interfaces, a node on the register ring and a
pass-through bus, which carries that port's transmit scheduler bus to the
MAC.

2. Clocks and resets
====================

The chip provides the clocks and resets below to each instance.

===============  ==========================  ===============================================
Pin              Provided                    Note
===============  ==========================  ===============================================
``clk``          0.909 ns (1.1 GHz)          Core clock. 10 ns in shift mode
``ring_clk``     5.0 ns, asynchronous        Ring clock. 10 ns in shift mode
``rst_n``        Asynchronous, active low    Must also reset the partners on the ingress,
                                             host write, completion and miss interfaces
``ring_rst_n``   Asynchronous, active low    Resets the ring node alone
===============  ==========================  ===============================================

Both resets are synchronized inside the block, so each clock must run
while its reset is asserted. ``rst_n`` must reset the AXI partners because
AXI allows no transfer to be left half done across a reset. What a reset of
one domain alone does is stated in the rxpe interface specification,
sections 1.1 and 1.2. The pass-through bus has no reset.

3. Register ring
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
the rxpe interface specification, section 6.

The ring ports allow 2.0 ns outside the block on each side, in the 5.0 ns
period. The wire from one node's ``ring_out_*`` to the next node's
``ring_in_*`` is timed at the chip level against both nodes' Liberty views.

4. Port budgets
===============

Each interface is budgeted as below. Inputs go straight into a register
and outputs come straight from one. The delays are allowed outside the
block, for inputs and outputs alike, against the clock at the block's
pins.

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

Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` cell, and
each output to drive 10 fF, in both modes. A longer wire or a weaker
driver at the chip level must be buffered to match. The block's Liberty
view includes the clock's insertion delay to its port registers.

The chip's transmit scheduler and MAC must count the pass-through's two
cycles in their pipeline timing.

5. Physical
===========

5.1 Outline and pins
--------------------

The outline is a rectangle of 230.04 x 144.72 um, long side east to west,
with a core of 225.72 x 140.4 um (run 006d). The LEF gives it. Pins lie on the edges below, for an instance placed in
R0.

=====  ====================================================================
Edge   Interfaces
=====  ====================================================================
West   Ingress
East   Host write, completions, miss port
North  Pass-through in, register ring, ``clk``, ``rst_n``
South  Pass-through out, scan
=====  ====================================================================

The ``pt_in`` and ``pt_out`` pins of one bit stand in the same column, so
the chip's bus runs straight through the block from north to south.
``clk`` enters at the middle of the north edge.

5.2 Layers and supply
---------------------

The block uses M1 to M7 for signals, and M8 and M9 carry only its supply
mesh. No chip signal may cross the block, and the pass-through bus is the
path for the transmit scheduler's bus across it.

The block's supply pins are its VDD and VSS straps on M9, and the chip's
grid connects to them there. The block holds static IR drop to 3% for
each rail, measured from its M9 pins, with 3 mW for each two-port macro
and 4 mW for each 256x64 macro (estimates). The chip's drop to those pins
adds to it and is budgeted at the chip level.

6. Hand-off views
=================

The Makefile builds the views below under ``build/``, for the base
revision and for the late-change revision.

========  ==============================================================
View      Content
========  ==============================================================
GDS       Merged layout of the block
LEF       Abstract with the outline, pins, obstructions and supply pins
Liberty   Timing model at the sign-off corners
Netlist   Verilog netlist with scan
SPEF      Parasitics extracted from the routed block
SDC       Block constraints for the ``func`` and ``shift`` modes
========  ==============================================================

The Liberty view's figures for paths through the SRAM macros rest on the
macros' typical-only models and are estimates.

7. Scan
=======

The block has 17 scan chains. Chains 0 to 15 are on ``clk`` and chain 16
is on ``ring_clk``, with ``scan_in`` and ``scan_out`` on the south edge.
Both clocks shift at 100 MHz (10 ns) with ``scan_en`` at 1, and
``scan_en`` must be 0 in functional operation. A chain on ``clk`` holds
about 940 flip-flops (estimate).

8. Later revision
=================

A later revision adds an overrun check. It reports an overrun with
completion status 1 and sets a sticky flag in ``STATUS`` bit 16, as the
rxpe design specification states in section 9. Software then returns the
message's context to idle with ``CLEAR`` before it uses the message ID
again. Its macros, pins, clock tree and power grid are those of the base
revision, so the outline, pins and supply connections do not change.
