Release 1.3: the core reset fixed in metal
==========================================

Release 1.3 removes the core reset hazard of releases 1.0 to 1.2 (design
review G3) from the 1.15 GHz grade as a metal-only ECO on the routed 1.2
database (*Kohuhu-SD specification*, *Core reset fixed in metal (release
1.3)*). The 1.0 to 1.2 RTL, patches and flow scripts are untouched, so
``make`` still rebuilds their databases. The change is ``eco/eco3_rtl.patch``,
applied after the four 1.1 and 1.2 patches to copies in ``build/eco3``, and
one layout stage, ``flow/eco3.tcl``, run by ``make eco3``.

How the fix is made
-------------------

``flow/eco3.tcl`` reads the routed 1.2 ``final.odb`` and chooses its cells by
query before it changes anything (``make eco3-plan`` stops there and writes
``build/eco3/reports/eco3_plan.txt``):

* The catch is the second flop of ``u_sync_core_reset``, whose inverted
  output (net ``_033031_``) the six fabric pins read. Its clock net is traced
  back to the port through buffers and inverters alone, and the script stops
  if it meets any other cell, such as a clock gate.
* The two spare flops are the free ``SDFHx1`` spares nearest to the catch.
  A spare is free when every input is on its cluster's tie-low net and its
  output is open. The first takes the catch's inverted output, the second
  the first's, and the six fabric pins move to the second's inverted
  output, so the polarity is that of 1.2 without a gate. Both clock pins
  move to the catch's own leaf. ``SE`` and ``SI`` stay tied low.
* The snapshot gate's enable is one ``AO21`` (``_127237_``), A1 A2 + B. The
  script traces each input back to its flop and stops unless A1 is the
  acknowledge's inverted output, A2 the synchronized request through one
  inverter and B the core's reset through an odd number of inverters. The
  nearest free ``NOR2`` takes the request flop's inverted output and the
  reset, so it gives request and not reset, and drives A2. B moves to the
  NOR2's cluster tie-low net. The enable becomes request and not
  acknowledge and not reset, with no cell added.

The script then checks that every cell of 1.2, fill and taps included,
keeps its master, place and orientation and that none was added, takes up
the wires of every net whose pins changed, routes them incrementally, and
times the sinks of the changed leaves and the fix's own paths before and
after. It repairs nothing.

The plan, from ``eco3_plan.txt``:

.. code-block:: text

   catch u_regs.u_sync_core_reset.q$_DFF_PN0_ at 136.458 50.355, output _033031_, 6 readers:
   clock path of clknet_leaf_13_fab_clk: fab_clk -> clkbuf_0_fab_clk (BUFx24_ASAP7_75t_L, 131.6 20.4, 3 sinks)
     -> clkbuf_2_2__f_fab_clk (BUFx6f_ASAP7_75t_L, 136.5 41.4, 3 sinks) -> clkbuf_leaf_13_fab_clk (BUFx8_ASAP7_75t_L, 136.0 51.4, 6 sinks)
   spare flop spare_r3_c10_flop0 at 141.29 47.12, 8.1 um from the catch, clock from clknet_leaf_6__035373_
   spare flop spare_r3_c10_flop1 at 141.62 46.58, 8.9 um from the catch, clock from clknet_leaf_6__035373_
   snapshot gate u_regs.u_core.u_gate_snapshot.u_cell, enable _127237_ (AO21x1_ASAP7_75t_L):
     A1 _033122_ from {u_regs.u_core.snapshot_ack$_DFF_P_} 0
     A2 _040412_ from {u_regs.u_sync_snapshot_request.q$_DFF_PN0_} 1
     B net6205 from {u_core_reset.rst$_DFF_P_} 1
   spare NOR2 spare_r1_c10_nor1 at 140.67 21.73, 12.5 um from the enable

