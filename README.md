# hdr_deinterleaver

A four-camera staggered-HDR deinterleaver with lossless line compression,
flat on ASAP7 without SLVT cells at 1.1 GHz. It takes the interleaved long,
medium and short rows of up to four 1920-wide RAW12 sensors, compresses
every long and medium row into a shared pool of SRAM, rebuilds each row just
before the short row of the same line arrives, and sends L/M/S triplets,
four pixels a beat, to the HDR merge. It has 25 SRAM macros, six codec
slices and 78,536 synthesized standard cells (114,036 placed, by the
sign-off count of run 07).

![Final layout of run 06](runs/images/run_06_final.png)

**Signed off.** The whole sign-off run 08 (`make signoff
SIGNOFF_FLAGS=--record` at commit 61374b2, on the layout of run 06) ended in
`SIGNOFF PASS hdr_deinterleaver: 29 passed` in 92 minutes, and the
project's own checks passed in the same call. It repeated run 07 (commit
4991d44, 28 passed before the hand-off views were listed under
`[[rebuilt]]`) with a bench that also checks the cases of the second design
review, and wrote the same `runs/signoff.csv`. `signoff/pending` is empty.
The figures below come from run 08 unless the table names another.

**RTL freeze.** The RTL is frozen at commit 4fa5967. An RTL change now
needs a reason from a report, a review or a failing test. The outline that
62% utilization at 1.6:1 gives for it is in the table below and in
[run record 07](runs/07_signoff_and_freeze.rst).

## Targets and results

The following table gives each target of the specification against the
measured result, with the run and commit that gave it. Run records are in
[runs/](runs/index.rst).

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup in both modes at SS, TT and FF, 5% OCV | slack >= 0 | +10.5 ps (func, SS), 36 of 36 slack items | 08, 61374b2 |
| Hold in both modes, also at FF | slack >= 0 | +10.7 ps (func, FF) | 08, 61374b2 |
| Clock slew at TT, port skew | 60 ps, 45.5 ps | 25.8 ps, 26.3 ps | 08, 61374b2 |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 13 of 13 items | 08, 61374b2 |
| Ingress and egress port budgets | 45% and 65% | pass (sdc, constrained) | 08, 61374b2 |
| Ingress rate, workload | >= 2800 Mpixel/s | 2801 | 08, 61374b2 |
| Short-beat latency, no contention | <= 10 core cycles | 7 | 08, 61374b2 |
| Gate-level runs, synthesis and final netlists | pass | 24 of 24 | 08, 61374b2 |
| Coverage | 90% of lines and branches | 100% and 100% | 08, 61374b2 |
| Mutants | bars of sign-off | 29 of 30, control 17 of 20 | 08, 61374b2 |
| Cells, synthesized | 85,000 planned | 78,536 standard cells and 25 macros | 08, 61374b2 |
| Outline at freeze | 1.6:1, 62% at floorplan | die 452.736 x 284.580 um (128,839.6 um2), core 448.416 x 280.260 um, 62.00% | check-floorplan, 06 |
| Cell and macro area at freeze | measured | 12,958.1 um2 of cells, 64,961.3 um2 of macros | check-floorplan, 06 |
| Pins | ingress west, egress east | met | check-floorplan, 08 |
| Routing layers | signals M1 to M7 | met, 0 nets above M7 | 08, 61374b2 |
| SLVT cells in the routed database | 0 | 0 | check-slvt, 08 |
| Router DRC violations | 0 | 0 | 08, 61374b2 |
| DRC deck | no rule beyond a stock block's | pass | 08, 61374b2 |
| LVS | no error | pass (metal traced to the cells' pins; the kit has no LVS deck) | 08, 61374b2 |
| Clock-domain crossings | every crossing listed | pass, 1,056 crossings | 08, 61374b2 |
| Equivalence, final netlist to synthesis and RTL | proved | pass (sign-off equiv and rtl, check-equiv) | 08, 61374b2 |
| Static IR drop | 2% per rail | 1.23% VDD, 1.00% VSS (estimate) | 08, 61374b2 |
| Power on the workload, TT | measured | 170.4 mW, 148.5 mW of it in the macros (estimate) | 08, 61374b2 |
| Scan chains shift | every chain | 16 of 16 (check-scan) | 08, 61374b2 |
| No control output unknown after reset | four-state run | pass, 4 seeds, and 8 seeds with `clk_ingress` stopped at power-on (check-x) | 08, 61374b2 |

The macros have a typical timing view only and the power that the limits
state, so timing through them, power and IR drop are estimates. The IR
check feeds each supply over the block's M9 pins.

## Closed and open

Closed: the specification with its floorplan, clocking and integration
notes, the interface, the reference model, the two protocol models, the RTL
of every unit (frozen at commit 4fa5967), the testbench, the layout to GDS,
and the whole sign-off run with every check passed or not applicable. CI
routes the full design and proves the last netlist equal to the RTL, in
22.7 minutes on commit ab0e693. The five cases of the second design review
(HDR Deinterleaver Design Review, section 2) each have a directed check,
and each held on the frozen RTL in run 08 with no RTL change (HDR
Deinterleaver Verification, section 9).

Open: the mutants 16, 100, 107 and 109 survive, as the HDR Deinterleaver
Verification, section 8.3, explains; they change nothing that reaches a
port under the mutant check's start, by a reading of the RTL that no proof
backs. Mutant 17, a real weakness of the bench in run 07, is caught since
run 08. The sign-off checks frozen, levels
and faults did not apply: nothing is frozen, no macro is a hardened block
and no project-special fault is listed. The DRC deck ran on the windows
that the command draws (267 of 1334). The timing models of the hand-off
views leave out the exceptions that name a `-through` or `-to` point, so
they time those paths more tightly than the block's constraints. The
specification's limits give the scan ports no budget, so the sign-off
configuration gives `scan_in` and `scan_out` 30% of the shift clock outside
the block in both modes; no limit was loosened for it.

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
input. A run of `.ci/run` in a clean clone of commit ab0e693 with an empty
home folder passed all 14 steps in 22.7 minutes on this machine. It built
the final DEF and netlist byte for byte as run 06 had (same MD5 digests),
so the signed-off layout is rebuilt from committed files. Outside a
checkout that has the locked limits beside it, the lock comparison of the
function checks is reported as not applicable.

`make signoff` builds the layout, runs the whole sign-off and then the own
checks; `make signoff SIGNOFF_FLAGS=--record` also rewrites
`runs/signoff.csv`, which the sign-off command generates. `make handoff`
builds the views for integration (GDS, DEF, netlist, SPEF, abstract LEF
and a timing model at SS, TT and FF) and lists them with the constraints.
`make model` runs the protocol models, outside CI.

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
| `views/` | abstract LEF and timing models at SS, TT and FF, generated by `flow/views.tcl` |
| `runs/` | run table, a record of each run that decided something, and `signoff.csv` from the last recording run |

The figures above come from the runs and commits named in the table; this
README was last written at the commit that adds it.
