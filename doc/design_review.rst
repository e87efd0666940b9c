Kohuhu-SD design review
=======================

The plan was reviewed twice before the RTL was written, each time by readers
who had only the requirements and the plan and worked concrete cases through
it. Every fault that they could show is listed here with its failing case,
its severity, the fix now in the specification, and the test or run that
covers it. Runs are named as the testbench names them (``+test=NAME`` in
``tb/kohuhu_sd_tb.sv``), model checks by their file under ``model/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With 9 entries in 31 slots, the sift-down of ``x`` filled one path and
       left no free slot next to it for ``y``, so ``y`` was dropped from a heap
       far from full (769 of 3,000 vectors at the cap in a small model).
     - serious
     - The descent carries ``y`` down a path to the subtree with more free
       slots, and an entry that still finds no slot waits in a per-context
       spill store in flops, which takes part in every extraction. Its depth
       comes from the model at caps 8, 11 and 24 over the whole SNR range.
     - ``model/`` spill-depth study (runs/model_spill_depth.rst); bench
       ``+test=heap`` (``heap_fill`` case, ``DROPS`` read at the end of every
       run)
   * - R2
     - The best node's depth jumps when a shallow node becomes best, so the
       test "passes left equal the best node's depth" can be stepped over and
       a search overruns the cap (cap 11: differences 3, 3, 3, 2, 2, -2).
     - serious
     - Each context keeps its deepest node, and slicing starts from it when
       the passes left equal its level; that difference falls by at most one
       a pass, so it cannot be stepped over (specification, *Search*).
     - model assertion on every search; bench ``+test=caps`` (``depth_jump``
       at caps 8, 11, 24) and ``+test=latency`` (latency bound by the cap)
   * - R3
     - The decision, the egress and the next vector could not meet the
       context's next slot, so each vector took 25 passes (6.25 cycles a
       vector).
     - serious
     - One-entry decision register and waiting-vector register per engine;
       a context frees at S7 of its last pass and starts the next vector in
       its next slot.
     - bench ``+test=workload`` (``FIGURE cycles_per_vector``)
   * - R4
     - A core reset between rows 3 and 4 of bundle 2 let rows 4 to 7 arrive
       as rows 0 to 3 with ``fct_tlast``, and bundle 2 became valid with
       stale rows.
     - serious
     - A bundle is valid only after exactly eight beats of one index closed
       by ``fct_tlast``; the cut bundle's remaining beats end early and are
       discarded as a framing error.
     - bench ``+test=core_reset`` (reset mid-bundle)
   * - R5
     - Gating a context's registers only in its own slot lost the root write;
       stopping an idle engine's clock lost its factor writes.
     - serious
     - Each register group is enabled when the stage that writes it holds its
       context; the broadcast slice and factor-store writes have their own
       gate, opened by the broadcast valid.
     - bench ``+test=framing`` (engines idle while bundles arrive) and
       ``+test=workload``; gate-level simulation in sign-off
   * - R6
     - A 2 ns core reset reached only four slots, and ``vec_tready`` high at
       the asserting edge took a beat that the cleared register then lost.
     - serious
     - Clock gates open during reset, the core reset held for at least 16
       cycles, and the handshake outputs closed by the reset logic before the
       rest of the domain is reset.
     - bench ``+test=core_reset`` and ``+test=fab_reset`` (short pulses
       mid-traffic, access in the first cycle after)
   * - R7
     - A pass that extracted a leaf still wrote heap levels 3 to 5 after the
       context's next search had started.
     - serious
     - A pass that ends a search writes nothing to the heap after S0, and a
       new search clears the context's valid bits and spill store.
     - bench ``+test=heap`` (``leaf_quick``, back-to-back searches)
   * - R8
     - Two stacked 128x64 macros in each half of a 145 um die left 104 to 220
       M4 tracks in the middle for about 400 east-west nets.
     - serious
     - Each engine's six macros stand in one row along the north or south
       edge, leaving a macro-free centre band sized from its track count.
     - the placed layout and its congestion map (runs/)
   * - R9
     - Stages S3 and S5 (square, shift, add and saturate in one stage) came
       to about 1,040 ps against about 774 ps.
     - serious
     - Residuals in S2 and S4, squares in S3 and S5, scaling and the metric
       add in S6, ordering and the root compare in S7.
     - placed slow-corner timing, worst path of each stage (runs/)
   * - R10
     - At 97,000 cells for four engines, "nearest to 82,000" picked three
       engines and cut throughput and macros.
     - serious
     - ``NUM_ENGINES`` stays at 4 unless four engines pass the machine's limit
       of about 110,000 cells; a count off 82,000 corrects the size estimate.
     - first synthesis record (runs/)
   * - R11
     - "Values at acceptance" and "searches that start later" disagreed
       across a reset of one domain.
     - minor
     - One rule, the value at acceptance; all read-write registers are sent
       again after either reset, with an update-pending status.
     - bench ``+test=fab_reset`` and ``+test=core_reset``
   * - R12
     - A factor row and a vector for the same bundle in one cycle were both
       accepted.
     - minor
     - The first row of a rewrite clears the valid bit in the cycle that it
       is taken, so the vector waits.
     - bench ``+test=rewrite``
   * - R13
     - Rails, taps and fill would enter the north-east keep-out.
     - minor
     - Rows under the keep-out are cut before taps and the grid.
     - floorplan check (``make check-floorplan``)
   * - R14
     - The IR budget named no feed-point pitch.
     - minor
     - M7 feed points on a 40 um array for each rail, VDD and VSS half a
       pitch apart, stated in the integration notes.
     - sign-off ``ir`` with those sources
   * - R15
     - The sibling's parent metric was stored nowhere.
     - minor
     - Recovered as the node's metric less its own scaled square, which is
       exact under saturation because the sibling's square is never smaller.
     - ``model/test_model.py`` and every bench metric check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Discarding beats up to the next ``fct_tlast`` after every core reset
       threw away the first complete bundle after power-up, and the vector
       stream then waited for a bundle that would not come again.
     - serious
     - The discard rule is gone. The eight-beat rule already rejects the rest
       of a cut bundle, and the first complete bundle after a reset is
       accepted.
     - bench ``+test=core_reset`` (complete bundle right after reset)
   * - S2
     - Letting ``y`` or a spill entry take any free slot put 12 under 20, so
       20 was extracted before 12 and a leaf could end a search early.
     - serious
     - The descent places an entry only on its own path, where every parent
       is smaller, so the heap order always holds. This was in the
       specification before the RTL was written.
     - model cross-check against a plain priority queue on every vector;
       bench ``+test=heap``
   * - S3
     - Steady vector traffic on a bundle kept its in-use count above zero,
       so its rewrite never started.
     - serious
     - A first row that waits for bundle ``b`` refuses new vectors for ``b``,
       so running searches drain and the rewrite starts within one search
       time.
     - bench ``+test=rewrite``
   * - S4
     - ``tready`` and ``dec_tvalid`` gated directly by an asynchronously
       asserted reset could fall inside a neighbour's setup window.
     - serious
     - The handshake outputs close at a core clock edge from a flop behind
       the reset synchronizer, and the logic behind them is reset only from
       the next edge.
     - bench ``+test=core_reset`` (outputs change only at clock edges);
       port outputs start at flops, which the timing reports show
   * - S5
     - After a core reset the enable could arrive ahead of ``CAP`` and
       ``SCALE``, so a vector ran with the reset cap and scaling.
     - serious
     - The three read-write registers cross as one set in one handshake, so
       the enable arrives with the values that go with it.
     - bench ``+test=core_reset`` (decisions after the reset use the restored
       ``CAP`` and ``SCALE``)

