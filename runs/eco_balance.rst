ECO runs for clock balance, clock slew and drop
===============================================

The layout of run ``release-3d6b8cb`` (runs/release.rst) missed four items:
sign-off's static drop on VDD (2.47% against 2.4%), sign-off's clock-pin
slew (131.2 ps at TT at ``u_schedule.u_bank1.fail_reg`` against 60 ps), and
the project's clock-balance check (functional trees 31.8 ps apart at SS,
shift trees 27.1 ps apart at FF, against 20 ps; clk_core's port registers
up to 42.6 ps from their mean, against 30 ps). This record gives what was
read on that layout, the ECO changes made for each item, the three ECO runs
stopped before their route ended, run ``eco-3ee8794``, and the runs after
it up to run ``hold-1b97918``, whose layout passes every item.

What the layout showed
----------------------

These readings were made on the final database of run ``release-3d6b8cb``
and on its sign-off command's own files, by scripts outside the flow:

- Drop. The sign-off command's voltage file puts the worst VDD point at
  (151.956, 67.23) um, 17.3 mV, in the channel between the frame buffers of
  links 6 and 7, where the rest of the 10 um square reads 15.3 mV and the
  same band of the core 12 to 13 mV. Two ungated BUFx16f clock buffers,
  ``clkbuf_3_6_0_clk_group1_regs`` and ``clkbuf_3_7_0_clk_group1_regs``
  (26.7 and 10.7 uW in the command's power list), stood in adjacent rows
  at x 151.4 um and so drew their current through one stretch of rail. The
  ECO's slew resize had made both BUFx16f. Seven such pairs of ungated
  BUFx12f and BUFx16f share a rail in that layout; the buffers behind the
  gates of the local output's queues take under 0.01 uW and were not
  counted.
- Clock slew. ``u_schedule.u_bank1.fail_reg`` hangs on the branch net of
  ``clkbuf_3_1_0_clk_group0_regs`` at x 190 um, where the driver and four of
  its leaf buffers lie at x 35 to 56 um. The leaf split takes only nets
  whose loads are all registers, and the branch split only nets without
  registers, so neither took it.
- Functional trees. No buffer served one core mux's functional input
  alone: core0 and core1 share the net of ``clkbuf_1_1__f_clk_core_gated``,
  so an RVT swap after the route had nothing to act on, and the ECO's
  balance before the route had read the five trees 18.8 ps apart with a
  step of 24.8 ps and made no edit.
- Shift trees. The stage after the route read SS only, and an RVT buffer
  slows down about three times as much at SS as at FF (27.9 against 9.6 ps
  for ``clkdelay_core0_shift_61228``), so the swaps that met 15 ps at SS
  left 27.1 ps at FF.
- Port registers. The latest lie below ``clkbuf_3_7_0_clk_group1_regs``,
  which sat 31 um from the centre of its twelve leaf buffers (x 167 to
  206 um), and below ``clkbuf_3_6_0_clk_group1_regs``, whose wire and
  buffer to its far leaf took 72.0 ps where a near leaf takes about 25.

Reading the routed layout with the new swap procedures of
``flow/eco_clocks.tcl`` gave the check's figures: functional trees 31.8 ps
at SS and 12.6 ps at FF, shift trees 15.5 ps at SS and 27.1 ps at FF, and
the branch-register move took ``fail_reg`` from 136.2 ps at SS to a leaf
11.1 um away.

Changes
-------

All are in the ECO stage (``flow/eco.tcl``, ``flow/eco_clocks.tcl``,
``flow/eco_hold.tcl``); the stages up to the base route are unchanged.

- ``etu_branch_centre``: a buffer that drives no register, lies over 20 um
  from the centre of its loads and has a port register more than 20 ps
  after the mean below them moves to that centre.
- ``etu_branch_split`` reads far loads from 75 ps (was 100), and with
  ``etu_leaf_split`` takes the loads over the mean slew where every load is
  over the limit.
- ``etu_branch_registers`` moves a register on a branch net whose clock pin
  sees over 55 ps at SS to the nearest leaf buffer of that net.
- ``etu_strong_apart``, after legalisation: of two ungated BUFx12f or
  BUFx16f clock buffers that share a rail, the one with fewer loads goes to
  the nearest free sites four to eleven rows away that share no rail with
  another, stays fixed while the rest is legalised, and is freed after.
- Before the repair each core tree takes a BUFx2 on its functional input,
  and the trees are raised by whole BUFx4 steps towards the latest core
  tree, passing it by at most 0.4 of a step.
- After the route ``etu_func_swap`` and then ``etu_shift_swap`` choose RVT
  swaps of buffers that serve one tree's input, each tried alone and read
  at SS and FF on the extraction, with the fewest swaps that bring both
  corners within 14 ps (``ETU_ECO_FUNC_TARGET``,
  ``ETU_ECO_SHIFT_TARGET``). A functional choice that takes setup at SS
  under the floor is undone.

Runs stopped before the end of their route
------------------------------------------

Each ran ``make signoff FLOW_THREADS=14`` in the clone of run
``release-3d6b8cb``, moved to the commit named, where every stage up to the
base route was up to date.

- Commit d712280, stopped after a minute: a trial of ``etu_strong_apart``
  on the routed layout of run ``release-3d6b8cb`` stopped on ODB-0359 (a
  locked cell cannot move), and once that was mended the legaliser put
  every moved buffer back into its own hole. Commit 036dfe6 sends them to
  free sites and fixes them there.
- Commit 036dfe6, stopped in pin access after its repair: the repair's
  reading put the port registers up to 48.1 ps after their mean, on leaves
  of ``clkbuf_3_7_0_clk_group1_regs``, which the branch split at 75 ps no
  longer took because every one of its loads was over the limit; core0
  stood 19.1 ps before core3 with only its trim to swap. Commit fac729e
  adds ``etu_branch_centre`` and the rounding above.
- Commit fac729e, stopped in the first minutes of its route: the latest
  port registers were then the eight registers of
  ``clkbuf_4_13_0_clk_group2_regs``, 44.4 ps after the mean, spread over x
  104 to 171 um and all over the leaf split's limit. Commit 3ee8794 makes
  both splits take the farther part of such a net.

Run eco-3ee8794
---------------

Run ``eco-3ee8794`` is ``make signoff FLOW_THREADS=14`` in the clone of run
``release-3d6b8cb`` (an empty environment apart from ``PATH``,
``FLOW_HOME`` and ``PYTHON_EXE``, an empty ``HOME``), moved to commit
3ee8794. Synthesis, floorplan, placement, clock trees, global route and the
base route were up to date (each stage's hash of its inputs unchanged), so
the run redid the ECO, its hold stage, the finish and GDS, then ran the
sign-off command and the project's checks.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - wall time
   * - start
     - 01:42:20
     -
   * - synthesis to base route (up to date)
     - 01:42:25
     -
   * - ECO: extraction, edits, repair and detailed route (route 2 h 04 min,
       32.7 GB peak)
     - 04:10:13
     - 2 h 28 min
   * - ECO hold stage
     - 04:18:57
     - 9 min
   * - finish and GDS
     - 04:24:34
     - 6 min
   * - sign-off command and the project's checks, side by side
     - 04:53:27
     - 29 min

The ECO's route took 2 h 04 min against 1 h 37 min in run
``release-3d6b8cb``: its first three iterations took 27, 38 and 30
minutes and left 28,084, 4,120 and 2,900 violations, and the next three
17, 5 and 2 minutes (125, 12 and 0).

Results (``runs/signoff_eco-3ee8794.txt``, ``runs/paths_eco-3ee8794.txt``,
``runs/clock_tree_eco-3ee8794.txt``, ``runs/ir_eco-3ee8794.txt``, the
record in ``runs/signoff.csv`` and the picture ``runs/etu_route.png``): the
verdict is SIGNOFF FAIL, with ir and slack failing and 25 groups passing.

- Drop: sign-off's static drop on VDD is 2.20% (15.4 mV, at the frame
  buffer of link 0) and on VSS 1.94%, both within 2.4%. The ir group fails
  only on its pending row, under which nothing fails any more; the row is
  removed. The seven strong clock buffers that shared a rail were moved
  (``5_4_eco.log``), and the point of 17.3 mV is gone.
- Clock slew: the clocks group passes, 22 of 22 items; the worst clock-pin
  slew at TT is 44.7 ps.
- Hold: the slack group fails on hold at FF, -7.3 ps in func and in shift
  at the SI pin of ``u_schedule.u_bank1.fail_reg``, the register that the
  ECO moved to a leaf buffer, from ``u_schedule.head_data[36]``; 8
  endpoints miss in func (14.5 ps in all) and 5 in shift. The repair before
  the route read every hold path at FF at +3.3 ps or more; the hold stage
  read -17.1 ps at that pin on the routed extraction and brought it to
  -7.3 ps with an RVT launching register. The port-register swaps that
  followed accepted each swap while hold stayed at or above -7.3 ps; the
  smaller misses at ``u_local_in.data_reg`` and at flit registers of links
  2 and 4 are likely theirs, which was reasoned from the log and not traced.
  Setup is +2.7 ps at SS in func and +157.2 ps in shift; hold +5.0 ps at
  SS and +1.0 ps at TT.
- Clock balance (``make clock-balance``): the functional trees are within
  14.5 ps at SS and 9.1 ps at FF, against 31.8 and 12.6 ps before. The
  hold stage's functional swap was read at 12.5 ps at SS but took setup to
  1.5 ps, under its floor of 2.0 ps, and was undone; the pre-route trims
  and steps alone gave the result. The shift trees are within 15.2 ps at
  SS but 22.2 ps at FF, against 20 ps: the best set of RVT swaps was
  predicted at 21.6 ps. clk_core's port registers lie up to 40.5 ps from
  their mean at SS (23.6 ps at FF), against 30 ps; the furthest are the
  barrier's edge registers behind ``u_barrier.u_gate_older``, which the
  clock-tree step delays by up to 25 ps for setup from
  ``local_out_ready`` and whose tree, core2, the ECO raised by one BUFx4.
  Sign-off's own port skew reads 38.3 ps against its 50 ps.
- The other project checks pass: flow-check, hold-buffers 7.94% (8% is
  the limit), ir-func 1.34%, ir-shift 1.26%, slvt-share 0%,
  capture-timing +186.4 ps, scan-sim, capture-sim, bist-sim, four-state,
  views and views-check.

So ``make signoff`` ended with a non-zero status. The release verdict,
``make gatesim-selftest`` and ``make views-selftest`` were not run on this
layout, since its sign-off fails, and no tag names it.

Run trim-2f76353
----------------

The hold misses of run ``eco-3ee8794`` had LVT cells on their paths that
the hold stage, which swaps only launching registers, left alone: an
HB4xp67 between ``u_schedule.head_data[36]`` (already RVT) and
``fail_reg``'s SI pin, hold buffers ahead of ``u_local_in.data_reg``, and
LVT launching registers of the flit registers' scan inputs. Commit 2f76353
adds a stage after the ECO (``flow/eco_trim.tcl``, make target ``trim``)
that tries the RVT twin of each LVT cell on the worst hold path of every
endpoint within 3 ps at FF, and keeps a swap that raises the endpoint,
keeps setup at SS at or above the floor and does not lower the hold TNS at
FF. No wire changes. It reads the ECO's result from a copy made once for
each ECO run, so that it never reads its own output.

Run ``trim-2f76353`` is ``make signoff FLOW_THREADS=14`` in the same clone
at commit 2f76353: every stage up to the ECO was up to date, and the trim,
finish, GDS, sign-off and the project's checks ran, from 04:57:47 to
05:32:16 UTC (34 minutes, 7 of them in the flow). While the finish ran,
the checkout was moved to commit 56cf16e, which removes the pending row
``etu:slack`` and changes nothing else, but the sign-off command had
already read the earlier row.

The stage swapped 35 cells in one round (12 hold buffers and 23 launching
registers), and read hold at FF at +1.3 ps (``5_6_eco_trim.log``). It read
setup at SS at -0.4 ps on one endpoint before and after its swaps, so its
setup floor was -0.4 ps; sign-off reads +2.7 ps on the same layout, a
difference of the flow's session that is not traced. Results (``runs/signoff_trim-2f76353.txt``,
``runs/paths_trim-2f76353.txt``, the record in ``runs/signoff.csv``; the
clock-tree and IR excerpts are those of run ``eco-3ee8794`` line for line,
so they are not repeated):

