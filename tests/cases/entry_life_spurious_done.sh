#!/usr/bin/env bash
# Entry life proof on a descriptor port that pops its queue on a done pulse with nothing waiting
# Usage: tests/cases/entry_life_spurious_done.sh OUT
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$1"
mkdir -p "$1"
out=$(cd "$1" && pwd)

# Drop the queue's empty test
sed 's/assign waiting_pop = done & (waiting_count != 3.d0);/assign waiting_pop = done;/' \
  "$root/rtl/lane/due_lane_desc_port.sv" > "$out/due_lane_desc_port.sv"
if cmp -s "$out/due_lane_desc_port.sv" "$root/rtl/lane/due_lane_desc_port.sv"; then
  echo "entry-life case: the fault was not applied" >&2
  exit 1
fi

# Point the job at the faulty copy
sed "s#^\.\./\.\./rtl/lane/due_lane_desc_port.sv#$out/due_lane_desc_port.sv#; s#^entry_life.sv#$root/tests/formal/entry_life.sv#; s#^\.\./\.\./rtl/#$root/rtl/#" \
  "$root/tests/formal/entry_life.sby" > "$out/entry_life.sby"
cd "$out"
sby -f -d run entry_life.sby
