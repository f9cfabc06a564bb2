Scan chains
===========

Design
------

Every flop of the ETU except those of the capture control is a scan flop on
one of sixteen chains. Synthesis maps the flops to ``DFFHQNx1`` to ``DFFHQNx3``
(LVT), and the flow replaces each with the ``SDFH`` of the same drive, which
has pins ``D``, ``SI``, ``SE``, ``CLK`` and ``QN``. ``SE`` of every scan flop
is the qualified shift enable, ``test_mode`` AND ``scan_en``, which the clock
gates and clock muxes also take. No scan flop has an asynchronous
reset, because every flop of the RTL has a synchronous reset or none.

Chain ``c`` runs from ``scan_in[c]`` through its flops, each flop's ``QN``
driving the next flop's ``SI``, to ``scan_out[c]``. ``SDFH`` has only an
inverting output, so a chain of odd length returns the complement of what was
shifted in. The ports are listed in the ETU interface manual (Test ports).

The flops of ``u_capture`` stay ``DFFHQN`` and on no chain, so that a pattern
load cannot change the capture pulse count or open the capture gates.

Phase groups
------------

In shift each flop is clocked by the shift clock that its clock mux selects,
through any clock gates. The stitch script follows each scan flop's clock pin
upstream through clock gates and buffers to the mux, and takes the phase from
the mux.

.. list-table::
   :header-rows: 1

   * - clock mux
     - phase
     - shift clock
     - rising edge in the 5 ns shift cycle
   * - ``u_clock_mux_core0``
     - 0
     - ``scan_clk0``
     - 0 ns
   * - ``u_clock_mux_core1``
     - 1
     - ``scan_clk1``
     - 1.25 ns
   * - ``u_clock_mux_core2``
     - 2
     - ``scan_clk2``
     - 2.5 ns
   * - ``u_clock_mux_core3``
     - 3
     - ``scan_clk3``
     - 3.75 ns
   * - ``u_clock_mux_cfg``
     - 3
     - ``scan_clk3``
     - 3.75 ns

A scan flop whose clock comes from ``u_clock_mux_capture``, from a port or from
any other cell stops the flow with an error.

Chain order
-----------

A chain crosses phases only from a later phase to an earlier one. Within one
shift cycle the earlier phase captures first, so a phase 2 flop fed by a
phase 3 flop takes the value that the phase 3 flop held before its own edge,
and every bit moves by exactly one flop a cycle. A crossing from phase 0 to
phase 1 would let a bit pass two flops in one cycle, and the tester would see
the chain one cycle shorter than its length. Each later-to-earlier crossing
is timed on its default edges, with 3.75 ns of setup at a crossing of one
phase and 1.25 ns of hold margin before any wire or clock skew.

The stitch script orders the flops of each phase along a serpentine of
horizontal strips over the phase's placed flops and joins the four phases in
the order 3, 2, 1, 0. Each phase's serpentine starts at the corner nearest to
the end of the previous one. The strip height is :math:`\sqrt{3A/n}` for
:math:`n` flops spread over an area :math:`A`, which gives about the shortest
such path. The joined sequence of N scan flops is then cut into sixteen runs,
the first (N mod 16) of them one flop longer than the rest, so chain
lengths differ by one flop at most. A chain's first flop has its latest phase
and its last flop its earliest. A scan input is timed against the phase of
its chain's first flop and a scan output against the phase of its last.

A chain never ends on the first stage of a synchronizer (an instance matching
``*u_sync*stage1_reg*``). Sign-off's crossings check requires a first stage to
feed only its second stage, and the path to ``scan_out`` has no scan mux that
case analysis could cut. Where a cut falls on such a flop, the nearest earlier
flop of the same phase in that chain takes the last place.

Flow
----

Both scripts work on the flow's database and find every object by query.

