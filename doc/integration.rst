Kohuhu-SD integration notes
===========================

Kohuhu-SD is a hard macro for the modem SoC, which carries two copies, one per
carrier group. The block is one flat partition of 256.392 by 171.990 um in
ASAP7 on a seven-metal stack, with 24 register files inside, and runs on two
asynchronous clocks (``core_clk`` at 1.15 GHz, 1.25 GHz in releases 2.0 and
2.1, and ``fab_clk`` at 400 MHz). Releases 1.4 (1.15 GHz) and 2.1 (1.25 GHz)
are the ones to use; the sections on earlier releases say what a chip that
still carries them needs.
This page gives what the chip needs to place, feed, clock, time and test it.
Ports and registers are described in *Kohuhu-SD interface*, and the floorplan
and grid in *Kohuhu-SD floorplan and power*.

Releases 1.4 and 2.1
--------------------

Releases 1.4 and 2.1 mend the dispatcher, the decision order and the
register bank's handling of resets (*Kohuhu-SD release notes*, *Faults of
releases 1.0 to 1.3 and 2.0*). Each grade is laid out anew by the main
flow, so the chip takes 1.4 in the place of 1.3 and 2.1 in the place of 2.0
as a new layout, not as a metal revision. For the chip:

* Nothing changes at the pins or the outline. The die is 256.392 by
  171.990 um and every pin has the shape and place of 1.2 (``make
  r14-pins-check`` and ``r21-pins-check`` compare the routed DEFs with
  ``release2/pins.txt``, the table of the 1.2 DEF). The port budgets are the
  same, and the timing views are those of the new layouts.
* A decision now leaves only behind decisions whose searches completed
  before it, and a vector with a free context never waits for a search to
  end, so a demapper that takes decisions slowly sees bounded waits
  (*Kohuhu-SD interface*, *Decision stream*).
* ``core_rst_n`` and ``fab_rst_n`` may each be asserted at any time, also
  during a register update or an AHB read. No wait for
  ``STATUS.UPDATE_PENDING`` is needed before a core reset, and a fabric
  reset never shows ``CORE_RESET``. ``CORE_RESET`` keeps the timing of 1.3
  in 1.4 and of 2.0 in 2.1.
* The workload draws 119.8 mW (1.4) and 134.2 mW (2.1) at the typical
  corner with the specification's register-file power. The block's static
  drop from the landings is 2.03% on VDD and 1.70% on VSS in 1.4 against
  its share of 3%, and 2.22% on each rail in 2.1 against 2.5% (runs
  ``close14`` and ``close21``), with the landings of 1.x.
* The scan chains are 32, each within one clock domain: 80 to 1,078 flops
  (33,468 in all) in 1.4 and 80 to 1,104 (34,280) in 2.1
  (``kohuhu_sd_scan_chains.txt``). The 412 spare flops and every
  synchronizer flop are on no chain.
* 206 clusters of spare cells stand in each layout for a later metal-only
  fix.

Release 1.1
-----------

Release 1.1 adds one output, ``dec_tuser[29]``, the drop flag of each
decision (*Kohuhu-SD interface*, *Decision stream*). It was made as a
functional ECO on the routed 1.0 database, so the outline, every other pin,
every 1.0 cell and the clock tree are where 1.0 had them. For the chip:

* ``dec_tuser`` is 30 bits wide. The new pin is on M4 at the east edge,
  x 256.35 um and y 95.052 um, between ``dec_tuser[28]`` (y 94.620 um) and
  ``dec_tvalid`` (y 95.532 um), 84 by 24 nm like the other ``dec_*`` pins.
  It has the budget of the other ``dec_*`` outputs (390 ps, 0, against the
  mean ``core_clk`` arrival) and comes from a flop through a ``BUFx2``.
* The chip connects it to the demapper's input beside the cap flag
  (``dec_tuser[28]``). The block drives it whether or not it is read.
* Chains 15, 19, 21 and 31 are longer by 24, 1, 23 and 2 flops, so the
  longest chain has 1,090 flops (``kohuhu_sd_scan_chains.txt``).
* 205 clusters of spare cells (``spare_*``) stand in the free sites for a
  later metal-only fix (*Kohuhu-SD floorplan and power*, *Spare cells*).
  Their flops sit on ``core_clk`` leaves with every input tied low.

