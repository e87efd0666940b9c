# Kohuhu-SD

Kohuhu-SD is a best-first sphere detector for four-layer 256-QAM MIMO. It
takes triangular channel factors and rotated received vectors from the QR
block on two AXI4-Stream inputs, searches each vector over an eight-level
real tree in one of four search engines (eight interleaved contexts each,
one node expansion a cycle, at most 24 expansions a vector), and returns four
symbol indices, the final metric, a cap flag and a drop flag on an
AXI4-Stream output. Software sets the cap and the metric scaling over
AHB-Lite on a separate fabric clock (`fab_clk`). It is one flat block in
ASAP7 on a seven-metal stack (no M8 or M9), 256.392 um by 171.990 um, with
24 register-file macros, in two speed grades on one die with one set of pin
shapes: 1.15 GHz (releases 1.0 to 1.3, 1.3 the one to use) and 1.25 GHz
(release 2.0).

![Routed layout of release 2.0](doc/kohuhu_sd_1250_routed.png)

The routed 2.0 layout, drawn from its DEF by `make picture-r2` (the DEF of
run `close20`): register-file rows along the north and south edges, signal
wiring over the cells, the keep-out in the north-east corner. The other
pictures are in `doc/releases.rst` and `doc/floorplan.rst`.

## Targets and results

The releases that ship, against the specification's limits (locked in
`signoff/kohuhu_sd.limits.toml` and `signoff/kohuhu_sd_1250.limits.toml`).
Each 1.3 figure comes from run `close13` (`make signoff-1.3` in a clean
checkout, repeated as `close13b` with the same DEFs and rows), each 2.0
figure from run `close20` (`make signoff-2.0` in a clean checkout of
`cbf3bda`); their rows are in `runs/signoff.csv`. Where the source is the
project's own check, it ran on the same build.

| Target | 1.3 limit | 1.3 (`close13`) | 2.0 limit | 2.0 (`close20`) | From |
|---|---|---|---|---|---|
| `core_clk` setup, both modes | 870 ps | +18.5 ps (func, SS) | 800 ps | +24.5 ps (func, SS) | sign-off `slack` |
| Hold, both modes, SS and FF | >= 0 | +3.2 ps (FF) | >= 0 | +6.4 ps (FF) | sign-off `slack` |
| Port budgets; AHB | 350 ps in, 390 ps out; 1.25 ns | pass | same | pass | sign-off `sdc`, `constrained`, `clocks` |
| Static IR drop, VDD / VSS | <= 3% | 1.99% / 1.81% | <= 2.5% | 2.24% / 2.19% | sign-off `ir` |
| Power of the workload at TT | (input to IR) | 119.0 mW | (input to IR) | 133.8 mW | sign-off `power` |
| SLVT share | <= 35% | 12.11% | <= 35% | 14.98% | `check-vt` |
| Throughput at the cap; latency | <= 6.0 cycles; <= 216 cycles | 5.76; 197 | same | 5.76; 197 | bench `workload`, `latency` |
| Synthesized cells | <= 164,000 | 103,179 | <= 164,000 | 111,200 | sign-off `size` |
| Die (frozen outline and pins) | 1.2's | unchanged | 1.2's | unchanged | sign-off `frozen`, `goals` |
| Shapes above M7 | none | none | none | none | `check-gds` |
| DRC, LVS, router check | no marker beyond a stock block's | pass | same | pass | sign-off `drc`, `lvs`, `routing` |
| Netlist against RTL | proof | `equiv` proved; `rtl` 217 of 103,217 points on random cycles | proof | `equiv` proved, equivalence tool proved; `rtl` 214 of 105,662 | sign-off, `r2-equiv` |
| Core reset crossing | four-stage chain | pass, a planted fault caught | four-stage chain | pass | sign-off `crossings`, `faults` |
| Metal-only fix (1.3) | cells added, moved, resized 0; nets rerouted <= 30 | 0; 11 | | | sign-off `goals` |

Each release's full table, its ECO targets and worst paths are in
`doc/releases.rst`.

## Status

