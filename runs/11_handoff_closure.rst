.. ======================================================================
.. 11_handoff_closure.rst    ports as the top times them, clock gates, ingress strip
.. ======================================================================

======================================================================
Run 11: Ports as the top times them, clock gate sizes, ingress strip
======================================================================

1 Result
========

Run 11 is the layout of the RTL frozen at commit 54b7d4e with the flow of
commit 6800fa2. The outline is the frozen one of run 09, and the ECO stage
now repairs the output paths as the top times them. Every port of both
standalone constraint files meets setup at SS and hold at FF. Two trials
on the clock gates and one on the ingress strip were judged at the clock
tree and at global routing and were not kept. The following table gives
the stages of run 11.

=============  =======  =====  =====  ========  ===  ========
Stage          WNS      TNS    Hold   Overflow  DRC  Area
=============  =======  =====  =====  ========  ===  ========
cts            3.5      0      5.8    .         .    19,878.4
route_global   7.7      0      6.2    0         .    20,211.4
route_detail   8.7      0      5.7    .         0    20,211.4
eco            5.5      0      6.1    .         0    20,249.7
=============  =======  =====  =====  ========  ===  ========

Times are in ps at SS for setup and at FF for hold, and area is in um2
with the tap cells. Up to the finish stage the layout is that of run 09
(the same final DEF before the ECO). The ECO's setup figure includes the
outputs timed as the top times them, which the earlier stages do not. The
final DEF has the MD5 digest ``21768724898b`` and the netlist
``c0c3f80b8236`` (first twelve digits).

.. image:: images/run_11_placement.png
   :width: 600

2 Outline
=========

The outline of run 09 is frozen in ``flow/settings.tcl`` (core 453.978 x
283.500 um, die 458.298 x 287.820 um, 131,907.3 um2, under the die-area
goal of 131,908 um2). The floorplan check now judges the core against it
and reports the utilization:

::

    PASS frozen_outline               core 453.978 x 283.500 um against the frozen 453.978 x 283.500 um
    INFO utilization in the frozen outline 62.00% against the 62% target (+0.00 points)

The layout rebuilt with the frozen outline gave the final DEF of run 09
again (``6a4d18c29efe``).

3 Ports as the top times them
=============================

3.1 Cause
---------

The standalone ``func`` file, read back on the ECO database of run 09,
gave -3.6 ps of setup at SS at ``egress_pixels[69]``, where the block's
own constraints gave +13.7 ps. Five egress outputs were negative (-3.59,
-2.88, -2.09, -1.21 and -0.61 ps). The following lines are the path, with
the tree's middle stages left out:

::

    clock clk_core (rise edge)                                    0.0
    clk_core (in)                                                11.1
    clock_trunk_buffer/Y (BUFx24_ASAP7_75t_L)                   146.5
    ... 9 stages ...
    clkbuf_leaf_577_clock_trunk_net/Y (BUFx8_ASAP7_75t_L)       517.1
    clone_1_clockgate__1870/GCLK (ICGx1_ASAP7_75t_L)            546.5
    u_egress.entry0_pixels[69]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R) 652.1
    hold39546/Y (BUFx2_ASAP7_75t_R)                             692.2
    hold40089/Y (BUFx2_ASAP7_75t_R)                             723.9
    _121049_/Y (OAI22x1_ASAP7_75t_L)                            742.5
    output20767/Y (BUFx6f_ASAP7_75t_L)                          771.4
    egress_pixels[69] (out)                                     772.4
    clock clk_core (rise edge)                                  909.0
    clock uncertainty                                           -27.3
    clock reconvergence pessimism                                 0.0
    output external delay                                      -112.8
    slack (VIOLATED)                                             -3.6

