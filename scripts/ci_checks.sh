#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh : continuous integration steps and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
jobs=${CI_JOBS:-8}
tile_db=build/tile/results/ihp-sg13g2/fce_tile/base/3_5_place_dp.odb
top_netlist=build/top/results/ihp-sg13g2/fce_top/base/1_2_yosys.v
passed=0
failed=0
failures=()

# Each step logs to build/ci/NAME.log and counts once
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s)"
    tail -n 20 "build/ci/$name.log"
  fi
}

# A verdict of FAIL or ERROR, or none, counts as a failure
signoff_step() {
  local log=$1
  shift
  signoff "$@" | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return "$status"
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

# The tile flow holds six cores of its own, so it runs beside the function
# checks and is counted once they are done.
make tile-ci TILE_CI_WORK="$PWD/build/tile" >build/ci/tile_flow.log 2>&1 &
flow_pid=$!
flow_start=$SECONDS

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

step model_test python3 -m model.test_model
step tile_function signoff_step build/ci/tile_function.verdict \
  run signoff/fce_tile.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out build/ci/signoff_tile_function
step top_function signoff_step build/ci/top_function.verdict \
  run signoff/fce_top.toml --only lock,design,bench,mutants,coverage -j "$jobs" --out build/ci/signoff_top_function
step reset_xcheck scripts/xcheck/xcheck.sh --out build/ci/xcheck
step slope_term_proof scripts/mutant_proof/slope_term.sh
step flat_timing_selftest bash scripts/flat_timing/selftest.sh
step seam_drc_selftest bash scripts/clip_drc/selftest.sh

# ----------------------------------------------------------------------------
# Tile flow through global placement
# ----------------------------------------------------------------------------

if wait "$flow_pid"; then
  passed=$((passed + 1))
  echo "ci: PASS tile_flow ($((SECONDS - flow_start)) s, beside the function checks)"
else
  failed=$((failed + 1))
  failures+=("tile_flow")
  echo "ci: FAIL tile_flow ($((SECONDS - flow_start)) s)"
  tail -n 20 build/ci/tile_flow.log
fi
step tile_floorplan_targets python3 scripts/check_floorplan.py --db "$tile_db"
step tile_early signoff_step build/ci/tile_early.verdict \
  run signoff/fce_tile.toml --early "$tile_db" --out build/ci/signoff_tile_early

# ----------------------------------------------------------------------------
# Top synthesis on the views of the placed tile, early constraints
# ----------------------------------------------------------------------------

step tile_views env TILE_ABSTRACT_SOURCE=3_5_place_dp make tile-abstract
step top_synth make top-synth
step top_early signoff_step build/ci/top_early.verdict \
  run signoff/fce_top.toml --early "$top_netlist" --out build/ci/signoff_top_early

[ "$failed" -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "ci: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
