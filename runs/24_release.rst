.. ======================================================================
.. 24_release.rst    release 1.5 sign-off
.. ======================================================================

==========================
Run 24: Release 1.5
==========================

1 Result
========

Commit 639393c with the build of run 23 was signed off in a second
checkout of that commit, beside the locked limits, whose build folder held
exactly the products of the committed sources (the stages are stamped by
content). ``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off
of ``signoff/hdr_deinterleaver_spares.toml`` on the spare database in
98 minutes, and then the own checks.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 1162 s
   PASS  slack        36 of 36 items passed, 3589 s
   PASS  clocks       16 of 16 items passed, 5052 s
   PASS  power        4 of 4 items passed, 5285 s
   PASS  ir           2 of 2 items passed, 5694 s
   PASS  routing      6 of 6 items passed, 5908 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS hdr_deinterleaver_spares: 30 passed; not applicable: antenna, levels, faults, record

The sign-off rewrote the release's rows of ``runs/signoff.csv``. The own checks on the spare database then passed: SLVT, floorplan
(floorplan, placed and routed DEFs, no signal wiring above M7, 392 spare
flops tied off the chains), route, clock slew (42.2 ps worst at TT against
50), scan (16 chains, 1,901 bits shifted), four-state reset, two-step
equivalence, hand-off constraints in both modes, ``check-spares`` and the
spare plan written again from the layout. The equivalence check first
refused the synthesis hints as older than the netlist, because the
netlist's date had been renewed when the experiment's stages were taken
into the build folder (run 23, section 6). The hints belong to the same
synthesis run, so their date was renewed and the check run again, which
passed; the CI run on a clean clone passed it without that step.

``.ci/run`` on a clean clone of commit 639393c with an empty home folder
passed 21 of 21 steps in 79 minutes, beside this sign-off. It rebuilt the
layout and its spare database from scratch with the same final DEFs
(``c4423dc92925`` and ``5643fe300a99``) and netlists (``5e45ceb418ee`` and
``1f44044c2148``) as the build of run 23, and its spare stage took the
same five rounds.

2 Figures
=========

The following table gives the sign-off's figures of release 1.5 against
releases 1.3 (run 20) and 1.4 (run 22) and the project's aims.

=============================================  =================  =============  ==============  ==============
Item                                           Aim                Release 1.3    Release 1.4     Release 1.5
=============================================  =================  =============  ==============  ==============
Setup at SS, both modes                        at least +20 ps    +21.7 ps       +16.8 ps        +27.0 ps
Hold at FF, TT, SS                             at least +8 ps     +8.9, +15.0,   +4.7, +15.3,    +10.2, +19.2,
                                                                  +25.9 ps       +26.7 ps        +31.9 ps
``clock_latency_ns``, ``clock_skew_ns``        400 ps, 30 ps      0.403, 30.5    0.419 ns,       0.393 ns,
                                                                                 40.7 ps         29.0 ps
Clock slew at TT, port skew                    60 ps, 45.5 ps     .              40.1, 23.7 ps   40.7, 10.1 ps
Clock power on the workload, TT                at most 15.8 mW    16.86 mW       18.76 mW        17.89 mW
Power on the workload, TT (estimate)           at most 179.07 mW  177.24 mW      179.46 mW       178.09 mW
Static IR drop, worst rail (estimate)          2%                 1.40%          1.47%           1.50%
Spare cell groups, ``frozen`` and goals        plan of chapter    191, pass      none            196, pass
                                               12
Cell area (sign-off)                           measured           19,386 um2     19,659 um2      19,652 um2
Synthesized cells                              85,000 planned     89,742         91,566          91,741
DRC violations                                 0                  0              0               0
Function: bench, coverage, mutants             bars of sign-off   pass           16 of 16, pass  16 of 16, pass,
                                                                                                 survivors 99,
                                                                                                 106
Gate-level runs                                pass               24 of 24       24 of 24        24 of 24
=============================================  =================  =============  ==============  ==============

Every limit of the specification passed, and so did the project's aims
for setup, hold, the clock tree's latency and skew and the power, which
release 1.4 had missed. The clock power (17.89 mW) fell from release
1.4's 18.76 mW but stays over release 1.3's 16.86 mW and the aim of
15.8 mW (run 23, section 6). The ``frozen`` check found nothing changed
but the 2,940 spare cells and their 196 tie nets.

3 Release bars
==============

``signoff run signoff/hdr_deinterleaver_spares.toml --release`` ran in
the same checkout right after the sign-off, with the new
``runs/signoff.csv``, in 92 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  clocks       16 of 16 items passed, 4768 s
   PASS  routing      6 of 6 items passed, 5494 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hdr_deinterleaver_spares: 31 passed; not applicable: antenna, levels, faults

Nothing was open, and every figure lay within 2% of the record.

4 Not checked
=============

- The DRC deck ran on part of the die's windows, which the sign-off
  command draws.
- The clock power stays over release 1.3's figure and the aim (run 23,
  section 6).
