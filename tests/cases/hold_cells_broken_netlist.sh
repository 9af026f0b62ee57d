#!/usr/bin/env bash
# Lane netlists that the hold cell count cannot read
#
# Usage: tests/cases/hold_cells_broken_netlist.sh NETLIST OUT
# OUT/unparsed.v loses the name of its first hold cell, and OUT/truncated.v
# stops in the middle of its instances.
set -euo pipefail

netlist=$1
out=$2
mkdir -p "$out"
python3 - "$netlist" "$out" <<'PYTHON'
import re
import sys
source, out = sys.argv[1:]
lines = open(source).read().split("\n")

# Drop the first hold cell's name
for number, line in enumerate(lines):
    match = re.match(r"^ (HB[1-4]xp67_ASAP7_75t_\w+) (hold\d+) \(", line)
    if match:
        break
else:
    sys.exit(f"case: no hold cell in {source}")
unparsed = lines.copy()
unparsed[number] = line.replace(f" {match.group(2)} (", " (", 1)
open(f"{out}/unparsed.v", "w").write("\n".join(unparsed))
print(f"case: {match.group(2)} left without its name on line {number + 1} of {out}/unparsed.v")

# Cut the netlist at half its lines
half = len(lines) // 2
open(f"{out}/truncated.v", "w").write("\n".join(lines[:half]) + "\n")
print(f"case: {out}/truncated.v keeps {half} of {len(lines)} lines")
PYTHON
