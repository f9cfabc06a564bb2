Port registers of clk_core: branch split and threshold swaps
============================================================

The specification holds clk_core's port registers within 30 ps of their
mean clock arrival, which ``make clock-balance`` reads at SS and FF on the
extracted layout. Release 1.0 (run ``release-f2e2bdb``) read 39.4 ps at SS
and 36.8 ps at FF, after three attempts recorded in runs/release.rst,
runs/eco_wide.rst and runs/eco_estimates.rst. Two further steps are
recorded here: the fourth attempt, in the ECO before its route, and a trim
by threshold swaps after the route.

Cause
-----

Read on the release layout with the clock-balance check's method (scratch
scripts, not in the repository): 37 port registers lay more than 30 ps
after the mean at SS, all below five leaf buffers (``clkbuf_leaf_49``,
``_52``, ``_53``, ``_54`` and ``_56`` of ``clk_group0_regs``) on the net of
``clkbuf_3_5_0_clk_group0_regs``. That branch buffer, a BUFx16f at x
113 um, drove two leaf buffers near it and these five at x 175 to 179 um.
The wire to them took 38.7 ps at SS with 115 to 121 ps of slew at their
inputs, and the slow edge made each leaf buffer take 50.7 ps, where a sharp
edge gives about 28 ps. On the early side no port register lay more than
28.5 ps before the mean at SS.

Swapping the five leaf buffers and their branch buffer to SLVT, tried on
the same layout in a scratch session, gave 29.1 ps at SS but 30.9 ps at
FF: not enough, and the flow loads no SLVT library, so it was not taken
further.

Fourth attempt: branch split (run release-6c40210)
--------------------------------------------------

Commit 6c40210 adds ``etu_branch_split`` to the ECO (flow/eco_clocks.tcl):
the far loads (over 100 ps of slew at SS) of a branch net whose leaf
buffers clock a port register more than 20 ps after the mean move to a copy
of the branch buffer, driven from the same parent net and placed halfway
between the parent's driver and the far loads' centre, so that the long
wire is cut in two. The copy sits at (133.5, 68.7) um before legalisation.
A second branch net with far loads over 100 ps
(``clkbuf_2_2__f_clk_group3_regs``) clocks u_barrier's edge registers near
the mean and is left as it is. The same commit makes the ECO estimate
edited clock nets on M5, as the clock-tree step does; the platform's
51 ohm/um read the split's parent net, and with it a quarter of the
group0 tree, about 30 ps late for the repair.

