#!/usr/bin/env bash
# ============================================================================
# selftest.sh : the clip check on a seam that keeps the kit's spacing and on
#               one that breaks it
# ============================================================================
#
# tests/cases/clip_drc/seam_case.py draws a block and a top wire that ends
# GAP um from the block's Metal2 filler. At 0.6 um the cut must pass; at
# 0.3 um it must fail on M2Fil.c. A cell that the GDS lacks must fail too.

set -uo pipefail
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:?PYTHON_EXE must name the Python that holds the klayout module}
out=build/checks/clip_drc_selftest
rm -rf "$out"
mkdir -p "$out"

run() {
  local name=$1
  shift
  "$python" scripts/clip_drc/clip_drc.py --top case --band 8 --length 30 --jobs 2 \
    --out "$out/$name" "$@" >"$out/$name.log" 2>&1
  local status=$?
  echo "== $name: status $status"
  tail -n 4 "$out/$name.log"
  return $status
}

"$python" tests/cases/clip_drc/seam_case.py "$out/good.gds" 0.6 || exit 1
"$python" tests/cases/clip_drc/seam_case.py "$out/bad.gds" 0.3 || exit 1

run good --gds "$out/good.gds" --seams block
good=$?
run bad --gds "$out/bad.gds" --seams block
bad=$?
run absent --gds "$out/good.gds" --seams no_such_cell
absent=$?

if [[ $good -eq 0 && $bad -eq 1 && $absent -ne 0 ]] && grep -q '^clip_drc: M2Fil.c: 1 markers' "$out/bad.log"; then
  echo "clip_drc selftest: PASS the 0.6 um seam passes, the 0.3 um seam fails on M2Fil.c, a missing cell fails"
else
  echo "clip_drc selftest: FAIL statuses $good (0.6 um), $bad (0.3 um), $absent (missing cell)"
  exit 1
fi
