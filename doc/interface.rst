Kohuhu-SD interface
===================

Kohuhu-SD takes triangular channel factors and rotated received vectors from
the QR block on two AXI4-Stream inputs, searches each vector in one of four
search engines, and returns the detected symbols on an AXI4-Stream output in
completion order. Software sets the expansion cap and the metric scaling
through an AHB-Lite slave on the fabric clock. This page gives everything
that can be seen at the ports and registers. The internal algorithm that
produces the decisions is in the specification (section *Search*), and the
reference model under ``model/`` computes the same decisions bit for bit.

Ports
-----

All ports are synchronous to the clock named in the table. The streams follow
the AXI4-Stream handshake: a beat transfers on a rising edge of ``core_clk``
where both ``tvalid`` and ``tready`` are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 870 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 2.5 ns, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``fct_tvalid``
     - in
     - 1
     - core
     - Factor row valid
   * - ``fct_tready``
     - out
     - 1
     - core
     - Factor row accepted
   * - ``fct_tdata``
     - in
     - 128
     - core
     - One row of R, eight signed 16-bit entries, ``R(i,j)`` in bits ``16j+15:16j``
   * - ``fct_tuser``
     - in
     - 4
     - core
     - Bundle index
   * - ``fct_tlast``
     - in
     - 1
     - core
     - Last row (row 7) of a bundle
   * - ``vec_tvalid``
     - in
     - 1
     - core
     - Received vector valid
   * - ``vec_tready``
     - out
     - 1
     - core
     - Received vector accepted
   * - ``vec_tdata``
     - in
     - 128
     - core
     - Eight signed 16-bit components, ``y(i)`` in bits ``16i+15:16i``
   * - ``vec_tuser``
     - in
     - 12
     - core
     - Tag in bits 7:0, bundle index in bits 11:8
   * - ``dec_tvalid``
     - out
     - 1
     - core
     - Decision valid
   * - ``dec_tready``
     - in
     - 1
     - core
     - Decision accepted downstream
   * - ``dec_tdata``
     - out
     - 32
     - core
     - Four 8-bit symbol indices, stream ``k`` in bits ``8k+7:8k``
   * - ``dec_tuser``
     - out
     - 30
     - core
     - Tag in bits 7:0, final metric in bits 27:8, cap flag in bit 28, drop
       flag in bit 29 (release 1.1; release 1.0 has bits 28:0 only)
   * - ``hsel``
     - in
     - 1
     - fab
     - AHB slave select
   * - ``haddr``
     - in
     - 8
     - fab
     - Byte address within the register window
   * - ``htrans``
     - in
     - 2
     - fab
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - fab
     - Write
   * - ``hsize``
     - in
     - 3
     - fab
     - Transfer size (not decoded)
   * - ``hburst``
     - in
     - 3
     - fab
     - Burst type (not decoded)
   * - ``hprot``
     - in
     - 4
     - fab
     - Protection (not decoded)
   * - ``hwdata``
     - in
     - 32
     - fab
     - Write data
   * - ``hready``
     - in
     - 1
     - fab
     - Previous transfer complete on the bus
   * - ``hreadyout``
     - out
     - 1
     - fab
     - Slave ready
   * - ``hrdata``
     - out
     - 32
     - fab
     - Read data
   * - ``hresp``
     - out
     - 1
     - fab
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     -
     - Scan chain outputs, tied low in the RTL and driven after stitching

Symbol indices
--------------

Each of the eight real levels carries a 16-PAM symbol with index ``k`` from 0
to 15 and value ``2k - 15``. Level ``i`` is the real part of stream ``i`` for
``i`` from 0 to 3, and the imaginary part of stream ``i - 4`` for ``i`` from 4
to 7. The 8-bit index of stream ``k`` in ``dec_tdata`` is the level ``k+4``
index in bits 7:4 and the level ``k`` index in bits 3:0.

Input streams
-------------

