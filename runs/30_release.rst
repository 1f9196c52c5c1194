.. ======================================================================
.. 30_release.rst    release candidate 1.8 sign-off
.. ======================================================================

=============================
Run 30: Release candidate 1.8
=============================

1 Result
========

Commit 1a42241 with the build of run 29 was signed off in a second
checkout of that commit, beside the locked limits, whose build folder held
the products of the committed sources (the stages are stamped by
content). A first call with both ``--record`` and ``--release`` stopped at
once (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of its own``). ``make signoff SIGNOFF_FLAGS=--record``
then ran the whole sign-off of ``signoff/hdr_deinterleaver_spares.toml``
on the spare database in 99 minutes, and then ran the own checks in
about 16 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  bench        16 of 16 items passed, 426 s
   PASS  mutants      2 of 2 items passed, 936 s
   PASS  frozen       13 of 13 items passed, 1396 s
   PASS  lvs          7 of 7 items passed, 1760 s
   PASS  gatesim      24 of 24 items passed, 3049 s
   PASS  drc          3 of 3 items passed, 3690 s
   PASS  slack        36 of 36 items passed, 3800 s
   PASS  power        4 of 4 items passed, 3914 s
   PASS  clocks       16 of 16 items passed, 5439 s
   PASS  routing      6 of 6 items passed, 5912 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hdr_deinterleaver_spares: 30 passed; not applicable: antenna, levels, faults, record

Candidate 1.8 is signed off. The figures that the run wrote to the
checkout's ``runs/signoff.csv`` are committed with this record. The goal
of ``cells_added`` (2,910) is that of the plan written from the layout of
run 29, and the spare stage placed all 194 groups. The mutant check drew
the same two survivors as before, 99 and 106 in the encoder slice (HDR
Deinterleaver Verification, section 8.3); no mutant of the changed units
survived.

The own checks that follow in ``make signoff`` passed for the spares
(``check_spares: groups`` and ``nets``, every register within 19.87 um of
a group), the spare plan rebuilt from the layout, SLVT cells, floorplan,
route and clock slew (45.2 ps worst at TT, limit 50 ps). The scan chains
of the floorplan check hold 28,530 of 28,918 scan flops, with the 388
spare flops tied off them. The scan trace and shift (1,870 bits through 16
chains), the four-state reset check (12 seeds), the two-step equivalence
(``check-equiv: PASS, the netlist is equivalent to the RTL``) and the
hand-off constraints of both modes, also at FF, passed as well, and
``make signoff`` ended without error.

The release bars then ran on their own, in the same checkout at commit
45b7384, which holds the committed record (``signoff run
signoff/hdr_deinterleaver_spares.toml --release --out
build/signoff/release``, 100 minutes):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 5315 s
   PASS  clocks       16 of 16 items passed, 5577 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hdr_deinterleaver_spares: 31 passed; not applicable: antenna, levels, faults

Candidate 1.8 so passes the sign-off and the release bars. Its skew and
clock power miss release 1.3's figures (section 2), so it is not named
the release, and release 1.5 stays the release.

``.ci/run`` was not run to its end on commit 1a42241. A run on a clean
clone was started beside the sign-off and stopped after its function
checks failed on files in their output folder that an earlier, stopped
attempt of the same clone had written, not on the design.

2 Figures
=========

The following table gives the sign-off's figures of release candidate 1.8
against release 1.3 (run 20) and candidate 1.7 (run 28) and the
project's aims. The skew is the spread of the ``clk_core`` register
arrivals at the widest corner, taken from the sink arrivals of the
sign-off's timing of the ``func`` mode.

=============================================  =================  =============  ==============  ==============
Item                                           Aim                Release 1.3    Candidate 1.7   Candidate 1.8
=============================================  =================  =============  ==============  ==============
Setup at SS, both modes                        at least +20 ps    +21.7 ps       +30.7 ps        +23.8 ps
Hold at FF, TT, SS                             at least +8 ps     +8.9, +15.0,   +9.3, +17.8,    +10.3, +18.4,
                                                                  +25.9 ps       +30.4 ps        +28.5 ps
``clock_latency_ns``                           400 ps             0.403 ns       0.377 ns        0.390 ns
``clock_skew_ns``, widest corner               30 ps              30.5 ps        **38.8 ps**     **31.8 ps**
Clock power on the workload, TT                at most 15.8 mW    16.86 mW       **17.99 mW**    **17.78 mW**
Power on the workload, TT (estimate)           at most 179.07 mW  177.24 mW      178.78 mW       178.58 mW
Static IR drop, worst rail (estimate)          2%                 1.40%          1.38%           1.47%
Spare cell groups, ``frozen``, goals           plan of chapter    191, pass      195, pass;      194, pass;
                                               12                                goal fails      goals pass
Synthesized cells (sign-off's count)           85,000 planned     89,742         92,736          93,622
Cell area (sign-off's, without taps)           .                  19,386         19,896          20,134
Function: bench, coverage, mutants             bars of sign-off   pass           16 of 16, pass  16 of 16, pass
Gate-level runs                                pass               24 of 24       24 of 24        24 of 24
=============================================  =================  =============  ==============  ==============

Setup and latency improve on release 1.3, and hold at FF meets the aim.
The clock skew misses release 1.3's 30.5 ps by 1.3 ps, 7.0 ps less than
candidate 1.7's, and the clock power misses release 1.3's 16.86 mW by
0.92 mW, 0.21 mW less than candidate 1.7's. The flow's estimate of the
clock power on the layout before the spare stage, with the activity file
of this run, is 17.90 mW (``flow/clock_power.tcl``, all 2,390 clock gates
annotated). The power on the workload stays within the aim.

3 Not done
==========

- No layout change was tried for the skew or the clock power after run
  29.
- The skew was not split by corner; the table gives the sign-off's
  ``clock_skew_ns`` at the widest corner.
