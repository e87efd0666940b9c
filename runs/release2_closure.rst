Release 2.0: closure at 800 ps
==============================

The 2.0 layout is the main flow run again on the 2.0 sources with
``GRADE=1250`` in ``build/r2`` (``make r2``), at 8 threads, on the 1.2
floorplan: the same die, macro rows, grid, keep-out and centre band, and the
pin shapes of the 1.2 DEF. What the grade changes in the flow is listed at
the end. Slacks are ps at SS for setup and FF for hold, from the flow's own
timing unless a row says sign-off; the flow's routed setup came out about
5 to 14 ps below sign-off's in the two runs that both judged, and its hold within
1 ps.

Runs
----

Each run started from the stage that its change touched. Cells are those
of synthesis.

===  ==================================================  =======  =====  ===============  ==============  ==============
Run  Change                                              Cells    Place  Global route     Routed          After the ECO
===  ==================================================  =======  =====  ===============  ==============  ==============
1    CORE_RESET catch flop, S4 slicer, spares, SLVT      105,973  +8.2   +5.2, no OF      +20.9 / +5.0    +20.9 / +7.6
     flops in repair
2    snapshot kept across a core reset, register-file    105,977  +20.6  -27.1, no OF     +3.0 / +3.1     +2.4 / +6.8
     inputs in LVT
3    factor stores clocked 40 ps early                   105,977  +20.6  -34.5, no OF     -8.2 / +5.7     +9.9 / +8.4
4    factor row read at S0                               111,200  +16.6  -2.6, no OF      +10.8 / -1.4    +9.0 / +7.4,
                                                                                                          3 slew misses
4b   swap to LVT only where slew and load hold           111,200  ..     ..               ..              +1.0 / +7.4
5    without the early factor-store clock, swap keeps    111,200  ..     -0.5, 1 OF (M4)  not routed      ..
     5 ps of setup
6    M4 keeps 0.10 back instead of 0.15                  111,200  ..     -0.2, 3 OF (M2)  not routed      ..
7    M2 keeps 0.25 back instead of 0.3                   111,200  ..     +8.4, 2 OF (M2)  not routed      ..
8    pins from the 1.2 DEF                               111,200  +18.4  -35.2, 2 OF      not routed      ..
9    repairs aim 10 ps past the period                   111,200  +19.3  -9.4, no OF      +9.1 / -1.5     +10.6 / +7.0
9b   a buffer again at each port                         111,200  ..     ..               ..              +10.6 / +7.0
===  ==================================================  =======  =====  ===============  ==============  ==============

OF is overflowed global-route edges; ".." is as in the run before.

Run 1 met 800 ps at once: sign-off's timing of its layout (``signoff run
--only slack,electrical,clocks``) gave +26.1 ps of setup and +7.7 ps of hold.
It was not kept, because it lacked the snapshot change (*Kohuhu-SD
specification*, *Core reset seen from the fabric side*), and the runs after
it showed how little of that margin was its own.

From run 2 on, the worst path in every run was engine 3's factor store read
data (``u_sram_hi`` rdata) into the cancellation's first carry-save levels
(``u_cancel.middle_q``): 240 ps of derated clock-to-output, then five levels
of ``FAx1``, the kit's only full adder, some of them 60 to 90 ps each. The
cancellation of engine 3 was placed west of its factor stores, beside the
register files it reads, so the read data went around ``u_sram_lo``. Run 3
clocked the factor stores 40 ps ahead of the registers, which their read
address could afford, and the path still missed by 8 ps after routing. Run 4
moved the factor read to S0 and registered the row at S2 (*Kohuhu-SD
specification*, *Release 2.0 RTL*), and the path left the list: the worst
paths are now the S0 node-store read address and the S4 record write, as in
1.0. The early clock then only cost the S0 read address of the factor store,
and was dropped in run 5.

Runs 5 to 8 each left one to three overflowed edges of one track, on M4 in
the north middle or on M2 in the strip between the die's south edge and the
south macro rows, where the wires of the pin channels turn. The global route
check stops such a run before detailed routing. M2 and M4 now keep a little
less capacity back. Run 8 also moved the east pins onto those of the 1.2 DEF
(sign-off's frozen check had found them shifted by the drop flag's pin, which
2.0 spreads from the start), and that placement came out 35 ps short at
global route. The spread between runs 5 to 9, from -35 to +8 ps at global
route with small changes, is that of a new placement draw, so in run 9 the
repairs before routing aim 10 ps past the period.