Release 1.2
-----------

Release 1.2 makes ``DROPS`` count every drop (*Kohuhu-SD specification*,
*Owed drops*). It was made as a metal-only ECO on the routed 1.1 database:
every cell of 1.1, fill included, keeps its master, place and orientation,
and the change rewires spare cells of 1.1 in metal and vias. For the chip:

* Nothing changes at the pins. The outline and every pin shape are those
  of 1.1 (``kohuhu_sd_pins.txt`` is the same), and the port budgets are the
  same. The abstract's blockages on the routing layers follow the rerouted
  wires, so they differ from 1.1's in small places.
* The masks that change are M2 to M7 and V1 to V6. No base layer (active,
  gate, fin, diffusion, implants, wells, gate cut, local interconnect, V0) and
  no M1 shape differs from 1.1, and every placed cell is the same
  (``make eco2-masks``, run record *Release 1.2: the metal-only fix of the
  owed drop count*).
* 24 spare flops joined the scan chains: chains 8, 15, 19, 21 and 23 are
  longer by 2, 8, 6, 3 and 5 flops, the longest chain has 1,098 flops, and
  chains 21 and 23 changed their polarity at ``scan_out`` (``inverted`` and
  ``same`` swap). ``kohuhu_sd_scan_chains.txt`` gives the table; 386 spare
  flops stay on no chain.
* The timing views are those of the 1.2 layout. The fix's logic sits on
  register-to-register paths inside the block, so no port's timing arc
  changes beyond the parasitics of rerouted nets.

Release 1.3
-----------

Release 1.3 is the 1.15 GHz block of 1.2 with the core reset hazard of
*Core reset during a register read* removed (*Kohuhu-SD specification*,
*Core reset fixed in metal (release 1.3)*). It was made as a metal-only ECO
on the routed 1.2 database, so a metal revision of a chip that carries 1.2
can take it. For the chip:

* Nothing changes at the pins, the outline or the port timing. The outline
  and every pin shape are those of 1.2 (sign-off's frozen check compares
  them with the 1.2 DEF), and the port budgets are the same. The fix sits on
  paths inside the block, so no port's timing arc changes beyond the
  parasitics of rerouted nets.
* The masks that change are M2 to M7 and V1 to V6. No base layer and no M1
  shape differs from 1.2, and every placed cell, fill included, is the same
  (``make eco3-masks``, run record *Release 1.3: the core reset fixed in
  metal*).
* ``CORE_RESET`` is set two fabric edges after ``core_rst_n`` falls (three
  if the fall comes close to an edge) and clears four fabric edges after the
  core leaves reset (five if its port gate opens close to an edge), where 1.2
  set it at the fall and cleared it after two (*Kohuhu-SD interface*,
  *Resets*).
* ``core_rst_n`` may be asserted at any time, also during an AHB read, as in
  2.0. The rule of *Core reset during a register read* holds for 1.0 to 1.2
  only, so a chip that mixes releases keeps it for those.
* The scan chains are those of 1.2 (``kohuhu_sd_scan_chains.txt`` is the
  same). The two spare flops that the fix takes have ``SE`` and ``SI`` tied
  low and are on no chain, like every synchronizer, so 384 spare flops stay
  free.

Release 2.0
-----------

Release 2.0 is the block for the chip's 1.25 GHz part, built again from
synthesis for an 800 ps ``core_clk`` (*Kohuhu-SD specification*, *Speed
grade 1.25 GHz (release 2.0)*). The chip takes it in the place of 1.2
unchanged:

* Nothing changes at the pins or the outline. The die is 256.392 by
  171.990 um and every pin has the shape and place of 1.2
  (``kohuhu_sd_pins.txt`` is the same, and sign-off's frozen check compares
  the outline and the pins with the 1.2 DEF). The port budgets are the same
  in picoseconds.
* ``core_clk`` runs at 800 ps, ``fab_clk`` at 2.5 ns and the scan shift at
  10 ns, as before. The clock tree's insertion and the timing views are
  those of the 2.0 layout.
* ``core_rst_n`` may be asserted at any time, also during an AHB read: the
  rule of *Core reset during a register read* is for 1.0 to 1.2 only.
  ``CORE_RESET`` is seen two fabric edges after the fall and clears three
  fabric edges after the core leaves reset (*Kohuhu-SD interface*,
  *Resets*).
