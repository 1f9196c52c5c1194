.. ======================================================================
.. 10_signoff_eight_slices.rst    whole sign-off at eight slices
.. ======================================================================

==============================================
Run 10: Whole sign-off at eight slices
==============================================

1 Result
========

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
e9d8a54, with an empty build folder and an empty home folder. It built the
layout of run 09 from the committed files (final DEF ``6a4d18c29efe`` and
netlist ``0a52faf3ecb6``, first twelve digits of their MD5 digests, the
same as in the working build of run 09) and the views, then ran the whole
sign-off in both modes at SS, TT and FF. The sign-off command took 53
minutes and ended:

::

    SIGNOFF PASS hdr_deinterleaver: 29 passed; not applicable: frozen,
    antenna, levels, faults, record

It wrote ``runs/signoff.csv`` (17 figures). The own checks followed in the
same make call:

::

    check_slvt: PASS
    check_floorplan: PASS (0 failed)          (floorplan and placed design)
    check-route                               every rule passed
    scan: trace PASS, shift PASS, 3.5 s
    xcheck: seed 1 to 4 PASS, stopped-clock seed 1 to 8 PASS
    check-equiv: FAIL, no answer within the budget

The equivalence check of that commit compared the ECO netlist with the
reference of the RTL in one step. It ended without an answer after 997 s
on 2 threads (exit 2, 0 of 6,791 points compared, 6,900 registers without
a partner). The tree's copies of clock gates and the inverted outputs of
the scan flops are the layout's differences from the synthesis netlist.
The check now proves in two steps (``tools/equiv.mk``): the synthesis
netlist against the reference of the RTL, then the ECO netlist against
the synthesis netlist. The clean clone was then brought to commit
9626f6f, which changes only ``tools/equiv.mk`` and its notes, and
``make check-equiv`` ran there on the same build. It passed:

::

    equiv: step rtl_synth, ref.v against synth.v
    equiv: 6791 points compared of 6791, 0 open, 0 broken
    equiv: 32 s wall, 46 s CPU, 2603 MB peak on 2 threads
    equiv: step synth_final, synth.v against net.v
    equiv: 69172 points compared of 69172, 0 open, 0 broken
    equiv: 256 s wall, 387 s CPU, 3328 MB peak on 2 threads
    check-equiv: PASS, the netlist is equivalent to the RTL

The clean clone was last brought to commit 4c0196c, and the own checks of
``make signoff`` ran again there on the same build (``make check-slvt
check-floorplan check-route check-scan check-x check-equiv``). All passed:
SLVT, floorplan (both stages), routed database, scan (trace and shift),
the four-state series (4 seeds, and 8 with the stopped clock), and the
two-step equivalence (33 s and 318 s on 2 threads).

Its selftest, with the buffer that drives ``egress_valid`` turned into an
inverter in the ECO netlist's copy, is given in section 3. No whole
``make signoff`` ran at commit 9626f6f: the layout, the views and the
sign-off configuration are the same as at e9d8a54, and only the own
equivalence check changed.

2 Figures
=========

The following table gives the main figures of the run, from its report.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Setup, worst, func                  +18.4 ps at SS, ``egress_ready`` to
                                    ``u_egress.read_select[7]``
Output setup, func, SS              +71.2 ps at ``egress_pixels[69]``
Hold, worst                         +4.9 ps at FF, ``u_pool.column_write_data[1][45]``
                                    to a pool macro's ``wd_in[45]``
Hold, registers, SS and TT          +28.5 ps and +15.6 ps
Clock slew at TT                    28.4 ps (at most 60)
Port skew, ``clk_core``, SS         26.7 ps (at most 45.5), mean 522 ps
Port skew, ``clk_ingress``, SS      1.9 ps (at most 71.4), mean 107.7 ps
Electrical                          0 pins over slew or capacitance
IR drop                             1.24% VDD, 1.09% VSS (estimate)
Power, workload, TT                 179.1 mW (estimate)
Cell area                           19,905 um2 without taps
Wire length                         2.19 m
Crossings                           1,056 (3 reset, 13 synchronizer,
                                    1,040 qualified)
Routing                             0 opens, 0 shorts, 0 violations
Bench                               12 of 12 runs, ingress 2,801 Mpixel/s,
                                    short latency 7, capacity 4
Coverage                            2,068 of 2,068 lines, 981 of 981 branches
Mutants                             29 of 30 (bar 85%), control 18 of 20
                                    (bar 70%)
==================================  ==========================================

The surviving mutants are 16, 99 and 106, as in the mutant check of run
09; the HDR Deinterleaver Verification, section 8.3, gives them. The DRC
deck ran on 267 of 1334 windows, and the 152,286 markers in the 14 rules
that stock blocks also break were not judged, as the command reports.

Against run 08 (six slices), ``runs/signoff.csv`` changed in the size
figures (89,547 synthesized cells, core 128,703 um2, die 131,907 um2, cell
area 19,905 um2), capacity (4 pixels a cycle, from 3.99), setup slack
(18.4 ps, from 10.5), hold slack (4.9 ps, from 10.7), power (179.1 mW,
from 170.4), timed endpoints (132,342) and wire length.

3 Equivalence selftest
======================

``make check-equiv-selftest`` at commit 9626f6f, on the working build of
run 09 (the same netlist), turned the buffer that drives ``egress_valid``
into an inverter of the same drive in the ECO netlist's copy. The first
step passed, as it must, since the synthesis netlist is unchanged, and the
second found the change:

::

    equiv: step synth_final, synth.v against net.v
    Verdict: NOT-EQUIVALENT (exit 1)
    equiv: 202 s wall, 410 s CPU, 3631 MB peak on 4 threads
    check-equiv-selftest: the check found the changed gate, as it must

That change reaches only the second step. Commit 59cc735 adds a second
change to the selftest: the inverter that drives ``egress_valid`` in the
synthesis netlist's copy becomes a buffer. On the same build the first
step found it:

::

    equiv: step rtl_synth, ref.v against synth.v
    Verdict: NOT-EQUIVALENT (exit 1)
    equiv: 138 s wall, 249 s CPU, 3452 MB peak on 4 threads
    equiv: step synth_final not run, since step rtl_synth ended with exit 1
    check-equiv-selftest: the first step found the changed synthesis gate, as it must

4 Continuous integration
========================

``.ci/run`` in a clean clone of commit 9626f6f, with an empty home folder,
passed 14 of 14 steps in 1,174 s (19.6 minutes): the function checks of
sign-off beside the layout to GDS, the routed-database, SLVT, floorplan,
four-state, scan and equivalence checks with their selftests, and the
early sign-off of the placed design. It built the final DEF and netlist
with the same digests as this run (``6a4d18c29efe`` and ``0a52faf3ecb6``).

5 Run table row
===============

The run table (``runs/index.rst``) has this row:

::

    10 sign-off, 8 slices  54b7d4e  sign-off  18.4  0  4.9  .  0  19,905
