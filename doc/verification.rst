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
The ``lost_late`` run defaults to 600 and -190, so that the noise falls from
line 0 to line 3 and row 0 of a frame can need a block more than row 1. The
workload and overflow runs take them, with the seed and the width, from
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

The bound holds only without contention, so a run that checks latency must
not let an S beat queue behind L or M beats. At 64 pixels a row arrives
every 25 core cycles and takes about 78 to encode, so the L/M rows of the
first line times fill all 12 raw slots and all 4 encoders. The ``latency``
run therefore sends the L/M rows of each line time first and waits
``ceil(rows / 3) (width + 32) + 200`` core cycles after the last beat has
been taken before it sends the S rows of that line time. The wait was set
for the 3 encoders of 6 slices; with 4 it is longer than needed, which
only lengthens the run. The ``workload`` run
needs no pause, because its rows are wide enough for the encoders to keep up.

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
Power-on reset                                egress beats of the first 3 core edges ignored,
                                              ``egress_valid`` low from the 4th edge until the
                                              reset ends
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
                    repeated L, M and S rows, beats without ``first``;  fill beats, counters of every error, cases 6.2
                    then camera 0 lines at WIDTH 64 and 168 with a      and 6.3 of section 5, the two rows on a full
                    missing ``last`` on an idle block and L rows cut    ring counted as overflow drops and missing,
                    off by their M or S row; then 18 camera 3 M rows    a repeated S row right after another camera's
                    of 16 pixels without S rows; then S rows of all     S row finds its partners gone, also when its
                    four cameras back to back behind held egress, and   first copy followed another camera's row
                    each camera's again
``overflow``        reference model's overflow case: cameras 0 to 3     drops as the model predicts, the whole status
                    in turn send L rows 0 to 10 at 1920 without S       packet equal to the model's, compressed lengths
                    rows, 30000 core cycles apart; then narrow S rows   equal to the model's, pool level after the
                    that retire them, six camera 0 frames whose rows    retired rows are rebuilt, cases 6.1 and 6.5 of
                    end on a block end, and two camera 1 rows cut off   section 5
                    in succession while encoding
``config_status``   two status requests while a row is held at egress,  one packet for both requests, bad commands
                    bad opcodes, addresses and widths, WIDTH changed    counted and ignored, WIDTH applied at each
                    in mid-frame, an L frame of another width than its  exposure's next line 0, ``long_missing`` for a
                    S frame, 65540 beats without ``first``, CONTROL     partner of another width, ``discarded_beats``
                    clear                                               held at 65535, cleared counters
``core_reset``      core reset of 20 cycles in an S row, one of one     ``ingress_ready`` and ``egress_valid`` at the
                    core cycle with valid high in an L row, and one     ports, WIDTH write taken in the first cycle after
                    while ``clk_ingress`` is stopped and                the reset, streams restarted at line 0, counters
                    ``rst_ingress_n`` is low                            and packet number cleared
``ingress_reset``   WIDTH 128, four cameras, ingress reset of 8 cycles  cut S row completed with fill beats, cut L and M
                    in an S row, of one cycle in an L row with valid    rows dropped and flagged, the core state kept,
                    high, and of one cycle in an M row after a pause    first row after the reset accepted
``latency``         WIDTH 64, four cameras each a line behind the one   every S beat within 10 core cycles, the head
                    before, one frame and the first 15 line times of    words of four cameras on different lines
                    the next, the L/M rows of each line time drained
                    before the S rows of the four cameras follow back
                    to back, egress ready high
``workload``        reference model's workload: four cameras at 1920,   no stall of ``ingress_ready``, every S beat within
                    20 line times at the full ingress rate, S rows of   10 core cycles, model lengths of every row, no
                    lines 0 to 7                                        drop
``capacity``        as the workload for 14 line times with              no drop, every triplet
                    ``clk_ingress`` at the core period
``lost_late``       an S row never sent, a frame ending in four S rows  later lines with their partners, the next frame
                    back to back at 256 and at 1920 pixels, an M row    not matched to old rows, ``ingress_ready`` lowered
                    dropped with a good L row, a ring of 16 entries     for late partners with no flag, only
                    wrapped over 15 cut-off rows, and rows 0 and 1 of   ``medium_missing`` for the dropped M row, case 6.4
                    a camera followed at once by their S rows with the  of section 5, the lookup of S row 0 answered after
                    pool short of a block for row 0                     the overflow of its partner, row 1 rebuilt
                                                                        exactly after the drop of row 0; each case's
                                                                        outcome also from the block's status counters
                                                                        (section 9)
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

5 Pool protocol cases
=====================

The HDR Deinterleaver Pool Protocol, section 7, gives a directed case for
each counterexample of its models. The following table shows how each case
is placed in the runs. Every case also checks each triplet exactly and the
pool level once the block is idle.

====  ==================  ============================================================
Case  Run                 Rows sent
====  ==================  ============================================================
6.1   ``overflow``        after the pool has been filled and emptied, three frames of
                          camera 0 whose M row of line 0 is exactly 24 words from a
                          block start (widths 1012 to 1040), each rebuilt before the
                          next frame, then three frames whose L row ends on word 23
                          of a block (one row of 1560 pixels and 36 words)
