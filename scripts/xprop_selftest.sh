#!/bin/bash
# The four-state check must fail on a copy of the RTL whose lko_valid has lost its reset.
set -euo pipefail
cd "$(dirname "$0")/.."
copy=$(mktemp -d /tmp/xprop_bad.XXXXXX)
trap 'rm -rf "$copy"' EXIT
cp -r designs rtl models tb scripts "$copy"/

# deliberate test bug: the reset branch no longer clears lko_valid
python3 - "$copy/rtl/sct_top_link_out.sv" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
bad, count = re.subn(r"(if \(!rst_n\) begin\s*\n)(\s*lko_valid <= 1'b0;\n)", r"\1", text, count=1)
if count != 1:
    sys.exit("xprop self-test: the reset of lko_valid was not found")
open(path, "w").write(bad)
PY

if "$copy/scripts/xprop.sh" "$copy/build" > "$copy/result.log" 2>&1; then
  cat "$copy/result.log"
  echo "xprop self-test FAILED: the check passed on the broken copy"
  exit 1
fi
grep -m1 "unknown" "$copy/result.log" || true
echo "xprop self-test passed: the check fails on the broken copy"
