#!/bin/bash
# The latency assertions must fire on a copy of the RTL that expects the round sum one edge late.
set -euo pipefail
cd "$(dirname "$0")/.."
copy=$(mktemp -d /tmp/assert_bad.XXXXXX)
trap 'rm -rf "$copy"' EXIT
cp -r designs rtl models tb tests scripts "$copy"/

# deliberate test bug: the round sum is expected 14 + M edges after EVAL
grep -q "6'(cmd_pairs) + 6'd13" "$copy/rtl/sct_top.sv" || { echo "assert self-test: latency check not found"; exit 1; }
sed -i "s/6'(cmd_pairs) + 6'd13/6'(cmd_pairs) + 6'd14/" "$copy/rtl/sct_top.sv"

if BENCH_RUNS=1 "$copy/scripts/bench_assert.sh" sct_top "$copy/build" > "$copy/result.log" 2>&1; then
  cat "$copy/result.log"
  echo "assert self-test FAILED: the benches passed with a wrong latency check"
  exit 1
fi
grep -m1 -i "assert" "$copy/result.log" || true
echo "assert self-test passed: the latency assertion fires on the broken copy"
