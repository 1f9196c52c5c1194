===================================
HDR Deinterleaver Interface
===================================

1 Ports
=======

The following table lists the ports of ``hdr_deinterleaver``. Handshakes are
valid/ready: a beat is transferred at a rising clock edge where both are
high. A sender keeps valid and its data stable until the transfer.

===================  ===  =====  ===============  ==================================================
Port                 Dir  Width  Clock            Function
===================  ===  =====  ===============  ==================================================
``clk_core``         in   1                       core clock, 1.1 GHz
``clk_ingress``      in   1                       receiver clock, 700 MHz, asynchronous to the core
``rst_core_n``       in   1      async            core reset request, active low
``rst_ingress_n``    in   1      async            ingress reset request, active low
``ingress_valid``    in   1      ``clk_ingress``  ingress beat valid
``ingress_ready``    out  1      ``clk_ingress``  ingress beat accepted
``ingress_pixels``   in   48     ``clk_ingress``  four 12-bit pixels, pixel 0 in bits 11:0
``ingress_tag``      in   17     ``clk_ingress``  ingress tag (section 2.1)
``egress_valid``     out  1      ``clk_core``     egress beat valid
``egress_ready``     in   1      ``clk_core``     egress beat taken
``egress_pixels``    out  144    ``clk_core``     four ``{S, M, L}`` groups or status data
``egress_tag``       out  20     ``clk_core``     egress tag (section 2.2)
``scan_en``          in   1                       scan shift enable, low in functional mode
``scan_in``          in   16                      scan chain inputs
``scan_out``         out  16                      scan chain outputs, low until the chains are stitched
===================  ===  =====  ===============  ==================================================

``ingress_ready`` does not depend on ``ingress_valid``, and ``egress_valid``
does not depend on ``egress_ready``.

2 Tags
======

2.1 Ingress tag
---------------

The following table lists the fields of ``ingress_tag``.

========  ========  ==========================================================
Bits      Field     Meaning
========  ========  ==========================================================
16:15     kind      0 long, 1 medium, 2 short, 3 configuration
14:13     camera    camera 0 to 3
12:2      line      line number 0 to 2047, 0 starts a frame
1         first     first beat of a row or packet
0         last      last beat of a row or packet
========  ========  ==========================================================

Pixel ``i`` of a beat (``ingress_pixels[12 i + 11 : 12 i]``) is pixel
``4 t + i`` of the row, where ``t`` is the beat's index in the row.

2.2 Egress tag
--------------

The following table lists the fields of ``egress_tag``.

========  ================  ===================================================
Bits      Field             Meaning
========  ================  ===================================================
19        kind              0 triplet, 1 status
18:17     camera            camera of the S row (0 for status)
16:6      line              line of the S row (packet number for status)
5         first             first beat of the row or packet
4         last              last beat of the row or packet
3         frame_error       a row of this camera's frame was dropped
2         long_missing      the L pixels of this row are zero and not valid
1         medium_missing    the M pixels of this row are zero and not valid
0         short_filled      this beat was inserted to complete a cut-off S row
========  ================  ===================================================

For a triplet beat, group ``i`` (``egress_pixels[36 i + 35 : 36 i]``) holds
L in bits 11:0, M in bits 23:12 and S in bits 35:24 of pixel ``4 t + i``.
Flags 3 to 1 are the same on every beat of a row. ``frame_error`` is set on
an S row of camera ``c`` and frame ``f`` when an L or M row of the same camera
and frame was dropped before the S row started. The flag of camera ``c`` and
frame ``f`` is cleared when a row of line 0 of any stream of camera ``c``
starts frame ``f + 2`` (modulo 4). The start of frame ``f`` itself never
clears it, so a row of frame ``f`` dropped before the L row of its line 0
keeps the flag.

3 Configuration packets
=======================

A configuration packet is a row of kind 3. Its camera and line fields are
ignored. Each beat is one command:

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
47:40      opcode      0 no operation, 1 register write, 2 status request
39:32      address     register address
31:0       data        write data
=========  ==========  ======================================================

Another opcode, or a write to an address not in the register map, is counted
as a configuration error and changes nothing. Commands take effect in stream
order, so a write affects every row whose first beat follows it. A packet
without ``last`` ends at the next ``first``, and its commands stand.

3.1 Register map
----------------

The following table lists the registers.

=======  ============  ======  =========  ===================================================
Address  Name          Bits    Reset      Function
=======  ============  ======  =========  ===================================================
0x00     WIDTH         10:0    1920       row width in pixels, 16 to 1920, a multiple of 4
0x01     CONTROL       0       0          write 1 to clear every status counter
0x02     COUNTER_MODE  0       0          clear_on_read, 1 makes each status packet clear
                                          the event counters that it reports (section 4.2)
