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

Release 1.1 adds a drop flag to each decision: `dec_tuser[29]` is set on a
decision whose search dropped a heap entry, so the demapper can weight it as
it weights capped ones. It was made as a functional ECO on the routed 1.0
database: no 1.0 cell moved, and spare cells stand in the free sites for a
later metal-only fix.

![Floorplan of release 1.1](doc/kohuhu_sd_floorplan.png)

The floorplan of release 1.1, drawn from its DEF by `make picture-floorplan`:
the 24 register files, the pin groups on each edge, the keep-out in the
north-east corner, and the placement density as a heat map. The routed
layout is beside it in [doc/kohuhu_sd_routed.png](doc/kohuhu_sd_routed.png)
(`make picture-routed`).

**Status: release 1.1 signed off.** The release run `release11`
(`signoff run signoff/kohuhu_sd_eco1.toml --release`, at commit `daa98b5`)
ended SIGNOFF PASS kohuhu_sd_eco1: 31 passed, with nothing to judge in
antenna, rebuilt and levels (`runs/eco1.rst`). In the whole run `close11`
(`make signoff` in a clean checkout of `8a5b07b`) both configurations ended
SIGNOFF PASS, 1.1 with 30 checks passed and 1.0 with 28, and the project's
own checks passed on both. The weaknesses that stay open are listed under
*Open items and weaknesses*.

## Targets and results of release 1.1

Figures come from the whole sign-off run `close11` of the 1.1 configuration
(`signoff/kohuhu_sd_eco1.toml`), made by `make signoff` in a clean checkout
of commit `8a5b07b` and recorded in `runs/signoff.csv` (run record
`runs/eco1.rst`), and from the project's own checks on that build
(`make eco1-checks`). The limits are the specification's, the same for both
releases.

| Target (specification) | Limit | Result | From |
|---|---|---|---|
| Core clock, setup in both modes | 870 ps, 26 ps uncertainty, 5% OCV | worst slack +19.0 ps (func, SS) | sign-off `slack` |
| Hold in both modes, SS and FF | >= 0, 8 ps uncertainty | worst slack +4.4 ps at FF | sign-off `slack` |
| Port budgets | 350 ps in, 390 ps out; AHB 1.25 ns | from the mean clock arrival; `sdc`, `constrained`, `clocks` pass | sign-off |
| Static IR drop, each rail | <= 3% | VDD 1.99% (13.9 mV), VSS 1.81% (12.7 mV), fed at 16 um landings of the 40 um arrays | sign-off `ir` |
| Power of the workload | (input to IR) | 118.9 mW at TT, 64.6 mW of it the register files | sign-off `power` |
| SLVT share | <= 35% of instances | 12.11% (15,220 of 125,721); flops and clock tree all LVT | `make eco1-checks` (check-vt) |
| GDS above M7 | no shape on M8, M9, V7, V8 | none | `make eco1-checks` (check-gds) |
| Throughput at the cap | <= 6.0 cycles a vector | 5.76 | bench `+test=workload` |
| Latency without contention | <= 216 cycles | 197 | bench `+test=latency` |
| Synthesized cells | <= 164,000 (locked ceiling) | 103,759 and 24 macros (patched RTL) | sign-off `size` |
| Die area, aspect (frozen outline) | 44,050 to 44,150 um2; 1.485 to 1.515 | 44,097 um2; 1.491 | sign-off `goals` |
| Utilization after routing | (floorplan budget) | 68.3% of the core | `make eco1-checks` (check-floorplan) |
| Router DRC, overflow | 0 | 0 and 0; sign-off's router check passes | flow, sign-off `routing` |
| DRC and LVS | no marker beyond a stock block's | `drc` and `lvs` pass | sign-off |
| ECO netlist against the patched synthesis | proof | every output, register, clock, reset and macro input proved | sign-off `equiv` |
| RTL against the final netlist | proof, random cycles where open | every register paired; 504 of 103,163 points on random cycles only (222 in `release11`) | sign-off `rtl` |
| Keep-out (north-east, 10% of width) | no cell, no M1-M4 wire | holds | `make eco1-checks` (check-floorplan) |
| Drop flag | bit 29 of every decision equals the model's | every decision of the 12 bench runs; five planted faults of the flag caught | sign-off `bench`, `faults` |

