Integration notes
=================

The ETU is delivered as one hardened block, ``etu``, with the views given in
the hand-off manual (Hand-off views). It sits against the fabric router with
its long edge to the north. The rules below must be kept by the chip around
it. The step protocol is free of deadlock and loses no token or credit only
under these rules.

Figures marked with run ``release-718e4f5`` come from the signed-off
layout of the head of main (README, runs/release.rst), and those marked
``route-c188119`` from the first routed layout.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
   * - ``clk_core``
     - 1.0 GHz
     - the chip's core clock
   * - ``clk_cfg``
     - 500 MHz
     - ``clk_core`` divided by two upstream, rising with every second rising
       edge of ``clk_core``
   * - ``scan_clk0`` to ``scan_clk3``
     - 200 MHz
     - the tester, in test mode only (see Test)

``clk_cfg`` is synchronous to ``clk_core``, and the block times every
crossing between them as a synchronous path. The rising edges of ``clk_cfg``
must coincide with rising edges of ``clk_core`` at the block's pins within
20 ps at every corner. The functional SDC carries this bound as inter-clock
uncertainty on top of each clock's own (80 ps of setup and 30 ps of hold from
``clk_core`` to ``clk_cfg``, 50 ps and 30 ps back), so a larger offset is not
covered by sign-off. In function it does not matter which ``clk_core`` edge
the divider picks. In test the divider must start in a known phase, set by
the tester before the first pattern, so that a capture pulse of ``clk_core``
brings a repeatable edge of ``clk_cfg``.

Both clocks enter on the west edge and pass their clock muxes inside the
block, four for the ``clk_core`` phase groups and one for ``clk_cfg``. The
block balances them itself. The functional ``clk_cfg`` input is delayed ahead of
its mux by a buffer chain so that it reaches the mux together with
``clk_core`` at its four muxes, and the ``clk_cfg`` tree is delayed after its
mux so that all five trees take the same time from their muxes. The top must
therefore deliver both pins with the same arrival and build no offset between
them. The insertion delay that the top's tree must balance against is given on
the clock pins of the timing models. On run ``release-718e4f5`` the
project's ``make clock-balance`` measured the five trees within 16.3 ps of
each other at SS and 13.3 ps at FF in func, and the five shift trees within
14.0 ps at SS and 19.1 ps at FF, against its limit of 20 ps.

Port timing
-----------

The constraints leave the top a budget on every port, counted from the mean
clock arrival at the block's port registers. An input may reach its pin up to
the budget after the clock edge there, and an output reaches its pin no later
than the budget before the next edge. The minimum delays are zero.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``link*``, ``link_in_reset``
     - ``clk_core``
     - 350 ps
   * - ``local_*``
     - ``clk_core``
     - 500 ps
   * - ``cfg_*``
     - ``clk_cfg``
     - 1,100 ps
   * - ``scan_in``, ``scan_out`` in shift
     - the shift clock of the chain's first or last flop
     - 2,250 ps
   * - ``rst_core_n``, ``rst_cfg_n``, ``test_bist_start``,
       ``test_bist_done``, ``test_bist_fail``
     - none, taken through synchronizers or read while held
     - 1 ns bound, no hold check

Resets
------

.. list-table::
   :header-rows: 1

   * - rule
     - reason
   * - ``rst_core_n`` is held low for at least 16 ``clk_core`` cycles and
       ``rst_cfg_n`` for at least 8 ``clk_cfg`` cycles, with both clocks
       running.
     - Both resets are synchronous inside the block and must pass the
       synchronizers, the reset tree and the clock gate latches.
   * - The router holds its ends of all eight links in reset while
       ``link_in_reset`` is high, and leaves reset with 128 credits for each
       direction.
     - The core reset and BIST reset the ETU's link layers. A flit sent into
       a link in reset would be lost with its credit.
   * - The router's buffer for each ETU egress link holds 128 flits.
     - The ETU starts its egress credit count at 128.
   * - The local emulation cores are reset with ``rst_core_n``.
     - After a core reset the ETU expects a new step from its edge beat, and
       a core that carried on would send frames of an old step.
   * - The AXI4-Lite master is reset with ``rst_cfg_n``.
     - A configuration reset drops the slave's state. A response that the
       core completes meanwhile is lost.