=======  ============  ======  =========  ===================================================

A WIDTH write of another value is counted as a configuration error and
ignored. Each stream takes WIDTH when it starts a frame, at its next line
0, at a row that starts a frame whose line 0 was lost, or when the rows of
the camera's other streams bring it into a later frame (HDR Deinterleaver
Specification, section 2.2), so a change in the middle of a frame takes
effect at each exposure's next frame.

A COUNTER_MODE write sets clear_on_read to data bit 0 and is counted in
``config_writes``. A write with any data bit above bit 0 set is counted as a
configuration error and changes nothing. The mode applies to every status
request that follows the write in the stream.

COUNTER_MODE is new in release 1.2. In release 1.1 every write to address
0x02 was counted as a configuration error. With clear_on_read at 0, this is
the only functional difference between the two releases.

4 Status packets
================

A status request is answered by one status packet of two beats, kind 1,
sent after the triplet row in progress (if any) has ended. The line field
carries a packet number that counts every packet from 0 after a core reset.
The counters are read when the packet's beats are formed, so a packet
includes the request that it answers. Each beat carries
nine 16-bit counters, counter ``i`` of the beat in ``egress_pixels[16 i + 15 :
16 i]``. Counters saturate at 65535 and are cleared by a core reset or by
CONTROL. A packet of mode 1 also clears the event counters that it reports
(section 4.2).

The following table lists the counters. The column "Cleared by a read" gives
the load cycle (section 4.1) in which a packet of mode 1 clears the counter.
``peak_blocks`` is restarted instead, as section 4.2 describes.

=====  =====  ========================  =================  ====================================================
Beat   Index  Counter                   Cleared by a read  Counts
=====  =====  ========================  =================  ====================================================
0      0      long_rows                 beat 0 load        L rows accepted
0      1      medium_rows               beat 0 load        M rows accepted
0      2      short_rows                beat 0 load        S rows sent
0      3      overflow_drops            beat 0 load        L/M rows dropped for lack of a block or ring entry
0      4      length_errors             beat 0 load        rows too short, too long or cut off
0      5      order_errors              beat 0 load        rows whose line is out of order
0      6      filled_rows               beat 0 load        S rows completed with fill beats
0      7      long_missing              beat 0 load        S rows sent with ``long_missing``
0      8      medium_missing            beat 0 load        S rows sent with ``medium_missing``
1      0      discarded_beats           beat 1 load        beats discarded outside a row or after an error
1      1      config_errors             beat 1 load        bad opcodes, addresses, WIDTH or COUNTER_MODE values
1      2      ingress_resets            beat 1 load        ingress resets seen by the core
1      3      free_blocks               never              pool blocks free now
1      4      peak_blocks               restarted          most pool blocks in use at once
1      5      frame_errors              never              ``frame_error[15:0]``, bit ``4 c + f`` for camera ``c``, frame ``f``
1      6      frames                    beat 1 load        S line-0 rows sent
1      7      config_writes             beat 1 load        register writes accepted
1      8      status_requests           beat 1 load        status requests received
=====  =====  ========================  =================  ====================================================

``discarded_beats`` counts every beat that the splitter discards. These are
beats without ``first`` outside a row, every beat of a row that is ignored
(a stream not yet accepted after a core reset) or of an L or M row out of
order, the one beat of an L or M row that carries ``first`` and ``last``
together, the early ``last`` beat of a short L or M row, the extra beats of
a row without ``last`` at ``width / 4``, and a beat that the splitter holds
when an ingress reset cuts the row in progress. The other beats that a reset
discards from the FIFO are not counted. ``ingress_resets`` counts the
ingress resets that the core acts on, and an ingress reset that overlaps a
core reset may or may not be counted after the core reset ends.

4.1 Packet mode
---------------

Beat 0 of a packet is loaded in the first cycle in which a request is queued
and no packet is in progress. Beat 1 is loaded in the cycle in which the
two-beat output buffer at egress takes beat 0. Beat 0 waits while a triplet
row is in progress or while the buffer is full because ``egress_ready`` is
low. These two cycles
are the load cycles of the packet.

Every request carries the value of clear_on_read that is current when it
arrives, which is the value of the last COUNTER_MODE write before it in the
stream. A packet has one mode for both beats. The mode is fixed in the load
cycle of beat 0 and holds for beat 1, even when beat 1 is loaded many cycles
later because ``egress_ready`` is low.

A request that arrives in the load cycle of beat 0, or while beat 0 waits,
joins that packet if it carries the packet's mode and no other request is
queued behind the packet. Any other request is queued for the next packet.
Requests queued together are answered by one packet, which takes the mode of
the last of them. With the mode never changed, requests are merged exactly
as in release 1.1.