The ECO's own targets, derived in `runs/eco1.rst`, are goals of the 1.1
configuration:

| ECO target | Bound | Result (close11) |
|---|---|---|
| 1.0 cells moved, removed, resized | 0 | 0, 0, 0 |
| Cells added | <= 3,150 | 2,900 (the flow counts 3,105: 50 flops, 320 gates, 69 taps, 1 output buffer, 2,665 spare cells) |
| Nets rerouted | <= 1,500 | 1,418 |
| Placement, outline, clock tree and pins of 1.0 | frozen, except the new sinks, spare cells and `dec_tuser[29]` | 0 changes (sign-off `frozen`) |

The block is one flat level, so flat timing across a hierarchy does not
apply: sign-off's timing already sees every register. Excerpts of the
sign-off reports of release 1.1 (the `frozen` and `equiv` lines, timing and
IR before and after) are in `runs/eco1.rst`; those of release 1.0 in
`runs/signoff_release.rst`.

## Release 1.1: the drop flag

`dec_tuser` grows from 29 to 30 bits. Bit 29 is set on a decision whose
search dropped at least one heap entry, exactly the drops that `DROPS`
counts for that search, and is clear otherwise; every other bit, port and
register behaves as in 1.0 (*Kohuhu-SD specification*, *Drop flag*;
*Kohuhu-SD interface*, *Decision stream*). Each heap context has a flag
flop, set at S12 from the heap's drop register and its count of drops
still owed, cleared at the next load or by a core reset, and copied into
the decision register at S7.

The ECO follows the requirements' paragraph on ECOs. The 1.0 RTL, bench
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

`signoff/pending` is empty for both configurations. What the sign-off does
not cover, or covers only in part:

- The spill store holds 4 entries a context, not the 12 that the reference
  model needs for zero drops over 0 to 35 dB at cap 24. 0.7% of cap-24
  searches drop an entry, none of 108,000 studied changed its decision, and
  `DROPS` counts them (`runs/model_spill_depth.rst`). This leaves the plan's
  zero-drop rule open; release 1.1 flags the decisions concerned.
- `DROPS` undercounts when one engine owes more than seven drops: eight
  merges in a row that each drop two entries count 15 of 16. The counting
  is release 1.0's, the interface states the limit, the drop flag is still
  set, and no test reaches the case (`doc/design_review.rst`, D2).
- The drop flag is checked on every decision of the twelve bench runs, but
  no run holds a flagged decision under output back-pressure, and no run
  resets the core while a search with a flag set is in flight; the
  specification's rule for both (a decision that waits for the decision
  register carries the flag of the whole search, and a core reset clears
  every flag) rests on its timing argument and the independent review, not
  on a test.
- The spill store's top-up runs in the new case, but no top-level test can
  observe it, since it changes no decision (a top-up removed from the RTL
  passes every bench run). The heap's unit bench checks it against the
  model.
- The IR figures take each feed landing at its place as a source. The grid
  study now gives the drop with one landing missing (3.31% on VDD, 4.38% on
  VSS, both over the 3% limit, so the chip must land every feed point) and
  with each landing modelled through the Pad layer and V9 (2.02%, 1.85%),
  but no landing was drawn on the Pad layer and checked for DRC or LVS.
- Hold at FF fell from +7.1 ps (1.0) to +4.4 ps in 1.1, on an untouched
  path into `g_engine[2].u_engine.u_heap.drop`, whose clock leaf took 19 of
  the new flops (`runs/eco1.rst`). It passes; a later ECO that adds sinks to
  that leaf should time it first.
