=====================================
HDR Deinterleaver Specification
=====================================

1 Design
========

The HDR deinterleaver (top module and sign-off level ``hdr_deinterleaver``)
is the camera front end of an automotive vision processor. It receives the
staggered-HDR row stream of up to four 1920-wide RAW12 sensors, in which
long (L), medium (M) and short (S) exposure rows of each camera arrive
interleaved. Every L and M row is compressed losslessly into a shared SRAM
pool as it arrives. Each row is rebuilt shortly before the S row of the same
line arrives, and the block then sends L/M/S triplets, four pixels a beat,
to the HDR merge of the image signal processor.

The block is one flat level on ASAP7 with the SLVT cells removed, clocked at
1.1 GHz, with 25 SRAM macros. Data moves from west to east. Ingress beats
cross from the receiver clock into the core clock through an asynchronous
FIFO. The tag splitter checks the stagger order and steers the rows. L and M
rows are written into the raw row store, compressed by the encoder slices into
the compressed pool, rebuilt by the decoder slices into the decoded row store,
and merged with the S row by the aligner.

The ports, tags, registers, flags and the outcome of every collision are
given in the HDR Deinterleaver Interface document. This document gives the
function, the sizes and their margins, and the internal organisation.

1.1 Main figures
----------------

The following table lists the main figures of the block.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Core clock ``clk_core``            1.1 GHz (909 ps)
Ingress clock ``clk_ingress``      700 MHz (1428 ps), asynchronous
Scan shift clock                   100 MHz on both clock ports
Row width                          16 to 1920 pixels, a multiple of 4
Pixel                              12-bit RAW
Ingress peak                       4 pixels at 700 MHz (2.8 Gpixel/s)
Slices (``SLICES``)                8 (4 encoder and 4 decoder slices)
Codec rate                         1 pixel a cycle in each slice
Short-beat latency                 at most 10 core cycles
SRAM macros                        23 x ``fakeram7_256x256``, 2 x ``fakeram7_128x64``
Corner for timing                  SS, 0.63 V, 100 C with 5% OCV, hold also at FF
=================================  ==========================================

2 Operation
===========

2.1 Streams and stagger
-----------------------

A stream is one exposure of one camera, so there are 12 streams: 8 L/M
streams and 4 S streams. The stream number of an L/M row is
``2 * camera + exposure`` with exposure 0 for L and 1 for M.

Each camera sends, for each line, an L row, an M row and an S row. The L row
of line ``n + 12`` and the M row of line ``n + 4`` arrive around the S row of
line ``n``, so at the start of a frame the first 8 line times carry L rows
only and the next 4 carry L and M rows. The block needs no configuration of
the stagger. It only requires that the L and M rows of a line arrive before
its S row, and that the L and M rows of line 0 of a frame arrive after the
S row of line 0 of the previous frame, so the stagger is shorter than a
frame. Rows of different cameras may interleave in any order, but a row
is contiguous on the stream.

2.2 Row checks
--------------

The tag splitter keeps, for each stream, the line of its last row, a 2-bit
frame number and the width that applies to the current frame. Every row that
starts and is not ignored sets its stream's last line, whether it is
accepted or not. A row is accepted when its first beat carries ``first``,
its line is the last line plus 1 or is 0, and exactly ``width / 4`` beats
arrive with ``last`` on the final one. A row of line 0 starts a new frame of
that stream at its first beat, also when it is then dropped (short, long or
cut). Frame numbers are 0 after a core reset, so the first frame after it
is frame 1.

The frame of a row follows from the order of section 2.1. The L and M rows
of a line arrive before its S row, and the L or M row of that line in the
next frame arrives after it. So, once the S row of frame ``f`` and line
``n`` has started, every L or M row of the camera lies after ``(f, n)``, and
once the L or M row of ``(f, n)`` has started, every other row of the
camera lies after ``(f - 1, n)``. A row of line 0 lies in a later frame than
its stream's last row, and any other row in the same frame or a later one.
Applied to where the camera's three streams stand, each with its frame
number and last line, these give three lower bounds, and every row that
starts and is not ignored takes the lowest frame that all of them allow,
one to three frames on or none. A stream that lost rows, its line 0 among
them, therefore joins the frame that the camera's other streams show with
its first row that arrives. A row that moves its stream to a new frame
takes the width from the WIDTH register. Only streams that have started a
row of line 0 since the core reset give a bound.

A row also bounds the camera's other streams. A stream that stands below
that bound is brought to it, with the row's line as its last line and the
width from the WIDTH register. After an S row of ``(f, n)`` this is an L or
M stream in a frame before ``f``, which is brought to ``(f, n)``. After an L
or M row of ``(f, n)`` it is a stream two or more frames before ``f``,
which is brought to ``(f - 1, n)``. A stream that has not started a row of
line 0 since the core reset is brought forward as well, though it gives no
bound. The frame numbers of a camera's three streams so never lie more than
two apart, which the 2-bit numbers can tell.

An L or M row that starts a new frame of its stream without following its
last line is still out of order and dropped, and its frame error goes to
the new frame. An S row out of order is sent and counted. Only a row of
line 0 clears a frame flag.

The following table lists the row errors and their outcome.

==============================  ============================  ===================================
Error                           L or M row                    S row
==============================  ============================  ===================================
Line out of order               dropped, flagged              sent, counted
``last`` before ``width / 4``   dropped, flagged              completed with fill beats, flagged
No ``last`` at ``width / 4``    dropped at the extra beat     extra beats discarded, counted
``first`` inside a row          row in progress dropped       row in progress completed, flagged
Ingress reset inside a row      row in progress dropped       row in progress completed, flagged
Beat without ``first`` outside  discarded, counted            discarded, counted
a row
==============================  ============================  ===================================

A dropped L or M row sets the frame error flag of its camera, and the next
row of that stream is coded without the previous line. A fill beat carries
zero S pixels and the partners' L and M pixels. While the splitter inserts
fill beats it reads nothing from the FIFO.

2.3 Compression
---------------

Every accepted L and M row is compressed losslessly by one encoder slice at
one pixel a cycle. Encoding of a row starts only after the previous row of
the same stream has been completed or dropped, so the encoder always knows
whether the previous line exists. An encoder may start a row as soon as its
first raw word has been written, and it never overtakes the words written.
The codec is defined in section 3.

2.4 Pool and rebuild
--------------------

Each L/M stream owns a chain of 24-word blocks in the compressed pool, and
its compressed rows are packed into the chain one after another, each row
starting on a new 256-bit word. A row whose next block cannot be allocated is
dropped. The stream's chain is then cut back to the row's first word, the
blocks taken for it are returned, its frame is flagged and the next row of
that stream is coded without the previous line. The encoder never waits for
a block.

The rows of each stream are rebuilt in order by the decoder slices into the
decoded row store, which holds two rows of each stream. A row is rebuilt as
soon as a slot of its stream is free. A slot is free once the aligner no
longer needs its row and the next row of the stream has been rebuilt from it
or was dropped. A block returns to the free list as soon as the decoder has
read its last word. The aligner no longer needs a row once the S row of the
same line has left the aligner (``row_finished``), once a later S row's
lookup has retired it, or once the order of the rows shows that no S row
still to come can take it (section 2.5).

2.5 Alignment
-------------

When the first beat of an S row of camera ``c``, line ``n`` and frame ``f``
arrives, the aligner looks for the L and M rows of that camera with the same
line and frame. For each exposure it retires the stream's rows that are older
than ``(f, n)``, oldest first, up to the first row that is not older, so a
row two frames apart that arrived after a newer row is kept. Retiring frees
the decoded slots and so lets later rows be rebuilt. Accepted rows of a
stream can go back in line within a frame, when rows out of order set the
last line, so a row can be stored behind a newer one. If the first row that
is not older is newer than ``(f, n)`` and a later row of the stream has line
``n`` and frame ``f``, the rows ahead of that row are retired as well and it
is the partner.

Rows are also retired by their order alone. Once the L or M row of ``(f,
n)`` has started, the S row of ``(f - 1, n)`` has arrived or is lost
(section 2.2), so no S row still to come can take a row of the camera at
``(f - 1, n)`` or before. The row tracker retires such a row at the head of
a ring as soon as the camera has no S row between the splitter's output
register and the end of its alignment, since only such a row could still
take it. It takes the bound from the last row opened on the stream and from
the first beat of an L or M row of the camera that waits at the raw row
store. A first beat that finds its stream's ring full waits there while the
tracker can retire a row in this way, and it is dropped as an overflow only
when no row can be retired.

