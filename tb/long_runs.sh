#!/usr/bin/env bash
# ============================================================================
# long_runs.sh : testbench runs too long for the CI list
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/long_runs
runs=("k_saturation +seed=13")
limit_s=120

while [ $# -gt 0 ]; do
  case $1 in
    --out)     out=$2; shift 2 ;;
    --run)     runs=("$2"); shift 2 ;;
    --limit)   limit_s=$2; shift 2 ;;
    *)         echo "long_runs: unknown argument $1"; exit 2 ;;
  esac
done

die() {
  echo "long_runs: FAIL $*"
  exit 1
}

for tool in signoff python3 timeout; do
  command -v "$tool" >/dev/null || die "$tool not found"
done
mkdir -p "$out" || die "cannot create $out"
for run in "${runs[@]}"; do
  for kind in prog stim exp; do
    [ -s "tests/cases/${run%% *}.$kind.hex" ] || die "tests/cases/${run%% *}.$kind.hex missing"
  done
done

# ----------------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------------

# The sign-off bench check builds the bench and runs the CI list with it; its
# binary then serves the long runs with the same sources and options.
signoff run signoff/fce_top.toml --only design,bench --out "$out/bench" >"$out/bench.log" 2>&1
status=$?
tail -n 1 "$out/bench.log"
[ "$status" -eq 0 ] || die "bench build and CI runs, exit $status (see $out/bench.log)"
grep -q '^SIGNOFF PARTIAL' "$out/bench.log" || die "no verdict in $out/bench.log"
bench=$out/bench/bench/obj/bench
[ -x "$bench" ] || die "no bench binary at $bench"

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || die "no core period in design.json"

# ----------------------------------------------------------------------------
# Long runs
# ----------------------------------------------------------------------------

failed=0
for run in "${runs[@]}"; do
  name=${run// /,}
  name=${name//+/}
  log=$out/$name.log
  start=$SECONDS
  timeout "$limit_s" "$bench" +test=$run +period_ns="$period" >"$log" 2>&1
  status=$?
  took=$((SECONDS - start))

  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "long_runs: FAIL $name, time-out after $limit_s s"
    failed=1
  elif [ "$status" -ne 0 ]; then
    echo "long_runs: FAIL $name, exit $status after $took s"
    failed=1
  elif grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log" || [ "$verdict" != "BENCH PASS" ]; then
    echo "long_runs: FAIL $name after $took s: $(grep -m 1 -E '^BENCH FAIL|%Error|Assertion failed' "$log")"
    failed=1
  else
    echo "long_runs: PASS $name ($took s, $(grep -m 1 'output words checked' "$log" | sed 's/^fce_tb: //'))"
  fi
done

[ "$failed" -eq 0 ]