Run 9's sign-off timing (``signoff run --only
slack,clocks,electrical,frozen,goals,sdc,constrained,exceptions``) gave
+24.5 ps of setup and +6.4 ps of hold, and the frozen check passed, but the
electrical check found ``fct_tvalid`` driving a gate: setup repair had
rebuilt its port buffer into the logic behind it. The ECO now gives such a
port a buffer again (run 9b), which the router connects with the ECO's other
nets. Run 9b is the released layout.

Closure by class
----------------

The whole sign-off run ``close20`` (``make signoff-2.0`` in a clean
checkout of ``cbf3bda``, 52 minutes at ``-j 6``) judged run 9b's layout,
whose DEF the clean checkout rebuilt byte for byte, and ended SIGNOFF PASS
kohuhu_sd_1250 with 30 checks passed.

.. list-table::
   :header-rows: 1

   * - Class
     - Limit
     - Result (``close20``)
     - How it was closed
   * - Setup, func and shift
     - 800 ps, 26 ps uncertainty, 5% OCV
     - +24.5 ps at SS
     - factor row at S0, S4 slicer, SLVT, repair margin
   * - Hold, func and shift
     - >= 0, 8 ps uncertainty
     - +6.4 ps at FF
     - hold plan below
   * - Port budgets
     - 350 and 390 ps, AHB 1.25 ns
     - pass (``sdc``, ``constrained``, ``clocks``)
     - as 1.x, from the mean clock arrival
   * - Slew, load, fanout
     - Liberty and SDC
     - pass (``electrical``)
     - ECO repair, and a port buffer put back
   * - Static IR drop
     - 2.5% a rail
     - VDD 2.24%, VSS 2.19%
     - the 1.2 grid
   * - Power
     - (input to IR)
     - 133.8 mW at TT
     - register files at 3.3 and 2.2 mW
   * - DRC, LVS
     - as a stock block
     - pass
     - router clean (0 markers)
   * - Stack
     - nothing above M7
     - none (``make r2-checks``)
     - as 1.x
   * - Outline and pins
     - those of the 1.2 DEF
     - unchanged (``frozen``)
     - pins from ``release2/pins.txt``
   * - Die
     - 256.392 by 171.990 um to the nm
     - 256.392 by 171.990 um (``goals``)
     - the 1.x floorplan
   * - Cells
     - 164,000 (locked ceiling)
     - 111,200 (``size``)
     - above the machine's usual 110,000 (G2); the run fitted


Hold plan
---------

The hold plan of 1.x stays, with one step more. The tree stage repairs hold
only where it misses (margin 0), the global route stage repairs it with a
margin of 5 ps for the routed wires, and the ECO repairs what the extracted
routes still miss. The register files' clock pins carry 18 ps of hold
uncertainty in the flow instead of 8 ps, for their typical-only view. At
1.25 GHz repair may take SLVT flops, and the ECO returns every cell that
drives a register-file input to its LVT twin where setup keeps 5 ps and no
slew or load limit breaks (160 of 1,851 cells in run 9, none left in SLVT),
since SLVT there only shortens paths that must keep the view's 50 ps of
hold. The routed layout had -1.5 ps of hold before the ECO and +7.0 ps after
it in the flow's timing, and sign-off found +6.4 ps at FF (``close20``),
against +3.2 ps in 1.2. The layout has 8,338 hold buffers (1.2: 8,229).

SLVT share
----------

``make r2-checks`` (check-vt with ``--slvt-flops``) on run 9b: 20,243 of
135,126 instances are SLVT (14.98%, limit 35%), among them 249 of 34,437
flops. Every clock-tree cell and every cell that drives a register-file input
is LVT. Synthesis gave SLVT to 20.5% of its cells, and the repairs' setup
margin and the ECO's swaps took the share down.

Register-file paths after routing
---------------------------------

