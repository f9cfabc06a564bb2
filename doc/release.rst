Release 1.0
===========

Release 1.0 of the ETU is commit 9cc91f3, tagged ``v1.0``. Its layout is
the one that ``make signoff`` built from a clean checkout of that commit
with ``build/`` empty, in run ``release-9cc91f3`` (runs/release.rst). Every
figure below comes from that run unless it names another.

The release is not signed off. ``make signoff`` gave SIGNOFF OPEN: every
failing item is listed in ``signoff/pending``. ``signoff run
signoff/etu.toml --release``, which allows no open item, gave SIGNOFF FAIL
(25 groups pass; slack, clocks and electrical fail on their open items). The
open items stay open with their best figure and what limits them; the
attempts at each are recorded in runs/route_second.rst and runs/release.rst.

Passed
------

Sign-off groups that pass: size, placement, structure, grid, crossings,
design, equiv, parasitics, corners, lvs, coverage, macros, power, bench,
gatesim, ir, routing, drc, rtl, mutants, constrained, exceptions, sdc and
goals; under ``--release`` the record group passes as well.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release-9cc91f3
   * - setup at SS, func and shift, 5% OCV
     - 0 ps or more
     - +5.5 ps (func), +265.8 ps (shift)
   * - routing, DRC, LVS
     - no marker beyond the stock classes
     - 0 router violations; sign-off routing, drc and lvs pass
   * - static IR drop, sign-off, fed at the bump array
     - 2.4% at 1.0 times
     - 2.19% (15.3 mV)
   * - static IR drop, ``make ir-func`` and ``make ir-shift``
     - 3% at 1.25 times
     - 1.45% (50.1 mW counted) and 1.26% (46.1 mW)
   * - port registers of clk_core, sign-off
     - 50 ps from their mean
     - 41.4 ps
   * - die area
     - at most 25,000 um2
     - 24,996.2 um2
   * - hold buffers
     - under 8% of cell area
     - 6.97%
   * - SLVT cells
     - at most 35%
     - 0%
   * - functional trees, ``make clock-balance``
     - within 20 ps
     - 11.1 ps
   * - capture-mode timing
     - gate enables met
     - +142.6 ps
   * - scan shift, capture, BIST, four-state on the final netlist
     - as the reference
     - all pass
   * - bench figures: token latency, record rate, local bus, turnaround
     - 8 cycles, 4 cycles, 256 bits a cycle, reported
     - 8, 4.000, 256.0 and 256.0, 15.5 cycles
   * - line and branch coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100% and 100%, 28 of 30 and 19 of 20

Open
----

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - best figure
     - what limits it
   * - hold at FF and TT, func and shift
     - 0 ps or more
     - -5.9 ps at FF on 2 endpoints, -0.4 ps at TT on 1 (release-9cc91f3)
     - one SI path in ``u_config`` with 57 ps between its launch and capture
       clocks; the ECO's detailed route moves the wires of about 24,000
       nets after its repair
   * - slew
     - 320 ps
     - 3 pins, worst 345.8 ps at SS (release-9cc91f3)
     - the input wire of one scan-input hold cell and two logic pins
   * - clock-pin slew
     - 60 ps at TT
     - 73.6 ps on one pin (release-9cc91f3); 60.8 ps before the ECO
     - the wire to the far pin of one leaf net
   * - shift trees, ``make clock-balance``
     - within 20 ps
     - 59.0 ps at SS (release-9cc91f3); 9.3 ps in run eco-db2bcb7
     - the ECO's shift trim counts 25 ps a buffer where one adds 37 to 40 ps
   * - port registers, ``make clock-balance``
     - 30 ps from their mean
     - 39.5 ps (release-9cc91f3)
     - core0's tree spreads its own registers over 64 ps

Hand-off
--------

The views of doc/handoff.rst were built from the release layout by ``make
views`` and read back by ``make views-check``, both inside the release run.
The integration notes (doc/integration.rst) and the interface manual
(doc/interface.rst) describe the block as released.

After release 1.0
-----------------

Run ``eco-f107ee6`` is the ECO stage of commit f107ee6 on a copy of the
release's base route; no flow input ahead of the ECO has changed since
commit 9cc91f3. Signed off at commit a24bc42, whose ``signoff/pending``
holds no sign-off row, it gives SIGNOFF PASS, 27 groups passing: setup
+4.6 ps at SS and hold +3.1 ps at FF in func and shift, slew at most
266.9 ps, clock-pin slew at most 43.9 ps (runs/eco_estimates.rst,
runs/signoff_eco-f107ee6.txt). Of the open items above, hold, slew, the
clock pin and the shift trees (13.2 ps at SS, 16.7 ps at FF) are met
there. The port registers read 39.4 ps against 30 ps and stay open after
three attempts. ``signoff run signoff/etu.toml --release`` on that layout
gives SIGNOFF PASS, 28 groups passing
(runs/release_verdict_eco-f107ee6.txt). It is still not a release: no
clean-checkout ``make signoff`` has been run of its commit, and no tag
names it.
