# hdr_deinterleaver

A four-camera staggered-HDR deinterleaver with lossless line compression,
flat on ASAP7 without SLVT cells at 1.1 GHz. It takes the interleaved long,
medium and short rows of up to four 1920-wide RAW12 sensors, compresses
every long and medium row into a shared pool of SRAM, rebuilds each row just
before the short row of the same line arrives, and sends L/M/S triplets,
four pixels a beat, to the HDR merge. It has 25 SRAM macros, eight codec
slices (four encoders and four decoders) and 89,547 synthesized standard
cells (108,809 placed without taps, in run 14).

![clk_core tree of run 13 over the floorplan: trunk in black, each tap's tree in its own colour](runs/images/run_13_clock_tree.png)

## Releases

Each release is named by its commit. A release commit builds its layout
from scratch with `make signoff`, and the commits after it change only
the sign-off record and documents.

| Release | Commit | Run record | What changed |
|---|---|---|---|
| 1.0 | 0430d63 | [12](runs/12_release.rst) | first release: RTL frozen at 54b7d4e, layout of run 11, sign-off and release bars passed |
| 1.1 candidate, not released | efd5ab4 | [14](runs/14_release.rst) | planned `clk_core` tree (run 13); the whole sign-off failed the clock slew limit at TT (87.7 ps at 34 pins, limit 60) |

**Release 1.0 stays the release.** Commit 0430d63 is signed off (run
record 12), and it stays buildable from its commit: a clean clone of
0430d63 runs `make signoff` and rebuilds its own layout, as run 12 did.

**Release 1.1 candidate.** Commit efd5ab4 carries the planned `clk_core`
tree of run 13 (insertion 517.0 to 386.6 ps, skew 42.5 to 28.4 ps, clock
power 18.60 to 16.11 mW). In one clean clone beside the locked limits,
with an empty home and build folder, `make signoff SIGNOFF_FLAGS=--record`
ended in `SIGNOFF FAIL hdr_deinterleaver (not signed off): 28 passed;
failed: clocks`: the 7 registers of one clock gate, spread over a band of
the pool strip with no tree behind the gate, see 87.7 ps of clock slew at
TT. The own checks, the hand-off and the release bars were therefore not
run on that build, and `runs/signoff.csv` still holds release 1.0's
record. The figures below come from run 14 (the failed recording run on
commit efd5ab4) and run 13 unless the table names another run.

**Freeze.** The RTL is frozen at commit 54b7d4e (eight slices), and the
outline of that freeze is frozen in the flow settings: a change of
synthesis settings moves the utilization, never the die. An RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

The following table gives each target of the specification and of the
clock-tree work against the measured result, with the run that gave it.
Run records are in [runs/](runs/index.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| `clk_core` mean register insertion at SS | at most 400 ps | 386.6 ps (517.0 in 1.0); sign-off's `clock_latency_ns` 0.398 ns | 13; 14 |
| `clk_core` skew between registers at SS | at most 30 ps | 28.4 ps (42.5 in 1.0); sign-off's `clock_skew_ns` 0.0359 ns (35.9 ps) | 13; 14 |
| Clock power on the workload, TT (`clock_power_mw`) | at most 15.8 mW | 16.11 mW (18.60 in 1.0), **missed** | 14 |
| Power on the workload, TT (`power_mw`) | at most 179.07 mW | 176.47 mW (estimate) | 14 |
| Setup in both modes at SS, TT and FF, 5% OCV | slack >= 20 ps at SS | +21.7 ps (func, SS), 36 of 36 slack items | 14 |
| Hold in both modes, also at FF | slack >= 3.7 ps at FF | +6.7 ps (func, FF) | 14 |
| Ports as the top times them, standalone constraints | slack >= 0 at every port | +8.7 ps setup at SS, +8.8 ps hold at FF (check-handoff-sdc, both modes) | 13 |
| Clock slew at TT, port skew | 60 ps, 45.5 ps | **87.7 ps, failed** (34 pins over), 13.4 ps | 14 |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 13 of 13 items | 14 |
| Ingress and egress port budgets | 45% and 65% | pass (sdc, constrained) | 14 |
| Ingress rate, workload | >= 2800 Mpixel/s | 2801 | 14 |
| Short-beat latency, no contention | <= 10 core cycles | 7 | 14 |
| L/M capacity | 2.55 pixels a cycle at the ingress peak | 4 pixels a cycle (57% margin) | 12 |
| Gate-level runs, synthesis and final netlists | pass | 24 of 24 | 14 |
| Coverage | 90% of lines and branches | 100% and 100% | 14 |
| Mutants | bars of sign-off | 30 of 30 (100%), control 90% | 14 |
| Cells, synthesized | 85,000 planned | 89,547 standard cells and 25 macros | 14 |
| Outline | 1.6:1, 62% at floorplan, die at most 131,908 um2 | die 458.298 x 287.820 um (131,907.3 um2), core 453.978 x 283.500 um, 62.00% | check-floorplan, CI on 7461e98 |
| Cell area, routed | measured | 19,106.3 um2 without taps | 14 |
| Pins | ingress west, egress east | met | check-floorplan, CI on 7461e98 |
| Routing layers | signals at most M7; clock above the leaves on M5 to M7 with the trunk rule | met, 0 nets above M7; trunk rule at twice the spacing on 32 nets | 14; check-floorplan, CI |
| Global routing, router | no overflow, no DRC violation | 2 overflows at global routing (0 in 1.0), cleared by the detailed router with 0 violations | 13 |
| SLVT cells in the routed database | 0 | 0 | check-slvt, CI on 7461e98 |
| DRC deck | no rule beyond a stock block's | pass, 0 violations | 14 |
| LVS | no error | pass (metal traced to the cells' pins; the kit has no LVS deck) | 14 |
| Clock-domain crossings | every crossing listed | pass, 1,056 crossings | 14 |
| Equivalence, final netlist to synthesis and RTL | proved | pass (sign-off equiv and rtl; check-equiv in two steps in CI) | 14 |
| Static IR drop | 2% per rail | 1.56% on the worst rail (estimate) | 14 |
| Scan chains shift | every chain | 16 of 16 (check-scan, CI) | CI on 7461e98 |
| No control output unknown after reset | four-state run | pass, 4 seeds, and 8 seeds with `clk_ingress` stopped at power-on (check-x, CI) | 14 |

The macros have a typical timing view only and the power that the limits
state, so timing through them, power and IR drop are estimates. The IR
check feeds each supply over the block's M9 pins.

## Closed and open

Closed: the specification with its floorplan and clocking, the integration
notes, the interface, the reference model, the two protocol models, the RTL
of every unit at eight slices (frozen at commit 54b7d4e), the testbench,
the layout to GDS with no router DRC violation, and release 1.0 with its
sign-off and release runs. For the `clk_core` tree of release 1.1: the
diagnosis of the 1.0 tree, the planned trunk of three BUFx24 stages on M5
to M7 at twice the spacing to 23 taps in the logic strips, trees built
only below the taps, gated trees for large gate groups, and tap balance on
the placement estimate and again on the extracted wires (run 13). The mean
insertion (386.6 ps) and the skew (28.4 ps, clock report) meet their
targets, setup (+21.7 ps at SS) and hold (+6.7 ps at FF) keep release
1.0's margins, total power falls to 176.47 mW, and the standalone
constraints close at every port. CI passed 16 of 16 on commit 7461e98.

Open:

- Release 1.1 is not made: the whole sign-off of commit efd5ab4 failed the
  clock slew limit at TT (87.7 ps against 60 at the 7 registers of
  `clockgate$_83`, 34 pins in all), a small gate whose registers lie far
  apart in a band of the pool strip with no tree behind it (run 14,
  section 2). The own checks, `make handoff` and the release bars were
  not run on that build. The sign-off command's own `clock_skew_ns` is
  35.9 ps and `clock_latency_ns` 398.0 ps, against 28.4 ps and 386.6 ps in
  the clock report; the difference was not traced.
- The clock power is 16.11 mW on the workload, over the target of
  15.8 mW (15% under release 1.0's 18.60 mW). The leaf buffers that drive
  the 2,254 gates' clock pins (2.27 fF each at every gate size) toggle at
  the full rate and take about two thirds of it. Pooling the gates of each
  enable reached 15.52 mW but 409 ps of insertion, so it was not kept
  (run 13, section 4.3).
- Global routing leaves 2 overflows (0 in release 1.0), which the detailed
  router clears with no violation.
- The router does not keep a rule of twice the width on the trunk (it
  writes nearly all of it as taper), so the trunk's rule doubles the
  spacing at the default width (tools/README.rst).
- Mutant 106 is caught by bound unit checks in the RTL runs of
  `tb/run_bench.sh`, which the sign-off bench cannot carry, so it survives
  the sign-off mutant check. Mutant 99 survives, and its proof in the
  encoder slice under the raw store's rules is undecided (HDR
  Deinterleaver Verification, section 8.3). The mutant figures meet both
  bars.
- The sign-off checks frozen, levels and faults did not apply: nothing is
  frozen, no macro is a hardened block and no project-special fault is
  listed. The DRC deck ran on the windows that the command draws. The
  timing models of the hand-off views leave out the exceptions that name
  a `-through` or `-to` point, so they time those paths more tightly than
  the block's constraints. The specification's limits give the scan ports
  no budget, so the sign-off configuration gives `scan_in` and `scan_out`
  30% of the shift clock outside the block in both modes; no limit was
  loosened for it.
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
has a selftest that must see it fail on a bad input. A run of `.ci/run`
in a clean clone of commit 7461e98 with an empty home folder passed all 16
steps in 39.3 minutes on this machine, and built the final DEF and netlist
of run 13 byte for byte (MD5 `f0109b4c68db` and `3cd4da32422e`, first
twelve digits). Its first attempt on the same commit ran out of disk space
and failed the equivalence selftest and the hand-off checks (run 14,
section 4).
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
