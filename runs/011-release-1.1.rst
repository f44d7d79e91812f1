.. ----------------------------------------------------------------------
.. 011-release-1.1.rst  Release runs of both revisions, release 1.1
.. ----------------------------------------------------------------------

==================================
Run 011: release runs, release 1.1
==================================

1. Run
======

Run 011 is the release check of release 1.1. A clean clone of commit
7af8796 built both revisions from synthesis to GDS at 8 threads
(``make finish eco THREADS=8``, 7 minutes), then ran the sign-off command
with ``--release`` on ``signoff/rxpe.toml`` (into ``build/signoff-full``)
and on ``signoff/rxpe_eco.toml`` (into ``build/signoff-eco``), and the own
checks of each revision (``make own-checks``, ``make own-checks-eco``).
This is what ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` runs, with
the two sign-off runs started by hand.

=====  ==========  ===========================================================
Run    Commit      What ran
=====  ==========  ===========================================================
011a   7af8796     Clean clone: base and ECO to GDS at 8 threads. The final
                   DEF of each revision is byte-identical to run 010g's
011b   7af8796     ``signoff run --release`` on the base, then its own checks
011c   7af8796     ``signoff run --release`` on the late change, then its own
                   checks
=====  ==========  ===========================================================

Commit 7af8796 differs from run 010g's a391454 only in records,
documents, the late change's list of frozen exceptions and the expected
output of the targets check's failing case, so the design figures equal
run 010g's. The release runs do not write
``runs/signoff.csv``; their record check compared each run's figures with
the rows that run 010g wrote there.

The two sign-off runs were first started side by side. The machine (15
cores, 48 GiB) ran out of memory 8 minutes in: the kernel killed a
process of the late change's run, which then ended without a verdict,
while the base's run went on and passed. The late change's
run was then started again alone, and its result below is that second
run. ``make signoff`` runs the two one after the other.

2. Results
==========

=========================  ======================================  ======================================
Item                       Base (``signoff/rxpe.toml``)            Late change (``signoff/rxpe_eco.toml``)
=========================  ======================================  ======================================
Verdict, ``--release``     SIGNOFF PASS, 30 checks passed; not     SIGNOFF PASS, 30 checks passed; not
                           applicable: frozen, antenna, rebuilt,   applicable: antenna, rebuilt, levels,
                           levels                                  faults
Record                     17 of 17 items passed; each figure      18 of 18 items passed; each figure
                           equals run 010g's row                   equals run 010g's row
Setup at SS                +41.3 ps                                +24.5 ps
Hold at FF                 +8.6 ps (+25.0 ps at SS)                +8.7 ps (+25.0 ps at SS)
Excepted endpoints         31,454 of 81,029, 11 exceptions         31,484 of 81,104, 11 exceptions
Power, workload at TT      172.4 mW (goal at most 195)             172.4 mW
IR drop                    2.66% VDD, 2.54% VSS (at most 3%)       2.66% VDD, 2.54% VSS
Port skew, clk at SS       40.0 ps (at most 45.45)                 40.2 ps
Goals                      Die 33,291 um2, latency 5, 1.000        As the base (172.44 mW); 244 added or
                           beats, 172.39 mW                        resized (at most 250), 2 moved (at
                                                                   most 400)
Frozen                     not applicable                          0 changes beyond the listed exceptions
Own checks                 Scan shift through 17 chains, reset     Scan shift through 17 chains, reset
                           check of RTL and netlist, targets;      check of RTL and netlist, targets
                           each failing case failed
=========================  ======================================  ======================================

Lines from the base's release report::

    signoff 1.6d: rxpe (block, asap7)
    PASS  mutants      2 of 2 items passed, 1202 s
    PASS  exceptions   3 of 3 items passed, 3197 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 78 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_hit_beats_per_cycle=1 bench_hit_latency_cycles=5
      synth_cells=43702 die_area_um2=33291 core_area_um2=31691
      cell_area_um2=9438.7 wire_length_um=6.2676e+05 power_mw=172.39
      period_ns=0.909 setup_slack_ns=0.041311 hold_slack_ns=0.008552
      timed_endpoints=81029 exceptions=11 excepted_endpoints=31454
      max_delays_ns=5.909
    SIGNOFF PASS rxpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lines from the late change's release report::

    signoff 1.6d: rxpe_eco (block, asap7)
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  frozen       7 of 7 items passed, 343 s
    PASS  exceptions   3 of 3 items passed, 2731 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_hit_beats_per_cycle=1 bench_hit_latency_cycles=5
      synth_cells=43169 die_area_um2=33291 core_area_um2=31691
      cell_area_um2=9466 wire_length_um=6.3204e+05 power_mw=172.44
      period_ns=0.909 setup_slack_ns=0.024549 hold_slack_ns=0.008714
      timed_endpoints=81104 exceptions=11 excepted_endpoints=31484
      max_delays_ns=5.909 eco_cells=244
    SIGNOFF PASS rxpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lines from the own checks::

    SCAN PASS 17 chains, 1187 shifts at 10 ns          (base)
    SCAN FAIL 1 of 17 chains / cut scan chain fails as expected
    XCHECK PASS 382 clk and 69 ring_clk cycles         (base, RTL and netlist)
    XCHECK FAIL 2 outputs unknown after reset / missing reset fails as expected
    check_targets: PASS (0 faults) / slvt_heavy fails as expected
    SCAN PASS 17 chains, 1198 shifts at 10 ns          (late change)
    XCHECK PASS 373 clk and 67 ring_clk cycles         (late change, RTL and netlist)
    check_targets: PASS (0 faults)                     (late change)

3. Not done or not checked
==========================

* The hand-off views were not built again in run 011; they were built and
  checked on run 010g's layouts, which 011a equals.
* CI is not part of the release runs; it passed on the landing of commit
  7af8796.
* DRC ran on the command's sampled windows (72 of 360), as in every run.
* The open items of the design stay as listed in the README's section 5
  and in run 010's record.
