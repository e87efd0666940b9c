Spill store depth from the reference model
==========================================

The spill store takes the heap entries that a pass's descent cannot place
(specification, section *Heap and spill store*). Its depth ``SPILL_DEPTH`` is
set here from the reference model, so that no entry is dropped over the SNR
range of the workloads at caps 8, 11 and 24. Zero drops needs
``SPILL_DEPTH = 12``; the design uses 4, for the reasons in *Depth chosen*
below, and accepts rare drops.

Workload and method
-------------------

Every vector has its own 4x4 complex Rayleigh channel with unit-variance
entries and 256-QAM symbols, turned into the 8x8 real triangular factor and
rotated vector by a QR with positive diagonal, and quantized to 16 bits with 7
fraction bits. The SNR is the received signal power over the noise power at
one receive antenna. We ran 3,000 vectors at every SNR from 0 to 35 dB at each
cap, with ``SCALE`` 6 and an unbounded spill store, and recorded the largest
occupancy of each search. A search can only drop entries at a depth below its
own unbounded occupancy, and until its first drop it runs exactly as with the
unbounded store, so each vector above a depth was run again at that depth to
count its drops and to see whether its decision changed. A second run put
12,000 vectors at every SNR from 0 to 15 dB, the range with the most spills,
through cap 24 with other seeds.

.. code-block:: text

   python3 model/spill_study.py --vectors 3000 --depths 1 16
   python3 model/spill_study.py --vectors 12000 --snr 0 15 --caps 24 --depths 8 16 --seed 20000

The structural heap and a plain priority queue gave the same decision in
every search, since the unbounded store never drops. Each run also ran 100
vectors at every fifth SNR through every cap from 8 to 24, and no search took
more passes than its cap.

Results
-------

How the searches ended (3,000 vectors a point, five points a row):

===  ======  ========  ======  ======  =========  ==============  ===========  =========
CAP  SNR dB  capped %  leaf %  best %  deepest %  deepest leaf %  saturated %  max spill
===  ======  ========  ======  ======  =========  ==============  ===========  =========
8    0-4     100.0     0.0     100.0   0.0        0.0             3.2          0
8    30-34   100.0     0.0     100.0   0.0        0.0             0.0          0
11   0-4     98.9      1.1     75.5    22.2       1.3             3.1          1
11   10-14   97.3      2.7     63.5    30.5       3.2             0.1          1
11   20-24   95.4      4.6     58.3    32.8       4.3             0.0          1
11   30-34   48.7      51.3    30.4    13.9       4.4             0.0          1
24   0-4     91.6      8.4     66.8    22.2       2.7             3.1          11
24   10-14   75.7      24.3    50.3    18.2       7.2             0.1          9
24   20-24   64.0      36.0    41.8    13.5       8.6             0.0          10
24   30-34   16.0      84.0    10.7    3.5        1.8             0.0          9
===  ======  ========  ======  ======  =========  ==============  ===========  =========

"best" counts searches sliced from the best node (rule 2 of the cap, and every
search at cap 8), "deepest" those sliced from the deepest node and "deepest
leaf" those that returned the deepest leaf (rule 3). Saturated means that some
metric of the search reached ``MAX``. Even at cap 24 most searches below
about 25 dB reach the cap.

Drops at cap 24 for each depth, as drops in so many searches. The second run
only tried depths from 8 up. Caps 8 and 11 never drop at depth 1 or more.

===========  ================  ================  =================
SPILL_DEPTH  0-35 dB run       0-15 dB run       decisions changed
===========  ================  ================  =================
1            17,179 in 10,002  not run           2
2            7,174 in 4,026    not run           1
4            1,391 in 761      not run           0
8            46 in 33          99 in 77          0
10           4 in 4            3 in 3            0
11           0                 0                 0
12           0                 0                 0
===========  ================  ================  =================

Lines from the two runs:

.. code-block:: text

   CAP 8: max spill occupancy 0, max passes 8, max entries in heap and spill 0, max heap entries 0
   CAP 11: max spill occupancy 1, max passes 11, max entries in heap and spill 10, max heap entries 10
   CAP 24: max spill occupancy 11, max passes 24, max entries in heap and spill 23, max heap entries 23
   every CAP from 8 to 24: no search took more passes than CAP
   324000 searches in 244 s

   CAP 24: max spill occupancy 11, max passes 24, max entries in heap and spill 23, max heap entries 23
   192000 searches in 262 s

The store reached 11 entries at cap 24 at several SNRs between 0 and 14 dB
and never more, so 11 is the smallest depth without drops. Because that depth
was filled, one entry of margin is added, which gives 12. The longest search
took exactly ``CAP`` passes at every cap (24 passes at cap 24), and the heap
and the spill store together never held more than 23 entries, within the 24 of
the specification.

Why the store fills
-------------------

The spill store fills because the descent that follows an extraction from
the heap root goes wherever the hole goes, which is down the chain of smaller
children, and not toward the free slots. When the two new entries of the pass
are larger than every entry on that chain, the first is placed at the level-5
end of the chain and the second spills, even with half of the heap free. A
spilled entry comes back only when it is the smallest open node or when a pass
makes a single entry and takes it as the top-up, and a pass makes a single
entry only once all sixteen siblings of a node have been visited. Spilled
entries are mostly large, so they stay until the search ends.

Dropped entries are the largest in the store and are hardly ever expanded
within the cap. In the 108,000 cap-24 searches of the first run, two decisions changed at
depth 1, one at depth 2 and none from depth 3 up.

Not checked
-----------

Only independent Rayleigh channels were run, with ``SCALE`` 6 and one
fixed-point format. The depth is a statistical result: 11 entries were seen in
300,000 searches at cap 24 and 12 were not, which bounds the drop rate only
roughly, so the ``DROPS`` counter stays useful in the field. Caps other than
8, 11 and 24 were only checked for the pass limit, not for occupancy.

Depth chosen
------------

The RTL and the model use ``SPILL_DEPTH = 4``. A sorted store of 12 entries
takes 384 flops a context, 12,288 flops over 32 contexts, with an insertion
multiplexer on each, against 4,096 at depth 4. That is about 16,000 more cells
in a design whose first estimate was 82,000 and whose trial netlist already
passes 100,000, close to what the sign-off run fits on this machine. At depth
4, 761 of the 108,000 cap-24 searches of the first run dropped at least one
entry (0.7%), and none of them changed its decision, because the dropped
entries are the largest open nodes and are almost never reached within the
cap. The drops are counted in ``DROPS``.

This leaves the plan's rule that the model must show zero drops open. It is
listed with its figure in the release notes (``doc/releases.rst``). The case folders are generated at depth
4, with each vector's drop count in ``drops_capCC_scaleS.hex``, and
``heap_fill`` is chosen by the occupancy of an unbounded store, so that it
overflows the store (63 drops in 64 vectors) and exercises the drop path and
the counter.

Spill store use in the testbench
--------------------------------

The earlier case folders put entries into the spill store (298 in
``heap_fill`` alone), but none of their searches takes one back. The model
counts both for each search (``extracted`` and ``topped_up`` of a decision,
beside ``spilled`` and ``drops``), and both are 0 over all of those folders. An
entry comes back when it is again the smallest open node (extraction) or when
a pass makes a single new entry (top-up). A single new entry means that the
node used up its sixteen siblings, so the earliest top-up is at pass 17, when
the level-7 siblings run out, and at most seven passes are left after it.

``model/find_spill_case.py`` searches for both. It takes 300 channels a seed,
keeps those whose ``R(7,7)`` is 50 or less, so that the level-7 siblings stay
the smallest nodes for longer, and runs 30 vectors on each at 0, 3, 6 and
10 dB at the design's depth of 4. For every search that takes an entry back
it also runs the same search with no spill store (depth 0, every spilled
entry dropped) and, for a top-up, with a heap that leaves the top-up out.
The runs below are from the work tree on 4e51755 with the finder added.