The two spare flops are those that the integration notes named in their
answer on a metal fix in the 1.2 spares (*Kohuhu-SD integration notes*,
*Core reset during a register read*). That answer gave
``clkbuf_leaf_12_fab_clk`` as the nearest ``fab_clk`` leaf buffer; the fix
takes the catch's own leaf 13 instead, as the plan asks where it can be
reached, and its buffer is 5.3 um from the nearer spare. Before the fix the
two spares hung on ``clknet_leaf_6__035373_``, a leaf of the snapshot's own
gated ``core_clk``.

The 1.3 RTL describes the same circuit. ``sd_sync_plain`` holds the
inverted input in its first stage, as the first spare does, because
synthesis keeps each register's polarity and the equivalence checks pair
registers by their states.

Clock paths of the spares
-------------------------

Both spares are clocked from the ``fab_clk`` port through three buffers and
no gate, the same path as the catch pair. From the flow's timing of the
routed fix at SS (``build/eco3/reports/eco3_paths.txt``):

.. code-block:: text

   17.7   17.7 ^ fab_clk (in)
   37.7   55.4 ^ clkbuf_0_fab_clk/Y (BUFx24_ASAP7_75t_L)
   23.9   79.3 ^ clkbuf_2_2__f_fab_clk/Y (BUFx6f_ASAP7_75t_L)
   29.9  109.2 ^ clkbuf_leaf_13_fab_clk/Y (BUFx8_ASAP7_75t_L)
    0.5  109.7 ^ u_regs.u_sync_core_reset.q$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
    ...
    0.6 2593.9 ^ spare_r3_c10_flop0/CLK (SDFHx1_ASAP7_75t_L)

The 1.2 layout has no clock gate on ``fab_clk`` at all (its 90 sinks hang
on 14 leaves, reached from the port through buffers only), so any ``fab_clk`` leaf would have
clocked the spares during a core reset. The gate-level bench of
``make eco3-netlist-check`` shows what a gated leaf would do: with a clock
gate put on the spares' clock that only a register write opens, the routed
1.3 netlist fails (the spares are never clocked, and the first ``STATUS``
read returns X and waits 201 cycles), while the netlist as built passes.

Targets of the ECO
------------------

Derived from the plan before routing and held by the 1.3 sign-off
configuration as goals:

* ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
  at 0: a metal-only change, which ``[frozen]`` also checks as
  ``base_layers``, ``placement`` and ``clock_tree`` (the two spares' clock
  pins are its only allowed changes).
* ``nets_rerouted`` at most 30. The fix changes the pins of 11 nets: the
  three it makes (``eco3_core_open``, ``eco3_core_reset``,
  ``eco3_snapshot_take``), the catch's output ``_033031_``, the request
  flop's inverted output ``_033123_``, the reset copy ``net6205``, the old
  A2 net ``_040412_``, the two leaves that the spares join and leave, and
  the two clusters' tie-low nets. The 1.2 fix moved about one neighbour for
  every two wires it routed again (68 for 144), so 30 leaves room for the
  router while a fix that reroutes a wider part of the block fails.
* Masks: metal and vias only against 1.2. The router works from M2 to M7,
  so no M1 shape should change.

Result
------

The flow's own timing is on extracted wires at SS (setup) and FF (hold),
as for 1.2 (``build/eco3/reports/eco3.txt``). Sign-off's figures come from
the whole run ``close13`` below, against those of ``close12`` for 1.2
(``runs/signoff.csv``).