6.2   ``row_errors``      camera 0 L row with ``width / 4`` beats and no ``last``,
                          the extra beat held back for ``3 width + 200`` core cycles,
                          at WIDTH 64 (last raw word partial) and 168 (last raw word
                          full at beat ``width / 4``), then the M and S rows of the
                          line and a good next line
6.3   ``row_errors``,     camera 0 L row cut off by the first beat of its M row with
      ``lost_late``       the S row at once, and cut off by the first beat of its S
                          row; in ``lost_late`` L rows 0 and 1 at 1920 with the pool
                          short of a block for row 0, S rows 0 and 1 at once, the S
                          rows of cameras 1 to 3 held back
6.4   ``lost_late``       camera 0 at 16 pixels: L row 1 stored while three decoders
                          rebuild 1920-pixel rows of cameras 1 and 2, its S row lost,
                          L rows 2 to 16 cut off after one beat, S rows 2 to 16 sent
                          at once, then L and S row 17 in the ring entry of row 1
6.5   ``overflow``        camera 1 L rows 1 and 2 at 1920 cut off at beat 240 in
                          succession, each once its encoder has caught up, after the
                          pool has been filled once
6.6   ``workload``        four cameras at 1920 on four encoders, rows crossing block
                          boundaries with the free list in use and a model peak of
                          116 of 128 blocks, ``overflow_drops`` 0
====  ==================  ============================================================

Case 6.4 sends L row 17 only after the decoders are idle. A row that meets a
full ring is dropped, and while row 1 is still being rebuilt its entry is not
free, so an earlier row 17 would be dropped at a time that the bench cannot
see at the ports. The run therefore checks the wrap and the rebuild of a
retired row, but it does not force the cycle in which the models found the
entry reused. Case 6.6 is not forced either, because the ports give no way to
make two slices need a block in consecutive cycles. The ``workload`` run
reaches that condition by chance and checks that no row is dropped.

6 Coverage of the design review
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

7 Readings of the specification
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
- A lookup is answered only once each partner is rebuilding, rebuilt,
  dropped or absent, so an S row that follows its partner at once waits for
  a pool overflow of that partner and then flags it missing.
- A row that finds its ring full is dropped as an overflow. The reference
  predicts this only when 16 rows of the stream have not been retired, since
  a retired row that is not yet rebuilt also holds its entry.

8 Results
=========

8.1 Runs
--------

The following table gives the results of the runs on the RTL in run 08,
with the bench of commit 61374b2, built by Verilator as
``tb/run_bench.sh`` builds it. Times are wall-clock seconds of one run.

==================  ======  ======  ========================================================
Run                 Result  Time    Notes
==================  ======  ======  ========================================================
``basic``           pass    0.24
``handshake``       pass    0.46
``row_errors``      pass    0.42    2 rows dropped on a full ring
``overflow``        pass    4.38    status equal to the reference model's
``config_status``   pass    2.09    ``discarded_beats`` held at 65535
``core_reset``      pass    0.34
``ingress_reset``   pass    0.48
``latency``         pass    0.38    first beats within 7 core cycles
``workload``        pass    2.20    2801 Mpixel/s with no stall, S beats within 7 cycles
``capacity``        pass    1.20    3.99 pixels a cycle
``lost_late``       pass    1.36    ingress stalled 2604 cycles for 1920-pixel S rows
``random``          pass    0.40
==================  ======  ======  ========================================================

All runs together take 14.0 s, against a budget of 40 s.

Before the ``latency`` run drained the L/M rows ahead of each S row, the first
beat of S row camera 0 line 0 left 19 core cycles after its handshake. At
that point the first 12 line times had sent 64 L/M rows of 64 pixels at the
full rate, every raw slot and encoder was busy, and the S beat waited in the
FIFO behind L/M beats. The specification excludes this case from the bound,
so the run was changed and the check was kept. The ``lost_late`` run now
takes its own image defaults and needs no plusargs.

8.2 Coverage
------------

Line and branch coverage are measured by the sign-off coverage check over
all 12 runs, with no exclusion. The following table gives the figures of the
first sign-off run, after the ``latency`` change and the cases of section 5,
and of the final run. The original bench could not be measured, because the
check needs every run to pass.

==========  ==============  ==============  =====
Measure     First run       Final           Bar
==========  ==============  ==============  =====
Lines       2030 of 2036    2036 of 2036    90%
Branches    961 of 965      965 of 965      90%
==========  ==============  ==============  =====

The first run missed the drop of a row on a full ring in the raw row store
(``raw_row_store.v`` lines 284 to 287 and 662) and the saturation of a
status counter (``status_unit.v`` line 85). The camera 3 M rows of
``row_errors`` and the 65540 stray beats of ``config_status`` cover them.

8.3 Mutants
-----------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and a mutant is caught when some run fails or hangs. The
following table gives the figures.

=========  ==========  ==========  ==========  ===========  ===========  ==========  ===========  =====
Draw       Original    First run   Final       Run 07       Run 08       Slices 8    Read record  Bar
=========  ==========  ==========  ==========  ===========  ===========  ==========  ===========  =====
All        not run     27 of 30    27 of 30    28 of 30     29 of 30     29 of 30    30 of 30     26
Control    not run     17 of 20    17 of 20    17 of 20     17 of 20     18 of 20    18 of 20     14
=========  ==========  ==========  ==========  ===========  ===========  ==========  ===========  =====