* The workload draws 133.8 mW at the typical corner with the
  specification's 3.3 mW for each 128x64 and 2.2 mW for each 64x64 register
  file, 191 mA on each rail at 0.7 V, so about 6.8 mA a VDD
  landing and 8.0 mA a VSS landing, with the landings of 1.x.
  The block's static drop from the landings is 2.24% (15.6 mV) on VDD and
  2.19% (15.3 mV) on VSS against its share of 2.5% (sign-off run
  ``close20``), so the chip keeps 0.5% from its bumps to the landings, as
  for 1.x.
* The scan chains are 32 as before, of 1,094 and 1,095 flops on
  ``core_clk`` and 80 on ``fab_clk`` (34,010 in all), and the 412 spare
  flops are on no chain. ``kohuhu_sd_scan_chains.txt`` gives each chain's
  length and polarity.
* 206 clusters of spare cells stand in the layout for a later metal-only fix
  (*Kohuhu-SD floorplan and power*, *Spare cells*).

Views
-----

``make handoff`` builds every view of release 1.4 into ``build/r14/handoff/``
(``make r14-handoff`` alone) and of release 2.1 into ``build/r21/handoff/``
(``make r21-handoff`` alone), each from the routed database that its
sign-off run judges (``final.odb``, with its DEF, GDS, netlist and
parasitics). From a clean checkout the command runs both flows first. Given
a routed database, the views take a few minutes. The views of releases 1.0
to 1.3 and 2.0 are built at the commit that the README names. Every set
names the cell ``kohuhu_sd`` and its files alike, so the folder tells the
grade: the 2.1 views are timed at 800 ps, and only their constraints create
``core_clk`` with that period.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``kohuhu_sd.gds``
     - The layout on M1 to M7. It is copied only after the layer check
       (``make check-gds``) has found no shape on M8, M9, V7 or V8. The
       register files are empty cells of their names (``fakeregfile_128x64``
       and ``fakeregfile_64x64``), because the kit has no layout for them, and
       their layouts must be merged in at the chip.
   * - ``kohuhu_sd.odb``, ``kohuhu_sd.def``
     - The routed database and its DEF.
   * - ``kohuhu_sd.lef``
     - The abstract, described under *Abstract* below.
   * - ``kohuhu_sd_pins.txt``
     - The signal pins by edge and layer, read back from the abstract.
   * - ``kohuhu_sd_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at SS, TT and FF in the functional mode.
   * - ``kohuhu_sd.v``
     - The final netlist with the scan chains stitched.
   * - ``kohuhu_sd_scan_chains.txt``
     - The scan chains, traced in that netlist.
   * - ``kohuhu_sd_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics for each corner.
   * - ``kohuhu_sd_func.sdc``, ``kohuhu_sd_shift.sdc``
     - The constraints of each mode, written flat. Neither sources another
       file.
   * - ``stack/``
     - The set-up of the seven-metal stack, described below.
   * - ``README.txt``, ``manifest.sha256``
     - The list of views with their sizes, and the SHA-256 of every file.

Each timing model is written in a session that loads its corner alone, from
the functional constraints without their ``set_driving_cell`` lines. With
several corners loaded, the fast model would take the slow clock-to-output
and hide hold misses at the chip, and a port driver left in the constraints
would be counted into every arc of the model. The models leave out the
exceptions between the two clocks, which bind only paths inside the block.

The kit's extraction rules hold a single model, so there is no separate
typical extraction. The three SPEF files hold the same extraction of the
routed wires, and the TT model is timed on it with the TT libraries.

Seven-metal stack
-----------------

The block uses M1 to M7 only. The stack is the kit's ASAP7 stack without M8,
M9, V7 and V8, with the pad layer and V9 kept. ``make platform`` generates it
from the installed kit with ``scripts/make_platform.py``, which removes those
layers from the technology LEF, the extraction rules, the track script and the
KLayout technology, together with every via, rule and map entry that names
them. The hand-off folder ``stack/`` holds the technology LEF, the GDS layer
map, the extraction rules with their estimate settings, and the KLayout
technology and layer properties, with the command that made them
(``stack/command.txt``). The layer map lists the GDS layers that the block's
GDS was streamed with. KLayout takes the LEF path of its technology from
the folder of the DEF that it reads, so the copy names the LEF as
``stack/asap7_tech_7m.lef``, and ``kohuhu_sd.def`` streams with its vias from
the hand-off folder.

