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

![Routed ETU at 12 design clocks: the eight frame buffers in their link columns under the north pin edge, the schedule banks in the south-east corner, cells coloured by unit and fill in grey](runs/etu_route.png)

**The design is not signed off.** It is routed at full size with GDS, and the
whole sign-off command and every check of the project's own have run on it
(run `route-c188119`, runs/route_first.rst). The misses are listed below and
in `signoff/pending` with their figures.

## Targets and results

The layout figures come from run `route-c188119`: the RTL of commit 983d1b1
through the flow of commit c188119, which later commits leave unchanged. The
sign-off figures come from `signoff run signoff/etu.toml` on that layout
(out folder `build/signoff/etu`). The bench, coverage and mutant figures come
from `make function` on commit bbec70e, whose RTL is the routed one.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup at SS, func, 5% OCV | slack 0 or more | -50.7 ps, 76 of 28,022 endpoints, TNS -1,493 ps | sign-off timing | missed: `local_out_ready` into clock-gate enables and `lanes_clear` |
| hold at FF, func | slack 0 or more | -6.0 ps, three `u_config` to `u_axi` paths | sign-off timing | missed |
| setup and hold, shift | slack 0 or more | setup met; hold -128.2 ps at SS and -80.5 ps at FF on the cfg inputs | sign-off timing | missed: the clk_cfg tree is late in shift |
| DRC | no class beyond a stock block's | passes (55 of 275 windows) | sign-off drc | met |
| LVS | connectivity | passes (no device extraction in the kit) | sign-off lvs | met |
| static IR drop, sign-off | 2.4% at 1.0 times | passes, ideal supplies on the M9 pins | sign-off ir | met, estimate |
| static IR drop, func | 3% at 1.25 times | 1.40% (VSS), workload activity on the ports | `make ir-func` | met, estimate |
| static IR drop, shift | 3% at 1.25 times | 1.26% | `make ir-shift` | met, estimate |
| utilization at the floorplan | 52% | 52.06% | `make flow-check` | met |
| SLVT cells | at most 35% | 0% | `make slvt-share` | met |
| hold buffers | under 8% of cell area | 6.93% (7,134 cells, 700.3 of 10,106.9 um2) | `make hold-buffers` | met |
| scan chains | within 5% | 16 chains of 842 and 843 flops | flow-check | met |
| scan shift, final netlist | every chain | 16 chains, 13,486 bits | `make scan-sim` | met |
| load, capture, unload | matches the reference | 13,486 flops, 3,275 changed, 0 differ | `make capture-sim` | met |
| BIST, final netlist | pass from AXI4-Lite and pins | both pass, `BIST_STATUS` 00000002 | `make bist-sim` | met |
| four-state after reset | no unknown control output | 38 control outputs known | `make four-state` | met |
| capture-mode timing | gate enables met | +98.8 ps (setup at SS) | `make capture-timing` | met |
| phase trees and clk_cfg | within 20 ps | 19.9 ps in func | `make clock-balance` | met in func, missed in shift (see above) |
| port registers | within 30 ps of the mean (sign-off: 50 ps) | 52.8 ps at SS; sign-off 62.3 ps, 268 of 1,797 over | `make clock-balance`, sign-off clocks | missed |
| clock-pin slew | at most 320 ps | 470.5 ps at the SRAM clock gates' outputs, 47 pins over at SS | sign-off electrical | missed |
| sign-off verdict | SIGNOFF PASS | FAIL: 18 groups pass; slack, clocks and electrical open; crossings passes once clk_cfg and clk_core are declared related (own run); the rest failed only on pending rows since removed | `signoff run signoff/etu.toml` | open |
| global route overflow | 0 | 0 | route-c188119 | met |
| token latency | at most 8 cycles | 8 | bench `latency` | met |
| schedule rate | one record per 4 cycles | 4.000 | bench `workload` | met |
| local input and output | 256 bits a cycle | 256.0 and 256.0 | bench `workload` | met |
| local turnaround | reported | 15.5 cycles | bench `workload` | |
| bench runs | all pass | 10 of 10 | `make function` | met |
| coverage | 90% of lines and branches | 100% and 100% | `make function` | met |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | `make function` | met |
| placed instances | about 49,000 | 68,674 without fill (64,302 logic, 4,362 taps, 10 macros) | route-c188119 | over by 40%, see runs/place_first.rst |

Every power and IR figure rests on the macro power estimates of the
specification and on typical-only macro views, so it is an estimate. The
enable fix of commit 3856d49 took setup after the clock trees from -54.8 ps
to -8.4 ps (run `cts-3856d49`), but it is held back by the next commit until a
layout is built from it, so the routed layout and HEAD's RTL agree.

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
| `make signoff` | the flow to GDS, the whole sign-off command and every check below, with a summary in `build/signoff/summary.txt` |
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
Detailed routing alone took 1 h 53 min and 27 GB on 8 threads.

## Documents

- `doc/specification.rst`: the design, step protocol, units and pipelines,
  clocks, resets, memories and budgets.
- `doc/interface.rst`: every port and register, with outcomes.
- `doc/integration.rst`: the rules that the chip around the ETU must keep.
- `doc/floorplan.rst`: outline, bands, pins and power grid.
- `doc/design_review.rst`: the review cases and what covers each.
- `doc/verification.rst`, `doc/models.rst`, `doc/scan.rst`,
  `doc/checks.rst`: testbench, models, scan and the project's checks.
- `runs/`: the table of runs and their records.

## Status

Closed: specification, interface manual and integration notes; message and
pipeline models; the full RTL at 12 design clocks; the testbench with ten
passing runs, 100% line and branch coverage and the mutant bars; constraints
by mode; the flow from synthesis to GDS with scan insertion, clock trees,
routing and fill; the whole sign-off run on the routed layout; the project's
checks and simulations on the final layout and netlist; the hand-off views.

Open: setup in func at SS (`local_out_ready` into clock-gate enables, fixed
in commit 3856d49 but not yet routed); hold at FF on three configuration
paths (-6.0 ps); the port registers' spread against the mean clock arrival
(52.8 ps); the clock slew at the SRAM clock gates' outputs and the scan
enable's gate pins; the instance count over the plan; the shift-mode hold
at the configuration inputs. Each stands in `signoff/pending`.

RTL is frozen at the routed design (specification, RTL freeze), with a core
of 245.376 x 98.280 um and a die of 247.536 x 100.440 um. The enable fix of
commit 3856d49 is the first change after the freeze, for sign-off's setup
report, and waits for its layout run.