The columns before run 07 are runs of the sign-off mutant check on the
bench of commit 7ee75b2. Run 07 is the whole sign-off run on the RTL of
commit 4fa5967 with the bench of commit 4976247, in which mutant 24 was
caught, so the line numbers below are those of the frozen RTL. Run 08 is
the whole sign-off run with the bench of commit 61374b2, in which mutant
17 was caught as well. The following table lists the mutants that
survived run 07, with the reason why no check of the specification sees
them; of these only 17 is caught now.

======  =======  =====================================  ==================================================
Number  Draw     Change                                 Reason
======  =======  =====================================  ==================================================
16      all      ``decoded_row_store.v:863``,           The store also reads the previous row for a row
                 ``up_active`` set for every rebuild    rebuilt without it. The decoder never takes those
                                                        words while ``dec_no_prev`` is set, and the read
                                                        yields to writes and aligner reads, so only one
                                                        idle read is added.
17      all      ``decoded_row_store.v:409``, a         A lookup answered in the cycle after another
                 finished row clears the lookup flag    camera's row leaves the aligner loses its flag,
                 of every camera                        and its partners are then retired by the next
                                                        lookup instead of at ``row_finished``. See below.
24      all      ``aligner.v`` head line stored under   The head word misses for cameras on different
                 the other camera of a pair             lines and the first beat is read from the decoded
                                                        store. In ``latency``, where the cameras are a
                                                        line apart, the first beats then take 10 core
                                                        cycles instead of 6, which still meets the bound.
100     control  ``encoder_slice.v:362``, carry         The carry register is read only after a word
                 register loaded during a flush         crossing has written it again.
107     control  ``raw_row_store.v:802``,               The mutant runs start every flip-flop at one, so
                 ``slice_up_valid`` never loaded        the previous row is read for every row. The
                                                        encoder forces ``b`` and ``c`` to zero when
                                                        ``enc_no_prev`` is set, so the codes are unchanged.
109     control  ``encoder_slice.v:376``, a row that    An empty word is prepared after the last word, but
                 ends on a word end also sets           the allocator takes no word from a slice after its
                 ``carry_final``                        last one, and the slice flushes at ``code_closed``.
======  =======  =====================================  ==================================================

Two cases were added for these survivors. The ``latency`` run puts each
camera a line behind the one before, which shows mutant 24 in the figure
``first_beat_latency_cycles`` but cannot fail it. The ``row_errors`` run
first sent S rows of cameras 1 and 2 back to back with egress held, then
camera 2's row again, which must find its partners missing, and mutant 17
survived it. The mutant changes the flag of one camera 0 stream only, which
that case never put second in a pair. The run now queues the S rows of all
four cameras behind held egress, each answered in the cycle after another
camera's row leaves, and repeats each; copies of the RTL with the mutation
on either camera 0 stream fail it at camera 0 line 1, and the sign-off
mutant check of run 08 caught mutant 17.

The Slices 8 column is the mutant check alone (``--only mutants``) on the
RTL of commit ab69225 with ``SLICES = 8`` in ``hdr_deinterleaver.v``, and
on the bench of commit 61374b2. It was run twice with the same draw and
the same figures, and the whole sign-off run 10 (commit e9d8a54) gave
them again, with the same survivors. The eight slices add instances, so
the draw differs from that of run 08. The following table gives the other four survivors of run
07 under their number in both draws, with their outcome in the eight-slice
check and in a proof.

=======  ==========  ===========================================  =========  ==========
Run 07   Slices 8    Change                                       Check      Proof
=======  ==========  ===========================================  =========  ==========
16       16, all     ``decoded_row_store.v:863``, ``up_active``   survived   undecided
                     set for every rebuild of decoder slice 1
100      99,         ``encoder_slice.v:362``, carry register of   survived   undecided
         control     encoder slice 1 loaded during a flush
107      not drawn   ``raw_row_store.v:802``, ``slice_up_valid``  not drawn  not run
                     never loaded
109      106,        ``encoder_slice.v:376``, a row of encoder    survived   undecided
         control     slice 0 that ends on a word end also sets
                     ``carry_final``
=======  ==========  ===========================================  =========  ==========

No run fails on mutants 16, 99 and 106, and no new run was found that
could. Each of the 12 runs was repeated on the mutant check's own netlist,
from its start of all ones, once without a mutant and once with each of
the three, and ``ingress_ready``, ``egress_valid``, ``egress_pixels`` and
``egress_tag`` were recorded at every rising edge of ``clk_core``. With
each mutant every run gives the same record as without it, valid or not,
so a stronger check inside these runs cannot fail them either. Copies of
the RTL that report the changed logic show how often the runs reach each
change, as the following table gives.

=======  ==============================  ====================================================
Mutant   Reached in the 12 runs          What follows
=======  ==============================  ====================================================
16       2 to 10 times in every run      One previous-line read that decoder slice 1 does not
                                         take. It never falls in a cycle in which slice 2 or
                                         3 asks for a previous-line read, which is the only
                                         way in which it can delay another rebuild.
99       never                           The load needs a row of encoder slice 1 dropped or
                                         aborted while a code that crosses a word end is in
                                         the last stage. The loaded value is read before the
                                         next crossing only after a row that ends without a
                                         crossing, and is then copied into a packer that is
                                         cleared before it is sent.
106      once in ``lost_late``, once     An empty last word is offered after the allocator
         in ``random``                   has closed the row. The allocator takes words from
                                         an open context only, and the slice finishes in the
                                         same cycle as without the mutant.