Abstract
--------

The abstract has the block's outline, every signal pin on its edge, and the
VDD and VSS straps on M7 as supply pins. M1 to M4 are obstructed over the
whole die, because cells and their wiring fill them everywhere. The keep-out
is written there as an obstruction rectangle of its own. M5 to M7 are
obstructed only where the block's grid and wiring lie, as the layout's shapes
grown and merged, so the chip can route over the block between them. The
implant layers that the layout tool also writes into the abstract are left
out.

Pins and timing budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``fct_*``
     - west, upper half, M4
     - ``core_clk``
     - 350 ps, 0
     - 390 ps, 0 (``fct_tready``)
   * - ``vec_*``
     - west, lower half, M4
     - ``core_clk``
     - 350 ps, 0
     - 390 ps, 0 (``vec_tready``)
   * - ``dec_*``
     - east, below the keep-out, M4
     - ``core_clk``
     - 350 ps, 0 (``dec_tready``)
     - 390 ps, 0
   * - ``h*`` (AHB-Lite)
     - south centre, M5
     - ``fab_clk``
     - 1.25 ns, 0
     - 1.25 ns, 0
   * - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``
     - south centre, M5
     -
     -
     -
   * - ``scan_in``, ``scan_out``
     - north, M5
     - both
     - 261 ps, 0 (3 ns in shift mode)
     - 261 ps, 0 (3 ns in shift mode)
   * - ``scan_en``, ``test_mode``
     - north, M5
     -
     - held at 0 or 1 by the mode
     -

Every input is driven by a ``BUFx2`` in the constraints and every output sees
10 fF. The budgets are counted from the mean arrival of the clock at the
block's registers, not from the clock pin. The flat SDC files express this
with ``-reference_pin`` at the register whose clock arrives nearest the mean.
The timing models carry the block's own clock insertion, so the chip times its
side against them and its own arrival at the clock pins. In the flow run
recorded as ``7b4d304, final`` in the run table, ``core_clk`` reached its
registers after 296 ps on average at SS and 178 ps at FF, and ``fab_clk``
after 74 ps and 43 ps. Every output comes straight from a flop, and no input
reaches an output without one.

The resets have no clock. Each is bounded to one period of its own domain
from the pin to its synchronizer, and has no hold check. The scan ports are
timed against both clocks, with 30% of the ``core_clk`` period left outside
the block, because a chain starts and ends in either domain.

Clocks and resets
-----------------

``core_clk`` has a period of 870 ps and ``fab_clk`` of 2.5 ns, and they are
asynchronous to each other. Every crossing between them lies inside the block.
Both resets are active low and may be asserted in any order. ``fab_rst_n``
may be asserted at any time, but in releases 1.0 to 1.2 ``core_rst_n`` must be
asserted only while the block's AHB port is idle (*Core reset during a
register read*, below). Each is caught by a synchronizer with an asynchronous
clear, so a pulse shorter than a clock period is seen. The internal resets
are synchronous. ``fab_clk`` must run while ``fab_rst_n`` is low and for 20
cycles after it rises. ``core_clk`` may stop while ``core_rst_n`` is low once
it has run five edges after the fall, because the synchronous reset that
asserts on the fourth edge clears the core logic on the fifth. The core
leaves reset only on the 20th core edge after the rise, so the clock must
run for 20 cycles after the rise before the inputs can open, and
``CORE_RESET`` stays set until the core is out of reset. A core reset closes
``fct_tready``, ``vec_tready`` and ``dec_tvalid`` from the third core edge
after ``core_rst_n`` falls.

A start from power-up goes in this order:

#. Run both clocks and hold both resets low.
#. Release ``core_rst_n`` and ``fab_rst_n``, in either order. Each domain
   leaves reset on the 20th edge of its clock after its reset rises.
#. Write ``CAP`` and ``SCALE`` over AHB-Lite if the reset values (24 and 0)
   do not suit, then set ``CTRL.ENABLE``.
#. Wait until ``STATUS.UPDATE_PENDING`` reads 0. The three registers have
   then reached the core domain together, and the stream inputs open.

After a later reset of either domain, the fabric side sends the three
registers again, and the inputs stay closed until they have arrived.