Feed landings and register file power
-------------------------------------

Static IR drop missed the specification's 3% by a factor of five in the first
whole sign-off run. The cause and the sizing are in ``runs/ir_drop.rst``: the
register files were charged their placeholder view's clock power on top of
the specification's figure, and with each feed point a single contact on one
M7 strap no grid that leaves M6 and M7 routable reaches 3% (3.2% and 3.4% at
best, with a third of M6 and two fifths of M7 taken for power). The plan was
changed in two points. The 40 um array, its origin and the half-pitch offset
stay. Each feed point is landed as a 16 um square on every M7 strap of its
rail inside it, and the register files' typical view is read without its own
power, so that each draws the specification's 3 or 2 mW. With M6 straps
0.576 um wide, M7 straps 1.088 um wide and M5 every 1.08 um over the
register files, the study gave 1.93% on VDD and 1.68% on VSS. The deck's
0.64 um limit on M7 width then turned the M7 straps into 0.544 um at half the
pitch, which gave 2.31% and 1.69%.

The change was read once more, by a reader who had only the requirements and
the change. Its findings and what was done:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Finding
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The IR limit is shared between the levels of a hierarchy, and the
       landing is taken as an ideal source, so the chip's part (bump, Pad
       layer, V9) has no budget.
     - serious
     - The block takes at most 2.5% at the landings (the sign-off figure at
       the typical corner, 0.7 V), and the integration notes give the chip
       the rest of 3% from its bumps to the landings.
     - sign-off ``ir``; integration notes, *Supply*
   * - F2
     - No bump fits a 16 um landing with the other rail 4 um away; the chip's
       own M7 cannot reach into the block, whose straps fill M7.
     - moderate
     - The landings are a Pad-layer pattern over the block, fed from bumps
       elsewhere on the chip, and join the straps through V9 (the pad via,
       which the stack keeps on M7). The chip-M7 option is dropped. DRC and
       LVS of a drawn landing were not run, since the block draws no Pad
       shapes; this stays listed as open.
     - integration notes, *Supply*; open items
   * - F3
     - Each landing is taken at one voltage; a resistive Pad layer or a
       missing landing was not tried.
     - moderate
     - Run in the grid study for release 1.1: landings drawn as Pad squares
       on V9 add at most 0.36 mV, and one landing missing at its worst place
       takes VDD to 3.31% and VSS to 4.38%, so the integration notes require
       every landing.
     - ``runs/ir_drop.rst``, *Feed landings: one missing, and through the
       Pad layer*; integration notes, *Supply*
   * - F4
     - The copy of the register files' view is a changed kit file from a
       typical-only view.
     - minor
     - It is made at build time by ``scripts/make_platform.py``, never
       committed, read only for power and IR, and the figures through it are
       marked as estimates.
     - ``signoff/kohuhu_sd.toml`` ``[[macro]]``
   * - F5
     - The 176 tracks a pitch of the centre band have no derivation.
     - minor
     - Derived layer by layer in the floorplan notes, *Centre band*.
     - floorplan notes
   * - F6
     - The chip team needs the array origin, the strap positions, the landing
       size and gaps, the current a landing and the allowed orientations.
     - serious
     - All are in the integration notes, *Supply*.
     - integration notes

