#!/usr/bin/env bash
# Lane constraints with core_clk at 650 ps
#
# Usage: tests/cases/flat_timing_short_period.sh OUT
# The routed lane was built for 813.8 ps, so setup then fails by far.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
mkdir -p "$(dirname "$out")"
python3 - "$root/constraints/due_lane.func.sdc" "$out" <<'PYTHON'
import sys
source, target = sys.argv[1:]
text = open(source).read()
old = "create_clock -name core_clk -period 813.8"
if text.count(old) != 1:
    sys.exit(f"case: {old!r} found {text.count(old)} times in {source}, not once")
open(target, "w").write(text.replace(old, "create_clock -name core_clk -period 650"))
print(f"case: core_clk set to 650 ps in {target}")
PYTHON
