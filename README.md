# Kohuhu-SD

Kohuhu-SD is a best-first sphere detector for four-layer 256-QAM MIMO: it
takes triangular channel factors and rotated received vectors from the QR
block on two AXI4-Stream inputs, searches each vector over an eight-level
real tree in one of four search engines (eight interleaved contexts each,
one node expansion a cycle, at most 24 expansions a vector), and returns four
symbol indices, the final metric and a cap flag on an AXI4-Stream output.
Software sets the cap and the metric scaling over AHB-Lite on a separate
fabric clock. It is one flat block in ASAP7 at 1.15 GHz on a seven-metal
stack (no M8 or M9), with 24 register-file macros.

Release 1.1 added a drop flag to each decision (`dec_tuser[29]`), as a
functional ECO on the routed 1.0 database, and placed spare cells in the free
sites. Release 1.2 makes `DROPS` count every dropped heap entry, whatever
the traffic. It is a metal-only ECO on the routed 1.1 database: every cell,
fill included, stays as 1.1 has it, and the fix is made of 1.1's spare cells
by rewiring them, so only the M2 to M7 and V1 to V6 masks change.

![Floorplan of releases 1.1 and 1.2](doc/kohuhu_sd_floorplan.png)

The floorplan of releases 1.1 and 1.2 (whose cells are the same), drawn from
the 1.1 DEF by `make picture-floorplan`: the 24 register files, the pin
groups on each edge, the keep-out in the north-east corner, and the
placement density as a heat map. The routed 1.0 layout is beside it in
[doc/kohuhu_sd_routed.png](doc/kohuhu_sd_routed.png)
(`make picture-routed`), and the 1.2 fix, with the spare cells that it took
and the wires of its nets, in [doc/kohuhu_sd_eco2.png](doc/kohuhu_sd_eco2.png)
(`make picture-eco2`).

**Status: release 1.2 signed off.** The release run `release12` (`signoff
run signoff/kohuhu_sd_eco2.toml --release`, at commit `5ac816c`) ended
SIGNOFF PASS kohuhu_sd_eco2: 31 passed, with nothing to judge in antenna,
rebuilt and levels (`runs/eco2.rst`). In the whole run `close12` (`make
signoff` in a clean checkout, which ran to the end at `0b3f79c`) the 1.2
configuration ended SIGNOFF PASS with 30 checks passed and the 1.0
configuration with 28; the 1.1 run, killed there most likely for memory, was
made again alone on the same build and ended SIGNOFF PASS kohuhu_sd_eco1
with 30 checks passed and its rows of `runs/signoff.csv` unchanged. The
project's own checks passed on all three builds. The weaknesses that stay
open are listed under *Open items and weaknesses*.

## Targets and results of release 1.2

Figures come from the whole sign-off run `close12` of the 1.2 configuration
(`signoff/kohuhu_sd_eco2.toml`), made by `make signoff` in a clean checkout
of commit `0b3f79c` and recorded in `runs/signoff.csv` (run record
`runs/eco2.rst`), and from the project's own checks on that build
(`make eco2-checks`). The limits are the specification's, the same for all
releases.

