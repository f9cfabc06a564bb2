Release runs
============

Each release run is ``make signoff`` from a clean checkout with ``build/``
empty, the whole flow and the whole sign-off in one command, followed by
``signoff run signoff/etu.toml --release``. Run ``release-f2e2bdb`` is
release 1.0; run ``release-9cc91f3`` is the earlier run, whose release
verdict failed; run ``release-6c40210`` is a later one, with the ECO's
branch split, on which the port registers missed the specification's
30 ps by 0.8 ps; run ``release-3d6b8cb`` lays out the RTL repair of
runs/rtl_repair.rst; run ``release-718e4f5`` is the first clean run of the
head of main's flow, and signs it off.

Run release-718e4f5
-------------------

Run ``release-718e4f5`` is ``make signoff`` from a clean checkout of commit
718e4f5: a fresh ``git clone`` into a folder of its own, an empty
environment apart from ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``, an empty
``HOME``, and::

    make signoff FLOW_THREADS=14

It is the first clean run of the flow with all three stages after the
route: the ECO, the hold stage and the trim stage, as ``make gds`` runs
them. Its flow, constraints and RTL are those of commit 1b97918, whose
layout had been built stage by stage in run ``hold-1b97918``
(runs/eco_balance.rst); the testbench adds the enables run of commit
4ccd1ff.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - wall time
   * - start
     - 01:50:23
     -
   * - synthesis
     - 01:52:26
     - 2 min
   * - floorplan, scan insertion, placement
     - 01:58:08
     - 6 min
   * - clock trees
     - 02:05:19
     - 7 min
   * - global route, with hold repair (2,376 buffers)
     - 02:24:29
     - 19 min
   * - detailed route and fill (1 h 44 min, 29.8 GB peak)
     - 04:08:32
     - 1 h 44 min
   * - ECO: extraction, edits, repair and detailed route (route 100 min,
       32.8 GB peak)
     - 06:08:39
     - 2 h 00 min
   * - hold stage
     - 07:25:31
     - 77 min
   * - trim stage
     - 07:27:02
     - 2 min
   * - finish and GDS
     - 07:30:39
     - 4 min
   * - sign-off command and the project's checks, side by side
     - 07:54:05
     - 23 min

The whole command took 363 minutes, 340 of them in the flow, and ended
with exit status 0.

Results (``runs/signoff_release-718e4f5.txt``,
``runs/paths_release-718e4f5.txt``,
``runs/clock_tree_release-718e4f5.txt``, ``runs/ir_release-718e4f5.txt``,
``runs/hold_release-718e4f5.txt``): the sign-off command gave **SIGNOFF
PASS**, 27 groups passing, gatesim among them with the twelve bench runs on
the final netlist, the enables run of commit 4ccd1ff included. Every
project check passed: flow-check, ir-func (1.34%), ir-shift (1.26%),
slvt-share (0%), hold-buffers (7.94%), clock-balance (functional trees
within 16.3 ps, shift trees within 19.1 ps, port registers within 27.0 ps
of their mean), capture-timing (+186.1 ps), the scan, capture, BIST and
four-state simulations of the final netlist, and the hand-off views with
their check.

The run repeats the layout of run ``hold-1b97918``:

* the global route inserted the same 2,376 hold buffers, and the ECO's
  own log reads the same figures before and after its route (setup -6.1 ps
  at SS, TNS -61.3 ps, hold -16.2 ps at FF) as run ``eco-7794d81``;
* every line of the hold and trim excerpt of run ``hold-1b97918`` stands
  in this run's logs;
* the path excerpts, the clock-tree summary and the IR excerpts equal
  those of run ``hold-1b97918`` apart from their headers, the layout
  picture is the same file, and ``runs/signoff.csv`` was written again
  unchanged.

So the layout that the stages built one by one in run ``hold-1b97918`` is
what ``make signoff`` builds from a clean checkout. ``make
gatesim-selftest`` and ``make views-selftest`` were not run on this
layout. ``signoff run signoff/etu.toml -j 8 --release`` in the same
checkout: from 08:30 to 08:52 UTC, gave **SIGNOFF PASS**, 28 groups
passing (``runs/release_verdict_release-718e4f5.txt``). No tag names
commit 718e4f5.

