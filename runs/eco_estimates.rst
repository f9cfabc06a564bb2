ECO on estimates for changed nets, and threshold swaps after its route
=====================================================================

Both runs below are the ECO stage on the base route of run
``release-9cc91f3`` (a copy of that run's ``base`` folder), on 14 threads.
No flow input ahead of the ECO has changed since commit 9cc91f3, so a clean
checkout of these commits builds the same base route. Each ECO was followed
by the stock finish and GDS, and its layout was signed off with
``make signoff SIGNOFF_FLOW=`` in a clone of its commit.

Run eco-f5a88a9
---------------

Commit f5a88a9 changed the repair's parasitics and two clock edits
(flow/eco.tcl, flow/eco_clocks.tcl):

* The nets that the ECO's own edits make or change, and those that the
  repair changes, are read on placement estimates, and every other net on
  the extraction. Before, such nets had pin loads only: the resizer had no
  parasitics source (EST-0027) and the libraries hold no wire load model.
  ``est::estimate_parasitic_net`` stopped on signal 11 unless a whole-design
  estimate had been made first, and a whole-design estimate made ahead of
  the edits stopped the repair with EST-0104, so the stage makes the
  estimate after the edits, reads the extraction again over it and then
  estimates the edited nets one by one.
* Setup is repaired first, on the extraction; then 79 nets whose extracted
  wire is more than twice their pins' half perimeter plus 20 um are read on
  their estimate for the hold repair; then hold; then the slew repair again,
  since the hold buffers load nets that it had passed.
* u_merge.commit_waiting, the far register of the seven on the leaf of
  ``clkbuf_1_1__f_clk_group2_regs`` (61.4 ps at SS after that buffer's
  resize), moved to a copy of the leaf buffer placed beside it.

The repair read no violation after it: setup +7.7 ps at SS, hold +5.0 ps at
FF, with 541 hold buffers for 544 endpoints. 1,231 nets took new guides for
617 new, resized or moved cells. The detailed route took 75 minutes
(violations after each iteration: 19,283; 3,589; 2,527; 92; 10; 1; 1; 0).

The ECO's extraction after the route read setup +7.0 ps at SS, hold
-2.3 ps at FF on one endpoint (u_local_out.gen_lane[1].u_lane.half_data_reg[4]
to the SI pin of gen_link[5].u_link.u_ingress.owed[7]) and one slew miss,
341.4 ps at SS at the input of the hold cell of scan_in[2], whose 177 um
wire from its port buffer the repair had read at 245 ps.

Sign-off of that layout (15 minutes on 8 threads) gave SIGNOFF FAIL, 24
groups passing:

* clocks: every item passes, the clock-pin slew among them; the group
  fails only because its pending row now names nothing that fails.
* slack: setup -0.04 ps at SS from local_in_valid to u_local_in.ready_reg;
  hold -2.3 ps at FF on the path above, in func and in shift.
* electrical: the one slew pin above, at SS and at TT (322.8 ps).

Of the project's checks, hold-buffers read 7.04% (7,072 cells) against 8%
and clock-balance failed: shift trees 24.4 ps apart at SS (469.1 to
493.5 ps) against 20 ps, where the balance on placement estimates had read
3.0 ps; port registers 38.7 ps from their mean against 30 ps. The others
passed, the simulations of the final netlist among them.

The setup miss has a cause outside the repair. The port budgets of the
functional constraints count from the register nearest the mean arrival of
each clock, which the SDC picks when it is read. The ECO loads the SDC
written on the base layout, with the register picked there; sign-off reads
the constraints again on the final layout and picked a register 9.3 ps
later at SS. Read again on this layout, the ECO's figures came within
0.7 ps of sign-off's.

Clock splits, read in previews only
-----------------------------------

The late port registers (u_local_in's lane counters, below five leaf
buffers that ``clknet_3_5_0_clk_group0_regs`` reaches at about 120 ps of
slew) were tried with a wider form of the copy above, on every clock net
whose buffer loads see more than 100 ps at SS: three copies, for
``clkbuf_3_5_0_clk_group0_regs``, ``clkbuf_2_2__f_clk_group3_regs`` and the
commit_waiting leaf. In the preview of the repair (``ETU_ECO_PREVIEW``, on
extraction and estimates) the latest port register moved from +40.9 ps to
+47.2 ps from the mean: the wire from the parent net to the copy is as long
as the one it replaces. A form for every clock load over 55 ps made nine
copies and left the hold repair 663 endpoints at -36.9 ps to start from.
Neither went into a run.

Run eco-f107ee6
---------------

Commits 38209a0, 09bc8d0 and f107ee6 answer the three misses:

* Scan-input wires longer than 100 um take BUFx4 repeaters on their path,
  one for each further 100 um (10 for the 16 inputs); the preview read every
  scan-input pin under 86 ps.
* The ECO and the new stage read the port budgets of constraints/func.sdc
  again on the clock trees as they stand, as sign-off does.
* A stage after the route, flow/eco_hold.tcl, changes no wire. It reads the
  ECO's routed result and extraction; each hold path within 3 ps at FF
  takes the RVT twin of its launching register, whose pins and outline are
  those of the LVT cell, if setup at SS stays at or above the lower of its
  value and 2 ps. Then each buffer that serves only one shift tree's input
  is tried as RVT alone, and of all subsets of those swaps the one with
  the fewest swaps that brings the five shift trees within 15 ps at SS is
  taken.

Tried on the layout of run eco-f5a88a9, the stage took twelve launching
registers to RVT (the -2.3 ps path to +7.1 ps) with setup at SS unchanged,
and two shift-tree buffers (``clkdelay_core1_shift_60961``, 25.9 ps, and
``input1403``, 24.7 ps), for a spread of 13.9 ps read as the clock-balance
check reads it. A first form that kept each swap that lowered the balance's
cost overshot, since one swap added between 5.4 and 26.4 ps.

The ECO of commit 09bc8d0 ran on the base, and the stage of commit f107ee6
ran on its result; commit f107ee6 changes flow/eco.tcl in nothing and adds
to flow/eco_clocks.tcl only procedures that the new stage calls, so this
is the eco stage of commit f107ee6.

The ECO read the port budgets again after its edits, and its hold repair
found 390 endpoints to mend where run eco-f5a88a9's found 544: it put 345
hold buffers (541 there). The repair read setup +7.7 ps at SS and hold
+5.0 ps at FF. 931 nets took new guides for 472 new, resized or moved
cells, and the detailed route took 70 minutes (violations after each
iteration: 18,754; 3,395; 2,407; 107; 8; 0). The ECO's extraction after the
route read setup +4.6 ps at SS, hold -3.7 ps at FF on one endpoint (the
same SI path as in run eco-f5a88a9) and no slew or capacitance miss.

The hold stage then read twelve hold endpoints within 3 ps at FF and took
each one's launching register to RVT (the SI path from -3.7 to +5.3 ps,
eleven SRAM write-data inputs and one SI pin from +2.0 to +2.9 ps to +8.0
to +11.4 ps), with setup at SS unchanged at +4.6 ps. It read the shift
trees on the extraction and swapped four buffers (``input1401`` for
core0, ``clkdelay_core1_shift_60961``, ``input1403`` for core2 and
``clkdelay_core3_trim_68155``), for a spread of 13.2 ps at SS. Its figures:
setup +4.6 ps at SS, hold +3.1 ps at FF, no slew or capacitance miss. The
layout has 68,157 instances without fill, 16 of them RVT.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLOW=`` in a clone of commit f107ee6 (15 minutes on
8 threads) failed only on the three pending rows of slack, clocks and
electrical, under which nothing failed any more. With those rows removed
(commit a24bc42), ``signoff run signoff/etu.toml --record`` gave **SIGNOFF
PASS**, 27 groups passing (runs/signoff_eco-f107ee6.txt, runs/signoff.csv):

