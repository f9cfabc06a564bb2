ETU interface
=============

This manual gives what is seen at the ports and registers of the ETU, the
clock edge transport unit. It is complete enough to build a testbench from.
The step protocol behind it is given in the specification. Numbers are
decimal unless written with ``0x``. ``K`` stands for a link number from 0 to
7 and ``N`` for ``DESIGN_CLOCKS``, the number of design clocks (12 in this
implementation, 12 to 20 accepted).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 1.0 GHz
   * - ``clk_cfg``
     - in
     - configuration clock, 500 MHz, divided from ``clk_core`` upstream and
       rising with it
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - shift clocks, 200 MHz, rising at 0, 1.25, 2.5 and 3.75 ns
   * - ``rst_core_n``
     - in
     - core reset, asserted low, may arrive asynchronously
   * - ``rst_cfg_n``
     - in
     - configuration reset, asserted low, may arrive asynchronously
   * - ``link_in_reset``
     - out
     - high while the link layers are in reset, from a core reset or BIST,
       one ``clk_core`` cycle behind their reset at both ends

Every register of the ETU is clocked by ``clk_core`` except the AXI4-Lite
slave, which is clocked by ``clk_cfg``. Each reset passes a two-stage
synchronizer and is then distributed through two register stages, so it acts
on the logic four cycles of its clock after it is asserted and releases it
four cycles after it is removed. ``link_in_reset`` rises five ``clk_core``
cycles after ``rst_core_n`` falls and falls five cycles after it rises.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum length
     - what it must cover
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - synchronizer and distribution (4), clock gate latch (1), merge and
       link pipelines (8), two ``clk_cfg`` edges of the request handshake
   * - ``rst_cfg_n``
     - 8 ``clk_cfg`` cycles
     - synchronizer and distribution (4), the AXI4-Lite handshake (2)

A shorter pulse may or may not reset the domain. Outputs in reset:

.. list-table::
   :header-rows: 1

   * - condition
     - outputs
   * - core in reset (from ``rst_core_n`` or BIST)
     - ``link<K>_in_credit``, ``link<K>_out_valid``, ``local_in_ready`` and
       ``local_out_valid`` are low and ``link_in_reset`` is high, each from
       the cycle after the reset acts to the cycle after it ends. Every
       ``link<K>_in_valid`` and ``local_in_valid`` is ignored while the reset
       acts.
   * - core in reset from ``rst_core_n``
     - ``test_bist_done`` and ``test_bist_fail`` are low
   * - configuration in reset
     - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and
       ``cfg_rvalid`` are low

A reset of one domain alone has these effects:

* Core reset alone. Every core register returns to its reset value, the
  barrier is stopped and the clock table is cleared. An AXI4-Lite access that
  is in the core when the reset arrives, or that starts while it lasts, ends
  with SLVERR and has no effect. The core's reset ends four ``clk_core``
  cycles after ``rst_core_n`` rises. An access whose address phase completes
  before then may end with SLVERR and no effect, and one that completes later
  is carried out normally.
* Configuration reset alone. The slave drops every access that it has not
  yet handed to the core. An access already handed to the core completes
  there and its response is lost. The core keeps running.

After a core reset both ends of every link start from the full credit count.
The router must hold its link ends in reset while ``link_in_reset`` is high.
``link_in_reset`` is the first pin at the west end of the north edge, ahead of
link 0's pins (see Pins).

Link ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``link<K>_in_valid``
     - in
     - 1
     - an ingress flit is present
   * - ``link<K>_in_token``
     - in
     - 1
     - the ingress flit is a token (kind bit)
   * - ``link<K>_in_flit``
     - in
     - 64
     - ingress flit
   * - ``link<K>_in_credit``
     - out
     - 1
     - one ingress credit is returned to the router in each cycle that it is
       high
   * - ``link<K>_out_valid``
     - out
     - 1
     - an egress flit is present
   * - ``link<K>_out_token``
     - out
     - 1
     - the egress flit is a token
   * - ``link<K>_out_flit``
     - out
     - 64
     - egress flit
   * - ``link<K>_out_credit``
     - in
     - 1
     - one egress credit is returned to the ETU in each cycle that it is high

