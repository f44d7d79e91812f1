.. ----------------------------------------------------------------------
.. 009-power-record.rst  Power and area of release 1.0, by cause
.. ----------------------------------------------------------------------

==============================================
Run 009: power and area record of release 1.0
==============================================

1. Run
======

Run 009 reads the release runs of release 1.0 (run 008, commit 19fea72,
whose layouts equal run 007's): the base's and the late change's sign-off
folders. ``make power-record POWER_RUN=<sign-off folder>`` runs
``scripts/power_record.py``, which reads the sign-off's own figures
(``report.json``), each instance's power at TT (``power/instances.tsv``),
the workload activity of every pin that the power check used
(``activity/activity.tcl``), the macros' Liberty and the kit's cell LEFs.
The tables of section 4 are its output for the base, unedited; the late
change's differ only in the ECO's 15 registers, 179 logic cells and one
hold buffer
(section 3). No design or flow ran for this record.

A pin's activity is its transitions per second and its share of time high
over the workload (5,116.5 ns, 5,629 cycles of ``clk`` at 0.909 ns). An
enable that changes once per cycle after the edge is high at the edge in
that share of cycles, which the tables call its rate.

2. Causes
=========

SRAM clocks (121.5 mW of the macros' Liberty, 53% of the total)
    Each macro clock pin draws 2.69 pJ per cycle (1.345 pJ per edge, rise
    and fall alike, at any slew), 2.96 mW at 1.1 GHz, whether the cycle
    reads, writes or does nothing. All 40 pins see every edge of ``clk``
    (99.9%, the rest is reset). The enables show how little of it is
    used:

    ==========================  ======  ===============  ==============
    Macros                      Pins    Enable high      Used of 2.96 mW
    ==========================  ======  ===============  ==============
    Context banks (8)           wclk    15.2 to 16.5%    0.45 to 0.49
                                rclk    0.3 to 0.4%      0.01
    Payload lanes (8)           wclk    85.5%            2.53
                                rclk    85.5%            2.53
    Filter ways (2)             wclk    90.5%            2.68
                                rclk    85.5%            2.53
    Cache ways (4)              clk     90.5% (ce_in)    2.68
    ==========================  ======  ===============  ==============

    The context banks hold one message each, and the workload streams 64
    packets to one message before the next, so a bank is written for its
    own packets' count updates and read only when a message changes; 47.3
    of their 48.3 mW buy nothing. Payload, filter and cache are accessed
    in most cycles at 1.000 beats per cycle. Clocking each pin only in
    the cycles whose enable is high would leave 65.4 mW of the 118.2 mW
    internal power (a saving of about 52.8 mW, less the gates), which
    alone meets the 195 mW goal. This rests on the macro views: they are
    typical only and charge every clock edge alike; an SRAM that gated
    its own clock on its enable would gain less from an outside gate.

SRAM fixed estimate (70.0 mW)
    The limits add 3 or 4 mW to each macro; no design change moves it.

Registers (20.4 mW, 15,197 registers)
    81.3% of register clock edges leave the value as it was. Most of
    that is of two kinds:

    * Registers loaded on an enable through a hold multiplexer, on a free
      clock: the 16 completion records of 128 bits (2,048 registers,
      2.7 mW, no change in the workload), the write engine's skid spare
      (576 registers, 0.77 mW, never loaded), the completion skid spare
      (128), the payload presence and free maps (128 each), and the
      ring's status words (210, on ``ring_clk``). A clock gate per
      record or word would remove both the clock power and the hold
      multiplexer.
    * Wide data pipelines that load every cycle (pass-through stages,
      rotator, skid output, 512 to 576 bits): their value stays only
      where a random data bit repeats (about 50%), and no enable exists
      to gate them on.

Clock tree (7.4 mW) and other logic (9.4 mW)
    603 tree buffers and 22 SRAM clock buffers; the SRAM buffers run at
    every edge for the same reason as the pins. Hold buffers draw
    1.1 mW: their cost is area (3,484 cells, 297 um2), not power.

3. Changes for release 1.1
==========================

The specification's RTL-freeze section lists each RTL change of release
1.1 with this record as its reason:

#. Each SRAM clock pin fed through a clock gate on the enable of that
   pin's access (write enable for ``wclk``, read enable for ``rclk``,
   chip enable for the RAM ``clk``).
#. Enable-loaded registers that the record shows idle and wide enough to
   pay for a gate (128 bits or more) clocked through a gate on their load
   enable.

The late change adds 15 registers, 179 logic cells and one hold buffer
(0.05 mW) to the
same picture: 229.94 mW, registers 20.39 mW, SRAM macros as the base.

4. Tables of the base (scripts/power_record.py, run 008)
========================================================

The tables below are generated by ``make power-record`` from the base's
release run folder of run 008 and are not edited.

Power figures by kind (run 008, base)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ======
Figure                  mW
======================  ======
power_mw                229.89
internal_power_mw       142.24
switching_power_mw      14.72
leakage_power_mw        2.93
clock_power_mw          7.57
sequential_power_mw     20.36
combinational_power_mw  10.47
macro_power_mw          191.49
======================  ======

Workload: 5116.5 ns, 5629 cycles of clk at 0.909 ns.

Power, cells and cell area by group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ======  ================  ===========  ====================  ========
Group                        Cells   Area um2          Internal mW  Switching+leakage mW  Total mW
===========================  ======  ================  ===========  ====================  ========
SRAM macros                  22      7,865.1           118.24       3.25                  121.49
registers                    15,197  5,555.3           18.40        1.96                  20.36
clock gates                  32      22.4              0.07         0.07                  0.14
clock tree buffers           625     129.2             2.36         5.07                  7.43
hold buffers                 3,484   297.1             0.87         0.25                  1.11
tie cells                    245     10.7              0.00         0.00                  0.00
other logic                  41,121  3,734.3           2.31         7.05                  9.36
SRAM macros, fixed estimate                                                               70.00
total                        60,726  9,749.0 + macros                                     229.89
===========================  ======  ================  ===========  ====================  ========

The fixed estimate is the sign-off's power less the sum of the instances, the
limits' per-macro figure added to each macro.

SRAM macros by clock pin
~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ====  =========  ======  =============  ============  ======
Macro                           Pin   Clocked %  Enable  Enable high %  we_in high %  Pin mW
==============================  ====  =========  ======  =============  ============  ======
cache.ways[0].cache_way         clk   99.9       access  90.5           4.9           2.96
cache.ways[1].cache_way         clk   99.9       access  90.5           4.9           2.96
cache.ways[2].cache_way         clk   99.9       access  90.5           4.9           2.96
cache.ways[3].cache_way         clk   99.9       access  90.5           4.9           2.96
contexts.banks[0].context_bank  wclk  99.9       write   15.2                         2.96
contexts.banks[0].context_bank  rclk  99.9       read    0.4                          2.96
contexts.banks[1].context_bank  wclk  99.9       write   15.2                         2.96
contexts.banks[1].context_bank  rclk  99.9       read    0.4                          2.96
contexts.banks[2].context_bank  wclk  99.9       write   15.2                         2.96
contexts.banks[2].context_bank  rclk  99.9       read    0.3                          2.96
contexts.banks[3].context_bank  wclk  99.9       write   15.2                         2.96
contexts.banks[3].context_bank  rclk  99.9       read    0.3                          2.96
contexts.banks[4].context_bank  wclk  99.9       write   16.5                         2.96
contexts.banks[4].context_bank  rclk  99.9       read    0.4                          2.96
contexts.banks[5].context_bank  wclk  99.9       write   16.3                         2.96
contexts.banks[5].context_bank  rclk  99.9       read    0.4                          2.96
contexts.banks[6].context_bank  wclk  99.9       write   16.3                         2.96
contexts.banks[6].context_bank  rclk  99.9       read    0.4                          2.96
contexts.banks[7].context_bank  wclk  99.9       write   15.2                         2.96
contexts.banks[7].context_bank  rclk  99.9       read    0.3                          2.96
filter.high_ways                wclk  99.9       write   90.5                         2.96
filter.high_ways                rclk  99.9       read    85.5                         2.96
filter.low_ways                 wclk  99.9       write   90.5                         2.96
filter.low_ways                 rclk  99.9       read    85.5                         2.96
payload.lanes[0].payload_lane   wclk  99.9       write   85.5                         2.96
payload.lanes[0].payload_lane   rclk  99.9       read    85.5                         2.96
payload.lanes[1].payload_lane   wclk  99.9       write   85.5                         2.96
payload.lanes[1].payload_lane   rclk  99.9       read    85.5                         2.96
payload.lanes[2].payload_lane   wclk  99.9       write   85.5                         2.96
payload.lanes[2].payload_lane   rclk  99.9       read    85.5                         2.96
payload.lanes[3].payload_lane   wclk  99.9       write   85.5                         2.96
payload.lanes[3].payload_lane   rclk  99.9       read    85.5                         2.96
payload.lanes[4].payload_lane   wclk  99.9       write   85.5                         2.96
payload.lanes[4].payload_lane   rclk  99.9       read    85.5                         2.96
payload.lanes[5].payload_lane   wclk  99.9       write   85.5                         2.96
payload.lanes[5].payload_lane   rclk  99.9       read    85.5                         2.96
payload.lanes[6].payload_lane   wclk  99.9       write   85.5                         2.96
payload.lanes[6].payload_lane   rclk  99.9       read    85.5                         2.96
payload.lanes[7].payload_lane   wclk  99.9       write   85.5                         2.96
payload.lanes[7].payload_lane   rclk  99.9       read    85.5                         2.96
==============================  ====  =========  ======  =============  ============  ======

Clock pin energy per cycle from the macros' Liberty: fakeram_256x64/clk 2.690 pJ, fakeregfile_128x64/rclk 2.690 pJ, fakeregfile_128x64/wclk 2.690 pJ. Macros' Liberty power in all: 121.49 mW.

Registers and clock gates by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =========  ===========  ==============  ============  ============  ===========  =======
Unit                     Registers  Register mW  On gated clock  Idle edges %  Idle-edge mW  Clock gates  Gate mW
=======================  =========  ===========  ==============  ============  ============  ===========  =======
writer                   5,063      7.28         2,391           69.9          4.70          18           0.07
completions              2,461      3.28         0               99.9          3.28          0            0.00
payload                  1,824      2.94         527             87.1          2.33          1            0.01
pass_through             1,152      2.82         0               50.0          1.41          0            0.00
ingress                  1,324      1.37         1,264           62.8          0.72          2            0.01
header_pipeline          571        0.69         498             97.1          0.65          3            0.04
holding                  1,486      0.54         1,096           100.0         0.52          8            0.01
ring                     561        0.42         0               98.2          0.41          0            0.00
filter                   279        0.38         0               97.8          0.36          0            0.00
counters                 200        0.27         0               99.1          0.26          0            0.00
contexts                 158        0.22         0               97.7          0.21          0            0.00
response_skid            67         0.09         0               100.0         0.09          0            0.00
cache                    49         0.06         0               100.0         0.06          0            0.00
core_reset_synchronizer  2          0.00         0               100.0         0.00          0            0.00
total                    15,197     20.36        5,776           81.3          15.02         32           0.14
=======================  =========  ===========  ==============  ============  ============  ===========  =======

Idle edges are clock edges after which the register holds the value it had;
idle-edge power is each register's power times its share of idle edges.

Register buses by idle-edge power (the 25 largest)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  =====  =====  ============  ========  ============
Bus                                 Width  Clock  Idle edges %  Power mW  Idle-edge mW
==================================  =====  =====  ============  ========  ============
writer.data_skid.spare_data         576    free   100.0         0.77      0.77
pass_through.pt_out                 576    free   50.0          1.53      0.77
writer.s2_data                      512    gated  50.0          1.43      0.71
writer.data_skid.out_data           576    free   62.0          1.14      0.69
pass_through.stage_one              576    free   50.0          1.29      0.64
writer.beat_rotator.middle_data     512    free   57.2          1.08      0.62
writer.beat_rotator.out_data        512    free   57.2          1.07      0.61
payload.stored_data                 512    gated  50.0          1.18      0.59
ingress.head_data                   512    gated  50.0          1.01      0.50
writer.carry_data                   504    gated  50.0          0.94      0.47
ring.core_half.status_data          210    free   99.9          0.28      0.28
payload.present                     128    free   98.7          0.18      0.17
completions.record_store[2]         128    free   100.0         0.17      0.17
payload.free                        128    free   98.6          0.17      0.17
completions.output_skid.spare_data  128    free   100.0         0.17      0.17
completions.record_store[12]        128    free   100.0         0.17      0.17
completions.record_store[1]         128    free   100.0         0.17      0.17
completions.record_store[10]        128    free   100.0         0.17      0.17
completions.record_store[5]         128    free   100.0         0.17      0.17
completions.record_store[6]         128    free   100.0         0.17      0.17
completions.record_store[13]        128    free   100.0         0.17      0.17
completions.record_store[3]         128    free   100.0         0.17      0.17
completions.record_store[4]         128    free   100.0         0.17      0.17
completions.record_store[14]        128    free   100.0         0.17      0.17
completions.record_store[11]        128    free   100.0         0.17      0.17
==================================  =====  =====  ============  ========  ============

