#!/bin/bash
# Runs a level's bench with the RTL's assertions enabled (signoff's bench builds without them).
# Usage: scripts/bench_assert.sh LEVEL OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/.."
level=$1
out=$2
mkdir -p "$out"

read -r top sources plusargs < <(python3 - "designs/$level.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"], ",".join(design["files"] + bench["files"]), "|".join(bench["plusargs"]))
PY
)

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
  -j 4 --Mdir "$out/obj" -o bench -Irtl ${sources//,/ } > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "ASSERT FAIL: $level bench does not build"; exit 1; }

failed=0
IFS='|' read -r -a runs <<< "$plusargs"
runs=("${runs[@]:0:${BENCH_RUNS:-${#runs[@]}}}")
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_')
  # shellcheck disable=SC2086
  if timeout 300 "$out/obj/bench" $run +period_ns=1.0 > "$out/$name.log" 2>&1 \
     && grep -q '^BENCH PASS$' "$out/$name.log" \
     && ! grep -qiE 'assertion failed|%Error|BENCH FAIL' "$out/$name.log"; then
    echo "pass  $level $run"
  else
    echo "FAIL  $level $run (see $out/$name.log)"
    grep -iE -m3 'assertion|%Error|BENCH FAIL' "$out/$name.log" || true
    failed=1
  fi
done
[ $failed = 0 ] && echo "ASSERT PASS: $level" || { echo "ASSERT FAIL: $level"; exit 1; }
