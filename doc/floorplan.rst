ETU floorplan
=============

Design
------

The ETU is one flat ASAP7 block, a 2.5 to 1 rectangle whose long edge faces
the fabric router on the north side. The 1,614 link and local bus pins and
``link_in_reset`` sit on that edge in the router's port order, and the logic is arranged in four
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
     - ``link_in_reset`` at the west end, then links 0 to 7 from the west,
       each link's ingress pins (``valid``, ``token``, ``flit``, ``credit``)
       and then its egress pins, then the local input and local output
       buses, every bus LSB first
     - M5 and M7, alternating
     - the core width over 1,615 pins, one per 0.152 um, so 0.30 um between
       pins of one layer
   * - west
     - ``clk_core`` at the middle, the other clocks and both resets beside
       it, the configuration bus above and below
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
     - 2.0 um
     - VDD and VSS alternating, 1.0 um apart, a strap every 3 um
     - joins M9 to the mesh
   * - M9
     - vertical
     - 2.0 um
     - VDD and VSS alternating, 1.0 um apart, a strap every 3 um, offset so
       that every bump lands on straps of its own net
     - bump straps
   * - M5 over SRAMs
     - vertical
     - 0.12 um
     - pair every 2.16 um over each macro
     - macro straps over the M4 supply pins

M8 and M9 carry no signals, so both are filled with straps. Every 16 um bump
pad covers M9 straps of its own net, and each rail spreads from its bumps over
the whole block through the M8 straps that cross them. A first grid with one
strap pair for each bump column gave 2.7% of drop at placement, against 2.4%
at 1.0 times. The vias from M6 to M7 and from M7 to M8
use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, wider than the
tool's own, because the tool's via arrays break the cut spacing of the DRC
deck above M6. Signals use M2 to M7 and supplies reach M9, as the
specification's routing limits require.

The grid was sized by the project's IR check (``make ir-func``) on the placed
design, with M8 and M9 given the extraction rules' resistances (the platform
gives them none) and the macro powers of the specification.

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
     - every flop traces back to a clock mux, and each of the four phase
       groups holds a quarter of the scan flops within 5%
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
cell moved into a keep-out, two north bits swapped, a configuration pin
moved to the south edge and 400 flops moved from the clock of phase 1 to that
of phase 0) and passes only if the check fails with each item
that ``tests/cases/bad_floorplan.expect`` lists.

Results
-------

The figures below come from run ``route-c188119``: the RTL of commit 983d1b1
at 12 design clocks through the committed flow to GDS. The outline follows
from the synthesized cell area at 52% utilization and 2.5 to 1.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 52,728
   * - core
     - 245.376 x 98.280 um (24,115.6 um2)
   * - utilization at the floorplan, after scan insertion and taps
     - 52.06%
   * - scan chains
     - 16, of 842 and 843 flops (13,502 scan flops with the capture control's
       flops left out)
   * - instances after routing, without fill
     - 68,674 (64,302 logic, 4,362 taps and endcaps, 10 macros)
   * - standard-cell area after routing
     - 10,106.9 um2, of which 700.3 um2 hold buffers (7,134 cells)
   * - global-route usage
     - M2 43.4%, M3 36.8%, M4 37.3%, M5 11.1%, M6 36.8%, M7 1.1%, overflow 0
   * - detailed route
     - 0 violations after the fourth iteration

The congestion map of the north half (``runs/etu_congestion_north.png``,
``make flow-congestion``) shows the link columns between the frame buffers
at 60 to 80% of their tracks and no overflow. Over the SRAMs the map reads
high because the macros block the lower layers.