* setup +4.6 ps at SS, +136.3 ps at TT, +194.4 ps at FF in func, and
  +216.7 ps at SS in shift; hold +3.5, +5.3 and +3.1 ps at SS, TT and FF in
  both modes (runs/paths_eco-f107ee6.txt);
* slew at most 266.9 ps at SS against 320 ps, capacitance met, every port
  buffered;
* clock-pin slew at most 43.9 ps at TT against 60 ps; clk_core's port
  registers within 41.3 ps of their mean at SS against 50 ps; the shift
  clocks' port registers within 39.4 ps against 250 ps;
* routing, DRC, LVS and the sign-off ``ir`` figure pass as in the release.

Of the project's checks every one passed but clock-balance: hold-buffers
6.89% (6,917 cells, 691.7 of 10,035.1 um2), ir-func 1.45% and ir-shift
1.26% at 1.25 times (maps runs/ir_func_map.png and runs/ir_shift_map.png,
excerpts runs/ir_eco-f107ee6.txt), slvt-share 0%, capture-timing
+143.1 ps, flow-check, and the scan, capture, BIST and four-state
simulations of the final netlist (runs/gatesim_eco-f107ee6.txt).
clock-balance read the functional trees 11.3 ps apart at SS, the shift
trees 13.2 ps at SS and 16.7 ps at FF, all within 20 ps, and clk_core's
port registers up to 39.4 ps from their mean against the specification's
30 ps (runs/clock_tree_eco-f107ee6.txt). That target stays in
signoff/pending after three attempts, each recorded here or in
runs/eco_wide.rst and runs/release.rst.

``signoff run signoff/etu.toml --release`` on the same layout, in its own
output folder, gave SIGNOFF PASS, 28 groups passing, the record group among
them (runs/release_verdict_eco-f107ee6.txt). No clean-checkout ``make
signoff`` of these commits has been run.
