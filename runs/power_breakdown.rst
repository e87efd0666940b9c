Power breakdown of the whole sign-off run full1
===============================================

Kohuhu-SD draws 269.8 mW in the workload at the typical corner, as measured
by the whole sign-off run full1 on the final database of the flow run
recorded as ``7b4d304, final`` in ``runs/runs.csv``. The power check writes
every instance's internal, switching and leakage power to
``power/instances.tsv``. That file holds 205.8 mW. Sign-off then adds the
register files' assumed power from the specification's limits (3 mW for each
128x64 and 2 mW for each 64x64, 64 mW in all), which is not in the file. We
split the file by cause, against the final netlist that the same run
exported, to see which RTL or flow change would pay.

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/full1/power/instances.tsv \
       build/signoff/full1/layout/final.v \
       --macro-mw fakeregfile_128x64=3 --macro-mw fakeregfile_64x64=2

Classes
-------

Every instance of the file falls in exactly one class, or the script stops.
The clock tree is what a trace from ``core_clk`` and ``fab_clk`` to the clock
pins passes through. In this netlist that is the tree builder's ``clkbuf_*``
buffers (with the 24 ``clkbuf_regfile_*`` that the flow places for the
register files) and the 695 ICG cells, and nothing else. Registers are the
SDFH scan flops and the 14 reset synchronizer flops (there are no latches),
split by whether a clock gate drives their clock. Hold buffers are named
``hold*`` by the hold repair. The other repair buffers are ``rebuffer*``,
``input*``, ``output*`` and ``load_slew*``. Logic with a hierarchical name
goes to its unit. The synthesized cells (``_N_``) and the cells that the
repair rebuilt (``remap*``) go to the unit of the registers, register files
and clock gates that their output cone reaches, or to a shared class when
the cone reaches several units. Engine units are summed over the four
engines.

Note that a net's switching power is booked on its driver. The clock pins of
the flops and register files are therefore in the clock tree's switching,
and the load of a hold buffer on a flop's output is in the flop's switching.

The sums agree with the run's own figures: internal 179.680 mW (243.680 mW
with the assumed power), switching 22.579 mW, leakage 3.537 mW, clock
12.233 mW (the clock tree class) and sequential 18.389 mW (the two register
classes).

.. code-block:: text

   class                              cells  internal  switching  leakage    total  share
                                                   mW         mW       mW       mW      %
   --------------------------------------------------------------------------------------
   register files                        24   148.461      0.520    3.094  152.074   56.4
   clock tree                          3778     5.376      6.841    0.016   12.233    4.5
   registers, ungated                  2359     4.196      0.796    0.006    4.998    1.9
   registers, gated                   30783    12.189      1.113    0.089   13.391    5.0
   hold buffers                       26299     1.540      0.602    0.032    2.174    0.8
   other repair buffers                6651     0.716      3.472    0.063    4.251    1.6
   logic output ports                    95     0.001      0.009    0.000    0.010    0.0
   logic u_core_reset                    17     0.000      0.000    0.000    0.000    0.0
   logic u_dispatch                    1866     0.012      0.015    0.003    0.030    0.0
   logic u_egress                       358     0.011      0.013    0.000    0.024    0.0
   logic u_engine                      4386     0.238      0.321    0.006    0.566    0.2
   logic u_engine.g_context             895     0.009      0.041    0.001    0.050    0.0
   logic u_engine.g_stage              3245     0.226      0.286    0.003    0.514    0.2
   logic u_engine.u_cancel             7652     0.950      1.118    0.026    2.094    0.8
   logic u_engine.u_control_gate          4     0.000      0.000    0.000    0.000    0.0
   logic u_engine.u_enumerate         12013     1.309      1.596    0.031    2.936    1.1
   logic u_engine.u_factor_store       1514     0.011      0.057    0.001    0.068    0.0
   logic u_engine.u_heap              31170     3.586      4.317    0.137    8.040    3.0
   logic u_engine.u_node_store           88     0.003      0.067    0.000    0.071    0.0
   logic u_engine.u_wait_gate             5     0.000      0.001    0.000    0.001    0.0
   logic u_fab_reset                     16     0.000      0.000    0.000    0.000    0.0
   logic u_regs                         999     0.002      0.002    0.002    0.005    0.0
   logic shared                          99     0.002      0.006    0.000    0.007    0.0
   logic u_engine, shared              6056     0.842      1.389    0.029    2.260    0.8
   fill, tap and decap               110121     0.000      0.000    0.000    0.000    0.0
   register files, assumed               24    64.000      0.000    0.000   64.000   23.7
   --------------------------------------------------------------------------------------
   total                             250493   243.680     22.579    3.537  269.796  100.0
   classes 205.796 mW against the file's 205.796 mW (limit 0.1 %)

   leakage by threshold               cells   leakage  share
                                                   mW      %
   ---------------------------------------------------------
   LVT                               118806     0.193    5.5
   SLVT                               21542     0.251    7.1
   register files                        24     3.094   87.5
   fill, tap and decap               110121     0.000    0.0

   hold buffers by path               cells  internal  switching  leakage    total  share
   --------------------------------------------------------------------------------------
   scan link                          15518     0.317      0.087    0.016    0.420    0.2
   functional                          2010     0.194      0.064    0.002    0.260    0.1
   register-file input                 8040     1.007      0.445    0.012    1.464    0.5
   port                                 731     0.022      0.006    0.001    0.029    0.0
   scan links cost 0.420 mW in the workload (0.027 uW a buffer, 0.16 % of the total)

