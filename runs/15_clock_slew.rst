.. ======================================================================
.. 15_clock_slew.rst    clock slew at TT and setup margin after run 14
.. ======================================================================

==============================================
Run 15: Clock slew at TT, taps and ECO margin
==============================================

1 Result
========

Run 14 failed the sign-off's clock slew limit at TT (87.7 ps against 60)
at the 7 registers of one small clock gate spread over a band of the pool
strip. This run fixes that with the flow of commit 91320c8 and keeps the
targets of the planned tree:

- a gate group of up to 16 registers is halved while its registers span
  more than 40 um (width plus height), ``clock_gate_span``;
- bands are at most 100 um tall (``clock_tap_height``, was 150), so the
  narrow pool strip has three taps instead of two;
- the ECO repairs setup to a margin of 15 ps (``eco_setup_margin``), and
  its hold repair keeps that margin;
- a new own check, ``make check-clock-slew``, reads the slew at every
  register, macro and gate clock pin at TT and fails above 50 ps. Its
  selftest must see it fail, and both run in ``make signoff`` and CI.

The layout of the working build is final DEF ``64942a57f184`` and netlist
``44e4e7e832b7`` (MD5, first twelve digits). A trial folder with the same
flow built the same two files. The following table gives its figures.
The clock figures come from ``make clock-report``, ``make check-clock-slew``
and ``make clock-trace``. The sign-off figures come from ``signoff run
--only slack,electrical,clocks`` on the same layout in that trial folder.

======================================  ==================  ==================
Figure                                  Run 13 (candidate)  Run 15
======================================  ==================  ==================
``clk_core`` mean insertion, SS         386.6 ps            390.5 ps
Earliest and latest register            371.4, 399.8 ps     379.0, 405.4 ps
Skew between registers                  28.4 ps             26.5 ps
Own clock slew check at TT, worst       79.0 ps (run 14)    42.1 ps
Sign-off clock slew at TT               87.7 ps (run 14)    39.9 ps
Sign-off ``clock_latency_ns``           0.398 (run 14)      0.401
Sign-off ``clock_skew_ns``              0.0359 (run 14)     0.0306
Sign-off setup, SS / hold, FF           +21.7 / +6.7 ps     +22.7 / +8.7 ps
ECO stage setup / hold (flow)           +8.3 / +8.5 ps      +16.3 / +5.2 ps
Taps, clock gates, gate copies          23, 2,254, 221      24, 2,298, 265
Cells on ``clk_core`` (clock trace)     .                   4,024
Routed clock wire                       58,751 um           55,265 um
Global routing overflow                 2                   0
Router violations                       0                   0
======================================  ==================  ==================

The own slew check read 79.0 ps worst, 55 pins over 50 ps (FAIL), on the
run 13 layout, which is the layout of release candidate efd5ab4, and 42.1
ps with no pin over 50 ps on this one. Its selftest swaps the leaf buffer
with the most register clock pins to BUFx2; the check then read 163.1 ps
and failed, as it must.

2 Attempts
==========

Each attempt below started from the placed database of run 13, which
these changes leave unchanged, and ran from the clock tree stage on. The
three tap trials ran the router with 4 threads instead of 8 and stopped at
global routing, so they were judged on the tap balance of the clock tree
stage (the aim, the latest tap's mean on the placement estimate, which
sets the insertion of every tap).

================  ===========================================  =================================================
Attempt           Change beyond the 40 um split                Result
================  ===========================================  =================================================
Split alone       none (bands 150 um)                          aim 429.8 ps (run 13: 414.0); after the ECO
(run 14, sec. 2)                                               403.5 ps mean, 36.9 ps skew, 40.7 ps own slew
A                 bands at most 100 um: 3 pool taps, 24 taps   aim 418.1 ps, latest tap 21 (east strip);
                                                               0 overflow at global routing; kept
B                 bands at most 75 um: 4 pool taps, 25 taps    aim 437.1 ps, latest tap 11 (pool strip);
                                                               dropped
C                 as A, and 1,000 registers a band, 30 taps    stopped in the tap balance with a Tcl domain
                                                               error; not traced, dropped
