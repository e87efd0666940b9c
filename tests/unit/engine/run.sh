#!/bin/bash
# Builds the engine unit testbench and runs it on generated and model cases.
# Every missing case file counts as a failure.
set -u
cd "$(dirname "$0")/../../.."

build=build/engine/rtl
cases=build/engine/cases
jobs=${JOBS:-2}

heap_files=(rtl/sd_heap.sv rtl/sd_heap_step.sv rtl/sd_sram_64x64.sv macros/fakeregfile_64x64.v)

build_bench() {
  local folder=$1
  shift
  mkdir -p "$folder"
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_engine -f tests/unit/engine/engine.f "${heap_files[@]}" \
    --Mdir "$folder" -o tb_engine "$@" > "$folder/build.log" 2>&1
}

passed=0
failed=0

run() {
  local bench=$1
  shift
  local log
  log=$(mktemp)
  if timeout 600 "$bench" "$@" > "$log" 2>&1 && grep -q "^[0-9]* passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "pass: $* ($(grep -o '^[0-9]* passed' "$log"))"
  else
    failed=$((failed + 1))
    echo "FAIL: $*"
    grep -E "FAIL|Error|Fatal|Assertion" "$log" | head -5
  fi
  rm -f "$log"
}

if ! build_bench "$build/one_slice" || ! build_bench "$build/two_slices" -GBROADCAST_STAGES=2; then
  echo "FAIL: testbench build, see $build/*/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# generated cases
python3 tests/unit/engine/make_cases.py $cases/random_a --count 64 --seed 1 --snr 6 30 --caps 8 11 16 24 --scale 4 > /dev/null
python3 tests/unit/engine/make_cases.py $cases/random_b --count 200 --seed 7 --snr 0 40 --caps 8 11 24 --scale 2 > /dev/null
python3 tests/unit/engine/make_cases.py $cases/random_c --count 128 --seed 9 --snr 10 35 --caps 24 --scale 4 > /dev/null
python3 tests/unit/engine/make_cases.py $cases/saturate --count 64 --seed 3 --snr 0 10 --caps 11 24 --scale 0 > /dev/null

for cap in 8 11 16 24; do
  run $build/one_slice/tb_engine +case=$cases/random_a +cap=$cap +scale=4 +take=60
done
for cap in 8 11 24; do
  run $build/two_slices/tb_engine +case=$cases/random_b +cap=$cap +scale=2 +take=30
done
run $build/one_slice/tb_engine +case=$cases/saturate +cap=11 +scale=0 +take=100
run $build/one_slice/tb_engine +case=$cases/saturate +cap=24 +scale=0 +take=10
run $build/one_slice/tb_engine +case=$cases/random_a +cap=24 +scale=4 +take=20 +then=$cases/random_c +reset

# the model's cases, every expected file of each folder
model=tests/cases
for name in leaf_quick mixed depth_jump heap_fill scale workload; do
  files=$(ls $model/$name/expected_cap*_scale*.hex 2>/dev/null)
  if [ -z "$files" ]; then
    failed=$((failed + 1))
    echo "FAIL: no expected files in $model/$name"
    continue
  fi
  for file in $files; do
    cap=$(basename "$file" | sed 's/expected_cap\([0-9]*\)_scale\([0-9]*\).hex/\1/')
    scale=$(basename "$file" | sed 's/expected_cap\([0-9]*\)_scale\([0-9]*\).hex/\2/')
    run $build/one_slice/tb_engine +case=$model/$name +cap=$cap +scale=$scale +take=70
  done
done
run $build/two_slices/tb_engine +case=$model/rewrite_a +cap=24 +scale=5 +take=40 +then=$model/rewrite_b
run $build/one_slice/tb_engine +case=$model/leaf_quick +cap=24 +scale=5 +take=5

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
