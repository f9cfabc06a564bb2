Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was raised on the plan later. Each row gives the failing
case, its severity, the fix now in the specification or the reason for none,
and the bench run, model or flow run that covers it. Bench runs are named by
their ``+test=`` argument (see the verification plan). Rows whose cover is
marked "planned" name a run that does not exist yet.

Rows that name run ``release-718e4f5`` cite ``make signoff`` from a clean
checkout of commit 718e4f5, whose flow, constraints and RTL equal the head
of main's, and the simulations and checks of its final netlist
(runs/release.rst). That run signs off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two links of one lane each deliver 60 flits of step ``s`` and then
       their next token. The release of ``s+2`` follows three cycles later
       while the lane still streams, so the cores see edge ``s+2`` before part
       of step ``s``.
     - high
     - The edge beat of ``s+1`` now waits until every lane has delivered every
       frame of step ``s`` (stronger than the plan's ``s+2``, see R32). Steps
       over 60 flits are discarded with their credits and flagged.
     - bench ``order``; message model
   * - R2
     - A clock table commit reaches two chips three steps apart and they
       switch at different records.
     - high
     - The commit names a target record and is made in two writes, arm and
       go, so every chip switches at the target or none does (R35).
     - bench ``schedule``
   * - R3
     - The engine writes a bank in the cycle in which the barrier prefetches
       from it.
     - high
     - Prefetch has priority and the record waits in a one-entry write buffer.
     - bench ``schedule`` (releases in every write phase); assertion in
       ``etu_schedule``
   * - R4
     - A link disable reaches one chip before the other and both hang.
     - high
     - Enable changes name a target step and are armed, then released with
       go, on every chip. An arm that meets the release of its own target
       is refused with ``enable_passed``.
     - bench ``enables`` and ``arm_release``; message model
   * - R5
     - A core reset alone clears a frame buffer holding 126 flits, whose
       credits never return.
     - high
     - The core reset is also the reset of the link layers, ``link_in_reset``
       tells the router to hold its ends in reset, and both ends restart from
       full credit. ``link_in_reset`` rises only once the link credit and
       valid registers are clear.
     - bench ``resets`` and ``reset_pins``, and the link pin check of every
       run
   * - R6
     - The local mark reaches the barrier while the last frame of its step
       still waits for a credit, so the token overtakes the frame.
     - medium
     - The mark travels down every lane in order with the frames and is
       counted only when every lane has written it.
     - bench ``order`` (credit back-pressure at the mark)
   * - R7
     - The local bus cannot average 256 bits a cycle over whole steps because
       of the turn-around.
     - medium
     - The figures are measured over each step's stream, and the turn-around
       is reported on its own.
     - bench ``workload``
   * - R8
     - Virtual time wraps and an unsigned minimum picks the wrapped clock.
     - medium
     - Times are ordered by the sign of their 40-bit difference.
     - bench ``schedule`` (start below the wrap)
   * - R9
     - ``scan_en`` falls while ``clk_core`` runs and the capture is
       unpredictable.
     - medium
     - Capture control gates the functional clocks ahead of the muxes and
       passes exactly the programmed pulses once ``scan_en`` has settled.
     - ``make capture-sim`` on the netlist of run ``release-718e4f5`` (3
       pulses, 3,747 flops changed, every flop matches the reference, first
       pulse checked against the settling of ``scan_en``); ``make
       capture-timing`` (+186.1 ps)
   * - R10
     - The trunk band cannot carry all eight lanes.
     - high
     - The input lanes run above the buffer band on M6 and M7, and the trunk
       carries only the output lanes.
     - global route of the placed design, congestion map of the north half
       in ``runs/etu_congestion_north.png`` (``make flow-congestion``);
       overflow 0 in run ``route-c188119``
   * - R11
     - A single strap per bump column shorts the rails of a checkerboard
       array.
     - high
     - Two M9 straps per column and two M8 straps per row, one of each net.
     - floorplan script; IR analysis at placement
   * - R12
     - The frame buffer with a 2 um halo all round does not fit its column.
     - medium
     - A 2 um halo on the pin side and 1 um elsewhere; the link logic also
       uses the port band.
     - floorplan script and ``make flow-check``
   * - R13
     - Shift multicycles between phases also cover functional D paths and
       cost the hold budget.
     - medium
     - True-capture multicycles only into SI pins; functional D paths keep the
       default edges in shift.
     - shift SDC; sign-off timing in shift on run ``release-718e4f5``:
       setup +137.7 ps at SS, hold met at every corner (+3.1 ps at FF), at the
       configuration inputs, on functional D paths and from the ``scan_in``
       pins (an HB4xp67 beside each first flop, with repeaters on wires over
       100 um); ``make hold-buffers`` 7.94% against 8%
   * - R14
     - A clock gate whose enable ignores reset keeps a counter from resetting.
     - high
     - Every gate enable includes the reset of the flops behind it.
     - bench ``resets`` (random start); gate-level runs from random starts
   * - R15
     - An AXI4-Lite request held across a core reset is executed after it,
       or lost.
     - high
     - A core reset withdraws the request, and the core acts only on a request
       raised after its reset ended.
     - bench ``resets`` (core reset in each cycle of an access)
   * - R16
     - A configuration reset cannot drop an access that the core already has.
     - medium
     - Such an access completes and its response is lost; the master is reset
       with ``rst_cfg_n``.
     - bench ``resets``; integration notes
   * - R17
     - The local cores continue a step after a core reset of the ETU.
     - medium
     - The cores are reset with ``rst_core_n``, and the local input takes
       nothing for a step before its edge beat.
     - bench ``resets``; integration notes
   * - R18
     - A token that arrives before a chip's first release is lost.
     - high
     - The barrier is stopped until ``run``, step 0 needs no token, and tokens
       are recorded whatever the state.
     - bench ``enables`` (staggered start); message model
   * - R19
     - A disabled link strands its open step and blocks its lane.
     - high
     - A disable at ``T`` still sends and expects token ``T``, which closes
       the step, and the lanes then skip the link.
     - bench ``enables``; message model
   * - R20
     - The lanes fill an egress queue so that a token has no room.
     - medium
     - A lane stops with two free entries left.
     - bench ``order`` (full egress queue at a release)
   * - R21
     - A frame whose bits equal a token closes a step, and a third token wraps
       the counter.
     - medium
     - A kind pin per direction, and tokens carry a checked step number.
     - bench ``errors``
   * - R22
     - A step is released before its record exists.
     - medium
     - The release needs the record in the prefetch registers.
     - bench ``schedule`` (start, all links disabled)
   * - R23
     - Two credits in one cycle on a one-bit wire are lost.
     - medium
     - Each link counts credits owed and returns one a cycle.
     - bench credit scoreboard in every run
   * - R24
     - One step tag per beat forces the lanes into lockstep.
     - medium
     - A two-bit tag for each lane.
     - bench ``workload`` (uneven link loads)
   * - R25
     - Zero times, unused clocks, shadow writes during a commit and torn
       40-bit reads.
     - medium
     - Per-clock enable, zero refused at arm, shadow writes refused while
       armed, and a snapshot on the low-word read.
     - bench ``schedule``
   * - R26
     - BIST started mid-run loses records and streams March data to the
       cores.
     - high
     - A start needs the run stopped and the links drained, BIST holds the
       units in reset and ends with a core reset, gates open for BIST, and
       the shift hold is the last gate.
     - bench ``bist``; ``make bist-sim`` on the netlist of run
       ``release-718e4f5``, started from AXI4-Lite and from the pins, all ten
       macros pass; ``make gatesim-selftest`` on the netlist of run ``hold-1b97918`` shows BIST
       failing on planted stuck macros
   * - R27
     - Capture in the configuration domain depends on the divider's phase,
       and nothing budgets the pin offset.
     - medium
     - The integration notes require a known phase in test and bound the
       offset, which the SDC carries as inter-clock uncertainty.
     - integration notes; func SDC; sign-off timing of run
       ``release-718e4f5``: no path between the clocks misses, and the mean
       clock arrival at clk_cfg's port registers is 2.6 ps from clk_core's at
       SS (543.3 and 540.7 ps, ``make clock-balance``); setup +0.7 ps at SS and
       hold +3.1 ps at FF are met
   * - R28
     - One shift phase holds 44% of the instances, and the bands do not fit.
     - medium
     - Groups by flop count, each a quarter of the scan flops within 5%;
       bands recomputed at the first synthesis.
     - ``scan:phases`` of ``make flow-check``, which fails outside 5% and
       fails on the damaged database of ``make flow-check-selftest``;
       run ``release-718e4f5``: 3,428, 3,235, 3,403 and 3,421 scan
       flops, within 4.1% of a quarter
   * - R29
     - IR drop exceeds the limit at the power that sign-off counts.
     - high
     - Macro clocks gated, M8 straps every 10 um per net, grid sized at
       placement.
     - ``make ir-func`` 1.34% and ``make ir-shift`` 1.26% at 1.25 times on
       run ``release-718e4f5``, fed at the bumps (maps in runs/); sign-off
       ``ir`` passes with the bump sources, 2.20% against 2.4% (estimates,
       typical-only macro views)
   * - R30
     - Hold buffers and SLVT share rest on methods the plan did not state.
     - medium
     - SRAM clock offset built after the tree; synthesis maps to LVT only.
     - ``make hold-buffers`` 7.94% of cell area against 8% on run
       ``release-718e4f5`` and ``make slvt-share`` 0%; the hold and trim
       stages after the ECO's route swap cells to RVT, never to SLVT
   * - R31
     - ``cycles_per_record`` over a whole run reads the step rate, and eight
       stages were counted as eight cycles.
     - medium
     - The figure is measured while the ring fills, and the token path has
       eight registers counted pin to pin.
     - bench ``workload`` and ``latency``
   * - R32
     - Clock 0 rises at step ``s`` and clock 1 at ``s+1``. A frame from chip A
       produced at ``s`` reaches chip B after B has released ``s+1``, so a
       flop on clock 1 captures a stale value.
     - high
     - The edge beat of ``s+1`` is sent only after every frame of step ``s``
       from every link has been delivered, which needs each partner's token
       ``s+1``. Release and token timing are unchanged, so there is no
       deadlock and the token latency stays eight cycles.
     - bench ``order``; message model
   * - R33
     - The capture control is clocked through the gate that it controls and
       is loaded by scan, so no capture pulse is produced.
     - high
     - The capture control has its own clock mux (``clk_core`` ahead of the
       gates, ``scan_clk3`` in shift) and its flops are left out of the
       chains; its state returns to idle while ``scan_en`` is high.
     - ``make capture-sim`` on the netlist of run ``release-718e4f5``
   * - R34
     - A link enabled at ``T`` loses a faster partner's token ``T`` that
       arrives before the enable takes effect.
     - high
     - Tokens and frames are recorded and stored whatever the link's state.
     - bench ``enables``; message model
   * - R35
     - A late commit is refused on one chip while the others switch at the
       target.
     - high
     - Two writes: arm, checked on every chip, then go. Cancel withdraws. The
       same for enable changes.
     - bench ``schedule`` and ``enables``
   * - R36
     - The router sends into links held in reset by BIST or by a core reset,
       and a token and its credit are lost.
     - high
     - The output ``link_in_reset`` is high whenever the link layers are in
       reset, and the router must hold its ends in reset meanwhile.
     - bench ``resets`` and ``bist``; integration notes
   * - R37
     - The capture gate's enable path is timed in neither sign-off mode.
     - medium
     - A capture-mode timing run of the project's own, with ``test_mode`` high,
       ``scan_en`` low and both functional clocks.
     - ``make capture-timing`` on run ``release-718e4f5``, SS and FF: worst
       enable slack +186.1 ps
