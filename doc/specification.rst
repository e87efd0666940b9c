Kohuhu-SD specification
=======================

Kohuhu-SD is a best-first sphere detector for four-layer 256-QAM MIMO. The QR
block upstream turns each 4x4 complex channel into an 8x8 real upper
triangular factor ``R`` and rotates each received vector into ``y``, so that
detection becomes a search over an eight-level real tree with sixteen
branches (16-PAM) at each level. Each search engine walks that tree
best-first: it always expands the open node with the smallest partial
distance, generating the node's best child and its next sibling in
Schnorr-Euchner order, and stops at the first leaf. A cap on the number of
expansions bounds the work, and a search that reaches the cap completes by
slicing. The block is one flat partition in ASAP7 on a seven-metal stack,
clocked at 1.15 GHz.

The child-expansion arithmetic (parent metric plus the squared residual) and
the argument that low-ranked candidates can be dropped with little loss follow
*Design Methodology for Voltage-Overscaled Ultra-Low-Power Systems*, section IV
(Case Study: Error-Resilient K-Best Decoder). The timing-error registers in
that paper and in *iRazor: Current-Based Error Detection and Correction Scheme
for PVT Variation in 40-nm ARM Cortex-R4 Processor* are background only,
since the ASAP7 library has no such cells.

Ports, registers and everything visible outside the block are in
*Kohuhu-SD interface*. This page explains how the block works inside and
gives every number that the reference model and the testbench rely on.

Block diagram
-------------

.. code-block:: text

                 +-------------+   broadcast rows (128 b)   +-----------+
   fct_* ------->|             |=========+=========+=======>| engine 0  |--+
                 | sd_dispatch |         |         |        +-----------+  |
   vec_* ------->|             |----+    v         v        | engine 1  |--+
                 +-------------+    |  engine 2  engine 3   +-----------+  |
                        ^           |  (register slice east)               |
                        |           +--> waiting-vector registers          v
                 +-------------+                                   +-----------+
   h*  <-------->|  sd_regs    |  cap, scale, enable, counters     | sd_egress |--> dec_*
   (fab_clk)     +-------------+                                   +-----------+

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sd_dispatch``
     - Both input streams, bundle valid bits and in-use counts, the factor
       broadcast, and the engines' waiting-vector registers
   * - ``sd_engine`` (x ``NUM_ENGINES``)
     - Eight search contexts on one eight-stage expansion loop
   * - ``sd_cancel``
     - Interference cancellation, the seven-term multiply-add
   * - ``sd_enumerate``
     - Slicer, Schnorr-Euchner sibling order, residuals, squares and metrics
   * - ``sd_heap``
     - Bounded min-heap and spill store for each context
   * - ``sd_node_store``
     - Node records in two 128x64 SRAMs
   * - ``sd_factor_store``
     - Sixteen bundles of factor rows in two 128x64 SRAMs
   * - ``sd_egress``
     - Decisions from all engines in completion order onto ``dec_*``
   * - ``sd_regs``
     - AHB-Lite registers on ``fab_clk`` and both crossings
   * - ``sd_reset``
     - Reset synchronizer and port gating for one domain
   * - wrappers
     - ``sd_sram_128x64``, ``sd_sram_64x64``, ``sd_clock_gate``, ``sd_sync``

``NUM_ENGINES`` is 4 (range 2 to 5). The first synthesis gave 103,477 cells
at four engines, 26% over the estimate of 82,000 and under the machine's
limit of about 110,000, so the count stays at four and the estimate is
corrected (run record *Engine count from the first synthesis*). No module
other than the wrappers names a library cell or a macro.

Numbers and formats
-------------------

All arithmetic is on two's complement integers. The tree has levels 7 (top)
down to 0 (leaves). The search is always done on the real model

.. math::

   \|y - R s\|^2 = \sum_i \Big( y_i - \sum_{j \ge i} R_{ij} s_j \Big)^2

with ``R`` upper triangular. A node at level ``l`` has fixed symbols at levels
``l`` to 7. The tree root is a virtual node at level 8 with no symbols.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - ``R(i,j)``, ``y(i)``
     - signed 16 bit
     - ``R(i,j)`` for ``j < i`` is ignored. Diagonal entries must be positive.
   * - symbol index ``k``
     - 4 bit
     - value ``v(k) = 2k - 15``
   * - ``b`` (cancelled receive value)
     - signed 23 bit
     - exact, no overflow is possible
   * - residual ``e``
     - signed 24 bit
     - exact
   * - squared residual ``a``
     - 30 bit
     - ``min(|e|, 32767)^2 >> SCALE``
   * - metric ``M``
     - unsigned 20 bit
     - saturates at ``MAX = 2^20 - 1``
   * - ``SCALE``
     - 4 bit
     - right shift, 0 to 15
   * - ``CAP``
     - 5 bit
     - 8 to 24 passes

For a node at level ``l`` with parent symbols fixed, the cancelled value for
its level is

.. math::

   b_l = y_l - \sum_{j = l+1}^{7} R(l,j)\, v(k_j)

which is at most seven terms (level 0). Its own residual is
``e = b_l - R(l,l) v(k_l)``.

Slicing. The best symbol at level ``l`` is the number of thresholds that
``b_l`` reaches, ``k = #{ m in -7..7 : b_l >= 2 m R(l,l) }``, so a value that
falls exactly on a decision boundary takes the upper symbol, and values beyond
the constellation take index 0 or 15. No divider is needed.

Schnorr-Euchner order. At each level the symbols are visited in order of
growing distance from ``b_l / R(l,l)``: the sliced index ``k0`` first, then
alternately one step up and one step down, starting up when the sliced
residual is zero or positive (``e >= 0``) and down when it is negative. Once
one side reaches index 0 or 15, the rest come from the other side. Because
the visited set is always a run of indices ``lo..hi`` around ``k0``, the
next sibling of a node with index ``k`` follows from ``k0``, the first
direction and ``k`` alone:

* with ``k = k0``: ``lo = hi = k0``, and the next step goes in the first
  direction if that side has room;
* with ``k = k0 + m`` above (``m >= 1``): ``hi = k``, and ``lo = max(0, k0 - m
  + 1)`` if the first direction is up, ``max(0, k0 - m)`` if it is down; the
  next step goes down;
* with ``k = k0 - m`` below: ``lo = k``, and ``hi = min(15, k0 + m)`` if the
  first direction is up, ``min(15, k0 + m - 1)`` if it is down; the next step
  goes up;
* a step goes to ``lo - 1`` or ``hi + 1``; if its side has no room
  (``lo = 0`` or ``hi = 15``) it goes to the other side instead, and there is
  no sibling once ``lo = 0`` and ``hi = 15``.

For example, with ``k0 = 14`` and the first direction up, the order is 14,
15, 13, 12, 11 and so on down to 0.

The squared residual never decreases along this order, which the sibling
metric below depends on.

