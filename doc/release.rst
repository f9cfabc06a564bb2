Release 1.0
===========

Release 1.0 of the ETU is commit f2e2bdb, tagged ``v1.0``. Its layout is
the one that ``make signoff`` built from a clean checkout of that commit
with ``build/`` empty, on 14 threads in 217 minutes, in run
``release-f2e2bdb`` (runs/release.rst). Every figure below comes from that
run unless it names another. The run repeats run ``eco-f107ee6``: the same
final netlist and the same sign-off figures.

Sign-off of the release layout gave **SIGNOFF PASS**, 27 groups passing,
and ``signoff run signoff/etu.toml --release`` on the same checkout then
gave SIGNOFF PASS, 28 groups passing, the record group among them
(runs/release_verdict_release-f2e2bdb.txt). One target of the
specification is not met: clk_core's port registers lie up to 39.4 ps from their mean against 30 ps in
``make clock-balance``, which therefore fails. Sign-off's own limit for
them, 50 ps, passes at 41.3 ps. The item stays open in ``signoff/pending``
after three attempts, with its best figure and what limits it (below).

The tag ``v1.0`` first named commit 9cc91f3, whose clean-checkout run
``release-9cc91f3`` gave SIGNOFF OPEN and a release verdict of SIGNOFF FAIL
on hold (-5.9 ps at FF), slew and one clock pin. The tag was moved to commit
f2e2bdb once that commit's run had passed; commit 9cc91f3 now carries the
tag ``v1.0-rc1``, and its run stays recorded in runs/release.rst.

Signed off
----------

Sign-off groups that pass: size, placement, structure, grid, crossings,
design, equiv, coverage, macros, bench, parasitics, electrical, corners,
slack, lvs, power, ir, routing, gatesim, drc, rtl, mutants, exceptions,
clocks, constrained, sdc and goals; under ``--release`` the record group
passes as well. Lock, frozen, antenna, rebuilt, levels and faults read N/A
(no locked copy beside the clean checkout, nothing frozen, no antenna rules
in the kit, no rebuilt view, no hardened block, no planted fault).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release-f2e2bdb
   * - setup at SS, func and shift, 5% OCV
     - 0 ps or more
     - +4.6 ps (func), +216.7 ps (shift); TT +136.3 ps, FF +194.4 ps
   * - hold, func and shift
     - 0 ps or more
     - +3.1 ps at FF, +5.3 ps at TT, +3.5 ps at SS
   * - slew and capacitance
     - 320 ps, the Liberty limits
     - worst slew 266.9 ps at SS; capacitance met
   * - clock-pin slew
     - 60 ps at TT
     - 43.9 ps
   * - port registers of clk_core, sign-off
     - 50 ps from their mean
     - 41.3 ps
   * - routing, DRC, LVS
     - no marker beyond the stock classes
     - 0 router violations; sign-off routing, drc and lvs pass
   * - static IR drop, sign-off, fed at the bump array
     - 2.4% at 1.0 times
     - 2.18% (15.3 mV)
   * - static IR drop, ``make ir-func`` and ``make ir-shift``
     - 3% at 1.25 times
     - 1.45% (50.1 mW counted) and 1.26% (46.1 mW)
   * - die area
     - at most 25,000 um2
     - 24,996.2 um2
   * - hold buffers
     - under 8% of cell area
     - 6.89% (6,917 cells, 691.7 of 10,035.1 um2)
   * - SLVT cells
     - at most 35%
     - 0%
   * - functional and shift trees, ``make clock-balance``
     - within 20 ps
     - 11.3 ps (func); 13.2 ps at SS and 16.7 ps at FF (shift)
   * - capture-mode timing
     - gate enables met
     - +143.1 ps
   * - scan shift, capture, BIST, four-state on the final netlist
     - as the reference
     - all pass; their self-test sees each fail on a planted fault
   * - bench figures: token latency, record rate, local bus, turnaround
     - 8 cycles, 4 cycles, 256 bits a cycle, reported
     - 8, 4.000, 256.0 and 256.0, 15.5 cycles
   * - line and branch coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100% and 100%, 28 of 30 and 19 of 20
   * - instances without fill
     - about 49,000 synthesized (the plan, corrected)
     - 49,048 synthesized cells, buffers and ties aside; 68,157 placed

The bench, coverage and mutant figures are sign-off's runs inside the
release run, and agree with ``make function`` on commit 8e57cd1. Every
power and IR figure rests on the specification's macro power estimates and
on typical-only macro views, so it is an estimate.

Open
----

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - best figure
     - what limits it
   * - port registers of clk_core, ``make clock-balance``
     - 30 ps from their mean
     - 39.4 ps at SS, 36.8 ps at FF (release-f2e2bdb, extracted)
     - the latest registers are u_local_in's lane counters below five leaf
       buffers that ``clknet_3_5_0_clk_group0_regs`` reaches at about
       120 ps of slew, where the clock-tree step placed them ahead of the
       ECO. Three attempts missed: buffers after the early clock gates
       (run ``release-9cc91f3``, 39.5 ps), double-width clock wires (run
       ``eco-3d199b5``, route stalled: the platform has no double-width
       wire) and copies of the slow clock buffers at their far loads
       (preview only, +47.2 ps; runs/eco_estimates.rst)

The sign-off command holds these registers to its own 50 ps, not to the
specification's 30 ps, so its release verdict does not see this item; ``make signoff`` reports it and
ends with a non-zero status.

After release 1.0
-----------------

The head of main mends three faults of release 1.0 (runs/rtl_repair.rst)
and brings clk_core's port registers within the specification's 30 ps.
``make signoff`` from a clean checkout of commit 718e4f5 signs it off, in
run ``release-718e4f5`` (README, runs/release.rst). No tag names that
commit, so release 1.0 stays the release.

Weaknesses
----------

- The margins of the release layout are small: hold +3.1 ps at FF and
  setup +4.6 ps at SS in func. A flat timing run of a top can read the
  block's internal hold a few ps lower than the block's own sign-off. The
  integration notes (section Timing model) ask the top to check it; the
  block has not been timed inside a top.
- Every power and IR figure is an estimate (see above).

Hand-off
--------

The views of doc/handoff.rst were built from the release layout by ``make
views`` and read back by ``make views-check``, both inside the release run.
The integration notes (doc/integration.rst) and the interface manual
(doc/interface.rst) describe the block as released.

