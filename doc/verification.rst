ETU verification
================

The ETU is verified at its top level by one self-checking testbench,
``etu_tb`` in ``tb/etu_tb.sv``, written from the ETU interface manual and the
ETU specification. It instantiates ``etu`` once, as ``dut``, with the default
``DESIGN_CLOCKS`` of 12, models the far side of every interface, and checks
every output against the rules of the interface manual and against the
reference model. A run ends with ``BENCH PASS`` as its last line only when
every check has held. The first failed check prints ``BENCH FAIL`` with its
reason and the cycle, and ends the run.

Testbench
---------

``clk_core`` runs at the period given by ``+period_ns`` (1.0 ns in every
run) and ``clk_cfg`` at twice that period, rising with ``clk_core``. The
shift clocks and ``scan_in`` are held low, and so are ``test_mode`` and
``scan_en`` except in the capture windows of the bist run. Both resets are
held for their minimum lengths at the start of every run.

The testbench changes its inputs and samples the outputs at the falling edge
of ``clk_core``, half a cycle away from every register edge, so the same
bench runs on RTL and on netlists without races. AXI4-Lite handshakes are
sampled a quarter period after the inputs change, so that a ready that
follows its valid in the same cycle is seen. A cycle number counts rising
edges of ``clk_core``. An input driven for the edge that ends cycle ``n`` is
said to be on the pins in cycle ``n``, and so is an output launched by the
edge that starts it.

.. list-table:: Models of the far side
   :header-rows: 1

   * - model
     - behaviour
   * - link partner, one per link
     - A chip behind the router. It holds its link end in reset while
       ``link_in_reset`` is high and restarts from 128 credits. It sends a
       flit only while it holds a credit and returns one egress credit for
       every flit that it takes, at full rate or slowed per run. It sends
       token 0 when it starts and, for every token ``s`` of the ETU on a
       step in which the link is active, its frames of step ``s`` and then
       token ``s+1``. A partner can wait a random number of cycles before it
       answers. A link enabled at step ``T`` starts its partner with token
       ``T``.
   * - local cores
     - After each edge beat ``s`` with the local bit active, they send the
       frames of step ``s`` on the four input lanes and then the mark,
       starting in the cycle after the edge beat is taken. They hold a beat
       until it is taken and can leave random gaps. They take
       the local output whatever their own state, at full rate or with
       random back-pressure per run.
   * - AXI4-Lite master
     - One access at a time, reset with ``rst_cfg_n``.

Frame data carries the link, step and index of the frame in most bits, so a
mismatch names its source. A share of frames in some runs carries exactly the
bits of a token of the current or next step.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - rule
   * - edge records
     - Every edge beat carries step ``s`` and record ``s`` of the reference
       model, with the lane fields and bits 255 to 96 zero, and edge beats
       come in step order.
   * - egress order
     - On each link the ETU sends token ``s``, then exactly the first 60 of
       the frames that the cores sent for that link in step ``s``, in order,
       then token ``s+1``. Tokens go only to links that carry them, none is
       skipped, and bits 63 to 32 of a token are zero.
   * - egress credits
     - No flit leaves without a credit, and no frame takes one of the last
       two.
   * - ingress credits
     - The ETU never returns a credit that it does not owe, and once traffic
       has drained every partner holds its 128 credits again, less the flits
       that an overrun discarded. This counts entries freed and tokens
       received together (R23).
   * - local output
     - Every partner frame arrives once, with tag ``s`` modulo 4, on the lane
       of its link with the right link bit, in link order within the lane
       and in arrival order within the link. Frames of inactive steps and
       frames over 60 never arrive. Every frame of step ``s`` arrives before
       edge beat ``s+1``, which also waits for token ``s+1`` on every link
       active in step ``s``.
   * - release
     - Token ``s`` and edge beat ``s`` appear only after the run was set,
       after token ``s-1`` arrived on every link that carries it and, with
       the local bit active in ``s-1``, after the mark of ``s-1``.
   * - idle fields
     - Link and local output fields are zero while their valid is low, and
       so are idle lanes of a frame beat. A beat held while
       ``local_out_ready`` is low does not change.
   * - ``local_in_ready``
     - Low in reset, before the first edge beat, and from the cycle after a
       mark until the next edge beat has been taken. It does not move with
       the inputs of its own cycle.
   * - reset outputs
     - From the seventh cycle of a core reset (or while BIST holds the core)
       credits, valids and ``local_in_ready`` are low and ``link_in_reset``
       is high, ``test_bist_done`` and ``test_bist_fail`` are low in a core
       reset, and from the twelfth ``clk_core`` cycle of a configuration
       reset the slave's ready and valid outputs are low. Ten cycles after a
       core reset ends ``link_in_reset`` is low.
   * - link pins in reset
     - No ``link<K>_in_credit`` and no ``link<K>_out_valid`` is high in any
       cycle in which ``link_in_reset`` is high, its first cycle included.
       The check runs in every cycle of every run from the first core reset
       on, except while ``test_mode`` is high and in the capture windows.
   * - BIST sequence
     - ``link_in_reset`` is high for exactly 3,859 cycles of a BIST
       (3,840 of March C-, 2 of collection, 16 of closing reset and the
       cycle that clears ``busy``, one cycle behind ``unit_reset`` at both
       ends), and ``test_bist_done`` is high in the last two of them only.
   * - registers and responses
     - Reset values, widths, read-back, the common snapshot of ``_HI``
       reads, write-only and read-only registers, and the responses OKAY,
       SLVERR and DECERR as the interface manual gives them. At the end of
       every run the ETU is stopped and drained, ``STATUS`` shows drained and
       not running, ``ERROR`` and ``LINK_ERROR`` hold exactly the flags that
       the run provoked, and ``STEP``, ``TIME_LO``, ``TIME_HI`` and
       ``ENABLE_ACTIVE`` match the last edge beat.