D                 as A, and late gates moved up their leaf's   129 gates moved; 390.9 ps mean but 96.8 ps skew
                  tree in the ECO                              and 83.0 ps own slew at a moved gate's clock
                                                               pin; dropped
E                 as A                                         390.5 ps, 26.5 ps, own slew 42.1 ps; sign-off
                                                               setup +15.2 ps at SS, short of +20
F                 as E, with a 15 ps setup margin in the ECO   setup +22.7 ps at sign-off; kept
================  ===========================================  =================================================

Why the split raised the insertion: the tap balance slows every tap to
the latest tap's mean. With the split alone, tap 10 (the pool strip's
southern band, 573 registers in a band up to 150 um tall) came latest at 429.8
ps on the estimate, 15.8 ps over run 13's latest tap. All the taps were
slowed to it, so the mean rose by about as much. On the extracted wires of
that trial the taps' means lay between 401.6 and 411.6 ps, and the latest
registers were behind small gate copies (ICGx2 and ICGx3) on leaves of tap
20. Three bands in the pool strip (383 registers each) brought the aim
back to 418.1 ps. Four bands (B) gave more taps on the trunk and a later
aim.

Attempt D moved each gate that was still late after the ECO's resizing up
its leaf's tree. It was judged on the arrivals before the new wires were
routed, which misjudged the moved gates, and it read no slew at the gate's
clock pin on its new net. It was taken out again.

Why the ECO margin: with the 5 ps margin of earlier runs, the sign-off's
worst setup path of attempt E ran from ``egress_ready`` to
``u_egress.read_select[4]``. Its input delay counts from the late arrival
at the reference register, and its capturing register sits 12 ps before
the mean. The flow read that path at +7.2 ps and the sign-off at +15.2 ps,
so the repair at a 5 ps margin left it alone. At 15 ps the ECO repairs it
(+16.3 ps in the flow, +22.7 ps worst in the sign-off). Hold at FF stays at
+8.7 ps, and the cell area at the ECO is 19,348.9 um2 in E and 19,348.8 um2
in F.

3 Clock tree
============

.. image:: images/run_15_clock_tree.png

The trunk (black) reaches 24 taps. The pool strip in the middle now has
three taps (10, 11 and 12). The following excerpt is from ``make
clock-report`` on the ECO database:

::

    registers                 27247
    registers_behind_gates    24687
    clock_gates                2298
    clock_gate_copies           265
    latency_mean_ps           390.5
    latency_min_ps            379.0
    latency_max_ps            405.4
    skew_ps                    26.5
    root_to_gates_ps          339.8
    gates_ps                   25.9
    gates_to_registers_ps      24.8
    root_to_free_registers_ps 390.3
    macro_clock_pins_ps       341.8
    macro_buffers_ps           50.5

``make clock-trace`` gives the earliest, mean and latest registers at
378.97, 390.53 and 405.44 ps after 9, 10 and 11 stages, and 4,024 cells on
``clk_core`` (203 BUFx24, 788 BUFx16f, 229 BUFx12, 241 BUFx8, 210 BUFx4,
30 others, 2,298 gates and 25 macro clock buffers), with 55,265 um of
routed clock wire. The clock report's arrivals now come from the pins'
arrival properties in place of one report per pin. On run 13's database
both forms printed the same figures, and the report took 4 s instead of
11 minutes.

The sign-off's ``clock_power_mw`` of attempt E, from a partial sign-off
with the power check, is 16.85 mW (run 14: 16.11; target 15.8). The 44
further gate copies and the slower aim cost clock power. The target stays
missed.

The routed layout of the same build:

.. image:: images/run_15_routed.png

4 Stand-alone constraints and insertion
=======================================

``make check-handoff-sdc`` passed in both modes on this layout. The worst
port setup of the standalone ``func`` file at SS is +16.3 ps at
``egress_pixels[16]``, and its worst port hold at FF is +5.2 ps at
``egress_pixels[65]``. ``make clock-insertion`` gives 390.5, 304.8 and
255.6 ps on ``clk_core`` at SS, TT and FF, and 104.9, 76.8 and 61.9 ps on
``clk_ingress``.
