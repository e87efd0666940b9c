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
SLVT share (``make check-vt``)           12.28%           12.11%
Longest scan chain                       1,067            1,090
=======================================  ===============  ===============

The SLVT share falls because the 2,665 spare cells are all LVT; without them
it is 12.37%. The new flops went into four chains: 24 into chain 15 and 23
into chain 21, which serve the west engines' heaps, and one and two into
chains 19 and 31 (``build/eco1/reports/scan_chains.txt``).

Targets of the ECO
------------------

The 1.1 sign-off configuration holds the ECO to these goals:

* ``cells_moved``, ``cells_removed`` and ``cells_resized`` at 0: the ECO
  may add cells and wires, never touch a 1.0 cell's place or size.
* ``cells_added`` at most 3,150: the cones of the patch at their synthesis
  size (50 registers and 320 gates), one tap a frozen net read (69), the
  output buffer, 10% of those 440 for repair buffers (44), and the 2,665
  spare cells that the floorplan notes derive.
* ``nets_rerouted`` at most 1,500. Comparing the ECO's DEF with the 1.0
  DEF net by net gives 645 new nets (439 of the copied logic and taps, 205
  spare tie nets and ``dec_tuser[29]``), 305 1.0 nets whose pins changed
  (192 clock leaves with new sinks, 104 nets with a tap or a new load, and
  the scan connections that the splices cut), and 469 1.0 nets whose pins
  did not change but whose wires the router moved to make room: 1,419 in
  all, and sign-off counts 1,418. The 950 nets that the change itself
  connects are fixed by the patch, the taps and the spares; the 469 are the
  router's choice. The bound was set from the first routed ECO with 82 nets
  (6%) of room, so that a rerun passes while an ECO that reroutes a larger
  part of the block fails.

Sign-off counts 2,900 cells added, 205 fewer than the flow's 3,105. The
difference equals the number of ``TIEHIx1`` spares, which are the only
added cells with no signal pin connected (their output is open, each
cluster's inputs being tied low); that sign-off leaves such cells out, as
it leaves out fill, is read from the counts, not from its documentation.

Sign-off of release 1.1
-----------------------

The whole sign-off run ``close11`` is ``make SIGNOFF_CORES=8 signoff`` in a
clean checkout of commit ``8a5b07b``: it built the 1.0 flow from synthesis
(8 threads, 12 minutes to GDS), the ECO (101 s) and the hand-off views of
both, then ran ``signoff run signoff/kohuhu_sd_eco1.toml -j 8 --record``,
which took 89 minutes (beside a CI run on the same machine) and ended:

.. code-block:: text

   SIGNOFF PASS kohuhu_sd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

``record`` wrote the run's 16 main figures to ``runs/signoff.csv`` (rows
``kohuhu_sd_eco1``), as a first recorded run does. The ``frozen`` and
``equiv`` checks (``build/signoff/kohuhu_sd_eco1/report.json``):

.. code-block:: text

   PASS  frozen: placement 0 changes; outline 0 changes; clock_tree 0 changes;
         pins 0 changes; listed: 0 frozen.except names that match no change
         note: clock_tree: frozen.except allows 460 changes
         note: pins: frozen.except allows 1 changes
   PASS  equiv: ports the same port bits as the synthesised netlist
         outputs 99 of 99 proved equal to the synthesised netlist
         registers 33192 of 33192 registers' next states proved equal
         clocks 33192 of 33192; resets 33192 of 33192; macros 3488 of 3488
         note: compared only with scan_en = 0, test_mode = 0

``equiv`` compares the ECO's netlist with the synthesis of the patched RTL
(``build/eco1/synth.v``), as ``[files]`` names it; the comparison with the
patched RTL itself (``rtl``) proves 32,692 of 33,192 next states and 3,484
of 3,488 macro inputs and leaves 504 of 103,163 compare points to 64 random
runs of 20,000 cycles, with no difference, as for 1.0. The 460 clock-tree
changes that ``except`` allows are the 50 new registers and the 410 spare
flops, each a new sink on an existing leaf.

Before and after, from the whole runs (``close1`` for 1.0, from
``runs/signoff_release.rst``):

=================================  ==================  ==================
Figure                             1.0 (close1)        1.1 (close11)
=================================  ==================  ==================
Cells added, moved, resized                            2,900, 0, 0
Cells removed                                          0
Nets rerouted                                          1,418
Placed cells                       122,592             125,697
Utilization                        67.4%               68.3%
Wire length                        902,072 um          910,604 um
Setup slack (func, SS)             +18.4 ps            +19.0 ps
Hold slack (both modes, FF)        +7.1 ps             +4.4 ps
Clock skew (core_clk)              28 ps               27 ps
Static IR drop, VDD                1.99% (13.9 mV)     1.99% (13.9 mV)
Static IR drop, VSS                1.81% (12.7 mV)     1.81% (12.7 mV)
Power of the workload (TT)         118.5 mW            118.9 mW
DRC, LVS, router check             pass                pass
Mutants caught                     26 of 30, 16 of 20  27 of 30, 17 of 20
=================================  ==================  ==================

