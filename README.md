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

![Placed ETU at 12 design clocks: the eight frame buffers in their link columns under the north pin edge, the schedule banks in the south-east corner](runs/etu_place.png)

**The design is not signed off.** It is placed at full size; clock tree,
routing, GDS and the whole sign-off run are still to come. Every open item
stands in `signoff/pending` with its figure.

## Targets and results

The layout figures come from run `place-n12` (runs/runs.rst) on the RTL of
commit a409a82 (`DESIGN_CLOCKS` = 12). The bench figures come from
`make function` on the commit that fixed the wrong-step token, which changed
the links and barrier by a few gates after that placement; they were the same
on a409a82.

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup at SS 0.63 V 100 C, 5% OCV | slack 0 or more | +10.8 ps at placement, ideal clocks | place-n12 | open: no clock tree or sign-off yet |
| hold at SS and FF, func and shift | slack 0 or more | -15.8 ps at FF before hold repair | place-n12 | open |
| utilization at the floorplan | 52% | 52.00% | place-n12, `make flow-check` | met |
| SLVT cells | at most 35% | 0% (LVT only so far) | place-n12, `make slvt-share` | met at placement |
| hold buffers | under 8% of cell area | not measured (no clock tree) | | open |
| scan chain lengths | within 5% | 16 chains of 843 and 844 flops (0.1%) | place-n12, `make flow-check` | met |
| static IR drop, func | 3% at 1.25 times | 1.52% (default activity) | place-n12, `make ir-func` | met at placement, estimate |
| static IR drop, shift | 3% at 1.25 times | 1.30% | place-n12, `make ir-shift` | met at placement, estimate |
| token latency | at most 8 cycles | 8 | bench `latency` | met |
| schedule rate | one record per 4 cycles | 4.000 | bench `workload` | met |
| local input | 256 bits a cycle | 256.0 | bench `workload` | met |
| local output | 256 bits a cycle | 255.0 | bench `workload` | missed |
| local turnaround | reported | 17.2 cycles | bench `workload` | |
| bench runs | all pass | 8 of 9 (`errors` fails) | `make function` | open |
| placed instances | about 49,000 | 59,352 | place-n12 | over by 21%, see runs/place_first.rst |

The IR figures rest on the macro power estimates of the specification
(3 mW and 4 mW) and on typical-only macro views, so they are estimates.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only its SIGNOFF PASS counts), OpenROAD-flow-scripts with the ASAP7 platform
at `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout and, outside CI, rumur from Debian's packages for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI test: sign-off of lock, design and bench; synthesis, floorplan and placement; the early sign-off run on the placed database; `flow-check` and its self-test |
| `make function` | `signoff run signoff/etu.toml --only lock,design,bench` |
| `make bench` | the testbench on Verilator without the sign-off command |
| `make place`, `make groute` | the flow through detailed placement or global route, under `build/flow/` |
| `make flow-check` | holds the placed design to the floorplan and scan targets |
| `make ir-func`, `make ir-shift`, `make slvt-share`, `make hold-buffers`, `make clock-balance` | the project's own target checks |
| `make scan-sim` | shift simulation through all sixteen chains of a stitched netlist |
| `make model` | the Murphi message and pipeline models (outside CI) |

`build/` may be a link to a folder elsewhere. Each flow stage is redone when
the content of its inputs changes.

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

Closed: specification and interface manual; message and pipeline models;
the full RTL at 12 design clocks; the testbench with eight passing runs;
constraints by mode; synthesis, floorplan, pin order, power grid, scan
insertion and placement at full size with the floorplan and scan checks.

Open: the `errors` bench run, which shows that a link that is never active
keeps a partner's early frames hidden, and the local output rate (255.0
bits a cycle, an edge beat inside a step's frame stream);
coverage and mutants, which join CI once the bench passes; global route at
12 clocks (GRT-0228); clock trees, hold repair, routing, GDS and the whole
sign-off; the hand-off views; the capture-mode timing run and the capture
and BIST simulations of the final netlist. RTL is not frozen.
