Second routed layout
====================

Run ``route-a644eb6`` took the RTL of commit 8e57cd1 (the clock-gate enable
fix) through the flow of commit a644eb6 with ``make route`` on 8 threads.
Seven ECO runs followed on that route. The last, ``eco-db2bcb7`` (the ECO
stage and finish of commit db2bcb7, ``make gds``), gave a finished layout,
and ``make signoff`` ran the whole sign-off command on it with ``--record``
beside every check of the project's own.

What changed against run ``route-c188119``
------------------------------------------

The first layout missed sign-off in slack, clocks and electrical. Each miss
was traced to its cause in the clock-tree reports and paths.

``local_out_ready`` no longer reaches a clock-gate enable (commit 8e57cd1).
It still feeds the output register's hold and, through ``edge_sent``, the
barrier's edge registers. After the tree every setup path with less than
25 ps ended at those registers, while every path that starts there had over
400 ps, so their clock gate (``u_barrier.u_gate_older``) takes one buffer,
25 ps of useful skew.

The clk_cfg delay chain sat after its mux, which scan_clk3 also passes, so the
clk_cfg tree was 130 ps late in shift. The trees are now balanced in four
steps in ``flow/cts.tcl``: early leaves of clk_core first, then the clk_cfg
tree against the phase-3 tree from its mux, then the functional clk_cfg input
ahead of its mux, and last each shift input ahead of its mux. The ECO trims
the shift inputs again with the scan clocks made clocks for the measurement
(``flow/eco_clocks.tcl``), since the paths from the scan clock pins to the
muxes differ by up to 33 ps.

The local output's gated port registers came 62 ps early, because the tree
builder balances gated branches against free ones coarsely. Each leaf more
than 12 ps early now takes a buffer for each 25 ps on its clock input, or a
chain for its registers alone where it also drives a subtree. The tree
builder's 1,323 dummy loads, which serve no path, are removed first.

The SRAM clock gates sat up to 45 um from their macro pins as ICGx1 and gave
470 ps of slew. They are moved to their pins as ICGx3 before the tree is
built. repair_design now works 20% under the slew limit, for the scan-enable
nets that routing took over it, and every scan port has a buffer at its pin.
``link_in_reset`` moved to the west end of the north edge.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (h:mm:ss)
     - result
   * - global placement
     - 0:03:57
     - 13,486 scan flops on 16 chains of 842 and 843, 32 scan port buffers
   * - clock trees and repair
     - 0:07:05
     - setup +24.6 ps, hold +2.7 ps, TNS 0 (placement parasitics, SS and
       FF); 451 leaf buffers, 3,269 hold buffers
   * - global route and repair
     - 0:10:28
     - overflow 0 (M2 43.4%, M3 36.5%, M4 36.6%, M6 38.0%); setup +17.1 ps,
       hold +5.0 ps after 490 more hold buffers
   * - detailed route
     - 2:50:00
     - 25,421, 3,894, 2,845, 96, 15, 11, 11 and 0 violations; 26.8 GB at
       8 threads
   * - fill, final report, GDS (before the ECO)
     - 0:03:20
     - 67,700 instances without fill, standard-cell area 9,987.3 um2

The detailed route took an hour longer than on the first layout, most of it
in the two stubborn-tile iterations that cleared the last 11 markers.

Sign-off before the ECO
-----------------------

Sign-off ran on the layout as the detailed route left it, finished by the
stock finish in the base variant (``signoff run`` with a temporary copy of
``signoff/etu.toml`` pointing its files there, out folder
``build/signoff/base_trial``). 26 groups pass, among them electrical (no slew
over 320 ps, every port buffered), ir (VDD 2.18%, VSS 1.99%, fed at the
bumps), drc, lvs, routing and crossings. Three items fail:

.. list-table::
   :header-rows: 1

   * - item
     - first layout
     - this layout
   * - setup, func SS
     - -50.7 ps, 76 endpoints
     - +1.7 ps
   * - hold, func FF
     - -6.0 ps, 3 endpoints
     - -2.1 ps, 8 endpoints
   * - hold, shift SS
     - -128.2 ps at the cfg inputs
     - -46.6 ps, scan_in pins to first flops
   * - port registers, clk_core SS
     - 62.3 ps against 50 ps
     - 36.6 ps
   * - clock-pin slew at TT
     - 53.2 ps
     - 60.8 ps against 60 ps, one pin
   * - slew at SS
     - 470.5 ps against 320 ps, 47 pins
     - 292.5 ps, none over