=======  ==============================  ====================================================

A run that fails on mutant 16 would need a rebuild without a previous row
to start on decoder slice 1 in the cycle of a read request of slice 2 or
3, with the aligner waiting for that slice's row, and would have to time
the egress port to the cycle. Such a check follows the slice schedule
rather than the specification, and none was added.

The proofs were run by ``make mutant-proofs``, which the Tools document
describes in section 3, on the RTL of the Slices 8 column. Each copy of
the RTL is compared with the unchanged RTL at every output bit and at the
pins of the 25 macros, sequentially from 32 rounds of both resets, with
``scan_en`` held low. The copies of 99 and 106 change every encoder slice,
where the mutant check changes one. The following table gives the results,
each with a budget of 900 s, 4 threads and 7 GB.

=================================  ==============  =====  ======  =======
Copy                               Verdict         Wall   CPU     Memory
=================================  ==============  =====  ======  =======
``up_active_always`` (16)          undecided       900 s  2111 s  2709 MB
``carry_in_flush`` (99)            undecided       900 s  2335 s  2803 MB
``carry_final_at_word_end`` (106)  undecided       900 s  2604 s  2744 MB
``scan_out_one`` (selftest)        not equivalent  43 s   97 s    1066 MB
=================================  ==============  =====  ======  =======

No compare point was decided in an undecided run (0 of 63,811: 182 output
bits, 6,289 macro pins and 57,340 register inputs). The selftest copy
ties ``scan_out`` high. A copy with ``egress_tag`` inverted was tried as
the selftest first and gave no answer in 471 s, because about half of the
28,614 flops are still unknown after the reset rounds and a tag flop that
powers up inverted hides the change.

An undecided proof counts as no proof, so mutants 16, 99 and 106 remained
survivors of these runs, and the figures still met both bars. The equivalence checker also compared
``encoder_slice`` alone with its copy of 99, from two cycles of ``reset``,
and answered NOT-EQUIVALENT in 30 s. A random simulation of the two
modules found a difference on 2 of 8 seeds of 200,000 cycles, each time
after the encoder had been offered a word beyond the length of its row,
which the raw row store never does. Mutant 99 can therefore not be proved
in the slice alone, but only with the raw row store's rules on its inputs,
as below.

Mutant 107 is not in the eight-slice draw. The same line's condition stuck
at 1 in the logic of ``enc_entry`` (mutant 101) was proved by the mutant
check itself and replaced. No proof of 107 was run, because the mutant
leaves ``slice_up_valid`` at its power-up value and the equivalence checker lets an
unreset flop power up at either value. By a reading of the RTL, a start of
zero then skips every previous-line read and changes the codes.

Each of mutants 16 and 106 breaks a rule that the HDR Deinterleaver
Specification states for its unit, and two kinds of check now test these
rules. The sign-off bench may not reach inside the design, and the mutant
check and the gate-level runs simulate flat netlists, so only the macro
models see inside the block in every sign-off run.

- Macro read record. The model of ``fakeram7_256x256`` counts each read of
  a word that has not been written since power-on, from the end of the
  bench's power-on reset, and the bench fails a run that counted one. By
  section 5.1 of the specification the raw row store, the compressed pool
  and the decoded row store read only words that they have written. A
  random start can enable any macro before the core reset has
  acted, so the record starts only after it.
- Unit interface checks. ``tb/hdr_deinterleaver_checks.sv`` is bound into
  every encoder slice and into the decoded row store. The slice check fails
  when a word is offered after the word with ``code_last`` has been taken and
  before the slice's next ``enc_start`` (section 8.6). The store check fails
  when a decoder slice whose row started with ``dec_no_prev`` set is offered
  a previous-row word before its ``dec_done`` (section 8.9). Only
  ``tb/run_bench.sh`` builds these checks, since they bind into the units.

On the frozen RTL all 12 runs of ``tb/run_bench.sh`` pass with both kinds
of check (12 passed, 0 failed). The sign-off function checks
(``--only function``) pass with the read record: design 14 of 14 items,
bench 16 of 16, gatesim 24 of 24 from three random starts and all ones on
both netlists, and coverage with 2068 of 2068 lines and 981 of 981
branches. Each check was seen to fail on a copy of the RTL that carries its
mutant, made by the edits of ``make mutant-proofs``, as the following table
gives.

=============================  =====================================================
Copy of the RTL                Outcome
=============================  =====================================================
``up_active_always`` (16)      the store check fails in 10 of the 12 runs, at decoder
                               slice 1 (``workload`` and ``capacity`` pass); in the
                               sign-off mutant check the read record fails ``basic``
                               with 2 reads of never-written words, the first at
                               address 80 of decoded macro 5
``carry_final_at_word_end``    the slice check fails in ``lost_late`` and ``random``,
(106, every slice)             at encoder slice 0 both times
=============================  =====================================================

The sign-off mutant check alone (``--only mutants``, on the frozen RTL and
the bench with the read record) then caught 30 of 30 mutants over all
modules and 18 of 20 in control logic, with one more proved equivalent by
the check itself. This is the Read record column of the first table. Mutant
16 was caught in ``basic``, and 99 and 106 survived. The mutant check of the
function run gave the same figures and survivors.

The following table gives the outcome of each survivor of the Slices 8 column.