Release 1.1: drop flag
----------------------

The drop flag of release 1.1 (specification, *Drop flag*; interface,
*Decision stream*) was read by a reader who had only the specification and
the interface, with the RTL patch to check the arithmetic against. The reader
worked the slot arithmetic of eight contexts on eight slots, the final pass
repeated under back-pressure, the next search's load, and the rule that
sets the flag from the drop register and the owed count, which a brute-force
check over 1.2 million random cycles (saturation included) found exact. No
serious fault was found. The minor ones:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - The interface said ``DROPS`` changes "a few cycles before or after the
       decision beat". A search that drops at pass 6 changes ``DROPS`` about
       140 cycles before its beat.
     - minor
     - The interface gives the bound: within 9 cycles of the drop, and every
       drop of a search no later than 3 cycles after its beat.
     - interface, *Decision stream*
   * - D2
     - Eight merges in a row in one engine that each drop two entries owe
       eight drops, and the owed count saturates at seven, so ``DROPS``
       counts 15 of 16. "Adds ``n`` to ``DROPS``" was then false. The flag is
       still set.
     - minor
     - The interface states the limit. The counting is release 1.0's and
       is not changed by the ECO; no test reaches the case, and it is listed
       as a weakness.
     - interface, *Decision stream*; release notes, *Open items and weaknesses*
   * - D3
     - The specification said the last descent is always the pass before
       the final one and that the next load comes eight cycles after the
       hand-over; at ``CAP`` 8 there is no descent, and the load comes one
       cycle after the hand-over.
     - minor
     - Reworded to the latest case and the real order (copy at ``T + 7``,
       load at ``T + 8``). The conclusion stands.
     - specification, *Drop flag*
   * - D4
     - The fabric reset row said the registers return to their reset
       values, which read as clearing the counters; ``ID`` does not change
       with the release; the flag at ``CAP`` 8 was not stated.
     - minor
     - The interface says that a fabric reset leaves the counters and flags,
       that ``ID`` is the same in both releases, and that the flag is 0 at
       ``CAP`` 8.
     - interface, *Resets* and *Decision stream*; bench ``+test=caps``
       checks bit 29 of every decision against the model

