Releases 1.4 and 2.1: five port faults mended, both grades laid out anew
========================================================================

Releases 1.3 and 2.0 were driven at their ports with legal traffic and
showed five faults (*Kohuhu-SD release notes*, *Faults of releases 1.0 to
1.3 and 2.0*). Two sit in the dispatcher and the decision order, three in
the register bank. All five need RTL changes, the order mend needs new flops
in every engine and in the egress, and the 1.15 GHz grade was a chain of
three ECOs on the 1.0 layout, so we laid out both grades anew with the main
flow rather than patching them in metal: 1.4 from the 1.3 sources at
870 ps, 2.1 from the 2.0 sources at 800 ps, both on the die and pin shapes
of 1.2.

Tests first
-----------

Each fault got a test that fails on the released sources before any mend
was made: the port tests in ``tests/ports`` for the dispatcher and the
order, and a second unit bench of the register bank in ``tests/unit/regs``
for the resets. Both were written from the specification and the interface
by an author other than the mends'.

.. list-table::
   :header-rows: 1

   * - Test
     - 1.3 / 2.0
     - 1.4 / 2.1
   * - burst of 26 capped vectors from idle, then a rewrite
     - 26th vector 364 cycles, rewrite 346
     - worst 199, rewrite 181
   * - sweep: 0 to 16 searches before, bursts up to the free contexts
     - 612 of 1,664 trials late, worst 366
     - 0 late, worst 213 (214 at 2 engines)
   * - slow consumer, ``dec_tready`` 1 in 16
     - 6 (2.0: 5) of the first 16 overtaken, latency to 4,985
     - none overtaken, wait at most 231
   * - rewrite behind bundle-0 traffic at 1 in 16
     - waited 4,420 (2.0: 4,452) cycles
     - 0
   * - core reset meeting an update (``update-reset``)
     - 3,393 / 3,511 of 3,942 trials failed
     - 0
   * - fabric reset with a write on its third edge, core phase swept
       (``fabric-reset-word``)
     - 1,120 of 2,275 / 96 of 2,080 failed
     - 0
   * - read in the first edges of a fabric reset (``fabric-reset-read``)
     - pass / 1,200 of 1,920 failed
     - 0

The first version of the dispatch mend, which parked a vector in a busy
engine only when every free context was claimed, passed the burst but left
one sweep trial of 1,664 at 220 cycles: eight searches filled engine 0, and
the last vectors of a burst of 24 then queued one at a time behind the
waiting-vector register of the one engine left with free contexts. The
dispatcher now takes engines with two free contexts first, which spreads the
burst; the sweep's worst case fell to 213. The locked bench gives 5.755
cycles per vector and 197 cycles of latency on both trees, as before.

Layout runs
-----------

The first trials carried the order mends alone and routed clean at once
(1.4 +16.07 ps, 2.1 +18.80 ps). The runs with every mend then failed one
after another at small, local places, each a different draw of the same
hot spots: the pin channels between paired register files and the strip
between the die's south edge and the south macro rows, where the wires out
of the channels turn.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause and what followed
   * - 1.4 run 1
     - router gave up after five starts with 29 violations
     - all at the pin edges of the mirrored factor-store register files
       (x 10, 162 and 188 um); a second call on that route went from 15
       back to 62 and was stopped. The scan swap was changed next (below),
       which drew the design anew
   * - 2.1 run 1
     - global route 1 track over
     - M5 in the pin channel of engine 2's heap pair (x 213 um), M5 used
       23% over the die: M5 keeps 0.15 back instead of 0.2
   * - 1.4 run 2
     - global route 2 edges over
     - M2 in the south strip at x 186 um: M2 0.3 to 0.25
   * - 1.4 run 3
     - 2 edges over
     - M2 again in the strip, at x 67 um: M2 0.2
   * - 1.4 run 4
     - 2 edges over
     - M4 at the south end of engine 3's factor-store channel (x 187 um):
       M4 0.15 to 0.10, the 1.25 GHz value
   * - 2.1 run 2, 1.4 run 5
     - routed clean (+2.51 and +11.83 ps at the flow)
     - superseded by the dispatcher change
   * - 1.4 run 6
     - 1 track over
     - M5 in the pin channel of engine 1's factor-store pair (x 15 um): M5
       0.15 in both grades
   * - 2.1 run 3 (``close21``)
     - routed clean in the second router call
     - the first call left 30 violations over engine 3's factor store
   * - 1.4 run 7 (``close14``)
     - routed clean in one call
     -

