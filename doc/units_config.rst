Configuration and test units
----------------------------

The AXI4-Lite slave ``etu_axi`` is the only unit on ``clk_cfg``. It accepts
one access at a time and hands it to the register file ``etu_config`` on
``clk_core`` through a request and acknowledgement pair of levels. Because
``clk_cfg`` is ``clk_core`` divided by two and rises with it, these levels are
timed paths of one ``clk_core`` period and pass no synchronizer. The test
access controller ``etu_tac`` owns the core reset tree, starts the memory BIST
``etu_mbist`` and ends it with a core reset. The capture control
``etu_capture`` gates ``clk_core`` and ``clk_cfg`` in test mode. The macro
wrappers ``etu_sram_frame`` and ``etu_sram_schedule`` hold the BIST collar,
the macro clock gates and the shift hold of each macro.

Request handshake
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``request``
     - slave
     - an access is waiting, raised on a ``clk_cfg`` edge and held until the
       slave sees ``acknowledge`` or ``core_ready`` low
   * - ``request_write``, ``request_address[11:2]``, ``request_data``
     - slave
     - the access, stable while ``request`` is high
   * - ``acknowledge``
     - register file
     - the access is done, held until ``request`` is seen low
   * - ``response_error``, ``response_data``
     - register file
     - DECERR for an unmapped address, read data (zero for writes and
       unmapped reads), stable while ``acknowledge`` is high
   * - ``core_ready``
     - register file
     - a request raised now will be taken

The slave first completes the address and data handshakes. In the next
``clk_cfg`` cycle it answers on its own when ``core_ready`` is low (SLVERR),
when a write has a strobe other than ``0xF`` (SLVERR) or when the address is
not a multiple of 4 (DECERR), in that order of priority. Otherwise it raises
``request``. Reads answered by the slave return zero.

The table counts ``clk_core`` edges from the ``clk_cfg`` edge that raises the
request. Even edges are also ``clk_cfg`` edges.

.. list-table:: Access in the core
   :header-rows: 1

   * - edge
     - slave
     - register file
   * - 0
     - raises ``request``
     -
   * - 1
     -
     - takes the request, copies address and write flag
   * - 2
     - sees ``acknowledge`` low
     - carries out a write, registers the selected clock row of a read
   * - 3
     -
     - registers the read data and response, raises ``acknowledge``
   * - 4
     - sees ``acknowledge``, drops ``request``, raises ``cfg_bvalid`` or
       ``cfg_rvalid``
     -
   * - 5
     -
     - sees ``request`` low, drops ``acknowledge``

The read is answered at edge 3 rather than edge 2 to split the read
multiplexer over two cycles. It costs no time, because the slave looks at
``acknowledge`` on even edges only. With a master that keeps its valid and
ready signals high, an access takes six ``clk_cfg`` cycles from the first
valid to the response handshake.

The register file takes a request in the cycle in which ``request`` is high,
its own ``armed`` flag is set and none of its access, answer and
``acknowledge`` registers is set. A request is therefore taken at most once.
``armed`` is cleared by the reset of the register file and set again only once
``request`` has been seen low, so a request raised before or during a core
reset is never taken. ``core_ready`` is the reset of the register file
inverted, and with ``request`` high also ``armed``. A request raised while
``core_ready`` is high is therefore taken at edge 1, unless the reset rises at
that edge, and a request is never lost: the slave holds it for at least one
``clk_cfg`` cycle, which contains the odd edge at which the core takes it.
The slave raises a new request only after the response of the last has been
taken, two or more ``clk_cfg`` edges after it dropped ``request``, by which
time ``acknowledge`` is low.

.. list-table:: Resets during an access
   :header-rows: 1

   * - case
     - outcome
   * - core reset at the last stage of its tree (``config_reset``) while the
       slave decides or before edge 1
     - not taken, SLVERR
   * - ``config_reset`` rises at edge 1 to 3
     - the reset overrides the write and clears ``acknowledge``, SLVERR
   * - ``config_reset`` rises at edge 4 or later
     - OKAY, the reset then clears the registers as usual
   * - access accepted while the core is in reset
     - SLVERR without a request
   * - configuration reset once ``request`` is high
     - the access completes in the core, its response is lost
   * - configuration reset before ``request`` rises
     - the access is dropped

Every crossing is timed as a single-cycle path: ``request`` and its fields
are captured at the odd edge after the ``clk_cfg`` edge that launched them,
and ``acknowledge``, ``core_ready`` and the response are launched at an odd
edge and captured at the next ``clk_cfg`` edge. No exception is needed.

Register file
~~~~~~~~~~~~~

The register map is given in the interface manual. This section gives what
the map leaves to the implementation.