Release 1.2: owed drops
-----------------------

Release 1.2 splits the heap's owed drop count into the three-bit low count
and a six-bit count of fours, and sets the drop flag from the low count's two
low bits (specification, *Owed drops*; interface, *Decision stream*). The
change was read against the specification and the interface, with the RTL
patch, the fix logic written over the flops' inverted outputs, and the
spare-cell netlist of that logic. The hand-off was worked at low counts 0, 4,
5, 6 and 7 and at counts of fours 0 and 63, the flag rule for owed changes
of -1, 0, +1 and +2 with and without a four handed between the counts, the
bound of 184 and its derivation, and a core reset with drops owed, up to the
first cycle after it. The bound holds, because a window's drops are at most
its merges plus the open nodes held at its start, there is one merge a cycle,
and a context holds at most 23 open nodes at ``CAP`` 24. A read of ``DROPS``
while drops are owed is short by the owed drops, which the interface's bound
of 186 cycles covers. It is never below the flagged beats, because every
cycle that sets a flag also passes a drop.

Three checks were run for this review and are not kept in the repository.
The fix logic and its spare-cell netlist were proved equal to the lines of
the patch by SAT over all 8,192 values of the registers that they read, and
the same proof fails on a copy whose event compares with +3. The owed count
alone, in its 1.1 form, its 1.2 form and both forms of the fix, ran
3,000,000 random cycles against an unbounded count, with merges of up to
three drops, owed counts up to 184 (45 fours) and 70 core resets with drops
owed. The three 1.2 forms agreed in every cycle, including the 2,792 cycles
after a reset edge, where the drop register, both counts, the copy of the
last cycle and the event were all 0. Release 1.1 failed from 8 owed, as it
must. In the routed 1.2 netlist, the adder's new input, the next state of the
count of fours and the event that the flag flops read were evaluated in each
engine over every state of the registers behind them, and all match the
patch. A copy with one gate of the fix rewired fails that check.

No serious fault was found. The others:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - At 256 owed (low count 4 and 63 fours), a merge that drops two leaves
       257 as 5 plus 63 fours. In the next cycle the adder reads 1 and the
       count of fours steps from 63 to 0, so 256 owed drops are lost. The
       specification says that the split count holds up to 259, but it is
       exact only up to 256.
     - minor
     - No change to the design, since the bound is 184 and leaves 72 in
       hand. The specification now gives 256 as the largest owed count that
       is kept.
     - directed run of the owed count alone to 184 and 256 (exact) and to
       257 (fails as worked)
   * - E2
     - The specification says that a merge drops at most three. When the
       context's next pass has popped the store, the stored entries already
       leave out the popped one, so the merge sees at most three of them and
       two left over against room for three. Without the pop it sees at most
       six against room for four. A merge therefore drops at most two, and
       three is never reached.
     - minor
     - No change to the design, which is sized for three and stays correct.
       *Owed drops* now gives two, with its two cases.
     - the random run of the owed count alone drives 217,464 merges of three
       through every form
   * - E3
     - The fix logic's header says that the equivalence proof of the ECO's
       netlist against a synthesis of the 1.2 RTL checks that they agree.
       The project's run of the equivalence tool on the 1.2 build ends
       without a proof, and the count of fours of each heap in the
       synthesis has no partner among the spare flops that hold it.
     - moderate
     - The header names the proof that sign-off's ``equiv`` check makes,
       which pairs renamed registers by itself and proves every output,
       register and macro input of the ECO's netlist equal to the 1.2
       synthesis. The project's own run of the equivalence tool against the
       RTL still ends without a proof and is listed as open.
     - sign-off ``equiv`` (run record *Release 1.2: the metal-only fix of
       the owed drop count*)

