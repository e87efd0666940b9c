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

Not checked here
----------------

The study rebuilds the grid on the routed DEF of full1 with its signal wiring
taken out, so it shows the grid, not the routability of that grid; global
routing of the new grid is judged in the flow run that follows. It counts no
drop outside the block, which the chip adds on its side of the landings.