=======================================  ==================  ==================
Figure                                   1.2                 1.3
=======================================  ==================  ==================
Cells added, removed, moved, resized                         0, 0, 0, 0
Spare cells taken                                            3 (2 flops, 1 NOR2)
Pins rewired, nets made                                      17, 3
Nets whose pins changed, rerouted        (flow)              11, 11 (sign-off)
Flow setup slack, SS                     12.55 ps            12.55 ps
Flow hold slack, FF                      4.11 ps             4.11 ps
Router markers, unrouted nets            0, 0                0, 0
Setup slack (func, SS), sign-off         +18.5 ps            +18.5 ps
Hold slack (both modes, FF), sign-off    +3.2 ps             +3.2 ps
Clock skew (core_clk)                    31 ps               31 ps
Static IR drop, VDD                      1.99% (13.9 mV)     1.99% (13.9 mV)
Static IR drop, VSS                      1.81% (12.7 mV)     1.81% (12.7 mV)
Power of the workload (TT)               119.0 mW            119.0 mW
Wire length                              918,652 um          918,713 um
Timed endpoints                          140,200             140,204
Synthesized cells (the release's RTL)    103,489             103,179
Longest scan chain                       1,098               1,098
=======================================  ==================  ==================

Timing, IR and power are those of 1.2: the worst setup path (engine 2's
``sibling_folded[7]`` to ``sibling_square_q[24]``) and the worst hold path
(``done_bundle[2]`` to ``u_dispatch.done_seen_bundle[10]``) are not touched,
and the IR's worst pins are the same register-file clock buffers. The four
new timed endpoints are the two spares' data pins, and the wire grew by
61 um. The 1.3 synthesis has 310 cells fewer than 1.2's, because synthesis
maps the register bank again; it is only the reference of sign-off's
``equiv`` check, and the layout keeps every cell of 1.2.

Timing of the changed leaves
----------------------------

``clknet_leaf_13_fab_clk`` gains the two spares (6 sinks become 8) and
``clknet_leaf_6__035373_`` loses them (21 become 19). Every sink of both
leaves was timed before and after, in the flow's timing on extracted wires,
setup at SS and hold at FF (``build/eco3/reports/eco3_sinks_before.txt``
and ``eco3_sinks_after.txt``; leaf 13 is ``clknet_leaf_13_fab_clk``, leaf
6 ``clknet_leaf_6__035373_``). Slacks in ps, the worst into the flop's data
pins and the worst out of it. The first synchronizer flop's data comes from
the core domain, so it has no hold check:

=================================  ====  ===============  =============  ===============  =============
Sink (before / after)              Leaf  Setup in         Hold in        Setup out        Hold out
=================================  ====  ===============  =============  ===============  =============
``u_sync_core_reset.q``            13    821.1 / 821.8    17.3 / 16.5    1690.7 / 2372.9  62.8 / 21.2
``u_fab.read_data[30]``            13    127.7 / 129.2    32.7 / 30.9    1007.2 / 1004.4  36.9 / 36.4
``u_fab.read_data[28]``            13    127.4 / 128.9    36.9 / 36.4    986.9 / 984.3    41.2 / 40.7
``u_fab.read_data[29]``            13    153.9 / 154.7    41.2 / 40.7    991.4 / 988.5    42.2 / 41.8
``u_fab.read_data[31]``            13    154.0 / 154.7    42.2 / 41.8    992.4 / 989.6    39.9 / 41.1
``u_sync_core_reset.first_stage``  13    690.3 / 691.6    - / -          2373.8 / 2373.7  17.3 / 16.5
``u_core.snapshot[148]``           6     209.5 / 208.6    20.4 / 21.2    671.2 / 671.6    16.3 / 16.4
``u_core.snapshot[21]``            6     208.3 / 207.4    17.9 / 18.0    638.8 / 639.0    19.5 / 19.1
``u_core.snapshot[149]``           6     208.2 / 207.3    16.3 / 16.4    677.1 / 677.6    15.2 / 15.4
``u_core.snapshot[54]``            6     207.8 / 206.9    15.2 / 15.4    647.7 / 648.1    17.3 / 17.4
``u_core.snapshot[123]``           6     208.2 / 207.4    18.2 / 18.2    701.2 / 701.7    17.1 / 17.1
``u_core.snapshot[22]``            6     207.8 / 206.9    17.3 / 17.4    642.0 / 642.5    17.7 / 17.7
``u_core.snapshot[150]``           6     207.8 / 206.9    15.5 / 15.6    668.4 / 668.7    16.3 / 16.4
``u_core.snapshot[122]``           6     194.1 / 193.3    17.3 / 17.3    659.3 / 659.7    18.2 / 18.2
``u_core.snapshot[23]``            6     194.4 / 193.6    17.7 / 17.7    657.2 / 657.6    17.3 / 17.3
``u_core.snapshot[90]``            6     219.4 / 218.6    18.0 / 18.1    656.0 / 656.4    17.9 / 18.0
``u_core.snapshot[91]``            6     194.1 / 193.3    17.1 / 17.1    694.2 / 694.7    18.0 / 18.1
``u_core.snapshot[151]``           6     197.7 / 196.8    15.7 / 15.7    683.2 / 683.6    15.5 / 15.6
``u_core.snapshot[55]``            6     194.3 / 193.5    16.3 / 16.4    658.6 / 659.0    17.9 / 18.0
``u_core.snapshot[92]``            6     219.6 / 218.8    17.9 / 18.0    653.3 / 654.4    17.9 / 18.1
``u_core.snapshot[124]``           6     195.2 / 194.3    17.9 / 18.1    655.2 / 656.6    18.7 / 18.7
``u_core.snapshot[24]``            6     195.6 / 194.7    18.7 / 18.7    647.2 / 647.6    16.4 / 16.5
``u_core.snapshot[152]``           6     196.7 / 195.8    16.2 / 16.3    671.2 / 671.7    15.7 / 15.7
``u_core.snapshot[56]``            6     197.4 / 196.4    16.4 / 16.5    650.0 / 650.5    16.8 / 16.9
``u_core.snapshot[153]``           6     198.2 / 197.3    16.8 / 16.9    666.4 / 666.9    16.2 / 16.3
``spare_r3_c10_flop0``             13    - / 2372.9       - / 21.2       - / 2388.2       - / 14.4
``spare_r3_c10_flop1``             13    - / 2388.2       - / 14.4       - / 1688.9       - / 62.3
=================================  ====  ===============  =============  ===============  =============

No sink of either leaf moved by more than 1.8 ps (the hold into
``read_data[30]``, whose leaf now drives two more clock pins). The catch's
own out slacks change because its readers moved: it now drives only the
first spare, 8 um away on its leaf.

The fix's own paths, from ``eco3_paths.txt``:

================================================  ==========  ==========
Path                                              Setup, SS   Hold, FF
================================================  ==========  ==========
catch to first spare                              2372.9      21.2
first spare to second spare                       2388.2      14.4
second spare to the fabric logic (worst)          1688.9      62.3
reset through the NOR2 to the snapshot gate       287.7
request through the NOR2 to the snapshot gate                 98.6
================================================  ==========  ==========

Hold on both new flop-to-flop paths is met at FF with no buffer, so no
spare buffer was taken.

Sign-off of release 1.3
-----------------------

The whole run ``close13`` is ``make SIGNOFF_CORES=6 THREADS=8 signoff-1.3``
in a clean checkout, with its build folder empty at the
start. The build (``make eco3-handoff eco2 check-power-sources``) was started
at ``84aa644`` and made the 1.0 flow, the three ECOs and the 1.3 views; the
checkout then pulled the commits up to ``f9aca01``, which change no input of
the build, before ``make signoff-1.3`` ran. The 1.2 and 1.3 DEFs came out
with the SHA-256 of the 1.2 release and of the working build
(``runs/runs.csv``). ``signoff run signoff/kohuhu_sd_eco3.toml -j 6
--record`` took 54 minutes and ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 402 s
   PASS  equiv        6 of 6 items passed, 534 s
   PASS  crossings    8 of 8 items passed, 755 s
   PASS  rtl          7 of 7 items passed, 1434 s
   PASS  mutants      2 of 2 items passed, 2601 s
   SIGNOFF PASS kohuhu_sd_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

The ``frozen`` items, against the 1.2 DEF:

.. code-block:: text

   base_layers  pass  0 changes
   placement    pass  0 changes
   outline      pass  0 changes
   clock_tree   pass  0 changes
   pins         pass  0 changes
   listed       pass  0 frozen.except names that match no change
   note: clock_tree: frozen.except allows 2 changes

with ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0 and ``nets_rerouted`` at 11, the nets whose pins the
fix changed and no other. The ``equiv`` items, against the synthesis of the
1.3 RTL:

.. code-block:: text

   outputs    pass  99 of 99 outputs proved equal to the synthesised netlist
   registers  pass  33218 of 33218 registers' next states proved equal to the synthesised netlist
   clocks     pass  33214 of 33214 registers' clocks and edges proved equal to the synthesised netlist
   resets     pass  33214 of 33214 registers' resets and sets proved equal to the synthesised netlist
   macros     pass  3488 of 3488 macro inputs proved equal to the synthesised netlist

The ``rtl`` check proved 32,994 of 33,210 registers and 3,487 of 3,488
macro inputs against the 1.3 RTL and left 217 of 103,217 compare points to
its 64 random runs of 20,000 cycles, with no difference (218 for 1.2). The
``crossings`` check found the core reset's chain with its four stages and
the core reset pin reaching only synchronizer chains:

.. code-block:: text

   synchroniser/u_core_reset.ports_open  pass  1 crossings
   reset/core_rst_n                      pass  8 crossings

All five ``[[fault]]`` entries were caught. One fabric reader moved back to
the catch's output in the DEF fails the crossing check:

.. code-block:: text

   reader_on_catch_output  caught by crossings:synchroniser/u_core_reset.ports_open:
     u_core_reset.ports_open to u_regs.u_sync_core_reset.first_stage: stage 2 of 4
     (u_regs.u_sync_core_reset.q) must feed one flip-flop of its own clock and nothing
     else, and feeds spare_r3_c10_flop0, u_regs.u_fab.config_pending, u_regs.u_fab.config_request and 45 more

A chain that skips the catch (the plain pair fed from the port gate) and a
snapshot gate still enabled by the reset each make the register bank's unit
bench exit 2 and print ERROR. Run by hand on copies of the sources with the
same edits, the first cleared ``CORE_RESET`` after 2 edges in all 100 timing
trials, and the second gave 128 wrong counts and 139 bad ``STATUS`` reads.
The two drop flag faults of 1.2 fail the bench's ``workload`` run. The mutation draw is that of 1.2: 27 of
30 and 17 of 20 caught, with 0, 3, 16, 97, 98 and 99 surviving.

The same ``make signoff-1.3`` then ran ``make eco3-checks`` on the 1.3
build, which passed: no shape on V7, M8, V8 or M9 in its GDS; 32 chains of
80 to 1,098 flops shift 256 bits each, as in 1.2; SLVT 15,220 of 125,721
instances (12.11%), flops and clock tree all LVT; all 34 floorplan items;
the four-state reset check with both spares unknown at the start (913
checks, no unknown control output); the gate-level core reset bench (three
core-only resets, 53 reads, the longest wait 5 cycles, and the copy with
the spares below a write-only clock gate failing); and the mask comparison
above.

The register bank's unit bench on the 1.3 sources (``make -C
tests/unit/regs core-reset-read-check``) passes with 4,203 of 4,203 sweep
trials, 36 stopped-clock cases (972 counter and 216 ``STATUS`` reads, every
counter read ERROR) and ``CORE_RESET`` set after 2 and cleared after 4
fabric edges in all 100 timing trials. On the 1.3 sources without the
snapshot change (``core-reset-read-no-snapshot-check``) 267 of its 8,406
reads fail (128 counter reads and 139 ``STATUS`` reads ended OKAY with 0),
and none hangs.

