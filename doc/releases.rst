Kohuhu-SD release notes
=======================

This document holds each release's own notes: what changed, the targets
against the results of its whole sign-off run, the ECO's own targets, the
worst paths, the reviews and the open items. The README gives the block, the
targets of the releases that ship, the status and the releases table; the
runs named here are in ``runs/signoff.csv`` and ``runs/runs.csv``, and their
records in ``runs/``.

Kohuhu-SD comes in two speed grades on one die with one set of pin shapes:
1.15 GHz (releases 1.0 to 1.3) and 1.25 GHz (release 2.0). Release 1.1
added a drop flag to each decision (``dec_tuser[29]``), as a functional ECO
on the routed 1.0 database, and placed spare cells in the free sites.
Release 1.2 makes ``DROPS`` count every dropped heap entry, as a metal-only
ECO on the routed 1.1 database. Release 2.0 is the 1.25 GHz grade: the
function of 1.2, built again from synthesis for an 800 ps ``core_clk`` on
the same die and with every pin shape of 1.2, so that the chip takes either
grade in one place. Release 1.3 removes the core reset hazard of 1.0 to 1.2
from the 1.15 GHz grade as a metal-only ECO on the routed 1.2 database, with
three spare cells, so that a metal revision of the chip can take it.

Releases 1.4 and 2.1 mend five faults seen at the ports of 1.3 and 2.0
and supersede them: the dispatcher, the decision order and the register
bank change, and each grade is laid out anew by the main flow on the same
die and pin shapes.

.. contents::
   :local:
   :depth: 1

Faults of releases 1.0 to 1.3 and 2.0
-------------------------------------

These faults were found after release 1.3 and 2.0 by driving the blocks at
their ports with legal traffic. Releases 1.4 and 2.1 mend them
(*Kohuhu-SD specification*, *Releases 1.4 and 2.1*); the releases named
here keep them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Releases
     - What is seen at the ports
   * - A vector of a burst is parked in an engine without a free context
     - 1.0 to 1.3, 2.0
     - From idle at ``CAP`` 24, the 26th of 26 capped vectors on consecutive
       cycles takes 364 cycles to its decision and the rewrite behind it
       waits 346 to 365; bursts of up to the free contexts after some
       searches reach 366 (``make -C tests/ports check``)
   * - Decisions leave out of completion order under a slow consumer
     - 1.0 to 1.3, 2.0
     - With ``dec_tready`` one cycle in 16, some of the first 16 decisions
       leave after hundreds of later ones (latency to 4,985 cycles, growing
       with the run), and a rewrite of their bundle waits as long
   * - A core reset that meets a register update reopens the inputs on an
       older word
     - 1.0 to 1.3, 2.0
     - After a core reset during which ``CAP`` and ``SCALE`` were written,
       vectors are taken with the values from before the reset until the
       resend lands (``make -C tests/unit/regs reset-faults-check``)
   * - A fabric reset clears the update word while the core takes it
     - 1.0 to 1.3, 2.0
     - An update that starts on the fourth fabric edge after ``fab_rst_n``
       falls is cleared on the fifth; the core can hold any mix of the
       written and cleared bits, a cap below 8 among them, for the whole
       fabric reset, unflagged
   * - A fabric reset shows a core reset that does not exist
     - 2.0
     - A ``FRAMING`` read in the first fabric edges of a fabric reset ends
       with ERROR, and ``STATUS`` reads show ``CORE_RESET`` set

Releases 1.4 and 2.1: the port faults mended
--------------------------------------------

Release 1.4 is the 1.15 GHz grade and 2.1 the 1.25 GHz grade, each the
function of the release before it (1.3 and 2.0) with the mends of
``release14/order.patch`` and of ``release14/regs.patch`` or
``release21/regs.patch`` (*Kohuhu-SD specification*, *Releases 1.4 and
2.1*), laid out anew by the main flow on the die and pin shapes of 1.2.
What changes at the ports:

- A vector with a free context never waits for a search to end. A vector
  waits in the input buffer while some engine has an unclaimed free
  context, engines with two free contexts are taken first, and only with
  every free context claimed is a vector parked in a busy engine, so one
  vector every 6 cycles at the cap stays.
- Decisions leave in the order in which their searches completed (a search
  completes when its final pass first reaches S7), however slow the
  consumer, and a bundle's in-use count falls at the completion, so a
  rewrite waits only for searches that have not completed.
- Only a configuration word sent after a core reset can reach the core
  after it, the word in flight holds through a fabric reset until the core
  has taken it, and in 2.1 a fabric reset no longer shows ``CORE_RESET``.

The tests that fail on 1.3 and 2.0 and pass on 1.4 and 2.1 are ``make -C
tests/ports check`` and ``make -C tests/unit/regs reset-faults-check``; the
layout runs are in the run record *Releases 1.4 and 2.1: five port faults
mended, both grades laid out anew*.

Sign-off of releases 1.4 and 2.1
--------------------------------

Both whole runs are ``make signoff-X`` with ``SIGNOFF_CORES=6`` on the
layouts that CI rebuilds byte for byte (``runs/runs.csv`` gives their
SHA-256), each followed by the project's checks of the same build.

.. list-table::
   :header-rows: 1

   * - Target
     - 1.4 limit
     - 1.4 (``close14``)
     - 2.1 limit
     - 2.1 (``close21``)
   * - ``core_clk`` setup, func and shift
     - 870 ps
     - +31.5 ps (func, SS)
     - 800 ps
     - +23.0 ps (func, SS)
   * - Hold, SS and FF
     - >= 0
     - +7.3 ps (FF)
     - >= 0
     - +7.0 ps (FF)
   * - Static IR drop, VDD / VSS
     - <= 3%
     - 2.03% / 1.70%
     - <= 2.5%
     - 2.22% / 2.22%
   * - Power of the workload at TT
     - (input to IR)
     - 119.8 mW
     - (input to IR)
     - 134.2 mW
   * - Throughput at the cap; latency
     - <= 6.0; <= 216 cycles
     - 5.755; 197
     - same
     - 5.755; 197
   * - Synthesized cells
     - <= 164,000
     - 105,090
     - <= 164,000
     - 107,861
   * - Coverage (lines, branches); mutants caught
     - sign-off's bars
     - 99.4%, 99.2%; 27 of 30, 17 of 20
     - same
     - 99.4%, 99.2%; 27 of 30, 18 of 20
   * - Faults planted and caught
     - every one
     - 8 of 8
     - every one
     - 11 of 11
   * - RTL comparison
     - proof
     - 253 of 104,003 points on random cycles
     - proof
     - 253 of 106,436 points on random cycles
   * - SLVT share (``check-vt``)
     - <= 35%
     - 19.05%
     - <= 35%
     - 24.01%
   * - Verdict
     -
     - SIGNOFF PASS, 29 passed
     -
     - 28 passed, ``rtl`` failed; ``--only rtl`` then passed

