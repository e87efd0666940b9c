Release 1.2: the metal-only fix of the owed drop count
======================================================

Release 1.2 makes ``DROPS`` count every drop (*Kohuhu-SD specification*,
*Owed drops*; design review item D2) as a metal-only ECO on the routed
database of release 1.1. The 1.0 and 1.1 RTL, patches and flow scripts are
untouched, so ``make`` still rebuilds both databases. The change is
``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch``, applied after the two 1.1
patches to copies in ``build/eco2``, and one layout stage,
``flow/eco2.tcl``, run by ``make eco2``.

How the fix is made
-------------------

The fix of one heap is written once more over the flops' inverted outputs,
which is what the layout has (``eco/eco2_fix.sv``), and synthesized into the
spare clusters' combinational types alone (NAND2, NOR2, INV, AO22, BUF) by
``tools/synth_spares.tcl``. ``scripts/eco2_plan.py`` then binds one copy to
each engine's heap in the routed 1.1 netlist:

* the owed count, its copy of the last cycle and the drop register are read
  at their 1.1 tap buffers where 1.1 has one, else at the flop;
* the reset is read at the nearest copy of the inverted reset on the 1.0
  reset tree;
* the three adder pins that read ``drops_owed_q[2]`` (all its loads but the
  1.1 taps and the scan input) move to the fix's new low-count bit;
* the drop event of the 1.1 flag logic is found by its function: the 1.1
  net that equals ``drop & (drops_owed_q >= drops_owed_last)``, or its
  complement, over all 128 values of the seven flops (engines 0, 2 and 3
  have it true, engine 1 inverted, so engine 1 takes one more spare
  inverter). Its 1.1 driver is cut and the fix drives the net;
* the six flops of the count of fours take spare scan flops;
* the third flop of the copy of the last owed count, which the 1.2 RTL no
  longer has, gets its data pin tied low at the nearest cluster's tie net.

Each cell of a copy is then mapped to the nearest free spare of its type.
The places are first relaxed toward the pins that each cell connects to, and
the cells on the path to the adder take their spares first. Each spare flop
moves its clock pin to the nearest free-running leaf of ``core_clk`` (found
by walking the tree from the port through buffers and inverters only), and
is spliced into the chain of the nearest scan flop on that leaf, just ahead
of it, with that flop's shift enable.

``flow/eco2.tcl`` reads the 1.1 ``final.odb``, opens an incremental global
route, moves each listed pin to its net (making the new nets), checks that
every cell of 1.1, fill and taps included, keeps its master, place and
orientation and that none was added, takes up the wires of every net whose
pins changed, and routes them. It repairs nothing: timing that the change
broke could only be mended by wiring or spare buffers, and none was needed.

Attempts
--------

Five routed fixes were made, each from the 1.1 database.

#. The budget of the fix's synthesis was written in nanoseconds, which the
   tool reads as picoseconds, so it aimed at the shortest reach it could
   get: 91 gates a heap, 8 levels deep, with the reset at the first level.
   The reset was read at the 1.1 tap of the reset flop, one 290 um net
   across all four heaps. Setup missed by 72.3 ps on the reset path:

   .. code-block:: text

      u_core_reset.rst$_DFF_P_/QN                    438.2
      eco1_tap_4/Y (BUFx2_ASAP7_75t_L)               610.1
      ... 7 spare gates ...
      spare_r4_c10_flop0/D                           1189.1
      -72.3   slack (VIOLATED)

#. With the reset read at the nearest copy on the 1.0 reset tree and given
   as a late input (still in the wrong unit), the reset still entered at
   the first level, now behind four buffers of the tree: -126.4 ps.
#. With the budget in picoseconds (300 ps a path, the reset 200 ps late so
   that it gates the last level), the fix came to 69 gates a heap, 13
   levels deep, and missed by 10.9 ps on a path from ``drops_owed_q[2]`` to
   a count-of-fours flop, whose leaf is 48 ps earlier than the launching
   flop's.
#. A budget of 240 ps (the reset 160 ps late) gives 73 gates a heap at most
   8 levels deep (12 AO22, 25 INV, 17 NAND2 and 19 NOR2), and the routed
   fix met setup with the flow's worst slack 0.05 ps below 1.1's, on a path
   that the fix does not touch.
