#!/usr/bin/env bash
# Four-state simulation of the RTL top: no unknown control output after reset
#
# Usage: checks/fourstate.sh
# FOURSTATE_TESTS names the block testbench's runs (default: resets host),
# FOURSTATE_OWN=0 leaves out the check's own bench, FOURSTATE_REPLACE takes
# pairs SOURCE=COPY that stand in for design files, and FOURSTATE_OUT names
# the output folder.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${FOURSTATE_OUT:-build/checks/fourstate}
tests=${FOURSTATE_TESTS:-resets host}
own=${FOURSTATE_OWN:-1}
seed=${SEED:-1}

fail() {
  echo "fourstate: FAIL: $*"
  exit 1
}

# Check the inputs and the simulator
[ -f design.json ] || fail "no design.json"
for file in checks/fourstate_monitor.sv checks/fourstate_bench.sv tools/fourstate.sh tools/simulators.sh; do
  [ -f "$file" ] || fail "no file $file"
done
. tools/simulators.sh
[ -n "${FOUR_STATE_SIM:-}" ] || fail "tools/simulators.sh names no four-state simulator"
command -v ${FOUR_STATE_SIM%% *} > /dev/null || fail "the four-state simulator is not installed"
mkdir -p "$out"

# List the design as design.json gives it, with stand-ins where asked
python3 - "$root" "$out" "${FOURSTATE_REPLACE:-}" <<'PYTHON' || fail "file lists not written"
import json, os, sys
root, out, replace = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open(os.path.join(root, "design.json")))
swaps = dict(pair.split("=", 1) for pair in replace.split())
sources = design["files"] + [f for macro in design["macros"] for f in macro.get("model", [])]
sources.append("tb/models/asap7_cells.sv")
for original in swaps:
    if original not in sources:
        sys.exit(f"fourstate: {original} is no design file")
sources = [swaps.get(f, f) for f in sources]
bench = design["bench"]
missing = [f for f in sources + bench["files"] if not os.path.isfile(os.path.join(root, f))]
if missing:
    sys.exit(f"fourstate: missing files: {' '.join(missing)}")
absolute = lambda files: [os.path.join(root, f) for f in files]
includes = [f"+incdir+{os.path.join(root, d)}" for d in bench["inc"]]
monitor = absolute(["checks/fourstate_monitor.sv"])
with open(os.path.join(out, "block_bench.f"), "w") as handle:
    handle.write("\n".join(absolute(sources) + includes + absolute(bench["files"]) + monitor) + "\n")
with open(os.path.join(out, "own_bench.f"), "w") as handle:
    handle.write("\n".join(absolute(sources) + monitor + absolute(["checks/fourstate_bench.sv"])) + "\n")
with open(os.path.join(out, "bench_top"), "w") as handle:
    handle.write(bench["top"] + "\n")
for original, copy in swaps.items():
    print(f"fourstate: {original} replaced by {copy}")
PYTHON
bench_top=$(cat "$out/bench_top")
echo "fourstate: control outputs of due_top checked at every sample: cfg_clk_out, s_axil_{aw,w,ar}ready,"
echo "fourstate:   s_axil_{b,r}valid, rx0..7_axis_tready, tx0..7_axis_tvalid and tx0..7_axis_tlast, and while"
echo "fourstate:   valid s_axil_{b,r}resp and tx0..7_axis_tkeep; data (s_axil_rdata, tdata) is reported, not judged"

# Run one bench and judge the monitor's lines
runs=0
failed=()
run() {
  local name=$1 list=$2 top=$3
  shift 3
  local log=$out/$name.log
  local start=$SECONDS
  echo "fourstate: run $name"
  timeout 900 bash tools/fourstate.sh "$list" "$top" "$seed" "$@" > "$log" 2>&1
  local status=$?
  grep '^fourstate:' "$log" | sed 's/^/  /'
  runs=$((runs + 1))
  local verdict
  verdict=$(python3 - "$log" "$status" <<'PYTHON'
import re, sys
log, status = sys.argv[1], int(sys.argv[2])
lines = open(log, errors="replace").read().splitlines()
end = [l for l in lines if l.startswith("FOURSTATE_END")]
problems = []
if status == 124:
    problems.append("timed out")
elif status != 0:
    problems.append(f"simulator status {status}")
if not any(l.strip() == "BENCH PASS" for l in lines) or any(l.strip() == "BENCH FAIL" for l in lines):
    problems.append("the bench did not pass")
figures = "no monitor summary"
if len(end) != 1:
    problems.append("no monitor summary")
else:
    found = re.fullmatch(r"FOURSTATE_END armed (\d) armed_ns ([\d.]+) samples (\d+) controls (\d+) "
                         r"unknown_controls (\d+) unknown_payloads (\d+)\s*", end[0])
    if not found:
        problems.append(f"unparsed summary: {end[0]}")
    else:
        armed, armed_ns, samples, controls, unknown, payloads = found.groups()
        figures = (f"{samples} samples of {controls} control outputs from {armed_ns} ns, "
                   f"{unknown} unknown, {payloads} data outputs unknown while valid")
        if armed != "1" or int(samples) == 0:
            problems.append("the resets were never all released, so nothing was checked")
        if int(unknown):
            problems.append(f"{unknown} control outputs unknown after reset")
for line in lines:
    if line.startswith("FOURSTATE_UNKNOWN"):
        print(f"finding {line[len('FOURSTATE_UNKNOWN '):]}")
print(("FAIL " + "; ".join(problems) if problems else "PASS") + f" | {figures}")
PYTHON
)
  echo "$verdict" | grep '^finding' | sed 's/^finding /fourstate:   unknown /'
  local result=$(echo "$verdict" | grep -E '^(PASS|FAIL)')
  echo "fourstate: $name: ${result%% |*} in $((SECONDS - start)) s: ${result#*| }"
  [[ $result == PASS* ]] || failed+=("$name")
}

for test in $tests; do
  run "block_$test" "$out/block_bench.f" "$bench_top" "+test=$test" +period_ns=0.8138
done
if [ "$own" = 1 ]; then
  run own_bench "$out/own_bench.f" fourstate_bench
fi

[ $runs -gt 0 ] || fail "no run was named"
if [ ${#failed[@]} -gt 0 ]; then
  fail "${#failed[@]} of $runs runs: ${failed[*]}"
fi
echo "fourstate: PASS: $runs runs, no control output of due_top unknown after reset"
