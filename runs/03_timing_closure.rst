.. ======================================================================
.. 03_timing_closure.rst    setup closure at SS by RTL and flow fixes
.. ======================================================================

===============================
Run 03: Setup closure at SS
===============================

1 Result
========

Run 02 F ended 38 ps short of the 909 ps clock at SS. The causes were read
from its paths, and one RTL and flow change for each of them took the ECO
stage to +8.1 ps with no failing endpoint, hold met, no router DRC
violation and 3% more cell area. The figures below are the flow's own, on
extracted parasitics from detailed routing on.

The following table compares the two runs at each stage.

============  =========  =========  ==========  ==========  ========  ========
Stage         WNS 02 F   WNS 03     TNS 02 F    TNS 03      Hold 03   Cells 03
============  =========  =========  ==========  ==========  ========  ========
cts           -170.8     3.2        -17,588     0           7.4       116,286
route_global  -96.0      6.2        -8,915      0           -6.2      122,716
route_detail  -41.6      8.3        -2,592      0           -11.1     122,716
eco           -38.2      8.1        -2,481      0           10.2      125,815
============  =========  =========  ==========  ==========  ========  ========

Global routing overflow fell from 262 to 177 edges over the reduced
capacity, and the cell area rose from 17,839 to 18,408 um2. Only seven
endpoints stay within 20 ps, all of them ``egress_ready`` into the copies of
the egress read select.

2 Causes and fixes
==================

The S beat left the splitter, ran 254 um east into the aligner's lookup and
head-word compare, and its ready came back west into the splitter's
enables, both inside one cycle, ending on clock gates that get their clock
170 to 250 ps before their registers. The aligner now takes S beats into a
two-entry input register with a registered ready, which is the buffered
route east of the plan. The first beat now leaves in 7 cycles instead of 6.

``ring_full`` was a 5-bit pointer difference for each stream, sent 270 um
west into the raw store, where it chose the slot, macro and address of a
first beat. It is now registered. The raw store already waits 3 cycles
between first beats, so no row open is missed, and a freed ring entry shows
a cycle later. The raw store's word fields now follow any first beat, and
``ring_full`` gates only the write.

The rebuild scheduler chose a stream, then looked up the row's entry and
width in the same cycle. The width is now looked up in the cycle after the
issue, three cycles before the decoder starts.

The encoder's prediction compared, selected a neighbour, compared again and
subtracted in series. It now forms three residuals side by side and selects
one at the end, which was checked against the old expression on 300,000
random and corner values.

Synthesis keeps multiplexers instead of clock gates on the aligner's input
register and the raw store's macro addresses, whose enables arrive late.
The flow cuts nets longer than 180 um after the clock tree and keeps a 10%
slew margin in the last design repairs. A first try with a 100 um limit
added 4,804 buffers, overflowed global routing (550 edges) and was stopped.

3 Not checked
=============

Hold misses of 6 to 11 ps on the fake RAMs' write data at FF appeared after
global and detailed routing, and the ECO stage repaired them with about
3,100 hold buffers and a second detailed route. ``egress_ready`` has four
hold buffers in front of the read-select flops, whose clock arrives 33 ps
after the mean at FF and 77 ps before it at SS, so moving it trades setup
at SS against hold at FF. Sign-off's slack check was not run on this layout
when this record was written.
