#!/usr/bin/env bash
# Lane netlist with one chain flop on the falling edge
#
# Usage: tests/cases/scan_falling_flop.sh NETLIST OUT
# The flop then takes its neighbour's bit half a cycle early, so its chain
# shifts through one cycle fewer than it has flops.
set -euo pipefail

netlist=$1
out=$2
flop='\u_control.lane_active$_DFF_P_ '
mkdir -p "$(dirname "$out")"
python3 - "$netlist" "$out" "$flop" <<'PYTHON'
import sys
source, target, flop = sys.argv[1:]
text = open(source).read()
old = f"SDFHx1_ASAP7_75t_R {flop}"
if text.count(old) != 1:
    sys.exit(f"case: {old!r} found {text.count(old)} times in {source}, not once")
open(target, "w").write(text.replace(old, f"SDFLx1_ASAP7_75t_R {flop}"))
print(f"case: {flop.strip()} made a falling-edge flop in {target}")
PYTHON