Metrics. A child of a node with metric ``M`` gets

.. math::

   M_{child} = \min(MAX,\; M + a_{child})

where ``a`` is the clamped, scaled square defined in the table. The tree root
has metric 0. A sibling's metric is recovered from the node's own metric
without storing the parent's:

.. math::

   M_{sibling} = \min(MAX,\; M + a_{sibling} - a_{own})

This equals ``min(MAX, M_parent + a_sibling)`` exactly, also under
saturation, because ``a_sibling >= a_own`` and a saturated node can only have
saturated siblings.

Search
------

Heap entries. Every open node is one 32-bit heap entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:12
     - metric ``M``
   * - 11:9
     - level ``l`` (0 to 7)
   * - 8:4
     - record index ``r``
   * - 3:0
     - symbol index ``k`` at the node's own level

Entries are ordered by the key ``{M, r}`` (25 bits, metric first). Record
indices are unique among live entries, so no two keys are equal and the order
of extraction is the same for any correct priority queue. The reference
model relies on this.

Records. A node record holds what the entry has no room for:

.. list-table::
   :header-rows: 1

   * - Memory
     - Bits
     - Field
   * - path (``u_sram_path``)
     - 31:0
     - symbol indices of levels 7 to ``l+1``, level ``j`` in bits ``4j+3:4j``;
       other levels 0
   * - residual (``u_sram_resid``)
     - 22:0
     - ``b_l``
   * -
     - 26:23
     - sliced index ``k0`` at level ``l``
   * -
     - 27
     - first direction (1 up)
   * -
     - 31:28
     - 0

A node and its later siblings share one record, since they differ only in
the symbol that the entry carries. A record is written when a child is
created, and every pass creates at most one child, so a search never needs
more records than passes. Records are therefore allocated in pass order (the
child created in pass ``t`` gets record ``t - 1``) and are never freed within
a search. With at most 24 passes, 32 records a context cannot run out, and
the deepest node's record can never be reused.

Passes. Pass 1 expands the tree root: its child is the best symbol at level
7, with ``b_7 = y_7``, and it has no sibling. Every later pass extracts the
smallest entry (the heap root or the spill store's head, whichever is
smaller) and expands it into up to two new entries: its best child (one
level down, a new record) and its next sibling (same level, same record, next
index in Schnorr-Euchner order). The child of a level-1 node is a leaf (level
0). A pass that extracts a leaf ends the search with that leaf.

The cap. Let ``t`` be the pass number and ``L = CAP - t + 1`` the passes left,
this one included. Each context keeps its deepest node so far (the first node
created at the smallest level; the tree root counts as level 8, and a leaf
counts). Slicing from a node at level ``l >= 1`` takes ``l`` passes: each
takes the current node's best child only, and the pass that makes the leaf
ends the search. At the start of a pass, in this order:

#. if the smallest entry is a leaf, the search ends with it (cap flag 0);
#. else if ``L`` equals the smallest entry's level, slicing starts from it;
#. else if ``L`` equals ``max(l_deep, 1)``, the search completes from the
   deepest node: by slicing from it if it is not a leaf, or, with one pass
   left, by returning the deepest leaf;
#. otherwise the pass is an ordinary expansion.

In cases 2 and 3 the cap flag is set. Passes left fall by one a pass and the
deepest level by at most one, so ``L - max(l_deep, 1)`` falls by zero or one
a pass and case 3 cannot be stepped over. Every search therefore ends within
``CAP`` passes. With ``CAP = 8`` every search is a pure slice from the root
with the cap flag set. Passes that slice or end the search write nothing to
the heap or the spill store after extraction.

Decision. The decision is the leaf's path: its eight indices, packed as the
interface gives, its metric, the vector's tag, the cap flag and, from
release 1.1, the drop flag (below).

Heap and spill store
--------------------

Each context has a heap of 31 slots, numbered 1 to 31 as a binary heap (the
children of slot ``h`` are ``2h`` and ``2h+1``), and a spill store of
``SPILL_DEPTH`` entries kept sorted, smallest first. Slots 1 to 7 (levels 1
to 3) are flops. Slots 8 to 15 (level 4) live in ``u_sram_l4`` and slots 16 to
31 (level 5) in ``u_sram_l5``, one sibling pair a word. Valid bits for all 31
slots are flops. The valid slots always form a subtree that contains the
root, so a free slot has no valid descendant.

One pass changes the heap along a single path from the root, the descent.
Its inputs are whether the root was extracted (a hole at the root) and a
sorted carry list ``C`` of at most two entries: the new entries of the pass,
topped up to two with the spill store's head when the pass made only one. At
each slot ``h`` on the path, from level 1 down:

* With a hole at ``h``: the smallest of ``C``'s head and the valid children of
  ``h`` fills ``h``. If a child wins, it moves up and the hole moves to it.
  If ``C``'s head wins it is placed, and the descent carries on without a
  hole. If ``C`` is empty and no child is valid, the slot becomes free and the
  descent ends.
* Without a hole, if ``h`` is free, ``C``'s head is placed there. If ``h`` is
  valid and ``C``'s head is smaller than it, they swap, and the displaced
  entry joins ``C`` in order.
* Without a hole the path goes on to the child whose subtree has more free
  slots, the left one on a tie.

Entries still in ``C`` after level 5 go to the spill store. If the spill
store would then hold more than ``SPILL_DEPTH`` entries, the largest of them
is dropped and counted in ``DROPS``.

Each step places an entry only at a slot whose parent is smaller, so the heap
order always holds, and the extraction at the start of a pass (the smaller
of the root and the spill head) always returns the smallest open node. The
descent touches one level-4 pair word and one level-5 pair word, so each of
the two heap SRAMs sees exactly one read and one write for each context and
pass. A pass whose extraction came from the spill store leaves the root in
place and starts its descent without a hole.

The top-up takes the spill head that is left after the extraction, so a
pass that extracted from the spill store tops up with the next entry. When
two entries spill into a full store, the two largest are dropped and both are
counted.

A search holds at most 23 open nodes at cap 24 (one out and up to two in a
pass), well within 31 slots, but the spill store still fills. After an
extraction from the root the descent follows the hole down the chain of
smaller children, not toward free slots, and when both new entries are larger
than that whole chain (which is common, since both derive from the smallest
node) the first is placed at the chain's level-5 end and the second spills.
Spilled entries are the largest open nodes and come back only when they
become the smallest or through the top-up. The reference model sets the depth
(run record *Spill store depth from the reference model*): zero drops over
0 to 35 dB at caps 8, 11 and 24 needs 12 entries, and the design uses
``SPILL_DEPTH = 4`` to save about 16,000 cells. At depth 4, 0.7% of cap-24
searches drop an entry and none of the 108,000 searches studied changed its
decision.

Drop flag
~~~~~~~~~

