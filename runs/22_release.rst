.. ======================================================================
.. 22_release.rst    release 1.4 sign-off
.. ======================================================================

==========================
Run 22: Release 1.4
==========================

1 Result
========

Commit dfea222 with the working build of run 21 was signed off in the
working tree, whose build folder held exactly the products of the
committed sources (the stages are stamped by content).
``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off of
``signoff/hdr_deinterleaver.toml`` in 98 minutes, beside a CI run on a
clean clone, and then the own checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3497 s
   PASS  crossings    5 of 5 items passed, 3512 s
   PASS  drc          3 of 3 items passed, 3529 s
   PASS  power        4 of 4 items passed, 4690 s
   PASS  ir           2 of 2 items passed, 5609 s
   SIGNOFF PASS hdr_deinterleaver: 29 passed; not applicable: frozen, antenna, levels, faults, record

The sign-off rewrote the block's rows of ``runs/signoff.csv``. Every own check on the layout then passed: SLVT, floorplan (floorplan, placed and routed DEFs, no signal wiring above M7), route, clock slew (41.3 ps worst at TT against 50), scan (16 chains, 28,355 flops), four-state reset, two-step equivalence and the hand-off constraints in both modes.

``.ci/run`` on a clean clone of commit dfea222 with an empty home folder
passed 19 of 19 steps in 91 minutes, beside this sign-off, and built the
final DEF ``6299a07e8038`` and netlist ``c4f85c2be6c9``, the digests of
run 21's working build.

2 Figures
=========

The following table gives the sign-off's figures of release 1.4 against
release 1.3's (run 20) and the project's aims.

=============================================  =====================  =============  ==============
Item                                           Aim                    Release 1.3    Release 1.4
=============================================  =====================  =============  ==============
Setup at SS, both modes                        at least +20 ps        +21.7 ps       +16.8 ps
Hold at FF, TT, SS                             at least +8 ps         +8.9, +15.0,   +4.7, +15.3,
                                                                      +25.9 ps       +26.7 ps
``clock_latency_ns``, ``clock_skew_ns``        400 ps, 30 ps          0.403, 30.5    0.419 ns,
                                                                                     40.7 ps
Clock slew at TT, port skew                    60 ps, 45.5 ps         .              40.1, 23.7 ps
Clock power on the workload, TT                at most 15.8 mW        16.86 mW       18.76 mW
Power on the workload, TT (estimate)           at most 179.07 mW      177.24 mW      179.46 mW
Static IR drop, worst rail (estimate)          2%                     1.40%          1.47%
Cell area (sign-off)                           measured               19,386 um2     19,659 um2
Synthesized cells                              85,000 planned         89,742         91,566
DRC violations                                 0                      0              0
Function: bench, coverage, mutants             bars of sign-off       pass           16 of 16, pass,
                                                                                     survivors 99, 106
Gate-level runs                                pass                   24 of 24       24 of 24
=============================================  =====================  =============  ==============

Every limit of the specification passed. The project's own aims for
setup (+20 ps) and hold (+8 ps), the clock tree's latency (400 ps) and
skew (30 ps), the clock power (15.8 mW) and the power (179.07 mW) were
missed: the layout is new, its clock tree was built and balanced by the
same flow as release 1.1's, and no run was spent on them.

3 Release bars
==============

``signoff run signoff/hdr_deinterleaver.toml --release`` was not run:
its 50 minutes did not fit in the session after the sign-off.

4 Not checked
=============

- The release bars (section 3).
- The sign-off ran in the working tree, not in a clean clone; the CI run
  on a clean clone rebuilt the same final DEF and netlist.
- The spare stage is not part of the release (run 21, section 4).
- The DRC deck ran on 267 of the die's 1,334 windows, which the sign-off
  command draws.