The repeat ``close13b`` and the release run
-------------------------------------------

The build of ``close13`` was lost when the machine restarted before the
release run. ``close13b`` repeated it: ``make SIGNOFF_CORES=6 THREADS=8
signoff-1.3`` in a new clean checkout of ``3d23011`` (build folder empty at
the start). Its 1.2 and 1.3 DEFs came out with the SHA-256
of ``runs/runs.csv`` (``45585274...`` for 1.3); its sign-off ended SIGNOFF
PASS kohuhu_sd_eco3 with 30 checks passed and left ``runs/signoff.csv``
unchanged, and ``make eco3-checks`` passed with the figures above. The
sign-off took longer than ``close13`` (its last check ended about 85
minutes in, against 54); ``rtl`` left 514 of 103,217 compare points to
random cycles, against 217 in ``close13``, on the same netlist.

The release run ``release13`` is ``signoff run signoff/kohuhu_sd_eco3.toml
--release -j 6`` on that build, at ``3d23011`` with a clean tree. It took
99 minutes and ended (excerpt):

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 651 s
   PASS  frozen       6 of 6 items passed, 810 s
   PASS  equiv        6 of 6 items passed, 1649 s
   PASS  slack        42 of 42 items passed, 1657 s
   PASS  rtl          7 of 7 items passed, 2338 s
   PASS  ir           2 of 2 items passed, 3291 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       5 of 5 items passed, 731 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kohuhu_sd_eco3: 31 passed; not applicable: antenna, rebuilt, levels

