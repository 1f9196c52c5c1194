.. ======================================================================
.. index.rst    table of the runs
.. ======================================================================

======
Runs
======

The following table lists every run that decided something, with its last
stage. Times are in ps and area is the standard cell area in um2 without
macros and fillers. A dot marks a figure that the run did not produce.

=====================  =======  ===========  ======  ======  =====  ========  ===  ======  =======================
Run                    RTL      Stage        WNS     TNS     Hold   Overflow  DRC  Area    Record
=====================  =======  ===========  ======  ======  =====  ========  ===  ======  =======================
01 trial synthesis     68c9bf7  synthesis    .       .       .      .         .    17,814  ``01_trial_synthesis``
02 A, SLICES 8         13:54    route        -30.5   -154    -1.7   251       0    25,660  ``02_layout_runs``
02 C                   14:36    eco          -47.7   -2,075  8.5    123       0    20,565  ``02_layout_runs``
02 D                   14:59    eco          -85.4   -8,906  9.0    103       0    18,481  ``02_layout_runs``
02 F                   b0cdef4  eco, GDS     -38.2   -2,481  4.6    262       0    17,839  ``02_layout_runs``
03                     4fa5967  eco, GDS     8.1     0       10.2   177       0    18,408  ``03_timing_closure``
04                     4fa5967  eco, GDS     4.9     0       10.4   107       0    18,571  ``04_power_grid``
05 whole sign-off      aec812b  sign-off     -38.8   -1,636  2.6    .         0    17,476  ``05_whole_signoff``
06 macro clocks        4fa5967  eco, GDS     6.5     0       11.9   174       0    18,515  ``06_macro_clocks``
07 sign-off pass       4fa5967  sign-off     10.5    0       10.7   .         0    18,151  ``07_signoff_and_freeze``
08 second review       4fa5967  sign-off     10.5    0       10.7   .         0    18,151  ``08_second_review_cases``
09 eight slices        54b7d4e  eco, GDS     8.6     0       5.7    0         0    20,257  ``09_eight_slices``
10 sign-off, 8 slices  54b7d4e  sign-off     18.4    0       4.9    .         0    19,905  ``10_signoff_eight_slices``
11 ports as the top    54b7d4e  eco, GDS     5.5     0       6.1    0         0    20,250  ``11_handoff_closure``
12 release 1.0         54b7d4e  sign-off     20.5    0       3.7    .         0    19,898  ``12_release``
13 planned clock tree  54b7d4e  eco, GDS     8.3     0       8.5    2         0    19,459  ``13_clock_tree``
14 release 1.1 try     54b7d4e  sign-off     21.7    0       6.7    .         0    19,106  ``14_release``
15 clock slew          54b7d4e  eco, GDS     16.3    0       5.2    0         0    19,349  ``15_clock_slew``
16 release 1.1         54b7d4e  sign-off     22.7    0       8.7    .         0    18,997  ``16_release``
17 ECO 1 on 1.1        patch    ECO, GDS     16.4    0       4.9    0         0    19,368  ``17_eco1``
18 release 1.2         patch    sign-off     20.8    0       8.9    .         0    19,015  ``18_release``
19 spares on 1.2       patch    spares, GDS  15.0    0       9.0    .         0    19,738  ``19_spares``
20 release 1.3         patch    sign-off     21.7    0       8.9    .         0    19,386  ``20_release``
21 repaired RTL        dfea222  ECO, GDS     9.2     0       6.0    0         0    20,011  ``21_layout``
22 release 1.4         dfea222  sign-off     16.8    0       4.7    .         0    19,659  ``22_release``
23 frames, spares      ff677de  spares, GDS  24.0    0       10.5   .         0    20,004  ``23_layout``
24 release 1.5         ff677de  sign-off     27.0    0       10.2   .         0    19,652  ``24_release``
25 clock leaves        ff677de  spares, GDS  22.5    0       8.6    .         0    19,933  ``25_clock_leaves``
26 candidate 1.6       ff677de  sign-off     26.1    0       10.5   .         0    19,580  ``26_release``
27 frames, strips      7a8ee46  spares, GDS  29.0    0       10.9   .         0    20,248  ``27_layout``
28 candidate 1.7       7a8ee46  sign-off     30.7    0       9.3    .         0    19,896  ``28_release``
29 order retirement    86effeb  spares, GDS  26.5    0       10.4   .         0    20,486  ``29_layout``
30 candidate 1.8       86effeb  sign-off     23.8    0       10.3   .         0    20,134  ``30_release``
=====================  =======  ===========  ======  ======  =====  ========  ===  ======  =======================

A time in the RTL column marks a working copy between commits: run 02 A ran
the units at ``SLICES = 8`` before the store reductions, runs 02 C and D ran
copies taken while the stores were being reduced. Run 02 F was repeated
from commit b0cdef4 with the flow of commit aec812b and gave the same
figures. Run 04 used the flow of commit 06e1869, with the M7 straps of
the power grid, and run 06 the flow of commit 8ce26ee, with a clock buffer
of its own for each macro. Run 07 is the whole sign-off run on the layout
of run 06; its slack figures are sign-off's (setup at SS, hold at FF), and
its area is the sign-off command's cell area. Run 08 repeated the whole
sign-off on the same layout with the bench of commit 61374b2, which adds
the checks of the second review's cases. Run 09 is the layout at
``SLICES = 8`` with the flow of commit 0ff2e8e. Run 11 is the same
layout with the frozen outline and an ECO that repairs the outputs as the
top times them, with the flow of commit 6800fa2. Run 12 is the release
run of commit 0430d63 on the layout of run 11, from one clean build. Run 13
is the layout with the planned ``clk_core`` tree (its overflow is that of
global routing, which the detailed router cleared). Run 14 is the failed
recording sign-off of release candidate efd5ab4 (clock slew at TT). Run
15 is the layout of commit 91320c8, whose clock gates no longer drive
spread registers without a tree, and run 16 its release run from one
clean build. Run 17 is ECO 1 on release 1.1's routed block, with the RTL
frozen at 54b7d4e and the change in ``eco/rtl.patch`` (RTL column
"patch"), and run 18 the release run of 1.2 (commit db9577b) from one
clean build. Run 19 is the spare stage on release 1.2's routed block, and
run 20 the release run of 1.3 (commit d0307b4) from one clean build. Run
21 is the layout of the repaired RTL in ``rtl/`` with the flow of commit
644b2ea, and run 22 the sign-off of release 1.4 on that layout. Run 23 is
the layout of the repaired frame rules with the flow of commit 3255225
(setup +25.4 ps and hold +11.4 ps before the spare stage) and the spare
stage of commit 639393c, and run 24 the sign-off of release 1.5 on its
spare database. Run 25 is the layout of commit dec3b10, whose ECO stage
sizes the clock leaves for power, with the spare stage on top, and run 26
the sign-off of release candidate 1.6 (commit 1bf44e1) on its spare
database. Run 27 is the layout of the splitter whose frame rules hold for
every loss, with a clock branch in each strip and the spare stage on top,
with the flow of commit bb301d3, and run 28 the sign-off of release
candidate 1.7 (commit 30fdbc5) on its spare database, which failed on the
goal of the spare stage. Run 29 is the layout of the RTL whose row
tracker also retires rows by their order, with the flow of commit bb301d3,
the raw row store of commit 86effeb and the spare stage of commit 7c5e430,
and run 30 the sign-off of release candidate 1.8 (commit 1a42241) on its
spare database. The layout rows' areas
include the tap cells, and the sign-off rows' areas do not.