Reference model
---------------

``model/etu_reference.py`` runs with ``python3`` and the standard library. It
computes records from a clock table (the minimum of the next edge times by the
sign of their 40-bit difference, the edge mask, the advance by the high or low
time), switches the table at a commit target record as the interface manual
gives it, and states the order rules of the step protocol: which links carry
token ``s``, what each egress link sends, what each local output lane
delivers, and what a release and an edge beat wait for.
``python3 model/etu_reference.py check`` tests these rules on a small enable
change and checks that the stored vectors still match the model.

The testbench carries a SystemVerilog copy of the record algorithm
(``merge_model``, in the package ahead of the testbench module), which checks
every edge beat of every run. At the start of every run the copy replays the
model's vectors and stops the run at the first record that differs. The schedule run also
programs the vectors' tables into the ETU and compares its edge beats with
the vector records directly. ``make reference`` regenerates the vectors, and
each file names its generator and command in its first line.

.. list-table:: Vectors in tests/cases
   :header-rows: 1

   * - file
     - table
     - records
   * - ``records_basic.hex``
     - 10 of 12 clocks enabled, three with one setting, so masks hold
       several clocks
     - 1000
   * - ``records_wrap.hex``
     - 12 clocks just below 2^40, two of them at 2^40-2 and 2^40-1 with
       high and low times of 2 (R8)
     - 700, wrapping at record 477
   * - ``records_commit.hex``
     - 8 clocks, then at record 530 two disabled, three enabled (one meeting
       a kept clock's next edge), three with new times and one kept clock
       with a new phase that must be ignored (R2)
     - 900
   * - ``records_ties.hex``
     - groups of four equal clocks, times of 1 and 2^39-1
     - 700
   * - ``records_carry.hex``
     - 8 clocks whose time carries into bit 32 at record 283 (R25)
     - 400

Runs
----

Each run is one entry of the bench's plusargs. ``make bench`` (the fragment
``tb/bench.mk``) builds the testbench with Verilator under ``build/tb`` and
fails if any run lacks ``BENCH PASS``. ``BENCH_DIR`` moves the build to
another folder. For these builds the three kit cells
that the RTL instantiates have small behavioural models in ``tb/cells``, and
the macros use ``tb/models``.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - design review cases
   * - ``+test=workload +seed=1``
     - All eight links and both local buses at full rate with fast partners.
       Steps of 60 frames on the even links, then on the odd links, then
       random counts up to 60, the same on every lane. The barrier is held
       at step 0 while the ring fills.
     - All scoreboards, and the figures below. The run fails when
       ``cycles_per_record`` is over 4 or either local bus moves fewer than
       256 bits a cycle.
     - R1, R7, R24, R31
   * - ``+test=latency +seed=2``
     - All links, local bit off, no frames. Each partner answers token
       ``s`` with its own token ``s`` after 0 to 3 cycles, so the last
       ingress token always starts the release.
     - ``token_latency_cycles`` is exactly 8 on every step from 4 to 120,
       and the new token leaves on every link in one cycle.
     - R31
   * - ``+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3``
     - A random start state. Random flits and beats on the inputs during
       every core reset. A core reset alone in mid-traffic with a read
       during it, a configuration reset alone in mid-traffic, both together.
       A core reset started in each of 30 cycles of an access, accesses
       started in each of the first ten cycles after a core reset, and a
       configuration reset started in each of 24 cycles of a write and of
       8 cycles of a read, each followed at once by an access. The master
       withdraws a read's address when the reset comes. Every reset at its
       minimum length.
     - Outputs in reset, inputs ignored in reset, registers at reset values,
       SLVERR in a core reset, OKAY from the eighth cycle after it, a write
       either done or not after a configuration reset, traffic checked
       before and after each reset with the partners restarted from full
       credit.
     - R5, R14, R15, R16, R17
   * - ``+test=order +seed=4``
     - 60-frame steps on both links of lane 0. Link 2 returns no egress
       credit for 900 cycles and then one in four cycles while the cores
       send it 60 frames every other step. A slow partner on link 3, slow
       credits on links 4 to 7, random gaps and lane order from the cores,
       then 30% back-pressure on the local output.
     - All scoreboards, with the egress queue of link 2 full under marks
       and releases. The run fails unless the local input is held back by a
       full egress queue for at least one cycle (138 cycles with seed 4).
     - R1, R6, R20, R23
   * - ``+test=schedule +seed=5``
     - The vector tables. Marks at random delays while the ring fills, a
       stop and a restart of the run, a passed and a cancelled commit, the
       commit at record 530 armed while the barrier holds at step 0, the
       wrap and a run with no link and no local bit, a run with no clock
       enabled until a commit at record 0, and the carry into bit 32.
     - Every edge beat against the vectors and the model, no release before
       ``go`` or before its record exists, ``commit_armed``,
       ``commit_waiting``, ``WRITE_POINTER``, ``shadow_refused`` and
       ``control_refused`` while armed, ``commit_passed``, the ``TIME_HI``
       snapshot across the carry.
     - R2, R3, R8, R22, R25
   * - ``+test=enables +seed=6``
     - Partners that release step 0 before this chip is programmed. Link 1
       off and link 6 on at one target, with link 6's token of that step
       sent before the change is armed, released with ``go`` after the
       barrier waits. Link 1 back and link 7 on with ``go`` ahead of the
       target and link 1's partner answering late. The local bit off and on
       again. A passed target, a cancel, ``go`` and ``cancel`` while not
       armed. Frames from the cores for the disabled link. Then link 2 off,
       and on again at a target ``T`` whose partner runs ahead: it sends
       token ``T`` and 12 frames of step ``T`` at once (with step 85
       released and ``T`` 94 on seed 6), and answers this chip's token
       ``T`` with token ``T+1`` alone.
     - ``enable_armed``, ``enable_waiting``, ``STEP`` at the wait,
       ``ENABLE_ACTIVE`` before and after, no frame or token lost,
       ``local_inactive_link``, ``enable_passed``, ``control_refused``.
       The frames sent ahead all arrive in step ``T``, although the lane
       streams ``T-4`` and ``T-3``, whose tags are those of ``T`` and the
       step before it, with them in the buffer and the link inactive. The
       run fails unless they went out before the release of ``T-4``.
     - R4, R18, R19
   * - ``+test=errors +seed=7 +verilator+rand+reset+2 +verilator+seed+4``
     - A random start state. A partner that ignores credits while the local
       output is held, then after a core reset: frames on a disabled link, 10% token-like frame
       data both ways, a token with a wrong step and a repeated token, 64
       frames in one step from a partner, 63 extra frames for one link from
       the cores, frames for a disabled link, partner delays of 0 to 12
       cycles across the release cycle.
     - ``overrun``, ``token_step``, ``ingress_limit``, ``inactive_frame``,
       ``egress_limit`` and ``local_inactive_link`` on exactly the links
       involved, credits returned for every discarded flit, write-one-to-
       clear on both error registers, traffic unharmed.
     - R1, R21
   * - ``+test=bist +seed=8``
     - BIST starts from the register and the pin while running, and from
       the register with frames still waiting for the local output. Then
       starts from the register and from the pin after a stop with the links
       drained, traffic after each BIST, a core reset at the end, and two
       capture windows in test mode with ``CAPTURE`` at 2 and 6.
     - ``bist_refused`` and no reset on a refused start,
       the BIST sequence, ``test_bist_done`` low during it and
       high after, ``BIST_STATUS`` of done without fault, every other
       register at its reset value after BIST, traffic again, the result
       cleared by a core reset. In capture, link 0 is offered a new token
       in every cycle, so the step of the last token it took counts the
       pulses. The two windows must differ by exactly 4 steps, and the first
       pulse must take the token offered 7 to 9 cycles after ``scan_en``
       falls (8 is seen).
     - R9 in part, R26
   * - ``+test=axi +seed=9``
     - Every register, masks and the snapshot, writes to read-only
       registers, partial strobes, unmapped and unaligned addresses, a write
       and a read presented together, a write whose response is held,
       writes with the address ahead of the data and behind it,
       refused commands, zero high and low times, a run stopped and
       continued.
     - Responses and read-back, write before read, no second access before
       the first response is taken, a write started only once its address
       and data are both in, ``time_zero``, ``shadow_refused``,
       ``control_refused``, ``running``.
     - R25
   * - ``+test=traffic +seed=10``
     - All links and the local bit. Random counts of 1 to 60 frames both
       ways, with half of the steps of each link left empty, so that the
       next step in a frame buffer can be one to three tags on. Then each
       link in turn returns no egress credit until its egress queue is full
       and the local input is held back, then one credit in four cycles,
       with 40 to 60 frames a step. Then sparse steps again with 50%
       back-pressure on the local output. Then the local bit off, partners
       that answer at once, and 64 rounds over the four tags of a step
       ``s``. In each round the even link of every lane sends 60 frames in
       ``s`` while the local output stalls for 0 to 15 cycles from edge beat
       ``s``, and the odd link sends two frames in ``s-1`` and two in
       ``s+2`` only. The first frame of ``s+2`` then comes into an empty
       buffer three tags on at about the time that the lane leaves the even
       link.
     - All scoreboards. The run fails unless every link's egress queue
       fills (ETU credits at 2 or fewer and the local input held back) in
       its turn, and unless for every lane and every tag the rounds put the
       last even frame of ``s`` on the local output at each of 0 to 8
       cycles after the first odd frame of ``s+2`` enters its link.
     - R1, R6, R20, R23
   * - ``+test=arm_release +seed=11``
     - The local bit alone, no link and no frames. The cores keep back the
       mark of step ``s``, ``ENABLE_SHADOW`` is 0 and ``ENABLE_TARGET`` is
       ``s+1``. The ``arm`` write starts 12 cycles into each attempt and
       the mark is given 0 to 39 cycles into it, so that one attempt meets
       the release of the target. Held changes are released with ``go`` and
       cancelled in turn. Link 0 then joins with a partner that answers one
       step late, and a ``cancel`` of a change with ``go`` seen that takes
       link 0 off at ``s+1`` is swept in the same way. The cores keep back
       the mark of ``s+1`` until the outcome has been read.
     - After each ``arm``, either ``enable_passed`` with nothing armed and
       the target released, or ``enable_armed`` and ``enable_waiting`` with
       ``STEP`` at ``s``, then ``ENABLE_ACTIVE`` of 0 from the target on
       after ``go``. The arm sweep must give both outcomes. After each
       ``cancel``, nothing armed, and either the change made or the cancel
       winning with no flag, with link 0's tokens following
       ``ENABLE_ACTIVE``. The lead of a cancel is the number of cycles from
       its write to the edge beat of its target. Taken from the shortest
       lead to the longest, the outcomes must be the change made with
       ``control_refused``, then the change made without a flag at one lead
       at most, then the cancel winning. Every lead from the first to the
       last must occur, each with one outcome only, and the sweep must start
       refused and end with the cancel winning.
     - R4, R35
   * - ``+test=reset_pins +seed=12``
     - All eight links and both local buses with 60 frames a step, partners
       that answer at once and return every egress credit in the next
       cycle. Eight core resets, each up to 400 cycles into the traffic.
     - The link pins in reset and all scoreboards between the resets. The
       run fails unless at least four of the resets raise ``link_in_reset``
       within two cycles of a link credit or valid.
     - R5, R36

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - value
     - target
   * - ``token_latency_cycles``
     - latency
     - 8
     - at most 8
   * - ``cycles_per_record``
     - workload
     - 4.000
     - at most 4
   * - ``local_in_bits_per_cycle``
     - workload
     - 256.0
     - at least 256
   * - ``local_out_bits_per_cycle``
     - workload
     - 256.0
     - at least 256
   * - ``local_turnaround_cycles``
     - workload
     - 15.5
     - reported

