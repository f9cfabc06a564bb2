ETU specification
=================

Design
------

The ETU (clock edge transport unit) keeps every chip of a multi-device
emulation system stepping on the same edges of the emulated design's clocks.
A step is one edge time of the emulated design. Its record holds a 40-bit
virtual time and the mask of the design clocks that change at that time.
Every chip is programmed with the same clock table, so every ETU computes the
same sequence of records, and record ``s`` belongs to step ``s``.

Each chip has one ETU. It connects to the fabric router through eight
credit-based links and to the chip's own emulation cores through a 256-bit
local input bus and a 256-bit local output bus. Between two edges the cores
exchange cross-partition signal frames with the other chips over the links.
The barrier releases one step at a time. A release of step ``s`` sends a step
token ``s`` on every active link, and once every frame of step ``s-1`` has been
delivered to the cores, an edge beat with record ``s`` tells the cores to
apply the edge.

The block is one flat level named ``etu``. ``DESIGN_CLOCKS`` sets the number
of design clocks ``N``. It is 12 in this implementation, within the accepted
range of 12 to 20. Ports and registers are given in the ETU interface manual.
The floorplan, power grid and clock tree are given in the ETU floorplan
manual.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
     - clock
   * - ``etu``
     - top level, clock muxes, reset synchronizers
     - all
   * - ``etu_merge``
     - next edge time of each design clock, minimum over all clocks, edge
       mask, record, clock table commit
     - ``clk_core``
   * - ``etu_schedule``
     - two schedule banks, record ring of 512 entries, prefetch of the next
       two records for the barrier, write buffer
     - ``clk_core``
   * - ``etu_barrier``
     - last token step of each link, local mark, all-arrived test, step
       counter, enable changes, token and edge beat requests
     - ``clk_core``
   * - ``etu_link`` (8)
     - ingress register, flit decode, frame write, credit return, egress
       queue, credit counter, egress register
     - ``clk_core``
   * - ``etu_frame_buffer`` (8)
     - one 128x64 register file macro and the step index table of its link
     - ``clk_core``
   * - ``etu_local_out``
     - four output lanes, lane ``j`` reads the buffers of links ``2j`` and
       ``2j+1``, edge beats
     - ``clk_core``
   * - ``etu_local_in``
     - four input lanes, lane ``j`` feeds the egress queues of links ``2j``
       and ``2j+1``, end-of-step mark
     - ``clk_core``
   * - ``etu_axi``
     - AXI4-Lite slave, one access at a time into the core domain
     - ``clk_cfg``
   * - ``etu_config``
     - register file, shadow clock table, error flags, status
     - ``clk_core``
   * - ``etu_mbist``
     - March C- test of all ten macros through collars at their pins
     - ``clk_core``
   * - ``etu_tac``
     - test access controller: starts BIST, holds the functional units in
       reset during it and ends it with a core reset
     - ``clk_core``
   * - ``etu_capture``
     - capture clock control in test mode
     - its own clock
   * - ``etu_sram_frame``, ``etu_sram_schedule``
     - macro wrappers with BIST collar, clock gates and shift hold
     -
   * - ``etu_clock_gate``, ``etu_clock_mux``, ``etu_sync``
     - wrappers of the ICG cell, the clock mux and the two-stage
       synchronizer
     -

Edge merge engine
-----------------

Design clock ``i`` is described by its high time ``H[i]``, low time ``L[i]``
(each from 1 to 2^39-1), its phase ``P[i]`` (40 bits, the virtual time of its
first rising edge) and its enable. An enabled clock starts low. Its edges
fall at ``P``, ``P+H``, ``P+H+L``, ``P+2H+L`` and so on, rising and falling
in turn. Time is taken modulo 2^40.

