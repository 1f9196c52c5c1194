=====================================
HDR Deinterleaver Pool Protocol
=====================================

1 Design
========

The compressed pool is shared by the 8 L/M streams. Encoder slices write
their rows into per-stream chains of blocks, the pool allocator hands out
blocks from a fresh counter and then from a free list, the row tracker keeps
each stream's ring of row records, the decoder slices read stored rows back
in order, and the aligner looks up and retires rows for each S row. Blocks
return to the free list as soon as the decoder has read their last word, and
a row that finds no block is dropped and cut back out of its chain.

Two Murphi models check this protocol before the RTL of ``pool_allocator``
and ``decoded_row_store`` is complete. The message model
(``model/murphi/pool_messages.m``) has the encoder slices, the allocator's
write and read sides, the row tracker, the decoder slices and the aligner as
agents, and treats a message that its receiver does not expect as an error.
The pipeline model (``model/murphi/pool_pipeline.m``) steps the allocator
one core cycle at a time, with its chain tails, link table, free list head,
prefetched spare block, pending free and descriptor table. Both models are
run by ``make model``, which calls ``model/murphi/run.sh``. They are checked
outside CI.

This section uses the rules of the HDR Deinterleaver Specification, sections
2.3 to 2.5, 4.2, 5.2 to 5.4 and 8.6 to 8.10, and the ordering table of the
HDR Deinterleaver Interface, section 5. It adds the rules that those
sections leave open.

2 Rules as modelled
===================

2.1 Write side
--------------

A stream's chain tail is a block and a word offset. A word that finds the
tail block full, or finds no tail block, takes a new block. The fresh counter
is used until it has handed out every block, and the free list after that.
The word is written at the tail and the offset advances. At the last word
the allocator writes the descriptor (start block, start word, length and the
no-previous-line flag) into the ring entry of the stream's oldest RECEIVING
row, marks that row STORED and pulses ``code_closed``.

A word that needs a block when none is left drops its row. The allocator
pulses ``code_overflow``, returns the row's own blocks and sets the tail back
to where it stood when the row started. A ``code_abort`` from the encoder
cuts the chain back in the same way. Either way the row is closed as DROPPED.

2.2 Read side
-------------

The decoded row store starts the row at a stream's decode pointer when it is
STORED, a slot of the stream is free, and the stream's earlier rows are all
DECODED or DROPPED (or the row has no previous line). DROPPED rows are passed
over. The allocator reads the descriptor, answers with the fetch info and
streams the words, following a block's link only inside a row. It frees a
block after reading its last word.

2.3 Aligner
-----------

The first beat of an S row of line ``n`` retires the rows of each of its
two streams that are older than ``n``, oldest first, up to the first row
that is not older, so a row two frames apart that arrived after a newer row
is kept. If that row is newer and a later row of the stream has line ``n``,
the rows ahead of the later row are retired as well. The partner of each
exposure is then the row at the align pointer if its line is ``n`` and it
is not DROPPED. When the S row
has left the aligner (``row_finished``), its partner rows are retired too.
A decoded slot is freed when its row is retired and the next row of the
stream is DECODED or DROPPED or has no previous line.

The row tracker also retires a row once the order of the rows shows that
no S row still to come can take it, and holds a first beat that finds its
ring full while it can (HDR Deinterleaver Specification, section 2.5). The
two models below do not have that rule; they retire rows by lookups and
``row_finished`` only.

2.4 Ordering where requests meet
--------------------------------

The pipeline model applies the following orders in every cycle. The first
four come from the HDR Deinterleaver Interface, section 5. The others were
decided for the model and are listed again in section 3.

=========================================  ===================================================
Requests                                   Outcome in the model
=========================================  ===================================================
Pool write and read, one macro             the write goes first, the read waits a cycle
Allocation and free, one cycle             both served, the freed block is not allocated
                                           in that cycle
