Kohuhu-SD floorplan and power
=============================

The block is one flat partition: four search engines in the four quadrants,
the dispatcher at the west centre beside both input streams, the egress at the
east centre beside the decision stream, and the registers at the south centre
beside the AHB pins. The scripts in ``flow/`` build all of it by query from
the synthesized netlist, and ``make check-floorplan`` holds the placed design
to the rules below.

Outline
-------

The outline was sized from the first full netlist at 62% utilization, macros
included, as a 1.5:1 rectangle, and was frozen with the RTL. It is now a
constant of the floorplan script (625 rows of 4,688 sites and a margin of six
rows), so a later netlist cannot move it. The script reports the utilization
that a netlist gives, and ``make check-floorplan`` holds the core and die to
the frozen sizes and the starting utilization to 70% at most.

.. list-table::
   :header-rows: 1

   * - Item
     - Area or size
   * - Standard cells after synthesis (frozen RTL, 103,678 cells)
     - 17,710 um2
   * - Growth of 33,128 flops into their scan twins
     - 2,415 um2
   * - 24 register files
     - 6,367 um2
   * - Core, 625 rows of 4,688 sites
     - 253.152 x 168.750 um (42,720 um2, 62.0% used)
   * - Die, with a margin of six rows
     - 256.392 x 171.990 um (44,097 um2, aspect 1.491)

The plan's estimate was 217 by 145 um for 13,000 um2 of cells; the netlist
has 103,000 cells against the 82,000 first estimated, and the outline follows
the netlist.

Macros
------

Each engine's six register files (four 128x64 of 8.36 x 33.6 um and two 64x64
of 8.36 x 28 um) stand upright in one row along the outer (north or south)
edge of the engine's quadrant. Their pins are all on the west edge on M4, so
the first macro of each pair is mirrored and the two pin edges face one
channel. Each channel has rows for about five hold buffers on every input net
of both macros. The north-east row stops a halo short of the keep-out. The
macros are placed so that their pin centres lie on M4 tracks and no M5 track
crosses a pin, because the router otherwise drops a V4 beside the macro's M4
supply pins and leaves spacing faults it cannot mend.

Centre band
-----------

About 410 nets run east-west through the middle of the block: the factor
broadcast to the east engines (128 data bits, 7 address bits and the valid),
the vector bus to their waiting registers (128 + 21) and the west engines'
decisions to the egress (2 x 63). Macros block M1 to M4, so the band between
the north and south macro rows is kept free of macros. One 5.4 um pitch of M6
straps holds 112 M4 tracks (0.048 um pitch) and 84 M6 tracks (0.064 um), of
which the strap pair with its spacing (1.33 um) takes 21, so 175 in all.
Letting the buses take half of them, 410 / 87 rounds up to five pitches,
27 um (y from 72.36 to 99.36 um).

Keep-out
--------

The north-east corner holds a square keep-out for the chip's process monitor,
a tenth of the die width on a side rounded out to whole sites and rows
(25.65 x 25.65 um). A placement blockage keeps cells out, routing obstructions
keep wires off M1 to M4, and the rows under it (and the row just below, whose
rail would lie on its edge) are cut before taps and the grid, so no rail, tap
or fill enters it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``fct_*``
     - west, upper half
     - M4
   * - ``vec_*``
     - west, lower half
     - M4
   * - ``dec_*``
     - east, below the keep-out
     - M4
   * - AHB (``h*``), both clocks and both resets
     - south centre
     - M5
   * - scan ports
     - north
     - M5

``core_clk`` sits at the south centre, the edge point nearest the middle of
the four engines, and the fabric clock and reset beside the AHB pins that they
serve.

Power grid
----------

Signals and the grid share M1 to M7. M1 and M2 follow the rows as the
platform draws them and join M5 through stacked vias wherever an M5 strap
crosses them. The grid itself:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (width, pitch of a VDD and VSS pair)
     - Share of the layer's tracks
   * - M5
     - 0.12 um at 5.4 um; over each register file 0.12 um at 1.08 um
     - 4%; 22% over the register files
   * - M6
     - 0.576 um at 5.4 um
     - 21%
   * - M7
     - 0.544 um at 4 um, VSS 2 um right of VDD
     - 27%