**Releases 1.0 to 1.3 and 2.0 are signed off** (SIGNOFF PASS in each
release run, table below); `signoff/pending` is empty for all five
configurations. The figures above come from the runs they name, at the
commits that the releases table gives. Work since release 1.3 (`3d23011`)
changed CI's schedule, added make targets and thread settings (the early
checks' `-j`, the equivalence and mask-comparison threads), and moved the
release sections of this README to `doc/releases.rst`. It changed no
source, patch, constraint, flow script, bench or configuration of a
release, so no whole sign-off was run again; every released DEF rebuilt
byte for byte in CI's measured runs, and the inputs of 1.1 to 1.3 match
their manifests. The last change, CI by
dependency, is measured in `runs/ci_time.rst`: 1,780 s in a clean checkout
of `2e832eb` (run `ci-sched4`) and 1,869 s for the same schedule at
`1a0711d` (`ci-sched3`), against 2,673 s for the script of `3d23011`
measured the same way.

Open, in short (the full list, by release, is in `doc/releases.rst`,
*Open items and weaknesses*):

- CI is at its 30-minute aim with no margin: 1,780 s at `2e832eb`
  (`ci-sched4`) but 1,869 s for the same schedule at `1a0711d`
  (`ci-sched3`). The check pool's 7 cores are held by the 1.0 function run and the two
  early checks while the layout chain runs, so the ECO layouts' checks
  wait for cores and end the run. Cause, critical path and what would cut
  it (the ECO layout checks leaving the per-landing run with a manifest of
  their inputs; more cores) are in `runs/ci_time.rst`. One more full-size
  flow, as release 2.1 needs, adds about 1,270 s by the same plan.
- The project's own equivalence run on the 1.2 and 1.3 netlists ends
  without a proof (registers on spare flops of other names); sign-off's
  `equiv` and `rtl` stand.
- Mutants 0, 3, 98 and 99 (1.x) and 0, 3 and 99 (2.0) survive sign-off's
  mutation run, which passes its bar.
- The spill store holds 4 entries a context, not 12; 0.7% of cap-24
  searches drop an entry and are flagged and counted.
- Releases 1.0 to 1.2 keep the core reset hazard of design review G3; 1.3
  and 2.0 remove it. A `core_rst_n` pulse shorter than about three core
  cycles can leave `CORE_RESET` clear for one fabric cycle in every release.
- 2.0 has 111,200 synthesized cells, above the about 110,000 that this
  machine is known to sign off in one level; its margin is that of one
  placement draw.
- The register files have a typical timing view only, and their power is
  the specification's assumption.

## Releases

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | `57c053b` | `release1` on the build of `close1` | SIGNOFF PASS, 29 passed |
| 1.1 | `daa98b5` | `release11` on the build of `close11` | SIGNOFF PASS, 31 passed |
| 1.2 | `5ac816c` | `release12` on the build of `close12` | SIGNOFF PASS, 31 passed |
| 2.0 | `6eba72f` | `release20` on the build of `close20` | SIGNOFF PASS, 31 passed |
| 1.3 | `3d23011` | `release13` on the build of `close13b` | SIGNOFF PASS, 31 passed |

A release run is `signoff run CONFIG --release` on the build of a
clean-checkout `make signoff-X.Y` whose figures are committed; `record`
finds every figure equal to its row of `runs/signoff.csv`. Configurations:
`signoff/kohuhu_sd.toml` (1.0), `_eco1` (1.1), `_eco2` (1.2), `_eco3`
(1.3), `_1250` (2.0). Hand-off views: `make handoff`, described in
`doc/integration.rst`. What each release changed, its targets and its open
items: `doc/releases.rst`.

## RTL freeze

The 1.0 RTL is frozen at commit `9306069`; releases 1.1 to 1.3 are patches
over it in `eco/`, and the 2.0 RTL (the 1.2 sources with
`release2/rtl.patch`) is frozen at `b885bc5`. The outline is 253.152 um by
168.750 um of core (256.392 um by 171.990 um of die), 625 rows of 4,688
sites, fixed in `flow/floorplan.tcl`. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Building and testing

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