| Target (specification) | Limit | Result | From |
|---|---|---|---|
| Core clock, setup in both modes | 870 ps, 26 ps uncertainty, 5% OCV | worst slack +18.5 ps (func, SS; 1.1: +19.0) | sign-off `slack` |
| Hold in both modes, SS and FF | >= 0, 8 ps uncertainty | worst slack +3.2 ps at FF (1.1: +4.4) | sign-off `slack` |
| Port budgets | 350 ps in, 390 ps out; AHB 1.25 ns | from the mean clock arrival; `sdc`, `constrained`, `clocks` pass | sign-off |
| Static IR drop, each rail | <= 3% | VDD 1.99% (13.9 mV), VSS 1.81% (12.7 mV), as in 1.1 | sign-off `ir` |
| Power of the workload | (input to IR) | 119.0 mW at TT, 64.6 mW of it the register files | sign-off `power` |
| SLVT share | <= 35% of instances | 12.11% (15,220 of 125,721); flops and clock tree all LVT | `make eco2-checks` (check-vt) |
| GDS above M7 | no shape on M8, M9, V7, V8 | none | `make eco2-checks` (check-gds) |
| Throughput at the cap | <= 6.0 cycles a vector | 5.76 | bench `+test=workload` |
| Latency without contention | <= 216 cycles | 197 | bench `+test=latency` |
| Synthesized cells | <= 164,000 (locked ceiling) | 103,489 and 24 macros (1.2 RTL) | sign-off `size` |
| Die area, aspect (frozen outline) | 44,050 to 44,150 um2; 1.485 to 1.515 | 44,097 um2; 1.491 | sign-off `goals` |
| Utilization after routing | (floorplan budget) | 68.3% of the core | `make eco2-checks` (check-floorplan) |
| Router DRC | 0 | 0; sign-off's router check passes | flow, sign-off `routing` |
| DRC and LVS | no marker beyond a stock block's | `drc` and `lvs` pass | sign-off |
| ECO netlist against the 1.2 synthesis | proof | every output, register, clock, reset and macro input proved | sign-off `equiv` |
| RTL against the final netlist | proof, random cycles where open | 218 of 103,211 points on random cycles only, no difference | sign-off `rtl` |
| `DROPS` counts every drop | no drop lost | 8 and 184 owed drops passed at the heap's unit bench (1.1 loses one of 56); two planted faults of the count of fours caught | `drops-owed-check`, sign-off `faults` |
| Drop flag | bit 29 of every decision equals the model's | every decision of the 12 bench runs, also under back-pressure and across a core reset; four planted faults caught | sign-off `bench`, `faults` |

The ECO's own targets, derived in `runs/eco2.rst`, are goals of the 1.2
configuration:

| ECO target | Bound | Result (close12) |
|---|---|---|
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 |
| Nets rerouted | <= 560 | 525 |
| Base layers, placement, outline, clock tree and pins of 1.1 | frozen, except the clock pins of the spare flops taken | 0 changes (sign-off `frozen`) |
| Masks changed | metal and vias only | M2 to M7 and V1 to V6 (`make eco2-masks`) |
| Spares taken | (the clusters of 1.1) | 317 from 50 clusters; reach median 15.3 um, longest 64.6 um against the 13.5 um of the floorplan notes |

The block is one flat level, so flat timing across a hierarchy does not
apply: sign-off's timing already sees every register. Excerpts of the
sign-off reports of release 1.2 (the `frozen` and `equiv` lines, timing and
IR before and after) are in `runs/eco2.rst`, those of 1.1 in
`runs/eco1.rst` and those of 1.0 in `runs/signoff_release.rst`.

## Release 1.2: DROPS counts every drop

Each engine's heap passes one dropped entry a cycle to `DROPS` and owes
the rest of a merge's drops. Release 1.1 held the owed count in three bits
that saturated at seven, so eight merges in a row that each dropped two
entries counted 15 of 16 (design review item D2). Release 1.2 splits the
count into the three-bit low count and a six-bit count of fours, which
holds every count up to 256 against a derived bound of 184 owed drops (23
open nodes a search at `CAP` 24, eight contexts an engine), and keeps the
1.1 adder, which then never saturates. The drop flag reads the change of
the low count modulo 4 (*Kohuhu-SD specification*, *Owed drops*;
*Kohuhu-SD interface*, *Decision stream*). Ports, registers and every other
behaviour are those of 1.1.

