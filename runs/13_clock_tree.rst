.. ======================================================================
.. 13_clock_tree.rst    planned clk_core trunk, taps and gated trees
.. ======================================================================

======================================================================
Run 13: Planned clk_core tree
======================================================================

1 Result
========

Run 13 is the layout of the RTL frozen at commit 54b7d4e with the flow of
the commit that carries this record. The clock tree builder no longer spreads one tree from
the middle of the core. A trunk of three buffer stages, placed by script
and routed on M5 to M7 at twice the spacing, carries ``clk_core`` from
the north-edge pin to 23 taps in the logic strips, and the tree builder
builds only below the taps. The die, the RTL and the constraints are
those of release 1.0. The following table gives the stages.

=============  =======  =====  =====  ========  ===  ========
Stage          WNS      TNS    Hold   Overflow  DRC  Area
=============  =======  =====  =====  ========  ===  ========
cts            1.0      0      6.1    .         .    19,311.4
route_global   7.6      0      5.3    2         .    19,470.0
route_detail   14.3     0      9.3    .         0    19,470.0
eco            8.3      0      8.5    .         0    19,458.5
=============  =======  =====  =====  ========  ===  ========

Times are in ps at SS for setup and at FF for hold, and area is in um2
with the tap cells. The clock figures of the following table come from
the project's clock report (``make clock-report``) on the ECO database
with its extracted parasitics, at SS. Release 1.0 is run 11's layout.

===================================  ============  ==========  ======
Figure                               Release 1.0   Run 13      Target
===================================  ============  ==========  ======
``clk_core`` mean insertion          517.0 ps      386.6 ps    400 ps
``clk_core`` earliest register       500.0 ps      371.4 ps    .
``clk_core`` latest register         542.5 ps      399.8 ps    .
``clk_core`` skew between registers  42.5 ps       28.4 ps     30 ps
Buffers on clock nets                1,748         1,683       .
Clock gates, of them copies          3,280, 1,247  2,254, 221  .
Clock wire, routed                   68,492 um     58,751 um   .
Stages, pin to a traced register     14 to 16      8 to 10     .
===================================  ============  ==========  ======

.. image:: images/run_13_clock_tree.png
   :width: 700

The picture shows the trunk in black over the floorplan (root under the
pin, centre, four branch buffers and the 23 taps with their balance
buffers) and each tap's own tree in a colour of its own.

2 Release 1.0 tree
==================

2.1 Paths
---------

The clock trace (``make clock-trace``) was run on the ECO database and
parasitics of release 1.0 before any change. It follows ``clk_core``
from the pin to the earliest register, the register nearest the mean
and the latest one, and its arrivals add up to the clock report's
(516.97, 500.01 and 542.47 ps). The following table summarizes the
three paths at SS.

===========================================  =======  ======  ======  =====
Register                                     Arrival  Stages  Cells   Wires
===========================================  =======  ======  ======  =====
``g_decoder[0].u_decoder.chunk[10]``         500.0    14      416.5   83.6
``g_encoder[3].u_encoder.cur_buffer[189]``   517.0    15      438.3   78.6
``u_pool.column_write_data[3][215]``         542.5    16      457.7   84.8
===========================================  =======  ======  ======  =====

Times are in ps, and the wire column holds the RC delay alone, so the
wires' load shows in the cell column. The path to the register nearest
the mean runs as follows (cell, fan-out, routed wire of the net it
drives, cell and wire delay in ps):

