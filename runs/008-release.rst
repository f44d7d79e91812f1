.. ----------------------------------------------------------------------
.. 008-release.rst  Release runs of both revisions
.. ----------------------------------------------------------------------

==================================
Run 008: release runs, release 1.0
==================================

1. Run
======

Run 008 is the release check of release 1.0. A clean clone of commit
19fea72 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release``: both
revisions from synthesis to GDS, the ECO included, then the sign-off
command with ``--release`` on ``signoff/rxpe.toml`` and on
``signoff/rxpe_eco.toml``, one after the other, and the own checks of
each. The run took 2 hours 11 minutes on an unloaded machine at 8
threads, of which 5 minutes were the two builds.

=====  ==========  ===========================================================
Run    Commit      What ran
=====  ==========  ===========================================================
008a   19fea72     Clean clone: base and ECO to GDS at 8 threads. The final
                   DEF of each revision is byte-identical to run 007e's
                   (the GDS files differ only in their time stamps)
008b   19fea72     ``signoff run --release`` on both revisions, then the own
                   checks of each, on 008a
=====  ==========  ===========================================================

Commit 19fea72 differs from run 007's 937bf6b only in records, documents,
the own checks' make rules, the floorplan check and the picture script, so
the design figures equal run 007's. The release runs do not write
``runs/signoff.csv``; their record check compared each run's figures with
the rows that run 007f wrote there.

2. Results
==========

=========================  ======================================  ======================================
Item                       Base (``signoff/rxpe.toml``)            Late change (``signoff/rxpe_eco.toml``)
=========================  ======================================  ======================================
Verdict, ``--release``     SIGNOFF PASS, 30 checks passed; not     SIGNOFF PASS, 30 checks passed; not
                           applicable: frozen, antenna, rebuilt,   applicable: antenna, rebuilt, levels,
                           levels                                  faults
Record                     17 of 17 figures within 2% of run 007f  18 of 18 figures within 2% of run 007f
Setup at SS                +80.9 ps                                +28.3 ps
Hold at FF                 +7.0 ps                                 +6.6 ps
Excepted endpoints         31,410 of 82,221, 11 exceptions         31,440 of 82,296, 11 exceptions
Power, workload at TT      229.9 mW                                229.9 mW
Goals                      Die 33,291 um2, latency 5, 1.000 beats  As the base; 235 added or resized
                                                                   (at most 250)
Own checks                 Scan shift through 17 chains, reset     Scan shift through 17 chains, reset
                           check of RTL and netlist, targets       check of RTL and netlist, targets
                           (SLVT 7.4%); each failing case failed   (SLVT 7.6%)
=========================  ======================================  ======================================

Lines from the base's release report::

    signoff 1.6d: rxpe (block, asap7)
    PASS  exceptions   3 of 3 items passed, 3506 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       4 of 4 items passed, 73 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=33291 ... power_mw=229.89 period_ns=0.909
      setup_slack_ns=0.080894 hold_slack_ns=0.006987 timed_endpoints=82221
      exceptions=11 excepted_endpoints=31410 max_delays_ns=5.909
    SIGNOFF PASS rxpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lines from the late change's release report::

    signoff 1.6d: rxpe_eco (block, asap7)
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  frozen       7 of 7 items passed, 363 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=229.94 period_ns=0.909 setup_slack_ns=0.028254
      hold_slack_ns=0.006606 timed_endpoints=82296 exceptions=11
      excepted_endpoints=31440 max_delays_ns=5.909 eco_cells=235
    SIGNOFF PASS rxpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lines from the own checks::

    SCAN PASS 17 chains, 1187 shifts at 10 ns          (base)
    SCAN FAIL 1 of 17 chains / cut scan chain fails as expected
    XCHECK PASS 382 clk and 69 ring_clk cycles         (base, RTL and netlist)
    XCHECK FAIL 2 outputs unknown after reset / missing reset fails as expected
    check_targets: PASS (0 faults) / slvt_heavy fails as expected
    SCAN PASS 17 chains, 1199 shifts at 10 ns          (late change)
    XCHECK PASS 373 clk and 67 ring_clk cycles         (late change, RTL and netlist)
    check_targets: PASS (0 faults)                     (late change)

3. Not done or not checked
==========================

* The hand-off views were not built again in run 008; they were built and
  checked on run 007e's layout, which 008a equals.
* CI is not part of ``make signoff``; it ran on the landing of commit
  19fea72 and passed.
* The open items of the design stay as listed in the README's section 5
  and in run 007's record.
