#!/usr/bin/env bash
# Flat timing at each corner and mode, one session each
#
# Usage: FLAT_RUN="LAYOUT TOOL COMMAND" checks/flat_timing.sh LEVEL
# FLAT_CORNERS, FLAT_MODES, FLAT_LANE_NETLIST, FLAT_LANE_SPEF,
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF (CORNER in a path stands for the corner),
# FLAT_SDC and FLAT_OUT replace the defaults.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=${1:-}
case $level in
  lane|top) ;;
  *) echo "usage: checks/flat_timing.sh lane|top" >&2; exit 2 ;;
esac
[ -n "${FLAT_RUN:-}" ] || { echo "flat timing: FAIL $level: FLAT_RUN names no layout tool"; exit 1; }
corners=${FLAT_CORNERS:-SS FF}
modes=${FLAT_MODES:-func shift}
out=${FLAT_OUT:-build/checks/flat_timing/$level}
lane_netlist=${FLAT_LANE_NETLIST:-build/lane/final/due_lane.v}
lane_spef=${FLAT_LANE_SPEF:-build/lane/final/due_lane_CORNER.spef}
top_netlist=${FLAT_TOP_NETLIST:-build/top/final/due_top.v}
top_spef=${FLAT_TOP_SPEF:-build/top/final/due_top_CORNER.spef}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
mkdir -p "$out"

# Time each corner and mode in a session of its own
# With several corners loaded, a generated clock's latency mixes them.
failed=0
sessions=0
for corner in $corners; do
  for mode in $modes; do
    log=$out/${corner}_$mode.log
    start=$SECONDS
    echo "flat: $level $corner $mode, log $log"
    FLAT_LEVEL=$level FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_OUT=$out \
      FLAT_LANE_NETLIST=$lane_netlist FLAT_LANE_SPEF=${lane_spef//CORNER/$corner} \
      FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=${top_spef//CORNER/$corner} FLAT_SDC=${FLAT_SDC:-} \
      timeout 3600 $FLAT_RUN checks/flat_timing.tcl > "$log" 2>&1
    status=$?
    sessions=$((sessions + 1))
    grep '^flat:' "$log"
    if [ $status -eq 124 ]; then
      echo "flat: FAIL $level $corner $mode: timed out after $((SECONDS - start)) s"
    elif ! grep -qE '^flat: (PASS|FAIL)' "$log"; then
      echo "flat: FAIL $level $corner $mode: ended with status $status and no verdict, see $log"
      tail -5 "$log"
    fi
    if [ $status -ne 0 ] || ! grep -q '^flat: PASS' "$log"; then
      failed=$((failed + 1))
    fi
    echo "flat: $level $corner $mode took $((SECONDS - start)) s"
  done
done

[ $sessions -gt 0 ] || { echo "flat timing: FAIL $level: no corner or mode named"; exit 1; }
if [ $failed -gt 0 ]; then
  echo "flat timing: FAIL $level: $failed of $sessions corner and mode sessions failed"
  exit 1
fi
echo "flat timing: PASS $level: setup and hold met at $corners in $modes"
