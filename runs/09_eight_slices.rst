.. ======================================================================
.. 09_eight_slices.rst    eight codec slices, leaner tree, layout closure
.. ======================================================================

=================================================
Run 09: Eight slices, clock tree and closure
=================================================

1 Sizing
========

The specification sets the slice count, within 4 to 10, to come nearest
the 85,000 planned standard cells (HDR Deinterleaver Specification,
section 4.2). Run 01 chose 6 slices when 8 came to 108,000 cells, before
the store reductions of commits dcba031 and b0cdef4. Synthesis of the RTL
of commit 54b7d4e, with only ``SLICES`` changed in
``rtl/hdr_deinterleaver.v``, gave:

=======  ================  =========  ==========  ================
Slices   Standard cells    Registers  Cells, all  Area, um2
=======  ================  =========  ==========  ================
6        78,536            24,611     78,561      76,939.4
8        89,547            28,309     89,572      78,818.5
=======  ================  =========  ==========  ================

The areas are synthesis's own, macros included. 6 slices are 6,464 cells
(7.6%) under the plan and 8 slices 4,547 cells (5.3%) over it, so 8 is the
even count nearest 85,000, and 10 was not synthesized. No function changed
and no logic was added. At 8 slices the block carries 4 L/M pixels a cycle
against the peak of 2.55, a margin of 57%.

The bench ran at 8 slices and passed 12 of 12 runs in about 19 s, among
them the workload with both figures (ingress 2,801 Mpixel/s, short-beat
latency 7 cycles), capacity (4.00 pixels a cycle), ``lost_late``,
``row_errors``, the resets and the four-state series with the stopped
clock. The end-of-frame case of ``lost_late`` at 1920 pixels still lowers
``ingress_ready`` for 2,604 ingress cycles, as at 6 slices: the rebuild of
one stream is serial, so a fifth and later slice does not shorten it.

2 Floorplan
===========

The floorplan script derived the outline again at 62% and 1.6:1. The
floorplan check of this run read:

::

    INFO cells 89547, cell area 14837.2 um2, macros 25, macro area 64961.3 um2
    INFO core 453.978 x 283.500 um = 128702.8 um2, die 458.298 x 287.820 um = 131907.3 um2
    INFO cells 109211, cell area 19526.2 um2, macros 25, macro area 64961.3 um2
    INFO utilization after placement 65.65%

The strip weights were set to 14, 27, 8, 28 and 23 from the placed cell
area of each strip in a first eight-slice placement with the six-slice
weights (shares 13.2, 28.0, 6.0, 28.9 and 23.9%); the pool middle strip
keeps more than its share for the pins of two macro columns. The
following table gives the placed density of each strip in this run, from
``make strip-density`` after detailed placement.

=========  ======  =======  ========  =======  ======
Strip      x from  Width    Cells     Density  Share
=========  ======  =======  ========  =======  ======
ingress    2.16    25.70    2,261.8   31.0%    12.3%
encoder    95.46   49.59    5,843.2   41.6%    31.8%
pool_mid   212.64  14.70    837.9     20.1%    4.6%
decoder    294.93  51.42    6,328.2   43.4%    34.4%
egress     413.95  42.19    3,110.4   26.0%    16.9%
=========  ======  =======  ========  =======  ======

Widths and cells are in um and um2. The encoder and decoder strips, each
sized for four slices, are the densest, at 41.6 and 43.4%. The egress
strip also carries the wiring of the ``decoded_b`` pins, which face it.

3 Cells added after synthesis
=============================

``make cell-account`` lists each cell of a stage's database by the stage
that added it and by kind, from its name and its nets. The following table
gives the cells at the ECO stage against the run-06 layout at 6 slices
(its ECO database, counted the same way).

====================  ===========  ==========  ==========
Kind                  Run 06 (6)   Run 09 (8)  Area, 09
====================  ===========  ==========  ==========
synthesis             76,922       87,965      17,253.8
taps                  12,460       12,078      352.7
tie                   173          173         7.6
port buffers          221          174         18.7
scan_en tree          1,054        1,056       121.9
placement repair      10,406       10,401      804.6
design repair         1,872        2,997       274.0
clock tree            3,191        2,995       762.4
setup repair          1,445        1,877       202.7
hold, shift paths     11,979       1,286       104.2
hold, macro data      1,805        1,159       93.1
hold, functional      4,968        3,285       261.6
total                 126,496      125,446     20,257.1
====================  ===========  ==========  ==========