``cycles_per_record`` is taken from two reads of ``WRITE_POINTER`` 1,600
cycles apart at the same ``clk_cfg`` phase, while the barrier holds at step 0
and the ring fills from empty. The local bus figures count steps from step 2
of the workload on. Each step's input window runs from its first beat taken
to its mark, inclusive. Each step's output window runs from the first frame
beat of the step to its last, inclusive. ``local_turnaround_cycles`` is the
mean over those steps of the cycles from the mark taken to the next edge beat
taken.

Results
-------

The runs were made with Verilator 5.046 on commit 4ccd1ff, whose RTL is
that of commit 3d6b8cb, with the macro models of ``tb/models`` and the cell
models of ``tb/cells`` (``make bench``). The bench check of the sign-off
command (``make function``, run by the CI check on a clean clone of that
commit) gives 9.5 s of simulation for the twelve runs together
(``rtl_simulation_s``), against the budget of 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cycles
   * - workload
     - pass
     - 5,595
   * - latency
     - pass
     - 2,209
   * - resets
     - pass
     - 7,053
   * - order
     - pass
     - 8,205
   * - schedule
     - pass
     - 19,537
   * - enables
     - pass
     - 3,905
   * - errors
     - pass
     - 2,331
   * - bist
     - pass
     - 12,407
   * - axi
     - pass
     - 5,197
   * - traffic
     - pass
     - 26,003
   * - arm_release
     - pass
     - 25,977
   * - reset_pins
     - pass
     - 11,221

