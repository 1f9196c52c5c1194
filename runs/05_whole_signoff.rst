.. ======================================================================
.. 05_whole_signoff.rst    first whole sign-off run
.. ======================================================================

================================
Run 05: First whole sign-off run
================================

1 Result
========

The first whole run of the sign-off command read the layout of run 02 F
(commit aec812b, with that commit's bench) and ended after 132 minutes:

::

    SIGNOFF FAIL hdr_deinterleaver (not signed off): 19 passed; failed: bench,
    coverage, mutants, gatesim, drc, slack, clocks, electrical, sdc

The following table gives each failed check, its figure and what has
become of it since.

===========  ================================================  ==========================================
Check        Figure on run 02 F                                Since
===========  ================================================  ==========================================
bench        latency run 19 cycles, behind L/M beats           contention-free stimulus, commit 7ee75b2
coverage     stopped by the latency run                        100% lines and branches, commit 7ee75b2
mutants      stopped by the latency run                        27 of 30 and 17 of 20, commit 7ee75b2
gatesim      latency run; capacity run after a 20-cycle        32-cycle power-on reset, commit d72561d;
             power-on reset from one random start              24 of 24 in run 07
drc          M7.W.2 (264), V6.S.1-2-3 (2,995)                  M7 straps, run 04 passes the deck
slack        setup -38.8 ps at SS, 114 endpoints               run 04 passes 36 of 36 items
electrical   one hold buffer's slew 332 ps (320)               run 04 passes 13 of 13 items
clocks       8 clock pins at 72.7 ps slew at TT (60); one      macro clock buffers, met in run 06
             port register 51.9 ps from the mean (45.5)
sdc          scan ports without a budget in the configuration  budgets added, commit fc89ea0
===========  ================================================  ==========================================

2 Figures
=========

The following table gives the run's main figures.

=======================  ===============
Figure                   Value
=======================  ===============
Synthesized cells        77,597
Placed cells             106,347
Die area                 128,641 um2
Utilization              66.0%
Power on the workload    169.7 mW, of which 148.5 mW in the macros
Static IR drop           0.86% (6.0 mV)
Clock latency            467 ps
Clock skew               82 ps
Wire length              1.91 m
=======================  ===============

The macros' power is what the limits state (3 mW for each 256x256 macro and
1 mW for each 128x64), so power and IR drop are estimates. Lock, design,
size, structure, equiv, rtl, crossings, corners, grid, lvs, placement,
macros, parasitics, exceptions, constrained, power, ir, routing and goals
passed.

3 Not checked
=============

No whole run has been made on the layout of run 04, so ``runs/signoff.csv``
is not committed: the file that this run wrote holds run 02 F's figures.
