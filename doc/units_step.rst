Step side units
---------------

The step side moves tokens, frames and edge beats between the eight links and
the two local buses. It is made of the barrier ``etu_barrier``, eight links
``etu_link``, eight frame buffers ``etu_frame_buffer`` and the two local bus
units ``etu_local_in`` and ``etu_local_out``. Every unit runs on ``clk_core``,
each link direction carries one flit a cycle and each local bus 256 bits a
cycle. Cycles below are counted in ``clk_core`` periods, and a pin cycle is
the cycle in which a value is on the block's pins.

Token path
~~~~~~~~~~

A token passes eight registers from the ingress pins to the egress pins. The
all-arrived test and the step advance are one stage, computed from registers
only, so the new token leaves exactly eight cycles after the last token of
the step arrived when the egress queues are empty.

.. list-table:: Token path, last token on the ingress pins in cycle ``n``
   :header-rows: 1

   * - register
     - unit
     - valid in cycle
     - work of the stage that loads it
   * - ingress register
     - link
     - ``n+1``
     - pins captured
   * - decode
     - link
     - ``n+2``
     - kind, step tag of the last token, frames of the step so far
   * - last token step
     - barrier
     - ``n+3``
     - step check against the expected step, expected step advanced
   * - all-arrived and advance
     - barrier
     - ``n+4``
     - release test, step counters, active set, edge beat request
   * - token build
     - barrier
     - ``n+5``
     - links that carry the new token
   * - repeater
     - link
     - ``n+6``
     - token and its step in the link column
   * - egress select
     - link
     - ``n+7``
     - head of the egress queue, or the repeater when the queue is empty
   * - egress register
     - link
     - ``n+8``
     - credit check, flit on the egress pins

The release pulse (``release_valid``) is the advance register, so the record
is taken from the schedule (``prefetch_take``) in the cycle after the advance.
No release follows in that cycle, and the schedule's next record is in place
for the cycle after it.

Barrier
~~~~~~~

The barrier holds the last released step, the active set of each of the four
live steps, one expected token step per link and a queue of two edge beats.

.. list-table:: Barrier registers
   :header-rows: 1

   * - register
     - bits
     - reset
     - meaning
   * - ``step_last``, ``step_next``
     - 32 each
     - 0, 0
     - last released step (``STEP``) and the step to release next
   * - ``active``
     - 4 x 9
     - 0
     - ``A(s)`` in entry ``s`` modulo 4, written at the release of ``s``
   * - ``expected``
     - 8 x 32
     - 0
     - step that the next token of each link must carry
   * - ``fresh``
     - 8
     - all set
     - the next token of the link is taken with any step
   * - ``released``
     - 8
     - 0
     - the step of the link's last token is released, not set in the cycle
       after a token is taken
   * - ``marked``
     - 1
     - 0
     - the local mark of the last released step has been counted
   * - edge queue
     - 1 + 1 + 32 + 64 + 64
     - 0
     - older and newer waiting edge beat, step and record of the older
   * - ``current``
     - 32
     - 0
     - step of the last edge beat sent (``current_step``)
   * - ``armed``, ``go_seen``, ``target``, ``shadow``
     - 1, 1, 32, 9
     - 0
     - enable change in progress

Step ``s+1`` is released, with ``s`` the last released step, in a cycle in
which all of these hold:

* ``run`` was set in the cycle before;
* the schedule shows a record (``prefetch_valid``);
* no release took place in the cycle before;
* no more than one edge beat waits, so the edge beat of ``s-1`` has been
  sent;
* no armed change with target ``s+1`` waits for ``go``;
* before the first release, nothing else; after it, every link in
  ``A(s-1)`` or ``A(s)`` has delivered token ``s`` (its expected step is no
  longer ``s``), and with the local bit in ``A(s)`` the mark of ``s`` has
  been counted.

The condition on the edge beats keeps at most four steps live. It costs
nothing while the local bit is set, since the mark of ``s`` follows edge beat
``s``. With the local bit clear it lets token ``s+1`` leave while edge beat
``s`` still waits for the lanes, which keeps the token path at eight cycles.

