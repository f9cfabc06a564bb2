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
     - 20 ps between roots in each mode (``CLOCK_ROOT_LIMIT``), 30 ps at
       port registers in func (``CLOCK_PORT_LIMIT``)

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

Each run also draws the drop of both rails at 1.25 times into
``build/checks/ir-func/func.map.png`` or ``build/checks/ir-shift/shift.map.png``
(``scripts/ir_map.py``). The die is shown in 1 um tiles, each coloured by the
worst instance in it, with the feed pads and the worst instance marked. A
voltage file that cannot be read or parsed fails the check. ``ir-map`` redraws
a map from the files of an earlier run (``IR_MAP_MODE``, ``IR_MAP_IN``) into
``build/checks/ir-map``.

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

``ir-func`` reads the activity of the bench's workload run from a VCD
(``IR_ACTIVITY``, scope ``IR_SCOPE``). ``make power-vcd`` builds the bench
with the wrapper ``tb/etu_tb_vcd.sv``, which only adds a dump of the design,
and runs ``+test=workload +seed=1``; the sign-off command never reads the
wrapper. The dump is of the RTL, so only the names that the flat netlist keeps
are annotated. On the first clock-tree database these were 1,766 pins, the
ports among them, and OpenSTA propagated the rest from them. The annotation
summary is written to ``<mode>.power.rpt``. With ``IR_ACTIVITY`` empty, and in
shift, the activity is set as follows.

Both modes read their SDC with ``::etu_test_pins_free`` set, so that
``test_mode`` and ``scan_en`` keep no constant. OpenSTA passes no clock edge
through a clock gate whose enable or test enable is held at 1, and the clock
trees behind the gates would otherwise draw no power. ``func`` holds
``scan_en`` low again afterwards.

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