======  ===========  ==================================================================
Mutant  Outcome      Evidence
======  ===========  ==================================================================
16      caught       the sign-off mutant check alone, 30 of 30 and 18 of 20, caught in
                     ``basic`` by the read record; the store check as well, in RTL runs
99      undecided    the slice under the rules of section 8.5, below: no answer from the
                     equivalence checker in 515 s, nor from ABC in 1800 s
106     caught in    the slice check, in ``lost_late`` and ``random``; a survivor of the
        RTL runs     sign-off mutant check, which cannot bind the check into its netlist
======  ===========  ==================================================================

Mutant 99 is not reached in the 12 runs, and no rule of the specification
tells it apart, since a carry register loaded during a flush is read only
into a packer that is cleared before it is sent. It was therefore compared
in the encoder slice with the raw row store's rules of section 8.5 of the
specification on its inputs (``tb/encoder_slice_env.v``): a row starts only
on an idle slice and brings ``ceil(width / 21)`` words. Without these rules
the slice takes a word past the row end, as the random simulation above
showed. The following table gives the results, all with ``scan_en`` low.
The equivalence checker starts from two cycles of ``reset`` with the
unreset flops equal on both sides, and ABC from a start of zeros.

====================================  ==============  =======  =========================
Search                                Verdict         Wall     Threads
====================================  ==============  =======  =========================
equivalence checker, mode reset       undecided       515 s    2
ABC property-directed reachability    undecided       1800 s   1
bounded search, ``code_abort``        not equal,      1 s      1
without its overflow term             frame 2
bounded search, mutant 106            no answer,      300 s    1
                                      12 frames
====================================  ==============  =======  =========================

The equivalence checker pairs the carry registers by name, and they do
differ. ABC's signal correspondence left 865 of the miter's 2528 flops,
and the reachability search had reached frame 17 when its budget ended.
For ABC the harness turns each flop behind a clock gate into a flop
with the gate's enable, which is what the ICG does when its enable settles
while the clock is low. ``make mutant-slice-proofs`` runs the search, and
``make mutant-slice-proofs-selftest`` requires the bounded search to find
the changed ``code_abort``, which shows at a port two cycles after a row
starts. Mutant 106 needs a row of at least 11 pixels and about 20 cycles,
which the bounded search did not reach. The first miters of this harness
masked the bits at which the golden side was 0, so that no difference
could be found in them. The selftest showed it, and those results were
discarded. Mutant 99 therefore stays undecided, and a survivor of the
sign-off mutant check.

9 Cases of the second review
============================

The HDR Deinterleaver Design Review, section 2, lists five cases found by
a second reading of the plan. Each has a directed check, run on the frozen
RTL in run 08. The following table gives the check of each case and its
result.

====  ==========================================  ==========================================  ======
Case  Check                                       What it requires                            Result
====  ==========================================  ==========================================  ======
S1    ``lost_late``, first part: camera 0, two    31 S rows sent, ``long_missing`` and        pass
      frames of 16 lines at 64 pixels, S row 5    ``medium_missing`` unchanged in the
      of frame 0 never sent                       block's status, every triplet exact,
                                                  frame 1's line 5 from frame 1's rows
S2    four-state check, stopped-clock series:     ``egress_valid`` low from core cycle 3,     pass,
      ``clk_ingress`` stopped from power-on       the core reset entered and left on both     8 seeds
      with the ingress side's acknowledge low,    requests before ``clk_ingress`` starts,
      ``rst_ingress_n`` low, ``rst_core_n``       every output known after the release
      released after 40 core cycles and
      requested again for 10 cycles 20 cycles
      later, ``clk_ingress`` started at core
      cycle 100 and its reset released 32
      cycles later; ``core_reset``, third
      part, a core reset with ``clk_ingress``
      stopped after traffic
S3    ``lost_late``, last part: camera 0 L rows   ``overflow_drops`` up by 1,                 pass
      0 and 1 at 1920 with the pool one block     ``long_missing`` up by 1 (S row 0), S row
      short for row 0, S rows 0 and 1 at once     1 exact
S4    ``lost_late``: the last four lines of a     ``ingress_ready`` lowered (2604 ingress     pass
      frame of 8 lines as S rows only, back to    cycles at 1920), no L or M flag, every
      back at the full ingress rate, at 256 and   triplet exact
      at 1920 pixels
S5    ``lost_late``, second part: camera 2 M row  ``medium_missing`` up by 1 and              pass
      6 too short, its L row good                 ``long_missing`` unchanged; the row's
                                                  beats carry ``medium_missing`` alone
====  ==========================================  ==========================================  ======

The S1 to S5 outcomes are stated twice: by the scoreboard against the
bench's reference, and by the counter deltas of the block's own status
packets, so that a reference that shared the block's fault could not hide
it. The checks were seen to fail on copies of the RTL with a fault put in
(run 08). None of these copies is part of CI except the first.

=========================================================  ==============================================
Copy of the RTL                                            Outcome
=========================================================  ==============================================
``ingress_fifo.v``: the reset entry without the            stopped-clock series fails on all 8 seeds at
``rst_ingress_n``-low acknowledgement                      the second core reset request, which is never
                                                           entered. This copy is ``check-x-selftest``.
                                                           Before the second request was added, the
                                                           series failed on seed 4 only.
