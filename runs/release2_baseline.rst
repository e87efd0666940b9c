Release 2.0: the 1.2 RTL at 800 ps
==================================

Before any RTL change for the 1.25 GHz grade, we synthesized the 1.2 RTL
with the 1.x synthesis script at a core period of 800 ps and placed it on the
1.2 floorplan with the 1.x flow: scan flops swapped in and stitched, the RTL's
clock gates, 5% OCV (10% on the register files) and the 26 ps and 8 ps of
uncertainty. The build folder was ``build/r2base`` (``make FLOW_DIR=build/r2base
GRADE=1250 RTL_DIR=build/eco2/ place``), with the grade settings of the
constraints and the Makefile of commit ``268cb65`` and the 1.x layout
scripts, so the flops stayed LVT. Slacks are at SS for setup and FF for hold.

Synthesis
---------

====================  ==============  ============
Figure                1.2 at 870 ps   1.2 at 800 ps
====================  ==============  ============
Standard cells        103,489         105,393
Cell area             (not recorded)  17,896 um2
Flops                 (as 800 ps)     33,212
SLVT share            (not recorded)  22.5%
====================  ==============  ============

The count is 1.8% above 1.2 and under the 110,000 cells that the machine
signs off in one level, so the grade fits one configuration (design review,
G2).

Placement by stage
------------------

Placed, with ideal clocks and placement parasitics (``stages.txt``):

======  =========  ========  ==================================================
Stage   Endpoints  Slack ps  Worst endpoint
======  =========  ========  ==================================================
S0      604        21.3      engine 3, ``u_node_store.u_sram_resid`` raddr[0]
S1      1504       19.1      engine 0, ``g_stage[2].pass_q[44]``
S2      2876       -45.1     engine 3, ``u_cancel.middle_q[103]``
S3      2740       4.2       engine 1, ``u_enumerate.sibling_square_q[29]``
S4      2604       -37.0     engine 1, ``u_enumerate.child_folded[16]``
S5      1700       -8.8      engine 0, ``u_enumerate.child_square_q[21]``
S6      1176       43.8      engine 1, ``sibling_metric_s7[4]``
S7      1212       14.9      engine 0, ``u_heap.s8_node[26]``
S8      1296       3.4       engine 0, ``u_heap.u_sram_l4`` raddr[0]
S9      1312       23.2      engine 1, ``u_heap.s10_node[13]``
S10     1644       38.7      engine 0, ``u_heap.s11_carry0_valid``
S11     14100      23.8      engine 1, ``u_heap.context_spill[289]``
engine  66312      23.6      engine 1, context register ``node_q[2]``
egress  427        96.5      ``u_egress.queue[0][1]``
disp    2985       34.7      ``u_dispatch.in_use[5][5]``
regs    1225       28.3      ``u_regs.u_core.drops[31]``
======  =========  ========  ==================================================