At the release the new active set is the armed shadow when the change's
target is reached, the shadow enables of the configuration at the first
release, and the active set of ``s`` otherwise. A token is accepted when it
carries the expected step or the link is fresh, and the expected step becomes
the token's step plus one. A token with another step sets
``token_step_error`` and is dropped. A link becomes fresh at reset and with
its closing token: when ``s`` is the last released step and the link is in
``A(s-1)`` but not in ``A(s)``, token ``s`` sets ``fresh`` whether it
arrives before the release of ``s`` or after it. A fresh link that becomes
active again expects the step of that release.

Edge beats wait in arrival order. The older one is requested from the cycle
after its release, and the local output sends it once every lane has
delivered the step before it (see Local output). A request is dropped by
``edge_sent`` in the cycle of the transfer, and the next one is raised at the
earliest one cycle later, which gives the lanes' test a cycle to turn to the
next step.

``arm`` is refused while armed and sets ``enable_passed`` when its target is
at or below the last released step (sign of ``target - step_next``) or is
the step released in the same cycle. Before the first release no target is
passed. ``go`` and ``cancel`` are refused while not armed. A ``cancel`` in the
cycle that releases the target with ``go`` seen is ignored without a flag,
and the change is made. ``enable_waiting`` is an armed change without ``go``
whose target is the next step.

Link
~~~~

.. list-table:: Link ingress
   :header-rows: 1

   * - cycle
     - register
     - work
   * - ``n``
     - pins
     -
   * - ``n+1``
     - ingress register
     - kind decoded; a frame takes the current tag and counts towards 60
   * - ``n+2``
     - decode
     - token to the barrier, which checks its step in the same cycle; only
       an accepted token records its step tag, clears the frame count and
       moves the frame buffer's boundary, and the flit behind it takes the
       new tag by bypass; frame written to the buffer, credit counted as
       owed; all dropped while the buffer is full
   * - ``n+3``
     - credit register
     - one owed credit on ``link<K>_in_credit``

A token and a frame over the limit are owed at once. A stored frame is owed
when the frame buffer frees its entry (``frame_freed``). The owed count is
8 bits and at most one credit leaves a cycle. A full buffer means that the
router sent without a credit, so the flit is dropped with ``overrun_error``
and no credit.

The egress side holds a queue of six entries, the select register and the
egress register, 65 bits each with the token bit. A token from the repeater
and a frame from the local input never arrive in one cycle: frames of step
``s+1`` are taken only after edge beat ``s+1``, which the barrier raises at
the earliest together with the token. The select register loads the queue
head, or the write of the cycle when the queue is empty. A token leaves with
any credit and a frame only with three or more, so the last two credits are
left to tokens. Egress credits start at 128 and come back one a cycle through
a register.

``queue_space`` is registered and high when, after this cycle's writes and
sends, at most one of the seven entries is taken. The local input can still
write four frames after the cycle that ``queue_space`` describes: the one in
its input register, the beat taken in that cycle and the beats of the two
cycles before its ready register follows. With two entries kept for tokens,
that leaves one entry, which is the flit in the select register at full
rate. ``local_in_ready`` is therefore low from the second cycle after a queue
holds two entries to the second cycle after it is back to one.

The link also drives ``frames_ahead``. An accepted token sets it when its
step lies beyond ``token_send_step`` (sign of the 32-bit difference), the
step of the last token build, which stands for the last release. The
barrier's ``released`` clears it once the step of the link's last token is
released, whether or not the link carries that token. The token build lags
the release by a cycle, so the flag can rise for a token of the step just
released, and ``released`` then clears it two cycles later. The flag is set
whenever a partner's token arrives ahead of this chip's release, and it
matters after a link is enabled again, while the partner runs ahead of the
link's reopening.

Frame buffer
~~~~~~~~~~~~

The buffer is a ring of 128 entries in the macro, written from the link's
decode register and read by its output lane. Its step index table keeps, per
step tag, the count of frames held (``tag_count``), a closed flag, and the
tag of the step that the lane serves (``lane_tag``).

.. list-table:: Step index table
   :header-rows: 1

   * - field
     - updated by
   * - ``tag_count[t]``
     - +1 for a frame written with tag ``t``, -1 for the head read or
       discarded
   * - ``head_tag``
     - the next tag in step order, from ``head_tag``, that still holds frames
   * - ``closed[t]``
     - set by a token of tag ``t+1``, cleared by ``step_done`` when the lane
       leaves tag ``t``
   * - ``lane_tag``
     - +1 with every ``step_done``
   * - ``newest``
     - frames written since the last token, cleared by the token