Run release-3d6b8cb
-------------------

Run ``release-3d6b8cb`` is ``make signoff`` from a clean checkout of commit
3d6b8cb, the RTL repair of runs/rtl_repair.rst with the phase groups by flop
count, run as the earlier release runs: a fresh ``git clone`` into a folder
of its own, an empty environment apart from ``PATH``, ``FLOW_HOME`` and
``PYTHON_EXE``, an empty ``HOME``, and::

    make signoff FLOW_THREADS=14

At 21:37 UTC, while the ECO ran, the checkout was moved to commit e499fa4
(``git checkout``). That commit adds the bench's new runs and checks, their
planted cases, the bench list of ``design.json`` and the manual
corrections, and changes no file under ``rtl/``, ``constraints/``,
``flow/``, ``scripts/`` or ``signoff/``, nor the Makefile, so the flow's
remaining stages read the same inputs and the sign-off command and the
project's checks ran on commit e499fa4. ``build/signoff/run.txt`` names the
commit at the start, 3d6b8cb.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - wall time
   * - start
     - 18:57:39
     -
   * - synthesis
     - 18:59:17
     - 2 min
   * - floorplan, scan insertion, placement
     - 19:08:02
     - 9 min
   * - clock trees
     - 19:17:52
     - 10 min
   * - global route, with hold repair (2,376 buffers)
     - 19:45:20
     - 27 min
   * - detailed route and fill (1 h 47 min, 30.4 GB peak)
     - 21:32:51
     - 1 h 48 min
   * - ECO: extraction, edits, repair and detailed route (1 h 37 min,
       31.8 GB peak)
     - 23:31:06
     - 1 h 58 min
   * - ECO hold stage
     - 23:37:15
     - 6 min
   * - finish and GDS
     - 23:42:47
     - 6 min
   * - the project's checks, beside the sign-off command
     - 00:10
     - 27 min

Results (``runs/signoff_release-3d6b8cb.txt``,
``runs/paths_release-3d6b8cb.txt``, ``runs/clock_tree_release-3d6b8cb.txt``,
``runs/ir_release-3d6b8cb.txt``): the sign-off command had not finished when
this record was written at 00:10 UTC: its constrained, clocks, exceptions,
sdc and goals groups were still running, and of the rest every group passed
(slack 36 of 36 items, electrical, routing, drc, lvs, gatesim, bench,
coverage and mutants among them) but ir, which fails on VDD at 2.47%
(17.3 mV) against 2.4%, at clkbuf_3_7_0_clk_group1_regs. Its verdict is
therefore not SIGNOFF PASS. Of the project's checks every one passed but clock-balance:
flow-check (phase groups within 4.1% of a quarter), hold-buffers 7.59%,
ir-func 1.40%, ir-shift 1.26%, slvt-share 0%, capture-timing +184.9 ps,
the four simulations of the final netlist, views and views-check.
clock-balance read the functional trees 31.8 ps apart at SS and the shift
trees 27.1 ps apart at FF against 20 ps, and clk_core's port registers
within 42.6 ps of their mean at SS against 30 ps (runs/rtl_repair.rst). So
``make signoff`` ended with a non-zero status. The release verdict, ``make
gatesim-selftest`` and ``make views-selftest`` were not run on this layout,
and no tag names it.

The sign-off command's report of this run (``build/signoff/etu/report.json``
in its clone), read after the record above was written, gives the five
groups that had not finished: constrained, exceptions, sdc and goals pass,
and clocks fails on clock-pin slew, 131.2 ps at TT at
``u_schedule.u_bank1.fail_reg`` against 60 ps, one pin of 13,502. The
verdict line was SIGNOFF FAIL, with ir and clocks failing. Run
``eco-3ee8794`` (runs/eco_balance.rst) is the ECO that mends both on this
run's base route.

Run release-6c40210
-------------------