#. A trial sign-off of that fix failed only its ``rtl`` check, on the copy
   of the last owed count of each heap:

   .. code-block:: text

      FAIL  rtl          4 of 6 items passed
            fail registers: 4 of 33208 registers' next states differ from the RTL:
            g_engine[0].u_engine.u_heap.drops_owed_last, ...

   The 1.2 RTL reads only the copy's two low bits, so the RTL reader drops
   the third and reads it as 0, while the third flop of the 1.1 layout still
   copied the count. Declaring the copy two bits wide changed nothing in the
   check, since the flop was still there. The fix now ties that flop's data
   pin low at the nearest cluster, so that it holds 0, and the check passes
   (flow hold 3.99 to 4.11 ps). The first clean run of the sign-off then
   also failed ``design``, on a bench that reached inside the design, which
   the bench patch no longer does (``runs/mutants_survivors.rst``).

Result
------

The flow's own timing is on extracted wires at SS (setup) and FF (hold), as
for 1.0 and 1.1 (``build/eco2/reports/eco2.txt``).

=======================================  ===============  ===============
Figure                                   1.1 (ECO)        1.2 (ECO)
=======================================  ===============  ===============
Cells added, removed, moved, resized                      0, 0, 0, 0
Spare cells taken                                         317 of 2,255
  scan flops                                              24
  NAND2, NOR2, INV, AO22                                  68, 76, 101, 48
Pins rewired                                              1,037
Nets made, nets whose pins changed                        313, 457
Wires taken up and routed again                           144
Flow setup slack, SS                     12.60 ps         12.55 ps
Flow hold slack, FF                      4.74 ps          4.11 ps
Router markers, unrouted nets            0, 0             0, 0
Longest scan chain                       1,090            1,098
=======================================  ===============  ===============

The 317 spares are 73 gates and 6 flops for each heap and one more inverter
for engine 1, whose 1.1 drop event is inverted. The inverters count the
clusters' select inverters (33) with their plain ones (68). No spare buffer
was needed. The spare flops went into five chains: 8 into chain 15, 6 into
19, 5 into 23, 3 into 21 and 2 into 8 (``build/eco2/reports/scan_chains.txt``).
The 1.1 layout's third flop of the owed count's last value
(``drops_owed_last[2]`` of each heap) stays in place with its data pin tied
low, and the 1.1 gates of the old drop event stay with their outputs open.

Spares
------

``runs/eco2_spares.csv`` (``make eco2-spare-table``) gives every spare
taken: its heap, the fix cell it stands for, its cluster and place, the
routed length of the longest net on its logic pins, and its reach, the
distance from the spare to the nearest other pin of each of its nets, the
longest of them. The reach is the wire that joining the spare to the logic
needed, which the floorplan notes hold to 13.5 um.

The fix took 317 spares from 50 clusters (9 of them serve two heaps), and
2,255 free spares (410 ties apart) became 1,938. The reaches:

==========================  =====  =====  =====  =====  =====  =====
Reach at most               5 um   13.5   20     30     40     65
==========================  =====  =====  =====  =====  =====  =====
Spares                      57     114    176    263    295    317
==========================  =====  =====  =====  =====  =====  =====

The median reach is 15.3 um and the longest 64.6 um, a NAND2 of engine 1
whose inputs and output go to opposite ends of that heap's fix. Of the 313
nets that the fix made, the median is routed in 22.0 um and the longest in
83.3 um. The longest routed nets on a spare's pins are 1.0 and 1.1 nets
that it joined: a copy of the reset on the 1.0 reset tree (121.3 um) and
the 1.1 taps of the owed counts (up to 106.8 um).