A token that closes a step the lane has already passed (tag three behind the
lane, the first token after a disable) sets no flag, and ``step_done``
clears the flag of every step that the lane leaves. Without both rules a flag
would still be set when its tag came round to a step of a link enabled again.
``head_valid`` is low while ``frames_ahead`` is set and only frames after the
last token are held, so a lane never matches a frame whose step it has not
released. ``buffer_full`` is the top bit of the 8-bit fill count and
``frame_freed`` is registered. Read data is valid in the cycle after
``read_request``.

Local input
~~~~~~~~~~~

.. list-table:: Local input, beat on the pins in cycle ``a``
   :header-rows: 1

   * - cycle
     - register
     - work
   * - ``a``
     - pins
     - taken when ``local_in_valid`` and ``local_in_ready``
   * - ``a+1``
     - input register
     - lanes, link bits, mark, and the tag of ``current_step``
   * - ``a+2``
     - lane register
     - per lane, a flit for an active link below 60 frames this step;
       ``queue_write`` to the link and ``local_mark`` to the barrier in this
       cycle
   * - ``a+3``
     - egress queue or select register
     -

``local_in_ready`` is a register. It opens in the cycle after the edge beat
transfer (``edge_sent``), closes in the cycle after a mark is taken and waits
for ``queue_space`` of all eight links. A lane flit for a link outside
``A(s)``, or any flit while the local bit of ``A(s)`` is clear, is dropped
with ``local_inactive_link_error``, and the 61st flit of a step for one link
with ``egress_limit_error``. A mark is passed on only with the local bit set.
The counts per link clear with ``edge_sent``.

Local output
~~~~~~~~~~~~

Lane ``j`` serves the buffers of links ``2j`` and ``2j+1`` and keeps its own
step tag, link phase, credits and drain count. In each cycle it works on one
link of its current step, and moves from the even to the odd link in the same
cycle as the even link is done.

.. list-table:: Lane decision for the link served, step tag ``t``
   :header-rows: 1

   * - head of the buffer
     - link active in the step
     - link not active
   * - tag ``t``
     - read, if a credit is left
     - discard, ``inactive_frame_error``
   * - tag ``t-1``
     - discard, ``inactive_frame_error``
     - discard, ``inactive_frame_error``
   * - other tag, or none
     - done once ``closed[t]`` is set
     - done

A lane works only on a released step. Its distance to the last release
(``release_step`` modulo 4) is 0, 1 or 2, and 3 means not yet released. When
both links are done and the previous step has drained, the lane pulses
``step_done`` to both buffers and takes the next tag. That cycle carries no
read.

.. list-table:: Output lane, read in cycle ``c``
   :header-rows: 1

   * - cycle
     - register
     - work
   * - ``c``
     - lane state
     - ``read_request`` to the buffer
   * - ``c+1``
     - fetch register, macro output
     - link and tag of the read
   * - ``c+2``
     - halfway register
     - data of the link read, halfway along the trunk
   * - ``c+3``
     - east queue or output register
     - queue of four at the east end, or straight into the output register
   * - ``c+3`` and on
     - output register
     - on the pins until ``local_out_ready``

A lane has four credits, one per entry of its east queue. A credit returns
through a register when a flit moves into the output register, so a credit
used in cycle ``c`` is usable again in ``c+4`` and four keep the lane at one
flit a cycle. A finished step is delivered once every flit read before its
finish has moved into the output register. ``drain`` counts the credits
outstanding at the finish as they come back, and the lane finishes no
further step until they are all back.

The edge beat waits for ``lanes_clear``, a register of the local output that
is set for the next cycle when every lane has delivered the step of the last
edge beat sent (``edge_tag``, the tag of step -1 after reset). A lane is
never behind that step and at most three steps past it. A lane two or three
steps past it has delivered it. A lane one step past it has delivered it once
no flit of that step is left short of the output register after the moves of
this cycle. Because a credit comes back a cycle after its flit moves, the
credits that ``drain`` still waits for, less the one returning in this cycle,
are the flits not yet moved, and the move of the lane's candidate in this
cycle is taken directly. A finish counts from the cycle after it. When the
four lanes finish a step together, the edge beat therefore takes the cycle
that the finish leaves empty, and no frame stream loses a cycle to it.

