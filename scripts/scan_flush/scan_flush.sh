#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh : scan shift flush of a stitched netlist in Verilator
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."
here=scripts/scan_flush

fail() {
  echo "scan_flush: FAIL $*"
  exit 1
}

top=""
chains=""
lengths=""
out=build/checks/scan_flush
threads=2
holds=()
netlists=()
while [[ $# -gt 0 ]]; do
  case "$1" in
    --top)     top="$2"; shift 2 ;;
    --chains)  chains="$2"; shift 2 ;;
    --lengths) lengths="$2"; shift 2 ;;
    --hold)    holds+=(--hold "$2"); shift 2 ;;
    --out)     out="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    -*)        fail "unknown option $1" ;;
    *)         netlists+=("$1"); shift ;;
  esac
done
[[ -n "$top" && -n "$chains" && ${#netlists[@]} -gt 0 ]] \
  || fail "usage: scan_flush.sh --top MODULE --chains N [--lengths A,B] [--hold PORT=VALUE]... [--out DIR] NETLIST..."

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in yosys verilator python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
export TMPDIR=/tmp

libs=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
pad_lib=$libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
sram_libs=(
  "$libs/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
  "$libs/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib"
)
for file in "${netlists[@]}" "$cell_lib" "$pad_lib" "${sram_libs[@]}" "$here/clock_gates.v" "$here/latches.v" \
            "$here/scan_trace.py"; do
  [[ -f "$file" ]] || fail "missing file $file"
done

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/chains.rpt" "$out/scan_flush_tb.sv" "$out/trace.json"

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

read_netlists=""
for file in "${netlists[@]}"; do
  read_netlists+="read_verilog $file; "
done

yosys -q -l "$out/trace_yosys.log" -p "
  read_liberty -lib $cell_lib $pad_lib ${sram_libs[*]};
  $read_netlists
  hierarchy -check -top $top;
  flatten;
  write_json $out/trace.json" > /dev/null 2>&1 || fail "yosys could not read the netlists, see $out/trace_yosys.log"

python3 "$here/scan_trace.py" "$out/trace.json" --top "$top" --chains "$chains" \
  ${lengths:+--lengths "$lengths"} "${holds[@]}" \
  --report "$out/chains.rpt" --bench "$out/scan_flush_tb.sv" || exit 1

# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------

# Cells come from their Liberty functions. The clock gates carry only a
# state table there, so they take models of their own. The latches take
# their own as well, because the Liberty ones open in the same time step as
# the registers that capture on that edge and pass the new bit through.
latch_models=$(awk '/^module /{print $2}' "$here/latches.v" | tr '\n' ' ')
[[ -n "$latch_models" ]] || fail "no latch models in $here/latches.v"
yosys -q -l "$out/models_yosys.log" -p "
  read_liberty -ignore_miss_func $cell_lib;
  read_liberty -ignore_miss_func $pad_lib;
  read_verilog -overwrite $here/clock_gates.v;
  proc;
  delete $latch_models;
  write_verilog -noattr $out/cells.v;
  design -reset;
  read_liberty -lib ${sram_libs[*]};
  write_verilog -blackboxes $out/macros.v" > /dev/null 2>&1 || fail "yosys could not write the cell models, see $out/models_yosys.log"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

rm -rf "$out/obj"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module scan_flush_tb -Mdir "$out/obj" -o scan_flush_sim \
  "$out/scan_flush_tb.sv" "$out/cells.v" "$here/latches.v" "$out/macros.v" "${netlists[@]}" \
  > "$out/verilator.log" 2>&1 || fail "verilator stopped, see $out/verilator.log"

timeout 1800 "$out/obj/scan_flush_sim" > "$out/run.log" 2>&1
status=$?
grep -v '^- ' "$out/run.log"
[[ $status -eq 0 ]] || fail "simulation stopped with status $status, see $out/run.log"

grep -q '^scan_flush: FAIL' "$out/run.log" && exit 1
[[ $(grep -c '^scan_flush: PASS' "$out/run.log") -eq 1 ]] || fail "no verdict in $out/run.log"
exit 0