Each record is computed as follows. Let ``T[i]`` be the next edge time of
clock ``i``. The record time ``t`` is the minimum of ``T[i]`` over the enabled
clocks, and the mask holds every enabled clock with ``T[i] = t``. Each clock
in the mask then advances ``T[i]`` by ``H[i]`` if the edge was rising and by
``L[i]`` if it was falling, and toggles its level. Times are ordered by the
sign of their 40-bit difference (``a`` before ``b`` when bit 39 of ``a-b`` is
set), so the order survives the wrap of virtual time. This holds while every
next time lies within 2^39 of every other, which the limits on ``H`` and ``L``
ensure once all clocks have started. With no clock enabled, no record is
written.

The update is a loop of exactly four pipeline stages, and a record is due
every four cycles:

1. minimum within groups of four clocks (five at 20 clocks);
2. minimum of the group minima;
3. edge mask and record;
4. update of each clock in the mask.

The sum of each clock's next time and its next increment is formed in
parallel with the minimum, so stage 4 is only a select.

The record is 64 bits: virtual time in bits 39 to 0 and the mask in bits
``40+N-1`` to 40, with the rest zero. Record ``r`` is stored in schedule bank
``r[0]`` at address ``r[8:1]``. The ring holds at most 512 records from the
barrier's read pointer on. No port shows that pointer, which is the step
after ``STEP`` once step 0 is released. The engine keeps one more record in
its output register and one in its loop, so ``WRITE_POINTER`` is at most
``STEP`` + 515, which it reaches with step 0 released and the ring full. The
barrier's prefetch has priority on a bank, and the engine holds a record in a
one-entry write buffer for up to three cycles. No bank ever sees a read and a
write in one cycle.

Clock table commits and the start of a run are given in the interface
manual. The commit is made in two writes (arm, then go), so that either every
chip switches at the target record or none does: a chip that refuses the arm
because its write pointer has passed the target shows it in ``ERROR`` before
any chip is told to go.

Step protocol
-------------

The protocol below was checked in the message model before the barrier and
link RTL was written (see Models).

Active sets
~~~~~~~~~~~

``A(s)`` is the set of links, and the local bit, in force for step ``s``. It
is set by the run start for step 0 and changes only at a release whose step
is the target of a committed enable change. A link carries token ``s`` if it
is in ``A(s-1)`` or ``A(s)``, so a link that is disabled at step ``T`` still
sends and receives token ``T``, which closes its last open step.

Release
~~~~~~~

The barrier releases step ``s`` when all of these hold in one cycle:

* ``CONTROL.run`` is set;
* record ``s`` is in the prefetch registers;
* no armed enable change with target ``s`` waits for ``go``;
* for ``s > 0``, every link that carries token ``s-1`` has delivered it;
* for ``s > 0`` with the local bit in ``A(s-1)``, the local end-of-step mark
  of ``s-1`` has been counted.

The all-arrived test and the step advance take one cycle. Step 0 needs no
token. Tokens that arrive before a chip's first release are kept, since the
last token step of each link is recorded whatever the link's state.

A release of step ``s`` puts token ``s`` into the egress queue of every link
that carries it, behind the frames already queued there, and requests the
edge beat of ``s``.

Edge beat
~~~~~~~~~

The edge beat of step ``s`` is sent on the local output once ``s`` is
released and, for ``s > 0``, every lane has delivered every frame of step
``s-1``. A link's frames of step ``s-1`` are complete when its token ``s`` has
arrived. Therefore every frame that any chip produced after edge ``s-1``
reaches the cores before edge ``s``.

Frames
~~~~~~

After the edge beat of ``s`` the local cores send their frames of step ``s``
and then the end-of-step mark of ``s``. The mark travels down all four input
lanes in order with the frames, and the barrier counts it once every lane
has written every flit ahead of it into the egress queues. A token therefore
never overtakes a frame of its own chip, and on every link the frames between
token ``s`` and token ``s+1`` belong to step ``s``.

A lane stops filling an egress queue that has two free entries left, which
keeps room for two tokens. Frames never take a link's last two egress
credits, so a token at the head of an egress queue always has a credit. A
step carries at most 60 frame flits per link. Flits are counted by link and
step at egress and at ingress, and flits over the limit are discarded with
their credits returned and an error flag set.

