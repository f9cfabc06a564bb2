Hand-off views
==============

The ETU is handed to chip integration as one hardened block, ``etu``, with the
views below. Every view is written from one routed database, by default the
flow's ``build/flow/results/asap7/etu/base/6_final.odb``, into
``build/views``. The views therefore describe the layout of exactly that run,
and the Liberty files name it in their ``comment`` attribute together with
the source of their parasitics.

Views
-----

.. list-table::
   :header-rows: 1

   * - target
     - file
     - contents
   * - ``views-gds``
     - ``etu.gds``
     - the flow's final GDS, copied
   * - ``views-lef``
     - ``etu.lef``
     - abstract with signal pins, supply pins and obstructions
   * - ``views-lib``
     - ``etu_slow.lib``, ``etu_fast.lib``
     - timing models in functional mode
   * - ``views-netlist``
     - ``etu.v``, ``etu_pwr.v``
     - final netlist, without and with supply connections
   * - ``views-spef``
     - ``etu_slow.spef``, ``etu_fast.spef``
     - extracted parasitics of the final netlist
   * - ``views-sdc``
     - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/timing_model.sdc``,
       ``sdc/timing_model.txt``
     - the block's constraints by mode and the constraints of the timing
       models
   * - ``views-pins``
     - ``etu.pins``
     - pin order file

``make views`` writes all of them and then ``etu.sha256``, the checksums of
every file. ``make views-check`` reads the abstract and the timing models back
and compares them with the netlist (see Checks).

Making the views
----------------

The make variables are:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``FINAL_DB``
     - ``build/flow/results/asap7/etu/base/6_final.odb``
   * - ``FINAL_GDS``
     - ``6_final.gds`` beside ``FINAL_DB``, unless given on the command line
   * - ``VIEWS_DIR``
     - ``build/views``
   * - ``VIEWS_THREADS``
     - 2

Each view is written in an OpenROAD session of its own, started through the
flow's ``run`` target with ``flow/config.mk``, so that the technology, cell
libraries and extraction rules are those of the flow. The sessions' logs are
kept in ``build/views/orfs``. A view is written again whenever the database,
the GDS or the flow's SPEF beside it is another file or has changed, even if
it is older than the view.

Abstract
--------

``etu.lef`` is written by ``write_abstract_lef -bloat_occupied_layers``. Every
layer that the block uses, M1 to M9 and the threshold-voltage layers, is
obstructed over the whole extent of the block's shapes. M1 to M7 carry the
cells' rails and the block's wiring and M8 and M9 its supply straps, so there
is no track over the block for the top, and a full cover keeps the top's
router out of the gaps between shapes whose real spacing needs the full
layout. The top must route no wire over the block.

The signal pins lie on the die edge on M4 to M7, as the pin order file
lists them. The supply pins ``VDD`` (``USE POWER``) and ``VSS``
(``USE GROUND``) are the M9 straps of the block's grid, 2 um wide on a 6 um
pitch, which the bumps reach directly. Note that the obstructions also cover
the pin shapes. The signal pins are reached at the die edge, and the supply
pins from the bumps above.

Timing models
-------------

``etu_slow.lib`` and ``etu_fast.lib`` are written by ``write_timing_model``
with the slow (SS) and fast (FF) cell libraries, each in a session with only
that corner loaded. With both corners loaded, ``write_timing_model`` gives
the fast model clock-to-output delays near the slow corner's (twice the
single-corner figure on a small block of this kit), which hides hold misses at
the top.

Each model contains, per port:

- setup and hold checks of every data input against ``clk_core`` or
  ``clk_cfg``,
- clock-to-output delay and output transition of every output, as tables over
  the output load,
- the block's clock insertion delay (``min_clock_tree_path`` and
  ``max_clock_tree_path`` on each clock pin), to which the top balances its
  tree.

The parasitics are, in this order of preference: the flow's ``6_final.spef``
beside the database if it is newer than the database, an extraction with the
platform's ``rcx_patterns.rules``, and for an unrouted database an estimate
from placement. The clocks are propagated if the database has a clock tree.

The models are timed with ``sdc/timing_model.sdc``, which
``scripts/views/views_sdc.py`` writes from ``constraints/func.sdc`` whenever
that file changes, so that no hand copy can drift from it. Two changes are
made:

