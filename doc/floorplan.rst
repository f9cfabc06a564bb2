ETU floorplan
=============

Design
------

The ETU is one flat ASAP7 block, a 2.5 to 1 rectangle whose long edge faces
the fabric router on the north side. The 1,614 link and local bus pins sit on
that edge in the router's port order, and the logic is arranged in four
horizontal bands beneath them. Each link owns a column under its own pins,
with its frame buffer at the east side of the column. The two schedule banks
share the south-east corner under the local buses. A power grid on M1, M2 and
M5 to M9 feeds the block from a bump array on a 50 um pitch.

Every size below is derived from the synthesized netlist, the starting
utilization of 52%, the macro sizes and the halos, and the flow's scripts
compute them again on every run. They find the macros and pins by master and
instance name, never by a list of coordinates.

.. list-table::
   :header-rows: 1

   * - script
     - flow step
     - work
   * - ``flow/outline.tcl``
     - before the floorplan
     - core and die from the netlist area
   * - ``flow/pins.tcl``
     - floorplan (footprint)
     - every port, by edge and order
   * - ``flow/macros.tcl``
     - macro placement
     - bands, link columns, frame buffers, schedule banks, channel blockage
   * - ``flow/tapcell.tcl``
     - tap cells
     - rows cut around the macro keep-outs, taps and endcaps
   * - ``flow/pdn.tcl``
     - power grid
     - rails, mesh, bump straps, macro straps
   * - ``flow/groute.tcl``
     - after placement
     - one global route for the congestion map and timing
   * - ``flow/image.tcl``, ``flow/image.py``
     - ``make flow-image``
     - layout picture, cells coloured by unit
   * - ``scripts/check_floorplan.tcl``
     - ``make flow-check``
     - holds the placed database to the targets below

Outline
-------

The core area is the standard-cell area, the tap cells and the macros divided
by the utilization:

.. math::

   A_{core} = \frac{A_{cells} + A_{taps} + A_{macros}}{0.52}

:math:`A_{cells}` is taken from the synthesized netlist, with every flop that
scan insertion will replace counted at the size of its ``SDFH`` and every tie
load counted as a tie cell of its own, since both changes follow the outline.
:math:`A_{taps}` is estimated from a first outline as one tap per 50 um of row,
two endcaps per row and two more for each row that a macro cuts. The macros
take 8 x 8.36 x 33.60 + 2 x 16.72 x 42.00 = 3,651.6 um2.

The core width is :math:`\sqrt{2.5 A_{core}}`, rounded to a multiple of
1.728 um, the common multiple of the site width (0.054 um) and the M5 and M7
track pitches (0.048 and 0.064 um). The height is :math:`A_{core}` divided by
the width, rounded to an even number of 0.27 um rows so that the M1 and M2
rails pair up. The die adds a margin of 1.08 um on every side, four rows, for
the pins.

Bands
-----

The core is divided into four bands from north to south.

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
     - derivation
   * - port
     - 12 um
     - link port registers under their pins, local port registers at the
       east end, link logic of each column
     - A link holds about 273 um2 of cells: 214 um2 of link logic and 134
       port registers with their port buffers. At 52% that needs 525 um2.
       The strip beside the frame buffer gives 8.7 x 37 = 323 um2, so the
       port band must give 10 um of the 20.1 um column. The rest is kept
       for repair growth.
   * - buffer
     - 37 um
     - the eight frame buffers, the link logic west of each, the local input
       lanes above on M6 and M7
     - 33.60 um of macro and 1 um of halo above and below, with 1.4 um left
       for the 0.048 um grid of the macro origin.
   * - trunk
     - 14 um
     - the four local output lanes and their halfway register stage
     - 272 wires at 55% of the M4 and M6 tracks. M4 gives 20.8 and M6 15.6
       tracks per um, so 272 / 0.55 / 36.4 = 13.6 um.
   * - south
     - the rest
     - barrier under the middle of the links, merge engine and configuration
       south-centre, AXI4-Lite slave at the west edge, BIST and test
       controller along the south edge, schedule banks in the south-east
       corner
     -

The schedule banks stand 42 um tall in the south-east corner, so they reach
into the height of the trunk band. The trunk ends at the link columns, and
east of them the local output lanes turn north to their port registers.

Link columns and frame buffers
------------------------------

Link ``k`` owns the column under its 134 pins, from half a pin pitch west of
its first pin to half a pitch east of its last. Its frame buffer
(``gen_link[k].u_frame_buffer.u_sram.u_macro``, ``fakeregfile_128x64``) is placed
in R0 at the east side of the column, 1 um inside the column's east edge, with
its top 1 um below the port band. Its pins on the west edge face the link
logic, and its read data pins at the bottom face the trunk.

