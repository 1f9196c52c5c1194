=====================================
HDR Deinterleaver Verification
=====================================

1 Testbench
===========

The top-level testbench ``hdr_deinterleaver_tb`` drives the block through its
ports only and checks every output against a reference that it builds from
the beats it has sent. It is written from the HDR Deinterleaver Interface and
the HDR Deinterleaver Specification, and it is built by Verilator with
``--binary --timing``. The SRAM macros and the clock gate are simulated from
the models in ``tb/models``.

The bench contains the following parts:

- two clock generators, ``clk_core`` at 909 ps (``+period_ns``) and
  ``clk_ingress`` at 1428 ps (``+ingress_ns``), started 301 ps apart so
  that no ingress edge ever meets a core edge
- a sender of ingress beats that keeps ``ingress_valid`` and the beat stable
  until the transfer, with a chosen share of idle cycles
- a receiver that drives ``egress_ready`` high, at random or low
- a reference of the tag splitter, the row records and the counters, fed
  with every accepted ingress beat in stream order
- a scoreboard of triplet rows and status packets at egress
- port checks around both resets, a per-run watchdog and the figures

A run is chosen by ``+test=NAME`` and seeded by ``+seed=N``. Its last line
is ``BENCH PASS``, or ``BENCH FAIL`` with the number of errors, and every
mismatch prints a ``BENCH FAIL`` line with its time. ``tb/run_bench.sh``
builds the bench once and runs every entry of ``design.json``.

2 Test images
=============

Every row carries the test image below, computed modulo 2\ :sup:`32`. The
same definition is used by the reference model, so the bench and the model
agree on every compressed length.

The following table gives the image of camera ``c``, exposure ``e`` (0 L,
1 M, 2 S), line ``n``, pixel ``x`` and seed ``s``.

=============  ===============================================================
Term           Definition
=============  ===============================================================
``hash32(v)``  ``v ^= v >> 16``, ``v *= 0x7feb352d``, ``v ^= v >> 15``,
               ``v *= 0x846ca68b``, ``v ^= v >> 16``
key            ``s 0x9E3779B9 + c 0x85EBCA6B + e 0xC2B2AE35 + n 0x27D4EB2F
               + x 0x165667B1``
amp            ``amp_base + (n mod 4) amp_step``
noise          ``(hash32(key) mod (2 amp + 1)) - amp``
pixel          ``(512 + 1024 e + 128 c + ((x (5 + c)) >> 4) + 3 n + noise) mod 4096``
=============  ===============================================================

``amp_base`` and ``amp_step`` default to 10 and 4 and are set by plusargs.
The workload and overflow runs take them, with the seed and the width, from
the reference model's cases in ``tests/cases``. Each frame of a run uses its
own seed, so a row of one frame never matches the same line of another.

3 Reference and checks
======================

3.1 Rows
--------

The reference keeps, for each of the 12 streams, the state that the tag
splitter keeps: the frame number, the last line and the width taken at line
0. It applies the row checks of the specification to every row, and for each
S row it looks up the L and M partners of the same camera, line, frame number
and width, retiring older rows as the aligner does. It then expects one
triplet row with the following properties:

- the camera and line of the S row, and exactly ``width / 4`` beats with
  ``first`` on the first and ``last`` on the final beat
- ``frame_error``, ``long_missing`` and ``medium_missing`` the same on every
  beat, as the interface defines them
- in every beat, the L and M pixels of the partners, or zero for a missing
  partner, and the S pixels that were sent
- S pixels of zero and ``short_filled`` on fill beats, which only follow the
  real beats of a cut-off row

Because the codec is lossless, every pixel is compared exactly. Triplet rows
leave in the order of their S rows.

3.2 Status packets
------------------

The bench models the 18 counters of a status packet. A packet has two beats
of kind 1 with ``first`` and ``last`` in place, camera 0, no flags, and the
packet number since the last core reset. It is never sent inside a triplet
row, and no triplet beat comes between its two beats.

A counter is read at some time between the request and the packet, so the
bench accepts a value between the count when the request was accepted and
the count when the packet arrives. The bench asks for most packets when the
stream and the egress are idle and all rebuilds are done, and the range is
then a single value. ``frame_errors`` must hold only bits that were set in
that time and every bit that stayed set.

3.3 Pool level
--------------

The bench computes the compressed length of every L and M row with the codec
of the specification, and keeps the words written to each stream's chain.
Once the block is idle, a row is rebuilt when it has been retired or is one
of the two oldest live rows of its stream, and a block is free when all 24 of
its words have been read. The expected ``free_blocks`` of an idle block
follows from this, and ``peak_blocks`` must never be less than the blocks in
use.

