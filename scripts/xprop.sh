#!/bin/bash
# Four-state simulation of the top's RTL in Icarus: control outputs must be known after reset.
# Usage: scripts/xprop.sh [BUILD_DIR] [EXTRA_SOURCE...]
set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/xprop}
shift || true
mkdir -p "$out"

sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/sct_top.json"))["files"]))')
iverilog -g2012 -o "$out/xprop.vvp" -s sct_top_xprop_tb "$@" $sources models/fakeram_256x64.sv tb/xprop/sct_top_xprop_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "XPROP FAIL: compile"; exit 1; }
timeout 600 vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log" | tail -8
grep -q '^XPROP PASS$' "$out/sim.log"
