.. ======================================================================
.. 18_release.rst    release 1.2 from one clean build
.. ======================================================================

==========================
Run 18: Release 1.2
==========================

1 Result
========

Commit db9577b, release 1.1 with ECO 1 (run 17), is release 1.2. It was
cloned into a folder beside the locked limits, with an empty build folder
and an empty home folder, and the following ran there one after the other:

1. ``make signoff SIGNOFF_FLAGS=--record`` built the kit, release 1.1's
   synthesis and layout to its ECO stage (final DEF ``64942a57f184`` and
   netlist ``44e4e7e832b7``, release 1.1's), the ECO's patched copies, their
   synthesis, the ECO stage, its GDS and views (final DEF
   ``c240ab84ac2b`` and netlist ``34d1057050a3``, the digests of the
   working build of run 17). It ran the whole sign-off of
   ``signoff/hdr_deinterleaver_eco1.toml`` and then every own check on the
   ECO database, in 61.3 minutes. The sign-off added the ECO's rows to
   ``runs/signoff.csv``.
2. ``make handoff`` found the ECO's build up to date and passed the
   hand-off constraint check in both modes. The four committed views in
   ``views/eco1/`` are byte for byte the built ones, and the clone had no
   change but ``runs/signoff.csv``.
3. ``signoff run signoff/hdr_deinterleaver_eco1.toml --release`` applied
   the release bars with nothing open, in 37.2 minutes:

   ::

       PASS  lock         3 of 3 items passed, 1 s
       PASS  rebuilt      4 of 4 items passed, 1 s
       PASS  goals        5 of 5 items passed, 0 s
       PASS  record       19 of 19 items passed, 0 s
       SIGNOFF PASS hdr_deinterleaver_eco1: 31 passed; not applicable: antenna, levels, faults

The sign-off of step 1 ended:

::

    PASS  frozen       11 of 11 items passed, 464 s
    PASS  clocks       16 of 16 items passed, 2148 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS hdr_deinterleaver_eco1: 30 passed; not applicable: antenna, levels, faults, record

The own checks after it all passed: ``check-slvt``, ``check-floorplan``
(on the ECO's final DEF), ``check-route``, ``check-clock-slew`` (42.1 ps
worst, no pin over 50 ps at TT), ``check-scan`` (16 of 16 chains, the
five new flops in chain 10), ``check-x`` (4 seeds, and 8 with
``clk_ingress`` stopped, on the patched RTL), ``check-equiv`` (two steps,
against the patched RTL), ``check-handoff-sdc`` and
``check-frozen-list`` (393 names).

2 Figures
=========

The following table gives the ECO's targets against this run.

===============================================  =====================  =================
Item                                             Target                 Run 18
===============================================  =====================  =================
Setup at SS (func; shift +399.3 ps)              at least +20 ps        +20.8 ps
Hold at SS, TT and FF (both modes the same)      at least +8 ps         +25.9, +15.0,
                                                                        +8.9 ps
``cells_added``, ``cells_moved``                 636, 0                 605, 0
``cells_removed``, ``cells_resized``             recorded               388, 0
``nets_rerouted``                                recorded               2,141
Power on the workload, TT                        at most 178.18 mW      177.24 mW
Clock power, TT                                  recorded               16.86 mW
IR drop, worst rail                              at most 2%             1.40%
Sign-off clock latency and skew                  recorded               0.403 ns, 30.5 ps
Clock slew at TT, port skew (sign-off)           60 ps, 45.5 ps         39.9 ps, 13.1 ps
Bench, coverage                                  12 runs, 90%           12 of 12, 100% of
                                                                        lines and branches
Mutants                                          26 of 30, 14 of 20     30 of 30, 18 of 20
Gate-level runs                                  every run              24 of 24
===============================================  =====================  =================

The worst setup and hold paths are release 1.1's own (``egress_ready`` to
``u_egress.not_empty`` and a scan link in the egress stage). Setup is
1.9 ps less than in run 16 and hold 0.2 ps more; the cause of the setup
change on an unchanged path was not traced. The clock report and the hand-off constraint check
were run on the working build of run 17, whose final DEF this run
rebuilt: 391.3 ps of mean insertion and 26.4 ps of skew, +16.4 ps of port
setup at SS and +4.9 ps of port hold at FF.

3 Not run or open
=================

- CI (``.ci/run``, empty home) on a clean clone of commit 72bf6bd, which
  differs from db9577b only in documents, passed 21 of 21 steps in 49.0
  minutes with the same four digests. It ran on seven cores beside this
  release run's sign-off, so the time is not the time of CI alone. CI
  alone on a clean clone of commit c434ca1 passed 21 of 21 in 38.1
  minutes with the same digests, over the 30 minutes aimed at.
- The sign-off's ``record`` check was not applicable in step 1, since the
  run made the record. Step 3 judged it.