The deck allows M7 no wider than 0.64 um (M7.W.2), so M7 gets its metal from
the pitch rather than the width. The M6 to M7 vias use a cut pitch of
0.078 um, because the default array puts cuts 34 nm apart against the deck's
45.

The supply is fed on M7 at a regular 40 um array for each rail, VDD and VSS
offset by half a pitch in both directions. The first VDD point lies 2 um
right of the core's west edge and 10 um above its south edge, on a VDD strap,
and the first VSS point 20 um right of and 20 um above it.
Each point is landed as a 16 um square on every strap of its rail inside it,
through V9 from a Pad-layer pattern that the chip draws (see *Kohuhu-SD
integration notes*). Adjacent landings of the two rails stay 4 um apart. The
grid stage writes the points of each landing, one strap width apart along
every strap, to ``signoff/kohuhu_sd.power.toml``, and ``make signoff``
stops if the committed copy differs from what the stage wrote.

IR-drop budget
~~~~~~~~~~~~~~

The specification allows 3% (21 mV at the typical corner's 0.7 V) of static
drop on each rail, with 3 mW for each 128x64 and 2 mW for each 64x64 register
file. The workload then draws 118 mW, 168 mA on each rail, or 6 mA a VDD
landing and 7 mA a VSS landing. The kit's register file view charges its own
clock power on top of the specification's figure, so sign-off reads a copy of
the typical view without it (``runs/ir_drop.rst``).

With single strap-wide contacts in place of landings, the crowding on M7 and
the first M6 crossings around each contact left 3.9% and 4.5% with this much
metal, and 3.2% and 3.4% with M6 and M7 half as wide again, so the landings
set the figure. The block takes at most 2.5% at the landings; the chip gets
the other 0.5% from its bumps to the landings. Parts of the drop of the worst
and the median instance on the grid above, from the study of the routed block
(each layer made ideal in turn from the top):

.. list-table::
   :header-rows: 1

   * - Part (mV)
     - VDD worst
     - VDD median
     - VSS worst
     - VSS median
   * - Spreading on M7 from the landings
     - 7.0
     - 0.4
     - 1.3
     - 0.1
   * - M6 mesh and V6
     - 0.2
     - 0.5
     - 1.0
     - 0.5
   * - M5 straps and V5
     - 0.6
     - 0.1
     - 0.8
     - 0.2
   * - V4, M4 and the register files' pins
     - 0.6
     - 0.1
     - 0.7
     - 0.0
   * - V3, M3 and V2 stacks
     - 1.5
     - 0.1
     - 1.7
     - 0.1
   * - M1, V1 and M2 rails
     - 6.3
     - 0.1
     - 6.2
     - 0.1
   * - Total
     - 16.2 (2.31%)
     - 1.2
     - 11.8 (1.69%)
     - 1.0
   * - Budget
     - 17.5 (2.5%)
     -
     - 17.5 (2.5%)
     -

The worst VDD instance is a hold buffer in the top row at x 217 um, 37 um
north of the last row of VDD landings, so its drop is spread over M7 and the
rails. The worst VSS instance is a register file's clock buffer in a pin
channel at x 36 um, where rows are short and the rails meet M5 only at the
straps that cross the channel, so its drop is mostly on the rails. The M5 straps over the register files bring
each macro's 2 to 3 mW up at about eight points a rail, where the 5.4 um pitch
gave one or two, and the register files themselves no longer hold the worst
drop. The sign-off figure of the routed block is in the README.

Scan
----

Every flop except the synchronizers is swapped for its scan twin after the
floorplan, and the chains are stitched by location after global placement, in
vertical strips, each chain within one clock domain. The layout has 32
chains of 80 to 1,067 flops, 31 on ``core_clk`` and one on ``fab_clk``.
