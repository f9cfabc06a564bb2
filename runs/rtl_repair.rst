RTL repair: enable arm, link_in_reset and phase groups
======================================================

Three faults of release 1.0 were mended together in commits db547d2 and
3d6b8cb, so that the block is laid out once, in run ``release-3d6b8cb``.

Enable arm at the release of its target
---------------------------------------

The barrier computed ``target_passed`` from ``enable_target - step_next``
with ``step_next`` as it stood before the cycle's ``advance``. An ``arm``
taken in the cycle that released the target itself found a distance of zero
and was armed on the same edge that released the target. ``target_match``
then stayed false for 2^32 steps, so the hold never acted, ``go`` was lost and
``enable_armed`` stayed set. The arm is now refused with ``enable_passed``
when this cycle's ``advance`` releases its target.

The merge engine's commit arm has the same shape but stops the loop while it
checks an arm (``arm_accept`` and ``checking`` keep ``quiet`` low), so its
pointer cannot move in the cycle of the comparison. This was read in
``etu_merge.v``, not simulated.

Commit db547d2 also let a ``cancel`` win over a change applied in the same
cycle. The interface manual's Requests that meet gives the other outcome
(the change is made and the cancel is ignored without a flag), so commit
3d6b8cb takes that part out again before the layout run.

link_in_reset ahead of the link registers
-----------------------------------------

``etu_tac`` loaded ``link_reset`` and ``unit_reset`` on the same edge, while
the links' credit and egress registers clear one edge after ``unit_reset``.
A credit or flit in flight was therefore on the pins in the first cycle of
``link_in_reset``. ``link_reset`` is now loaded from ``unit_reset``, so the
pin rises and falls one cycle later. ``test_bist_done`` is then high in the
last two cycles of a BIST's ``link_in_reset`` instead of the last one, and
the bench's BIST check was changed to that (commit 1fd7ebb).

Bench
-----

The two new runs and the link pin check, which runs in every cycle of every
run, were written from the interface manual and the integration notes.
On the RTL before the repair (commit 8f197d0):

.. code-block:: none

   resets       BENCH FAIL link1_in_credit is high while link_in_reset is high      (cycle 932)
   reset_pins   BENCH FAIL link1_in_credit is high while link_in_reset is high      (cycle 3,796)
   arm_release  BENCH FAIL enable change to step 558 is armed (STATUS 00000029,
                ERROR 00000000) while steps up to 571 are released without go     (cycle 5,349)

On commit 1fd7ebb all twelve runs pass (``make bench``), the planted cases
``etu_tb_arm_release.patch`` and ``etu_tb_reset_pins.patch``, which put the
old lines back, fail with the messages above (``make bench-selftest``), and
``make function`` gives 100% line and branch coverage and the same mutant
figures as before (28 of 30, 19 of 20). The two-chip cases of the fault
reports (both chips armed for a target that one had released, and frames
held after a stop) were not simulated, because the bench models one chip.

Phase groups by flop count
--------------------------

The groups were assigned by unit from the plan's estimates. The clock-tree
report of run ``release-6c40210`` counted 3,765, 4,900, 2,184 and 2,637
flops on ``scan_clk0`` to ``scan_clk3`` (27.9%, 36.3%, 16.2% and 19.6%), so
each ``scan_clk1`` edge switched 1.45 times a quarter. The new groups were
summed from the per-unit report of synthesis at 12 clocks and then counted
by the stitch script of the layout run:

.. list-table::
   :header-rows: 1

   * - shift clock
     - units before
     - flops before
     - units now
     - flops now
     - against a quarter
   * - ``scan_clk0``
     - links 0 to 3, local input
     - 3,765
     - links 0 to 3, schedule
     - 3,428
     - +1.7%
   * - ``scan_clk1``
     - links 4 to 7, local output
     - 4,900
     - links 4 to 7, reset synchronizers, test controller, BIST
     - 3,235
     - -4.1%
   * - ``scan_clk2``
     - merge engine
     - 2,184
     - merge engine, barrier, local input
     - 3,403
     - +0.9%
   * - ``scan_clk3``
     - configuration, barrier, schedule, BIST, test controller, AXI4-Lite
     - 2,637
     - configuration, local output, AXI4-Lite
     - 3,421
     - +1.5%

A unit keeps all of its flops in one group, and a link holds about 800, so a
closer split would need clock ports inside units. ``scan:phases`` of ``make
flow-check`` now fails outside 5% of a quarter, and its self-test database
moves 400 flops from phase 1 to phase 0's clock, which it reports as +13.5%
and -15.9%. The shift SDC times the local buses, ``link_in_reset`` and the
asynchronous pins against the new groups' clocks. The shift IR checks average
over the shift cycle, so the peak current of one edge is still not measured.

Layout
------

Run ``release-3d6b8cb`` (runs/release.rst) laid the block out once with the
three repairs. The flow met setup and hold through its ECO and hold stages,
and sign-off's slack, electrical, routing, drc and lvs groups pass. Two
targets are missed on this layout and stay open in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - release 1.0 (release-f2e2bdb)
     - release-3d6b8cb
   * - functional trees, ``make clock-balance``
     - 20 ps
     - 11.3 ps at SS
     - 31.8 ps at SS (core0 480.0 ps, core3 511.8 ps), 12.6 ps at FF
   * - shift trees, ``make clock-balance``
     - 20 ps
     - 13.2 ps at SS, 16.7 ps at FF
     - 15.4 ps at SS, 27.1 ps at FF
   * - clk_core's port registers, ``make clock-balance``
     - 30 ps
     - 39.4 ps at SS
     - 42.6 ps at SS, 27.6 ps at FF
   * - static IR drop on VDD, sign-off
     - 2.4%
     - 2.18%
     - 2.47%, at clkbuf_3_7_0_clk_group1_regs
   * - hold buffers
     - 8%
     - 6.89%
     - 7.59%

The clock-tree step already left the tree of phase 3 (configuration, local
output and AXI4-Lite slave, which lie apart) 22 ps behind that of phase 0
counted from the clk_core port (517.0 against 495.2 ps in its log), and
neither the tree step nor the ECO delays the functional inputs of the four
core muxes against each other, as they do for clk_cfg. No attempt has been
made on either miss yet. The cause of the IR hot spot has not been read
from the drop map.