A factor bundle is eight beats, rows 0 to 7 in order, all with the bundle
index in ``fct_tuser`` and ``fct_tlast`` on row 7 only. A received vector is
one beat. Both ``tready`` outputs come straight from flops. Each stream has a
two-entry input buffer, so ``tready`` falls one cycle after the buffer fills
and a beat never waits on the same cycle's ``tdata``.

Both inputs are refused (``tready`` low) while ``CTRL.ENABLE`` is clear in the
core domain, while the core domain is in reset, and until the first register
update after a reset has arrived in the core domain.

Framing, resource and ordering rules are given with their outcomes in the
specification (sections *Dispatcher* and *Egress*). In short:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``fct_tlast`` on rows 0 to 6
     - Bundle discarded, ``FRAMING`` counts one, next beat is row 0. A row 0
       with ``fct_tlast`` is discarded at once, without waiting for searches,
       and its bundle keeps its valid bit and rows.
   * - Bundle index changes on rows 1 to 7
     - Bundle discarded, ``FRAMING`` counts one, the beat with the new index
       is row 0. This rule is applied first, so if that beat also carries
       ``fct_tlast``, it is discarded as row 0 and ``FRAMING`` counts two.
   * - No ``fct_tlast`` on row 7
     - Bundle discarded, ``FRAMING`` counts one, next beat is row 0
   * - Rewrite of a bundle in use by searches
     - Its first row waits until they end; vectors for that bundle wait
       behind it
   * - A vector and a rewrite of its bundle
     - No order at the ports. A vector still in the input buffer when the
       rewrite's first row reaches the head of the factor input buffer waits
       and uses the new rows. A vector uses the old rows for certain only if
       the rewrite is sent after its decision.
   * - Vector for a bundle that is not valid
     - Waits, and holds the vector stream
   * - Register writes while searches run
     - A search keeps the ``CAP`` and ``SCALE`` of the cycle in which its
       vector was accepted inside the block
   * - Two decisions complete in one cycle
     - They leave in engine order; the engine is not visible, so the order is
       free as far as the ports show

Decision stream
---------------

``dec_tvalid``, ``dec_tdata`` and ``dec_tuser`` come from flops and hold
until ``dec_tready``. Decisions leave in completion order, not in the order
of the vectors. A search completes when its final pass first reaches the
last stage of the loop (*Kohuhu-SD specification*, *Engine pipeline*), and a
decision leaves behind only decisions whose searches completed before its
own, so its wait behind others is bounded by what the block holds (36
decisions at four engines, and two in the output buffer), however slowly
``dec_tready`` comes. Each accepted vector produces exactly one decision, unless a
core reset intervenes.

.. list-table::
   :header-rows: 1

   * - ``dec_tuser`` bits
     - Field
     - Value
   * - 7:0
     - Tag
     - the vector's tag from ``vec_tuser[7:0]``
   * - 27:8
     - Metric
     - the leaf's final metric, 20 bits, saturated
   * - 28
     - Cap flag
     - 1 when the search completed by slicing (it reached the cap rule), 0
       when it ended on a leaf that it extracted
   * - 29
     - Drop flag (release 1.1)
     - 1 when the heap of this search dropped at least one entry, 0 otherwise

The drop flag marks exactly the searches that ``DROPS`` counts entries for.
A search that drops ``n`` entries sends one decision with bit 29 set and
adds ``n`` to ``DROPS``, so over a run ``DROPS`` is at least the number of
decisions sent with the flag, and equal when no search drops more than one
entry. Each engine passes one drop a cycle to ``DROPS`` and owes the rest.
From release 1.2 every drop is counted, whatever the traffic; release 1.1
counted at most seven owed drops an engine and lost those beyond (it takes
eight merges in a row that each drop two entries, which no input at the ports
brings, since no merge then drops more than one entry). An engine owes at
most 184 drops, so ``DROPS`` counts an entry within 186 core cycles of its
drop, and within 2 when nothing is owed, which holds for every input that
the ports take. The drop may be long before the search's decision beat. With
nothing owed, all of a search's drops are counted no later than 3 cycles
after its beat, and a count compared with the flagged beats must be read
after that.