Release 2.0: 1.25 GHz speed grade
---------------------------------

The plan for release 2.0 was read by one reviewer, who had the
requirements, the plan with its speed-grade section and the 1.25 GHz limits.
The reviewer looked for failure in ordinary operation, at limits and mode
changes, and against the budgets. These were checked and found sound: the
handshakes and the snapshot window at a 25:8 clock ratio, throughput and
latency in cycles, the scaled register-file power, the IR estimate, SLVT
headroom, scan chain lengths, the bench's period taken from the sign-off
command, and the room that the port budgets leave inside the block. The
specification gives the grade with its fixes in *Speed grade 1.25 GHz
(release 2.0)*. The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The plan gave a stage that starts at a register file
       800 - 26 - 218 = 556 ps. The register files have a typical view only,
       so their clock-to-output carries the 10% derate (240 ps) and the logic
       carries 5%. That leaves about 509 ps, 47 ps less. The S0 path from the
       slot counter to the node store's read address was level with the
       block's worst path in 1.0. Its input keeps 55 ps of setup and 50 ps of
       hold, and its nets carry hold buffers that SLVT would bring back.
     - serious
     - These stages are budgeted at about 509 ps (specification, *Stage
       budgets at 800 ps*). Before a lever is chosen, every register-file
       input and output path is listed with its 1.2 slack and hold-buffer
       delay. SLVT stays off the short branches into register-file inputs.
     - the baseline placement at 800 ps, reported by loop stage and by
       register-file path (run record ``runs/release2_baseline.rst``)
   * - G2
     - Sign-off allows 1.5 times the locked 164,000 cells. The machine signs
       off about 110,000 cells in one level and 1.2 has 103,489, so the
       ceiling would pass a 2.0 netlist that the machine cannot sign off.
       Three configurations in one ``make signoff`` already lost one run to
       memory.
     - serious
     - A trial synthesis of the 1.2 RTL at 800 ps is counted before any RTL
       change, every RTL change states its cells, and each configuration is
       signed off alone. The ceiling stays as locked for every level.
     - the trial synthesis of the 1.2 RTL at 800 ps, 105,393 cells (the
       release 2.0 baseline run, build folder ``build/r2base``); the cells
       of every RTL change in its run record; ``make signoff``, which signs
       off the configurations one at a time
   * - G3
     - ``core_rst_n`` clears both flops of ``u_sync_core_reset``, a
       synchronizer clocked by ``fab_clk`` whose output feeds several
       fabric-side next-state terms. With a snapshot read waiting, a fall of
       ``core_rst_n`` just before a fabric edge can send the wait flop to its
       reset branch while the error flop keeps its old branch. ``hreadyout``
       then stays low, and nothing raises it again until ``fab_rst_n``. The
       crossing's reason ("clears only its own synchronizer chain") is not
       true.
     - serious (releases 1.0 to 1.2)
     - In 2.0 the pin clears only the catch flop ``core_open_caught``, and
       its output passes two ``fab_clk`` flops, cleared by ``fab_rst_n``,
       before any fabric logic reads it (``release2/rtl.patch``;
       specification, *Core reset seen from the fabric side*; interface,
       *Resets*). The crossing's reason is corrected. The two fabric edges
       of delay let a read whose snapshot was acknowledged just before the
       fall load a snapshot that the core reset had cleared (OKAY with 0),
       so in 2.0 the core reset neither clears nor takes the snapshot. The
       integration notes of 1.0 to 1.2 state the hazard and the chip's
       workaround.
     - sign-off's crossing check of the new synchronizer on the 2.0
       configuration; the register bank's unit testbench, which sweeps the
       fall of ``core_rst_n`` across counter and ``STATUS`` reads
       (``make -C tests/unit/regs core-reset-read-check``); the written
       answer on a metal-only fix for 1.2 in the integration notes, *Core
       reset during a register read*
   * - G4
     - The integration notes give the block 2.5% from the landings and the
       chip 0.5%, but the limit was 3%. A 2.7% build would pass, and the
       chip's total would reach 3.2%.
     - minor
     - The 2.0 limits hold 2.5% a rail, and the integration notes give the
       landing currents at 1.25 GHz.
     - sign-off's ``ir`` check at 2.5% with the 2.0 limits; the landing
       currents at 1.25 GHz in the integration notes
   * - G5
     - Nothing locked held the outline. The area and aspect goals also pass a
       die of 257.0 by 171.6 um.
     - minor
     - The 2.0 limits lock the die width and height to the nanometre
       (256.392 by 171.990 um). The project's configuration compares the
       outline and the pins with the 1.2 DEF in sign-off's ``[frozen]``
       table (``keep = ["outline", "pins"]``).
     - sign-off's goals (``die_width_um``, ``die_height_um``) and frozen
       checks (outline and pins kept from the 1.2 DEF)

