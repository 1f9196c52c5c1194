.. ======================================================================
.. 25_clock_leaves.rst    clock leaves sized for power
.. ======================================================================

====================================
Run 25: clock leaves sized for power
====================================

1 Result
========

Release 1.5 took 17.89 mW of clock power on the sign-off's workload
(run 24), over release 1.3's 16.86 mW. Commit dec3b10 lets the ECO stage
step each ``clk_core`` leaf down to the smallest size that keeps its
registers within 4 ps of the taps' median (HDR Deinterleaver
Specification, section 9.4). Every other stage, the RTL and the spare plan
are those of release 1.5, and the build reran only the ECO stage, the
spare stage on top of it, the GDS and the views. The final DEF of the
layout has the digest ``a065809538e7`` (netlist ``711a4adf5f18``), and
that of the spare database ``7433eb6fbf14`` (netlist ``aac080a12d0e``),
MD5, first twelve digits.

=============================================  ===========  ===========
Figure (flow's own timing and clock report)    Run 23       Run 25
=============================================  ===========  ===========
Setup WNS at SS, ECO stage                     +25.4 ps     +20.8 ps
Hold WNS at FF, ECO stage                      +11.4 ps     +11.2 ps
``clk_core`` mean register latency at SS       382.4 ps     381.9 ps
Earliest and latest register                   371.9,       371.7,
                                               395.2 ps     395.4 ps
``clk_core`` skew (latest less earliest)       23.3 ps      23.8 ps
Leaves resized for power                       .            620
Clock slew at TT, worst pin (own check)        42.2 ps      42.2 ps
Cell area, ECO stage                           19,623.9     19,552.6
Clock power, TT, sign-off activity of run 24   18.32 mW     17.17 mW
=============================================  ===========  ===========

The clock power rows come from the probe of section 3 on the extracted
ECO databases. The sign-off's figures are in run 26.

.. image:: images/run_25_routed.png

The picture shows the signal wiring of the layout by layer (``make
images``). The placement is release 1.5's (run 23), since only the ECO
stage changed.

.. image:: images/run_25_clock_tree.png

The ``clk_core`` tree over the floorplan: trunk in black, each tap's tree
in its own colour.

2 Where the clock power went
============================

The sign-off's ``power/instances.tsv`` of run 24 gives each instance's
power on the workload at TT. The following table sums the clock cells of
release 1.5 by part; the tree buffers are told apart by the net their
names carry (a tap net or a gated net).

=====================================  =======  ========
Part                                   Cells    mW
=====================================  =======  ========
Leaves of the taps' trees              954      10.56
Upper buffers of the taps' trees       219      2.81
Leaves of gated trees                  519      1.42
Upper buffers of gated trees           85       0.36
Clock gates                            2,415    1.44
Trunk, taps, balance, macro buffers    121      1.32
All                                    4,313    17.89
=====================================  =======  ========

The leaves of the taps' trees drive the 2,415 gates' clock pins (2.27 fF
each) and the free registers at the full clock rate. 954 of them served
5,203 sinks: 185 drove one sink, 323 two to four, and 753 of all 1,473
leaves were BUFx16f, which took 6.9 mW. The tree builder counts the
registers behind a gate into the cluster of a leaf, so a tap whose tree
reached 89 sinks directly had 52 leaves.

3 Measuring before sign-off
===========================

The sign-off's power check runs the workload on the final netlist, about
90 minutes. The trials were judged instead by a probe that reads the
layout under test at TT, sets every pin that it shares by name with the
layout of run 24 to that sign-off's simulated activity
(``activity/activity.tcl``), gives each gate the activity of the run 24
gate on the same enable net and each buffer below a gate its gate's, and
reports the clock group of ``report_power``. It read 18.36 mW on the
placement estimate of release 1.5's clock tree stage, 18.32 mW on its
extracted ECO database, and 18.24 mW on its spare database with the
sign-off's own TT parasitics, where the sign-off read 17.89 mW. It was run
from the experiment folder with the sign-off's library list.
``flow/clock_power.tcl`` (``make clock-power``) does the same with the
kit's TT libraries and the constraints as the flow reads them. It read
18.00 mW on release 1.5's extracted ECO database (the ECO stage of commit
593607d run again on the same routed database, which gave the same final
DEF, ``c4423dc92925``) and 16.85 mW on this run's, 1.15 mW less, as the
probe read (18.32 and 17.17 mW), with the same total power in both.
Only the sign-off's figure counts.

4 Trials on the tree builder's clusters
=======================================

Each trial ran the clock tree stage from release 1.5's placement in a
folder of its own; the cluster trials that looked worth it also ran the
tap balance, and some of them routing and the ECO. Power is the probe's
on the placement estimate of the clock tree stage; the aim is the latest
tap's mean on the estimate, to which the tap balance slows every other
tap (release 1.5: 408.2 ps).

=========================================  ======  ========  =========  ==========================================
Trial                                      Leaves  Power     Aim        After routing and the ECO
=========================================  ======  ========  =========  ==========================================
Release 1.5 flow                           1,475   18.36     408.2      mean 382.4, skew 23.3 (run 23)
Clusters of 64 sinks within 100 um         1,318   15.89     418.2      mean 391.7, skew 46.2; 6 port registers
                                                                        moved up a leaf (-26 ps); setup +21.2,
                                                                        hold +11.1