Link table, write and read side            the write side goes first
Descriptor write and read, one cycle       the write goes first, the read waits a cycle
Two slices at the pool write bus           the slice that has waited longer goes first, then
                                           the lower slice number
Write-side link accesses                   one a cycle: chain link, cut-back splice or spare
                                           refill, in that order
Read-side link accesses                    next-block read of the row, then the free-list push
Spare refill and popped link data          the returned link is bypassed to the free-list head
                                           in the cycle it arrives
=========================================  ===================================================

3 Rules decided
===============

The following rules are not fixed by the specification and were decided to
make the models pass. The RTL must follow them.

1. A link is written only when a row continues from a full block into a new
   one. A row whose first word opens a new block leaves the previous block's
   link alone, because the decoder may already have freed that block. The
   descriptor's start block makes the link unnecessary.
2. The raw row store releases a row's last word to the encoder only with the
   beat that carries ``raw_last``. A row dropped at its final beat (no
   ``last`` at ``width / 4``) must never be completed.
3. The row tracker answers a lookup (``found_valid``) only when each partner
   is DECODING, DECODED, DROPPED or absent. A partner that is RECEIVING or
   STORED has no decoded slot yet and can still be dropped.
4. A ring entry is free only when the align pointer has passed it and its row
   is DECODED or DROPPED. The decode pointer passing it at the start of the
   rebuild is not enough.
5. A row that the splitter drops while it waits in the raw row store is
   closed when it reaches the head of its stream's queue, so that closes of
   a stream keep the order of the opens. The raw row store closes rows that
   never reached an encoder, and the allocator closes every row that did.
6. The descriptor of a closing row goes into the stream's oldest RECEIVING
   entry. This entry is always the row on the encoder, because a stream
   encodes one row at a time and closes in order.
7. A cut-back returns the row's own blocks with one link write. The blocks
   are already linked from the first to the last, so the last one is linked
   to the free-list head and the head is set to the first.
8. Retired rows that are not yet rebuilt are still rebuilt. Their blocks must
   be read to be freed, and the next row may have been coded from them.
9. The allocator keeps a prefetched spare block. A word that needs a block
   while the spare is empty and a block is still free waits (``code_ready``
   low) until the spare is refilled. A row is dropped only when the spare,
   the fresh counter and the free list are all empty and no refill is in
   flight.
10. A block whose last word has been read waits in a pending-free register
    until the link port is free. The read side waits at the last word of the
    next block while the register is still full.
11. After ``code_overflow`` the allocator ignores ``code_abort`` from that
    slice until the slice's next ``enc_start``, since both can be pulsed in
    one cycle. Neither model checks this rule, because both treat an
    encoder's word and the allocator's answer as one step.

The specification also places the row rings in two units. Section 5.2 gives
them to the pool allocator, and section 8.7 to the row tracker in the
decoded row store. The models treat the tracker as one agent and do not
decide the unit.

4 Models
========

4.1 Message model
-----------------

The message model is at the smallest size where encoders, rows and
rebuilds collide. Its sizes are listed below.

=====================  ======  ===============================================
Size                   Value   Full design
=====================  ======  ===============================================
Streams                2       8 (the model has the L and M streams of one camera)
Lines a stream         2       unbounded, one frame
Blocks                 3       128
Words a block          2       24
Words a row            1 to 2  1 to 180
Ring entries           2       16
Encoder slices         2       4
Decoder slices         1       4
Decoded slots          2       2 a stream
=====================  ======  ===============================================

Rows arrive one at a time, L and M rows of a line before its S row, and an S
row holds the input until it has left the aligner. Any row can be cut off
by the splitter while it arrives, any S row can be lost, and a row can find
its ring full. Data words are tokens of stream, line and word index. Each
agent step is atomic, and the fetch info and code words reach a decoder in
the order they were sent.

The model leaves out frame numbers and their modulo-4 compare, width
mismatches, the raw row store's slot limit, the aligner's head words and
word-by-word reads of a row that is being rebuilt, the status counters and
resets. At 3 lines a stream it runs past five minutes (more than 19 million
states), so the check is at 2 lines. The ring-reuse variant (section 5) needs
3 lines and is run at that size, where it fails within seconds.

