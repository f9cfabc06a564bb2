# Scawtite-ETU

The ETU (clock edge transport unit) keeps every chip of a multi-device
emulation system stepping on the same edges of the emulated design's clocks.
An edge merge engine computes each step's record, a 40-bit virtual time and
the mask of clocks that edge, into two schedule banks. Eight credit-based
links carry step tokens and cross-partition signal frames to the fabric
router, a 256-bit local bus in each direction exchanges frames with the
local emulation cores, and a barrier releases one step at a time once every
active link has delivered. The block is one flat level, `etu`, in ASAP7 at
1.0 GHz with ten SRAM macros, full scan on four staggered shift clocks, and
memory BIST.

![Routed ETU at 12 design clocks, run hold-1b97918 on the ECO route of run eco-7794d81 (picture by flow/image.tcl and flow/image.py, `make flow-image-final`): the eight frame buffers in their link columns under the north pin edge, the schedule banks in the south-east corner, cells coloured by unit as the legend gives](runs/etu_route.png)

**Head of main: three faults of release 1.0 mended; its layout signs off (SIGNOFF PASS) and passes every project check.** Commits
db547d2 and 3d6b8cb mend three faults of release 1.0 (runs/rtl_repair.rst). An enable arm that
met the release of its own target in the same cycle was armed and never
took effect; it is now refused with `enable_passed`. `link_in_reset` rose a
cycle before the link credit and valid registers were clear; it now follows
the units' reset a cycle later. The shift clocks drove 28%, 36%, 16% and
20% of the flops; the phase groups are now formed by flop count (3,428,
3,235, 3,403 and 3,421 of 13,487), and `make flow-check` holds each to a
quarter within 5%.

The first layout of that RTL, run `release-3d6b8cb` (`make signoff` from a
clean checkout of commit 3d6b8cb, runs/release.rst), failed sign-off's
static drop on VDD (2.47% against 2.4%) and clock-pin slew (131.2 ps at TT
against 60 ps) and the project's clock balance. The ECO of commit 7794d81,
run on that layout's base route as run `eco-7794d81`, mends the drop
(2.20%) and the slew (44.3 ps) as the ECO of commit 3ee8794 did, takes the
barrier's useful skew out and splits high-fanout nets on its setup paths.
After its route, the hold stage delays the clocks of the worst setup
endpoints, chooses threshold swaps of clock-tree cells for both modes and
both corners together and then for the port registers, and the trim stage
mends the last hold paths at FF and SS. Run `hold-1b97918`, built from
these stages on that ECO's route, signs off: SIGNOFF PASS with 27 groups
passing (runs/signoff_hold-1b97918.txt, runs/eco_balance.rst), and every
project check passes, the clock balance among them: the functional trees
within 16.3 ps and the shift trees within 19.1 ps at SS and FF, against
20 ps, and clk_core's port registers within 27.0 ps of their mean, against
30 ps. The stages of this layout ran in a clone at commits 7794d81 (the
ECO, whose scripts equal those of the head), e369ac3 (the hold stage, which
differs from the head only in comments) and 1b97918 (trim, finish, GDS and
sign-off); the release verdict (`signoff run signoff/etu.toml --release`)
passes on it as built, but it was not rebuilt from a clean checkout, and
no release tag names it.

**Release 1.0** (tag `v1.0`, commit f2e2bdb, run `release-f2e2bdb`,
doc/release.rst) stays the release. It signs off, misses the port-register
target at 39.4 ps and has the three faults above.

## Targets and results