The output delay of the standalone file is the 590.9 ps budget less the
early SS arrival of the reference register (478.0 ps). The launching
register's clock arrives late at 546.7 ps, so 68.7 ps of the window go to
the 5% derate on some 517 ps of clock path that the top's register does
not share. The block's own constraints take the output delay against the
reference register's clock pin, and the timer credits back the
pessimism on the part of the tree that both registers share (17.3 ps
here). The flow repaired to that figure, so nothing had been kept for
the loss. The two hold buffers were needed: without them the path from
this register misses hold at FF, where the same window is 46.8 ps wide.

The worst egress input, ``egress_ready`` to ``u_egress.read_select[7]``,
had +14.2 ps at SS and the worst input hold at FF, +6.8 ps, with four hold
buffers between the port and its register. It is bounded by the same
derate on the capture side and needed no change. No path lost the credit
at an input, since the standalone file times the capture clock alone
there.

3.2 Fix
-------

The constraints' port clocks now take ``flow_output_arrivals``, which only
the ECO stage sets. The ECO reads the arrivals of the reference register
(early at SS, late at FF) and reads the constraints again, so that output
delays count from the clock port: the early SS arrival comes off ``-max``
and the late FF arrival off ``-min``, the binding corner of each check.
Sign-off and synthesis read the constraints as before. In the first form
of the ECO, the repair then closed the outputs (+4.96 ps at
``egress_tag[6]``), but its hold repair added 848 hold buffers for one end
0.06 ps under the margin, nine of them on ``scan_out[3]``, which kept 153 ps
of hold at FF and lost 220 ps of setup at SS. The ECO now pads only the
ends that miss the hold margin (tool notes, section 3) and changes 575
instances, against 1,471.

3.3 Figures
-----------

The following table gives ``make check-handoff-sdc`` before and after, in
both modes. The check now also reads each file in an FF session of its own
with the FF arrivals of its table, and fails on a negative port figure.
The before column comes from a timing run of the same kind on run 09,
since the check then judged SS only.

===========================================  ======================  ======================
Figure                                       Run 09                  Run 11
===========================================  ======================  ======================
``func``, worst port setup at SS             -3.59 ps,               +6.22 ps,
                                             ``egress_pixels[69]``   ``egress_pixels[23]``
``func``, worst port hold at SS              +34.2 ps                +28.37 ps
``func``, worst port setup at FF             not measured            +127.46 ps
``func``, worst port hold at FF              +6.79 ps,               +6.47 ps,
                                             ``egress_ready``        ``egress_pixels[128]``
``shift``, worst port setup at SS            +253.3 ps               +253.55 ps
``shift``, worst port hold at FF             +6.79 ps                +6.47 ps
Negative port figures, both modes            5                       0
Largest loss of the credit                   44.7 ps                 35.0 ps
Own constraints, setup at SS                 +13.7 ps at             +23.5 ps at
of the worst port                            ``egress_pixels[69]``   ``egress_pixels[23]``
Own constraints, worst setup at SS           +13.7 ps                +13.9 ps
===========================================  ======================  ======================

The selftest gives the check three bad copies of the ``func`` file and
requires each to fail: a misspelt pin (unmatched), a -max input delay of
1300 ps on ``egress_ready`` (port setup -139.9 ps and the figures), and
the late FF arrival of ``clk_core`` raised by 100 ps (port hold -93.5 ps at
FF, alone). It passed.

4 Ingress strip
===============

The ingress FIFO and the splitter sat at the north end of the encoder
strip, east of both raw store columns, and the strip west of ``raw_a`` held
raw store and encoder registers. The following table gives the wire
lengths at global routing (half-perimeter, um) and the trial figures. The
first trial held the FIFO and the splitter with their port gates in a
region over the west strip during global placement, as the egress stage
is held. The second held only the registers of ``clk_ingress`` (1,062,
found through its clock gates) and the gates from the ingress ports (1,086).

