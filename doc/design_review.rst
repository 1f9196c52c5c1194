==================================
HDR Deinterleaver Design Review
==================================

1 Findings
==========

The architecture plan was checked against the requirements by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the clock boundary and the corners, the clock and power plans,
and the design's own hazards. Each fault below was shown by a failing case,
and the plan was changed before the RTL was written. The last column names
the bench run (``test=NAME`` of the testbench), model run or flow run that
covers the case.

The following table lists the findings on the first plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An S row of camera 2 follows a row of camera 0. Its first beat needs word 0 of its L and M rows from SRAM, through the input register, the macro and the output register, and leaves 11 to 13 cycles after its ingress handshake.
     - high
     - The aligner holds word 0 of the next L and M row of every camera, so the first beat needs no read. The L and M slots of a camera lie in different macros.
     - bench ``latency`` (assertion on every first beat), bench ``workload`` (figure ``short_latency_cycles``)
   * - R2
     - With ``egress_ready`` high, a single output register that loads only from registered state sends one beat every two cycles, 550 M beats/s against 700 M arriving.
     - high
     - Two entries drive the ports through a 2:1 multiplexer selected by copies of the read pointer; ``egress_ready`` reaches about 12 flops.
     - bench ``capacity`` and ``workload`` (ingress rate), bench ``latency`` (ready held high), egress port paths at sign-off
   * - R3
     - Rows rebuilt just before their S row keep 18 rows of each camera in the pool: 144 blocks of 128 at exactly 2:1.
     - high
     - A row is rebuilt as soon as its decoded slot frees and a block is freed when its last word has been read. The peak is 11 L and 3 M rows a camera.
     - bench ``workload`` (no drop), model pool occupancy estimate
   * - R4
     - Rows of 41 and 49 words rounded to whole 24-word blocks need 38 blocks a camera, 134 of 128.
     - high
     - Each stream owns a chain of blocks and packs its rows at word granularity.
     - bench ``workload`` (rows over 48 words), allocator models
   * - R5
     - A core reset alone with write pointer 12 and read pointer 9 accepts beats for 2 to 3 cycles, clears each pointer with a jump of several Gray bits, and lets the core read 23 stale entries.
     - high
     - A reset of either domain lowers ``ingress_ready`` first and empties the FIFO by a flush request and acknowledge. Pointers are never reset.
     - bench ``core_reset`` and ``ingress_reset``
   * - R6
     - A core reset at beat 200 of a long row lets the sender's beats 201 on become a row, and every later long row of the frame decodes from stale words without a flag.
     - high
     - The tag gains ``first``. The splitter counts beats against the width, drops a wrong L or M row and codes the next one without the previous line.
     - bench ``row_errors`` and ``ingress_reset``
   * - R7
     - The 1024 FIFO storage flops are written on ``clk_ingress`` and read on ``clk_core``: timed together they fail setup by far, timed apart they are unconstrained and unlisted.
     - medium
     - The words are a qualified crossing enabled by the synchronized write pointer, bounded by one core period with no hold check.
     - sign-off crossings and constrained checks, early run in CI
   * - R8
     - Registering every SRAM input and output alone gives 12,280 flops, against 12,000 planned for the whole core.
     - medium
     - Address and write data are registered once a macro column and read data after the column multiplexer. The outline is sized from the trial synthesis.
     - trial synthesis record in runs/, utilization check

2 Second review
===============

A second reading of the plan found the cases below. Each was settled in the
specification before the RTL was written. Each was then run again on the
frozen RTL as a directed check in run 08, and each held: the design
behaved as the fix states, and no RTL change was needed.

The following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An S row that never arrives keeps its L and M slots busy, so the next rows are never rebuilt, and old rows match a later frame's line.
     - high
     - A short row's arrival retires all older L and M rows of its camera, and rows are matched on a 2-bit frame number as well as the line.
     - bench ``lost_late``: S row 5 of camera 0 lost in the first of two frames; 31 S rows sent, no L or M flag, frame 1's line 5 exact (run 08)
   * - S2
     - The core waits for the ingress side to acknowledge its reset, so with ``clk_ingress`` stopped it never resets and ``egress_valid`` stays random.
     - high
     - The core also takes ``rst_ingress_n`` seen low for 8 core cycles as the acknowledgement, and a core reset request lowers ``egress_valid`` at once.
     - four-state check, stopped-clock series: ``clk_ingress`` stopped at power-on, ``rst_core_n`` released and requested again, ``egress_valid`` low from core cycle 3, the core reset entered and left on both requests, 8 seeds; bench ``core_reset`` (run 08)
   * - S3
     - Row 1 of a stream is encoded against row 0 while row 0 can still be dropped for lack of a block.
     - high
     - A row is encoded only after the previous row of its stream has been completed or dropped.
     - bench ``lost_late``: L rows 0 and 1 at 1920 with the pool a block short for row 0; one overflow drop, S row 0 flags L, S row 1 exact (run 08)
   * - S4
     - With S rows only at the end of a frame, S beats overtake the rebuild of their partners, which the aligner would send stale or flagged.
     - high
     - A partner that is stored or being rebuilt is late, and the aligner waits for it. Only a dropped or absent one is missing.
     - bench ``lost_late``: the last four lines of a frame as S rows only, at 256 and at 1920 pixels; ``ingress_ready`` lowered, no flag, every triplet exact (run 08)
   * - S5
     - A 16-bit egress tag has room for one flag, but the merge must know which exposure is invalid.
     - medium
     - ``egress_tag`` is 20 bits with separate long, medium, fill and frame flags.
     - bench ``lost_late``: M row dropped with a good L row, ``medium_missing`` alone; ``row_errors`` (run 08)