The figures come from run `hold-1b97918` (sign-off excerpt in
`runs/signoff_hold-1b97918.txt`, record in `runs/signoff.csv`, worst paths
in `runs/paths_hold-1b97918.txt`, clock trees in
`runs/clock_tree_hold-1b97918.txt`, IR in `runs/ir_hold-1b97918.txt`, the
swap stages in `runs/hold_hold-1b97918.txt`), unless the row names another
run. The bench, coverage and mutant figures are the sign-off command's in
that run, on commit 1b97918. `make function` gives the same figures on
commit 4ccd1ff (in the CI check of a clean clone), whose enables run adds a
link partner that sends a step's token and frames while this chip is nine
steps behind (doc/verification.rst).

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup at SS, func, 5% OCV | slack 0 or more | +0.7 ps (local_out_ready to u_barrier.edge_step_reg[29]); TT +123.5 ps, FF +188.1 ps | sign-off timing (runs/paths_hold-1b97918.txt) | met |
| hold, func | slack 0 or more | FF +3.1 ps (to the SI pin of u_local_out.gen_lane[1].u_queue.entry_0[38]), TT +4.8 ps, SS +3.3 ps | sign-off timing | met |
| setup and hold, shift | slack 0 or more | setup +137.7 ps at SS; hold +3.1 ps at FF, +3.3 ps at SS | sign-off timing | met |
| slew and capacitance | 320 ps, Liberty caps | the electrical group passes, 13 of 13 items | sign-off electrical | met |
| clock-pin slew | at most 60 ps at TT | 44.3 ps; 131.2 ps in run release-3d6b8cb | sign-off clocks, 22 of 22 items | met |
| routing, DRC, LVS | no marker beyond a stock block's | routing 6 of 6, drc 3 of 3 and lvs 7 of 7 items pass; 0 router violations | sign-off routing, drc, lvs | met |
| static IR drop, sign-off | 2.4% at 1.0 times | VDD 2.20% (15.4 mV, at the frame buffer of link 0), VSS 1.93%; 2.47% in run release-3d6b8cb | sign-off ir | met |
| static IR drop, func | 3% at 1.25 times | VDD 1.32%, VSS 1.34% (runs/ir_func_map.png is of release 1.0) | `make ir-func` | met, estimate |
| static IR drop, shift | 3% at 1.25 times | VDD 1.12%, VSS 1.26% | `make ir-shift` | met, estimate |
| utilization at the floorplan | 52% | 51.87% | `make flow-check` | met |
| SLVT cells | at most 35% | 0% | `make slvt-share` | met |
| hold buffers | under 8% of cell area | 7.94% | `make hold-buffers` | met |
| shift clocks | each a quarter of the scan flops within 5% | 3,428, 3,235, 3,403 and 3,421 of 13,487 (+1.7%, -4.1%, +0.9%, +1.5%); release 1.0: 3,765, 4,900, 2,184 and 2,637 | `make flow-check` | met |
| scan chains | within 5% | 16 chains of 842 and 843 flops | `make flow-check` | met |
| capture, BIST, four-state, final netlist | as the reference | capture 13,487 flops match; BIST of ten macros from AXI4-Lite and pins; 38 control outputs known | `make capture-sim`, `bist-sim`, `four-state` | met |
| scan shift, final netlist | every chain | 0011 flush and a random pattern through all 16 chains, 26,974 bits | `make scan-sim` | met |
| capture-mode timing | gate enables met | +186.1 ps | `make capture-timing` | met |
| phase trees and clk_cfg | within 20 ps in both modes | func 16.3 ps at SS, 13.3 ps at FF; shift 14.0 ps at SS, 19.1 ps at FF (27.1 ps in run release-3d6b8cb) | `make clock-balance` | met |
| port registers | within 30 ps of the mean (sign-off: 50 ps) | 27.0 ps at SS (u_local_in.gen_lane[1].u_lane.odd_count[1]), 22.1 ps at FF; sign-off's port skew 28.3 ps; 37.2 ps in run hold-732b65a, 39.4 ps in release 1.0 | `make clock-balance`, sign-off clocks | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 groups (runs/signoff_hold-1b97918.txt) | `signoff run` | met |
| release verdict | SIGNOFF PASS, nothing open | SIGNOFF PASS, 28 groups, on this layout as built at commit a73130b (runs/release_verdict_hold-1b97918.txt); no release, since the layout was not rebuilt from a clean checkout | `signoff run --release` | met on the layout as built |
| global route overflow | 0 | 0 at the base route | release-3d6b8cb, global route | met |
| setup after the clock tree | +20 ps at SS | +29.5 ps (the flow's figure after the tree step's repair) | release-3d6b8cb, clock trees | met |
| token latency | at most 8 cycles | 8 | bench `latency` | met |
| schedule rate | one record per 4 cycles | 4.000 | bench `workload` | met |
| local input and output | 256 bits a cycle | 256.0 and 256.0 | bench `workload` | met |
| local turnaround | reported | 15.5 cycles | bench `workload` | |
| bench runs | all pass | 12 of 12 | sign-off bench | met |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage | met |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 (the last proved equivalent) | sign-off mutants | met |
| die area and instances | at most 25,000 um2; about 49,000 synthesized | 24,996.2 um2; 49,189 logic cells synthesized, 65,962 placed cells (the final DEF's components without fill, decap and tap cells); the size and goals groups pass | sign-off size and goals | met |

Every power and IR figure rests on the macro power estimates of the
specification and on typical-only macro views, so it is an estimate. The
scan, capture, BIST and four-state simulations ran on the final netlist of
run `hold-1b97918`, and the hand-off views were built from it and checked
(`make views-check`), inside that run. `make gatesim-selftest` and `make
views-selftest` ran on this layout afterwards in the same clone at commit
a73130b (which changes only `signoff/pending` and `runs/signoff.csv`):
every planted case failed as expected.

## Status

Closed: specification, interface manual and integration notes; message and
pipeline models; the full RTL at 12 design clocks; the testbench with twelve
passing runs, a check of the link pins in every cycle, nine planted cases,
100% line and branch coverage and 30 of 30 mutants caught; constraints by
mode; the flow from synthesis to GDS with scan insertion, phase groups by
flop count, clock trees balanced from their muxes, routing, fill, a
scripted ECO stage, a hold stage after its route that delays the clocks of
the worst setup endpoints and balances the clock trees of both modes and
the port registers by threshold swaps, and a trim stage after it; the
functional and shift trees within 20 ps and the port registers within
30 ps; sign-off in func and shift; the hold-buffer share, IR drop in both modes with maps; the scan,
capture, BIST and four-state simulations of the final netlist; the hand-off
views; release 1.0.

Open: nothing in `signoff/pending`. The layout of run `hold-1b97918` was
not rebuilt from a clean checkout (its stages ran in a clone at the commits
named above), so no release tag names it. Its margins are thin: setup at
SS +0.7 ps, the shift trees at FF 0.9 ps within 20 ps, the port registers
3.0 ps within 30 ps, and the hold buffers 0.06 points under 8%. The shift
IR checks average over the shift cycle, so the peak current of one shift
edge is not measured. The two-chip cases of the enable and BIST faults
were not simulated, since the bench models one chip. The enables run as
changed at commit 4ccd1ff passed the sign-off command's gate-level check on
that commit's synthesized netlist, from three random starts and from all
ones (runs/gatesim_synth-4ccd1ff.txt), but has not run on a final netlist:
no layout of that commit was built, and the check's item for the final
netlist failed for want of one.

RTL is frozen (specification, RTL freeze), with a core of 245.376 x
98.280 um and a die of 247.536 x 100.440 um. Changes after the freeze are
the enable fix of commit 8e57cd1, for sign-off's setup report, and the
three repairs of commits db547d2 and 3d6b8cb.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only its SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform
at `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and, outside CI, rumur from Debian's packages for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design, bench, coverage and mutants; synthesis, floorplan and placement; the early sign-off run on the placed database; `flow-check` and its self-test |
| `make function` | `signoff run signoff/etu.toml --only lock,design,bench,coverage,mutants` |
| `make bench`, `make bench-selftest` | the testbench on Verilator without the sign-off command, and its planted faults |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make hold`, `make trim`, `make final`, `make gds` | the flow to each stage, under `build/flow/`; `eco`, `hold` and `trim` are the ECO on the routed layout and its two threshold-swap stages (flow/flow.mk) |
| `make signoff` | the flow to GDS (`SIGNOFF_FLOW`, empty for the layout as built), then the whole sign-off command (`--record`, into `runs/signoff.csv`) beside every check below, with a summary in `build/signoff/summary.txt` and the commit, thread counts and wall time in `build/signoff/run.txt` |
| `make flow-check` | holds the placed design to the floorplan and scan targets |
| `make ir-func`, `make ir-shift`, `make slvt-share`, `make hold-buffers`, `make clock-balance`, `make capture-timing` | the project's own target checks on the newest database |
| `make scan-sim`, `make capture-sim`, `make bist-sim`, `make four-state` | simulations of the final netlist |
| `make views`, `make views-check` | GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC and pin order file (doc/handoff.rst) |
| `make flow-congestion` | the congestion map of the north half after a global route of the placed design |
| `make model` | the Murphi message and pipeline models (outside CI) |

Each check has a self-test that must see it fail on a bad input
(`checks-selftest`, `scan-sim-selftest`, `gatesim-selftest`,
`views-selftest`, `flow-check-selftest`). `build/` may be a link to a folder
elsewhere. Each flow stage is redone when the content of its inputs changes.
Detailed routing took 1 h 47 min and 30.4 GB on 14 threads in run
`release-3d6b8cb`, whose flow took 225 minutes; the ECO's route took 2 h
04 min and 32.7 GB in run `eco-3ee8794` and 1 h 47 min in run
`eco-4a0429f` and 1 h 46 min in run `eco-7794d81`; the hold stage took 72
minutes on 8 threads in run `hold-1b97918`. `make
signoff SIGNOFF_FLOW=` signs off the layout as built, without asking
whether the flow's inputs changed.

## Documents

- `doc/specification.rst`: the design, step protocol, units and pipelines,
  clocks, resets, memories and budgets.
- `doc/interface.rst`: every port and register, with outcomes.
- `doc/integration.rst`: the rules that the chip around the ETU must keep.
- `doc/handoff.rst`: the hand-off views, their generators and checks.
- `doc/release.rst`: release 1.0, what is signed off and what is open.
- `doc/floorplan.rst`: outline, bands, pins and power grid.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/verification.rst`, `doc/models.rst`, `doc/scan.rst`,
  `doc/checks.rst`: testbench, models, scan and the project's checks.
- `runs/`: the table of runs and their records.