.. code-block:: text

   python3 model/find_spill_case.py --seeds 6000 6299
   python3 model/find_spill_case.py --seeds 6300 6399 --scales 0 5 10 15
   python3 model/find_spill_case.py --seeds 6400 6899 --scales 0
   python3 model/find_spill_case.py --seeds 7000 7019 --top-diagonal 32767 --snr 0 5 10 15 20 25 30 35
   python3 model/find_spill_case.py --seeds 6000 6049 --caps 11 16 20

Searches that use the store, by setting. "Changed" counts the searches whose
decision differs from that of a search without the store. The fourth row takes
every channel over 0 to 35 dB.

===  =====  =========  =========  ===========  ==========  =========  =======
CAP  SCALE  searches   spilling   extracting   topping up  dropping   changed
===  =====  =========  =========  ===========  ==========  =========  =======
24   6      390,960    82,239     100          7           3,791      67
24   0      785,190    116,531    112          71          3,484      76
24   5, 10  266,400    57,350     85           7           2,833      59
24   6      180,000    42,948     49           1           1,276      32
24   15     133,200    35,027     40           3           2,328      28
20   6      66,000     5,046      1            0           110        1
16   6      66,000     1,128      0            0           0          0
11   6      66,000     10         0            0           0          0
===  =====  =========  =========  ===========  ==========  =========  =======

Extraction from the store is rare but reaches the decision: about two thirds
of the extracting searches decide otherwise without the store. Top-ups are
rarer still, 89 in 1.95 million searches, and not one of them changed the
decision or the drop count against the heap without the top-up. We take this
to be because, after pass 17, too few ordinary passes are left for the entry
to be extracted or for the store to overflow. Caps below 20 hardly spill.

The ``spill`` case (``model/gen_cases.py``, 20 vectors at cap 24 and
``SCALE`` 6) takes 16 of these channels, seven with a top-up and nine with an
extraction that changes the decision, and every vector on them that tops up,
extracts, or drops without taking back:

=====  =======================================================
Tags   Searches
=====  =======================================================
0-6    one top-up each, decision as without the store
7-15   an extraction, 10 in all, decision differs without it
16-19  the store overflows, nothing taken back
=====  =======================================================

Together they put 119 entries into the store, extract 10, top up 7 and drop
53. The case also holds ``nospill_cap24_scale6.hex``, the decisions of the same
searches with no store.

The ``heap`` run of the testbench sends the case after ``leaf_quick``. The
bench sees only the ports, since the sign-off rules keep it out of the
design's hierarchy, so occupancy cannot be asserted directly. Instead it
checks every decision against the expected file and ``DROPS`` against the
drop file as for the other cases, and marks the tags whose expected decision
differs from the one without the store. A marked tag that returns the
no-store decision fails, and so does a case with no marked tag.

=======================================  ======  =====
Run                                      before  after
=======================================  ======  =====
extractions from the store, all runs     0       10
top-ups, all runs                        0       7
decisions that need the store            0       9
=======================================  ======  =====

The sign-off bench check (``signoff run signoff/kohuhu_sd.toml --only bench``)
passed all twelve runs in Verilator, and the ``heap`` run also passed in the
simulator. From the ``heap`` log:

.. code-block:: text

   spill store: 9 of 20 decisions differ from a search without it
   summary: test heap, 2520 core cycles, 192 vectors and 192 decisions seen, 0 lost to resets, 0 errors
   BENCH PASS

Two copies of the RTL, outside the repository, show what the run can see in
the simulator. With the spill head kept out of the extraction (``use_head``
tied low in ``sd_heap``), the ``heap`` run fails at the marked tags and on
``DROPS``. With the top-up removed (``other_valid`` and ``topup`` without the
spill head), all twelve runs still pass. The top-up path is therefore run but
not checked by the testbench, and none of the 89 top-ups that the model found
would check it.
