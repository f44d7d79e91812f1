.. ----------------------------------------------------------------------
.. 010-release-1.1.rst  Power and area recovery, release 1.1
.. ----------------------------------------------------------------------

==================================================
Run 010: power and area recovery, release 1.1
==================================================

1. Runs
=======

Run 010 makes release 1.1 from the causes that run 009 recorded: the SRAM
clocks, the idle registers, the input-port and register hold buffers and
the place of the pass-through stages. The RTL changes are listed with
their causes in the rxpe design specification, section 1.4. All builds
ran at 8 threads.

=====  ==========  ===========================================================
Run    Commit      What ran
=====  ==========  ===========================================================
010a   before      First build with the SRAM clock gates (then with a scan
       e04f89b     enable) and the register gates, the SRAM gates where
                   release 1.0 had its buffers: power 172.3 mW (power check
                   alone), 6,126 hold buffers
010b   (working    SRAM gates on a tree of their own, input-capture gates and
       tree)       leaves fed a level higher, global-route estimates from the
                   extraction rules (comparisons in section 3)
010c   4446edc     Pass-through stages left to the placer, against 010d
       (working    (``PASS_THROUGH_ROWS=`` on the same flow)
       tree)
010d   4446edc     Pass-through stages in their planned rows
010e   cf2d5e8     First clean clone: the ECO's patch failed its own check
                   until the hook drivers were kept (section 4); the frozen
                   check of the late change then found a clock buffer left
                   idle by a clock move and swept by the ECO
010f   e796955     Early sign-off run of the placed netlist (CI): one scan
                   input unconstrained behind a spare gate that never opened;
                   the RTL fix is the freeze commit
       b8c93ad     The SRAM pins came 7 to 38 ps after the registers' mean on
                   the new placement: the register tree now takes up to two
                   buffers more at its root
       ae29e6e     The ECO's repair took the change to 254 cells: it now
                   repairs the failing paths first
       a11a496     Sign-off with ``--record``: 28 checks passed; the electrical
                   check had found three inputs without their buffers (now
                   kept) on the run before, and this run's clocks check found
                   an ingress register 47.9 ps ahead of the mean
