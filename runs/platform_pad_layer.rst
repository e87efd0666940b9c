Pad layer and signoff's routing check
=====================================

The first partial signoff run on a routed block (``--only`` placement,
macros, grid, routing and antenna) stopped in the routing check before it
had judged a single wire:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 251 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.

Cause
-----

The platform script took M8, M9, V7 and V8 out of the kit's technology LEF
but left the pad layer (``Pad``) and its cut (``V9``). Their only via,
``VIA9Pad``, names M9 and went with it, so ``V9`` was a cut layer with no
via. The layout tool accepts that; OpenROAD's router, which signoff uses to
check the rules, refuses it.

Fix, and its reversal
---------------------

``scripts/make_platform.py`` first removed ``Pad`` and ``V9`` too, with their
track line, their KLayout map entry (GDS layer 95) and the extraction tables
of level 10. Nothing in the block can reach them without M9. The whole flow
was run again on that platform, from synthesis (``runs.csv``, rows of 19:05
and 19:07), and the partial signoff below judged that layout.

The change was then taken back (commit ``10762b4``): the specification
removes M8, M9, V7 and V8 and nothing else, so the platform keeps ``Pad`` and
``V9``, and the routing check's refusal of the via-less cut is to be listed
as a fault of the tool. The flow runs on either platform; on the one kept,
signoff's routing check stops at DRT-0233 as before.

Results
-------

The first run judged the layout of 18:45 on the platform with ``Pad`` and
``V9``; a second partial run (placement, macros, grid, routing, slack,
clocks, electrical and constrained, on 4 cores) judged the layout of 19:07
on the platform without them:

===========  ====================  ======================================
Check        Before                After
===========  ====================  ======================================
placement    pass, 4 of 4          pass, 4 of 4
macros       pass, 11 of 11        pass, 11 of 11
grid         pass                  pass, 7 of 7
routing      error (DRT-0233)      pass, 6 of 6
slack        not run               pass, 42 of 42
electrical   not run               pass, 13 of 13
===========  ====================  ======================================

Worst slack by signoff, in ns: setup 0.183 (func, slow), 0.351 (func, fast)
and 6.57 (shift, slow); hold 0.0159 (slow), 0.0018 (fast) and 0.0073
(typical), the same in both modes.

The router's checker at signoff's first tile size (17 um) showed 311
markers, most of them on a single net along one M3 track column at
x = 14.985 um. None came back at the second size (21.3 um), so signoff
counts them as tile artefacts, as it does by design. A bare
``drt::check_drc`` of OpenROAD on the DEF also shows same-net markers where
a wire runs on through a via, which signoff's own reading of the wires
avoids. The flow's check uses the layout tool's checker, which found none.

What was not checked
--------------------

The clock and constraint checks had not finished when the run reached its
one-hour limit and was stopped, so they gave no verdict. Decks (drc,
lvs), power, IR drop and the logic checks were not run on this layout.