4.2 Clear on read
-----------------

A packet of mode 1 clears each event counter that it reports in the load
cycle of the beat that carries it. Beat 0 clears its nine counters in its
load cycle, and beat 1 clears ``discarded_beats``, ``config_errors``,
``ingress_resets``, ``frames``, ``config_writes`` and ``status_requests`` in
its own load cycle. A beat reports the values from before its load cycle.
An event in the load cycle is counted for the next packet, so the counter
holds 1 after that cycle (2 for ``overflow_drops`` when two rows overflow in
the cycle), not 0. While every packet has mode 1, each event is therefore
reported by exactly one packet, up to saturation at 65535 between two
packets.

The other three fields of beat 1 are not event counters:

- ``free_blocks`` is a level and is never cleared.
- ``peak_blocks`` restarts from the number of blocks in use in the load
  cycle of beat 1, not from 0, and rises again from there.
- ``frame_errors`` is set by drops and cleared by the L row of line 0 as
  before, and never by a read.

The packet number counts packets of both modes. A packet of mode 0 clears
nothing, so a packet of mode 1 reports the events since the last clear of
each counter, whether by a core reset, by CONTROL or by the previous packet
of mode 1. CONTROL still clears every counter and ``peak_blocks`` at
once. It wins over an event and over a read of the same cycle, so the counter
holds 0 after that cycle, and it does not change COUNTER_MODE.

A packet counts the requests that it answers in ``status_requests``, since
its beat 1 is loaded after them. A request that is queued for the next
packet from the load cycle of beat 0 up to the cycle before the load cycle
of beat 1 is counted by the packet in progress too. If that packet has mode
1, the request is reported there, and the packet that answers it does not
count it.

5 Ordering where requests meet
==============================

The following table gives the outcome wherever two requests can meet on one
address or resource in one cycle, and wherever a status request, a read of
the counters, an event, a CONTROL clear, a COUNTER_MODE write or a reset
meet at the status counters. A read is the load cycle of a beat (section
4.1). The rows on reads and events concern a packet of mode 1 unless they
name mode 0.

===================================================  ==============================================================
Requests                                             Outcome
===================================================  ==============================================================
Raw store write and encoder read, one macro          the write goes first, the read waits a cycle
Encoder reads of two slices, one raw macro           the lower slice number goes first
Pool write and decoder read, one pool macro          the write goes first, the read waits a cycle
Block allocation and block free, one cycle           both are served; the freed block may be the one allocated in
                                                     the next cycle, never in the same one
Link table access by write and read side             the write side goes first
Aligner and decoder, one decoded macro               the aligner always goes first
Decoder write and decoder read, one decoded macro    the write goes first
Descriptor write and read, one cycle                 the write goes first, the read waits a cycle
Status packet and triplet row at egress              a packet waits for the row in progress to end, a row waits for
                                                     a packet in progress to end
Register write and a row in progress                 a WIDTH write applies from each stream's next frame start,
                                                     never inside a row or frame
Two commands (request or write), one cycle           cannot occur, since the commands of a configuration packet
                                                     take effect one a cycle in stream order
Two status requests queued before a packet loads     one packet answers both, with the mode of the later
Request in the beat 0 load cycle, same mode          joins the packet being loaded
Request in the beat 0 load cycle, other mode         queued for the next packet, and counted in ``status_requests``
                                                     of the packet being loaded
Request while beat 0 waits, same mode                joins the waiting packet if no request is queued behind it,
                                                     and is otherwise queued for the next packet
Request while beat 0 waits, other mode               queued for the next packet with its own mode, and counted in
                                                     ``status_requests`` of the waiting packet
Request in the beat 1 load cycle or later            queued for the next packet, and counted first by it
Request, then mode write, one configuration packet   the request carries the old mode, the write applies to later
                                                     requests
Mode write, then request, one configuration packet   the request carries the new mode
Mode write while beat 0 waits on ``egress_ready``    the waiting packet keeps its mode for both beats. A later
                                                     request carries the new mode, so it is queued for the next
                                                     packet
Mode write between two queued requests               one packet answers both, with the mode of the later request
Mode write after a request that joined a packet      the packet keeps its mode. A request after the write is queued
                                                     for the next packet
Mode write in a load cycle                           the packet keeps its mode, and the write counts in
                                                     ``config_writes`` as any event of that cycle
Event in the beat 0 load cycle                       a beat 0 counter reports the count before the cycle and holds
                                                     1 (2 for two overflows) after it, for the next packet. A beat
                                                     1 counter counts the event in this packet
