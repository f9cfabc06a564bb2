Hand-off views
==============

The ETU is handed to chip integration as one hardened block, ``etu``, with the
views below. Every view is written from one routed database, by default the
flow's ``build/flow/results/asap7/etu/eco/6_final.odb``, into
``build/views``. The views therefore describe the layout of exactly that run,
and the Liberty files name it in their ``comment`` attribute together with
the source of their parasitics.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
     - checked against
   * - ``etu.gds``
     - layout
     - the flow's ``6_final.gds``, copied
     - compared byte for byte with the flow's file, which sign-off's DRC and
       LVS read
   * - ``etu.lef``
     - abstract with signal pins, supply pins and obstructions
     - ``scripts/views/abstract.tcl``, ``write_abstract_lef``
     - pins compared with the ports of ``etu.v``, supply pins required on M9
   * - ``etu_slow.lib``, ``etu_fast.lib``
     - timing models in functional mode at SS and FF
     - ``scripts/views/timing_model.tcl``, ``write_timing_model``, one
       session for each corner
     - ports compared with ``etu.v``, an arc or check required on every
       timed port, each fast delay required below the slow one
   * - ``etu.v``
     - final netlist without physical-only cells
     - ``scripts/views/netlist.tcl``, ``write_verilog``
     - compared byte for byte with the flow's ``6_final.v``, which the
       project's gate-level simulations read
   * - ``etu_pwr.v``
     - final netlist with every cell and its supply connections
     - ``scripts/views/netlist.tcl``, ``write_verilog -include_pwr_gnd``
     - not read back
   * - ``etu_slow.spef``, ``etu_fast.spef``
     - parasitics of ``etu.v``
     - the flow's ``6_final.spef``, copied, or ``scripts/views/spef.tcl``
     - the two files compared, the design name required to be ``etu``
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``
     - the block's constraints for functional, shift and capture mode
     - ``constraints/``, copied
     - compared byte for byte with the constraints that sign-off (func,
       shift) and ``make capture-timing`` (capture) read
   * - ``sdc/timing_model.sdc``
     - constraints of the timing models
     - ``scripts/views/views_sdc.py`` from ``constraints/func.sdc``
     - ``views-selftest`` requires the script to refuse a driving cell set
       in a loop
   * - ``sdc/timing_model.txt``
     - a note of the SDC that the models were timed with
     - ``scripts/views.mk``
     - not checked
   * - ``etu.pins``
     - pin order file
     - ``scripts/views/pins.tcl``
     - every port of ``etu.v`` required once, sorted by edge and offset.
       The router's order on the north edge is held by ``make flow-check``
       on the database.
   * - ``etu.sha256``
     - checksums of every file above
     - ``sha256sum``
     - not checked

``make views`` writes all of them, with ``etu.sha256`` last. The checks in
the last column are made by ``make views-check`` unless the column names
another target (see Checks).

Making the views
----------------

.. list-table::
   :header-rows: 1

   * - make variable
     - default
   * - ``FINAL_DB``
     - ``build/flow/results/asap7/etu/eco/6_final.odb``
   * - ``FINAL_GDS``
     - ``6_final.gds`` beside ``FINAL_DB``, unless given on the command line
   * - ``VIEWS_DIR``
     - ``build/views``
   * - ``VIEWS_THREADS``
     - 2

Each view is written in an OpenROAD session of its own, started through the
flow's ``run`` target with ``flow/config.mk``, so that the technology, cell
libraries and extraction rules are those of the flow. No view target depends
on a flow stage, so the views of an older layout can be written while the
flow runs, given its ``FINAL_DB`` and another ``VIEWS_DIR``. The sessions'
logs are kept in ``orfs`` under ``VIEWS_DIR``. A view is written again
whenever the database, the GDS or the flow's SPEF beside it is another file or
has changed, even if it is older than the view.

Abstract
--------

``etu.lef`` is written by ``write_abstract_lef -bloat_occupied_layers``. Every
layer that the block uses, M1 to M9 and the threshold-voltage layers, is
obstructed over the whole extent of the block's shapes. M1 to M7 carry the
cells' rails and the block's wiring and M8 and M9 its supply straps, so there
is no track over the block for the top, and a full cover keeps the top's
router out of the gaps between shapes whose real spacing needs the full
layout. The top must route no wire over the block.

The signal pins lie on the die edge on M4 to M7, as the pin order file lists
them. The supply pins ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) are
the M9 straps of the block's grid, 2 um wide and 6 um apart for each rail,
which the bumps reach directly. Note that the obstructions also cover the pin
shapes. The signal pins are reached at the die edge, and the supply pins from
the bumps above.

Timing models
-------------

``etu_slow.lib`` and ``etu_fast.lib`` are written by ``write_timing_model``,
each in an OpenROAD session that has read only its own corner's cell
libraries (``SLOW_LIB_FILES`` or ``FAST_LIB_FILES`` of the flow, SS or FF, and
the typical SRAM views). With both corners loaded, ``write_timing_model``
gives the fast model clock-to-output delays near the slow corner's, which
would hide hold misses at the top. The models are timed with propagated
clocks if the database has a clock tree, and with the parasitics of, in this
order of preference, the flow's ``6_final.spef`` if it is newer than the
database, an extraction with the platform's ``rcx_patterns.rules``, or an
estimate from placement.