::

    lvl  instance                                    cell      fo  wire_um  cell   wire   arrival
    0    clk_core (pin)                              -          1    34.0    0.00  11.84   11.84
    1    clkbuf_0_clk_core                           BUFx24_L   1   100.0   30.85   8.94   51.63
    2    clkbuf_leaf_0_clk_core                      BUFx8_L    1    97.3   37.38  11.21  100.23
    3    clock_trunk_buffer                          BUFx24_L   2   180.2   37.61  14.76  152.60
    4    clkbuf_1_0_0_clock_trunk_net                BUFx16f_L  1    41.0   30.38   2.90  185.89
    5    clkbuf_2_0_0_clock_trunk_net                BUFx16f_L  2   139.0   26.03  10.00  221.92
    6    clkbuf_3_0_0_clock_trunk_net                BUFx16f_L  1     5.6   26.41   0.34  248.68
    7    clkbuf_4_0_0_clock_trunk_net                BUFx12_L   2    83.9   28.70   3.44  280.82
    8    clkbuf_5_0_0_clock_trunk_net                BUFx12_L   1    13.8   28.39   1.16  310.37
    9    clkbuf_6_0_0_clock_trunk_net                BUFx16f_L  1     1.1   19.81   0.21  330.39
    10   clkbuf_7_0__f_clock_trunk_net               BUFx16f_L  3    59.4   21.08   1.13  352.60
    11   clkbuf_leaf_5_clock_trunk_net               BUFx16f_L  2    57.2   23.38   2.98  378.96
    12   g_encoder[3].u_encoder.u_word_gate.u_cell   ICGx5_R    1     7.9   34.07   0.79  413.82
    13   clkbuf_0__034333_                           BUFx24_L   4   120.7   31.63   6.28  451.73
    14   clkbuf_2_2__f__034333_                      BUFx16f_L  5    40.3   28.38   1.79  481.91
    15   clkbuf_leaf_11__034333_                     BUFx12_L  35    29.1   34.20   0.86  516.97

The time goes to stages, not to wire. The mean path has 15 cells of
about 29 ps each, and 5.6 stages of the average path drive a single
load: 3.2 of them repeat the clock along a wire of 10 um or more
(126.6 ps) and 2.4 drive less than 10 um (62.2 ps), which only balances
the tree. The first 100 ps are spent before the trunk buffer, because the
tree builder gave the pin net, whose only sink was that buffer, a tree
of its own (a BUFx24 at the edge and a BUFx8 halfway down). The
non-default rule of the tree builder (double spacing at the default
width) covered only levels 1 to 8 (1,428 um), and the upper levels ran
on M6 and M7 at the default width like any signal.

2.2 Buffers and power by level
------------------------------

The following table gives the cells of the tree by level (cell stages
from the pin) and their power on the sign-off workload at TT, from the
release's sign-off power report (``power/instances.tsv``).

=====  ======  =======  ======  =====  =====  =====  =========  ===========
Level  BUFx24  BUFx16f  BUFx12  BUFx8  BUFx4  Gates  Wire (um)  Power (mW)
=====  ======  =======  ======  =====  =====  =====  =========  ===========
1-7    5       5        4       2      2      0      1,272      0.27
8-12   16      42       11      20     18     12     6,128      1.33
13     16      61       35      15     11     25     7,366      2.20
14     11      91       119     543    107    70     12,302     9.90
15     10      57       116     278    77     3,064  36,732     4.34
16     0       1        0       1      5      109    1,223      0.08
All    58      257      285     859    220    3,280  65,023     18.10
=====  ======  =======  ======  =====  =====  =====  =========  ===========

The 25 macro clock buffers (0.47 mW) make up the sign-off figure of
18.60 mW. Level 14 holds the leaf buffers that drive the gates, and it
takes 9.9 mW, over half the clock power, because every gate's clock pin
(2.27 fF, the same at every ICG size) toggles at the full clock rate.
The gates themselves take 2.07 mW and their registers' clock pins are
booked to the registers.

2.3 Gate copies
---------------

Of the 3,280 gates, 1,247 were copies that the tree builder made
(``-clone_clock_gates``). The copying followed the tree builder's leaf
clusters, not a distance: 794 of the 1,854 originals whose registers
spread over less than 50 um were split, one or two copies each, while 37
originals spread over more than 50 um were not, up to 508 um. The 28
gates of the RTL's own wrappers (9,640 registers behind them, up to 519
a gate) were copied down to the leaves, so each of their registers' leaf
buffers toggled every cycle, although the registers behind those gates
take a clock in few cycles of the workload. 168 gates drove a single
register.