Each direction of each link carries at most one flit a cycle and is governed
by credits. Both ends start with 128 credits after a core reset. A flit costs
its sender one credit. The router must send on ``link<K>_in_*`` only while it
holds a credit, and the ETU returns each credit with a one-cycle pulse on
``link<K>_in_credit``. The ETU sends on ``link<K>_out_*`` only while it holds a
credit, and frames never take its last two credits.

A frame flit has ``token`` low and carries 64 bits of opaque data. A token
flit has ``token`` high and carries a step number in ``flit[31:0]``. The ETU
sends ``flit[63:32]`` of a token as zero and ignores it on ingress. While
``link<K>_out_valid`` is low, ``link<K>_out_token`` and ``link<K>_out_flit``
are zero. ``link<K>_in_token`` and ``link<K>_in_flit`` are ignored while
``link<K>_in_valid`` is low.

Ingress flits are handled as follows.

.. list-table::
   :header-rows: 1

   * - flit
     - outcome
   * - token with the expected step number
     - consumed, counted for the barrier, credit returned
   * - token with another step number
     - discarded, ``LINK_ERROR.token_step`` set, credit returned
   * - frame, fewer than 60 frames of its step so far on this link
     - stored in the link's frame buffer, credit returned when the frame is
       read out
   * - frame, 60 frames of its step already received
     - discarded, ``LINK_ERROR.ingress_limit`` set, credit returned
   * - frame of a step in which the link is not active
     - discarded when its step is streamed, ``LINK_ERROR.inactive_frame`` set,
       credit returned
   * - any flit while the frame buffer is full
     - discarded, ``LINK_ERROR.overrun`` set, no credit returned

The expected step number of a token is one more than that of the previous
token on the link. The first token after a core reset is taken with any step
number, and so is the first token after the closing token ``T`` of a link
disabled at step ``T``, whether token ``T`` arrives before or after this
chip's release of ``T``. Tokens and frames are
accepted and counted whether or not the link is active, so a partner that
starts or enables a link earlier loses nothing.

Local input bus
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``local_in_valid``
     - in
     - 1
     - a beat is present
   * - ``local_in_ready``
     - out
     - 1
     - the ETU takes the beat in this cycle
   * - ``local_in_data``
     - in
     - 256
     - four lanes of 64 bits, lane ``j`` in bits ``64j+63`` to ``64j``
   * - ``local_in_lane_valid``
     - in
     - 4
     - bit ``j``: lane ``j`` carries a frame flit
   * - ``local_in_lane_link``
     - in
     - 4
     - bit ``j``: lane ``j``'s flit goes to link ``2j`` (0) or ``2j+1`` (1)
   * - ``local_in_last``
     - in
     - 1
     - end-of-step mark after the beat's lanes

A beat is transferred in a cycle in which ``local_in_valid`` and
``local_in_ready`` are both high. The cores must hold a beat stable while
``local_in_valid`` is high and ``local_in_ready`` low. ``local_in_ready`` does
not depend on the inputs of the same cycle.

After the edge beat of step ``s`` the cores send the frames that they produce
for step ``s`` and then the end-of-step mark of ``s``, which is the beat with
``local_in_last`` high. That beat may carry frames, which belong to step
``s``, or none. Each lane's flit is appended to the egress queue of its link
in order. The mark is counted by the barrier once every lane has written all
flits ahead of it.

``local_in_ready`` is low in reset, before the first edge beat, and from the
cycle after a mark is taken until the next edge beat has been transferred on
the local output bus. It is also low from the second cycle after a cycle
that leaves two or more flits waiting on any link (in its egress queue or
select register) to the second cycle after a cycle that leaves at most one on
every link. Outside these conditions it is high, so a full-rate stream of
beats moves at 256 bits a cycle.