The two flags are independent: a search can be capped and have dropped, and
either flag can be set alone. At ``CAP`` 8 every search is a pure slice,
which never uses the heap, so the drop flag is always 0. Each search starts
with the flag clear, whatever its context's last search did. A core reset
clears the flag of every context along with the searches, and a search that
a core reset ends sends no decision. ``ID`` reads the same value in releases
1.0, 1.1 and 1.2, so software cannot tell from the block whether bit 29 is
there, or whether ``DROPS`` counts past seven owed drops.

Registers
---------

The AHB-Lite slave decodes ``haddr[7:2]`` and treats every transfer as a
32-bit access. A transfer is taken when ``hsel``, ``hready`` and
``htrans[1]`` are high, so SEQ and NONSEQ are served alike and IDLE and BUSY
are ignored. ``hsize``, ``hburst`` and ``hprot`` are not decoded. Reads and
writes of the fabric-side registers complete with no wait state. A read of
``STATUS`` or a counter waits while a snapshot of the core state is taken
(below). An unmapped address reads 0 and ignores writes, and a write to a
read-only register is ignored, both with OKAY. Bits outside the listed
fields read 0 and ignore writes, except that the clamp of ``CAP`` reads the
whole written value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4B534401
     - Identification
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: inputs are refused while clear
   * - 0x08
     - ``CAP``
     - RW
     - 24
     - bits 4:0, expansion cap in passes; a write below 8 stores 8 and a write
       above 24 stores 24 (the whole 32-bit value is compared as an unsigned
       number)
   * - 0x0C
     - ``SCALE``
     - RW
     - 0
     - bits 3:0, right shift applied to each squared residual
   * - 0x10
     - ``STATUS``
     - RO
     - see fields
     - bit 0 ``IDLE`` (core: no vector held, no search running, no decision
       waiting); bit 1 ``UPDATE_PENDING`` (fabric: a register update has not
       yet reached the core); bit 2 ``CORE_RESET`` (fabric view of the core
       reset); bits 31:16 ``BUNDLE_VALID``
   * - 0x14
     - ``VECTORS``
     - RO
     - 0
     - vectors accepted on ``vec_*``
   * - 0x18
     - ``DECISIONS``
     - RO
     - 0
     - decision beats sent on ``dec_*``
   * - 0x1C
     - ``CAPPED``
     - RO
     - 0
     - decision beats sent with the cap flag
   * - 0x20
     - ``DROPS``
     - RO
     - 0
     - heap entries dropped
   * - 0x24
     - ``FRAMING``
     - RO
     - 0
     - factor bundles discarded by framing errors

The counters are 32 bits, wrap around, and are cleared by a core reset.
``STATUS``'s core fields and all counters are read from one snapshot. The
``CAP``, ``SCALE`` and ``CTRL`` read back the fabric-side values at once.

The wait for the snapshot follows from the handshake. The fabric side raises
the request on the read's address edge, here fabric edge 0, and the request
crosses within one core period, the bound of the constraints. The core's
first synchronizer flop takes it on the next core edge and the second flop
on the edge after, and the core takes the snapshot and raises the
acknowledge on the third. The acknowledge crosses back within one core
period. It therefore reaches the fabric synchronizer at least 2 and at most
5 core periods after edge 0 (two crossings and three core edges), always
before fabric edge 2. The first fabric flop takes it on edge 1 or 2, the
second flop one edge later, and the read data are loaded on the edge after
that, which is the last wait state. A read that follows another such read at
once must first see the previous acknowledge fall. The fall takes the same
path from the previous read's load on edge -1, so the request is raised on
edge 2 or 3 and the data are loaded 3 or 4 edges later.