- Sign-off: hold passes at every corner in both modes, +1.3 ps at FF (the
  same path, now through the RVT hold buffer), +6.0 ps at TT and +5.0 ps
  at SS; setup +2.7 ps at SS. The verdict line is SIGNOFF FAIL with 26
  groups passing and slack failing only on the pending row ``etu:slack``,
  under which nothing fails any more. The ir group passes (VDD 2.20%,
  VSS 1.94%), and clocks (44.7 ps of clock-pin slew).
- ``signoff run signoff/etu.toml -j 12 --out build/signoff/verdict``, run
  again on the same layout in the same clone at commit 56cf16e from 05:33
  UTC, gives SIGNOFF PASS with 28 groups passing
  (``runs/verdict_trim-2f76353.txt``).
- The project's checks give the figures of run ``eco-3ee8794``: every one
  passes but clock-balance, which misses the shift trees at FF (22.2 ps
  against 20 ps) and the port registers (40.5 ps against 30 ps).

The release verdict, ``make gatesim-selftest`` and ``make
views-selftest`` were not run on this layout, since the clock balance is
open, and no tag names it.

Next steps, from these readings and not yet tried: the port-register swaps
of the hold stage need a hold floor that keeps every endpoint at or above
the margin rather than at the worst value before them; the barrier's
useful-skew delay needs sizing again once the ECO has moved its tree; the
shift trees need a knob that delays FF about as much as SS, such as LVT
buffers placed before the route and read after it; and the first lines of
``flow/eco_trim.tcl``, which repeat those of ``flow/eco_hold.tcl``, belong
in ``flow/eco_common.tcl``, a change that redoes the ECO's route.

