#!/usr/bin/env bash
# Issue side unit tests
# Usage: run.sh [TEST...]

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/lane_issue
threads=2

if [[ -f $root/tools/simulators.sh ]]; then
  source "$root/tools/simulators.sh"
fi

# Each test: name, top module, seeds
tests=(
  "tx_fifo   tb_tx_fifo   1 2 3 4 5 6 7 8 9 10 11 12"
  "cplane    tb_cplane    1 2 3"
  "issue     tb_issue     1 2 3 4"
  "registers tb_registers 1 2 3 4"
  "control   tb_control   1 2"
  "lane      tb_lane      1"
)

selected=("$@")
failures=0

report() {
  local label=$1 log=$2 status=$3
  if [[ $status -eq 0 ]] && grep -q "^PASS " "$log" && ! grep -q -E "^(FAIL|ERROR)" "$log"; then
    echo "PASS $label"
  else
    echo "FAIL $label (see $log)"
    failures=$((failures + 1))
  fi
}

for entry in "${tests[@]}"; do
  read -r name top seeds <<< "$entry"
  if [[ ${#selected[@]} -gt 0 && ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  list=$here/$name.f
  mkdir -p "$build/$name"

  # Build and run in Verilator
  echo "building $name in Verilator"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      -F "$list" --top-module "$top" -Mdir "$build/$name/obj" \
      > "$build/$name/build.log" 2>&1; then
    echo "FAIL $name build (see $build/$name/build.log)"
    failures=$((failures + 1))
  else
    for seed in $seeds; do
      log=$build/$name/verilator_$seed.log
      "$build/$name/obj/V$top" +seed="$seed" > "$log" 2>&1
      report "$name verilator seed $seed" "$log" $?
    done
  fi

  # Run in the four-state simulator
  if [[ -z ${FOUR_STATE_SIM:-} ]]; then
    echo "FAIL $name four-state: no simulator given in tools/simulators.sh"
    failures=$((failures + 1))
    continue
  fi
  for seed in $seeds; do
    log=$build/$name/four_state_$seed.log
    (cd "$build/$name" && $FOUR_STATE_SIM -F "$list" --top "$top" --seed "$seed" +seed="$seed") \
      > "$log" 2>&1
    report "$name four-state seed $seed" "$log" $?
  done
done

if [[ $failures -ne 0 ]]; then
  echo "$failures failed"
  exit 1
fi
echo "all passed"