- `dec_tuser[29]` sits half a pitch from `dec_tuser[28]` (0.43 um), since
  the next slot of the pitch holds `dec_tvalid` and 1.0's pins are frozen.
- One of the 206 spare tiles that hold logic (row 1, column 13, beside the
  south-east register files) had no free room, so 205 clusters stand; the
  spares are placed but no metal-only fix has been tried with them.
- The register files have a typical timing view only, and their power is the
  specification's assumption, so figures through them are estimates.
- The RTL comparison leaves 504 of 103,163 compare points (1.1, run
  `close11`; 222 in `release11`) and 505 of 103,012 (1.0) to random cycles
  instead of a proof.
- Mutants 0, 3, 98 and 99 still survive the bench (16 and 97 are proved
  equivalent, 6 and 94 caught; `runs/mutants_survivors.rst`). Each holds an
  enable or a clock-gate condition at a value that costs power or picks
  another free engine but changes no result that a test checks, and no
  proof of equivalence was found for them.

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

Release 1.0's build is that of run `close1`, and release 1.1's that of run
`close11` (`make signoff` in a clean checkout, which builds both). The
hand-off views of each come from its build with `make handoff`
(`doc/integration.rst`). The weaknesses listed above stand in the releases
they name.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs, in three parallel lanes, the model's tests and case check, the
reset check, the proofs of mutants 16 and 97 with their failing inputs
(`make prove-mutants`), sign-off's function checks of each configuration
(`signoff run signoff/kohuhu_sd.toml --only lock,design,bench,coverage,mutants`,
and the same on `signoff/kohuhu_sd_eco1.toml` with the patched sources),
and the 1.0 flow at full size through detailed routing and the ECO with its
feed-point, floorplan, GDS-layer, scan-shift and threshold checks. Then it
runs the 1.1 ECO on that database with its checks, `signoff run --early` on
the placed 1.0 design and on the ECO's DEF, and the equivalence proof of the
final netlist against the RTL. It ends with a line `N passed, N failed`; on
this machine it took 49 minutes beside a sign-off run.

`make signoff` rebuilds everything from a clean checkout to GDS, makes the
1.1 ECO and the hand-off views of both releases, runs the whole sign-off of
the 1.1 configuration with `--record` and the project's checks of the ECO
(`make eco1-checks`), then the whole sign-off of the 1.0 configuration with
`--record` and its checks; it runs outside CI. The release run of 1.1 is
`signoff run signoff/kohuhu_sd_eco1.toml --release` on the same build.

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
| `make handoff` | every view for chip integration, of 1.0 in `build/flow/handoff/` and of 1.1 in `build/eco1/handoff/` (see `doc/integration.rst`) |
| `make signoff` | the whole sign-off of both configurations and the project's own checks |
| `make check-floorplan`, `check-gds`, `check-scan`, `check-reset`, `check-vt` | the project's own checks, each with a `test-` target that shows it failing on a bad input |
| `make eco1-checks` | the same checks on the ECO's layout (spare cells apart), and `eco1-equiv` |
| `make equiv`, `eco1-equiv` | equivalence of each final netlist with its RTL's synthesis |
| `make early`, `eco1-early` | `signoff run --early` on the placed 1.0 DEF and on the ECO's DEF |
| `make prove-mutants` | the equivalence proofs of mutants 16 and 97 |
| `make picture-floorplan`, `picture-routed` | the two layout pictures in `doc/` |

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan and power, integration notes, design review, layout pictures |
| `rtl/`, `macros/` | the RTL, and simulation models of the register files |
| `model/`, `tests/cases/` | the reference model and the case files it generates |
| `tb/`, `tests/` | the top-level testbench, unit benches, the scan and reset checks, and the mutant proofs |
| `constraints/`, `flow/`, `scripts/`, `tools/` | constraints by mode, the layout flow, project scripts, and the tool-specific commands |
| `eco/` | release 1.1: the RTL and testbench patches and the patched design description |
| `signoff/` | sign-off configurations of both releases, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
