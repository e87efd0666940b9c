Hold buffers after the clock tree
=================================

Kohuhu-SD has 33,128 scan flops on 32 chains, and its routed reference
carried 26,299 hold buffers among 140,348 cells. We counted them by the path
they pad and by the stage that put them in, then moved hold repair behind
the tree and stitched the chains again along the tree's leaves.

Where the buffers were
----------------------

Hold repair names its buffers ``hold<N>`` from a counter that each stage
carries on from the last, so a buffer's stage is the first database that
holds its name. Its class comes from the cone around it: the start points
behind its input (flop, port, register file, tie cell) and the endpoints
ahead of its output (SI, D or a clock gate's enable, a register file input,
an output port). ``flow/report_hold_buffers.tcl`` writes one table a
database, and ``scripts/hold_buffers.py`` counts the last one by class and
stage of origin. Either stops on a buffer or line that it cannot place.
Where a cone reaches endpoints of several kinds, the buffer takes the first
class in the order register file input, port, scan link, flop to flop. The
column "shared" counts those.

The reference is the build folder of flow run ``7b4d304, final`` (the run
that fed the whole sign-off run full1), read at ``final.odb``:

===========================  =========  ==========  ============  =====  ======  ======
Class                        Placement  Clock tree  Global route  ECO    Total   Shared
===========================  =========  ==========  ============  =====  ======  ======
Scan link (QN to next SI)    0          7,751       5,949         2,009  15,709  320
Functional flop to flop      0          270         776           219    1,265   0
Register file input          1,649      5,729       607           55     8,040   2,125
Port                         286        770         147           82     1,285   0
All                          1,935      14,520      7,479         2,365  26,299  2,445
===========================  =========  ==========  ============  =====  ======  ======

The scan links carry 60% of the buffers. The chains were stitched by
location before the tree, so consecutive flops often sit on leaves far apart
in the tree. The hold check of such a link then sees the skew between the
two branches and the 5% early and late derates on all of both branches below
their common point, against a clock-to-QN of about 35 ps at the fast corner.
Placement, under ideal clocks, added only register file and port buffers,
and the global route's repair padded another 4,704 ends that fell under its
5 ps margin.

Changes
-------

* ``flow/detail_place.tcl`` repairs setup only. The 22 buffers still
  counted at placement come from its setup repair, which mends the hold it
  breaks at register file inputs.
* ``flow/cts.tcl`` stitches the chains again once the tree is built and the
  register files are balanced. Flops on one leaf net follow each other, in
  nearest-neighbour order, the leaves are taken depth first, and the
  branches below each tree cell in order of falling mean arrival at the fast
  corner. Each domain keeps its ports and its number of chains (31 on
  ``core_clk``, one of 80 flops on ``fab_clk``), and the chains take the
  domain's ports by the place of their heads from west to east. The chain
  report is written again in the same format.
* ``flow/cts.tcl`` repairs hold with ``-hold_margin 0 -hold_missed_only``.
  Only ends that miss are buffered there. The 5 ps margin for routed wires
  stays at global route, which times the routes, and the ECO still mends
  what is left at 0 ps.
* The kit's HB delay cells were not used. ``flow/libraries.tcl`` bars every
  ``*xp*`` cell for pin access, and HB1xp67 to HB4xp67 fall under it, as they
  do under the platform's own list.

The tree stage reported:

.. code-block:: text

   cts: scan chains restitched along the tree, 30482 of 33096 links within a leaf, 461 between leaves with a later capture clock
   cts: scan links 49788 um before, 114926 um after

Results at global route
-----------------------

Both runs are read at ``8_groute.odb``, the reference from ``ref_flow`` and
the new one from ``build/h_hold/flow``. The new run started from the
reference's ``5_stitched.odb``, with the flow of 512cb6b and the changes
above uncommitted. Slacks are from the global routes, with the tree's
constraints, per corner.

===========================  ==============  ==============
Global route                 Reference       New
===========================  ==============  ==============
Scan link buffers            13,700          35
Flop to flop buffers         1,046           1,150
Register file input buffers  7,985           6,778
Port buffers                 1,203           1,392
Hold buffers in all          23,934          9,355
From placement / tree / GR   1,935 / 14,520  22 / 6,936
                             / 7,479         / 2,397
Setup WNS, slow (ps)         -2.21           +2.51
Hold WNS, slow (ps)          +8.14           +21.37
Hold WNS, fast (ps)          +1.99           +3.98
Overflow                     0               0
Cells, no taps or fill       138,007         124,336
Design area (um2)            30,033 (70%)    29,052 (68%)
Global route wire (um)       1,114,203       1,163,602
===========================  ==============  ==============

The scan link buffers are nearly gone. The links are 65 mm longer, because
each step between leaves runs about 25 um, and global routing still ended
without overflow. The register file inputs now carry most of what is left:
their view already holds each input for 50 ps at every slew, and the flow
adds 50 ps of hold uncertainty on top at their clock pins
(``flow/timing_setup.tcl``), so they are padded for 100 ps where sign-off
asks 58. That margin is unchanged here.

The scan shift check ran on a netlist written from the new global route
(taps and fill left out, as in the final netlist), since no final netlist
was made: every chain shifted 256 bits with its length and parity, and the
netlist and chain report agreed.

What was not checked
--------------------

* Detailed route, the ECO and the final stage were not run, so routed hold,
  the ECO's buffers, DRC and the final netlist's scan shift and equivalence
  are open. The global route's margin of 5 ps is the reference's, whose
  routed hold came out 4 ps under its global route's.
* Sign-off timing and power were not run on the new layout, so the IR drop
  gain is not measured.
* One placement and one run. The register file margin was not varied.

The whole flow
--------------

The full flow of commit ``63cba98`` (flow run ``1a0f707, final`` in
``runs/runs.csv``, with that commit's flow scripts) then carried these
changes with the other closing changes (synthesis naming, the IR grid, and
the register files' hold uncertainty lowered from 50 to 18 ps, since their
view already asks 50 ps of hold at every slew). At ``final.odb``:

.. code-block:: text

   class                           placement    clock tree  global route           ECO     total    shared
   scan link (QN to next SI)               0             6           138             0       144         0
   functional flop to flop                 0            73          1664             0      1737         0
   register file input                    26          3818           512             0      4356       719
   port                                    0          1868           124             0      1992         0
   all                                    26          5765          2438             0      8229       719

The block ended with 8,229 hold buffers among 122,592 cells (fill, taps and
macros left out), against 26,299 among 140,348, at setup +12.6 ps and hold
+4.7 ps after routing, with nothing left for the ECO. The port class grew by
707, because the inputs' hold now sees the propagated tree.

An earlier full run (``7ce9530, final``) restitched the chains through
inverters of the logic: setup repair had hung three scan outputs on them,
and the restitch moved those inverters to the new end flops, which broke
engine 0's datapath. The equivalence check and the final netlist's workload
found it, and the restitch now takes over only the cells that serve the
port alone.