2.4 The earlier statement
-------------------------

The specification said that no option of the tree builder shortened the
11 to 14 stages. The options tried in runs 09 and 11 were the skew
limit, the gate sizes of synthesis, the gate-copy option and a single
hand trunk buffer; none changed the tree's shape, and no option limits
its depth. The trials below show that the depth came from the tree
builder's own trunk, not from the die: below a trunk of three stages it
builds 3 to 6 levels to each tap.

3 Planned tree
==============

3.1 Trunk and taps
------------------

The logic lies in five strips between the macro columns (ingress,
encoder, pool, decoder and egress), each 15 to 50 um wide and the full
283.5 um high. ``flow/clock_tree.tcl`` cuts each strip across into bands
of about 1,300 registers and no more than 150 um high, which gives 23
bands of 573 to 1,342 registers, and puts a tap (BUFx24) at the centre of
each band's registers. The taps fall into four groups of equal register
counts, each split across the wider side of its spread. A branch buffer
sits at the centre of each group's span, a centre buffer at the centre of
the branches, and the root at the north edge under the pin, so every tap
is three BUFx24 stages from the pin. The trunk nets carry the rule
``clock_trunk_rule`` (twice the spacing on M5 to M7), and all clock nets
above the leaves are routed on M5 to M7. The floorplan check prints it:

::

    PASS signal_layers                signal M2-M7, clock M5-M7 above the leaves, rule clock_trunk_rule M5 1.0W 2.0S, M6 1.0W 2.0S, M7 1.0W 2.0S on 32 nets

The tree builder builds one tree below each tap (``-clk_nets``, at most
30 ps of skew and 45 ps of slew at the registers), with 3 to 6 levels.

3.2 Gates
---------

Each gate is placed at the centre of its registers. A gate whose
registers lie in more than one band gets a copy for each band whose
registers lie over 40 um from the rest. A group of more than 32
registers keeps one gate with a tree of its own below it, which is quiet
while the gate is off; smaller groups are halved down to 16 registers a
gate. This leaves 2,254 gates, 221 of them copies, and 74 gates with
trees of their own. The tree builder hangs every gate at a leaf as if
the gate's own tree took no time, so ``flow/cts.tcl`` moves each such
gate up its tap's tree, net by net, at each gate size (ICGx1 to ICGx3)
and with a BUFx4 or BUFx8 ahead if need be, to where its registers'
mean comes closest to that of the tap's other registers (median 2.3 ps
off, 74 gates moved).

3.3 Balance
-----------

The taps are balanced at SS in ``flow/cts.tcl``, a session of its own,
because the placement estimate in the tree builder's session reads the
trunk 20 to 40 ps faster than a fresh session, and the fresh reading
agrees with the global routes. Each tap is slowed to the latest tap's
mean (414.0 ps on the estimate) by a smaller tap cell and up to three
buffers ahead of it. The ECO then trims again on the extracted wires:
each tap, and every leaf or gate whose registers lie more than 8 ps from
the taps' median (386.8 ps), is resized toward it, at no size whose
output slew at SS passes 60 ps, and an early gate that no size slows
enough gets a BUFx4 or BUFx8 ahead of it. The following lines are the
ECO's:

::

    eco: taps from 376.3 to 394.1 ps, aim 386.8 ps
    eco: 285 leaves and gates resized toward the aim, 16 gates delayed
    eco: 325 instances added, resized or removed

The macro clock buffers now hang two stages above a leaf's driver, but
never above a tap, so the macros are clocked 57 ps ahead of the
registers (329.7 against 386.6 ps), against 46 ps in release 1.0.