The shift hold misses come from paths that no repair sees: the flow's
constraints hold scan_in still in func and give it no hold check. The ECO
puts an HB4xp67 after each scan_in port buffer. The clock-pin slew comes from
a long leaf net on a BUFx8 (``clkbuf_1_1__f_clk_group2_regs``), which the ECO
upsizes with every tree buffer whose loads see more than 65 ps at SS.

The project's checks on this layout: hold buffers 6.53% (6,530 cells, 652.2
of 9,987.3 um2), SLVT 0%, capture timing +142.6 ps, ir-func 1.45% and
ir-shift 1.26% at 1.25 times. ``make clock-balance`` fails: the trees agree
within 16.5 ps in func, but spread 42.4 ps in shift, and the port registers
reach 50.8 ps from their mean with placement parasitics
(``runs/clock_tree_route-a644eb6.txt``). The worst setup and hold paths of each
mode at SS and FF are in ``runs/paths_route-a644eb6.txt``.

ECO
---

The ECO stage (``make gds``, 8 threads) reads the routed database, extracts
it, edits the clock trees, repairs, routes the changes and finishes. Its
first six runs gave no layout that signs off.

* The first run read setup +1.7 ps at SS and hold -2.1 ps at FF on 8
  endpoints from its own extraction, in line with sign-off. It added 68
  buffers at early port-register leaves and 4 on the shift inputs (the shift
  trees from 42.4 to 17.0 ps apart with placement parasitics), 38 slew and
  457 hold buffers, and was killed for memory in its detailed route
  (31.5 GB), while a sign-off run shared the machine.
* The second, with the scan-input hold cells and the clock-buffer upsizing
  added (9 tree buffers upsized, 89 port-leaf buffers), stopped in
  repair_design with EST-0104 (inconsistent parasitics state) after the
  extraction was read again. The third, with the scan-input cells moved
  ahead of that read, stopped the same way, so the cause is not the order
  of the edits.
* The fourth repaired on placement estimates of every net instead of the
  extraction read again. It passed the repair (1,204 hold buffers, against
  457 on the extraction in the first run, 2,632 nets to route again) and
  was in its detailed route at the end of a session.
* The fifth, the same script run alone on 8 threads, assigned tracks to
  every net in its detailed route although only the 2,632 changed nets had
  lost their wires. Its first iteration passed 2 million violations at 80%,
  with thousands of ``marker bloat 4x width`` warnings that the full route
  never gave, and the router crashed (segmentation fault). Since then the ECO
  removes every signal wire (63,547 nets) and routes the whole design again
  along the guides, on 14 threads of its own (commit 05e3a85).
* The sixth routed clean in 1 h 32 min (0 violations, 29.9 GB), but its own
  extraction read setup -47.3 ps at SS on 15 endpoints and hold -19.6 ps at
  SS and -12.8 ps at FF on 41. The worst setup path runs from
  ``gen_link[7].u_link.u_ingress.decode_data[3]`` to the clock gate
  ``u_barrier.gen_link[7].u_link.u_gate_expected``, launched at 569.1 ps of
  clock latency and captured at 401.8 ps. The port-register trims had
  delayed the launching leaf, and the repair after them, on placement
  estimates, had seen no setup miss at +5 ps. The worst hold path,
  ``u_local_in.data_reg[155]`` to ``u_local_in.gen_lane[2].u_lane.data_reg[27]``,
  had its capture clock 108 ps after its launch clock.

The seventh run (commit db2bcb7) repairs on the extraction before any edit
that adds nets, with margins of 10 ps for setup and 8 ps for hold, drops the
port-register trims and keeps only edits that act in shift: the shift-input
buffers and the scan-input hold cells.

Seventh run: ``eco-db2bcb7``
----------------------------

