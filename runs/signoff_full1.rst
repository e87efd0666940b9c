Whole sign-off run full1
========================

The first whole run of the sign-off command on the routed block:
``signoff run signoff/kohuhu_sd.toml -j 4``, on the final database, GDS and
netlist of the flow run recorded as ``7b4d304, final`` in ``runs/runs.csv``
(RTL frozen at ``9306069``, seven-metal platform with the pad layer and its
cut kept). The run read a working copy of the configuration that pointed at
that run's build folder. The configuration then lacked the crossing entries
and the allowance for the undecoded AHB inputs, which were added after it
(commits ``d3d08c8`` and ``541c335``) and checked in a run of their own
(``--only crossings,structure``, both passed).

Results
-------

The run took 92 minutes on 4 cores and ended SIGNOFF FAIL: 23 checks
passed, 6 failed, 5 had nothing to judge.

============  ======  ==================================================
Check         Result  Figure or cause
============  ======  ==================================================
lock, design  pass
size          pass    1.0348e+05 synthesized cells (limit 1.5 x 164,000)
placement     pass    core 42,719 um2, cells 23,646 um2
grid, macros  pass
lvs           pass    metal and vias traced to every pin; register files
                      are black boxes
drc           pass    94 of the die's 468 windows, no marker
routing       error   rules: DRT-0233 on V9 (tool, see below); opens,
                      shorts and inside pass
equiv         pass    final netlist against synthesis
rtl           fail    register pairing by name (see below)
structure     fail    13 undecoded AHB inputs not yet allowed (mended)
crossings     fail    no entries yet (mended)
parasitics,   pass
corners
slack         pass    worst setup +22.8 ps, worst hold +3.2 ps, both
                      modes, SS and FF
clocks, sdc,  pass
constrained,
exceptions,
electrical
bench         pass    cycles_per_vector 5.76, latency 197
coverage      pass
mutants       pass
gatesim       pass    synthesized and final netlists, four starts each
power         pass    269.8 mW at the typical corner
ir            fail    VDD 15.7%, VSS 18.8% (limit 3%)
goals         pass    5.76 <= 6.0, 197 <= 216
record        error   no runs/signoff.csv yet (run was not --record)
============  ======  ==================================================

What failed
-----------

**Static IR drop** (``ir``): 15.7% (110 mV) on VDD, at a clock buffer by the
north edge, and 18.8% (132 mV) on VSS, at engine 3's level-5 heap register
file in the south-east corner, against the specification's 3% (21 mV). The
workload's power at the typical corner is 270 mW, 64 mW of it the register
files' assumed power, on 0.044 mm2 of core: about 6 W/mm2. Fed only at the
40 um M7 array that the specification fixes (28 VDD and 24 VSS points), each
point carries about 14 mA, and even the median pin sees 22 mV (VDD) and
25 mV (VSS) of drop, so the whole grid, not a corner of it, is too resistive
for this density. The grid (M5 0.12 um at 5.4 um, M6 0.288 um at 5.4 um, M7
pairs of 0.544 um every 8 um) needs several times its metal and via area on
M5 to M7, and the power itself (26,299 hold buffers, then thought to sit
mostly on the scan paths) should come down. Neither was tried at the time,
so the item stayed open with its figure.

**Router check** (``routing``, item ``rules``): OpenROAD's router checker
stops with DRT-0233, "V9 does not have any vias". The specification's stack
removes M8, M9, V7 and V8 and keeps everything else, so the pad layer and its
cut V9 remain with no via left to use them. A platform without them was tried
(commit ``76357a7``) and the check then ran clean, but that changes the stack
beyond the specification, so it was reverted, and the item is listed as a
fault of the tool. The flow's own detailed router, on the same stack, reports
no violation, and the other routing items (opens, shorts, inside) pass.

**Crossings and structure**: the configuration had no crossing entries and
no allowance for the 13 AHB inputs that the interface leaves undecoded. Both
were added, with reasons, and pass in their own run.

**RTL comparison** (``rtl``): 11,514 of 32,004 registers' next states and
592 of 3,488 macro inputs differ, and 2,281 registers on each side find no
partner. The check pairs registers by name. Synthesis names the bits of
unpacked arrays and structs by element (``stage_valid[1]``, the element
that S1 reads), while the front end that the check uses flattens them with
the index reversed (the same flop is ``stage_valid[6]`` there), so registers
meet the wrong partner. The equivalence checker proves the same final
netlist equal to the RTL (``make equiv``, exit 0), sign-off's ``equiv``
passes, and the bench passes on both netlists in ``gatesim``. Synthesizing
with the front end's bit names would align them; that was not run here.

**Record**: the run was not made with ``--record``; the next whole run
writes ``runs/signoff.csv``.

Later findings
--------------

The breakdown of this run's power (``runs/power_breakdown.rst``) showed that
216 mW of the 270 mW were the register files, 152 mW of them the placeholder
view's own clock power on top of the specification's 64 mW, and only 2.2 mW
the hold buffers, of which 15,518 sat on scan links. The IR drop, the RTL
comparison and the router check were closed afterwards (``runs/ir_drop.rst``,
``runs/hold_repair.rst``, ``runs/signoff_release.rst``).

