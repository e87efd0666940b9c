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

**Status: not signed off.** The design is synthesized, placed, routed and
streamed to GDS from the committed scripts. The whole sign-off run `full1`
(`runs/signoff_full1.rst`) ended SIGNOFF FAIL with 23 checks passed and six
failed: `ir`, `rtl` and `record` are open, `routing` stops on a fault of the
tool, and `structure` and `crossings` lacked configuration entries that have
since been added and pass in a run of their own. Every open item stands in
`signoff/pending`. The RTL is frozen (see below).

## Targets and results

Figures come from the whole sign-off run `full1` (`runs/signoff_full1.rst`)
on the flow run recorded in `runs/runs.csv` as `7b4d304, final`, made from
commit `10762b4` (the RTL and the flow scripts are unchanged since), and
from the project's own checks on that run's outputs.

| Target (specification) | Limit | Result | From |
|---|---|---|---|
| Core clock, setup in both modes | 870 ps, 26 ps uncertainty, 5% OCV | worst slack +22.8 ps | sign-off `slack` |
| Hold in both modes, SS and FF | >= 0, 8 ps uncertainty | worst slack +3.2 ps at FF | sign-off `slack` |
| Port budgets | 350 ps in, 390 ps out; AHB 1.25 ns | from the mean clock arrival; `sdc`, `constrained`, `clocks` pass | sign-off |
| SLVT share | <= 35% of instances | 15.5% (21,653 of 140,021); flops and clock tree all LVT | `make check-vt` |
| Static IR drop, each rail | <= 3% | **missed**: VDD 15.7%, VSS 18.8% | sign-off `ir` |
| GDS above M7 | no shape on M8, M9, V7, V8 | none | `make check-gds` |
| Throughput at the cap | <= 6.0 cycles a vector | 5.76 | bench `+test=workload` |
| Latency without contention | <= 216 cycles | 197 | bench `+test=latency` |
| Synthesized cells | <= 164,000 (locked ceiling) | 103,477 and 24 macros | `make synth` |
| Starting utilization | 62%, aspect 1.5:1 | core 253.2 x 168.8 um; 71% after routing | `doc/floorplan.rst` |
| Router DRC, overflow | 0 | 0 and 0 (sign-off's router check: tool fault, see below) | flow, final |
| DRC and LVS | no marker beyond a stock block's | `drc` and `lvs` pass | sign-off |
| Power of the workload | (input to IR) | 269.8 mW at TT | sign-off `power` |
| Keep-out (north-east, 10% of width) | no cell, no M1-M4 wire | holds | `make check-floorplan` |

The block is one flat level, so flat timing across a hierarchy does not
apply: sign-off's timing already sees every register. Skew and insertion of
both clocks, macro clock pins included, come from the flow's own report
(`build/flow/reports/clocks_final.txt`): `core_clk` 296 ps mean insertion with
31 ps of skew over 33,054 registers and 54 ps over the 48 register-file clock
pins at SS, `fab_clk` 74 ps with 1 ps.

## Open items

Every miss stands in `signoff/pending` with its figure. In short:

- Static IR drop misses badly on both rails (VDD 15.7%, VSS 18.8% against
  3%): at about 6 W/mm2, the grid fed only at the specification's 40 um M7
  array is far too resistive everywhere (median drop 22 to 25 mV). The grid
  needs several times its M5 to M7 metal and vias, and the power should come
  down; neither was tried yet.
- The RTL comparison (`rtl`) pairs registers by name, and synthesis names
  the bits of unpacked arrays and structs differently from the front end
  that the check uses, so 2,281 registers find no partner. The equivalence
  checker proves the final netlist equal to the RTL, and the gate-level
  simulations pass; the naming is to be aligned.
- The router check (`routing`, `rules`) stops with DRT-0233 on the via-less
  V9 that the specification's stack keeps: a fault of the tool, with the
  flow's router (no violation) standing in.
- The spill store holds 4 entries a context, not the 12 that the reference
  model needs for zero drops over 0 to 35 dB at cap 24. 0.7% of cap-24
  searches drop an entry, none of 108,000 studied changed its decision, and
  `DROPS` counts them (`runs/model_spill_depth.rst`). This leaves the plan's
  zero-drop rule open.
- Weaknesses found and not yet covered: no case of the top-level bench
  extracts from the spill store or tops up from it (real searches never
  reach that; the heap's unit bench does, against the model); 26,299 of the
  140,348 final cells are hold buffers, mostly on the scan shift paths; the
  50 ps hold margin at the register-file inputs is applied in the flow but
  not checked by sign-off, whose Liberty for them is typical-only.

## RTL freeze

The RTL is frozen at commit `9306069`. The outline of the frozen design is
253.2 um by 168.8 um of core (256.4 um by 172.0 um of die), 1.5:1 at 62%
utilization of the synthesized cells, their scan growth and the 24 macros.
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs, in two parallel lanes, the model's tests and case check, the reset
check, sign-off's function checks (`signoff run signoff/kohuhu_sd.toml --only
lock,design,bench,mutants`), and the flow at full size through detailed
routing and the ECO with its floorplan, GDS-layer, scan-shift and threshold
checks; then `signoff run --early` on the placed design and the equivalence
proof of the final netlist against the RTL. It ends with a line
`N passed, N failed`. `make signoff` rebuilds everything from a clean
checkout to GDS and runs the whole sign-off; it runs outside CI.

Required tools: the sign-off command `signoff` (the project's sign-off;
only SIGNOFF PASS signs the block off), the synthesis, layout, simulation and
equivalence tools named with their versions in `tools/README.rst`, Verilator,
Yosys, OpenROAD, KLayout's Python module, and Python 3 with NumPy and pytest.
`.ci/run` installs the Python packages from Debian.

| Target | What it builds |
|---|---|
| `make platform` | the seven-metal stack set-up in `build/platform/` |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow, one stage a script in `flow/`, each saving a database |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC for the chip |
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