The worst setup path is the same as in 1.0 (engine 2's
``sibling_folded[7]`` to ``sibling_square_q[24]``). The worst hold path is
new: ``g_engine[3].u_engine.g_context[0].slice_q[4]`` to the scan input of
``g_engine[2].u_engine.u_heap.drop`` at FF, +4.39 ps. Neither flop nor the
net between them was touched, but the capturing flop sits on
``clknet_leaf_592_core_clk``, which took 19 of the new registers (7 sinks
became 26), so its clock arrives later and eats into hold; the leaf's added
load is the likely cause, read from the DEFs, not from a timing comparison
of that leaf. No leaf has more than 37 sinks (35 in 1.0). IR drop and its worst pins
(``clkbuf_regfile_15`` and ``clkbuf_regfile_21``) are those of 1.0 to
within 0.1 mV.

The same ``make signoff`` then ran ``make eco1-checks`` on the ECO's
build, which passed: no shape on V7, M8, V8 or M9 in its GDS; 32 chains of
80 to 1,090 flops shift 256 bits each, with the 410 spare flops on no chain;
SLVT 15,220 of 125,721 instances (12.11%), flops and clock tree all LVT;
every floorplan item, with 68.3% placed utilization; and the ECO's netlist
proved equivalent to the patched RTL's synthesis. After that it ran the
unchanged 1.0 configuration on the rebuilt 1.0 database,
``signoff run signoff/kohuhu_sd.toml -j 8 --record`` (80 minutes):

.. code-block:: text

   SIGNOFF PASS kohuhu_sd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It rewrote the 16 ``kohuhu_sd`` rows of ``runs/signoff.csv`` with the very
values that release 1.0 recorded (the file's diff holds only the new
``kohuhu_sd_eco1`` rows), and the 1.0 checks that follow it passed
(``check-floorplan``, ``check-gds``, ``check-scan`` with 32 chains of 80 to
1,067 flops, ``check-reset``, ``check-vt`` at 12.28%, and ``equiv``).

The mutation draw is the one of 1.0 on the patched RTL. Mutant 29 of the
draw holds a new flag flop (``g_context[1].dropped_q`` of engine 0) at 1 and
is caught by the core-reset run; 6 and 94 are now caught by the checks in
``runs/mutants_survivors.rst``; 0, 3, 16, 97, 98 and 99 survive as in 1.0
(16 and 97 proved equivalent there), and sign-off itself proved control
mutant 92 equivalent. All five ``[[fault]]`` entries of the new logic were
caught by the patched bench.

Release run ``release11``
-------------------------

The release run of 1.1 ran on the build of ``close11`` rebuilt in a clean
checkout of ``daa98b5`` (the commit that holds the sign-off record of
``close11``). ``make SIGNOFF_CORES=8 handoff check-power-sources
eco1-handoff`` rebuilt the 1.0 flow from synthesis, the ECO and both sets
of hand-off views in 9 minutes; the two DEFs came out with the SHA-256 of
the ``close11`` rows of ``runs/runs.csv`` (1.0 ``fe65a414…``, ECO
``78b3d2aa…``). Then
``signoff run signoff/kohuhu_sd_eco1.toml --release -j 8 --out build/signoff/release11``
took 54 minutes. Its check lines, with the notes left out:

.. code-block:: text

   signoff 1.6d: kohuhu_sd_eco1 (block, asap7)
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 77 s
   PASS  size         2 of 2 items passed, 78 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  design       14 of 14 items passed, 199 s
   PASS  crossings    7 of 7 items passed, 433 s
   PASS  frozen       5 of 5 items passed, 468 s
   PASS  coverage     3 of 3 items passed, 479 s
   PASS  equiv        6 of 6 items passed, 488 s
   PASS  bench        16 of 16 items passed, 494 s
   PASS  macros       11 of 11 items passed, 497 s
   PASS  parasitics   3 of 3 items passed, 543 s
   PASS  electrical   13 of 13 items passed, 544 s
   PASS  corners      11 of 11 items passed, 558 s
   PASS  slack        42 of 42 items passed, 562 s
   PASS  lvs          7 of 7 items passed, 619 s
   PASS  power        4 of 4 items passed, 1222 s
   PASS  rtl          7 of 7 items passed, 1488 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  routing      6 of 6 items passed, 1785 s
   PASS  gatesim      24 of 24 items passed, 1891 s
   PASS  drc          3 of 3 items passed, 2181 s
   PASS  mutants      2 of 2 items passed, 2320 s
   PASS  exceptions   3 of 3 items passed, 2934 s
   PASS  constrained  19 of 19 items passed, 2935 s
   PASS  clocks       16 of 16 items passed, 2936 s
   PASS  sdc          21 of 21 items passed, 2936 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       5 of 5 items passed, 257 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kohuhu_sd_eco1: 31 passed; not applicable: antenna, rebuilt, levels

``record`` found each of its 16 figures equal to the row that ``close11``
wrote (setup +19.0 ps, hold +4.39 ps, 118.94 mW, the wire length and
the synthesized cell count); ``frozen`` again gave 0 changes in placement,
outline, clock tree and pins, and its figures 2,900 cells added, 0 removed,
resized or moved, and 1,418 nets rerouted; ``goals`` passed all 11 items;
``mutants`` caught 27 of 30 (all) and 17 of 20 (control, one more proved
equivalent), the survivors being 0, 3, 16, 97, 98 and 99 as in ``close11``.
The ``rtl`` check's note this time left 222 of 103,163 compare points to
its 20,000 random cycles (504 in ``close11``, on the same inputs: the
check does not settle the same points in every run); either way those
points rest on simulation, not on a proof.