3 Review of ECO 1
=================

The plan of ECO 1 (COUNTER_MODE and clear-on-read counters, release 1.2)
was read against the routed release 1.1 block and the sign-off limits.
Each case below was settled before the ECO was built, and each row names
the bench run or flow run that now covers it. The bench runs are those of
the ECO's patched testbench, chained after ``config_status``.

The following table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A configuration packet carries a status request and then a COUNTER_MODE write of 1. Beat 0 is loaded before the write arrives and beat 1 after it, or beat 0 waits on a low ``egress_ready`` while the write lands. Beat 1's counters are cleared and beat 0's are not, and with a write of 0 the beat-1 events are reported twice.
     - high
     - The mode travels as a write event in the same register stage as the request, is taken with the request when it is queued and holds for both beats. A request joins a waiting packet only in that packet's mode, and requests merged while queued take the mode of the last of them.
     - bench ``mode_in_packet`` (write before and after the request), ``mode_waiting`` (write while beat 0 waits, merged requests with a write between them), the bound unit check ``status_unit_checks`` (packet formed in two modes)
   * - E2
     - The new cone of ``long_rows[0]`` leaves the old clear-and-saturate gate without a load. The ECO removes it, and the frozen placement check fails on every such gate.
     - high
     - The ECO stage writes the names of the removed gates and of the new flops. The sign-off configuration lists them under the frozen exceptions, and ``make eco1-check-frozen-list`` compares the two.
     - sign-off frozen check on the ECO database (run 17), ``check-frozen-list`` and its selftest
   * - E3
     - Rerunning the release flow's ECO stage resizes the 24 taps and the gated trees, may insert trim buffers and legalizes with every cell free, so the clock tree and start cells change. Repairing after routing leaves new buffers unrouted.
     - high
     - The ECO stage starts from the final database, holds every start cell and untouched net against the repair, never balances the clock, locks the start cells through each legalization and routes after the repair.
     - sign-off frozen check (placement, clock tree) and ``check-route`` on the ECO database (run 17)
   * - E4
     - +3.7 ps of hold at FF is release 1.0's figure. Release 1.1 has +8.7 ps, and a top that times the block flat reads hold 4 to 6 ps worse, so an ECO at +4 ps would pass here and fail at the top.
     - medium
     - Hold is at least +8 ps at every corner in both modes.
     - sign-off slack of the ECO and ``check-handoff-sdc`` (run 17)
   * - E5
     - The mode event runs about 200 um, over the flow's 180 um wire limit, so repair adds a repeater, and a new scan link may need hold buffers. A ``cells_added`` goal equal to the synthesis difference fails by construction.
     - medium
     - The goal is the cells copied from the patched netlist plus a stated allowance for repeaters and hold buffers.
     - sign-off goals of the ECO (run 17)
   * - E6
     - ``peak_blocks`` sits behind a clock gate, and its restart changes only the gate's enable.
     - low
     - The ECO copies clock-gate enable cones as well as D cones, and checks that every register behind a changed gate takes the same new enable.
     - bench ``peak_restart``, two-step equivalence of the ECO database with the patched RTL
   * - E7
     - A write to 0x02 was a configuration error in release 1.1 and is a register write in release 1.2.
     - low
     - The interface states it in its register map.
     - bench ``mode_reserved``
   * - E8
     - The sign-off ``rtl`` check compares with the design file's RTL, which is the frozen release RTL.
     - low
     - The ECO has its own design file naming the patched RTL and bench under ``build/eco1``.
     - sign-off ``rtl`` and ``equiv`` of the ECO configuration (run 17)
   * - E9
     - A new flop placed on any chain breaks the scan rule that a chain takes the flops of a leaf one after another.
     - low
     - A new flop joins the end of its own clock leaf's run of its chain.
     - ``check-scan`` on the ECO database (run 17)
   * - E10
     - Hold judged at FF alone misses a slow-corner hold path of a new scan link.
     - low
     - Hold is judged at every corner.
     - sign-off slack of the ECO (run 17)

4 Review of the spare cells
===========================

