.. ======================================================================
.. 28_release.rst    release candidate 1.7 sign-off
.. ======================================================================

=============================
Run 28: Release candidate 1.7
=============================

1 Result
========

Commit 30fdbc5 with the build of run 27 was signed off in a second
checkout of that commit, beside the locked limits, whose build folder held
the products of the committed sources (the stages are stamped by
content). ``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off
of ``signoff/hdr_deinterleaver_spares.toml`` on the spare database in
102 minutes, and would then have run the own checks.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 394 s
   PASS  frozen       13 of 13 items passed, 1272 s
   PASS  slack        36 of 36 items passed, 3994 s
   PASS  power        4 of 4 items passed, 3412 s
   PASS  clocks       16 of 16 items passed, 5593 s
   PASS  routing      6 of 6 items passed, 5999 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail cells_added/min: 2925 (at least 2940)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hdr_deinterleaver_spares (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

The candidate is not signed off. The goal of ``cells_added`` in
``signoff/hdr_deinterleaver_spares.toml`` is exactly 2,940, the cells of
the 196 groups of the plan that releases 1.5 and 1.6 share. The plan
that ``make spares-spare-plan`` wrote again from the layout of run 27 has
195 groups and 2,925 cells, and the spare stage placed all of them. The
goal, the plan and the HDR Deinterleaver Specification, chapter 12, must
agree before the next recording run. Because the sign-off failed, ``make
signoff`` stopped before the own checks, and the figures that the run
wrote to the checkout's ``runs/signoff.csv`` were not committed: the file
still holds candidate 1.6's record.

``.ci/run`` on a clean clone of commit 30fdbc5 with an empty home folder
passed 21 of 21 steps in 93 minutes, beside this sign-off. It rebuilt the
layout and its spare database from scratch, with the same figures at every
stage as run 27.

The release bars (``signoff run signoff/hdr_deinterleaver_spares.toml
--release``) were not run: a run of their own takes about 90 minutes,
which did not fit after the recording run. Release 1.5 therefore stays
the release.

2 Figures
=========

The following table gives the sign-off's figures of release candidate 1.7
against release 1.3 (run 20) and candidate 1.6 (run 26) and the
project's aims. The skew is the spread of the ``clk_core`` register
arrivals at the widest corner, taken from the sink arrivals of the
sign-off's timing of the ``func`` mode.

=============================================  =================  =============  ==============  ==============
Item                                           Aim                Release 1.3    Candidate 1.6   Candidate 1.7
=============================================  =================  =============  ==============  ==============
Setup at SS, both modes                        at least +20 ps    +21.7 ps       +26.1 ps        +30.7 ps
Hold at FF, TT, SS                             at least +8 ps     +8.9, +15.0,   +10.5, +19.3,   +9.3, +17.8,
                                                                  +25.9 ps       +32.7 ps        +30.4 ps
``clock_latency_ns``                           400 ps             0.403 ns       0.392 ns        0.377 ns
Register spread at SS, TT, FF                  30 ps              30.5 ps        25.4, 27.4,     **38.8**, 27.1,
                                               (widest)           (widest)       31.2 ps         22.8 ps
Clock power on the workload, TT                at most 15.8 mW    16.86 mW       16.74 mW        **17.99 mW**
Power on the workload, TT (estimate)           at most 179.07 mW  177.24 mW      176.93 mW       178.78 mW
Static IR drop, worst rail (estimate)          2%                 1.40%          1.50%           1.38%
Spare cell groups, ``frozen``                  plan of chapter    191, pass      196, pass       195, pass;
                                               12                                                goal fails
Synthesized cells                              85,000 planned     89,742         91,741          92,736
Function: bench, coverage, mutants             bars of sign-off   pass           16 of 16, pass  16 of 16, pass
Gate-level runs                                pass               24 of 24       24 of 24        24 of 24
=============================================  =================  =============  ==============  ==============

Setup and latency improve on release 1.3 and candidate 1.6, and hold at
FF meets the aim. The clock skew misses release 1.3's 30.5 ps at SS. Its
ends are the registers that the flow's own report found (run 27, section
4), ``g_decoder[2].u_decoder.word_buffer[132]`` at 364.1 ps and
``u_pool.column_read_data[1][96]`` at 402.9 ps, and the sign-off's
extraction widens the flow's 33.3 ps by 5.5 ps. The clock power rose by 1.25 mW over
candidate 1.6's and misses release 1.3's 16.86 mW. The power on the
workload stays within the aim.

3 Not done
==========

- The release bars were not run, and neither were the own checks after
  the sign-off.
- No layout change was tried for the skew at SS or for the clock power
  after run 27.
