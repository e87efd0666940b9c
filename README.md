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

![Routed layout](doc/kohuhu_sd_routed.png)

**Status: signed off.** The whole sign-off run `close1`, made by `make
signoff` in a clean checkout, ended SIGNOFF PASS with 28 checks passed and
six with nothing to judge, and the project's own checks passed. The release
run `release1` (`--release`) on the same build also ended SIGNOFF PASS:
release 1.0 is commit `57c053b` (see *Releases*).

## Targets and results

Figures come from the whole sign-off run `close1` (`runs/signoff_release.rst`,
recorded in `runs/signoff.csv`), made by `make signoff` in a clean checkout of
commit `d81b2dd` on flow run `01e0482, final` of `runs/runs.csv` (the same
database as flow run `1a0f707, final`, whose scripts are those of `63cba98`),
and from the project's own checks on that run's outputs.

| Target (specification) | Limit | Result | From |
|---|---|---|---|
| Core clock, setup in both modes | 870 ps, 26 ps uncertainty, 5% OCV | worst slack +18.4 ps (func, SS) | sign-off `slack` |
| Hold in both modes, SS and FF | >= 0, 8 ps uncertainty | worst slack +7.1 ps at FF | sign-off `slack` |
| Port budgets | 350 ps in, 390 ps out; AHB 1.25 ns | from the mean clock arrival; `sdc`, `constrained`, `clocks` pass | sign-off |
| Static IR drop, each rail | <= 3% | VDD 1.99% (13.9 mV), VSS 1.81% (12.7 mV), fed at 16 um landings of the 40 um arrays | sign-off `ir` |
| Power of the workload | (input to IR) | 118.5 mW at TT, 64.6 mW of it the register files | sign-off `power` |
| SLVT share | <= 35% of instances | 12.28% (15,055 of 122,616); flops and clock tree all LVT | `make check-vt` |
| GDS above M7 | no shape on M8, M9, V7, V8 | none | `make check-gds` |
| Throughput at the cap | <= 6.0 cycles a vector | 5.76 | bench `+test=workload` |
| Latency without contention | <= 216 cycles | 197 | bench `+test=latency` |
| Synthesized cells | <= 164,000 (locked ceiling) | 103,678 and 24 macros | `make synth` |
| Die area, aspect (frozen outline) | 44,050 to 44,150 um2; 1.485 to 1.515 | 44,097 um2; 1.491 | sign-off `goals` |
| Starting utilization | 62% of the frozen core | 62.0%; 67% after routing | `make check-floorplan` |
| Router DRC, overflow | 0 | 0 and 0; sign-off's router check passes | flow, sign-off `routing` |
| DRC and LVS | no marker beyond a stock block's | `drc` and `lvs` pass | sign-off |
| RTL against the final netlist | proof, random cycles where open | every register paired; 505 of 103,012 points on random cycles only | sign-off `rtl` |
| Keep-out (north-east, 10% of width) | no cell, no M1-M4 wire | holds | `make check-floorplan` |

The block is one flat level, so flat timing across a hierarchy does not
apply: sign-off's timing already sees every register. The block has 122,592
cells after routing (fill, taps and macros left out), 8,229 of them hold
buffers (`runs/hold_repair.rst`). Excerpts of the sign-off reports (IR drop,
worst setup and hold paths of both modes) are in `runs/signoff_release.rst`.

## What changed in closing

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

`signoff/pending` is empty. What the sign-off does not cover, or covers only
in part:

- The spill store holds 4 entries a context, not the 12 that the reference
  model needs for zero drops over 0 to 35 dB at cap 24. 0.7% of cap-24
  searches drop an entry, none of 108,000 studied changed its decision, and
  `DROPS` counts them (`runs/model_spill_depth.rst`). This leaves the plan's
  zero-drop rule open.
- The spill store's top-up runs in the new case, but no top-level test can
  observe it, since it changes no decision (a top-up removed from the RTL
  passes every bench run). The heap's unit bench checks it against the
  model.
- The IR figures take each feed landing as an ideal source. No landing was
  drawn on the Pad layer and checked for DRC or LVS, and no case with a
  resistive Pad layer or a missing landing was run.
- The register files have a typical timing view only, and their power is the
  specification's assumption, so figures through them are estimates.
- The RTL comparison leaves 505 of 103,012 compare points to random cycles
  instead of a proof.
- Four of the 30 mutants and four of the 20 control mutants survive the bench
  (survivors 0, 3, 6, 16, 94, 97, 98 and 99 of run `close1`). Most hold an
  enable or a clock-gate condition at a value that costs power but changes
  no result; no test tells them apart yet.

## RTL freeze

The RTL is frozen at commit `9306069`. The outline of the frozen design is
253.152 um by 168.750 um of core (256.392 um by 171.990 um of die), 625 rows
of 4,688 sites, fixed in `flow/floorplan.tcl`. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Releases

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | `57c053b` | `release1`: `signoff run signoff/kohuhu_sd.toml --release` on the build of run `close1` | SIGNOFF PASS: 29 checks passed (`record` within 2% of `runs/signoff.csv`), five with nothing to judge; nothing open |

Release 1.0 is signed off. Its build is that of run `close1` (`make signoff`
in a clean checkout); the hand-off views come from it with `make handoff`
(`doc/integration.rst`). The weaknesses listed above stand in that release.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs, in two parallel lanes, the model's tests and case check, the reset
check, sign-off's function checks (`signoff run signoff/kohuhu_sd.toml --only
lock,design,bench,coverage,mutants`), and the flow at full size through
detailed routing and the ECO with its feed-point, floorplan, GDS-layer,
scan-shift and threshold checks; then `signoff run --early` on the placed
design and the equivalence proof of the final netlist against the RTL. It
ends with a line `N passed, N failed`. `make signoff` rebuilds everything
from a clean checkout to GDS, builds the hand-off views and runs the whole
sign-off with `--record` and the project's own checks; it runs outside CI.
The release run is `signoff run signoff/kohuhu_sd.toml --release` on the
same build.

Required tools: the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS signs the block off), the synthesis, layout, simulation and
equivalence tools named with their versions in `tools/README.rst`, Verilator,
Yosys, OpenROAD, KLayout's Python module, and Python 3 with NumPy and pytest.
`.ci/run` installs the Python packages from Debian.

| Target | What it builds |
|---|---|
| `make platform` | the seven-metal stack set-up in `build/platform/` |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow, one stage a script in `flow/`, each saving a database |
| `make handoff` | every view for chip integration in `build/flow/handoff/` (see `doc/integration.rst`) |
| `make signoff` | the whole sign-off and the project's own checks |
| `make check-floorplan`, `check-gds`, `check-scan`, `check-reset`, `check-vt` | the project's own checks, each with a `test-` target that shows it failing on a bad input |
| `make equiv` | equivalence of the final netlist and the RTL |
| `make early` | `signoff run --early` on the placed DEF |

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan and power, integration notes, design review |
| `rtl/`, `macros/` | the RTL, and simulation models of the register files |
| `model/`, `tests/cases/` | the reference model and the case files it generates |
| `tb/`, `tests/` | the top-level testbench, unit benches, and the scan and reset checks |
| `constraints/`, `flow/`, `scripts/`, `tools/` | constraints by mode, the layout flow, project scripts, and the tool-specific commands |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