The ECO's repair, on extraction and estimates, read the latest port
register at +31.3 ps at SS (+40.4 ps in the same preview without the
split). After the route, sign-off and the clock-balance check of run
``release-6c40210`` read (runs/release.rst, runs/clock_tree_release-6c40210.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - release-f2e2bdb
     - release-6c40210
   * - port registers from their mean, SS (clock-balance)
     - 39.4 ps
     - 30.8 ps
   * - port registers from their mean, FF (clock-balance)
     - 36.8 ps
     - 17.3 ps
   * - port registers from their mean, SS (sign-off, 50 ps)
     - 41.3 ps
     - 32.2 ps
   * - latest port register at SS
     - u_local_in lane counter
     - gen_link[4].u_link.u_ingress.flit_reg[3]
   * - setup at SS, hold at FF
     - +4.6 ps, +3.1 ps
     - +5.4 ps, +3.0 ps

The lane counters moved inside the band; the latest registers are now
those of gen_link[4]'s gated flit clock, 0.8 ps over the specification's
30 ps at SS.

Threshold swaps after the route (run eco-486c297)
-------------------------------------------------

After the ECO's route no wire may change, and no faster twin of the LVT
tree buffers is loaded, so the late end can only be brought in by moving
the mean later. Commit 486c297 adds ``etu_port_swap`` to the ECO's hold
stage: each tree buffer whose port registers all lie at least 10 ps before
the mean is scored by how early they are in sum, and in that order each
takes its RVT twin, which has the LVT cell's pins and outline. A swap stays
only if it narrows the worst distance from the mean over SS and FF and
leaves setup at SS at or above the stage's floor and hold at FF at or above
the lower of its value and the stage's margin; the target is 27 ps
(``ETU_ECO_PORT_TARGET``).

Run ``eco-486c297`` is the hold stage of commit 486c297 on a copy of the
ECO results of run ``release-6c40210`` (before any port swap; the ECO
stage itself is that of commit 6c40210, which commit 486c297 leaves as it
is), followed by the stock finish and GDS, on 6 threads. The hold and
shift swaps found nothing new, since the copy already held them. Of 147
candidates, 18 swaps were kept, and the stage read 28.9 ps, with setup
+5.4 ps at SS and hold +3.0 ps at FF unchanged:

.. list-table::
   :header-rows: 1

   * - buffer taken to RVT
     - its port registers' sum before the mean
     - worst distance after
   * - ``clkbuf_0_gen_link[3].u_link.u_ingress.clock_flit``
     - 920.8 ps
     - 30.5 ps
   * - ``clkbuf_0_gen_link[6].u_link.u_egress.clock_out``
     - 871.1 ps
     - 30.2 ps
   * - ``clkbuf_0_gen_link[7].u_link.u_egress.clock_out``
     - 871.1 ps
     - 29.8 ps
   * - ``clkbuf_0_gen_link[6].u_link.u_ingress.clock_flit``
     - 808.7 ps
     - 29.5 ps
   * - eight buffers of gen_link[2]'s flit clock tree
     - 176 to 237 ps each
     - 29.2 ps
   * - five leaf buffers of u_local_in's and u_local_out's trees
     - 145 to 154 ps each
     - 29.0 ps
   * - ``clkbuf_leaf_8_clk_group3_regs``
     - 27.1 ps
     - 28.9 ps

Each swap moves the mean by well under 1 ps, so the target of 27 ps is out
of reach this way; the stage ends at 28.9 ps, 1.1 ps inside the
specification's 30 ps.

Sign-off of run eco-486c297
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a clone of commit 486c297 holding the base route of run
``release-6c40210`` and the results of this stage, ``make signoff
SIGNOFF_FLOW=`` (the layout as built, without asking whether the flow's
inputs changed) took 18 minutes on 8 threads for the sign-off command and
two checks at a time on 3 threads each, and ended with exit status 0 for
the first time (runs/signoff_eco-486c297.txt):

* the sign-off command gave **SIGNOFF PASS**, 27 groups passing, recorded
  in runs/signoff.csv: setup +5.4 ps at SS (TT +139.6 ps, FF +198.7 ps),
  shift setup +221.2 ps, hold +3.0 ps at FF, +5.6 ps at TT, +3.4 ps at SS
  in both modes (runs/paths_eco-486c297.txt), worst slew 270.8 ps at SS,
  clock-pin slew 43.9 ps at TT, clk_core's port registers within 32.0 ps of
  their mean at SS against its 50 ps, IR 2.18%;
* every project check passed: clock-balance (func trees 11.7 ps, shift
  trees 13.5 ps at SS and 17.0 ps at FF, clk_core's port registers 28.9 ps
  at SS and 16.7 ps at FF; runs/clock_tree_eco-486c297.txt), hold-buffers
  6.89%, ir-func 1.45%, ir-shift 1.26% (runs/ir_eco-486c297.txt),
  slvt-share 0%, capture-timing +142.4 ps, flow-check, the scan, capture,
  BIST and four-state simulations of the final netlist, views and
  views-check.

The release verdict (``--release``) and the self-tests of the simulations
and views were not run on this layout. The layout was built by the working
copy's scripts of commit 486c297 on a copy of the clean-checkout results of
commit 6c40210, not by a clean checkout of commit 486c297; the base route
and the ECO that such a checkout runs are those of commit 6c40210, and run
``release-6c40210`` showed the base route's guides to be byte for byte
those of the earlier release runs.