The 2.1 run failed ``rtl`` on the egress order queue: synthesis packs its 36
entries of 3 bits into nine words of 12 bits, so the comparison paired 18
registers wrongly by name and found no partner for 12. The equivalence tool
proves both final netlists equal to their RTL (``make r14-equiv``,
``r21-equiv``), so both configurations list ``u_egress.*`` under
``[[retimed]]``, and ``signoff run signoff/kohuhu_sd_r21.toml --only rtl``
on the same build then passed 7 of 7. The 1.4 run had the entry from its
start. The release run ``release21`` (``signoff run
signoff/kohuhu_sd_r21.toml --release --out build/signoff/release21`` on the
build of ``close21``, with the entry) ended SIGNOFF PASS with 30 checks
passed and ``record`` equal to the ``close21`` rows. The release run
``release14`` (``signoff run signoff/kohuhu_sd_r14.toml --release --out
build/signoff/release14`` on the build of ``close14``, at ``61a887d``, 43
minutes) ended SIGNOFF PASS with 30 checks passed and ``record`` equal to
the ``close14`` rows.

The faults of the 1.4 and 2.1 configurations plant each mend back in a copy
of the RTL: a vector parked in a busy engine (caught by the port tests'
sweep), a decision register loaded out of completion order (the slow
consumer test), both halves of the core reset's register mend, the update
word changed in a fabric reset, and in 2.1 the ``CORE_RESET`` chain cleared
by ``fab_rst_n`` again (the register bank's reset tests), beside the drop
flag and owed-count faults of 1.2 and the ``CORE_RESET`` chain faults of
1.3.

Release 1.3: the core reset fixed in metal
------------------------------------------

Releases 1.0 to 1.2 keep the core reset hazard of design review G3:
``core_rst_n`` clears the fabric side's ``CORE_RESET`` synchronizer directly,
several fabric flops read its output at once, and a read waiting for its
snapshot can hold ``hreadyout`` low until ``fab_rst_n``, so the chip must keep
the AHB port idle around every core reset. Release 2.0 fixed it in the RTL
for the 1.25 GHz grade. Release 1.3 fixes it for the 1.15 GHz grade as a
metal-only ECO on the routed 1.2 database, so that a metal revision of the
chip can take it (*Kohuhu-SD specification*, *Core reset fixed in metal
(release 1.3)*).

The function is that of 1.2 with the two register-bank changes of 2.0 that
concern the reset, in ``eco/eco3_rtl.patch`` over the 1.2 copies:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - In the layout
   * - The two flops of ``u_sync_core_reset`` stay as the catch, and two ``fab_clk`` flops without a clear (``sd_sync_plain``) follow them; the fabric logic reads only their output
     - G3: fabric flops could read one asynchronous edge differently and hang the AHB port
     - the two free spare flops of ``spare_r3_c10`` (8.1 and 8.9 um from the catch), clock pins moved to the catch's own leaf ``clknet_leaf_13_fab_clk``, each taking the inverted output of the flop before, ``SE`` and ``SI`` still tied low
   * - The snapshot's clock gate is enabled by request and not acknowledge and not reset
     - ``CORE_RESET`` is now seen two edges late; without it, 267 of 8,406 reads at the register bank's unit bench ended OKAY with 0
     - spare NOR2 ``spare_r1_c10_nor1`` (12.5 um from the enable's AO21) makes request and not reset for the AO21's A2; the AO21's B (the reset) is tied low


``CORE_RESET`` is now set 2 fabric edges after ``core_rst_n`` falls (3 if the
fall comes close to an edge) and clears 4 edges after the core's port gate
opens (5 if it opens close to an edge). The two spares hold no reset value;
``fab_clk`` runs through the fabric reset, so they carry the catch's value
long before any fabric flop that reads them leaves reset.

``flow/eco3.tcl`` (``make eco3``) chooses the cells by query on the routed 1.2
database: the catch's leaf traced back to the ``fab_clk`` port through buffers
alone, the nearest free spare flops and NOR2, and the enable's AO21 with its
three inputs traced to their flops. It rewires 17 pins, checks that every
cell of 1.2, fill included, keeps its master, place and orientation, routes
the 11 changed nets again and times the changed leaves' sinks and the new
paths before and after. One run closed it; no repair and no spare buffer was
needed (``runs/eco3.rst``).

The covers of the review of the plan (``doc/design_review.rst``, H1 to H3):

- H1, the core's reset seen through a short pulse or a stopped clock: the
  register bank's unit bench runs on the 1.2, 1.3 and 2.0 sources with
  pulses of 300 ps, 5 and 40 core cycles and a case with ``core_clk`` stopped
  at the rise of ``core_rst_n`` (every counter read ends with ERROR, none
  hangs), ``make -C tests/unit/regs core-reset-read-check``, in CI.
- H2, a gated leaf: both spares' clock paths from the ``fab_clk`` root are in
  the run record, and the gate-level bench of the routed 1.3 netlist
  through three core-only resets with no register writes passes, while a
  copy with the spares below a write-only clock gate fails
  (``make eco3-netlist-check``, in CI).
- H3, the clear one edge later: the unit bench counts the edges over 100
  phases 25 ps apart and accepts 4 or 5 for 1.3 (it sees 4 in every trial,
  since a zero-delay simulation has no late settling).

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

The release run ``release13`` (``signoff run signoff/kohuhu_sd_eco3.toml
--release`` on the build of run ``close13b``) ended SIGNOFF PASS
kohuhu_sd_eco3 with 31 checks passed, ``record`` among them, and nothing
open. The whole run ``close13`` (``make signoff-1.3`` in a clean checkout)
ended SIGNOFF PASS kohuhu_sd_eco3 with 30 checks passed, and the project's
checks of the 1.3 build passed. Its build was lost when the machine
restarted before the release run, so ``close13b`` repeated it: ``make
SIGNOFF_CORES=6 THREADS=8 signoff-1.3`` in a new clean checkout of
``3d23011``, which gave the same DEFs (SHA-256 of ``runs/runs.csv``),
SIGNOFF PASS with 30 checks passed and the ``close13`` rows of
``runs/signoff.csv`` unchanged, and the project's checks passing (run record
``runs/eco3.rst``).

Targets and results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the whole sign-off run ``close13`` of the 1.3 configuration
(``signoff/kohuhu_sd_eco3.toml``), made by ``make signoff-1.3`` in a clean
checkout (built at ``84aa644``, signed off at ``f9aca01``, which changes no
input of the build) and recorded in ``runs/signoff.csv`` (run record
``runs/eco3.rst``), and from the project's own checks on that build (``make
eco3-checks``). The limits are the specification's, the same for all
releases of the 1.15 GHz grade.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Result
     - From
   * - Core clock, setup in both modes
     - 870 ps, 26 ps uncertainty, 5% OCV
     - worst slack +18.5 ps (func, SS), as in 1.2
     - sign-off ``slack``
   * - Hold in both modes, SS and FF
     - >= 0, 8 ps uncertainty
     - worst slack +3.2 ps at FF, as in 1.2
     - sign-off ``slack``
   * - Port budgets
     - 350 ps in, 390 ps out; AHB 1.25 ns
     - from the mean clock arrival; ``sdc``, ``constrained``, ``clocks`` pass
     - sign-off
   * - Static IR drop, each rail
     - <= 3%
     - VDD 1.99% (13.9 mV), VSS 1.81% (12.7 mV), as in 1.2
     - sign-off ``ir``
   * - Power of the workload
     - (input to IR)
     - 119.0 mW at TT, 64.6 mW of it the register files
     - sign-off ``power``
   * - SLVT share
     - <= 35% of instances
     - 12.11% (15,220 of 125,721); flops and clock tree all LVT
     - ``make eco3-checks`` (check-vt)
   * - GDS above M7
     - no shape on M8, M9, V7, V8
     - none
     - ``make eco3-checks`` (check-gds)
   * - Throughput at the cap, latency
     - <= 6.0 cycles a vector; <= 216 cycles
     - 5.76; 197
     - bench ``+test=workload``, ``+test=latency``
   * - Synthesized cells
     - <= 164,000 (locked ceiling)
     - 103,179 and 24 macros (1.3 RTL, the reference of ``equiv``)
     - sign-off ``size``
   * - DRC, LVS, router check
     - no marker beyond a stock block's
     - pass
     - sign-off ``drc``, ``lvs``, ``routing``
   * - ECO netlist against the 1.3 synthesis
     - proof
     - every output, register, clock, reset and macro input proved
     - sign-off ``equiv``
   * - RTL against the final netlist
     - proof, random cycles where open
     - 217 of 103,217 points on random cycles only in ``close13``, 514 in ``close13b`` and ``release13`` (the count varies between runs of one netlist), no difference
     - sign-off ``rtl``
   * - Core reset crossing
     - fabric logic reads ``CORE_RESET`` only after the catch and two more ``fab_clk`` flops
     - four-stage chain found; a reader moved back to the catch fails
     - sign-off ``crossings``, ``faults``
   * - ``CORE_RESET`` timing
     - set 2 (3) fabric edges after the fall, cleared 4 (5) after the port gate opens
     - 2 and 4 in all 100 phases of the unit bench
     - ``core-reset-read-check``
   * - Counter reads in a core reset
     - ERROR, none hangs, also with ``core_clk`` stopped at the rise
     - 4,203 sweep trials and 36 stopped-clock cases pass; without the snapshot change 267 of 8,406 reads fail
     - ``core-reset-read-check``, ``core-reset-read-no-snapshot-check``
   * - Spares clocked in a core reset with no register write (H2)
     - ``CORE_RESET`` set, ERROR, no hang
     - gate-level bench passes on the 1.3 netlist and fails with the spares below a clock gate
     - ``make eco3-netlist-check``
   * - Reset from an unknown state
     - no control output unknown after reset, the spares uncleared
     - 913 checks pass
     - ``make eco3-reset``