Core reset during a register read
---------------------------------

In releases 1.0 to 1.2, ``core_rst_n`` clears both flops of the fabric-side
synchronizer ``u_regs.u_sync_core_reset`` directly. Its output, inverted, is
the fabric's ``CORE_RESET``, and the fabric logic reads it at once in the next
state of the snapshot wait, ``hreadyout``, the response and the read data. The
fall of ``core_rst_n`` is asynchronous to ``fab_clk``, so when it comes close
to a fabric edge, some of these flops can take their reset branch at that edge
while others keep their old one. Release 2.0 removes the race in the RTL. The
pin clears only a catch flop there, and two more ``fab_clk`` flops, cleared by
``fab_rst_n`` (by no reset in 2.1), stand between it and the fabric logic. Release 1.3 removes it
in metal. The two flops of ``u_sync_core_reset`` stay as the catch, and two
spare flops without a clear stand between them and the fabric logic.

At the AHB port, only a read of ``STATUS`` or a counter (0x10 to 0x24) is
exposed, when it is in its address phase or waits for its snapshot at the
first ``fab_clk`` edge after ``core_rst_n`` falls. Instead of the outcome
given in *Kohuhu-SD interface*, *Resets*, the port can show one of these:

.. list-table::
   :header-rows: 1

   * - At the racing edge
     - At the AHB port
   * - The wait ends, but no ERROR starts (for ``STATUS``, ready is not set)
     - ``hreadyout`` stays low, and nothing raises it again until
       ``fab_rst_n``. The bus layer of the block hangs.
   * - The ERROR starts (for ``STATUS``, ready is set), but the wait goes on
     - The read completes, and the wait ends once more at a later edge. The
       next one or two transfers get an ERROR of a single cycle, which
       AHB-Lite does not allow, or wrong read data.

The register update reads the same bit. A ``CTRL``, ``CAP`` or ``SCALE``
update still pending at that edge can reach the core as the word before it,
which holds until the new word follows a few fabric cycles later.

We derived the workarounds from the RTL:

* Asserting ``core_rst_n`` only while no transfer to the block is in progress
  avoids the race. With no read of ``STATUS`` or a counter under way, no
  fabric flop's next state at that edge depends on ``CORE_RESET`` except the
  update handshake's.
* Synchronizing the fall of ``core_rst_n`` to ``fab_clk`` at the chip would
  avoid it only if the path from the pin through the synchronizer's clear
  into the fabric flops were timed against ``fab_clk``. The block bounds the
  pin only up to its synchronizers, with no hold check, and the timing models
  give ``core_rst_n`` a ``fab_clk`` check on its rise alone, so the chip
  cannot close that path.
* ``fab_rst_n`` frees a hung port, because the closed port drives
  ``hreadyout`` high, but it avoids nothing. The chip needs a bus timeout to
  see the hang, the read is lost, the fabric registers return to their reset
  values (which closes the stream inputs), and a single-cycle ERROR or a wrong
  read goes unseen.

The chip should use the first. Before it asserts ``core_rst_n``, it holds
back new transfers to the block and waits until the last one has completed
(``hreadyout`` high). It keeps ``hsel`` low until two ``fab_clk`` rising edges
after ``core_rst_n`` has fallen, when ``CORE_RESET`` is set and steady. When
software asks for the core reset with releases 1.0 to 1.3 and 2.0, it
should first wait for ``STATUS.UPDATE_PENDING`` to read 0, to avoid the
stale update word as well. Releases 1.4 and 2.1 need no such wait: an
update under way at a core reset is cleared again if the core takes it
before its reset holds, and the one sent after it holds every write.
``fab_rst_n`` with a bus timeout remains the recovery if the rule is broken.

A metal-only fix in the 1.2 spares cannot take the 2.0 form, because that
needs a new flop with an asynchronous clear, and the clusters hold only
``SDFHx1`` scan flops, which have none, with ``AO22x1``, ``NAND2x1``,
``NOR2x1``, ``INVx1``, ``BUFx2`` and ties. A fix of the same effect needs no
cleared spare. The two cleared flops of the synchronizer stay as the catch,
two spare flops follow them on ``fab_clk``, and the six fabric pins on the
synchronizer's output (net ``_033031_``) move to the second spare. Both
stages invert, so no gate is needed. The spares keep ``SE`` and ``SI`` tied
low and stay off the chains like every other synchronizer, so scan does not
change. Their clock pins must move in metal from their ``core_clk`` leaves to
a ``fab_clk`` leaf. Unlike the 2.0 pair they have no clear, but ``fab_clk``
runs through the fabric reset, so they carry the catch's value within two
edges, long before the fabric logic leaves reset. Such a fix would need RTL
of its own to pass the register check, and ``CORE_RESET`` would clear 4
fabric edges after the core leaves reset instead of 2.

