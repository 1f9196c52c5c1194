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
and frame was dropped before the S row started. The flag of a frame is
cleared when the L row of its line 0 is accepted.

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
order, so a write affects every row whose first beat follows it.

3.1 Register map
----------------

The following table lists the registers.

=======  ===========  ======  =========  ===================================================
Address  Name         Bits    Reset      Function
=======  ===========  ======  =========  ===================================================
0x00     WIDTH        10:0    1920       row width in pixels, 16 to 1920, a multiple of 4
0x01     CONTROL      0       0          write 1 to clear every status counter
=======  ===========  ======  =========  ===================================================

A WIDTH write of another value is counted as a configuration error and
ignored. Each stream takes WIDTH at its next line 0, so a change in the
middle of a frame takes effect at each exposure's next frame.

4 Status packets
================

A status request is answered by one status packet of two beats, kind 1,
sent after the triplet row in progress (if any) has ended. The line field
carries a packet number that counts from 0 after reset. The counters are
read when the packet's beats are formed, so a packet includes the request
that it answers. Each beat carries
nine 16-bit counters, counter ``i`` of the beat in ``egress_pixels[16 i + 15 :
16 i]``. Counters saturate at 65535 and are cleared by a core reset or by
CONTROL.

The following table lists the counters.

=====  =====  ========================  ====================================================
Beat   Index  Counter                   Counts
=====  =====  ========================  ====================================================
0      0      long_rows                 L rows accepted
0      1      medium_rows               M rows accepted
0      2      short_rows                S rows sent
0      3      overflow_drops            L/M rows dropped for lack of a block or ring entry
0      4      length_errors             rows too short, too long or cut off
0      5      order_errors              rows whose line is out of order
0      6      filled_rows               S rows completed with fill beats
0      7      long_missing              S rows sent with ``long_missing``
0      8      medium_missing            S rows sent with ``medium_missing``
1      0      discarded_beats           beats discarded outside a row or after an error
1      1      config_errors             bad opcodes, addresses or WIDTH values
1      2      ingress_resets            ingress resets seen by the core
1      3      free_blocks               pool blocks free now
1      4      peak_blocks               most pool blocks in use at once
1      5      frame_errors              ``frame_error[15:0]``, bit ``4 c + f`` for camera ``c``, frame ``f``
1      6      frames                    S line-0 rows sent
1      7      config_writes             register writes accepted
1      8      status_requests           status requests received
=====  =====  ========================  ====================================================

5 Ordering where requests meet
==============================

The following table gives the outcome wherever two requests can meet on one
address or resource in one cycle.

=================================================  ====================================================
Requests                                           Outcome
=================================================  ====================================================
Raw store write and encoder read, one macro        the write goes first, the read waits a cycle
Encoder reads of two slices, one raw macro         the lower slice number goes first
Pool write and decoder read, one pool macro        the write goes first, the read waits a cycle
Block allocation and block free, one cycle         both are served; the freed block may be the one
                                                   allocated in the next cycle, never in the same one
Link table access by write and read side           the write side goes first
Aligner and decoder, one decoded macro             the aligner always goes first
Decoder write and decoder read, one decoded macro  the write goes first
Descriptor write and read, one cycle               the write goes first, the read waits a cycle
Status packet and triplet row at egress            a packet waits for the row in progress to end, a
                                                   row waits for a packet in progress to end
Register write and a row in progress               a WIDTH write applies from each stream's next
                                                   line 0, never inside a row or frame
Two status requests before the first is sent       one packet answers both
=================================================  ====================================================

6 Resets
========

6.1 Core reset
--------------

A core reset request lowers ``egress_valid`` within 3 core cycles and keeps it
low until the reset ends. At power-on the flip-flops start at any value, so
the egress outputs have no meaning until ``rst_core_n`` has been low for 3
core cycles, and the receiver must ignore them until then. The core enters
reset after the ingress side has lowered ``ingress_ready``, or, while
``rst_ingress_n`` is low, once it has seen that port low for 8 core cycles,
so that it resets also while ``clk_ingress`` is stopped. ``clk_ingress``
must run during a core reset unless ``rst_ingress_n`` is low. It clears the pool, the descriptors, the slices,
the stores' slot tables, the counters, the frame flags and the registers.
The beats in the FIFO are discarded. After the reset, each stream is accepted
from its next line 0, and beats before it are counted as discarded.

6.2 Ingress reset
-----------------

An ingress reset lowers ``ingress_ready`` within 3 ingress cycles and keeps it
low until the reset ends and the FIFO has been emptied. The core discards the
beats in the FIFO and cuts the row in progress: an L or M row is dropped and
flagged, an S row is completed with fill beats and flagged. The core keeps the
pool, the registers and the counters, and rows are accepted again from the
next ``first``.

6.3 Timing of the first access
------------------------------

After a reset ends, ``ingress_ready`` rises within 12 ingress cycles at the
nominal clocks and a beat offered in its first cycle is accepted. The rise
waits for the flush handshake in both clocks, so at other clock ratios it
can take up to about 40 ingress cycles. ``egress_valid`` stays low until a
triplet or status beat is ready.
