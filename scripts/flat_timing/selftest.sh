#!/usr/bin/env bash
# ============================================================================
# selftest.sh : flat timing targets on a small chip and faults
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

out=build/checks/flat_timing_selftest
cases=tests/cases/targets
mkdir -p "$out"

# Puts a chain of delay cells in front of one pin of one instance
delay_pin() {
  python3 - "$@" <<'EOF'
import re, sys
source, target, instance, pin, stages = sys.argv[1:6]
lines = open(source).read().splitlines(keepends=True)
found = [index for index, line in enumerate(lines) if f" {instance}  (" in line or f" {instance} (" in line]
if len(found) != 1:
    sys.exit(f"delay_pin: {instance} found {len(found)} times in {source}")
line = lines[found[0]]
match = re.search(rf"\.{pin}\(([^)]+)\)", line)
if not match:
    sys.exit(f"delay_pin: {instance} has no pin {pin}")
chain = [f"fault_{pin}_{stage}" for stage in range(int(stages))]
cells = [f"  wire {', '.join(chain)};\n"]
for stage, name in enumerate(chain):
    driver = match.group(1) if stage == 0 else chain[stage - 1]
    cells.append(f"  sg13g2_dlygate4sd3_1 fault_cell_{stage} (.A({driver}), .X({name}));\n")
lines[found[0]] = "".join(cells) + line.replace(match.group(0), f".{pin}({chain[-1]})")
open(target, "w").write("".join(lines))
EOF
}

# Routes the first resistor of divider_next through a diode pin, as the
# extractor does where an antenna diode sits on a wire
splice_diode() {
  python3 - "$@" <<'EOF'
import sys
source, target, cell = sys.argv[1:4]
lines = open(source).read().splitlines(keepends=True)
starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET divider_next ")]
if len(starts) != 1:
    sys.exit(f"splice_diode: net divider_next found {len(starts)} times in {source}")
connections = lines.index("*CONN\n", starts[0])
resistors = lines.index("*RES\n", starts[0])
node_a, node_b, value = lines[resistors + 1].split()[1:4]
half = float(value) / 2
lines[resistors + 1] = f"1 {node_a} ANTENNA_9:A {half}\n"
lines.insert(resistors + 2, f"2 ANTENNA_9:A {node_b} {half}\n")
end = lines.index("*END\n", resistors)
for number, index in enumerate(range(resistors + 1, end), start=1):
    lines[index] = f"{number} " + lines[index].split(" ", 1)[1]
lines.insert(connections + 1, f"*I ANTENNA_9:A I *D {cell}\n")
open(target, "w").write("".join(lines))
EOF
}

# ----------------------------------------------------------------------------
# Small chip and faulty copies
# ----------------------------------------------------------------------------

python3 $cases/mini_chip.py "$out" || exit 1
top=$out/mini_top.v
tile=$out/mini_tile.v

delay_pin $top "$out/late_root.v"    '\u_clock.u_root'                      A   12 || exit 1
delay_pin $top "$out/late_tile.v"    '\u_clock.u_tile3_drive'               A   2  || exit 1
delay_pin $top "$out/late_rx_root.v" '\u_rx1.u_clk_drive'                   A   6  || exit 1
delay_pin $top "$out/late_rx_fall.v" '\u_rx0.u_clk_invert'                  A   2  || exit 1
delay_pin $top "$out/late_tx_bit.v"  '\gen_pad_tx1_data[2].u_pad_tx1_data'  c2p 2  || exit 1
delay_pin $tile "$out/late_register.v" '\u_out.valid$_DFF_PN0_'             CLK 4  || exit 1

# Lane 0 data and frame pads drive no register, so the lane has no capture
# registers to measure
sed -e '/u_rx0\.\(rise\|fall\)_\(data\|frame\)/s/\.D(rx0_[a-z_]*core[^)]*)/.D(tick)/' $top > "$out/no_capture.v"
if cmp -s $top "$out/no_capture.v"; then
  echo "flat_timing selftest: FAIL no capture register found in $top"
  exit 1
fi

# ----------------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------------

# Placed copies of both levels give netlists and parasitics, the way
# unrouted databases are timed. Unused outputs are left without parasitics
# and must not count, while a loaded net without them must stop the run.
for level in tile top; do
  MINI_LEVEL=$level MINI_OUT="$out/$level.odb" MINI_NETLISTS="$out" MINI_CHANNEL=40 MINI_FILL=0 \
    MINI_CORE="$([[ $level == tile ]] && echo 820 117.18 || echo 680 705.6)" \
    openroad -exit -no_splash -threads 1 $cases/make_db.tcl > "$out/$level.db.log" 2>&1 \
    && TARGETS_DB="$out/$level.odb" TARGETS_OUT="$out/placed_$level" \
    openroad -exit -no_splash -threads 1 scripts/targets/estimate.tcl > "$out/$level.estimate.log" 2>&1
  if [[ $? -ne 0 || ! -s "$out/placed_$level.spef" ]]; then
    echo "flat_timing selftest: FAIL placed $level, see $out/$level.db.log and $out/$level.estimate.log"
    exit 1
  fi