A lost S row therefore costs its own line only, as long as the partners'
rings can hold the rows that its loss keeps (section 4.2). Lost rows
of any stream, line 0 among them, cost at most the partners of their own
frame, which are flagged missing, and from the next frame on every S row
takes the partners of its own frame (section 2.2). An S row never takes a
partner of another frame, except in the two cases at the end of this
section. Then:

- if the partner row is stored, being encoded, being rebuilt or rebuilt, the
  aligner takes its pixels, waiting where a pixel has not been rebuilt yet
  (the partner is late);
- if the partner was dropped, was never received, or has another width, the
  exposure is flagged missing for the whole S row and its pixels are zero.

The two cases in which an S row can take a partner of another frame are
those that no rule can tell from the rows that arrive. The first is two
frames four apart, which the 2-bit frame number cannot tell. The second is
a loss that leaves the rows in an order that a longer stagger of the frame
before also gives. For example, in frames of three lines sent L, M, S, the
loss of the S rows of lines 1 and 2, the next frame's S row 0 and both
partners of its line 1 leaves the same rows as a stagger of two lines with
none lost, so that S row of line 1 takes the L and M rows of line 1 of the
frame before.

A lookup is answered only once each partner is DECODING, DECODED, DROPPED
or absent, because a row still being received or encoded can yet be dropped
and the flags of an S row never change inside it. The aligner never waits
for a missing partner. While it waits for a late one
it reads nothing more from the splitter, which lowers ``ingress_ready`` once
the FIFO is full. The aligner holds word 0 of the next L and M row of every
camera, loaded as soon as that row has been rebuilt that far, so the first
beat of an S row needs no SRAM read.

Frame numbers are compared modulo 4. A row whose frame number is one behind
the S row's, or two apart, is older. One ahead is newer. Within a frame the
line decides.

2.6 Egress
----------

Triplets leave as 144-bit beats of four ``{S, M, L}`` pixel groups with a
20-bit tag. Status packets of two beats are sent on request between triplet
rows, never inside one. The egress stage holds two beats and drives the ports
through a 2:1 multiplexer, so it sends a beat in every cycle in which
``egress_ready`` is high.

2.7 Resets
----------

Each reset port is synchronized in its own domain. The core cannot enter
reset while the ingress port may still accept a beat, so a core reset first
asks the ingress side to stop and waits for its acknowledgement, as section
6.3 describes. A core reset clears the pool, the descriptors, the slices, the
counters and the registers, COUNTER_MODE among them. An ingress reset alone
cuts the row in progress and keeps the core state. After either reset the splitter discards beats
until the next ``first``, and after a core reset each stream is accepted
again from its next line 0, because the previous lines are gone.

3 Codec
=======

3.1 Prediction
--------------

Pixels of a row are ``p[x]`` for ``x`` from 0 to ``W - 1``. The previous row of
the same stream is ``u[x]``. When the row is coded without the previous line,
``u[x]`` is 0 for every ``x``. The neighbours of pixel ``x`` are
``a = p[x - 1]``, ``b = u[x]`` and ``c = u[x - 1]``, with ``a = c = u[0]`` at
``x = 0``. The prediction is the median edge detector:

============================  ==================
Condition                     Prediction
============================  ==================
``c >= max(a, b)``            ``min(a, b)``
``c <= min(a, b)``            ``max(a, b)``
otherwise                     ``a + b - c``
============================  ==================

The prediction always lies between ``a`` and ``b``, so it needs no clamp.

3.2 Mapping
-----------

The residual is ``e = (p[x] - pred) mod 4096``, read as a signed value from
-2048 to 2047. It is mapped to ``m = 2e`` for ``e >= 0`` and ``m = -2e - 1``
otherwise, a 12-bit value.

3.3 Rice parameter
------------------

The parameter of pixel ``x`` uses mapped values at least two pixels back:

``k[x] = min(11, max(0, bitlength(m[x - 2] + m[x - 3]) - 2))``

where ``bitlength(0)`` is 0 and ``m`` of a negative index is 0. A decoder
therefore knows ``k[x]`` before it has finished pixel ``x - 1``.

3.4 Codes
---------

With ``q = m >> k``, a value with ``q < 12`` is sent as ``q`` zero bits, one
bit set to 1, and the ``k`` low bits of ``m``, least significant first. A value
with ``q >= 12`` is escaped: 12 zero bits followed by the 12 bits of ``m``,
least significant first. A normal code takes ``q + 1 + k`` bits, at most 23 (20 in practice, since ``q`` can reach 11 only for ``k`` up to 8),
and an escape takes 24.

3.5 Packing
-----------

The codes of a row are concatenated in pixel order into a bit stream, and bit
``j`` of the stream is bit ``j mod 256`` of word ``j / 256``. A row starts at
bit 0 of a new word, and the unused bits of its last word are zero. The length
of a row is ``ceil(bits / 256)`` words, at most 180 for 1920 pixels. A row of
1920 pixels at 2:1 is 45 words.

3.6 Row start state
-------------------

A row is coded without the previous line when it is line 0, when the
previous row of its stream was dropped or not accepted, when the previous
row's line is not this line minus 1, or when it is the first row of its
stream after a core reset. The flag is stored in the row's descriptor.

4 Memories
==========

The memories are ASAP7 fake RAMs with one read/write port, a 218 ps read and
a typical-only view. A write replaces a whole word, so every store assembles
full words before writing.

4.1 Organisation
----------------

The following table lists the stores.

==================  ======  ====================  ==========================  ==============================
Store               Macros  Macro                 Organisation                Use
==================  ======  ====================  ==========================  ==============================
Raw row store       5       ``fakeram7_256x256``  21 pixels a word, 92 words  12 slots, 1104 of 1280 words
Decoded row store   6       ``fakeram7_256x256``  21 pixels a word, 92 words  16 slots, 1472 of 1536 words
Compressed pool     12      ``fakeram7_256x256``  128 blocks of 24 words      3072 words
Descriptors         1       ``fakeram7_128x64``   8 streams x 16 entries      start, length, row flags
Block links         1       ``fakeram7_128x64``   one entry a block           next block of a chain or free list
==================  ======  ====================  ==========================  ==============================

Pixel ``i`` of a raw or decoded word occupies bits ``12 i + 11`` to ``12 i``,
and bits 255 to 252 are zero. Pixel ``x`` of a row lies in word ``x / 21`` at
position ``x mod 21``.

Word ``w`` of raw slot ``s`` (0 to 11) lies in macro ``(s + w) mod 5`` at
address ``19 s + w / 5``. Word ``w`` of decoded slot ``s`` (0 to 15) lies in
macro ``(s + w) mod 6`` at address ``16 s + w / 6``. Decoded slots ``4c`` and
``4c + 1`` hold the L rows of camera ``c`` and slots ``4c + 2`` and ``4c + 3``
its M rows, so the L and M words that the aligner reads together always lie
in different macros.

Word ``w`` (0 to 23) of pool block ``b`` lies in pool macro ``w mod 12`` at
address ``2b + w / 12``, so consecutive words of a chain rotate through the
macros. A block is taken from the fresh counter or the free list when the
first word is written into it.

4.2 Sizes and margins
---------------------

A row of 1920 pixels takes 480 ingress beats, which is 754 core cycles at the
ingress peak, and 1920 core cycles to encode or rebuild. With L and M rows
only, a row arrives every 754 cycles and occupies an encoder for 1920, so
2.55 of the 4 encoders are busy on average. Every L or M pixel is encoded
once and rebuilt once, so 8 slices carry 4 L/M pixels a cycle (4.4 Gpixel/s)
against a peak of 2.55 pixels a cycle, a margin of 57% even if every row were
L or M, as at the start of a frame.

The slice count sets the size of the block. The following table gives the
synthesized standard cells at each count, from the synthesis runs of run 09, against the
85,000 planned. 8 is the even count nearest the plan, so 10 was not
synthesized. 6 slices would still carry the peak of L and M pixels, with a
margin of 18%.

=======  ====================  ==============  ===========
Slices   L/M pixels a cycle    Against 2.55    Cells
=======  ====================  ==============  ===========
6        3                     18%             78,536
8        4                     57%             89,547
=======  ====================  ==============  ===========

The raw row store holds the previous row of each of the 8 L/M streams, which
the next row's encoder reads, and 4 rows in flight, each from its arrival
until its encoder has read it. A row that finds no free
slot waits in the splitter, and ``ingress_ready`` falls when the FIFO fills.

The decoded row store holds two rows of each L/M stream: one that the aligner
and the next rebuild read, and one being rebuilt.