.. list-table::
   :header-rows: 1

   * - stage
     - ORFS hook
     - script
     - work
   * - floorplan
     - ``POST_FLOORPLAN_TCL``
     - ``flow/scan_replace.tcl``
     - finds the shift enable (an ``AND2`` of the ``test_mode`` and
       ``scan_en`` nets, else the net ``shift_enable``, else a new
       ``AND2x2`` named ``scan_shift_enable_and``), replaces each flop outside
       ``u_capture``, connects ``SE`` and leaves ``SI`` open
   * - global placement
     - ``POST_GLOBAL_PLACE_TCL``
     - ``flow/scan_stitch.tcl``
     - orders, cuts and connects the chains, moves ``scan_out`` from its tie
       cell to the last flop, puts a ``BUFx4`` at each ``scan_in`` and
       ``scan_out`` pin, writes ``scan_chains.txt`` and ``scan_stitched.v``
       to the results folder

``odb`` refuses to swap a master for one with more pins, so each flop is
destroyed and created again under its own name on the same nets. The pins are
placed by the floorplan's footprint script, so the flow skips the placement
without pins and its ``POST_GLOBAL_PLACE_SKIP_IO_TCL`` hook would see no
placed flop. The stitch therefore follows the timing-driven global placement,
and the resizer and detailed placement that follow buffer and legalize the new
scan nets. ``SDF*`` is in ``DONT_USE_CELLS``, so repair does not resize scan
flops.

``scan_chains.txt`` holds one line for each chain and one for each of its
flops, in shift order. Instance names keep the backslashes of the database,
so a Tcl reader splits each line on spaces rather than reading it as a list.

.. list-table::
   :header-rows: 1

   * - line
     - fields
   * - ``chain``
     - chain number, length, phase of the first flop, phase of the last flop,
       crossings such as ``3>2`` separated by commas, or ``none``
   * - ``flop``
     - chain number, position from ``scan_in``, phase, instance name

Shift simulation
----------------

``make scan-sim`` shifts a pattern through every chain of a netlist in
Icarus Verilog. By default it takes ``6_final.v`` of the flow, or
``scan_stitched.v`` until the flow has reached that stage, with the
``scan_chains.txt`` beside it. ``SCAN_NETLIST`` and ``SCAN_CHAINS`` choose
other files. ``scripts/scan_shift_sim.py`` checks the chain file, writes the
chain lengths and phases into ``scan_chains.svh`` for the testbench
``tb/scan_shift_tb.sv``, builds the cell models, and compiles and runs the
testbench.

The cells are simulated with the PDK's own Verilog models, whose functions
use UDPs. The PDK ships them only for RVT, so the script writes a copy for
each threshold voltage that the netlist uses, with the suffix changed. The
copies leave out the specify blocks and drive the delayed pin copies that the
models take from ``$setuphold`` directly from the pins, because Icarus 12
leaves those nets undriven and the simulation would be all X. Macros take
their model from ``tb/models`` when one exists and otherwise a shell, built
from the macro's LEF, whose outputs are X. Cells without pins (taps and
fillers) become empty modules. Any other cell without a model stops the run.

The testbench holds ``test_mode`` and ``scan_en`` high, ``clk_core`` and
``clk_cfg`` low and both resets high, and leaves the functional inputs open.
The four shift clocks run at 5 ns with 50% duty, rising at the phase edges
given above, the first edges one period after time zero. Bit ``n`` of chain
``c`` goes on ``scan_in[c]`` 2.25 ns after edge ``n`` of the first flop's
phase, and is expected on ``scan_out[c]`` 2.25 ns after edge ``n + L`` of the
last flop's phase, complemented when the length ``L`` is odd. Each chain is
first flushed with ``L`` bits of the repeating sequence 0011 and then loaded
with ``L`` random bits, which are unloaded while a second random pattern is
loaded. The random load starts right after the flush and unloads it. Every bit
of the flush and of the random pattern is checked on ``scan_out``, and a chain
shorter than 64 flops is checked over 64 bits of each. The run fails on any X
or wrong bit on ``scan_out``, on a chain that does not finish, on a chain file
line that it cannot read, and on a missing tool, file or model, a compile
error or a time-out (one hour by default).

``make scan-sim-selftest`` runs a small netlist under ``tests/cases`` twice.
``scan_tiny.v`` holds 66 scan flops on sixteen chains of four or five and must
pass. ``scan_tiny_broken.v`` differs in one connection, which feeds the third
flop of chain 9 from the first and so skips the second. It must fail in the
flush and in the random pattern, and on chain 9 only.

Results
-------