done
awk '/^\*D_NET rx0_clk_tree /{skip=1} !skip{print} skip && /^\*END/{skip=0}' \
  "$out/placed_top.spef" > "$out/placed_top_cut.spef"
if cmp -s "$out/placed_top.spef" "$out/placed_top_cut.spef"; then
  echo "flat_timing selftest: FAIL no net rx0_clk_tree in $out/placed_top.spef"
  exit 1
fi

# Copies with heavier and lighter wires stand in for the slow and fast
# extractions, so that a session that reads the other corner's file shows in
# its figures as well as in its log
for level in top tile; do
  for corner_unit in slow:2 fast:0.5; do
    sed "s/^\*C_UNIT 1 PF\$/*C_UNIT ${corner_unit#*:} PF/" "$out/placed_$level.spef" \
      > "$out/placed_${level}_${corner_unit%:*}.spef"
    if cmp -s "$out/placed_$level.spef" "$out/placed_${level}_${corner_unit%:*}.spef"; then
      echo "flat_timing selftest: FAIL no capacitance unit in $out/placed_$level.spef"
      exit 1
    fi
  done
done

# A diode on a wire is added to the network, and a cell that is no diode
# is not
splice_diode "$out/placed_top.spef" "$out/placed_top_diode.spef" sg13g2_antennanp || exit 1
splice_diode "$out/placed_top.spef" "$out/placed_top_stray.spef" sg13g2_decap_4   || exit 1

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each case is name, expected status, arguments and the text that the run
# must print. The placed copy misses the skew and the transmit spread,
# since its cells stand in one row far from the pads and tile pins, so it is
# expected to fail on targets alone.
# Variables stay on one line each, since the case table is read by lines.
placed="--modes func --top $out/placed_top.v --tile $out/placed_tile.v"
estimate="--top-spef slow=$out/placed_top.spef --top-spef fast=$out/placed_top.spef"
estimate+=" --tile-spef slow=$out/placed_tile.spef --tile-spef fast=$out/placed_tile.spef"
parasitics="--estimated $estimate"
per_corner="--top-spef slow=$out/placed_top_slow.spef --top-spef fast=$out/placed_top_fast.spef"
per_corner+=" --tile-spef slow=$out/placed_tile_slow.spef --tile-spef fast=$out/placed_tile_fast.spef"
estimated_tile="--estimated --tile-spef slow=$out/placed_tile.spef --tile-spef fast=$out/placed_tile.spef"
failed=0
while IFS='|' read -r name expected arguments says; do
  name=${name// /}
  expected=${expected// /}
  says=$(echo "$says" | sed 's/^ *//; s/ *$//')
  echo "== $name"
  log="$out/$name.log"
  rm -rf "$out/$name"
  # shellcheck disable=SC2086
  python3 scripts/flat_timing/flat_timing.py --threads 1 --out "$out/$name" $arguments > "$log" 2>&1
  status=$?
  grep -E "FAIL|^targets_|^FLAT TIMING" "$log"
  if [[ $status -ne $expected ]]; then
    echo "flat_timing selftest: $name ended with status $status against the expected $expected"
    failed=1
  elif ! grep -rqF -- "$says" "$log" "$out/$name"; then
    echo "flat_timing selftest: $name does not print '$says'"
    failed=1
  fi
done <<EOF
good         | 0 | --no-parasitics --top $top --tile $tile                  | FLAT TIMING PASS
good_clear   | 0 | --no-parasitics --clear-arcs --top $top --tile $tile     | Paths through asynchronous clears
late_root    | 1 | --no-parasitics --top $out/late_root.v --tile $tile     | targets_core_clk_insertion
late_tile    | 1 | --no-parasitics --top $out/late_tile.v --tile $tile     | targets_core_clk_skew
late_rx_root | 1 | --no-parasitics --top $out/late_rx_root.v --tile $tile  | targets_rx_insertion
late_rx_fall | 1 | --no-parasitics --top $out/late_rx_fall.v --tile $tile  | targets_rx_spread
late_tx_bit  | 1 | --no-parasitics --top $out/late_tx_bit.v --tile $tile   | targets_tx_spread
late_register | 1 | --no-parasitics --top $top --tile $out/late_register.v | targets_tile_spread
no_capture   | 2 | --no-parasitics --top $out/no_capture.v --tile $tile   | no rx0_capture clock pins
missing      | 2 | --no-parasitics --top $out/missing.v --tile $tile      | missing file
slow_only    | 2 | --no-parasitics --corners slow --top $top --tile $tile  | not measured without a func session
placed       | 1 | $placed $parasitics | unannotated drivers 0 loaded 0 partial
placed_corners | 1 | $placed $per_corner | tile parasitics fast $PWD/$out/placed_tile_fast.spef
placed_cut   | 2 | $placed $estimated_tile --top-spef slow=$out/placed_top_cut.spef --top-spef fast=$out/placed_top_cut.spef | drivers with loads lack parasitics
placed_diode | 1 | $placed $estimated_tile --top-spef slow=$out/placed_top_diode.spef --top-spef fast=$out/placed_top_diode.spef | top antenna diodes 1 in the SPEF 1 added
placed_stray | 2 | $placed $estimated_tile --top-spef slow=$out/placed_top_stray.spef --top-spef fast=$out/placed_top_stray.spef | instance ANTENNA_9:A not found
one_spef     | 2 | $placed $estimate | given for both corners
bare_spef    | 2 | $placed --top-spef $out/placed_top.spef --tile-spef $out/placed_tile.spef | names no corner
no_fast_spef | 2 | $placed --top-spef slow=$out/placed_top_slow.spef --tile-spef slow=$out/placed_tile_slow.spef --tile-spef fast=$out/placed_tile_fast.spef | no top SPEF for the fast corner
missing_fast_spef | 2 | $placed --top-spef slow=$out/placed_top_slow.spef --top-spef fast=$out/placed_top_missing.spef --tile-spef slow=$out/placed_tile_slow.spef --tile-spef fast=$out/placed_tile_fast.spef | missing file $PWD/$out/placed_top_missing.spef
EOF

# Each session of the per-corner run reads its own corner's files of both
# levels, and their capacitance moves the tile insertion away from the
# estimate's, up at slow and down at fast
echo "== placed_corners sessions"
python3 - "$out" <<'CHECK' || failed=1
import json, os, sys
sys.path.insert(0, "scripts/flat_timing")
import flat_timing
out = sys.argv[1]
estimate = {row["corner"]: row for row in json.load(open(f"{out}/placed/summary.json"))["sessions"]}
summary = json.load(open(f"{out}/placed_corners/summary.json"))
problems = []
for row in summary["sessions"]:
    corner = row["corner"]
    other = "fast" if corner == "slow" else "slow"
    log = open(f"{out}/placed_corners/func_{corner}.log").read()
    for level in ("top", "tile"):
        wanted = os.path.abspath(f"{out}/placed_{level}_{corner}.spef")
        if summary["spef"][level][corner] != wanted:
            problems.append(f"{level} {corner} summary names {summary['spef'][level][corner]}")
        if f"flat_timing: {level} parasitics {corner} {wanted}\n" not in log:
            problems.append(f"func_{corner}.log does not read {wanted}")
        if f"placed_{level}_{other}.spef" in log:
            problems.append(f"func_{corner}.log names the {other} {level} file")
    if (row["tile_max"] > estimate[corner]["tile_max"]) != (corner == "slow"):
        problems.append(f"tile insertion at {corner} {row['tile_max']:.3f} against the estimate's "
                        f"{estimate[corner]['tile_max']:.3f}")
    print(f"{corner}: top {summary['spef']['top'][corner]}, tile {summary['spef']['tile'][corner]}, "
          f"tile insertion {row['tile_max']:.3f} ns against {estimate[corner]['tile_max']:.3f} estimated")

# A log that names the other corner's file is refused
spefs = {level: {corner: os.path.abspath(f"{out}/placed_{level}_{corner}.spef") for corner in ("slow", "fast")}
         for level in ("top", "tile")}
swapped = f"{out}/placed_corners/func_slow_swapped.log"
with open(swapped, "w") as handle:
    handle.write(open(f"{out}/placed_corners/func_slow.log").read().replace("_slow.spef", "_fast.spef"))
try:
    flat_timing.parse_session(swapped, "annotated", "func", "slow", spefs)
    problems.append(f"{swapped} was accepted")
except flat_timing.CheckError as error:
    print(f"swapped log refused: {error}")
if problems:
    sys.exit("flat_timing selftest: placed_corners " + "; ".join(problems))
CHECK

# A run without sta on the path must fail as well
echo "== no_tool"
mkdir -p "$out/bin"
ln -sf "$(python3 -c 'import sys; print(sys.executable)')" "$out/bin/python3"
PATH="$out/bin" python3 scripts/flat_timing/flat_timing.py --no-parasitics --out "$out/no_tool" --top $top --tile $tile > "$out/no_tool.log" 2>&1
status=$?
cat "$out/no_tool.log"
if [[ $status -ne 2 ]] || ! grep -q "sta not found" "$out/no_tool.log"; then
  echo "flat_timing selftest: no_tool ended with status $status against the expected 2"
  failed=1
fi

if [[ $failed -eq 0 ]]; then
  echo "flat_timing selftest: PASS the small chip meets every target and each fault fails"
else
  echo "flat_timing selftest: FAIL"
  exit 1
fi
