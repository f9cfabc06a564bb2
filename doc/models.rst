ETU models
==========

The step protocol of the ETU specification (Step protocol) and the link rules
of the ETU interface manual (Link ports, Local input bus, Local output bus;
Run, commits and enable changes) are checked by a Murphi model of their
messages, ``model/etu_messages.m``. Rumur turns it into a C verifier that
explores every interleaving of the chips' actions from reset to the end of a
bounded run. A message that arrives in a state that does not expect it fails
an assertion, and so does every broken rule of ownership, data, order or
progress listed below.

Message model
-------------

The model holds ``CHIPS`` chips (2 or 3) joined pairwise by one link each.
Each direction of a link passes from the sending chip's egress queue through
the router into the receiving chip's frame buffer. Every chip has a barrier,
one output lane that serves its links in link order, local cores that answer
edge beats with frames and marks, and software that writes the enable
changes.

.. list-table:: What the model holds
   :header-rows: 1

   * - element
     - state
     - behaviour
   * - barrier
     - run bit, last released step, active set ``A(s)`` of every released
       step, armed enable change
     - Releases step ``s`` under the conditions of the specification. At the
       target of a change with ``go`` it takes the shadow enables, and it
       queues token ``s`` on every link in ``A(s-1)`` or ``A(s)``.
   * - egress queue
     - tokens and frames in order
     - Sends a token with any credit and a frame only above the two reserved
       credits.
   * - router
     - one FIFO per direction, the sender's credits for it, its own credits
       for the frame buffer
     - Passes flits in order. It holds every flit for a chip in reset, whose
       ``link_in_reset`` is high.
   * - ingress and frame buffer
     - last token step, any-step and closing flags, frames with their step
       and origin, credits owed
     - Consumes a token and owes its credit. Stores a frame with the step of
       the last token and owes its credit when the lane reads it. Returns one
       owed credit at a time.
   * - output lane
     - step and link being streamed
     - Streams the frames of one step link by link, once that step is
       released, and moves to the next link when the link's next token has
       arrived and no frame of the step is left.
   * - local cores
     - last edge beat, mark sent, frames sent per link
     - After edge beat ``s`` they write frames of step ``s`` to the active
       links while every egress queue has three free entries, then the mark.
   * - software
     - the enable change in progress and the answer of each chip
     - Arms every chip with the same target, writes ``go`` to each once every
       chip is armed, and cancels every armed chip if one refused.

Two enable changes are written in every run. The first disables the link
between chips 0 and 1 at step 1, and the second enables it again at step 3.
Each arm can come at any point of the run, so some runs take both changes,
some have one refused on one chip and cancelled on the others, and some take
neither.

Every chip starts in reset and leaves it when its run bit is set, at any time
relative to the other chips. Until then the router holds the flits for it,
and afterwards both ends of each of its links start from the full credit
count.

Sizes
~~~~~

The sizes are the smallest at which frames, tokens and credits compete for
the same entries. The three-chip run is cut down further to finish within
five minutes.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - two chips
     - three chips
   * - frame flits per step and link
     - up to 60
     - 0 to 2
     - exactly 1, and only on links into chip 0
   * - egress queue entries
     - not given
     - 4
     - 3
   * - router entries, the last two for tokens only
     - 128
     - 5
     - 3
   * - frame buffer entries
     - 128
     - 6
     - 4
   * - credit return
     - one a cycle from a count of credits owed
     - one at a time from the count owed
     - at once
   * - last step released
     - no limit
     - 4
     - 3

