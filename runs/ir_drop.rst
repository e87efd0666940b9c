Static IR drop: cause and grid budget
=====================================

The whole sign-off run full1 measured 15.7% (110 mV) of static drop on VDD and
18.8% (132 mV) on VSS, against the specification's 3% (21 mV) a rail. This
record finds the cause and sizes the grid and the feed points from the parts
of the drop. The figures below come from ``flow/ir_study.tcl``, which replaces
the supply wiring of a routed DEF with a trial grid and solves one rail with
the kit's sheet and via resistances and a power for every instance.

The study read the DEF of flow run ``7b4d304, final`` (the database that full1
judged) and the instance powers that full1's IR check used. On the plan's grid
and feed points it gave 15.71% and 18.84%, the same as full1, so the study and
the sign-off check agree.

.. code-block:: text

   PLATFORM_DIR=build/platform IR_DEF=FINAL.def IR_NET=VDD IR_POWER=POWERS.txt \
     IR_OUT=build/ir/VDD M6_WIDTH=0.576 M7_WIDTH=1.088 MACRO_M5_PITCH=1.08 \
     IR_LANDING=16 openroad -exit -no_init -threads 2 flow/ir_study.tcl

Cause
-----

Of full1's 270 mW, 216 mW were the register files. The kit's register file
view is a placeholder that charges 1.345 pJ on every edge of each clock pin,
about 6.2 mW a macro at the core clock, and sign-off adds the specification's
3 mW (128x64) or 2 mW (64x64) to each instance on top of the view's own power
(``runs/power_breakdown.rst``). The specification assumes 3 and 2 mW a macro,
not 9.2 and 8.2 mW, so sign-off now reads a copy of the typical view without
its power groups (made by ``scripts/make_platform.py``), and the workload draws
117.7 mW. On the plan's grid and point feeds that alone gives 6.3% on VDD and
6.0% on VSS. The rest is the grid: thin M6 and M7 straps, each feed point a
single strap-wide contact, and one or two M5 straps over each register file.

Attempts
--------

All at 117.7 mW, worst instance of each rail.