The output register loads whenever it is empty or its beat is taken. An edge
beat goes first when the barrier requests it and ``lanes_clear`` is set, with
bits 63 to 0 holding the record and 95 to 64 the step. Otherwise every lane with a flit in its queue,
or in its halfway register with an empty queue, puts it in its slot. Fields
of empty lanes and of an idle bus are zero. ``edge_sent`` is the transfer of
an edge beat and reaches the barrier and the local input in the same cycle.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - reason
   * - egress entries per link
     - 6 in the queue, 1 select
     - 4 frames in flight, 2 for tokens, 1 in the select register at full
       rate
   * - egress credits reserved
     - 2
     - tokens of two releases
   * - lane credits and east queue
     - 4 each
     - credit loop of four cycles
   * - frames per link and step
     - 60
     - two steps fill 120 of 128 buffer entries
   * - edge beats waiting
     - 2
     - live steps stay within the four tags
   * - credits owed
     - 8 bits
     - up to 128

Decisions
~~~~~~~~~

These points are not fixed by the interface manual and were decided here.

* ``current_step`` is the step of the last edge beat sent, the step of the
  local cores. The local input files a beat under its tag when it is taken.
* With the local bit clear every lane flit is dropped, since the barrier then
  does not wait for the mark and a frame could follow the next token.
* A token that fails its step check changes no tag, count or boundary. It
  only returns its credit and sets ``token_step``.
* A link that is never enabled keeps the frames that its partner sends, like
  any link that is not active in their step. They are hidden from the lane
  until this chip has released their step, and are then discarded with
  ``inactive_frame``, each returning its credit. The ahead flag therefore
  follows the barrier's releases and not the tokens sent on the link, since
  a link that is never active sends none.
* A token and a frame over the limit arriving at a full buffer count as
  overrun, like frames.
* ``local_in_ready`` rises in the cycle after the edge beat transfer, because
  ``edge_sent`` comes from ``local_out_ready`` of the same cycle. The barrier
  takes the same signal unregistered, which makes it a port path.
* The egress token carries zero in bits 63 to 32.

Interfaces added or narrowed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three signals were added between the units, and one renamed.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``step_done`` (8 bits)
     - local output, frame buffer ``K``
     - the lane leaves the step of its tag on link ``K``
   * - ``frames_ahead``
     - link ``K``, frame buffer ``K``
     - the frames after the last token belong to a step not yet released
       here
   * - ``token_released`` (8 bits)
     - barrier, link ``K``
     - the step of the link's last token is released here
   * - ``release_valid``
     - barrier, local output
     - the release pulse; ``release`` is a Verilog keyword

Of ``current_step`` only bits 1 to 0 are used.

Pipeline model
~~~~~~~~~~~~~~

``model/etu_pipeline.m`` checks the design above cycle by cycle. It holds one
chip's barrier, one input lane and one output lane with their two links and
frame buffers, and a partner chip on both links. Each rule is one clock
cycle, with every register of the units updated from the values of the cycle
before, and only the stalls and bypasses given above.

.. list-table:: What the model holds
   :header-rows: 1

   * - element
     - state
   * - barrier
     - last and next step, active table of four, expected step, fresh and
       released flags per link, mark, edge queue of two, current step,
       release pulse, token build and its step
   * - link ingress
     - ingress register, decode register with its tag, token tag, frame
       count, credits owed, credit register, ``frames_ahead``
   * - frame buffer
     - entries with their step, count per tag, head tag, closed flags, lane
       tag, newest count, freed pulse
   * - link egress
     - repeater, queue of six, select and egress registers, credits, credit
       register, ``queue_space``
   * - local input
     - ready, open, counts per link, input and lane registers, mark
   * - output lane
     - tag, phase, credits, drain, fetch and halfway registers, east queue,
       output register, released tag, edge tag, lanes clear
   * - partner
     - released step, edge beat, mark, and per link its egress queue,
       credits, last token received and frames per step
   * - local cores
     - last edge beat, mark, frames per link and step

The partner and the cores choose the number of frames of each step per link
(0 or 1) at their edge beat and send them as fast as the buses allow. The
inputs chosen in each cycle are ``local_out_ready``, a one-cycle hold of the
partner's flit on either link, and a late egress credit on link 0.