3.4 Latency
-----------

The bench stamps every S beat with the index of the first ``clk_core`` edge
after its ingress handshake and takes the difference to the edge at which it
leaves. Where a run checks latency, a beat later than 10 core cycles fails,
once for each row. The figure ``short_latency_cycles`` is the largest
latency of any S beat of the workload.

3.5 Reset ports
---------------

The following table lists the port checks around resets.

============================================  =================================================
Event                                         Check
============================================  =================================================
Ingress reset request                         ``ingress_ready`` low within 3 ingress cycles,
                                              and low until the request ends
Core reset request                            ``egress_valid`` low from the 4th core edge until
                                              ``ingress_ready`` is back, which follows the end
                                              of the core reset
Core reset request                            ``ingress_ready`` falls, and once low stays low
                                              while the request lasts
End of either reset                           ``ingress_ready`` high within 12 ingress cycles,
                                              a beat offered before it is taken in that cycle
============================================  =================================================

The interface gives no bound for the fall of ``ingress_ready`` after a core
reset request. The bench allows 12 ingress cycles, which covers the core's
reset synchronizer, the flush request and the ingress synchronizer. Beats
taken between a core reset request and the fall of ``ingress_ready`` are
flushed with the FIFO and are left out of the reference.

4 Runs
======

The following table lists the runs in the order of ``design.json``. Widths
are in pixels.

==================  ==================================================  ================================================
Run                 Stimulus                                            Checks beyond section 3
==================  ==================================================  ================================================
``basic``           WIDTH 64 by a configuration packet, four cameras,   every triplet, final status with the pool level
                    L 12 and M 4 lines ahead of S, two frames of 16
                    lines, full rate, egress ready high
``handshake``       as ``basic`` at WIDTH 128 and 12 lines, 40% idle    status packets in mid-traffic, placement of
                    ingress cycles, egress ready 45% of cycles, rows    every packet between rows
                    of a line time in random order
``row_errors``      WIDTH 64, four cameras, two frames, rows too        dropped L/M rows flagged in ``frame_error``, the
                    short, too long and cut off of each exposure,       next row rebuilt exactly, S rows completed with
                    repeated L, M and S rows, beats without ``first``   fill beats, counters of every error
``overflow``        reference model's overflow case: cameras 0 to 3     drops as the model predicts, the whole status
                    in turn send L rows 0 to 10 at 1920 without S       packet equal to the model's, compressed lengths
                    rows, 30000 core cycles apart                       equal to the model's
``config_status``   two status requests while a row is held at egress,  one packet for both requests, bad commands
                    bad opcodes, addresses and widths, WIDTH changed    counted and ignored, WIDTH applied at each
                    in mid-frame, an L frame of another width than its  exposure's next line 0, ``long_missing`` for a
                    S frame, CONTROL clear                              partner of another width, cleared counters
``core_reset``      core reset of 20 cycles in an S row, one of one     ``ingress_ready`` and ``egress_valid`` at the
                    core cycle with valid high in an L row, and one     ports, WIDTH write taken in the first cycle after
                    while ``clk_ingress`` is stopped and                the reset, streams restarted at line 0, counters
                    ``rst_ingress_n`` is low                            and packet number cleared
``ingress_reset``   WIDTH 128, four cameras, ingress reset of 8 cycles  cut S row completed with fill beats, cut L and M
                    in an S row, of one cycle in an L row with valid    rows dropped and flagged, the core state kept,
                    high, and of one cycle in an M row after a pause    first row after the reset accepted
``latency``         WIDTH 64, four cameras, S rows of the four cameras  every S beat within 10 core cycles
                    back to back, L and M rows flowing around them,
                    egress ready high
``workload``        reference model's workload: four cameras at 1920,   no stall of ``ingress_ready``, every S beat within
                    20 line times at the full ingress rate, S rows of   10 core cycles, model lengths of every row, no
                    lines 0 to 7                                        drop
``capacity``        as the workload for 14 line times with              no drop, every triplet
                    ``clk_ingress`` at the core period
``lost_late``       an S row never sent, a frame ending in four S rows  later lines with their partners, the next frame
                    back to back, an M row dropped with a good L row,   not matched to old rows, ``ingress_ready`` lowered
                    and rows 0 and 1 of a camera back to back with      for late partners with no flag, only
                    the pool short of a block for row 0                 ``medium_missing`` for the dropped M row, row 1
                                                                        rebuilt exactly after the drop of row 0
