First routed block from the full flow
=====================================

This is the first run of the whole flow, from synthesis to the final GDS,
with all the fixes of the earlier records in place (``make ci-flow``, then
``make route final handoff check-gds test-check-gds picture-routed equiv``).
The netlist is that of commit ``a43ec9c``, with LVT clock gates. Everything
ran on 8 threads; the largest process took 3.45 GB.

Run times
---------

==================  ========  ==================================================
Stage               Time (s)  Result
==================  ========  ==================================================
synthesis           39        103,477 cells, 33,142 flops, 24 register files
floorplan to place  103       placed, ideal clocks: setup +15.7 ps, hold +9.1 ps
clock trees         206       setup +0.8 ps, hold +0.5 ps (estimates)
global route        56        no overflow; setup -2.2 ps, hold +2.0 ps
detailed route      125       no router markers; setup +12.6 ps, hold -2.0 ps
ECO                 44        setup +12.3 ps, hold +3.0 ps, no slew misses
final outputs       26        database, DEF, netlist, SPEF of both corners
GDS                 20        nothing on V7, M8, V8 or M9
hand-off views      40        LEF abstract, Liberty at slow and fast, flat SDC
equivalence         about 60  final netlist equal to the RTL (equivalence checker, exit 0)
==================  ========  ==================================================

``make ci-flow``, from synthesis through the ECO's route and its checks, took
9 min 58 s. Slack after routing is from the router's own extraction, read
back at each corner.

Clocks
------

Arrival of the rising edge at the routed, extracted clock pins
(``build/flow/reports/clocks_final.txt``, midpoint of early and late):

=========  ======  ==============  ======  =========  ==========  =========
Clock      Corner  Sinks           Count   Mean (ps)  Range (ps)  Skew (ps)
=========  ======  ==============  ======  =========  ==========  =========
core_clk   slow    registers       33,054  295.6      279 to 310  31.0
core_clk   slow    register files  48      296.1      269 to 323  53.6
core_clk   fast    registers       33,054  177.9      168 to 189  21.2
core_clk   fast    register files  48      179.1      160 to 194  34.2
fab_clk    slow    registers       88      74.2       74 to 75    0.9
fab_clk    fast    registers       88      42.6       42 to 43    1.1
=========  ======  ==============  ======  =========  ==========  =========

``scan_en`` reaches its 33,128 shift enables through 1,335 buffers and
inverters in 15 levels, with a fanout of 64 at most and 154 ps on the slowest
edge.

What failed or went unchecked
-----------------------------

The final netlist holds 26,299 hold buffers among 140,348 cells, nearly all
on the scan shift paths (each flop's output straight into the next flop's
scan input, with the tree's skew against it) and on the register file
inputs. Stitching the chains again after the clock tree, along the tree's
leaves, was not tried.

Thirteen AHB inputs drive nothing (``haddr[1:0]``, ``hburst``, ``hprot``,
``hsize`` and ``htrans[0]``). The timer lists them as unconstrained
endpoints; the flow's check counts them apart as unread inputs.

The register files spread wider than the registers (54 ps against 31 ps at
the slow corner), since each hangs on one buffer fed from a chosen net of the
tree. Signoff's clock check counts the registers alone.

Signoff was not run on this layout. Its routing check cannot read a layout
on this platform, whose pad cut has no via (*Pad layer and signoff's routing
check*).