Clusters of 64                             1,245   15.99     424.7      .
Clusters of 40 within 100 um               .       16.08     418.2      mean 392.4, skew 48.6; 8 port registers
                                                                        moved up
Clusters of 32 within 100 um               .       16.21     424.7      .
Clusters of 28 within 100 um               1,281   16.26     424.7      .
Clusters of 24 within 100 um               1,374   16.12     418.2      .
Clusters of 32                             1,283   16.32     424.7      .
Cluster span 70, 100 or 150 um alone       1,463   19.16     .          .
No insertion delay behind gates            1,027   16.71     .          .
Slew aim 60 ps                             1,471   18.6      .          .
BUFx12 as the leaf cell                    1,469   18.5      .          .
Leaf load limit at half the cap limit      1,475   18.36     .          .
Gates halved down to 32 registers          1,515   20.5      .          .
=========================================  ======  ========  =========  ==========================================

Power is in mW and times in ps. Larger clusters took up to 2.5 mW off the
estimate, but a tap came out 10 to 16 ps later, every tap was slowed to
it, and the ECO's mean rose by 9 to 10 ps. Within the taps the registers
spread wider: the gates on four leaves of tap 9 stayed 15 to 21 ps late,
at their largest size, and port registers that launched outputs moved up a
leaf to meet their budgets, 25 to 27 ps early. A trim window of 4 ps in
the ECO and a pass that resizes the leaves which drive gates did not
change the skew of 46.2 ps.

The latest tap changed from trial to trial (tap 1, whose gate of 371
registers has a tree of its own and already hangs on the tap's net, or
taps 11 and 12 of the pool strip). Further trials with clusters of 64
within 100 um, beside one more change, did not bring the aim down: a slew
aim of 56 ps (424.6) or 60 ps (418.2, and after the ECO a skew of 53.7
ps), bands up to 150 um with three pool taps (426.5), a skew limit of
20 ps (418.1). Building the trees in two calls made them worse or lost
the gain: pool taps with the builder's own clusters first (15.74 mW,
aim 419.7), gated trees first (15.27 mW, aim 444.8), taps first and gated
trees after with the builder's clusters (17.96 mW) or clusters of 24
(18.39 mW). Gate copies at 80 um and gates with trees above 12, 16 or 24
registers, each beside clusters of 64, read 16.62 to 18.75 mW. None of
the cluster trials was kept.

5 Leaves sized in the ECO
=========================

The tree builder sizes each leaf for delay alone. On release 1.5's
extracted ECO database, one size smaller on every leaf, without
legalizing or routing, read 16.49 mW and a mean latency of 383.3 ps, but
35.1 ps of skew. The ECO stage of commit dec3b10 steps each leaf of
``clk_core`` (a tree buffer that drives registers or gates) down the trim
sizes while the mean of eight of its registers, up to gates with trees of
their own, stays within a window of the taps' median and its output slew
at SS within 52 ps, before the existing trim. Each run below is the ECO
stage on release 1.5's routed database.

=================  ======  ========  =======  =====  =====  =====  ==========
Window             Leaves  Power     Mean     Skew   Setup  Hold   Kept
=================  ======  ========  =======  =====  =====  =====  ==========
none (run 23)      .       18.32     382.4    23.3   +25.4  +11.4  release 1.5
8 ps               1,018   15.48     385.3    28.0   +21.3  +10.1  no
4 ps               620     17.17     381.9    23.8   +20.8  +11.2  yes
=================  ======  ========  =======  =====  =====  =====  ==========

Power (probe, extracted) is in mW, times in ps at SS from the clock
report, setup and hold the ECO stage's. With the whole 8 ps window the
leaves gathered at its late edge and the registers spread from 370.9 to
398.9 ps, so half the window was kept, which leaves the latency and skew
where they were. The build ran the committed ECO stage and gave the same
final DEF as the trial. The clock slew check read 42.2 ps worst at TT in
both, against 50.

6 Spare stage
=============

The spare plan written again from this layout equals the committed one
(``make spares-check-spare-plan``). The spare stage then ran on the new
layout; its last round kept 195 of the 196 groups of the round before it.

.. code-block:: text

   spare_place: every register within 19.28 um of a group centre, limit 20 um, 0 registers passed to a later group
   spare_place: 196 of 196 groups placed, 195 kept from the last round, farthest 13.09 um from its grid point
   spares: 0 router markers on the tie nets
   spares: 0 empty sites
   spares: 0 of 1017 endpoints near the targets lost slack

The spare stage's own timing read setup +22.46 ps at SS and hold +8.62 ps
at FF on its start, and the same at its end.

7 Not checked
=============

- Neither the probe nor ``flow/clock_power.tcl`` is the sign-off's power
  check. They differ by 0.32 mW on the same layout, with the same total
  power, and the cause was not traced.
- The number of rounds of the spare stage was not kept; its outputs are
  those of the last round.
- The trial folders ran the flow from copies that carried the change
  under trial, and the later cluster trials' copies already held clusters
  of 64 within 100 um; the table of section 4 names each by what it ran.
