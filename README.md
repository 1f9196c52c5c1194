# hdr_deinterleaver

A four-camera staggered-HDR deinterleaver with lossless line compression,
flat on ASAP7 without SLVT cells at 1.1 GHz. It takes the interleaved long,
medium and short rows of up to four 1920-wide RAW12 sensors, compresses
every long and medium row into a shared pool of SRAM, rebuilds each row just
before the short row of the same line arrives, and sends L/M/S triplets,
four pixels a beat, to the HDR merge. It has 25 SRAM macros, eight codec
slices (four encoders and four decoders) and 89,547 synthesized standard
cells (113,368 placed without taps, in layout run 09).

![Placement of run 09, cells by unit, macros by column](runs/images/run_09_placement.png)

**Signed off at eight slices.** The whole sign-off run 10 (`make signoff
SIGNOFF_FLAGS=--record` in a clean clone of commit e9d8a54, on the layout
of run 09) ended in `SIGNOFF PASS hdr_deinterleaver: 29 passed` in 53
minutes and rewrote `runs/signoff.csv`. Of the project's own checks that
followed in the same call, the SLVT, floorplan, routed-database, scan and
four-state checks passed, and the one-step equivalence check gave no
answer in its budget. The equivalence check now proves in two steps
(synthesis netlist against the RTL, then the last netlist against the
synthesis netlist); at commit 9626f6f it passed on the same build, and at
commit 4c0196c all the own checks passed again there, as
[run record 10](runs/10_signoff_eight_slices.rst) gives. `signoff/pending`
is empty. The figures below come from run 10 unless the table names
another.

**Re-freeze.** The RTL changed from six to eight slices at commit 54b7d4e,
for size alone (HDR Deinterleaver Specification, section 4.2), and is
frozen again there. An RTL change now needs a reason from a report, a
review or a failing test. The outline that 62% utilization at 1.6:1 gives
for it is in the table below and in
[run record 09](runs/09_eight_slices.rst).

## Targets and results

The following table gives each target of the specification against the
measured result, with the run and commit that gave it. Run records are in
[runs/](runs/index.rst).

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup in both modes at SS, TT and FF, 5% OCV | slack >= 0 | +18.4 ps (func, SS), 36 of 36 slack items | 10, e9d8a54 |
| Hold in both modes, also at FF | slack >= 0 | +4.9 ps (func, FF, macro write data) | 10, e9d8a54 |
| Clock slew at TT, port skew | 60 ps, 45.5 ps | 28.4 ps, 26.7 ps | 10, e9d8a54 |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 13 of 13 items | 10, e9d8a54 |
| Ingress and egress port budgets | 45% and 65% | pass (sdc, constrained) | 10, e9d8a54 |
| Ingress rate, workload | >= 2800 Mpixel/s | 2801 | 10, e9d8a54 |
| Short-beat latency, no contention | <= 10 core cycles | 7 | 10, e9d8a54 |
| L/M capacity | 2.55 pixels a cycle at the ingress peak | 4 pixels a cycle (57% margin) | 10, e9d8a54 |
| Gate-level runs, synthesis and final netlists | pass | 24 of 24 | 10, e9d8a54 |
| Coverage | 90% of lines and branches | 100% and 100% | 10, e9d8a54 |
| Mutants | bars of sign-off | 29 of 30, control 18 of 20 | 10, e9d8a54 |
| Cells, synthesized | 85,000 planned | 89,547 standard cells and 25 macros | 09, 54b7d4e |
| Outline at freeze | 1.6:1, 62% at floorplan | die 458.298 x 287.820 um (131,907.3 um2), core 453.978 x 283.500 um, 62.00% | check-floorplan, 09 |
| Cell and macro area at freeze | measured | 14,837.2 um2 of cells, 64,961.3 um2 of macros | check-floorplan, 09 |
| Cell area, routed | measured | 19,905 um2 without taps | 10, e9d8a54 |
| Pins | ingress west, egress east | met | check-floorplan, 10 |
| Routing layers | signals M1 to M7 | met, 0 nets above M7 | 10, e9d8a54 |
| Global routing, router | no overflow, no DRC violation | 0 and 0 | 09, 0ff2e8e |
| SLVT cells in the routed database | 0 | 0 | check-slvt, 10 |
| DRC deck | no rule beyond a stock block's | pass | 10, e9d8a54 |
| LVS | no error | pass (metal traced to the cells' pins; the kit has no LVS deck) | 10, e9d8a54 |
| Clock-domain crossings | every crossing listed | pass, 1,056 crossings | 10, e9d8a54 |
| Equivalence, final netlist to synthesis and RTL | proved | pass (sign-off equiv and rtl; check-equiv in two steps) | 10, e9d8a54 and 9626f6f |
| Static IR drop | 2% per rail | 1.24% VDD, 1.09% VSS (estimate) | 10, e9d8a54 |
| Power on the workload, TT | measured | 179.1 mW (estimate) | 10, e9d8a54 |
| Scan chains shift | every chain | 16 of 16 (check-scan) | 10, e9d8a54 |
| No control output unknown after reset | four-state run | pass, 4 seeds, and 8 seeds with `clk_ingress` stopped at power-on (check-x) | 10, e9d8a54 |

The macros have a typical timing view only and the power that the limits
state, so timing through them, power and IR drop are estimates. The IR
check feeds each supply over the block's M9 pins.

## Closed and open

Closed: the specification with its floorplan and clocking, the integration
notes, the interface, the reference model, the two protocol models, the RTL
of every unit at eight slices (frozen at commit 54b7d4e), the testbench,
the layout to GDS with no global-route overflow and no router DRC
violation, and the whole sign-off run with every check passed or not
applicable. The cells that the flow adds after synthesis are accounted by
stage and kind, and the hold cells on shift paths fell from 11,979 to
1,286 with the chains stitched along the clock tree's leaves (run 09,
section 3). `make images` draws a placement view by unit and a routed
view by layer. CI routes the full design and proves the last netlist
equal to the RTL, in 19.6 minutes on commit 9626f6f. The five cases of the second design review (HDR
Deinterleaver Design Review, section 2) each have a directed check, and
each passed again at eight slices in run 10.