The pool bound follows from the rebuild rule. A row is rebuilt as soon as its
decoded slot frees, which is when the S row two lines earlier has left the
aligner, and a block is freed as soon as its last word has been read. The
pool then holds at most 11 L rows and 3 M rows of each camera. At 2:1 a row
is 45 words, so four cameras need ``4 x 14 x 45 = 2520`` words. Only the head
block and the tail block of each stream are partly used, which wastes at most
``16 x 24 = 384`` words. The total of 2904 words fits the 3072 words of the
pool with 168 words (5.5%) to spare. A stream whose rows compress worse than
2:1 over 14 lines fills the pool and loses rows.

The descriptor ring of a stream holds 16 rows, against at most 14 live rows
(11 stored, one being rebuilt, one held as the previous line, one arriving).
A row that finds its stream's ring full is dropped as a pool overflow.

A lost S row keeps its partners in their rings until a later S row's
lookup retires them, or until the row of the same line in the next frame
starts (section 2.5). A ring so holds at most one frame of rows whatever S
rows are lost, and in frames of up to 16 lines no row is dropped for lost
S rows. In longer frames, a run of lost S rows keeps the partners of each
of its lines until the next S row arrives. Once 16 rows of a stream are
kept, its next rows are dropped as overflows and the S rows that come
later flag them missing. With the stagger of section 2.1, the L ring holds
13 rows when no S row is lost, so this follows from the count when the S
rows of four or more lines in a row are lost. No run drives such frames.

5 Units
=======

5.1 Unit list
-------------

The following table lists the units. Each unit is one module in one file.
SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x256``,
``sram_128x64``, ``clock_gate`` and ``sync_cell``.

========================  ==========  ========  ================================================
Unit                      Count       Clock     Function
========================  ==========  ========  ================================================
``ingress_fifo``          1           both      16 x 65-bit asynchronous FIFO, reset sequence
``tag_splitter``          1           core      row checks, steering, registers, fill beats
``status_unit``           1           core      counters, frame flags, status packets
``raw_row_store``         1           core      word assembly, 12 slots, encode scheduling
``encoder_slice``         SLICES/2    core      MED prediction, Rice code, 256-bit packing
``pool_allocator``        1           core      chains, free list, descriptors, row tracking
``compressed_pool``       1           core      12 macros, one write and one read bus
``decoder_slice``         SLICES/2    core      one code and one pixel a cycle
``decoded_row_store``     1           core      16 slots, rebuild scheduling, aligner priority
``aligner``               1           core      L/M/S triplets, head words, partner lookup
``egress_stage``          1           core      two-entry output buffer, 2:1 port multiplexer
========================  ==========  ========  ================================================

The raw row store, the compressed pool and the decoded row store read a word
of their macros only after they have written it, since every read costs power.

5.2 Row tracking
----------------

The row tracker in the decoded row store keeps, for each L/M stream, a
16-entry ring of row records in arrival order. An entry is opened when the raw row store accepts
the row's first beat, with its line and frame, and passes through these
states:

==========  ==================================================================
State       Meaning
==========  ==================================================================
RECEIVING   accepted by the splitter, being received or encoded
STORED      encoded into the pool, descriptor valid
DROPPED     dropped by a row error, a pool overflow or a full ring
DECODING    being rebuilt into a decoded slot (the slot number is kept)
DECODED     rebuilt completely
==========  ==================================================================

Three pointers walk each ring: the write pointer, the decode pointer and the
align pointer. An entry is reused only once it has been retired, by a lookup,
by its S row leaving the aligner or by the order of the rows (section 2.5),
and is DECODED or DROPPED, since the decode pointer passes an entry
when its rebuild starts, not when it ends. Rows retired before they are
rebuilt are still rebuilt, because the next row predicts from them. The line, frame and state of every entry stand in
flip-flops, so that the aligner can compare them in one cycle. The start
block, start word, length in words, width and the no-previous-line flag stand
in the descriptor macro of the pool allocator (start block in bits 6:0,
start word in 11:7, length in 19:12, width in beats in 28:20 and the flag in
bit 29).

5.3 Encoding path
-----------------

The raw row store assembles 21-pixel words from the splitter's beats and
writes each full word, or the last partial word of a row, into the row's
slot. For each stream it queues accepted rows in order and starts the oldest
on a free encoder once the stream's previous row has been completed or
dropped. It then streams the row's words and the previous row's words to that
encoder. An encoder sends its compressed words to the pool allocator, which
gives each word its place in the stream's chain and writes it through the
compressed pool's write bus. At the end of the row the allocator writes the
descriptor, or on an overflow cuts the chain back and marks the row dropped.

A raw slot is released when its row was dropped, or when the next row of the
stream has been completed or dropped, or when the next row of the stream
starts without the previous line.

5.4 Rebuild path
----------------

The decoded row store starts the row at a stream's decode pointer on a free
decoder when the row is STORED, one of the stream's two slots is free and the
stream's previous row is DECODED. This holds even for a row coded without the
previous line, because two rows of a stream can share a block, and a reader
that reached the block's last word first would free it under the other. The pool
allocator then streams the row's words from the pool, following the block
links and freeing each block after its last word. The decoder reads the
previous row from the other slot and writes each rebuilt 21-pixel word into
the new slot, and the store counts the words written so that the aligner can
read a row while it is being rebuilt. A row coded without the previous line
reads nothing from the other slot. A DROPPED row at the decode pointer is
passed over.

5.5 Decoder loops
-----------------

The decoder has two loops that close in one cycle. The bit-pointer loop keeps
a window register aligned to the current code, counts its trailing zero bits
up to 12, adds ``k`` and shifts by the code length, with the refill bits
prepared one cycle ahead. The reconstruction loop computes ``min(b, c)``,
``max(b, c)`` and ``b - c`` one cycle early, so only two comparisons against
``a`` and a three-way select (``a + b - c + e``, ``a + e`` or ``b + e``)
remain between the pixel register and itself. The Rice parameter of pixel
``x`` depends on ``m[x - 2]``, so the parameter update is a two-cycle path.

5.6 Register decode
-------------------

The splitter decodes each beat of a configuration packet as one command in
the cycle in which it takes the beat, so commands take effect one a cycle in
stream order. The following table gives the decode of a register write.

=======  ============  ===================================  ==============================================
Address  Register      Accepted when                        Result
=======  ============  ===================================  ==============================================
0x00     WIDTH         data 16 to 1920, a multiple of 4     ``width_register`` in the splitter, in beats
0x01     CONTROL       always                               ``event_clear_counters`` when data bit 0 is 1
0x02     COUNTER_MODE  data bits 31 to 1 are 0              ``event_mode_write``, with data bit 0 on
                                                            ``event_mode_value``
=======  ============  ===================================  ==============================================

An accepted write also raises ``event_config_write``. A write that is not
accepted, a write to another address and an opcode other than 0 to 2 raise
``event_config_error`` and change nothing. The splitter holds only WIDTH.
COUNTER_MODE is held in the status unit (``counter_mode``), next to the
packet control that uses it.

The mode write leaves the splitter through the same event register stage
as the status request, so the status unit sees mode writes and requests in
stream order and never both in one cycle. A request therefore carries the
mode written by the last COUNTER_MODE write before it in the stream.

5.7 Status unit
---------------

The status unit holds the event counters, ``peak_blocks``, the frame flags
and the packet control. Each counter adds the step of its event (0 to 2 for
``overflow_drops``, 0 or 1 for the others) and saturates at 65535. A core
reset or ``event_clear_counters`` sets every counter and ``peak_blocks`` to
0 and wins over every other update of the cycle. ``peak_blocks`` otherwise
holds the largest ``128 - free_blocks`` seen since it was last cleared or
restarted.

The packet control has the following registers.

===================  ====  ==============================================================
Register             Bits  Function
===================  ====  ==============================================================
``counter_mode``     1     COUNTER_MODE, written by ``event_mode_write``
``request_pending``  1     a request is queued for the next packet
``pending_mode``     1     mode of the queued requests, that of the last of them
``status_valid``     1     a beat is offered to the egress stage
``second_beat``      1     the beat offered is beat 1
``packet_mode``      1     mode of the packet offered, for both beats
``packet_number``    11    packets sent since the core reset
===================  ====  ==============================================================

Beat 0 is loaded (``load_first``) when a request is queued and no beat is
offered. It registers the counters of that cycle and takes ``pending_mode``
into ``packet_mode``. Beat 1 is loaded in the cycle in which the egress stage
takes beat 0 (``first_taken``), so it can follow beat 0 by many cycles while
the egress stage is full or a triplet row is in progress. Beat 0 waits
(``first_waits``) while it is offered and not taken.