.. list-table:: Local input outcomes
   :header-rows: 1

   * - case
     - outcome
   * - lane flit for a link that is active in the step
     - appended to the link's egress queue, sent behind the frames before it
   * - lane flit for a link that is not active in the step
     - dropped, ``ERROR.local_inactive_link`` set
   * - the 61st or later lane flit of a step for one link
     - dropped, ``ERROR.egress_limit`` set
   * - mark with ``ENABLE_ACTIVE`` bit 8 (local) low
     - taken and ignored

Local output bus
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``local_out_valid``
     - out
     - 1
     - a beat is present
   * - ``local_out_ready``
     - in
     - 1
     - the cores take the beat in this cycle
   * - ``local_out_kind``
     - out
     - 1
     - 1 for an edge beat, 0 for a frame beat
   * - ``local_out_data``
     - out
     - 256
     - edge record, or four lanes of 64 bits
   * - ``local_out_lane_valid``
     - out
     - 4
     - bit ``j``: lane ``j`` carries a frame flit
   * - ``local_out_lane_link``
     - out
     - 4
     - bit ``j``: lane ``j``'s flit came from link ``2j`` (0) or ``2j+1`` (1)
   * - ``local_out_lane_tag``
     - out
     - 8
     - bits ``2j+1`` and ``2j``: step number modulo 4 of lane ``j``'s flit

A beat is transferred when ``local_out_valid`` and ``local_out_ready`` are both
high, and is held while ``local_out_ready`` is low. The cores must accept the
local output whatever the state of their own output (see the integration
notes). Every output field is zero while ``local_out_valid`` is low, and the
data, link bit and tag of a lane whose valid bit is low are zero.

An edge beat announces the release of step ``s``. Its lane valid bits are
zero and its data holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39 to 0
     - virtual time of record ``s``
   * - 63 to 40
     - edge mask of record ``s``, bit ``40+i`` for design clock ``i``, zero
       above clock ``N-1``
   * - 95 to 64
     - step number ``s``
   * - 255 to 96
     - zero

Frame beats carry the frames received on the links. Lane ``j`` delivers the
frames of links ``2j`` and ``2j+1``. For each step, it delivers every frame of
link ``2j`` and then every frame of link ``2j+1``, each in arrival order, and
skips a link that is not active in that step. A link's frames of step ``s``
are complete when its token ``s+1`` has arrived. The lanes are independent, so
in one beat they can carry frames of different steps, each with its own tag.
Between edge beats ``s`` and ``s+1`` a lane delivers frames of steps ``s`` and
``s+1`` while the local bit is set, and of steps ``s`` to ``s+2`` while it is
clear, so the cores file a frame under the first step from ``s`` on whose
number modulo 4 is its tag.

The edge beat of step ``s+1`` is sent only after every lane has delivered
every frame of step ``s``. The cores therefore see every frame of step ``s``
from every chip before edge ``s+1``.

Configuration bus
-----------------

The configuration port is an AXI4-Lite slave on ``clk_cfg`` with 12-bit byte
addresses and 32-bit data.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``cfg_awvalid``, ``cfg_wvalid``, ``cfg_bready``, ``cfg_arvalid``,
       ``cfg_rready``
     - in
     - 1 each
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``,
       ``cfg_rvalid``
     - out
     - 1 each
   * - ``cfg_awaddr``, ``cfg_araddr``
     - in
     - 12 each
   * - ``cfg_wdata``
     - in
     - 32
   * - ``cfg_wstrb``
     - in
     - 4
   * - ``cfg_rdata``
     - out
     - 32
   * - ``cfg_bresp``, ``cfg_rresp``
     - out
     - 2 each

The slave serves one access at a time. A write starts once both its address
and its data have been accepted, in either order. The slave never accepts a
second access before the response of the first has been taken, so two
accesses never meet in the core.

.. list-table:: Responses
   :header-rows: 1

   * - case
     - response
   * - access to a mapped register, core out of reset
     - OKAY (0), effect as in the register map
   * - write with ``cfg_wstrb`` other than ``0xF``
     - SLVERR (2), no effect
   * - write to a read-only register
     - OKAY (0), no effect
   * - address not in the register map, or not a multiple of 4
     - DECERR (3), no effect, reads return zero
   * - any access while the core is in reset from ``rst_core_n`` or in the
       closing reset of BIST, or cut by either
     - SLVERR (2), no effect, reads return zero