Run eco-4a0429f
---------------

Commit 4a0429f took the barrier's useful skew out in the ECO, ahead of its
repair: the clock-tree step delays the edge registers behind
``u_barrier.u_gate_older`` by one BUFx4 (``clkdelay_skew_61231``) for setup
from ``local_out_ready``, and on the layout of run ``trim-2f76353`` those
registers were the latest port registers, 35 to 40.5 ps after the mean at
SS. A preview of that ECO (``ETU_ECO_PREVIEW``, the ECO up to its repair)
read the repair at +10.6 ps of setup at SS with two buffers added and one
cell cloned, and the port registers at -19.4 to +31.3 ps on estimates.

Run ``eco-4a0429f`` is ``make eco FLOW_THREADS=14`` in the clone of run
``release-3d6b8cb`` moved to commit 4a0429f, from 06:49 to 09:00 UTC (the
detailed route 107 min, 32.5 GB at its peak). The ECO's own extraction of
its result read:

- setup at SS -31.2 ps (TNS -682.5 ps, 54 endpoints), from
  ``local_out_ready`` to ``u_barrier.edge_record_reg[33]``: the 63-load net
  of ``place6872`` was as before, and its wire and the OA21x2 after it took
  143.9 ps, while the edge registers' clock came 26.3 ps earlier
  (491.2 ps against 517.5 ps);
