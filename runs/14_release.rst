.. ======================================================================
.. 14_release.rst    release 1.1 attempt from one clean build
.. ======================================================================

==========================================
Run 14: Release 1.1 attempt, clock slew
==========================================

1 Result
========

Commit efd5ab4, with the planned ``clk_core`` tree of run 13, was the
release candidate 1.1. It was cloned into a folder beside the locked
limits, with an empty build folder and an empty home folder. It is not
released: the whole sign-off failed the clock slew limit at TT, so
release 1.0 (commit 0430d63) stays the release.

1. ``make signoff SIGNOFF_FLAGS=--record`` built the kit, synthesis and
   the layout of run 13 (final DEF ``f0109b4c68db``, netlist
   ``3cd4da32422e``, the same digests as in the working build), the GDS
   and the views, and started the whole sign-off. That first sign-off
   stopped after the macros check with ``OSError: [Errno 28] No space left
   on device``, because the trial build folders of run 13 had filled the
   machine's disk. They were removed, which left 83 GB free.
2. ``make signoff SIGNOFF_FLAGS=--record`` was run again in the same clone.
   The make targets found the build up to date, and the whole sign-off ran
   in 39.9 minutes and ended:

::

    FAIL  clocks       14 of 16 items passed, 2322 s
            fail slew/func/TT: 87.739 ps (at most 60), u_pool.column_write_data[3][1]$_DFFE_PP_/CLK; 34 of 28309 pins over
            fail slew/shift/TT: 87.739 ps (at most 60), u_pool.column_write_data[3][1]$_DFFE_PP_/CLK; 34 of 28309 pins over
    SIGNOFF FAIL hdr_deinterleaver (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed. The make call stopped at the sign-off's exit
code, so the own checks, ``make handoff`` and the release bars were not
run on this build, and ``runs/signoff.csv`` was not rewritten. CI ran the
own checks on commit 7461e98, which builds the same layout (section 3).

2 Cause
=======

The worst pins are the 7 registers of ``clockgate$_83``, an ICGx3 that a
BUFx4 leaf of tap 10 drives. A timing run at TT on the working build of
the same layout read the slews below:

::

    clkbuf_leaf_1_clock_tap_net_10/Y slew_max 11.3
    clockgate$_83/CLK                slew_max 11.3
    clockgate$_83/GCLK               slew_max 73.3

The gate's own output is slow, so the cause lies in its net, not in the
leaf. The flow keeps a small gate whole within its band, and a band of
the narrow pool strip is up to 150 um high, so the registers of one gate
can lie far apart with no tree behind the gate. The slew limit of the
balance steps (60 ps at SS at a resized cell's output) does not look at
gates that no step resized. In the first sign-off check of run 13, the 71
pins over the limit hid this gate behind ``clockgate$_39``, which the ECO
had made an ICGx1.

An own check of the slew at every register clock pin (TT libraries, the
flow's SPEF) read 79.0 ps worst and 36 pins over 60 ps on this layout,
against the sign-off's 87.7 ps and 34. One trial after this run, not
committed, also halved every gate group whose registers spread over more
than 40 um (265 copies instead of 221) and ran from the clock tree to the
ECO. The same own check then read 40.7 ps worst and no pin over 50 ps,
but the clock report gave 403.5 ps of mean insertion and 36.9 ps of skew,
with +5.4 ps of setup and +5.1 ps of hold at the ECO, so the balance has
to be redone with that split before a new release run.

3 Figures
=========

The following table gives the main figures of the failed recording run,
from its report, against release 1.0 (run 12).

==================================  ====================  ====================
Figure                              Release 1.0, run 12   Run 14
==================================  ====================  ====================
Setup, worst, func, SS              +20.5 ps              +21.7 ps
Hold, worst, func, FF               +3.7 ps               +6.7 ps
Clock slew at TT                    29.0 ps               87.7 ps (limit 60)
``clock_latency_ns``                0.522                 0.398
``clock_skew_ns``                   0.0473                0.0359
Port skew, SS                       26.7 ps               13.4 ps
``clock_power_mw``                  18.60                 16.11
``power_mw``                        179.07                176.47
IR drop                             1.24% VDD             1.56% (worst rail)
Cell area                           19,897.5 um2          19,106.3 um2
Placed cells                        112,983               108,809
Wire length                         2.19 m                2.15 m
Crossings                           1,056                 1,056
Mutants                             30 of 30, 18 of 20    100%, control 90%
Gate-level runs                     24 of 24              24 of 24
Bench                               2,801 Mpixel/s, 7     2,801 Mpixel/s, 7
==================================  ====================  ====================

The sign-off command's ``clock_skew_ns`` (35.9 ps) is larger than the
clock report's 28.4 ps, and its ``clock_latency_ns`` (398.0 ps) larger
than the report's 386.6 ps. The two were not reconciled. The IR figure
rose from 1.24% to 1.56% and stays under the 2% limit; it was not traced.

4 CI
====

A run of ``.ci/run`` in a clean clone of commit 7461e98 with an empty home
folder ended ``ci: 16 passed, 0 failed``. Its first attempt, on the same
commit, failed the equivalence selftest with ``INCONCLUSIVE (exit 2)``
("the certificate cannot be written: No space left on device") and the
hand-off checks after it, during the same disk-full spell as item 1.