The repair on the extraction resized 3 cells for setup (+3.8 to +7.7 ps at
the ``u_gate_expected`` enable, short of the 10 ps margin) and put 1,899 hold
buffers on 1,889 endpoints at the 8 ps margin. The shift trims, measured on
the extraction, added one buffer ahead of ``core0`` and one ahead of ``cfg``.
3,931 nets took new guides, and the full detailed route came clean in 1 h
33 min (0 violations, 29.8 GB at 14 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - ECO extraction after
     - sign-off after
   * - setup, func SS
     - +1.7 ps
     - +12.2 ps
     - +12.2 ps
   * - hold, func SS / FF
     - +9.1 / -2.1 ps, 8 endpoints at FF
     - -15.0 / -11.3 ps, 86 endpoints
     - -15.0 / -11.3 ps, 53 at SS, 86 at FF
   * - hold, shift SS
     - -46.6 ps at the scan inputs
     - not timed (func constraints)
     - -15.0 ps, the functional path below; the scan inputs pass
   * - slew and capacitance
     - none over
     - 14 slew, 1 capacitance
     - 14 pins over 320 ps at SS (worst 487.3 ps), one ``eco_scan_hold`` output at 24.5 fF against 23.0 fF
   * - hold buffers (``make hold-buffers``)
     - 6.53%
     - not measured
     - 8.30% against 8%
   * - shift trees (``make clock-balance``, extracted)
     - 35.2 ps at SS
     - not measured
     - 9.3 ps at SS, 11.0 ps at FF
   * - functional trees and port registers (extracted)
     - 43.2 ps, 40.2 ps
     - not measured
     - 48.5 ps, 48.0 ps

Three causes stand out in the reports.

* The worst hold path, ``u_local_in.data_reg[154]`` to
  ``u_local_in.gen_lane[2].u_lane.data_reg[26]``, is a flop, an inverter and
  a flop, with its capture clock at 564.1 ps and its launch clock at 455.4 ps
  at SS. The same path met hold before the ECO. Routing every net again,
  the clock nets among them, moved the clock arrivals by tens of ps after the
  hold repair had been done against the old ones, so a repair before the
  route cannot hold.
* The scan-input hold cells (HB4xp67) sit at the port buffers and drive the
  whole wire to the chain's first flop (21.8 fF, 176.6 ps of slew at FF).
  Moved ahead of the repair, they are no longer seen by repair_design, so 14
  scan-in pins break the slew limit and one cell its capacitance limit.
* The 8 ps hold margin on 1,889 endpoints added 1.3% of area in hold buffers
  and broke the 8% hold-buffer limit.

Sign-off also fails lvs on 13 M2 shapes of the database that the GDS lacks
(``gds/wires``), which sign-off of the base route's finish had not shown. That was not traced before the end of the session.

The ECO stage as committed after this record (commit 4327c42) writes its
database before its closing extraction, puts each scan-input hold cell beside
the chain's first flop and returns the hold margin to 5 ps.

Eighth and ninth runs: stopped
------------------------------

The eighth run, of commit 4327c42, was stopped in its full detailed route
once a trial on the platform's gcd example had shown where the patches went:
``extract_parasitics`` rewrote every wire that it read, and 507 of 507 patch
rectangles were gone after it. The same trial, in a new session on the
untouched routed database, put 19 hold buffers in and routed clean, with
347 of 441 nets keeping their wires as they were. A second detailed route in
the same session as the first, the step that the seventh record proposed,
ripped up and routed every net again, so it was not taken.

The ninth run (commit 39ee3f5) therefore extracts the base layout in a
process of its own (flow/eco_extract.tcl), reads that SPEF in the ECO
session, removes only the changed nets' wires and lets the detailed router
start from the rest. Its repair at the 5 ps margin put 243 hold buffers on
236 endpoints, against 1,899 on 1,889 at 8 ps in the seventh run. The first
iteration read 6,166 violations (the fifth run's passed 2 million), but its
first three iterations still ripped up and routed every net, about 17 min
each on 14 threads, and the route stopped twice on a scan pin without an
access point (DRT-1231: ``u_merge.gen_clock[10].u_clock.edge_time[0]`` SE,
``u_local_out.gen_lane[0].u_queue.entry_0[20]`` SI). Each stop removes the
net's wires and starts the route again. The run was stopped after 1 h 55 min,
in the third iteration of its third route, to give the machine to the tenth.

The tenth run (commit f795e8c) adds three changes on the extraction, ahead
of the repair:

* the functional trees: on the extraction of the base route the five means
  were 510.5 (core0), 528.7, 525.5, 538.9 and 553.8 ps (clk_cfg) at SS,
  43.2 ps apart. One buffer on the functional input of core0 and one buffer
  less in the clk_cfg input chain, each a step of 24.6 ps as timed there,
  give 11.7 ps in the run's own measure;
* the port registers: every branch below the local output's clock gate
  (``u_local_out.u_gate_out``, 268 port registers) came 26.1 ps before the
  port registers' mean; one buffer after the gate brings the earliest port
  register from -33.3 to -25.9 ps. The latest stays at +39.9 ps, in core0's
  tree, whose own registers spread over 80 ps;
* ``pin_access`` before the incremental global route, as the flow runs it
  before its global route, against the DRT-1231 stops.

A trial on the base route also looked for surplus hold buffers: none of the
6,530 buffers from the repair after the clock tree has a hold slack that
exceeds its own largest delay over the corners by 15 ps, so none is taken
out: most have 10 to 40 ps of hold slack, and the fifteen HB4xp67 cells
printed in the trial have a largest delay of 74 to 100 ps.

Tenth run: ``eco-f795e8c``
--------------------------

The repair on the extraction put 38 slew buffers in and 470 hold buffers on
475 endpoints at the 5 ps margin; the trims above changed five cells.
Pin access took 218 s. 1,085 nets took new guides, and no DRT-1231 stop
came: the detailed route, from the base route's wires, came clean in
1 h 18 min (26,977 violations after the first iteration, 4,147, 2,962, 120,
13, 1, 1, 0; 30.1 GB at 14 threads). ``make signoff`` then ran for 14 min
on the built layout (runs/signoff_eco-f795e8c.txt).

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - ECO extraction after
     - sign-off after
   * - setup, func SS
     - +1.7 ps
     - -0.7 ps, 1 endpoint
     - -0.7 ps, 1 endpoint
   * - hold, func SS / TT / FF
     - +9.1 / not timed / -2.1 ps
     - +1.4 / not timed / -7.9 ps, 2 endpoints
     - +1.4 / -2.4 / -7.9 ps, 2 endpoints, the same in shift
   * - slew and capacitance
     - none over
     - 3 slew
     - 3 pins over 320 ps at SS (worst 378.0 ps), no capacitance
   * - routing, drc, lvs
     - pass
     - 0 router violations
     - pass (the pending rows of the seventh run now fail as stale)
   * - port registers, sign-off
     - 36.6 ps
     - +39.9 / -25.9 ps in the ECO's measure
     - 41.7 ps against 50 ps
   * - clock-pin slew at TT
     - 60.8 ps
     - not measured
     - 76.2 ps at ``u_merge.commit_waiting``
   * - hold buffers (``make hold-buffers``)
     - 6.53%
     - not measured
     - 6.97% (7,000 cells, 700.1 of 10,041.1 um2)
   * - functional trees / port registers / shift trees (``make clock-balance``, extracted)
     - 43.2 / 40.2 / 35.2 ps
     - 11.7 ps / +39.9 ps / not measured
     - 11.2 / 40.1 / 60.7 ps
   * - instances without fill
     - 67,700
     - 
     - 68,228

What the reports show:

* Keeping the base route's wires held the clocks: the worst hold after the
  route is -7.9 ps on two endpoints, against -15.0 ps on 86 after the
  seventh run's full route. Both are SI pins in ``u_config``, launched at
  276.9 ps and captured at 334.1 ps at FF; the repair ran before the route
  and did not see them miss.
* The setup miss is the enable of ``u_gate_expected`` in link 7, a clock gate
  at the top of its branch (captured at 401.8 ps against a launch at
  565.5 ps at SS). The repair stopped short of its 10 ps margin there in the
  seventh run as well (+3.8 to +7.7 ps), and the trims and the route took
  the rest.
* The scan-input hold cells now sit at the first flops, so their outputs
  pass, but one port buffer drives the whole wire to its cell (378.0 ps at
  the cell's input). repair_design runs before these cells are added.
* The functional trees pass (11.2 ps), and the port registers pass at
  sign-off (41.7 ps) but not the specification's 30 ps: the latest are
  ``u_local_in`` lane registers in core0's tree, whose own registers spread
  from 507.5 to 572.2 ps.
* The shift trees broke: core0 came out at 528.0 ps against 467.3 to
  474.3 ps for the others. The ECO read core0's shift tree at 436.9 ps, put
  two buffers on its shift input, and the tree moved by 91.1 ps, where one
  buffer moved the clk_cfg tree by 23.3 ps. The cause is not yet traced.

The ECO as committed after this record adds the scan-input hold cells
before the repair, so that repair_design can buffer their input wires; it
has not been run. Next steps, not yet written: a hold and setup repair after
the route in a session of its own, on the ECO's database and a fresh
extraction, with an incremental route; a look at the leaf net of
``u_merge.commit_waiting``, whose clock-pin slew rose from 60.8 ps to
76.2 ps at TT after the ECO upsized its driver
(``clkbuf_1_1__f_clk_group2_regs``, BUFx8 to BUFx12f) and routed the net
again; and the shift measure of core0 compared with the check's before it
trims anything.
