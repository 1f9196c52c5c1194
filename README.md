# hdr_deinterleaver

A four-camera staggered-HDR deinterleaver with lossless line compression,
flat on ASAP7 without SLVT cells at 1.1 GHz. It takes the interleaved long,
medium and short rows of up to four 1920-wide RAW12 sensors, compresses
every long and medium row into a shared pool of SRAM, rebuilds each row just
before the short row of the same line arrives, and sends L/M/S triplets,
four pixels a beat, to the HDR merge. It has 25 SRAM macros, eight codec
slices (four encoders and four decoders), 93,647 synthesized standard
cells and 194 spare cell groups (run 29).

![clk_core tree of release candidate 1.8 (run 29) over the floorplan: trunk in black with a branch in each strip, each tap's tree in its own colour](runs/images/run_29_clock_tree.png)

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
| 1.7 (candidate) | 30fdbc5 | [28](runs/28_release.rst) | frame rules that hold for every pattern of lost rows; laid out anew with a clock branch in each strip and the spare cells (run 27); sign-off failed on the spare goal, release bars not run |
| 1.8 (candidate) | 1a42241 | [30](runs/30_release.rst) | frame rules mended for streams that restart after a core reset and for the bounds between L and M rows, rows retired once no S row still to come can take them; laid out anew with the spare cells (run 29); signed off and release bars passed (run 30); misses release 1.3's skew and clock power |

**Release 1.5 (639393c) stays the release.** Candidate 1.8 (1a42241)
carries three mends of candidate 1.7's frame rules (HDR Deinterleaver
Specification, sections 2.2 and 2.5): a stream that has not started a row
of line 0 since the core reset is brought forward with the camera's other
streams; an L row takes its bounds from the S and M streams and an M row
from the S and L streams; and the row tracker retires a row once the L or
M row of the same line in the next frame has started and no S row of the
camera is on its way, so a run of lost S rows no longer fills the
partners' rings in frames of up to 16 lines. The candidate is laid out
anew from synthesis with candidate 1.7's flow and the spare stage on top
(run 29). **The whole sign-off passed** (`SIGNOFF PASS`, 30
items, run 30). Its layout meets release 1.3's figures for setup, hold,
latency and power, but not for the clock skew (31.8 ps against 30.5 ps)
or the clock power (17.78 mW against 16.86 mW). The release bars passed
in a run of their own after it (`SIGNOFF PASS`, 31 items with `record`).
Since the skew and clock power miss release 1.3's figures, 1.8 is not
named the release, and 1.5 stays the release.

The figures below come from runs 29 and 30 on commit 1a42241; this README
was written after them, and the commits after 1a42241 change only
documents, run records, pictures and the sign-off record.

Releases 1.0 to 1.5 stay buildable from their commits, as their run
records describe, and so do the candidates 1.6 to 1.8.

## Targets and results

The following table gives each target of the specification's limits and
of the project's own checks against the result of release candidate 1.8,
with the run that gave it. Run 29 is the layout and its spare stage, and
run 30 the sign-off of candidate 1.8. The columns for release 1.3 and
candidate 1.7 give the figures that the candidate must meet or was
measured against. Run records are in [runs/](runs/index.rst).

| Target | Limit or aim | Release 1.3 | Candidate 1.7 | Candidate 1.8 | Run |
|---|---|---|---|---|---|
| Setup in both modes at SS, TT and FF | slack >= 0; own aim +20 ps at SS | +21.7 ps | +30.7 ps | +23.8 ps (func, SS), 36 of 36 slack items | 30 |
| Hold in both modes at every corner | slack >= 0; own aim +8 ps at FF | +8.9 ps | +9.3 ps at FF | +10.3 ps at FF, +18.4 at TT, +28.5 at SS | 30 |
| `clk_core` latency (mean register arrival at SS) | own aim 400 ps | 0.403 ns | 0.377 ns | 0.390 ns | 30 |
| `clk_core` skew (sign-off, widest corner) | own aim 30 ps | 30.5 ps | 38.8 ps at SS | **31.8 ps** (widest corner), over release 1.3 and the aim | 30 |
| Clock power on the workload, TT | own aim 15.8 mW | 16.86 mW | 17.99 mW | **17.78 mW**, over release 1.3 and the aim | 30 |
| Power on the workload, TT | own aim 179.07 mW | 177.24 mW | 178.78 mW | 178.58 mW (estimate) | 30 |
| Static IR drop | 2% per rail | 1.40% | 1.38% | 1.47% worst rail (estimate) | 30 |
| Bench, coverage, mutants | bars of sign-off | pass | pass | 16 of 16 bench items, coverage and mutants pass | 30 |
| Own bench, `tb/run_bench.sh` | every run passes | . | 12 of 12 | 12 of 12, with the fourteen runs of the recovery chain | 29 |
| Gate-level runs, synthesis and final netlists | pass | 24 of 24 | 24 of 24 | 24 of 24 | 30 |
| Equivalence, final netlist to synthesis and RTL | proved | pass | pass | pass (sign-off equiv and rtl) | 30 |
| Clock-domain crossings | every crossing listed | pass | pass | pass, 5 of 5 items | 30 |
| Spare cells | plan of specification 12, every register within 20 um | 191 groups | 195 groups, goal failed | 194 groups (2,910 cells), every register within 19.87 um; frozen base 13 of 13; sign-off goals 8 of 8 | 29, 30 |
| Cells, synthesized | 85,000 planned | 89,742 | 92,736 | 93,647 standard cells and 25 macros | 29 |
| Router, DRC deck | no violation | 0 | 0 | 0 router markers; DRC 3 of 3 items on the drawn windows | 29, 30 |
| LVS | no error | pass | pass | pass, 7 of 7 items (metal traced to the cells' pins; the kit has no LVS deck) | 30 |
| Release bars | pass | passed | not run | pass, 31 items with `record` (19 of 19) | 30 |

The macros have a typical timing view only and the power that the limits
state, so timing through them, power and IR drop are estimates. The IR
check feeds each supply over the block's M9 pins.

## Closed and open

Closed: the specification with its floorplan and clocking, the integration
notes, the interface, the reference model, the two protocol models, the RTL
of every unit at eight slices with ECO 1 and the repairs, the testbench
with the fourteen runs of its recovery chain, the layout to GDS with no
router DRC violation, the spare cells of the specification's chapter 12,
releases 1.0 to 1.5 (runs 12, 16, 18, 20, 22 and 24). Candidate 1.8
adds:

- **Streams that restart after a core reset.** A stream that has not
  started a row of line 0 since the core reset is brought forward with
  the camera's other streams, so its first row of line 0 takes their
  frame. With S row 0 lost in the first two frames, candidate 1.7 gave
  frame 3's S rows frame 1's partners; with M row 0 lost in the first
  three, frame 4's S row 0 flagged its stored L row missing.
- **Bounds between L and M rows.** An L row's other streams are S and M,
  an M row's S and L; candidate 1.7 took the row's own stream, so an M
  row accepted after L moved on was stored a frame low and flagged
  missing.
- **Rows retired by their order.** Once the L or M row of (f, n) has
  started and the camera has no S row on its way, the row tracker retires
  the rows at (f - 1, n) and before, and a first beat that finds its ring
  full waits while such a row can be retired (HDR Deinterleaver
  Specification, sections 2.5 and 4.2). A run of lost S rows under the
  stagger no longer drops the next frame's L and M rows in frames of up to
  16 lines.
- The new runs `restart_line_zero`, `lm_bound` and
  `lost_short_rows_stagger` fail on candidate 1.7's RTL (264, 80 and 494
  errors) and pass on the mended one; `tb/run_bench.sh` passes 12 of 12
  with all fourteen runs of the chain (run 29).
