.. ======================================================================
.. 21_layout.rst    repaired RTL laid out anew
.. ======================================================================

==========================================
Run 21: the repaired RTL laid out anew
==========================================

1 Result
========

The working build of commits 18ab50d to dfea222 synthesized the RTL in
``rtl/``, which holds ECO 1 and the repairs of the reset handshake, the
lookup, the frame numbers and the frame flags, and laid it out from
scratch with the floorplan, pins, power grid and clock structure of
release 1.1. The first layout missed setup by 15.0 ps at the egress
outputs. A scripted step of the ECO stage (section 3) moved eight egress
select registers up one clock leaf, and the layout then met setup with
9.2 ps and hold with 6.0 ps at the flow's corners, with no router marker.
The spare stage, with a plan of 193 groups (2,895 cells, 386 flops) for
this layout, did not settle in its six rounds, so release 1.4 carries no
spare cells (section 4).

==========================================  ===========  ===========
Figure (flow's own timing)                  First ECO    Final ECO
==========================================  ===========  ===========
Setup WNS at SS                             -15.0 ps     +9.2 ps
Setup TNS                                   -259.4 ps    0
Hold WNS at FF                              +6.0 ps      +6.0 ps
Cells with taps                             124,122      123,950
Cell area with taps                         20,022.7     20,011.4
Router markers                              0            0
==========================================  ===========  ===========

.. image:: images/run_21_routed.png
   :width: 100%

The picture shows the signal wiring of the final layout by layer
(``make images IMAGE_RUN=21``, which also writes the placement and
clock-tree views).

Synthesis gave 91,591 standard cells (89,547 in release 1.1), most of the
increase in the lookup search of the decoded row store. The final DEF of
the layout has the digest ``6299a07e8038`` and its netlist
``c4f85c2be6c9`` (MD5, first twelve digits).

2 Function
==========

The four faults were each shown on the RTL of release 1.3 (commit
d0307b4 with ``eco/rtl.patch``), and the repairs were shown on the new RTL,
by private harnesses and then by the bench's six new runs (HDR
Deinterleaver Verification, section 11).

================================  =================================  ======================
Case                              RTL of release 1.3                 Repaired RTL
================================  =================================  ======================
Two short ingress requests,       30 of 36 points lose the beats     36 of 36 pass
3.4 to 6.9 ns apart               taken after ``ingress_ready``
                                  rises
Core reset and a short ingress    33 of 33 points lose them          33 of 33 pass
request around its end
L rows 0, 9, 10, 1, 2             S row 2 and S rows 3 to 9 of both  pass
(and M rows)                      cameras missing
Line-0 row of L, M or S lost in   frames 3 and 4 missing, or with    pass
frame 2 of five                   the previous frame's pixels
Short M row 0 ahead of L row 0    ``frame_error`` 0 on three S rows  pass
================================  =================================  ======================

With the new runs chained after ``ingress_reset``, the bench ran 12 of 12
runs to ``BENCH PASS`` on the repaired RTL in about 25 s. Four older runs
(``row_errors``, ``overflow``, ``lost_late`` and ``random``) failed on the
repaired RTL until the bench's reference model followed the repaired
rules. A probe bound into a scratch build traced each difference to a rule:
frame flags cleared at a frame two apart (``lost_late``, ``random``,
``row_errors``), and an L or M stream moved into the S row's frame after it
had been sent no row of line 0 (``row_errors``, ``overflow``).

After overlapping requests, ``ingress_ready`` rose up to 14 ingress cycles
after the last port release (the bench allows 16). A one-cycle ingress
request alone took at most 9 cycles in the harness, and a core request 13,
as before the repair. The harness has no metastability.

3 Egress outputs
================

The first layout missed setup only at egress output ports, from the
select registers of the egress stage's output multiplexer.

.. code-block:: text

   clkbuf_leaf_15_clock_tap_net_19/Y (BUFx16f_ASAP7_75t_L)      409.24
   clkbuf_leaf_23_clock_tap_net_19/Y (BUFx8_ASAP7_75t_L)        441.28
   u_egress.read_select[1]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)     442.11
   ...
   egress_pixels[31] (out)                                      685.87
   data required time                                           670.89
   slack (VIOLATED)                                             -14.97

The clock tree hung four of the select registers on a leaf buffer that a
second leaf buffer drives, 33 ps after the mean register arrival from which
the top times the outputs, and the repair could not recover the lost
budget on the output paths (it stopped at -15.0 ps). The ECO stage now
moves a register that launches an output port, whose launch slack is under
the repair's margin and whose leaf is driven by another leaf, to the upper
leaf's net when that raises the smaller of its launch and capture slacks.
Eight select registers moved, 23.5 to 30.3 ps earlier; their own inputs
had 33 to 53 ps of slack before the move, and the repair then met setup
everywhere.

.. code-block:: text

   eco: u_egress.read_select[1]$_DFF_P_ moved up from clkbuf_leaf_23_clock_tap_net_19, launch -22.2 ps, capture 52.9 ps, 29.7 ps earlier
   eco: 8 port registers moved up from a chained leaf
       final |       0 |     153 |        0 |      0 |     0 |    +0.0% |    7.268 |        0.0 |      0 | egress_pixels[31]

4 Spare stage
=============

``flow/spare_plan.py`` wrote the plan anew from the new layout: 193 groups,
2,895 cells (386 flops), every register within 19.75 um of a grid point
with its strip's margin, and four or five grid groups within 26 um of each
control unit's register centroid, to which three or four are added.

.. code-block:: text

   spare_plan: 28355 registers, farthest 19.75 um from a grid point with its strip margin
   spare_plan: 193 groups, 2895 cells (386 flops), 374.3 um2

The stage placed every group, 64 of them with a straight M2 tie wire and
129 left to the router, but it did not settle in its six rounds:

=====  ===================================================
Round  Outcome of the tie route
=====  ===================================================
1      router stopped, 16 cells with a pin out of reach
2      10 router markers on the tie nets
3      router stopped, 3 cells with a pin out of reach
4      router stopped, 2 cells with a pin out of reach
5      router stopped, 1 cell with a pin out of reach
6      4 router markers on the tie nets
=====  ===================================================

Each round moves the groups that the last one named, and the moved groups
meet new wiring, so the count falls slowly. A second run allowed to go on
to ten rounds was stopped at its third round to leave the memory to the
sign-off. The placed groups also leave 45 registers of the pool middle
strip (``u_pool.column_write_data`` near y = 201 um) and one of the west
strip 20.1 to 23.8 um from the nearest group, over the plan's 20 um. The
rows of the pool middle strip there hold free sites only in short runs, so
the two groups of that stretch stand 8.5 and 13.7 um from their grid
points, above and below it. A trial of the same stage on the merged RTL
before the repairs, with release 1.2's plan, ended the same way after six
rounds.

Release 1.4 therefore carries no spare cells (HDR Deinterleaver
Specification, section 12.1). The stage, its plan for this layout and its
checks stay in the tree.

5 Not checked
=============

- The spare stage did not finish, so ``check-spares`` and its selftest did
  not run on this layout.
- ``reset_overlap`` has no metastability and sweeps one phase of the two
  clocks.
- The plan's 20 um reach is not met on this layout (section 4).