A request joins the packet being loaded, or the packet whose beat 0 waits
while no request is queued, when ``counter_mode`` equals that packet's mode.
The packet's mode is ``pending_mode`` in the load cycle and ``packet_mode``
while beat 0 waits. Any other request sets ``request_pending`` and writes
``counter_mode`` into ``pending_mode``. Queuing has priority over the
clearing of ``request_pending`` by ``load_first``, so a request that is
queued in a load cycle waits for the next packet. With ``counter_mode`` never
written, both modes stay 0 and a request joins exactly when it would have in
release 1.1.

A packet of mode 1 clears its counters as it reads them. In the load cycle of
beat 0 (``load_first`` with ``pending_mode`` set), each beat 0 counter takes
the step of its event instead of the sum. In the load cycle of beat 1
(``first_taken`` with ``packet_mode`` set), each event counter of beat 1 does
the same, and ``peak_blocks`` takes ``128 - free_blocks`` of that cycle. The
beat registers the values from before its load cycle, and an event of the
load cycle is kept for the next packet. ``free_blocks``, ``frame_error`` and
``packet_number`` are never cleared by a read, and a read never changes
``counter_mode``.

The egress stage takes and drops every beat while ``egress_hold`` is high, so
a pending packet either runs out into the held stage ahead of a core reset
or is cleared by the reset, which also clears the packet control, the
counters and ``counter_mode``. An ingress reset reaches the status unit only
as ``event_ingress_reset``.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

The following table lists the clocks.

===============  ========  ======================================================
Clock            Period    Domain
===============  ========  ======================================================
``clk_core``     909 ps    all units but the write side of the FIFO
``clk_ingress``  1428 ps   FIFO write side, ``ingress_ready``, reset synchronizer
===============  ========  ======================================================

In scan shift both clock ports run at 100 MHz and ``scan_en`` is high.

6.2 Crossings
-------------

The following table lists the clock domain crossings.

=================================  ============  ======================================
Crossing                           Scheme        Bound
=================================  ============  ======================================
FIFO write pointer, Gray           synchronizer  909 ps maximum delay, no hold check
FIFO read pointer, Gray            synchronizer  909 ps maximum delay, no hold check
FIFO storage words                 qualified     909 ps maximum delay, no hold check
Flush request and acknowledge      synchronizer  909 ps maximum delay, no hold check
Reset request count, Gray          synchronizer  909 ps maximum delay, no hold check
Served request count, Gray         synchronizer  909 ps maximum delay, no hold check
``rst_core_n``, ``rst_ingress_n``  synchronizer  909 ps maximum delay, no hold check
=================================  ============  ======================================

A FIFO word is written at least two core cycles before the synchronized
write pointer lets the core read it, so one core period bounds the storage
crossing safely.

6.3 Reset sequence
------------------

Reset ports are asynchronous requests, and all flip-flops have synchronous
resets. The sequence below keeps the FIFO pointers consistent, because no
pointer is ever cleared while the other side can see it.

1. The ingress side lowers ``ingress_ready`` while its own reset or a
   synchronized flush request from the core is active, and acknowledges the
   request once ``ingress_ready`` is low. Each ingress reset also steps a
   4-bit Gray count of reset requests in its first cycle, and
   ``ingress_ready`` stays low while that count differs from the served
   count that the core returns.
2. The core raises the flush request while its own synchronized reset or the
   synchronized ``rst_ingress_n`` is active, or while the synchronized
   request count differs from the served count. A core reset request also
   lowers ``egress_valid`` at once.
3. The core enters reset when the acknowledgement arrives, or when
   ``rst_ingress_n`` has been seen low for 8 core cycles, and stays in reset
   for at least 4 cycles and until its reset port is released.
4. While the flush request is active, the core reads and discards every FIFO
   entry. The pointers themselves are never reset, so they may start from any
   value.
5. While the acknowledged flush is up, the served count steps, one Gray step
   a core cycle, to the request count that the core sees. The core drops the
   flush request once both resets are released, the FIFO is empty, the
   acknowledgement is present and the served count has reached the request
   count. The ingress side raises ``ingress_ready`` after it sees the
   request fall and the served count equal to its own request count.