The shadow clock table holds 119 bits for each design clock. Each 32-bit low
word and each ``PHASE_HI`` byte sits behind a clock gate opened by its write
or by reset. The 7-bit high words and the enable bit use load enables. Writes
to clock registers are refused while ``commit_armed`` from the merge engine is
high.

A command write to ``COMMIT_CONTROL`` or ``ENABLE_CONTROL`` carries exactly one
of the bits ``arm``, ``go`` and ``cancel``. A value with more than one of them
is refused and sets ``control_refused``, and zero has no effect. A command is
checked against ``commit_armed`` or ``enable_armed`` and passed on as a
one-cycle pulse only when legal. A commit ``arm`` is refused with
``time_zero`` when an enabled shadow clock has a zero high or low time, and so
is every write that sets ``CONTROL.run`` from 0 to 1. The first accepted
setting of ``run`` after a reset also sends ``start`` to the merge engine. The
zero check is registered twice, which is always current because accesses
reach the core at least eight ``clk_core`` cycles apart.

.. list-table:: ERROR sources
   :header-rows: 1

   * - bit
     - set by
   * - 0 ``time_zero``
     - a refused commit ``arm`` or ``run`` setting
   * - 1 ``commit_passed``
     - ``commit_passed`` pulse of the merge engine
   * - 2 ``shadow_refused``
     - a refused clock register write
   * - 3 ``enable_passed``
     - ``enable_passed`` pulse of the barrier
   * - 4 ``local_inactive_link``, 5 ``egress_limit``
     - pulses of the local input
   * - 6 ``bist_refused``
     - ``bist_refused`` pulse of the test access controller
   * - 7 ``control_refused``
     - a refused command, or the ``commit_refused`` or ``enable_refused``
       pulse of the unit that received it

``LINK_ERROR`` takes the ``token_step_error`` pulses of the barrier, the
``ingress_limit_error`` and ``overrun_error`` pulses of the links and the
``inactive_frame_error`` pulses of the local output. A flag is set by the
edge that ends its pulse. The snapshot register holds eight bits. It is
loaded by a read of ``TIME_LO``, ``CLOCK<i>_HIGH_LO``, ``CLOCK<i>_LOW_LO`` or
``CLOCK<i>_PHASE_LO``, and every ``_HI`` read returns it. ``drained`` is the
registered AND of the drain levels of the eight links, the eight frame
buffers and both local buses, and feeds ``STATUS`` and the test access
controller.

Reset tree
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - core domain (``clk_group3``)
     - configuration domain (``clk_cfg_tree``)
   * - 1 and 2
     - ``u_sync_core``
     - ``u_sync_cfg``
   * - 3
     - ``core_reset`` in the top
     - ``cfg_reset`` in the top
   * - 4
     - ``unit_reset`` and ``config_reset`` in ``u_tac``
     - the reset register of ``u_axi``
   * - 5
     - ``link_in_reset`` in ``u_tac``
     -

With ``rst_core_n`` low ahead of edge 1, stage 4 is high after edge 4 and
every core register, gated or not, is reset at edge 5. Release takes the
same four edges. ``unit_reset`` resets the merge engine, the schedule, the
barrier, the links, the frame buffers and both local buses. ``config_reset``
resets the register file and the memory BIST controller, which must run while
``unit_reset`` holds the other units. ``link_in_reset`` is ``unit_reset``
registered once more for the pin, so it rises at edge 5, once the units'
credit and valid registers are clear, and falls one edge after stage 4 at the
release. ``u_tac`` is reset by ``core_reset`` alone, so it keeps the BIST
result through the reset that ends BIST.

.. list-table:: Reset outputs of ``u_tac``
   :header-rows: 1

   * - output
     - high after the edge at which
   * - ``unit_reset``
     - ``core_reset`` is high or a BIST is in progress
   * - ``link_in_reset``
     - ``unit_reset`` is high
   * - ``config_reset``
     - ``core_reset`` is high or BIST is in its closing reset

Memory BIST
~~~~~~~~~~~

A start comes from a write of 1 to ``BIST_CONTROL.start`` or from a rising
edge of ``test_bist_start``, taken through ``u_sync_bist`` and compared with
the level one cycle before. The level is followed through reset, so a pin
held high across a reset does not start BIST. A start is taken when
``CONTROL.run`` is clear, the barrier reports ``idle``, ``drained`` is set and
no BIST is in progress. Any other start sets ``bist_refused``.

.. list-table:: BIST sequence
   :header-rows: 1

   * - cycles
     - action
   * - 1
     - start taken, ``busy`` set, ``done``, ``fail`` and the mask cleared
   * - 3,840
     - ``unit_reset`` high, March C- on all ten macros
   * - 2
     - fail flags of the wrappers collected into the mask
   * - 16
     - closing reset, ``config_reset`` and ``unit_reset`` high
   * - 1
     - ``busy`` cleared, ``done`` set, ``fail`` set when any mask bit is set

