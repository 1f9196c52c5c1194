.. ======================================================================
.. 26_release.rst    release candidate 1.6 sign-off
.. ======================================================================

==================================
Run 26: Release candidate 1.6
==================================

1 Result
========

Commit 1bf44e1 with the build of run 25 was signed off in a second
checkout of that commit, beside the locked limits, whose build folder held
the products of the committed sources (the stages are stamped by
content). ``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off
of ``signoff/hdr_deinterleaver_spares.toml`` on the spare database in
91 minutes, and then the own checks.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 1236 s
   PASS  slack        36 of 36 items passed, 3637 s
   PASS  power        4 of 4 items passed, 3838 s
   PASS  clocks       16 of 16 items passed, 4999 s
   PASS  ir           2 of 2 items passed, 5290 s
   PASS  routing      6 of 6 items passed, 5433 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hdr_deinterleaver_spares: 30 passed; not applicable: antenna, levels, faults, record

The sign-off rewrote the release's rows of ``runs/signoff.csv``. The own checks on the spare database then passed:
spares (196 groups whole and tied, no net changed but the tie nets), the
spare plan written again from the layout, SLVT, floorplan (routed
wiring, no signal wiring above M7), route, clock slew (42.2 ps worst at
TT against 50), scan (16 chains, 28,355 flops, 392 spare flops tied off
them), four-state reset, two-step equivalence (both steps equivalent) and
the hand-off constraints in both modes. The synthesis hints' date was
renewed ahead of the run, as in run 24, because taking run 23's stages
into the build folder had renewed the netlist's date.

``.ci/run`` on a clean clone of commit 1bf44e1 with an empty home folder
passed 21 of 21 steps in 81 minutes, beside this sign-off. It rebuilt the
layout and its spare database from scratch.

The release bars (``signoff run signoff/hdr_deinterleaver_spares.toml
--release``) were not run: the sign-off refuses ``--release`` together
with ``--record``, and a run of its own takes about 90 minutes, which did
not fit after the recording run. Release 1.5 therefore stays the release.

2 Figures
=========

The following table gives the sign-off's figures of release candidate 1.6
against releases 1.3 (run 20) and 1.5 (run 24) and the project's aims.

=============================================  =================  =============  ==============  ==============
Item                                           Aim                Release 1.3    Release 1.5     Candidate 1.6
=============================================  =================  =============  ==============  ==============
Setup at SS, both modes                        at least +20 ps    +21.7 ps       +27.0 ps        +26.1 ps
Hold at FF, TT, SS                             at least +8 ps     +8.9, +15.0,   +10.2, +19.2,   +10.5, +19.3,
                                                                  +25.9 ps       +31.9 ps        +32.7 ps
``clock_latency_ns``, ``clock_skew_ns``        400 ps, 30 ps      0.403, 30.5    0.393 ns,       0.392 ns,
                                                                                 29.0 ps         **31.2 ps**
Clock slew at TT, port skew                    60 ps, 45.5 ps     .              40.7, 10.1 ps   40.8, 11.2 ps
Clock power on the workload, TT                at most 15.8 mW    16.86 mW       17.89 mW        16.74 mW
Power on the workload, TT (estimate)           at most 179.07 mW  177.24 mW      178.09 mW       176.93 mW
Static IR drop, worst rail (estimate)          2%                 1.40%          1.50%           1.50%
Spare cell groups, ``frozen`` and goals        plan of chapter    191, pass      196, pass       196, pass
                                               12
Cell area (sign-off)                           measured           19,386 um2     19,652 um2      19,580 um2
Synthesized cells                              85,000 planned     89,742         91,741          91,741
DRC violations                                 0                  0              0               0
Function: bench, coverage, mutants             bars of sign-off   pass           16 of 16, pass  16 of 16, pass
Gate-level runs                                pass               24 of 24       24 of 24        24 of 24
=============================================  =================  =============  ==============  ==============

The clock power met release 1.3's figure and missed the aim of 15.8 mW.
The clock skew came out 2.2 ps over release 1.5's and 0.7 ps over
release 1.3's, although the flow's own clock report read 23.8 ps against
23.3 ps at SS (run 25, section 1). The sign-off's ``clock_skew_ns`` is the
largest spread of the ``clk_core`` register latencies over the three
corners, and the ``sink`` lines of its timing reports give it at FF:

=======  =======================  =======================
Corner   Release 1.5 (run 24)     Candidate 1.6
=======  =======================  =======================
SS       27.96 ps                 25.35 ps
TT       26.83 ps                 27.36 ps
FF       28.99 ps                 31.17 ps
=======  =======================  =======================

At FF the earliest register of candidate 1.6 is
``g_encoder[1].u_encoder.carry[6]`` (245.1 ps) and the latest
``u_pool.column_read_data[1][178]`` (276.2 ps). The ECO judges the leaf
sizes, like every balance step, at SS alone, where the spread narrowed;
the smaller leaves spread the registers wider at FF. The sign-off's power check classed 16.74 mW of the
instances in ``power/instances.tsv`` as clock power; the leaves of the
taps' trees took 9.73 mW of it, against 10.56 mW in release 1.5.

3 After the sign-off
====================

The spread at FF on the flow's own extraction (fast libraries alone, the
final SPEF of each layout) ranks the layouts as the sign-off does, with
the same extreme registers: 26.55 ps for release 1.5's layout and
27.79 ps for candidate 1.6's. One ECO trial on the same routed database
judged each leaf's step at FF as well as at SS, against the median of the
taps' FF means (254.1 ps). It resized 316 leaves in place of 620:

=====================  ===========  ===========  =============
Figure                 Release 1.5  Candidate    Leaves judged
                                    1.6          at SS and FF
=====================  ===========  ===========  =============
Leaves resized         .            620          316
Clock power, TT        18.00 mW     16.85 mW     17.48 mW
Spread at FF           26.55 ps     27.79 ps     27.00 ps
Skew at SS             23.3 ps      23.8 ps      23.2 ps
Setup, hold (ECO)      +25.4,       +20.8,       +24.7,
                       +11.4 ps     +11.2 ps     +11.2 ps
=====================  ===========  ===========  =============

Clock power is ``flow/clock_power.tcl``'s on the extracted ECO database
with the activity of run 24. By the difference of 0.52 mW from release
1.5's reading, the trial would come out near 17.4 mW in the sign-off,
over release 1.3's 16.86 mW, so judging at FF alone keeps half the saving.
The trial ran in an experiment folder and is not committed.

4 Not checked
=============

- The release bars of the candidate were not run (section 1).
- No layout was signed off that brings the skew at FF back under release
  1.3's 30.5 ps with the clock power under 16.86 mW; the one trial of
  section 3 was judged on the flow's own figures only.
