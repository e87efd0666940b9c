ECO 1: the drop flag on the routed 1.0 database
===============================================

Release 1.1 adds ``dec_tuser[29]``, the drop flag of each decision
(*Kohuhu-SD specification*, *Drop flag*), as a functional ECO on the routed
database of release 1.0. The 1.0 RTL and flow scripts are untouched, and
``make`` still rebuilds the 1.0 database byte for byte (flow run ``b564119,
final`` in ``runs/runs.csv``). The change is ``eco/rtl.patch`` and
``eco/tb.patch``, which ``scripts/eco_sources.sh`` applies to copies in
``build/eco1``, and one layout stage, ``flow/eco1.tcl``, run by ``make eco1``.

How the ECO is made
-------------------

The patched RTL is synthesized with the 1.0 synthesis script. Registers,
clock gates and register files keep their names from RTL to layout, so every
such instance that the 1.0 netlist already has is a fixed point.
``scripts/eco_cones.py`` walks back from each new register's pins and from
the new port, through the patched synthesis, to those fixed points, and
lists every gate on the way as new. The synthesis's own buffers are left out
and each gate is copied at its weakest drive, since the copy drives only a
few loads. The ECO stage then, on the 1.0 ``final.odb``:

#. takes the fill out and opens an incremental global route;
#. creates the new registers as scan flops and the copied gates, and gives
   each frozen net that they read one ``BUFx2`` tap beside its driver;
#. adds ``dec_tuser[29]`` on M4 at the east edge with an output buffer;
#. starts each new cell at the mean of the pins it connects to, joins each
   new register to the leaf net of the nearest sink of its own clock gate
   (or of the free-running tree), and splices it into the chain of the
   nearest scan flop on that leaf, just ahead of it;
#. legalizes the new cells with every 1.0 cell locked, places the spare
   clusters (``flow/eco1_spares.tcl``) in the sites left, and checks that
   no 1.0 cell moved;
#. repairs slew and load on the new nets with the 1.0 cells marked
   dont-touch, lays the fill again, takes up the wires of every net whose
   pins changed, and routes them.

The new pin could not take the next slot of the ``dec_*`` pitch above
``dec_tuser[28]``, because ``dec_tvalid`` sits there and the pins are
frozen. It takes the M4 track halfway between the two (y 95.052 um, 0.43 um
from ``dec_tuser[28]`` and 0.48 um from ``dec_tvalid``).

Attempts
--------

The first patch set the flag straight from the S11 merge (``merge`` and a
non-zero drop count). Its cone reached back through the spill store's valid
bits, the pop counts and the slot decode, and the copy came to 929 gates.
Placed at the mean of its pins and not repaired, it missed setup by 154 ps:

.. code-block:: text

   g_engine[3].u_engine.slot[0]$_DFF_P_/QN  410.1
   eco1_794/SN (FAx1_ASAP7_75t_SL)           895.9
   ...u_heap.g_context[7].dropped_q$_DFFE_PP_/D  1259.2
   -154.4   slack (VIOLATED)

That path is the merge itself, which is the engine's longest path in 1.0 as
well. The patch was changed so that the flag is set one cycle later, at S12,
from the heap's drop register and its count of drops still owed (a merge
that drops leaves the register set with no fewer drops owed than the cycle
before). The new logic then reads only registers, and the copy fell to 320
gates. Without taps, the new gates loaded the slot registers, whose outputs
also start the node store's read address, and that 1.0 path went from
+12.6 ps to -4.6 ps:

.. code-block:: text

   g_engine[3].u_engine.slot[2]$_DFF_P_/QN                    401.7
   g_engine[3].u_engine.u_node_store.u_sram_resid.u_macro/raddr_in[1]  1103.0
   -4.6   slack (VIOLATED)

With one tap buffer for each of the 69 frozen nets read, every 1.0 net
carries one small load more at most, and the flow's timing after the route
came back to within 0.03 ps of 1.0.

Result
------

The flow's own timing is on extracted wires at SS (setup) and FF (hold), as
for 1.0; the sign-off figures are in the whole run of the 1.1 configuration
below.

=======================================  ===============  ===============
Figure                                   1.0 (close1)     1.1 (ECO)
=======================================  ===============  ===============
Cells (fill, taps and decap left out)    122,616          125,721
Cells added                                               3,105
  new registers (scan flops)                              50
  copied gates                                            320
  tap buffers, output buffer                              69, 1
  spare cells (205 clusters)                              2,665
Cells moved, removed, resized                             0, 0, 0
Wires taken up and routed again                           305 of 950
                                                          touched nets
Flow setup slack, SS                     12.63 ps         12.60 ps
Flow hold slack, FF                      4.72 ps          4.74 ps
Router markers, unrouted nets            0, 0             0, 0
SLVT share (``make check-vt``)           12.28%           12.37%
Longest scan chain                       1,067            1,090
=======================================  ===============  ===============

The new flops went into four chains: 24 into chain 15 and 23 into chain
21, which serve the west engines' heaps, and one and two into chains 19
and 31 (``build/eco1/reports/scan_chains.txt``).

Targets of the ECO
------------------

The 1.1 sign-off configuration holds the ECO to these goals:

* ``cells_moved``, ``cells_removed`` and ``cells_resized`` at 0: the ECO
  may add cells and wires, never touch a 1.0 cell's place or size.
* ``cells_added`` at most 3,150: the cones of the patch at their synthesis
  size (50 registers and 320 gates), one tap a frozen net read (69), the
  output buffer, 10% of those 440 for repair buffers (44), and the 2,665
  spare cells that the floorplan notes derive.