- hold at FF -10.1 ps (three endpoints);
- port registers at -23.1 to +39.6 ps from their mean at SS (read by a
  script outside the flow on its routed database): the latest were now
  ``u_local_in``'s lane counters below ``clkbuf_4_15_0_clk_group2_regs``
  and ``u_barrier.current``, which the route had moved.

So the repair read the edge paths some 40 ps better than the route made
them. Two readings made afterwards by scripts outside the flow point at
the net of ``place6872`` (``net6869``, 63 loads in a box of about 19 by
12 um): on the base route's extraction, with the delay still in place,
the path through it to ``edge_record_reg[33]`` reads -3.7 ps at SS, with
68.3 ps of wire and 207.5 ps of slew at ``_73153_/A2``; in the preview,
after the repair, the worst path to that register went through another
input of its logic at +30.3 ps, so the repair's session read that net
with parasitics other than the extraction's. Which step replaced them was
not traced. The route then laid the net as badly as before. Taking the delay out would not have met the 30 ps
target on this route even with setup met. The run was not taken further,
and commit 732b65a restores the ECO's edits of commit 3ee8794. Its database
is kept outside the repository and no record beyond this one names it.

Run hold-732b65a
----------------

Commits 4a0429f to 2de50a8 also split the swaps after the ECO's route into
stages of their own (``make hold``, ``make trim``; the ECO writes
``5_4_route.odb``, the hold stage ``5_5_hold.odb``, the trim stage
``5_route.odb``), moved the session that both share into
``flow/eco_swap.tcl``, and gave the hold stage a new choice of clock-tree
swaps (``flow/eco_balance.tcl``): each tree offers the first three buffers
of its functional and of its shift input, its mux and the stem below the
mux; each cell's effect on the functional and shift means at SS and FF is
read alone, a subset for each tree is chosen against the specification's
20 ps less a 2 ps guard and then against the 14 ps targets, and the choice
is applied a cell at a time with setup read after each cell on a
functional path. The port-register swaps now also keep the hold TNS at FF
from falling.

