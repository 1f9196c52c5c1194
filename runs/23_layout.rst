.. ======================================================================
.. 23_layout.rst    frame rules repaired, layout and spare cells anew
.. ======================================================================

=====================================================
Run 23: frame rules repaired, layout and spares anew
=====================================================

1 Result
========

Commits ff677de to 639393c repair the frame rules of the tag splitter, lay
the RTL out anew with a shallower ``clk_core`` tree and wider ECO margins,
and add the spare cells of the HDR Deinterleaver Specification, chapter 12.
The layout met setup with 25.4 ps and hold with 11.4 ps at the flow's
corners, with no router marker, and the spare stage placed 196 groups in
five rounds with no endpoint near the targets losing slack. The final DEF
of the layout has the digest ``c4423dc92925`` (netlist ``5e45ceb418ee``),
and that of the spare database ``5643fe300a99`` (netlist
``1f44044c2148``), MD5, first twelve digits.

=============================================  ===========  ===========
Figure (flow's own timing and clock report)    Release 1.4  Run 23
=============================================  ===========  ===========
Setup WNS at SS                                +9.2 ps      +25.4 ps
Hold WNS at FF                                 +6.0 ps      +11.4 ps
``clk_core`` mean insertion                    409.2 ps     382.4 ps
``clk_core`` skew (latest less earliest)       41.6 ps      23.3 ps
Clock gate copies                              388          382
Clock slew at TT, worst pin                    41.3 ps      42.2 ps
Cell area with taps                            20,011.4     19,623.9
Router markers                                 0            0
=============================================  ===========  ===========

.. image:: images/run_23_routed.png
   :width: 100%

The picture shows the signal wiring of the layout by layer (``make images
IMAGE_RUN=23``, which also writes the placement and clock-tree views).

Synthesis gave 91,766 cells (91,591 in release 1.4), the increase in the
splitter's new frame comparisons.

2 Function
==========

A lost S row of line 0 together with one partner's row of line 0 left the
camera's other partner a frame ahead for good: every later S row took that
partner's row of the previous frame, with no flag. A lost L or M row of
line 0 under the stagger kept its stream in the previous frame until the S
row of line 0, so the drop of its row of line 1 flagged the previous
frame. Both come from one cause: a stream that lost its line 0 moved to
the new frame only at the S row of line 0, and only if it stood where the
rule looked. Now an L or M row that goes back to a line that the S stream
of its frame has already passed starts the next frame of its stream, and
the S row of line 0 brings both partners into the frame that it starts
(HDR Deinterleaver Specification, section 2.2).

The testbench's reference model follows the rules, and two new runs are
chained after ``frame_error_order`` (HDR Deinterleaver Verification,
section 11). The following table gives them on the splitter of release
1.4 and on the repaired one.

===============================  ======================================  ======================
Run                              Splitter of release 1.4                 Repaired splitter
===============================  ======================================  ======================
``double_line_zero``             144 errors: every S row of frames 3     pass
                                 and 4 in all three cases
``stagger_line_zero``            498 errors: S rows 7 to 17 (L lost)     pass
                                 and 15 to 17 (M lost) of frame 1
                                 flagged, none of frame 2
``lost_line_zero_*``, staggered  pass                                    pass
===============================  ======================================  ======================

.. code-block:: text

   BENCH FAIL 70271.245 ns: S and M row 0 of frame 2 lost: frame 3 line 0 takes its own L and M rows, unflagged: S row camera 3 line 0 left with frame_error/long_missing/medium_missing 000 and wrong pixels
   BENCH FAIL 1499.941 ns: L row 0 of frame 2 lost: S row of frame 1 line 7 has no frame_error: S row camera 1 line 7 left with frame_error/long_missing/medium_missing 100

``tb/run_bench.sh`` ran 12 of 12 to ``BENCH PASS`` on the repaired RTL. No
older run changed its expected results: the new rules are reached only by
the new runs and the staggered parts. The sign-off's function checks
(``--only lock,design,bench,coverage,mutants``) passed 5 of 5 on the
repaired RTL, with the survivors 99 and 106 of release 1.4.

3 Clock tree
============

On the repaired RTL the flow of release 1.4 built taps up to six levels
deep (fanouts of 3 to 8 at the upper levels), and the tap balance slowed
every tap to the latest one. The tree builder aimed at a slew of 45 ps at
SS. At 52 ps it built shallower taps, and the largest register slew on the
placement estimate stayed at 61 ps. The following table gives the trials,
each from the same placement, at the clock stage (estimate) and after the
ECO (extracted).

=====================================  ========  ========  ========  =========
Trial                                  Mean,     Skew,     Clock     Mean,
                                       clock     clock     power,    after
                                       stage     stage     SS est.   ECO
=====================================  ========  ========  ========  =========
Release 1.4 flow                       430.6 ps  23.3 ps   20.1 mW   406.3 ps
Gates over 150 registers halved        426.8 ps  26.8 ps   20.6 mW   .
Gate copy distance 80 um               445.7 ps  30.9 ps   20.3 mW   .
Slew aim 52 ps (kept)                  406.6 ps  28.4 ps   19.1 mW   382.4 ps
=====================================  ========  ========  ========  =========

The clock power here is the clock group of ``report_power`` at SS with a
default activity, a comparison between trials only. The release 1.4 flow
gave 18.76 mW on the sign-off's workload at TT (a partial sign-off of that
trial, which also read +19.3 ps of setup and +8.7 ps of hold). The tap
bands are now cut until none is taller than 100 um, as the flow's setting
says, which gives the pool middle strip five taps in place of three. It
changed no figure of the table by itself.