``decoded_row_store.v``: older rows never retired by a     ``lost_late`` fails at camera 0 line 6, L and
lookup                                                     M flagged missing
``aligner.v``: a beat never waits for its partners'        ``lost_late`` fails at camera 0 line 6 on the
words                                                      L and M pixels
``decoded_row_store.v``: a lookup never waits for a        ``lost_late`` fails in the ring wrap (camera 0
stored partner                                             line 0) and at the overflow of row 0
=========================================================  ==============================================

The end-of-frame part of S4 was not reached by the aligner copy, which
failed earlier in the run, so no copy was seen to fail on that part alone.


10 Clear-on-read counters
=========================

The counter mode (COUNTER_MODE and clear-on-read packets) is verified on
the RTL and testbench in ``rtl/`` and ``tb/``. Releases 1.2 and 1.3 carried
the same changes as patches (``eco/rtl.patch`` and ``eco/tb.patch``), which
commit d0307b4 applies to copies under ``build/eco1``. The status scoreboard takes the packet mode with each
request and keeps it for both beats. A packet in mode 1 moves the bench's
counts down by what it reported, so every event must be reported by
exactly one packet. ``peak_blocks`` after a mode-1 packet must be at least
the blocks in use at that packet's beat 1 load. A packet that a CONTROL
clear meets while it waits may be formed on either side of the clear, and
this is the only new use of the bench's slack. A unit check,
``status_unit_checks``, is bound into ``status_unit`` in the RTL runs of
``tb/run_bench.sh``. It models the counters, the mode, the request queue
and both beat loads cycle by cycle, compares every beat, and reports a
packet formed in two modes.

The sign-off bench allows twelve runs, so the nine counter-mode scenarios run in
sequence after ``config_status`` (``+test=config_status
+then=counter_mode``), each from a power-on reset and with its own
watchdog and end-of-run checks. Each also runs alone as ``+test=NAME``.
The following table lists them.

======================  ====================================================================
Scenario                Stimulus and checks
======================  ====================================================================
``clear_on_read``       the reference model's case: every event counter over 5 packets in
                        mode 1, each packet equal to the model and the packets summing to
                        its totals
``load_cycle_events``   order errors and discarded beats in most cycles with 60 requests and
                        random ``egress_ready``, so events fall in the load cycle of each beat
``mode_in_packet``      mode writes before and after a request in one configuration packet
``mode_waiting``        mode writes while beat 0 waits on a low ``egress_ready``, and merged
                        and queued requests with mode writes between them
``control_read``        CONTROL one or two commands behind a request, so the clear falls in
                        the load cycle of each beat
``saturation_mode1``    65,540 stray beats between two reads in mode 1, reported as 65,535,
                        then 3 more, reported as 3
``peak_restart``        rows retired while requests follow each other, each ``peak_blocks``
                        equal to the blocks in use at the previous beat 1 load
``mode_reserved``       writes to 0x02 with data 2, 0x80000001, 3 and 0x100 in both modes are
                        configuration errors and keep the mode
``mode_resets``         core reset and ingress reset alone, each with the FIFO full, a row in
                        progress and a status packet pending, then a status request and a
                        mode write as the first beats after each reset
======================  ====================================================================

Each scenario reaches the case that it is written for, or the run fails.
The checks were seen to fail on ten faulty copies of the patched RTL, one
fault at a time. The chained run fails under each of them with the unit
check bound, and under nine of them with the scoreboard alone.

=====================================================  ==============================
Fault in the patched RTL                               First failing scenario
=====================================================  ==============================
Beat 1 cleared by the mode at its load                 ``mode_in_packet``
Read clears without keeping the load-cycle event       ``load_cycle_events``
``peak_blocks`` restarts from 0                        ``peak_restart``
A request joins a waiting packet in any mode           ``mode_waiting``
Core reset keeps the mode                              ``mode_in_packet``
Reserved bits of 0x02 ignored                          ``config_status``
A read wins over a CONTROL clear of the same cycle     ``control_read`` (unit check
                                                       only)
Beat 1 counters cleared at beat 0's load               ``clear_on_read``
Saturated counter not cleared by a read                ``saturation_mode1``
``peak_blocks`` never restarts                         ``peak_restart``
=====================================================  ==============================

The sign-off of release 1.2 (run 18, whole sign-off) passed the bench,
its coverage, the gate-level runs of the patched netlist and the ECO's
netlist, and the mutant bars, with the same two survivors as release 1.1
(99 and 106, section 8.3). The earlier sign-off of run 17 ran a bench copy
made before the scenarios were chained, so its coverage missed the mode
lines of ``status_unit``; its function figures are not used.

The following weaknesses remain:

- A read that wins over a CONTROL clear in the same cycle is found only by
  the bound unit check, which the sign-off bench and the gate-level runs
  do not carry.
- The chain stops at its first failure and shows only the first scenario
  that catches a fault. A failure of the unit check ends the run with an
  error line and no ``BENCH FAIL`` line, which ``tb/run_bench.sh`` counts
  as a failure.
- The macro model keeps its record of written words across the chain's
  restarts, so a read of a word written only in an earlier scenario is
  not reported.
- Saturation in mode 1 is driven on ``discarded_beats`` alone.
- From release 1.3's bench (commit e78fd9a) the bench follows the
  discards of an ingress reset with traffic held in the core. It accepts
  that any of the last 17 beats taken was discarded (16 in the FIFO and
  one waiting in the splitter), and a cut S row must come out completed
  with fill beats. The bound of 17 counts the beat waiting in the
  splitter, which is discarded with the FIFO's beats (HDR Deinterleaver
  Interface, section 4). The same bound is 16 for a reset with no traffic
  held.