Run ``hold-732b65a`` is the layout built from these stages on the ECO's
route of run ``eco-3ee8794``, in the same clone at commit 732b65a:

- The ECO's routed result of run ``eco-3ee8794`` was taken from that run's
  final stages by taking back the 103 threshold swaps that its hold and
  trim logs list (17 launching registers, 5 shift-input buffers and 46
  port-register buffers of the hold stage, 35 cells of the trim stage),
  which left no RVT cell, as the ECO writes none. It was written as
  ``5_4_route.odb`` with that run's SDC and extracted again with the
  platform's rules (``5_4_eco_after.spef``). The hold stage's first
  reading of the ten tree means equals that run's hold log to 0.1 ps
  (shift core0 455.4 ps at SS and 261.4 ps at FF, cfg 452.5 and 256.6 ps).
  The ECO stage itself did not run at commit 732b65a; its edits there are
  those of commit 3ee8794, but a rebuild from a clean checkout, which
  would run it again, was not made.
- The hold, trim, finish and GDS stages ran by the commands of their make
  recipes on 14 threads, from 09:12 to 09:31 UTC, without stage stamps.
- ``make signoff SIGNOFF_FLOW= FLOW_THREADS=8 SIGNOFF_THREADS=10`` signed
  off the layout as built, at commit 6116b4a (which changes only
  ``signoff/pending``), from 09:38 to 09:59 UTC.

The hold stage (``5_5_eco_hold.log``):

- Trees as routed: functional 16.0 ps at SS and 9.5 ps at FF, shift 42.9
  and 32.2 ps.
- Of 29 cells read, five were left out for setup at SS under the floor of
  2.0 ps, each read alone: ``clkdelay_core0_ftrim_69707`` (1.2 ps),
  ``u_clock_mux_core0.u_cell`` (1.3 ps), ``clkdelay_core1_ftrim_69708``
  (1.5 ps), ``u_clock_mux_core1.u_cell`` (-1.4 ps) and
  ``u_clock_mux_core3.u_cell`` (1.3 ps).
- Round 1 took seven cells (``clkdelay_core0_trim_70325``,
  ``clkdelay_core0_shift_61228``, ``wire18019``, the three
  ``clkdelay_cfg_trim`` buffers and ``clkdelay_core0_func_69711``);
  ``delaybuf_73_clk_core`` read setup -0.5 ps and was undone. Round 2
  undid ``clkdelay_core3_ftrim_69710`` (setup 0.9 ps); round 3 took
  ``u_clock_mux_cfg.u_cell``. The trees then read 17.4 and 11.6 ps
  (functional) and 11.2 and 19.1 ps (shift) at SS and FF.
- 13 launching registers took RVT for hold, and 84 port-register buffers
  brought the port registers from 40.9 to 37.2 ps; they moved core1's
  shift tree 0.8 ps later at FF, so the trees ended at 15.4, 10.9, 12.6
  and 19.8 ps.
- The trim stage swapped 40 cells and read hold at FF at +1.3 ps.

Results (``runs/signoff_hold-732b65a.txt``, ``runs/paths_hold-732b65a.txt``,
``runs/clock_tree_hold-732b65a.txt``, ``runs/ir_hold-732b65a.txt``, the
record in ``runs/signoff.csv``):

- Sign-off: SIGNOFF PASS, 27 groups passing. Setup at SS +1.2 ps (the
  same path from ``local_out_ready``), hold at FF +1.3 ps, at TT +5.6 ps,
  at SS +5.0 ps; shift setup +157.2 ps; drop 2.20% on VDD; clock-pin slew
  44.7 ps; sign-off's port skew 36.3 ps against its 50 ps.
- The project's checks all pass but clock-balance: the functional trees
  are 15.4 ps apart at SS and 10.9 ps at FF and the shift trees 12.6 and
  19.8 ps, within the 20 ps; the port registers reach 37.2 ps from their
  mean at SS (``u_barrier.edge_record_reg[11]``) against 30 ps, which
  fails the check. Hold buffers 7.94%, IR 1.34% (func) and 1.26% (shift)
  at 1.25 times, 0% SLVT.