Release 1.3: core reset fixed in metal
--------------------------------------

Release 1.3 removes the hazard of G3 from the 1.15 GHz grade as a metal-only
ECO on the routed 1.2 database (specification, *Core reset fixed in metal
(release 1.3)*). One reviewer, given the requirements and the plan with its
release 1.3 section, read for failure at limits, errors and mode changes and
against the budgets. These were checked and found sound: the polarity through
the two inverting spare outputs, the spares without a clear at power-up and
after a fabric reset alone, ``CORE_RESET`` lasting at least one fabric cycle
for a pulse of any length, an acknowledge changed by the reset never reaching
the fabric side before ``CORE_RESET`` does, the snapshot gating for a read
acknowledged just before the fall, during the reset and first after it,
writes acknowledged before the fall being sent again after the reset, and the
spares staying off the scan chains in shift. The hold of the two new
flop-to-flop paths at FF was left to the ECO's timing, which the run record
*Release 1.3: the core reset fixed in metal* gives. The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The plan read as if the rise of ``core_rst_n`` released the catch.
       After a short pulse, or with ``core_clk`` stopped at the rise, the
       fabric side would then clear ``CORE_RESET`` while the core was still
       in reset, and a counter read would wait for a snapshot instead of
       ending with ERROR.
     - serious (in the plan, not in the design)
     - No change to the design. The catch takes the port gate
       ``core_ports_open``, which opens only on the core edge that ends the
       core's own reset, at least 16 core cycles after it asserts, so the
       rise passes nothing down the chain. The plan and the specification
       now say so, with the short-pulse gap of every release as the one
       exception.
     - the register bank's unit testbench on the 1.3 sources
       (``make -C tests/unit/regs core-reset-read-check``), with pulses of
       300 ps, 5 and 40 core cycles and a case with ``core_clk`` stopped at
       the rise of ``core_rst_n``; it asserts ERROR for every counter access
       while the core is in reset
   * - H2
     - The plan let the spares take any ``fab_clk`` leaf near them. A leaf
       below a clock gate does not clock them during a core reset without
       register writes, so ``CORE_RESET`` would stay clear through such a
       reset.
     - serious
     - The spares' clock pins move to ``clknet_leaf_13_fab_clk``, the
       catch's own leaf, which is driven from the ``fab_clk`` port through
       ``clkbuf_0_fab_clk``, ``clkbuf_2_2__f_fab_clk`` and
       ``clkbuf_leaf_13_fab_clk`` alone.
     - the clock paths of both spares from the ``fab_clk`` root in the run
       record; the gate-level testbench of the routed 1.3 netlist through a
       core reset alone with no register writes
       (``make -C tests/netlist core-reset-netlist-check``), which passes on
       the 1.3 netlist and fails with the spares moved below a clock gate.
       The 1.2 layout has no clock gate on ``fab_clk``, so the failing copy
       puts one on the spares' clock that only a register write opens.
   * - H3
     - The plan gave ``CORE_RESET`` clearing 4 fabric edges after the port
       gate opens. When the gate opens close to a fabric edge, the first
       catch flop settles at the old value, and the clear comes one edge
       later.
     - minor
     - The specification gives 4 edges, or 5.
     - the unit testbench's sweep of the release in 25 ps steps, which
       accepts 4 or 5 edges and fails on any other count

