.. ======================================================================
.. 08_second_review_cases.rst    second review cases and a third whole run
.. ======================================================================

==============================================
Run 08: Second review cases and mutant 17
==============================================

1 Cause
=======

The HDR Deinterleaver Design Review, section 2, lists five cases found by
a second reading of the plan (S1 to S5): a lost S row, a core reset with
``clk_ingress`` stopped, a row encoded against one that is dropped later,
S rows that overtake the rebuild of their partners, and an egress tag too
narrow for separate flags. The plan had been changed for each before the
RTL was written, but the bench showed only some of them directly, and the
only check of a stopped ingress clock started from a block already reset.
Mutant 17 of run 07 also survived the bench.

2 Checks added
==============

- The four-state check gained a series in which ``clk_ingress`` stays
  stopped from power-on, with the ingress side's acknowledge low, while
  ``rst_ingress_n`` is low; ``rst_core_n`` is released after 40 core
  cycles and requested again for 10 cycles 20 cycles later.
  ``egress_valid`` must be low from core cycle 3, and the core must enter
  and leave its reset on both requests before ``clk_ingress`` starts at
  core cycle 100. It runs on 8 seeds of the random FIFO start, after the 4
  seeds of the first series (``make check-x``).
- The ``lost_late`` run states the outcome of S1, S3, S4 and S5 from the
  counters of the block's own status packets as well as from the
  scoreboard, and repeats the end-of-frame case of S4 at 1920 pixels.
- The ``row_errors`` run queues the S rows of all four cameras behind held
  egress and repeats each, so that every camera's lookup is answered in
  the cycle after another camera's row leaves the aligner.

The RTL was not changed: it is the frozen RTL of commit 4fa5967.

3 Results
=========

The bench of commit 61374b2 passed all 12 runs on the RTL in 14.0 s. The
cases gave the following outcomes, each as the HDR Deinterleaver
Verification, section 9, requires:

::

    LOST_LATE: lost S row: short_rows rose by 31, as expected
    LOST_LATE: lost S row: long_missing rose by 0, as expected
    LOST_LATE: lost S row: medium_missing rose by 0, as expected
    LOST_LATE: dropped M row: medium_missing rose by 1, as expected
    LOST_LATE: dropped M row: long_missing rose by 0, as expected
    LOST_LATE: 1920-pixel S rows stalled the ingress for 2604 cycles
    LOST_LATE: S rows at the end of a 1920-pixel frame: long_missing rose by 0, as expected
    LOST_LATE: L row 0 dropped behind row 1: overflow_drops rose by 1, as expected
    LOST_LATE: L row 0 dropped behind row 1: long_missing rose by 1, as expected

    xcheck: egress_valid low in all 96 samples with clk_ingress stopped
    xcheck: the core entered and left reset on the power-on request with clk_ingress stopped
    xcheck: the core entered and left reset on the second request with clk_ingress stopped
    xcheck: seed 1 to 8 PASS (stopped-clock series)

Copies of the RTL with a fault put in were run to see the checks fail:

=========================================================  ==============================================
Copy                                                       Outcome
=========================================================  ==============================================
reset entry without the ``rst_ingress_n``-low              stopped-clock series fails on all 8 seeds at
acknowledgement (``check-x-selftest``)                     the second request
older rows never retired by a lookup                       ``lost_late`` fails at camera 0 line 6
a beat never waits for its partners' words                 ``lost_late`` fails at camera 0 line 6
a lookup never waits for a stored partner                  ``lost_late`` fails in the ring wrap and at the
                                                           overflow of row 0
mutant 17 on camera 0's L stream, and on its M stream      ``row_errors`` fails at camera 0 line 1, with
                                                           the starts of zeros, of ones and at random
=========================================================  ==============================================

The first form of the stopped-clock series, with one core reset request
and every ingress-side flop at its random start, failed on the copy on
seed 4 only: on the other seeds the frozen ingress state and the
acknowledge synchronizer let the request through by chance. The series
was therefore given the acknowledge low at the start and the second
request (commit ce0a097), and the whole sign-off's own checks of
section 4 ran its first form. The end-of-frame part of S4 was not reached by the copy
whose beats never wait, which failed earlier in the run.

4 Whole sign-off
================

``make signoff SIGNOFF_FLAGS=--record`` at commit 61374b2, on the layout of
run 06 (unchanged, the stages being up to date), ran the whole sign-off in
92 minutes and ended:

::

    SIGNOFF PASS hdr_deinterleaver: 29 passed; not applicable: frozen,
    antenna, levels, faults, record

The mutant check caught 29 of 30 mutants over all modules (28 in run 07)
and 17 of 20 in control logic. Mutant 17 is caught; 16, 100, 107 and 109
survive, as the HDR Deinterleaver Verification, section 8.3, explains.
``runs/signoff.csv`` was rewritten with the same 17 figures as in run 07.
The own checks that followed in the same call all passed:

::

    check_slvt: PASS
    check_floorplan: PASS (0 failed)          (floorplan and placed design)
    illegal_macros 0, unconnected_supplies 0, unrouted_nets 0, router_drc 0,
    setup_slack 6.5 ps, hold_slack 11.9 ps    (check-route, ECO database)
    scan: trace PASS, shift PASS, 5.7 s
    xcheck: seed 1 to 4 PASS, stopped-clock series (first form) seed 1 to 8 PASS
    check-equiv: PASS, the netlist is equivalent to the RTL

The following table gives the main figures, from the run's report.

==============================  =====================================
Figure                          Value
==============================  =====================================
Setup slack, worst (func, SS)   +10.5 ps
Hold slack, worst (func, FF)    +10.7 ps
Clock latency, ``clk_core`` SS  460 ps
Clock skew                      56 ps
Clock slew at TT                25.8 ps (limit 60)
Port skew                       26.3 ps (limit 45.5)
Power on the workload (TT)      170.4 mW, 148.5 mW of it in the macros
Static IR drop                  1.23% (limit 2%)
Router violations               0
Coverage                        100% of lines and branches
Mutants                         29 of 30, control 17 of 20
Ingress rate, workload          2801 Mpixel/s (goal 2800)
Short-beat latency              7 core cycles (goal 10)
Gate-level runs                 24 of 24
==============================  =====================================

The macros have a typical timing view only and their power is what the
limits state, so timing through them, power and IR drop are estimates.

A CI run in a clean clone of commit 81ae23c, with an empty home folder,
passed its 14 steps in 22.2 minutes, the first form of the stopped-clock
series and its selftest included. A second one, in a clean clone of
commit ab0e693 with the series in its present form, passed its 14 steps
in 22.7 minutes. Both built a final DEF and netlist with the same MD5
digests as the layout signed off here (``8e26c96f9c56`` and
``f10b60ff62bc``, first twelve digits).