The 1.0 and 1.1 RTL, patches, bench and flow scripts are unchanged, so
`make` still rebuilds both earlier databases. The change is
`eco/eco2_rtl.patch` and `eco/eco2_tb.patch`, applied after the 1.1
patches to copies in `build/eco2`. The fix of one heap is written over the
flops' inverted outputs in `eco/eco2_fix.sv` and synthesized into the
spare clusters' cell types alone (73 gates). `scripts/eco2_plan.py` binds
one copy to each heap of the routed 1.1 netlist (the 1.1 drop event is found
by its function) and maps every cell to the nearest free spare of its type;
`flow/eco2.tcl` rewires those pins on the 1.1 `final.odb`, checks that no
cell was added, moved, resized or removed, and routes the changed nets
again. The 24 new flops are spare scan flops, moved in metal to the nearest
free-running `core_clk` leaf and spliced into the nearest chain. No timing
repair was needed (`runs/eco2.rst`).

Before the ECO, the tests of 1.1 were extended:

- The D2 case. A search with the reference model over 306,720 searches
  found no input at the ports that makes an engine owe a drop at all: a
  search holds at most 23 open nodes, so a pass leaves at most one entry
  for the spill store and a merge drops at most one
  (`model/find_owed_case.py`, `runs/drops_owed_search.rst`). The field
  cannot reach the undercount. The failing test is therefore at the heap's
  unit bench: eight contexts that drop two entries a merge owe 8 and then
  184 drops, and every drop must show on the drop port. It fails on 1.1
  (55 of 56 drops) and passes on 1.2; `make -C tests/unit/heap
  drops-owed-check`, in CI, passes only when both hold.
- The drop flag under back-pressure and across a core reset. The 1.2 bench
  holds 20 of `heap_fill`'s 27 flagged decisions behind `dec_tready` (each
  with the flag of its whole search) and resets the core while only
  flagged searches are in flight (all 27 are lost, and none is answered
  after, nor does a later search carry their flags). Both pass on 1.1 and
  1.2; neither found a defect.
- Mutants 0, 3, 98 and 99. The specification now states the four rules
  that they break (the dispatcher's choice of engine, the valid-bit gate's
  cycles, the factor store's reads, the diagonal cache's writes). A bench
  that checked each rule in modules bound into the engines and the
  dispatcher caught every one of the four, applied by hand to the RTL, but
  sign-off's `design` check refuses a bench that reaches inside the
  design, so those modules were taken out again and the four stay open
  (`runs/mutants_survivors.rst`). No check at the ports or in the register
  file models was found for them.

One independent review of the change, for limits and resets, found no
serious fault. Two minor items (the split count holds up to 256, and a
merge drops at most two) are answered in the specification; the third, the
equivalence proof of the fix, rests on sign-off's `equiv` check, since the
project's own run of the equivalence tool ends without a proof
(`doc/design_review.rst`, E1 to E3).

## Release 1.1: the drop flag

`dec_tuser` grows from 29 to 30 bits. Bit 29 is set on a decision whose
search dropped at least one heap entry, exactly the drops that `DROPS`
counts for that search, and is clear otherwise; every other bit, port and
register behaves as in 1.0 (*Kohuhu-SD specification*, *Drop flag*;
*Kohuhu-SD interface*, *Decision stream*). Each heap context has a flag
flop, set at S12 from the heap's drop register and its count of drops
still owed, cleared at the next load or by a core reset, and copied into
the decision register at S7.

The ECO keeps the 1.0 design buildable. The 1.0 RTL, bench
and flow scripts are unchanged, and `make` still rebuilds the 1.0 database
(byte for byte, flow run `b564119, final` of `runs/runs.csv`). The change
is `eco/rtl.patch` and `eco/tb.patch`, applied to copies in `build/eco1`.
`flow/eco1.tcl` reads the routed 1.0 `final.odb` and adds only the cones
of the patch, cut back to the registers that 1.0 already has
(`scripts/eco_cones.py`): 50 scan flops on the nearest leaf of their clock
and spliced into chains 15, 19, 21 and 31 (longest chain 1,090 flops), 320
gates, one tap buffer for each of the 69 frozen nets they read, and
`dec_tuser[29]` on M4 at the east edge beside `dec_tuser[28]`. It then
places 205 clusters of spare cells (two scan flops, two NAND2, two NOR2,
two inverters, an AO22 multiplexer with its select inverter, a buffer and
tie cells) at a 13.3 by 13.0 um pitch, so that a metal-only fix routes at
most 13.5 um (*Kohuhu-SD floorplan and power*, *Spare cells*). Placement,
repair and routing are incremental; no 1.0 cell moved. The hand-off views
of 1.1 are built by `make handoff` into `build/eco1/handoff/`
(`doc/integration.rst`, *Release 1.1*).