1.2 took 24 of the 410 spare flops (run record *Release 1.2: the metal-only
fix of the owed drop count*, *Spares*), and in the routed 1.2 DEF
(``build/eco2/final.def``) the other 386 still have only their ties and
their clock. The nearest clusters with free flops to the synchronizer's
second flop (centre at 136.46, 50.36 um) are these, with Manhattan distances
between cell centres:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Free flops
     - Distance from the synchronizer
     - Nearest ``fab_clk`` leaf buffer
     - Other free cells
   * - ``spare_r3_c10``
     - 2
     - 8.1, 8.9 um
     - ``clkbuf_leaf_12_fab_clk``, 5.2, 5.0 um
     - ``BUFx2``, one ``INVx1``
   * - ``spare_r3_c9``
     - 2
     - 11.7, 12.6 um
     - ``clkbuf_leaf_12_fab_clk``, 8.7, 10.0 um
     - all nine gates
   * - ``spare_r4_c10``
     - 1
     - 14.5 um
     - ``clkbuf_leaf_13_fab_clk``, 13.9 um
     - ``BUFx2``
   * - ``spare_r4_c9``
     - 2
     - 16.4, 19.1 um
     - ``clkbuf_leaf_13_fab_clk``, 14.8, 17.6 um
     - ``BUFx2``, two ``NAND2x1``

Both flops of ``spare_r3_c10`` would serve. Release 1.3 makes this fix
(*Release 1.3* above). It takes the two flops of ``spare_r3_c10`` on the
synchronizer's own leaf, ``clknet_leaf_13_fab_clk``, and one more spare
``NOR2`` that holds the snapshot's clock gate off during the core reset, as
2.0 does in its RTL. Its wiring leaves M1 untouched.

Supply
------

The chip feeds the block on M7 at two regular arrays with a pitch of 40 um,
one for each rail, VDD and VSS offset by half a pitch in both directions.
Each array point is landed as a 16 um square, centred on the point, that
joins every M7 strap of its rail inside it. The landings are a Pad-layer
pattern over the block, fed from the chip's bumps, and reach the straps
through V9 (the pad via, which the seven-metal stack keeps on M7). The chip's
own M7 cannot reach them, because the block's straps fill M7 over the whole
die. Adjacent landings of the two rails stay 4 um apart in x and y.

.. list-table::
   :header-rows: 1

   * - Rail
     - First landing centre (x, y)
     - Landings
     - Straps
   * - VDD
     - 3.620, 11.620 um
     - 7 columns by 4 rows, 28
     - 0.544 um wide, centres at x = 3.620 + 4k um
   * - VSS
     - 23.620, 31.620 um
     - 6 columns by 4 rows, 24
     - 0.544 um wide, centres at x = 5.620 + 4k um

Coordinates are from the block's lower-left corner in its north orientation.
The block is 256.392 by 171.990 um, not a multiple of the 40 um array, so a
mirrored or rotated copy needs its own landing pattern at the same offsets
from its own origin. The straps are also the block's supply pins in the
abstract.

The workload draws 118 mW at the typical corner with the specification's
3 mW for each 128x64 and 2 mW for each 64x64 register file, 168 mA on each
rail, so about 6 mA a VDD landing and 7 mA a VSS landing. The specification
allows 3% of static drop on each rail (21 mV at 0.7 V). The block takes at
most 2.5% from the landings to its cells, and the chip must keep its own drop
from the bumps to the landings within the remaining 0.5%. The sign-off run
of the released build measured 1.99% (13.9 mV) on VDD and 1.81% (12.7 mV) on
VSS. The landings were taken as ideal sources in the block's analysis. The
points that the analysis feeds are listed in ``signoff/kohuhu_sd.power.toml``,
which the layout's grid script writes.