4 ECO margins
=============

The sign-off's worst setup paths run from ``egress_ready`` to the select
registers of the egress stage, through up to four hold cells kept for hold
at FF. With the ECO's setup margin at 15 ps the flow read +15.2 ps there
and the sign-off +19.3 ps; at 20 ps the same layout read +19.4 ps. The
ECO's hold margin went from 5 to 11 ps, since the sign-off had read
+4.7 ps of hold at FF where the flow read +6.0 (runs 21 and 22), and only
82 ends lay under 12 ps at FF. A trial that took the hold cells out ahead
of registers moved up a clock leaf, for the hold repair to put back what
the earlier clock needs, left hold at -7.5 ps, because the repair would
not spend the setup margin, and was dropped.

5 Spare stage
=============

The plan written from this layout failed first: the status unit's
registers lie in the decoder and egress strips, so their centroid falls
over a macro column, and the plan found no strip for its added groups. The
nearest strip now takes them (1 grid group and 7 added), which gives 196
groups, 2,940 cells and 392 flops.

The stage of release 1.4 ended on this layout in its first round: the pool
middle strip had no free sites for one group, and registers near the top
edge lay 25.2 um from a group. Its placement now serves each register from
its nearest grid point, passes the registers that a group cannot reach to
the next one, lets a pool strip group span up to 14 rows, places a group
that the router ties only where every tie pin has a free M2 track, and
moves only the groups that a round names. A round that lost 0.06 ps of
hold on four paths with no tie wire within 0.1 um of them moved no group
and wrote no database; such a loss is now traced to tie wires within 0.3
or 0.6 um, and the stage fails if none is found. The following table gives
the rounds.

=====  ===================================================================
Round  Outcome
=====  ===================================================================
1      4 router markers on the tie nets, 1 group moved
2      4 hold ends lost 0.05 to 0.06 ps, 1 group moved (``spare_west_c0_r14``)
3      4 hold ends lost 0.05 to 0.06 ps, 1 group moved (``spare_west_c0_r15``)
4      1 hold end lost 0.05 ps, 1 group moved (``spare_dec_c0_r04``)
5      no marker and no loss: database written
=====  ===================================================================

.. code-block:: text

   spare_place: every register within 19.28 um of a group centre, limit 20 um, 0 registers passed to a later group
   spare_place: 196 of 196 groups placed, 195 kept from the last round, farthest 13.09 um from its grid point
   spare_place: 81 groups with a straight tie wire on M2, 0 of them beside a routed neighbour, 115 left to the router with a way into every tie pin
   spares: 0 of 1015 endpoints near the targets lost slack
   check_spares: nets changed other than tie nets 0, new nets other than tie nets 0

A round took 3 to 4 minutes on 8 cores. The stage ran on the layout of
this run with the scripts of commit 639393c.

6 Not checked
=============

- The clock power on the workload (17.89 mW in the partial sign-off of the
  layout before the spare stage) stays over release 1.3's 16.86 mW and the
  aim of 15.8 mW. No trial on the leaves, which take 12.0 mW of it, was
  run.
- The clock-stage trials were compared on the placement estimate with a
  default activity, and only the kept one was carried to a sign-off.
- The layout's stages up to the ECO ran in an experiment folder with the
  committed scripts and were taken into the build folder with the stamps
  that make writes; the CI run on a clean clone rebuilds them (run 24).
