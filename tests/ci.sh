#!/bin/bash
# every step runs even when an earlier one fails; the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

export PYTHON=${PYTHON:-python3}
THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name  ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($seconds s)"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$LOGS/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# a signoff run counts only with its verdict line; OPEN means every miss is pending
signoff_run() {
  local out=$1
  shift
  signoff run "$@" --out "$out" >"$out.log" 2>&1
  local status=$?
  cat "$out.log"
  [ $status -eq 0 ] && tail -n 1 "$out.log" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# directed run at 16 rows a slice and at the design's 12
bench_rows() {
  local status=0 rows
  for rows in 16 12; do
    ROWS=$rows bash tb/run.sh rows || status=1
    grep -hE '^rows: (ROWS|ID|FAIL|[0-9]+ of)' "build/bench/rows$rows/run.test=rows.log" 2>/dev/null
  done
  return $status
}

mkdir -p build/signoff

# the bench, its mutants and coverage run beside the flow
function_start=$SECONDS
signoff_run build/signoff/ci_tile signoff/gemv_tile.toml --only lock,design,bench,mutants,coverage -j 4 \
  >"$LOGS/lock-design-bench-mutants-coverage.log" 2>&1 &
function_job=$!

step model bash tests/run_model.sh
step factor-tables "$PYTHON" tools/gen_factor_tables.py --check
step fp32-units bash tests/fp/run.sh
step bench-rows bench_rows
step slice-place make THREADS="$THREADS" build/gemv_slice/4_place.odb
step front-synth make THREADS="$THREADS" build/gemv_front/1_synth.v
step tile-synth make THREADS="$THREADS" build/gemv_tile/1_synth.v
step early-slice signoff_run build/signoff/ci_slice_early signoff/gemv_slice.toml --early build/gemv_slice/4_place.odb -j "$THREADS"
step early-front signoff_run build/signoff/ci_front_early signoff/gemv_front.toml --early build/gemv_front/1_synth.v -j "$THREADS"
step early-tile signoff_run build/signoff/ci_tile_early signoff/gemv_tile.toml --early build/gemv_tile/1_synth.v -j "$THREADS"
step floorplan-check make THREADS="$THREADS" check-gemv_slice

wait $function_job
record lock-design-bench-mutants-coverage $? $((SECONDS - function_start))

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
