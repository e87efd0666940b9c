Hold margin at the register file inputs
=======================================

The register files have one typical timing view, so their inputs are given
extra hold margin in the flow: set as hold uncertainty on their clock pins in
``flow/timing_setup.tcl``, which no other endpoint sees. The first flow added
50 ps on top of the constraints' 8 ps. On a new placement of the same netlist
that margin broke the tree stage.

Cause
-----

The extra hold buffers land on the register files' write and address
inputs, and those inputs sit at the end of the engines' longest paths. After
setup repair the tree stage was still 77 ps short, all of it at the register
files, with hold buffers from placement and from the tree stage in the path:

.. code-block:: text

    32.6 1000.5 v hold27949/Y (BUFx4_ASAP7_75t_L)
    ...
    30.8 1087.1 ^ hold27900/Y (BUFx2_ASAP7_75t_L)
    25.7 1112.8 ^ hold27901/Y (BUFx4_ASAP7_75t_L)
    54.0 1166.8 ^ rebuffer2120/Y (BUFx2_ASAP7_75t_SL)
    57.6 1224.4 ^ g_engine[0].u_engine.u_node_store.u_sram_path.u_macro/raddr_in[1] (fakeregfile_128x64)
   -77.4   slack (VIOLATED)

Fix
---

The margin is now 50 ps in all, in place of the 8 ps of the constraints. A
third run also clocked the register files 15 ps after the registers' mean,
which favours their inputs' setup, but that cost hold and more buffers.
All three were run from the same placement:

==========================  ==========  =========  =============  ===========
Register file hold, target  Setup (ps)  Hold (ps)  Hold buffers   Utilization
==========================  ==========  =========  =============  ===========
8 + 50 ps, mean             -77.5       -35.7      25,494         not taken
50 ps, mean                 -3.4        +4.6       19,806         70%
50 ps, mean + 15 ps         -0.8        -4.1       25,655         72%
==========================  ==========  =========  =============  ===========

We kept the second. Global routing and its repair then ended at -4.7 ps, and
the routed database at +9.9 ps setup and +1.9 ps hold (``runs/runs.csv``).

What was not checked
--------------------

Whether 50 ps is enough for the register files is not verified here, since
their views give no basis for it. Signoff checks their hold with the
constraints' 8 ps alone. The three runs differ by more than their
settings alone would explain (an earlier placement met setup with the 58 ps
margin), so one placement is a thin basis for the choice.
