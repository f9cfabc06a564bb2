Runs
====

Each row is one flow run of the full-size design. Setup and hold are the
flow's own figures at the slow and fast corners with 5% derates and the
specified uncertainty: before the clock tree with ideal clocks, at the clock
tree with placement parasitics, and for a routed run sign-off's own figures
with extracted parasitics. Overflow is the global-route total.

.. list-table::
   :header-rows: 1

   * - run
     - clocks
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - standard-cell area (um2)
     - placed instances
   * - ``place-n16``
     - 16
     - global route
     - +57.1
     - 0
     - -15.7
     - 0
     - not routed
     - 9,616.6
     - 61,433
   * - ``place-n12``
     - 12
     - detailed placement; global route stopped (GRT-0228)
     - +10.8
     - 0
     - -15.8
     - not measured
     - not routed
     - 9,099.9
     - 59,352

   * - ``ci-cf531ce``
     - 12
     - detailed placement (CI run on a clean clone)
     - +18.9
     - 0
     - -15.7
     - not measured
     - not routed
     - not read
     - 59,774
   * - ``cts-trial``
     - 12
     - clock trees, three attempts on the RTL of cf531ce
     - -27.7
     - -42.7
     - +1.7
     - not routed
     - not routed
     - 10,233.0
     - not read
   * - ``route-c188119``
     - 12
     - GDS and the whole sign-off
     - -50.7
     - -1,493
     - -6.0
     - 0
     - 0 (router); sign-off drc passes
     - 10,106.9
     - 68,674
   * - ``cts-3856d49``
     - 12
     - clock trees, with the enable fix
     - -8.4
     - -19.0
     - -16.5
     - not routed
     - not routed
     - not read
     - not read
   * - ``route-a644eb6``
     - 12
     - detailed route and sign-off before the ECO
     - +1.7
     - 0
     - -46.6 (shift SS, scan_in); -2.1 (func FF)
     - 0
     - 0 (router); sign-off drc passes
     - 9,987.3
     - 67,700
   * - ``eco-db2bcb7``
     - 12
     - ECO on the route of ``route-a644eb6``: repair, full detailed route, finish and sign-off
     - +12.2
     - 0
     - -15.0 (func and shift SS); -11.3 (FF)
     - 0 (incremental)
     - 0 (router); sign-off lvs misses 13 M2 shapes in the GDS
     - 10,186.8
     - 69,655
   * - ``eco-f795e8c``
     - 12
     - ECO on the route of ``route-a644eb6``: tree and port-register trims, repair, detailed route from the base route's wires, finish and sign-off
     - -0.7
     - -0.7
     - -7.9 (FF); -2.4 (TT); +1.4 (SS)
     - 0 (incremental)
     - 0 (router); sign-off routing, drc and lvs pass
     - 10,041.1
     - 68,228
   * - ``release-9cc91f3``
     - 12
     - ``make signoff`` from a clean checkout on 14 threads: the whole flow with the ECO stage, sign-off and every project check (the base route equals ``route-a644eb6``)
     - +5.5
     - 0
     - -5.9 (FF); -0.4 (TT); +3.4 (SS)
     - 0 (incremental)
     - 0 (router); sign-off routing, drc and lvs pass
     - 10,041.1
     - 68,228
   * - ``eco-f5a88a9``
     - 12
     - ECO on the base route of ``release-9cc91f3``: changed nets on placement estimates, hold after setup, a leaf copy for u_merge.commit_waiting; finish and sign-off
     - -0.04
     - -0.04
     - -2.3 (FF); +3.5 (SS)
     - 0 (incremental)
     - 0 (router); sign-off routing, drc and lvs pass
     - 10,049.8
     - not read
   * - ``eco-f107ee6``
     - 12
     - ECO on the base route of ``release-9cc91f3`` with scan-input repeaters and the port budgets read again, then the hold stage's RVT swaps; finish and sign-off (SIGNOFF PASS at commit a24bc42)
     - +4.6
     - 0
     - +3.1 (FF); +5.3 (TT); +3.5 (SS)
     - 0 (incremental)
     - 0 (router); sign-off routing, drc and lvs pass
     - 10,035.1
     - 68,157
   * - ``release-f2e2bdb``
     - 12
     - ``make signoff`` from a clean checkout of commit f2e2bdb on 14 threads, release 1.0: the whole flow with the ECO and hold stages, sign-off (SIGNOFF PASS) and every project check; the same final netlist and sign-off figures as ``eco-f107ee6``
     - +4.6
     - 0
     - +3.1 (FF); +5.3 (TT); +3.5 (SS)
     - 0 (incremental)
     - 0 (router); sign-off routing, drc and lvs pass
     - 10,035.1
     - 68,157

   * - ``release-6c40210``
     - 12
     - ``make signoff`` from a clean checkout of commit 6c40210 on 14 threads, with the ECO's branch split: sign-off SIGNOFF PASS, release verdict SIGNOFF PASS; every project check but clock-balance (port registers 30.8 ps against 30 ps)
     - +5.4
     - 0
     - +3.0 (FF); +5.9 (TT); +3.4 (SS)
     - 0 (incremental)
     - 0 (router); sign-off routing, drc and lvs pass
     - 10,034.9
     - not counted
   * - ``eco-486c297``
     - 12
     - the hold stage of commit 486c297 (port-register swaps) on the ECO result of ``release-6c40210``, finish and GDS; ``make signoff SIGNOFF_FLOW=``: SIGNOFF PASS and every project check (port registers 28.9 ps)
     - +5.4
     - 0
     - +3.0 (FF); +5.6 (TT); +3.4 (SS)
     - 0 (incremental)
     - 0 (router); sign-off routing, drc and lvs pass
     - 10,034.9
     - not counted
   * - ``release-3d6b8cb``
     - 12
     - ``make signoff`` from a clean checkout of commit 3d6b8cb on 14 threads (RTL repair, phase groups by flop count); sign-off on commit e499fa4
     - +2.5
     - 0
     - +3.0 (FF); +12.3 (SS)
     - 0
     - 0 (router); sign-off routing, drc and lvs pass; sign-off ir fails (2.47%)
     - 10,169.0
     - not read
   * - ``eco-3ee8794``
     - 12
     - the ECO of commit 3ee8794 on the base route of ``release-3d6b8cb``, then ``make signoff`` on 14 threads
     - +2.7
     - 0
     - -7.3 (FF); +1.0 (TT); +5.0 (SS)
     - not printed (incremental; no congestion report written)
     - 0 (router); sign-off routing, drc, lvs and ir pass
     - 10,210.0
     - 65,941
   * - ``trim-2f76353``
     - 12
     - the trim stage of commit 2f76353 on the layout of ``eco-3ee8794``, then ``make signoff`` on 14 threads
     - +2.7
     - 0
     - +1.3 (FF); +6.0 (TT); +5.0 (SS)
     - as ``eco-3ee8794`` (no wire changed)
     - 0 (router); sign-off routing, drc, lvs and ir pass
     - 10,210.0
     - 65,941
   * - ``eco-4a0429f``
     - 12
     - the ECO of commit 4a0429f (useful skew taken out) on the base route of ``release-3d6b8cb``, ``make eco`` on 14 threads; not signed off
     - -31.2 (the ECO's own extraction)
     - -682.5
     - -10.1 (FF, the ECO's own extraction)
     - not printed (incremental)
     - 0 (router)
     - not read
     - not read
   * - ``hold-732b65a``
     - 12
     - the hold and trim stages of commit 732b65a on the ECO route of ``eco-3ee8794``, then ``make signoff SIGNOFF_FLOW=`` at commit 6116b4a
     - +1.2
     - 0
     - +1.3 (FF); +5.6 (TT); +5.0 (SS)
     - as ``eco-3ee8794`` (no wire changed)
     - 0 (router); sign-off routing, drc, lvs and ir pass
     - 10,210.0
     - 65,941
   * - ``eco-7794d81``
     - 12
     - the ECO of commit 7794d81 (useful skew taken out, high-fanout nets split) on the base route of ``release-3d6b8cb``, ``make gds`` on 14 threads; not signed off
     - -6.1 (the ECO's own extraction; -13.7 with the port budgets read again)
     - -61.3
     - -16.2 (FF, the ECO's own extraction)
     - not printed (incremental)
     - 0 (router)
     - not read
     - not read
   * - ``hold-1b97918``
     - 12
     - the hold stage of commit e369ac3 and the trim, finish and GDS stages of commit 1b97918 on the ECO route of ``eco-7794d81``, then ``make signoff SIGNOFF_FLOW=`` at commit 1b97918
     - +0.7
     - 0
     - +3.1 (FF); +4.8 (TT); +3.3 (SS)
     - as ``eco-7794d81`` (no wire changed)
     - 0 (router); sign-off routing, drc, lvs and ir pass
     - 10,211.5
     - 65,962 (the final DEF without fill, decap and tap cells)
   * - ``release-718e4f5``
     - 12
     - ``make signoff`` from a clean checkout of commit 718e4f5 on 14 threads: the flow with the ECO, hold and trim stages, sign-off (SIGNOFF PASS) and every project check; the same layout as ``hold-1b97918``
     - +0.7
     - 0
     - +3.1 (FF); +4.8 (TT); +3.3 (SS)
     - 0 at the base route
     - 0 (router); sign-off routing, drc, lvs and ir pass
     - 10,211.5
     - 65,962 (the final DEF without fill, decap and tap cells)

Records
-------

* ``place-n16`` and ``place-n12``: the first syntheses of the whole RTL and
  the choice of ``DESIGN_CLOCKS`` (``runs/place_first.rst``).
* ``cts-trial``: the settings of the clock-tree stage (``runs/cts_first.rst``).
* ``route-c188119`` and ``cts-3856d49``: the first routed layout and its
  sign-off, and the enable fix that its setup misses asked for
  (``runs/route_first.rst``).
* ``route-a644eb6``: the second routed layout, with the enable fix, the
  clock trees balanced from the muxes, and the ECO runs on it:
  ``eco-db2bcb7`` with the six before it, and ``eco-f795e8c`` with the two
  stopped runs before it (``runs/route_second.rst``).
* ``release-9cc91f3``: ``make signoff`` from a clean checkout of commit
  9cc91f3, its release verdict (SIGNOFF FAIL), and what the ECO's layout
  shows of the items it left open (``runs/release.rst``).
* ``eco-6a0a48b``: the ECO with pin access after the incremental global
  route, in two rounds, stopped after two hours in its first round's
  detailed route; what it showed of the route and of the clock nets that
  the wide rule takes (``runs/eco_incremental.rst``).
* ``eco-3d199b5``: the one-round ECO with a double-width rule for slow
  clock wires and the measured shift balance, on the base route of
  ``release-9cc91f3``; its detailed route stalled near 100 violations and was stopped
  (``runs/eco_wide.rst``).
* ``eco-f5a88a9`` and ``eco-f107ee6``: the ECO with changed nets read on
  placement estimates, then scan-input repeaters, port budgets read again
  and a stage after the route that mends hold and the shift trees' balance
  by threshold swaps; the second is the layout signed off at SIGNOFF PASS
  (``runs/eco_estimates.rst``).
* ``release-f2e2bdb``: ``make signoff`` from a clean checkout of commit
  f2e2bdb, release 1.0, and its release verdict (``runs/release.rst``).
* ``release-718e4f5``: ``make signoff`` from a clean checkout of commit
  718e4f5, which signs off the head of main (``runs/release.rst``).
* ``release-3d6b8cb``: the RTL repair and the phase groups by flop count
  (``runs/rtl_repair.rst``, ``runs/release.rst``).
* ``eco-3ee8794``, with three ECO runs of earlier commits stopped before
  the end of their route: the ECO changes for sign-off's drop and clock
  slew and the project's clock balance on the base route of
  ``release-3d6b8cb``, and ``trim-2f76353``, the stage after the ECO that
  mends its hold misses by threshold swaps; ``eco-4a0429f``, the ECO
  without the barrier's useful skew, and ``hold-732b65a``, the hold stage
  that balances the clock trees of both modes, on the ECO route of
  ``eco-3ee8794``; ``eco-7794d81``, the ECO without the useful skew and
  with high-fanout nets split, and ``hold-1b97918``, the hold stage that
  delays the clocks of the worst setup endpoints and moves the port
  registers' mean, on its route, which passes every project check
  (``runs/eco_balance.rst``).
* ``release-6c40210`` and ``eco-486c297``: the ECO's branch split for the
  late port registers, from a clean checkout, and the threshold swaps of
  the hold stage that bring them within the specification's 30 ps
  (``runs/release.rst``, ``runs/eco_port.rst``).