What the models contain:

.. list-table::
   :header-rows: 1

   * - ports
     - model
   * - ``clk_core``, ``clk_cfg``
     - clock pins, with the block's own clock insertion delay as
       ``min_clock_tree_path`` and ``max_clock_tree_path``
   * - link, local bus and configuration inputs, ``test_mode``
     - setup and hold checks against the rising edge of ``clk_core`` or
       ``clk_cfg`` (``test_mode`` against both)
   * - ``rst_core_n``, ``rst_cfg_n``, ``test_bist_start``, ``scan_in``
     - setup checks only, since the functional SDC gives them a bound of one
       cycle and no hold check
   * - every output
     - clock-to-output delay and output transition from the rising edge of
       its clock, as tables over the load outside the block
   * - ``scan_clk0`` to ``scan_clk3``, ``scan_en``, ``VDD``, ``VSS``
     - input pins without arcs

Every check and delay is taken from the clock pin, so it already contains the
block's clock tree. The insertion delay on the clock pins is there for the
top's tree builder to balance against, and a timer must not add it to the
arcs again. The block has no combinational path from an input to an output.
Every pin carries the capacitance of its net inside the block, wire included.

What the models leave out:

- Shift and capture mode. ``scan_en`` is held low, so the scan ports are
  timed only as the functional SDC times them, and there is no model of
  either test mode.
- On-chip variation. ``write_timing_model`` sets the SDC's port delays, loads
  and derates aside, so the top must derate the ``etu`` cell as its own
  cells. The SRAMs' 10% derate of the block's SDC is not in the models either.
- Clock uncertainty. A model of the ``route-c188119`` layout written with
  every uncertainty set to zero had the same checks as one written with the
  SDC's. The top applies its own, and the 20 ps allowed between the
  ``clk_cfg`` and ``clk_core`` pins (Integration notes, section Clocks) must
  be part of it.
- The dependence of a check on the input transition. The checks are scalars.
- Exact SRAM timing. The macros have a typical view only, so every arc
  through them is an estimate.
- The block's paths between its own registers. Their margins are small:
  hold +3.1 ps at FF and setup +0.7 ps at SS in func (sign-off of run
  ``release-718e4f5``). A top that times the block flat, with its SPEF
  beside the top's own, reads these paths with the top's clock arrival and
  port drivers, and its hold can come out a few ps lower than the block's
  own sign-off. Such a run must check the block's internal hold as well;
  nothing here has run the block inside a top.

The models' SDC, ``sdc/timing_model.sdc``, is written by
``scripts/views/views_sdc.py`` from ``constraints/func.sdc`` whenever that
file changes, so that no hand copy can drift from it. Two changes are made:

- ``set_driving_cell`` is left out, because ``write_timing_model`` would
  count the driver at the clock ports into every arc and the insertion delay,
  where the top has its own clock tree instead. On the ``route-c188119``
  layout at SS, the functional SDC's ``BUFx4`` driver added 27.5 ps to the
  insertion delay of ``clk_core`` and moved most setup and hold checks by
  about 22 ps. The script refuses an SDC that sets a driving cell in a form
  that it cannot remove, and the session stops if a driving cell is set at
  all.
- ``test_mode`` is left free and ``scan_en`` is held low. OpenSTA passes no
  rising edge through an ICG whose enable is held at 1, and with
  ``test_mode`` low the capture gates hold their enables at 1, so nearly
  every register would be untimed and the model would have almost no arcs.

On the ``route-c188119`` layout each session reports 1,310 drivers without
parasitics. They are the outputs of the tree builder's dummy loads
(``clkload*``), which are left unconnected.

Parasitics
----------

``etu_slow.spef`` is the flow's ``6_final.spef`` if that is newer than the
database, and otherwise an extraction of the database with
``rcx_patterns.rules``. The platform has one set of extraction rules, so
``etu_fast.spef`` is a copy with the same parasitics. ``views-spef`` fails on
a database without detailed routing.

Netlists
--------

``etu.v`` leaves out the cells without a timing model (taps, fillers and
decaps), as the flow's own final netlist does, and matches the SPEF. It is the
netlist for flat timing at the top. ``etu_pwr.v`` keeps every cell and
connects the ``VDD`` and ``VSS`` pins, for LVS and power analysis.

Constraints
-----------

``sdc/func.sdc``, ``sdc/shift.sdc`` and ``sdc/capture.sdc`` are the block's
constraints for functional, shift and capture mode, copied unchanged. Their
port delays count from the mean clock arrival at the block's registers, and
each sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so a tool that
reads them needs that file at that path. ``capture.sdc`` sources ``func.sdc``
from its own folder. ``sdc/timing_model.txt`` states which SDC the timing
models were timed with.