A reset request of one cycle of either clock is enough once the block has
been reset. At power-on the flip-flops of the sequence start at any value,
and a handshake left half done must first run out, so ``rst_core_n`` must
then be held low for at least 32 core cycles and ``rst_ingress_n`` for at
least 32 cycles of ``clk_ingress`` once that clock runs. ``clk_ingress`` may
start late: while ``rst_ingress_n`` is low the core resets without it, so
``rst_core_n`` may rise before ``clk_ingress`` starts, and ``egress_valid``
is low from the fourth rising edge of ``clk_core`` after the core reset
request.
``clk_ingress`` must run during a core reset unless ``rst_ingress_n`` is low
too. Step 3 takes
``rst_ingress_n`` low for 8 core cycles as the acknowledgement, which is safe
while 8 core periods exceed 3 ingress periods (ingress periods up to 2.4 ns
at the core's 909 ps), since the ingress side lowers ``ingress_ready`` within
3 of its cycles. The request count makes a one-cycle ingress reset empty
the FIFO, and it names each request, so a flush or acknowledge of an
earlier request is never taken for a later one. A request seen only after a
flush has dropped raises a flush of its own, during which ``ingress_ready``
stays low. Requests are at least two ingress cycles apart, and the count
can run ahead of the served count only between two acknowledged flushes, by
at most 7 steps, so the 4-bit count never wraps onto a stale served
value.

Because the pointers and the sequencer are never reset, a simulation that
starts every flip-flop unknown keeps the FIFO unknown. Silicon starts each
flip-flop at 0 or 1, from which the sequence recovers, so the four-state
check of the block starts the FIFO from random known values and every other
flip-flop unknown.

6.4 Scan
--------

The design is full scan with synchronous reset. Flip-flops are replaced by
scan flip-flops after the floorplan and stitched into 16 chains once the
clock tree is built, 15 on ``clk_core`` and chain 15 on ``clk_ingress``. Each
chain takes the flops of one clock leaf after another, so that a shift link
crosses between leaves only where a leaf ends. No chain mixes clocks and no
chain ends on a synchronizer's first stage.
Clock gates are ICG cells whose test enable is tied to ``scan_en``.

7 Latency and throughput
========================

The latency of a short beat is counted in core cycles from the rising edge of
``clk_core`` that follows its ingress handshake to the rising edge of
``clk_core`` at which it is taken at egress. The bound of 10 cycles holds
without contention, that is for an S beat that finds no earlier beat waiting
in the FIFO or the splitter, whose partners are rebuilt or missing, and with
``egress_ready`` high. An S beat queued behind L or M beats, for example
while every raw slot and encoder is busy at the start of a frame of narrow
rows, waits for them. The plan is 4 cycles through the FIFO, 1 in the
splitter, 1 on the route east into the aligner's input register, 1 in the
aligner and 1 into the egress entry, with the handshake in cycle 9.

The ingress rate is the number of pixels accepted over a window of whole
ingress cycles. At the full rate every camera sends the L, M and S rows of
each line in one line time, staggered as section 2.1 describes. At the full
rate, with no drop and ``egress_ready`` high, ``ingress_ready`` must stay
high, which gives 2.8 Gpixel/s. S rows alone at the link rate, such as the
S rows of a frame's last lines sent back to back after its last L and M
rows, need two rebuilt rows each, and may lower ``ingress_ready`` at 6
slices.

8 Unit interfaces
=================

All units but the FIFO run on ``clk_core`` and take the synchronous,
active-high ``core_reset`` from the FIFO. Stream handshakes are valid/ready as
at the ports. Signals of several slices are packed into flat vectors, slice
``i`` in the ``i``-th field (for example ``enc_cur_word[252 i + 251 : 252 i]``).
``E`` is ``SLICES / 2``, the number of encoder slices and of decoder slices.

8.1 Wrappers
------------

The following table lists the wrappers and their ports.

=================  =====================================================================
Wrapper            Ports
=================  =====================================================================
``sram_256x256``   ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[255:0]``,
                   ``read_data[255:0]`` (valid in the cycle after an enabled read)
``sram_128x64``    ``clk``, ``enable``, ``write``, ``address[6:0]``, ``write_data[63:0]``,
                   ``read_data[63:0]``
``sync_cell``      ``clk``, ``data_in``, ``data_out``, parameter ``STAGES`` (2), stages
                   named ``stage1`` and ``stage2``
``clock_gate``     ``clk``, ``enable``, ``test_enable``, ``gated_clk``
=================  =====================================================================

The macro inside an SRAM wrapper is the instance ``u_macro``. Read data of a
fake RAM is undefined after a cycle without a read, so a user keeps its own
copy where it needs the data longer.

8.2 FIFO to splitter
--------------------

The FIFO drives ``core_reset``, ``egress_hold`` (a core reset has been
requested, so ``egress_valid`` must fall) and ``ingress_cut`` (a one-cycle
pulse when the core sees an ingress reset), and the beat stream
``fifo_valid``, ``fifo_ready``, ``fifo_beat[64:0]`` (``{tag, pixels}``).

8.3 Splitter to raw row store
-----------------------------

The following table lists the L/M beat stream.

====================  ===  ===================================================
Signal                Dir  Meaning
====================  ===  ===================================================
``raw_valid``         out  beat valid
``raw_ready``         in   beat taken
``raw_stream[2:0]``   out  ``2 * camera + exposure``
``raw_line[10:0]``    out  line of the row
``raw_frame[1:0]``    out  frame number of the stream
``raw_first``         out  first beat of an accepted row
``raw_last``          out  last beat of a complete row
``raw_abort``         out  the row in progress of ``raw_stream`` is dropped; no pixels
``raw_no_prev``       out  with ``raw_first``: coded without the previous line as far
                           as the splitter knows
``raw_beats[8:0]``    out  with ``raw_first``: beats in the row (width / 4)
``raw_pixels[47:0]``  out  four pixels
====================  ===  ===================================================

Beats of one row arrive in order, and a row ends with exactly one beat that
has ``raw_last`` or ``raw_abort`` set. An abort beat carries no pixels.

8.4 Splitter to aligner
-----------------------

The S beat stream is ``short_valid``, ``short_ready``, ``short_camera[1:0]``,
``short_line[10:0]``, ``short_frame[1:0]``, ``short_first``, ``short_last``,
``short_fill`` (a fill beat), ``short_beats[8:0]`` (beats in the row) and
``short_pixels[47:0]``. Every S row on this stream has exactly its full number
of beats. The aligner takes the beats into a two-entry register at its
input, so ``short_ready`` comes from a flip-flop and the route across the
block carries no logic.

8.5 Raw row store to encoder slice
----------------------------------

The following table lists the encoder input, one field a slice.

=============================  ===  ================================================
Signal                         Dir  Meaning
=============================  ===  ================================================
``enc_start[E-1:0]``           out  one-cycle pulse: a row starts on this slice
``enc_no_prev[E-1:0]``         out  with start: code without the previous line
``enc_beats[9E-1:0]``          out  with start: beats in the row (width / 4)
``enc_word_valid[E-1:0]``      out  a raw word and its previous-row word are valid
``enc_word_ready[E-1:0]``      in   the words are taken
``enc_cur_word[252E-1:0]``     out  21 pixels of the row
``enc_up_word[252E-1:0]``      out  the same 21 pixels of the previous row (not
                                    used when coded without it)
``enc_abort[E-1:0]``           out  one-cycle pulse: drop the row now
``enc_done[E-1:0]``            in   one-cycle pulse: the row is finished
``enc_dropped[E-1:0]``         in   with done: the row was dropped
=============================  ===  ================================================

Words come in order, ``ceil(width / 21)`` of them, and the pixels past the row
end in the last word are zero. A slice is busy from its start to its done.

8.6 Encoder slice to pool allocator
-----------------------------------

The following table lists the compressed-word stream, one field a slice.

=============================  ===  ================================================
Signal                         Dir  Meaning
=============================  ===  ================================================
``code_valid[E-1:0]``          out  a compressed word is valid
``code_ready[E-1:0]``          in   the word is taken
``code_word[256E-1:0]``        out  the word
``code_last[E-1:0]``           out  with valid: the last word of the row
``code_abort[E-1:0]``          out  one-cycle pulse: the row is dropped by the raw
                                     store, cut the chain back
``code_overflow[E-1:0]``       in   one-cycle pulse: no block, the row is dropped
``code_closed[E-1:0]``         in   one-cycle pulse: the last word is stored and the
                                     descriptor written
=============================  ===  ================================================

The raw row store tells the allocator which stream and row a slice serves with
``enc_start``, ``enc_stream`` (3 bits a slice) and ``enc_no_prev``. After an
overflow the slice sends no more words, discards its input until the row ends
and then raises ``enc_done`` with ``enc_dropped``. A row that ends normally is
done when ``code_closed`` arrives. Once the word with ``code_last`` has been
taken, the slice offers no word until its next row starts. A row whose bit
stream is empty does not occur, since every pixel has a code.

8.7 Row events
--------------

The raw row store and the pool allocator report rows to the row tracker in
the decoded row store:

=============================  ===  ================================================
Signal                         Dir  Meaning
=============================  ===  ================================================
``row_open``                   in   a row's first beat was accepted
``row_open_stream[2:0]``       in   its stream
``row_open_line[10:0]``        in   its line
``row_open_frame[1:0]``        in   its frame number
``row_open_beats[8:0]``        in   its width / 4
``row_close``                  in   the oldest open row of the stream is finished
``row_close_stream[2:0]``      in   its stream
``row_close_dropped``          in   it was dropped
``ring_full[7:0]``             out  the stream's ring has no free entry; a row
                                     opened now is dropped by the raw row store
``ring_freeing[7:0]``          out  the stream's head can be retired by the
                                     order of the rows; a first beat waits
``probe_valid``                in   a first beat waits at the raw row store
``probe_stream[2:0]``          in   its stream
``probe_line[10:0]``           in   its line
``probe_frame[1:0]``           in   its frame number
=============================  ===  ================================================

Rows of one stream are closed in the order they were opened. ``row_open`` and
``row_close`` may come in the same cycle. A row that finds its ring full is
neither opened nor closed and counts as an overflow drop. ``ring_full`` is
registered. An open shows in it before the raw row store takes its next first
beat, and a freed entry shows one cycle late. The raw row store registers
``ring_full`` and ``ring_freeing`` once more, so that no path from the row
tracker reaches the splitter, and the probe is registered on both sides, so
the answer for a first beat stands in its fifth cycle at the raw row store.
A first beat that finds its ring full waits until then, and on while
``ring_freeing`` stays set for its stream.

8.8 Rebuild requests
--------------------

The decoded row store asks the pool allocator to stream a stored row to a
decoder slice: ``fetch_valid``, ``fetch_ready``, ``fetch_slice`` (decoder
number), ``fetch_stream[2:0]`` and ``fetch_entry[3:0]`` (ring entry). The
allocator reads the descriptor, answers with ``fetch_info_valid``,
``fetch_info_slice``, ``fetch_info_no_prev`` and ``fetch_info_words[7:0]``, and
then streams the row's words to that slice on ``dec_code_valid[E-1:0]``,
``dec_code_ready[E-1:0]`` and ``dec_code_word[256E-1:0]``. It frees each block
after its last word has been read. Descriptor entry ``16 s + i`` holds entry
``i`` of stream ``s``.

8.9 Decoder slice to decoded row store
--------------------------------------

The following table lists the decoder interface, one field a slice.

=============================  ===  ================================================
Signal                         Dir  Meaning
=============================  ===  ================================================
``dec_start[E-1:0]``           in   one-cycle pulse: a row starts
``dec_no_prev[E-1:0]``         in   with start: decode without the previous line
``dec_beats[9E-1:0]``          in   with start: beats in the row (width / 4)
``dec_up_valid[E-1:0]``        in   a previous-row word is valid
``dec_up_ready[E-1:0]``        out  it is taken
``dec_up_word[252E-1:0]``      in   21 pixels of the previous row, in order
``dec_out_valid[E-1:0]``       out  a rebuilt word is valid
``dec_out_ready[E-1:0]``       in   it is taken
``dec_out_word[252E-1:0]``     out  21 rebuilt pixels, in order
``dec_done[E-1:0]``            out  one-cycle pulse: the last word was taken
=============================  ===  ================================================

The decoder reads its code words from ``dec_code_*`` (section 8.8). No
previous-row words are offered when ``dec_no_prev`` is set. The decoder
discards the padding of the last code word.

8.10 Aligner to decoded row store
---------------------------------

The aligner asks for partners and words through the row tracker:

=============================  ===  ================================================
Signal                         Dir  Meaning
=============================  ===  ================================================
``find_valid``                 out  look up the partners of an S row
``find_ready``                 in   the lookup is taken
``find_camera[1:0]``           out  camera
``find_line[10:0]``            out  line
``find_frame[1:0]``            out  frame number
``find_beats[8:0]``            out  width / 4 of the S row
``found_valid``                in   the answer is valid (one cycle)
``found_long_slot[3:0]``       in   decoded slot of the L partner
``found_long_missing``         in   no usable L partner
``found_medium_slot[3:0]``     in   decoded slot of the M partner
``found_medium_missing``       in   no usable M partner
``read_valid``                 out  read word ``read_word`` of two slots
``read_ready``                 in   the read is taken
``read_long_slot[3:0]``        out  L slot
``read_medium_slot[3:0]``      out  M slot
``read_word[6:0]``             out  word index
``read_long_enable``           out  read the L word
``read_medium_enable``         out  read the M word
``read_data_valid``            in   the words of an earlier read are valid
``read_long_data[251:0]``      in   L word
``read_medium_data[251:0]``    in   M word
``row_finished``               out  one-cycle pulse: the S row has left the aligner
``row_finished_camera[1:0]``   out  its camera
``short_waiting[3:0]``         out  the camera has an S row from the splitter's
                                     output register to the end of its alignment
=============================  ===  ================================================

A read is taken only when each enabled word has been rebuilt, so a late
partner stalls ``read_ready``. Read data returns in the order of the reads,
a fixed number of cycles after the read is taken. A lookup retires the
camera's older rows as section 2.5 describes. The row tracker retires rows
by the order of the rows only while ``short_waiting`` is clear for the
camera. For the head words, the row
tracker also offers, for each camera and exposure, the ring entry at its align
pointer (``next_valid[7:0]``, ``next_line[87:0]``, ``next_frame[15:0]``,
``next_slot[31:0]``, ``next_word0_ready[7:0]``), so the aligner can load word
0 of the next row ahead with ordinary reads.

8.11 Events to the status unit
------------------------------

Every unit that counts something sends a one-cycle pulse for each event. The
status unit owns the counters, the frame error flags of each camera and frame
number (``frame_error[15:0]``, bit ``4 c + f``) and the status packet. The
following table lists the events.

==================================  ===================  =========================================
Signal                              Source               Meaning
==================================  ===================  =========================================
``event_long_row``                  splitter             L row accepted whole
``event_medium_row``                splitter             M row accepted whole
``event_length_error``              splitter             row too short, too long or cut off
``event_order_error``               splitter             row line out of order
``event_discarded_beat``            splitter             beat discarded
``event_config_error``              splitter             bad command, WIDTH or COUNTER_MODE value
``event_config_write``              splitter             register write accepted
``event_status_request``            splitter             status request
``event_clear_counters``            splitter             CONTROL bit 0 written with 1
``event_mode_write``                splitter             COUNTER_MODE write accepted
``event_mode_value``                splitter             with ``event_mode_write``: data bit 0
``event_ingress_reset``             FIFO                 ingress reset seen by the core
``event_splitter_drop``             splitter             L/M row dropped by a row error, with
                                                          ``event_splitter_camera[1:0]`` and
                                                          ``event_splitter_frame[1:0]``
``event_frame_start``               splitter             L line 0 accepted, with the same camera
                                                          and frame fields
``event_raw_overflow``              raw row store        row dropped on a full ring, with
                                                          ``event_raw_camera[1:0]`` and
                                                          ``event_raw_frame[1:0]``
``event_pool_overflow``             pool allocator       row dropped for lack of a block, with
                                                          ``event_pool_camera[1:0]`` and
                                                          ``event_pool_frame[1:0]``
``free_blocks[7:0]``                pool allocator       blocks free now (a level, 0 to 128)
``event_short_row``                 aligner              S row sent
``event_filled_row``                aligner              S row sent with fill beats
``event_long_missing``              aligner              S row sent with ``long_missing``
``event_medium_missing``            aligner              S row sent with ``medium_missing``
``event_frame``                     aligner              S row of line 0 sent
==================================  ===================  =========================================

The splitter's events leave one register stage, so requests, CONTROL writes
and COUNTER_MODE writes reach the status unit in stream order, at most one
command a cycle (section 5.6).

A drop sets ``frame_error[4 c + f]`` and ``event_frame_start`` clears it. The
aligner reads ``frame_error[4 c + f]`` when an S row of camera ``c`` and frame
``f`` starts, and keeps the value for the whole row.

8.12 Egress stage
-----------------

The aligner offers triplet beats on ``triplet_valid``, ``triplet_ready``,
``triplet_pixels[143:0]`` and ``triplet_tag[19:0]``, and raises
``triplet_in_row`` from the first beat of a row until its last beat has been
taken. The status unit offers its packet on ``status_valid``,
``status_ready``, ``status_pixels[143:0]`` and ``status_tag[19:0]``. The egress
stage takes a status packet only while no triplet row is in progress, and
then takes no triplet beat until the packet's last beat. ``egress_hold``
clears its entries.

8.13 Rules at the unit boundaries
---------------------------------

The following rules complete the interfaces above. The HDR Deinterleaver
Pool Protocol gives the allocation rules that its models found necessary,
with the counterexample behind each.

- The raw row store offers the last raw word of a row to its encoder only
  after the row's last beat has been accepted, so an abort always reaches an
  encoder before its last compressed word. An abort that arrives after the
  last compressed word has been taken is ignored by the slice.
- ``code_overflow`` pulses in the cycle after the handshake of the word that
  found no block, and that word is discarded. ``code_valid`` falls in the next
  cycle. Pulses that reach an idle slice are ignored.
- A block is taken only when a word needs it, and a link is written only when
  a row crosses the end of a block. A row that starts where the stream's last
  block is full starts on a new block without a link, since the descriptor
  gives its start.
- A word overflows only when the spare block, the fresh counter and the free
  list are all empty. The free list is first-in first-out through the link
  table, which takes one access a cycle in this order: chain link, returned
  blocks, cut-back chains, spare refill, readers' next-block lookups.
- A reader returns a block only after its read of word 23 has been taken by
  the pool. A fetch waits while another row of the same stream is being read.
- After a ring-full drop the stream's next row is coded without the previous
  line, and the previous row's raw slot is released when that next row starts.
- The raw row store passes the ring entry and the frame of each encoding row
  to the allocator (``enc_entry``, ``enc_frame``), and it alone drives
  ``row_close``, also for a queued row that was aborted before its encoding.
- Pool read data returns a fixed 3 cycles after the read is taken.
- An encoder forces ``b`` and ``c`` to zero itself when ``enc_no_prev`` is set.
  Decoded words set the pixels past the row end to zero.

9 Physical design
=================

9.1 Outline and floorplan
-------------------------

The core was sized for 62% utilization at the floorplan with an aspect
ratio of 1.6:1, from the synthesized cells and the macros of the RTL at 8
slices (commit 54b7d4e). That outline is now frozen in the flow settings,
so that a change of synthesis settings moves the utilization and never
the die, and the floorplan check reports the utilization against the 62%
target. The following table gives the outline as the floorplan check read
it in layout run 11.

==============================  ======================================
Figure                          Value
==============================  ======================================
Standard cells at floorplan     89,547 cells, 14,837.2 um\ :sup:`2`
Macros                          25, 64,961.3 um\ :sup:`2`
Core                            453.978 x 283.500 um, 128,702.8 um\ :sup:`2`
Die                             458.298 x 287.820 um, 131,907.3 um\ :sup:`2`
Core margin                     2.16 um on each side
Utilization at the floorplan    62.00%
==============================  ======================================

The macros stand in eight columns of three, placed from west to east in
the order of the data flow. Each ``fakeram7_256x256`` is 33.25 x 84.0 um
and has its pins on one long edge, so two columns stand back to back with
their pins facing the logic strips on either side. The following table
lists the columns.

=============  ==================  ===========  ==================
Column         Macros              Pins face    Strip on that side
=============  ==================  ===========  ==================
raw_a          raw store 0 to 2    west         west
raw_b          raw store 3 and 4,  east         encoder
               both allocator
               macros
pool_a         pool 0 to 2         west         encoder
pool_b         pool 3 to 5         east         pool middle
pool_c         pool 6 to 8         west         pool middle
pool_d         pool 9 to 11        east         decoder
decoded_a      decoded store 0     west         decoder
               to 2
decoded_b      decoded store 3     east         egress
               to 5
=============  ==================  ===========  ==================

The strips take the core width left by the macros in the ratio 14, 27, 8,
28 and 23, the shares of placed cell area in each strip at 8 slices, with
the pool middle strip given more for the pins of two columns. The placer is
free except for the egress stage, whose registers and port gates are held
in a 12 um band along the east edge during global placement. Each strip
fills with the logic of the macro pins that face it, so the names follow
the data flow only roughly. The following table gives the registers in
each strip in layout run 11, by unit, where a unit has 50 or more there.

=============  ======  =====================================================
Strip          Weight  Registers
=============  ======  =====================================================
West           14      raw store 2,244, encoder slices 2,144, at the
                       ``raw_a`` pins
Encoder        27      encoder slices 2,976, raw store 1,402, pool
                       allocator 1,236, ingress FIFO 1,092, pool 1,011,
                       splitter 563, decoder slices 326, aligner 78
Pool middle    8       pool 824, decoder slices 217, pool allocator 200
Decoder        28      aligner 3,455, decoded store 2,934, decoder slices
                       1,291, pool allocator 521, status unit 406, pool 323
Egress         23      decoder slices 3,694, decoded store 783, egress
                       stage 341
=============  ======  =====================================================

The west strip does not hold the ingress logic. The ``raw_a`` pins carry
1,187 nets, against 67 ingress port nets, and the placer puts the raw
store's and the encoders' registers of those pins next to them and the
ingress FIFO and the splitter beside the rest of the raw store, at the
north end of the encoder strip. Holding the ingress clock domain in the
west strip during global placement shortened the ingress port nets from
4,950 to 903 um (half-perimeter at global routing), but lengthened the nets
to the ``raw_a`` pins from 104,872 to 143,791 um, and the layout then
missed setup by 39.3 ps at global routing with one overflow, so the region
was not kept (run record 11, section 4). A halo
of 4.32 um keeps standard cells off each macro's pin edge, and the rows
over a column are removed, since the gaps between stacked macros are too
short for a tap.

9.2 Pins
--------

Ingress ports are on the west edge and egress ports on the east edge, on
M4. ``clk_ingress`` and ``rst_ingress_n`` are on the north edge above the
ingress strip, and ``clk_core`` and ``rst_core_n`` in the middle of the
north edge. ``scan_en`` is in the middle of the south edge. The scan inputs
are on the south edge and the scan outputs on the north edge, on M5, each
chain's pair above the part of the core that the chain covers.

9.3 Power grid
--------------

The grid carries ``VDD`` and ``VSS`` from M1 to M9. The following table
gives its layers.

=======  ==========  =========  ===================================
Layer    Width (um)  Pitch      Function
=======  ==========  =========  ===================================
M1       0.018       row        cell rails
M5       0.12        5.4 um     straps over the rows
M6       0.288       5.4 um     straps over the rows
M5       0.12        2.16 um    macro grid over each macro's M4 pins
M7       0.544       21.6 um    connection from M6 to the mesh
M8, M9   1.6         21.6 um    mesh, ``VDD`` and ``VSS`` pins on M9
=======  ==========  =========  ===================================

The vias above M6 have a cut pitch of 0.078 um (V6) and 0.114 um (V7, V8),
because the default arrays break the spacing rules of V6 and the width
rule of M7.

9.4 Clock trees
---------------

``clk_core`` enters on the north edge and drives a root buffer below the
pin, a centre buffer and a branch buffer in each of the five logic strips,
which reach 26 taps in three stages. The taps sit at the centres of bands
of 177 to 2,150 registers, no band higher than 100 um, cut across the five
logic strips between the macro columns, and the narrow pool strip has six. All trunk and tap cells are
BUFx24 LVT when placed. The trunk nets carry a rule of twice the spacing at
the default width on M5 to M7, and every clock net above the leaves is
routed on M5 to M7. The tree builder builds only below the taps, with LVT
buffers (BUFx24 to BUFx4), at most 30 ps of skew and 52 ps of slew at the
registers.

Each clock gate sits at the centre of its registers. A gate whose
registers lie in more than one band is copied into each band whose
registers lie over 40 um from the rest. A group of more than 32 registers
keeps one gate with a tree of its own, placed high in its tap's tree, so
that the tree stays quiet while the gate is off. Smaller groups are halved
down to 16 registers a gate, and further while their registers span more
than 40 um (width plus height), since a gate has no tree to drive
registers spread further. Gates are ICGx1 to ICGx3.

The taps are balanced at SS. Each tap is slowed to the latest one by a
smaller tap cell and buffers ahead of it. On the extracted wires the ECO
resizes the taps toward the taps' median, steps each leaf (a tree buffer
that drives registers or gates) down to the smallest size that keeps its
registers within 4 ps of that median and its output slew within 52 ps,
since the tree builder sizes leaves for delay alone, and then resizes any
leaf or gate whose registers lie more than 8 ps from the median. The
registers spread widest at FF, where these steps do not look, so last the
drivers of the earliest and the latest register at FF take one size slower
or faster, one at a time, while that narrows the spread at FF and keeps
their registers within 8 ps of the median at SS. No
balance step takes a size whose output slew passes 60 ps at SS, and the layout's own check holds every clock pin to
50 ps at TT, below the 60 ps limit of the sign-off. ``clk_ingress`` has a
tree of its own from its pin. Each macro is clocked by a BUFx8 of its own,
fed two stages above the nearest register leaf's driver but never above a
tap, so the macros are clocked about 55 ps ahead of the registers, which
meets their 50 ps input hold with few delay cells. The following table
gives the figures of layout run 27 at SS, from the extracted ECO database
(``flow/clock_report.tcl`` and ``flow/clock_trace.tcl``, which ``make
clock-report`` and ``make clock-trace`` run).

