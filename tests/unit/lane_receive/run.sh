#!/usr/bin/env bash
# Receive path unit tests
# Usage: run.sh [TEST...]

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/lane_receive
threads=2

if [[ -f $root/tools/simulators.sh ]]; then
  source "$root/tools/simulators.sh"
fi

# Each test: name, bench list, top module, plusargs, seeds
tests=(
  "fifo_traffic     rx_fifo      tb_rx_fifo      +test=traffic      1 2 3 4 5 6"
  "fifo_rx_reset    rx_fifo      tb_rx_fifo      +test=rx_reset     1 2 3 4 5 6"
  "fifo_core_reset  rx_fifo      tb_rx_fifo      +test=core_reset   1 2 3 4 5 6"
  "fifo_both_resets rx_fifo      tb_rx_fifo      +test=both_resets  1 2 3 4 5 6"
  "fifo_scan_mode   rx_fifo      tb_rx_fifo      +test=scan_mode    1 2"
  "decompressor     decompressor tb_decompressor +test=random       1 2 3"
  "directed         receive      tb_receive      +test=directed     1 2 3"
  "random           receive      tb_receive      +test=random       1 2 3 4 5 6 7 8"
  "back_to_back     receive      tb_receive      +test=back_to_back 1 2 3"
  "capture          receive      tb_receive      +test=capture      1 2 3 4"
  "inactive         receive      tb_receive      +test=inactive     1 2 3"
  "rx_reset         receive      tb_receive      +test=rx_reset     1 2 3 4"
  "core_reset       receive      tb_receive      +test=core_reset   1 2 3 4"
  "capacity         receive      tb_receive      +test=capacity     1"
)

selected=("$@")
failures=0
passes=0
built=()

report() {
  local label=$1 log=$2 status=$3
  if [[ $status -eq 0 ]] && grep -q "^PASS " "$log" && ! grep -q -E "^(FAIL|ERROR)" "$log"; then
    echo "PASS $label $(grep '^FIGURE' "$log" | tr '\n' ' ')"
    passes=$((passes + 1))
  else
    echo "FAIL $label (see $log)"
    failures=$((failures + 1))
  fi
}

for entry in "${tests[@]}"; do
  read -r name list top plusargs seeds <<< "$entry"
  if [[ ${#selected[@]} -gt 0 && ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  mkdir -p "$build/$list"

  # Build each bench once in Verilator
  if [[ ! " ${built[*]} " =~ " $list " ]]; then
    echo "building $list in Verilator"
    if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique \
        -F "$here/$list.f" --top-module "$top" -Mdir "$build/$list/obj" \
        > "$build/$list/build.log" 2>&1; then
      echo "FAIL $list build (see $build/$list/build.log)"
      failures=$((failures + 1))
      continue
    fi
    built+=("$list")
  fi

  for seed in $seeds; do
    log=$build/$list/${name}_verilator_$seed.log
    echo "running $name seed $seed in Verilator"
    # Start from a random state
    "$build/$list/obj/V$top" $plusargs +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
    report "$name verilator seed $seed" "$log" $?
  done

  # The same in the four-state simulator, from unknown values
  if [[ -z ${FOUR_STATE_SIM:-} ]]; then
    echo "FAIL $name four-state: no simulator given in tools/simulators.sh"
    failures=$((failures + 1))
    continue
  fi
  for seed in $seeds; do
    log=$build/$list/${name}_four_state_$seed.log
    echo "running $name seed $seed in the four-state simulator"
    (cd "$build/$list" && $FOUR_STATE_SIM -F "$here/$list.f" --top "$top" --seed "$seed" $plusargs +seed="$seed") \
      > "$log" 2>&1
    report "$name four-state seed $seed" "$log" $?
  done
done

echo "$passes passed, $failures failed"
if [[ $failures -ne 0 || $passes -eq 0 ]]; then
  exit 1
fi