4 Attempts
==========

Every trial below ran from the same placement (the place_detail database
of this flow) through the ECO in a build folder of its own, with the
trial's settings given to the flow. The clock figures are the clock
report's on the extracted ECO database at SS, and setup and hold are the
ECO stage's. Clock power is the sign-off command's ``clock_power_mw`` on
the workload at TT (``signoff run --only power``), run on the trials that
could be kept. Release 1.0 gave 517.0 ps, 42.5 ps and 18.60 mW.

4.1 Trunk with gates at the leaves
----------------------------------

The first attempt kept the gate copies at the leaves, as the tree
builder had them, below the planned trunk. A first cut with 16 taps and
a trunk split two ways down to the taps was judged at global routing: a
mean of 406.0 ps with 66.2 ps of skew, hold at -2.9 ps, and a tap in the
pool strip 30 ps late, because a band 15 um wide and 283 um high took 6
levels. Bands no higher than 150 um, 23 taps and a trunk of three stages
followed. The following table gives the full runs.

=====  ===============================  ======  =====  =======  =====  ======  =====  ====  ========
Trial  Change                           Mean    Skew   Buffers  Gates  Wire    Setup  Hold  Power
=====  ===============================  ======  =====  =======  =====  ======  =====  ====  ========
c1     gates up to ICGx3                409.2   37.8   1,245    2,980  59,685  4.0    5.9   18.60
c2     gates up to ICGx8DC              391.4   24.9   1,127    2,980  58,519  9.7    5.3   27.29
c3     c2, rule of twice the width      389.9   34.2   1,127    2,980  57,109  11.5   7.2   .
c4     c3, that rule on M6 and M7 only  391.7   34.4   .        2,980  .       7.8    5.3   .
=====  ===============================  ======  =====  =======  =====  ======  =====  ====  ========

Times are in ps, wire in um (all clock nets) and power in mW. The tree
builder sizes every gate it reaches up to the largest size left free.
ICGx8DC gates met the latency but took 47% more clock power, and ICGx3
gates left the power where it was and missed the latency. The router
wrote the rule of twice the width as taper on 1,820 to 1,892 um of the
trunk's wire in c3 and c4, so the trunk kept the tree builder's kind of
rule (twice the spacing), which it honours (67 um of taper in run 13).

4.2 Gates with trees of their own
---------------------------------

The leaves that drive gates took most of the power (section 2.2), so the
second attempt keeps one gate for each group of more than 32 registers,
with a tree of its own below it, and puts it high in the tap's tree.

=====  ===============================  ======  =====  =======  =====  ======  =====  ====  ========
Trial  Change                           Mean    Skew   Buffers  Gates  Wire    Setup  Hold  Power
=====  ===============================  ======  =====  =======  =====  ======  =====  ====  ========
c5     gated trees, moved up by net     397.3   60.6   1,636    2,254  58,857  5.8    6.3   16.17
c6     c5, ICGx1 only                   437.3   79.8   1,788    2,254  60,718  8.4    5.4   15.55
c8     c5, gated trees built first      424.4   47.0   .        2,254  .       7.1    6.4   .
c9     c5, moved with sizes and delay   396.0   38.9   1,667    2,254  58,718  14.1   8.9   16.24
c9c    c9, ECO trim                     395.1   25.5   1,667    2,254  58,735  16.4   5.5   .
=====  ===============================  ======  =====  =======  =====  ======  =====  ====  ========

Moving each gate by whole nets left its registers up to 26 ps from the
tap (c5). Building the gated trees first made the tree builder count
their time, but deepened the taps' trees by 28 ps (c8). Trying each net
with each gate size and a delay buffer brought the median error to 2.3
ps (c9), and the ECO trim on the extracted wires brought the skew to
25.5 ps (c9c). Run 13 is c9c with the spacing rule on the trunk and the
slew limit of section 6 in every balance step.