``random``          three frames of 16 lines, a random width for each   as ``row_errors``
                    frame, random row order, handshakes, row errors
                    and status requests
==================  ==================================================  ================================================

The runs print the following figures.

=================================  ==============  ===============================================
Figure                             Run             Meaning
=================================  ==============  ===============================================
``ingress_mpixels_per_s``          ``workload``    pixels taken over the whole ingress cycles from
                                                   the first S beat to the last beat, times 1000
                                                   over the window in ns
``short_latency_cycles``           ``workload``    largest latency of any S beat
``capacity_pixels_per_cycle``      ``capacity``    pixels taken per core cycle over the same window
``first_beat_latency_cycles``      ``latency``     largest latency of a first S beat
=================================  ==============  ===============================================

5 Coverage of the design review
===============================

The following table maps the faults found in the review of the plan to the
runs that cover them.

======================================================  ==========================================
Fault                                                   Runs
======================================================  ==========================================
First short beat late when its L and M words must       ``latency`` (S rows of different cameras
first be read from the decoded store                    back to back), ``workload`` figure
Egress stage unable to send a beat every cycle          ``latency``, ``workload`` rate figure
Pool overflow at 2:1 when rows are rebuilt late         ``workload`` (no drop), ``overflow``
Pool overflow from rounding rows to whole blocks        ``workload`` (rows over 48 words),
                                                        pool level in every idle status
FIFO pointers inconsistent after a reset of one         ``core_reset``, ``ingress_reset``
domain
Wrong-length and cut-off rows corrupting later rows     ``row_errors``, ``ingress_reset``,
                                                        ``random``
======================================================  ==========================================

The crossing of the FIFO storage words and the flop count are matters of
sign-off and of the synthesis record, and no bench run covers them.

6 Readings of the specification
===============================

The bench takes the following readings where the documents leave a choice.

- The splitter's last line of a stream follows every row of the stream,
  including a row that is out of order, so after a lost S row only the next
  S row counts as an order error.
- A partner row is freed when its S row has left the aligner, so a repeated
  S row of the same line finds its partners missing.
- The beats of an L or M row that is out of order, and the early ``last``
  beat of an L or M row that is too short, count as discarded. The extra
  beats of a row that is too long count as discarded.
- A fill beat carries the partners' L and M pixels with zero S pixels.
- Beats flushed from the FIFO by an ingress reset may or may not count as
  discarded, and up to 16 beats of a cut row may be lost in the FIFO.
- The CONTROL write that clears the counters may or may not count itself in
  ``config_writes``, and ``peak_blocks`` may restart from zero.
- An ingress reset that is seen before a core reset while both requests are
  low may or may not be counted again after the core reset.
- An overflow drop that happens after its S row has started is not defined,
  so the runs let every row settle before its S row is sent.

7 Results
=========

The following table gives the results of the runs on the RTL, built by
``tb/run_bench.sh``. Times are wall-clock seconds of one run.

==================  ======  ======  ========================================================
Run                 Result  Time    Notes
==================  ======  ======  ========================================================
``basic``           pass    0.3
``handshake``       pass    0.5
``row_errors``      pass    0.2
``overflow``        pass    2.6     status equal to the reference model's
``config_status``   pass    0.3
``core_reset``      pass    0.4
``ingress_reset``   pass    0.5
``latency``         fail    0.2     first beats of 6 S rows leave after 13 core cycles
``workload``        fail    2.9     first beat of S row camera 0 line 0 after 13 core
                                    cycles, 2801 Mpixel/s with no stall
``capacity``        pass    1.1     4.00 pixels a cycle
``lost_late``       pass    1.7
``random``          pass    0.9
==================  ======  ======  ========================================================

All runs together take 11.7 s.

The latency failures are faults of the RTL. In the ``latency`` run the first
beat of S row camera 0 line 0, taken at ingress at 1679.201 ns, leaves at
1691.740 ns, 13 core cycles after the first core edge that follows its
handshake, where the limit is 10. The same happens to the first beats of
camera 3 lines 2, 7, 10 and 15 and camera 2 line 8, and in the ``workload``
run to the first beat of S row camera 0 line 0 (taken at 45271.757 ns, leaving
at 45283.744 ns). Every other S row of these runs starts within 10 cycles, and
the later beats of the late rows catch up to within 10 cycles, so the delay
lies in the start of a row. The L and M rows of each line arrive at least
four line times ahead, so no partner should be late.

The sign-off bench check, run on the same sources with ``--only
design,bench``, passes the design check and fails only these two runs.
