# hdr_deinterleaver

A four-camera staggered-HDR deinterleaver with lossless line compression,
flat on ASAP7 without SLVT cells at 1.1 GHz. It takes the interleaved long,
medium and short rows of up to four 1920-wide RAW12 sensors, compresses
every long and medium row into a shared pool of SRAM, rebuilds each row just
before the short row of the same line arrives, and sends L/M/S triplets,
four pixels a beat, to the HDR merge. It has 25 SRAM macros, eight codec
slices (four encoders and four decoders), 91,741 synthesized standard
cells and 196 spare cell groups (runs 23 and 24).

![clk_core tree of release 1.5 (run 23) over the floorplan: trunk in black, each tap's tree in its own colour](runs/images/run_23_clock_tree.png)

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
| 1.5 | 639393c | [24](runs/24_release.rst) | frame rules repaired for more than one lost line-0 row and for the frame of a lost L or M row 0; laid out anew with a shallower clock tree, wider ECO margins and 196 spare cell groups (run 23) |

**Release 1.5 is the release.** It repairs two faults of the frame rules
and brings the layout back to release 1.3's figures, with spare cells:

- When the S row of line 0 and one partner's row of line 0 were both lost
  in one frame, every later S row of the camera took the other partner's
  row of the previous frame, with no flag. An L or M row that goes back to
  a line that the S stream of its frame has already passed now starts the
  next frame of its stream, and the S row of line 0 brings both partners
  into its frame (HDR Deinterleaver Specification, section 2.2).
- Under the stagger, a lost L or M row of line 0 set `frame_error` on the
  previous frame, not its own. The same rule now counts the stream's rows
  and drops in their own frame.
- The clock tree's slew aim (45 to 52 ps at SS) gives shallower taps, so
  the mean `clk_core` insertion fell by 24 ps, and the ECO repairs setup
  to 20 ps and pads hold to 11 ps (run 23, sections 3 and 4).
- The spare stage settles on the new layout in five rounds, with every
  register within 19.28 um of a group (run 23, section 5).

The specification now states how far the L and M rows may run ahead of
their S rows: the stagger must be shorter than a frame (section 2.1).

The RTL change cannot be made in the metal layers alone, so the block is
laid out anew from `rtl/`, with the floorplan, pins and power grid of
release 1.1. The ECO 1 stage, its patches in `eco/`, `design_eco1.json`,
`signoff/hdr_deinterleaver_eco1.toml` and the digest list of releases 1.1
and 1.2 (`flow/release_digests.txt`) stay in the tree for commit d0307b4,
where `make signoff` builds releases 1.1, 1.2 and 1.3. The build and CI of
release 1.5 do not use them.

Commit 639393c was signed off in a second checkout of that commit beside
the locked limits, from the build of run 23 (run 24): `make signoff
SIGNOFF_FLAGS=--record` ended in `SIGNOFF PASS hdr_deinterleaver_spares:
30 passed` in 98 minutes, and the own checks on the spare database after it
passed (SLVT, floorplan with the routed-wiring judgement, route, clock slew
42.2 ps at TT, scan 16 of 16 chains with the 392 spare flops tied off them,
four-state reset, two-step equivalence, hand-off constraints, spares and
the spare plan). A CI run on a clean clone of 639393c with an empty home
folder passed 21 of 21 steps in 79 minutes and rebuilt the same final DEFs
(`c4423dc92925` for the layout, `5643fe300a99` for the spare database) and
netlists. The release bars (`signoff run signoff/hdr_deinterleaver_spares.toml
--release`) then ended in `SIGNOFF PASS hdr_deinterleaver_spares: 31
passed` in 92 minutes, with the lock compared and the record within its
bounds. The figures below come from run 24 on
commit 639393c; this README was written after it, and the commits after
639393c change only documents, run records, pictures and the sign-off
record.

Releases 1.0 to 1.4 stay buildable from their commits, as their run
records describe.

## Targets and results

The following table gives each target of the specification's limits and
of the project's own checks against the result of release 1.5, with the
run that gave it. Run 23 is the working layout and its spare stage, and
run 24 the sign-off of release 1.5. Run records are in
[runs/](runs/index.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup in both modes at SS, TT and FF | slack >= 0; own aim +20 ps at SS | +27.0 ps (func, SS), 36 of 36 slack items | 24 |
| Hold in both modes at every corner | slack >= 0; own aim +8 ps at FF | +10.2 ps at FF, +19.2 at TT, +31.9 at SS | 24 |
| `clk_core` latency and skew (sign-off) | own aims 400 ps and 30 ps | 0.393 ns and 29.0 ps | 24 |
| Clock slew at TT, port skew | 60 ps, 45.5 ps | 40.7 ps, 10.1 ps | 24 |
| Clock power on the workload, TT | own aim 15.8 mW; release 1.3 16.86 mW | 17.89 mW, **over release 1.3 and the aim** | 24 |
| Power on the workload, TT | own aim 179.07 mW | 178.09 mW (estimate) | 24 |
| Static IR drop | 2% per rail | 1.49% VDD, 1.50% VSS (estimate) | 24 |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 13 of 13 items | 24 |
| Ingress rate, workload | >= 2800 Mpixel/s | 2801 | 24 |
| Short-beat latency, no contention | <= 10 core cycles | 7 | 24 |
| Bench, coverage, mutants | bars of sign-off | 16 of 16 bench items, coverage 100% of lines and branches, mutants pass (survivors 99 and 106) | 24 |
| Own bench, `tb/run_bench.sh` | every run passes | 12 of 12, with the eight runs of the repairs chained | 23 |
| Gate-level runs, synthesis and final netlists | pass | 24 of 24 | 24 |
| Equivalence, final netlist to synthesis and RTL | proved | pass (sign-off equiv and rtl, own two-step proof) | 24 |
| Clock-domain crossings | every crossing listed | pass, 5 of 5 items | 24 |
| Spare cells | plan of specification 12, every register within 20 um | 196 groups, 2,940 cells (392 flops), every register within 19.28 um; `check-spares` and its selftest pass | 23, 24 |
| Frozen base of the spare stage | nothing but spares and tie nets changed | pass, 13 of 13 items: 2,940 cells added, none moved, removed or resized, 196 tie nets routed | 24 |
| Cells, synthesized | 85,000 planned | 91,741 standard cells and 25 macros | 24 |
| Outline | die at most 131,908 um2 | 131,907 um2, unchanged | 24 |
| Cell area | measured | 19,652 um2 (sign-off) | 24 |
| Routing layers | signals at most M7, M8 and M9 for power | met: no signal wire on M8 or M9 (sign-off routing; own check reads the routed wiring) | 24 |
| Router, DRC deck | no violation | 0 router markers; 0 DRC violations on the drawn windows | 23, 24 |
| LVS | no error | pass, 7 of 7 items (metal traced to the cells' pins; the kit has no LVS deck) | 24 |
| Scan | every chain shifts | 16 of 16, 28,355 flops, 392 spare flops tied off the chains | 24 |
| Release bars | pass | pass, 31 checks with lock, rebuilt and record | 24 |

The macros have a typical timing view only and the power that the limits
state, so timing through them, power and IR drop are estimates. The IR
check feeds each supply over the block's M9 pins.

## Closed and open

Closed: the specification with its floorplan and clocking, the integration
notes, the interface, the reference model, the two protocol models, the RTL
of every unit at eight slices with ECO 1 and the repairs, the testbench
with its eight runs for the repairs, the layout to GDS with no router DRC
violation, the spare cells of the specification's chapter 12, releases 1.0
to 1.4 (runs 12, 16, 18, 20 and 22) and release 1.5 (runs 23 and 24). The
repairs of release 1.4 stay in: the reset handshake names each request
and its service by Gray counts (`reset_overlap`), the lookup finds a
partner stored behind a newer row (`row_inversion`), and a frame start
clears the frame flag two apart, never its own (`frame_error_order`).
Release 1.5 adds:

- A camera's three streams keep their frame numbers in step after any
  loss of line-0 rows: an L or M row that goes back to a line that the S
  stream of its frame has passed starts the next frame, and the S row of
  line 0 brings both partners into its frame. `double_line_zero` (the S
  row 0 lost with the M or the L row 0, and a frame with no S rows) and
  `stagger_line_zero` (L or M row 0 lost under the stagger) fail on the
  splitter of release 1.4 and pass now, and the single losses of the
  `lost_line_zero` runs pass with and without the stagger (run 23,
  section 2).
- Against release 1.4, setup at SS went from +16.8 to +27.0 ps, hold at
  FF from +4.7 to +10.2 ps, the sign-off's `clk_core` latency and skew
  from 0.419 ns and 40.7 ps to 0.393 ns and 29.0 ps, the power from
  179.46 to 178.09 mW and the clock power from 18.76 to 17.89 mW
  (run 24).

Open:

- **Clock power** on the workload is 17.89 mW, over release 1.3's
  16.86 mW and the own aim of 15.8 mW (run 24). The leaf buffers take
  about 12.0 mW of it. The shallower tree took 0.9 mW off, and no trial on
  the leaves themselves was run (run 23, section 6).
- The `clk_ingress` tree arrives 82 ps later at SS than in release 1.4
  (192.6 against 110.5 ps), and its cause was not traced. No limit or aim
  covers it, and the standalone constraints give the new arrival (HDR
  Deinterleaver Integration Notes, section 14.2).
- Frame numbers are 2 bits, so rows four frames apart are not told apart.
  An L or M row that arrives after its own S row, against the order that
  the specification requires, starts the next frame of its stream, and
  the rest of that stream's frame comes out missing. No run drives either
  (HDR Deinterleaver Verification, section 11).
- The rise of `ingress_ready` after a reset is given from the release of
  the last reset port (16 ingress cycles at the nominal clocks, 14 seen at
  worst after overlapping requests). Counted from the end of the reset
  inside the block it stays within 12 cycles, except after a request that
  reaches the core only after a flush has dropped. The simulation has no
  metastability, and `reset_overlap` sweeps one phase of the two clocks.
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
- The sign-off checks levels, antenna and faults did not apply: no macro
  is a hardened block and no project-special fault is listed. The DRC deck
  ran on part of the die's windows, which the command draws. The timing
  models of the hand-off views leave out the exceptions that name a
  `-through` or `-to` point, so they time those paths more tightly than
  the block's constraints. The specification's limits give the scan ports
  no budget, so the sign-off configuration gives `scan_in` and `scan_out`
  30% of the shift clock outside the block in both modes; no limit was
  loosened for it.
- The layout's stages of run 23 ran in an experiment folder with the
  committed scripts and were taken into the build folder with make's
  content stamps; the CI run on a clean clone rebuilt the layout from
  scratch (run 24).
- The integration notes give release 1.1's figures in sections 2 to 10,
  release 1.4's in section 13 and release 1.5's in section 14.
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
that must see it fail on a bad input. A run of `.ci/run` on a clean clone of commit 639393c with an empty home
folder, beside the sign-off of run 24, passed all 21 steps in 79 minutes. Outside a checkout that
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
