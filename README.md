# hdr_deinterleaver

A four-camera staggered-HDR deinterleaver with lossless line compression,
flat on ASAP7 without SLVT cells at 1.1 GHz. It takes the interleaved long,
medium and short rows of up to four 1920-wide RAW12 sensors, compresses
every long and medium row into a shared pool of SRAM, rebuilds each row just
before the short row of the same line arrives, and sends L/M/S triplets,
four pixels a beat, to the HDR merge. It has 25 SRAM macros, eight codec
slices (four encoders and four decoders) and 89,547 synthesized standard
cells (112,983 placed without taps, in layout run 11).

![Placement of run 11, cells by unit, macros by column](runs/images/run_11_placement.png)

**Release 1.0.** Commit 0430d63, tagged `v1.0`, is signed off. In one
clean clone with an empty home folder and an empty build folder, `make
signoff SIGNOFF_FLAGS=--record` built the layout of run 11 and ended in
`SIGNOFF PASS hdr_deinterleaver: 29 passed` in 51.5 minutes, and every own
check that followed passed. `make handoff` then listed every view, and the
committed views equal the built ones. `signoff run
signoff/hdr_deinterleaver.toml --release` ended in `SIGNOFF PASS
hdr_deinterleaver: 30 passed` in 43 minutes, its record check included,
with nothing in `signoff/pending` or `tb/pending` ([run record
12](runs/12_release.rst)). The figures below come from run 12 unless the
table names another. The commits after 0430d63 change only the sign-off
record that run 12 wrote, the equivalence selftest (for CI) and documents.

**Freeze.** The RTL is frozen at commit 54b7d4e (eight slices), and the
outline of that freeze is frozen in the flow settings: a change of
synthesis settings moves the utilization, never the die. An RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

The following table gives each target of the specification against the
measured result, with the run and commit that gave it. Run records are in
[runs/](runs/index.rst).

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup in both modes at SS, TT and FF, 5% OCV | slack >= 0 | +20.5 ps (func, SS), 36 of 36 slack items | 12, 0430d63 |
| Hold in both modes, also at FF | slack >= 0 | +3.7 ps (func, FF, macro write data) | 12, 0430d63 |
| Ports as the top times them, standalone constraints | slack >= 0 at every port | +6.2 ps setup at SS, +6.5 ps hold at FF (check-handoff-sdc, both modes) | 12, 0430d63 |
| Clock slew at TT, port skew | 60 ps, 45.5 ps | 29.0 ps, 26.7 ps | 12, 0430d63 |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 13 of 13 items | 12, 0430d63 |
| Ingress and egress port budgets | 45% and 65% | pass (sdc, constrained) | 12, 0430d63 |
| Ingress rate, workload | >= 2800 Mpixel/s | 2801 | 12, 0430d63 |
| Short-beat latency, no contention | <= 10 core cycles | 7 | 12, 0430d63 |
| L/M capacity | 2.55 pixels a cycle at the ingress peak | 4 pixels a cycle (57% margin) | 12, 0430d63 |
| Gate-level runs, synthesis and final netlists | pass | 24 of 24 | 12, 0430d63 |
| Coverage | 90% of lines and branches | 100% and 100% | 12, 0430d63 |
| Mutants | bars of sign-off | 30 of 30, control 18 of 20 | 12, 0430d63 |
| Cells, synthesized | 85,000 planned | 89,547 standard cells and 25 macros | 12, 0430d63 |
| Outline | 1.6:1, 62% at floorplan, die at most 131,908 um2 | die 458.298 x 287.820 um (131,907.3 um2), core 453.978 x 283.500 um, 62.00% | check-floorplan, 12 |
| Cell and macro area at the floorplan | measured | 14,837.2 um2 of cells, 64,961.3 um2 of macros | check-floorplan, 11 |
| Cell area, routed | measured | 19,897.5 um2 without taps | 12, 0430d63 |
| Pins | ingress west, egress east | met | check-floorplan, 12 |
| Routing layers | signals at most M7 | met, 0 nets above M7 | 12, 0430d63 |
| Global routing, router | no overflow, no DRC violation | 0 and 0 | 11, 6800fa2 |
| SLVT cells in the routed database | 0 | 0 | check-slvt, 12 |
| DRC deck | no rule beyond a stock block's | pass | 12, 0430d63 |
| LVS | no error | pass (metal traced to the cells' pins; the kit has no LVS deck) | 12, 0430d63 |
| Clock-domain crossings | every crossing listed | pass, 1,056 crossings | 12, 0430d63 |
| Equivalence, final netlist to synthesis and RTL | proved | pass (sign-off equiv and rtl; check-equiv in two steps) | 12, 0430d63 |
| Static IR drop | 2% per rail | 1.24% VDD, 1.09% VSS (estimate) | 12, 0430d63 |
| Power on the workload, TT | measured | 179.1 mW (estimate) | 12, 0430d63 |
| Scan chains shift | every chain | 16 of 16 (check-scan) | 12, 0430d63 |
| No control output unknown after reset | four-state run | pass, 4 seeds, and 8 seeds with `clk_ingress` stopped at power-on (check-x) | 12, 0430d63 |

The macros have a typical timing view only and the power that the limits
state, so timing through them, power and IR drop are estimates. The IR
check feeds each supply over the block's M9 pins.

## Closed and open

Closed: the specification with its floorplan and clocking, the integration
notes, the interface, the reference model, the two protocol models, the RTL
of every unit at eight slices (frozen at commit 54b7d4e), the testbench,
the layout to GDS with no global-route overflow and no router DRC
violation, the whole sign-off run and the release run with every check
passed or not applicable, and the hand-off views. The standalone
constraints of both modes close at every port as the top times them:
+6.2 ps of setup at SS and +6.5 ps of hold at FF at the worst ports, where
the first read-back gave -3.6 ps (run 11, section 3). The outline is
frozen at the die of the freeze (131,907.3 um2, goal at most 131,908).
Mutant 16 is now caught by a read record in the macro model (all 30 of
30). The five cases of the second design review (HDR Deinterleaver Design
Review, section 2) each have a directed check, and each passed again in
run 12.

Open:

- The `clk_core` latency is 517.0 ps at SS, 457.7 ps of it in the tree
  builder's own tree from the root to the clock gates, and its skew
  42.5 ps, above the tree builder's 30 ps target. A minimum of 16 bits an
  enable in synthesis took 28 ps off the latency but missed setup by
  69 ps at global routing, and larger gates made the tree deeper, so the
  synthesis settings are unchanged (run 11, section 5).
- Holding the ingress logic in the strip west of the raw store did not
  close at global routing and was not kept (run 11, section 4).
- Mutant 106 is caught by bound unit checks in the RTL runs of
  `tb/run_bench.sh`, which the sign-off bench cannot carry, so it survives
  the sign-off mutant check. Mutant 99 survives, and its proof in the
  encoder slice under the raw store's rules is undecided (HDR
  Deinterleaver Verification, section 8.3). The mutant figures meet both
  bars.
