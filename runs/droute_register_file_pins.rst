Detailed routing into the register file pins
============================================

The first detailed routes of the block failed at the register files, whose
pins all lie on M4 along one vertical edge (0.024 um deep, 0.144 um apart).
The standard cells routed cleanly from the start, so every fix below went
into the macro placement (``flow/macros.tcl``) and the floorplan.

Pins off the M4 tracks
----------------------

The macros were placed with ``place_macro -exact`` at the core's edge, which
put the pin centres between M4 tracks. The router stopped before its first
pass:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_engine\[0\].u_engine.u_factor_store.u_sram_hi.u_macro/rdata_out[0]
   (fakeregfile_128x64). 4525 pins have none ...

Each macro's y now puts the pin centres on M4 tracks (south rows move up to
the next track, north rows down).

M5 tracks across the pins
-------------------------

With the pins on track, the router ran but stopped after five rounds with
1,373 violations, nearly all on M4 at the pin edges of the north-east row:

.. code-block:: text

   Violations left: 613 Metal Spacing on M4, 223 Lef58SpacingEndOfLine on M4, 167 Lef58EolKeepOut on M4,
   104 Corner Spacing on M4, 95 Short on M4, 52 Lef58EolKeepOut on M5, 46 Cut Spacing on V4, 25 Cut Spacing on V5.
     42 at ( 189.23 152.74 ) - ( 189.73 154.06 ): pins or wires hemmed in by obstructions or supply wires

The markers sat just inside the macros, beside their M4 supply pins. In that
row an M5 track crossed every signal pin, so the router dropped a V4 onto the
pin, and the via's M4 enclosure reached into the macro. In the west rows no
track crossed the pins and the router came in along M4, which was clean.
Each macro now moves east a site at a time (at most seven) until its pins lie
between two M5 tracks, and the rows that end at a limit start 48 sites early
to leave room for those moves.

Between the tracks is not enough. On the netlist with LVT clock gates the
die came out a little smaller, and one macro of the north-east row ended with
its pins starting 2 nm east of an M5 track. The router then circled for six
minutes between 1 and 13 violations, all at that pin column (fixed spacing on
M4, metal spacing on M5). The rule is now that the pins' centres lie within
3 nm of the midpoint between two tracks; sites (54 nm) and tracks (48 nm)
line up again every eight sites, so such a place is always within reach.

Rail at the keep-out corner
---------------------------

The next route closed with no router violations, but the rule check found
one marker that the router does not count, among the supplies:

.. code-block:: text

   violation type: Lef58EolKeepOut
       srcs: net:VDD obstruction:
       bbox = (232.1820, 147.1500) - (232.2000, 147.1500) on Layer M2

That is the M2 rail along the keep-out's lower edge, ending at its corner
against the M2 obstruction. The rows under the keep-out now end four sites
short of it.

Results
-------

=========================  ==============  =========  ==========  =========
Run                        Router markers  Check_drc  Setup (ps)  Hold (ps)
=========================  ==============  =========  ==========  =========
pins off M4 tracks         no route        -          -           -
M5 tracks across pins      1,373           1,373      -           -
pins between tracks        0               1          +5.4        -0.6
rows short of keep-out     0               0          +9.9        +1.9
new netlist, 2 nm off      12, stopped     -          -           -
pins midway, new netlist   0               0          +12.6       -2.0
=========================  ==============  =========  ==========  =========

Setup and hold are from the routed extraction, before the ECO. The routes
took 104 to 181 s on 8 threads with a peak of 3.3 GB. The global route of
the run with the pins between tracks still had two edges over by one track
each, which led to the M6 adjustment in *Global routing layer
adjustments*.

What was not checked
--------------------

The router's checker reads the macros by their LEF. They have no GDS, so the
spacing of our wires to their real metal is not checked anywhere.