==========================  ===========  ================  ===================
Figure                      Run 11       FIFO, splitter    ``clk_ingress`` only
==========================  ===========  ================  ===================
Ingress port nets (67)      4,950        167               903
Nets at the ``raw_a`` pins  104,872      161,949           143,791
cts, WNS and hold           +3.5, 5.8    -114.0, 3.5       -80.6, 6.3
route_global, WNS and TNS   +7.7, 0      -93.0, -1,950     -39.3, -361
route_global, hold          6.2          1.9               -9.6
Overflow                    0            5                 1
``clk_core`` latency, cts   541.7        not measured      480.3
``clk_core`` skew, cts      33.7         not measured      31.1
==========================  ===========  ================  ===================

The ``raw_a`` pins carry 1,187 nets against 67 ingress port nets, and the
raw store's logic of those pins, with the encoder registers that read it,
pulls the ingress side east. Held west, the FIFO's core side and the
splitter pulled paths across both columns (``u_ingress_fifo.cut_register``
to the status unit missed by 93 ps), and with the ingress clock domain
alone the egress outputs moved and missed by 39 ps. Neither closed as the
layout does, so no region was kept. The lower latency of the second trial
came with a different placement of the whole die and was not traced to a
cause. The HDR Deinterleaver Specification, section 9.1, now says what
each strip holds.

5 Clock gate sizes
==================

Synthesis gates an enable of eight bits or more and splits the registers of
one enable over gates of four to eight. The following table gives the
registers behind each gate of the synthesized netlist (2,033 gates with
those of the RTL's wrappers, 24,687 registers).

=========  =====
Registers  Gates
=========  =====
4          54
5          79
6          301
7          274
8          1,213
12         84
128 or     28
more
=========  =====

The 483 enables hold 8 to 15 bits (363), 16 to 31 (39), 32 to 63 (10), 64
to 127 (7) and 128 or more (64). Two syntheses were laid out to global
routing: a minimum of 16 bits an enable, which leaves the 363 small enables
ungated, and the minimum of 8 with at most 32 registers a gate, which keeps
every gate but makes fewer and larger ones. The following table gives the
figures. Latency and skew come from ``flow/clock_report.tcl`` on the
placement's parasitics at SS, and power from the timer at TT with its
default activity, both at the clock tree stage.

===============================  ==========  ===========  =================
Figure                           Run 11      16 bits      8 bits, 32 a gate
===============================  ==========  ===========  =================
Synthesized cells                89,572      94,139       88,462
Gated registers, synthesis       14,039      10,768       14,039
Clock gates in the tree          3,280       2,173        2,898
of them copies                   1,247       1,357        2,135
``clk_core`` mean latency        541.7 ps    513.6 ps     557.3 ps
of it, root to the gates         481.0 ps    444.0 ps     488.3 ps
Skew                             33.7 ps     40.1 ps      43.8 ps
cts, WNS and hold                +3.5, 5.8   -58.2, 5.8   +2.8, -20.0
route_global, WNS and hold       +7.7, 6.2   -69.0, -4.7  -23.0, -37.9
Overflow                         0           4            1
Clock power, TT                  25.6 mW     23.5 mW      24.2 mW
Total power, TT                  214 mW      227 mW       200 mW
===============================  ==========  ===========  =================

The 16-bit minimum took 28 ps off the latency, but its 5,106 ungated bits
got enable multiplexers (4,567 more cells), skew rose by 6 ps, and setup
missed by 69 ps at global routing with overflow. The larger gates let the
tree builder copy them 2,135 times, so the tree above them grew deeper
and the latency rose by 16 ps. Neither was kept, and the synthesis
settings are unchanged. The latency that remains lies in the tree
builder's own tree from the root to some 5,900 sinks (the gates with their
copies, 2,560 ungated registers and the macros' clock buffers), 11 to 14
buffer stages of 25 to 40 ps each across the 454 um width of the core. The
extracted ECO database gives 517.0 ps (root to gates 457.7 ps) and 42.5 ps
of skew, as in run 09, since the ECO does not touch the tree.

6 Not done
==========

No whole sign-off ran on this layout here; run 12 is the release run. The
trials were judged at global routing only and were not routed.