Run ``release-6c40210`` is ``make signoff`` from a clean checkout of commit
6c40210, which adds the ECO's branch split for far leaf buffers of late port
registers (runs/eco_port.rst), run as the one for release 1.0 below: a fresh
``git clone`` into a folder of its own, an empty environment apart from
``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``, an empty ``HOME``, and::

    make signoff FLOW_THREADS=14

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - wall time
   * - start
     - 06:23:29
     -
   * - synthesis
     - 06:24:39
     - 1 min
   * - floorplan, scan insertion, placement
     - 06:30:36
     - 6 min
   * - clock trees
     - 06:37:34
     - 7 min
   * - global route
     - 06:44:27
     - 7 min
   * - detailed route and fill (29.4 GB peak)
     - 08:17:18
     - 1 h 33 min
   * - ECO: extraction, edits, repair and detailed route (76 min, 31.9 GB
       peak)
     - 09:44:34
     - 1 h 27 min
   * - ECO hold stage
     - 09:47:25
     - 3 min
   * - finish and GDS
     - 09:50:29
     - 3 min
   * - sign-off command and the project's checks, side by side
     - 10:06:18
     - 16 min

The whole command took 222 minutes, 207 of them in the flow. The global
route's guides of the base route are byte for byte those of run
``release-f2e2bdb``, so the base route is that run's; the ECO differs.

Results (``runs/signoff_release-6c40210.txt``,
``runs/paths_release-6c40210.txt``, ``runs/clock_tree_release-6c40210.txt``,
``runs/ir_release-6c40210.txt``): the sign-off command gave **SIGNOFF
PASS**, 27 groups passing, with setup +5.4 ps at SS (TT +139.6 ps, FF
+198.9 ps), shift setup +221.2 ps, hold +3.0 ps at FF, +5.9 ps at TT and
+3.4 ps at SS in both modes, worst slew 270.8 ps at SS, clock-pin slew
43.9 ps at TT, clk_core's port registers within 32.2 ps of their mean at SS
against its 50 ps, and IR 2.18%. Of the project's checks every one passed
but clock-balance: hold-buffers 6.89%, ir-func 1.45%, ir-shift 1.26%,
slvt-share 0%, capture-timing +142.4 ps, flow-check, the four simulations
of the final netlist, views and views-check. clock-balance read the trees
within 11.7 ps in func and 16.9 ps in shift at FF (13.2 ps at SS), and
clk_core's port registers within 30.8 ps of their mean at SS against the
specification's 30 ps (17.3 ps at FF, from 36.8 ps): u_local_in's lane
counters are no longer the latest, gen_link[4]'s gated flit clock is, at
+30.8 ps. So ``make signoff`` ended with exit status 2. The ECO's hold
stage swapped 25 launching registers to RVT (hold -3.2 ps to +3.0 ps at FF)
and four shift-tree buffers.

``signoff run signoff/etu.toml -j 8 --release`` in the same checkout, from
10:08:36 to 10:23:01 UTC, gave **SIGNOFF PASS**, 28 groups passing
(``runs/release_verdict_release-6c40210.txt``). The simulation and views
self-tests were not run again on this layout. No tag names commit 6c40210:
release 1.0 stays on commit f2e2bdb.

Run release-f2e2bdb
-------------------

How it was run
~~~~~~~~~~~~~~

The checkout was a fresh ``git clone`` of commit f2e2bdb into a folder of
its own, and the command ran with an empty environment apart from ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE``, and an empty ``HOME``::

    make signoff FLOW_THREADS=14

The flow ran on 14 threads, the ECO's detailed route on its own pinned 14
(``ETU_ECO_ROUTE_THREADS``), the sign-off command on 8 and the project's
checks two at a time on 3 each. Stage ends are the times of the flow's
logs.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - wall time
   * - start
     - 01:07:23
     -
   * - synthesis
     - 01:08:55
     - 2 min
   * - floorplan, scan insertion, placement
     - 01:13:23
     - 4 min
   * - clock trees
     - 01:19:01
     - 6 min
   * - global route
     - 01:25:25
     - 6 min
   * - detailed route and fill (29.2 GB peak)
     - 02:52:36
     - 1 h 27 min
   * - ECO: extraction, edits, repair and detailed route (74 min, 31.3 GB
       peak)
     - 04:21:33
     - 1 h 29 min
   * - ECO hold stage: threshold swaps for hold and the shift trees
     - 04:24:42
     - 3 min
   * - finish and GDS
     - 04:28
     - 4 min
   * - sign-off command and the project's checks, side by side
     - 04:44:50
     - 16 min

The whole command took 217 minutes, 200 of them in the flow, and 32.1 GB
at its peak (``runs/signoff_release-f2e2bdb.txt``).

