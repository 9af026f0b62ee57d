#!/usr/bin/env bash
# Host interface whose write response flag loses its reset
#
# Usage: tests/cases/fourstate_lost_reset.sh OUT
# s_axil_bvalid then stays unknown after every reset.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
mkdir -p "$(dirname "$out")"
python3 - "$root/rtl/top/due_top_host.sv" "$out" <<'PYTHON'
import sys
source, target = sys.argv[1:]
lines = open(source).read().split("\n")
line = "      bvalid_reg <= 1'b0;"
if line not in lines:
    sys.exit(f"case: no line {line.strip()!r} in {source}")
lines.remove(line)
open(target, "w").write("\n".join(lines))
print(f"case: the reset of bvalid_reg taken out in {target}")
PYTHON
