.. ======================================================================
.. 01_trial_synthesis.rst    first synthesis of the full RTL
.. ======================================================================

=========================
Run 01: Trial synthesis
=========================

1 Result
========

The first synthesis of the complete RTL at ``SLICES = 8`` (four encoder and
four decoder slices) ran at the SS corner on the LVT and RVT cells of the
trimmed kit with the functional constraints. It gave 128,647 cells, 35,169 of
them registers, against the 85,000 cells planned. Turning register enables
into inferred clock gates (ICG cells) took the count to 106,057 with the same
registers. The synthesis estimate then missed 909 ps by 131 ps on the egress
output ports only, where the estimate charged the whole clock tree against
the port budgets that the constraints count from the mean clock arrival.

The following table gives the synthesized cells by unit, with inferred clock
gates, from a synthesis that kept the hierarchy (RTL of commit 68c9bf7).

========================  =====  =======  ======  ======  ===========
Unit                      Count  Cells    Flops   Macros  Area (um2)
========================  =====  =======  ======  ======  ===========
``decoded_row_store``     1      23,230   7,516   6       20,321
``decoder_slice``         4      18,905   5,528   0       3,087
``raw_row_store``         1      17,748   4,936   5       16,472
``encoder_slice``         4      13,960   5,024   0       2,323
``pool_allocator``        1      10,486   3,337   2       2,332
``aligner``               1      9,673    3,972   0       1,847
``compressed_pool``       1      6,049    2,418   12      34,144
``ingress_fifo``          1      3,929    1,096   0       576
``status_unit``           1      1,828    442     0       248
``tag_splitter``          1      1,664    567     0       280
``egress_stage``          1      837      341     0       164
Total                            108,328  35,177  25      81,795
========================  =====  =======  ======  ======  ===========

The standard cells take 17,814 um2 of the 81,795 um2, and the 25 macros the
rest.

2 Slice count
=============

One encoder slice and one decoder slice together take about 8,200 cells, so
the slice count alone cannot bring the design to 85,000 cells, and the
stores carry most of the excess. The slice count was set by throughput:

=======  ==========================  =========================  ==============
SLICES   L/M pixels a core cycle     Against the 2.55 peak      Cells (est.)
=======  ==========================  =========================  ==============
4        2                           short when all rows are L  91,900
6        3                           18% margin                 100,100
8        4                           57% margin                 108,300
=======  ==========================  =========================  ==============

``SLICES = 6`` is the smallest count that carries the ingress peak even at
the start of a frame, where only L rows arrive. The bench's workload run at
``SLICES = 6`` accepted 2,801 Mpixel/s. The stores' redundant buffers
(per-macro write registers where one per column suffices, and word buffers
that repeat the slices' own input registers) are the next reduction.

3 Not checked
=============

The estimate is the synthesis tool's own, without a layout. The counts by
unit come from a hierarchical synthesis whose crossing constraints did not
match, so its timing was not used.