The ECO's own targets, derived before routing in ``runs/eco3.rst``, are goals
of the 1.3 configuration:

.. list-table::
   :header-rows: 1

   * - ECO target
     - Bound
     - Result (close13)
   * - Cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - <= 30 (11 changed nets and room for the router)
     - 11
   * - Base layers, placement, outline, clock tree and pins of 1.2
     - frozen, except the clock pins of the two spare flops
     - 0 changes (sign-off ``frozen``)
   * - Masks changed
     - metal and vias only; M1 unchanged
     - M2 to M7 and V1 to V6 (``make eco3-masks``)
   * - Hold of the two new flop-to-flop paths at FF
     - met with no cell added
     - catch to first spare 21.2 ps, first to second 14.4 ps (flow, extracted)
   * - Spares taken
     - nearest free cells, an ungated ``fab_clk`` leaf
     - ``spare_r3_c10_flop0`` and ``flop1`` (8.1, 8.9 um) on ``clknet_leaf_13_fab_clk``, ``spare_r1_c10_nor1`` (12.5 um)


.. figure:: kohuhu_sd_eco3.png
   :alt: The 1.3 fix

   The 1.3 fix, drawn from its DEF by ``make picture-eco3`` (the working
   build, whose DEF has the SHA-256 of the ``close13`` build): the two spare
   flops (labelled) beside the catch and its ``fab_clk`` leaf buffer, the
   spare NOR2 by the snapshot gate's enable AO21, the five fabric cells that
   read ``CORE_RESET`` (highlighted without labels) and the wires of the
   fix's nets. Standard cells stay drawn; the other nets' wires are left
   out.

Release 2.0: the 1.25 GHz grade
-------------------------------

