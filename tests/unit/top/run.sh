#!/usr/bin/env bash
# Top unit testbench with stand-in engines, at 4, 2 and 5 engines
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TOP_BUILD:-$root/build/top}
seed=${SEED:-1}
mkdir -p "$out"
cd "$root"

files=(
  tests/unit/top/top_bench_pkg.sv
  tests/unit/common/ICGx1_ASAP7_75t_L.v
  rtl/sd_clock_gate.sv
  rtl/sd_sync.sv
  rtl/sd_reset.sv
  rtl/sd_dispatch.sv
  rtl/sd_egress.sv
  rtl/sd_regs_fab.sv
  rtl/sd_regs_core.sv
  rtl/sd_regs.sv
  tests/unit/top/sd_engine.sv
  rtl/kohuhu_sd.sv
  tests/unit/top/tb_top.sv
)

total_passed=0
total_failed=0
for engines in ${ENGINES:-4 2 5}; do
  build=$out/engines_$engines
  log=$out/engines_$engines.log
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top -GNUM_ENGINES="$engines" -GSEED="$seed" \
    -Mdir "$build" -o tb_top "${files[@]}" > "$out/engines_$engines.build.log" 2>&1 \
    || { cat "$out/engines_$engines.build.log"; echo "build failed for $engines engines"; exit 1; }
  status=0
  "$build/tb_top" > "$log" 2>&1 || status=$?
  grep -E "^(FAIL|top:)" "$log" | sed "s/^/[$engines engines] /" || true
  result=$(grep -E "^top: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1 || true)
  if [ -z "$result" ]; then
    echo "[$engines engines] no result line, exit status $status"
    total_failed=$((total_failed + 1))
    continue
  fi
  passed=$(echo "$result" | sed -E 's/^top: ([0-9]+) passed.*/\1/')
  failed=$(echo "$result" | sed -E 's/.* ([0-9]+) failed$/\1/')
  if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    failed=1
  fi
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