.. list-table:: Sizes
   :header-rows: 1

   * - quantity
     - design
     - model
   * - links per lane
     - 2
     - 2
   * - frames per link and step, each way
     - up to 60
     - 0 or 1
   * - frame buffer entries, partner credits
     - 128
     - 4
   * - egress credits
     - 128
     - 4
   * - egress queue and select register
     - 6 and 1
     - 6 and 1
   * - lane credits
     - 4
     - 2
   * - last step
     - none
     - 4

.. list-table:: Enable scenarios, the same on both chips
   :header-rows: 1

   * - scenario
     - enables
   * - 0
     - everything on
   * - 1
     - link 1 off in steps 1 and 2
   * - 2
     - link 0 off in steps 1 to 3
   * - 3
     - link 1 off in steps 0 and 1, the local bit off in step 2
   * - 4
     - both links off in steps 1 to 3, so the partner runs on alone

The model asserts that no egress queue, frame buffer, lane queue or partner
queue overflows, that no frame takes a reserved credit and that both credit
counts are conserved (ownership). Every frame reaches the cores once, under
the tag of its step, and every egress frame reaches the partner between the
tokens of its step (data). Edge beats come in step order, each after every
frame of the step before and after the partner's token that closed it, a lane
leaves a step only with no frame of it left behind, tokens leave only on
links that carry them, and a token and a frame never meet at an egress queue
(order). Every table read is checked against the step it stands for: the
active entry of the lane's step and of a beat's step, the tag of a stored
frame, and the head tag against the head entry. No token fails its step
check, no frame is discarded and no state is left without a successor other
than the end of the run (deadlock, Rumur's stuttering check).

``make model-pipeline`` builds the verifier with ``rumur --threads 3``,
compiles it with ``cc -O2 -mcx16 -pthread``, runs it under a time-out of
300 s and fails on an error, a time-out or a result that it cannot read.
Output goes to ``build/rtl_step/model``. Generating and compiling the
verifier takes about another minute. ``make model-pipeline-selftest`` plants
two faults, and passes only if the verifier stops on each with its own
error.

.. list-table:: Planted faults
   :header-rows: 1

   * - case
     - fault
     - error expected
   * - ``closed_flag``
     - ``step_done`` leaves the closed flag of its step standing
     - lane left a frame of its step behind
   * - ``eager_edge``
     - the lane's edge test takes the last flit of a step as moved a cycle
       before it moves
     - edge beat ahead of a frame of the step before

.. list-table:: Results, three threads
   :header-rows: 1

   * - run
     - states
     - rules fired
     - seconds
     - result
   * - ``make model-pipeline``
     - 4,205,678
     - 15,683,633
     - 171
     - no error
   * - ``closed_flag``
     - 324,462
     - 897,966
     - 10
     - planted fault found
   * - ``eager_edge``
     - 168,210
     - 346,136
     - 4
     - planted fault found

Three faults were found while the design was modelled, and the design above
holds the fix of each.

* A closed flag left from before a disable closed the first step of a link
  enabled again before its token came. Scenario 1, with the partner's token
  of step 3 held on link 1: the lane reached step 3 with ``closed[3]`` still
  set from token 0 and left the step without its frame. Fix: ``step_done``
  and the rule for a token behind the lane.
* With both links off the partner ran four steps ahead, and its frames of
  step 4 shared tag 0 with frames of step 0 that the lane still streamed.
  Scenario 4: the lane took them as stale and discarded them. Fix:
  ``frames_ahead`` and the hidden head.
* With the local bit off the lanes delivered a step beyond the last edge
  beat, and an edge test by equality of steps waited forever. Scenario 3,
  deadlock at edge beat 3. Fix: the two-bit window of the edge test.

The model leaves out frame data, records and the step check of wrong tokens,
the error paths (a discarded or dropped flit fails an assertion instead), a
reset during the run, the arm and ``go`` writes (the active sets follow the
scenario), more than one frame per link and step, and lanes 1 to 3, which
are copies of lane 0. The test of ``lanes_clear`` is therefore checked for
one lane only, and lanes that finish a step in different cycles are not
modelled. A link that is never active while its partner sends on it is an
error path, so only the errors run of the testbench covers it. The model
also does not check when ``frames_ahead`` is cleared. A version that cleared
it at every release explored 7,434,022 states without an error, because in
its scenarios the lane has passed the shared tag before that release.