Alongside the ECO:

- Six of release 1.0's eight surviving mutants now have an answer: the
  bench holds counter reads during traffic to the snapshot window
  (catches 94), the heap register file model flags a write without its
  read (catches 6), and `make prove-mutants` proves that 16 and 97 change
  no output. The mutation run went from 26 of 30 and 16 of 20 (`close1`) to
  27 of 30 and 17 of 20 (`runs/mutants_survivors.rst`).
- Feed landings: with one landing missing at its worst place the grid
  study gives 3.31% on VDD and 4.38% on VSS; with every landing drawn
  through the Pad layer and V9 it gives 2.02% and 1.85%
  (`runs/ir_drop.rst`). `doc/integration.rst` requires the chip to land
  every feed point.
- The floorplan picture above shows the macros, pin groups, keep-out and
  placement density; the routed picture stays beside it.

## What changed in closing release 1.0

The targets of release 1.0 against its whole run `close1` are in
`runs/signoff_release.rst` (setup +18.4 ps, hold +7.1 ps, IR 1.99% and
1.81%, 118.5 mW). What closing changed then:

- Static IR drop went from 15.7% and 18.8% (run `full1`) to 1.99% and 1.81%. The
  register files were charged their placeholder view's clock power on top
  of the specification's 3 and 2 mW, so the workload now draws 118 mW
  instead of 270 mW. The grid has M6 straps twice as wide, twice the M7
  metal and M5 straps every 1.08 um over the register files, and each 40 um feed point
  is landed as a 16 um square on its rail's M7 straps, since single
  strap-wide contacts missed 3% with any routable grid. The change of plan
  and its independent read are in `doc/design_review.rst`, the budget in
  `doc/floorplan.rst`, the attempts in `runs/ir_drop.rst`, and the chip's
  side in `doc/integration.rst`.
- Hold is repaired only on the propagated tree, and the scan chains are
  stitched again along the tree's leaves: 8,229 hold buffers instead of
  26,299 (`runs/hold_repair.rst`).
- Synthesis names the bits of arrays and structs as the sign-off RTL reader
  does, so the RTL comparison pairs every register (`tools/README.rst`).
- The stack keeps the pad via on M7 in place of M9, so sign-off's router
  check runs.
- The outline is a constant of the floorplan.
- A top-level case now extracts from the spill store (`tests/cases/spill`).

## Open items and weaknesses

`signoff/pending` is empty for all three configurations. What the sign-off
does not cover, or covers only in part:

- The spill store holds 4 entries a context, not the 12 that the reference
  model needs for zero drops over 0 to 35 dB at cap 24. 0.7% of cap-24
  searches drop an entry, none of 108,000 studied changed its decision, and
  `DROPS` counts them (`runs/model_spill_depth.rst`). This leaves the plan's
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
  file models was found (`runs/mutants_survivors.rst`).
- The project's own run of the equivalence tool on the 1.2 netlist against
  the RTL (`make eco2-equiv`) ends without a proof (it pairs no register of
  the count of fours, which sits on spare flops of other names), so it is
  not among `make eco2-checks`. Sign-off's `equiv` proves the netlist
  against the 1.2 synthesis, and its `rtl` check against the RTL with some
  points on random cycles (below).
- The pitch claim of the spare clusters holds only for small fixes: the
  1.2 fix's spares reach up to 64.6 um (median 15.3 um, 36% within
  13.5 um), because 73 gates a heap need the AO22 of 12 or more clusters
  (`runs/eco2.rst`).
