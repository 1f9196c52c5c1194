.. ======================================================================
.. 06_macro_clocks.rst    macro clock buffers, clock slew and port skew
.. ======================================================================

=====================================
Run 06: Clock buffers for the macros
=====================================

1 Cause
=======

The whole sign-off run 05 failed the clocks check on the layout of run
02 F at two items:

::

    slew/func/TT          72.7 ps (at most 60) at 8 clock pins, such as
                          u_raw_store.memory_write[4]
    port_skew/func/SS     51.9 ps from the mean (at most 45.5) at
                          u_pool_allocator.event_pool_frame[1]

The clock tree stage takes the 25 macro clock pins off the net before the
tree is built and hangs each one on the nearest register leaf afterwards.
The leaves lie up to 65.5 um from their macro (decoded store macro 5),
43.7 um (pool macro 8) and 34.4 um (raw store macro 2), so such a leaf
drove the macro's pin and a long wire besides its own registers. Its
registers then saw the slow edges at TT, and the extra delay moved their
arrival away from the mean of the port registers.

2 Fix
=====

Each macro now gets a BUFx8 of its own, placed beside the chosen leaf and
fed from the leaf's input net (``flow/cts.tcl``, commit 8ce26ee). The leaf
drives only the registers that the tree builder gave it, and the macro is
still clocked one buffer below the same branch. Timing repair and
legalisation then run as before.

3 Result
========

The flow ran from synthesis to the ECO stage with 8 threads on the RTL of
commit 4fa5967. The following table gives the flow's own figures by stage.

============  ======  =====  =====  ========  ===  ========
Stage         WNS     TNS    Hold   Overflow  DRC  Area
============  ======  =====  =====  ========  ===  ========
cts           6.1     0      7.1    .         .    17,593.7
route_global  5.1     0      -11.0  174       .    18,322.0
route_detail  -13.8   -68.5  -0.9   .         0    18,322.0
eco           6.5     0      11.9   .         0    18,514.6
============  ======  =====  =====  ========  ===  ========

``signoff run --only clocks,slack,electrical`` on the final DEF took 63
minutes. Slack (36 of 36 items) and electrical (13 of 13) passed, and the
clocks check failed only on the three rows of ``signoff/pending`` that
no longer had a miss under them, which were then removed:

::

    FAIL  clocks       16 of 19 items passed, 3755 s
          fail pending/port_skew/func/SS/clk_core: nothing fails under the
          pending row hdr_deinterleaver:clocks:port_skew/func/SS/clk_core: remove the row
    figures: period_ns=0.909 setup_slack_ns=0.010485 hold_slack_ns=0.010651

The clock items of that report read:

::

    port_skew/func/SS/clk_core   0.026339 ns (at most 0.04545),
        u_pool_allocator.link_write_data[60]/CLK at 0.4338, mean 0.4602;
        0 of 369 port registers over
    slew/func/TT                 25.836 ps (at most 60),
        u_raw_store.first_gap[1]/CLK; 0 of 24611 pins over

The following table compares the layouts before and after the change.

===============================  ===============  ===============
Figure                           Run 04           Run 06
===============================  ===============  ===============
Cells after the ECO stage        127,150          126,496
Flow setup, hold (ps)            +4.9, +10.4      +6.5, +11.9
Sign-off setup at SS (ps)        met              +10.5
Sign-off hold at FF (ps)         met              +10.7
Clock slew at TT (ps)            72.7 (run 02 F)  25.8
Port skew, clk_core at SS (ps)   51.9 (run 02 F)  26.3
Clock latency at SS (ps)         467 (run 02 F)   460
Clock skew (ps)                  82 (run 02 F)    56
===============================  ===============  ===============

The picture ``images/run_06_final.png`` shows the final DEF.

4 Checks corrected on the way
=============================

A CI run in a clean clone of commit 133664e with this flow, with an empty
home folder, passed 13 of its 14 steps in 27.5 minutes, while the
sign-off run above took part of the machine. The one failure and two
failures of the CI run before it were faults of the project's own checks:

- The chain trace of the floorplan check followed only the last buffer or
  inverter on a flop's output, so chain 15 read as open where a repair
  buffer also fed functional logic. It now searches every branch.
- The floorplan selftest named the first pool macro by an instance name
  that synthesis no longer gives, so it turned nothing and had passed only
  because the chain trace failed. It now fails when its copy is unchanged
  and asks for ``macros_face_strips`` as the only failed target.
- The function checks of CI started before the trimmed kit was built and
  failed on its missing Liberty files. They now depend on it.

The equivalence selftest now turns the buffer of ``egress_valid`` into an
inverter, and the checker reported the copy not equivalent (exit 1) in
402 s. It joined CI.

5 Not done
==========

The GDS of this layout has not been through the DRC deck, LVS, antenna,
grid or IR checks of sign-off yet. The whole run (run 07) covers them.