This answers the pitch claim of the floorplan notes (*Kohuhu-SD floorplan
and power*, *Spare cells*). The claim holds for a fix of a few gates: each
heap's owed count flops have a spare within 3.3 to 6.1 um, and 114 spares
(36%) needed no more than 13.5 um. A fix of 73 gates and 6 flops a heap does
not: it needs 12 AO22 and 6 flops, so at least 12 clusters, and its spares
lie up to five cluster pitches away. The delay that the notes fear did not
matter here, because the fix reads only registers. In the flow's timing of
the routed fix (SS, extracted), the worst path into a count-of-fours flop
has 91.9 ps of slack, the worst through the adder's new input 185.0 ps (at
``drops_owed_q[2]`` of engine 0), and the worst into a drop flag 229.4 ps,
against 12.55 ps for the block's worst path, which the fix does not touch.
The worst hold into the fix's flops is 63.8 ps at FF.

Masks
-----

``scripts/compare_masks.py`` (``make eco2-masks``) reads both GDS streams
with KLayout, merges each layer of the flattened top cell and compares them
tile by tile with an XOR, and compares every placed cell (name, master,
place, orientation) and each master's own layout. The layers are classed as
base or routing by their names in the layer map, and the script fails on
any base layer that differs, on any layer that it cannot class, and on any
placed cell that differs. M1 is routing in this kit (the router draws M1
wires and M1 to M2 vias), and the cells' own M1 is held by the cell
comparison. V0 is base, since only the cells draw it. On 1.1 against 1.2,
in ``make eco2-checks`` of run ``close12``:

.. code-block:: text

   compare_masks: 236499 placed cells in build/eco1/final.gds, 236499 in build/eco2/final.gds, 208 masters compared
   layer     name         class          XOR area (um2)   texts
   20/0      M2           routing               14.5215       0
   21/0      V1           routing                0.5894       0
   25/0      V2           routing                1.1965       0
   30/0      M3           routing               27.8260       0
   35/0      V3           routing                1.0247       0
   40/0      M4           routing               66.1401       0
   45/0      V4           routing                0.9763       0
   50/0      M5           routing               60.8599       0
   55/0      V5           routing                0.7442       0
   60/0      M6           routing               95.8958       0
   65/0      V6           routing                0.6523       0
   70/0      M7           routing               61.0108       0
   compare_masks: unclassified layers, identical here: 27/0
   compare_masks: PASS, only routing layers differ (12) in 129.9 s

So release 1.2 changes the masks of M2 to M7 and V1 to V6, and no others.
The same script on 1.0 against 1.1, which added cells, fails as it must
(129 s):

.. code-block:: text

   compare_masks: FAIL, base layers differ (1/251, 3/251, 7/0, 10/0, 11/0, 16/0, 17/0, 18/0, 88/0, 97/0, 98/0, cells) in 128.4 s

``scripts/test_compare_masks.py`` (``make test-eco2-masks``, in CI) cuts a
12 um window out of the 1.1 GDS and checks five copies of it: identical
(pass), a box on Active (fail), a box on M3 (pass), a box on an unnamed
layer (fail) and an M1 box inside a placed cell (fail). The first version
of the test missed the Active case, because its box fell on existing Active;
the boxes now go just outside the window.

Targets of the ECO
------------------

The 1.2 sign-off configuration holds the ECO to these goals:

* ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
  at 0: a metal-only change adds, removes, moves and resizes nothing, fill
  included, which ``[frozen]`` also checks as ``base_layers``.
* ``nets_rerouted`` at most 560. The fix changes the pins of 457 nets: the
  313 nets that it makes and 144 of 1.1 (the tie nets of the 50 clusters
  used, whose inputs it takes, about 70 nets that it now reads or drives,
  among them the four drop event nets, the 1.1 taps, the reset copies, the
  free-running leaves and the shift inputs and enables of the splices, and
  the owed counts' bit-2 nets, whose adder loads move, and the leaves that
  the spare flops left, and the four tie nets that the third flops of the
  last owed counts now join). Sign-off counts 525 nets rerouted in
  ``close12``, so the router moved about 68 more to make room. The bound
  was set from a trial of the fix before the tie-low (519) with 41 nets
  (8%) of room, so that a rerun passes while a fix that reroutes a larger
  part of the block fails.

Sign-off of release 1.2
-----------------------

