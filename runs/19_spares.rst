.. ======================================================================
.. 19_spares.rst    spare cell stage on release 1.2's routed block
.. ======================================================================

==================================================
Run 19: spare cells on release 1.2's routed block
==================================================

1 Result
========

The working build of commits 9a0dbee to d0307b4 rebuilt release 1.1 and
release 1.2 from an empty build folder with their final DEFs unchanged
(``64942a57f184`` and ``c240ab84ac2b``, MD5, first twelve digits), then ran
the spare stage of the HDR Deinterleaver Specification, section 12.6. The
stage placed 191 groups (2,865 cells, 382 of them flops) in free sites, tied
every spare input low and wrote the final DEF ``dfc6949cc323`` and netlist
``f405513488d0``, with no router marker, no empty site and no net other than
the 191 tie nets changed. No endpoint within 40 ps (setup) or 20 ps (hold)
of zero lost slack at either of the flow's corners.

A whole sign-off of ``signoff/hdr_deinterleaver_spares.toml`` ran on an
earlier build of the stage (final DEF ``8c00b714f597``) and passed 29 checks.
It failed ``drc`` on 24 markers of rule ``V0.M1.AUX.3`` and ``record``
(no ``--record`` run yet). Its frozen figures were ``cells_added`` 2,865,
``cells_moved``, ``cells_removed`` and ``cells_resized`` 0, and
``nets_rerouted`` 191. Section 3 gives the cause of the DRC markers and
the fix, which the final build carries. Release run 20 signs off that
build from one clean checkout.

The following picture shows the whole die with the spare cells in red and
the spare flops in green (``make spares-spare-images``).

.. image:: images/run_19_spares_whole.png
   :width: 100%

2 Plan
======

``flow/spare_plan.py`` derived the grid from release 1.1's floorplan rows
and release 1.2's routed DEF, as the specification, section 12.3, gives.

.. code-block:: text

   spare_plan: group 15 cells, 7.182 um of row (133 sites), 1.939 um2
   spare_plan: strip west width  21.38 um  columns 1  rows 27  pitch 10.50 um  reach 15.94 um  groups 27
   spare_plan: strip enc  width  40.93 um  columns 3  rows 16  pitch 17.72 um  reach 15.68 um  groups 50
   spare_plan: strip pool width   6.05 um  columns 1  rows 13  pitch 21.81 um  reach 13.93 um  groups 13
   spare_plan: strip dec  width  42.77 um  columns 3  rows 17  pitch 16.68 um  reach 15.47 um  groups 54
   spare_plan: strip egr  width  37.85 um  columns 2  rows 22  pitch 12.89 um  reach 15.91 um  groups 47
   spare_plan: 191 groups, 2865 cells (382 flops), 370.4 um2

A first grid with a placement margin of 2 um had 153 groups, and its
placed groups left registers of the pool middle strip 24.7 um from the
nearest group, because that strip has no free sites near y = 199 um. The
margin of 4 um (6 um in the pool middle strip, whose groups take two to
four rows) gives 191 groups, and every register lies within 18.60 um of a
placed group's centre.

3 Stage
=======

Each attempt below ran the stage on the same start. The first held every
other net as special wiring and let the router route the tie nets on M1
and M2.

======================================================  =============================================
Attempt                                                 Result
======================================================  =============================================
Router on M1 and M2, groups anywhere in free sites      1,853 router markers, 1,112 of them shorts,
                                                        many between existing M2 wires and the M2
                                                        shapes inside the spare flops and XOR gates
Spare cells kept off other nets' M1 and M2, straight    633 markers on the 108 routed tie nets
M2 wire where a track is free (83 groups)
Router on M1 to M3                                      44 markers, then 8 with line ends beside the
                                                        cells kept clear
Groups with markers placed again (rounds)               0 markers in round 2; 5 endpoints lost 0.05
                                                        to 0.16 ps at SS, on egress nets crossed by tie
                                                        wires
Groups beside nets that lost slack placed again         0 of 1,023 endpoints lost slack in round 4
Whole sign-off                                          24 ``V0.M1.AUX.3`` markers, all at routed tie
                                                        nets, where router wire on M1 over a cell is
                                                        wider than the contact below it
Router on M2 and M3, M1 left to the pins                the router stopped on 9 pins it could not
                                                        reach; their cells were placed
                                                        again
Final build                                             0 markers, 0 lost slack, round 3
======================================================  =============================================

The final stage, from its log:

.. code-block:: text

   spares: 157 nets on the paths within 3 ps of the worst
   spare_place: 191 of 191 groups placed, farthest 12.96 um from its grid point
   spare_place: 67 groups with a straight tie wire on M2, 0 of them beside a routed neighbour, 124 left to the router
   spares: 0 router markers on the tie nets
   spares: 0 empty sites
   spares: 0 rule violations
   spares: 0 of 1023 endpoints near the targets lost slack
   check_spares: nets changed other than tie nets 0, new nets other than tie nets 0