A write that a register refuses (see below) still ends with OKAY and sets the
error flag that the register names. Reads of write-only registers return
zero.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x4554_01NN
     - bits 7 to 0 hold ``N``
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``run``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x20
     - see below
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0
     - sticky error flags, see below
   * - 0x010
     - ``LINK_ERROR``
     - RW1C
     - 0
     - sticky link error flags, see below
   * - 0x014
     - ``STEP``
     - RO
     - 0
     - number of the last released step
   * - 0x018
     - ``WRITE_POINTER``
     - RO
     - 0
     - number of the first record that the merge engine has not yet begun
   * - 0x01C
     - ``CAPTURE``
     - RW
     - 2
     - bits 2 to 0: capture pulses passed in test mode (1 to 7; 0 is taken
       as 1), copied by the capture control only while ``test_mode`` is low
   * - 0x020
     - ``ENABLE_SHADOW``
     - RW
     - 0
     - bits 7 to 0 link enables, bit 8 local enable, for the next change
   * - 0x024
     - ``ENABLE_TARGET``
     - RW
     - 0
     - bits 31 to 0, step at whose release the enable change takes effect
   * - 0x028
     - ``ENABLE_CONTROL``
     - WO
     -
     - bit 0 ``arm``, bit 1 ``go``, bit 2 ``cancel``
   * - 0x02C
     - ``ENABLE_ACTIVE``
     - RO
     - 0
     - enables in force, same layout as ``ENABLE_SHADOW``
   * - 0x030
     - ``COMMIT_TARGET``
     - RW
     - 0
     - bits 31 to 0, record number at which a clock table commit takes
       effect
   * - 0x034
     - ``COMMIT_CONTROL``
     - WO
     -
     - bit 0 ``arm``, bit 1 ``go``, bit 2 ``cancel``
   * - 0x038
     - ``TIME_LO``
     - RO
     - 0
     - bits 31 to 0 of the virtual time of the last released step
   * - 0x03C
     - ``TIME_HI``
     - RO
     - 0
     - bits 39 to 32 of the snapshot taken by the last low-word read
   * - 0x040
     - ``BIST_CONTROL``
     - WO
     -
     - bit 0 ``start``
   * - 0x044
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 ``busy``, bit 1 ``done``, bit 2 ``fail``, bits 17 to 8 failing
       macros (8 to 15 frame buffers 0 to 7, 16 and 17 schedule banks 0
       and 1)
   * - 0x100 + 32i
     - ``CLOCK<i>_HIGH_LO``
     - RW
     - 0
     - shadow high time of design clock ``i``, bits 31 to 0
   * - 0x104 + 32i
     - ``CLOCK<i>_HIGH_HI``
     - RW
     - 0
     - bits 38 to 32 in bits 6 to 0
   * - 0x108 + 32i
     - ``CLOCK<i>_LOW_LO``
     - RW
     - 0
     - shadow low time, bits 31 to 0
   * - 0x10C + 32i
     - ``CLOCK<i>_LOW_HI``
     - RW
     - 0
     - bits 38 to 32 in bits 6 to 0
   * - 0x110 + 32i
     - ``CLOCK<i>_PHASE_LO``
     - RW
     - 0
     - shadow time of the first rising edge, bits 31 to 0
   * - 0x114 + 32i
     - ``CLOCK<i>_PHASE_HI``
     - RW
     - 0
     - bits 39 to 32 in bits 7 to 0
   * - 0x118 + 32i
     - ``CLOCK<i>_ENABLE``
     - RW
     - 0
     - bit 0, shadow enable of design clock ``i``

Clock registers exist for ``i`` from 0 to ``N-1``. Bits that a register does
not name read as zero and are ignored on write. A ``_LO`` read of a 40-bit or
39-bit value also copies its upper bits into a snapshot, and a ``_HI`` read of
any value returns the snapshot, so software reads the low word first.

