Mutants: the eight survivors of release 1.0
===========================================

Release 1.0's sign-off run ``close1`` left eight mutants alive, four of 30
over all modules (bar 26) and four of 20 in control logic (bar 14). The RTL
stays as frozen. Each survivor got a closer look at what it changes, and
then either a check in the top-level testbench or the register-file models
that tells it apart, or a proof that it changes no output.

What each survivor changes
--------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect
     - Answer
   * - 0
     - one of the eight terms of engine 0's ``ctx_free`` reads the busy bit
       of the context four slots away
     - the engine shows no free context when its only free one is that
       context, so a vector goes to another engine with a free context
       instead
     - open: a check bound into the design caught it, but sign-off refuses
       a bench that reaches inside the design (below)
   * - 3
     - engine 1, context 6: the valid-bit clock gate no longer opens for S8
     - the level-2 valid bit misses its update only when the context's next
       S0 neither pops nor clears, which is a slicing or hand-out pass,
       after which the search never reads the heap again
     - open: a check bound into the design caught it, but sign-off refuses
       a bench that reaches inside the design (below)
   * - 6
     - engine 1: write enable of the level-4 register file held high
     - a write at every S11, also on passes that do not descend, on idle
       contexts and during reset
     - caught by the register-file model
   * - 16
     - east engine 2: the clock gate of the second broadcast slice held open
     - the slice copies the first slice every cycle instead of only with a
       row, and the register files see a different address and data only
       while their write is disabled
     - proved equivalent
   * - 94
     - the core takes a snapshot in every cycle of the request, not only in
       the first
     - a counter read returns the count of a few cycles later than the
       request, taken while the fabric side reads it
     - caught by the bench
   * - 97
     - engine 2: the S11 leaf's valid bit always taken from the right leaf
     - differs only where the descent goes left without a hole, past a free
       left leaf and a valid right one, which the heap's fill order never
       leaves (a leaf is freed only by a clear)
     - proved equivalent
   * - 98
     - engine 3: the factor store is read on hand-out passes too
     - the read data of a hand-out pass feeds only results that the pass
       drops, and every other pass reads again
     - open: a check bound into the design caught it, but sign-off refuses
       a bench that reaches inside the design (below)
   * - 99
     - engine 0, context 0: the level-1 diagonal cache is written whenever
       the slot passes S2 with a child level of 1, also while the context
       is idle
     - every search writes the entry in the pass that creates its first
       level-1 node, before any pass reads it
     - open: a check bound into the design caught it, but sign-off refuses
       a bench that reaches inside the design (below)

New checks
----------

Counter snapshots (mutant 94). The core takes the snapshot on the
synchronized request and acknowledges in the same cycle, and the
acknowledge passes two fabric flops before the edge that loads the read
data (specification, section *Registers and crossings*). A counter read
therefore counts every beat from before its address phase and no beat from
the last three fabric cycles of the transfer. The bench keeps the core edge
of every counted vector, decision and capped decision since the last core
reset and holds each read during traffic to that window. The caps run now
reads ``VECTORS``, ``DECISIONS`` and ``CAPPED`` back to back while its
vectors run, and the regs run's two reads use the same window. Mutant 94
fails both runs:

.. code-block:: text

   ERROR 345.314 ns cycle 397: VECTORS reads 14 during traffic, the snapshot
   must count from 2 to 10 (events before the read, and before the
   acknowledge could have left the core)

Heap register files (mutant 6). The heap writes a pair word only at S11, as
the end of the descent that read it at S8 (level 4) or S9 (level 5), and
each heap register file sees one read and one write for each context and
pass (specification, section *Heap and spill store*). The model of
``fakeregfile_64x64``, which only the heap uses, now flags a write whose word
was not read two or three cycles before. It starts judging after 16 edges
without a read, which every core reset gives, so that no state from before
the reset counts, and from then on judges every write. It judges only in
runs that name a ``+test``, as every testbench run does: the first version
judged the scan shift simulation too (``make check-scan``), whose shifted
patterns leave the engines in states where no port rule holds, and failed
it. Mutant 6 writes during the first reset already:

.. code-block:: text

   [16000] %Error: fakeregfile_64x64.v:66: Assertion failed in
   kohuhu_sd_tb.dut.g_engine[1].u_engine.u_heap.u_sram_l4.u_macro:
   fakeregfile_64x64: write of word 20 without its read two or three cycles
   before

Proofs of mutants 16 and 97
---------------------------

