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

Pictures
--------

.. figure:: kohuhu_sd_floorplan.png
   :alt: Floorplan of releases 1.1 and 1.2

   The floorplan of releases 1.1 and 1.2, drawn by ``make
   picture-floorplan``: the register-file macros along the north and south
   edges, the places of the units, the pin groups on each edge, the keep-out
   in the north-east corner and the placement density.

.. figure:: kohuhu_sd_placement.png
   :alt: Placed design of release 1.0

   The placed 1.0 design, drawn from its placed DEF by ``make picture``.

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
the other 0.5% from its bumps to the landings. That split needs every landing
fed. With one left out at its worst place, the study of close1's database gave
3.31% on VDD and 4.38% on VSS (see *Kohuhu-SD integration notes*, under
*Supply*). Parts of the drop of the worst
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

Spare cells
-----------

Release 1.1 places clusters of spare cells in the free sites of the routed
1.0 layout, so that a later logic fix can be made in metal alone
(``flow/eco1_spares.tcl``, which the ECO sources after fill is removed). No
1.0 cell moves. The clusters stay out of the keep-out, the macro halos and
the register files' pin channels, whose rows are kept for hold buffers.

A fix wires a spare into the logic it patches on M2 to M7, so the distance
to the nearest cluster sets what the fix costs in delay. The platform's
average signal wire over those layers is 32.3 ohm/um and 0.173 fF/um, and an
x1 LVT gate at the slow corner adds about 5.1 ps for each fF it drives
(INVx1, NAND2x1 and AO22x1 alike). Taking a spare d um away means the net's
driver reaches out d um and the spare drives d um back, so the detour costs
about::

    2 (5.1 x 0.173 d + 0.5 x 0.0323 x 0.173 d^2) = 1.76 d + 0.0056 d^2 ps.

The wire's own resistance adds little at these lengths, so the upper layers
do not buy much reach. We hold the detour to 25 ps, about one x1 gate, which
gives d = 13.5 um. A lightly loaded spare adds its own 12 to 37 ps at the
slow corner (INVx1 to AO22x1), so a fix of one gate costs about 40 to 60 ps.
In the routed 1.0 database at the slow corner (the flow's own timing), 31,083
of the 33,100 flop D pins (94%) have 50 ps of setup slack or more and 22,190
(67%) have 100 ps or more. The 59 pins under 25 ps cannot take any added
gate and need a different repair.

The core is cut into tiles with one cluster each, placed as close to the
tile centre as the free sites allow. No point of a tile of w by h is more
than (w + h) / 2 from its centre, so 19 columns of 13.32 um and 13 rows of
12.98 um (13.15 um at most) meet the 13.5 um reach. Of the 247 tiles, 41 lie
wholly under register files, their pin channels or the keep-out, where there
is no logic to patch, and one (row 1, column 13, beside the south-east
register files) has no room left among the 1.0 cells. That leaves 205
clusters.

.. list-table::
   :header-rows: 1

   * - Cell (LVT)
     - In each cluster
     - Serves
   * - ``SDFHx1``
     - 2
     - a new state bit or pipeline stage
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating and decode terms
   * - ``INVx1``
     - 2
     - polarity
   * - ``AO22x1`` with an ``INVx1``
     - 1
     - a two-way select
   * - ``BUFx2``
     - 1
     - a repeater on a longer wire, or hold delay
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - constants, and the TIELO ties every input of the cluster

The 7.5-track library has no two-input multiplexer, so the select is an AO22
(Y = A1 A2 + B1 B2) with the select on A2 and its inverse, from the cluster's
own inverter, on B2. That keeps the polarity of a MUX2 for 0.17 um2. A
cluster takes 1.50 um2, and the 205 clusters 2,665 cells and 308 um2, 0.72%
of the core, which takes the routed utilization from 67.4% to 68.2%.

Every input is tied to the cluster's TIELO and every output is left open.
The scan flops have D, SE and SI tied low, so they join no chain. Their
clock pins join the nearest ``core_clk`` leaf net that no other cluster
uses. A tied clock pin would leave an unclocked register, which the
constraint checks report, while a flop on a leaf is clocked like any other
and its tied D pin starts no path. The 410 flops are added sinks of the
clock tree, which the release's freeze of the tree excepts by the spare
prefix. The nearest leaf is taken even behind a clock gate (184 of the 205
leaves). A first trial that preferred free-running leaves up to 13.5 um
away cost 2.2 ps of worst setup slack on a leaf that drives a critical
launch flop. With the nearest leaf, the trial route of the spares on the 1.0
database left worst setup and hold slack at 12.60 and 4.71 ps, against 12.63
and 4.72 ps for 1.0, with no router marker. A fix that needs another clock
moves the pin to that leaf in metal.

Spare cells are named ``spare_r<row>_c<column>_<role>`` (for example
``spare_r5_c5_nand0``, ``spare_r5_c5_mux_select``), and each cluster's tie
net ``spare_r<row>_c<column>_low``. The gates and ties are marked
dont-touch so that repair leaves them alone, and a fix clears the mark on
the cells it rewires. The flops are left unmarked, because the tree builder
stops at a marked flop.

Release 1.2 made the first metal-only fix with them (run record *Release 1.2:
the metal-only fix of the owed drop count*). It took 317 spares from 50
clusters, 73 gates and 6 flops for each of the four heaps and one inverter
more, and left 1,938. The reach of a spare, the distance from it to the
nearest other pin of each of its nets, had a median of 15.3 um, and 114
spares (36%) were within the 13.5 um above. The longest was 64.6 um. A fix of
a few gates finds its spares within that distance (each heap's owed count
flops have a spare within 3.3 to 6.1 um), but one that needs more AO22 than a
tile holds draws from clusters up to five pitches away. The added delay did
not matter for that fix, which reads only registers: its worst path kept 91.9
ps of setup slack.

Release 1.3 took three more (run record *Release 1.3: the core reset fixed
in metal*): the two flops of ``spare_r3_c10``, 8.1 and 8.9 um from the flop
that they follow, and a NOR2 of ``spare_r1_c10``, 12.5 um from the gate that
it drives. Each was the nearest free spare of its type, within the 13.5 um
above, and 1,935 are left.

Release 2.0 places its clusters in the main flow, after detailed placement
and before the clock tree (``flow/spares.tcl``), on the same 13.5 um tiles.
A cluster holds two ``SDFHx1``, three ``AO22x1``, four ``NAND2x1``, four
``NOR2x1``, six ``INVx1``, a ``BUFx2`` and the two ties (22 cells,
2.245 um2), so that a fix of the 1.2 fix's size and mix for one heap (6 flops,
12 AO22, 17 NAND2, 19 NOR2 and 25 inverters) fits in five neighbouring
clusters. The pitch stays, because the 1.2 record traces its long reaches to
the one AO22 of a 1.1 cluster and not to the pitch. The spare flops hang on
``core_clk`` before the tree is built, so the tree takes them as sinks, and
the tree stage leaves them out of the scan chains. 206 clusters (4,532 cells,
462.5 um2, 1.1% of the core) were placed in the 2.0 layout, with no tile too
crowded.