The 2.0 sources are the 1.2 copies with one patch, ``release2/rtl.patch``,
applied in ``build/r2`` by ``make r2-sources``; the 1.0 to 1.2 sources, patches
and scripts stay as they were, and ``make`` still builds every earlier
release (their DEFs are byte for byte the released ones, which CI checks).
The patch holds four changes (*Kohuhu-SD specification*, *Release 2.0 RTL*),
each committed with the path report that asked for it and its cells:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Cells after synthesis
   * - ``core_rst_n`` clears only a catch flop of ``CORE_RESET``, followed by two ``fab_clk`` flops
     - design review G3: fabric flops could read one asynchronous edge differently and hang the AHB port
     - one flop more, synthesized with the next change
   * - The S4 slicer forms the child residual from odd multiples of ``R`` beside the thresholds
     - S4 missed by 37.0 ps in the 800 ps baseline placement
     - 105,973 with the catch flop (+580 on the baseline's 105,393, 304 of them flops)
   * - The core reset neither clears nor takes the snapshot
     - with the catch flop alone, a read acknowledged just before a core reset ended OKAY with 0 (unit bench: 337 of 4,203 reads)
     - 105,977 (+4)
   * - The factor row is read at S0 and registered at S2
     - engine 3's factor store read data into S2 was the worst path of every run (-34.5 ps at global route, -8.2 ps routed)
     - 111,200 (+5,223, 512 of them flops)


The loop stays exactly eight cycles and the root's three-way compare stays
in one cycle. The 1.2 testbench, locked before this work, passes on the 2.0
sources at 800 ps, and so do coverage and the mutation run (five survivors, listed under *Open items and weaknesses*).
**The 2.0 RTL is frozen at commit ``b885bc5``** (the four changes above); a
later change needs a reason from a report, a review or a failing test.

The flow is the 1.x flow with ``GRADE=1250`` (``make r2``, in ``build/r2``):

- The constraints take ``CORE_PERIOD=800`` (sign-off's mode variable in
  ``signoff/kohuhu_sd_1250.toml``, the environment in synthesis and layout).
- The pins are placed from ``release2/pins.txt``, the pin table of the 1.2
  DEF (``scripts/pin_table.py``); ``make r2-pins-check`` compares it with the
  1.2 DEF as built, and sign-off's ``frozen`` check compares outline and pins.
- 206 spare clusters go in after detailed placement, with three AO22, four
  NAND2, four NOR2 and six inverters each, so that a fix of the 1.2 fix's
  size fits in five clusters (``flow/spares.tcl``).
- Repair may take SLVT flops, aims 10 ps past the period before routing,
  and the ECO gives every cell that drives a register-file input its LVT
  twin where setup keeps 5 ps (G1), and a buffer to any port that lost one.
- Global route keeps 0.25 of M2 and 0.10 of M4 back (0.3 and 0.15 in 1.x).

The baseline of the 1.2 RTL at 800 ps, by loop stage and by register-file
path, is ``runs/release2_baseline.rst``; the runs that closed 2.0, with the
hold plan, the SLVT share, IR and power, are ``runs/release2_closure.rst``.

Worst paths of the 2.0 sign-off (``close20``, the same in ``release20``),
from sign-off's timing reports in the functional mode:

.. code-block:: text

   setup, SS: g_engine[1] S2, stage register into the cancellation's carry-save tree
     0.3058 ^ g_engine[1].u_engine.g_stage[2].pass_q[62]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     0.3629 ^ .../QN                     0.4488 v rebuffer775/Y (BUFx10, fanout 64)
     0.5160 v _140182_/Y (AO221x2)       0.6070 v _151216_/SN (FAx1_SL)
     0.7044 v _176507_/SN (FAx1_SL)      0.8195 v _176511_/SN (FAx1)
     0.9303 v _176515_/SN (FAx1)         0.9852 ^ u_cancel.middle_q[67]$_DFF_P_/D
     required 1.0097 (capture clock 1.0536, uncertainty -0.026, CRPR +0.0133, setup -0.0312)
     slack 0.0245 (MET)

   hold, FF: g_engine[2] heap, a scan link from node_q[22] of context 5 to node_q[24] of context 0
     0.1558 ^ ...g_context[5].g_node[6].node_q[22]$_DFF_P_/CLK
     0.1849 v ...g_context[0].g_node[6].node_q[24]$_DFF_P_/SI
     required 0.1784 (capture clock 0.1856, uncertainty +0.008, CRPR -0.022, hold +0.0068)
     slack 0.0064 (MET)

With the factor row read at S0, S2 now starts from the stage register
and spends its time in five levels of ``FAx1``, the kit's only full adder
(about 0.1 ns each at SS); the factor store's read data keeps over 440 ps.
The worst hold path is a scan link between two heap registers behind
different clock gates. In the functional mode the shift enable is held at
0, but the hold check at the scan input stays.

Targets and results of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the whole sign-off run ``close20`` of the 2.0 configuration
(``signoff/kohuhu_sd_1250.toml``), made by ``make signoff-2.0`` in a clean
checkout of commit ``cbf3bda`` and recorded in ``runs/signoff.csv`` (run record
``runs/release2_closure.rst``), and from the project's own checks on that
build (``make r2-checks``). The limits are the specification's for the grade,
in ``signoff/kohuhu_sd_1250.limits.toml``.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Result
     - From
   * - Core clock, setup in both modes
     - 800 ps, 26 ps uncertainty, 5% OCV
     - worst slack +24.5 ps (func, SS)
     - sign-off ``slack``
   * - Hold in both modes, SS and FF
     - >= 0, 8 ps uncertainty
     - worst slack +6.4 ps at FF (1.2: +3.2)
     - sign-off ``slack``
   * - Port budgets
     - 350 ps in, 390 ps out; AHB 1.25 ns
     - from the mean clock arrival; ``sdc``, ``constrained``, ``clocks`` pass
     - sign-off
   * - Static IR drop, each rail
     - <= 2.5%
     - VDD 2.24% (15.6 mV), VSS 2.19% (15.3 mV)
     - sign-off ``ir``
   * - Power of the workload
     - (input to IR)
     - 133.8 mW at TT, with 3.3 mW and 2.2 mW a register file
     - sign-off ``power``
   * - SLVT share
     - <= 35% of instances
     - 14.98% (20,243 of 135,127); 249 SLVT flops; clock tree and register-file input drivers all LVT
     - ``make r2-checks`` (check-vt)
   * - GDS above M7
     - no shape on M8, M9, V7, V8
     - none
     - ``make r2-checks`` (check-gds)
   * - Throughput at the cap
     - <= 6.0 cycles a vector
     - 5.76 (208 million vectors a second)
     - bench ``+test=workload``
   * - Latency without contention
     - <= 216 cycles
     - 197 (158 ns)
     - bench ``+test=latency``
   * - Synthesized cells
     - <= 164,000 (locked ceiling)
     - 111,200 and 24 macros
     - sign-off ``size``
   * - Die width and height
     - 256.391 to 256.393 um, 171.989 to 171.991 um
     - 256.392 um by 171.990 um
     - sign-off ``goals``
   * - Outline and pins of 1.2
     - unchanged
     - unchanged against the 1.2 DEF
     - sign-off ``frozen``
   * - Utilization after routing
     - (floorplan budget)
     - 71.2% of the core
     - ``make r2-checks`` (check-floorplan)
   * - Router DRC
     - 0
     - 0; sign-off's router check passes
     - flow, sign-off ``routing``
   * - DRC and LVS
     - no marker beyond a stock block's
     - ``drc`` and ``lvs`` pass
     - sign-off
   * - Final netlist against the 2.0 RTL
     - proof
     - proved by the equivalence tool (``make r2-equiv``) and sign-off ``equiv``; sign-off ``rtl`` leaves 214 of 105,662 points to random cycles
     - ``make r2-checks``, sign-off
   * - Core reset across AHB reads
     - no hang, ERROR or the count
     - 4,203 reads swept over the fall, all pass; the crossing check passes the new synchronizer
     - unit bench, sign-off ``crossings``
   * - Drop flag, ``DROPS``
     - as 1.2
     - the 1.2 bench passes (16 of 16), six planted faults caught
     - sign-off ``bench``, ``faults``

Release 1.2: DROPS counts every drop
------------------------------------

Each engine's heap passes one dropped entry a cycle to ``DROPS`` and owes
the rest of a merge's drops. Release 1.1 held the owed count in three bits
that saturated at seven, so eight merges in a row that each dropped two
entries counted 15 of 16 (design review item D2). Release 1.2 splits the
count into the three-bit low count and a six-bit count of fours, which
holds every count up to 256 against a derived bound of 184 owed drops (23
open nodes a search at ``CAP`` 24, eight contexts an engine), and keeps the
1.1 adder, which then never saturates. The drop flag reads the change of
the low count modulo 4 (*Kohuhu-SD specification*, *Owed drops*;
*Kohuhu-SD interface*, *Decision stream*). Ports, registers and every other
behaviour are those of 1.1.

The 1.0 and 1.1 RTL, patches, bench and flow scripts are unchanged, so
``make`` still rebuilds both earlier databases. The change is
``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch``, applied after the 1.1
patches to copies in ``build/eco2``. The fix of one heap is written over the
flops' inverted outputs in ``eco/eco2_fix.sv`` and synthesized into the
spare clusters' cell types alone (73 gates). ``scripts/eco2_plan.py`` binds
one copy to each heap of the routed 1.1 netlist (the 1.1 drop event is found
by its function) and maps every cell to the nearest free spare of its type;
``flow/eco2.tcl`` rewires those pins on the 1.1 ``final.odb``, checks that no
cell was added, moved, resized or removed, and routes the changed nets
again. The 24 new flops are spare scan flops, moved in metal to the nearest
free-running ``core_clk`` leaf and spliced into the nearest chain. No timing
repair was needed (``runs/eco2.rst``).

Before the ECO, the tests of 1.1 were extended:

- The D2 case. A search with the reference model over 306,720 searches
  found no input at the ports that makes an engine owe a drop at all: a
  search holds at most 23 open nodes, so a pass leaves at most one entry
  for the spill store and a merge drops at most one
  (``model/find_owed_case.py``, ``runs/drops_owed_search.rst``). The field
  cannot reach the undercount. The failing test is therefore at the heap's
  unit bench: eight contexts that drop two entries a merge owe 8 and then
  184 drops, and every drop must show on the drop port. It fails on 1.1
  (55 of 56 drops) and passes on 1.2; ``make -C tests/unit/heap
  drops-owed-check``, in CI, passes only when both hold.
- The drop flag under back-pressure and across a core reset. The 1.2 bench
  holds 20 of ``heap_fill``'s 27 flagged decisions behind ``dec_tready`` (each
  with the flag of its whole search) and resets the core while only
  flagged searches are in flight (all 27 are lost, and none is answered
  after, nor does a later search carry their flags). Both pass on 1.1 and
  1.2; neither found a defect.
