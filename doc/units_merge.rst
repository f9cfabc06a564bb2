Merge engine and schedule units
-------------------------------

The merge engine (``etu_merge``) computes the records, and the schedule
(``etu_schedule``) stores them in the two schedule banks and hands them to the
barrier in order. Both run on ``clk_core`` (``clk_group2`` and ``clk_group3``
at the top). Each design clock has its own slice (``etu_merge_clock``) with
the active table and the clock's state, and ``etu_merge_select`` forms the
minimum of up to five times.

Clock slice
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - loaded
   * - ``high``, ``low``, ``enable``
     - 39, 39, 1
     - from the shadow table by a start or a commit switch
   * - ``edge_time`` (``T``)
     - 40
     - from ``edge_sum`` in stage 4 when the clock is in the mask, or from
       the shadow phase when the clock joins
   * - ``level``
     - 1
     - toggled in stage 4, cleared when the clock joins
   * - ``edge_sum``
     - 40
     - ``T + L`` when the level is high, else ``T + H``, in the cycle after
       ``T``, the level or the table changed

A clock joins at a start (every clock) or at a commit switch when its shadow
enable is set and its active enable is clear. A clock that stays enabled
through a switch keeps ``T`` and its level, and its sum is recomputed with
the new high and low times, so they apply from the interval after its next
edge. Each of the three register groups sits behind its own clock gate.
None of them has a reset, because a start loads them before they are used.

Update loop
~~~~~~~~~~~

Records are computed one at a time in a loop of four stages. A record is
launched in a cycle in which the loop is idle or in stage 4, which is how the
four stages give one record every four cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - result register
   * - 1
     - minimum of the enabled edge times within each group of four clocks
       (five above 16 clocks), by the sign of each pairwise 40-bit difference
       and a one-hot select
     - ``group_least``, ``group_found``
   * - 2
     - minimum of the group minima in the same way
     - ``least``
   * - 3
     - mask of the enabled clocks whose ``T`` equals ``least``
     - ``mask``, ``record_number``, ``record_valid``
   * - 4
     - every clock in the mask takes ``edge_sum`` as ``T`` and toggles its
       level
     - clock slices

All pairs of a group are compared in parallel, so each stage holds one
40-bit subtraction and a select of at most five inputs. A tie goes to the
lower clock number, which does not change the record because every clock at
the least time is in the mask.

The output register is ``least`` and ``mask`` together, with ``record_data``
as ``{zeros, mask, least}`` and ``record_number`` as the number of the record
in it. Stage 2 loads ``least`` only when the output register is free, that is
when ``record_valid`` is low or ``record_ready`` is high. Otherwise the loop
stays in stage 2, so a full ring stalls the engine without losing the
finished group minima.

.. list-table:: Record ``r`` without stalls
   :header-rows: 1

   * - cycle
     - merge engine
     - schedule
   * - 0
     - launch of ``r``, ``write_pointer`` becomes ``r+1`` in cycle 1
     -
   * - 1
     - stage 1
     -
   * - 2
     - stage 2
     -
   * - 3
     - stage 3
     -
   * - 4
     - stage 4, launch of ``r+1``, ``record_valid`` high
     - record ``r`` accepted
   * - 5
     - sums of the masked clocks, stage 1 of ``r+1``
     - write buffer holds ``r``, bank command decided
   * - 6
     - stage 2 of ``r+1``
     - bank ``r[0]`` written at address ``r[8:1]``
   * - 8
     - stage 4 of ``r+1``
     - record ``r+1`` accepted

``write_pointer`` is the number of the next record to be launched. A record
below it may still be in the loop or in the output register for a few
cycles, but it has already been computed from the table in force, so it can
no longer be a commit target.

Start and reset
~~~~~~~~~~~~~~~

A ``start`` pulse loads every slice from the shadow table with ``T`` at the
phase and the level low, sets ``write_pointer`` to 0 and lets the loop run.
The first record is launched two cycles later, once every sum has been
formed. A start does not change an armed commit. With no clock enabled, no
record is launched and ``write_pointer`` stands still.

A reset clears the run state, the loop stages, ``record_valid``, the commit
state and ``write_pointer``. The table, times, sums and record data keep
their values until the next start.

Commit state machine
~~~~~~~~~~~~~~~~~~~~

The commit has three states: idle, armed and armed with ``go`` seen. The
engine reports ``commit_armed`` and, while it is stopped at the target
waiting for ``go``, ``commit_waiting``. Every command is judged against the
state before it, and a command that is refused has no effect.

.. list-table::
   :header-rows: 1

   * - command
     - state
     - outcome
   * - ``commit_arm``
     - idle
     - ``commit_target`` is captured and compared with ``write_pointer``
       in the next cycle. Two cycles after the pulse either
       ``commit_armed`` is high or ``commit_passed`` pulses, the latter when
       the target is below the write pointer as a signed 32-bit difference.
   * - ``commit_arm``
     - armed, or in the cycle of the comparison
     - ``commit_refused`` pulses
   * - ``commit_go``
     - armed
     - ``go`` is recorded, and the switch is made at the target
   * - ``commit_cancel``
     - armed
     - disarmed, and the engine goes on with the old table
   * - ``commit_go``, ``commit_cancel``
     - idle
     - ``commit_refused`` pulses

The loop launches nothing in the cycle of an accepted arm and the cycle
after it, so the comparison and the target test see a stable write pointer.
When the loop could launch record ``target`` while armed, it stops. Without
``go`` it raises ``commit_waiting`` one cycle later and holds it until ``go``
or ``cancel``. With ``go`` seen the switch is decided instead.

