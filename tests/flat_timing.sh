#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: $0 [--placed] [--ideal] [--netlist LEVEL=FILE]... [--tile RUN] [--work DIR] [--corner CORNER]... [--views DIR]"
work=build/flat
placed=0
clocks=propagated
netlists=()
corners=()
views=""
tile=""
while [ $# -gt 0 ]; do
  case $1 in
    --placed) placed=1 ;;
    --ideal) clocks=ideal ;;
    --netlist) netlists+=("${2/=/ }"); shift ;;
    --tile) tile=$2; shift ;;
    --work) work=$2; shift ;;
    --corner) corners+=("$2"); shift ;;
    --views) views=$2; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift
done
mkdir -p "$work"

# placed netlists for a trial
# Taps and fill have no Liberty view, so every master without a signal pin is left out.
if [ $placed -eq 1 ]; then
  cat > "$work/export.tcl" <<'EOF'
read_db $::env(DATABASE)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
EOF
  for level in gemv_tile gemv_slice gemv_front; do
    [[ " ${netlists[*]} " == *" $level "* ]] && continue
    DATABASE=build/$level/4_place.odb NETLIST=$work/$level.v \
      openroad -no_splash -exit "$work/export.tcl" > "$work/export_$level.log" 2>&1 \
      || { echo "FAIL  export $level: see $work/export_$level.log"; echo "0 passed, 1 failed"; exit 1; }
    netlists=("$level $work/$level.v" "${netlists[@]}")
  done
fi

# modes as the tile's sign-off configuration lists them
modes=$(python3 -c '
import sys, tomllib
for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]:
    print(mode["name"], *mode["sdc"])' signoff/gemv_tile.toml) || { echo "0 passed, 1 failed"; exit 1; }

# one session for each mode and corner, side by side
# The views are held to the main mode, the first that the configuration lists.
[ ${#corners[@]} -eq 0 ] && corners=(SS FF)
main=${modes%%[[:space:]]*}
sessions=()
for corner in "${corners[@]}"; do
  while read -r mode sdc; do
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$sdc FLAT_CLOCKS=$clocks FLAT_WORK=$work \
      FLAT_VIEWS=$([ "$mode" = "$main" ] && echo "$views") FLAT_TILE_RUN=$tile \
      FLAT_NETLISTS="${netlists[*]}" sta -no_splash -exit tests/flat_timing.tcl > "$work/$mode.$corner.log" 2>&1 &
    sessions+=("$mode.$corner")
  done <<< "$modes"
done
wait

passed=0
failed=0
for session in "${sessions[@]}"; do
  log=$work/$session.log
  echo "$session"
  grep -E '^(pass|FAIL|note|info) ' "$log"
  if [[ $(tail -n 1 "$log") =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    passed=$((passed + BASH_REMATCH[1]))
    failed=$((failed + BASH_REMATCH[2]))
  else
    echo "FAIL  session $session: did not finish, see $log"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