A macro's keep-out is 2 um on its pin (west) side and 1 um on the other
three, so a frame buffer takes 11.36 x 35.60 um. No row enters a keep-out,
which ``flow/tapcell.tcl`` ensures by cutting the rows itself, because the
tool's own row cutting takes one halo for every side. A macro origin lies on
the site grid in x and on the M4 pitch in y, so that every macro pin lands on
an M4 track.

Schedule banks
--------------

Bank 1 (``u_schedule.u_bank1.u_macro``, ``fakeram_256x64``) is placed in R0
against the east edge of the core and bank 0 west of it, both 1 um above the
south edge. Bank 1's pins face bank 0 across a channel that carries its 139
signals north on M3 and M5. At half of their 27.8 and 20.8 tracks per um, the
channel needs 5.7 um, so the banks stand 9 um apart: 6 um of channel between
bank 1's 2 um keep-out and bank 0's 1 um keep-out. A soft placement blockage
keeps the global placer out of the channel.

Pins
----

``flow/pins.tcl`` writes the pin order from the router's rule and places
every port. A port that no rule covers stops the floorplan.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - spacing
   * - north
     - links 0 to 7 from the west, each link's ingress pins (``valid``,
       ``token``, ``flit``, ``credit``) and then its egress pins, then the
       local input and local output buses, every bus LSB first
     - M5 and M7, alternating
     - the core width over 1,614 pins, one per 0.15 um, so 0.30 um between
       pins of one layer
   * - west
     - ``clk_core`` at the middle, the other clocks, both resets and
       ``link_in_reset`` beside it, the configuration bus above and below
     - M4 and M6, alternating
     - 1 um for the clocks and resets, 0.5 um for the configuration bus
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[c]`` beside ``scan_out[c]`` for
       each chain, the BIST pins
     - M5 and M7, alternating
     - evenly over the core width

Each pin lies on a track of its layer. The link columns follow from the north
pins, so a change of pin pitch moves the columns and the frame buffers with
it.

Power grid
----------

Bumps sit on a 50 um checkerboard at 25 + 50i um from the die origin, VDD
where the column and row numbers add up to an even number. On this outline
two rows of five bumps fall over the block, five of each net.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - placement
     - purpose
   * - M1, M2
     - horizontal
     - 0.018 um
     - on every row boundary
     - cell rails
   * - M5
     - vertical
     - 0.12 um
     - VDD and VSS 0.192 um apart, pair every 5.4 um
     - mesh
   * - M6
     - horizontal
     - 0.288 um
     - VDD and VSS 0.384 um apart, pair every 5.4 um
     - mesh
   * - M7
     - vertical
     - 0.544 um
     - VDD and VSS 1.344 um apart, pair every 10.8 um
     - mesh
   * - M8
     - horizontal
     - 1.6 um
     - VDD and VSS alternating every 5 um, each bump row between a VDD strap
       2.5 um south and a VSS strap 2.5 um north of its centre
     - joins M9 to the mesh
   * - M9
     - vertical
     - 1.6 um
     - per bump column a VDD strap 4 um west and a VSS strap 4 um east of
       its centre
     - bump straps
   * - M5 over SRAMs
     - vertical
     - 0.12 um
     - pair every 2.16 um over each macro
     - macro straps over the M4 supply pins

Every bump lands on an M9 strap of its own net, and M9 reaches the mesh only
through the M8 straps that cross it. The vias from M6 to M7 and from M7 to M8
use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, wider than the
tool's own, because the tool's via arrays break the cut spacing of the DRC
deck above M6. Signals use M2 to M7 and supplies reach M9, as the
specification's routing limits require.

The grid is not yet sized by IR analysis. That needs M8 and M9 resistances
(the platform gives them none) and the macro powers of the specification.

Checks
------

``make flow-check`` runs ``scripts/check_floorplan.tcl`` on the placed
database and the floorplan database, and fails on any item below, on any
input that it cannot read and on any error.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - ``utilization``
     - cells, taps and macros at the floorplan cover 52% of the core, within
       one point, and the flow setting is 52%
   * - ``placement``
     - every instance is placed
   * - ``macros:*``
     - eight frame buffers and two schedule banks, all in R0, each frame
       buffer with its keep-out inside its link's column and the buffer band,
       each bank on the south edge east of the last link column and below the
       buffer band
   * - ``keepout``
     - no cell and no row within a macro's keep-out, and a soft blockage
       exists
   * - ``pins:*``
     - every port on its edge, north and south pins on M5 or M7, north pins
       in the router's order
   * - ``grid:VDD``, ``grid:VSS``
     - ``check_power_grid`` finds every supply pin and shape joined
   * - ``routing:*``
     - ``MAX_ROUTING_LAYER`` equals the specification's top signal layer,
       no signal pin or wire above it, and the supply grid reaches exactly
       the top supply layer
   * - ``scan:phases``
     - every flop traces back to a clock mux, and the count by phase group
       is reported
   * - ``scan:chains``
     - once stitched, sixteen chains from ``scan_in[c]`` to ``scan_out[c]``,
       lengths within 5% of each other, and no chain passing towards a later
       phase
   * - ``async:loads``
     - ``rst_core_n``, ``rst_cfg_n`` and ``test_bist_start`` reach only the
       first stage of a synchronizer, which the hold exceptions of both SDC
       files rest on

