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

![Routed ETU at 12 design clocks, run release-718e4f5 (picture by flow/image.tcl and flow/image.py, `make flow-image-final`): the eight frame buffers in their link columns under the north pin edge, the schedule banks in the south-east corner, cells coloured by unit as the legend gives](runs/etu_route.png)

**The head of main is signed off.** `make signoff` from a clean checkout
of commit 718e4f5, whose RTL, constraints and flow are the head's (run `release-718e4f5`, runs/release.rst) rebuilt the
flow to GDS with the ECO, hold and trim stages, and gave SIGNOFF PASS with
every project check passing. Release 1.0 (tag `v1.0`, commit f2e2bdb,
doc/release.rst) is the latest tagged release. It misses the port-register
target and has three faults that the head mends (runs/rtl_repair.rst).

## Targets and results

The figures come from run `release-718e4f5` (sign-off excerpt in
`runs/signoff_release-718e4f5.txt`, record in `runs/signoff.csv`, worst
paths in `runs/paths_release-718e4f5.txt`, clock trees in
`runs/clock_tree_release-718e4f5.txt`, IR in `runs/ir_release-718e4f5.txt`,
the hold and trim stages in `runs/hold_release-718e4f5.txt`). The bench,
coverage and mutant figures are the sign-off command's in that run.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup at SS, func, 5% OCV | slack 0 or more | +0.7 ps (local_out_ready to u_barrier.edge_step_reg[29]); TT +123.5 ps, FF +188.1 ps | sign-off timing (runs/paths_release-718e4f5.txt) | met |
| hold, func | slack 0 or more | FF +3.1 ps (to the SI pin of u_local_out.gen_lane[1].u_queue.entry_0[38]), TT +4.8 ps, SS +3.3 ps | sign-off timing | met |
| setup and hold, shift | slack 0 or more | setup +137.7 ps at SS; hold +3.1 ps at FF, +3.3 ps at SS | sign-off timing | met |
| slew and capacitance | 320 ps, Liberty caps | the electrical group passes, 13 of 13 items | sign-off electrical | met |
| clock-pin slew | at most 60 ps at TT | 44.3 ps | sign-off clocks, 22 of 22 items | met |
| routing, DRC, LVS | no marker beyond a stock block's | routing 6 of 6, drc 3 of 3 and lvs 7 of 7 items pass; 0 router violations | sign-off routing, drc, lvs | met |
| static IR drop, sign-off | 2.4% at 1.0 times | VDD 2.20% (15.4 mV, at the frame buffer of link 0), VSS 1.93% | sign-off ir | met |
| static IR drop, func | 3% at 1.25 times | VDD 1.32%, VSS 1.34% (map in runs/ir_func_map.png) | `make ir-func` | met, estimate |
| static IR drop, shift | 3% at 1.25 times | VDD 1.12%, VSS 1.26% (map in runs/ir_shift_map.png) | `make ir-shift` | met, estimate |
| utilization at the floorplan | 52% | 51.87% | `make flow-check` | met |
| SLVT cells | at most 35% | 0% | `make slvt-share` | met |
| hold buffers | under 8% of cell area | 7.94% | `make hold-buffers` | met |
| shift clocks | each a quarter of the scan flops within 5% | 3,428, 3,235, 3,403 and 3,421 of 13,487 (+1.7%, -4.1%, +0.9%, +1.5%) | `make flow-check` | met |
| scan chains | within 5% | 16 chains of 842 and 843 flops | `make flow-check` | met |
| capture, BIST, four-state, final netlist | as the reference | capture 13,487 flops match; BIST of ten macros from AXI4-Lite and pins; 38 control outputs known | `make capture-sim`, `bist-sim`, `four-state` | met |
| scan shift, final netlist | every chain | 0011 flush and a random pattern through all 16 chains, 26,974 bits | `make scan-sim` | met |
| capture-mode timing | gate enables met | +186.1 ps | `make capture-timing` | met |
| phase trees and clk_cfg | within 20 ps in both modes | func 16.3 ps at SS, 13.3 ps at FF; shift 14.0 ps at SS, 19.1 ps at FF | `make clock-balance` | met |
| port registers | within 30 ps of the mean (sign-off: 50 ps) | 27.0 ps at SS (u_local_in.gen_lane[1].u_lane.odd_count[1]), 22.1 ps at FF; sign-off's port skew 28.3 ps | `make clock-balance`, sign-off clocks | met |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 27 groups (runs/signoff_release-718e4f5.txt) | `signoff run` | met |
| release verdict | SIGNOFF PASS, nothing open | SIGNOFF PASS, 28 groups (runs/release_verdict_release-718e4f5.txt); no tag names commit 718e4f5 | `signoff run --release` | met |
| global route overflow | 0 | 0 at the base route | the flow, global route | met |
| setup after the clock tree | +20 ps at SS | +29.5 ps (the flow's figure after the tree step's repair) | the flow, clock trees | met |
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
run `release-718e4f5`, and the hand-off views were built from it and
checked (`make views-check`), inside that run.

## Status

Closed: specification, interface manual and integration notes; message and
pipeline models; the full RTL at 12 design clocks; the testbench with twelve
passing runs, a check of the link pins in every cycle, nine planted cases,
100% line and branch coverage and 30 of 30 mutants caught; constraints by
mode; the flow from synthesis to GDS with scan insertion, phase groups by
flop count, clock trees balanced from their muxes, routing, fill, a
scripted ECO stage, a hold stage after its route that delays the clocks of
the worst setup endpoints and balances the clock trees of both modes and
the port registers by threshold swaps, and a trim stage after it; sign-off
in func and shift with every project check; the scan, capture, BIST and
four-state simulations of the final netlist; the hand-off views.

Open: nothing in `signoff/pending`. The margins are thin: setup at SS
+0.7 ps, the shift trees at FF 0.9 ps within 20 ps, the port registers
3.0 ps within 30 ps, and the hold buffers 0.06 points under 8%. The shift
IR checks average over the shift cycle, so the peak current of one shift
edge is not measured. The two-chip cases of the enable and BIST faults
were not simulated, since the bench models one chip.

RTL is frozen (specification, RTL freeze), with a core of 245.376 x
98.280 um and a die of 247.536 x 100.440 um. Changes after the freeze are
the enable fix of commit 8e57cd1 and the three repairs of commits db547d2
and 3d6b8cb.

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
In run `release-718e4f5` on 14 threads the flow took 340 minutes, of
which detailed routing took 1 h 44 min (29.8 GB peak), the ECO 2 h 00 min
(32.8 GB peak) and the hold stage 77 min, and sign-off with the project's
checks 23 minutes more. `make signoff SIGNOFF_FLOW=` signs
off the layout as built, without asking whether the flow's inputs changed.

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
