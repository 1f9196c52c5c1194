.. ======================================================================
.. 16_release.rst    release 1.1 from one clean build
.. ======================================================================

==========================
Run 16: Release 1.1
==========================

1 Result
========

Commit 91320c8, with the planned ``clk_core`` tree of run 13 and the
fixes of run 15, is release 1.1. It was cloned into a folder beside the
locked limits, with an empty build folder and an empty home folder, and
the following ran there one after the other:

1. ``make signoff SIGNOFF_FLAGS=--record`` built the kit, synthesis, the
   layout to GDS and the views (final DEF ``64942a57f184``, netlist
   ``44e4e7e832b7``, the digests of the working build of run 15). It ran
   the whole sign-off and then every own check, in 52.0 minutes. The
   sign-off rewrote ``runs/signoff.csv``.
2. ``make handoff`` found the build up to date and passed the hand-off
   constraint check in both modes. The four committed views (abstract LEF
   and the timing models at SS, TT and FF) are byte for byte the built
   ones, and the clone had no change but ``runs/signoff.csv``. The
   project's clock report, run in the clone afterwards, gave 390.5 ps of
   mean insertion and 26.5 ps of skew.
3. ``signoff run signoff/hdr_deinterleaver.toml --release`` applied the
   release bars with nothing open.

The sign-off of step 1 ended:

::

    PASS  clocks       16 of 16 items passed, 1847 s
    PASS  slack        36 of 36 items passed, 1178 s
    PASS  power        4 of 4 items passed, 1365 s
    PASS  ir           2 of 2 items passed, 1953 s
    PASS  routing      6 of 6 items passed, 2154 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS hdr_deinterleaver: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks after it all passed: ``check-slvt``, ``check-floorplan``
(floorplan and placed; the trunk rule reads ``M5 1.0W 2.0S, M6 1.0W 2.0S,
M7 1.0W 2.0S``), ``check-route``, ``check-clock-slew`` (42.1 ps worst, no
pin over 50 ps at TT), ``check-scan`` (16 of 16 chains, 1,963 bits
shifted), ``check-x`` (4 seeds, and 8 with ``clk_ingress`` stopped),
``check-equiv`` and ``check-handoff-sdc``.

The release bars of step 3 ended:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  clocks       16 of 16 items passed, 1969 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hdr_deinterleaver: 30 passed; not applicable: frozen, antenna, levels, faults

It took 37.4 minutes, and its figures equal those of step 1.

2 Figures
=========

The following table gives the main figures of the recording run, from its
report, against release 1.0 (run 12) and the failed attempt of run 14.

==================================  ===================  ===================  ===================
Figure                              Release 1.0, run 12  Run 14 (efd5ab4)     Release 1.1, run 16
==================================  ===================  ===================  ===================
Setup, worst, func, SS              +20.5 ps             +21.7 ps             +22.7 ps
Hold, worst, func, FF               +3.7 ps              +6.7 ps              +8.7 ps
Clock slew at TT                    29.0 ps              87.7 ps (failed)     39.9 ps
``clock_latency_ns``                0.522                0.398                0.401
``clock_skew_ns``                   0.0473               0.0359               0.0306
Port skew                           26.7 ps              13.4 ps              13.1 ps (FF)
``clock_power_mw``                  18.60                16.11                16.85
``power_mw``                        179.07               176.47               177.18
IR drop, VDD and VSS                1.24%, .             1.56%, 1.32%         1.26%, 1.40%
Cell area                           19,897.5 um2         19,106.3 um2         18,996.6 um2
Placed cells                        112,983              108,809              107,521
Wire length                         2.19 m               2.15 m               2.11 m
Crossings                           1,056                1,056                1,056
Mutants, all and control            100%, 90%            100%, 90%            100%, 90%
Gate-level runs                     24 of 24             24 of 24             24 of 24
Bench, Mpixel/s and short latency   2,801, 7 cycles      2,801, 7 cycles      2,801, 7 cycles
==================================  ===================  ===================  ===================

The project's clock report on the same layout (run 15) gives 390.5 ps of
mean insertion and 26.5 ps of skew at SS. The sign-off command's own
``clock_latency_ns`` (401.4 ps) and ``clock_skew_ns`` (30.6 ps) read
higher. The sign-off extracts the layout itself, while the clock report
reads the flow's parasitics, and the two also read the worst setup path
8 ps apart (run 15, section 2); the difference was not traced further.

The worst setup path in the sign-off runs from ``egress_ready`` to
``u_egress.not_empty``, and the worst hold path at FF from
``egress_ready`` to ``u_egress.read_select[0]``. The DRC deck ran on 267
of the die's 1,334 windows, as the command draws them, and the 13 rules
that stock blocks break too were not judged.

3 Release 1.0
=============

Release 1.0 stays buildable from its commit 0430d63: that commit holds its
own flow, constraints and views, and ``make signoff`` in a clean clone of
it rebuilds its layout as run 12 did. Its build was not repeated in this
run.