.. list-table:: STATUS
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``running``
     - ``CONTROL.run`` as the barrier has taken it. It stays set while a
       release waits for a token, a mark or ``go``.
   * - 1
     - ``commit_armed``
     - a clock table commit is armed
   * - 2
     - ``commit_waiting``
     - the merge engine has stopped before the commit target and waits for
       ``go``. It is set once the engine has finished the record before the
       target, which a full ring can hold back until the barrier frees a
       place.
   * - 3
     - ``enable_armed``
     - an enable change is armed
   * - 4
     - ``enable_waiting``
     - the barrier has stopped before the enable target and waits for ``go``
   * - 5
     - ``drained``
     - every egress queue, frame buffer and lane is empty
   * - 6
     - ``bist_busy``
     - BIST runs

.. list-table:: ERROR
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``time_zero``
     - a commit is armed while an enabled clock has a high or low time of
       zero, or ``run`` is set under the same condition
   * - 1
     - ``commit_passed``
     - a commit is armed with a target below the write pointer
   * - 2
     - ``shadow_refused``
     - a clock register is written while a commit is armed
   * - 3
     - ``enable_passed``
     - an enable change is armed with a target at or below the last
       released step
   * - 4
     - ``local_inactive_link``
     - a local lane flit for an inactive link is dropped
   * - 5
     - ``egress_limit``
     - a local lane flit over the limit of 60 is dropped
   * - 6
     - ``bist_refused``
     - a BIST start is refused
   * - 7
     - ``control_refused``
     - ``arm`` while armed, ``go`` or ``cancel`` while not armed, or more
       than one of the three bits in one write, on either control register

``LINK_ERROR`` holds four flags for each link: bit ``K`` ``token_step``, bit
``8+K`` ``ingress_limit``, bit ``16+K`` ``inactive_frame`` and bit ``24+K``
``overrun``. Writing 1 to a flag of ``ERROR`` or ``LINK_ERROR`` clears it.

Run, commits and enable changes
-------------------------------

``CONTROL.run`` set from 0 to 1 for the first time after a core reset copies
the shadow clock table and enables into the active ones, starts the merge
engine at record 0 and lets the barrier release step 0, which needs no token.
The write is refused, setting ``time_zero``, if an enabled clock has a zero
high or low time. Clearing ``run`` stops the barrier after the current
release, and setting it again lets it continue from the next step.

A clock table change is made in two writes to every chip. The first,
``COMMIT_CONTROL.arm``, names ``COMMIT_TARGET`` as the first record of the new
table. It is refused, setting ``commit_passed``, if the target is below the
write pointer. Once armed, the merge engine writes records up to the target
and stops there. Software checks that every chip is armed and then writes
``go``. The engine switches to the new table at the target and continues.
``cancel`` disarms, and the engine continues with the old table. With the
switch, clocks that become enabled start low with their first rising edge at
their phase time, clocks that become disabled take no part in later records,
and clocks that stay enabled keep their level and next edge time and use the
new high and low times from the edge after it.

An enable change follows the same two writes with ``ENABLE_CONTROL``. It is
refused, setting ``enable_passed``, if the target is at or below the last
released step. Once armed, the barrier releases no step from the target on
until ``go``, and the new enables take effect at the release of the target.
``cancel`` disarms. Before the first release every enable target arms, and
an armed target 0 holds step 0 until ``go``.

An enable target arms when it lies 1 to 2^31 steps beyond ``STEP``, and a
commit target when it lies 0 to 2^31 - 1 records beyond ``WRITE_POINTER``
(32-bit differences).

A write of zero to either control register has no effect and sets no flag.

Requests that meet
------------------

