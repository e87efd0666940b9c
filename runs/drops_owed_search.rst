Owed drops of one heap: model search and heap test
==================================================

Each engine's heap sends one dropped entry a cycle on its ``drop`` output
to the ``DROPS`` counter and owes the rest of a merge's drops. In release
1.1 the owed count is three bits and saturates at seven, so eight merges in
a row that each drop two entries lose one drop (*Kohuhu-SD design review*,
D2). Release 1.2 keeps that count as the low part and adds a count of fours
beside it, so the owed count does not saturate up to 184 (23 open nodes a
search at ``CAP`` 24, eight contexts an engine). We looked for inputs at
the block's ports that make one engine owe more than seven drops, and
wrote a test at the heap's own ports that owes 8 and 184.

Search at the ports
-------------------

The reference model's heap was extended to keep the drops and the
leftovers (entries still carried after level 5) of every pass. The searches
are those of the weak-top channels that model/find_spill_case.py uses for
the spill case, because they spill the most. For every setting the eight
searches with the most drops are put in the eight contexts of one engine,
each started so that its pass with the most drops merges in the cycle after
the previous context's, which is the worst spread the dispatcher can give
them. The owed count of that engine is then run cycle by cycle.

.. code-block:: text

   python3 model/find_owed_case.py --seeds 7000 7039 --caps 24 20 16 --scales 6 2 --snr 0 3 6 10 --jobs 4

.. list-table::
   :header-rows: 1

   * - CAP
     - SCALE
     - Searches
     - Dropping searches
     - Drops
     - Most in a pass
     - Most in a search
     - Most live entries
     - Owed at most
   * - 24
     - 6
     - 51,120
     - 505
     - 1,147
     - 1
     - 7
     - 23
     - 0
   * - 24
     - 2
     - 51,120
     - 365
     - 804
     - 1
     - 7
     - 23
     - 0
   * - 20
     - 6
     - 51,120
     - 80
     - 109
     - 1
     - 3
     - 19
     - 0
   * - 20
     - 2
     - 51,120
     - 50
     - 70
     - 1
     - 3
     - 19
     - 0
   * - 16
     - 6 and 2
     - 102,240
     - 0
     - 0
     - 0
     - 0
     - 15
     - 0

.. code-block:: text

   306720 searches, 1000 dropping searches, 2130 drops, 0 passes with two or more drops,
   1 most drops in a pass, 7 most drops in a search, 1 most leftovers in a pass, 23 most live entries
   largest owed count of one engine: 0 (limit 7), 306720 searches in 61 s

No pass dropped more than one entry, so the drop port sends each drop in
the cycle after its merge and the engine never owes one. The largest owed
count seen is therefore 0, whatever the spread over engines and contexts.

This holds for every input, not only for those searched. A search holds at
most ``CAP - 1`` open nodes, 23 at ``CAP`` 24, so the 31 slots of its heap
are never all valid. A descent without a hole then ends at a free slot, and
with a free slot at level 4 or above both carried entries are placed, while
a free slot at level 5 takes one and leaves one. A descent with a hole
places the first carried entry at the latest at the end of the hole's path
and carries at most one further. So a pass leaves at most one entry for the
spill store, and a pass that extracted from the store or topped up from it
has taken one out first. Every ordinary pass extracts, so the store grows
by at most one a pass and a merge drops at most one entry. The model agrees
(most leftovers in a pass 1, most live entries 23).

The ports therefore cannot reach the case, and no top-level case was added.
The bench's ``DROPS`` check cannot tell release 1.1 from 1.2, because both
count every drop of a search.

Heap test
---------

Two or three drops in one merge need a full heap (31 slots and a full spill
store), which only the heap's own ports can make. The heap testbench takes
``+owed=N`` for a directed run. Every context starts a search and inserts
two entries a pass with no extraction until it holds 35 entries, then makes
``N`` more such passes, each of which leaves two entries for a full store
and drops two. The contexts run in step, so the merges of those passes fall
on consecutive cycles and the owed count grows by one a cycle, to ``8N``.
The contexts then hold without descents until every drop has gone out.

The bench's exact model of the heap counts the entries dropped, as the
specification states them, and the whole heap is compared with the model
before every descent. The test checks ``drop`` in every cycle against the
model's owed count, and at the end that the cycles with ``drop`` asserted
equal the entries dropped and that nothing is still owed. The runs use
``N`` = 1 (owed 8) and ``N`` = 23 (owed 184).

.. code-block:: text

   cd tests/unit/heap
   make drops-owed RTL=<rtl folder>
   make drops-owed-check

``drops-owed-check`` makes the 1.1 and 1.2 sources from the committed
patches (or takes ``ECO1_RTL`` and ``ECO2_RTL``), runs the test on both, and
passes only when it fails on 1.1 and passes on 1.2.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - Release 1.2
   * - ``+owed=1``, entries dropped
     - 56
     - 56
   * - ``+owed=1``, cycles with ``drop``
     - 55
     - 56
   * - ``+owed=23``, entries dropped
     - 408
     - 408
   * - ``+owed=23``, cycles with ``drop``
     - stopped after 20 errors
     - 408
   * - Result
     - fail
     - pass

Release 1.1:

.. code-block:: text

   ERROR cycle 196: drop 0 with 1 drops owed
   heap bench: 56 entries dropped, 55 cycles with drop asserted, 8 drops owed at most, 0 at the end
   ERROR cycle 336: 56 entries dropped but drop asserted in 55 cycles
   ERROR cycle 372: drop 0 with 177 drops owed

Release 1.2:

.. code-block:: text

   heap bench: 56 entries dropped, 56 cycles with drop asserted, 8 drops owed at most, 0 at the end
   heap bench: PASS
   heap bench: 408 entries dropped, 408 cycles with drop asserted, 184 drops owed at most, 0 at the end
   heap bench: PASS
   drops-owed-check: PASS

The 1.0 RTL fails the test in the same way as 1.1, since it counts the
same. The heap bench's earlier runs (``run-1``, ``run-3``, ``run-4``,
``full-3``, ``sink-4`` and the three replays) still pass on the 1.0 RTL,
and ``full-3`` prints the same counts as before the change.

Not checked
-----------

The directed run drops two entries a merge. A merge that drops three (two
leftovers into a full store while the next pass has popped it) is left to
the random full-heap run, which owes at most three (``full-3``, seed 1,
200,000 cycles), so it never comes near the limit either. The test runs
on the 1.2 sources made from the patches, not yet on a 1.2 build folder,
and CI does not run ``drops-owed-check``.