All twelve runs also passed on that commit from a start of all ones
(``+verilator+rand+reset+1``) and from ``+verilator+rand+reset+2`` with
``+verilator+seed+6`` and with ``+verilator+seed+11``.

Coverage and mutants
--------------------

Both figures come from the sign-off command over the twelve runs of the bench,
with no extra bench, no exclusion and no module kept from mutation. They were
taken on commit 4ccd1ff with ``make function SIGNOFF_THREADS=6``, in the CI
check on a clean clone of that commit, which runs:

.. code-block:: none

   signoff run signoff/etu.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/function

.. list-table::
   :header-rows: 1

   * - measure
     - result
     - bar
   * - lines
     - 941 of 941 (100%)
     - 90%
   * - branches
     - 399 of 399 (100%)
     - 90%
   * - mutants over all modules
     - 30 of 30 caught (100%), one more set aside as a RAM's idle pins
     - 26 of 30
   * - mutants in control logic
     - 19 of 20 caught (95%), one more proved equivalent
     - 14 of 20

The else arm of the read state in the AXI4-Lite slave is reached only by a
read whose address is withdrawn, which the resets run does with a
configuration reset during the read. One mutant survives:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run catches it
   * - ``etu_sram_frame.v:23``, ``bist_in_range`` inverted in link 4
       (control)
     - The collar then tests the 128 words over addresses 128 to 255
       instead of 0 to 127, which is the same March C- on the same words.
       Only a macro with a fault would show it, and the macro models hold
       none.