``make prove-mutants`` runs one SymbiYosys configuration a mutant under
``tests/mutants``, each as task ``proof``, which must pass, and as task
``bad``, a change that does reach the outputs, which must end in a
counterexample. Both start from reset (high over the first two rising
edges) and assume that every input changes only with a rising clock edge,
which holds in the design because every input of both units comes from
flops on the core clock or from a register file, and ``test_mode`` is
constant in functional mode.

Mutant 16 (``m16_factor_store.sby``). The configuration reads
``sd_factor_store`` with two broadcast slices twice, ties the first slice's
valid bit in the second slice's gate enable to 1 in one copy, turns both
copies' register-file pins into ports, and proves with PDR that the two
copies drive the same read pins and write enable in every cycle and the
same write address, data and mask whenever the write is enabled. The read
data is given to both copies alike, which holds because a register file
whose pins agree on every enabled access returns the same words. Task
``bad`` holds the same gate closed, which loses rows, and fails at step 7.

Mutant 97 (``m97_heap.sby``). A mutant that changes only a register which
its consumers read is equivalent when the register agrees with the
original wherever it is read. At S11 every consumer of ``s11_node_valid``
is gated by ``s11_descend``, and with a hole in the leaf slot the level-5
step does not read it, so the configuration proves on ``sd_heap`` alone,
with PDR, that the leaf's valid bit equals the right leaf's in every cycle
with ``s11_descend`` set and no hole. It proves with it the lemmas that
make the claim inductive: a right leaf is valid only beside a valid left
leaf, S10 holds the valid bits of its pair word, and a hole always comes
with a carried entry. The 32-bit entry registers are cut into free values,
which only adds behaviour, and the register files' read data is free. The
heap's own port rules (``s7_count`` of 1 or 2 on a descent, a pop only with
a valid best entry, no clear in a context's S8 of a descent) are assumed;
the engine meets them, since ``s7_count`` is 2 only for an ordinary pass
with a sibling and 1 otherwise, a pop comes only from an ordinary pass of
a running search, whose heap is never empty since every pass that pops
also inserts its child, and a load needs a free context, which a
descending pass never leaves. Task ``bad`` inverts the left leaf's valid
bit where S10 takes it, which changes the heap, and fails at step 9.

.. code-block:: text

   m16_factor_store_proof: engine_0 (abc pdr) returned PASS
   m16_factor_store_bad: failed assertion ... m16_factor_store.sv:104 step 7
   m97_heap_proof: engine_0 (abc pdr) returned PASS (90 s)
   m97_heap_bad: failed assertion ... m97_heap.sv:47 step 9

Results
-------

The mutation run is ``signoff run signoff/kohuhu_sd.toml --only mutants -j 4``
on the release 1.0 RTL with the checks above (586 s). The draw comes from the
RTL text, so it drew the same 50 mutants as ``close1``.

==========================  =====================  =====================
Run                         all modules (>= 26)    control (>= 14)
==========================  =====================  =====================
``close1`` (release 1.0)    26 of 30, 86.7%        16 of 20, 80%
with the new checks         27 of 30, 90%          17 of 20, 85%
==========================  =====================  =====================

Mutants 16 and 97 still count as survivors in that run, since the
sign-off's own equivalence search did not decide them; their proofs above
are the project's. The bench passes in Verilator with no mutant on
(``--only design,bench``, figures unchanged at 5.76 cycles a vector and 197
cycles of latency).

Open
----

Mutant 0 is not equivalent: it moves a vector to another engine with a
free context, which changes the cycle of its decision by up to seven cycles.
Which engine takes a vector is not specified (specification, section
*Dispatcher*), so no check that follows the specification can tell it
apart, and no equivalence proof can hold either.

Mutants 3, 98 and 99 change no output by the reading above, but each
argument rests on how the engine sequences its passes (a slicing or hand-out
pass is never followed by a pop or a descent before the next load, a
hand-out pass is always at level 0, a node exists only after its parent's
pass), so a proof needs the engine's control rather than a small unit, and
none was made. These three stay survivors. For mutant 97, PDR without the
lemmas had not converged after 15 minutes and was stopped; with them it
proves in about 90 s.

Gate-level
----------

The changed bench and register-file model pass sign-off's gate-level
simulation on the synthesized and the final netlist (``signoff run
signoff/kohuhu_sd.toml --only gatesim``, 24 of 24 items, 954 s).

Release 1.2: checks for mutants 0, 3, 98 and 99
-----------------------------------------------