`scripts/ci.py` runs 61 steps (its own test among them), each as soon as the steps whose outputs
it reads have passed and its pinned cores are free: the layout runs (the 1.0
and 2.0 flows at full size through detailed routing and the 1.1 to 1.3
ECOs; detailed routing and the ECOs at the 8 threads the releases were
routed with, the stages before at 4) on 8 cores, everything else on the
other 7. It runs sign-off's `lock`, `design` and `bench` on all five
configurations, with `coverage` and `mutants` on 1.0; `--early` on the
placed 1.0 and 2.0 designs; the 1.0, 2.0 and ECO layouts' checks (feed
points, floorplan, GDS layers, scan shift, thresholds, reset, masks, the
1.3 gate-level bench) and the equivalence proofs of the 1.0, 1.1 and 2.0
netlists; the rebuild of all five released DEFs against their SHA-256; the
model's tests, the mutant proofs, and the unit-bench checks that must fail
on an older release. For 1.1 to 1.3, `coverage`, `mutants` and `--early`
run in their whole sign-off (`make signoff-1.1` to `signoff-1.3`); at each
landing `make eco1-release-inputs` to `eco3-release-inputs` compare what
those checks read with manifests written from the commits of their last
whole sign-off, and with the released-DEF check fail on any change that
they could catch (`runs/ci_time.rst`, *What each landing checks*). Logs,
the schedule as run and each step's sampled cores and memory are in
`build/ci/`. Measured in a clean checkout of `2e832eb` as CI runs it
(`.ci/run` with an empty HOME, nothing else on the machine's 15 cores):
1,780 s, `61 passed, 0 failed`; the same schedule at `1a0711d` took 1,869 s,
so the 30-minute aim is met with no margin (the limit is 180 minutes). The schedule, the critical path and the cost of
another flow are in `runs/ci_time.rst`.

`make signoff` rebuilds every release from a clean checkout to GDS, makes
the hand-off views and runs the whole sign-off of each configuration with
`--record`, one at a time (2.0, 1.3, 1.2, 1.1, 1.0), each followed by the
project's checks of its build. The five runs take longer than a working
session (45 to 85 minutes each), so each has its own target: `make
signoff-2.0`, `signoff-1.3`, `signoff-1.2`, `signoff-1.1`, `signoff-1.0`.
Two whole runs side by side took all of the machine's 47 GB; run one at a
time (`SIGNOFF_CORES`, 4 by default).

Required tools: the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS signs the block off); the synthesis, layout,
simulation and equivalence tools, with their versions and the step each
runs, in `tools/README.rst`; Verilator, Yosys, SymbiYosys with its solvers,
OpenROAD, KLayout's Python module, and Python 3 with NumPy and pytest,
which `.ci/run` installs from Debian.

Main targets: `make platform`; the 1.0 flow by stage (`synth`, `place`,
`cts`, `route`, `eco`, `final`, `gds`); `eco1`, `eco2`, `eco3`, `r2` for the
later releases; `handoff`; the project's checks (`check-floorplan`,
`check-gds`, `check-scan`, `check-reset`, `check-vt`, each with a `test-`
target that fails it on a bad input; `eco1-checks` to `eco3-checks`,
`r2-checks`); `equiv`, `eco1-equiv` to `eco3-equiv`, `r2-equiv`; `early`,
`eco1-early` to `eco3-early`, `r2-early`; `prove-mutants`; the unit-bench
checks `make -C tests/unit/heap drops-owed-check` and `make -C
tests/unit/regs core-reset-read-check`; and `picture-floorplan`,
`picture-routed`, `picture-eco2`, `picture-eco3`, `picture-r2`. Each is
described in `doc/releases.rst` with the release it serves.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan and power, integration notes, design review, release notes, layout pictures |
| `rtl/`, `macros/` | the RTL, and simulation models of the register files |
| `model/`, `tests/cases/` | the reference model and the case files it generates |
| `tb/`, `tests/` | the top-level testbench, unit benches, the gate-level core reset bench, and the mutant proofs |
| `constraints/`, `flow/`, `scripts/`, `tools/` | constraints by mode, the layout flow, project scripts and CI, and the tool-specific commands |
| `eco/` | releases 1.1 to 1.3: RTL and testbench patches, design descriptions, the 1.2 fix logic, and the manifests of the inputs of 1.1 to 1.3 |
| `release2/` | release 2.0: the RTL patch over the 1.2 sources, the design description and the pin table of the 1.2 DEF |
| `signoff/` | sign-off configurations of the five releases, the locked limits of both grades and the pending list |
| `runs/` | the table of runs, the sign-off figures, and a record of each run that decided something |