Masks
-----

``scripts/compare_masks.py`` (``make eco3-masks``) compares the 1.3 GDS
with the 1.2 GDS as it did 1.2 with 1.1 (run record *Release 1.2: the
metal-only fix of the owed drop count*, *Masks*): every layer of the
flattened top cell by XOR, and every placed cell by name, master, place and
orientation. On the working build:

.. code-block:: text

   compare_masks: 236499 placed cells in build/eco2/final.gds, 236499 in build/eco3/final.gds, 208 masters compared
   layer     name         class          XOR area (um2)   texts
   20/0      M2           routing                0.2301       0
   21/0      V1           routing                0.0181       0
   25/0      V2           routing                0.0373       0
   30/0      M3           routing                0.6583       0
   35/0      V3           routing                0.0350       0
   40/0      M4           routing                1.9065       0
   45/0      V4           routing                0.0467       0
   50/0      M5           routing                1.7151       0
   55/0      V5           routing                0.0131       0
   60/0      M6           routing                0.7102       0
   65/0      V6           routing                0.0123       0
   70/0      M7           routing                2.0935       0
   compare_masks: unclassified layers, identical here: 27/0
   compare_masks: PASS, only routing layers differ (12) in 132.5 s

So release 1.3 changes the masks of M2 to M7 and V1 to V6, and no others.
M1 is among the 27 of the 39 compared layers that do not differ, since the
router works from M2 up. The base layers and every cell's own layout are
those of 1.2.

Open and unchecked
------------------

* The project's own equivalence run on the 1.3 netlist against the RTL
  (``make eco3-equiv``) ended without a proof (exit 2) after 17 minutes,
  with 824 registers of the reference left without a partner, as for 1.2
  (818); ``tools/README.rst`` has the tool's lines. It is left out of
  ``make eco3-checks``. Sign-off's ``equiv`` and ``rtl`` checks above are
  the proofs of the 1.3 netlist.
* The one-edge-late cases of ``CORE_RESET`` (set after 3 edges, cleared
  after 5) are accepted by the unit bench but never seen in it, since a
  zero-delay simulation settles no flop late.
* The gate-level bench runs with no stream traffic (no register write
  enables the inputs), and the 1.2 layout has no clock gate on ``fab_clk``,
  so its failing copy adds one.
* The AO21's old A2 net (``_040412_``) is left driven with no load, and its
  B input tied low at the NOR2's cluster.
* The spares were chosen by distance alone among free cells; both lie
  within one tile of the cells they join, so no other choice was tried.