Register files
--------------

The register files take 216.1 mW, 80% of the total. 148.4 mW of that are
their clock pins. The platform's Liberty for the fakeregfiles charges
1.345 pJ for every edge on ``rclk`` and on ``wclk``, whatever the enables
say, and both pins run with the core clock (1.149 GHz) on every cycle, on one
``clkbuf_regfile`` net each. That makes 6.18 mW per macro before any access.
The assumed 64 mW is fixed per instance by the specification's limits and
only falls with fewer register files, so it is not a target.

The macro ignores a clock edge while its enable is low, so ``rclk`` can be
gated by ``ren_in`` and ``wclk`` by ``wen_in`` without a change in
behaviour. The place for that is the RTL wrappers (``sd_sram_128x64`` and
``sd_sram_64x64``), with one ``sd_clock_gate`` per pin as elsewhere in the
design. With the enables' duty in the workload (taken from the run's
activity), the clock pins would draw about 85 mW in place of 148 mW, a saving
of about 63 mW, which brings the total to about 207 mW.

===========================  ===========  ===========
Register files (per engine)  ren_in high  wen_in high
===========================  ===========  ===========
``u_factor_store`` (2)       74%          5.4%
``u_node_store`` (2)         71%          74%
``u_heap`` (2)               60%          60%
===========================  ===========  ===========

The factor store reads on three cycles out of four, so a read enable that is
asserted only when the data is used would save more. The gates add latency
to the register files' clocks, which the flow balances against the registers
and on which the 8,040 hold buffers at their inputs depend, so the clock
tree and hold repair must be run again and checked.

Registers, clock tree and logic
-------------------------------

Registers and the clock tree take 30.6 mW (11.3%). A flop behind a clock gate
costs 0.43 uW on average and an ungated one 2.1 uW. Of the 2,359 ungated
flops, 1,832 are in the heap (4.27 mW), nearly all of them its S8 to S11
pipeline registers (``s8_carry0`` to ``s11_node``), which ``sd_heap`` loads on
every cycle without an enable. A pass is in the pipeline on about 60% of the
cycles, so loading them under the stage's ``descend`` bit, which synthesis can
then gate, would save about 40% of their power and some of their leaf
buffers, near 2 mW. The tree's leaf buffers on the ungated core clock take
5.05 mW and those behind the gates 3.24 mW.

The logic takes 16.7 mW (6.2%), nearly half of it in the heap (8.0 mW),
followed by the enumerator (2.9 mW) and the cancellation unit (2.1 mW). The
6,138 rebuffers take 4.19 mW, most of it the switching of the nets
they drive. Glitches are not counted, because the activity comes from a run
without cell delays.

Leakage is 3.5 mW, and 3.1 mW of it is the register files' Liberty leakage
(128.9 uW each). The standard cells leak 0.44 mW, so a change of threshold
flavours cannot gain more than a fraction of a milliwatt.

Hold buffers
------------

The 26,299 hold buffers take 2.17 mW (0.8%). A buffer counts as a
register-file input when its cone reaches a register file, as a port buffer
when it is fed from an input port, as a scan link when its cone reaches
scan inputs (SI) alone, and as functional otherwise. 15,383 of the 15,518
scan-link buffers sit directly between a flop's QN and the next flop's SI.
The stage that inserted each buffer was read from the names present in the
flow run's ``placed.def``, ``route.def`` and ``eco.def``. Global routing's
7,479 buffers form one range of names, exactly as many as its log reports.

==================  =========  ==========  ===================  ====  ======
Stage               Scan link  Functional  Register-file input  Port  Total
==================  =========  ==========  ===================  ====  ======
Detail placement    29         256         1,649                1     1,935
Clock tree          7,672      432         5,729                687   14,520
Global route        5,846      983         607                  43    7,479
ECO                 1,971      339         55                   0     2,365
Total               15,518     2,010       8,040                731   26,299
==================  =========  ==========  ===================  ====  ======

The scan-link buffers toggle with the flop before them in functional
operation too, and they cost 0.42 mW in the workload (0.027 uW each, 0.16%).
Most flops sit behind clock gates and seldom change, which keeps that low.
The whole run's record names these buffers as a cause of the power, but at
0.42 mW they are not one. Removing them (for example by ordering the chains
by clock leaf) saves area and routing, not power.

What was not checked
--------------------

The saving from gating the register-file clocks is worked out from the
workload's enable duty, not from a run, and the gated clocks were not timed.
The heap pipeline estimate takes the ``descend`` duty as the share of cycles
that carry a pass. The switching that a hold buffer adds to a flop's output
net is booked on the flop and was not separated. Assigning shared logic by
its output cone is a rule of this breakdown, not a measurement. The run's IR
drop (15.7% on VDD) scales with the power, so at about 207 mW it would be
near 12%, still far over the limit, and the grid remains the fix for it.