Release 1.1 adds one bit to each decision, ``dec_tuser[29]``, set when the
search dropped at least one heap entry. The demapper can then weight those
decisions as it weights capped ones. Each context of the heap has a flag
flop. The load of a new search at S0 clears it, as does a core reset, and a
drop sets it. The flag is never read by the search itself.

Drops happen only in the S11 merge, and the heap's drop register shows them
one cycle later, at S12. A merge that drops leaves the drop register set
with no fewer drops still owed than the cycle before (the register passes
one drop a cycle and owes the rest), and a cycle without a new drop lowers
the owed count by one. The flag of the S12 context is set on exactly that
condition, so the flag logic reads only registers and puts no load on the
merge, which is the engine's longest path. The flag flops run on the
free-running clock, as the heap's S8 to S11 registers do, because no gate of
the context is open at S12.

Only ordinary passes and the root pass descend. A search's last descent is
at the latest the one of the pass before its final pass (earlier for a
search that slices, none at ``CAP`` 8), so with the final pass starting at
``T`` its last S12 is at ``T + 4`` at the latest, and the final pass, which
does not descend, brings none at ``T + 12``. At S7 (``T + 7``) the engine
copies the flag of the context into the decision register, beside the cap
flag, and the egress carries it to ``dec_tuser[29]``. A decision that waits
for the decision register repeats its final pass, and no descent comes
between, so the flag that it carries is the one of the whole search. The
next search of the context loads at ``T + 8`` at the earliest, one cycle
after the copy, so no flag is carried from one search to the next.

The flag is added to the frozen 1.0 layout as a functional ECO: 32 flag
flops, three flops a heap for the owed count of the last cycle, four
decision-register bits and two output-buffer bits, with their logic.

Owed drops
~~~~~~~~~~

A merge drops at most two entries. When the same context's next pass has
taken the spill head, that entry is already out of the stored ones, so at
most three stored entries and two left over from level 5 meet room for
three. Otherwise at most four and two meet room for four. The heap's drop
register passes one drop a cycle to ``DROPS``, and the rest are owed and
passed in the cycles that follow. Up to release 1.1 the owed count was three
bits that saturated at 7, so a burst of merges that owed more than seven
drops lost some of them. From release 1.2 every owed drop is passed.

The count needs a bound. Let ``d(u)`` be the drops of the merge in cycle
``u``. The owed count after cycle ``t`` is the largest excess, over the
windows of cycles that end at ``t``, of the window's drops over its length.
Each cycle holds the merge of one pass at most, so a window of ``W`` cycles
holds at most ``W`` passes. A pass takes out one open node and adds at most
two, so the drops of a context's passes in a window are at most the number of
those passes plus the open nodes that the context held at the window's start
(a new search starts with none, and a load discards the old ones without a
drop). At ``CAP`` 24 a search holds at most 23 open nodes, so a window of
``W`` cycles drops at most ``W + 8 x 23`` entries, and the owed count never
exceeds 184.

For a metal-only change the 1.1 adder and its saturation stay, and the count
is split into the three-bit low count ``drops_owed_q`` and a six-bit count of
fours ``drops_owed_fours``: owed = ``drops_owed_q + 4 x drops_owed_fours``,
which keeps every count up to 256 (at 257 the count of fours would pass 63
and wrap). The adder reads the low count less 4 when it is 5 to 7, and the
count of fours rises by one in the same cycle. It reads 4 when the low count
is 0 and the count of fours is not, which then falls by one. Otherwise it
reads the low count as it is. The adder then sees at most 4 owed and 2 new
drops, so its result stays within 7 and never saturates (as it would with 3
new drops). For example, with 6 owed and a merge that drops two, the adder
reads 2 and the count of fours becomes 1, and the next cycle holds 3 plus one
four, which is 7 owed after one drop was passed.

A merge that drops shows one cycle later as the drop register set with the
owed count changed by 0 or +1 (by up to +2 for a drop count of three, which
the merge never gives), against -1 in a cycle without a new drop. A four
handed between the two counts does not change the low count modulo 4, so the
flag of the S12 context is set when the drop register is set and the low
count's two low bits did not fall by exactly one from the cycle before.

In the 1.1 layout the change takes spare cells alone, in metal: in each of
the four heaps, six spare scan flops hold the count of fours, on a
free-running leaf of ``core_clk`` and spliced into the scan chains, and 73
spare gates make its logic, the adder's new input and the flag's new drop
event. The copy of the owed count of the last cycle keeps only the two bits
that the event reads, so the third flop of 1.1 gets its data pin tied low and
holds 0, and the 1.1 gates of the old drop event keep their places with their
outputs open. The ``DROPS`` counter itself is unchanged and still adds one
drop an engine a cycle.

No input at the ports makes a merge drop more than one entry. A search holds
at most 23 open nodes at ``CAP`` 24, so the 31 heap slots are never all full
and a pass leaves at most one entry after level 5 (run record *Owed drops of
one heap: model search and heap test*). No engine then owes a drop, and the
undercount of 1.1 cannot be reached from the ports. The heap's unit testbench
drives its ports with eight contexts that each drop two entries a merge,
owing 8 and 184 drops, and checks that every drop is passed.

Engine pipeline
---------------

Each engine has eight contexts. Context ``c`` starts a pass on every cycle
``T`` with ``T mod 8 = c``, and the same context starts its next pass at
``T + 8``. The loop from extraction (S0) to the root write (S7) is exactly
eight cycles. The rest of the descent (S8 to S11) falls in the same
context's next S0 to S3, which read only the root, the spill store and the
node store.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - Choose the entry: heap root or spill head, slicing node or deepest
       node, or the tree root for pass 1. Apply the cap rule. Read the node
       store at the entry's record.
   * - S1
     - Record out. Read the factor row of the child level ``l - 1`` from the
       factor store. Diagonal ``R(l,l)`` from the context's cache.
   * - S2
     - Factor row out, written into the diagonal cache. Seven partial
       products and the first carry-save levels. Next sibling index, own and
       sibling residuals.
   * - S3
     - End of the adder tree, ``b`` for the child level. Squares of the own
       and sibling residuals.
   * - S4
     - Slice ``b`` against ``2m R(l-1,l-1)``. Child residual. Write the
       child's record.
   * - S5
     - Square of the child residual.
   * - S6
     - Scale, add and saturate the child and sibling metrics. Update the
       deepest node and the slicing node.
   * - S7
     - Order the new entries, three-way compare at the root, write the root.
       A pass that ends the search hands its decision to the engine's
       decision register here.
   * - S8
     - Level 2 of the descent. Read the level-4 pair word.
   * - S9
     - Level 3 of the descent. Read the level-5 pair word.
   * - S10
     - Level 4 of the descent.
   * - S11
     - Level 5 of the descent, write both pair words, spill what is left.

The figures of each stage (the worst placed path at the slow corner) are
kept in the run records. A stage that misses the cycle is split in the RTL,
never made multicycle.