Planted faults
--------------

``make bench-selftest`` shows that the checks of the BIST sequence, of the
local bus rates, of the egress queues, of enable arms and cancels, of the
local output and of the link pins in reset fail on a bad design. Each case in
``tests/cases`` is a patch of the RTL, applied to a copy under
``build/tb/cases``, and the named run must stop with the given failure. A
case patches one file, except ``etu_tb_tag_jump.patch``, which also passes
the link number to the frame buffers in ``etu.v`` so that its fault is in
link 5 only.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - run and failure
   * - ``etu_tb_bist_done_early.patch``
     - ``test_bist_done`` set in every cycle of the closing reset
     - bist, ``test_bist_done`` high in 17 cycles of the BIST reset
   * - ``etu_tb_bist_short.patch``
     - March C- finishes one cycle early
     - bist, ``link_in_reset`` held for 3,858 cycles
   * - ``etu_tb_ahead_kept.patch``
     - a link keeps its frames hidden until the partner's next token
     - workload, local output below 256 bits a cycle
   * - ``etu_tb_ahead_lost.patch``
     - the ahead flag is never set, since a link no longer sets it when it
       takes a token
     - enables, lane 1 delivers a frame of link 3 where the first frame of
       step 94 of link 2, sent ahead, was due
   * - ``etu_tb_egress_tail.patch``
     - the egress queue writes every flit to entry 0
     - traffic, a frame on link 0 that differs from the one the core sent
   * - ``etu_tb_arm_release.patch``
     - the barrier takes an ``arm`` in the cycle in which it releases the
       arm's target
     - arm_release, an enable change armed while steps past its target are
       released
   * - ``etu_tb_reset_pins.patch``
     - ``link_in_reset`` rises in the same cycle as the reset of the link
       layers
     - reset_pins, a link credit or valid high while ``link_in_reset`` is
       high
   * - ``etu_tb_barrier_refusal.patch``
     - the barrier never refuses a command, so a ``cancel`` that reaches
       it after the release of its target goes without ``control_refused``
     - arm_release, cancels at two adjacent leads (15 and 16 cycles) that
       both let the change through without a flag
   * - ``etu_tb_tag_jump.patch``
     - bit 1 of ``tag_after_3`` held at 0 in the frame buffer of link 5, so
       the head tag is wrong for a cycle when a frame three tags on comes
       into an empty buffer
     - traffic, lane 2 delivers a frame of link 5 other than the one
       expected (the second frame of a step in place of its first)

