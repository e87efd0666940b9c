Mutants: the front end read one part-select write as no write
=============================================================

The first mutation run (``signoff run signoff/kohuhu_sd.toml --only
bench,mutants``, commit ``05477a2``) stopped before drawing any mutant: with
no mutant on, the workload run failed on the RTL as the mutation flow reads
it, although the same bench passed on the RTL in Verilator.

.. code-block:: text

   error run: with no mutant on, run test=workload of kohuhu_sd_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 462.840 ns cycle 532:
   tag 0 bundle 0: got symbols 0000000f metric 1048575 cap 1, expected symbols
   1ff31fef metric 497305 cap 1

Every decision had only its level-0 symbol, so the node records' paths came
back empty. We read each engine unit alone through the same front end
(``read_slang`` with the options that the mutation flow logs) and ran it in
the engine's unit bench: the cancellation, enumeration, node store, factor
store and heap each passed, and the engine's own logic failed. Tracing the
ports of the units inside the engine for both versions, cycle by cycle, put
the first difference at the cancellation's path input in S2: the RTL gave
``80000000`` and the front end's version ``00000000``. The path is built in
S1 by

.. code-block:: systemverilog

   s1_path = record_path;
   s1_path[4*pass[1].level[2:0] +: 4] = pass[1].symbol;

and the front end dropped the second, variable-offset write. The fix writes
each level's field by a select of its own (commit ``9306069``), which every
reader takes alike. The engine's unit bench passed on the front end's
version afterwards, and the mutation run went on to draw its mutants.

Results
-------

==========================  ===================  ===================
Run                         all modules (>= 85%)  control (>= 70%)
==========================  ===================  ===================
before the fix              not drawn             not drawn
after the fix (``9306069``)  23 of 30, 76.7%       16 of 20, 80%
better tests (``c3d3dd7``)   26 of 30, 86.7%       16 of 20, 80%
==========================  ===================  ===================

The three survivors that the better tests catch: a bundle's valid bit
cleared for the wrong bundle at a rewrite (caught by rewriting all sixteen
bundles under traffic), a low bit of the child square (caught at ``SCALE`` 0
and 2, where low bits reach the metric), and bit 20 of the sibling metric's
difference (caught by zero-residual searches whose sibling squares are
exactly 2^20 at ``SCALE`` 0). The four left are an engine-choice hint whose
only effect is another engine with a free context, two heap writes on passes
after which the context's heap is never read again, and a broadcast clock
gate held open, which only costs power.

The same front end serves the sign-off's ``rtl`` check, and the synthesis
netlist and the final netlist are proved against the RTL by the equivalence
checker; both were made after the fix.
