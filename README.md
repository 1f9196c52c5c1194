# hdr_deinterleaver

A four-camera staggered-HDR deinterleaver with lossless line compression,
flat on ASAP7 without SLVT cells at 1.1 GHz. It takes the interleaved long,
medium and short rows of up to four 1920-wide RAW12 sensors, compresses
every long and medium row into a shared pool of SRAM, rebuilds each row just
before the short row of the same line arrives, and sends L/M/S triplets,
four pixels a beat, to the HDR merge. It has 25 SRAM macros, eight codec
slices (four encoders and four decoders), 92,736 synthesized standard
cells and 196 spare cell groups (run 27).

![clk_core tree of release candidate 1.7 (run 27) over the floorplan: trunk in black with a branch in each strip, each tap's tree in its own colour](runs/images/run_27_clock_tree.png)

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

**Release 1.5 (639393c) stays the release.** Candidate 1.7 carries
the mended frame rules: every row of the tag splitter takes the lowest
frame that the camera's other streams allow, so S rows take the partners
of their own frame after any pattern of lost rows, except the two cases
that no rule can tell from the rows that arrive (HDR Deinterleaver
Specification, sections 2.2 and 2.5). The mend changes the RTL, so the
candidate is laid out anew from synthesis (run 27), with a clock branch in
each strip, and the spare stage on top. **It is not signed off**: the whole sign-off passed 29 items and failed
its own goal of the spare stage, which expects the 2,940 cells of 196
groups, while the spare plan written again from the new layout has 195
groups and 2,925 cells (run 28). Its layout does not
meet every figure of release 1.3: the sign-off's clock skew is 38.8 ps
against 30.5 ps, and the clock power 17.99 mW against 16.86 mW. Setup,
hold, latency and power meet them. The release bars of the sign-off were
not run.

The figures below come from runs 27 and 28 on commit 30fdbc5; this README
was written after them, and the commits after 30fdbc5 change only
documents, run records, pictures and the sign-off record.

Releases 1.0 to 1.5 stay buildable from their commits, as their run
records describe, and so do the candidates 1.6 and 1.7.

## Targets and results

The following table gives each target of the specification's limits and
of the project's own checks against the result of release candidate 1.7,
with the run that gave it. Run 27 is the layout and its spare stage, and
run 28 the sign-off of candidate 1.7. The columns for releases 1.3 and
1.6 give the figures that the candidate must meet or was measured
against. Run records are in [runs/](runs/index.rst).

| Target | Limit or aim | Release 1.3 | Candidate 1.6 | Candidate 1.7 | Run |
|---|---|---|---|---|---|
| Setup in both modes at SS, TT and FF | slack >= 0; own aim +20 ps at SS | +21.7 ps | +26.1 ps | +30.7 ps (func, SS), 36 of 36 slack items | 28 |
| Hold in both modes at every corner | slack >= 0; own aim +8 ps at FF | +8.9 ps | +10.5 ps | +9.3 ps at FF, +17.8 at TT, +30.4 at SS | 28 |
| `clk_core` latency (mean register arrival at SS) | own aim 400 ps | 0.403 ns | 0.392 ns | 0.377 ns | 28 |
| `clk_core` skew (sign-off, widest corner) | own aim 30 ps | 30.5 ps | 31.2 ps | **38.8 ps at SS** (27.1 at TT, 22.8 at FF) | 28 |
| Clock power on the workload, TT | own aim 15.8 mW | 16.86 mW | 16.74 mW | **17.99 mW**, over release 1.3 and the aim | 28 |
| Power on the workload, TT | own aim 179.07 mW | 177.24 mW | 176.93 mW | 178.78 mW (estimate) | 28 |
| Static IR drop | 2% per rail | 1.40% | 1.50% | 1.38% worst rail (estimate) | 28 |
| Bench, coverage, mutants | bars of sign-off | pass | pass | 16 of 16 bench items, coverage and mutants pass | 28 |
| Own bench, `tb/run_bench.sh` | every run passes | . | . | 12 of 12, with the eleven runs of the recovery chain; `lost_short_rows_stagger` a listed miss | 27 |
| Gate-level runs, synthesis and final netlists | pass | 24 of 24 | 24 of 24 | 24 of 24 | 28 |
| Equivalence, final netlist to synthesis and RTL | proved | pass | pass | pass (sign-off equiv and rtl) | 28 |
| Clock-domain crossings | every crossing listed | pass | pass | pass, 5 of 5 items | 28 |
| Spare cells | plan of specification 12, every register within 20 um | 191 groups | 196 groups | **195 groups** (2,925 cells) in the plan written again from the layout, every register within 19.49 um; frozen base 13 of 13; the sign-off goal of 2,940 cells fails | 27, 28 |
| Cells, synthesized | 85,000 planned | 89,742 | 91,741 | 92,736 standard cells and 25 macros | 27 |
| Router, DRC deck | no violation | 0 | 0 | 0 router markers; DRC 3 of 3 items on the drawn windows | 27, 28 |
| LVS | no error | pass | pass | pass, 7 of 7 items (metal traced to the cells' pins; the kit has no LVS deck) | 28 |
| Release bars | pass | passed | not run | **not run** | . |


The macros have a typical timing view only and the power that the limits
state, so timing through them, power and IR drop are estimates. The IR
check feeds each supply over the block's M9 pins.

## Closed and open

Closed: the specification with its floorplan and clocking, the integration
notes, the interface, the reference model, the two protocol models, the RTL
of every unit at eight slices with ECO 1 and the repairs, the testbench
with the eleven runs of its recovery chain, the layout to GDS with no
router DRC violation, the spare cells of the specification's chapter 12,
releases 1.0 to 1.5 (runs 12, 16, 18, 20, 22 and 24). Candidate 1.7
adds:

- **Frame rules for every loss.** Each row of the tag splitter takes the
  lowest frame that the order of the rows allows from where the camera's
  other two streams stand, and a stream behind the bound that a row sets
  is brought to it (HDR Deinterleaver Specification, section 2.2). The new
  runs `lost_short_rows`, `lost_partner_rows` and `lost_rows_random` (16
  case seeds, rows lost at random in plain and staggered frames) check
  every S row against the rows sent. They fail on release 1.5's splitter
  (346, 242 and 617 errors) and pass on the mended one, and
  `tb/run_bench.sh` passes 12 of 12 (run 27).
- **A clock branch in each strip.** The first layout of the mended RTL
  fed a tap of the middle strip from a branch 105 um away, and the ECO's
  aim rose to 425.4 ps. With a branch per strip it is 372.0 ps on the same
  placement (run 27, section 3).
- The ECO moves a port register up a leaf only when the upper leaf lies
  within 8 ps of the aim, and a last pass tries the next sizes of the
  drivers at both corners' register edges (run 27, section 4).

Open:

- **Sign-off of candidate 1.7 failed** on `goals`: `cells_added` is
  2,925 where `signoff/hdr_deinterleaver_spares.toml` asks for exactly
  2,940. `make spares-spare-plan` wrote the plan again from the new
  layout and gave 195 groups, and the goal and the HDR Deinterleaver
  Specification, chapter 12, still state the 196 groups of the earlier
  plan. The own checks that follow the sign-off in `make signoff` did not
  run, and `runs/signoff.csv` still holds candidate 1.6's record (run 28).
- **Release bars** of candidates 1.6 and 1.7 were not run; release 1.5
  stays the release.
- **Clock skew** of candidate 1.7 is 38.8 ps at SS in the sign-off (27.1
  at TT, 22.8 at FF), over the own aim of 30 ps and release 1.3's 30.5 ps.
  Its ends are an early gated tree of the decoders and a late
  single-register gate copy of the pool, which no next size of their
  drivers moved inward (run 27, section 4).
- **Clock power** of candidate 1.7 is 17.99 mW, over release 1.3's 16.86
  mW and the aim of 15.8 mW. The per-strip trunk needs more balance
  buffers for the early taps, and 605 leaves were downsized against 620
  in candidate 1.6.
- The worst setup path of the layout's own timing runs from the egress
  registers of a chained leaf, which arrive about 28 ps after the aim, to
  `egress_pixels` (+5.4 ps in the flow, +30.7 ps in the sign-off).
- **`lost_short_rows_stagger`** fails as a listed miss: in staggered
  frames of 16 lines, 14 lost S rows retire no partner row, each partner's
  ring of 16 rows fills, and the next frame's L rows 2 to 13 and M rows 2
  to 5 are dropped as overflows and flagged missing (61 errors). No S row
  takes a partner of another frame (HDR Deinterleaver Verification,
  section 11).
- Two losses can make an S row take a partner of another frame, since no
  rule can tell them from the rows that arrive: frames four apart, which
  the 2-bit frame number cannot tell, and a loss that leaves the rows in
  the order that a longer stagger of the frame before also gives
  (HDR Deinterleaver Specification, section 2.5). `lost_rows_random`
  would fail on a seed that met the second.
- `make clock-power` stops on the new netlist, since 28 of its 2,474
  clock gates share no enable net with the activity file of the earlier
  sign-off. The clock power figures are the sign-off's.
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
  1.6's in section 15 and candidate 1.7's in section 16.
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
that must see it fail on a bad input. A run of `.ci/run` on a clean clone of commit 30fdbc5 with an empty
home folder, beside the sign-off of run 28, passed all 21 steps in 93
minutes. Outside a checkout that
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
