#!/bin/bash
# Equivalence of a layout database's netlist with the RTL: eqcheck against gatesyn's reference,
# with the scan chains in, scan_en held at 0 and the scan outputs taken off both sides.
# Usage: tools/eqcheck.sh DATABASE "RTL FILES" FOLDER
set -euo pipefail

database=$1
rtl=$2
folder=$3
root=$(pwd -P)
threads=${THREADS:-8}

# eqcheck refuses paths through links and inputs in its own folder: work in the real folder,
# with the inputs one folder below.
mkdir -p "$folder/in"
work=$(cd "$folder" && pwd -P)
stages=$(cd "$(dirname "$database")/synth_stages" && pwd -P)
cp -r "$stages" "$work/in/stages"

libs=""
for lib in $SLOW_LIBS; do libs="$libs --lib $lib"; done

# reference without the scan outputs
gatesyn ref --top sbc_slice $libs --remove-port scan_out --findings "$work/in/ref.findings" \
    --threads "$threads" -o "$work/in/ref.v" $rtl

# the database's netlist without the scan outputs, and without taps
cat > "$work/netlist.tcl" <<TCL
read_db $root/$database
set block [ord::get_db_block]
foreach bterm [\$block getBTerms] {
    if {[string match "scan_out*" [\$bterm getName]]} {
        set net [\$bterm getNet]
        odb::dbBTerm_destroy \$bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $work/in/net.v
TCL
laypnr -threads "$threads" -no_init -no_splash -exit "$work/netlist.tcl"

liberty=$(printf "'%s', " $SLOW_LIBS)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'sbc_slice'
verilog_design2_top: 'sbc_slice'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
constants: {scan_en: 0}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
if grep -qE '^(x|undriven|full_case|parallel_case)' "$work/in/ref.findings"; then
    echo "golden_x: dont_care" >> "$work/job.yaml"
    sed -i '/^golden_x: free$/d' "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