The whole run ``close12`` is ``make SIGNOFF_CORES=8 THREADS=8 signoff`` in a
clean checkout, with its build folder empty at the start. It was started at
``54799ff`` and stopped four times for fixes: the two-bit copy of the last
owed count, the make rule that left out the 1.2 sources, the bench patch and
the tie-low above, and the 1.1 and 1.0 runs side by side. Each time the
checkout pulled the new commits and make redid every stage whose inputs'
content had changed; it ran to the end at ``0b3f79c``. It built the 1.0 flow,
both ECOs and the hand-off views of all three releases; the 1.0 and 1.1 DEFs
came out with the SHA-256 of their releases, and the 1.2 DEF with that of the
working build (``runs/runs.csv``). The sign-off of the 1.2 configuration,
``signoff run signoff/kohuhu_sd_eco2.toml -j 8 --record``, took 48 minutes
and ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS kohuhu_sd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The ``frozen`` items, against the 1.1 DEF:

.. code-block:: text

   base_layers  pass  0 changes
   placement    pass  0 changes
   outline      pass  0 changes
   clock_tree   pass  0 changes
   pins         pass  0 changes
   listed       pass  0 frozen.except names that match no change
   note: clock_tree: frozen.except allows 24 changes

with ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at 525. The ``equiv`` items,
against the synthesis of the 1.2 RTL:

.. code-block:: text

   outputs    pass  99 of 99 outputs proved equal to the synthesised netlist
   registers  pass  33216 of 33216 registers' next states proved equal to the synthesised netlist
   clocks     pass  33212 of 33212 registers' clocks and edges proved equal to the synthesised netlist
   resets     pass  33212 of 33212 registers' resets and sets proved equal to the synthesised netlist
   macros     pass  3488 of 3488 macro inputs proved equal to the synthesised netlist

The ``rtl`` check proved 32,991 of 33,208 registers and 3,487 of 3,488
macro inputs against the RTL and left 218 of 103,211 compare points to its
64 random runs of 20,000 cycles, with no difference (504 for 1.1 in
``close11``). The 24 clock-tree changes that ``except`` allows are the
spare flops' clock pins.

Before and after, from the whole runs (``close11`` for 1.1, from
``runs/eco1.rst``):

=================================  ==================  ==================
Figure                             1.1 (close11)       1.2 (close12)
=================================  ==================  ==================
Cells added, moved, resized        2,900, 0, 0         0, 0, 0
Cells removed                      0                   0
Nets rerouted                      1,418               525
Placed cells                       125,697             125,697
Utilization                        68.3%               68.3%
Wire length                        910,604 um          918,652 um
Setup slack (func, SS)             +19.0 ps            +18.5 ps
Hold slack (both modes, FF)        +4.4 ps             +3.2 ps
Clock skew (core_clk)              27 ps               31 ps
Static IR drop, VDD                1.99% (13.9 mV)     1.99% (13.9 mV)
Static IR drop, VSS                1.81% (12.7 mV)     1.81% (12.7 mV)
Power of the workload (TT)         118.9 mW            119.0 mW
DRC, LVS, router check             pass                pass
Mutants caught                     27 of 30, 17 of 20  27 of 30, 17 of 20
=================================  ==================  ==================

The worst setup path is the same as in 1.0 and 1.1 (engine 2's
``sibling_folded[7]`` to ``sibling_square_q[24]``), 0.6 ps lower; the
cause of that small change was not traced. The worst hold path is new:
``g_engine[2].u_engine.done_bundle[2]`` to
``u_dispatch.done_seen_bundle[10]`` at FF, +3.2 ps. Neither flop nor the
net between them was touched. The capture flop sits on
``clknet_leaf_592_core_clk``, the leaf that took 19 of the 1.1 flops, and
two count-of-fours flops joined it in 1.2 (26 sinks became 28). In the
flow's timing of that path the capture clock arrives at 207.4 ps instead
of 203.6 ps, and its hold slack falls from 7.8 to 4.1 ps. The clock skew
grew from 27 to 31 ps. IR drop and its worst pins
are those of 1.1.

The mutation draw is that of 1.1 on the 1.2 RTL: 27 of 30 and 17 of 20
caught, with 0, 3, 16, 97, 98 and 99 surviving as in ``close11``
(``runs/mutants_survivors.rst``). All six ``[[fault]]`` entries were
caught: the four drop flag faults by the bench's ``workload`` run, and the
two faults of the count of fours by the heap's unit bench, whose owed-drop
run printed ``ERROR`` for each.