The plan asked for tie nets on M1 and M2 alone. The 67 straight wires are
M2 with V1 vias. The other 124 tie nets use M3 for their crossings,
because no route on M1 and M2 was found around the held wiring, and router
wire on M1 breaks ``V0.M1.AUX.3``. Every other net stays as it was, which
was the aim of the rule. The stage takes about 9 minutes on 8 cores, most
of it in the three rounds.

4 Review findings of release 1.2
================================

4.1 Setup on an unchanged path
------------------------------

Run 18's worst setup path (``egress_ready`` to ``u_egress.not_empty``)
lost 1.9 ps from run 16 although ECO 1 did not touch it. Timing-only
sign-offs of both releases were run beside this build and reproduced
+22.697 ps (release 1.1) and +20.784 ps (release 1.2). Every cell delay,
net delay, slew and load of the data path is identical in both. The whole
loss is on the clock side:

==================================================  ===========  ===========  ==========
Part of the path (ps)                               Release 1.1  Release 1.2  Change
==================================================  ===========  ===========  ==========
Late arrival at the reference register's clock      429.9        433.2        +3.3
Input external delay                                590.85       590.85       0
Data path, port to ``u_egress.not_empty/D``         193.8        193.8        0
Early latency at ``u_egress.not_empty/CLK``         374.3        375.7        +1.4
==================================================  ===========  ===========  ==========

- 1.77 ps come from the reference register. The port delays are timed
  from the register whose arrival lies nearest the mean of all
  ``clk_core`` sinks. After the ECO that was
  ``g_decoder[1].u_decoder.word_buffer[104]`` instead of
  ``u_raw_store.upper_address[1][1]``, whose late arrival is 1.77 ps
  higher. About 300 sinks lie within 0.05 ps of the mean, and their late
  arrivals span 3 to 4 ps, so every ``clk_core`` port budget can move by
  that much from layout noise.
- 0.14 ps come from the clock trunk. The ECO's net ``net38125`` runs
  34.8 um on M7 at 0.128 um from the M7 trunk of ``clock_root_net``, whose
  capacitance rose from 17.095 to 17.510 fF. Launch and capture both
  moved later (+1.54 and +1.41 ps), and the difference is left over.
- No load was added to a net of the path, no net of the path was
  rerouted, no rerouted net lies within 5 um of the data nets on the same
  or an adjacent layer, and every unchanged net extracts identically.

Only mode ``func`` at SS was compared. The flow's timer reads the path
0.43 ps better than the sign-off in both releases, which was not traced.
The spare sign-off moved the pick again: its worst hold at FF (+8.6 ps) is
the port path ``egress_ready`` to ``u_egress.read_select[0]`` from the
reference ``g_encoder[0].u_encoder.cur_buffer[98]``, where release 1.2's
worst hold was a register path at +8.9 ps.

4.2 Resets in mid-traffic
-------------------------

``eco/tb.patch`` now makes ``mode_resets`` hold the egress until the FIFO
is full, then reset each domain with beats in the core, a row in progress
and a status packet pending. The bench accepts any of the last 17 beats
taken as discarded by an ingress reset. From the log of the chained run:

.. code-block:: text

   MODE_RESETS: core reset at 268295.369 ns: 21 beats taken since the egress was held, FIFO full (16 beats) with a beat on offer, 21 S beats taken and not yet sent, row in progress kind 2 camera 1 line 0 at beat 5 of 16, 1 status packets pending with 0 beats sent
   MODE_RESETS: ingress reset at 276519.221 ns: 21 beats taken since the egress was held, FIFO full (16 beats) with a beat on offer, 21 S beats taken and not yet sent, row in progress kind 2 camera 0 line 1 at beat 21 of 64, 1 status packets pending with 0 beats sent

The ECO's function checks passed: 12 of 12 bench runs, 100% of 2,084
lines and 1,017 branches, mutants 30 of 30 and 18 of 20 (survivors 99 and
106, as before). A copy of the patched RTL whose ingress reset does not
discard the FIFO failed the new ``mode_resets`` (``ingress_ready not back
within 12 ingress cycles after an ingress reset with the FIFO full``),
while the old ``mode_resets``, ``ingress_reset`` and ``core_reset`` passed
it. The HDR Deinterleaver Verification Plan, section 10, lists what the
scenario still leaves out.

5 Checks
========

On the final spare database: ``check-spares`` passed (191 of 191 groups
whole and tied, every register within 18.60 um of a group, 9, 8 and 8
groups within 30 um of the three control units, no empty site, no other
net changed), and its selftest failed on its three bad copies. On the
earlier build: ``check-floorplan`` (382 tied spare flops against 382 in
the inventory), ``check-slvt``, ``check-route``, ``check-clock-slew``
(42.1 ps at TT) and ``check-scan`` (16 chains, 1,958 bits) passed. The
equivalence and hand-off checks of the spare database were not run in
this build; release run 20 runs every own check.

6 Not checked
=============

- Only the worst path of release 1.2's setup loss was traced, at SS in
  mode ``func``.
- The spares' leakage is an estimate from the libraries (12.5 of the
  specification); the sign-off's power figure does not show it apart.