Every case fails as stated on commit 4ccd1ff (``make bench-selftest``).

Readings of the specification
-----------------------------

Where the documents leave a choice open, the testbench takes the reading
below.

.. list-table::
   :header-rows: 1

   * - question
     - reading taken
   * - Which increment a clock that stays enabled across a commit uses at
       its next edge.
     - The kept next edge stays, and every advance made at or after the
       switch uses the new high and low times.
   * - When a disable has taken effect for the rule that the next token may
       carry any step number.
     - Once its closing token ``T`` has been counted, so a link enabled again
       later may start with any step.
   * - Whether edge beats continue while the local bit is off.
     - Every release sends its edge beat.
   * - A frame beat with no lane valid.
     - Not allowed, since such a beat carries nothing.
   * - A ``cancel`` of an enable change with ``go`` seen that meets the
       release of its target.
     - The interface manual gives the outcome by the cycle in which the
       cancel reaches the barrier, which the ports do not show, so the bench
       does not fix the lead at which the change is made without a flag
       (see the arm_release run).
   * - ``ERROR`` after BIST.
     - Back at zero, since BIST ends with a core reset of every unit except
       the test controller.

Not covered
-----------

* Shift (``scan_en`` high with the shift clocks running), ``scan_in`` and
  ``scan_out``, and capture of the configuration domain. These are left to
  the gate-level shift, capture and BIST simulations of the final netlist
  (R9).
* BIST with a faulty macro: the macro models hold no fault, so only the
  passing result, its registers and the length of the sequence are
  checked.
* The single port of a schedule bank (R3) is seen by the testbench only
  through the records of edge beats, since it does not reach inside the
  design. The schedule unit's own assertion on the bank requests runs in
  every RTL run.
* ``local_in_ready`` high outside the conditions that lower it is checked
  only through the workload's rate of 256 bits a cycle, since the depth of
  the egress queues is not part of the interface.
* A flag set and cleared in the same cycle, an overrun that hits a token,
  and the precedence between a partial strobe and an unmapped address.
* Any ``DESIGN_CLOCKS`` other than 12, and any phase of ``clk_cfg`` other
  than rising with ``clk_core``.
