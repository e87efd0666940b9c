# Kohuhu-SD

Kohuhu-SD is a best-first sphere detector for four-layer 256-QAM MIMO. It
takes triangular channel factors and rotated received vectors from the QR
block on two AXI4-Stream inputs, searches each vector over an eight-level
real tree in one of four search engines (eight interleaved contexts each,
one node expansion a cycle, at most 24 expansions a vector), and returns four
symbol indices, the final metric, a cap flag and a drop flag on an
AXI4-Stream output, in the order in which the searches complete. Software
sets the cap and the metric scaling over AHB-Lite on a separate fabric
clock (`fab_clk`). It is one flat block in ASAP7 on a seven-metal stack (no
M8 or M9), 256.392 um by 171.990 um, with 24 register-file macros, in two
speed grades on one die with one set of pin shapes: 1.15 GHz (release 1.4)
and 1.25 GHz (release 2.1).

![Routed layout of release 2.1](doc/kohuhu_sd_r21_routed.png)

The routed 2.1 layout, drawn from its DEF by `make picture-r21` (the DEF of
run `close21`): register-file rows along the north and south edges, signal
wiring over the cells, the keep-out in the north-east corner. The 1.4 layout
is in `doc/kohuhu_sd_r14_routed.png`, the floorplan in `doc/floorplan.rst`.

## Targets and results

The releases that ship, against the specification's limits (locked in
`signoff/kohuhu_sd.limits.toml` and `signoff/kohuhu_sd_1250.limits.toml`).
Each 1.4 figure comes from run `close14` and each 2.1 figure from run
`close21` (`make signoff-r21` at `038b2cd` and `make signoff-r14` at `9054beb`, on
the layouts that CI rebuilds byte for byte), their rows in
`runs/signoff.csv`; where the source is the
project's own check, it ran on the same build.

| Target | 1.4 limit | 1.4 (`close14`) | 2.1 limit | 2.1 (`close21`) | From |
|---|---|---|---|---|---|
| `core_clk` setup, both modes | 870 ps | +31.5 ps (func, SS) | 800 ps | +23.0 ps (func, SS) | sign-off `slack` |
| Hold, both modes, SS and FF | >= 0 | +7.3 ps (FF) | >= 0 | +7.0 ps (FF) | sign-off `slack` |
| Port budgets; AHB | 350 ps in, 390 ps out; 1.25 ns | pass | same | pass | sign-off `sdc`, `constrained`, `clocks` |
| Static IR drop, VDD / VSS | <= 3% | 2.03% / 1.70% | <= 2.5% | 2.22% / 2.22% | sign-off `ir` |
| Power of the workload at TT | (input to IR) | 119.8 mW | (input to IR) | 134.2 mW | sign-off `power` |
| SLVT share | <= 35% | 19.05% | <= 35% | 24.01% | `check-vt` |
| Throughput at the cap; latency | <= 6.0 cycles; <= 216 cycles | 5.755; 197 | same | 5.755; 197 | bench `workload`, `latency` |
| Latency of a vector with a free context and no vector ahead of it in the input buffer, bursts after earlier searches | <= 216 cycles | 213, worst of every vector in 1,664 trials (214 at two engines) | same | 213 | `make -C tests/ports check` (`sweep`) |
| Decision order, `dec_tready` 1 cycle in 16 | completion order | none overtaken | same | none overtaken | `make -C tests/ports check` (`slow`) |
| Resets that meet an update or a read | interface, *Resets* | 0 of 8,137 trials fail | same | 0 of 7,942 | `make -C tests/unit/regs reset-faults-check` |
| Synthesized cells | <= 164,000 | 105,090 | <= 164,000 | 107,861 | sign-off `size` |
| Die and pin shapes | 1.2's | unchanged | 1.2's | unchanged | sign-off `goals`, `r14-pins-check`, `r21-pins-check` |
| Shapes above M7 | none | none | none | none | `check-gds` |
| DRC, LVS, router check | no marker beyond a stock block's | pass | same | pass | sign-off `drc`, `lvs`, `routing` |
| Netlist against RTL | proof | `equiv` proved, equivalence tool proved; `rtl` 253 of 104,003 points on random cycles | proof | `equiv` proved, equivalence tool proved; `rtl` 253 of 106,436 points on random cycles | sign-off, `r21-equiv` |
| Core reset crossing | synchronized chain | pass | synchronized chain | pass | sign-off `crossings`, `faults` |

Each release's full notes, the faults that 1.4 and 2.1 mend and the
superseded releases' tables are in `doc/releases.rst`; the layout runs of
1.4 and 2.1 in `runs/release14_21.rst`.