Where two requests can meet on one register or resource, the outcome is as
follows. Wherever the table gives none, the order is free.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a write (its address or its data) and a read both waiting as the
       slave becomes idle
     - the write is served first
   * - a hardware event sets an ``ERROR`` or ``LINK_ERROR`` flag in the cycle
       in which a write clears it
     - the flag stays set
   * - a clock register write while a commit is armed
     - refused with ``shadow_refused``, the shadow table is unchanged
   * - ``COMMIT_TARGET``, ``ENABLE_TARGET`` or ``ENABLE_SHADOW`` written
       while its change is armed
     - taken without a flag. The armed change keeps the values that it
       copied at ``arm``, and the new ones serve the next ``arm``.
   * - ``cancel`` after ``go``, before the change is made
     - the change is withdrawn and the old table or enables stay
   * - ``cancel`` of a commit that reaches the merge engine in the cycle in
       which it would switch tables
     - the cancel wins and the old table stays
   * - an enable ``arm`` that reaches the barrier in the cycle in which it
       releases the target step
     - refused with ``enable_passed``, since the target is then at or below
       the last released step
   * - ``cancel`` of an enable change that reaches the barrier in the cycle in
       which it releases the target step
     - the change is made and the cancel is ignored without a flag.
       ``ENABLE_ACTIVE`` shows the outcome.
   * - ``cancel`` or ``go`` after the change is made
     - refused with ``control_refused``
   * - a ``_HI`` read after ``_LO`` reads of two different values
     - returns the upper bits of the value read last, since the snapshot is
       shared
   * - a BIST start from ``BIST_CONTROL`` and a rising edge of
       ``test_bist_start`` in one cycle
     - one BIST
   * - a BIST start while BIST runs
     - refused. The ``bist_refused`` flag that it sets is cleared by the
       closing reset of the running BIST.
   * - a register write while BIST tests the macros
     - OKAY, and lost at the closing reset
   * - a core reset while BIST runs
     - BIST ends without a result, and ``test_bist_done`` and
       ``test_bist_fail`` are low
   * - a token and a lane frame for one egress queue
     - never in one cycle, since the frames of a step wait for its edge
       beat, which follows the release that queues its token
   * - two lanes for one link
     - cannot meet, since each link is fed and read by one lane only
   * - credits due on one link in one cycle, for a consumed token and for
       frames read out
     - one credit is returned, and the link counts the rest and returns them
       one a cycle

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode, selects shift clocks with ``scan_en`` and enables capture
       control
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs, zero in the RTL before scan insertion
   * - ``test_bist_start``
     - in
     - 1
     - a rising edge starts BIST, synchronized to ``clk_core``. The pin
       must be held high for at least two ``clk_core`` cycles.
   * - ``test_bist_done``
     - out
     - 1
     - BIST has ended, held until the next start or core reset
   * - ``test_bist_fail``
     - out
     - 1
     - BIST found a fault, valid while ``test_bist_done`` is high

Functional operation needs ``test_mode`` and ``scan_en`` low. Shift needs both
high. In capture (``test_mode`` high, ``scan_en`` low) the capture control
passes exactly ``CAPTURE`` pulses of ``clk_core``, and of ``clk_cfg`` where one
falls in the window, starting eight ``clk_core`` cycles after ``scan_en``
falls.

A BIST start from ``BIST_CONTROL`` or ``test_bist_start`` is taken only while
``CONTROL.run`` is clear, the barrier is idle and ``STATUS.drained`` is set.
Otherwise it is refused and sets ``bist_refused``. BIST holds every functional
unit in reset, which raises ``link_in_reset``, runs a March C- test on all ten
macros and ends with a core reset of every unit except the test controller,
so the clock table, enables and ``CONTROL`` return to their reset values and
``BIST_STATUS``, ``test_bist_done`` and ``test_bist_fail`` keep the result.

Pins
----

Every signal pin lies on the north, west or south edge, and none on the east
edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
   * - north, from west to east
     - ``link_in_reset``, then links 0 to 7, each with its ingress pins and
       then its egress pins, then the local input bus and the local output
       bus, every bus LSB first
   * - west
     - configuration bus, with the clocks and resets at the middle
   * - south
     - ``scan_en``, ``test_mode``, each chain's ``scan_in`` and
       ``scan_out``, and the BIST pins

The north edge follows the router's port order, which begins with
``link_in_reset``. The order within each edge, the layers and the spacing are
given in the integration notes (Integration notes, section Pins).
