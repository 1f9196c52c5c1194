.. ======================================================================
.. 12_release.rst    release 1.0 from one clean build
.. ======================================================================

==========================================
Run 12: Release 1.0 from one clean build
==========================================

1 Result
========

Commit 0430d63 is release 1.0. It was cloned into a
folder beside the locked limits, with an empty build folder and an empty
home folder, and the following ran one after the other on that one build:

1. ``make signoff SIGNOFF_FLAGS=--record`` built the kit, synthesis and
   the layout of run 11 (final DEF ``21768724898b``, netlist
   ``c0c3f80b8236``, the same digests as in the working build), the GDS
   and the views, then ran the whole sign-off in both modes at SS, TT and
   FF in 51.5 minutes, and then every own check.
2. ``make handoff`` listed every view, and the committed abstract and
   timing models equal the built ones byte for byte.
3. ``signoff run signoff/hdr_deinterleaver.toml --release`` applied the
   release bars, with ``signoff/pending`` empty and no ``tb/pending``.

The sign-off command refuses ``--record`` and ``--release`` in one call
("CI and releases compare figures with the record; write it in a run of
your own"), so the two ran apart. The recording run ended:

::

    SIGNOFF PASS hdr_deinterleaver: 29 passed; not applicable: frozen,
    antenna, levels, faults, record

The own checks in the same make call all passed:

::

    check_slvt: PASS
    check_floorplan: PASS (0 failed)          (floorplan and placed design)
    check-route                               every rule passed
    scan: trace PASS, shift PASS, 29.4 s
    xcheck: seed 1 to 4 PASS, stopped-clock seed 1 to 8 PASS
    equiv: step rtl_synth, 6791 points compared of 6791, 0 open, 0 broken, 21 s
    equiv: step synth_final, 69172 points compared of 69172, 0 open, 0 broken, 208 s
    check-equiv: PASS, the netlist is equivalent to the RTL
    check_handoff_sdc: func PASS           port setup +6.219 ps at SS, egress_pixels[23]
    check_handoff_sdc: func at FF PASS     port hold +6.472 ps at FF, egress_pixels[128]
    check_handoff_sdc: shift PASS          port setup +253.549 ps at SS, from rst_core_n
    check_handoff_sdc: shift at FF PASS    port hold +6.472 ps at FF, egress_pixels[128]

``make handoff`` listed the GDS, DEF, netlist and SPEF in
``build/flow/final``, the abstract LEF and the timing models at SS, TT and
FF and the standalone SDC of each mode in ``build/flow/views``, and the
constraints of both modes, in 18 s on the same build. The comparison of
the committed views with the built ones gave:

::

    SAME views/hdr_deinterleaver.lef
    SAME views/hdr_deinterleaver_SS.lib
    SAME views/hdr_deinterleaver_TT.lib
    SAME views/hdr_deinterleaver_FF.lib

The release run ended:

::

    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS hdr_deinterleaver: 30 passed; not applicable: frozen,
    antenna, levels, faults

It took 43 minutes. Its record check compared the 19 figures with the
record that the first run wrote.

2 Figures
=========

The following table gives the main figures of the recording run, from its
report. ``runs/signoff.csv`` is the record that it wrote.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Setup, worst, func                  +20.5 ps at SS, ``egress_ready`` to
                                    ``u_egress.read_select[7]``
Output setup, func, SS              +74.7 ps at ``egress_pixels[23]``
Hold, worst                         +3.7 ps at FF, ``u_pool.column_write_data[1][90]``
                                    to a pool macro's ``wd_in[90]``
Output hold, FF                     +52.7 ps at ``egress_pixels[128]``
Clock slew at TT                    29.0 ps (at most 60)
Port skew, ``clk_core``, SS         26.7 ps (at most 45.5), mean 522.1 ps
Port skew, ``clk_ingress``, SS      1.9 ps (at most 71.4), mean 107.7 ps
Electrical                          0 pins over slew or capacitance
IR drop                             1.24% VDD, 1.09% VSS (estimate)
Power, workload, TT                 179.1 mW (estimate)
Cell area                           19,897.5 um2 without taps
Die area                            131,907 um2 (goal at most 131,908)
Wire length                         2.19 m
Crossings                           1,056 (3 reset, 13 synchronizer,
                                    1,040 qualified)
Routing                             0 opens, 0 shorts, 0 violations
Bench                               16 of 16 items, ingress 2,801 Mpixel/s,
                                    short latency 7, capacity 4
Coverage                            2,068 of 2,068 lines, 981 of 981 branches
Mutants                             30 of 30 (bar 85%), control 18 of 20
                                    (bar 70%)
Gate-level runs                     24 of 24
==================================  ==========================================

Against run 10, the record changed in cell area (19,897.5 um2, from
19,905), setup slack (20.5 ps, from 18.4), hold slack (3.7 ps, from 4.9),
power (179.07 mW, from 179.05) and wire length. The survivors of the
mutant check are 99 and 106 (HDR Deinterleaver Verification, section 8.3).
The DRC deck ran on 267 of 1334 windows, and the 152,241 markers in the 14
rules that stock blocks also break were not judged, as the command
reports.

3 CI
====

``.ci/run`` in a clean clone of commit 14ba7a3 (the release candidate with
this run's record) with an empty home folder passed 15 of 16 steps. The
equivalence selftest failed: the ECO had sized the buffer that drives
``egress_valid`` to BUFx12, the selftest's bad copy named INVx12, which no
library holds, and the checker rejected the copy (exit 3) instead of
finding it unequal. Commit 2f504c1 makes the copy an INVx8. On the working
build its selftest then found both bad copies NOT-EQUIVALENT, and
``.ci/run`` in a clean clone of 2f504c1 passed all 16 steps in 21.2
minutes, with the final DEF and netlist digests of this run.

4 Not done
==========

Only the windows of the DRC deck that the command draws were checked. The
timing models leave out the exceptions that name a ``-through`` or ``-to``
point.