Contexts and vectors. A free context loads the engine's waiting-vector
register (``y``, tag, bundle, cap and scale) at S0 of its next slot and runs
pass 1 in that same slot. A search completes when its final pass (the one
that delivers the decision) reaches S7 for the first time. Each engine keeps
its completed searches that still hold their decisions in a completion queue
of up to eight contexts, oldest first. At S7 of a final pass the decision
moves into the engine's one-entry decision register if the register is
empty and the queue is empty or has this context at its head. The context
is then free, and its next slot can start the next vector. Otherwise the
context joins the queue at its first final pass, stays busy, and repeats
its final pass every eight cycles, which does not count against the cap,
until it is at the head and the register is empty. For a search that ends
by slicing, the first final pass stores the leaf as the slicing node at S6,
so every repeat is a hand-out of that leaf and reads no factor row. The
engine's decisions therefore enter its register in completion order.

Only a pass that makes a child uses the factor row, so the factor store is
read at S1 (at S0 in release 2.0) of exactly those passes, and never for a hand-out pass (the one
that extracts the leaf) or an idle slot. In the same way a context's diagonal
cache is written at S2 only by a pass that makes a child in a running search,
never while the context is idle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words used
     - Content
     - Port use per pass
   * - ``u_factor_store/u_sram_lo``, ``u_sram_hi``
     - ``fakeregfile_128x64``
     - 128
     - bundle x row (address ``{bundle, row}``), columns 0-3 and 4-7
     - one read at S1; writes come only from the broadcast
   * - ``u_node_store/u_sram_path``, ``u_sram_resid``
     - ``fakeregfile_128x64``
     - 128
     - 32 records a context, two a word (address ``{context, r[4:1]}``,
       half ``r[0]``), written with the bit mask
     - one read at S0, one write at S4
   * - ``u_heap/u_sram_l4``
     - ``fakeregfile_64x64``
     - 32
     - level-4 pairs (address ``{context, pair}``)
     - one read at S8, one write at S11
   * - ``u_heap/u_sram_l5``
     - ``fakeregfile_64x64``
     - 64
     - level-5 pairs (address ``{context, pair}``)
     - one read at S9, one write at S11

That is six macros an engine and 24 at four engines. All macros sit behind
``sd_sram_128x64`` and ``sd_sram_64x64``. The macros' read data appears
after the clock edge that takes the address and stays until the next read.
The fakeregfile Liberty has a typical view only, with 218 ps from clock to
data and 50 ps of setup and hold, so every path through a macro carries a
10% derate in timing.

Dispatcher
----------

Factor framing. A bundle is eight beats, rows 0 to 7 in order, with
``fct_tlast`` on row 7 only. The dispatcher counts beats from the first beat
after reset or after the end of the previous bundle. A bundle becomes valid
only when its eighth beat carries ``fct_tlast`` and every beat had the same
index. A framing error discards the bundle being assembled, is counted in
``FRAMING``, and the dispatcher resynchronizes at once:

* ``fct_tlast`` on rows 0 to 6: the bundle is discarded, and the next beat is
  row 0;
* an index change on rows 1 to 7: the bundle is discarded, and the beat with
  the new index is row 0 of a new bundle;
* no ``fct_tlast`` on row 7: the bundle is discarded, and the next beat is
  row 0.

A row 0 that carries ``fct_tlast`` is discarded at once, without waiting for
the searches of its bundle, and leaves that bundle's valid bit and rows as
they were. No vector waits for it. An index change is taken before the other
rules. The beat with the new index becomes row 0 of a new bundle, so if it
also carries ``fct_tlast``, that bundle is discarded as well and ``FRAMING``
counts two.

A core reset that cuts a bundle leaves at most seven of its beats, which
arrive with ``fct_tlast`` too early and are discarded by the first rule.
The first complete bundle after a reset is always accepted.

Broadcast. Every accepted row is written to the factor store of every engine
through a register slice at each engine (two for the east engines), gated
by its own clock gate that the broadcast valid opens, so an idle engine still
receives every bundle. The loop never uses the factor store's write port.
A bundle's valid bit is set once its last row has been written into every
engine's factor store.

Resource rules. Each of the 16 bundles has a valid bit and an in-use count
(vectors accepted for that bundle whose searches have not completed). The
count falls in the cycle after the completion, because a completed search
reads no factor row again, so a rewrite does not wait for completed
searches whose decisions the egress holds back. Vectors already parked in
waiting-vector registers count too. When every context of their engines
holds a completed search and ``dec_tready`` stays low, they start only once
the consumer takes decisions, and a rewrite of their bundle waits as long.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - First row of a bundle whose in-use count is not zero
     - The row waits until the count reaches zero.
   * - A first row is waiting for bundle ``b``
     - New vectors for ``b`` wait too, so the searches in progress drain and
       the rewrite starts within one search time, or two when vectors wait
       in the waiting-vector registers for busy contexts.
   * - First row of a rewrite accepted
     - The bundle's valid bit clears in that cycle, so a vector for that
       bundle in the same cycle waits.
   * - Vector whose bundle is not valid
     - Waits at the head of the vector stream.
   * - Vector accepted
     - It keeps the factors, ``CAP`` and ``SCALE`` that stand in that cycle
       for its whole search.

A waiting row or vector holds only its own stream. The factor stream waits
only for searches that are already running, which always end, and for
vectors parked in waiting-vector registers, which start once contexts free,
at the latest when the consumer takes decisions. The vector stream waits
only for a bundle that the factor stream delivers, so neither stream can
deadlock the other.

A vector goes to the lowest-numbered engine whose waiting-vector register is
empty and that has two free contexts (contexts that run no search), else to
the lowest-numbered one with an empty register and one free context, so that
a burst is spread over the engines. A register that is loaded in that cycle
counts as full. A full waiting-vector register
claims one free context of its engine, so an engine with a full register
has an unclaimed free context only if two are free. While no engine has
both an empty register and a free context but some engine still has an
unclaimed free context, the vector waits in the input buffer until that
engine's register has emptied. Only when every free
context is claimed does the vector go to the lowest-numbered engine whose
register is empty, so that it starts as soon as a context of that engine
frees and throughput at the cap is kept. A vector with a free context
therefore never waits for a search to end. Decisions leave in completion
order and carry the tag.

For example, 26 vectors that run to the cap on 26 consecutive cycles into
four idle engines fill the 32 contexts without waiting for a search: the
vectors that find the four registers full wait in the input buffer, which
holds the vector stream for a few cycles, and each decision comes within
the latency bound.

Egress
------

Each engine has one decision register. The egress keeps an order queue of
engine numbers, one entry for every completed search whose decision has not
yet left its engine's register, appended in the cycle after each completion
(completions in the same cycle in engine order). It holds up to nine entries
an engine (eight contexts and the register), 36 at four engines. The head
entry's engine loads its register in its own completion order, so once that
register is valid it holds the oldest decision in the block, and the egress
moves it to the two-entry output buffer whose first entry drives ``dec_*``.
Decisions thus leave in the order in which their searches completed, and a
decision leaves behind only decisions that completed before it, however
slow the consumer is.