## Status

**Releases 1.4 and 2.1 replace 1.3 and 2.0.** They mend five faults seen
at the ports of the earlier releases: a vector of a burst parked in an engine
without a free context, decisions out of completion order under a slow
consumer, a core reset that meets a register update, a fabric reset that
clears the update word while the core takes it, and (2.0) a fabric reset
that shows `CORE_RESET` (`doc/releases.rst`). Each grade was laid out anew
by the main flow on the die and pin shapes of 1.2.

Release 1.4's whole sign-off, run `close14`, ended SIGNOFF PASS with 29
checks passed, and its release run `release14` (`signoff run
signoff/kohuhu_sd_r14.toml --release` on the same build, at `61a887d`)
ended SIGNOFF PASS with 30 checks passed, `record` equal to the `close14`
rows. Release 2.1's run `close21` passed 28 checks and failed
`rtl`, which could not pair the egress order queue that synthesis packs into
12-bit words; with those registers listed under `[[retimed]]` (the
equivalence tool proves both final netlists equal to their RTL), `signoff
run --only rtl` on the same build passed 7 of 7. The release run `release21` (`signoff run signoff/kohuhu_sd_r21.toml --release` on the same build, with the entry) then ended SIGNOFF PASS with 30 checks passed, `record` equal to the `close21` rows. `signoff/pending`
is empty for both configurations. The project's own checks of both builds
pass (floorplan, GDS layers, scan shift, thresholds, four-state reset, pins,
equivalence), as do the port tests (28 of 28 runs as expected) and the
register bank's reset tests (14 of 14).

Open, in short (the full list is in `doc/releases.rst`, *Open items and
weaknesses*):

- With `dec_tready` low, vectors parked behind completed searches count as
  in use, so a rewrite of their bundle waits for the consumer (design
  review K2); only the review's simulation shows it.
- Mutants 0, 2 and 16 (1.4; 0, 2 and 17 in 2.1) survive sign-off's
  mutation run, which passes its bar (27 of 30). Mutant 0 inverts an index
  in the free-context logic that the dispatcher reads, which only a burst
  that leaves one free context in an engine reaches: the port tests hold
  such bursts, but sign-off's mutation run uses the top-level testbench
  alone.
- Each grade's margin is that of one placement draw. The runs of 1.4 and
  2.1 overflowed by one or two tracks at the pin channels of the register
  files and in the strip under the south macro rows until the global-route
  adjustments were moved there (`runs/release14_21.rst`); a later RTL change
  should expect the same.
- The spill store holds 4 entries a context, not 12; 0.7% of cap-24
  searches drop an entry and are flagged and counted.
- A `core_rst_n` pulse shorter than about three core cycles can leave
  `CORE_RESET` clear for one fabric cycle; in 1.4 and 2.1 it no longer lets
  an older register word through.
- The register files have a typical timing view only, and their power is
  the specification's assumption.

## Releases

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 2.1 | `848949a` | `release21` on the build of `close21` | SIGNOFF PASS, 30 passed |
| 1.4 | `61a887d` | `release14` on the build of `close14` | SIGNOFF PASS, 30 passed |
| 1.3 (superseded) | `3d23011` | `release13` on the build of `close13b` | SIGNOFF PASS, 31 passed |
| 2.0 (superseded) | `6eba72f` | `release20` on the build of `close20` | SIGNOFF PASS, 31 passed |
| 1.2 (superseded) | `5ac816c` | `release12` on the build of `close12` | SIGNOFF PASS, 31 passed |
| 1.1 (superseded) | `daa98b5` | `release11` on the build of `close11` | SIGNOFF PASS, 31 passed |
| 1.0 (superseded) | `57c053b` | `release1` on the build of `close1` | SIGNOFF PASS, 29 passed |

A release run is `signoff run CONFIG --release` on the build of a
`make signoff-...` whose figures are committed; `record` finds every figure
equal to its row of `runs/signoff.csv`. Configurations:
`signoff/kohuhu_sd_r14.toml` (1.4) and `signoff/kohuhu_sd_r21.toml` (2.1).
Releases 1.0 to 1.3 and 2.0 (configurations `kohuhu_sd`, `_eco1` to `_eco3`
and `_1250`, kept in `signoff/`) are superseded: they are built, checked and
signed off at commit `656714a`, the last at which `make` and CI build them,
and their ECO scripts and patches stay in the tree outside the build. Their
faults are listed in `doc/releases.rst`. Hand-off views: `make handoff`,
described in `doc/integration.rst`.

