Global routing layer adjustments
================================

Global routing runs on M2 to M7, the stack's top, and must end without
overflow before detailed routing starts. The adjustments keep part of each
layer's capacity back for the detailed router. We set them from the
congestion map of the tree stage's database rather than by a sweep.

Congestion map
--------------

A uniform 0.3 showed where the demand is. Horizontal layers carry most of
it, because the die is 1.5 times as wide as it is high:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              687968        140701           20.45%             1 /  0 /  3
   M3             1192775        375241           31.46%             0 /  0 /  0
   M4              876963        392760           44.79%             1 /  0 /  4
   M5              975948        212714           21.80%             0 /  0 /  0
   M6              676905        260299           38.45%             1 /  0 / 18
   M7              659241        104359           15.83%             0 /  0 /  0

The edges left over lay along the register file rows at the pin channels
(x near 66 um and 190 um, from the south edge up and over the north rows).
Over a register file, M1 to M4 are blocked by its obstruction, so M6 is the
only horizontal layer that can cross it, and M6 already loses part of its
tracks to the straps.

Choice
------

M6 keeps nothing back, M4 little, the spare vertical M7 more, and M2 and M3
keep room for pin access:

====  ====  ====  ====  ====  ====  ==============================
M2    M3    M4    M5    M6    M7    Edges over (tree database)
====  ====  ====  ====  ====  ====  ==============================
0.5   0.5   0.5   0.5   0.5   0.5   1,710 when stopped at round 6
0.3   0.3   0.3   0.3   0.3   0.3   25
0.25  0.25  0.25  0.25  0.25  0.25  17
0.45  0.35  0.25  0.3   0.2   0.3   6
0.4   0.3   0.15  0.3   0.15  0.35  5
0.4   0.3   0.15  0.3   0.05  0.35  0
0.3   0.25  0.15  0.3   0.05  0.35  0, and 2 after repair
0.3   0.25  0.15  0.3   0.0   0.35  0, and 1 after repair (M5)
0.3   0.25  0.15  0.2   0.0   0.35  chosen
====  ====  ====  ====  ====  ====  ==============================

The runs were without timing; in the stage, after hold repair had added
its buffers, 0.05 on M6 left two edges over the south-east row by one track
each, which is why M6 went to 0. On the netlist with LVT clock gates, 0.3
on M5 then left one vertical edge over by one track in the pin channel of
the south-west row (x 12 um, y 29 um), so M5, at 21% use, went to 0.2. The wire length moved by under 0.5%
between the choices (1,130,395 um against 1,136,644 um at 0.3).

What was not checked
--------------------

The adjustments were judged on overflow and wire length alone. How long
detailed routing takes with each was not compared, since one detailed route
of the whole block takes only about three minutes.
