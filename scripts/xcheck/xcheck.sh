#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state reset check of fce_top in Icarus
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

out=build/checks/xcheck
replacements=()
traffic=0
netlists=()
while [[ $# -gt 0 ]]; do
  case "$1" in
    --out)     out="$2"; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --traffic) traffic=1; shift ;;
    -*)        fail "unknown option $1, usage: xcheck.sh [--out DIR] [--traffic] [--replace FILE]... [NETLIST...]" ;;
    *)         netlists+=("$1"); shift ;;
  esac
done

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null      || fail "vvp not found"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[[ -n "$version" && "$version" -ge 12 ]] || fail "Icarus Verilog 12 or later needed, found '${version:-none}'"
[[ -n "${PDK_ROOT:-}" && -n "${FLOW_HOME:-}" ]] || fail "PDK_ROOT and FLOW_HOME must be set"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
  "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
)

defines=(-DFUNCTIONAL)
[[ $traffic -eq 1 ]] && defines+=(-DTRAFFIC)
if [[ ${#netlists[@]} -eq 0 ]]; then
  mapfile -t design < <(python3 - <<'EOF'
import json
files = []
for path in ("design.json", "designs/fce_tile.json"):
    for name in json.load(open(path))["files"]:
        if name not in files:
            files.append(name)
print("\n".join(files))
EOF
  ) || fail "design file lists do not read"
  [[ ${#design[@]} -gt 0 ]] || fail "design file lists are empty"
else
  design=("${netlists[@]}")
  defines+=(-DNETLIST)
fi

for replacement in "${replacements[@]}"; do
  [[ -f "$replacement" ]] || fail "missing file $replacement"
  found=0
  for index in "${!design[@]}"; do
    if [[ "$(basename "${design[$index]}")" == "$(basename "$replacement")" ]]; then
      design[$index]="$replacement"
      found=1
    fi
  done
  [[ $found -eq 1 ]] || fail "no design file named $(basename "$replacement")"
done

for file in "${design[@]}" "${models[@]}" scripts/xcheck/xcheck_tb.sv; do
  [[ -f "$file" ]] || fail "missing file $file"
done
mkdir -p "$out" || fail "cannot create $out"

# The kit's register models change Q in the same time step as their clock,
# so behind a clock tree a register would take its neighbour's new value.
# Netlists therefore run on a copy whose registers and latches drive Q and
# Q_N 100 ps late. Clock gates keep zero delay.
if [[ ${#netlists[@]} -gt 0 ]]; then
  cells=${models[-1]}
  python3 - "$cells" "$out/sg13g2_stdcell_q_delay.v" <<'EOF' || fail "cell model copy failed"
import re
import sys

count = 0

def delay(match):
    global count
    body, number = re.subn(r"\bbuf \((Q|Q_N),", r"buf #0.1 (\1,", match.group(0))
    count += number
    return body

text = open(sys.argv[1]).read()
text = re.sub(r"module sg13g2_(s?df|dl[hl])\w*.*?endmodule", delay, text, flags=re.S)
if count == 0:
    sys.exit("no register outputs found")
open(sys.argv[2], "w").write(text)
EOF
  models[-1]="$out/sg13g2_stdcell_q_delay.v"
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

printf '%s\n' "${design[@]}" "${models[@]}" > "$out/files.txt"

iverilog -g2012 "${defines[@]}" -s xcheck_tb -o "$out/xcheck.vvp" \
  scripts/xcheck/xcheck_tb.sv "${design[@]}" "${models[@]}" > "$out/compile.log" 2>&1
status=$?
grep -v -e 'sorry: constant selects' -e 'sorry: ifnone with an edge-sensitive path' "$out/compile.log"
[[ $status -eq 0 ]] || fail "iverilog stopped with status $status, see $out/compile.log"

timeout 1800 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[[ $status -eq 0 ]] || fail "vvp stopped with status $status, see $out/run.log"

# A run passes only with one PASS line and no FAIL line
grep -q '^xcheck: FAIL' "$out/run.log" && exit 1
[[ $(grep -c '^xcheck: PASS' "$out/run.log") -eq 1 ]] || fail "no verdict in $out/run.log"
exit 0
