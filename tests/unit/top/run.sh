#!/usr/bin/env bash
# Run the block top unit benches in Verilator and in the project simulator.
# LANE_FILES may name other lane sources for tb_top; by default the lane RTL is used.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/top
mkdir -p "$build"
seed=${SEED:-1}
threads=4
failures=0

# Take the four-state simulator's command from the tool settings
. "$root/tools/simulators.sh"

common="$root/rtl/common/due_sram_128x64.sv $root/rtl/common/due_sram_256x64.sv $root/tb/models/fakeram7_128x64.sv $root/tb/models/fakeram_256x64.sv"
lane_files=$(realpath ${LANE_FILES:-$(ls "$root"/rtl/lane/*.sv 2>/dev/null)})

declare -A sources
sources[tb_verdict]="$common $root/rtl/top/due_top_verdict.sv"
sources[tb_time_base]="$root/rtl/top/due_top_time_base.sv"
sources[tb_schedule_reader]="$common $root/rtl/top/due_top_time_base.sv $root/rtl/top/due_top_schedule_reader.sv"
sources[tb_capture]="$common $root/rtl/top/due_top_capture.sv"
sources[tb_top]="$root/rtl/common/*.sv $root/tb/models/*.sv $root/rtl/top/*.sv $lane_files"

for bench in tb_verdict tb_time_base tb_schedule_reader tb_capture tb_top; do
  files="${sources[$bench]} $root/tests/unit/top/$bench.sv"
  log=$build/$bench.verilator.log

  # Build and run in Verilator
  echo "running $bench in Verilator"
  if verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module "$bench" -Mdir "$build/$bench" $files >"$log" 2>&1 \
     && timeout 600 "$build/$bench/V$bench" >>"$log" 2>&1 \
     && grep -q "^PASS $bench" "$log"; then
    echo "PASS $bench verilator"
  else
    echo "FAIL $bench verilator (see $log)"
    failures=$((failures + 1))
  fi

  # Run in the four-state simulator
  echo "running $bench in the simulator, seed $seed"
  list=$build/$bench.f
  log=$build/$bench.sim.log
  printf '%s\n' $files >"$list"
  if (cd "$build" && timeout 900 $FOUR_STATE_SIM -f "$list" --top "$bench" --seed "$seed") >"$log" 2>&1 \
     && grep -q "^PASS $bench" "$log"; then
    echo "PASS $bench simulator"
  else
    echo "FAIL $bench simulator (see $log)"
    failures=$((failures + 1))
  fi
done

echo "$failures failures"
[ "$failures" -eq 0 ]
