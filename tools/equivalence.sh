#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, by eqcheck
#
# Usage: tools/equivalence.sh TOP NETLIST STAGES OUT_DIR CLOCK...
# RTL_FILES names the sources and PLATFORM_DIR the kit. The scan outputs are
# taken off both designs and scan_en is held at 0, so the functional logic is
# compared; the chains themselves are flushed by the scan shift simulation.
set -euo pipefail

top=$1
netlist=$2
stages=$3
out=$4
shift 4
clocks=("$@")

# Work in the real folder, with the inputs one folder below
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in"
lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done

# Write the reference from the RTL, without the scan outputs
echo "equivalence: reference of $top"
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" --ignore-assertions --threads 8 \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# Copy the netlist without the scan outputs
echo "equivalence: netlist $netlist"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body, count = re.subn(r"\boutput\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("equivalence: no scan_out output in the netlist")
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON
cp -r "$stages" "$work/in/stages"

# An x of the RTL may take either value where the reference has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# Write the job and run it
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R]
hints: ['in/stages']
threads: 8
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
echo "equivalence: eqcheck on $work/job.yaml"
cd "$work"
eqcheck --config job.yaml