.. list-table::
   :header-rows: 1

   * - Grade
     - Acknowledge at the fabric synchronizer
     - Wait states
     - Wait states after another such read at once
   * - 1.15 GHz (``core_clk`` 870 ps)
     - 2 x 870 ps = 1.74 ns to 5 x 870 ps = 4.35 ns after edge 0, taken on
       edge 1 or 2
     - 3 or 4
     - 5 to 7
   * - 1.25 GHz (``core_clk`` 800 ps)
     - 2 x 800 ps = 1.6 ns to 5 x 800 ps = 4.0 ns after edge 0, taken on
       edge 1 or 2
     - 3 or 4
     - 5 to 7

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low (any length)
     - ``fct_tready``, ``vec_tready`` and ``dec_tvalid`` are low from the
       third core clock edge after ``core_rst_n`` falls, changing only at that
       edge; a beat can still transfer on the first three edges. The core
       logic is reset from the fourth edge on: every context, buffer and
       counter is cleared, bundles become invalid, and the core copies of
       ``CTRL``, ``CAP`` and ``SCALE`` return to 0, 24 and 0. The core reset
       ends, and the ports may reopen, on the 20th core edge after
       ``core_rst_n`` rises. Vectors whose decision beat had not completed
       are lost.
   * - Core reset in mid-search (release 1.1)
     - The search sends no decision, its drop flag is cleared with every
       other context state, and the next search in that context starts
       with the flag clear. Entries that it dropped before the reset are
       cleared from ``DROPS`` with the other counters.
   * - AHB read of ``VECTORS`` to ``FRAMING`` while ``STATUS.CORE_RESET`` is set
     - ERROR response (two cycles); no snapshot is taken
   * - AHB read of ``STATUS`` while ``STATUS.CORE_RESET`` is set
     - OKAY, with ``IDLE`` and ``BUNDLE_VALID`` read as 0
   * - AHB write while the core domain is in reset
     - Taken on the fabric side and sent to the core once its reset ends
   * - ``CORE_RESET`` timing, releases 1.0 to 1.2
     - Set within 3 fabric cycles after ``core_rst_n`` falls (a pulse of any
       length is caught), and cleared 2 fabric edges after the core logic
       leaves reset. An AHB access in the first fabric cycle after
       ``core_rst_n`` rises therefore always sees it set.
   * - ``CORE_RESET`` timing, release 2.0
     - Set two fabric edges after ``core_rst_n`` falls (three if the fall
       comes too close to the first edge), so still within 3 fabric cycles (a
       pulse of any length is caught), and cleared 3 fabric edges after the
       core logic leaves reset. An AHB access in the first fabric cycle
       after ``core_rst_n`` rises still sees it set.
   * - ``CORE_RESET`` timing, release 1.3
     - Set as in 2.0, two fabric edges after ``core_rst_n`` falls (three if
       the fall comes close to an edge), and cleared 4 fabric edges after
       the core logic leaves reset (5 if that core edge comes close to a
       fabric edge). It never clears while the core logic is in reset, also
       when ``core_clk`` is stopped, except in the one-cycle gap after a
       short pulse (below).
   * - After a core reset ends
     - The fabric side sends ``CTRL``, ``CAP`` and ``SCALE`` again, all three
       together. ``UPDATE_PENDING`` is set until they arrive; the inputs stay
       closed until then. In releases 1.4 and 2.1 an update under way at the
       core reset is acknowledged during the reset. The core can take it
       only in the edges before its reset takes hold, which clears it again,
       so the word that opens the inputs holds every write made before and
       during the reset.
   * - ``fab_rst_n`` low, and for 20 fabric cycles after it rises
     - ``hreadyout`` is 1 and ``hresp`` OKAY; transfers are ignored and read
       0. The fabric logic's reset ends on the 20th fabric edge after
       ``fab_rst_n`` rises. The registers return to their reset values.
       Searches go on with the values they hold, and vectors already waiting
       keep theirs. The counters and the drop flags are not affected. In
       releases 1.4 and 2.1 an update that started before the fabric logic's
       reset took hold reaches the core with its own word, the core
       otherwise keeps its values until the reset values arrive, and a
       fabric reset does not set ``CORE_RESET``.
   * - After a fabric reset ends
     - The reset values of ``CTRL``, ``CAP`` and ``SCALE`` are sent to the
       core (which therefore closes the inputs), with ``UPDATE_PENDING`` set
       until they arrive. An access in the first fabric cycle after the reset
       ends is served normally.
   * - Core reset while a counter read waits for its snapshot
     - The read completes with ERROR once ``CORE_RESET`` is set (in releases
       1.3 and 2.0, once it is seen); a waiting ``STATUS`` read completes
       with OKAY and the core fields as 0. In releases 1.0 to 1.2 a fall of
       ``core_rst_n`` close to a fabric edge can break this (below).

