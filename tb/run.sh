#!/usr/bin/env bash
# usage: [ROWS=N] tb/run.sh [test ...]   (default: every run listed in design.json)
# the hex cases hold 12 rows, so at another row count only +test=rows runs by default
set -euo pipefail
cd "$(dirname "$0")/.."

rows=${ROWS:-12}
if ! [[ "$rows" =~ ^[0-9]+$ ]]; then
  echo "ROWS must be a whole number, not '$rows'"
  exit 2
fi
out=build/bench/rows$rows
mkdir -p "$out"

read -r -a files < <(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# another row count takes a copy of the row count's package
if [ "$rows" -ne 12 ]; then
  sed "s/localparam int ROWS = [0-9]*;/localparam int ROWS = $rows;/" rtl/gemv_config.sv > "$out/gemv_config.sv"
  grep -q "ROWS = $rows;" "$out/gemv_config.sv" || { echo "no ROWS in rtl/gemv_config.sv"; exit 1; }
  files=("${files[@]/rtl\/gemv_config.sv/$out/gemv_config.sv}")
fi
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

if [ $# -eq 0 ] && [ "$rows" -ne 12 ]; then
  echo "ROWS=$rows: the hex cases hold 12 rows, so only +test=rows runs"
  runs=("+test=rows")
fi
if [ $# -gt 0 ]; then
  runs=()
  for test in "$@"; do
    runs+=("+test=$test")
  done
fi

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-initial unique --x-assign unique -O1 \
  +define+SLICE_PORT_CHECKS -GROWS="$rows" \
  --Mdir "$out/obj" --top-module gemv_tile_tb -o bench \
  sim/models/*.v "${files[@]}" tb/gemv_tile_tb.sv > "$out/build.log" 2>&1 || {
  grep -m 5 '%Error' "$out/build.log" || tail -n 20 "$out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
}

passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$out/run.$name.log"
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  figure=$(sed -n 's/^FIGURE //p' "$log" | tr '\n' ' ')
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-20s PASS  %6s s  %s\n' "$name" "${cpu:-?}" "$figure"
  else
    failed=$((failed + 1))
    printf '%-20s FAIL  %6s s  %s\n' "$name" "${cpu:-?}" "${verdict:-no verdict, see $log}"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
