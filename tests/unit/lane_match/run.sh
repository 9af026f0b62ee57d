#!/bin/bash
# Match path unit tests in Verilator at 16, 32 and 48 entries and in the four-state simulator at 32.
# Usage: run.sh [verilator|fourstate|all]   (default all)

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/lane_match
mode=${1:-all}
tests="classes window_edges long_section table_full hit_retire ambiguous desc_stall tick_wrap late_alloc random sustained jump_ahead jump_far jump_back jump_edge jump_same_key retire_full retire_rhythm"
failures=0
count=0

mkdir -p "$build"

# Take the four-state simulator's command from the tool settings
. "$root/tools/simulators.sh"

# Record one result from a log, with its figures; a missing PASS line is a failure
report() {
  local label=$1 log=$2 status=$3
  local figures
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  count=$((count + 1))
  if [ "$status" -eq 0 ] && grep -q "^PASS lane_match" "$log" && ! grep -q "^FAIL\|^ERROR" "$log"; then
    echo "PASS $label $figures"
  else
    echo "FAIL $label (log $log) $figures"
    failures=$((failures + 1))
  fi
}

if [ "$mode" = verilator ] || [ "$mode" = all ]; then
  for entries in 16 32 48; do
    echo "building Verilator model with $entries entries"
    if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-WIDTH \
         -GMATCH_ENTRIES=$entries -F "$here/files.f" --top-module tb_lane_match \
         --Mdir "$build/verilator_$entries" -o tb > "$build/verilator_$entries.log" 2>&1; then
      echo "FAIL build with $entries entries (log $build/verilator_$entries.log)"
      failures=$((failures + 1))
      continue
    fi
    for test in $tests; do
      seeds=1
      case $test in
        random|sustained) seeds="1 2 3" ;;
      esac
      for seed in $seeds; do
        log=$build/verilator_${entries}_${test}_${seed}.log
        timeout 600 "$build/verilator_$entries/tb" +TEST=$test +SEED=$seed > "$log" 2>&1
        report "verilator $entries entries $test seed $seed" "$log" $?
      done
    done
  done
fi

if [ "$mode" = fourstate ] || [ "$mode" = all ]; then
  for test in $tests; do
    log=$build/fourstate_32_${test}.log
    (cd "$here" && timeout 1200 $FOUR_STATE_SIM --timescale 1ns/1ps -f files.f --top tb_lane_match \
       --seed 1 --threads 2 +TEST=$test +SEED=1) > "$log" 2>&1
    report "four-state 32 entries $test seed 1" "$log" $?
  done
fi

echo "$((count - failures)) of $count passed"
[ "$failures" -eq 0 ]
