.. ======================================================================
.. 07_signoff_and_freeze.rst    whole sign-off run and RTL freeze
.. ======================================================================

=====================================
Run 07: Sign-off pass and RTL freeze
=====================================

1 Result
========

``make signoff SIGNOFF_FLAGS=--record`` at commit 4991d44 ran the whole
sign-off on the layout of run 06 (RTL of commit 4fa5967, flow of commit
8ce26ee) in both modes at SS, TT and FF, on the trimmed kit, and then the
project's own checks. The sign-off command took 87 minutes and ended:

::

    SIGNOFF PASS hdr_deinterleaver: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The checks that do not apply are those with nothing to judge in this
configuration. The kit has no antenna rules, no view is listed under
``[[rebuilt]]``, no macro is a hardened block of the project, no
project-special fault is listed, nothing is frozen yet, and the run wrote
``runs/signoff.csv`` (17 figures) rather than comparing with it.

The own checks that followed in the same make call all passed:

::

    check_slvt: PASS
    check_floorplan: PASS (0 failed)          (floorplan and placed design)
    scan: trace PASS, shift PASS, 7.6 s
    xcheck: seed 1 to 4 PASS
    check-equiv: PASS, the netlist is equivalent to the RTL

The routed-database check (``check-route``) ran in the same call on the
ECO database and passed every rule:

::

    illegal_macros           0              pass
    unconnected_supplies     0              pass
    unrouted_nets            0              pass
    router_drc               0              pass
    setup_slack              6.5            pass
    hold_slack               11.9           pass

A CI run in a clean clone of commit 0996c61, with an empty home folder,
passed its 14 steps in 21.3 minutes and built a final DEF and netlist with
the same MD5 digests as the layout signed off here (``8e26c96f9c56`` and
``f10b60ff62bc``, first twelve digits), so the layout is rebuilt from
committed files.

2 Figures
=========

The following table gives the main figures of the run, from its report.

==============================  =====================================
Figure                          Value
==============================  =====================================
Setup slack, worst (func, SS)   +10.5 ps, ``u_aligner.in_beat[74]`` to
                                ``u_aligner.long_queue[0][251]``
Hold slack, worst (func, FF)    +10.7 ps
Clock latency, ``clk_core`` SS  460 ps
Clock skew                      56 ps
Clock slew at TT                25.8 ps (limit 60)
Port skew                       26.3 ps (limit 45.5)
Power on the workload (TT)      170.4 mW, 148.5 mW of it in the macros
Static IR drop                  1.23% on VDD, 1.00% on VSS (limit 2%)
DRC deck                        0 violations beyond the 14 stock rules
Router violations               0
Wire length                     1.97 m
Placed cells                    114,036 (fillers and taps aside)
Utilization after routing       66.4%
Coverage                        100% of 2,068 lines and 981 branches
Mutants                         28 of 30, control 17 of 20
Ingress rate, workload          2801 Mpixel/s (goal 2800)
Short-beat latency              7 core cycles (goal 10)
Gate-level runs                 24 of 24, synthesis and final netlists
==============================  =====================================

The macros have a typical timing view only and their power is what the
limits state (3 mW for each 256x256 macro and 1 mW for each 128x64), so
timing through them, power and IR drop are estimates. The IR check feeds
each supply over its 21 pin shapes on M9, with ideal supplies, so the drop
of the chip's own grid above the block comes on top.

3 RTL freeze
============

The RTL is frozen at commit 4fa5967. From here on an RTL change needs a
reason from a report, a review or a failing test. The following table
gives the figures of the frozen RTL for the outline, from synthesis and
from the floorplan check on the floorplan of run 06.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Synthesized cells                   78,561 (78,536 standard cells, 25 macros),
                                    24,611 of them registers
Standard-cell area at floorplan     12,958.1 um\ :sup:`2`
Macro area                          64,961.3 um\ :sup:`2` (23 x 2,793 and
                                    2 x 361.2 um\ :sup:`2`)
Core                                448.416 x 280.260 um, 125,673.1 um\ :sup:`2`
Die                                 452.736 x 284.580 um, 128,839.6 um\ :sup:`2`
Aspect ratio, utilization           1.600:1, 62.00%
==================================  ==========================================

The die area of 128,839.6 um\ :sup:`2` is the figure that the outline
goal on ``die_area_um2`` can take.

4 Not done
==========

The mutants 16, 17, 100, 107 and 109 survive, as the HDR Deinterleaver
Verification, section 8.3, explains. The DRC deck ran on 267 of the die's
1334 windows, the number that the command draws. No hand-off view was
committed at this run. The abstract and the timing models were committed
afterwards with a ``[[rebuilt]]`` entry. A second whole run,
``signoff run signoff/hdr_deinterleaver.toml --record`` at commit 791274b
on the same layout, took 90 minutes and ended in ``SIGNOFF PASS
hdr_deinterleaver: 29 passed; not applicable: frozen, antenna, levels,
faults, record``, with rebuilt passed and the same figures in
``runs/signoff.csv``. The own checks were not repeated for it, since the
layout was the same.
