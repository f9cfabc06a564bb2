Integration notes
=================

The ETU is delivered as one hardened block with the views listed in the
README. The rules below must be kept by the chip around it. The step protocol
is free of deadlock and loses no token or credit only under these rules.

Resets
------

.. list-table::
   :header-rows: 1

   * - rule
     - reason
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
   * - ``rst_core_n`` is held low for at least 16 ``clk_core`` cycles and
       ``rst_cfg_n`` for at least 8 ``clk_cfg`` cycles, with both clocks
       running.
     - Both resets are synchronous inside the block and must pass the
       synchronizers, the reset tree and the clock gate latches.

Local buses
-----------

The local cores must accept the local output bus whatever the state of their
own output. A core that waits to send before it accepts can deadlock the
system, because the ETU's edge beat of the next step waits for the frames
ahead of it.

Clocks
------

``clk_cfg`` is ``clk_core`` divided by two upstream. Its rising edges must
coincide with rising edges of ``clk_core`` at the block's pins within 20 ps
at every corner. The SDC carries this bound as inter-clock uncertainty, so a
larger offset is not covered by sign-off. In test the divider must start in
a known phase, set by the tester before the first pattern, so that a capture
pulse of ``clk_core`` brings a repeatable edge of ``clk_cfg``.

The tester must hold the four shift clocks low while ``scan_en`` changes.
The clock muxes switch only while both of their inputs are low. The capture
control holds the gated functional clocks low while ``scan_en`` is high, so
that side needs no rule.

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

BIST. Stop every chip of the system. Clear ``CONTROL.run``, wait until
``STATUS.running`` is clear and ``STATUS.drained`` is set, then start BIST
from ``BIST_CONTROL`` or the pin ``test_bist_start``. The block resets its
core at the end, so the clock table and enables must be written again, and
every chip must be restarted. The resets and BIST of every chip must end
before any chip sets ``CONTROL.run``, because a core reset or BIST clears a
token that a started partner has already sent, and the system then hangs.

Pins and power
--------------

All link and local bus pins are on the north edge in the router's port order:
links 0 to 7 from west to east, each link's ingress pins and then its egress
pins, least significant bit first, and the local buses at the east end. The
configuration bus, clocks, resets and ``link_in_reset`` are on the west edge,
and scan and test pins on the south edge. The pin order file lists every pin
with its edge and position.

Signals are routed on M1 to M7. M8 and M9 carry power from a bump array on a
50 um pitch over the block, with bump centres at 25 + 50i um from the block's
origin and VDD where i + j is even. Port timing budgets are given in the
constraints by interface: 350 ps on link ports, 500 ps on local buses,
1,100 ps on the configuration bus and 2,250 ps on scan ports, each against
the mean clock arrival at the block's port registers.