Two flow changes came with these runs. The scan swap now keeps every
synchronizer flop plain and off the chains, also the two ``sd_sync_plain``
flops after ``CORE_RESET``'s catch, which have no clear and would otherwise
have joined a ``fab_clk`` chain. The detailed route calls the router again,
at most twice, when it gives up with violations left; the router keeps the
sound wires and routes only the nets around the markers. In 2.1 run 3 that
closed 30 violations (19 after the second call's first start, 0 at its end).
The global-route adjustments now stand at M2 0.2 (0.25 at 1.25 GHz), M3 0.25,
M4 0.10, M5 0.15, M6 0, M7 0.35.

Both layouts are built as CI builds them: synthesis to global route at 4
threads, detailed route, the timing ECO and the final stage at 8. Running
global route again at 4 threads after the adjustments file changed (with the
same settings for 2.1) gave the same database and the same DEF byte for
byte.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own report, slow corner)
     - 1.3 (``close13``)
     - 1.4 run 7
     - 2.0 (``close20``)
     - 2.1 run 3
   * - Setup WNS
     - +12.55 ps
     - +9.79 ps
     - +10.55 ps
     - +15.48 ps
   * - Hold WNS (fast)
     - +4.11 ps
     - +7.41 ps
     - +7.04 ps
     - +7.12 ps
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Synthesized cells
     - 103,179
     - 105,090
     - 111,200
     - 107,861
   * - Design area
     - (ECO on 1.2)
     - 29,563 um2
     - 30,426 um2
     - 30,483 um2

What was not done: no other seed was drawn, and the adjustments were moved
only where an overflow sat, so the margin of each grade is still that of
one draw; a later RTL change should expect another local overflow in the
same places.

Sign-off
--------

``make signoff-r21`` (run ``close21``, 56 minutes at ``SIGNOFF_CORES=6``)
passed 28 checks and failed one:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 1826 s
         fail registers: 18 of 34373 registers' next states differ from the RTL: u_egress.queue[1][0], ...
         note: 12 registers of the final netlist have no partner: u_egress.queue[0][10], ...
   SIGNOFF FAIL kohuhu_sd_r21 (not signed off): 28 passed; failed: rtl

Synthesis had packed the egress order queue, 36 entries of 3 bits, into
nine registers of 12 bits (``u_egress.queue[0..8][0..11]``), so names that
exist in both designs mean different bits. The equivalence tool, which does
not pair registers one to one, proved both final netlists equal to their RTL
(``make r14-equiv`` and ``r21-equiv``), so the
configurations list ``u_egress.*`` under ``[[retimed]]``. ``signoff run
signoff/kohuhu_sd_r21.toml --only rtl --out build/signoff/r21_rtl`` on the
same build then gave ``PASS rtl 7 of 7 items passed`` (253 of 106,436
compare points on random cycles). ``make signoff-r14`` (run ``close14``)
started with the entry and ended ``SIGNOFF PASS kohuhu_sd_r14: 29 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (``close14``)
     - 2.1 (``close21``)
   * - Setup, func, SS
     - +31.5 ps
     - +23.0 ps
   * - Hold, FF
     - +7.3 ps
     - +7.0 ps
   * - IR drop VDD / VSS
     - 2.03% / 1.70%
     - 2.22% / 2.22%
   * - Power at TT
     - 119.8 mW
     - 134.2 mW
   * - Mutants caught (all; control)
     - 27 of 30; 17 of 20
     - 27 of 30; 18 of 20
   * - Faults caught
     - 8 of 8
     - 11 of 11

The figures of the flow and of sign-off differ as they did for 1.3 and 2.0
(sign-off +21.7 ps over the flow's setup figure for 1.4, +7.5 ps for 2.1).

The release run ``release21`` (``signoff run signoff/kohuhu_sd_r21.toml
--release --out build/signoff/release21``, 49 minutes, on the build of
``close21`` with the ``[[retimed]]`` entry) ended ``SIGNOFF PASS
kohuhu_sd_r21: 30 passed`` with ``record 18 of 18 items passed``.

The comments of the register-bank mends (``release14/regs.patch``,
``release21/regs.patch``) were later corrected: a request that reaches the
core in the edges before its reset takes hold is taken and then cleared by
that reset, so only an update started after a core reset reaches the core
after it. Synthesis of both trees with the corrected comments wrote
netlists byte for byte those of the released layouts (SHA-256
``36846fd8c6ea3ad8...`` for 1.4, ``01729fa564b92cf5...`` for 2.1), so the
layouts and their sign-off runs stand. CI in a clean clone of ``9bd4da2``
(run ``ci-r14c``: 1,034 s, 37 passed, 0 failed) rebuilt both routed DEFs
byte for byte as recorded (step ``release_defs``).

The release run ``release14`` (``signoff run signoff/kohuhu_sd_r14.toml
--release --out build/signoff/release14 -j 6``, 43 minutes, on the build of
``close14`` whose sources were made again from the corrected patches at
``61a887d``; make then ran synthesis alone, which wrote the same netlist, and
``scripts/check_release_defs.py`` found the DEF as released) ended, in
excerpt:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 444 s
   PASS  rtl          7 of 7 items passed, 1338 s
   PASS  drc          3 of 3 items passed, 2188 s
   PASS  mutants      2 of 2 items passed, 2359 s
   PASS  faults       8 of 8 items passed, 203 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kohuhu_sd_r14: 30 passed; not applicable: frozen, antenna, rebuilt, levels
