.. ======================================================================
.. 17_eco1.rst    ECO 1 on release 1.1's routed block
.. ======================================================================

=====================================================
Run 17: ECO 1, clear-on-read counters, on release 1.1
=====================================================

1 Result
========

ECO 1 adds COUNTER_MODE (address 0x02) and clear-on-read status packets
(HDR Deinterleaver Interface, sections 3 and 4) as a functional ECO on
release 1.1's routed database. The RTL stays frozen at 54b7d4e. The change
is ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to copies
under ``build/eco1``. The working build of commits de13e90 to db9577b
rebuilt release 1.1's final DEF unchanged (``64942a57f184``) and built the
ECO's final DEF ``c240ab84ac2b`` and netlist ``34d1057050a3`` (MD5, first
twelve digits). The whole sign-off of ``signoff/hdr_deinterleaver_eco1.toml``
on that build passed 29 checks and failed two: ``frozen`` on the first
exception list, which also named the 2,184 displaced fillers that the
check does not count (the list was then cut to the 388 removed gates and
5 new flops, and ``make eco1-check-frozen-list`` passes), and ``record``,
since no ``--record`` run had been made. The bench copy of that build had
been made before the nine scenarios were chained after ``config_status``,
so the sign-off ran ``config_status`` alone and its coverage missed the
mode lines of ``status_unit``. Release run 18 repeats the sign-off from
one clean build with the chained bench, and the function figures are
run 18's.

The following table gives the targets of the ECO and the figures of this
build. Sign-off figures come from the whole sign-off run, clock figures
from ``make eco1-clock-report`` and ``make eco1-check-clock-slew``, and
port figures from ``make eco1-check-handoff-sdc``.

===============================================  =====================  ==================  =================
Item                                             Target                 Release 1.1 (run    ECO 1 (run 17)
                                                                        16)
===============================================  =====================  ==================  =================
Setup at SS, both modes (sign-off)               at least +20 ps        +22.7 ps            +20.8 ps
Hold, worst corner, both modes (sign-off)        at least +8 ps         +8.7 ps (FF)        +8.9 ps (FF)
Hold at SS and TT (sign-off)                     at least +8 ps         .                   +25.9, +15.0 ps
Cells added (sign-off ``cells_added``)           at most 636            .                   605
Cells moved, resized                             none                   .                   0, 0
Cells removed                                    listed                 .                   388
Nets rerouted (sign-off, router's own count)     recorded               .                   2,141 (1,424)
``clk_core`` mean insertion, SS (clock report)   390.5 +- 5 ps          390.5 ps            391.3 ps
``clk_core`` skew (clock report)                 26.5 +- 5 ps           26.5 ps             26.4 ps
Own clock slew check at TT                       at most 50 ps          42.1 ps             42.1 ps
Power on the workload, TT                        at most 178.18 mW      177.18 mW           177.24 mW
Clock power, TT                                  .                      16.85 mW            16.86 mW
IR drop, worst rail                              at most 2%             1.40%               1.40%
Standalone constraints, worst port               at least 0             +16.3 / +5.2 ps     +16.4 / +4.9 ps
(setup SS / hold FF)
Scan chains shift                                every chain            16 of 16            16 of 16
===============================================  =====================  ==================  =================

The worst setup path of the ECO is the release's own (``egress_ready`` to
``u_egress.not_empty``, 2 ps less than in run 16), and the worst hold
path too (a scan link in the egress stage). No new path sets a worst
figure.

2 The change and its cones
==========================

``flow/eco_cones.py`` compared the routed netlist with the patched RTL's
netlist, which the frozen synthesis script wrote. Simulation on biased
random words found 249 registers with a new next state, and the prover
settled all 1,009 registers of ``u_status`` and ``u_splitter``: 251
differ (the two more are ``event_config_error`` and ``event_config_write``,
whose change needs an address and 31 data bits at once, which random words
never hit) and 758 are equal. Five registers are new, and one clock gate
(``clockgate$_1155``, ``peak_blocks``) takes a new enable. The cones need
481 gates from the patched netlist. Routed nets that simulation matched to
cone nets were proven before reuse: one of 486 matches failed the proof
and was barred, so that net's cone was copied, and the other 485 and one
more were proven on the second attempt.