4.2 Pipeline model
------------------

The pipeline model steps every table once a cycle. Its sizes are listed
below.

=====================  ======  ===============================================
Size                   Value   Full design
=====================  ======  ===============================================
Streams                2       8, slice ``s`` serves stream ``s``
Rows a stream          2       unbounded
Blocks                 3       128
Words a block          2       24, one pool macro for each word offset
Words a row            1 to 2  1 to 180
Wait bound             5       cycles that a word or a read may wait
=====================  ======  ===============================================

Each cycle a slice may offer a word, offer its last word or abort its row,
and the read side may accept a fetch of the oldest stored row of a stream.
Link and descriptor reads return their data in the next cycle. An offered
word is held until it is taken. A request that waits more than 5 cycles in a
row is an error, which stands in for deadlock, because the clock rule can
always fire. The model leaves out the row tracker, the decoder and the
aligner (a fetch is any stored row, in order), ``dec_code_ready`` (always
high) and ring entries. At 3 rows of up to 3 words it runs past five minutes
(more than 11 million states).

4.3 Properties
--------------

Both models check the following properties.

* Every block is owned by exactly one of the fresh counter, the free list,
  the spare or pending-free register (pipeline model) and one stream's chain.
  The free list is walked from its head and must end within the pool.
* No block is allocated while a chain owns it or freed twice, and no block is
  freed while one of its words is unread.
* Every word read equals the word written, and the words of a row come back
  in order. A row rebuilt from the previous line finds that line complete in
  the other slot, and the aligner finds the partner of its own line.
* A dropped row leaves no block behind, and once every row has been
  delivered each stream holds at most its tail block.
* No state is stuck unless every row has been delivered (message model), and
  no request waits more than 5 cycles (pipeline model).

5 Results
=========

The following table lists the runs of ``make model`` on this machine, with
2 threads.

=================  ==========  ============  =======  ======================
Model              States      Rules fired   Time     Result
=================  ==========  ============  =======  ======================
``pool_messages``  4,673,995   15,903,458    77 s     no error
``pool_pipeline``  70,826      203,577       2 s      no error
=================  ==========  ============  =======  ======================

The times exclude about 25 s to compile each verifier. ``run.sh fail``
restores each rule of section 6 in turn, and a broken variant that frees a
block after its first word, and expects a counterexample from each.

6 Counterexamples
=================

6.1 Link written into a freed block
-----------------------------------

The specification says that each stream owns a chain of blocks (section
2.4), which reads as a link from every block to the next. A row of M line 0
filled block 0 exactly and was rebuilt, which freed block 0. M line 1 then
took block 1 for its first word and wrote the link of block 0, which was on
the free list, so the free list ran into the stream's chain. Both models
found it (``LINK_ALWAYS``). The fix is rule 1 of section 3.

6.2 Dropped row already stored
------------------------------

The specification drops a row without ``last`` at ``width / 4`` at its extra
beat (section 2.2), lets the encoder start as soon as the first raw word is
written (section 2.3), and lets the raw row store write the last partial word
of a row (section 5.3). The encoder of L line 0 sent its last word, the
allocator wrote the descriptor, and only then was the row dropped, so the
``code_abort`` met a closed row. The fix is rule 2 of section 3
(``EARLY_LAST``).

6.3 Aligner waits for a dropped partner
---------------------------------------

The specification answers a lookup in one cycle with a slot number (section
8.10) and says that the aligner never waits for a missing partner (section
2.5). The splitter cut off L line 0 while it was being encoded, and the
first beat of S line 0 arrived before the cut-off reached the allocator. The
lookup found the row RECEIVING, with no slot, and when the row was then
dropped the aligner waited for words that would never be rebuilt. The model
deadlocked with the input held. A pool overflow of a row being encoded gives
the same case. The fix is rule 3 of section 3 (``ANSWER_AT_ONCE``).