- The scan, capture, BIST and four-state simulations and the hand-off
  views ran on this layout's final netlist inside the same run and pass.

``make gatesim-selftest`` and ``make views-selftest`` ran afterwards on
this layout in the same clone at commit 6116b4a, and every planted case
failed as expected. The release verdict was not run, since the clock
balance is open, and no tag names the layout.

What stayed open after that run: the port registers. On both routes read then the
late end was set by registers whose clock cannot be made earlier without a
wire change (the LVT cells are the fastest that the flow loads). The
barrier's edge registers need the delay for setup until the 63-load net of
``place6872`` is buffered, and the ECO's repair did not buffer it; a fix
would buffer that net in the ECO before the delay is taken out, and judge
it on a route, which takes the two hours of one ECO run. A preview made
by a scratch copy of the ECO of commit 4a0429f, not part of this
repository, split each buffer's net of more than 32 loads with less setup
slack at SS than the ECO's margin into parts of at most 16 loads, each
driven by a BUFx6f at its centre: it split the nets of ``place7140``
(65 loads, -5.2 ps), ``place6872`` (63 loads, -33.2 ps) and
``load_slew15290`` (49 loads, -15.0 ps) with 13 buffers, and after the
repair read ``edge_record_reg[33]`` at +32.0 ps on placement estimates of
the new nets. It was not routed.

Run eco-7794d81
---------------

Commit 7794d81 took the barrier's useful skew out in the ECO again and
split, ahead of the repair, each buffer's net of more than 32 loads whose
output has less setup slack at SS than the ECO's margin into parts of at
most 16 loads, each driven by a BUFx6f at its loads' centre. Run
``eco-7794d81`` is ``make gds FLOW_THREADS=14`` in the clone of run
``release-3d6b8cb`` moved to commit 7794d81, the base stages up to date,
from 11:22 UTC; the ECO's detailed route took 106 min (32.2 GB at its
peak). The ECO split the nets of ``place7140`` (65 loads), ``place6872``
(63) and ``load_slew15290`` (49) with 13 buffers, and its repair read
setup +10.6 ps and hold +3.3 ps on extraction and estimates. After the
route its own extraction read:

- setup at SS -6.1 ps (TNS -61.3 ps, 21 endpoints); the hold stage, which
  reads the port budgets again, -13.7 ps, from ``local_out_ready`` to
  ``u_barrier.edge_step_reg[29]``, through the 31-load net of
  ``place6885`` (63.9 ps of cell and 19.6 ps of wire), which the split
  left alone, with the edge registers' clock about 25 ps before the port
  registers' mean now that the delay is out;
- hold at FF -16.2 ps (six endpoints);
- port registers at -24.6 to +40.4 ps from their mean at SS, the latest
  ``u_local_in``'s lane counters on ``clknet_4_15_0_clk_group2_regs``,
  where the repair had read +31.3 ps on estimates.

The hold stage of commit cf05835, which ran on in that make, took the
port registers to 27.0 ps with 15 swaps, but read setup without counting
the port budgets again from the moved mean, and left the shift trees
21.3 ps apart at FF. Commit a5d6d91 took the ECO's edits back; commit
bc06671 made them again once the hold stage could mend the edge paths'
setup without a new route, as follows.

Run hold-1b97918
----------------

The stages after the ECO's route now:

- delay the clocks of the worst setup endpoints at SS (commit e369ac3,
  ``etu_setup_skew`` in ``flow/eco_balance.tcl``): each round swaps to RVT
  the nearest untried cell on the worst endpoint's clock path, up to its
  first clock gate, and keeps it if setup rises, hold at FF and its total
  negative slack hold, and the port spread does not grow, towards
  ``ETU_ECO_SKEW_TARGET`` (15 ps); the later swaps then keep setup at or
  above 2 ps;
- read the port budgets again in the port swaps after each swap that
  narrows the port registers, and offer every tree buffer whose port
  registers all lie 8 ps or more before the latest, the stems of the phase
  trees among them (commits cf05835 and e369ac3);
- choose tree swaps a second time after the port swaps;
- in the trim stage, mend hold paths within the margin at SS after those
  at FF (commit 1b97918).