## RTL freeze

The 1.0 RTL in `rtl/` is frozen at commit `9306069`. Every later release is
a set of patches over it, applied to a copy in `build/`: 1.1 to 1.3 in
`eco/`, 2.0 adds `release2/rtl.patch` to the 1.2 sources, 1.4 adds
`release14/order.patch` and `release14/regs.patch` to the 1.3 sources, and
2.1 adds `release14/order.patch` and `release21/regs.patch` to the 2.0
sources. The outline is 253.152 um by 168.750 um of core (256.392 um by
171.990 um of die), 625 rows of 4,688 sites, fixed in `flow/floorplan.tcl`,
and 1.4 and 2.1 take every pin shape from `release2/pins.txt`, the table of
the 1.2 DEF. A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Building and testing

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

`scripts/ci.py` runs 37 steps (its own test among them), each as soon as the
steps whose outputs it reads have passed and its pinned cores are free: the
1.4 and 2.1 flows at full size through detailed routing on 8 cores
(detailed routing and the final stage at the 8 threads the releases were
routed with, the stages before at 4), everything else on the other 7. It
runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` on both
configurations; `--early` on both placements; each layout's checks (feed
points, floorplan, GDS layers, scan shift, thresholds, four-state reset,
pin shapes against `release2/pins.txt`) with the equivalence proof of each
final netlist; the rebuild of both released DEFs against their SHA-256; the
model's tests, the mutant proofs, the unit benches, and the port tests and
register-bank tests that must fail on 1.3 and 2.0 and pass on 1.4 and 2.1.
A check step whose log shows that it ran a layout stage fails. Logs, the
schedule as run and each step's sampled cores and memory are in
`build/ci/`. Measured in a clean checkout as CI runs it (`.ci/run`
with an empty HOME): 896 s in a clean clone of `47f5acc`, `37 passed, 0 failed` (run `ci-r14e`, `runs/ci_time.rst`, which also records the earlier runs and their failures); the limit is 180 minutes
and the aim 30.

`make signoff` rebuilds both releases from a clean checkout to GDS, makes
the hand-off views and runs the whole sign-off of each configuration with
`--record`, one at a time (2.1, then 1.4), each followed by the project's
checks of its build (`make signoff-r21`, `signoff-r14` one each; about
55 minutes each at `SIGNOFF_CORES=6`).

Required tools: the sign-off command `signoff`, which is the project's
sign-off (only SIGNOFF PASS signs the block off); the synthesis, layout,
simulation and equivalence tools, with their versions and the step each
runs, in `tools/README.rst`; Verilator, Yosys, SymbiYosys with its solvers,
OpenROAD, KLayout's Python module, and Python 3 with NumPy and pytest,
which `.ci/run` installs from Debian.

Main targets: `make platform`; `r14` and `r21` (the flows, with `-synth`,
`-place`, `-groute` and `-ci-flow` stopping earlier); `handoff`;
`r14-checks`, `r21-checks`, `r14-equiv`, `r21-equiv`, `r14-early`,
`r21-early`; `signoff`, `signoff-r14`, `signoff-r21`; `make -C tests/ports
check`; `make -C tests/unit/regs reset-faults-check` and
`core-reset-read-check`; `prove-mutants`; `picture-r14`, `picture-r21`.
Each is described in `doc/releases.rst`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, floorplan and power, integration notes, design review, release notes, layout pictures |
| `rtl/`, `macros/` | the 1.0 RTL, and simulation models of the register files |
| `model/`, `tests/cases/` | the reference model and the case files it generates |
| `tb/`, `tests/` | the top-level testbench, the port tests, unit benches, the gate-level core reset bench, and the mutant proofs |
| `constraints/`, `flow/`, `scripts/`, `tools/` | constraints by mode, the layout flow, project scripts and CI, and the tool-specific commands |
| `release14/`, `release21/` | releases 1.4 and 2.1: the dispatch and order patch, the register-bank patches and the design descriptions |
| `release2/` | release 2.0: the RTL patch over the 1.2 sources, the design description and the pin table of the 1.2 DEF |
| `eco/` | releases 1.1 to 1.3: RTL and testbench patches, design descriptions, the 1.2 fix logic, and the manifests of the inputs of 1.1 to 1.3 |
| `signoff/` | sign-off configurations of 1.4 and 2.1 and of the superseded releases, the locked limits of both grades and the pending list |
| `runs/` | the table of runs, the sign-off figures, and a record of each run that decided something |