Results
~~~~~~~

The sign-off command gave **SIGNOFF PASS**, 27 groups passing, and
``make signoff`` ended with exit status 2 because the project's
clock-balance check failed on clk_core's port registers (39.4 ps against
30 ps, the item that ``signoff/pending`` keeps after three attempts). Every
other project check passed: flow-check, ir-func (1.45%), ir-shift (1.26%),
slvt-share (0%), hold-buffers (6.89%), capture-timing (+143.1 ps), the
scan, capture, BIST and four-state simulations of the final netlist, and
the hand-off views with their check.

The run repeats run ``eco-f107ee6``, which had built its ECO on a copy of
run ``release-9cc91f3``'s base route:

* the synthesized netlist, the logs of the clock-tree and global-route
  stages and the ECO's two logs equal those runs' apart from times, sizes
  and folder names;
* the final netlist ``6_final.v`` is byte for byte that of run
  ``eco-f107ee6`` (MD5 073b967248fa036f0e4cf6f7d8f8aa05);
* sign-off's report equals that of run ``eco-f107ee6`` in every item and
  figure but the RTL simulation's time and the hashes of files that hold
  folder names or dates; ``runs/signoff.csv`` was written again unchanged;
* the path excerpts, the clock-tree summary and the IR excerpts equal those
  of run ``eco-f107ee6`` apart from folder names.

So the figures of run ``eco-f107ee6`` in the README are this run's. The
worst paths, the clock-tree summary and the IR excerpts are in
``runs/paths_release-f2e2bdb.txt``, ``runs/clock_tree_release-f2e2bdb.txt``
and ``runs/ir_release-f2e2bdb.txt``; the simulations of the final netlist
and their self-test in ``runs/gatesim_release-f2e2bdb.txt``.

Sign-off's ``lock`` group reads N/A, since the clean checkout has no locked
copy beside it to compare with; ``make function`` in the working copy runs
it.

Release verdict
~~~~~~~~~~~~~~~

``signoff run signoff/etu.toml -j 8 --release`` then ran in the same
checkout on the same layout, with its own output folder, from 04:45:31 to
05:02:16 UTC, and ended with exit status 0: **SIGNOFF PASS**, 28 groups
pass, the ``record`` group among them (20 of 20 items). The verdict lines
are in ``runs/release_verdict_release-f2e2bdb.txt``. The tag ``v1.0`` is on commit
f2e2bdb, which the run used.

Beside the verdict run, ``make gatesim-selftest`` and ``make
views-selftest`` ran in the same checkout on the release's netlist and
views: each planted fault made its check fail as expected
(``runs/gatesim_release-f2e2bdb.txt``).

The project target that stays open, clk_core's port registers within 30 ps
of their mean (39.4 ps), is held by the sign-off command only to its own
50 ps (41.3 ps there), so neither verdict sees it; ``make signoff`` reports it through
``make clock-balance`` and ends with a non-zero status.

Run release-9cc91f3
-------------------

Run ``release-9cc91f3`` is ``make signoff`` from a clean checkout of commit
9cc91f3 with ``build/`` empty, the whole flow and the whole sign-off in one
command, followed by ``signoff run signoff/etu.toml --release``.

How it was run
~~~~~~~~~~~~~~

The checkout was a fresh ``git clone`` of the repository into a folder of
its own, and the command ran with an empty environment apart from ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE``, and an empty ``HOME``::

    make signoff FLOW_THREADS=14

``FLOW_THREADS`` is the flow's thread count, pinned at 14 for this run; the
ECO's detailed route runs on its own pinned 14 (``ETU_ECO_ROUTE_THREADS``),
the sign-off command on 8 and the project's checks two at a time on 3 each.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - wall time
   * - start
     - 09:03:47
     -
   * - synthesis
     - 09:04:53
     - 1 min
   * - floorplan, scan insertion, placement
     - 09:11:10
     - 6 min
   * - clock trees
     - 09:17:34
     - 6 min
   * - global route
     - 09:25:41
     - 8 min
   * - detailed route and fill (29.4 GB peak)
     - 11:13:38
     - 1 h 48 min
   * - ECO: extraction, edits, repair and detailed route (89.5 min, 30.2 GB
       peak)
     - 12:49:45
     - 1 h 36 min
   * - finish and GDS
     - 12:54
     - 4 min
   * - sign-off command and the project's checks, side by side
     - 13:09:01
     - 15 min