===================================================  ======  ======  ========
Grid and feed                                        VDD     VSS     Median
===================================================  ======  ======  ========
Plan: M5 0.12/5.4, M6 0.288/5.4, M7 0.544/8, points  6.32%   6.01%   12/13 mV
M7 twice as wide (1.088 um), points                  5.61%   5.61%
M6 twice as wide (0.576 um), points                  5.56%   4.83%
M5 every 1.08 um over the register files, points     5.88%   5.44%
1. All three, points                                 3.87%   4.52%
2. M6 0.864 um and M7 1.632 um, points               3.20%   3.35%
3. All three, 10 um landings                         2.87%   2.48%   3/3 mV
4. All three, 16 um landings                         1.93%   1.68%   1/1 mV
4 with the array moved 4.4 um north                  2.49%   2.79%
5. As 4, M7 0.544 um at 4 um (the deck's width)      2.31%   1.69%   1/1 mV
5 with M7 0.64 um at 4 um                            2.21%   1.67%
5 with M7 0.544 um at 3.2 um                         1.90%   1.68%
===================================================  ======  ======  ========

Attempts 1 and 2 keep each feed point a single contact on one M7 strap.
Attempt 2 takes 32% of M6 and 41% of M7 for power and still misses, so no grid
that leaves M6 and M7 routable meets 3% from single-strap points. The current
of a point (6 mA on VDD, 7 mA on VSS) crowds into one strap and its first M6
crossings. Landing each point as a square on every strap of its rail under it
removes that crowding: 10 um landings reach 2.9%, 16 um landings 1.9% with a
third of the limit to spare. Moving the array's origin north evened the two
edges for VDD but left VSS 40 um from the south edge, so the origin stays.
The deck then showed that M7 may be no wider than 0.64 um (M7.W.2, 63
markers on the 1.088 um straps), so attempt 5 takes the same metal as
0.544 um straps at half the pitch. It loses 0.4 points on VDD, whose worst
instance lies 37 um north of the last landing row; a closer pitch would win
them back at the cost of M7 tracks, and was not needed.

Budget
------

The drop of an instance is split by making layers ideal one after another
from the top (M7, then V6 and M6, V5 and M5, V4 and M4 with the register
files' pins, V3, M3 and V2, leaving M1, V1 and M2). Each part is the drop that
the step removed, so the parts sum to the whole. Grid of attempt 5, the one
built:

==========================  =========  ==========  =========  ==========
Part                        VDD worst  VDD median  VSS worst  VSS median
==========================  =========  ==========  =========  ==========
M7 spreading                7.00       0.37        1.29       0.13
M6 and V6                   0.24       0.52        1.03       0.54
M5 and V5                   0.55       0.05        0.81       0.18
M4, V4 and macro pins       0.61       0.05        0.71       0.02
V3, M3 and V2 stacks        1.47       0.12        1.73       0.06
M1, V1 and M2 rails         6.27       0.12        6.22       0.05
Total (mV)                  16.15      1.23        11.80      0.97
==========================  =========  ==========  =========  ==========

The worst instances sit beside the register files: a hold buffer in the top
row at x 217 um (VDD), 37 um north of the last VDD landings, and a register
file's clock buffer in a pin channel at x 36 um (VSS). There the rows are
short and the rails are joined to M5 only at the straps that cross the
channel, so much of their drop is on the rails. The budget of the floorplan
notes takes these figures.

Result
------

The flow built attempt 5 (flow run ``1a0f707, final``, scripts of
``63cba98``), and global routing kept no overflow with it. The whole sign-off
run close1 then measured 1.99% (13.9 mV) on VDD and 1.81% (12.7 mV) on VSS at
118.5 mW (``runs/signoff_release.rst``). The study had given 2.31% and 1.69%
on full1's placement, with more hold buffers; the worst VDD pin is again a
register file's clock buffer in the top row at x 217 um.

Feed landings: one missing, and through the Pad layer
-----------------------------------------------------

Release 1.0 took every landing as an ideal source. Two questions were left:
how far the drop rises if the chip leaves one landing out, and what the Pad
square and its V9 cuts add. The study gained three settings for them
(``IR_MISSING`` leaves out the landings at the given centres, ``IR_PAD``
draws each landing as a Pad square with the source on it, and ``IR_V9_OHMS``
sets the cut resistance). It also prints the power that each landing serves
and the worst and median pin. Without the new settings it runs as before.
Every figure here is from the study on the database that close1 judged (flow
run ``01e0482, final``) with close1's instance powers, to which the
specification's 3 mW and 2 mW were added for each register file as sign-off
adds them (118.5 mW in all):

.. code-block:: text

   PLATFORM_DIR=build/platform IR_DEF=build/flow/final.def IR_NET=VSS \
     IR_POWER=POWERS.txt IR_OUT=OUT M6_WIDTH=0.576 M7_PITCH=4.0 \
     MACRO_M5_PITCH=1.08 IR_LANDING=16 [IR_MISSING=223.62,31.62] [IR_PAD=1] \
     openroad -exit -no_init -threads 1 flow/ir_study.tcl

With every landing ideal the study gave 1.97% (13.78 mV) on VDD and 1.81%
(12.65 mV) on VSS, against close1's 1.99% (13.90 mV) and 1.81% (12.65 mV),
at the same worst pins (``clkbuf_regfile_15`` at x 217 um in the top row for
VDD, ``clkbuf_regfile_21`` and the filler beside it at x 243.5 um, y 28 um
for VSS). That run is the reference for the new cases.

Where a missing landing hurts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop map of the reference run peaks over the register file rows along
the north and south edges, where the register files' clock buffers sit in the
pin channels. The north VDD row (y 131.62 um) is the last one 40 um below the
top edge, and the VSS array ends in x at 223.62 um, 33 um short of the east
edge. We took as candidates the landings that serve the most power (each
instance counted to its nearest landing), the ones nearest the worst pins,
the corners of the arrays, and the neighbours of the worst one found, eight
a rail. Landing centres are in um from the block's lower-left corner.

=================  =========  ==============================  =================
Landing left out   Load (mW)  Why chosen                      Worst drop
=================  =========  ==============================  =================
VDD 163.62,131.62  11.8       most power                      19.51 mV, 2.79%
VDD 43.62,131.62   11.2       second most, north-west row     23.15 mV, 3.31%
VDD 203.62,131.62  9.2        nearest the worst pin           20.92 mV, 2.99%
VDD 3.62,131.62    6.7        north-west corner               20.64 mV, 2.95%
VDD 83.62,131.62   5.6        neighbour of the worst          15.79 mV, 2.26%
VDD 203.62,11.62   9.9        south-east register files       14.29 mV, 2.04%
VDD 43.62,11.62    9.1        south-west register files       14.85 mV, 2.12%
VDD 43.62,91.62    0.7        neighbour of the worst          13.78 mV, 1.97%
VSS 223.62,31.62   13.0       most power, east end, worst     30.67 mV, 4.38%
                              pin beside it
VSS 23.62,31.62    11.2       south-west corner               29.28 mV, 4.18%
VSS 23.62,151.62   10.2       north-west corner               26.00 mV, 3.71%
VSS 183.62,151.62  10.0       north row                       18.71 mV, 2.67%
VSS 63.62,31.62    9.8        south row                       22.09 mV, 3.16%
VSS 223.62,151.62  5.5        north-east corner, keep-out     18.62 mV, 2.66%
VSS 183.62,31.62   8.9        neighbour of the worst          16.61 mV, 2.37%
VSS 223.62,71.62   2.4        neighbour of the worst          13.07 mV, 1.87%
=================  =========  ==============================  =================

The worst place is the landing at 43.62, 131.62 um for VDD, whose loss moves
the worst pin to the register file clock buffer at x 36 um in the north-west
pin channel, and the landing at 223.62, 31.62 um for VSS, the east end of the
south row, whose neighbours lie 40 um west and 40 um north. Its current then
reaches the south-east register files along M7 from those neighbours only.

Landings drawn on the Pad layer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``IR_PAD`` each landing is a 16 um Pad square, clipped to the die, and
the source is the whole square. It reaches every strap of its rail under it
through V9 cuts of the V9 layer's width (40 nm) at its spacing (57 nm), kept
20 nm inside the strap's long edges as the deck asks of the metal under V9,
125,400 cuts for VDD and 102,300 for VSS. The resistances come from the
installed kit:

* Pad: the kit's extraction rules (``rcx_patterns.rules``, ``Metal 10
  RESOVER``) give 0 for every width and spacing, and its technology LEF
  gives no resistance to any layer. The solver refuses zero, so the Pad
  layer stands at 1e-5 ohm a square, like a layer made ideal. With the
  source on the whole square its resistance does not count in any case.
* V9: neither the extraction rules nor the technology LEF has a via
  resistance. The kit's only figure is in its OpenLane set-up
  (``openlane/config.tcl``, ``VIAS_RC``), 1.00E-02 kohm, which is 10 ohm a
  cut. The same list gives 10 ohm for V6, where the platform's ``setRC.tcl``
  has 8.2.

The solver does not take the cuts as they are. It merges cuts that fall on
one of its nodes and counts the merged via at one cut's resistance. A copy of
the VDD run with the solver's current output switched on listed 8,766 M7 to
Pad resistors for the 125,400 cuts, and a first try with 5 by 5 arrays at
10 ohm gave the same 14.2 mV as single cuts. At 10 ohm the V9 part is
therefore too large by about the number of cuts merged, some 14, and a
second run with V9 at 0.001 ohm gives the other bound.

Results
~~~~~~~

=====================================  ==================  ==================
Case                                   VDD                 VSS
=====================================  ==================  ==================
close1, landings ideal                 13.9 mV, 1.99%      12.7 mV, 1.81%
Study, landings ideal                  13.78 mV, 1.97%     12.65 mV, 1.81%
Study, one landing missing             23.15 mV, 3.31%     30.67 mV, 4.38%
Pad and V9, V9 at 10 ohm               14.15 mV, 2.02%     12.94 mV, 1.85%
Pad and V9, V9 at 0.001 ohm            13.83 mV, 1.98%     12.62 mV, 1.80%
Pad and V9 (10 ohm), one missing       23.28 mV, 3.33%     30.85 mV, 4.41%
=====================================  ==================  ==================

.. code-block:: text

   ir_study: left out 223.620,31.620
   Worstcase IR drop: 3.07e-02 V
   Percentage drop  : 4.38 %
   ir_study: worst VSS 30.665 mV (4.38%) at FILLER_98_4476 (243.5940, 28.0800), median 1.536 mV
   ir_study: Pad squares over the landings, 125400 V9 cuts
   ir_study: worst VDD 14.147 mV (2.02%) at clkbuf_regfile_15 (217.1340, 168.2100), median 1.153 mV

Drawn through the Pad layer and V9, the landings add at most 0.36 mV on VDD
and 0.29 mV on VSS, and the block stays within its 2.5% with 0.48 points to
spare on VDD. One missing landing is another matter: at its worst place it
takes VDD to 3.31% and VSS to 4.38%, above the block's 2.5% and above the
whole 3% of the specification. The rails keep 2.5% only with every landing
present, and the integration notes ask the chip for that.

Some things were not checked. The Pad squares and V9 cuts were only built
in the study's database. They were never drawn in a layout or run through the
deck or LVS, and the deck's V9 rules name M9, which the seven-metal stack
removes. Eight landings a rail were tried, not all 28 and 24, so a worse
place than the ones found is possible, although every neighbour of the worst
and every corner tried came out lower. Two landings missing at once were not
run. The solver treats the grid's own V6 arrays in the same way, in the study
and in sign-off, and what that does to the V6 part was not examined.

Not checked here
----------------

The study rebuilds the grid on the routed DEF of full1 with its signal wiring
taken out, so it shows the grid, not the routability of that grid; global
routing of the new grid is judged in the flow run that follows. It counts no
drop outside the block, which the chip adds on its side of the landings.