``link_in_reset`` is driven by a register of the test controller on
``clk_core`` and is timed like a link output, so the router can take it in on
``clk_core`` with its link signals. It follows the reset of the link layers
one cycle later at both ends, so it rises once their credit and valid
registers are clear. It rises five ``clk_core`` cycles after ``rst_core_n``
falls and falls five cycles after ``rst_core_n`` rises, and a BIST holds it
high for 3,859 cycles. While it is high the ETU holds its credit and valid
outputs low, and the router must send no flit and return no credit. Once it
is low both ends start from 128 credits, and the testbench's router sends
from the cycle after it sees it low.

``link_in_reset`` is a scan flop's output. In shift and capture it carries
chain data, so the router must ignore it while ``test_mode`` is high. After a
scan test the block must be reset with ``rst_core_n`` and ``rst_cfg_n``
before it returns to function, and ``link_in_reset`` then follows the core
reset as above.

Local buses
-----------

The local cores must accept the local output bus whatever the state of their
own output. A core that waits to send before it accepts can deadlock the
system, because the ETU's edge beat of the next step waits for the frames
ahead of it.

Pins
----

Every signal pin lies on the north, west or south edge of the die, with no pin
on the east edge. The pin order file of the hand-off lists every pin with its
edge, layer and offset.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layers
   * - north, from west to east
     - ``link_in_reset``; then links 0 to 7, each with its ingress pins
       (``in_valid``, ``in_token``, ``in_flit``, ``in_credit``) and then its
       egress pins (``out_valid``, ``out_token``, ``out_flit``,
       ``out_credit``); then the local input bus (``valid``, ``ready``,
       ``data``, ``lane_valid``, ``lane_link``, ``last``) and the local
       output bus (``valid``, ``ready``, ``kind``, ``data``, ``lane_valid``,
       ``lane_link``, ``lane_tag``). Every bus is LSB first.
     - M5 and M7, alternating
   * - west, from south to north
     - the first half of the configuration bus; then ``scan_clk0``,
       ``scan_clk1``, ``rst_core_n``, ``clk_cfg``, ``clk_core``,
       ``rst_cfg_n``, ``scan_clk2`` and ``scan_clk3`` at the middle; then the
       rest of the configuration bus
     - M4 and M6, alternating
   * - south, from west to east
     - ``scan_en``, ``test_mode``, ``scan_in[c]`` and ``scan_out[c]`` for each
       chain ``c`` from 0 to 15, ``test_bist_start``, ``test_bist_done``,
       ``test_bist_fail``
     - M5 and M7, alternating

The 1,615 north pins are the router's port order, spread evenly over the core
width. ``link_in_reset`` is the first of them, ahead of link 0's pins. On run
``route-c188119`` it was still on the west edge beside ``scan_clk3``. The
configuration bus runs ``aw``, ``w``, ``b``, ``ar`` and ``r``, with each
channel's valid, ready and payload together, and is split into two halves of
equal pin count below and above the clocks. Its pins are 0.5 um apart and the
clocks and resets 1 um apart.

Signals are routed on M1 to M7 inside the block. The abstract obstructs every
layer over the whole block, so the top must route no wire over it.

Power
-----

M8 and M9 carry power only. The block is fed from the chip's bump array on a
50 um pitch, with bump centres at 25 + 50i um in x and 25 + 50j um in y from
the block's origin, ``VDD`` where i + j is even and ``VSS`` where it is odd.
On the block's outline two rows of five bumps fall over it, five of each net.

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 2 um wide and
alternating every 3 um, placed so that every bump lands on straps of its own
net. Each rail's M9 straps join every M8 strap of that rail, and the grid
continues down through M7 to M5 and the rails on M1 and M2. Sign-off's IR
check feeds each rail at its own bumps, each taken on the M9 strap of its net
nearest the bump centre, within the bump's 16 um pad.

The static IR drop limit is 3% of 0.7 V at 1.25 times the power, or 2.4% at
1.0 times. The figures of run ``release-718e4f5`` are:

.. list-table::
   :header-rows: 1

   * - check
     - power and feeds
     - result
   * - ``make ir-func``
     - 51.5 mW: ``clk_core`` and ``clk_cfg`` with the activity of the
       testbench's workload run, bumps as 16 um pads on M9
     - ``VDD`` 9.23 mV (1.32%), ``VSS`` 9.38 mV (1.34%) at 1.25 times
   * - ``make ir-shift``
     - 46.4 mW: the shift clocks, ``scan_in`` and every scan flop output at
       0.5 a shift cycle, bumps as above
     - ``VDD`` 7.83 mV (1.12%), ``VSS`` 8.82 mV (1.26%) at 1.25 times
   * - sign-off IR
     - sign-off's own power, fed at the bump centres on M9
     - 15.4 mV (2.20%) at 1.0 times, against 2.4%

The drop maps of both modes are kept as ``runs/ir_func_map.png`` and
``runs/ir_shift_map.png``. In func the worst drop lies on the ``VSS`` rail at
(83.9, 75.1) um, between the frame buffers' columns, and in shift at the
frame buffer of link 0 on ``VDD`` and at the schedule bank on ``VSS``.

Every figure counts each ``fakeregfile_128x64`` at 3 mW and each
``fakeram_256x64`` at 4 mW, 32 mW in all, on top of the power of the cells.
Both macro figures are estimates from the requirements, so every IR figure is
an estimate. The power and activity that each check assumes are given in the
project checks manual (ETU project checks, sections Static IR drop and
Results).

Test
----

Functional operation needs ``test_mode`` and ``scan_en`` low. ``test_mode``
is held high for the whole of a scan test (load, capture and unload) and
changes only while every clock is stopped. ``scan_en`` is high while the
chains shift and low for capture. It may change only while the four shift
clocks are low, because the clock muxes switch only while both of their
inputs are low. Neither pin has a timed path in sign-off, since both are
constants in every mode.

Shift
~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - rising edge in the 5 ns shift cycle
     - phase group
   * - ``scan_clk0``
     - 0 ns
     - links 0 to 3, schedule
   * - ``scan_clk1``
     - 1.25 ns
     - links 4 to 7, reset synchronizers, test controller, BIST
   * - ``scan_clk2``
     - 2.5 ns
     - merge engine, barrier, local input
   * - ``scan_clk3``
     - 3.75 ns
     - configuration, local output, AXI4-Lite slave

The shift clocks run at 200 MHz with a 50% duty cycle, staggered by a
quarter period, so that the four groups draw their shift current at
different times. The tester must keep this order of edges. ``scan_in[c]`` is
timed against the shift clock of chain ``c``'s first flop and ``scan_out[c]``
against that of its last, as the table below gives. A chain shifts from
later to earlier phases only.

.. list-table:: Chains of run ``release-718e4f5``
   :header-rows: 1

   * - chains
     - length
     - first phase
     - last phase
   * - 0 to 3
     - 843
     - 3
     - 3
   * - 4
     - 843
     - 3
     - 2
   * - 5 to 7
     - 843
     - 2
     - 2
   * - 8
     - 843
     - 2
     - 1
   * - 9 and 10
     - 843
     - 1
     - 1
   * - 11
     - 843
     - 1
     - 0
   * - 12 to 14
     - 843
     - 0
     - 0
   * - 15
     - 842
     - 0
     - 0

The chains hold 13,487 flops. Every scan flop passes its inverted output to
the next, so a chain of odd length returns the complement of what was shifted
in. The lengths, phases and flop names of each layout are in its
``scan_chains.txt``, which ``make scan-sim`` checks against the final
netlist.

Capture
~~~~~~~

The pulse count is written to ``CAPTURE`` in functional mode, before
``test_mode`` rises, since the capture control copies it only then. The
capture then runs as follows:

1. With the chains loaded and the shift clocks low, the tester lowers
   ``scan_en`` and keeps ``test_mode`` high.
2. The tester runs ``clk_core``, and ``clk_cfg`` from the divider.
3. The capture control counts eight ``clk_core`` cycles, which is the time
   that ``scan_en`` has to settle at every flop, and then passes exactly
   ``CAPTURE`` pulses of ``clk_core``, and the pulses of ``clk_cfg`` that
   fall in the same window.
4. The tester stops both clocks low, raises ``scan_en`` and unloads. A new
   window needs at least one ``scan_clk3`` pulse with ``scan_en`` high,
   since the capture control returns to idle only when it is clocked with
   ``scan_en`` high.

