# hdr_deinterleaver

A four-camera staggered-HDR deinterleaver with lossless line compression,
flat on ASAP7 without SLVT cells at 1.1 GHz. It takes the interleaved long,
medium and short rows of up to four 1920-wide RAW12 sensors, compresses
every long and medium row into a shared pool of SRAM, rebuilds each row just
before the short row of the same line arrives, and sends L/M/S triplets,
four pixels a beat, to the HDR merge. It has 25 SRAM macros, eight codec
slices (four encoders and four decoders) and 89,547 synthesized standard
cells (107,521 placed without taps, in run 16).

![clk_core tree of release 1.1 (run 15) over the floorplan: trunk in black, each tap's tree in its own colour](runs/images/run_15_clock_tree.png)

## Releases

Each release is named by its commit. A release commit builds its layout
from scratch with `make signoff`, and the commits after it change only
the sign-off record and documents.

| Release | Commit | Run record | What changed |
|---|---|---|---|
| 1.0 | 0430d63 | [12](runs/12_release.rst) | first release: RTL frozen at 54b7d4e, layout of run 11, sign-off and release bars passed |
| 1.1 candidate, not released | efd5ab4 | [14](runs/14_release.rst) | planned `clk_core` tree (run 13); the whole sign-off failed the clock slew limit at TT (87.7 ps at 34 pins, limit 60) |
| 1.1 | 91320c8 | [16](runs/16_release.rst) | planned `clk_core` tree (run 13) with spread gate groups split, three taps in the pool strip and a 15 ps setup margin in the ECO (run 15); sign-off and release bars passed |
| 1.2 | db9577b | [18](runs/18_release.rst) | ECO 1: COUNTER_MODE and clear-on-read status counters, as a functional ECO on release 1.1's routed block (run 17); RTL and testbench changes carried as patches in `eco/`; sign-off of the ECO configuration and release bars passed |
| 1.3 | d0307b4 | [20](runs/20_release.rst) | 191 spare cell groups (2,865 LVT cells, 382 flops) in free sites of release 1.2's routed block, every input tied low, no other net rerouted (run 19); function of release 1.2 |

**Release 1.3 is the release.** It is release 1.2 with spare cells in
its base layers, so that a later small change can be made in the metal
and via layers alone (specification, section 12). Its function, RTL
patches, ports, pins, outline, clock tree and every other net's wiring are
release 1.2's. The spare stage places 191 groups of 14 spare cells and a
tie cell in the sites that fillers held, ties every spare input low, draws
a straight M2 tie wire where a track is free (67 groups) and routes the
other 124 tie nets with every other net held, times SS and FF against the
start and places again any group whose tie route breaks a rule or runs
beside a path that lost slack. In one clean clone of commit d0307b4 beside the locked limits, with an
empty home and build folder, `make signoff SIGNOFF_FLAGS=--record`
rebuilt releases 1.1 and 1.2 byte for byte, ran the spare stage (final DEF
`dfc6949cc323`, netlist `f405513488d0`) and ended in `SIGNOFF PASS
hdr_deinterleaver_spares: 30 passed` in 77 minutes, and every own check on
the spare database after it passed; `make handoff` rebuilt the views equal
to the committed ones in `views/spares/` (run 20). Then `signoff run
signoff/hdr_deinterleaver_spares.toml --release` passed the release bars
(`SIGNOFF PASS hdr_deinterleaver_spares: 31 passed`, record 19 of 19).

**Release 1.2 stays buildable and signed off.** `make signoff-eco1` and
`make handoff-eco1` rebuild release 1.2 and run its own sign-off
(`signoff/hdr_deinterleaver_eco1.toml`). Release 1.2 is release 1.1 with
ECO 1 (COUNTER_MODE and clear-on-read status packets), signed off from
one clean build of commit db9577b (run 18). `make check-release-digests`
compares the final DEF and netlist of releases 1.1 and 1.2 with their
digests in `flow/release_digests.txt` (DEFs `64942a57f184` and
`c240ab84ac2b`), and run 20 rebuilt both byte for byte.

**Release 1.1 stays buildable and signed off.** `make signoff-release` and
`make handoff-release` rebuild release 1.1 and run its own sign-off
(`signoff/hdr_deinterleaver.toml`); its final DEF is unchanged by every
commit since 91320c8 (run 17, section 5.2).

**Release 1.0 stays buildable from its commit.** Commit 0430d63 is
signed off (run record 12), and a clean clone of it runs `make signoff`
and rebuilds its own layout, as run 12 did. That build was not repeated
for release 1.1.

The figures below come from run 20 (the recording run of release 1.3 on
commit d0307b4) and run 19 (the spare stage) where the table names them,
from run 18 (release 1.2) and otherwise from run 16 (release 1.1), whose
layout releases 1.2 and 1.3 keep outside the ECO's and the spare cells.
This README was written after d0307b4; the commits after it change only
the sign-off record, the run records, documents and pictures.

**Freeze.** The RTL is frozen at commit 54b7d4e (eight slices), and the
outline of that freeze is frozen in the flow settings: a change of
synthesis settings moves the utilization, never the die. An RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

The following table gives each target of the specification, of ECO 1
and of the clock-tree work against the measured result, with the run that
gave it.
Run records are in [runs/](runs/index.rst).

| Target | Limit | Result | Run |
|---|---|---|---|
| Spares: setup at SS, both modes | at least +20 ps | +21.7 ps (func; 1.2: +20.8) | 20 |
| Spares: hold at every corner, both modes | at least +8 ps | +8.9 ps at FF, +15.0 at TT, +25.9 at SS (1.2: +8.9 at FF) | 20 |
| Spares: cells added, moved, removed, resized | 2,865 planned, none | 2,865 added, 0 moved, 0 removed, 0 resized (goal of exactly 2,865) | 20 |
| Spares: nets rerouted | the tie nets only | 191, the tie nets (sign-off `frozen`: ports, pins, pin order, outline, placement, clock tree, logic, netlist, M8 and M9 kept) | 20 |
| Spares: every register within 20 um of a group; 8 groups within 30 um of each control unit | own check | 18.60 um; 9, 8 and 8 groups (check-spares) | 19, 20 |
| Spares: fill | no empty site | 0 empty sites (stage and check-spares) | 19, 20 |
| Spares: `clk_core` insertion and skew | as release 1.2 | sign-off `clock_latency_ns` 0.403, `clock_skew_ns` 0.0305 (1.2: 0.403, 0.0305) | 20 |
| Spares: clock slew at TT, own check | at most 50 ps | 42.1 ps | 19, 20 |
| Spares: power on the workload, TT | at most 178.18 mW, spares' leakage stated | 177.24 mW (estimate; 1.2: 177.24); spares' leakage 3.9 uW at TT (estimate) | 20 |
| Spares: static IR drop | 2% per rail | 1.40% (estimate) | 20 |
| Spares: standalone constraints | close at every port, both modes | +16.4 ps setup at SS, +4.9 ps hold at FF (check-handoff-sdc, both modes) | 20 |
| Spares: scan | every chain shifts, spare flops counted off the chains by their ties | 16 of 16 chains; 382 tied spare flops against 382 in the inventory | 19, 20 |
| Spares: function | release 1.2's bars, gate-level runs of the final netlist | bench 16 of 16 items, 100% lines and branches, mutants 30 of 30 and 18 of 20, gate-level runs 24 of 24 | 20 |
| ECO 1: setup at SS, both modes | at least +20 ps | +20.8 ps (func; 1.1: +22.7) | 18 |
| ECO 1: hold at every corner, both modes | at least +8 ps | +8.9 ps at FF, +15.0 at TT, +25.9 at SS (1.1: +8.7 at FF) | 18 |
| ECO 1: cells added | at most 636 (486 copied, 150 allowed for buffers) | 605 added, 388 removed, 0 resized | 18 |
| ECO 1: cells moved | none | 0 (sign-off `frozen`: placement, clock tree, ports, pins, outline, M8 and M9 kept) | 18 |
| ECO 1: `clk_core` insertion and skew, clock report | within 5 ps of 390.5 and 26.5 ps | 391.3 ps and 26.4 ps | 17 |
| ECO 1: clock slew at TT, own check | at most 50 ps | 42.1 ps | 17 |
| ECO 1: power on the workload, TT | at most 178.18 mW | 177.24 mW (estimate) | 18 |
| ECO 1: standalone constraints | close at every port, both modes | +16.4 ps setup at SS, +4.9 ps hold at FF | 17 |
| ECO 1: scan | every chain shifts, new flops included | 16 of 16; the 5 new flops in chain 10 | 17 |
| ECO 1: function | bench, coverage and mutant bars on the patched RTL | 12 of 12 runs, 100% lines and branches, mutants 30 of 30 and 18 of 20 | 18 |
| `clk_core` mean register insertion at SS | at most 400 ps | 390.5 ps (517.0 in 1.0; clock report); sign-off's `clock_latency_ns` 0.401 ns | 16 |
| `clk_core` skew between registers at SS | at most 30 ps | 26.5 ps (42.5 in 1.0; clock report); sign-off's `clock_skew_ns` 0.0306 ns (30.6 ps) | 16 |
| Clock power on the workload, TT (`clock_power_mw`) | at most 15.8 mW | 16.85 mW (18.60 in 1.0), **missed** | 16 |
| Power on the workload, TT (`power_mw`) | at most 179.07 mW | 177.18 mW (estimate) | 16 |
| Setup in both modes at SS, TT and FF, 5% OCV | slack >= 20 ps at SS | +22.7 ps (func, SS), 36 of 36 slack items | 16 |
| Hold in both modes, also at FF | slack >= 3.7 ps at FF | +8.7 ps (func, FF) | 16 |
| Ports as the top times them, standalone constraints | slack >= 0 at every port | +16.3 ps setup at SS, +5.2 ps hold at FF (check-handoff-sdc, both modes) | 16 |
| Clock slew at TT, port skew | 60 ps, 45.5 ps | 39.9 ps, 13.1 ps; own check 42.1 ps against 50 (check-clock-slew) | 16 |
| Slew, capacitance, port buffers | Liberty and SDC limits | pass, 13 of 13 items | 16 |
| Ingress and egress port budgets | 45% and 65% | pass (sdc, constrained) | 16 |
| Ingress rate, workload | >= 2800 Mpixel/s | 2801 | 16 |
| Short-beat latency, no contention | <= 10 core cycles | 7 | 16 |
| L/M capacity | 2.55 pixels a cycle at the ingress peak | 4 pixels a cycle (57% margin) | 16 |
| Gate-level runs, synthesis and final netlists | pass | 24 of 24 | 16 |
| Coverage | 90% of lines and branches | 100% and 100% | 16 |
| Mutants | bars of sign-off | 30 of 30 (100%), control 18 of 20 (90%) | 16 |
| Cells, synthesized | 85,000 planned | 89,547 standard cells and 25 macros | 16 |
| Outline | 1.6:1, 62% at floorplan, die at most 131,908 um2 | die 458.298 x 287.820 um (131,907.3 um2), core 453.978 x 283.500 um, aspect 1.601 | 16 (check-floorplan) |
| Cell area, routed | measured | 18,996.6 um2 without taps | 16 |
| Pins | ingress west, egress east | met | 16 (check-floorplan) |
| Routing layers | signals at most M7; clock above the leaves on M5 to M7 with the trunk rule | met; trunk rule at twice the spacing on M5 to M7 | 16 (check-floorplan) |
| Global routing, router | no overflow, no DRC violation | 0 overflows, 0 violations | 15, 16 (check-route) |
| SLVT cells in the routed database | 0 | 0 | 16 (check-slvt) |
| DRC deck | no rule beyond a stock block's | pass on the drawn windows | 16 |
| LVS | no error | pass (metal traced to the cells' pins; the kit has no LVS deck) | 16 |
| Clock-domain crossings | every crossing listed | pass, 1,056 crossings | 16 |
| Equivalence, final netlist to synthesis and RTL | proved | pass (sign-off equiv and rtl; check-equiv in two steps) | 16 |
| Static IR drop | 2% per rail | 1.26% on VDD, 1.40% on VSS (estimate) | 16 |
| Scan chains shift | every chain | 16 of 16 (check-scan) | 16 |
| No control output unknown after reset | four-state run | pass, 4 seeds, and 8 seeds with `clk_ingress` stopped at power-on (check-x) | 16 |

Run 16 ran `make clock-report` in its clone after the sign-off; run 15
is the working build of the same layout.

The macros have a typical timing view only and the power that the limits
state, so timing through them, power and IR drop are estimates. The IR
check feeds each supply over the block's M9 pins.

## Closed and open

Closed: the specification with its floorplan and clocking, the integration
notes, the interface, the reference model, the two protocol models, the RTL
of every unit at eight slices (frozen at commit 54b7d4e), the testbench,
the layout to GDS with no router DRC violation, release 1.0 (run 12),
release 1.1 (run 16), release 1.2 with ECO 1 (runs 17 and 18) and
release 1.3 with spare cells (runs 19 and 20). The spare plan is in the
specification (section 12) with its figures derived from the floorplan by
`flow/spare_plan.py`, the stage in `flow/spares.mk` rebuilds release 1.2's
database byte for byte and adds the groups without rerouting any other
net, and the own checks read the spare database: `check-spares` (groups
whole and tied, reach of every register and of each control unit, places,
no empty site, no other net changed), and the floorplan check and scan
trace, which leave a scan flop off the chains only when its clock and
scan pins sit on its own group's tie net. The two review findings of
release 1.2 are traced (run 19, section 4): the setup loss on the
unchanged path is the sign-off's pick of the reference register (1.77 ps)
and coupling of an ECO net to the clock trunk (0.14 ps), and the reset
scenario now resets each domain with the FIFO full and a packet pending.
ECO 1
adds COUNTER_MODE and clear-on-read counters to the specification, the
interface (register map, status packets and every ordering case), the
reference model and a generated mode-1 case, the RTL and testbench as
patches in `eco/`, and an ECO stage that copies the proven changed cones
into release 1.1's routed block with every start cell held. Its sign-off
meets every ECO target: setup +20.8 ps, hold +8.9 ps at the worst corner,
605 cells added against 636, none moved, the `clk_core` insertion and
skew within 1 ps of release 1.1's, power 177.24 mW. The two findings of
release 1.1's review are traced (run 17, section 5): the sign-off's
latency and skew differ from the clock report only by the extraction of
the trunk, and the integration notes now budget with the sign-off's
figures; the tap balance's domain error above 25 taps came from an empty
sample and is fixed with release 1.1's layout unchanged.

For the `clk_core` tree of release 1.1: the diagnosis of the 1.0 tree, the
planned trunk of three BUFx24 stages on M5 to M7 at twice the spacing to
24 taps in the logic strips, trees built only below the taps, gated trees
for large gate groups, small gate groups split while their registers span
more than 40 um, and tap balance on the placement estimate and again on
the extracted wires (runs 13 and 15). An own check holds every clock pin
to 50 ps of slew at TT (`make check-clock-slew`).

Open:

- The clock power is 16.86 mW on the workload in release 1.2 (16.85 mW in
  1.1), over the target of 15.8 mW (15% under release 1.0's 18.60 mW). Run 14's layout had
  16.11 mW; the 44 further gate copies of the span split and the later
  tap aim of run 15 added about 0.7 mW. The leaf buffers that drive the
  2,298 gates' clock pins (2.27 fF each at every gate size) toggle at the
  full rate and take most of it. Pooling the gates of each enable reached
  15.52 mW but 409 ps of insertion, so it was not kept (run 13,
  section 4.3).
- The sign-off command's own `clock_latency_ns` (0.403 ns in release 1.2,
  0.401 in 1.1) and `clock_skew_ns` (30.5 ps, 30.6 in 1.1) sit just over
  the clock-tree targets of 400 ps and 30 ps, which the clock report meets
  (391.3 ps and 26.4 ps). The difference is the extraction of the 40
  trunk nets (run 17, section 5.1); the trunk was not rebalanced on the
  sign-off's parasitics.
- Spares: the plan asks for tie nets on M1 and M2. 67 tie nets are
  straight M2 wires; the other 124 use M3 for their crossings, because no
  route on M1 and M2 alone was found around the held wiring, and router
  wire on M1 broke the contact rule `V0.M1.AUX.3` (run 19, section 3).
  Every other net is unchanged.
- The sign-off times the block's ports from a reference register that it
  picks as the one whose arrival lies nearest the mean of all `clk_core`
  sinks. Femtosecond changes move that pick, and with it any `clk_core`
  port budget by up to about 4 ps: release 1.2's setup lost 1.77 ps that
  way, and a trial sign-off of an earlier spare build read +8.6 ps of hold
  at FF on the port path `egress_ready` (run 19, section 4.1). Release
  1.3's final build reads +21.7 ps and +8.9 ps.
- Spares: a spare stitched into a chain lengthens it and flips its
  parity; that is for release 1.4 to cover. The spare stage takes about 9
  minutes, most of it in three rounds of placing and routing.
- CI: `.ci/run` alone on a clean clone of commit 6b2ba1c with an empty
  home folder passed 22 of 22 steps in **40.4 minutes, over the aim of
  about 30**. The layout chain to the spare stage takes most of it
  (release 1.1's clock tree step alone about 9 minutes, the spare stage
  about 9 minutes in three rounds of placing, routing and timing), and
  the spare database's equivalence proof, about 6 minutes, can start only
  after it. An earlier run on 76f9a30 beside the release sign-off passed
  22 of 22 in 54.9 minutes.
- ECO 1: a read that wins over a CONTROL clear of the same cycle is
  found only by the bound unit check, which the sign-off bench does not
  carry. Only the registers of the two changed modules are proven by the
  ECO's cone search; the rest are compared by simulation and then proven
  by the equivalence checks of the finished layout. The reset scenario
  accepts any of the last 17 beats as discarded by an ingress reset, which
  rests on a reading of the interface, and leaves out a cut L or M row
  and commands among the held beats (HDR Deinterleaver Verification,
  section 10).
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
  hardened block and no project-special fault is listed. The DRC deck ran on 267 of the die's 1,334 windows, which the
  command draws. The timing models of the hand-off views leave out the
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

It checks release 1.3. It runs the sign-off command's function checks
of release 1.1 and of the ECO (`signoff run ... --only
lock,design,bench,coverage,mutants` on `signoff/hdr_deinterleaver.toml`
and `signoff/hdr_deinterleaver_eco1.toml`) beside the layout, which runs
through release 1.1 and ECO 1 to the spare stage and its GDS. Beside it,
on the other cores, it runs the four-state reset check, `signoff run
--early` on the placed design, and the hand-off constraints and the
selftests that read release 1.1's database. Then it runs, four at a time,
the own checks of the spare database (route, spares and its selftest,
floorplan and scan targets, SLVT cells, clock slew, scan shift and the
two-step equivalence proof against the patched RTL), and the digests of
releases 1.1 and 1.2 with a selftest. Each own check has a selftest that
must see it fail on a bad input. A run of `.ci/run` alone in a clean clone of commit 6b2ba1c (the layout
of release 1.3) with an empty home folder passed all 22 steps in 40.4
minutes and built the final DEF and netlist of releases 1.1 and 1.2 byte
for byte (`check-release-digests`), over the 30 minutes aimed at (see
Open). Outside a checkout that has the
locked limits beside it, the lock comparison of the function checks is
reported as not applicable.

CI does not run the whole sign-off. `make signoff` rebuilds release 1.1
and the ECO, runs the spare stage and the whole sign-off of the spare
configuration, then every own check on the spare database (SLVT,
floorplan, route, clock slew, scan, four-state reset, two-step
equivalence, hand-off constraints, `check-spares` and the plan rebuilt
from the floorplan); `make signoff SIGNOFF_FLAGS=--record` also rewrites
`runs/signoff.csv`, which the sign-off command generates, and `signoff run
signoff/hdr_deinterleaver_spares.toml --release` then applies the release
bars. `make handoff` builds release 1.3's views for integration (GDS, DEF,
netlist, SPEF, abstract LEF, a timing model at SS, TT and FF, and the
standalone constraints of each mode) and lists them; the HDR Deinterleaver
Integration Notes describe them. Any target `T` of release 1.1's build
also exists for the ECO as `make eco1-T` and for the spare database as
`make spares-T`; `make signoff-eco1` and `make handoff-eco1` serve release
1.2, and `make signoff-release` and `make handoff-release` release 1.1.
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
| `rtl/` | RTL, one module a file (release 1.1, frozen at 54b7d4e) |
| `eco/` | ECO 1: patches to the RTL and the testbench |
| `design_eco1.json` | design file of the ECO, naming the patched copies under `build/eco1` |
| `tb/` | testbench, four-state and scan shift benches, macro and cell models |
| `model/` | bit-exact reference model, test case generator, protocol models |
| `tests/cases/` | test inputs generated by `model/gen_cases.py` |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | kit set-up, one script a layout stage, the ECO and spare stages, the spare plan, layout checks |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, integration notes, verification plan, pool protocol, design review |
| `views/` | abstract LEF and timing models at SS, TT and FF, generated by `flow/views.tcl`; release 1.2's in `views/eco1/`, release 1.3's in `views/spares/` |
| `runs/` | run table, a record of each run that decided something, and `signoff.csv` from the last recording run |

The figures above come from the runs and commits named in the table; this
README was last written at the commit that adds it.
