Whole sign-off runs close1 and release1
=======================================

Both runs judged one build: flow run ``01e0482, final`` of ``runs/runs.csv``,
made by ``make signoff`` in a clean checkout of the repository at commit
``01e0482`` (flow scripts of ``63cba98``), with 8 threads. Its DEF is
identical to that of flow run ``1a0f707, final``. Before the sign-off itself
the checkout was fast-forwarded to ``d81b2dd``, which only emptied
``signoff/pending``, so make rebuilt nothing.

close1
------

``make THREADS=8 SIGNOFF_CORES=10 signoff`` at ``d81b2dd``, which ran
``signoff run signoff/kohuhu_sd.toml -j 10 --record``, then the project's own
checks. It took 78 minutes and ended:

.. code-block:: text

   SIGNOFF PASS kohuhu_sd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` had nothing to compare in this first recorded run: it wrote 16
figures to ``runs/signoff.csv``, which was committed as ``57c053b``. The
project's checks that ``make signoff`` runs afterwards all passed:
``check-floorplan`` (all items), ``check-gds`` (nothing on V7, M8, V8 or M9),
``check-scan`` (32 chains of 80 to 1,067 flops shift 256 bits each with their
length and parity), ``check-reset``, ``check-vt`` (SLVT 12.28% of instances,
flops and clock tree all LVT) and ``equiv`` (proved).

==============  ==================================================
Figure          close1
==============  ==================================================
Setup slack     +18.4 ps (func, SS); shift +6.57 ns
Hold slack      +7.1 ps (both modes, FF); +13.4 ps at SS
Clock           core_clk 295 ps insertion at SS, 28 ps skew
Static IR drop  VDD 1.99% (13.9 mV), VSS 1.81% (12.7 mV)
Power           118.5 mW at TT, 64.6 mW of it the register files
DRC, LVS        0 violations beyond a stock block's; LVS pass
Router check    0 violations, no opens or shorts
Cells           103,678 synthesized; 122,592 placed; 67.4% used
Die             256.392 x 171.990 um, 44,097 um2, aspect 1.491
Bench           5.76 cycles a vector, latency 197 cycles
Coverage        100% of lines, 99.7% of branches
Mutants         26 of 30 caught (86.7%), control 16 of 20 (80%)
RTL comparison  every register paired; 505 of 103,012 points on
                random cycles only
==============  ==================================================

Static IR drop (``ir/VDD.log`` and ``ir/VSS.log``):

.. code-block:: text

   Net              : VDD
   Average IR drop  : 1.28e-03 V
   Worstcase IR drop: 1.39e-02 V
   Percentage drop  : 1.99 %

   Net              : VSS
   Average IR drop  : 1.54e-03 V
   Worstcase IR drop: 1.27e-02 V
   Percentage drop  : 1.81 %

The worst VDD pin is ``clkbuf_regfile_15`` in the top row at x 217 um, and
the worst VSS pin a filler at x 244 um, y 28 um, both beside register files,
as the grid study foresaw (``runs/ir_drop.rst``).

Worst setup and hold paths of each mode (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``, lines cut):

.. code-block:: text

   func, SS, setup
   Startpoint: g_engine[2].u_engine.u_enumerate.sibling_folded[7]$_DFF_P_
   Endpoint: g_engine[2].u_engine.u_enumerate.sibling_square_q[24]$_DFF_P_
   Path Group: core_clk
                                        1.0999   data arrival time
                             -0.0260    1.1118   clock uncertainty
                                        1.1184   data required time
                                        0.0184   slack (MET)

   func, FF, hold (the same path is the worst in shift)
   Startpoint: scan_in[15] (input port clocked by core_clk)
   Endpoint: g_engine[1].u_engine.u_heap.g_context[7].best_q[20]$_DFF_P_
   Path Group: core_clk
                                        0.2119   data arrival time
                              0.0080    0.2009   clock uncertainty
                                        0.2048   data required time
                                        0.0071   slack (MET)

   shift, SS, setup
   Startpoint: g_engine[3].u_engine.u_factor_store.slice_data[55]$_DFF_P_
   Endpoint: scan_out[19] (output port clocked by core_clk)
   Path Group: core_clk
                                        0.6310   data arrival time
                                        7.2922   data required time
                                        6.6611   slack (MET)

Four of the 30 mutants and four of the 20 control mutants survived, as the
run lists them; the bench has no run that tells them apart yet, and they
stand in the weaknesses of the release notes (``doc/releases.rst``).

An earlier attempt to make this run with ``--record --release`` together
stopped at once: the command writes the record only in a run of its own.

release1
--------

``signoff run signoff/kohuhu_sd.toml --release -j 10 --out
build/signoff/release`` on the same build, after a fast-forward of the
checkout to ``57c053b``, which adds ``runs/signoff.csv``. It took 71 minutes
and ended:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kohuhu_sd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that close1 passed passed again, with the same figures, and
``record`` found all 18 of the run's main figures within 2% of
``runs/signoff.csv`` (setup slack 18.4 ps, hold 7.1 ps, power 118.49 mW).
Release 1.0 is ``57c053b``.