``clock-balance`` measures the clock arrival at the registers under each of
the five clock muxes in both modes. The functional mode reads ``CLOCK_SDC``
(default ``constraints/func.sdc``) and the shift mode ``CLOCK_SHIFT_SDC``
(default ``constraints/shift.sdc``). Each mode is read at each corner in a
session of its own (SS, then FF, the libraries of every flavour with the
macros' typical views), because OpenSTA mixes corners in a clock's latency
when several are loaded, and the two SDCs cannot share a session. The clocks
are propagated. A routed database is extracted once with the flow's rules
(``rcx_patterns.rules``) and every session reads that SPEF, while an unrouted
one is timed with placement parasitics. On the routed layout of run
``route-a644eb6`` the placement parasitics had put the functional trees
16.5 ps apart, where the extraction puts them 43.2 ps apart. OpenSTA passes no clock edge
through an ICG whose enable is held at 1, so with ``test_mode`` held the
capture gates or the clock gates would stop the clocks. As in the flow, both
SDCs are read with ``::etu_test_pins_free`` set and ``test_mode`` and
``scan_en`` are left free. Each SDC defines only its own clocks, so the muxes
pass ``clk_core`` and ``clk_cfg`` in func and ``scan_clk0`` to ``scan_clk3``
in shift.

From the output of each mux cell (``u_clock_mux_core0.u_cell`` to
``u_clock_mux_core3.u_cell`` and ``u_clock_mux_cfg.u_cell``) the script
follows the clock nets through buffers, inverters and clock gates to clock
pins. At each register clock pin it takes the arrival of the rising edge from
the clock port, midway between early and late, less the edge's time in the
clock's waveform. In shift this is the latency from the tree's own shift
clock: ``scan_clk0`` to ``scan_clk3`` for the four core muxes, and
``scan_clk3`` again for the configuration mux. A tree's insertion delay is the
mean over its registers. The SRAM clock pins are counted apart and left out
of the mean, because they are hung on the tree about 50 ps early on purpose.
The first figure is the spread of the five means, at most 20 ps in each mode
at each corner.

The port registers are those that capture from an input or launch to an
output matching ``CLOCK_PORTS`` (``link*``, ``local_*`` and ``cfg_*``). They
are measured in func only. For each clock the mean of their arrivals is
taken, and the second figure is the register furthest from it, at most 30 ps
at each corner. Sign-off's clock check holds the final layout to the same
rule. This check gives the figure from the first clock-tree database on,
before the final layout exists.

The report has one table of the roots for each mode and corner, with the
clock that reaches each tree, and one table of the port registers. The
verdict line gives the worst spread over both modes and the worst port
register. A database without clock-tree buffers (``clkbuf_*``) fails, and so
does a mode whose session fails or finds no register under a root.

Capture-mode timing
-------------------

``capture-timing`` times the layout in capture mode, with ``test_mode`` high
and ``scan_en`` low (``constraints/capture.sdc``), in one session per corner.
The capture gates then take their enables from the capture control's
registers, a path that neither sign-off mode times (design review R37). The
verdict is the worst setup and hold slack of the paths that end at
``u_capture.u_gate_core`` and ``u_capture.u_gate_cfg``. The worst slack of the
whole design in this mode is reported beside it. Parasitics come from the
flow's SPEF beside the database when there is one, else from placement, and
the report names which.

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
   * - ``ir-map-garbled``
     - ``ir-map`` on the voltage files of ``tests/cases/ir_map_garbled``,
       whose VDD file has a truncated line
     - ``FAIL``, line 4 cannot be parsed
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
     - the small block at the clock tree, the four core roots, with the
       shift clocks of ``tests/cases/clock_tiny_shift.sdc``
     - ``PASS``
   * - ``clock-cfg``
     - the same with all five roots
     - ``FAIL``, the configuration tree is 85 ps early in func
   * - ``clock-shift-late``
     - the four core roots with ``scan_clk2`` given 60 ps of source latency
       (``tests/cases/clock_tiny_shift_late.sdc``)
     - ``FAIL``, the shift means 52.1 ps apart at SS and 56.6 ps at FF
   * - ``clock-placed``
     - the small block at placement
     - ``FAIL``, no clock tree

The small block's tree was built for ``clk_core`` and ``clk_cfg`` only. In
shift its four core roots agree within 18.4 ps at SS, so ``clock-core`` passes
with little margin.

Results
-------

Every figure below comes from the routed layout of run ``route-c188119``
(``6_final.odb`` and ``6_final.v``), unless the row names another database.
The IR figures are estimates, because both macros have a typical view only.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - verdict
   * - ``ir-func``
     - VDD 9.25 mV (1.32%) and VSS 9.81 mV (1.40%) at 1.25 times, workload
       activity on 1,766 pins and propagated from them
     - PASS
   * - ``ir-shift``
     - 1.26% at 1.25 times
     - PASS
   * - ``slvt-share``
     - 0.00%
     - PASS
   * - ``hold-buffers``
     - 7,134 buffers, 700.25 of 10,106.91 um2 (6.93%)
     - PASS
   * - ``clock-balance``
     - func: the five roots within 18.8 ps at SS and 19.9 ps at FF, port
       registers of ``clk_core`` up to 52.8 ps from their mean. shift: the
       roots 233.5 ps apart at SS and 123.4 ps at FF.
     - FAIL
   * - ``capture-timing``
     - gate enables +98.8 ps setup at SS, +363.0 ps hold at FF, flow SPEF
     - PASS
   * - ``scan-sim``
     - ``scan_stitched.v`` and ``6_final.v`` of run ``route-a644eb6``, 16
       chains of 842 and 843 flops. Each chain is flushed with 0011 and then
       loaded with one random pattern, 26,972 bits in 2,532 cycles.
     - PASS
   * - ``capture-sim``
     - 13,486 flops unloaded after 3 pulses, 3,275 changed, none differ
     - PASS
   * - ``bist-sim``
     - all ten macros pass from AXI4-Lite and from the pins
     - PASS
   * - ``four-state``
     - 38 control outputs known from cycle 17 of reset on
     - PASS

On the layout of run ``route-c188119`` the five trees agree in func but not
in shift. The scan clocks enter at the muxes. In func ``clk_core`` reaches
each core mux through the capture gate, clock buffers and delay buffers of
the tree builder, which the scan clocks skip, while the 16 buffers of the
``clk_cfg`` delay chain sit after the configuration mux and delay
``scan_clk3`` as well. The ``clk_cfg`` tree is therefore the latest in shift,
167.6 ps behind the phase-3 tree that shares ``scan_clk3`` at SS and 86.6 ps
at FF, which sign-off's shift timing shows as 128.2 ps of hold at the
configuration inputs. The four core trees also differ, by 125.9 ps at SS.
The table gives the mean arrival under each root.

.. list-table::
   :header-rows: 1

   * - root
     - func SS (ps)
     - func FF (ps)
     - shift clock
     - shift SS (ps)
     - shift FF (ps)
   * - ``u_clock_mux_core0``
     - 608.6
     - 366.0
     - ``scan_clk0``
     - 503.5
     - 298.8
   * - ``u_clock_mux_core1``
     - 598.9
     - 355.2
     - ``scan_clk1``
     - 534.3
     - 313.9
   * - ``u_clock_mux_core2``
     - 593.6
     - 351.2
     - ``scan_clk2``
     - 408.4
     - 241.4
   * - ``u_clock_mux_core3``
     - 612.4
     - 364.4
     - ``scan_clk3``
     - 474.3
     - 278.2
   * - ``u_clock_mux_cfg``
     - 604.4
     - 346.1
     - ``scan_clk3``
     - 641.9
     - 364.8
   * - spread
     - 18.8
     - 19.9
     -
     - 233.5
     - 123.4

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

Gate-level simulations
----------------------

Three targets of ``scripts/gatesim.mk`` simulate a netlist of the flow in
Icarus Verilog, each with a testbench of its own in ``scripts/gatesim``,
compiled and run by ``scripts/gatesim/gatesim.py``. The netlist is
``NETLIST``, by default the first of ``6_final.v``, ``5_route.v``,
``4_cts.v``, ``3_place.v`` and ``scan_stitched.v`` that the results folder
holds. ``capture-sim`` also reads the chain file ``GATESIM_CHAINS``, by
default ``scan_chains.txt`` beside the netlist.

.. list-table::
   :header-rows: 1

   * - target
     - testbench
     - passes when
   * - ``capture-sim``
     - ``capture_tb.sv``
     - a load, capture and unload through the capture control gives the
       state of a plain functional capture in every scan flop
   * - ``bist-sim``
     - ``bist_tb.sv``
     - BIST of the ten macros ends with done and no fail, once started from
       ``BIST_CONTROL`` and once from ``test_bist_start``
   * - ``four-state``
     - ``four_state_tb.sv``
     - no control output is X or Z from the end of the minimum core reset on

As with the checks above, the first line names the netlist with its SHA-1
and the last is the verdict, ``<target>: PASS`` or ``<target>: FAIL``
followed by the figures or the first fault. The make target fails on
``FAIL``, on a non-zero exit and on a log without a verdict. A missing tool,
netlist, chain file, Liberty cell or macro model, a compile error, a run that
stops before its end line and a run longer than ``GATESIM_TIMEOUT`` (600 s)
all fail. The log is kept in ``build/gatesim/<target>.log`` and the runs in
``build/gatesim/<target>``. No more than ``GATESIM_THREADS`` (3) simulations
run at once.

Cell models
~~~~~~~~~~~

The standard cells are modelled from the TT Liberty of their flavour, not
from the PDK's Verilog that the shift simulation uses. Each combinational
output is a UDP whose rows are the prime cubes of the ones and of the zeros
of its Liberty function, so an X on an input that cannot change the output
leaves the output known. A flop computes its next state only at a rising
edge of its clock. An edge from 0 to X makes the state X unless the next
state equals it, while an edge from X to 1 counts as a clean edge. Clock gates
are latches that follow the enable while the clock is low. Taps and fillers
are empty modules. The macros take their models from ``tb/models``. The models
are written once for each set of cells into ``build/gatesim/cells``.

The next state of a flop is computed only at the clock edge, because a
continuous next-state net changes many times between edges in shift. With
that and the UDPs a shift cycle of the full netlist takes about 45 ms, against
190 ms with the first models.

Load, capture and unload
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench resets both domains in function mode, with ``clk_core`` at
1 GHz and ``clk_cfg`` at 500 MHz rising with the odd core edges, and writes
3 to ``CAPTURE`` over AXI4-Lite and reads it back. With all clocks low it
raises ``test_mode`` and ``scan_en`` and shifts a random state into the 16
chains with the shift clocks of the shift simulation, for as many cycles as
the longest chain has flops. Every scan flop is then read by name and
compared with the state intended, which finds a broken chain. With the shift
clocks still low ``scan_en`` falls, and ``clk_core`` and ``clk_cfg`` run for
17 core cycles with ``test_mode`` high. The testbench counts the rising edges
at the five clock mux cells (``u_clock_mux_core0.u_cell`` to
``u_clock_mux_core3.u_cell`` and ``u_clock_mux_cfg.u_cell``) from the end of
the load until ``scan_en`` has risen again.

.. list-table::
   :header-rows: 1

   * - mux
     - pulses
     - first pulse
   * - core 0 to 3
     - 3
     - core edge 9 after ``scan_en`` falls
   * - configuration
     - 2, at core edges 9 and 11
     - core edge 9

A first pulse on edge 8 or earlier fails as a capture before ``scan_en`` has
been low for eight cycles, and a later one fails too. An X at a mux output
fails. The state is then unloaded through ``scan_out`` and compared with the
flops read by name just before.

The expected state comes from a second run of the same netlist. It deposits
the same state into the scan flops by name, drops ``scan_en``, sets
``test_mode`` low so that the capture gates are open, and gives the ports
only the core edges 9 to 11 and the ``clk_cfg`` edges among them. Its scan
flops are then read by name, and the driver compares the unload of the first
run with them flop by flop. Both runs start with the same random contents
and read data in every macro, deposited at time zero into the arrays and
output registers found in the model sources, so paths from the macros
capture known values. A capture that changes no flop in the second run
fails.

BIST
~~~~

The testbench resets both domains, reads ``STATUS`` and requires
``drained`` set and ``running`` clear. It then starts BIST by writing 1 to
``BIST_CONTROL`` in one run and by holding ``test_bist_start`` high for
eight core cycles in the other. ``link_in_reset`` must rise within 64
cycles and ``test_bist_done`` within 20,000. Eight cycles after the end,
``link_in_reset`` and ``test_bist_fail`` must be low and ``BIST_STATUS`` must
read 0x2 (done, no failing macro).

Four-state
~~~~~~~~~~

The testbench holds every input at 0 and both resets low from time zero for
24 core cycles, releases them and runs 64 more, reading ``ID`` halfway. From
the 17th falling edge of ``clk_core``, the first after the minimum core reset
of 16 cycles, every control output must be 0 or 1 at every falling edge, and
``ID`` must read 0x4554_01NN. The control outputs are:

* ``link<K>_in_credit``, ``link<K>_out_valid`` and ``link<K>_out_token``
* ``link_in_reset``, ``local_in_ready``, ``local_out_valid``,
  ``local_out_kind`` and ``local_out_lane_valid``
* ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_bresp``,
  ``cfg_arready``, ``cfg_rvalid`` and ``cfg_rresp``
* ``test_bist_done`` and ``test_bist_fail``

The other outputs (the flits, ``local_out_data``, ``local_out_lane_link``,
``local_out_lane_tag``, ``cfg_rdata`` and ``scan_out``) are data. Their
unknown bits at the end of the run are counted and not checked.

Self-test
~~~~~~~~~

``make gatesim-selftest`` makes bad inputs from ``NETLIST`` with
``tests/cases/gatesim_break.py`` and runs each check on one of them, three
cases at a time on one thread each. It fails unless every case fails with
its own message. The stuck macro models are ``tests/cases/gatesim_stuck_*.v``.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected
   * - ``chain``
     - the third flop of chain 9 takes its scan input from the first
     - ``capture-sim`` fails on the load of chain 9
   * - ``capture``
     - the capture window reads the last stage of the settling wait as never
       filled, so it never opens
     - ``capture-sim`` fails, ``u_clock_mux_core0`` gives no capture pulse
   * - ``early``
     - the window reads the third stage of the settling wait in place of the
       seventh
     - ``capture-sim`` fails, the first pulse comes before ``scan_en`` has
       been low for eight cycles
   * - ``stuck``
     - a frame buffer model with bit 21 of word 37 stuck at 1 and a schedule
       bank model with bit 45 of word 200 stuck at 0
     - ``bist-sim`` fails with all ten macros failing
   * - ``output``
     - ``cfg_bvalid`` is driven from a flop without reset
     - ``four-state`` fails on ``cfg_bvalid``
   * - ``missing``
     - a netlist that does not exist
     - ``capture-sim`` fails

Results
~~~~~~~

The routed netlist of run ``route-c188119`` passes all three checks (first
Results table of this document, ``ID`` reads 0x4554_010c). The runs below
came first, on a copy of ``scan_stitched.v`` and ``scan_chains.txt`` from an
earlier placement, kept in ``build/gatesim/netlist`` (netlist SHA-1
``c0f3f4cd``). That netlist held 16 design clocks (``ID`` reads
0x4554_0110) and 14,603 scan flops on 16 chains of 912 and 913.

.. list-table::
   :header-rows: 1

   * - target
     - figures
     - time
     - verdict
   * - ``capture-sim``
     - 3 pulses at each core mux and 2 at the configuration mux, all from
       core edge 9. 4,452 of 14,603 flops changed by the capture, none
       unknown, none different from the reference.
     - 80 s
     - PASS
   * - ``bist-sim``
     - 3,856 cycles from ``BIST_CONTROL`` and 3,854 from the pin,
       ``BIST_STATUS`` 0x2
     - 20 s
     - PASS
   * - ``four-state``
     - all 38 control outputs unknown in the first cycle and known at all 85
       falling edges checked. 11 of 828 data bits unknown at the end.
     - 8 s
     - PASS
   * - ``gatesim-selftest``
     - every case failed with its message. Without capture pulses 4,452
       flops differed from the reference.
     - 126 s
     - PASS

Not covered
~~~~~~~~~~~

The simulations are zero-delay. ``capture-sim`` shows the order of events
and the pulse count, not that ``scan_en`` settles at every pin within eight
cycles, nor setup and hold in capture, which are left to the capture-mode
timing run. Both of its runs use the netlist's own logic, so an error of
synthesis that both see is not found. One random pattern, one value of
``CAPTURE`` and one phase of ``clk_cfg`` are run, and the flops of
``u_capture`` are not read. ``bist-sim`` does not try a refused start or a
start after traffic, which the RTL bench ``bist`` covers. The stuck models
fail all eight frame buffers together, so a fault in one instance alone is
not tried. ``four-state`` covers the idle state after a reset of both domains
only, and a UDP decides X for one cell at a time, so an X that reconverges
across cells can still come out X.