The output holds its beat until ``dec_tready``. Long backpressure fills the
decision registers and then the completion queues, whose contexts repeat
their final passes and stop taking new vectors, and the vector stream then
waits.

Throughput and latency
----------------------

At the cap, every search takes 24 passes of 8 cycles. Each engine's eight
contexts then finish eight vectors every 192 cycles, one every 24 cycles,
and four engines accept one vector every 6 cycles. The testbench's workload
run measures this as ``cycles_per_vector``.

The latency bound holds without contention, that is with a context free for
the vector, no vector ahead of it in the input buffer and its bundle valid,
and with no other decision ahead of its own at the egress and ``dec_tready``
high. The latency from the vector beat to its decision beat is then at most
up to 7 cycles in the input buffer while the waiting-vector register of an
engine with an unclaimed free context empties, 2 cycles into that register,
up to 7 to the context's slot, 23 passes and 8 stages of the last pass (192
cycles), and 3 cycles through the decision register and the egress: 211
cycles against the specification's 216 (183.6 ns at 870 ps, 168.8 ns at
800 ps). The most seen in 300 random runs was 210. Releases 1.0 to 1.3 and
2.0, which park such a vector in any empty waiting-vector register instead,
have no input-buffer wait and a bound of 204.

Registers and crossings
-----------------------

The registers live in ``sd_regs`` on ``fab_clk``; their map is in *Kohuhu-SD
interface*. The read-write registers (``CTRL``, ``CAP``, ``SCALE``) are held
on the fabric side and copied into the core domain as one set by a
four-phase request-acknowledge handshake, so the core always applies all
three together, and the enable never opens the inputs ahead of the cap and
scaling that go with it. Core-domain state (``STATUS``'s core fields and the
counters) is read through a snapshot taken in one core cycle on request, by a
second four-phase handshake, while the AHB transfer waits.

The request, acknowledge and reset-state signals cross through two-flop
synchronizers (``sd_sync``, and ``sd_sync_plain`` behind the catch flop of
``CORE_RESET``). The data words are held stable by the sending side from the
request until the acknowledge and are taken on the synchronized request, so
they are qualified crossings.

Neither reset clears the configuration word or its request. The word changes
only when an update starts, with the request low and its acknowledge seen
low, and the request falls on the acknowledge or while ``CORE_RESET`` is set.
The core holds its acknowledge set through its own reset and takes a word
only after it has seen the request low, so no update sent before a core
reset ended reaches the core after it. A fabric reset that meets an update
therefore leaves the word in flight as it was until the core has taken it.

Resets
------

Both resets are active low and asserted asynchronously. In each domain
``sd_reset`` catches the assertion in a synchronizer with an asynchronous
clear, so that a pulse shorter than a clock period is seen, and then
synchronizes it into the clock domain in two more flops. The port handshake
outputs of that domain close on the first clock edge after that, and the
domain's logic is reset from the next edge on, by a synchronous reset held
for at least 16 cycles after the reset input is released. The ports thus
change only at clock edges, and no port accepts a transfer while the logic
behind it is in reset. Every clock gate is open while the reset is asserted,
so every slot-gated bank is reset.

Synchronous resets are used throughout, because no ASAP7 scan flop has an
asynchronous reset. Only synchronizer flops have an asynchronous clear. No
synchronizer flop is scanned, including the two flops of ``sd_sync_plain``
that have no clear.

A core reset empties every context and the egress, clears all bundle valid
bits, in-use counts and counters, returns the core copies of ``CTRL``, ``CAP``
and ``SCALE`` to their reset values, and holds ``fct_tready``, ``vec_tready``
and ``dec_tvalid`` low. Vectors accepted before the reset whose decision beat
has not completed are lost. A fabric reset returns the registers to their
reset values and does not touch searches. After either reset ends, the fabric
side sends all three read-write registers across again, with ``STATUS``
showing the update pending until it is done. After a core reset the inputs
stay closed until then, because the core's enable is clear and the core
takes no word sent before its reset ended; that word holds every write made
before and during the reset. After a fabric reset the core keeps the values
it holds, and an update that started before the fabric logic's reset took
hold completes with its own word, until the reset values arrive and close
the inputs.

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``, ``test_mode``
   * - ``func``
     - ``core_clk`` 870 ps, ``fab_clk`` 2.5 ns
     - 0, 0
   * - ``shift``
     - both 10 ns
     - 1, 1

