ETU project checks
==================

Design
------

Five targets of the ETU specification (Budgets) are not measured by the
sign-off command: static IR drop at 1.25 times the power in functional and
shift mode, the share of SLVT cells, the area of hold buffers, and the balance
of the five phase trees. Each is measured by a script of the project on a
database of the flow, run by a make target in ``scripts/checks.mk``. Every
script prints its own lines and then exactly one verdict line::

   <target>: PASS|FAIL <figure> <limit>

and exits with 1 on ``FAIL``. A check that cannot run, because its database,
a library, a net, a macro, a report section or a figure is missing, prints
``n/a`` as its figure, says why on the line before, and fails. The tool log is
kept in ``build/checks/<target>.log`` and the report in
``build/checks/<target>/<target>.rpt``. Each report names the database with its
SHA-1 and time, so that a figure can be traced to the layout it came from.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - database (make variable, default)
     - limit
   * - ``ir-func``
     - ``scripts/ir_drop.tcl``
     - ``IR_DB``, the newest of ``6_final``, ``5_route``, ``4_cts`` and
       ``3_place``
     - 3% (``IR_LIMIT``) at 1.25 times (``IR_SCALE``)
   * - ``ir-shift``
     - ``scripts/ir_drop.tcl``
     - ``IR_DB``, as above
     - 3% at 1.25 times
   * - ``slvt-share``
     - ``scripts/slvt_share.tcl``
     - ``SLVT_DB``, as above
     - at most 35% (``SLVT_LIMIT``)
   * - ``hold-buffers``
     - ``scripts/hold_buffers.tcl``
     - ``HOLD_DB``, the newest of ``6_final``, ``5_route`` and ``4_cts``
     - under 8% (``HOLD_LIMIT``)
   * - ``clock-balance``
     - ``scripts/clock_balance.tcl``
     - ``CLOCK_DB``, as for ``HOLD_DB``
     - 20 ps between roots (``CLOCK_ROOT_LIMIT``), 30 ps at port registers
       (``CLOCK_PORT_LIMIT``)

The databases are read from ``build/flow/results/asap7/etu/base`` and never
written. The targets run as ``make -f scripts/checks.mk <target>`` and use
three threads (``CHECKS_THREADS``). ``make -f scripts/checks.mk checks`` runs
all five.

Static IR drop
--------------

``ir-func`` and ``ir-shift`` solve the VDD and VSS grids of the database with
PDNSim (``analyze_power_grid``) at the power of one mode and report the worst
drop that an instance sees on each rail. Static drop is linear in current, so
the grid is solved at 1.0 times the power and the drop is multiplied by 1.25.
The limit of 3% of 0.7 V is 21 mV at 1.25 times, which is 16.8 mV (2.4%) at
1.0 times, the bar that sign-off applies to its own figure.

Power
~~~~~

Instance power is OpenSTA's at the typical corner (TT libraries of every
flavour, 0.7 V), with the mode's SDC and placement parasitics. On top of its
Liberty power each ``fakeregfile_128x64`` gets 3 mW and each
``fakeram_256x64`` 4 mW, as the specification gives for IR analysis. They are
set with ``set_pdnsim_inst_power``, which in this OpenROAD adds to the power
that OpenSTA gives the instance (a run with the macros set to zero left the
drop unchanged). PDNSim's own total in its log therefore leaves out the
macros' Liberty power, and the report gives the true total.

With ``IR_ACTIVITY`` set to a VCD or SAIF file of the workload run (scope
``IR_SCOPE``, default ``etu_tb/dut``), the activity is read from it. Pins that
the file does not cover keep OpenSTA's defaults, and the annotation summary is
written to ``<mode>.power.rpt``. Without a file the activity is set as follows.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - inputs
     - other nets
   * - func
     - ``clk_core`` at 1 GHz and ``clk_cfg`` at 500 MHz, from ``func.sdc``
     - ``link*`` and ``local_*`` inputs 0.5 a cycle (a new random flit on
       every bus each cycle), every other input still
     - propagated by OpenSTA through logic and registers
   * - shift
     - ``scan_clk0`` to ``scan_clk3`` at 200 MHz, from ``shift.sdc``, with
       the functional clocks stopped
     - ``scan_in`` 0.5 a shift cycle, every other input still
     - the output of every scan flop (``SDFH*``) 0.5 a shift cycle, and the
       logic behind it propagated by OpenSTA