- Hold at FF fell from +7.1 ps (1.0) to +4.4 ps (1.1) and +3.2 ps (1.2), on
  untouched paths whose capture leaves took new sinks: in 1.2
  `g_engine[2].u_engine.done_bundle[2]` to
  `u_dispatch.done_seen_bundle[10]`. It passes; a later ECO that moves a
  clock pin should time the leaf first.
- The 1.1 gates of the old drop event and the third flop of each heap's
  last owed count stay in the layout (the flop tied low, the gates with open
  outputs); they hold no function and only draw leakage.
- The IR figures take each feed landing at its place as a source. The grid
  study gives the drop with one landing missing (3.31% on VDD, 4.38% on
  VSS, both over the 3% limit, so the chip must land every feed point) and
  with each landing modelled through the Pad layer and V9 (2.02%, 1.85%),
  but no landing was drawn on the Pad layer and checked for DRC or LVS.
- `dec_tuser[29]` sits half a pitch from `dec_tuser[28]` (0.43 um), since
  the next slot of the pitch holds `dec_tvalid` and 1.0's pins are frozen.
- One of the 206 spare tiles that hold logic (row 1, column 13) had no free
  room, so 205 clusters stand; 1,938 spare cells are left after 1.2.
- The register files have a typical timing view only, and their power is the
  specification's assumption, so figures through them are estimates.
- The RTL comparison leaves 218 of 103,211 compare points (1.2, run
  `close12`) to random cycles instead of a proof (1.1: 504 of 103,163 in
  `close11`; 1.0: 505 of 103,012).
- The spill store's top-up changes no decision, so no top-level test can
  observe it; the heap's unit bench checks it against the model.

## RTL freeze

The RTL is frozen at commit `9306069`. The outline of the frozen design is
253.152 um by 168.750 um of core (256.392 um by 171.990 um of die), 625 rows
of 4,688 sites, fixed in `flow/floorplan.tcl`. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Releases

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | `57c053b` | `release1`: `signoff run signoff/kohuhu_sd.toml --release` on the build of run `close1` | SIGNOFF PASS: 29 checks passed (`record` within 2% of `runs/signoff.csv`), five with nothing to judge; nothing open |
| 1.1 | `daa98b5` | `release11`: `signoff run signoff/kohuhu_sd_eco1.toml --release` on the build of run `close11` | SIGNOFF PASS: 31 checks passed (`record` equal to the `close11` rows of `runs/signoff.csv`), three with nothing to judge; open items listed above |
| 1.2 | `5ac816c` | `release12`: `signoff run signoff/kohuhu_sd_eco2.toml --release` on the build of run `close12` | SIGNOFF PASS: 31 checks passed (`record` equal to the `close12` rows of `runs/signoff.csv`), three with nothing to judge; open items listed above |

Release 1.0's build is that of run `close1`, release 1.1's that of run
`close11`, and release 1.2's that of run `close12` (each `make signoff` in
a clean checkout, which builds every release before it too). The hand-off
views of each come from its build with `make handoff`
(`doc/integration.rst`). The weaknesses listed above stand in the releases
they name.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs, in four parallel lanes, the model's tests and case check, the
reset check, the proofs of mutants 16 and 97 with their failing inputs
(`make prove-mutants`), sign-off's function checks of each configuration
(`signoff run signoff/kohuhu_sd.toml --only lock,design,bench,coverage,mutants`,
and the same on `signoff/kohuhu_sd_eco1.toml` and
`signoff/kohuhu_sd_eco2.toml` with their patched sources), the heap's
owed-drop test, which must fail on 1.1 and pass on 1.2, and the 1.0 flow at
full size through detailed routing and the ECO with its feed-point,
floorplan, GDS-layer, scan-shift and threshold checks. Then it runs the 1.1
ECO on that database and the 1.2 ECO on the 1.1 database, each with its
checks (for 1.2 also the mask comparison and its test), `signoff run
--early` on the placed 1.0 design and on both ECOs' DEFs, and the
equivalence proof of the 1.0 netlist against the RTL. It ends with a line
`N passed, N failed`. Its last run on this machine, before the 1.2 steps
were added, took 29 minutes.

