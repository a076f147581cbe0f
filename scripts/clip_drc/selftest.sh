#!/usr/bin/env bash
# ============================================================================
# selftest.sh : the clip check on seams that keep the kit's spacing and on
#               seams that break it
# ============================================================================
#
# tests/cases/clip_drc/seam_case.py draws a block and a top wire that ends
# GAP um from the block's Metal2 filler; with "own" the block also breaks
# M2Fil.c inside itself. Expected:
#   0.6 um seam                          passes
#   0.3 um seam                          fails, one M2Fil.c marker
#   0.6 um seam, block's own fault       fails without --reference block
#   the same with --reference block      passes (the block's own marker)
#   0.3 um seam, block's own fault,
#     --reference block                  fails, one M2Fil.c marker (the seam)
#   a cell that the GDS lacks            fails

set -uo pipefail
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:?PYTHON_EXE must name the Python that holds the klayout module}
out=build/checks/clip_drc_selftest
rm -rf "$out"
mkdir -p "$out"

run() {
  local name=$1
  shift
  "$python" scripts/clip_drc/clip_drc.py --top case --band 8 --length 30 --jobs 3 \
    --out "$out/$name" "$@" >"$out/$name.log" 2>&1
  local status=$?
  echo "== $name: status $status"
  tail -n 5 "$out/$name.log"
  return $status
}

for case in "good 0.6" "bad 0.3" "good_own 0.6 own" "bad_own 0.3 own"; do
  set -- $case
  "$python" tests/cases/clip_drc/seam_case.py "$out/$1.gds" "${@:2}" || exit 1
done

failed=0
expect() {
  local wanted=$1 markers=$2 name=$3
  shift 3
  run "$name" "$@"
  local status=$?
  if [[ $status -ne $wanted ]]; then
    echo "clip_drc selftest: $name ended with status $status, not $wanted"
    failed=1
  elif [[ -n $markers ]] && ! grep -q "^clip_drc: M2Fil.c: $markers markers" "$out/$name.log"; then
    echo "clip_drc selftest: $name did not count $markers M2Fil.c markers"
    failed=1
  fi
}

expect 0 "" good --gds "$out/good.gds" --seams block
expect 1 1 bad --gds "$out/bad.gds" --seams block
expect 1 1 own --gds "$out/good_own.gds" --seams block
expect 0 "" own_reference --gds "$out/good_own.gds" --seams block --reference block
expect 1 1 bad_own_reference --gds "$out/bad_own.gds" --seams block --reference block
run absent --gds "$out/good.gds" --seams no_such_cell
[[ $? -ne 0 ]] || { echo "clip_drc selftest: a missing cell passed"; failed=1; }

if [[ $failed -eq 0 ]]; then
  echo "clip_drc selftest: PASS good seams pass, a 0.3 um seam fails on M2Fil.c with or without a reference cell, a reference cell's own marker is not counted, a missing cell fails"
else
  echo "clip_drc selftest: FAIL"
  exit 1
fi
