Runs
====

Each row is one flow run of the full-size design. Setup and hold are the
flow's own figures at the slow and fast corners with 5% derates and the
specified uncertainty, before the clock tree (ideal clocks). Overflow is the
global-route total. No run has reached detailed routing, so there is no DRC
count yet.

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

Records
-------

* ``place-n16`` and ``place-n12``: the first syntheses of the whole RTL and
  the choice of ``DESIGN_CLOCKS`` (``runs/place_first.rst``).
