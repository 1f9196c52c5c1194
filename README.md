# hdr_deinterleaver

A four-camera staggered-HDR deinterleaver with lossless line compression,
flat on ASAP7 without SLVT cells at 1.1 GHz. It takes the interleaved long,
medium and short rows of up to four 1920-wide RAW12 sensors, compresses
every long and medium row into a shared pool of SRAM, rebuilds each row just
before the short row of the same line arrives, and sends L/M/S triplets,
four pixels a beat, to the HDR merge. It has 25 SRAM macros, eight codec
slices (four encoders and four decoders), 91,741 synthesized standard
cells and 196 spare cell groups (runs 25 and 26).

![clk_core tree of release 1.6 (run 25) over the floorplan: trunk in black, each tap's tree in its own colour](runs/images/run_25_clock_tree.png)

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
| 1.6 (candidate) | 1bf44e1 | [26](runs/26_release.rst) | release 1.5's RTL and layout, with the clock leaves sized for power in the ECO stage (run 25); signed off, release bars not run |

**Release 1.5 is the release; release candidate 1.6 is signed off but
its release bars were not run.** The candidate is release 1.5 with one
change in the layout's ECO stage: each `clk_core` leaf buffer steps down
to the smallest size that keeps its registers within 4 ps of the taps'
median and its output slew within 52 ps at SS. The tree builder sizes
leaves for delay alone, and the leaves of the taps' trees took 10.6 of
release 1.5's 17.89 mW of clock power (run 25, section 2). 620 leaves
were resized, and the clock power on the workload fell to 16.74 mW, under
release 1.3's 16.86 mW. The sign-off's clock skew rose from 29.0 to
31.2 ps, over release 1.3's 30.5 ps, and the latency stayed at 0.392 ns
(run 26). The RTL, the floorplan, the clock tree's structure and the
spare plan are release 1.5's, and the build runs the whole layout from
scratch.

Trials on the tree builder's clusters took up to 2.5 mW more off the
estimate, but made a tap 10 to 16 ps later and the skew about twice as
wide, and none was kept (run 25, section 4).

Commit 1bf44e1 was signed off in a second checkout of that commit beside
the locked limits, from the build of run 25 (run 26): `make signoff
SIGNOFF_FLAGS=--record` ended in `SIGNOFF PASS hdr_deinterleaver_spares:
30 passed` in 91 minutes. The own checks on the spare database after it passed (spares, spare
plan, SLVT, floorplan with the routed-wiring judgement, route, clock slew
42.2 ps at TT, scan 16 chains with the 392 spare flops tied off them,
four-state reset, two-step equivalence and hand-off constraints). A CI run on a clean clone of 1bf44e1
with an empty home folder passed 21 of 21 steps in 81 minutes. The
release bars (`--release`) need a run of their own of about 90 minutes,
which was not made, so the candidate is not a release. Release 1.5
(commit 639393c) passed its sign-off and its release bars (run 24).
The figures below come from run 26 on commit 1bf44e1, and from run 24
where marked; this README was written after them, and the commits after
1bf44e1 change only documents, run records, pictures and the sign-off
record.

Releases 1.0 to 1.5 stay buildable from their commits, as their run
records describe.

## Targets and results

The following table gives each target of the specification's limits and
of the project's own checks against the result of release candidate 1.6,
with the run that gave it. Run 25 is the layout and its spare stage, and
run 26 the sign-off of candidate 1.6; release 1.5's figures are in run 24.
Run records are in [runs/](runs/index.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup in both modes at SS, TT and FF | slack >= 0; own aim +20 ps at SS | +26.1 ps (func, SS), 36 of 36 slack items | 26 |
| Hold in both modes at every corner | slack >= 0; own aim +8 ps at FF | +10.5 ps at FF, +19.3 at TT, +32.7 at SS | 26 |
| `clk_core` latency and skew (sign-off) | own aims 400 ps and 30 ps; release 1.3 0.403 ns and 30.5 ps | 0.392 ns and 31.2 ps, **skew over the aim and release 1.3** (release 1.5: 29.0 ps) | 26, 24 |
| Clock slew at TT, port skew | 60 ps, 45.5 ps | 40.8 ps, 11.2 ps | 26 |
| Clock power on the workload, TT | own aim 15.8 mW; release 1.3 16.86 mW | 16.74 mW, under release 1.3, **over the aim** | 26 |
| Power on the workload, TT | own aim 179.07 mW | 176.93 mW (estimate) | 26 |
| Static IR drop | 2% per rail | 1.50% worst rail (estimate) | 26 |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 13 of 13 items | 26 |
| Ingress rate, workload | >= 2800 Mpixel/s | 2801 | 26 |
| Short-beat latency, no contention | <= 10 core cycles | 7 | 26 |
| Bench, coverage, mutants | bars of sign-off | 16 of 16 bench items, coverage and mutants pass | 26 |
| Own bench, `tb/run_bench.sh` | every run passes | 12 of 12, with the eight runs of the repairs chained (same RTL and bench) | 23 |
| Gate-level runs, synthesis and final netlists | pass | 24 of 24 | 26 |
| Equivalence, final netlist to synthesis and RTL | proved | pass (sign-off equiv and rtl) | 26 |
| Clock-domain crossings | every crossing listed | pass, 5 of 5 items | 26 |
| Spare cells | plan of specification 12, every register within 20 um | 196 groups, 2,940 cells (392 flops), every register within 19.28 um; `check-spares` passes | 25, 26 |
| Frozen base of the spare stage | nothing but spares and tie nets changed | pass, 13 of 13 items | 26 |
| Cells, synthesized | 85,000 planned | 91,741 standard cells and 25 macros | 26 |
| Outline | die at most 131,908 um2 | 131,907 um2, unchanged | 26 |
| Cell area | measured | 19,580 um2 (sign-off) | 26 |
| Routing layers | signals at most M7, M8 and M9 for power | met: no signal wire on M8 or M9 | 26 |
| Router, DRC deck | no violation | 0 router markers; 0 DRC violations on the drawn windows | 25, 26 |
| LVS | no error | pass, 7 of 7 items (metal traced to the cells' pins; the kit has no LVS deck) | 26 |
| Scan | every chain shifts | 16 chains, 28,355 flops, 392 spare flops tied off the chains | 26 |
| Release bars | pass | **not run** for candidate 1.6; release 1.5 passed, 31 checks | 24 |

The macros have a typical timing view only and the power that the limits
state, so timing through them, power and IR drop are estimates. The IR
check feeds each supply over the block's M9 pins.

## Closed and open

Closed: the specification with its floorplan and clocking, the integration
notes, the interface, the reference model, the two protocol models, the RTL
of every unit at eight slices with ECO 1 and the repairs, the testbench
with its eight runs for the repairs, the layout to GDS with no router DRC
violation, the spare cells of the specification's chapter 12, releases 1.0
to 1.5 (runs 12, 16, 18, 20, 22 and 24). Release 1.5 repaired the frame
rules for more than one lost line-0 row and for the frame of a lost L or
M row 0 (`double_line_zero`, `stagger_line_zero`), with the reset
handshake, the partner lookup and the frame flags of release 1.4.
Candidate 1.6 adds:

- The ECO stage sizes the clock leaves for power: 620 leaves resized,
  clock power on the workload from 17.89 to 16.74 mW, under release 1.3's
  16.86 mW, with setup +26.1 ps and hold +10.5 ps (runs 25 and 26).
- `make clock-power` reports the clock group power of the ECO database at
  TT with the activity of an earlier sign-off run. On release 1.5's layout
  it read 18.00 mW, where the sign-off read 17.89 mW (run 25, section 3).

Open:

- **Release bars** of candidate 1.6 were not run (about 90 minutes after
  the recording run); release 1.5 stays the release until they pass.
- **Clock skew** of candidate 1.6 is 31.2 ps in the sign-off, over the
  own aim of 30 ps, release 1.3's 30.5 ps and release 1.5's 29.0 ps. The
  sign-off takes the widest corner, FF; at SS the spread narrowed from
  27.96 to 25.35 ps, and the ECO judges leaf sizes at SS alone (run 26,
  section 2). An ECO trial that also judged them at FF kept the spread
  near release 1.5's but read 17.48 mW of clock power with the flow's own
  tool, about half the saving; it was not committed (run 26, section 3).
- **Clock power** is 16.74 mW, over the own aim of 15.8 mW. Larger leaf
  clusters in the tree builder took up to 2.5 mW more off the estimate
  but cost 10 to 16 ps of latency and about twice the skew (run 25,
  section 4). Release 1.5's 17.89 mW stays over release 1.3's 16.86 mW.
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
- The build folder of runs 25 and 26 reran only the ECO stage and what
  follows it, with the earlier stages of run 23 taken in with make's
  content stamps; the CI run on a clean clone rebuilt the layout from
  scratch (run 26). The kit folder of that build was copied back from the
  CI build of the same commit after a make call pointed at another build
  folder had begun to rewrite it during the sign-off; the sign-off passed.
- The integration notes give release 1.1's figures in sections 2 to 10,
  release 1.4's in section 13, release 1.5's in section 14 and candidate
  1.6's in section 15.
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
that must see it fail on a bad input. A run of `.ci/run` on a clean clone of commit 1bf44e1 with an empty home
folder, beside the sign-off of run 26, passed all 21 steps in 81 minutes. Outside a checkout that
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