- The sign-off checks frozen, levels and faults did not apply: nothing is
  frozen, no macro is a hardened block and no project-special fault is
  listed. The DRC deck ran on the windows that the command draws
  (267 of 1334). The timing models of the hand-off views leave out the
  exceptions that name a `-through` or `-to` point, so they time those
  paths more tightly than the block's constraints. The specification's
  limits give the scan ports no budget, so the sign-off configuration
  gives `scan_in` and `scan_out` 30% of the shift clock outside the block
  in both modes; no limit was loosened for it.
- The macros have a typical timing view only, so timing through them,
  power and IR drop are estimates (HDR Deinterleaver Integration Notes,
  section 10).

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (`signoff run
signoff/hdr_deinterleaver.toml --only lock,design,bench,coverage,mutants`)
beside the layout at full size to GDS, then the project's own checks of the
routed database (against `signoff/pending`), SLVT cells, floorplan and
scan targets, the four-state reset check, the scan shift simulation, the
equivalence proof of the last netlist, the standalone hand-off
constraints, and `signoff run --early` on the placed design. Each check
has a selftest that must see it fail on a bad input. A run of `.ci/run` in a clean clone of commit 2f504c1 with an empty
home folder passed all 16 steps in 21.2 minutes on this machine, and built
the final DEF and netlist byte for byte as runs 11 and 12 had (MD5
`21768724898b` and `c0c3f80b8236`, first twelve digits). The run before it,
on commit 14ba7a3, failed the equivalence selftest alone, whose bad copy
named an inverter that no library holds once the ECO had sized the port
buffer; commit 2f504c1 mends the copy (run 12, section 3).
Outside a checkout that has the locked limits beside it, the lock
comparison of the function checks is reported as not applicable.

`make signoff` builds the layout, runs the whole sign-off and then the own
checks, the hand-off constraint check included; `make signoff
SIGNOFF_FLAGS=--record` also rewrites `runs/signoff.csv`, which the
sign-off command generates, and `signoff run
signoff/hdr_deinterleaver.toml --release` then applies the release bars.
`make handoff` builds the views for integration (GDS, DEF, netlist, SPEF,
abstract LEF, a timing model at SS, TT and FF, and the standalone
constraints of each mode) and lists them; the HDR Deinterleaver
Integration Notes describe them.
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
| `doc/` | specification, interface, integration notes, verification plan, pool protocol, design review |
| `views/` | abstract LEF and timing models at SS, TT and FF, generated by `flow/views.tcl` |
| `runs/` | run table, a record of each run that decided something, and `signoff.csv` from the last recording run |

The figures above come from the runs and commits named in the table; this
README was last written at the commit that adds it.