Three stages missed. S2 is the cancellation's first five carry-save levels,
which start at the factor store's read data: with 240 ps of derated
clock-to-output the stage has about 509 ps, and the worst path spends it in
full adders (``FAx1``, the kit's only size) after the row's complement. S4 is
the slicer, whose child residual ran through two carry chains and the count's
mux in series: eight threshold compares, the mux, then one more 24-bit add or
subtract of ``R`` before the fold. S5, the child square, missed by 8.8 ps,
mostly on the wire from the S4 registers.

The same baseline went on through the tree and global route (``make
FLOW_DIR=build/r2base ... build/r2base/8_groute.odb``). After the flow's repair
only four endpoints missed, all in engine 3 and all from one factor-store
output (``u_sram_hi`` rdata[56] to ``u_cancel.middle_q[32..55]``, worst
-80.2 ps): the cells sit at the south edge near x = 183 um, where the global
route left its three overflowed edges, and the macro's clock came 45 ps after
the capturing flops'. Every other endpoint met (+1.3 ps and more). The global
route check stopped the run before detailed routing because of the overflow.

Register-file paths
-------------------

Every path class into or out of a register file, from
``flow/report_register_file_paths.tcl``: the worst setup slack of the 800 ps
placement, and the setup and hold slack of the routed 1.2 database at 870 ps
with the delay of the hold buffers (``hold<N>``) on its worst setup and hold
paths and their count in the pins' cone. Slacks in ps. The factor store's
writes are the broadcast of the bundle registers, which belong to no stage.

===========  =========  =====  ==========  =========  ========  ===================  ==================  ===============
Pins         Stage      Count  800 placed  1.2 setup  1.2 hold  Buffers, setup path  Buffers, hold path  Buffers in cone
===========  =========  =====  ==========  =========  ========  ===================  ==================  ===============
path raddr   S0         28     22.4        17.2       13.6      50.3                 0.0                 219
resid raddr  S0         28     21.3        16.2       12.7      50.3                 0.0                 219
path rdata   S1         256    437.5       470.7      178.3     0.0                  0.0                 0
resid rdata  S1         256    33.8        19.6       175.9     0.0                  0.0                 0
path waddr   S4         28     337.9       379.9      18.0      0.0                  49.6                74
path wdata   S4         256    518.6       469.0      14.6      147.3                0.0                 496
path wen     S4         4      512.3       430.6      24.5      136.4                52.4                15
path wmask   S4         256    237.9       155.6      14.0      112.7                0.0                 9
resid waddr  S4         28     339.1       382.5      18.3      0.0                  49.6                74
resid wdata  S4         256    9.1         41.5       17.0      0.0                  0.0                 310
resid wen    S4         4      513.3       437.8      24.1      130.7                52.4                14
resid wmask  S4         256    64.6        158.0      17.5      112.7                0.0                 14
lo raddr     S1         28     121.9       156.7      13.5      105.9                0.0                 21
hi raddr     S1         28     122.6       129.4      12.8      135.4                0.0                 23
lo rdata     S2         256    29.7        36.8       211.5     0.0                  0.0                 0
hi rdata     S2         256    -21.2       18.4       179.5     0.0                  0.0                 0
lo waddr     broadcast  28     545.4       476.2      15.2      127.9                0.0                 79
lo wdata     broadcast  256    560.6       486.8      14.8      118.7                38.3                1080
hi waddr     broadcast  28     545.3       478.2      15.3      127.9                0.0                 79
hi wdata     broadcast  256    552.4       473.2      14.2      141.3                34.1                1062
l4 raddr     S8         24     3.4         60.4       19.5      0.0                  0.0                 7
l5 raddr     S9         24     61.4        88.1       18.5      61.6                 45.6                30
l4 rdata     S9         256    23.2        50.3       177.5     0.0                  0.0                 2
l5 rdata     S10        256    38.7        48.5       177.4     0.0                  0.0                 0
l4 waddr     S11        24     313.5       336.0      30.3      0.0                  0.0                 21
l4 wdata     S11        256    548.6       497.5      20.4      110.4                24.8                516
l4 wmask     S11        256    76.3        232.3      5.0       0.0                  0.0                 3
l5 waddr     S11        24     244.8       195.4      27.4      0.0                  39.1                33
l5 wdata     S11        256    113.5       39.5       13.2      239.0                0.0                 322
l5 wmask     S11        256    195.5       230.7      19.9      0.0                  0.0                 10
===========  =========  =====  ==========  =========  ========  ===================  ==================  ===============

The node store's read address at S0 keeps 50 ps of hold buffers on its worst
setup path in 1.2 and its slack (16 ps) is level with the block's worst, as in
1.0. The heap's S11 pair writes carry up to 239 ps of hold buffers on a path
with 39.5 ps of setup slack in 1.2. The register-file outputs that start a
stage (the factor store at S2, the node store at S1 and the heap's pair words
at S9 and S10) had 18 to 50 ps in 1.2, and at 800 ps the factor store's
``u_sram_hi`` read data is the only register-file path that misses
(-21.2 ps placed, the S2 path above).

What the baseline decided
-------------------------

* S4: the slicer takes the child residual from odd multiples of ``R``
  (specification, *Release 2.0 RTL*), which takes one carry chain off the
  stage. It is
  the only RTL change for timing (run record ``runs/release2_closure.rst``).
* S2: the cancellation stays as it is. Moving one carry-save level into S3
  would take about 50 ps from a stage that had 14.9 ps at placement and
  22.5 ps at global route (the S3 end of the tree, ``s4_b_child``), and the
  global route showed that only one engine's placement missed.
* The register-file inputs keep their LVT last stage in the 2.0 flow (design
  review, G1): SLVT there would only shorten paths that must keep the view's
  50 ps of hold.
* Flops may take SLVT in repair at 1.25 GHz, and the hold plan is part of
  the flow (``runs/release2_closure.rst``).

Not run: the baseline was not routed in detail, because its global route
overflowed, and it was not extracted or signed off.
