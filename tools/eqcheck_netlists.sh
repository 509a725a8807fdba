#!/bin/bash
# Equivalence of two gate-level netlists of the top, with the slices as boxes compared at their pins.
# Usage: tools/eqcheck_netlists.sh GOLDEN.v CANDIDATE.v FOLDER [TOP]
# TOP_SLOW_LIBS names the cell libraries and the slice's timing view, which makes sbc_slice a box.
set -euo pipefail

golden=$1
candidate=$2
folder=$3
top=${4:-sbc_top}
threads=${THREADS:-4}

for file in "$golden" "$candidate" $TOP_SLOW_LIBS; do
    test -s "$file" || { echo "netlist equivalence: $file is missing or empty" >&2; exit 1; }
done

# eqcheck refuses paths through links and inputs in its own folder: work in the real folder,
# with the inputs one folder below.
mkdir -p "$folder"
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log" "$folder/eqcheck.out"
mkdir -p "$folder/in"
work=$(cd "$folder" && pwd -P)
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
sha256sum "$work/in/golden.v" "$work/in/candidate.v"

libraries=""
for lib in $TOP_SLOW_LIBS; do
    libraries="$libraries'$(readlink -f "$lib")', "
done

# Registers are paired one to one and compared from the first cycle, which both netlists of one
# synthesis allow. scan_en stays free, so the scan paths are compared too.
cat > "$work/job.yaml" <<YAML
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: strict
clock: ['clk']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
cat eqcheck.out
if [ "$status" -ne 0 ]; then
    echo "netlist equivalence: FAIL (exit $status), log in $work" >&2
    exit 1
fi

# what the pass covers, from the report
python3 - <<'PY'
import json
report = json.load(open("report.json"))
counted = report["counted"]
points = report["comparison"]
print(f"compared {points['compare_points_compared']} of {points['compare_points_comparable']} points: "
      f"{counted['outputs_compared']} outputs, {counted['box_pins_compared']} box pins, "
      f"{counted['stores'][0]} state elements paired; assumed: {'; '.join(report['assumes'])}")
PY
echo "netlist equivalence: PASS, $golden and $candidate"