- An L or M row cut by an ingress reset with traffic held, and commands
  among the held beats, are not driven. The bench fails such a run rather
  than predicting it.
- Both resets of ``mode_resets`` last long enough for the flush to end
  inside the reset, so the rise of ``ingress_ready`` within 12 cycles after
  a one-cycle reset with the FIFO full is not checked.
- ``discarded_beats`` after a held ingress reset is checked within the
  17-beat range only. A copy of the RTL whose ingress reset did not
  discard the FIFO failed ``mode_resets`` on the rise of
  ``ingress_ready``, while the old ``mode_resets``, ``ingress_reset`` and
  ``core_reset`` passed it.
- The request that joins a waiting packet right after an ingress reset,
  which the earlier ``mode_resets`` drove, is no longer driven. Line and
  branch coverage stayed at 100%.

11 Reset overlap, rows out of order and lost line-0 rows
=========================================================

Fourteen runs of the chain check the reset handshake when requests meet, the lookup of a
row stored behind a newer one, the frame numbers after lost rows, the
bounds that L and M rows give each other, the rings when S rows are lost
and the frame flags of dropped rows. They run in
sequence after ``ingress_reset`` (``+test=ingress_reset +then=recovery``),
each from a power-on reset, and each also runs alone as ``+test=NAME``. The
following table lists them.

=============================  ===================================================================
Run                            Stimulus and checks
=============================  ===================================================================
``reset_overlap``              two one-cycle ingress reset requests, the second 3.4 to 6.9 ns
                               after the first in steps of 0.1 ns, and a core reset of 16 core
                               cycles with a one-cycle ingress request from 2.4 ns before to
                               0.8 ns after the core request ends; after each point a WIDTH
                               write and camera 2's L, M and S rows of line 0 as soon as
                               ``ingress_ready`` is high. ``ingress_ready`` must not fall again
                               without a request, the S row must leave with its own pixels and
                               no flag, and ``ingress_ready`` must rise within 16 ingress cycles
                               of the last port release
``row_inversion``              L rows of lines 0, 9, 10, 1 and 2 on camera 1 and the same M rows
                               on camera 2, then the S rows of lines 0 to 2. The S row of line 2
                               must take the stored row 2, and the S rows of lines 3 to 9 their
                               rows once the streams go on
``lost_line_zero_long``,       five frames of lines 0 to 3 on camera 0 with a new image in every
``_medium``, ``_short``        frame, and row 0 of one exposure not sent in frame 2. Frames 0, 1,
                               3 and 4 must be exact with no flag. In frame 2 an exposure may be
                               flagged missing but never takes a row of another frame. After a
                               core reset, four frames of 18 lines with the stagger of the
                               specification and the same row 0 lost in frame 2: frame 3 must
                               take its own partners with no flag
``frame_error_order``          M row 0 of camera 3 too short and dropped ahead of the L and S
                               rows of line 0, then lines 1 and 2. ``frame_error`` must be set on
                               all three S rows, and clear on the next frame
``double_line_zero``           camera 3, WIDTH 20, five frames of lines 0 to 3 sent L, M, S by
                               line. Three cases, each after a core reset: the M and S rows of
                               line 0 of frame 2 not sent, the L and S rows instead, and no S
                               row in frame 2 with M row 0 of frame 3 not sent. Frames 0, 1, 3
                               and 4 must leave with their own partners and no flag, and frame 2
                               with its own partners or flagged missing
``stagger_line_zero``          camera 1, WIDTH 28, three frames of 18 lines with the stagger, the
                               L row of line 0 of frame 2 not sent, then after a core reset the
                               M row instead. No S row of frame 1 may carry ``frame_error``, and
                               every S row of frame 2 must
``lost_short_rows``            camera 2, three cases after core resets: five frames of 4 lines
                               with S rows 2 and 3 of frame 2 and S row 0 of frame 3 not sent,
                               five frames of 3 lines without S row 2 of frame 2 and S row 0 of
                               frame 3, and six frames of 3 lines without any S row of frame 2
                               and S row 0 of frame 3. Every S row sent must take its own
                               frame's L and M rows with no flag
``lost_rows_random``           see below. Every S row sent takes the L and M rows of its own
                               frame or flags them missing, flags a partner that was not sent,
                               and takes both partners with no flag when its frame and the one
                               before lost no row
``lost_partner_rows``          camera 0, three cases after core resets: five frames of 5 lines
                               with L rows 0 and 1 and S row 0 of frame 2 not sent, the same
                               with the M rows, and five frames of 4 lines with the L case and M
                               row 0 of frame 3 not sent as well. Frame 2 must never flag the
                               exposure that lost nothing, and flags the lost one at line 1. In
                               the first two cases frame 3 must be exact. In the third, frame 3
                               takes its own L rows and its own M row of line 1, which follows
                               the M stream that its S row of line 0 brought to frame 3, flags
                               M missing at line 0 and never takes an M row of frame 2, and
                               frame 4 is exact
``lost_short_rows_stagger``    three cases after core resets, five frames each with the stagger:
                               camera 3, WIDTH 20, 16 lines; camera 3, WIDTH 16, 14 lines;
                               camera 1, WIDTH 36, 15 lines. The S rows of lines 2 to the last of
                               frame 2 and S row 0 of frame 3 are not sent. Every S row sent must
                               take its own frame's L and M rows with no flag
