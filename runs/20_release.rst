.. ======================================================================
.. 20_release.rst    release 1.3 from one clean build
.. ======================================================================

==========================
Run 20: Release 1.3
==========================

1 Result
========

Commit d0307b4, release 1.2 with the spare cell groups of run 19, is
release 1.3. It was cloned into a folder beside the locked limits, with an
empty build folder and an empty home folder, and the following ran there
one after the other:

1. ``make signoff SIGNOFF_FLAGS=--record`` built the kit, release 1.1's
   layout (final DEF ``64942a57f184``, netlist ``44e4e7e832b7``), the ECO
   (final DEF ``c240ab84ac2b``, netlist ``34d1057050a3``), the spare stage
   (final DEF ``dfc6949cc323``, netlist ``f405513488d0``, the digests of
   the working build of run 19), its GDS and views. It ran the whole
   sign-off of ``signoff/hdr_deinterleaver_spares.toml`` and then every
   own check on the spare database, in 77 minutes. The sign-off added the
   spare configuration's rows to ``runs/signoff.csv``.
2. ``make handoff`` passed the hand-off constraint check in both modes.
   The four committed views in ``views/spares/`` are byte for byte the
   built ones.
3. ``signoff run signoff/hdr_deinterleaver_spares.toml --release``
   applied the release bars with nothing open, in 52 minutes (section 3).

The sign-off of step 1 ended:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 619 s
           note: clock_tree: frozen.except allows 382 changes
           note: logic: frozen.except allows 382 changes
           note: netlist: frozen.except allows 2865 changes
   PASS  drc          3 of 3 items passed, 1710 s
           note: the deck ran on 267 of the die's 1334 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 2638 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS hdr_deinterleaver_spares: 30 passed; not applicable: antenna, levels, faults, record

The own checks that followed it passed: ``check-spares`` and
``check-spare-plan`` (the committed plan rebuilt byte for byte), SLVT (0
cells), floorplan and scan targets (382 tied spare flops against 382 in
the inventory), route (0 markers), clock slew (42.1 ps at TT), scan (16
chains, trace and shift), the four-state reset check, the two-step
equivalence proof against the patched RTL, and the hand-off constraints
in both modes.

2 Figures
=========

The following table gives the targets of release 1.3 against the figures
of this run, with release 1.2's from run 18.

=============================================  =====================  =============  ======================
Item                                           Target                 Release 1.2    Release 1.3
=============================================  =====================  =============  ======================
Setup at SS, both modes                        at least +20 ps        +20.8 ps       +21.7 ps (func)
Hold at every corner, both modes               at least +8 ps         +8.9 ps (FF)   +8.9 (FF), +15.0 (TT),
                                                                                     +25.9 ps (SS)
Cells added                                    2,865, no allowance    --             2,865
Cells moved, removed, resized                  none                   --             0, 0, 0
Nets rerouted                                  the tie nets           --             191
Sign-off ``clock_latency_ns``, skew            as release 1.2         0.403, 30.5    0.403 ns, 30.5 ps
Clock slew at TT, own check                    at most 50 ps          42.1 ps        42.1 ps
Power on the workload, TT (estimate)           at most 178.18 mW      177.24 mW      177.24 mW
Spares' leakage at TT (estimate)               stated                 --             3.9 uW
Static IR drop, worst rail (estimate)          2%                     1.40%          1.40%
Empty sites                                    none                   --             0
Port setup at SS, hold at FF, standalone       close at every port    +16.4, +4.9    +16.4, +4.9 ps
Function: bench, coverage, mutants             release 1.2's bars     pass           16 of 16 bench items,
                                                                                     100% and 100%, 30 of
                                                                                     30 and 18 of 20
Gate-level runs                                pass                   24 of 24       24 of 24
=============================================  =====================  =============  ======================

The spares' leakage is the estimate of the specification, section 12.5;
the sign-off's power figure includes it and does not move at two decimals.

3 Release bars
==============

The release run on the same clone ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hdr_deinterleaver_spares: 31 passed; not applicable: antenna, levels, faults

It ran beside a CI run on another clone, which slowed both.

4 Not checked
=============

- CI was not run on commit d0307b4 before this record was written (see
  the README).
- The DRC deck ran on 267 of the die's 1,334 windows, which the sign-off
  command draws.