.. list-table:: Switch at record ``target``, decided in cycle ``x``
   :header-rows: 1

   * - cycle
     - event
   * - ``x``
     - loop idle or in stage 4 of ``target-1``, ``write_pointer`` equals
       ``target``, ``go`` seen and no ``commit_cancel`` in this cycle
   * - ``x+1``
     - ``commit_armed`` low, the active table is loaded from the shadow and
       joining clocks take their phase
   * - ``x+2``
     - every sum is recomputed
   * - ``x+3``
     - launch of record ``target`` from the new table

A cancel in cycle ``x`` prevents the switch, and a cancel from ``x+1`` on is
refused. The shadow table is read in cycle ``x+1`` only, so a shadow write
that the register file accepts once ``commit_armed`` has fallen does not
reach the switch. With no clock enabled the write pointer does not advance,
so a commit that enables clocks must then target the write pointer itself.

Write buffer and banks
~~~~~~~~~~~~~~~~~~~~~~

The schedule takes a record when ``record_valid`` and ``record_ready`` are
both high. ``record_ready`` is high when the one-entry write buffer is empty
and fewer than 512 records are in the ring. A record counts in the ring from
its acceptance until the barrier takes it. A take is counted one cycle late,
which keeps the barrier's ``prefetch_take`` off the counter's logic.

Each cycle the schedule decides the bank commands for the next cycle from
registers only, and drives ``enable``, ``write`` and ``address`` of both bank
wrappers from registers. The write data is the write buffer itself, which is
not reloaded before its write has reached the bank pins.

* A prefetch read is decided when a record is in the banks and not yet read,
  and the prefetch queue with its reads in flight holds fewer than two
  records.
* The write of the buffered record is decided when no read is decided for
  the same bank in that cycle.

Consecutive reads go to alternate banks, so a write is put off at most once
and reaches the bank pins two or three cycles after its record was
accepted. A bank therefore never sees a read and a write in one cycle, and
the engine's record per four cycles is never slowed by the prefetch.

Prefetch
~~~~~~~~

The queue has two registers, ``head`` and ``next``. ``prefetch_valid`` and
``prefetch_record`` are the head. A take in cycle ``c`` moves ``next`` into
the head, so the following record is offered in cycle ``c+1`` whenever the
queue was full.

.. list-table:: Refill after a take in cycle ``c``
   :header-rows: 1

   * - cycle
     - event
   * - ``c``
     - take, the head is replaced by ``next``
   * - ``c+1``
     - read of the record after ``next`` decided
   * - ``c+2``
     - read on the bank pins
   * - ``c+3``
     - read data enters the queue
   * - ``c+4``
     - queue full again

Takes spaced three or more cycles apart therefore always find the next
record once it has been in a bank for three cycles. Two takes within two
cycles can leave the head empty for up to two cycles, and the barrier then
waits, since a release needs the record in the prefetch registers.

Ports
~~~~~

.. list-table:: ``etu_merge``
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``, ``reset``, ``shift_enable``
     - in
     - 1 each
     - clock, synchronous reset, test enable of the clock gates
   * - ``start``
     - in
     - 1
     - first run after reset
   * - ``shadow_high``, ``shadow_low``
     - in
     - ``N*39`` each
     - shadow high and low times, clock ``i`` in bits ``39i+38`` to ``39i``
   * - ``shadow_phase``
     - in
     - ``N*40``
     - shadow phases, clock ``i`` in bits ``40i+39`` to ``40i``
   * - ``shadow_enable``
     - in
     - ``N``
     - shadow enables
   * - ``commit_target``
     - in
     - 32
     - read with ``commit_arm``
   * - ``commit_arm``, ``commit_go``, ``commit_cancel``
     - in
     - 1 each
     - commands, one-cycle pulses
   * - ``commit_armed``, ``commit_waiting``
     - out
     - 1 each
     - commit state
   * - ``commit_passed``, ``commit_refused``
     - out
     - 1 each
     - one-cycle pulses
   * - ``write_pointer``
     - out
     - 32
     - number of the next record to be launched
   * - ``record_valid``, ``record_data``, ``record_number``
     - out
     - 1, 64, 32
     - record offered to the schedule
   * - ``record_ready``
     - in
     - 1
     - the schedule takes the record in this cycle

.. list-table:: ``etu_schedule``
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``, ``reset``, ``shift_enable``
     - in
     - 1 each
     - clock, synchronous reset, test enable of the clock gates
   * - ``record_valid``, ``record_data``, ``record_number``
     - in
     - 1, 64, 32
     - record from the merge engine, bits 8 to 0 of the number are used
   * - ``record_ready``
     - out
     - 1
     - write buffer empty and room in the ring
   * - ``prefetch_valid``, ``prefetch_record``
     - out
     - 1, 64
     - record of the next step to release
   * - ``prefetch_take``
     - in
     - 1
     - release of that step, only while ``prefetch_valid`` is high
   * - ``bist_active``, ``bist_write``, ``bist_read``, ``bist_address``,
       ``bist_pattern``, ``bist_compare``
     - in
     - 1, 1, 1, 8, 1, 1
     - passed to both bank wrappers
   * - ``bist_fail``
     - out
     - 2
     - bit ``k`` from bank ``k``

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - clock gates
     - at 16 clocks
   * - ``etu_merge``
     - ``160N`` in the slices, ``41G`` for ``G`` groups, ``N+152`` else
     - ``3N+5``
     - 2,892 flip-flops, 53 gates
   * - ``etu_schedule``
     - 258
     - 8, and one in each bank wrapper
     - 258 flip-flops, 8 gates