Every flop except the reset and crossing synchronizers is replaced by a scan
flop after the floorplan and stitched by location after the first global
placement, in chains kept within one clock domain, none over about 1,200
flops. The 32 scan ports carry up to 32 chains. Clock gates (``sd_clock_gate``
over the library's ICG cell) open in test mode.

Clock gating enables each group of a context's registers in the cycles when
the stage that writes it holds that context (S2 for the diagonal cache, S6
for the deepest and slicing nodes, S7 for the root, S8 to S11 for levels 2
and 3, the valid bits and the spill store, the load for the vector), and
stops an idle engine's loop. The factor broadcast slice has its own gate.
The gate of a context's heap valid bits, which also clocks the spill store's
valid bits and pops, opens in exactly the cycles where that context is at S0
of a pass that pops or loads, or at S7 to S11 of a pass that descends.

Floorplan and power
-------------------

The floorplan, the centre band, the power grid and their derivations are in
*Kohuhu-SD floorplan and power*.

RTL freeze
----------

The RTL is frozen at commit ``9306069``. The outline of the frozen design,
1.5:1 at 62% utilization of its synthesized cells, their scan growth and the
24 macros, is 253.2 um by 168.8 um of core and 256.4 um by 172.0 um of die.
A later change to the RTL needs a reason from a report, a review or a
failing test, named in its commit.

Speed grade 1.25 GHz (release 2.0)
----------------------------------

Release 2.0 is the block for the chip's 1.25 GHz part. It has the function of
release 1.2 (drop flag, ``DROPS`` exact), the same ports, and the same die of
256.392 by 171.990 um with every pin shape of 1.2, so the chip's floorplan
takes either grade unchanged. It is built again from synthesis for an 800 ps
``core_clk``, from the 1.2 RTL with ``release2/rtl.patch``, and signed off as
level ``kohuhu_sd_1250`` against the locked
``signoff/kohuhu_sd_1250.limits.toml``. ``fab_clk`` stays at 2.5 ns and scan
shift at 10 ns. The rest of this page holds for releases 1.0 to 1.2 as it
stands, for 1.3 with the register bank of *Core reset fixed in metal
(release 1.3)*, and for 2.0 except where this section says otherwise.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.3
     - Release 2.0
   * - ``core_clk``
     - 870 ps (1.15 GHz)
     - 800 ps (1.25 GHz)
   * - Clock uncertainty
     - 26 ps setup, 8 ps hold
     - the same
   * - On-chip variation
     - 5% on cells and wires, 10% on the register files
     - the same
   * - ``fab_clk``, scan shift
     - 2.5 ns, 10 ns
     - the same
   * - Clock ratio, fabric to core
     - 2500:870
     - 25:8
   * - Register-file power for IR
     - 3 mW (128x64), 2 mW (64x64)
     - 3.3 mW and 2.2 mW, scaled with the clock and rounded up
   * - IR drop
     - 3% a rail, of which the integration notes give the block 2.5%
     - 2.5% a rail, the block's share of the 3%
   * - Die and pins
     - 256.392 by 171.990 um, from the RTL freeze of 1.0
     - the same to the nanometre, and the pins of the 1.2 DEF
   * - Threshold flavours
     - SLVT within 35% of instances, flops and clock buffers in LVT
     - SLVT within 35% of instances; a flop may be SLVT where hold at FF
       allows
   * - Stream port budgets
     - 350 ps in, 390 ps out, so 520 ps and 480 ps inside the block
     - 350 ps in, 390 ps out, so 450 ps and 410 ps inside the block
   * - AHB port budgets
     - 1.25 ns in and out
     - the same
   * - Cell ceiling
     - 164,000
     - the same

The port budgets stay in picoseconds, because the neighbours' delays do not
shrink with the block's clock. The grid of 1.2 stays unless the IR check
says otherwise.

Stage budgets at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~

Every stage is timed at SS with the uncertainty and derates of 1.x. After the
26 ps of setup uncertainty, a cycle leaves 800 - 26 = 774 ps, against 844 ps
at 870 ps. A stage between flops fits into it the launching flop's
clock-to-output, the logic and the wire, each 5% late, and the capturing
flop's setup. Release 1.2 meets 870 ps with +18.5 ps at SS, so its worst
stage takes about 826 ps of the 844 ps. At 800 ps the worst stages need about
52 ps (6%) each, and so does every stage within 52 ps of the worst.

A stage that starts at a register file has less. The register files have a
typical view only, so their 218 ps from clock to data carries the 10% derate:
218 x 1.10 = 240 ps. That leaves 774 - 240 = 534 ps. The logic and the wire
run 5% late, so the stage has 534 / 1.05 = about 509 ps of logic and wire,
and the capturing flop's setup comes out of that. At 870 ps the same stage
had (844 - 240) / 1.05 = about 575 ps. The plan's first figure,
800 - 26 - 218 = 556 ps, left out both derates and was 47 ps too high
(design review, G1).

A stage that ends at a register file keeps the input's timing of 1.x: the
view's 50 ps of setup, derated to 55 ps, and 50 ps of hold at every corner.
It has 774 - 55 = 719 ps for the launching flop's clock-to-output, the logic
and the wire, about 685 ps before their 5% derate. The register-file input
nets carry hold buffers, and in 1.0 the S0 path from the slot counter to the
node store's read address had the slack of the block's worst path. So before
a lever is chosen, every path into or out of a register file is listed with
its 1.2 slack and hold-buffer delay: the node store's read address at S0 and
its record write at S4, the factor store's read address at S1 and its
broadcast writes, the pair-word addresses at S8 and S9 and the pair writes at
S11, and the paths from every register file's read data. SLVT stays off the
short branches into register-file inputs, where it would only bring the hold
buffers back.

The levers come in this order. First the loop is rebalanced in the RTL: it
stays exactly eight cycles with the root's three-way compare in one cycle,
work moves into stages that have slack, each move is named from a path
report, and no stage is made multicycle. Then SLVT goes on the critical
cones, flops included where hold at FF is met. Hold at FF was +3.2 ps in 1.2
and faster flops shrink it, so the hold plan is part of the flow. Placement
comes last.

The figures of each stage at 800 ps, and of each register-file path, come
from the baseline placement at 800 ps (run record
``runs/release2_baseline.rst``). A trial synthesis of the 1.2 RTL at 800 ps
gave 105,393 cells (build folder ``build/r2base``), against 103,489 in 1.2
and the machine's limit of about 110,000 in one level. Every RTL change of
2.0 states its cells in its run record, and each configuration is signed off
alone.

Rules of the core period and the clock ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rule given in cycles stays in cycles in 2.0, and its time follows the
period. A rule given by a period takes the new one.

.. list-table::
   :header-rows: 1

   * - Rule
     - Releases 1.0 to 1.3
     - Release 2.0
   * - Throughput at the cap, four engines: one vector every 6 cycles
     - 192 million vectors a second
     - 208 million vectors a second
   * - Latency, at most 216 cycles (204 without contention, *Throughput and
       latency*)
     - 188 ns (177 ns)
     - 173 ns (163 ns)
   * - Crossings: the spread of each word bounded to the shorter period
     - 870 ps
     - 800 ps
   * - Reset pins: the catch bounded to one period of the domain
     - 870 ps for ``core_rst_n``, 2.5 ns for ``fab_rst_n``
     - 800 ps for ``core_rst_n``, also to the fabric-side catch flop of the
       core reset (below); 2.5 ns for ``fab_rst_n``
   * - Scan ports in ``func``: 30% of the core period outside the block,
       against both clocks
     - 261 ps
     - 240 ps; 3 ns in ``shift`` as before
   * - Core reset: ports closed from the third core edge after
       ``core_rst_n`` falls
     - at most 2.61 ns after the fall
     - at most 2.4 ns after the fall
   * - Core reset held at least 16 core cycles, and ended on the 20th core
       edge after ``core_rst_n`` rises
     - 13.9 ns; at most 17.4 ns after the rise
     - 12.8 ns; at most 16 ns after the rise
   * - ``DROPS`` counts a drop within 186 core cycles (within 2 with nothing
       owed)
     - 162 ns (1.74 ns)
     - 149 ns (1.6 ns)

Handshakes. Both crossings are four-phase handshakes through two-flop
synchronizers, so their order holds at any ratio. The core takes the
configuration word two core cycles after its first synchronizer flop takes
the request, at least 1.6 ns after the request arrives (1.74 ns at 870 ps),
and the word's spread is at most 800 ps. The fabric side loads the snapshot
two fabric edges after its synchronizer takes the acknowledge, more than 5 ns
after the core took it, against the same 800 ps. A counter read still counts
every beat from before its address phase, and one that no core reset races
counts none from the last three fabric cycles of the transfer. The core
takes the snapshot more than two core cycles after the address phase ends,
and it counts every beat from three core cycles or more before the capture,
which holds for any core period up to the fabric period. A core-domain read
has the wait states that the interface gives for each grade (*Kohuhu-SD
interface*, *Registers*). The testbench is that of 1.2, locked before work
starts, with its periods taken from the sign-off command.

An AHB access in the first fabric cycle after ``core_rst_n`` rises still
sees ``CORE_RESET`` set. The core leaves reset only on the 20th core edge
after the rise, at least 15.2 ns later, which is more than six fabric cycles.

Release 2.0 RTL
~~~~~~~~~~~~~~~

The 2.0 sources are the 1.2 sources with four changes, kept as one patch
(``release2/rtl.patch``). The loop stays exactly eight cycles from extract
to reinsertion, the root's three-way compare stays in one cycle, and every
register keeps its stage.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
     - Reason
   * - ``sd_regs``
     - ``core_rst_n`` clears only the catch flop of ``CORE_RESET``, and two
       ``fab_clk`` flops follow it (below)
     - design review, G3
   * - ``sd_enumerate``
     - The slicer forms ``f_m = |b| - (2m + 1) R`` for m = 0 to 7 beside the
       thresholds and selects ``f_count`` after the count, complemented for
       negative ``b``. The odd multiples 9R to 15R are registered at S4 with
       R, 3R, 5R and 7R.
     - S4 missed by 37 ps in the baseline at 800 ps, because the residual
       ``e = d - R`` (``R + ~d`` for negative ``b``) added a carry chain
       after the count's mux
   * - ``sd_regs_core``
     - The core reset neither clears nor takes the snapshot
     - the case opened by the first change (below)
   * - ``sd_engine``
     - The factor row of the child level is read at S0, with the node
       store, and registered at S2 (128 flops an engine), so S2 starts
       from flops. The read comes from the entry that S0 chooses, for
       exactly the passes that make a child, from the waiting vector's
       bundle on a load.
     - S2 starts at the factor store's read data, with about 509 ps, and
       was the worst stage at 800 ps in every run (engine 3's cancellation,
       placed beside the register files it reads); its read address at S1
       had over 120 ps of slack

With the factor row read a cycle earlier, S0 reads both the node store and
the factor store, S1 brings both rows out, and S2 works on the registered
row. The stages of the table in *Engine pipeline* otherwise keep their work.
A bundle is never rewritten while a search uses it (*Resource rules*), and a
vector reaches S0 at least one cycle after its bundle's last row can be
read, so the earlier read returns the same row.

The slicer's result is unchanged. For ``b >= 0``, ``e = |b| - 2 count R - R
= f_count``, and for ``b < 0``, ``e = R + ~(|b| - 2 count R) = ~f_count``,
with ``|b|`` formed as ``~b`` as before. For example, with ``R = 100`` and
``b = 350``, the count is 1 and ``f_1 = 350 - 300 = 50``, the residual that
``d - R = 150 - 100`` gave.

Core reset seen from the fabric side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.2 ``core_rst_n`` clears both flops of the ``fab_clk``
synchronizer ``u_sync_core_reset``. Its output, inverted, is ``CORE_RESET``,
and several fabric-side next-state terms read it at once: the snapshot wait,
``hreadyout``, the response and the read data. The clear is asynchronous to
``fab_clk``, so one edge of ``core_rst_n`` can reach two fabric flops with
different values. A read that waits for its snapshot can then hold
``hreadyout`` low until ``fab_rst_n``. The written reason of the crossing,
that the core reset pin clears only its own synchronizer chain and those of
the core side, is not true of this synchronizer. The integration notes of
1.0 to 1.2 give the hazard and the chip's workaround (*Core reset during a
register read*).