010g   a391454     Clean clone: both revisions to GDS with clock moves held
       (a5a3ae4)   to 30 ps, then the whole sign-off with ``--record`` (the
                   later commit adds the late change's frozen exceptions)
=====  ==========  ===========================================================

2. Power
========

The power check of the whole sign-off run (workload at TT) of run 010g's
base, against run 008's, by kind and by group. The group table is
``make power-record`` on each run's folder (run 009 for release 1.0); the
full tables of run 010g follow in section 6.

==========================  =============  ==============  ==========
Figure (mW)                 1.0 (run 008)  1.1 (run 010g)  Change
==========================  =============  ==============  ==========
Power                       229.89         172.39          -57.50
Internal                    142.24         85.48           -56.76
Switching                   14.72          14.02           -0.70
Leakage                     2.93           2.89            -0.04
Clock                       7.57           6.26            -1.31
Sequential                  20.36          17.18           -3.18
Combinational               10.47          10.30           -0.17
Macros (with 70.0 fixed)    191.49         138.65          -52.84
==========================  =============  ==============  ==========

===========================  ================  ================  ==================  ==================
Group                        Cells 1.0 / 1.1   mW 1.0 / 1.1      Area um2 1.0        Area um2 1.1
===========================  ================  ================  ==================  ==================
SRAM macros, Liberty         22 / 22           121.49 / 68.65    7,865.1             7,865.1
SRAM macros, fixed estimate  -                 70.00 / 70.00     -                   -
Registers                    15,197 / 15,197   20.36 / 17.18     5,555.3             5,574.7
Clock gates                  32 / 94           0.14 / 0.72       22.4                64.5
Clock tree buffers           625 / 697         7.43 / 5.54       129.2               137.5
Hold buffers                 3,484 / 3,304     1.11 / 1.28       297.1               288.7
Tie cells                    245 / 326         0.00 / 0.00       10.7                14.3
Other logic                  41,121 / 37,270   9.36 / 9.02       3,734.3             3,359.0
Total                        60,726 / 56,910   229.89 / 172.39   9,749.0 + macros    9,438.7 + macros
===========================  ================  ================  ==================  ==================

The power goal of the revised limits (195 mW at most) is met on the first
attempt, by 22.6 mW. The SRAM macros' Liberty power fell from 121.5 to
68.7 mW, as run 009 foresaw (65.4 mW of clock-pin power plus their
leakage and switching): each pin is now clocked in its enable's cycles
alone (90.4 to 90.5% of the cycles for the cache ways, 15.2 to 16.5% for
the context banks' write pins and 0.3 to 0.4% for their read pins). The
register gates took the completion records from 3.28 to 0.47 mW and the
registers as a whole from 20.4 to 17.2 mW, and they removed the hold
multiplexers in front of the gated registers: other logic fell by 3,851
cells. The 70.0 mW that the limits add for the macros does not move.

This rests on the macros' typical views, which charge every clock edge
1.345 pJ whether it reads, writes or does nothing; an SRAM that gated
its own clock on its enable would gain less from the outside gates.


3. Clock tree and hold
======================

Hold buffers by the class of their worst endpoint, from the hold report
(``make hold-report``) of each final layout, at FF on the extracted
routes. Release 1.0 is run 008's base; release 1.1 is run 010g's base.

==================  ===========  ===========  ==========  ===============================================
Class               1.0 (008)    1.1 (010g)   w/o worst   Cause and what was done
                                              1.1 (ps)
==================  ===========  ===========  ==========  ===============================================
SRAM address        37           0            -           SRAM clocks on a tree of their own, ahead of
                                                          the registers (below)
SRAM write data     154          102          +2.9        As above; the rest only bring buffered ends
                                                          to the repair's 7 ps aim
Scan links          234          330          -27.8       Links between leaves, which the clock moves
                                                          set further apart
Ingress inputs      1,863        1,330        -27.7       The ingress head gate fed a level higher;
                                                          the spare gate's move was taken back for the
                                                          clock window (section 3, input ports)
Pass-through        393          627          -23.7       Stage one now in its planned row below the
inputs                                                    north pins, with short wires from the pins;
                                                          leaves taken back for the clock window
Other inputs        52           24           -           As for ingress
Register to         751          877          -15.0       736 on the 512-bit copy from the ingress head
register                                                  registers to the payload registers: the head
                                                          gate now comes early and the payload's write
                                                          gate late (+10.8 ps at SS), whose move was
                                                          taken back for the clock window. Kept as
                                                          buffers
Outputs             0            14           +6.1        Write data outputs behind the write engine's
                                                          skid, which a moved leaf clocks earlier
Total               3,484        3,304
==================  ===========  ===========  ==========  ===============================================

The ingress, payload and SRAM registers form a chain of direct copies:
port, ingress head register, payload register, payload SRAM. Each copy
has about 40 ps of clock to output and wire, against 7.5 ps of register
hold or 50 ps of SRAM hold, so the clocks along the chain must come
earlier step by step for no padding; moving one of them moves the padding
to its neighbour (010b to 010g moved it between these classes, between
2,052 and 4,420 buffers in all). The late change keeps the base's hold buffers (3,485 in run 008's late
change, 3,304 in run 010g's).

SRAM clocks
~~~~~~~~~~~

Release 1.0 fed a BUFx12 at each macro from the register tree three
levels above the nearest leaf. A clock gate in the same place (010a) came
15 to 20 ps later at FF, since the kit's gates are slower than its
buffers, and the SRAM write-data class grew from 154 to 392 buffers. Taps
one level higher reached nets far from the macros and loaded them, and a
tap chosen by arrival moved the whole tree's mean by up to 35 ps. The
gates now wait off the net while the register tree is built and then get
a balanced tree of their own (``-clk_nets``), rooted at a buffer on the
clock port's net: in 010g the SRAM pins come 13 to 37 ps ahead of the
registers' mean at SS, after the register tree took one buffer more at
its root. The gate is the kit's ICGx8DC, whose 5.7 fF clock input loads
only the SRAM tree.

Input ports
~~~~~~~~~~~

The ingress gates and the leaves whose registers nearly all capture
input ports are fed one buffer level higher after the tree is built,
unless a register would then come more than 30 ps ahead of the mean on
the placement's estimate. With 38 ps, an earlier build of 010g had an
ingress register 47.9 ps ahead at sign-off, over the clock check's
45.45 ps: the routes read the moved registers up to 11 ps earlier than
the estimate. In 010g the ingress head gate moved from +2.9 to -11.9 ps
at SS, and 44 leaves of the pass-through stages and the smaller ports
were fed higher; the spare gate, the payload's write gate and seven
leaves were taken back.

Register to register
~~~~~~~~~~~~~~~~~~~~

The class fell to 163 buffers on an earlier layout of 010 whose
payload write gate had moved with the ingress gates, and rose to 877 on
the final one, where that move was taken back for the clock window. The
other causes of release 1.0's class are fixed: hold is repaired on
estimates that follow the extraction, so no endpoint is padded for an
estimate that reads worse than the routes, and late gated branches are
fed a level higher where the clock window allows.

Estimates
~~~~~~~~~

On the placement's and the global routes' estimates the SRAM tree read
about 11 ps later at FF than on the extracted routes, and the hold repair
on the global routes padded to that. Estimates on the global routes now
come from the extraction's own rules (``set_extraction_rules_file``):
with them (010b) the SRAM write-data class fell from 720 to 340 buffers
and setup at SS rose from +48.0 to +52.6 ps on the same placement.

Pass-through stages
~~~~~~~~~~~~~~~~~~~

010c and 010d differ only in the pass-through stages' place:

==========================  =================  ==================
Figure                      010c, placer       010d, planned rows
==========================  =================  ==================
Global-route wire           739,763 um         727,493 um
Routing usage               19.30%             19.06%
Share of the die over 100%  3.1%               3.5%
Hold buffers                2,230              2,052
Setup at SS (flow)          +40.1 ps           +34.9 ps
==========================  =================  ==================

The stages now stand in their planned rows.

4. Late change
==============

``eco/rtl.patch`` applies to the release 1.1 RTL with new context lines
only (the late change touches none of the changed modules), and the
late change's bench, coverage and mutants pass on the patched copy (CI).
The ECO stage ran on each new base; three of its runs found faults that
the base flow or the ECO stage then fixed:

* The patch's own check stopped on 57 endpoints of the context table's
  L2 to D3 stage (``eco/README.rst``, section 5): the base's repair had
  written the context word's select anew past the ``count_write`` hook.
  The base flow now keeps the gates that drive the hooks. Keeping the
  hooks' loads as well also held the patch, but that layout took 365
  more hold buffers and lost 5 ps of setup, so only the drivers are kept.
* The frozen check found a clock leaf buffer removed: a clock move had
  left it idle in the base, and the ECO swept it. The clock tree stage now
  removes such buffers, and the ECO never sweeps a clock net.
* Sized all together, the repair on the extracted routes resized 32 base
  cells (254 in all, over the budget of 250); with the thresholds kept it
  ended 179 ps short on the new add. It now repairs the failing paths
  first, then sizes alone to 1 ps past zero.

==========================  ===============  ===============
Figure                      1.0 (run 008)    1.1 (run 010g)
==========================  ===============  ===============
Cells added                 223              216
Base cells resized          12               28
Added or resized            235              244 (of 250)
Cells moved                 3                2 (of 400)
Base gates swept            28               14
Setup at SS, flow, before   +77.9 ps         +39.1 ps
Setup at SS, flow, after    +7.9 ps          +12.1 ps
Hold at FF, flow, after     +7.1 ps          +8.1 ps
==========================  ===============  ===============


5. Sign-off
===========

A clean clone of commit a391454 built both revisions to GDS at 8 threads
(the release clone of commit 774fafa built byte-identical final DEFs on
the layout before it, so the build repeats). The whole sign-off ran with
``--record`` on each revision, one after the other in part; the late
change's first run was killed for memory while CI ran beside both, and
ran again alone with the base's. The later commits add the late
change's frozen exceptions, read from these layouts, the targets check's
failing case and the records; none changes the build.

==============================  ======================  ======================
Figure                          Base                    Late change
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 29        SIGNOFF PASS, 29
                                passed                  passed
Setup at SS                     +41.3 ps                +24.5 ps
Hold at SS, FF                  +25.0 ps, +8.6 ps       +25.0 ps, +8.7 ps
Port registers from the mean    40.0 ps at SS (45.45    40.2 ps at SS
                                at most)
Power, workload at TT           172.39 mW               172.4 mW
Static IR drop                  2.66% VDD, 2.54% VSS    2.66% VDD, 2.54% VSS
Cells, cell area                56,888 placed,          57,090 placed,
                                9,438.7 um2             9,466.0 um2
Router markers, DRC, LVS        0, 0 beyond stock,      0, 0 beyond stock,
                                clean                   clean
Faults caught                   4 of 4                  not applicable
==============================  ======================  ======================

The project's own checks (scan shift through every chain, the four-state
reset check on RTL and netlist, the targets) ran on the same build and
passed on both revisions, and the base's failing cases failed as
expected (the targets check's case after its expected line was brought
to the floorplan check's new outline fault). ``make views`` and ``make
views-eco`` passed their checks on the same layouts. The release runs
(``--release``) need this record on a commit of their own; they ran
later, as run 011.


6. Tables of the base (scripts/power_record.py, run 010g)
=========================================================

The tables below are generated by ``make power-record`` from the base's
sign-off folder of run 010g and are not edited.

Power figures by kind (run 010g, base)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ======
Figure                  mW
======================  ======
power_mw                172.39
internal_power_mw       85.48
switching_power_mw      14.02
leakage_power_mw        2.89
clock_power_mw          6.26
sequential_power_mw     17.18
combinational_power_mw  10.30
macro_power_mw          138.65
======================  ======

Workload: 5116.5 ns, 5629 cycles of clk at 0.909 ns.

Power, cells and cell area by group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ======  ================  ===========  ====================  ========
Group                        Cells   Area um2          Internal mW  Switching+leakage mW  Total mW
===========================  ======  ================  ===========  ====================  ========
SRAM macros                  22      7,865.1           65.34        3.31                  68.65
registers                    15,197  5,574.7           14.86        2.32                  17.18
clock gates                  94      64.5              0.26         0.46                  0.72
clock tree buffers           697     137.5             1.82         3.72                  5.54
hold buffers                 3,304   288.7             0.98         0.30                  1.28
tie cells                    326     14.3              0.00         0.00                  0.00
other logic                  37,270  3,359.0           2.22         6.79                  9.02
SRAM macros, fixed estimate                                                               70.00
total                        56,910  9,438.7 + macros                                     172.39
===========================  ======  ================  ===========  ====================  ========

The fixed estimate is the sign-off's power less the sum of the instances, the
limits' per-macro figure added to each macro.

SRAM macros by clock pin
~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ====  =========  ======  =============  ============  ======
Macro                           Pin   Clocked %  Enable  Enable high %  we_in high %  Pin mW
==============================  ====  =========  ======  =============  ============  ======
cache.ways[0].cache_way         clk   90.4       access  90.5           4.9           2.68
cache.ways[1].cache_way         clk   90.4       access  90.5           4.9           2.68
cache.ways[2].cache_way         clk   90.4       access  90.5           4.9           2.67
cache.ways[3].cache_way         clk   90.4       access  90.5           4.9           2.67
contexts.banks[0].context_bank  wclk  15.2       write   15.2                         0.45
contexts.banks[0].context_bank  rclk  0.4        read    0.4                          0.01
contexts.banks[1].context_bank  wclk  15.2       write   15.2                         0.45
contexts.banks[1].context_bank  rclk  0.4        read    0.4                          0.01
contexts.banks[2].context_bank  wclk  15.2       write   15.2                         0.45
contexts.banks[2].context_bank  rclk  0.3        read    0.3                          0.01
contexts.banks[3].context_bank  wclk  15.2       write   15.2                         0.45
contexts.banks[3].context_bank  rclk  0.3        read    0.3                          0.01
contexts.banks[4].context_bank  wclk  16.4       write   16.5                         0.49
contexts.banks[4].context_bank  rclk  0.4        read    0.4                          0.01
contexts.banks[5].context_bank  wclk  16.3       write   16.3                         0.48
contexts.banks[5].context_bank  rclk  0.4        read    0.4                          0.01
contexts.banks[6].context_bank  wclk  16.3       write   16.3                         0.48
contexts.banks[6].context_bank  rclk  0.4        read    0.4                          0.01
contexts.banks[7].context_bank  wclk  15.2       write   15.2                         0.45
contexts.banks[7].context_bank  rclk  0.3        read    0.3                          0.01
filter.high_ways                wclk  90.4       write   90.5                         2.67
filter.high_ways                rclk  85.5       read    85.5                         2.53
filter.low_ways                 wclk  90.4       write   90.5                         2.67
filter.low_ways                 rclk  85.5       read    85.5                         2.53
payload.lanes[0].payload_lane   wclk  85.5       write   85.5                         2.53
payload.lanes[0].payload_lane   rclk  85.5       read    85.5                         2.53
payload.lanes[1].payload_lane   wclk  85.5       write   85.5                         2.53
payload.lanes[1].payload_lane   rclk  85.5       read    85.5                         2.53
payload.lanes[2].payload_lane   wclk  85.5       write   85.5                         2.53
payload.lanes[2].payload_lane   rclk  85.5       read    85.5                         2.53
payload.lanes[3].payload_lane   wclk  85.5       write   85.5                         2.53
payload.lanes[3].payload_lane   rclk  85.5       read    85.5                         2.53
payload.lanes[4].payload_lane   wclk  85.5       write   85.5                         2.53
payload.lanes[4].payload_lane   rclk  85.5       read    85.5                         2.53
payload.lanes[5].payload_lane   wclk  85.5       write   85.5                         2.53
payload.lanes[5].payload_lane   rclk  85.5       read    85.5                         2.53
payload.lanes[6].payload_lane   wclk  85.5       write   85.5                         2.53
payload.lanes[6].payload_lane   rclk  85.5       read    85.5                         2.53
payload.lanes[7].payload_lane   wclk  85.5       write   85.5                         2.53
payload.lanes[7].payload_lane   rclk  85.5       read    85.5                         2.53
==============================  ====  =========  ======  =============  ============  ======

Clock pin energy per cycle from the macros' Liberty: fakeram_256x64/clk 2.690 pJ, fakeregfile_128x64/rclk 2.690 pJ, fakeregfile_128x64/wclk 2.690 pJ. Macros' Liberty power in all: 68.65 mW.

Registers and clock gates by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =========  ===========  ==============  ============  ============  ===========  =======
Unit                     Registers  Register mW  On gated clock  Idle edges %  Idle-edge mW  Clock gates  Gate mW
=======================  =========  ===========  ==============  ============  ============  ===========  =======
writer                   5,063      6.64         3,026           63.6          4.02          22           0.08
pass_through             1,152      3.12         0               50.0          1.56          0            0.00
payload                  1,824      2.98         527             87.1          2.35          17           0.33
ingress                  1,324      1.38         1,264           62.8          0.73          2            0.03
header_pipeline          571        0.69         498             97.1          0.65          3            0.04
holding                  1,486      0.51         1,119           100.0         0.50          9            0.01
completions              2,461      0.47         2,168           99.3          0.43          16           0.02
ring                     561        0.42         0               98.2          0.41          0            0.00
filter                   279        0.38         0               97.8          0.36          4            0.08
counters                 200        0.27         0               99.1          0.26          0            0.00
contexts                 158        0.21         0               97.7          0.21          16           0.05
cache                    49         0.06         0               100.0         0.06          4            0.08
response_skid            67         0.05         32              100.0         0.05          1            0.00
core_reset_synchronizer  2          0.00         0               100.0         0.00          0            0.00
total                    15,197     17.18        8,634           75.2          11.60         94           0.72
=======================  =========  ===========  ==============  ============  ============  ===========  =======

Idle edges are clock edges after which the register holds the value it had;
idle-edge power is each register's power times its share of idle edges.

Register buses by idle-edge power (the 25 largest)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================  =====  =====  ============  ========  ============
Bus                               Width  Clock  Idle edges %  Power mW  Idle-edge mW
================================  =====  =====  ============  ========  ============
pass_through.stage_one            576    free   50.0          1.62      0.81
pass_through.pt_out               576    free   50.0          1.50      0.75
writer.s2_data                    512    gated  50.0          1.48      0.74
writer.data_skid.out_data         576    free   62.0          1.20      0.72
payload.stored_data               512    gated  50.0          1.22      0.61
writer.beat_rotator.middle_data   512    free   57.2          1.06      0.61
writer.beat_rotator.out_data      512    free   57.2          1.05      0.60
ingress.head_data                 512    gated  50.0          1.02      0.51
writer.carry_data                 504    gated  50.0          0.94      0.47
ring.core_half.status_data        210    free   99.9          0.28      0.28
completions.output_skid.out_data  128    free   99.9          0.20      0.20
completions.head_record           128    free   99.9          0.18      0.18
payload.free                      128    free   98.6          0.17      0.17
payload.present                   128    free   98.7          0.17      0.17
payload.pad                       128    free   100.0         0.17      0.17
ingress.head_user                 119    gated  96.6          0.15      0.14
filter.d3_word                    106    free   98.7          0.14      0.14
filter.bypass_word                106    free   98.7          0.14      0.14
writer.data_skid.spare_data       576    gated  100.0         0.12      0.12
contexts.bypass_word              64     free   97.2          0.09      0.08
writer.beat_rotator.middle_strb   64     free   99.9          0.08      0.08
writer.s2_strb                    64     free   99.9          0.08      0.08
writer.beat_rotator.out_strb      64     free   99.9          0.08      0.08
writer.s1_strb                    64     free   99.9          0.08      0.08
writer.address_skid.out_data      56     free   96.9          0.08      0.08
================================  =====  =====  ============  ========  ============