- Mutants 0, 3, 98 and 99. The specification now states the four rules
  that they break (the dispatcher's choice of engine, the valid-bit gate's
  cycles, the factor store's reads, the diagonal cache's writes). A bench
  that checked each rule in modules bound into the engines and the
  dispatcher caught every one of the four, applied by hand to the RTL, but
  sign-off's ``design`` check refuses a bench that reaches inside the
  design, so those modules were taken out again and the four stay open
  (``runs/mutants_survivors.rst``). No check at the ports or in the register
  file models was found for them.

One independent review of the change, for limits and resets, found no
serious fault. Two minor items (the split count holds up to 256, and a
merge drops at most two) are answered in the specification; the third, the
equivalence proof of the fix, rests on sign-off's ``equiv`` check, since the
project's own run of the equivalence tool ends without a proof
(``doc/design_review.rst``, E1 to E3).

Targets and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the whole sign-off run ``close12`` of the 1.2 configuration
(``signoff/kohuhu_sd_eco2.toml``), made by ``make signoff`` in a clean checkout
of commit ``0b3f79c`` and recorded in ``runs/signoff.csv`` (run record
``runs/eco2.rst``), and from the project's own checks on that build
(``make eco2-checks``). The limits are the specification's, the same for all
releases.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - Result
     - From
   * - Core clock, setup in both modes
     - 870 ps, 26 ps uncertainty, 5% OCV
     - worst slack +18.5 ps (func, SS; 1.1: +19.0)
     - sign-off ``slack``
   * - Hold in both modes, SS and FF
     - >= 0, 8 ps uncertainty
     - worst slack +3.2 ps at FF (1.1: +4.4)
     - sign-off ``slack``
   * - Port budgets
     - 350 ps in, 390 ps out; AHB 1.25 ns
     - from the mean clock arrival; ``sdc``, ``constrained``, ``clocks`` pass
     - sign-off
   * - Static IR drop, each rail
     - <= 3%
     - VDD 1.99% (13.9 mV), VSS 1.81% (12.7 mV), as in 1.1
     - sign-off ``ir``
   * - Power of the workload
     - (input to IR)
     - 119.0 mW at TT, 64.6 mW of it the register files
     - sign-off ``power``
   * - SLVT share
     - <= 35% of instances
     - 12.11% (15,220 of 125,721); flops and clock tree all LVT
     - ``make eco2-checks`` (check-vt)
   * - GDS above M7
     - no shape on M8, M9, V7, V8
     - none
     - ``make eco2-checks`` (check-gds)
   * - Throughput at the cap
     - <= 6.0 cycles a vector
     - 5.76
     - bench ``+test=workload``
   * - Latency without contention
     - <= 216 cycles
     - 197
     - bench ``+test=latency``
   * - Synthesized cells
     - <= 164,000 (locked ceiling)
     - 103,489 and 24 macros (1.2 RTL)
     - sign-off ``size``
   * - Die area, aspect (frozen outline)
     - 44,050 to 44,150 um2; 1.485 to 1.515
     - 44,097 um2; 1.491
     - sign-off ``goals``
   * - Utilization after routing
     - (floorplan budget)
     - 68.3% of the core
     - ``make eco2-checks`` (check-floorplan)
   * - Router DRC
     - 0
     - 0; sign-off's router check passes
     - flow, sign-off ``routing``
   * - DRC and LVS
     - no marker beyond a stock block's
     - ``drc`` and ``lvs`` pass
     - sign-off
   * - ECO netlist against the 1.2 synthesis
     - proof
     - every output, register, clock, reset and macro input proved
     - sign-off ``equiv``
   * - RTL against the final netlist
     - proof, random cycles where open
     - 218 of 103,211 points on random cycles only, no difference
     - sign-off ``rtl``
   * - ``DROPS`` counts every drop
     - no drop lost
     - 8 and 184 owed drops passed at the heap's unit bench (1.1 loses one of 56); two planted faults of the count of fours caught
     - ``drops-owed-check``, sign-off ``faults``
   * - Drop flag
     - bit 29 of every decision equals the model's
     - every decision of the 12 bench runs, also under back-pressure and across a core reset; four planted faults caught
     - sign-off ``bench``, ``faults``


The ECO's own targets, derived in ``runs/eco2.rst``, are goals of the 1.2
configuration:

.. list-table::
   :header-rows: 1

   * - ECO target
     - Bound
     - Result (close12)
   * - Cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - <= 560
     - 525
   * - Base layers, placement, outline, clock tree and pins of 1.1
     - frozen, except the clock pins of the spare flops taken
     - 0 changes (sign-off ``frozen``)
   * - Masks changed
     - metal and vias only
     - M2 to M7 and V1 to V6 (``make eco2-masks``)
   * - Spares taken
     - (the clusters of 1.1)
     - 317 from 50 clusters; reach median 15.3 um, longest 64.6 um against the 13.5 um of the floorplan notes


The block is one flat level, so flat timing across a hierarchy does not
apply: sign-off's timing already sees every register. Excerpts of the
sign-off reports of release 1.2 (the ``frozen`` and ``equiv`` lines, timing and
IR before and after) are in ``runs/eco2.rst``, those of 1.1 in
``runs/eco1.rst`` and those of 1.0 in ``runs/signoff_release.rst``.

.. figure:: kohuhu_sd_eco2.png
   :alt: The 1.2 fix

   The 1.2 fix, drawn from its DEF by ``make picture-eco2``.

Release 1.1: the drop flag
--------------------------

``dec_tuser`` grows from 29 to 30 bits. Bit 29 is set on a decision whose
search dropped at least one heap entry, exactly the drops that ``DROPS``
counts for that search, and is clear otherwise; every other bit, port and
register behaves as in 1.0 (*Kohuhu-SD specification*, *Drop flag*;
*Kohuhu-SD interface*, *Decision stream*). Each heap context has a flag
flop, set at S12 from the heap's drop register and its count of drops
still owed, cleared at the next load or by a core reset, and copied into
the decision register at S7.

