#!/usr/bin/env bash
# Equivalence proof of one of the top's surviving mutants
# Usage: tests/formal/mutant_proof.sh JOB OUT [case]
# JOB is a job of tests/formal (lane_answer, capture_linger, lane_state_reset).
# With "case", the job is run on its deliberately wrong variant, on which it
# must fail. PROOF_SECONDS limits the solver's time (1800 s unless given).
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
job=$1
out=$2
variant=${3:-proof}
limit=${PROOF_SECONDS:-1800}

# Name the mutant of each job as the mutants check changes it, and the wrong variant of its case
case_edit=""
case $job in
  lane_answer)
    source_file=rtl/lane/due_lane_registers.sv
    module=due_lane_registers
    line_from="      answer_valid <= 1'b0;"
    line_to="      answer_valid <= 1'b1;"
    # Let lane 7 leave its reset three cycles after the top instead of one
    case_edit="s/^read_slang --top lane_answer /read_slang -G SKEW=3 --top lane_answer /"
    ;;
  capture_linger)
    source_file=rtl/top/due_top_clock_root.sv
    module=due_top_clock_root
    line_from="    end else if (capture_linger != 5'd0) begin"
    line_to="    end else if (1'b1) begin"
    # Close the mutant's capture gate as soon as its last request ends
    case_line_from="    capture_gate_enable <= capture_request | (capture_linger != 5'd0);"
    case_line_to="    capture_gate_enable <= capture_request;"
    ;;
  lane_state_reset)
    source_file=rtl/lane/due_lane_control.sv
    module=due_lane_control
    # The first of the module's two resets, that of lane_state
    line_from="    if (rst) begin"
    line_to="    if (1'b0) begin"
    # Leave the reset hold out of lane 4's gate
    case_edit="s/^read_slang --top lane_state_reset /read_slang -G RESET_HOLD=0 --top lane_state_reset /"
    ;;
  *)
    echo "mutant-proof: no job named $job" >&2
    exit 1
    ;;
esac

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Write the mutant, renamed, with exactly one line changed
first=$(grep -nxF -- "$line_from" "$root/$source_file" | head -1 | cut -d: -f1)
if [ -z "$first" ]; then
  echo "mutant-proof: $source_file has no line '$line_from'" >&2
  exit 1
fi
awk -v n="$first" -v to="$line_to" -v m="$module" '
  NR == n { print to; next }
  $0 == "module " m " (" { print "module " m "_mutant ("; next }
  { print }' "$root/$source_file" > "$out/mutant.sv"

if [ "$variant" = case ] && [ -n "${case_line_from:-}" ]; then
  second=$(grep -nxF -- "$case_line_from" "$out/mutant.sv" | head -1 | cut -d: -f1)
  [ -n "$second" ] || { echo "mutant-proof: the case's line is not in the mutant" >&2; exit 1; }
  awk -v n="$second" -v to="$case_line_to" 'NR == n { print to; next } { print }' "$out/mutant.sv" > "$out/mutant.tmp"
  mv "$out/mutant.tmp" "$out/mutant.sv"
fi

changed=$(diff "$root/$source_file" "$out/mutant.sv" | grep -c '^>' || true)
expected=2
[ "$variant" = case ] && [ -n "${case_line_from:-}" ] && expected=3
if [ "$changed" != "$expected" ]; then
  echo "mutant-proof: the mutant differs in $changed lines, not $expected" >&2
  exit 1
fi
echo "mutant-proof: $job, $variant, mutant of $source_file:"
diff "$root/$source_file" "$out/mutant.sv" | sed 's/^/  /' || true

# Point the job at the sources and the mutant
sed -e "s#^\.\./\.\./#$root/#" -e "s#^\([a-z_]*\.sv\)\$#$root/tests/formal/\1#" \
  -e "s#^$root/tests/formal/mutant.sv\$#$out/mutant.sv#" \
  "$root/tests/formal/$job.sby" > "$out/$job.sby"
if [ "$variant" = case ] && [ -n "$case_edit" ]; then
  sed "$case_edit" "$out/$job.sby" > "$out/case.sby"
  if cmp -s "$out/case.sby" "$out/$job.sby"; then
    echo "mutant-proof: the case's change was not applied" >&2
    exit 1
  fi
  mv "$out/case.sby" "$out/$job.sby"
fi

# Run the solver within its time, then report the result
start=$(date +%s)
status=0
sed -i "/^\[options\]\$/a timeout $limit" "$out/$job.sby"
timeout $((limit + 300)) sby -f -d "$out/run" "$out/$job.sby" > "$out/$job.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'summary: (engine|  failed|Elapsed)|DONE' "$out/$job.log" | sed 's/^SBY [0-9:]* \[[^]]*\] /  /' || true

if grep -q 'DONE (PASS, rc=0)' "$out/$job.log" && [ "$status" = 0 ]; then
  echo "mutant-proof: $job $variant: PASS, proved in $seconds s"
  exit 0
elif grep -q 'DONE (FAIL' "$out/$job.log"; then
  echo "mutant-proof: $job $variant: FAIL, a counterexample after $seconds s"
  exit 2
else
  echo "mutant-proof: $job $variant: no result after $seconds s (exit $status), which is a failure"
  exit 3
fi
