#!/usr/bin/env bash
# Scan shift simulation of a routed netlist
#
# Usage: checks/scan_shift.sh LEVEL   (lane or top)
# SCAN_NETLISTS, SCAN_TOP, SCAN_CLOCKS, SCAN_OUT and SCAN_TABLE replace the
# level's defaults; SCAN_THREADS caps the build's threads.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=${1:-}
threads=${SCAN_THREADS:-3}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

fail() {
  echo "scan: FAIL $level: $*"
  exit 1
}

# Name the level's netlists, top and clocks
# In shift the top's multiplexers put scan_clk on every lane clock pin, so the
# lane alone takes the shift clock on all three; the top takes it on scan_clk
# alone and keeps its functional clocks low.
case $level in
  lane)
    netlists=${SCAN_NETLISTS:-build/lane/final/due_lane.v}
    top=${SCAN_TOP:-due_lane}
    clocks=${SCAN_CLOCKS:-core_clk rx_clk tx_clk}
    models=""
    blocks="" ;;
  top)
    netlists=${SCAN_NETLISTS:-build/top/final/due_top.v build/lane/final/due_lane.v}
    top=${SCAN_TOP:-due_top}
    clocks=${SCAN_CLOCKS:-scan_clk}
    models="tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv"
    blocks=${SCAN_BLOCKS:-due_lane} ;;
  *)
    echo "usage: checks/scan_shift.sh lane|top" >&2
    exit 2 ;;
esac
out=${SCAN_OUT:-build/checks/scan/$level}
table=${SCAN_TABLE:-}

# Check the inputs
for file in $netlists $models checks/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "no file $file"
done
command -v verilator > /dev/null || fail "no verilator on the path"
mkdir -p "$out"
echo "scan: $level, netlists $netlists"

# Write the kit cell models, trace the chains and write the bench's harness
python3 checks/scan_cells.py --platform "$platform" --out "$out/cells.sv" $netlists || fail "cell models not written"
table_option=()
[ -n "$table" ] && table_option=(--table "$table")
python3 checks/scan_chains.py --top "$top" --cells "$out/cells.sv" --out "$out" --clocks "$clocks" \
  "${table_option[@]}" $netlists || fail "netlist not traced"

# Build the bench
# Every register starts from its own random value, so the flush has to clear
# whatever the chains hold. The lane is built once as a block of its own
# where the top places it eight times, which keeps the top's build small.
hierarchy=()
if [ -n "$blocks" ]; then
  printf '`verilator_config\n' > "$out/blocks.vlt"
  for block in $blocks; do
    printf 'hier_block -module "%s"\n' "$block" >> "$out/blocks.vlt"
  done
  hierarchy=(--hierarchical "$out/blocks.vlt")
fi
echo "scan: building the bench on $threads threads${blocks:+, $blocks built once}"
rm -rf "$out/obj"
start=$SECONDS
timeout 5400 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  "${hierarchy[@]}" --top-module scan_shift_tb -I"$out" "$out/cells.sv" $models "$out/netlist.v" \
  checks/scan_shift_tb.sv -Mdir "$out/obj" -o scan_shift > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "bench build timed out after $((SECONDS - start)) s"
[ $status -ne 0 ] && { tail -20 "$out/build.log"; fail "bench build failed, see $out/build.log"; }
echo "scan: bench built in $((SECONDS - start)) s"

# Shift through every chain
start=$SECONDS
timeout 3600 "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} 2>&1 | tee "$out/run.log" | grep '^scan:'
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "shift simulation timed out after $((SECONDS - start)) s"
[ $status -ne 0 ] && fail "shift simulation ended with status $status, see $out/run.log"
grep -q '^SCAN_BENCH_END' "$out/run.log" || fail "shift simulation ended without its last line, see $out/run.log"
echo "scan: shift simulation ran in $((SECONDS - start)) s"

# Compare each measured chain with the netlist
python3 - "$out/chains.json" "$out/run.log" "$level" <<'PYTHON'
import json, re, sys
summary = json.load(open(sys.argv[1]))
level = sys.argv[3]
measured = {}
for line in open(sys.argv[2]):
    if line.startswith("SCAN_CHAIN"):
        found = re.fullmatch(r"SCAN_CHAIN (\d+) length (-?\d+) inverting (\d) compared (\d+) mismatches (\d+)\s*", line)
        if not found:
            print(f"scan: FAIL {level}: unparsed bench line: {line.strip()}")
            sys.exit(1)
        measured[int(found.group(1))] = [int(v) for v in found.groups()[1:]]
failures = []
lengths = []
for chain in summary["chains"]:
    number = chain["chain"]
    if number not in measured:
        failures.append(f"chain {number} not measured")
        continue
    length, inverting, compared, mismatches = measured[number]
    lengths.append(str(length))
    verdict = []
    if chain["problem"]:
        verdict.append(chain["problem"])
    if length != chain["flops"]:
        verdict.append(f"measured {length} cycles against {chain['flops']} scan flops")
    if length >= 0 and inverting != chain["inverting"]:
        verdict.append("inverts otherwise than the netlist")
    if mismatches:
        verdict.append(f"{mismatches} of {compared} pattern bits wrong")
    print(f"scan: chain {number}: {length} cycles, {chain['flops']} scan flops, "
          f"{len(chain['latches'])} lockup latches, {compared} bits compared: {'; '.join(verdict) or 'ok'}")
    failures += [f"chain {number}: {v}" for v in verdict]
on_chains = summary["on_chains"]
if on_chains != summary["flops"]:
    failures.append(f"{summary['flops'] - on_chains} of {summary['flops']} flops on no chain")
for instance, master, reason in summary["off_chain"]:
    failures.append(f"{instance} ({master}): {reason}")
figures = (f"{len(summary['chains'])} chains shifting {' '.join(lengths)} cycles, {on_chains} of {summary['flops']} flops "
           f"on chains, {len(summary['off_chain'])} sequential cells off them")
if failures:
    for failure in failures[:20]:
        print(f"scan: {failure}")
    print(f"scan: FAIL {level}: {figures}")
    sys.exit(1)
print(f"scan: PASS {level}: {figures}")
PYTHON
