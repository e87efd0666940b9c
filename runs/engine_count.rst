Engine count from the first synthesis
=====================================

The plan sets ``NUM_ENGINES`` (2 to 5) from the first synthesis: four,
unless four engines pass the machine's limit of about 110,000 synthesized
cells, because the mission asks for 82,000 instances and 24 macros at the
throughput of four engines (design review, R10). We synthesized the whole
design at each count, at the slow corner with the project's synthesis script
and the RTL of commit ``a43ec9c`` (unchanged since in the RTL), with the
engine count overriding the RTL's value:

.. code-block:: text

   NUM_ENGINES=N make FLOW_DIR=build/engines/nN build/engines/nN/synth.v
   python3 scripts/synth_summary.py build/engines/nN/synth.v --max-slvt 35

=======  ========  =========  ======  ===========  ==========  ======
Engines  Cells     Area um2   Flops   Clock gates  SLVT share  Macros
=======  ========  =========  ======  ===========  ==========  ======
2        52,881    9,031      17,210  351          12.9%       12
3        79,024    13,448     25,176  523          18.5%       18
4        103,477   17,687     33,142  695          18.4%       24
5        127,821   21,922     41,108  867          18.7%       30
=======  ========  =========  ======  ===========  ==========  ======

Four engines give 103,477 cells, under the limit of about 110,000, so
``NUM_ENGINES`` stays at 4, with its 24 macros and one vector every 6 cycles
at the cap. The count is 26% over the estimate of 82,000. Each engine takes
about 25,000 cells, of which the heap with its spill store is about 11,400
(3,842 flops: 1,792 for the three flop levels of eight contexts, 1,024 for
the spill stores, the rest valid bits, best-entry registers and the descent
pipeline) and the rest of the loop about 13,300 (3,970 flops, among them
1,024 for the received vectors and 840 for the diagonal caches). The design
was neither padded nor cut: the estimate is corrected instead, and the
outline follows the netlist.