::

  eco_cones: 758 next states in u_status. u_splitter. proven equal, 251 differ (249 found by simulation)
  eco_cones: attempt 1, 485 reused nets proven, 1 barred
  eco_cones: attempt 2, 486 reused nets proven, 0 barred
  eco_cones: 251 registers change, 5 are new, 1 clock gates change enable
  eco_cones: 481 cells copied, 487 new nets, 747 routed nets reused

3 Placement and timing
======================

The first run placed each new cell at the mean of every cell that it
connects to. The read nets, which reach up to 144 counter bits, pulled
many cells onto one spot, legalization moved 650 cells by up to 62 um,
and setup missed by 742 ps at ``u_status.config_writes[10]`` after
repair. Each new cell now starts at the mean of its loads, so a cone grows
back from its register. With that placement the copied cones met setup on
the placement estimate (+11.7 ps before routing).

The patch itself was also changed once: the counters select the read last
(``read ? step : saturate_add(count, step)``), since beat 1's read follows
``egress_ready`` late in the cycle. This halved the copied cone, from 923
to 481 gates, and the gates removed from 692 to 388.

The legalizer shifted one locked start cell (``rebuffer28968``) by one site
in one run, so a restored filler overlapped it. The stage now puts back
any start cell off its place and legalizes the new cells around it again,
and restores the old fillers only against the new cells' rows. In the
final run no start cell moved.

The flow's own record of the ECO stage: setup +16.4 ps, hold +4.9 ps
(release 1.1: +16.3 and +5.2). The incremental global route of the 1,424
changed nets left 22 overflows before its own rerouting passes, and the
detailed router ended with 0 violations.

4 Pictures
==========

The ECO's cells are red and its new flops green. Most lie in one cluster
around the status unit's counters. The scattered ones are repeaters and
the splitter's new decode.

.. image:: images/run_17_eco_zoom.png

.. image:: images/run_17_eco_whole.png

5 Traces of release 1.1's review findings
=========================================

5.1 Latency and skew
--------------------

Sign-off's ``clock_latency_ns`` (0.401) and ``clock_skew_ns`` (0.0306)
count the same 27,247 register clock pins as the clock report, with the
same definition (the mean and the spread of the midpoint of early and late
rising arrivals, macros and clock gates left out). They differ only in the
extraction. A ``signoff run --only clocks`` on release 1.1 (22.6 min) and
sessions that swapped the parasitics net by net gave the following.

============================================================  ========  ========
Step                                                          Mean      Skew
============================================================  ========  ========
Clock report, flow parasitics                                 390.54    26.47
Trunk nets scaled to sign-off's capacitance (+3.8%)           394.97    25.51
Trunk nets taken whole from sign-off's parasitics             401.70    30.91
Every net from sign-off's parasitics                          401.40    30.48
Sign-off's timer on those parasitics                          401.40    30.57
============================================================  ========  ========

The 40 trunk nets (root to tap inputs) carry the whole difference: 4.4 ps
from their capacitance and 6.7 ps from how resistance and capacitance are
spread along them. The eastern taps gain up to 17 ps, which moves the
latest register east and widens the skew. The integration notes now tell
the top to budget with sign-off's figures.

5.2 Tap balance above 25 taps
-----------------------------

The tap balance of ``flow/cts.tcl`` took the mean arrival of a tap's
registers outside gates with trees. Below a tap height of 69.7 um (27 taps)
the southern band of the egress strip holds only decoder gates with trees,
the list is empty, and ``0.0/0`` stopped the stage with a Tcl domain
error. A tap with no such register now aims its gates at the mean of all
its registers (commit 2bf5593). At 30 taps the stage then ran to the end
(+9.5 ps setup and +5.4 ps hold on the placement estimate, not routed). At
24 taps the branch is never taken: the clock-tree and cts databases were
byte-identical, and the rebuilt release 1.1 final DEF kept ``64942a57f184``.

6 Not done or open
==================

- Only the registers of the two changed modules are proven; every other
  register is compared by simulation, and the two-step equivalence check
  and sign-off's ``equiv`` and ``rtl`` then prove the whole netlist.
- The clock power (16.86 mW) stays over release 1.1's 15.8 mW target.
- ``status_requests`` in mode 1: a request queued while the packet before
  it is in flight is counted, and cleared, by that packet, so the packet
  that answers it does not count it. The interface states this.