The whole command took 245 minutes, 230 of them in the flow
(``runs/signoff_release-9cc91f3.txt``).

The base route of this run gave the same figures as run ``route-a644eb6``,
which was routed on 8 threads: the ECO read setup +1.7 ps at SS and hold
-2.1 ps at FF on 8 endpoints before its edits, the same five functional and
five shift tree means, and the same 1,085 nets to route again for 543 new,
resized or moved cells. The ECO differs from the one of run
``eco-f795e8c`` only in adding the 16 scan-input hold cells ahead of the
repair (commit 9cc91f3).

Results
~~~~~~~

``make signoff`` gave SIGNOFF OPEN: 24 groups pass, and slack, clocks and
electrical fail only on items that ``signoff/pending`` lists. Against run
``eco-f795e8c``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-f795e8c``
     - ``release-9cc91f3``
   * - setup at SS (func; shift)
     - -0.7 ps; +268.0 ps
     - +5.5 ps; +265.8 ps
   * - hold at FF, TT, SS (func and shift alike)
     - -7.9, -2.4, +1.4 ps
     - -5.9, -0.4, +3.4 ps (2 endpoints at FF, 1 at TT)
   * - slew over 320 ps at SS
     - 3 pins, worst 378.0 ps
     - 3 pins, worst 345.8 ps (``eco_scan_hold_67709/A``)
   * - clock-pin slew at TT
     - 76.2 ps
     - 73.6 ps (``u_merge.commit_waiting``)
   * - port registers of clk_core, sign-off
     - 41.7 ps
     - 41.4 ps against 50 ps
   * - routing, drc, lvs
     - pass
     - pass
   * - sign-off IR
     - 2.19%
     - 2.19% (15.3 mV) against 2.4%
   * - ``make ir-func``, ``make ir-shift`` at 1.25 times
     - 1.45%, 1.26%
     - 1.45%, 1.26% (50.1 and 46.1 mW counted)
   * - ``make hold-buffers``
     - 6.97%
     - 6.97% (7,000 cells, 700.1 of 10,041.1 um2)
   * - ``make clock-balance``: functional trees / port registers / shift
       trees
     - 11.2 / 40.1 / 60.7 ps
     - 11.1 / 39.5 / 59.0 ps
   * - ``make capture-timing``
     - +143.0 ps
     - +142.6 ps
   * - scan, capture, BIST, four-state simulations of the final netlist
     - pass
     - pass
   * - hand-off views and their check
     - pass
     - pass
   * - instances without fill
     - 68,228
     - 68,228

Sign-off's ``lock`` group reads N/A here, since the clean checkout has no
locked copy beside it to compare with; ``make function`` in the working
copy runs it. The worst paths, the clock-tree summary and the IR excerpts
are in ``runs/paths_release-9cc91f3.txt``,
``runs/clock_tree_release-9cc91f3.txt`` and ``runs/ir_release-9cc91f3.txt``;
the final-netlist simulations in ``runs/gatesim_release-9cc91f3.txt``.

Release verdict
~~~~~~~~~~~~~~~

``signoff run signoff/etu.toml --release -j 8`` then ran on the same
checkout and layout, with its own output folder, and ended at 13:36 UTC with
exit status 1: SIGNOFF FAIL, 25 groups pass (the ``record`` group among
them), and slack, clocks and electrical fail on the same items that
``make signoff`` showed as open, since the release bars allow no open item.
The verdict lines are in ``runs/signoff_release-9cc91f3.txt``. The tag
``v1.0`` was put on commit 9cc91f3, which the run used; it was moved to
commit f2e2bdb with run ``release-f2e2bdb``, and commit 9cc91f3 now carries
the tag ``v1.0-rc1``.

What the layout of run eco-f795e8c shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release's base route and ECO edits match run ``eco-f795e8c``, so the
causes below, read on that run's layout with sign-off's extracted
parasitics and OpenSTA, stand for the release as well. None of them has a
fix in the release.