Open:

- The `clk_core` latency rose from 452.2 ps (run 06, six slices) to
  517.0 ps at SS, 457.7 ps of it in the tree builder's own tree from the
  root to the clock gates; skew fell from 58.3 to 42.5 ps, above the
  tree builder's 30 ps target. A minimum register count per gate in
  synthesis was not tried (run 09, section 4).
- The mutants 16, 99 and 106 survive; their proofs gave no answer in
  900 s, as the HDR Deinterleaver Verification, section 8.3, explains.
- The own check-equiv of the `make signoff` call at e9d8a54 gave no answer
  in 1,800 s in one step; the two-step check that replaced it, and every
  other own check, passed on the same build at commit 4c0196c, but no
  whole `make signoff` ran after e9d8a54.
- The standalone hand-off constraints lose the clock reconvergence credit
  on outputs: -3.6 ps of setup at `egress_pixels[69]`, where the block's
  own constraints give +13.7 ps (HDR Deinterleaver Integration Notes,
  section 5.2).
- The sign-off checks frozen, levels and faults did not apply: nothing is
  frozen, no macro is a hardened block and no project-special fault is
  listed. The DRC deck ran on the windows that the command draws (267 of
  1334). The timing models of the hand-off views leave out the exceptions
  that name a `-through` or `-to` point, so they time those paths more
  tightly than the block's constraints. The specification's limits give
  the scan ports no budget, so the sign-off configuration gives `scan_in`
  and `scan_out` 30% of the shift clock outside the block in both modes;
  no limit was loosened for it.
- A clean-clone run of commit 109e7cb failed 4 of 14 CI steps, on the
  scan port buffers, the chain check and the one-step equivalence. Each
  was mended, and CI on commit 9626f6f passed 14 of 14; the synthesis
  case of the equivalence selftest (commit 59cc735) ran in the working
  build only (run 10, section 3).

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
input. A run of `.ci/run` in a clean clone of commit 9626f6f with an empty
home folder passed all 14 steps in 19.6 minutes on this machine. It built
the final DEF and netlist byte for byte as runs 09 and 10 had (MD5
`6a4d18c29efe` and `0a52faf3ecb6`, first twelve digits), so the
signed-off layout is rebuilt from committed files. Commit 59cc735 added a
second case to the equivalence selftest, which no clean-clone CI run has
run yet. Outside a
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
| `doc/` | specification, interface, integration notes, verification plan, pool protocol, design review |
| `views/` | abstract LEF and timing models at SS, TT and FF, generated by `flow/views.tcl` |
| `runs/` | run table, a record of each run that decided something, and `signoff.csv` from the last recording run |

The figures above come from the runs and commits named in the table; this
README was last written at the commit that adds it.