========================================  ==========
Figure                                    Value
========================================  ==========
``clk_core`` mean register latency        371.3 ps
``clk_core`` earliest and latest          360.0 ps, 393.3 ps
``clk_core`` skew between registers       33.3 ps
of the mean, root to the clock gates      319.2 ps
of the mean, the clock gates              25.9 ps
Stages from the pin to a register         8 to 11
Cells on ``clk_core``, gates among them   4,441 and 2,474
Clock gates with trees of their own       55
Routed clock wire                         60,739 um
``clk_core`` macro clock pins, mean       315.6 ps
========================================  ==========

The stage counts are those of the earliest, the mean and the latest
register. The release 1.0 tree had 14 to 16 stages and 517.0 ps of mean
latency. Its depth came from the tree builder's own trunk across the
core, with 5.6 stages of the average path driving a single load.

9.5 Routing
-----------

Signals are routed on M2 to M7. M8 and M9 carry only the power mesh.

10 Integration
==============

The HDR Deinterleaver Integration Notes give the views of the block and
what the top needs from them: the clock insertion delays, the port budgets
and standalone constraints, the resets, the scan chains, the power pins and
the keep-outs.

11 Releases
===========

Each release is built from one commit. The following table gives the
source and the build of each.

=======  =======  ==============================================================
Release  Commit   Source and build
=======  =======  ==============================================================
1.0      0430d63  RTL of commit 54b7d4e, laid out from scratch
1.1      91320c8  the same RTL, laid out from scratch with the planned
                  ``clk_core`` tree of section 9.4