The same ``make signoff`` then ran ``make eco2-checks`` on the 1.2 build,
which passed: no shape on V7, M8, V8 or M9 in its GDS; 32 chains of 80 to
1,098 flops shift 256 bits each, with 24 spare flops on chains and 386 on
none; SLVT 15,220 of 125,721 instances (12.11%), flops and clock tree all
LVT; all 34 floorplan items, with 68.3% placed utilization; and the mask
comparison above.

It then ran the 1.1 and 1.0 configurations side by side, on 4 cores each.
The 1.0 run, ``signoff run signoff/kohuhu_sd.toml -j 4 --record``, ended

.. code-block:: text

   SIGNOFF PASS kohuhu_sd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and rewrote its 16 rows of ``runs/signoff.csv`` with the values of release
1.0. The 1.1 run stopped 40 minutes in, after its ``power`` check, with no
verdict and no error in its log, and make stopped with it. A log of the
machine's used memory, taken every 20 seconds, shows 47.0 GB of 47 in use a
minute before, so the run was most likely killed for memory; the machine's
kernel log could not be read to confirm it. Two runs side by side on 4 cores
each peaked at 42 to 47 GB several times (one whole run on 8 cores reached 41
GB, with a partial run on 4 cores beside it), so ``make signoff`` runs the
three configurations one at a time again.

The rest of the sequence was run by hand in the same checkout, with the
commands of the recipe, after ``runs/signoff.csv`` with the ``close12``
rows was committed (``5ac816c``; the build is unchanged, since that commit
changes only the record and the recipe): ``make eco1-checks`` (GDS layers,
scan shift of 32 chains of 80 to 1,090 flops, SLVT 12.11%, 34 floorplan
items, and the 1.1 netlist proved equivalent to its RTL) and the 1.0 checks
(``check-floorplan`` 34 items, ``check-gds``, ``check-scan`` with 32 chains
of 80 to 1,067 flops, ``check-reset`` with 908 checks, ``check-vt`` at
12.28%, and ``equiv`` proved) all passed.

The 1.1 configuration was then signed off alone on the same build,
``signoff run signoff/kohuhu_sd_eco1.toml -j 8 --record``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS kohuhu_sd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

It took 44 minutes, and it rewrote the 16 ``kohuhu_sd_eco1`` rows of
``runs/signoff.csv`` with the values of ``close11``, so the file did not
change. All three configurations therefore passed on the build of
``close12``.

Release run
-----------

The release run ``release12`` is ``signoff run
signoff/kohuhu_sd_eco2.toml --release -j 8`` on the build of ``close12``,
in the same checkout at ``5ac816c`` (which adds the ``close12`` rows of
``runs/signoff.csv`` to ``0b3f79c`` and changes no input of the build). It
took 36 minutes, beside the project's 1.1 and 1.0 checks, and ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS kohuhu_sd_eco2: 31 passed; not applicable: antenna, rebuilt, levels

``record`` found each of its 16 figures equal to the row that ``close12``
wrote, and every other check gave the figures of ``close12``: the same 218
of 103,211 compare points on random cycles, the same mutants caught (27 of
30 and 17 of 20), 525 nets rerouted and no cell added, moved, resized or
removed.

Open and unchecked
------------------

* The project's own run of the equivalence tool on the 1.2 netlist against
  the RTL (``make eco2-equiv``) ended without a proof (exit 2) after 17
  minutes, having paired no registers of the count of fours, which sits on
  spare flops of other names (818 registers of the reference were left
  without a partner; ``tools/README.rst`` has the tool's lines). A second run
  with the resets named and 4 threads ended the same way after 43 minutes. It
  is left out of ``make eco2-checks``; sign-off's ``equiv`` and ``rtl``
  checks above are the proofs of the 1.2 netlist. * The reach of the spares
  is measured between cell origins, not pins. * The leaves that the spare
  flops joined were chosen by distance alone; a leaf whose sinks have little
  hold slack was not avoided, and the hold loss above comes from one.