- ``set_driving_cell`` is left out, because ``write_timing_model`` would
  count the driver at the clock ports into the arcs and the insertion delay,
  where the top has its own clock tree instead. The session stops if a
  driving cell is set at all.
- ``test_mode`` is left free and ``scan_en`` is held low. OpenSTA passes no
  rising edge through an ICG whose enable is held at 1, and with ``test_mode``
  low the capture gates hold their enables at 1, so nearly every register
  would be untimed and the model would have almost no arcs.

An integrator must know the following:

- The models are for functional mode only. ``scan_clk0`` to ``scan_clk3`` and
  ``scan_en`` have no checks in them, and ``test_mode`` has checks that only
  matter if the top leaves it free. There is no shift-mode model.
- ``write_timing_model`` sets the SDC's port delays, loads and derates aside.
  The models therefore contain no on-chip-variation derate, and the top must
  derate the ``etu`` cell as its own cells.
- The SRAM macros have a typical view only. Every arc through them is an
  estimate, and their 10% derate of the block's SDC is not in the models.
- An input's capacitance in the models is the load of its net inside the
  block, wire included. Outputs have none.
- ``VDD`` and ``VSS`` appear in the models as input pins without arcs.
- The models are only as good as the database they come from. Models written
  before routing carry estimated parasitics, and models written before the
  clock tree carry ideal clocks and say so in their ``comment``.

Parasitics
----------

``etu_slow.spef`` is the flow's ``6_final.spef`` if that is newer than the
database, and otherwise an extraction of the database with
``rcx_patterns.rules``. The platform has one set of extraction rules, so
``etu_fast.spef`` is a copy with the same parasitics. ``views-spef`` fails on a
database without detailed routing.

Netlists
--------

``etu.v`` leaves out the cells without a timing model (taps, fillers and
decaps), as the flow's own final netlist does, and matches the SPEF. It is the
netlist for flat timing at the top. ``etu_pwr.v`` keeps every cell and
connects the ``VDD`` and ``VSS`` pins, for LVS and power analysis.

Constraints
-----------

``sdc/func.sdc`` and ``sdc/shift.sdc`` are the block's constraints for
functional and shift mode, copied unchanged. Their port delays count from the
mean clock arrival at the block's registers, and both source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so a tool that reads them
needs that file at that path. ``sdc/timing_model.txt`` states which SDC the
timing models were timed with.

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
     - ``west``, ``north``, ``east`` or ``south``
   * - layer
     - metal layer of the pin shape
   * - offset
     - centre of the pin along its edge in um, from the lower left corner of
       the die (x on the north and south edges, y on the west and east edges)

The lines are sorted by side in the order west, north, east, south, and along
each side by offset. The target fails if a pin has more than one shape or does
not touch the die edge.

Checks
------

``make views-check`` fails unless all of the following hold:

- Every port bit of ``etu.v`` is a pin of the same direction in ``etu.lef``,
  with a shape, and the abstract has no other signal pin.
- ``VDD`` and ``VSS`` are in the abstract as ``POWER`` and ``GROUND`` pins with
  shapes on M9.
- Both Liberty files exist, read with ``read_liberty``, hold a library
  ``etu_slow`` or ``etu_fast`` with a cell ``etu``, and have exactly the
  netlist's ports besides ``VDD`` and ``VSS``.
- Every output has a clock-to-output arc in both models, and every input other
  than the clocks, the shift clocks and ``scan_en`` has a setup check.
- The two models have the same clock-to-output arcs, and every entry of every
  fast delay table is smaller than the slow one.

``make views-selftest`` runs the check on the good views first and then on
bad inputs made from them. Each must fail with the line that
``tests/cases/views_selftest.expect`` gives for it.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
   * - ``missing_pin``
     - ``etu.lef`` without the pin ``link3_out_flit[17]``
   * - ``missing_supply``
     - ``etu.lef`` without the pin ``VDD``
   * - ``same_corner``
     - ``etu_slow.lib`` given as the fast model too
   * - ``driving_cell``
     - ``tests/cases/views_driving_cell.sdc``, which sets a driving cell in a
       loop that ``views_sdc.py`` must refuse

Note that the GDS contains no layout for the SRAM macros, since the platform's
``fakeram`` and ``fakeregfile`` views are abstracts only
(``GDS_ALLOW_EMPTY``). The integrator must merge their layout. The check
does not read the GDS or the SPEF.