Every landing must be present. The block's share holds only with all 28 VDD
and 24 VSS landings fed. In the grid study of close1's database, one landing
left out at its worst place (VDD at 43.62, 131.62 um, VSS at 223.62,
31.62 um) raised the drop to 3.31% (23.2 mV) on VDD and 4.38% (30.7 mV) on
VSS. That is over the block's 2.5% and over the whole 3%, so a missing
landing leaves no margin at all and cannot be paid for out of the chip's
0.5%. Drawn as the chip draws them, as Pad squares on V9 with the kit's
resistances and the source on the Pad, the landings add at most 0.36 mV, for
2.02% on VDD and 1.85% on VSS (run record *Static IR drop: cause and grid
budget*, section *Feed landings: one missing, and through the Pad layer*).
No landing was drawn in a layout and checked for DRC or LVS on the Pad layer.

Keep-out
--------

The north-east corner holds a square keep-out of 25.65 by 25.65 um
(x from 230.742 to 256.392 um, y from 146.340 to 171.990 um) for the chip's
process monitor. The block puts no cell there and no wire on M1 to M4, and
the abstract obstructs M1 to M4 over it with a rectangle of its own. The
block's M5 to M7 grid and the M7 supply straps cross it.

Scan
----

Every flop of the block except the reset and crossing synchronizers is on
one of 32 scan chains, each within one clock domain. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. In shift mode ``scan_en`` and
``test_mode`` are 1, both clocks run at 10 ns, and ``test_mode`` opens every
clock gate. Each chain shifts on the rising edge of its own clock. The
flops shift through their inverting outputs, so a chain of odd length
returns its pattern inverted. The chains are stitched again after the clock
tree, along its leaves, so each chain holds flops of neighbouring leaves.
The chain table of flow run ``1a0f707, final`` gives:

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift clock
     - Length (flops)
     - Pattern at ``scan_out``
   * - 0 to 6, 8 to 10, 12 to 16, 18 to 31
     - ``core_clk``
     - 1,066
     - as shifted in
   * - 7, 11
     - ``core_clk``
     - 1,067
     - inverted
   * - 17
     - ``fab_clk``
     - 80
     - as shifted in

That is 33,128 flops in all. In release 1.1 chain 15 has 1,090 flops,
chain 19 1,067 (inverted), chain 21 1,089 (inverted) and chain 31 1,068,
33,178 in all, and the spare flops are on no chain. In release 1.2 chain 8
has 1,068 flops, chain 15 1,098, chain 19 1,073 (inverted), chain 21 1,092
and chain 23 1,071 (inverted), 33,202 in all, with 24 spare flops on chains.
``kohuhu_sd_scan_chains.txt`` gives the same table for each build, traced in
the handed-off netlist.

Register files
--------------

The register files have a typical timing view only, which the SS, TT and FF
models all use. Every figure on a path through them is therefore an
estimate. The constraints derate their cell delays by 10%, against 5% for the
standard cells. Their view asks 50 ps of hold at every slew, and the flow
times their clock pins with 18 ps of hold uncertainty in place of the
constraints' 8 ps, which the hand-off constraints do not carry. Their power
is the specification's 3 mW (128x64) and 2 mW (64x64), not the view's own.

Open items
----------

The sign-off verdict of the released build is given in the README, under
*Releases*. These items stand open whatever the verdict:

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Spill store depth
     - 4 entries a context against the 12 that zero drops would need. 0.7%
       of searches at cap 24 drop an entry, and ``DROPS`` counts them (run
       record *Spill store depth from the reference model*).
   * - Spill store top-up
     - Runs in the top-level case but changes no decision, so no port shows
       it; only the heap's unit bench checks it.
   * - Feed landings
     - Taken as ideal sources in sign-off's IR analysis. The study's Pad and
       V9 model adds at most 0.36 mV. Every landing must be present, since
       one missing takes VSS to 4.38%. No landing was drawn on the Pad layer
       and checked for DRC or LVS.
   * - Register files
     - Typical timing view only, and the specification's assumed power, so
       figures through them are estimates.
   * - Core reset during a register read
     - Releases 1.0 to 1.2 can hang or break the AHB port if ``core_rst_n``
       falls during a read of ``STATUS`` or a counter. The chip must keep the
       port idle around the fall. Release 1.3 fixes it in metal and release
       2.0 in the RTL.
