.. ======================================================================
.. 04_power_grid.rst    M7 straps for the deck's width and via rules
.. ======================================================================

==============================
Run 04: Power grid above M6
==============================

1 Result
========

The first whole sign-off run, on the layout of run 02 F (commit aec812b),
failed the DRC deck on two rules that stock blocks do not break:

::

    fail rule/M7.W.2: 264 of 'Max. horizontal width of M7 : 640nm'
         at (220.16, 99.87) and 263 more
    fail rule/V6.S.1-2-3: 2995 of 'Min. spacing between V6 : 45nm'
         at (222.28, 100.14) and 2994 more

Both came from the power grid. The M6 straps joined the M8/M9 mesh through
stacked vias, which left M7 landing pads as wide as the 1.6 um M8 straps,
and pdngen's default V6 arrays placed cuts 34 nm apart. M7 straps of
0.544 um at the 21.6 um pitch of the mesh now carry the connection from M6
to M8, and each via array above M6 has a cut pitch (0.078 um for V6, 0.114
um for V7 and V8).

The layout of run 04 (RTL of commit 4fa5967, flow of commit 06e1869) routed
with no router DRC violation. The following table compares its figures with
run 03, which had the same RTL and the old grid.

============  ======  ======  =====  =====  ========  =======
Stage         WNS 03  WNS 04  Hold   Hold   Area 04   Cells 04
                              03     04
============  ======  ======  =====  =====  ========  =======
cts           3.2     2.4     7.4    5.6    17,670    .
route_global  6.2     -30.3   -6.2   -5.2   18,355    .
route_detail  8.3     5.0     -11.1  -3.0   18,355    .
eco           8.1     4.9     10.2   10.4   18,571    127,150
============  ======  ======  =====  =====  ========  =======

The M7 straps take about 5% of the M7 tracks, and global routing ended with
107 edges over the reduced capacity (177 in run 03).

2 Sign-off
==========

``signoff run --only drc,slack,electrical,clocks,routing`` on this layout
passed the deck in 37 minutes:

::

    PASS  drc          3 of 3 items passed, 2230 s
          note: the deck ran on 267 of the die's 1334 windows
          note: 140509 markers lie in 14 rules that stock blocks break too

The slack and electrical checks of the same run passed as well, in both
modes at SS, TT and FF:

::

    PASS  electrical   13 of 13 items passed, 2793 s
    PASS  slack        36 of 36 items passed, 2799 s
          note: paths that touch fakeram7_128x64, fakeram7_256x256 are
          estimates: the timing views are typical only

The clocks and routing checks of that run had not ended when this record
was committed.