`make signoff` rebuilds everything from a clean checkout to GDS, makes both
ECOs and the hand-off views of all three releases, and runs the whole
sign-off of each configuration with `--record`, one at a time (1.2, 1.1,
1.0), each followed by the project's checks of its build (`make
eco2-checks`, `make eco1-checks`, then the 1.0 checks); it runs outside CI.
Two whole runs side by side, even on 4 cores each, took all of this
machine's 47 GB (`runs/eco2.rst`). The release run of 1.2 is `signoff run
signoff/kohuhu_sd_eco2.toml --release` on the same build.

Required tools: the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS signs the block off), the synthesis, layout, simulation and
equivalence tools named with their versions in `tools/README.rst`, Verilator,
Yosys, SymbiYosys with its solvers, OpenROAD, KLayout's Python module, and
Python 3 with NumPy and pytest. `.ci/run` installs the Python packages from
Debian.

| Target | What it builds |
|---|---|
| `make platform` | the seven-metal stack set-up in `build/platform/` |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the 1.0 flow, one stage a script in `flow/`, each saving a database |
| `make eco1` | release 1.1: the patched sources (`eco1-sources`), their synthesis (`eco1-synth`), the ECO on the routed 1.0 database and its GDS, in `build/eco1/` |
| `make eco2` | release 1.2: the patched sources (`eco2-sources`), their synthesis (`eco2-synth`), the fix in spare cell types, the metal-only ECO on the routed 1.1 database and its GDS, in `build/eco2/` |
| `make handoff` | every view for chip integration, of 1.0 in `build/flow/handoff/`, of 1.1 in `build/eco1/handoff/` and of 1.2 in `build/eco2/handoff/` (see `doc/integration.rst`) |
| `make signoff` | the whole sign-off of all three configurations and the project's own checks |
| `make check-floorplan`, `check-gds`, `check-scan`, `check-reset`, `check-vt` | the project's own checks, each with a `test-` target that shows it failing on a bad input |
| `make eco1-checks`, `eco2-checks` | the same checks on each ECO's layout (untouched spare cells apart), with `eco1-equiv` for 1.1 and the mask comparison (`eco2-masks`) for 1.2 |
| `make equiv`, `eco1-equiv`, `eco2-equiv` | equivalence of each final netlist with its RTL (the last ends without a proof, see above) |
| `make early`, `eco1-early`, `eco2-early` | `signoff run --early` on the placed 1.0 DEF and on each ECO's DEF |
| `make -C tests/unit/heap drops-owed-check` | the owed-drop test at the heap's unit bench, failing on 1.1 and passing on 1.2 |
| `make eco2-spare-table` | `runs/eco2_spares.csv`, the spares that the 1.2 fix took |
| `make prove-mutants` | the equivalence proofs of mutants 16 and 97 |
| `make picture-floorplan`, `picture-routed`, `picture-eco2` | the layout pictures in `doc/` |

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan and power, integration notes, design review, layout pictures |
| `rtl/`, `macros/` | the RTL, and simulation models of the register files |
| `model/`, `tests/cases/` | the reference model and the case files it generates |
| `tb/`, `tests/` | the top-level testbench, unit benches, the scan and reset checks, and the mutant proofs |
| `constraints/`, `flow/`, `scripts/`, `tools/` | constraints by mode, the layout flow, project scripts, and the tool-specific commands |
| `eco/` | releases 1.1 and 1.2: the RTL and testbench patches, the patched design descriptions, and the 1.2 fix logic of one heap |
| `signoff/` | sign-off configurations of the three releases, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