Event in the beat 1 load cycle                       a beat 1 counter reports the count before the cycle and holds
                                                     1 after it, for the next packet. A beat 0 counter counts the
                                                     event for the next packet
Event between the two load cycles                    a beat 0 counter counts it for the next packet, a beat 1
                                                     counter for this packet
Event in a load cycle of a mode 0 packet             counted, and nothing is cleared, as in release 1.1
CONTROL clear and an event, one cycle                the counter holds 0 after the cycle, and the event is lost
CONTROL clear in the beat 0 load cycle               beat 0 reports the counts before the cycle. Every counter and
                                                     ``peak_blocks`` hold 0 after it, and beat 1 reports the counts
                                                     since the clear
CONTROL clear in the beat 1 load cycle               beat 1 reports the counts before the cycle. Every counter and
                                                     ``peak_blocks`` hold 0 after it, and ``peak_blocks`` does not
                                                     restart from the blocks in use
CONTROL clear between the two load cycles            beat 1 reports the counts since the clear. COUNTER_MODE and
                                                     the packet's mode are kept
Saturation between two reads                         the counter stops at 65535 and the events beyond are lost. The
                                                     next read reports 65535 and restarts the counter
``peak_blocks`` at a beat 1 load                     beat 1 reports the peak before the cycle, and the peak
                                                     restarts from the blocks in use in that cycle
``free_blocks`` and ``frame_errors`` at a read       unchanged by the read
Core reset while a packet is pending                 a queued request is dropped, and a packet whose last beat has
                                                     not been sent when ``egress_valid`` falls is never completed.
                                                     The counters, COUNTER_MODE and the packet number return to 0
Ingress reset while a packet is pending              the packet is sent with its mode, and COUNTER_MODE and the
                                                     counters are kept. The reset counts in ``ingress_resets`` as
                                                     any event, and commands not yet decoded by the core are
                                                     discarded with the other beats
Request and mode write first after a core reset      no command reaches the status counters in the first cycle
                                                     after the reset. The first request carries mode 0 unless a
                                                     COUNTER_MODE write comes before it in the stream, and its
                                                     packet is number 0
Request and mode write first after an ingress reset  the first request carries the mode last written before the
                                                     reset unless a COUNTER_MODE write comes before it in the
                                                     stream
===================================================  ==============================================================

6 Resets
========

6.1 Core reset
--------------

A core reset request lowers ``egress_valid`` within 3 core cycles and keeps it
low until the reset ends. A beat can still be transferred at the third rising
edge of ``clk_core`` after the request, and ``egress_valid`` is low from the
fourth. At power-on the flip-flops start at any value, so
the egress outputs have no meaning until ``rst_core_n`` has been low for 3
core cycles, and the receiver must ignore them until then. The core enters
reset after the ingress side has lowered ``ingress_ready``, or, while
``rst_ingress_n`` is low, once it has seen that port low for 8 core cycles,
so that it resets also while ``clk_ingress`` is stopped. ``clk_ingress``
must run during a core reset unless ``rst_ingress_n`` is low. It clears the pool, the descriptors, the slices,
the stores' slot tables, the counters, the frame flags and the registers,
so COUNTER_MODE returns to 0. A queued status request is dropped and the
packet number restarts at 0. The beats in the FIFO are discarded. After the
reset, each stream is accepted from its next line 0, and beats before it are
counted as discarded.

6.2 Ingress reset
-----------------

An ingress reset lowers ``ingress_ready`` within 3 ingress cycles and keeps it
low until the reset ends and the FIFO has been emptied. A beat can still be
transferred at the third rising edge of ``clk_ingress`` after the request,
and ``ingress_ready`` is low from the fourth. The core discards the
beats in the FIFO and cuts the row in progress: an L or M row is dropped and
flagged, an S row is completed with fill beats and flagged. The core keeps the
pool, the registers and the counters, and rows are accepted again from the
next ``first``. COUNTER_MODE keeps its value, and a status packet that is
queued or in progress is sent with its own mode.

6.3 Timing of the first access
------------------------------

At the nominal clocks, ``ingress_ready`` rises within 16 ingress cycles of
the release of the last reset port, for requests of any length and for
requests that overlap, and a beat offered in its first cycle is accepted.
Counted from the end of the reset inside the block (the core leaving reset,
or the ingress side's synchronized release of its own reset), it rises
within 12 ingress cycles, unless a later request reaches the core only after
a flush has dropped and raises a flush of its own. The rise waits for the
flush handshake in both clocks, so at other clock ratios it can take up to
about 40 ingress cycles. ``egress_valid`` stays low until a
triplet or status beat is ready.