Each ingress frame is stored with the step of the last token on its link.
The frame buffer holds 128 frames. With the local bit set a buffer holds
frames of at most two steps, because a partner cannot start step ``s+2``
before this chip has released ``s+2``, which needs the mark of ``s+1``, which
needs the edge beat of ``s+1``, which in turn needs step ``s`` delivered. Two
full steps take 120 entries. With the local bit clear the release of ``s+2``
needs no mark, only edge beat ``s`` sent, so a buffer can hold frames of three
steps and the partner then waits for credits. Across a disable and a later
enable of the link the steps in a buffer can be any distance apart (the
message model reached steps 0 and 3 in one buffer), so the step index table
keeps its live steps in arrival order with whole step numbers, and a lane
compares whole step numbers against the oldest.

The local output carries the step of each frame as a two-bit tag. A lane
runs at most one step ahead of the last edge beat transferred while the local
bit is set, and two while it is clear, so the cores file a frame under the
first step from their last edge beat on whose number modulo 4 is its tag.

A lane streams the frames of step ``s`` only after the release of ``s``,
since the active set ``A(s)`` that decides which links it serves is known
only then.

Deadlock
~~~~~~~~

No chip waits for a token that depends on its own later progress. Token ``s``
from a partner needs only the partner's mark of ``s-1``, which needs the
partner's edge beat of ``s-1``, which needs this chip's token ``s-1``. This
chip sent that token at its own release of ``s-1``. Egress cannot block a
token: frames leave two credits and two queue entries free. Ingress cannot
block: tokens are consumed on arrival with their credit returned at once,
and frames drain to the cores, which accept the local output whatever their
own state.

Enable changes and start-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An enable change is armed on every chip with the same target step ``T`` and
then released with ``go``, as given in the interface manual. At the release
of ``T``, ``A(T)`` takes the shadow enables. A link enabled at ``T`` sends and
expects token ``T`` first, and its frames of step ``T`` are delivered. A link
disabled at ``T`` sends and expects token ``T`` last, which closes its frames
of step ``T-1``, and the lanes skip it from step ``T`` on. A partner that
enables the link earlier loses nothing, because tokens and frames are
recorded and stored whatever the link's state. Frames of a step in which
their link is not active are discarded when that step is streamed. This holds
on a link that is never enabled as well. Its frames are kept from the lanes
until this chip has released their step, and are then discarded with
``LINK_ERROR.inactive_frame``, each returning its credit.

Before the first release the barrier is stopped. Software writes the enables
and the clock table on every chip and then sets ``CONTROL.run``. The resets
and any BIST of every chip must be finished before any chip sets its run bit,
because a core reset or BIST clears a token that a started partner has
already sent. A later core reset of one chip therefore needs a restart of
every chip.

Models
------

The message model (``model/etu_messages.m``) checks this protocol with two
and three chips, and the pipeline model (``model/etu_pipeline.m``) checks the
barrier and the local lanes cycle by cycle. ``make model`` runs both outside
CI. What each model holds, what it leaves out and the faults it found are
given in the ETU models manual. Four faults of the first statement of this
protocol were found there and are fixed above: the exception for the token
after a closing token, the lane that streamed a step before its release, the
step index keyed on the step modulo 4, and a BIST after a partner's token.

Latency and rate
----------------

The token path has eight registers: ingress register, decode, last token
step, all-arrived and advance, token build, repeater in the link column,
egress select and egress register. With empty queues and the local bit
clear, a last token on the ingress pins in cycle ``n`` puts the new token on
every egress pin in cycle ``n+8``. With the local bit set the mark of the
step, which follows the step's edge beat, is always the last release
condition.