In release 2.0 (``release2/rtl.patch``, ``sd_regs.sv``) ``core_rst_n`` clears
only a catch flop, ``core_open_caught``. It is clocked by ``fab_clk`` and
takes the core's port gate ``core_ports_open`` as its D. Its output passes the
two flops of ``u_sync_core_reset``, now cleared by ``fab_rst_n``, before any
fabric logic reads it, so every fabric flop sees the same ``CORE_RESET`` at
each edge. Like the other synchronizer flops, the catch flop keeps its
asynchronous clear and is on no scan chain. The crossing gets its corrected
reason in the 2.0 sign-off configuration. Seen from the ports:

* ``CORE_RESET`` is set two fabric edges after ``core_rst_n`` falls. That is
  still within the 3 fabric cycles that the interface gives, and a pulse of
  any length is caught.
* It clears three fabric edges after the core leaves reset, where 1.0 to
  1.2 took two.
* A counter read still waiting for its snapshot when ``CORE_RESET`` is seen
  ends with ERROR. A ``STATUS`` read ends with OKAY and the core fields as 0.
  No read hangs.

The delay opened one case, which a third change closes (``sd_regs_core.sv``).
If the core acknowledged a snapshot just before ``core_rst_n`` fell, the read
can complete with OKAY in the two fabric edges before ``CORE_RESET`` is seen,
and with only the first change the core reset had by then cleared the
snapshot that the read loads, so the read ended with OKAY and 0. In 2.0 the
core reset neither clears nor takes the snapshot, so such a read ends with
OKAY and a count taken up to the core's reset. The core logic runs until the
fourth core edge after the fall, and the request's synchronizer, which
``core_rst_n`` clears, passes the request again once the pin has risen. If
the pulse ends before the second core edge after the fall, the core can
therefore take and acknowledge a new snapshot on the third or fourth edge.
Its count can include beats of the first two core edges after the fall, some
of them within the last three fabric cycles of the transfer. After a longer
pulse the count is the one from before the fall. A read after the reset
takes a new snapshot, so the held word is never read again. The unit
testbench of the register bank sweeps the fall of ``core_rst_n`` across
counter and ``STATUS`` reads (``make -C tests/unit/regs
core-reset-read-check``).

Release 1.3 fixes the same hazard for the 1.15 GHz grade in metal, with the
catch in the two flops of the 1.2 synchronizer and the same rule for the
snapshot (*Core reset fixed in metal (release 1.3)*).

Core reset fixed in metal (release 1.3)
---------------------------------------

Release 1.3 is the 1.15 GHz block of release 1.2 with the core reset hazard
of *Core reset seen from the fabric side* removed. It is made as a
metal-only ECO on the routed 1.2 database, so that a metal revision of the
chip can take it. Every cell of 1.2, fill included, keeps its master, place
and orientation, no cell is added or removed, and only the metal and via
masks change. The function is that of 1.2 with the two changes of 2.0 to the
register bank that concern the reset. The sources are the 1.2 sources with
``eco/eco3_rtl.patch``, and nothing else changes.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
     - Reason
   * - ``sd_regs``
     - The two flops of ``u_sync_core_reset``, still cleared by
       ``core_rst_n`` and still taking the port gate ``core_ports_open``,
       become the catch (``core_open_caught``). Two ``fab_clk`` flops
       without a clear follow them (``u_sync_core_reset_hold``), and the
       fabric logic reads only their output.
     - design review, G3
   * - ``sd_sync``
     - New module ``sd_sync_plain``, two flops without a clear. Its first
       stage holds the inverted value.
     - the spare flops have no clear and take their D from the inverted
       output of the flop before
   * - ``sd_regs_core``
     - The snapshot's clock gate opens on ``snapshot_request &&
       !snapshot_ack && !rst`` instead of ``(snapshot_request &&
       !snapshot_ack) || rst``, so the core reset neither clears nor takes
       the snapshot
     - the case that the two edges of delay open, as in 2.0

