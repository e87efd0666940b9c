#!/usr/bin/env bash
# Runs the port tests on each tree and compares every verdict with the expected one.
# Arguments come in fours: a name, the RTL folder, the core period in ps, and pass or fail.
set -uo pipefail

here=${HERE:-$(cd "$(dirname "$0")" && pwd)}
build=${BUILD:-$here/build}
jobs=${JOBS:-2}
engine_counts=${ENGINE_COUNTS:-4 2}
run_limit=${RUN_LIMIT:-600}
logs=$build/check
mkdir -p "$logs"

# A released tree must fail each test through the test's own checks, with
# no error of any other kind, so that a crash or a broken bench never
# counts as the expected failure.
own_errors() {
  case $1 in
    burst) echo "latency_errors rewrite_errors" ;;
    sweep) echo "latency_errors" ;;
    slow) echo "order_errors hold_errors wait_errors" ;;
    slow_rewrite) echo "rewrite_errors order_errors hold_errors wait_errors" ;;
  esac
}

field() {
  local value
  value=$(sed -n "s/.* $1=\([0-9]*\) .*/\1/p" <<< "$2")
  echo "${value:-0}"
}

mismatches=0
runs=0
while [ $# -ge 4 ]; do
  name=$1 rtl=$2 period=$3 expected=$4
  shift 4
  for engines in $engine_counts; do
    tests="sweep slow slow_rewrite"
    [ "$engines" -ge 4 ] && tests="burst $tests"
    for test in $tests; do
      runs=$((runs + 1))
      log=$logs/$(echo "$name" | tr ' .' '__')_e${engines}_$test.log
      timeout "$run_limit" make --no-print-directory -C "$here" run TEST="$test" RTL="$rtl" \
        NUM_ENGINES="$engines" CORE_PERIOD="$period" JOBS="$jobs" BUILD="$build" > "$log" 2>&1
      status=$?
      summary=$(grep -E "^ports: test=$test .* result=(PASS|FAIL)$" "$log" | tail -n 1)
      note=""
      if [ -z "$summary" ]; then
        result=fail
        note=" (no summary line, exit status $status)"
      elif [[ $summary == *"result=PASS" ]]; then
        result=pass
      else
        result=fail
      fi
      verdict_ok=0
      if [ "$result" = "$expected" ]; then
        verdict_ok=1
        if [ "$expected" = fail ]; then
          own=0
          for kind in $(own_errors "$test"); do
            own=$((own + $(field "$kind" "$summary")))
          done
          if [ -z "$summary" ] || [ "$own" -eq 0 ] || [ "$(field other_errors "$summary")" -ne 0 ]; then
            verdict_ok=0
            note="$note (not through the test's own checks)"
          fi
        fi
      fi
      echo "$name ($rtl, core_clk $period ps, $engines engines) $test: $result, expected $expected$note"
      [ -n "$summary" ] && echo "  $summary"
      if [ "$verdict_ok" -eq 0 ]; then
        mismatches=$((mismatches + 1))
        grep -E '^(ERROR|%Error)' "$log" | head -4 | sed 's/^/  /'
      fi
    done
  done
done

echo "ports check: $runs runs, $mismatches not as expected"
[ "$mismatches" -eq 0 ]
