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

![Routed ETU at 12 design clocks: the eight frame buffers in their link columns under the north pin edge, the schedule banks in the south-east corner, cells coloured by unit as the legend gives](runs/etu_route.png)

**Release 1.0: signed off, with one project target open in it.** Release 1.0
(tag `v1.0`, commit f2e2bdb) is the layout of run `release-f2e2bdb`:
`make signoff` from a clean checkout with `build/` empty, the whole flow
on 14 threads with its ECO and hold stages, then the whole sign-off beside
every project check, in 217 minutes. The sign-off command gives **SIGNOFF
PASS** (27 groups pass), and `signoff run signoff/etu.toml --release` on
the same checkout gives **SIGNOFF PASS** as well (28 groups pass). Setup
is met by +4.6 ps at SS and hold by +3.1 ps at FF, in func and shift, with
no slew, capacitance or clock-pin miss. Every project check passes but clock-balance: clk_core's port
registers sit up to 39.4 ps from their mean against the specification's
30 ps (sign-off's 50 ps passes), which stayed open after three attempts,
so `make signoff` ended with a non-zero status. The run
repeats run `eco-f107ee6`, the ECO that was first signed off on a copy of
the earlier release run's base route: the same final netlist, byte for
byte, and the same sign-off figures (runs/release.rst).

**After release 1.0: the last target met on the head of main, not yet
released.** The ECO of commit 6c40210 splits the slow clock branch above
those registers, and the ECO's hold stage of commit 486c297 then moves
their mean by threshold swaps of 18 tree buffers. `make signoff` from a
clean checkout of commit 6c40210 (run `release-6c40210`, 222 minutes) gave
SIGNOFF PASS and the release verdict SIGNOFF PASS, with the port registers
at 30.8 ps. The hold stage of commit 486c297 on that run's ECO result (run
`eco-486c297`, signed off by `make signoff SIGNOFF_FLOW=` in a clone of
that commit) gives SIGNOFF PASS with every project check passing,
clock-balance among them: the port registers lie within 28.9 ps of their
mean at SS and 16.7 ps at FF against 30 ps (runs/eco_port.rst). No
clean-checkout `make signoff` of commit 486c297 has been run yet, so
release 1.0 stays the release. The table below gives release 1.0's
figures; its port-register row gives this run's as well, and the run's
other figures (setup at SS and hold at each corner within 1 ps of release 1.0's) are in
runs/eco_port.rst.

An earlier release run, `release-9cc91f3` on commit 9cc91f3 (now tagged
`v1.0-rc1`), gave SIGNOFF OPEN, and its release verdict SIGNOFF FAIL on
hold (-5.9 ps at FF), slew and one clock pin (runs/release.rst,
doc/release.rst).

## Targets and results

The layout, sign-off and project-check figures come from run
`release-f2e2bdb` (`make signoff` from a clean checkout of commit f2e2bdb,
sign-off excerpt in `runs/signoff_release-f2e2bdb.txt`; `runs/signoff.csv`
now holds the record of run `eco-486c297`), whose final netlist and sign-off
figures equal those of run `eco-f107ee6` (the ECO and hold stages of commit
f107ee6 on the base route of run `release-9cc91f3`, signed off at commit
a24bc42), unless the row names the route before the ECO (`route-a644eb6`,
flow of commit a644eb6, whose figures both base routes repeat). The bench,
coverage and mutant figures come from `make function` on commit 8e57cd1,
and the same figures from the release run's sign-off.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup at SS, func, 5% OCV | slack 0 or more | +4.6 ps (+1.7 ps before the ECO); TT +136.3 ps, FF +194.4 ps | sign-off timing | met |
| hold, func | slack 0 or more | FF +3.1 ps, TT +5.3 ps, SS +3.5 ps, after 12 launching registers took their RVT twins | sign-off timing | met |
| setup and hold, shift | slack 0 or more | setup +216.7 ps at SS; hold +3.1 ps at FF, +3.5 ps at SS | sign-off timing | met |
| slew and capacitance | 320 ps, Liberty caps | worst slew 266.9 ps at SS; capacitance met | sign-off electrical | met |
| port buffers | every port | all 1,768 ports buffered | sign-off electrical | met |
| routing rules | no marker | 6 of 6 items pass | sign-off routing | met |
| DRC | no class beyond a stock block's | 0 violations beyond the stock classes (55 of 275 windows) | sign-off drc | met |
| LVS | connectivity | 7 of 7 items pass | sign-off lvs | met |
| static IR drop, sign-off | 2.4% at 1.0 times | 2.18% (15.3 mV), fed at the bump array | sign-off ir | met, estimate |
| static IR drop, func | 3% at 1.25 times | VDD 1.30%, VSS 1.45%, 50.1 mW counted (runs/ir_func_map.png) | `make ir-func` | met, estimate |
| static IR drop, shift | 3% at 1.25 times | VDD 1.11%, VSS 1.26%, 46.1 mW counted (runs/ir_shift_map.png) | `make ir-shift` | met, estimate |
| die area | at most 25,000 um2 | 24,996.2 um2 | sign-off goals | met |
| utilization at the floorplan | 52% | 51.78% | `make flow-check` | met |
| SLVT cells | at most 35% | 0% | `make slvt-share` | met |
| hold buffers | under 8% of cell area | 6.89% (6,917 cells, 691.7 of 10,035.1 um2); 6.53% before the ECO | `make hold-buffers` | met |
| scan chains | within 5% | 16 chains of 842 and 843 flops | flow-check | met |
| scan shift, final netlist | every chain | 0011 flush and a random pattern through all 16 chains, 26,972 bits | `make scan-sim` | met |
| capture, BIST, four-state, final netlist | as the reference | capture 13,486 flops match; BIST of ten macros from AXI4-Lite and pins; 38 control outputs known | `make capture-sim`, `bist-sim`, `four-state` | met |
| capture-mode timing | gate enables met | +143.1 ps | `make capture-timing` | met |
| phase trees and clk_cfg | within 20 ps in both modes | func 11.3 ps; shift 13.2 ps at SS, 16.7 ps at FF (extracted) | `make clock-balance` | met |
| port registers | within 30 ps of the mean (sign-off: 50 ps) | release 1.0: 39.4 ps (extracted), sign-off 41.3 ps; `eco-486c297` (commit 486c297): 28.9 ps at SS, 16.7 ps at FF, sign-off 32.0 ps | `make clock-balance`, sign-off clocks | met on `eco-486c297`; missed in release 1.0 |
| clock-pin slew | at most 60 ps at TT | 43.9 ps (73.6 ps in the earlier release run, mended by a copy of the leaf buffer at u_merge.commit_waiting) | sign-off clocks | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 groups pass, no sign-off row in `signoff/pending` | `signoff run --record` | met |
| release verdict | SIGNOFF PASS, nothing open | SIGNOFF PASS, 28 groups pass, on the release layout (runs/release_verdict_release-f2e2bdb.txt); the earlier release run gave SIGNOFF FAIL | `signoff run --release` | passed; the port-register target above stays open, which the command does not judge against 30 ps |
| global route overflow | 0 | 0 | route-a644eb6 | met |
| setup after the clock tree | +20 ps at SS | +24.6 ps | route-a644eb6 | met |
| token latency | at most 8 cycles | 8 | bench `latency` | met |
| schedule rate | one record per 4 cycles | 4.000 | bench `workload` | met |
| local input and output | 256 bits a cycle | 256.0 and 256.0 | bench `workload` | met |
| local turnaround | reported | 15.5 cycles | bench `workload` | |
| bench runs | all pass | 10 of 10 | `make function` | met |
| coverage | 90% of lines and branches | 100% and 100% | `make function` | met |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | `make function` | met |
| instances | about 49,000 synthesized (the plan, corrected) | 49,048 synthesized cells, buffers and ties aside; 68,157 placed without fill (67,700 before the ECO) | sign-off size; the final database | met; breakdown in the specification, Size |

Every power and IR figure rests on the macro power estimates of the
specification and on typical-only macro views, so it is an estimate. The
scan, capture, BIST and four-state simulations ran on the final netlist of
run `release-f2e2bdb`, and the hand-off views were built from it and checked
(`make views-check`), inside that run. `make gatesim-selftest` and `make
views-selftest` in the same checkout afterwards show the simulations and
the views check failing on planted faults, a stuck macro among them
(runs/gatesim_release-f2e2bdb.txt, doc/handoff.rst).

## Status

Closed: specification, interface manual and integration notes; message and
pipeline models; the full RTL at 12 design clocks; the testbench with ten
passing runs, 100% line and branch coverage and the mutant bars; constraints
by mode; the flow from synthesis to GDS with scan insertion, clock trees
balanced from their muxes in both modes, routing, fill, a scripted ECO stage
and a stage after its route that mends hold and the shift trees' balance by
threshold swaps without new wires; sign-off at SIGNOFF PASS, every class in
func and shift; the hold-buffer share, IR drop in both modes with maps, and
the balance of the functional and shift trees; the scan, capture, BIST and
four-state simulations of the final netlist; the hand-off views; release
1.0, `make signoff` as one command from a clean checkout in 217 minutes
(run `release-f2e2bdb`, tag `v1.0`), with its notes in doc/release.rst.

Closed on the head of main, open in release 1.0: clk_core's port
registers within 30 ps of their mean, the specification's target, which
`make clock-balance` reads at 39.4 ps in release 1.0 (sign-off's 50 ps
passes at 41.3 ps) and at 28.9 ps on run `eco-486c297`. Three attempts
before release 1.0 missed it (buffers after the early clock gates,
double-width clock wires, copies of the slow clock buffers at their far
loads); the branch split of commit 6c40210 brought it to 30.8 ps and the
threshold swaps of commit 486c297 to 28.9 ps, 1.1 ps inside the target
(runs/eco_port.rst). `signoff/pending` is empty. Still to do: `make
signoff` from a clean checkout of the head of main, its release verdict
and a release tag. The sign-off command holds these registers to its own
50 ps, not to 30 ps, so its release verdicts do not see this target. The
ECO runs since the earlier release run are in runs/eco_incremental.rst,
runs/eco_wide.rst, runs/eco_estimates.rst and runs/eco_port.rst.

RTL is frozen (specification, RTL freeze), with a core of 245.376 x
98.280 um and a die of 247.536 x 100.440 um. The enable fix of commit
8e57cd1 is the only change after the freeze, for sign-off's setup report.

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
| `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow to each stage, under `build/flow/` |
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
Detailed routing took 2 h 50 min and 27 GB on 8 threads in run
`route-a644eb6` and 1 h 27 min and 29 GB on 14 in run `release-f2e2bdb`,
and the ECO's route 1 h 14 min and 31 GB on 14 in that run, whose hold
stage took 3 minutes; the whole `make signoff` peaked at 32 GB. `make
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
