# hdr_deinterleaver

A four-camera staggered-HDR deinterleaver with lossless line compression,
flat on ASAP7 without SLVT cells at 1.1 GHz. It takes the interleaved long,
medium and short rows of up to four 1920-wide RAW12 sensors, compresses
every long and medium row into a shared pool of SRAM, rebuilds each row just
before the short row of the same line arrives, and sends L/M/S triplets,
four pixels a beat, to the HDR merge. It has 25 SRAM macros, six codec
slices and 77,400 synthesized cells (127,150 after layout in run 04).

![Final layout of run 02 F](runs/images/run_f_final.png)

**Not signed off.** The design has not yet had a run of the sign-off
command that ends in SIGNOFF PASS. What is closed and what is open is
listed below and in `signoff/pending`.

## Targets and results

The following table gives each target of the specification against the
measured result, with the run and commit that gave it. Run records are in
[runs/](runs/index.rst).

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup and hold in both modes at SS, TT and FF, 5% OCV | slack >= 0 | pass, 36 of 36 items (sign-off slack) | 04, 06e1869 |
| Core clock, setup by the flow's timing | slack >= 0 | +4.9 ps, no failing endpoint | 04, 06e1869 |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 13 of 13 items (sign-off electrical) | 04, 06e1869 |
| Setup on the layout before the timing fixes | slack >= 0 | -38.8 ps, 114 endpoints | 02 F, aec812b |
| Ingress and egress port budgets | 45% and 65% | sdc check passes (early sign-off) | 02 F, aec812b |
| Ingress rate, workload | >= 2800 Mpixel/s | 2801 | bench workload, d72561d |
| Short-beat latency, no contention | <= 10 core cycles | 7 | bench latency and workload, d72561d |
| Cells, synthesized | 85,000 planned | 77,428 | sign-off size, aec812b |
| Outline | 1.6:1, 62% at floorplan | 1.600:1, 62.00% | check-floorplan, 02 F |
| Routing layers | signals M1 to M7 | met (check-floorplan, router) | 02 F, aec812b |
| SLVT cells in the routed database | 0 | 0 | check-slvt, 02 F |
| Router DRC violations | 0 | 0 | 02 F, 03 and 04 |
| DRC deck | no rule beyond a stock block's | pass (2 power-grid rules failed on run 02 F) | sign-off drc, run 04, 06e1869 |
| LVS | no error | pass | 05, aec812b |
| Clock-domain crossings | every crossing listed | pass | 05, aec812b |
| Equivalence, final netlist to synthesis and RTL | proved | pass (sign-off equiv and rtl, check-equiv) | 05, aec812b |
| Static IR drop | 2% per rail | 0.86% (sign-off ir; an estimate, the macros' power is the stated 3 and 1 mW) | 05, aec812b |
| Power on the workload | measured | 169.7 mW, 148.5 mW of it in the macros | 05, aec812b |

## Closed and open

Closed: the specification, the interface, the reference model, the two
protocol models, the RTL of every unit, the testbench (twelve runs, 100% of
lines and branches, mutants 27 of 30 and 17 of 20, commit 7ee75b2),
equivalence of the final netlist with the synthesized one and with the RTL,
LVS, the clock-domain crossings, the layout to GDS with no router DRC
violation, scan chains that shift (check-scan), a four-state reset check
(check-x), and the floorplan, SLVT and routing checks.

Open, each with its figure in `signoff/pending`: the clock tree's slew at
eight pins and the skew at one port register (seen on run 02 F), gate-level
simulation of the current bench, the run record `runs/signoff.csv`, which
the first whole run that ends on the current layout writes, and the
equivalence selftest, on which the checker gives no answer. The current
layout (run 04) has passed sign-off's drc, slack and electrical checks but
no whole run yet. RTL freeze has not been declared.

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (`signoff run
signoff/hdr_deinterleaver.toml --only lock,design,bench,coverage,mutants`)
beside the layout at full size to GDS, then the project's own checks of the
routed database (against `signoff/pending`), SLVT cells, floorplan and
scan targets, the four-state reset check, the scan shift simulation, the
equivalence proof of the last netlist, and `signoff run --early` on the
placed design. Each check has a selftest that must see it fail on a bad
input. By the times of its steps it takes about 55 minutes on this machine; it has not yet been timed as a whole. `make signoff` builds the
layout and runs the whole sign-off and the own checks; `make model` runs
the protocol models, outside CI.

The project needs the installed `signoff` command (the sign-off), the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, Yosys, OpenROAD, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The
technology set-up script `flow/setup_kit.tcl` builds the kit without SLVT
cells under `build/kit` at build time.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | RTL, one module a file |
| `tb/` | testbench, four-state and scan shift benches, macro and cell models |
| `model/` | bit-exact reference model, test case generator, protocol models |
| `tests/cases/` | test inputs generated by `model/gen_cases.py` |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | kit set-up, one script a layout stage, layout checks |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, verification plan, pool protocol, design review |
| `runs/` | run table and a record of each run that decided something |

The figures above come from the commits named in the table; this README was
last written at the commit that adds it.