``restart_line_zero``          five cases after core resets, sent L, M, S by line: camera 2,
                               WIDTH 36, five frames of 4 lines, S row 0 not sent in the first
                               two frames; camera 1, WIDTH 44, seven frames of 3 lines, S row 0
                               not sent in the first three; camera 3, WIDTH 52, M row 0 not sent
                               in the first three of six frames of 3 lines, and in the first
                               seven of nine; camera 0, WIDTH 24, L row 0 not sent in the first
                               four of seven frames of 5 lines. The S rows of a stream that has
                               not started are sent and must leave nothing; beside a partner that
                               has not started, S rows flag it missing; every other S row must
                               take its own frame's partners with no flag
``lm_bound``                   camera 3, four cases after core resets with WIDTH 16, 28, 44 and
                               64: lines 0 to 2 sent L, M, S, then the L rows of lines 1 and 3
                               (both out of order, the first starting L's next frame), the M row
                               of line 3 and the S row of line 3. Lines 0 to 2 must be exact, and
                               the S row of line 3 must take the M row of line 3 with
                               ``frame_error`` and L flagged missing
=============================  ===================================================================

The rows of the last three runs are sent L, M, S by line with a new image
seed for each frame, after a WIDTH write of 20 to 64 pixels, and each S row
is checked against an outcome planned from the rows sent. In frames that
lost rows, a partner that was sent may come out flagged missing, and
``frame_error`` may take either value where it depends on such a drop.
Otherwise every flag is planned.

``lost_rows_random`` runs ``+loss_cases`` case seeds (16 by default) from
``+seed`` up, and the chain's entry in ``design.json`` fixes them at 1 to 16.
Each case seed picks a camera and a width, and sends twelve frames of 3 to 6 lines in the order above, then
after a core reset twelve frames of 13 to 16 lines with the stagger. From
frame 2 on, each row of line 0 is lost with a chance of 0.3 and each other
row with a chance of 0.1, drawn from the case seed alone, so a case gives
the same rows alone and in the chain. A frame that lost no row and follows
one that lost none must be exact with ``frame_error`` clear. The one
exception is ``frame_error`` when the frame four before had a drop and the
frame two before lost all three rows of line 0, since only a row of line 0
clears the 2-bit frame flag.

The first six runs fail on the RTL of release 1.3 (commit d0307b4 with its
patches), which has the faults that they are written for (run 21).
``double_line_zero`` and ``stagger_line_zero`` fail on the tag splitter of
release 1.4 (144 and 498 errors) and pass on the current one, and the
staggered parts of the ``lost_line_zero`` runs pass on both (run 23).

``lost_short_rows``, ``lost_rows_random`` and ``lost_partner_rows`` fail
on the tag splitter of release 1.5 with 346, 617 and 242 errors (run 27).
``lost_short_rows_stagger``, ``restart_line_zero`` and ``lm_bound`` fail on
the RTL of candidate 1.7 (commit 30fdbc5) with 494, 264 and 80 errors: 42
S rows take dropped partners in the first, 21 S rows take the partners of
another frame or flag a stored one missing in the four cases of lost S
and M rows of the second (the case of lost L rows passes), and the S row
of line 3 flags its stored M partner missing in all four cases of the
third (run 29). All fourteen runs of the chain pass on the current RTL,
and ``tb/run_bench.sh`` runs 12 of 12 to ``BENCH PASS`` (run 29).

The following weaknesses remain:

- ``reset_overlap`` sweeps the offset between the requests at one phase of
  the two clocks, and no other clock ratio is driven. The simulation has
  no metastability, which could add a cycle at each synchronizer.
- ``row_inversion`` sends no S rows of lines 10 to 12, since two rows of
  line 10 are then stored and the partner would be ambiguous.
- The new runs request no status packet, so their counters are not
  checked, and ``frame_error`` in frame 2 of ``lost_line_zero`` is not
  checked.
- Only ``lost_rows_random`` loses rows of line 0 in frames other than
  frame 2. A pool overflow of an M row ahead of the L row of line 0, and
  the usual order with the L row of line 0 ahead of the dropped M row, are
  not driven.
- No run sends frames of more than 16 lines with a run of lost S rows.
  Specification 4.2 states that the partners' rings then overflow once
  the S rows of four or more lines in a row are lost; that figure comes
  from the ring count, not from a run.
- The rows that the row tracker retires by their order are checked only
  through the S rows that come out. No run checks on its own that a
  first beat facing a full ring waits while a row can be retired, nor a
  probe that meets an S row of its camera on its way.
- ``lost_rows_random`` does not allow the partner of another frame that
  section 2.5 of the specification allows after a loss that looks like a
  longer stagger. A seed that meets that case will fail.
- An L or M row that arrives after its own S row, against the order that
  the specification requires, starts the next frame of its stream, so the
  rest of that stream's frame comes out missing. No run sends one.
- Frames of 12 lines or fewer with the full stagger break the limit of the
  specification (section 2.1). A lost L row of line 0 is then not seen at
  line 1 and stays an order drop of the previous frame. No run drives it.
- No run changes WIDTH between frames while an L or M row of line 0 is
  lost, so the width taken at a frame start without line 0 is not checked.