Without taps, sign-off's count, run 06 had 114,036 cells and this run
113,368. The flow added 23,821 cells (26.6%) to the 89,547 synthesized
ones, where it added 35,500 (45%) at 6 slices. Synthesis cells fall from
89,545 to 87,965 as repair resizes and merges them. By stage, placement
added 10,390 (placement repair, during global placement), the scan_en
tree 1,056, detailed placement 2,075 (design repair and port buffers), the
clock tree stage 6,738, global routing 3,552 and the ECO 605.

Two causes were removed:

- Shift hold. In run 06 the chains were stitched by location before the
  tree, so two links in five joined flops under different leaves, whose
  clocks differ by up to the skew, and 11,979 delay cells held them. The
  chains are now stitched once the tree stands, each taking one leaf's
  flops after another (``flow/scan_chains.tcl``). 3,855 of the 28,293
  links cross between leaves, and 1,286 cells hold them, 89% fewer.
- Macro data hold. Each macro's clock buffer now hangs on the net one tree
  stage above its leaf, so the macros are clocked some 40 ps (SS) ahead
  of the registers that write them, and their 50 ps input hold needs
  1,159 cells where run 06 needed 1,805.

Functional hold fell from 4,968 to 3,285; by a reading of the paths
this follows the smaller skew (section 4), which no run isolated. The clock tree stage's cells include 1,247 copies of clock gates.

4 Clock trees
=============

``make clock-report`` times the extracted ECO database at SS and splits
each register's clock arrival into the parts of its path. The following
table gives ``clk_core`` before (layout run 06, 6 slices) and after.

==============================  ===========  ==========
Figure                          Run 06       Run 09
==============================  ===========  ==========
Registers                       23,549       27,247
Clock gates, of them copies     1,881, 0     3,280, 1,247
Mean register latency           452.2 ps     517.0 ps
Root to the gates               367.4 ps     457.7 ps
The gates                       22.3 ps      26.3 ps
Gates to their registers        63.4 ps      33.0 ps
Root to ungated registers       444.3 ps     517.5 ps
Skew between registers          58.3 ps      42.5 ps
Macro clock pins, mean          428.0 ps     471.0 ps
Macro buffers                   52.6 ps      50.5 ps
==============================  ===========  ==========

The changes of this run, each judged at the clock tree stage or at global
routing:

- One BUFx24 at the centre of the core takes every sink of ``clk_core``
  from the pin on the north edge, and the tree builder's buffers go up to
  BUFx24 and BUFx16f (``flow/cts.tcl``).
- The tree builder copies a clock gate whose registers lie far apart
  (a hook of the tool, ``tools/hooks``). The branch below a gate halved,
  from 63.4 to 33.0 ps, and skew fell to 42.5 ps.
- The egress stage's registers and port gates are held in the egress
  strip during global placement, which took global-route slack from
  -83.7 to -14.6 ps (trials 5 and 6 in section 6).

The latency rose by 64.8 ps. All of the rise is in the root-to-gate part,
which is the tree builder's own tree above the gates: 11 to 14 buffer
stages from the root across the 454 um core, each with a fanout of 2 to 4.
The core is wider, and the tree reaches 3,280 gates, copies included,
where run 06 had 1,881.
The options of the tree builder for buffer distance, sink clustering size,
slew and useful skew gave no shorter tree or a worse one. A hand trunk with
the tree builder's ``-clk_nets`` list left the gated branches unbalanced
(423 ps of skew), and splitting gates by hand gained about 15 ps. A
minimum register count per gate in synthesis was not tried. What limits
the remaining latency is the depth of the tree builder's tree to the gates,
not the gates or their branches. Skew stays above the tree builder's 30 ps
target; sign-off's clock limits are slew and port skew, which section 6
gives.

5 Pictures
==========

``make images IMAGE_RUN=09`` drew the two views of this run:

- ``images/run_09_placement.png``: the placed design with the macros
  labelled by column and each unit's cells in its own colour, cells that
  the flow added in grey.
- ``images/run_09_routed.png``: the signal wires of the final DEF, one
  panel a layer from M2 to M7, with the power grid and vias not drawn.

.. image:: images/run_09_placement.png

6 Closure
=========

The layout ran from synthesis to the ECO stage with 8 threads on the RTL
of commit 54b7d4e and the flow of commit 0ff2e8e. The following table
gives the flow's own figures by stage (slack in ps: setup at SS, hold at
FF; area in um2 with taps).