A frame buffer entry count of two full steps plus two keeps the design's
proportion of 120 frame entries and 8 spare. The egress queue is the frame
allowance plus the two entries kept for tokens. The local cores stall
while any queue has fewer than three free entries, which stands in for the
design's ``local_in_ready`` rule (ETU interface, Local input bus).

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - check
     - where
   * - ownership
     - Credits are conserved on each hop. The sender's credits and the
       router's entries add up to the router size, and the router's credits,
       the buffered frames and the credits owed add up to the buffer size.
     - invariant
   * - ownership
     - A token at the head of an egress queue has a credit, no queue holds
       more than two tokens, and a token always finds a free queue entry.
     - invariant, release
   * - ownership
     - No router or frame buffer receives a flit beyond its size.
     - egress, ingress
   * - data
     - Every frame arrives after the first token of its link and belongs to
       the step of the last token before it, on the link from its own chip,
       in a step in which the link is on.
     - ingress
   * - data
     - A frame buffer holds frames of at most two steps and at most two
       steps' worth of frames.
     - ingress
   * - order
     - Every token carries the step after the previous one, except the first
       token after reset and the first after a link's closing token.
     - ingress
   * - order
     - An edge beat of ``s+1`` leaves only when every frame of step ``s`` from
       every chip has reached the cores and every partner has sent its mark
       of ``s``. A frame never reaches the cores after the edge that follows
       its step, and never more than two steps ahead of the last edge, so the
       two-bit lane tag is unambiguous.
     - edge beat, lane
   * - order
     - A lane leaves a link or a step only with no frame of that step left
       behind.
     - lane
   * - consistency
     - Both ends of a link agree on its enable in every step that both have
       released, and partners on an active link are at most one step apart.
     - release
   * - progress
     - Every token that a chip waits for is received, queued, in the router
       or still to be sent by a partner that has not yet released its step.
     - invariant
   * - progress
     - No state except the end of the run is without a successor (Rumur's
       check for a stuck state). The run ends when every chip has released
       the last step, sent its edge beat and its mark.
     - deadlock check

Every rule except the one that marks the end of the run moves a flit, a
credit or a counter forward, so the state graph has no cycle. With no stuck
state, every run therefore reaches the end.

Cover properties make each run fail unless it reaches these states: an arm
accepted on one chip and refused on another, the link disabled and enabled
again, a partner's token that reopens the link arriving before the enable
takes effect at the receiver, a token kept before the receiver's first
release, a token held by the router for a chip in reset, a frame buffer with
frames of two steps, a frame held back by the reserved credits, the local
input held by a full egress queue, and (two chips) two credits owed on one
link.

Decisions
~~~~~~~~~

These choices were made while the model was written. Those that close a fault
of the protocol are given under Faults found.

* Steps are carried as whole numbers, since the run is bounded. A token is
  checked against the whole step, as the 32-bit step field of a token is.
* Leaving reset and setting the run bit are one action. The links handle
  flits the same way before and after the run bit is set, and a chip that
  has not yet released step 0 stands for a chip whose run bit is clear.
* The local cores write frames only for active links, and never more than
  the frame limit, so the error paths for dropped and excess frames are not
  exercised here.
* The four output lanes are one lane, because no chip has more than two links
  and lane ``j`` serves links ``2j`` and ``2j+1``.
* The output lane delivers a frame to the cores as it reads it, since the
  cores accept the local output whatever their own state.
* The second enable change is armed on a chip only once the first is no
  longer armed there, because an arm while armed is refused.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Timing and latency. The model is untimed, so the eight-cycle token path,
  the one-cycle advance and the rates are left to the testbench.
* The local enable bit, which stays on in every step.
* Clock table commits and records. A record is always ready for release.
  The commit uses the same arm and ``go`` writes as the enable change, with
  the write pointer in place of the last released step, and changes no
  message, so the result for the enable change carries over to it.
* A core reset or BIST of one chip after any chip has set its run bit, which
  needs a restart of every chip (see Faults found).
* Error flags and discarded flits. A flit that the design would discard with
  an error flag fails an assertion in the model instead.
* In the three-chip run: frames on links other than those into chip 0,
  empty steps on those links, the count of credits owed, and step 4.

Running the models
------------------

``make model`` builds and runs the model with two chips and then with three,
each under a time-out of 300 s, and fails on an error, a time-out, a cover
that is not reached or a result that it cannot read. It needs Rumur
(``apt-get install -y rumur``) and fails at once without it. The verifiers are
generated with ``rumur --deadlock-detection stuck --threads 4`` and compiled
with ``cc -O2 -mcx16 -pthread``. Everything is written under
``build/model``, with the log of each run beside its verifier.