Releases 1.4 and 2.1: the port faults mended
--------------------------------------------

Releases 1.4 and 2.1 change the dispatcher's choice, the decision order and
the register bank's handshake across resets (specification, *Releases 1.4
and 2.1*). One reviewer who had no part in the change read the new rules
against the requirements and the interface and worked cases through them,
with simulations of the patched RTL at 2, 4 and 5 engines. These held: the
completion queues and the egress order queue never overflow (the egress
fill peaked at exactly nine an engine with ``dec_tready`` low for 4,000
cycles), decisions keep completion order with one ``dec_tready`` in 16 at
every engine count, throughput at the cap is 12.0, 6.0 and 4.8 cycles a
vector at 2, 4 and 5 engines, no run hung, and the register handshake held
in 1,116 runs for each grade across core and fabric resets alone, together
and staggered, pulses of 300 ps to 30 ns and power-up with either reset
released first (the same sweep failed 231 runs on the 1.3 register bank).
The findings:

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - A vector that finds an unclaimed free context can wait up to 7 cycles
       in the input buffer for that engine's waiting-vector register to
       empty, so its latency reached 210 cycles in 300 random runs, over
       the 204 that the specification derived, though under the 216 of the
       requirements.
     - document
     - The specification derives 211 cycles with that wait (*Throughput and
       latency*).
     - the port tests' sweep (worst 213 with a vector ahead in the input
       buffer, which the bound excludes) and the locked testbench's
       latency run (197)
   * - K2
     - With ``dec_tready`` low, 32 completed searches on bundle 1 fill the
       decision registers and the completion queues, and vectors for bundle
       0 are parked in waiting-vector registers of engines whose every
       context holds a completed search. A rewrite of bundle 0 then waits
       until the consumer takes decisions (226 cycles after ``dec_tready``
       rose in the case worked), where the specification said that a
       rewrite never waits for decisions held back by the egress.
     - minor
     - The specification states the case: parked vectors count as in use
       and start once contexts free, at the latest when the consumer takes
       decisions. Counting them only once their search starts would need
       another in-use count; not done.
     - the reviewer's simulation only; no project test holds it
   * - K3
     - With a 300 ps ``core_rst_n`` pulse during a ``CAP`` write, the core
       takes the word in flight on the fourth core edge after the fall,
       just before its reset takes hold and clears it; the interface said
       that such an update is never taken.
     - document
     - The interface and the integration notes say that a word taken before
       the reset holds is cleared by it. The ports are closed by then.
     - ``make -C tests/unit/regs reset-faults-check`` (``update-reset``,
       pulses of 50 ps to two core cycles)
   * - K4
     - The specification said that a queued context repeats the same final
       pass, and did not say why the in-use count may fall at completion:
       for a search that ends by slicing, the repeat is a hand-out of the
       stored leaf, which reads no factor row.
     - document
     - The specification says so (*Engine pipeline*, *Contexts and
       vectors*).
     - the port tests' rewrite cases and the locked testbench's rewrite
       run