The capture is timed as functional mode. The capture control's gate enables
are timed by the project's capture-mode check (``make capture-timing``),
which gave +186.1 ps of setup at SS on run ``release-718e4f5``. The settling
of ``scan_en`` within the eight cycles is not timed. On that run sign-off's
slew check finds no clock-gate pin over its limit of 320 ps; the first
routed layout had the shift enable at up to 373 ps there.

BIST
~~~~

Memory BIST tests all ten macros with March C- and runs in functional mode,
with ``test_mode`` and ``scan_en`` low and both clocks running. It is started
by writing 1 to ``BIST_CONTROL.start`` or by a rising edge on
``test_bist_start``, which is synchronized to ``clk_core``. The simulation of
the final netlist holds the pin high for eight core cycles. A start is taken
only while ``CONTROL.run`` is clear, the barrier is idle and
``STATUS.drained`` is set, and is otherwise refused with
``ERROR.bist_refused``.

BIST raises ``link_in_reset``, holds every functional unit in reset and ends
with a core reset of every unit except the test controller. The result is
read from ``BIST_STATUS`` (``busy``, ``done``, ``fail`` and the failing
macros) or from the pins ``test_bist_done`` and ``test_bist_fail``, which hold
it until the next start or core reset. ``test_bist_fail`` is valid while
``test_bist_done`` is high. On run ``release-718e4f5`` BIST ended after 3,856
cycles from ``BIST_CONTROL`` and 3,854 from the pin, with ``BIST_STATUS`` at
0x2. Before and after BIST the system must follow the BIST sequence below.

Software sequences
------------------

Start. Write the clock table and the enables on every chip, then set
``CONTROL.run`` on every chip. The chips may start in any order.

Clock table change. Read ``WRITE_POINTER`` on every chip and choose a target
at least 512 records beyond the largest. Write the new table and the target,
then ``COMMIT_CONTROL.arm``, on every chip. Read ``STATUS.commit_armed`` and
``ERROR.commit_passed`` on every chip. If every chip is armed, write
``COMMIT_CONTROL.go`` on every chip. Otherwise write ``cancel`` on every chip
and start again with a later target.

Enable change. The same with ``ENABLE_SHADOW``, ``ENABLE_TARGET``,
``ENABLE_CONTROL``, ``STATUS.enable_armed`` and ``ERROR.enable_passed``, with
a target step beyond the largest ``STEP`` of any chip.

BIST. Stop every chip of the system. First close every link and the local
bit with an enable change (Enable change above, with ``ENABLE_SHADOW`` 0),
and wait until ``STEP`` on every chip has reached its target. Then clear
``CONTROL.run``, wait until ``STATUS.running`` is clear and
``STATUS.drained`` is set, and start BIST from ``BIST_CONTROL`` or the pin
``test_bist_start``. Clearing ``run`` alone can leave frames of the last
released step in the frame buffers, since a lane waits for link ``2j``'s next
token before it delivers link ``2j+1``'s frames, and a stopped partner never
sends it. The block resets its core at the end, so the clock table and
enables must be written again, and every chip must be restarted. The resets
and BIST of every chip must end before any chip sets ``CONTROL.run``, because
a core reset or BIST clears a token that a started partner has already sent,
and the system then hangs.

Timing model
------------

The Liberty models of the hand-off cover functional mode at SS and FF. They
hold the setup and hold checks of the data inputs against ``clk_core`` or
``clk_cfg``, the clock-to-output arcs of every output as tables over the
load, and the block's insertion delay on both clock pins. Every arc is taken
from the clock pin and already contains the block's tree. They leave out
shift and capture, on-chip variation, clock uncertainty (the 20 ps bound
above included) and the SRAMs' derate, which the top must apply itself. The
hand-off manual gives the details (Hand-off views, section Timing models).

The models hold no path between the block's own registers, whose margins
are small: hold +3.1 ps at FF and setup +0.7 ps at SS in func (run
``release-718e4f5``). A flat timing run of the top, with the block's SPEF
beside the top's, can read hold inside the block a few ps lower than the
block's own sign-off, since its clock arrives through the top's tree and
its ports see the top's drivers. Check the block's internal hold in that
run as well. The block has not been timed inside a top here.