============  ======  ====  =====  ========  ===  ========
Stage         WNS     TNS   Hold   Overflow  DRC  Area
============  ======  ====  =====  ========  ===  ========
cts           3.5     0     5.8    .         .    19,878.4
route_global  7.7     0     6.2    0         .    20,211.4
route_detail  8.7     0     5.7    .         0    20,211.4
eco           8.6     0     5.7    .         0    20,257.2
============  ======  ====  =====  ========  ===  ========

Global routing ended with no overflow (``0 gcell edges short of free
tracks``), and the router with no DRC violation. The routed-database check
passed every rule:

::

    illegal_macros           0              pass
    unconnected_supplies     0              pass
    unrouted_nets            0              pass
    router_drc               0              pass
    setup_slack              8.6            pass
    hold_slack               5.7            pass

The ECO stage's worst setup path is the crossing bound from ``rst_core_n``
to the core's reset synchronizer (264.4 ps) in the path-delay group; the
worst register path closes at 8.6 ps.

The eight-slice layout took eleven trial runs before this one, judged at
the clock tree stage and at global routing. The following table gives
them.

=====  ======================================================  =======  ======  ========
Trial  Change                                                  CTS      GR      Overflow
=====  ======================================================  =======  ======  ========
0      the six-slice flow                                      -27.0    -46.5   186
1      chains after the tree, BUFx24 in the tree               -98.9    -73.5   278
2      trunk buffer at the centre, macro buffer one stage up   .        -72.9   346
3      clock gate copies                                       -83.5    -53.2   342
4      egress registers fenced through the tree                .        -190    .
5       the fence taken off after global placement             -121.9   -83.7   40
6      egress port gates in the fence                          -50.1    -14.6   9
7      aligner in the fence as well (abandoned)                -139     .       .
8      layer adjustments M3 0.25, M4 0.15                      .        8.3     29
9      macro halo 4.32 um                                      .        -51.5   3
10     egress fence 12 um wide along the east edge             4.4      5.1     6
11     adjustments M2 0.15, M3 0.10, M4 0.05, above 0          4.4      8.6     1
=====  ======================================================  =======  ======  ========

Trial 11 left one gcell edge overflowed, at the mouth of the channel by
the ``pool_a`` pins. This run is trial 11 with the scan outputs keeping
their port buffers, and its global routing has no overflow.

7 Hand-off constraints and mutants
==================================

``make check-handoff-sdc`` wrote the standalone constraints of both modes
from this run's ECO database and read them back. Both passed:

::

    PASS credit_slack     largest difference -0.0005 ps at setup_from_ingress_valid, tolerance 0.1 ps
    note credit_outputs   365 figures worse without the credit, by up to 44.721 ps at hold_to_scan_out[1]
    credit setup_design   flow    13.737  hand-off    -3.588
    PASS plain_slack      largest difference -0.0005 ps at setup_from_ingress_valid, tolerance 0.1 ps
    check_handoff_sdc: func PASS
    check_handoff_sdc: shift PASS

With the clock reconvergence credit, the block's constraints give +13.7 ps
of setup at ``egress_pixels[69]`` and the standalone file -3.6 ps, since
paths to outputs lose the credit there (HDR Deinterleaver Integration
Notes, section 5.2). Without the credit both agree within 0.001 ps. The file
names the register nearest the mean arrival of each clock: 516.9 ps for
``clk_core`` and 107.6 ps for ``clk_ingress`` at SS.

The mutant check alone at 8 slices caught 29 of 30 and 18 of 20; mutants
16, 99 and 106 survive. The HDR Deinterleaver Verification, section 8.3,
gives their reading and the undecided proofs. Run 10 repeats the check in
the whole sign-off.

8 Scan
======

The chains are stitched after the tree. The scan check on the final
netlist traced all 16 chains from ``scan_in`` to ``scan_out`` (28,309 of
28,309 scan flops) and shifted each one. A first run of the clean-clone
CI on the flow of commit f064e3b failed the trace on chains 0, 1, 4, 5, 6
and 15 and the placed-stage chain check on chain 12: the stitch had tied
six ``scan_out`` ports straight to the last flop's output and dropped
their port buffers, and the placed-stage check did not pass through
``CKINVDCx20`` cells. Commit 0ff2e8e keeps each port buffer and lets the
check pass clock inverters, and both checks passed in this run.
