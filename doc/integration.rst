Kohuhu-SD integration notes
===========================

Kohuhu-SD is delivered as a hard macro for the modem SoC, which carries two
copies, one per carrier group. This page gives what the chip needs to place,
feed, clock and time the block. Ports and registers are in *Kohuhu-SD
interface*; the floorplan and grid are in *Kohuhu-SD floorplan and power*.

Deliverables
------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The routed block on M1 to M7, streamed with the seven-metal layer map.
       The register files are abstract (``fakeregfile_128x64`` and
       ``fakeregfile_64x64`` have no layout in the kit) and appear as empty
       cells of their names, to be replaced by the memory views at the chip
       merge.
   * - LEF
     - Abstract of the block: outline, pins on M4 and M5, obstructions on M1
       to M7, supply pins.
   * - Liberty
     - Timing views at the slow and fast corners, each written in a session
       with that corner alone, from constraints without the port driving
       cell.
   * - Netlist
     - The final netlist, scan chains stitched.
   * - SPEF
     - Extracted parasitics for each corner.
   * - SDC
     - ``constraints/kohuhu_sd.sdc``, which takes the mode from
       ``SIGNOFF_MODE`` (``func`` or ``shift``).
   * - Stack set-up
     - ``build/platform/``: the technology LEF, extraction rules, track
       script and KLayout technology without M8, M9, V7 and V8, made by
       ``scripts/make_platform.py`` from the installed kit.

Clocks and resets
-----------------

``core_clk`` runs at 1.15 GHz (870 ps) and ``fab_clk`` at 400 MHz
(2.5 ns); the two are asynchronous, and every crossing between them is inside
the block. Both clock pins are at the south centre on M5. Both resets are
active low and may be asserted at any time; the block synchronizes them
itself. ``core_clk`` must run while ``core_rst_n`` is low and for 20 cycles
after it rises, and likewise ``fab_clk`` for ``fab_rst_n``, because the
internal resets are synchronous.

Port timing
-----------

The specification gives each stream 350 ps of input delay and 390 ps of
output delay against ``core_clk``, and the AHB port 1.25 ns each way against
``fab_clk``, with a ``BUFx2`` driver and 10 fF of load. The block's budgets
count from the mean clock arrival at its registers, so the chip's clock tree
must deliver ``core_clk`` and ``fab_clk`` to the block's clock pins with the
latency that the Liberty views give. Every output comes straight from a flop
and no input reaches an output without one.

Power
-----

The chip's grid must feed the block on M7 at the points in
``signoff/kohuhu_sd.power.toml``: a regular 40 um array for each rail, VDD
and VSS half a pitch apart in both directions, each on an M7 strap of its
own net. The block's static drop is analysed with exactly those points, and
the specification allows 3% for each rail with 3 mW for each 128x64 and 2 mW
for each 64x64 register file. In a hierarchy the drops of the levels add, so
the chip must keep its own drop to these points within what is left of its
budget.

Keep-out
--------

The north-east corner holds a square keep-out, a tenth of the block width on
a side, for the chip's process monitor. The block puts no cell there and no
wire on M1 to M4; M5 to M7 straps of the block's grid do cross it.

Test
----

Scan is full, in 32 chains on ``scan_in`` and ``scan_out`` (north edge, M5),
each within one clock domain and at most about 1,200 flops long. In shift
mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz.
``test_mode`` opens every clock gate. The reset and crossing synchronizers are
not scanned.