Run ``hold-1b97918`` is the layout built from these stages on the ECO
route of run ``eco-7794d81``, in the same clone: the hold stage by the
commands of its make recipe on 8 threads from 14:13 to 15:25 UTC, with the
scripts of commit e369ac3 (they differed from it only in comments), then
the trim, finish and GDS stages of commit 1b97918 from 15:28 to 15:36 UTC
on 14 threads (a first finish run, which a stopped earlier run disturbed,
was deleted and run again), then ``make signoff SIGNOFF_FLOW= FLOW_THREADS=8
SIGNOFF_THREADS=10`` at commit 1b97918 from 15:36 UTC. The ECO stage of
this layout ran at commit 7794d81, whose ECO scripts equal those of commit
1b97918; no rebuild from a clean checkout of commit 1b97918 was made.

The hold stage (``5_5_eco_hold.log``):

- Setup: eight cells on the clock paths of ``edge_step_reg[29]``,
  ``[15]`` and ``[1]`` (the three leaf buffers below
  ``clkbuf_2_1_0_u_barrier.clock_older`` and five ``clkdelay_leaf``
  buffers) took setup at SS from -13.7 to +9.3 ps. The three cells above
  them were undone, since they put edge registers 42.2 to 45.4 ps after
  the port registers' mean.
- Trees: 14 swaps brought them from 16.9/9.9 ps (functional) and
  41.2/34.1 ps (shift) at SS/FF to 19.7/13.7 and 10.5/19.1 ps; 12
  launching registers took RVT for hold.
- Ports: 18 tree buffers took the port registers from 36.1 to 27.0 ps
  from their mean at SS, with setup at 2.1 ps or more; the second tree
  choice found no swap that lowers its cost. At the end the port registers
  lay from -25.1 ps (``u_local_in.lane_link_reg``) to +27.0 ps (the lane
  counters) about a mean of 540.7 ps, and the trees within 16.3/13.3 ps
  (functional) and 14.0/19.1 ps (shift).
- The trim stage swapped 17 cells: 16 at FF and, at SS, the launching
  register of the SI path of ``gen_link[6].u_link.u_ingress.flit_reg[23]``
  (-0.1 to +23.8 ps). It read setup +2.8 ps at SS and hold +3.3 ps at SS
  and +3.1 ps at FF.

Results (``runs/signoff_hold-1b97918.txt``, ``runs/paths_hold-1b97918.txt``,
``runs/clock_tree_hold-1b97918.txt``, ``runs/ir_hold-1b97918.txt``,
``runs/hold_hold-1b97918.txt``, the record in ``runs/signoff.csv``):

- Sign-off: SIGNOFF PASS, 27 groups passing. Setup at SS +0.7 ps (from
  ``local_out_ready`` to ``u_barrier.edge_step_reg[29]``; the flow read
  +2.8 ps), at TT +123.5 ps, at FF +188.1 ps; hold at FF +3.1 ps, at TT
  +4.8 ps, at SS +3.3 ps; shift setup +137.7 ps at SS and hold +3.1 ps at
  FF; drop 2.20% on VDD (15.4 mV, at the frame buffer of link 0) and 1.93%
  on VSS; clock-pin slew 44.3 ps at TT; sign-off's port skew of clk_core
  28.3 ps at SS against its 50 ps.
- The project's checks all pass: ``make clock-balance`` reads the
  functional trees 16.3 ps apart at SS and 13.3 ps at FF, the shift trees
  14.0 and 19.1 ps, and clk_core's port registers within 27.0 ps of their
  mean at SS (``u_local_in.gen_lane[1].u_lane.odd_count[1]``) and 22.1 ps
  at FF; hold buffers 7.94%, IR 1.34% (func) and 1.26% (shift) at 1.25
  times, 0% SLVT, capture-mode timing +186.1 ps.
- The scan, capture, BIST and four-state simulations and the hand-off
  views ran on this layout's final netlist inside the same run and pass.

The margins are thin: setup at SS +0.7 ps, the shift trees at FF 0.9 ps
within the 20 ps, hold buffers 0.06 points under 8%, and the port
registers 3.0 ps within 30 ps. ``make gatesim-selftest`` and ``make
views-selftest`` ran afterwards on this layout in the same clone at commit
a73130b, and every planted case failed as expected. ``signoff run
signoff/etu.toml -j 6 --release`` then ran on the layout as built in the
same clone at commit a73130b, from 15:58 to 16:20 UTC: SIGNOFF PASS, 28
groups passing (``runs/release_verdict_hold-1b97918.txt``). The layout was
not rebuilt from a clean checkout, so no release tag names it.