4.3 Gates pooled by enable
--------------------------

Synthesis splits the registers of one enable over gates of four to
eight. The third attempt pooled the gates of each enable before the
regions and sizes were cut again, which removes gates from the leaves.

=====  ===============================  ======  =====  =======  =====  ======  =====  ====  ========
Trial  Change                           Mean    Skew   Buffers  Gates  Wire    Setup  Hold  Power
=====  ===============================  ======  =====  =======  =====  ======  =====  ====  ========
c7     pooled, no gated trees, 55 ps    408.4   44.3   1,357    2,417  58,735  4.2    6.9   17.66
c10    pooled, as c9                    409.0   56.6   1,771    1,638  58,173  8.2    5.4   15.52
c11    c10, gated trees of 64 at most   411.6   32.2   1,760    1,768  57,654  5.8    6.8   .
m2     c10, built first, ICGx1 only     419.6   51.4   1,689    1,638  58,838  6.8    8.6   13.11
=====  ===============================  ======  =====  =======  =====  ======  =====  ====  ========

Pooling gave the lowest power, down to 13.11 mW, but every pooled run
missed the latency by 8 to 20 ps: one pool-strip tap came out 14 to 20 ps
later than the next before the taps were balanced, and the balance
slows every other tap to it. That tap was not traced further.

5 Targets
=========

The following table gives the targets of the clock tree against run 13.
The latency, skew, setup and hold figures are measured on the layout of
run 13, and the sign-off figures come from the whole sign-off of the same
layout in run 14, which failed the clock slew limit (run record 14,
section 2).

======================================  ============  ============  ===========
Target                                  Release 1.0   Run 13        Met
======================================  ============  ============  ===========
Mean register insertion at SS           517.0 ps      386.6 ps      yes
Skew between registers at SS            42.5 ps       28.4 ps       yes
Sign-off ``clock_latency_ns``           0.522         0.398         .
Sign-off ``clock_skew_ns``              0.0473        0.0359        .
``clock_power_mw``, workload, TT        18.60 mW      16.11 mW      no (15.8)
``power_mw``, workload, TT              179.07 mW     176.47 mW     yes
Clock slew at TT (sign-off)             29.0 ps       87.7 ps       no (60)
Setup at SS (ECO stage)                 5.5 ps        8.3 ps        .
Hold at FF (ECO stage)                  6.1 ps        8.5 ps        .
Worst port, standalone, setup and hold   +6.2, +6.5    +8.7, +8.8    yes
======================================  ============  ============  ===========

The sign-off figures of setup, hold and every other check come from the
release run of the same commit (run record 14).

6 Failed, missed or not checked
===============================

The first sign-off check of run 13 (``--only power,slack,clocks,
electrical``) failed the clock slew limit at TT: 97.9 ps at the registers
of ``clockgate$_39`` (71 of 28,309 pins over 60 ps), because the ECO's
trim had turned that gate into an ICGx1 on 16 registers to slow it. Every
balance step now skips a size whose output slew at SS passes 60 ps, and
an early gate that no size slows enough gets a BUFx4 or BUFx8 ahead of it.

The whole sign-off of run 13's layout (run 14) failed the clock slew
limit at TT again, at 87.7 ps on the 7 registers of ``clockgate$_83``, an
ICGx3 that no balance step resized: its registers lie far apart in a band
of the pool strip and the gate has no tree. Release 1.1 is therefore not
made.

The clock power is 0.31 mW over the target of 15.8 mW. The leaf buffers
that drive the 2,254 gates' clock pins toggle at the full rate and take
about 10.6 mW of the 16.11. Pooling the gates of each enable took the power to
15.52 mW (c10) but the latency to 409 ps, so it was not kept.

The trials ran in their own build folders with the flow of this run
before its commit, and only the runs marked in section 4 were signed off
for power. The clock tree picture draws trunk nets as L-shapes between
cell centres, not the routed wires.