Generating and compiling the two verifiers takes about a minute and a half
more, so ``make model`` takes about five minutes in all.

``make model-selftest`` applies each patch in ``tests/cases`` to a copy of the
model, plants a fault that way, and passes only if the verifier stops on the
error expected for that fault. These verifiers run on one thread, so the
first error found is always the same, and the whole check takes about seven
minutes.

Results
~~~~~~~

.. list-table:: make model, four threads
   :header-rows: 1

   * - chips
     - states
     - rules fired
     - seconds
     - result
   * - 2
     - 5,213,981
     - 31,740,748
     - 68
     - no error, every cover reached
   * - 3
     - 4,694,366
     - 28,667,946
     - 124
     - no error, every cover reached

.. list-table:: make model-selftest, one thread
   :header-rows: 1

   * - case
     - planted fault
     - error found
     - states
     - seconds
   * - ``lane_early``
     - a lane streams a step before its release, with the enables in force
     - frame left behind by the lane
     - 1,378,318
     - 63
   * - ``closing_token``
     - the any-step exception opens at the release that disables the link
     - token out of sequence
     - 590,178
     - 25
   * - ``tag_alias``
     - the lane matches buffered frames by step modulo 4, with the link
       enabled again at step 4
     - lane tag out of range
     - 1,348,541
     - 61
   * - ``bist_after_token``
     - BIST is accepted by a chip with its run bit clear after a partner's
       token has arrived
     - every token that a chip waits for is on its way
     - 450
     - 0
   * - ``router_ignores_reset``
     - the router sends to a chip in reset, which ignores the flit
     - credits conserved
     - 32
     - 0

Faults found
------------

Four rules of the protocol, as first specified, failed in the model. The
model holds the corrected rule in each case, and the specification and the
interface manual must state it. Each case names the testbench scenario that
must cover it.

Closing token and the any-step exception
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface manual (Link ports) takes the first token after a disable has
taken effect with any step number. With two chips, link disabled at step 1
and enabled at step 3:

1. Both chips release step 0 and exchange token 0. Both are armed for the
   disable.
2. Chip 0 gets ``go`` and releases step 1. The disable takes effect and
   opens the exception on the link from chip 1. Chip 0 sends its closing
   token 1.
3. Chip 1 releases step 1 and sends its closing token 1, which reaches chip
   0 after chip 0's release and uses up the exception.
4. Chip 1, free of the link, releases steps 2 and 3, and at step 3 sends
   token 3 on the link enabled again.
5. Chip 0 expects token 2, flags ``token_step`` and discards token 3. Both
   chips then wait forever.

The exception must follow the closing token, not the release. When a disable
takes effect at the release of ``T``, the token after token ``T`` is taken
with any step, whether token ``T`` arrives before or after that release.
The model keeps a closing flag per link for the case in which token ``T`` is
still to come. Bench scenario: ``enables_reopen_gap``, a link disabled at
``T`` and enabled at ``T+2`` or later, with the partner's token ``T`` sent
after the ETU's release of ``T`` and, in a second pass, before it, and no
``token_step`` flag.

Lane ahead of the release
~~~~~~~~~~~~~~~~~~~~~~~~~

The specification (Enable changes and start-up) discards the frames of a step
in which their link is not active when that step is streamed, but a lane can
reach a step before the chip has released it, when the step's enables are
not yet known. Same configuration:

1. Both chips take the disable at step 1 and exchange their closing tokens.
2. Chip 0 is at step 1. Its lane, reading the enables in force, skips the
   link for steps 1, 2 and 3 and waits at step 3.
3. Chip 1 takes the enable at step 3 first, sends token 3 and a frame of
   step 3.
4. The frame reaches chip 0's buffer behind a lane that has skipped its
   step. It would be discarded with ``inactive_frame``, and chip 0's cores
   would miss it.