The plan of the spare cells (release 1.3) was read against release 1.2's
routed block, the own checks and the sign-off limits. Each row names the
check or run that now covers it.

The following table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The stage adds 382 SDFHx1 spares with ``SI`` on tie nets. The floorplan check's scan coverage passes only when every SDFH cell is on a chain, and the scan trace fails on any scan flop on no chain, so both fail on the spare database.
     - high
     - Both checks leave a scan flop off the chains only when its ``CLK``, ``D``, ``SE`` and ``SI`` all sit on its own group's tie net, driven by that group's tie cell, and print that count against the inventory. A name pattern is not enough, because a spare used later keeps its name and must then be on a chain.
     - ``check-floorplan`` and ``check-scan`` on the spare database (382 tied spare flops against 382 in the inventory, run 19), and ``check-spares-selftest``, whose copy with one spare flop's ``SI`` off its tie net fails both
   * - S2
     - Release 1.2 has +20.8 ps setup and +8.9 ps hold against +20 and +8 ps, both worst paths in the egress stage. ECO 1's incremental route changed 717 nets beyond those it routed, and its untouched worst path lost 1.9 ps. The spare stage may not move or resize a cell, so it cannot win back a loss.
     - high
     - Straight tie wires go only where their track is free, and the other tie nets are routed in a copy where every other net is held, so no other net is rerouted and the stage fails if one differs. The stage times SS and FF against the start and places again any group whose tie wire runs beside or across a net of a path that lost 0.05 ps.
     - ``nets_rerouted`` of 191, the tie nets, in the sign-off's frozen figures, ``check-spares`` (no other net changed), and the slack of the spare sign-off (run 19)
   * - S3
     - The fillers are one- and two-site cells. Where a group's edge falls inside a two-site filler, putting the old fillers back leaves an empty site, which a metal-only change could not fill without breaking ``base_layers``.
     - medium
     - After the old fillers are back, the remaining gaps get fillers of their neighbours' threshold, and the stage and ``check-spares`` fail on any empty site.
     - the stage's empty-site count and ``check-spares`` (0 empty sites, run 19), and ``check-spares-selftest``, whose copy with one filler removed fails with one empty site
   * - S4
     - Most core registers are gated. A later flag joined to its nearest leaf net would most often be clocked by an aligner or decoder gate and hold its value while that gate is off, while scan shift still passes.
     - medium
     - The inventory gives each group its nearest ``clk_core`` leaf net that passes no clock gate on its way from the port, and its distance. A spare flop joins that net, or the clock gate of the registers whose logic it extends.
     - the inventory of the spare stage (run 19); the specification, section 12.7
   * - S5
     - A uniform grid cites ECO 1 as its reason, but ECO 1's buffers alone are several times what a strip's groups hold.
     - medium
     - The specification states the largest change that the pool takes (about 100 gates and 16 flops within 30 um of each control unit, one group within 20 um of any register), adds groups beside the three control units and says that a change of ECO 1's size still needs new base layers.
     - ``check-spares`` (eight or nine groups within 30 um of each unit's register centroid, every register within 20 um of a group, run 19)
   * - M1
     - A group is 7.2 um of row (1.94 um\ :sup:`2`) with the x1 sizes, not 1.4 um\ :sup:`2`.
     - low
     - The specification, section 12.2, gives 7.182 um and 1.939 um\ :sup:`2` from the LEF.
     - ``flow/spare_plan.py``
   * - M2
     - The usable strip widths after the row cut beside each column are 21.4, 40.9, 6.0, 42.8 and 37.9 um, and the pool middle strip is narrower than a group.
     - low
     - The grid is derived from the row segments. Groups in the pool middle strip stand over two to four rows, with a larger margin.
     - ``check-spare-plan`` (the committed plan rebuilt from the floorplan), ``check-spares``
   * - M3
     - NAND2xp5, NOR2xp33, XOR2xp5 and OAI21xp5 are on the flow's dont-use list.
     - low
     - The group uses the x1 sizes.
     - ``check-spares`` (the master of every spare cell)
   * - M4
     - The frozen table must keep ``netlist`` as well as ``logic``, which catches a start pin moved onto a tie net.
     - low
     - The spare configuration keeps both, with the spare cells excepted by name.
     - sign-off ``frozen`` of the spare configuration (run 19)
   * - M5
     - A spare stitched into a chain lengthens it and flips its inversion parity, since SDFH has only ``QN``.
     - low
     - The specification, section 12.7, states it for release 1.4.
     - not yet covered: no spare is used before release 1.4
   * - M6
     - Router wire on M1 over the cells breaks the contact rule ``V0.M1.AUX.3`` (24 markers in a trial sign-off of run 19), and a route confined to M1 and M2 found no way around the held wiring for two thirds of the groups.
     - medium
     - Where no straight M2 track is free, the router routes the tie net on M2 and M3 only, and a group whose pins it cannot reach is placed again.
     - sign-off ``drc`` of the spare configuration (run 20)