The ECO keeps the 1.0 design buildable. The 1.0 RTL, bench
and flow scripts are unchanged, and ``make`` still rebuilds the 1.0 database
(byte for byte, flow run ``b564119, final`` of ``runs/runs.csv``). The change
is ``eco/rtl.patch`` and ``eco/tb.patch``, applied to copies in ``build/eco1``.
``flow/eco1.tcl`` reads the routed 1.0 ``final.odb`` and adds only the cones
of the patch, cut back to the registers that 1.0 already has
(``scripts/eco_cones.py``): 50 scan flops on the nearest leaf of their clock
and spliced into chains 15, 19, 21 and 31 (longest chain 1,090 flops), 320
gates, one tap buffer for each of the 69 frozen nets they read, and
``dec_tuser[29]`` on M4 at the east edge beside ``dec_tuser[28]``. It then
places 205 clusters of spare cells (two scan flops, two NAND2, two NOR2,
two inverters, an AO22 multiplexer with its select inverter, a buffer and
tie cells) at a 13.3 by 13.0 um pitch, so that a metal-only fix routes at
most 13.5 um (*Kohuhu-SD floorplan and power*, *Spare cells*). Placement,
repair and routing are incremental; no 1.0 cell moved. The hand-off views
of 1.1 are built by ``make handoff`` into ``build/eco1/handoff/``
(``doc/integration.rst``, *Release 1.1*).

Alongside the ECO:

- Six of release 1.0's eight surviving mutants now have an answer: the
  bench holds counter reads during traffic to the snapshot window
  (catches 94), the heap register file model flags a write without its
  read (catches 6), and ``make prove-mutants`` proves that 16 and 97 change
  no output. The mutation run went from 26 of 30 and 16 of 20 (``close1``) to
  27 of 30 and 17 of 20 (``runs/mutants_survivors.rst``).
- Feed landings: with one landing missing at its worst place the grid
  study gives 3.31% on VDD and 4.38% on VSS; with every landing drawn
  through the Pad layer and V9 it gives 2.02% and 1.85%
  (``runs/ir_drop.rst``). ``doc/integration.rst`` requires the chip to land
  every feed point.
- The floorplan picture (``make picture-floorplan``, shown in
  ``doc/floorplan.rst``, *Pictures*) shows the macros, pin groups,
  keep-out and placement density; the routed 1.0 picture is under release
  1.0.

Release 1.0: what changed in closing
------------------------------------

The targets of release 1.0 against its whole run ``close1`` are in
``runs/signoff_release.rst`` (setup +18.4 ps, hold +7.1 ps, IR 1.99% and
1.81%, 118.5 mW). What closing changed then:

- Static IR drop went from 15.7% and 18.8% (run ``full1``) to 1.99% and 1.81%. The
  register files were charged their placeholder view's clock power on top
  of the specification's 3 and 2 mW, so the workload now draws 118 mW
  instead of 270 mW. The grid has M6 straps twice as wide, twice the M7
  metal and M5 straps every 1.08 um over the register files, and each 40 um feed point
  is landed as a 16 um square on its rail's M7 straps, since single
  strap-wide contacts missed 3% with any routable grid. The change of plan
  and its independent read are in ``doc/design_review.rst``, the budget in
  ``doc/floorplan.rst``, the attempts in ``runs/ir_drop.rst``, and the chip's
  side in ``doc/integration.rst``.
- Hold is repaired only on the propagated tree, and the scan chains are
  stitched again along the tree's leaves: 8,229 hold buffers instead of
  26,299 (``runs/hold_repair.rst``).
- Synthesis names the bits of arrays and structs as the sign-off RTL reader
  does, so the RTL comparison pairs every register (``tools/README.rst``).
- The stack keeps the pad via on M7 in place of M9, so sign-off's router
  check runs.
- The outline is a constant of the floorplan.
- A top-level case now extracts from the spill store (``tests/cases/spill``).

.. figure:: kohuhu_sd_routed.png
   :alt: Routed layout of release 1.0

   The routed 1.0 layout, drawn from its DEF by ``make picture-routed``.

Sign-off of the releases again
------------------------------

Release 1.0 was signed off again in the work of release 1.3: ``make
signoff-1.0`` in a clean checkout of ``3bde490`` (run ``recheck10``; the
first try, at ``58b75e9``, stopped before sign-off with no make rule for
``/manifest.sha256``, which ``3bde490`` fixes) ended SIGNOFF PASS kohuhu_sd
with 28 checks passed and its rows of ``runs/signoff.csv`` unchanged, and
its project checks (floorplan, GDS layers, scan shift, reset, thresholds,
equivalence proved) passed. No file that the 1.1, 1.2 and 2.0
configurations read changed in that work (their sources, patches,
constraints, benches, configurations and flow scripts are as released, and
their DEFs rebuild byte for byte in CI), so they were not signed off again;
their last whole runs are ``recheck11``, ``recheck12`` and ``close20``.

Open items and weaknesses
-------------------------

``signoff/pending`` is empty for every configuration. What the sign-off
does not cover, or covers only in part, for releases 1.4 and 2.1:

- Mutants 0, 2 and 16 (all) and two of 98, 100 and 101 (control) survive
  the 1.4 mutation run, 0, 2 and 17 and one control mutant the 2.1 run; both
  pass their bars. Mutant 0 inverts an index bit in the free-context logic
  (``ctx_free``), which matters only when one context of an engine is free
  and the dispatcher must see it. The port tests' bursts reach that case,
  but sign-off's mutation run drives the top-level testbench alone, which
  never leaves an engine with one free context while vectors wait. 2, 16
  (17) and 98 (99) are the heap and factor-store mutants of the earlier
  releases. 100 and 101 keep the factor-store read and the diagonal-cache
  write off hand-out passes; held open, they read or write data that no
  later pass uses before it is written again, which is argued from the
  pipeline and not proved.
- The RTL comparison takes the egress order queue from the equivalence
  tool's proof (``[[retimed]]``), since synthesis packs it into 12-bit words.
- Vectors parked in waiting-vector registers of engines whose every context
  holds a completed search count as in use, so with ``dec_tready`` low a
  rewrite of their bundle waits until the consumer takes decisions (design
  review K2). Only the review's simulation shows it; no project test holds
  the case.
- Either half of the core reset's register mend (the acknowledge set in
  reset, the request dropped while ``CORE_RESET`` is set) closes the stale
  word alone in the unit bench; both stay, and the sign-off fault takes
  both back. The reset tests run at zero delay, which shows only the wholly
  cleared word, never a partly cleared one, and they read five internal nets
  of ``sd_regs``.
- The port tests' bounds on a held decision's wait use a 12-cycle hand-over
  that the tests derive, not the specification; a random consumer gets the
  order and hold checks only. At two engines the 26-vector burst has no
  case (16 contexts).