From ``flow/report_register_file_paths.tcl`` on run 9b's routed database
with its extraction (2.0 at 800 ps), against the 1.2 columns of the
baseline record (at 870 ps). Slacks and buffer delays in ps. In 2.0 the
factor store is read at S0 and its row goes into a register at the end of
S1, so its read data has over 440 ps to spare where 1.2 had 18 to 37 ps.
The tightest register-file paths are now the node store's read address at
S0, as in 1.0, and the heap's S11 write of the level-5 pair word.

===========  =========  =========  ========  =======================  =========  ========  =======================
Pins         2.0 stage  2.0 setup  2.0 hold  2.0 buffers, setup path  1.2 setup  1.2 hold  1.2 buffers, setup path
===========  =========  =========  ========  =======================  =========  ========  =======================
path raddr   S0         10.6       16.6      73.0                     17.2       13.6      50.3
resid raddr  S0         11.0       18.5      74.0                     16.2       12.7      50.3
resid rdata  S1         26.8       169.0     0.0                      19.6       175.9     0.0
path wdata   S4         239.2      16.0      333.7                    469.0      14.6      147.3
resid wdata  S4         42.9       12.3      0.0                      41.5       17.0      0.0
resid wmask  S4         149.2      19.2      67.9                     158.0      17.5      112.7
lo raddr     S0         39.7       19.4      88.9                     156.7      13.5      105.9
hi raddr     S0         22.8       18.5      140.1                    129.4      12.8      135.4
lo rdata     S1         448.6      162.3     0.0                      36.8       211.5     0.0
hi rdata     S1         468.7      162.5     0.0                      18.4       179.5     0.0
l4 raddr     S8         41.1       16.0      0.0                      60.4       19.5      0.0
l5 raddr     S9         47.0       8.7       25.6                     88.1       18.5      61.6
l4 rdata     S9         31.6       173.0     0.0                      50.3       177.5     0.0
l5 rdata     S10        29.3       173.1     0.0                      48.5       177.4     0.0
l4 wdata     S11        378.2      21.6      143.2                    497.5      20.4      110.4
l5 wdata     S11        16.5       15.6      201.2                    39.5       13.2      239.0
===========  =========  =========  ========  =======================  =========  ========  =======================

What the grade changes in the flow
----------------------------------

* Constraints: ``CORE_PERIOD=800`` (sign-off's mode variable, the
  environment in synthesis and layout); every other line as in 1.x.
* Pins: placed from ``release2/pins.txt``, the table of the 1.2 DEF, which
  ``make r2-pins-check`` compares with the 1.2 DEF as built.
* Spares: placed after detailed placement, before the tree (*Kohuhu-SD
  floorplan and power*, *Spare cells*).
* Repair: SLVT flops allowed, a setup margin of 10 ps before routing, the
  LVT swap and the port buffers in the ECO.
* Global route: M2 keeps 0.25 and M4 0.10 of their capacity back.

Not run: no placement was drawn with another seed, and no run left the
flow's stages in another order. Runs 5 to 8 were stopped at global route by
the overflow check.

Releases 1.0 to 1.2 in this work
--------------------------------

The grade is a setting of the shared scripts, so the earlier releases were
rebuilt from clean checkouts after the changes. ``make signoff-1.2`` in a
clean checkout of ``ea2cb63`` (run ``recheck12``) rebuilt the 1.0 flow and
both ECOs with the DEF SHA-256 of their releases and ended SIGNOFF PASS
kohuhu_sd_eco2 with 30 checks passed, its 16 rows of ``runs/signoff.csv``
rewritten unchanged. Its ``make eco2-checks`` failed once at the mask
comparison, which found no 1.1 GDS: the split target ran before the 1.1 one,
and ``make signoff-1.2`` now builds the 1.1 GDS first. Run again on that
build, the comparison passed (only the 12 routing layers of M2 to M7 and V1
to V6 differ). A CI run in a clean checkout of ``a2ee18a`` rebuilt all four
DEFs byte for byte (``scripts/check_release_defs.py``). ``make signoff-1.1``
in a clean checkout of ``e34788f`` (run ``recheck11``, 53 minutes at
``-j 8``) ended SIGNOFF PASS kohuhu_sd_eco1 with 30 checks passed, its rows
unchanged, and ``make eco1-checks`` passed with the equivalence proved.
``make signoff-1.0`` was not run again in this work.
