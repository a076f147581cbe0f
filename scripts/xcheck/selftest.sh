#!/usr/bin/env bash
# ============================================================================
# selftest.sh : reset check on the RTL and on a reset-less copy
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/checks/xcheck_selftest
mkdir -p "$out"

# The forwarded clock divider loses its reset, so tx0_clk and tx1_clk stay
# unknown after the release
sed '/^      divider <= 1.b0;$/d' rtl/top/fce_tx.sv > "$out/fce_tx.sv"
if cmp -s rtl/top/fce_tx.sv "$out/fce_tx.sv"; then
  echo "xcheck selftest: FAIL the divider reset was not found in rtl/top/fce_tx.sv"
  exit 1
fi

echo "== RTL"
scripts/xcheck/xcheck.sh --out "$out/rtl"
good=$?
echo "== divider without reset"
scripts/xcheck/xcheck.sh --out "$out/no_reset" --replace "$out/fce_tx.sv"
bad=$?

if [[ $good -eq 0 && $bad -ne 0 ]]; then
  echo "xcheck selftest: PASS the RTL passes and the copy without reset fails"
else
  echo "xcheck selftest: FAIL statuses $good (RTL) and $bad (copy without reset)"
  exit 1
fi
