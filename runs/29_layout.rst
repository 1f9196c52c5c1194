.. ======================================================================
.. 29_layout.rst    ring retirement by row order, restarted streams, layout
.. ======================================================================

==============================================================
Run 29: rows retired by their order, layout of the mended RTL
==============================================================

1 Result
========

Commit 7adf1bd mends three defects of candidate 1.7's frame rules, commit
0181c08 adds the runs that check them against the rows sent, and commit
86effeb registers the row tracker's ring state in the raw row store
before it reaches the splitter. The build laid the block out from
synthesis with the flow of candidate 1.7 (commit bb301d3) and ran the
spare stage on top. The spare stage of commit 7c5e430 placed the 194 groups of
the plan written from this layout in two rounds, with every register within
19.87 um of a group and no endpoint in its timing windows losing slack. The
final DEF of the layout has the digest ``ddf443c9a633`` (netlist
``a5b56c91fdf0``), and that of the spare database ``ebcd83b67423``
(netlist ``75915490b095``), MD5, first twelve digits. The following table
gives the flow's own figures against those of candidate 1.7 (run 27), on
the same floorplan.

=============================================  ==================  ==================
Figure (flow's own timing and clock report)    Run 27              Run 29
=============================================  ==================  ==================
Cells after synthesis                          92,736              93,647
Setup WNS at SS, ECO stage                     +5.4 ps             +20.6 ps
Hold WNS at FF, ECO stage                      +10.9 ps            +10.7 ps
Taps' means at SS in the ECO, aim              363.3 to 392.3,     377.0 to 402.5,
                                               372.0 ps            386.1 ps
``clk_core`` taps                              26                  32
``clk_core`` mean register latency at SS       371.3 ps            385.9 ps
Earliest and latest register at SS             360.0, 393.3 ps     375.2, 408.5 ps
``clk_core`` skew at SS, latest less earliest  33.3 ps             33.3 ps
Leaves downsized within the balance window     605                 655
Cell area, ECO stage                           19,869.7            20,109.6
Router markers                                 0                   0
Spare groups, rounds of the spare stage        195, 2              194, 2
Setup and hold WNS, spare stage                +29.0, +10.9 ps     +26.5, +10.4 ps
Cell area, spare stage                         20,248              20,485.8
=============================================  ==================  ==================

The sign-off's figures are in run 30.

.. image:: images/run_29_routed.png
   :width: 100%

The picture shows the signal wiring of the layout by layer (``make images
IMAGE_RUN=29``).

.. image:: images/run_29_clock_tree.png

The ``clk_core`` tree over the floorplan: trunk in black, each tap's tree
in its own colour.

2 Function
==========

Three defects remained in candidate 1.7's frame rules:

- A stream that had not started a row of line 0 since the core reset was
  not brought forward with the camera's other streams. It kept frame 0
  while they counted on, and when its row of line 0 came, the 2-bit
  distance read three frames as one behind and four as none. After S row
  0 was lost in the first two frames, frame 3's S rows took frame 1's L
  and M rows with no flag; after M row 0 was lost in the first three
  frames, frame 4's S row of line 0 flagged its stored L row missing.
- The splitter took the row's own stream as the second other stream of an
  L or M row, so L and M rows gave each other no bound. After L rows of
  lines 1 and 3 were dropped out of order, the M row of line 3 was stored
  in frame 1, and the S row of line 3 (frame 2) flagged it missing.
- Rows were retired only by the lookups of S rows that arrive. A run of
  lost S rows under the stagger left each partner's ring holding rows
  that no S row could take any more, and the next frame's L and M rows
  were dropped as overflows.

The splitter now brings every stream forward, started or not, and an L
row's other streams are S and M, an M row's S and L. The row tracker now
also retires a row at the head of a ring once the L or M row of the same
line in the next frame has started, while no S row of the camera is on
its way from the splitter's output register to the end of its alignment
(HDR Deinterleaver Specification, section 2.5). A first beat that finds
its ring full waits at the raw row store while its own probe can free it.

The following table gives the new runs (HDR Deinterleaver Verification,
section 11), each alone, with the bench of commit 0181c08 on the RTL of
candidate 1.7 and on the mended RTL.

=============================  =================================  ==============================
Run                            RTL of candidate 1.7 (30fdbc5)      Mended RTL
=============================  =================================  ==============================
``lost_short_rows_stagger``    494 errors, 42 S rows in the       pass, 183 rows
                               three cases
``restart_line_zero``          264 errors, 21 S rows: 9 and 10    pass, 104 rows
                               in the two S cases, 1 in each M
                               case; the L case passes
``lm_bound``                   80 errors, the S row of line 3 in  pass, 16 rows
                               all four widths
=============================  =================================  ==============================

.. code-block:: text

   BENCH FAIL 4462.372 ns: row camera 2 line 0 beat 0 pixel 0: S/M/L 2819/1798/773, expected 2819/1794/758
   BENCH FAIL 374.599 ns: row camera 3 line 3 beat 0: flags frame_error/long_missing/medium_missing 111, expected 110
   BENCH FAIL 2361.673 ns: row camera 3 line 1 beat 0: flags frame_error/long_missing/medium_missing 100, expected 000

``tb/run_bench.sh``'s runs, with the bench of commit 0181c08 built once
on the RTL of commit 86effeb, all passed: 12 of 12 to ``BENCH PASS``, the
recovery chain with its fourteen runs among them. The same 12 passed on the
RTL of commit 0181c08 before the raw row store's change.

3 Layout
========

The first layout of the mended RTL (commit 0181c08) met timing in its
ECO stage (setup +16.4 ps, hold +10.4 ps, ``clk_core`` spread at SS
27.3 ps in the flow's report), but the placer had moved the tag splitter
from the encoder strip into the decoder strip: 463 of its 569 registers
stood between x = 300 and 340 um, against the ingress FIFO at the west
end. ``raw_ready`` had come to depend on ``ring_full`` and
``ring_freeing`` of the row tracker through the first beat's hold, so a
path ran from the tracker's registers through the splitter's step to the
FIFO's read. The spare plan then stopped (``spare_plan: only 4 groups
near tag_splitter``), since the splitter's register centroid fell at
282.3, 128.8 um, between the pool middle and decoder strips. The raw row
store now registers both once more, and the first beat's answer stands
one cycle later. In the second layout the splitter's registers stand
between x = 0 and 140 um again.

The second layout has 32 ``clk_core`` taps against 26, since the tree
groups the registers as they are placed. The ECO's tap balance left tap
aims from 7.6 ps early to 14.5 ps late that no size of the tap buffer
closed, and the skew at SS stays 33.3 ps in the flow's report, over
release 1.3's 30.5 ps in the sign-off.

The spare plan written from this layout has 194 groups. Its grid of 183
groups is that of candidate 1.7's plan, which follows from the floorplan.
The groups added beside the control units follow their register centroids:
4 beside the tag splitter against 6, 3 beside the status unit as before,
and 4 beside the egress stage against 3 (HDR Deinterleaver Specification,
section 12.3). In
the first spare stage on it, a straight tie wire cost two endpoints of the
decoded row store 0.47 ps at 38 ps of setup slack. The group beside their
wires, ``spare_dec_c2_r13``, could not be placed again 2 um clear of its
old cells with the registers near the decoder strip's east edge within
20 um (21.65 um in round 4, also with 400 rows tried), and the stage
stopped. The stage now times the endpoints with up to 30 ps of setup slack,
10 ps over the aim, and keeps the hold window of 20 ps (commit 7c5e430).
It then placed all groups in two rounds: the first cost 45 ingress FIFO
hold endpoints 0.05 to 0.06 ps at FF, and the second, with four groups
placed again, none.

4 Not done
==========

- No change was tried for the skew at SS after the ECO's tap balance, so
  the layout keeps 33.3 ps in the flow's report.
- The first layout's images were replaced by the second's; its figures
  are those given in section 3.
