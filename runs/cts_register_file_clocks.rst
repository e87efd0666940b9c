Register file clocks on the register tree
=========================================

The 24 register files have two clock pins each (``rclk`` and ``wclk``) on
``core_clk``. Left to itself, the tree builder gives them a tree of their
own, balanced only coarsely against the 32,978 registers. We take the 48 pins
off the clock net before ``clock_tree_synthesis`` and put them back on the
register tree afterwards (``flow/cts.tcl``).

First try: the nearest leaf
---------------------------

Each pin joined the nearest leaf net that reaches the clock port without a
clock gate. Four macros of engine 2 landed on one ``BUFx4`` leaf, eight pins
of 25 fF each at up to 41 um:

.. code-block:: text

   221.5  543.1 ^ clkbuf_leaf_306_core_clk/Y (BUFx4_ASAP7_75t_L)
   184.4  727.5 ^ g_engine[2].u_engine.u_node_store.u_sram_resid.u_macro/rclk (fakeregfile_128x64)

The register files' latency then ranged from 179 ps (fast) to 739 ps (slow)
by ``report_clock_latency``, and before repair the design missed setup by 335 ps and hold by 369 ps.

Fix: a buffer for each register file
------------------------------------

Each register file now has its own ``BUFx12f`` at its clock pins. It is fed
from a net of the tree that drives the leaf buffers, and that net is chosen
by timing: among the feeders within 60 um, the one whose arrival plus the
buffer's stage comes nearest the registers' mean arrival at the slow corner.
The nearest feeder alone left the register files spread over 94 ps.

Results from ``build/flow/reports/clocks_cts.txt`` (placement estimates,
midpoint of early and late arrival):

==================  ======  ===============  ==========  =========
Register file feed  Corner  Registers (ps)   Files (ps)  Skew (ps)
==================  ======  ===============  ==========  =========
nearest feeder      slow    332 to 356       278 to 372  94
by arrival          slow    326 to 358       327 to 363  37
by arrival          fast    198 to 217       201 to 223  25
==================  ======  ===============  ==========  =========

Before repair, the setup and hold misses fell to 53 ps and 69 ps with a
buffer per file; after repair the tree stage ended at +0.3 ps setup and
+0.4 ps hold.

What was not checked
--------------------

The register files' own clock-to-output comes from one typical view for
every corner, with the derates of the constraints. The macros' hold margin
of 50 ps is modelled as extra hold uncertainty on their clock pins in the
flow (``flow/timing_setup.tcl``); the constraints themselves do not carry it.