.. list-table:: Bench figures
   :header-rows: 1

   * - figure
     - definition
     - target
   * - ``token_latency_cycles``
     - pin cycles from the last token of a step on the ingress pins to the
       next token on every egress pin, egress queues empty, local bit clear
     - at most 8
   * - ``cycles_per_record``
     - cycles between record writes while the ring fills from empty
     - at most 4
   * - ``local_in_bits_per_cycle``
     - lane bits taken on the local input from the first beat of a step to
       its mark, inclusive, divided by those cycles, over the workload
     - at least 256
   * - ``local_out_bits_per_cycle``
     - lane bits delivered on the local output from the first frame beat of
       a step to its last, inclusive, divided by those cycles, over the
       workload
     - at least 256
   * - ``local_turnaround_cycles``
     - cycles from a mark taken on the local input to the next edge beat
     - reported

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - setup and hold uncertainty
     - mode
   * - ``clk_core``
     - ``clk_core``
     - 1.0 ns
     - 30 ps, 10 ps
     - func
   * - ``clk_cfg``
     - ``clk_cfg``
     - 2.0 ns, rising with ``clk_core``
     - 60 ps, 10 ps
     - func
   * - ``scan_clk0`` to ``scan_clk3``
     - ``scan_clk0`` to ``scan_clk3``
     - 5.0 ns, rising at 0, 1.25, 2.5 and 3.75 ns
     - 150 ps, 10 ps
     - shift

The configuration clock is divided from the core clock upstream, so the two
are related and their crossings are timed as synchronous paths. Only the
AXI4-Lite slave runs on ``clk_cfg``. Its request to the core is a level held
until the core's acknowledgement, and both are timed paths between the two
clocks.

Clock muxes at the west clock pins select the shift clocks when
``test_mode`` and ``scan_en`` are both high. Four serve the core flops in four
phase groups and one the configuration flops. A sixth clocks the capture
control itself, from ``clk_core`` ahead of the capture gates in function and
capture and from ``scan_clk3`` in shift. A mux switches only while both of
its inputs are held low.

.. list-table:: Phase groups
   :header-rows: 1

   * - group
     - shift clock
     - units
   * - 0
     - ``scan_clk0``
     - links 0 to 3, schedule
   * - 1
     - ``scan_clk1``
     - links 4 to 7, reset synchronizers, test controller, BIST
   * - 2
     - ``scan_clk2``
     - merge engine, barrier, local input
   * - 3
     - ``scan_clk3``
     - configuration, local output, AXI4-Lite slave

The units are grouped by flop count, so that each shift clock drives a
quarter of the scan flops within 5%. The tester supply caps the current of
each shift edge, and a group of a third of the flops would draw a third more.

There are sixteen scan chains, four per phase group. A chain crosses phases
only from a later phase to an earlier one, because a crossing towards a later
phase would shift twice in one cycle. Every flop has a synchronous reset or
none, so every flop is scannable. The flops of the capture control are left
out of the chains, so that a pattern load cannot change the pulse count or
open the gate. Scan flops, clock gates and clock muxes take one qualified
shift enable, ``test_mode`` and ``scan_en`` together. The SRAM enables are
held off in shift by the last gate before the macro pins. Every clock gate
enable includes the reset of the flops behind it, so that a synchronous reset
always lands, and a gate in front of a macro clock also opens for BIST.

In capture (``test_mode`` high, ``scan_en`` low) the capture control counts
eight ``clk_core`` cycles after ``scan_en`` falls and then opens the gates of
``clk_core`` and ``clk_cfg`` for exactly ``CAPTURE`` pulses of ``clk_core``.
Its gate enables are timed by the project's capture-mode timing run, since
neither sign-off mode times them.

Resets
------

Both resets are asserted low and may arrive asynchronously. Each passes a
two-stage synchronizer on its own clock and is then distributed through two
register stages. Their minimum lengths, and what a reset of one domain alone
does, are given in the interface manual. The core reset is also the reset of
the eight link layers, and ``link_in_reset`` tells the router to hold its link
ends in reset with it. The AXI4-Lite slave drops its request to the core when
the core's reset is seen at the last stage of the core's reset tree, and the
core acts only on a request raised after that reset ends.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - size (um)
     - ports
     - power for IR
   * - frame buffer
     - 8
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - one read, one write, separate clock pins, both on ``clk_core``
     - 3 mW each
   * - schedule bank
     - 2
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - one read or write
     - 4 mW each