Pin order file
--------------

``etu.pins`` has one line for each signal pin, read from the database. The
first line is a comment that names the columns.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - pin
     - port name, with the bit in brackets for a bus
   * - side
     - ``north``, ``west``, ``south`` or ``east``
   * - layer
     - metal layer of the pin shape
   * - offset
     - centre of the pin along its edge in um, from the lower left corner of
       the die (x on the north and south edges, y on the west and east edges)

The north edge comes first, from west to east, so its lines are the router's
port order. The west edge follows from south to north and then the south
edge from west to east. The floorplan places no pin on the east edge, and a
pin found there would be listed last. The target fails if a pin has more than
one shape or does not touch the die edge.

Checks
------

``make views-check`` fails unless all of the following hold:

- ``etu.gds`` and the three mode SDC files are the same bytes as their
  sources, ``etu.v`` is the same as the flow's ``6_final.v`` where that
  exists, the two SPEF files are equal and name ``etu``.
- Every port bit of ``etu.v`` is a pin of the same direction in ``etu.lef``,
  with a shape, and the abstract has no other signal pin.
- ``VDD`` and ``VSS`` are in the abstract as ``POWER`` and ``GROUND`` pins
  with shapes on M9.
- ``etu.pins`` lists every port bit of ``etu.v`` once and nothing else, with
  the edges in the order north, west, south, east and the offsets rising
  along each.
- Both Liberty files read with ``read_liberty``, hold a library ``etu_slow``
  or ``etu_fast`` with a cell ``etu``, and have exactly the netlist's ports
  besides ``VDD`` and ``VSS``.
- Every output has a clock-to-output arc in both models, and every input other
  than the clocks, the shift clocks and ``scan_en`` has a setup check.
- The two models have the same clock-to-output arcs, and every entry of every
  fast delay table is smaller than the slow one.

``make views-selftest`` runs the check on the good views first and then on
bad inputs made from them. Each must fail with the line that
``tests/cases/views_selftest.expect`` gives for it, or, for ``pin_order``,
with the line that ``scripts/views.mk`` names.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
   * - ``pin_order``
     - ``etu.pins`` without the line of ``link3_out_flit[17]``
   * - ``missing_pin``
     - ``etu.lef`` without the pin ``link3_out_flit[17]``
   * - ``missing_supply``
     - ``etu.lef`` without the pin ``VDD``
   * - ``same_corner``
     - ``etu_slow.lib`` given as the fast model too
   * - ``driving_cell``
     - ``tests/cases/views_driving_cell.sdc``, which sets a driving cell in a
       loop that ``views_sdc.py`` must refuse

Note that the GDS contains no layout for the SRAM macros, since the
platform's ``fakeram`` and ``fakeregfile`` views are abstracts only
(``GDS_ALLOW_EMPTY``). The integrator must merge their layout. The check does
not read the GDS or the SPEF beyond comparing them with their sources.

Results
-------

``make views views-check`` and then ``make views-selftest`` were run on the
layout of run ``route-c188119``, with ``FINAL_DB`` set to that run's database
and ``VIEWS_DIR`` outside the flow's folder. Both passed, and every self-test
case failed as expected. The table gives that run's figures; those of the
signed-off layout follow it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-c188119``
   * - signal pins
     - 1,766: 1,614 north, 115 west, 37 south
   * - supply pins on M9
     - ``VDD`` 41 shapes, ``VSS`` 40 shapes
   * - inputs with a setup check
     - 888, of which 869 also have a hold check
   * - outputs with a clock-to-output arc
     - 871, in both models
   * - ``clk_core`` insertion delay, rise
     - 485.9 to 647.1 ps at SS, 274.8 to 385.7 ps at FF
   * - ``clk_cfg`` insertion delay, rise
     - 593.1 to 616.3 ps at SS, 338.4 to 350.7 ps at FF
   * - longest clock-to-output table entry
     - 1,159.9 ps at SS, 617.0 ps at FF
   * - closest fast to slow ratio
     - 61%, ``clk_core`` to ``test_bist_fail``, fall
   * - time
     - 2 min 40 s for ``make views views-check`` on 2 threads

``make views`` and ``make views-check`` ran again inside run
``release-718e4f5`` (``make signoff`` from a clean checkout of commit
718e4f5, SIGNOFF PASS), on the signed-off layout, and passed: 1,766 signal pin bits, 1,615 on the north edge, 114 west and 37 south;
``VDD`` 41 and ``VSS`` 40 shapes on M9; 1,768 ports in the LEF abstract and
in both Liberty models; 1,742 clock-to-output tables compared, the longest
1,208.7 ps at SS and 630.7 ps at FF, and the closest fast to slow ratio
60%, ``clk_core`` to ``test_bist_done``, fall.
``make views-selftest`` was not run again on these views. Its last run was
on the layout of run ``hold-1b97918``, where each of its five cases (pin
order, missing pin, missing supply, same corner and driving cell) failed
as expected.