1.2      db9577b  release 1.1's routed block with ECO 1 (COUNTER_MODE and
                  clear-on-read packets), the changed cones copied in by an ECO
                  stage from the patches in ``eco/``
1.3      d0307b4  release 1.2's routed block with the spare cells of chapter 12
1.4      dfea222  the RTL in ``rtl/``, which holds ECO 1 and the repairs of
                  sections 2.2, 2.5 and 6.3, laid out from scratch, with no
                  spare cells
1.5      639393c  the RTL of release 1.4 with the frame rules of section 2.2
                  repaired, laid out from scratch with the spare cells of
                  chapter 12
1.6      1bf44e1  release 1.5's RTL, floorplan, tree and spare plan, laid out
                  from scratch with the clock leaves sized in the ECO for
                  power (section 9.4)
1.7      30fdbc5  the RTL with the frame rules of section 2.2 mended for every
                  pattern of lost rows, laid out from scratch with a clock
                  branch in each strip (section 9.4) and the spare cells of
                  chapter 12
1.8      1a42241  the RTL with the frame rules of section 2.2 mended for
                  streams that restart after a core reset and for the bounds
                  between L and M rows, and rows retired by their order
                  (section 2.5), laid out from scratch with the flow of 1.7
                  and the spare cells of chapter 12
=======  =======  ==============================================================

Releases 1.4, 1.5, 1.7 and 1.8 are laid out anew because their repairs change
the lookup and ring retirement of the decoded row store, the frame numbers of the tag
splitter, the frame flags of the status unit and the reset handshake of
the FIFO, which no metal change could carry. Their floorplan, pins, power grid and
clock structure are those of chapter 9. The ECO 1 stage (``flow/eco1.mk``,
``flow/eco1.tcl``, ``flow/eco_cones.py``) and its patches stay in the tree
for commit d0307b4, where they build releases 1.2 and 1.3. The builds of
releases 1.4 to 1.8 do not use them.

12 Spare cells
==============

12.1 Purpose
------------

