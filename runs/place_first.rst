First syntheses and the number of design clocks
===============================================

The whole RTL was synthesized and placed twice, at 16 and at 12 design
clocks, with the committed flow (``make place``). The floorplan script sized
each outline from the synthesized cell area at 52% utilization and 2.5 to 1.

.. list-table::
   :header-rows: 1

   * - figure
     - 16 clocks
     - 12 clocks
   * - cells after synthesis
     - 56,168
     - 54,075
   * - flops after synthesis
     - 14,618
     - 13,517
   * - core (um)
     - 252.288 x 100.980
     - 247.104 x 98.820
   * - utilization at the floorplan
     - 51.91%
     - 52.00%
   * - placed instances
     - 61,433
     - 59,352
   * - setup WNS at SS, ideal clocks
     - +57.1 ps
     - +10.8 ps
   * - hold WNS at FF, before hold repair
     - -15.7 ps
     - -15.8 ps

The design is over the planned 49,000 instances at both sizes. Each design
clock costs about 520 placed instances, so 12, the lowest number that the
requirements accept, comes nearest, and ``DESIGN_CLOCKS`` is now 12. The
placed design at 12 clocks is still 10,352 instances (21%) over the plan.
Function was neither padded nor cut. The excess comes from three places,
by the unit counts of the hierarchical synthesis at 16 clocks:

* each link's egress queue is held in flops, about 1,830 cells a link against
  the plan's 1,800 for the whole link;
* the configuration register file keeps the shadow clock table in flops that
  need an inverter each, because the scan flop has only an inverted output
  (7,757 cells against 3,500 planned);
* the flop count is 13,517 against the 11,000 planned.

Timing at placement is within the 5% bound of the specification (no worse
than -50 ps) at both sizes. The hold misses are left to hold repair after
the clock tree.

Global route of the 16-clock placement finished with no overflow. The most
used layers were M2 (41.9%), M3 (36.6%), M6 (35.2%) and M4 (34.4%). The
12-clock placement stopped in global route with this message, which has not
yet been diagnosed::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (265, 145) usage=65535 limit=3300

The project's IR script on the 12-clock placement, with the widened M8 and M9
straps and the default activity that ``doc/checks.rst`` states (no workload
activity yet), gave 1.52% on VDD at 1.25 times the functional power and
1.30% at 1.25 times the shift power, against 3%. The SLVT share is 0%,
because synthesis and repair so far used LVT only. ``make flow-check`` passed
on the 12-clock placement with 16 chains of 843 and 844 flops, and the early
sign-off run passed lock, placement, constrained, exceptions and sdc.