``link_in_reset`` follows ``unit_reset`` one cycle later at both ends. It is
high for 3,859 cycles and falls two cycles after ``done`` is set.

The controller runs one sequence over 256 addresses for all macros. The
frame buffer collars ignore addresses 128 and up, so the 128-word macros see
the same algorithm in the same order over their own range.

.. list-table:: March C- elements
   :header-rows: 1

   * - element
     - address order
     - cycles per address
     - operations
   * - 0
     - up
     - 1
     - write 0
   * - 1
     - up
     - 3
     - read 0, compare, write 1
   * - 2
     - up
     - 3
     - read 1, compare, write 0
   * - 3
     - down
     - 3
     - read 0, compare, write 1
   * - 4
     - down
     - 3
     - read 1, compare, write 0
   * - 5
     - up
     - 2
     - read 0, compare

``bist_pattern`` is the data bit of a write, replicated over the word, and the
expected bit of a compare. A read in cycle ``t`` puts the word on the macro
outputs after edge ``t+1``. ``bist_compare`` is high in cycle ``t+1`` with the
address unchanged, and each wrapper compares its word with the pattern and
sets its fail flag at edge ``t+2``. The flag holds until ``bist_active``
falls. The controller takes the flags into its mask one cycle after the last
compare, while ``bist_active`` is already low but the flags still hold.

.. list-table:: Fail mask
   :header-rows: 1

   * - mask bit
     - ``BIST_STATUS`` bit
     - macro
   * - 0 to 7
     - 8 to 15
     - frame buffers of links 0 to 7
   * - 8 and 9
     - 16 and 17
     - schedule banks 0 and 1

Macro wrappers
~~~~~~~~~~~~~~

Each wrapper holds, from its ports to the macro pins, the BIST collar, the
macro clock gates and the shift hold. While ``bist_active`` is high the
collar drives address, write data and enables from the BIST broadcast. The
shift hold forces the macro enables low while ``shift_enable`` is high and is
the last gate before the pins, so neither a collar loaded with scan data nor
a functional unit can enable a macro in shift. The read data come straight
from the macro outputs and are valid in the cycle after a read.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - clock gate enables
     - held in shift
   * - ``etu_sram_frame``
     - ``fakeregfile_128x64``
     - write clock: ``write_enable``, ``bist_active`` or ``reset``; read
       clock: ``read_enable``, ``bist_active`` or ``reset``
     - ``wen_in``, ``ren_in``
   * - ``etu_sram_schedule``
     - ``fakeram_256x64``
     - ``enable``, ``bist_active`` or ``reset``
     - ``ce_in``, ``we_in``

The test enable of every macro clock gate is ``shift_enable``. The write mask
of the frame buffer macro is tied high.

Clocks and capture control
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mux
     - function input
     - shift input
     - output
   * - ``u_clock_mux_core0`` to ``u_clock_mux_core3``
     - ``clk_core`` after ``u_capture.u_gate_core``
     - ``scan_clk0`` to ``scan_clk3``
     - ``clk_group0`` to ``clk_group3``
   * - ``u_clock_mux_cfg``
     - ``clk_cfg`` after ``u_capture.u_gate_cfg``
     - ``scan_clk3``
     - ``clk_cfg_tree``
   * - ``u_clock_mux_capture``
     - ``clk_core``
     - ``scan_clk3``
     - clock of ``u_capture``

Every mux selects its shift input while ``shift_enable`` is high. The capture
gates pass their clocks while ``test_mode`` is low. In test mode their
enable is the capture window alone. The registers of the capture control
have no reset and return to idle in every cycle in which ``scan_en`` is high
or ``test_mode`` is low. The pulse count is copied from ``CAPTURE`` while
``test_mode`` is low and frozen while it is high, and 0 is taken as 1.

The table counts the rising edges of ``clk_core`` after ``scan_en`` falls.

.. list-table:: Capture sequence
   :header-rows: 1

   * - edge
     - action
   * - 1 to 7
     - a chain of seven registers fills with ones
   * - 8
     - the window opens with the pulse count ``P``
   * - 9 to 8+P
     - the gates pass ``P`` edges of ``clk_core`` and every ``clk_cfg`` edge
       among them
   * - 8+P
     - the window closes and stays closed until the control is clocked with
       ``scan_en`` high. A new window needs at least one ``scan_clk3`` pulse
       with ``scan_en`` high.

The gate latches follow the window while their clock is low, so a window
opened at edge 8 first passes edge 9 of ``clk_core`` and the first ``clk_cfg``
edge after edge 8. When the capture mux switches from ``scan_clk3`` to
``clk_core`` while ``clk_core`` is high, it makes one extra edge, which can
only fill the first register of the chain. The window then opens one edge
early and the pulses are edges 8 to 7+P. The count of pulses is exact in both
cases.