Both macros have a typical Liberty view only. Their paths carry a 10% derate,
and every figure that depends on them is an estimate. The project's own
simulation models (``tb/models``) have the LEF's pins and plain write
semantics. The macro clocks are gated in the wrappers. The write mask of the
frame buffers is tied high.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - target
     - measured by
   * - setup at SS 0.63 V 100 C, 5% OCV
     - slack of 0 or more
     - sign-off, func
   * - hold at SS and FF
     - slack of 0 or more
     - sign-off, func and shift
   * - utilization
     - 52% at the floorplan
     - ``make flow-check``
   * - SLVT cells
     - at most 35% of cells
     - project script
   * - hold buffers
     - under 8% of standard-cell area
     - project script
   * - scan chains
     - lengths within 5% of each other
     - project script
   * - static IR drop
     - 3% at 1.25 times, func and shift
     - sign-off at 2.4% and project script
   * - token latency
     - 8 cycles at most
     - bench figure ``token_latency_cycles``
   * - schedule rate
     - one record per 4 cycles while the ring fills
     - bench figure ``cycles_per_record``
   * - local buses
     - 256 bits a cycle each way
     - bench figures ``local_in_bits_per_cycle``,
       ``local_out_bits_per_cycle``

Size
----

The planned size of about 49,000 instances is the size of the synthesized
logic. The design is synthesized at ``DESIGN_CLOCKS`` = 12, the value in the
accepted range that comes nearest to it, and sign-off's size check counts
48,881 cells in the synthesized netlist, buffers and ties aside. The flow then
adds taps and end caps, repair buffers, the clock trees and hold buffers. The
scan flops replace plain flops one for one, so scan insertion adds no
instance. The routed layout of run ``route-c188119`` holds 68,674 instances
without fill. The table counts them by instance name in its database, and the
scan flops by their masters (``SDF*``).

.. list-table::
   :header-rows: 1

   * - instances
     - count
     - names
   * - synthesized cells, buffers and ties aside
     - 48,881
     - sign-off's size check on the synthesized netlist
   * - synthesized cells in the layout, 13,486 scan flops among them
     - 49,396
     - the netlist's own
   * - repair buffers
     - 4,230
     - ``place`` 2,340, ``input`` 877, ``output`` 853, ``rebuffer`` 97,
       ``wire`` 40, ``clone`` 16, ``load_slew`` 7
   * - clock trees
     - 3,542
     - ``clkbuf_`` 2,052, ``clkload`` 1,310 (dummy loads), ``delaybuf_`` 164,
       ``clkdelay_`` 16
   * - hold buffers
     - 7,134
     - ``hold``, 6,183 in the clock-tree database and 951 more after global
       route
   * - logic cells
     - 64,302
     - the netlist's cells, repair, trees and hold
   * - taps and end caps
     - 4,362
     - ``TAP_`` 1,178, ``PHY_`` 3,184
   * - macros
     - 10
     - ``u_macro``

With the enable fix of commit 8e57cd1 the size check counts 49,048 cells,
and run ``route-a644eb6`` holds 67,700 instances without fill, 1,323 dummy
loads of the tree builder fewer, since they serve no path.

In run ``route-c188119`` the synthesized cells in the layout are 515 more
than the size check counts.
The floorplan log records 530 tie cells inserted and the placement log 3,835
buffers of synthesis removed, but the difference is not itemised further.
The first placements and clock trees, and why the counts grew there, are
described in the run records "First syntheses and the number of design
clocks" and "First clock trees".

RTL freeze
----------

The RTL is frozen at the design that run ``route-c188119`` routed (commit
983d1b1 for ``rtl/``, unchanged at the commit that records this freeze).
Its measured outline is a core of 245.376 x 98.280 um in a die of
247.536 x 100.440 um (24,863 um2), with the ten SRAMs placed as the
floorplan document shows. A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, and is named in the README. The first
such change is waiting for its layout run: commit 3856d49 takes
``local_out_ready`` off every clock-gate enable, for the setup misses of
sign-off's slack report (-50.7 ps at SS), and is held back by the commit after
it.

.. include:: units_merge.rst

.. include:: units_step.rst

.. include:: units_config.rst