6.4 Ring entry reused during a rebuild
--------------------------------------

The specification reuses an entry once the decode and align pointers have
passed it (section 5.2). L line 0 was stored and its rebuild started, S line
0 was lost, L and M line 1 were cut off, and S line 1 retired L line 0. L line
2 then opened in the same entry while line 0 was still being rebuilt, so the
rebuild would have marked the new row DECODED. The fix is rule 4 of section 3
(``REUSE_AT_START``, found at 3 lines).

6.5 Free list head lost at a refill
-----------------------------------

The pipeline model refills the spare by reading the link of the free-list
head, whose data returns a cycle later. A row of slice 0 was aborted in the
cycle in which that data returned, and the cut-back linked its block to the
old head, which had just become the spare. The spare was then on the free
list too. The interface ordering has no rule for this cycle. The fix is the
bypass in section 2.4 (``NO_POP_BYPASS``).

6.6 Row dropped while a block is free
-------------------------------------

With one spare block, slice 1 and slice 0 each needed a new block in
consecutive cycles after the fresh counter had run out. The second found the
spare empty while the free list still held a block and was dropped as an
overflow, against the sizing of section 4.2 of the specification, which
counts on every free block. The fix is rule 9 of section 3
(``DROP_ON_EMPTY_SPARE``).

7 Directed tests
================

The following table gives each counterexample as a testbench case. Every
case also checks that each triplet equals the pixels that were sent and
that ``free_blocks`` returns to 128 once the rows have been delivered.

====  ==========================================  ==========================================
Case  Rows sent                                   Outcome
====  ==========================================  ==========================================
6.1   Camera 0 M rows whose compressed length      no drop and no flag; every triplet is
      ends on word 23 of a block (a row of 24      correct, and ``free_blocks`` never
      words from a block start), each rebuilt      exceeds 128
      before the next M row writes its first
      word, then enough rows to use the free
      list
6.2   An L row of camera 0 with ``width / 4``      the L row is dropped; the S row of that
      beats and no ``last``, then an extra beat,   line has ``long_missing`` and
      on an idle block so that its encoder has     ``frame_error``; the next L row is
      finished before the extra beat               correct (coded without the previous line)
6.3   An L row of camera 0 that is cut off by a    the S row of that line leaves with
      ``first`` inside it, followed at once by     ``long_missing``, no hang, and later lines
      its M row and S row; and the same with an    are correct
      L row that overflows the pool (S rows of
      the other cameras held back)
6.4   L row ``n`` of camera 0 stored; S row        L row ``n + 16`` is accepted and its
      ``n`` lost; 15 L rows of 16 pixels cut       triplet is correct; no row is lost to a
      off; S rows resumed while decoders are       reused entry
      busy with 1920-pixel rows of other
      cameras
6.5   Two rows of one stream cut off in            ``free_blocks`` returns to 128 and no
      succession after the pool has been filled    later row is corrupted
      once, so that the spare refills from the
      free list
6.6   Rows of two cameras crossing block           ``overflow_drops`` stays 0
      boundaries in consecutive cycles, with
      the pool nearly full but not full
====  ==========================================  ==========================================

8 Liveness
==========

The message model has no stuck state other than full delivery, at its size.
The argument for the full design follows the same chain. Encoders never wait
for a block, so every row on an encoder ends within its length. A STORED row
at the decode pointer waits only for a decoder, which is freed within a row,
and for a slot of its stream. A slot is held by the row two back, which is
retired no later than the first beat of the S row of this row's line, and by
the previous row, which the decode pointer rebuilt first. The aligner waits
only for a partner that is DECODING (rule 3), whose words are in the pool
because the row is STORED. The write side of the pipeline waits only for the
link port, and the read side only for the pool macro, the link port and the
pending free register, each of which the model bounds at 5 cycles at its
size. The bound grows with the number of slices, because every slice can
take the link port once for each block.