- Each grade's margin is that of one draw: overflow of one or two tracks at
  the register files' pin channels and in the strip under the south macro
  rows was cured by moving the global-route adjustments where it sat, and
  the 2.1 route closed in the router's second call (run record *Releases
  1.4 and 2.1*).
- The spill store, the register files' typical-only views, the feed
  landings and ``CORE_RESET``'s one-cycle gap after a short pulse stand as
  for the earlier releases below.

For release 1.3:

- The project's own run of the equivalence tool on the 1.3 netlist against
  the 1.3 RTL (``make eco3-equiv``) ends without a proof after 17 minutes, as
  it does for 1.2: 824 registers find no partner by name (818 for 1.2,
  whose count-of-fours flops sit on spare flops of other names, and the 1.3
  spares also carry names other than their RTL registers'), see
  ``tools/README.rst``. It is not among ``make eco3-checks``. Sign-off's
  ``equiv`` proves the netlist against the 1.3 synthesis, and its ``rtl`` check
  against the 1.3 RTL leaves compare points to random cycles (217 of
  103,217 in ``close13``, 514 in ``close13b`` and ``release13``).
- The register bank's unit bench accepts ``CORE_RESET`` set after 3 edges and
  cleared after 5 (a fall or a port gate opening close to a fabric edge),
  but a zero-delay simulation never settles a flop late, so every one of
  its 100 trials saw 2 and 4; the one-edge-late cases are argued, not
  simulated. The G3 race itself cannot be shown by simulation either.
- The unit bench runs in Verilator, which has no unknown state, so the
  spares' unknown power-up value is covered by the four-state reset check
  on the RTL (``make eco3-reset``, both spares start unknown) and by the
  gate-level bench (``make eco3-netlist-check``, four-state, from an unknown
  netlist state); a one-off Verilator run with random initial values
  (seeds 1 to 3) also passed.
- The gate-level core reset bench runs without stream traffic: with no
  register write, ``CTRL.ENABLE`` stays clear and the block refuses every
  vector, so its counters read 0. It shows the spares clocked through a
  core reset with no register write, which is what H2 asks, but not under
  load.
- The 1.2 layout has no clock gate on ``fab_clk``, so the failing copy of the
  gate-level check puts one on the spares' clock (opened only by register
  writes) to show that the bench catches a gated leaf.
- Mutants 0, 3, 98 and 99 survive the 1.3 mutation run, which passes its
  bar, as they do for 1.2 (16 and 97 are proved equivalent by ``make
  prove-mutants``); they lie in the engines and the heap, which 1.3 does not
  touch.
- The enable's old A2 net (``_040412_``, an inverter's output) is left
  without a load and the AO21's B input tied low; like the 1.1 gates left
  by 1.2, they only draw leakage.
- In every release, a ``core_rst_n`` pulse shorter than about three core
  cycles can leave ``CORE_RESET`` clear for one fabric cycle before it is set
  for the rest of the reset (*Kohuhu-SD interface*, *Resets*). The register
  bank's unit bench shows it and does not assert on it.
- Releases 1.0 to 1.2 keep the core reset hazard of design review G3; the
  integration notes give the chip's workaround. A chip that takes 1.3 no
  longer needs it.
- At release 1.3, CI took 55 minutes (3,288 s at ``3d23011``), over its aim
  of 30, against 37 at ``a2ee18a`` before release 1.3 joined, and the lanes
  were not rearranged and measured again in that work. The serial tail was
  the largest single cost: the 2.0 early check (541 s) waited for all of
  the second phase; the four function sign-off runs at about 1,000 s each
  set the first phase. Since then CI runs by dependency; its time now is in
  ``runs/ci_time.rst`` and the README.

For release 2.0:

- The 2.0 synthesis has 111,200 cells, above the about 110,000 that this
  machine is known to sign off in one level (design review G2): the
  factor-row change added 5,223, of which only 512 are its flops, because
  synthesis mapped the engines' logic again. The whole run ``close20`` at 6 cores fitted in the machine's 47 GB; its peak memory was not measured.
- The margin is that of one placement draw. Small changes moved the worst
  global-route slack between -35 and +8 ps (``runs/release2_closure.rst``),
  and the repairs aim 10 ps past the period for that reason; no other seed
  was drawn.
- Mutants 0, 3, 17, 97 and 99 survive the 2.0 mutation run, which passes
  its bar. They are the same mutations as 1.x's 0, 3, 16, 97 and 99; 16
  (here 17) and 97 are proved equivalent by ``make prove-mutants`` on the
  unchanged modules, and 0, 3 and 99 stay open as in 1.x.

For releases 1.0 to 1.2:

- The spill store holds 4 entries a context, not the 12 that the reference
  model needs for zero drops over 0 to 35 dB at cap 24. 0.7% of cap-24
  searches drop an entry, none of 108,000 studied changed its decision, and
  ``DROPS`` counts them (``runs/model_spill_depth.rst``). This leaves the plan's
  zero-drop rule open; release 1.1 flags the decisions concerned.
- The undercount that release 1.2 fixes cannot be reached from the ports
  (no merge then drops more than one entry), so the fix is tested only at
  the heap's unit bench, and no top-level case tells 1.1 from 1.2. The
  bound of 184 owed drops and the split count's reach of 256 rest on the
  specification's argument and the independent review, and the unit bench
  drives 184.
- Mutants 0, 3, 98 and 99 survive sign-off's mutation run (27 of 30 and 17
  of 20, as in 1.1; 16 and 97 are proved equivalent). Checks bound into
  the design caught all four on the RTL, but sign-off refuses a bench that
  reaches inside the design, and no check at the ports or in the register
  file models was found (``runs/mutants_survivors.rst``).
- The project's own run of the equivalence tool on the 1.2 netlist against
  the RTL (``make eco2-equiv``) ends without a proof (it pairs no register of
  the count of fours, which sits on spare flops of other names), so it is
  not among ``make eco2-checks``. Sign-off's ``equiv`` proves the netlist
  against the 1.2 synthesis, and its ``rtl`` check against the RTL with some
  points on random cycles (below in this list).
- The pitch claim of the spare clusters holds only for small fixes: the
  1.2 fix's spares reach up to 64.6 um (median 15.3 um, 36% within
  13.5 um), because 73 gates a heap need the AO22 of 12 or more clusters
  (``runs/eco2.rst``).
- Hold at FF fell from +7.1 ps (1.0) to +4.4 ps (1.1) and +3.2 ps (1.2), on
  untouched paths whose capture leaves took new sinks: in 1.2
  ``g_engine[2].u_engine.done_bundle[2]`` to
  ``u_dispatch.done_seen_bundle[10]``. It passes; a later ECO that moves a
  clock pin should time the leaf first.
- The 1.1 gates of the old drop event and the third flop of each heap's
  last owed count stay in the layout (the flop tied low, the gates with open
  outputs); they hold no function and only draw leakage.
- The IR figures take each feed landing at its place as a source. The grid
  study gives the drop with one landing missing (3.31% on VDD, 4.38% on
  VSS, both over the 3% limit, so the chip must land every feed point) and
  with each landing modelled through the Pad layer and V9 (2.02%, 1.85%),
  but no landing was drawn on the Pad layer and checked for DRC or LVS.