OpenSTA gives a gated clock the full activity of its clock, so clock gating
saves nothing here. In shift the SRAMs are idle, so their 32 mW of estimates
make the shift figure conservative. Static drop takes the average current,
which the stagger of the four shift clocks does not change.

Feeds and resistance
~~~~~~~~~~~~~~~~~~~~

The bumps are at 25 + 50i um in x and 25 + 50j um in y from the die origin,
VDD where i + j is even and VSS elsewhere. Every bump whose centre lies on the
die feeds its rail through a 16 um square pad (``IR_PAD``): each M9 node of
the rail under the pad is held at the supply. The script first checks that
every bump of a rail has an M9 strap of that rail under its pad, and fails
otherwise, because PDNSim would quietly move a feed that finds no strap to the
nearest node it can find.

The platform gives M8 and M9 no resistance. They are set to 8.4e-3 and 8.9e-3
per um with ``set_layer_rc``, which at the layers' 40 nm width is 0.336 and
0.356 ohm per square. Sign-off takes 0.4 ohm per square for both, so its
figure on the same grid comes out a little higher (see Results). The other
layers and vias are the platform's.

Supply connections
~~~~~~~~~~~~~~~~~~

Cells that the flow adds after the grid is built have open supply pins until
``global_connect`` runs. The script runs it in memory, never in the database,
reports how many instances it connected, and then fails if any instance with
a supply pin still has no node on a rail, since such an instance would draw no
current.

SLVT share
----------

``slvt-share`` counts the standard cells whose master ends in ``_SL`` and
divides by all standard cells. Macros, tap cells, endcaps, fill and decap are
left out. Tie cells are counted. A cell of no known flavour (``_L``, ``_R``,
``_SL`` or ``_SRAM``) fails the check. The count is taken on the placed or a
later database, because synthesis maps to LVT only and repair alone swaps in
SLVT.

Hold buffers
------------

``hold-buffers`` sums the area of the hold buffers and divides by the area of
the standard cells, macros, taps, endcaps, fill and decap left out as in
sign-off's cell area. A hold buffer is an instance that ``repair_timing
-hold`` inserted: its name is ``hold`` and a number, with no hierarchy
prefix, and its master is a buffer (``BUF*``) or delay cell (``HB*``). The
name was read from the flow's own clock-tree stage on the small case below,
where all 13 inserted buffers were ``hold1`` to ``hold13`` (``BUFx2``). An
instance so named that is not a buffer is listed in the report and not
counted. A database with no clock tree and no hold buffer fails, since no
repair has run on it yet.

Clock balance
-------------