Spare cells in the base layers let a later small change be made in the
metal and via layers alone. The spare cells add no function. They are
added to the layout's routed database in free sites, and every other cell
and net stays as the layout left it. Releases 1.3, 1.5 and 1.6 carry
them, and release 1.4 carries none. The figures below are those of the
plan written from release 1.5's layout, which the plan written from
release 1.6's layout equals.

12.2 Spare group
----------------

Spares stand in groups. A group is a compact cluster of LVT cells with one
tie cell of its own. LVT is used because a metal-only change cannot swap a
cell's threshold, and the block's critical paths are LVT. The sizes are
those that the flow itself uses, since its dont-use list bars the ``xp``
and ``x1p`` sizes. The following table gives the content of a group.

=============  =====  =======================  ===========================
Cell           Count  Width (um)               Use
=============  =====  =======================  ===========================
``INVx2``      2      0.216                    inversion, polarity fixes
``BUFx4``      1      0.378                    repeater for a longer net
``NAND2x1``    2      0.324                    general logic
``NOR2x1``     2      0.324                    general logic
``AND2x2``     1      0.324                    enables and merges
``OR2x2``      1      0.324                    enables and merges
``XOR2x1``     1      0.648                    compare and parity
``AO22x1``     1      0.486                    2:1 select
``OAI21x1``    1      0.432                    general logic, flop enables
``SDFHx1``     2      1.350                    state, the block's own scan
                                               flop type
``TIELOx1``    1      0.162                    ties every input low
=============  =====  =======================  ===========================

A group holds 14 spare cells and its tie cell, 7.182 um of row (133
sites) or 1.939 um\ :sup:`2`. Every input of a spare, the flops' ``CLK``,
``D``, ``SE`` and ``SI`` included, is tied low by the group's tie cell, and
every output is left open. A spare therefore has constant inputs, no toggle
and no timing path. A spare flop's clock pin is not on the clock tree, so
the frozen tree and its power are kept. Spare flops are outside the scan
chains, since a tied flop would break the chain that it joined. The cells
are named ``spare_``, then the strip (``west``, ``enc``, ``pool``, ``dec``
or ``egr``), the grid position (``c``\ column\ ``_r``\ row, or ``a``\ n
for an added group) and the cell kind (``tielo``, ``flop_0``, ``nand2_1``
and so on). The tie net of group G is ``G_tie``.

12.3 Grid
---------

Every placed register must lie within 20 um (Manhattan) of a group's
centre. In a strip of usable width W with c group columns and a row pitch
P, the farthest point lies W/(2c) + P/2 from a grid point. A group's
centre lands up to a few microns from its grid point, because its cells
take the free sites near it, so the grid keeps a margin of 4 um, and 6 um
in the pool middle strip, whose 6.048 um rows are narrower than a group,
so that its groups stand over two rows or more. Each strip takes the
column count that gives the fewest groups with W/(2c) + P/2 within
20 um less the margin. The usable widths are those of the row segments
between the macro columns. The following table gives the grid, written by
``flow/spare_plan.py`` into ``flow/spare_plan.json`` from the layout's
floorplan and routed DEF.

=============  ============  =======  ====  ==========  ==========  ======
Strip          Width (um)    Columns  Rows  Pitch (um)  Reach (um)  Groups
=============  ============  =======  ====  ==========  ==========  ======
West           21.384        1        27    10.50       15.94       27
Encoder        40.932        3        16    17.72       15.68       52
Pool middle    6.048         1        13    21.81       13.93       13
Decoder        42.768        3        17    16.68       15.47       54
Egress         37.854        2        22    12.89       15.91       48
=============  ============  =======  ====  ==========  ==========  ======

On the layout of run 29, every one of its 28,530 registers lies within
19.82 um of a grid point counting its strip's margin. The grid alone puts
one to five groups within 26 um (30 um less the margin) of the register
centroid of each control unit, so groups are added beside each, on a 6 um
lattice around the centroid, until eight stand within that distance. A
unit whose registers lie in two strips, so that the centroid falls over a
macro column, takes its groups in the nearest strip. The
following table gives them.

================  =========  ======================  =====  ===========  =====
Unit              Registers  Centroid (um)           Strip  Grid groups  Added
================  =========  ======================  =====  ===========  =====
``tag_splitter``  569        100.4, 206.3            enc    4            4
``status_unit``   445        327.8, 174.1            dec    5            3
``egress_stage``  341        449.5, 187.7            egr    4            4
================  =========  ======================  =====  ===========  =====

In all there are 194 groups, 2,910 cells (388 flops) and 376.2 um\
:sup:`2`, 1.9% of the placed cell area of run 29's layout in its ECO stage, 20,109.6 um\
:sup:`2`.

12.4 Capacity
-------------

The pool is sized for a change of about 100 gates and 16 flops within
30 um of the registers of the tag splitter, the status unit or the egress
stage, where register and control changes land (eight groups give 104
gates and 16 flops), and for a gate or two and a flop within 20 um of any
other register. A change of ECO 1's size (481 gates, 5 flops and 119
buffers in one cluster) still needs new base layers.

12.5 Leakage
------------

With every input low, a group leaks 20.5 nW at TT, the sum of each cell's
state-dependent leakage in the TT LVT libraries for that input state and
the mean over the states of its outputs. The 194 groups leak about
4.0 uW, 0.002% of the block's power on the workload. This is an estimate
from the libraries; the sign-off's power figure includes the spares with
their tied inputs.

12.6 Spare stage
----------------

The spare stage (``flow/spares.mk``) starts from the layout's routed
database:

1. It times the start at SS and FF and keeps the groups 0.5 um clear of the
   wires of the paths within 3 ps of the worst.
2. It removes the fillers and places each group in the free sites nearest
   its grid point, with every start cell fixed. No spare cell may touch a
   wire of another net, on M1 or with the M2 shapes of the flops and XOR
   gates, and no group stands in a halo, a removed row or within 1 um and
   one row of a trunk or tap buffer. Each register is served by its
   nearest grid point, and that group's centre must lie within 20 um of
   every register it serves that no group placed before it reaches. The
   registers that a group cannot reach pass to the nearest group still to
   be placed. In the pool middle strip, whose free sites come in short
   runs, a group may stand over up to 14 rows.
3. It adds each group's tie net. Where one M2 track is free over the whole
   group, the tie net is a straight M2 wire with a via onto each pin. The
   other tie nets are routed in a copy of the database in which every other
   net is special wiring, which the router holds, and their routes are
   drawn into the database. These use M3 for their crossings, since no
   route on M1 and M2 alone was found around the held wiring. Such a group
   is placed only where every tie pin has an M2 track over its M1 shape
   with no other shape within 31 nm (the M2 end-to-end spacing) of the
   via's pad, because the router stops on a pin that it cannot enter.
4. It puts the old fillers back, fills the gaps left at the groups' edges
   with fillers of their neighbours' threshold, and fails on any empty site.
5. It times SS and FF against the start, at every endpoint with up to
   30 ps of setup slack (10 ps over the aim of +20 ps) or 20 ps of hold
   slack. A group whose tie route leaves a router marker or has a pin that
   the router cannot enter, or whose tie wire runs beside or across a net
   of a path to such an endpoint that lost 0.05 ps or more,
   is placed again at least 2 um clear of its old cells, with its span
   0.5 um clear of the wires of those nets, in up to ten rounds. Every
   other group keeps its place. A tie wire counts as beside a net within
   0.1 um, or within 0.3 or 0.6 um where no nearer one explains the loss,
   and the stage fails if none does. No timing repair is run.
6. It fails if any net but a tie net differs from the start, and writes
   the database, the GDS, the views and the inventory.

The inventory (``build/spares/flow/eco/inventory.csv``) gives each group's
name, strip, centre, tie cell, tie net and cells, and the nearest
``clk_core`` leaf net that passes no clock gate on its way from the port,
with its distance. The own scan checks leave a scan flop off the chains
only when its ``CLK``, ``D``, ``SE`` and ``SI`` all sit on its own group's
tie net, driven by that group's tie cell, and print that count against the
inventory.

12.7 Use by a later change
--------------------------

A metal-only change on this base freezes the release's final DEF and
keeps ``base_layers`` in its frozen table, so every
cell, filler and place stays and only metal and via layers differ. A spare
input is moved from its tie net to the logic by metal. A spare flop joins
the nearest ungated leaf net from the inventory, or the clock gate of the
registers whose logic it extends, because a gated leaf stops the new flop
while that gate is off. A spare flop stitched into a chain lengthens the
chain and flips its inversion parity, since SDFH has only a ``QN``
output, so the chain table changes with it.