The project's RTL had not been synthesized when these runs were made. The
scripts were run through the ORFS flow on two placeholder netlists with the
top's scan ports, clock muxes, clock gates and synchronizers. A third
placeholder, with all the top's ports, the ten macros and 11,684 flops, was
synthesized by ORFS. It was once floorplanned at 45% utilization and placed
globally in OpenROAD by hand, and simulated with shells for the macros. It
was then run through the project's own flow to detailed placement with both
hooks set, and ``make scan-sim`` simulated its ``scan_stitched.v`` with the
macro models of ``tb/models``. The figures will be replaced at the first
synthesis of the RTL.

.. list-table::
   :header-rows: 1

   * - netlist
     - scan flops
     - chain lengths
     - spread
     - crossings
     - shift simulation
   * - ``tests/cases/scan_tiny.v``, ORFS to detailed placement
     - 66
     - 4 to 5
     - one flop
     - 3>2, 2>1, 1>0
     - pass, 2,048 bits of flush and random pattern in 136 cycles. The broken
       copy fails with 32 of 64 flush bits and 43 of 64 random bits of chain 9
       wrong and no other chain failing.
   * - medium, ORFS to ``6_final.v``
     - 386
     - 24 to 25
     - one flop
     - 3>2, 2>1, 1>0
     - pass on ``scan_stitched.v`` and on ``6_final.v`` with its clock tree
       and repair buffers, 1,024 bits in 92 cycles each
   * - full size, placed by hand
     - 11,676
     - 729 to 730
     - 0.14%
     - 3>2, 2>1, 1>0
     - pass, 11,676 bits in 1,463 cycles, 3.5 minutes
   * - full size, the project's flow
     - 11,676
     - 729 to 730
     - 0.14%
     - 3>2, 2>1, 1>0
     - pass, 11,676 bits in 1,463 cycles, 3.5 minutes

At full size the phases held 2,317 flops (phase 3 with the configuration
flops), 3,209, 3,206 and 2,944. The swap took 1.0 s and the stitch 0.8 s.

.. list-table:: Scan links at full size
   :header-rows: 1

   * - placement
     - die
     - mean link
     - longest link
     - crossings
   * - by hand
     - 252 x 103 um
     - 1.75 um
     - 158 um
     - 58, 158 and 42 um
   * - the project's flow
     - 244 x 98 um
     - 1.87 um
     - 118 um
     - 60, 56 and 81 um

Each crossing joins two phase groups placed apart, and the resizer buffers it
like any long net. Synthesis of this netlist built the shift enable from a
NAND and an inverter, so the swap created ``scan_shift_enable_and``. In the
two smaller ORFS runs the AND was found. A trial of both scripts on a placed
and repaired copy, in which 32 flops had been sized to x2 and 21 to x3, kept
their drive as ``SDFHx2`` and ``SDFHx3``.

.. list-table:: Chains of the full-size run
   :header-rows: 1

   * - chains
     - length
     - first phase
     - last phase
     - crossing
   * - 0 to 2
     - 730
     - 3
     - 3
     - none
   * - 3
     - 730
     - 3
     - 2
     - 3>2
   * - 4 to 6
     - 730
     - 2
     - 2
     - none
   * - 7
     - 730
     - 2
     - 1
     - 2>1
   * - 8 to 10
     - 730
     - 1
     - 1
     - none
   * - 11
     - 730
     - 1
     - 0
     - 1>0
   * - 12 to 15
     - 729
     - 0
     - 0
     - none

On a second global placement of ``scan_tiny.v``, made outside the flow,
chain 5 would have ended on the first stage of ``u_sync_bist``, and the
stitch ended it on the second stage of ``u_sync_core`` instead. With that
placement edited to put the first stage of ``u_sync_core`` at the end of
chain 0, the stitch moved it too. The stitch stopped with an error when one
flop's clock was moved to ``u_clock_mux_capture``.

Not covered
-----------

The simulation is zero-delay and checks shift only. Hold in shift mode is left
to sign-off with the shift constraints, and the capture sequence (shift,
capture pulses, unload) needs a simulation of its own. The flow buffers
ports before the stitch connects the scan ports, so the stitch adds their
port buffers itself. After the stitch ``scan_out`` is driven by a flop in functional
mode too, so the functional SDC needs an output delay or a false path on it.