``make flow-check-selftest`` damages a copy of both databases with
``tests/cases/bad_floorplan.tcl`` (a tenth of the cell area removed at the
floorplan, one frame buffer moved into the next column, another mirrored, a
cell moved into a keep-out, two north bits swapped and a configuration pin
moved to the south edge) and passes only if the check fails with each item
that ``tests/cases/bad_floorplan.expect`` lists.

Results
-------

The project's RTL had no complete top level when these runs were made
(``rtl/etu.v`` instantiated five units whose files did not exist yet), so the
flow ran on a stand-in netlist. It has every port of the interface manual, the
ten macros under their final instance names, the clock muxes, capture gates
and synchronizers, and 11,684 flops, and it is not kept in the repository.
Every figure below comes from that run. Runs are named by the content hashes
that ``flow/flow.mk`` keeps for each stage (``build/flow/stamps``): synthesis
``fe05bfce``, floorplan ``002b72b5``, placement ``819b272a`` and global
route ``b7dec9fa``. The figures will be replaced at the first synthesis of the
RTL, and the outline with them.

.. list-table:: Outline and floorplan
   :header-rows: 1

   * - figure
     - value
     - run
   * - standard cells for the outline, with 851.2 um2 of scan growth
     - 8,311.7 um2
     - floorplan ``002b72b5``
   * - taps and endcaps, estimated and inserted
     - 146.6 um2 (5,028 cells) and 123.3 um2 (4,227 cells)
     - floorplan ``002b72b5``
   * - core
     - 241.920 x 96.120 um (23,253.4 um2)
     - floorplan ``002b72b5``
   * - die
     - 244.080 x 98.280 um
     - floorplan ``002b72b5``
   * - utilization at the floorplan, after scan insertion and taps
     - 51.98%
     - floorplan ``002b72b5``, ``make flow-check``
   * - north pin pitch
     - 0.150 um (6.7 pins per um)
     - floorplan ``002b72b5``
   * - link column width
     - 20.05 to 20.11 um
     - floorplan ``002b72b5``
   * - bands (core y)
     - port 85.20 to 97.20, buffer 48.20 to 85.20, trunk 34.20 to 48.20,
       south 1.08 to 34.20 um
     - floorplan ``002b72b5``
   * - bank channel
     - 217.20 to 223.23 um, 6.03 um wide
     - floorplan ``002b72b5``

.. list-table:: Placement and global route
   :header-rows: 1

   * - figure
     - value
     - run
   * - placed instances
     - 52,797
     - placement ``819b272a``
   * - cell and macro area over the core after placement
     - 11,824.9 um2, 50.9%
     - placement ``819b272a``
   * - flops by phase group (0, 1, 2, 3, capture)
     - 2,944, 3,206, 3,209, 2,317, 8
     - placement ``819b272a``
   * - scan chains
     - 16, of 729 to 730 flops
     - placement ``819b272a``
   * - worst setup slack, placement parasitics, ideal clocks
     - +308.0 ps, TNS 0
     - placement ``819b272a``
   * - setup WNS at the slow corner, global-route parasitics
     - ``clk_core`` +259.4 ps, ``clk_cfg`` +471.0 ps, TNS 0
     - global route ``b7dec9fa``
   * - hold WNS at the fast corner, before any hold repair
     - ``clk_core`` -11.7 ps, ``clk_cfg`` -4.0 ps, TNS -735.0 ps
     - global route ``b7dec9fa``
   * - global-route overflow
     - 0 on every layer
     - global route ``b7dec9fa``
   * - global-route usage
     - M2 34.6%, M3 30.6%, M4 22.3%, M5 5.0%, M6 17.3%, M7 0.4%
     - global route ``b7dec9fa``
   * - global-route wire length
     - 437,323 um
     - global route ``b7dec9fa``

The global route used the platform's 25% reduction of every layer from M2 to
M7. The stand-in's logic does not follow the real data flow (its local output
lanes, for example, have no halfway register), so the low usage of the trunk
layers says nothing yet about the trunk band.

Not run yet: the flow on the RTL, clock tree synthesis, hold repair, detailed
routing and IR analysis of the grid. The grid's IR drop and the congestion of
the north half are to be measured on the RTL's placement.