- ``dec_tuser[29]`` sits half a pitch from ``dec_tuser[28]`` (0.43 um), since
  the next slot of the pitch holds ``dec_tvalid`` and 1.0's pins are frozen.
- One of the 206 spare tiles that hold logic (row 1, column 13) had no free
  room, so 205 clusters stand; 1,938 spare cells are left after 1.2.
- The register files have a typical timing view only, and their power is the
  specification's assumption, so figures through them are estimates.
- The RTL comparison leaves 218 of 103,211 compare points (1.2, run
  ``close12``) to random cycles instead of a proof (1.1: 504 of 103,163 in
  ``close11``; 1.0: 505 of 103,012).
- The spill store's top-up changes no decision, so no top-level test can
  observe it; the heap's unit bench checks it against the model.

Releases and their builds
-------------------------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Verdict
   * - 2.1
     - ``848949a``
     - ``release21``: ``signoff run signoff/kohuhu_sd_r21.toml --release`` on the build of run ``close21``
     - SIGNOFF PASS: 30 checks passed (``record`` equal to the ``close21`` rows of ``runs/signoff.csv``), four with nothing to judge
   * - 1.4
     - ``61a887d``
     - ``release14``: ``signoff run signoff/kohuhu_sd_r14.toml --release`` on the build of run ``close14``
     - SIGNOFF PASS: 30 checks passed (``record`` equal to the ``close14`` rows of ``runs/signoff.csv``), four with nothing to judge
   * - 1.0
     - ``57c053b``
     - ``release1``: ``signoff run signoff/kohuhu_sd.toml --release`` on the build of run ``close1``
     - SIGNOFF PASS: 29 checks passed (``record`` within 2% of ``runs/signoff.csv``), five with nothing to judge; nothing open
   * - 1.1
     - ``daa98b5``
     - ``release11``: ``signoff run signoff/kohuhu_sd_eco1.toml --release`` on the build of run ``close11``
     - SIGNOFF PASS: 31 checks passed (``record`` equal to the ``close11`` rows of ``runs/signoff.csv``), three with nothing to judge; open items listed above
   * - 1.2
     - ``5ac816c``
     - ``release12``: ``signoff run signoff/kohuhu_sd_eco2.toml --release`` on the build of run ``close12``
     - SIGNOFF PASS: 31 checks passed (``record`` equal to the ``close12`` rows of ``runs/signoff.csv``), three with nothing to judge; open items listed above
   * - 1.3
     - ``3d23011``
     - ``release13``: ``signoff run signoff/kohuhu_sd_eco3.toml --release`` on the build of run ``close13b``, which repeated ``close13``
     - SIGNOFF PASS: 31 checks passed (``record`` equal to the ``close13`` rows of ``runs/signoff.csv``), three with nothing to judge; open items listed above
   * - 2.0
     - ``6eba72f``
     - ``release20``: ``signoff run signoff/kohuhu_sd_1250.toml --release`` on the build of run ``close20``
     - SIGNOFF PASS: 31 checks passed (``record`` equal to the ``close20`` rows of ``runs/signoff.csv``), three with nothing to judge; open items listed above

Release 2.1's build is that of run ``close21`` and release 1.4's that of
run ``close14`` (``make signoff-r21`` and ``signoff-r14`` in the working
checkout, whose DEFs a clean-checkout CI run rebuilt byte for byte). Release
1.0's build is that of run ``close1``, release 1.1's that of run
``close11``, release 1.2's that of run ``close12`` (each ``make signoff`` in
a clean checkout, which builds every release before it too), release 2.0's
that of run ``close20`` (``make signoff-2.0`` in a clean checkout) and
release 1.3's that of run ``close13b`` (``make signoff-1.3`` in a clean
checkout of ``3d23011``, repeating ``close13``, whose build was lost). The
hand-off views of each come from its build with ``make handoff``
(``doc/integration.rst``). The weaknesses listed above stand in the releases
they name. A release run is ``signoff run`` of its configuration with
``--release`` on the build of a clean-checkout ``make signoff-X.Y``, once
that run's figures are committed (sign-off refuses to record in a release
run).

Make targets
------------

Releases 1.0 to 1.3 and 2.0 are built, checked and signed off by the
targets of the README at commit ``656714a``, the last at which ``make``
builds them. Their ECO scripts (``flow/eco1.tcl`` to ``flow/eco3.tcl``,
``mk/eco1.mk`` to ``mk/eco3.mk``, ``mk/release2.mk``) and patches stay in the
tree and are not read by ``make`` or CI. The targets now:

.. list-table::
   :header-rows: 1

   * - Target
     - What it builds
   * - ``make ci``
     - the test command: every check of a landing, scheduled by dependency (``scripts/ci.py``, ``runs/ci_time.rst``)
   * - ``make platform``
     - the seven-metal stack set-up in ``build/platform/``
   * - ``make r14``, ``make r21``
     - releases 1.4 and 2.1: the patched sources (``r14-sources``, ``r21-sources``), the main flow at 870 and 800 ps to the final database and GDS in ``build/r14/`` and ``build/r21/`` (``-synth``, ``-place``, ``-placed``, ``-groute`` and ``-ci-flow`` stop earlier)
   * - ``make r14-checks``, ``r21-checks``
     - the project's checks on each layout and netlist: GDS layers, scan shift, thresholds, floorplan, four-state reset, the pin shapes against ``release2/pins.txt`` (``-pins-check``) and the equivalence proof (``-equiv``)
   * - ``make r14-early``, ``r21-early``, ``r14-function``, ``r21-function``, ``r14-power-sources``, ``r21-power-sources``
     - sign-off's early check on each placement and its function checks on each release's sources, and the feed points of each grid against ``signoff/kohuhu_sd.power.toml``
   * - ``make handoff``
     - every view for chip integration, of 1.4 in ``build/r14/handoff/`` and of 2.1 in ``build/r21/handoff/`` (see ``doc/integration.rst``)
   * - ``make signoff``
     - the whole sign-off of both configurations with the project's checks of the same build; ``signoff-r21`` and ``signoff-r14`` one each
   * - ``make -C tests/ports check``
     - the port tests of dispatch latency and decision order on 1.3 and 2.0 (must fail) and on 1.4 and 2.1 (must pass), at four and two engines
   * - ``make -C tests/unit/regs reset-faults-check``, ``core-reset-read-check``, ``core-reset-read-no-snapshot-check``
     - the register bank's unit benches: resets that meet an update or a read (failing on 1.3 and 2.0, passing on 1.4 and 2.1), and a core reset swept across counter and ``STATUS`` reads on 1.2 to 1.4, 2.0 and 2.1
   * - ``make -C tests/unit/heap drops-owed-check``
     - the owed-drop test at the heap's unit bench, failing on 1.1 and passing on 1.2
   * - ``make check-reset``, ``prove-mutants``
     - the four-state reset check of the 1.0 RTL with its own test, and the equivalence proofs of mutants 16 and 97
   * - ``make picture-r14``, ``picture-r21``
     - the routed layout pictures in ``doc/``