In releases 1.0 to 1.2 ``core_rst_n`` clears the fabric side's synchronizer
of ``CORE_RESET`` directly, so the bit changes at any time against
``fab_clk``. Several fabric flops read it at once: the snapshot wait,
``hreadyout``, the response and the read data. If ``core_rst_n`` falls close
to a fabric edge during a read of ``STATUS`` or a counter, those flops can
take different values at that edge. A read that waits for its snapshot can
then hold ``hreadyout`` low until ``fab_rst_n``. The integration notes give
the cases and the chip's workaround (*Core reset during a register read*).

In release 2.0 ``core_rst_n`` clears only a catch flop on ``fab_clk``. Its
output passes two more ``fab_clk`` flops, cleared only by ``fab_rst_n`` (in
2.1 by no reset, so that a fabric reset never shows ``CORE_RESET``),
before any fabric logic reads it, so every fabric flop sees the same
``CORE_RESET`` at each edge and no read hangs. This is why the bit is set two
fabric edges after the pin falls, where 1.0 to 1.2 set it at once, and clears
one edge later than in 1.0 to 1.2. A counter read waiting for its snapshot
when ``core_rst_n`` falls ends with ERROR once ``CORE_RESET`` is seen, or
with OKAY if the core acknowledged its snapshot first. The core reset
neither clears nor takes the snapshot in 2.0, so the count is one taken up
to the core's reset. The core logic runs until the fourth core edge after
the fall, and after a pulse that ends before the second core edge it can
take a new snapshot, whose count can include beats of the first two core
edges after the fall, some of them within the last three fabric cycles of
the transfer (*Kohuhu-SD specification*, *Core reset seen from the fabric
side*).

Release 1.3 brings the 2.0 behaviour to the 1.15 GHz grade as a metal
change. There ``core_rst_n`` still clears the two flops of the 1.2
synchronizer, which now serve as the catch, and two ``fab_clk`` flops without
a clear stand between them and the fabric logic. Reads during a core reset
end as in 2.0, and the core reset neither clears nor takes the snapshot.
``CORE_RESET`` clears two or three edges later than in 1.0 to 1.2, and only
after the core logic has left reset. The chip's rule of keeping the AHB port
idle around a core reset is needed for releases 1.0 to 1.2 only. ``ID`` reads
the same value in 1.2 and 1.3, so software cannot tell the two apart from the
block.

In every release, a ``core_rst_n`` pulse shorter than about three core
cycles ends before the core's port gate has closed. The fabric side then
takes the still-open gate once more, so ``CORE_RESET`` can read clear for
one fabric cycle before it is set for the rest of the core reset. A counter
read that starts in that cycle waits and ends with ERROR one cycle later. The
register bank's unit testbench shows the gap after a 300 ps pulse and does
not assert on it. In releases 1.4 and 2.1 an update started in that
cycle is acknowledged during the reset (a word that the core takes before
its reset holds is cleared by it) and is sent again after it, so the gap
opens no input on an older word.