* The ECO's detailed route moves wires that it was not asked to move. Of
  the 64,849 signal nets in both layouts, 24,427 changed their routed
  length by more than 2%, 1,161 clock nets among them, against 1,085 nets
  that the ECO unrouted. ``global_route -end_incremental``, run after
  ``pin_access``, takes the wires off every net, and the detailed router
  then routes the whole design from its guides (track assignment of all
  wires, 78 minutes). The skews that the repair saw before the route
  therefore shift afterwards.
* The hold miss at FF (-7.9 ps, ``u_config.gen_clock[5].enable`` to the SI
  pin of ``u_config.gen_clock[3].high_lo[28]``) has no cell between the
  launching QN and the SI pin. The launch comes at 276.9 ps through the
  register tree of phase 3; the capture at 334.1 ps through that phase's
  tree, the gate ``u_config.gen_clock[3].u_gate_high_lo`` and its own tree,
  with 21.0 ps of reconvergence credit. The ECO upsized a buffer on each of
  the two branches (``clkbuf_1_0_0_clk_group3``, BUFx12f to BUFx16f, and
  ``clkbuf_2_2__f_clk_group3_regs``, BUFx8 to BUFx12f) and routed both nets
  again after its repair had read the path as met. At FF, 93 endpoints have
  0 to 5 ps of hold slack and 8,623 have 5 to 20 ps (6,604 of them SI pins),
  so a wider margin for the repair would need thousands of hold buffers
  against the 8% bar.
* The clock-pin slew at ``u_merge.commit_waiting`` (76.2 ps at TT) comes
  from its wire, not its driver: ``clkbuf_1_1__f_clk_group2_regs`` drives
  seven pins with 19.5 ps of slew at its output, and the slew reaches
  75.1 ps with 22.1 ps of wire delay at this far pin. The ECO upsized the
  driver (BUFx8 to BUFx12f), which cannot mend a wire.
* Core0's shift tree: each BUFx4 that the ECO puts on a shift input adds
  about 37 to 40 ps at SS, where the ECO's rule counts 25 ps a buffer (two
  for a gap of 37.5 ps). Its own estimate after the edit (518.4 ps, placement
  parasitics) agreed with the check's 528.0 ps to within 10 ps. Before its
  edits the ECO read core0's shift tree 20.1 ps earlier than the check read
  the base layout (436.9 against 457.0 ps), while its functional reading of
  the same tree agreed with the check's to 1.4 ps; the ECO's shift clocks
  are made on the scan clock ports without the shift constraints' input
  conditions, which may explain it, but this is not traced. The step of a
  buffer should be measured, as the functional balance does, not
  assumed.

Next steps, not yet written
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A detailed route that keeps the wires of every net it is not asked to
  route: each kept net held as a special net with its shapes as special
  wires, only the changed nets routed, and the wires given back after. A
  trial on the flow's small example design (not part of this repository)
  routed 115 changed nets beside 345 held ones, but left 16 spacing
  violations between routed nets that two passes did not clear; it needs
  more work before it can replace the ECO's route.
* With such a route, a second repair round after the first, on a fresh
  extraction, for the few endpoints that the route moves.
* Clock slew repaired at the far sinks of a leaf net rather than at its
  driver.

After the release, the ECO's shift balance reads the trees on placement
estimates, tries a BUFx2 and a BUFx4 on the earliest tree's shift input,
keeps the one that lowers the spread plus the mean gap to the latest tree
most, and closes a tree that no cell helps (``flow/eco_clocks.tcl``). On the
base route of run ``route-a644eb6``, whose figures this run's base repeats,
in an ECO stopped at pin access, it put a BUFx2 on
the shift inputs of clk_cfg (twice), core0 and core3 and read the five
trees within 3.0 ps of each other on placement estimates (479.6 to
481.8 ps), where the release's ECO had put two BUFx4 on core0. It has not
been routed or checked on an extraction.

Later, the first two of these steps were tried with the global router
keeping the untouched nets' wires (commit 6a0a48b), and stopped: the
detailed router still worked over the whole die and stopped on pins without
an access point (runs/eco_incremental.rst). For the third, commit 3d199b5
put clock nets whose wire slows their loads' edges on double width and
spacing; its route stalled near 100 violations, since the platform allows
no double-width wire, and the rule was taken out again (runs/eco_wide.rst).