Each of the four breaks a rule that the specification now states. A first
version of the release 1.2 bench checked each rule on internal signals, in
two modules that it bound into every ``sd_engine`` and into ``sd_dispatch``,
and each mutant, applied by hand to the RTL, failed it (below). Sign-off's
``design`` check then refused that bench, because a bench may not reach
inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed
         fail bench/inside: 2 places where the bench reaches inside the design:
         build/eco2/tb/kohuhu_sd_tb.sv:2237 bind sd_engine,
         build/eco2/tb/kohuhu_sd_tb.sv:2256 bind sd_dispatch

The bound modules were taken out of ``eco/eco2_tb.patch`` again, with the
check that every drop flag is clear from the second cycle of a core reset.
The sign-off's mutation run simulates a flattened copy of the RTL, where
such modules would have had nothing to bind to in any case, so its figures
are those of 1.1 and the four stay open. What a check of each rule at the
ports or in the register-file models would need was not found: each rule
is about an enable or a choice that no port and no register file shows.
The rules and the checks that were tried:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule (specification section)
     - Check
   * - 0
     - a vector goes to the lowest-numbered engine with an empty waiting
       register and a free context (*Dispatcher*)
     - ``ctx_free`` of every engine equals "some context not busy", a free
       context loads the waiting vector at its slot, and the dispatcher's
       choice follows the rule
   * - 3
     - the valid-bit gate opens in exactly the cycles where its context is
       at S0 of a pass that pops or loads or at S7 to S11 of a pass that
       descends (*Modes and test*)
     - the gate enable of every context against those cycles, rebuilt from
       the engine's S0 and S7 signals
   * - 98
     - the factor store is read at S1 of exactly the passes that make a
       child (*Engine pipeline*)
     - both factor register files' read enables at every S1
   * - 99
     - the diagonal cache is written only by a pass that makes a child in a
       running search (*Engine pipeline*)
     - the enable of every context's and level's diagonal gate

Each mutant was applied by hand, as the mutation run describes it, to a copy
of the 1.1 RTL, and ``+test=heap`` and ``+test=workload`` of that first
bench were run in Verilator. For mutant 0 the term of context 0 reads the busy bit of
context 4. Every mutant fails both runs, and the first failing line of the
heap run is:

.. code-block:: text

   [472000] %Error: kohuhu_sd_tb.sv:2145: Assertion failed in
   kohuhu_sd_tb.dut.g_engine[0].u_engine.u_bench_rules: ctx_free 0 with busy
   bits 11111110: an engine has a free context exactly when a context is not
   busy

   [422000] %Error: kohuhu_sd_tb.sv:2176: Assertion failed in
   kohuhu_sd_tb.dut.g_engine[1].u_engine.u_bench_rules.g_rule_context[6]:
   context 6: valid-bit gate enable 0, expected 1 (slot 6, descents of the
   last four cycles 1111)

   [479000] %Error: kohuhu_sd_tb.sv:2151: Assertion failed in
   kohuhu_sd_tb.dut.g_engine[3].u_engine.u_bench_rules: factor store read
   enables 0 1 at S1, expected 0 (only a pass that makes a child reads)

   [766000] %Error: kohuhu_sd_tb.sv:2188: Assertion failed in
   kohuhu_sd_tb.dut.g_engine[0].u_engine.u_bench_rules.g_rule_context[0].g_rule_level[1]:
   context 0: diagonal cache gate of level 1 enable 1, expected 0 (busy 0,
   S2 valid 0)

The same patch adds two drop flag cases on ``heap_fill``. The backpressure
run stalls ``dec_tready`` for 800 cycles with all 64 vectors sent, so that
the flagged searches repeat their final passes, and then lets the beats out
at 20%. The core reset run sends only the 27 searches that drop, with the
port stalled, resets the core once ``DROPS`` reads at least 4, and requires
all 27 to be lost. It then sends all 64 again under new tags, so that a
late decision of a cut search, or a flag carried into the next search of a
context, fails the run. The first version also checked inside the engines
that every drop flag is clear from the second cycle of a core reset, and a
copy of the 1.1 RTL whose flag ignores the reset failed that check. It went
with the bound modules. At the ports that copy passes, because the next
search's load clears the flag before any decision can carry it:

.. code-block:: text

   [1968000] %Error: kohuhu_sd_tb.sv:2155: Assertion failed in
   kohuhu_sd_tb.dut.g_engine[0].u_engine.u_bench_rules: drop flags 01011000
   during a core reset, expected all clear

All twelve runs of the first version passed on the 1.1 RTL (the 1.1
patches with the bench patch) and on the 1.2 RTL, and the final version has
the same stimulus and port checks without the bound modules. Neither case
found a defect in 1.1. On both releases, 20 of the 27 flagged
decisions of the backpressure case were held by ``dec_tready``.
