# hdr_deinterleaver

A four-camera staggered-HDR deinterleaver with lossless line compression,
flat on ASAP7 without SLVT cells at 1.1 GHz. It takes the interleaved long,
medium and short rows of up to four 1920-wide RAW12 sensors, compresses
every long and medium row into a shared pool of SRAM, rebuilds each row just
before the short row of the same line arrives, and sends L/M/S triplets,
four pixels a beat, to the HDR merge. It has 25 SRAM macros, eight codec
slices (four encoders and four decoders) and 91,566 synthesized standard
cells (run 22).

![clk_core tree of release 1.4 (run 21) over the floorplan: trunk in black, each tap's tree in its own colour](runs/images/run_21_clock_tree.png)

## Releases

Each release is named by its commit. A release commit builds its layout
from scratch with `make`, and the commits after it change only the
sign-off record and documents.

| Release | Commit | Run record | What changed |
|---|---|---|---|
| 1.0 | 0430d63 | [12](runs/12_release.rst) | first release: RTL frozen at 54b7d4e, layout of run 11 |
| 1.1 | 91320c8 | [16](runs/16_release.rst) | planned `clk_core` tree (runs 13 and 15) |
| 1.2 | db9577b | [18](runs/18_release.rst) | ECO 1 on release 1.1's routed block: COUNTER_MODE and clear-on-read status counters, RTL and testbench changes as patches in `eco/` |
| 1.3 | d0307b4 | [20](runs/20_release.rst) | 191 spare cell groups in free sites of release 1.2's routed block |
| 1.4 | dfea222 | [22](runs/22_release.rst) | repairs of the reset handshake, the lookup of rows stored behind newer rows, the frame numbers after a lost line-0 row and the frame flags; ECO 1 merged into `rtl/` and `tb/`; laid out anew without spare cells (run 21) |

**Release 1.4 is the release.** It repairs four faults that lost data in
legal cases, and two checks that did not do what they said:

- A one-cycle ingress reset that met the flush of another reset could
  reopen `ingress_ready`, and the beats then taken were discarded. Each
  reset request and its service are now named by Gray counts across the
  two clocks (HDR Deinterleaver Specification, section 6.3).
- An accepted row stored behind a row with a higher line was never found
  by its S row. The lookup now also searches the rest of the ring
  (section 2.5).
- A line-0 row that never arrived left its stream a frame away from the
  camera's other streams for good. The S rows now keep a camera's frame
  numbers in step (section 2.2).
- `frame_error` forgot a dropped row of a frame when the L row of line 0
  of that frame came after it. A frame start now clears the flag of the
  frame two apart (HDR Deinterleaver Interface, section 2.2).
- A reset-crossing exception that matched no path, with an untrue reason,
  is removed from the constraints.
- The floorplan check's judgement of signal wiring above M7 read only
  special wiring. It now reads every net's routed wires and vias, and its
  selftest moves one routed segment to M8.

The RTL change is too large for the metal layers, so the block is laid
out anew from `rtl/`, with the floorplan, pins, power grid and clock
structure of release 1.1. The spare stage of release 1.3 did not settle
on the new layout, so release 1.4 carries no spare cells (see Open). The ECO 1 stage, its patches
in `eco/`, `design_eco1.json`, `signoff/hdr_deinterleaver_eco1.toml` and
the digest list of releases 1.1 and 1.2 (`flow/release_digests.txt`) stay
in the tree for commit d0307b4, where `make signoff` builds releases 1.1,
1.2 and 1.3. The build and CI of release 1.4 do not use them.

Commit dfea222 was signed off from its build in the working tree
(run 22): `make signoff SIGNOFF_FLAGS=--record` ended in `SIGNOFF PASS
hdr_deinterleaver: 29 passed` in 98 minutes, and every own check on the layout after it passed (SLVT, floorplan with the routed-wiring judgement, route, clock slew 41.3 ps at TT, scan 16 of 16 chains, four-state reset, two-step equivalence, hand-off constraints). A CI run on a
clean clone of dfea222 with an empty home folder passed 19 of 19 steps
and rebuilt the same final DEF (`6299a07e8038`) and netlist
(`c4f85c2be6c9`). The release bars (`--release`) were not run. The
figures below come from run 22 on commit dfea222; this README was written
after it, and the commits after dfea222 change only documents, run
records, pictures, the sign-off record and tools/README.rst.

Releases 1.0 to 1.3 stay buildable from their commits, as their run
records describe.

## Targets and results

The following table gives each target of the specification's limits and
of the project's own checks against the result of release 1.4, with the
run that gave it. Run 21 is the working layout, and run 22 the sign-off
of release 1.4. Run records are in [runs/](runs/index.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup in both modes at SS, TT and FF | slack >= 0; own aim +20 ps at SS | +16.8 ps (func, SS), 36 of 36 slack items; **own aim missed** | 22 |
| Hold in both modes at every corner | slack >= 0; own aim +8 ps at FF | +4.7 ps at FF, +15.3 at TT, +26.7 at SS; **own aim missed** | 22 |
| `clk_core` latency and skew (sign-off) | own aims 400 ps and 30 ps | 0.419 ns and 40.7 ps, **missed** | 22 |
| Clock slew at TT, port skew | 60 ps, 45.5 ps | 40.1 ps, 23.7 ps | 22 |
| Clock power on the workload, TT | own aim 15.8 mW | 18.76 mW, **missed** | 22 |
| Power on the workload, TT | own aim 179.07 mW | 179.46 mW (estimate), **missed** | 22 |
| Static IR drop | 2% per rail | 1.47% (estimate) | 22 |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 13 of 13 items | 22 |
| Ingress rate, workload | >= 2800 Mpixel/s | 2801 | 22 |
| Short-beat latency, no contention | <= 10 core cycles | 7 | 22 |
| Bench, coverage, mutants | bars of sign-off | 16 of 16 bench items, coverage pass, mutants pass (survivors 99 and 106) | 22 |
| Own bench, `tb/run_bench.sh` | every run passes | 12 of 12, with the six runs of the repairs chained | 21 |
| Gate-level runs, synthesis and final netlists | pass | 24 of 24 | 22 |
| Equivalence, final netlist to synthesis and RTL | proved | pass (sign-off equiv and rtl) | 22 |
| Clock-domain crossings | every crossing listed | pass, 5 of 5 items | 22 |
| Cells, synthesized | 85,000 planned | 91,566 standard cells and 25 macros | 22 |
| Outline | die at most 131,908 um2 | 131,907 um2, unchanged | 22 |
| Cell area | measured | 19,659 um2 (sign-off) | 22 |
| Routing layers | signals at most M7, M8 and M9 for power | met: no signal wire on M8 or M9 (sign-off routing; own check reads the routed wiring) | 21, 22 |
| Router, DRC deck | no violation | 0 router markers; 0 DRC violations on the drawn windows | 21, 22 |
| LVS | no error | pass (metal traced to the cells' pins; the kit has no LVS deck) | 22 |
| Scan | every chain shifts | 16 of 16, 28,355 flops | 22 |

The macros have a typical timing view only and the power that the limits
state, so timing through them, power and IR drop are estimates. The IR
check feeds each supply over the block's M9 pins.

## Closed and open

Closed: the specification with its floorplan and clocking, the integration
notes, the interface, the reference model, the two protocol models, the RTL
of every unit at eight slices with ECO 1 and the four repairs, the
testbench with its six runs for the repairs, the layout to GDS with no
router DRC violation, releases 1.0 to 1.3 (runs 12, 16, 18 and 20) and
release 1.4 (runs 21 and 22). The four repairs:

- The reset handshake names each ingress reset request and its service by
  Gray counts across the two clocks, so a flush or acknowledge of an
  earlier request is never taken for a later one. Two one-cycle requests
  3.4 to 6.9 ns apart and a one-cycle request around the end of a core
  reset, swept in 0.1 ns steps, lose no beat (`reset_overlap`).
- The lookup finds a partner stored behind a newer row of its stream and
  retires the rows ahead of it (`row_inversion`).
- The S rows keep a camera's frame numbers in step, so a lost line-0 row
  costs at most its own frame, flagged (`lost_line_zero_long`, `_medium`,
  `_short`).
- A frame start clears the frame flag two apart, never its own
  (`frame_error_order`).

Each of the six runs fails on the RTL of release 1.3 and passes on release
1.4's (run 21, section 2). The reset-crossing exception that matched no
path is gone, and the floorplan check reads every net's routed wiring: on
release 1.4's final DEF it read 1.27 million segments and 1.41 million vias
with none above M7, and its selftest fails on one segment moved to M8.

Open:

- **Spare cells:** release 1.4 carries none. The spare stage on the new
  layout did not settle in six rounds (router markers and pins out of the
  router's reach on the tie nets, 4 markers left in the sixth round), and
  45 registers of the pool middle strip near y = 201 um and one of the west
  strip lie 20.1 to 23.8 um from the nearest placed group, over the plan's
  20 um (run 21, section 4). A change to release 1.4 needs new base
  layers. `make spares-final` runs the stage with up to ten rounds; its
  checks (`check-spares` and its selftest) did not run on this layout.
- The layout meets every limit of the specification, but it misses the
  project's own aims of release 1.3: setup +16.8 ps against +20, hold
  +4.7 ps at FF against +8, the sign-off's `clk_core` latency 0.419 ns and
  skew 40.7 ps against 400 ps and 30 ps, clock power 18.76 mW against
  15.8 and power 179.46 mW against 179.07 (run 22). The clock tree was
  built and balanced by release 1.1's flow, and no run was spent on them.
- The release bars (`signoff run ... --release`) were not run.
- The rise of `ingress_ready` after a reset is now given from the release
  of the last reset port (16 ingress cycles at the nominal clocks, 14 seen
  at worst after overlapping requests). Counted from the end of the reset
  inside the block it stays within 12 cycles, except after a request that
  reaches the core only after a flush has dropped. The simulation has no
  metastability, and `reset_overlap` sweeps one phase of the two clocks.
- Losing both the S row of line 0 and one partner's line-0 row in the same
  frame leaves the other partner a frame ahead, flagged missing, until a
  core reset. Frame numbers are 2 bits, so rows four frames apart are
  not told apart. No run drives either.
- The sign-off times the block's ports from a reference register that it
  picks as the one whose arrival lies nearest the mean of all `clk_core`
  sinks; femtosecond changes move that pick, and with it any `clk_core`
  port budget by up to about 4 ps (run 19, section 4.1).
- The router does not keep a rule of twice the width on the trunk (it
  writes nearly all of it as taper), so the trunk's rule doubles the
  spacing at the default width (tools/README.rst).
- Mutant 106 is caught by bound unit checks in the RTL runs of
  `tb/run_bench.sh`, which the sign-off bench cannot carry, so it survives
  the sign-off mutant check. Mutant 99 survives, and its proof in the
  encoder slice under the raw store's rules is undecided (HDR
  Deinterleaver Verification, section 8.3). The mutant figures meet both
  bars.
- The sign-off checks levels and faults did not apply: no macro is a
  hardened block and no project-special fault is listed. The DRC deck ran
  on part of the die's windows, which the command draws. The timing models
  of the hand-off views leave out the exceptions that name a `-through` or
  `-to` point, so they time those paths more tightly than the block's
  constraints. The specification's limits give the scan ports no budget,
  so the sign-off configuration gives `scan_in` and `scan_out` 30% of the
  shift clock outside the block in both modes; no limit was loosened for
  it.
- The integration notes give release 1.1's figures in sections 2 to 10
  and release 1.4's in section 13.
- The macros have a typical timing view only, so timing through them,
  power and IR drop are estimates (HDR Deinterleaver Integration Notes,
  section 10).

## Build and test

The test command, which CI runs through `.ci/run`:

    make ci

It checks the release. It runs the sign-off command's function checks
(`signoff run ... --only lock,design,bench,coverage,mutants` on
`signoff/hdr_deinterleaver.toml`) beside the layout, which runs from
synthesis to the spare stage and its GDS. Beside it, on the other cores,
it runs the four-state reset check, `signoff run --early` on the placed
design, and the hand-off constraints and the selftests that read the
layout's database. Then it runs, four at a time, the own checks of the
spare database: route, spares and its selftest, floorplan and the
selftest of its routed-wiring judgement, SLVT cells, clock slew, scan
shift and the two-step equivalence proof. Each own check has a selftest
that must see it fail on a bad input. A run of `.ci/run` alone on a clean clone of commit dfea222 with an empty home folder, beside the sign-off of run 22, passed all 19 steps in 91 minutes. Outside a checkout that
has the locked limits beside it, the lock comparison of the function
checks is reported as not applicable.

CI does not run the whole sign-off. `make signoff` builds the layout, runs
the spare stage and the whole sign-off of the spare configuration, then
every own check on the spare database (SLVT, floorplan, route, clock slew,
scan, four-state reset, two-step equivalence, hand-off constraints,
`check-spares` and the spare plan rebuilt from the layout); `make signoff
SIGNOFF_FLAGS=--record` also rewrites `runs/signoff.csv`, which the
sign-off command generates, and `signoff run
signoff/hdr_deinterleaver_spares.toml --release` then applies the release
bars. `make handoff` builds the release's views for integration (GDS, DEF,
netlist, SPEF, abstract LEF, a timing model at SS, TT and FF, and the
standalone constraints of each mode) and lists them; the HDR Deinterleaver
Integration Notes describe them. Any target `T` of the layout's build also
exists for the spare database as `make spares-T`, and `make
signoff-layout` and `make handoff-layout` serve the layout before the
spare stage. `make model` runs the protocol models, outside CI.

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
| `flow/` | kit set-up, one script a layout stage, the spare stage and plan, layout checks; the ECO 1 stage for commit d0307b4 |
| `eco/`, `design_eco1.json` | ECO 1's patches and design file, used at commit d0307b4 only |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, integration notes, verification plan, pool protocol, design review |
| `views/` | abstract LEF and timing models at SS, TT and FF, generated by `flow/views.tcl`: the layout's in `views/`, the release's in `views/spares/`, release 1.2's in `views/eco1/` |
| `runs/` | run table, a record of each run that decided something, and `signoff.csv` from the last recording run |

The figures above come from the runs and commits named in the table; this
README was last written at the commit that adds it.
