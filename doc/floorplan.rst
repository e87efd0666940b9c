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

The outline is sized from the synthesized netlist at 62% utilization, macros
included, as a 1.5:1 rectangle. With the frozen RTL (four engines, 103,477
cells):

.. list-table::
   :header-rows: 1

   * - Item
     - Area or size
   * - Standard cells after synthesis
     - 17,687 um2
   * - Growth of 33,128 flops into their scan twins
     - 2,415 um2
   * - 24 register files
     - 6,367 um2
   * - Core at 62%
     - 42,693 um2
   * - Core, 625 rows of 4,688 sites
     - 253.2 x 168.8 um
   * - Die, with a margin of six rows
     - 256.4 x 172.0 um

The plan's estimate was 217 by 145 um for 13,000 um2 of cells; the netlist
has 103,000 cells against the 82,000 first estimated, and the outline follows
the netlist. It is fixed at RTL freeze.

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
straps holds 112 M4 tracks and 84 M6 tracks less about 12 under the strap
pair, 185 in all. Letting the buses take half of them, 410 / 92 rounds up to
five pitches, 27 um (y from 72.36 to 99.36 um).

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
platform draws them. M5 straps (0.12 um at 5.4 um) cross every macro at least
once for each supply and join their M4 supply pins. M6 (0.288 um at 5.4 um)
and M7 (0.544 um, a VDD and VSS pair every 8 um) carry the current. The M6 to
M7 vias use a cut pitch of 0.078 um, because the default array puts cuts
34 nm apart against the deck's 45.

The supply is fed on M7 at a regular 40 um array for each rail, VDD and VSS
offset by half a pitch in both directions, each point on a strap of its own
net. The chip's grid must provide exactly these points (see *Kohuhu-SD
integration notes*), and the IR-drop analysis uses them
(``signoff/kohuhu_sd.power.toml``, written by ``flow/grid.tcl``). The
specification allows 3% static drop for each rail, with 3 mW for each 128x64
and 2 mW for each 64x64 register file.

Scan
----

Every flop except the synchronizers is swapped for its scan twin after the
floorplan, and the chains are stitched by location after global placement, in
vertical strips, each chain within one clock domain. The layout has 32
chains of 80 to 1,067 flops, 31 on ``core_clk`` and one on ``fab_clk``.