- The raw row store registers the tracker's ring state once more, since
  the first layout's placer had pulled the tag splitter into the decoder
  strip along that path (run 29, section 3).
- The spare stage times against its start the endpoints with up to 30 ps
  of setup slack (10 ps over the aim) and 20 ps of hold slack; with 40 ps,
  a 0.47 ps loss at 38 ps of slack moved a group until registers fell out
  of its reach (run 29, section 3).
- **Sign-off of candidate 1.8 passed** (`SIGNOFF PASS`, 30 items), and so
  did every own check that `make signoff` runs after it on the spare
  database: spares and the spare plan rebuilt from the layout, SLVT
  cells, floorplan, route, clock slew, scan trace and shift, four-state
  reset, the two-step equivalence and the hand-off constraints (run 30).

Open:

- **Release 1.8 is not named**: candidate 1.8 passes the sign-off and the
  release bars, but its skew and clock power miss release 1.3's figures,
  which the release that carries the mends must meet. Release 1.5 stays
  the release. The release bars of candidate 1.6 were not run.
- **Clock skew** of candidate 1.8 is 31.8 ps at the widest corner in the sign-off, over
  the own aim of 30 ps and release 1.3's 30.5 ps; the flow's report gives
  33.3 ps at SS, with tap aims from 7.6 ps early to 14.5 ps late that no
  size of the tap buffers closed (run 29, section 3).
- **Clock power** of candidate 1.8 is 17.78 mW in the sign-off (17.90 mW in the flow's estimate with the sign-off's activity, on the layout before the spare stage), over release 1.3's
  16.86 mW and the aim of 15.8 mW.
- In frames of more than 16 lines, a run of lost S rows keeps each lost
  row's partners until the next S row arrives, and once a partner's ring
  holds 16 rows its next rows are dropped as overflows and flagged missing
  (HDR Deinterleaver Specification, section 4.2). By the ring count this
  happens on the L stream when the S rows of four or more lines in a row
  are lost; no run sends such frames.
- Two losses can make an S row take a partner of another frame, since no
  rule can tell them from the rows that arrive: frames four apart, which
  the 2-bit frame number cannot tell, and a loss that leaves the rows in
  the order that a longer stagger of the frame before also gives
  (HDR Deinterleaver Specification, section 2.5). `lost_rows_random`
  would fail on a seed that met the second.
- The rows that the row tracker retires by their order are checked only
  through the S rows that come out. No run checks on its own that a first
  beat facing a full ring waits while a row can be retired, nor a probe
  that meets an S row of its camera on its way (HDR Deinterleaver
  Verification, section 11).
- An L or M row that arrives after its own S row, against the order that
  the specification requires, starts the next frame of its stream, and
  the rest of that stream's frame comes out missing. No run sends one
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
- The integration notes give release 1.1's figures in sections 2 to 10,
  release 1.4's in section 13, release 1.5's in section 14, candidate
  1.6's in section 15, candidate 1.7's in section 16 and candidate 1.8's
  in section 17.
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
that must see it fail on a bad input. CI was not run on commit 1a42241 outside the sign-off: a
run of `.ci/run` on a clean clone beside the sign-off of run 30 was
stopped, since a half-removed earlier attempt had left files in its
function-check folder. The last run of `.ci/run` on a clean clone with an
empty home folder, on commit 30fdbc5, passed all 21 steps in 93 minutes. Outside a checkout that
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