``clock-balance`` reads the database in one session per corner (SS, then FF,
the libraries of every flavour with the macros' typical views), because
OpenSTA mixes corners in a clock's latency when several are loaded. The mode's
SDC (``CLOCK_SDC``, default ``constraints/func.sdc``) is read and the clocks
are propagated, with placement parasitics. OpenSTA passes no clock edge
through an ICG whose enable is held at 1, so with ``test_mode`` held low the
capture gates would stop every clock. As in the flow, ``test_mode`` and
``scan_en`` are therefore left free. The functional SDC defines no shift
clock, so the muxes still pass only ``clk_core`` and ``clk_cfg``.

From the output of each mux cell (``u_clock_mux_core0.u_cell`` to
``u_clock_mux_core3.u_cell`` and ``u_clock_mux_cfg.u_cell``) the script
follows the clock nets through buffers, inverters and clock gates to clock
pins. At each register clock pin it takes the arrival of the rising edge from
the clock port, midway between early and late. A tree's insertion delay is the
mean over its registers. The SRAM clock pins are counted apart and left out of
the mean, because they are hung on the tree about 50 ps early on purpose. The
first figure is the spread of the five means, at most 20 ps at each corner.

The port registers are those that capture from an input or launch to an
output matching ``CLOCK_PORTS`` (``link*``, ``local_*`` and ``cfg_*``). For
each clock the mean of their arrivals is taken, and the second figure is the
register furthest from it, at most 30 ps at each corner. Sign-off's clock
check holds the final layout to the same rule. This check gives the figure
from the first clock-tree database on, before the final layout exists.

A database without clock-tree buffers (``clkbuf_*``) fails.

Self-test
---------

``make -f scripts/checks.mk checks-selftest`` runs every check on inputs that
must fail and on some that must pass, and fails itself on any other verdict or
on a failure without the expected message. The ETU flow has no clock-tree
database yet, so the tree checks use a small block of ``tests/cases``
(``clock_tiny.v``): the same five clock muxes, one register group of 48 flops
under each core mux and 24 under the configuration mux, taken through the
stock flow to the clock tree with a hold margin of 25 ps so that hold buffers
appear. The IR cases use the ETU's placed database.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected
   * - ``ir-missing``
     - a database that does not exist
     - ``FAIL``, cannot read database
   * - ``ir-no-m9``
     - the placed database with its VDD straps on M9 removed
       (``tests/cases/strip_m9.tcl``)
     - ``FAIL``, no M9 strap of VDD under a bump
   * - ``ir-func-limit``, ``ir-shift-limit``
     - the placed database against a limit of 0.1%
     - ``FAIL`` with the figure
   * - ``slvt-tiny``
     - the small block at the clock tree
     - ``PASS``
   * - ``slvt-swapped``
     - the same with every cell swapped to SLVT (``tests/cases/swap_slvt.tcl``)
     - ``FAIL`` at 100%
   * - ``hold-tiny``
     - the small block at the clock tree
     - ``PASS``
   * - ``hold-limit``
     - the same against a limit of 0.5%
     - ``FAIL`` with the figure
   * - ``hold-placed``
     - the small block at placement
     - ``FAIL``, no clock tree or repair
   * - ``clock-core``
     - the small block at the clock tree, the four core roots
     - ``PASS``
   * - ``clock-cfg``
     - the same with all five roots
     - ``FAIL``, the configuration tree is 85 ps early
   * - ``clock-placed``
     - the small block at placement
     - ``FAIL``, no clock tree

Results
-------

The ETU databases come from the flow's placeholder netlist, not from the RTL:
a stand-in with the ETU's exact ports, the ten macros under their final
instance names, the clock muxes and capture gates, and 11,676 scan flops in
random logic, 52,797 instances in all. No workload VCD exists yet, so the
activity is the default above, and the placed database has no clock tree, so
its clock nets are ideal and carry no tree buffers. Every IR figure is an
estimate, because both macros have a typical view only.

.. list-table::
   :header-rows: 1

   * - target
     - database
     - power
     - figure
     - verdict
   * - ``ir-func``
     - ETU ``3_place.odb`` (SHA-1 ``f0e889c8``)
     - 20.80 mW of cells and 32 mW of macro estimates
     - VDD 18.86 mV at 1.0 times and 23.57 mV (3.37%) at 1.25 times, VSS
       15.61 and 19.51 mV (2.79%)
     - FAIL
   * - ``ir-shift``
     - ETU ``3_place.odb`` (``f0e889c8``)
     - 14.34 mW of cells and 32 mW of macro estimates
     - VDD 15.65 and 19.57 mV (2.80%), VSS 14.51 and 18.14 mV (2.59%)
     - PASS
   * - ``slvt-share``
     - ETU ``3_place.odb`` (``f0e889c8``)
     -
     - 0 of 48,560 cells (0.00%)
     - PASS
   * - ``hold-buffers``
     - small block ``4_cts.odb`` (``f08e6542``)
     -
     - 13 buffers, 0.95 of 119.99 um2 (0.79%)
     - PASS
   * - ``clock-balance``
     - small block ``4_cts.odb`` (``f08e6542``)
     -
     - four core roots 4.3 ps apart and port registers within 3.8 ps, with
       the configuration root added 85.0 ps
     - PASS, FAIL

The worst functional drop on VDD sits at the pins of the link 0 frame buffer
(15.95, 67.54 um), 42 um up its M9 strap from the nearest VDD bump, and on
VSS at the link 3 frame buffer. The placed database has 2,822 instances, the
buffers that placement added, with open supply pins. The checks connect them
in memory, but sign-off's grid check will find them in the database until the
flow runs ``global_connect`` after placement.

``hold-buffers`` and ``clock-balance`` have not run on an ETU database,
because the flow has not yet built a clock tree. Run on the placed database
they fail as they must, with no clock tree. Their traversal was tried on the
placed ETU database with the tree check taken out: it found all 11,676
registers under the five muxes and the 88 configuration port registers in 34 s
for both corners. The VCD path of the IR check was run once on a synthetic
VCD of three ports, which it annotated, and has not met a workload file.

Grid sizing at placement
------------------------

At 1.0 times the worst drop of the grid as built is 18.86 mV (2.69%), over
the 2.4% bar, so the grid was varied on copies of the placed database, with
the floorplan's pdn script changed only in its M8 and M9 straps and the same
placement and power (52.8 mW). M8 and M9 carry no signals, so straps there
cost no routing. Both layers allow 2.0 um at most and need 1.0 um between
wide straps.

.. list-table::
   :header-rows: 1

   * - M8 straps
     - M9 straps
     - VDD mV at 1.0 times
     - VSS mV at 1.0 times
   * - 1.6 um, VDD and VSS alternating every 5 um (as built)
     - 1.6 um, one pair 8 um apart at each bump column (as built)
     - 18.86 (20.47 at sign-off's resistance)
     - 15.61
   * - as built
     - 1.6 um, alternating every 5 um
     - 13.42
     - 11.99
   * - 2.0 um, alternating every 5 um
     - 2.0 um, alternating every 5 um
     - 11.39
     - 10.23
   * - 2.0 um, alternating every 4 um
     - 2.0 um, alternating every 4 um
     - 9.49
     - 8.77
   * - as built
     - 2.0 um, alternating every 3 um
     - 10.03
     - 8.62
   * - 2.0 um, alternating every 3 um
     - 2.0 um, alternating every 3 um
     - 7.95 (8.38 at sign-off's resistance)
     - 7.82
   * - the 3 um straps with no resistance
     - the 3 um straps with no resistance
     - 4.90
     - 5.84

The drop of the grid as built lies mostly in M8 and M9. Each rail has one M9
strap every 50 um, fed only at the one bump of that rail in its column, so a
cell 40 um up the strap is fed through about 26 squares of M9. Making any one
of M7, M8 or M9 ideal takes the VDD drop from 18.86 to between 6.6 and 8.3 mV.

The grid should therefore be built with both M8 and M9 at 2.0 um, VDD and VSS
alternating every 3 um (6 um for each rail), and every M9 strap joined to
every M8 strap of its rail. Each bump then lands on two or three straps of
its own net. On this netlist that gives 7.95 mV on VDD at 1.0 times. The
power that sign-off will count on the real netlist is expected near 90 mW:
about 35 mW of logic, the 32 mW of macro estimates and the macros' Liberty
clock power. Scaled to 90 mW the drop is about 13.6 mV (1.9%), or 17.0 mV
(2.4%) at 1.25 times, against 16.8 and 21 mV. Straps every 4 um would give
16.2 mV at 90 mW, too close to the bar. Straps of 2.0 um exceed 1.805 um, so
each via to them needs at least two cuts, which the via arrays give. About
5 mV of the remainder lies in M1 to M7 near the west edge, where the clock
muxes sit. The figures must be taken again on the RTL netlist with a clock
tree and the workload's activity.
