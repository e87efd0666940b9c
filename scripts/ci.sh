#!/usr/bin/env bash
# The checks that every landing runs, in parallel lanes: the function checks
# of sign-off for releases 1.0 to 1.3 and 2.0 beside the full-size layout
# flows of 1.0 and 2.0, then the ECOs of releases 1.1 to 1.3 beside the rest
# of the 2.0 flow, and the checks that need the layouts.
# Each check's log is in build/ci/; a check that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "pass" > "$out/$name.status"
  else
    echo "fail" > "$out/$name.status"
  fi
  echo "$name: $(cat "$out/$name.status") in $(( $(date +%s) - start )) s"
}

# lane 1: model, then sign-off's function checks on the RTL
function_lane() {
  step model_tests "$PYTHON" -m pytest -q model
  step model_cases "$PYTHON" model/gen_cases.py --check
  step reset_check make check-reset
  step reset_check_test make test-check-reset
  step mutant_proofs make prove-mutants
  step signoff_function signoff run signoff/kohuhu_sd.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_function -j 4
}

# lane 2: release 1.1's patched sources, and sign-off's function checks on them
eco_function_lane() {
  step eco1_sources make eco1-sources
  step eco1_signoff_function signoff run signoff/kohuhu_sd_eco1.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_eco1_function -j 4
}

# lane 3: release 1.2's patched sources, the heap's owed-drop test on 1.1 and
# 1.2, and sign-off's function checks on the 1.2 sources
eco2_function_lane() {
  step eco2_sources make eco2-sources
  step eco2_drops_owed make -C tests/unit/heap drops-owed-check
  step eco2_signoff_function signoff run signoff/kohuhu_sd_eco2.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_eco2_function -j 4
}

# lane 4: release 1.3's patched sources, and sign-off's function checks on them
eco3_function_lane() {
  step eco3_sources make eco3-sources
  step eco3_signoff_function make eco3-function
}

# lane 5: the flow at full size through detailed routing, and its own checks
layout_lane() {
  step flow make ci-flow
  step power_sources make check-power-sources
  step floorplan_check make check-floorplan
  step floorplan_check_test make test-check-floorplan
  step gds_layers make check-gds
  step gds_layers_test make test-check-gds
  step scan_shift make check-scan
  step scan_shift_test make test-check-scan
  step thresholds make check-vt
  step thresholds_test make test-check-vt
}

# lane 6: sign-off's function checks on release 2.0's sources
r2_function_lane() {
  step r2_signoff_function make r2-function
}

# lane 7: the 2.0 flow at full size through detailed routing and the timing
# ECO's route
r2_layout_lane() {
  step r2_flow make r2-ci-flow
}

# the generated platform, which every lane reads, and the 2.0 sources, which
# two lanes read
step platform make platform
step r2_sources make r2-sources

function_lane &
eco_function_lane &
eco2_function_lane &
eco3_function_lane &
layout_lane &
r2_function_lane &
r2_layout_lane &
wait

# releases 1.1 to 1.3: the ECOs, each on the routed database before it, then
# the checks of each in a lane of its own, with the mask comparison's own
# test and sign-off's early check on each ECO's DEF
release1_lane() {
  step eco1_flow make eco1
  step eco2_flow make eco2
  step eco3_flow make eco3
  (
    step eco1_checks make eco1-checks
    step eco1_signoff_early make eco1-early
  ) &
  (
    step eco2_checks make eco2-checks
    step eco2_masks_test make test-eco2-masks
    step eco2_signoff_early make eco2-early
  ) &
  (
    step eco3_checks make eco3-checks
    step eco3_signoff_early make eco3-early
  ) &
  wait
}

# release 1.0: sign-off's early check on the placed design and the
# equivalence proof, then the register bank's unit bench on the 1.2, 1.3
# and 2.0 sources
release0_lane() {
  step signoff_early make early
  step equivalence make equiv
  step regs_core_reset_read make -C tests/unit/regs core-reset-read-check
  step regs_no_snapshot make -C tests/unit/regs core-reset-read-no-snapshot-check
}

# release 2.0: the final database and GDS, the checks of its layout and
# netlist with the equivalence proof
release2_lane() {
  step r2_final make r2
  step r2_checks make r2-checks
}

release1_lane &
release0_lane &
release2_lane &
wait

# the released DEFs, the 2.0 pins against the 1.2 DEF, and sign-off's early
# check of 2.0, whose configuration reads that DEF
step release_defs python3 scripts/check_release_defs.py
step r2_pins make r2-pins-check
step r2_signoff_early make r2-early

passed=$(grep -l '^pass' "$out"/*.status 2>/dev/null | wc -l)
failed=$(grep -l '^fail' "$out"/*.status 2>/dev/null | wc -l)
for status in "$out"/*.status; do
  if grep -q '^fail' "$status"; then
    name=$(basename "$status" .status)
    echo "--- $name failed; last lines of $out/$name.log"
    tail -15 "$out/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
