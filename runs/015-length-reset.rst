.. ----------------------------------------------------------------------
.. 015-length-reset.rst  Bench case for a core reset among length errors
.. ----------------------------------------------------------------------

======================================================
Run 015: a core reset among length errors, bench case
======================================================

No layout or whole sign-off run was made: the RTL, constraints and
layout scripts are those of run 014. The runs below were made on the
working tree whose bench, generator, cases and fault were then committed
as 18b8c27 to 479c9e1.

1. Fault and case
=================

The fault deletes the reset of the ingress length error register
(``rtl/ing_port.sv``, the reset branch's ``length_error <= 1'b0``). The
register then holds a 1 through a core reset that begins in the cycle
after an error is found, and the counters count that error after the
reset, so ``ERRORS_A.LENGTH`` reads 1 where the rxpe interface
specification, section 6.2, has a core reset clear the counters. No
earlier case put an error there. The ingress partner drops ``ing_tvalid``
as ``rst_n`` falls, as section 1.1 asks, and an error found at the first
edge after its beat was taken always falls in the cycles before the core
reset begins, since the reset synchronizer takes one cycle more than the
ingress register. Only an error that the header stage holds back can
meet the reset's first edge.

The ``length_reset`` case (generator ``tests/gen_cases.py``) does that.
Each of its 72 rounds holds four one-beat packets on a new key behind
their translation request, whose response comes 2, 6 or 10 core cycles
after it, and sends twelve two-beat packets on a cached key whose
headers state 64 bytes. The fill and the replays take the header stage
in some cycles, and a header then waits in the ingress register. The
bench drives ``rst_n`` low 0 to 23 core cycles after the first beat of
the second long packet (the core reset's new anchor), for 8 cycles, and
reads the six counters 400 cycles after the reset. The case runs in the
``resets`` run after ``config``.

2. Runs
=======

Each bench run is the sign-off command's bench alone (``--only bench``).

=================================  ===============================================  ==========================
Run                                Result                                           RTL
=================================  ===============================================  ==========================
Bench, base                        ``resets``: ``BENCH FAIL ring read of register   base with the fault
                                   08 returned 00010000, expected 00000000``
Bench, late change and metal       ``resets``: the same failure, cycle 20730        late and metal RTL with
revision                                                                            the fault
Bench, base                        all 11 runs passed                               base
CI (``.ci/run``, empty HOME), a    passed in 10.6 minutes: bench, coverage and      the three levels
clean clone of 479c9e1             mutants (26 of 30, 19 of 20) of each level
Faults check (``--only faults``)   ``length_error_reset`` caught by                 base; ``scan_link`` and
                                   ``bench:run/test=resets,seed=8``                 ``cpl_head_reset`` could
                                                                                    not run without a routed
                                                                                    netlist
=================================  ===============================================  ==========================

With a display of the length error register and the core reset added to
a copy of the ingress RTL, not kept, the ``resets`` run at seed 8 showed
an error at the reset's first edge in 3 of the case's 72 rounds (lead 6
at each response delay), and the case alone at seed 1 in the same 3.
The other rounds reset the block a cycle or more after the last error.
A change of timing inside the block can move those rounds; the kept
fault in the sign-off's faults check then shows whether one still lands.

3. Like faults
==============

The same deletion was run, one at a time, on the reset of the other
single-cycle event registers, each through the base's sign-off bench.

==============================================  =========================================
Register without its reset                      Sign-off bench
==============================================  =========================================
Ingress ``malformed_error``                     passed
Counters ``packet_seen``                        ``resets`` failed, PACKETS read 1
Counters ``duplicate_seen``                     passed
Counters ``miss_seen``                          passed
Counters ``completion_seen``                    ``resets`` failed, COMPLETIONS read 1
Counters ``malformed_seen``                     passed
Counters ``length_seen``                        ``resets`` failed, ERRORS_A read 0x10000
Counters ``fill_seen``                          passed
Counters ``write_seen``                         passed
==============================================  =========================================

The six that passed are open: no case puts a duplicate, a miss, a
malformed header, a fill error or a write error in the cycle before a
core reset begins. Whether the earlier cases alone catch the three that
failed was not run.