A lane must stream the frames of step ``s`` only after step ``s`` has been
released. This costs nothing at the edge beat of ``s+1``, which needs that
release anyway. Bench scenario: a link enabled at ``T`` whose partner
releases ``T`` and sends token ``T`` and frames of step ``T`` while the ETU
is still behind, with every frame delivered in step ``T`` and before edge
``T+1``. The enables run of the testbench has such a partner on link 2, which
sends with the ETU at step ``T-9`` (seed 6). No run starts one at ``T-2``.

Frame buffer steps across a disable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification (Frames) states that a buffer holds frames of steps ``s``
and ``s+1`` only, because a partner cannot run more than one step ahead. That
holds only while the link is on. A chip whose partner is free of the link
for some steps can still hold frames of the link's last open step when the
first frames after the link is enabled again arrive. The model first found
a buffer with frames of steps 0 and 3. It still holds at most two steps and
two steps' worth of frames, which the model checks, but the steps can be any
distance apart.

With a step index indexed by step modulo 4, frames of steps 0 and 4 share a
tag. In the ``tag_alias`` case (enable at step 4), chip 0 runs through steps
1 to 4 and sends token 4 and a frame of step 4 while chip 1's lane is still
at step 0 with the link on, and the lane delivers that frame as a frame of
step 0, before edge 1. The step index of each buffer must therefore keep its
live steps in arrival order with their whole step numbers, and the lane must
compare its own step with the oldest of them. The two-bit tags on the local
output are not affected, since every frame that reaches the cores lies within
two steps of the last edge. Bench scenario: ``enables_reopen_four``, a link
disabled at ``T`` and enabled at ``T+4`` while the local output is held so
that frames of ``T-1`` are still buffered, with every frame delivered in its
own step.

BIST after a partner's token
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

BIST is accepted while the run bit is clear, the barrier is idle and the
links are drained. A recorded token leaves the links drained, and BIST ends
with a core reset that clears it.

1. Chip 0 sets its run bit, releases step 0 and sends token 0.
2. Token 0 reaches chip 1, whose run bit is still clear, and is recorded.
3. Chip 1 starts BIST, which clears the recorded token.
4. Chip 1 sets its run bit and releases step 0. It now waits for a token 0
   that will never come, and chip 0 waits for chip 1's token 0.

Every chip must finish its resets and BIST before any chip of the system
sets its run bit, which the integration notes must state, and a core reset of
one chip after that needs a restart of every chip. The ETU should also refuse
a BIST start, with ``bist_refused``, once any link has recorded a token since
the last core reset. The model holds every chip in reset only until its own
run bit is set. Bench scenario: ``bist_after_token``, token 0 from a partner
before the run bit is set, then a BIST start that must be refused, and the
token counted at the first release.

Late enable, refused arm and reset at start
-------------------------------------------

A link enabled during a run whose faster partner sends token ``T`` before the
enable takes effect at this chip loses nothing. The token is recorded whatever
the link's state, the closing-token rule above lets it through the step
check, and the lane holds its frames until the release of ``T``. The model
reaches this state in both runs (two and three chips) and finds no error.

An enable change armed on one chip and refused on another keeps the chips
consistent. A refused arm leaves the target already passed on that chip with
the old enables, and software cancels every armed chip, which then release
the target with the old enables too. ``go`` is written only once every chip
is armed, and an armed chip releases nothing from the target on until
``go``. Both ends of every link agree on its enable at every released step
in every run. A clock table commit follows the same writes and the same
reasoning.

A chip held in reset while a partner sends token 0 needs the router to hold
the token, and every other flit for that chip, in its own buffers while
``link_in_reset`` is high. It must send nothing on that link end and restart
its credits for it at the full count after the reset. Both runs reach a state
in which token 0 waits in the router for a chip in reset, and the chip counts
it after its reset. If the router sends anyway, the ETU ignores the flit, and
the credit and the token are lost (case ``router_ignores_reset``). A token
that has arrived before a reset is lost as well, which is the BIST fault
above. Bench scenario: ``reset_partner_token0``, a core reset while the
partner has token 0 queued, with no flit sent while ``link_in_reset`` is high
and the token counted after the reset.