The fabric side now sees ``CORE_RESET`` two edges late. Without the second
change, a counter read whose snapshot was acknowledged just before the fall
could load the snapshot after the core reset had cleared it, and end with
OKAY and 0. With the clock gated off during the reset, the snapshot's reset
branch is never taken. It stays in the RTL so that the layout's gates on the
data pins stay where they are. The snapshot register then holds no reset
value, and no read returns it before a new snapshot is taken.

In the layout the new pair takes the two free spare flops of cluster
``spare_r3_c10``, 8.1 and 8.9 um from the catch. Both stages take the
inverted output of the flop before, so no gate is added. Their clock pins
move from their ``core_clk`` leaf, a leaf of the snapshot's gated clock, to
the catch's leaf ``clknet_leaf_13_fab_clk``, which is driven from the
``fab_clk`` port through ``clkbuf_0_fab_clk``, ``clkbuf_2_2__f_fab_clk`` and
``clkbuf_leaf_13_fab_clk`` alone. A leaf below a clock gate would not clock
them during a core reset without register writes (design review, H2). The
spares keep ``SE`` and ``SI`` tied low and stay off the scan chains like
every synchronizer, so the chains do not change. The enable takes one spare
NOR2 (``spare_r1_c10_nor1``, 12.5 um from the AO21 that forms the gate's
enable). It takes the request flop's inverted output and the core reset, and
gives request and not reset to the AO21's A2 input. The AO21's B input, which
was the reset, is tied low. The timing, the rerouted nets and the masks are
in the run record *Release 1.3: the core reset fixed in metal*.

The two spare flops have no clear, so they hold an unknown value at
power-up. ``fab_clk`` runs through the fabric reset, and the fabric logic
leaves reset only on the 20th fabric edge after ``fab_rst_n`` rises, so the
pair carries the catch's value long before any fabric flop that reads it
leaves reset. A fabric reset alone does not touch them.

Seen from the ports:

* ``CORE_RESET`` is set two fabric edges after ``core_rst_n`` falls, or three
  if the fall comes close to an edge, so within the 3 fabric cycles that the
  interface gives, and a pulse of any length is caught.
* It clears four fabric edges after the core's port gate opens, or five if
  the gate opens close to an edge and the first catch flop settles at the
  old value (design review, H3).
* Reads during the reset behave as in 2.0. A counter read still waiting for
  its snapshot when ``CORE_RESET`` is seen ends with ERROR. One that the
  core acknowledged first ends with OKAY and a count taken up to the core's
  reset, which can include beats of the first two core edges after the fall
  (*Core reset seen from the fabric side*). A ``STATUS`` read ends with OKAY
  and the core fields as 0. No read hangs.

The port gate opens only on the core edge that ends the core's own reset, at
least 16 core cycles after it asserts. The rise of ``core_rst_n`` therefore
passes nothing down the chain, and ``CORE_RESET`` clears only once the core
is out of reset, also after a short pulse or with ``core_clk`` stopped at the
rise (design review, H1). The one exception is the short-pulse gap of every
release: a pulse shorter than about three core cycles ends before the port
gate has closed, the catch takes the open gate once more, and ``CORE_RESET``
can read clear for one fabric cycle before it is set for the rest of the core
reset (*Kohuhu-SD interface*, *Resets*).

With 1.3 the chip no longer needs to keep the AHB port idle around a core
reset. Releases 1.0 to 1.2 still need that rule (integration notes, *Core
reset during a register read*), and 2.0 is unchanged.

Releases 1.4 and 2.1
--------------------

Releases 1.4 and 2.1 are laid out anew by the main flow, 1.4 at 870 ps from
the 1.3 sources and 2.1 at 800 ps from the 2.0 sources, each with the same
die and pin shapes as 1.2 (``release2/pins.txt``) and with spare cells. Both
take ``release14/order.patch``, the dispatch and order rules of *Dispatcher*,
*Engine pipeline* and *Egress*. 1.4 takes ``release14/regs.patch`` and 2.1
``release21/regs.patch``, the register-bank rules of *Registers and
crossings* and *Resets*. Nothing else in the function changes.

.. list-table::
   :header-rows: 1

   * - Module
     - Change
     - Case that it closes
   * - ``sd_dispatch``, ``sd_engine``
     - A full waiting-vector register claims a free context, a vector
       waits in the input buffer while any engine has an unclaimed one, and
       engines with two free contexts are chosen first (new engine output
       ``ctx_spare``)
     - the 26th vector of a burst of 26 capped searches waited 364 cycles
       for a search to end in an engine without a free context, and the
       rewrite behind it 365
   * - ``sd_engine``
     - A completion queue of eight contexts; only its head loads the
       decision register, and ``done_valid`` marks the completion, not the
       load. ``dr_load`` is gone.
     - under a slow consumer the first context to reach S7 won the register,
       so early searches left after hundreds of later ones (4,953 cycles at
       one ``dec_tready`` in 16), and a rewrite of their bundle waited as
       long
   * - ``sd_egress``
     - The order queue holds one entry for each completion, nine an engine,
       instead of one for each register load
     - the same case across engines
   * - ``sd_regs_core``
     - The acknowledge is set during the core reset, and the core takes a
       word only after it has seen the request low
     - a request raised before a core reset, or in the one-cycle gap after a
       short pulse, was taken after the reset and opened the inputs on the
       older word
   * - ``sd_regs_fab``
     - Neither reset clears the word or the request; an update starts only
       out of the fabric reset, and the request also falls while
       ``CORE_RESET`` is set
     - a fabric reset cleared the word while the core took it, so the core
       could hold any mix of the written and the cleared bits
   * - ``sd_regs``, ``sd_sync`` (2.1)
     - The two flops after the catch of ``CORE_RESET`` are an
       ``sd_sync_plain`` without a clear, as in 1.3, where 2.0 had them
       cleared by ``fab_rst_n``
     - a fabric reset set ``CORE_RESET`` at once while the port was still
       open, so a read in its first edges ended with ERROR or showed
       ``CORE_RESET``

``CORE_RESET`` keeps the timing of 1.3 in 1.4 and of 2.0 in 2.1. In 2.1 a
fabric reset no longer touches the ``CORE_RESET`` chain, whose plain flops
carry the catch's value two edges later because ``fab_clk`` runs through the
fabric reset; at power-up the request of the configuration update takes its
value while ``CORE_RESET`` is set, since both resets are low together.
The register-bank changes add no flop. The completion queues add 36 flops an engine
and the egress queue 145, with the dispatcher's choice about 2,300
synthesized cells in all at 1.15 GHz.
